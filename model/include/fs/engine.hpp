#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "fs/frame.hpp"
#include "fs/types.hpp"

namespace fs {

// page number for a page open of a ring, or -1 for a refusal
class PagePool {
public:
    virtual ~PagePool() = default;
    virtual int answer(int ring) = 0;
};

class Listener {
public:
    virtual ~Listener() = default;
    virtual void on_trace(const TraceRecord&) {}
    virtual void on_close(const CloseRecord&) {}
    virtual void on_entry(const RingEntry&) {}
    // stamp, port and the extents of one segment
    virtual void on_extents(uint32_t, int, const std::vector<Extent>&) {}
};

struct EngineConfig {
    uint32_t idle_limit = 0;
    RssTable rss = default_rss();
};

struct FlowEntry {
    bool valid = false;
    FlowKey key{};
    uint8_t ring = 0;
    uint32_t expected = 0;
    uint8_t slot = 0;
    uint8_t gen = 0;
    bool slot_valid = false;
    bool disc = false;
    // bits flipped in each stored word since it was last written clean
    std::array<uint8_t, 3> word_errors{};

    bool has_errors(uint8_t bits) const
    {
        return std::find(word_errors.begin(), word_errors.end(), bits) != word_errors.end();
    }
};

struct Island {
    uint16_t start = 0;
    uint16_t end = 0;
};

struct PageSlot {
    bool open = false;
    uint16_t owner = 0;
    uint8_t gen = 0;
    uint8_t ring = 0;
    uint16_t page = 0;
    uint32_t base = 0;
    uint16_t prefix = 0;
    std::vector<Island> islands;
    uint32_t last_touch = 0;
    bool disc = false;
    uint32_t hash = 0;
    uint32_t extents = 0;
    std::vector<uint8_t> bytes = std::vector<uint8_t>(kPageBytes);
};

struct EngineCounters {
    uint64_t segments = 0;
    uint64_t idle_checks = 0;
    uint64_t pages_published = 0;
    uint64_t pages_discarded = 0;
    uint64_t bytes_published = 0;
    uint64_t islands_discarded = 0;
    uint64_t uncorrectable = 0;
    uint64_t corrected = 0;
    std::map<std::pair<int, int>, uint64_t> decisions;  // (kind, reason)
};

class Engine {
public:
    Engine(const EngineConfig& config, PagePool& pool, Listener& listener);

    // one engine slot each
    void idle_check(uint32_t stamp);
    void decide(uint32_t stamp, int port, const Descriptor& descriptor, const std::vector<uint8_t>& payload);

    // flow table word stored with 1 or 2 flipped bits. a corrected word is cleaned by the
    // next lookup of its set, an uncorrectable one stays until its way is allocated again
    void inject_word_error(int set, int way, int word, int bits);
    void inject_uncorrectable(int set, int way) { inject_word_error(set, way, 0, 2); }
    void inject_correctable(int set, int way) { inject_word_error(set, way, 0, 1); }

    bool any_open() const;
    uint32_t idle_limit() const { return config_.idle_limit; }
    void skip_idle_checks(uint64_t count);

    const FlowEntry& flow(int index) const { return flows_[index]; }
    const PageSlot& slot(int index) const { return slots_[index]; }
    bool replacement(int set) const { return replacement_[set]; }
    int allocation_pointer() const { return allocation_; }
    int idle_pointer() const { return idle_; }
    const EngineCounters& counters() const { return counters_; }

private:
    struct Step;

    bool holds(int flow) const;
    TraceRecord close(int slot, int kind, int reason, int port);
    int open(Step& step, int flow, uint32_t base);
    uint32_t write(Step& step, int slot, int from, int to, int64_t segment_start);
    void finish(Step& step);
    void segment(Step& step);
    void data(Step& step);
    void merge(Step& step);
    void hold(Step& step);
    void hold_new_page(Step& step);
    void fin_acts(Step& step);
    void drop(Step& step, int reason);

    EngineConfig config_;
    PagePool& pool_;
    Listener& listener_;
    std::vector<FlowEntry> flows_;
    std::vector<bool> replacement_;
    std::vector<PageSlot> slots_;
    std::array<uint32_t, kRings> ring_next_{};
    int allocation_ = 0;
    int idle_ = 0;
    EngineCounters counters_;
};

}
