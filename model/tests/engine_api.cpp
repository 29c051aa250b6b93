#include <cstdio>
#include <string>
#include <vector>

#include "fs/engine.hpp"

namespace {

struct CountingPool : fs::PagePool {
    int next = 0;
    int answer(int) override { return next++; }
};

struct Recorder : fs::Listener {
    std::vector<fs::TraceRecord> trace;
    std::vector<fs::RingEntry> entries;
    void on_trace(const fs::TraceRecord& record) override { trace.push_back(record); }
    void on_entry(const fs::RingEntry& entry) override { entries.push_back(entry); }
};

struct Bench {
    CountingPool pool;
    Recorder recorder;
    fs::Engine engine;

    explicit Bench(uint32_t idle_limit) : engine(config(idle_limit), pool, recorder) {}

    static fs::EngineConfig config(uint32_t idle_limit)
    {
        fs::EngineConfig result;
        result.idle_limit = idle_limit;
        result.rss.fill(0);
        return result;
    }

    // records of this one engine slot
    std::vector<fs::TraceRecord> segment(uint32_t stamp, uint32_t hash, int id, uint32_t seq,
                                         int length, bool syn = false, bool fin = false)
    {
        fs::Descriptor descriptor;
        descriptor.syn = syn;
        descriptor.fin = fin;
        descriptor.len = static_cast<uint16_t>(length);
        descriptor.seq = seq;
        descriptor.hash = hash;
        descriptor.key[0] = static_cast<uint8_t>(id);
        descriptor.key[12] = 6;
        size_t before = recorder.trace.size();
        engine.decide(stamp, 0, descriptor, std::vector<uint8_t>(length, static_cast<uint8_t>(id)));
        return {recorder.trace.begin() + before, recorder.trace.end()};
    }
};

fs::TraceRecord record(int kind, int reason, int flag, int flow, int page, int offset, int length,
                       int slot, int cls = 0)
{
    fs::TraceRecord result;
    result.kind = kind;
    result.reason = reason;
    result.flag = flag;
    result.flow = flow;
    result.page = page;
    result.offset = offset;
    result.length = length;
    result.slot = slot;
    result.cls = cls;
    return result;
}

int failures = 0;

void check(const std::string& name, bool good, const std::string& detail)
{
    std::printf("%s %s%s%s\n", good ? "ok" : "not ok", name.c_str(), good ? "" : ": ", good ? "" : detail.c_str());
    failures += good ? 0 : 1;
}

void check_records(const std::string& name, const std::vector<fs::TraceRecord>& got,
                   const std::vector<fs::TraceRecord>& want)
{
    std::string detail;
    bool good = got.size() == want.size();
    for (size_t i = 0; i < got.size() || i < want.size(); ++i) {
        bool same = i < got.size() && i < want.size() && got[i].pack() == want[i].pack();
        if (!same) {
            good = false;
            detail += " expected [" + (i < want.size() ? want[i].line() : std::string("none")) +
                      "] model [" + (i < got.size() ? got[i].line() : std::string("none")) + "]";
        }
    }
    check(name, good, detail);
}

// slots 3 and 20 are touched in the same stamp, which no accept log can do, and the
// allocation pointer sits between them when the next open evicts
void tie_goes_to_lowest_slot()
{
    Bench bench(0);
    uint32_t stamp = 0;
    for (int i = 0; i < 32; ++i, stamp += 6)
        bench.segment(stamp, 100 + i, i + 1, 1000, 10);

    bench.segment(stamp, 103, 4, 1010, 10);
    bench.segment(stamp, 120, 21, 1010, 10);
    stamp += 6;
    for (int i = 0; i < 32; ++i) {
        if (i != 3 && i != 20) {
            bench.segment(stamp, 100 + i, i + 1, 1010, 10);
            stamp += 6;
        }
    }

    bench.segment(stamp, 109, 10, 1020, 0, false, true);
    stamp += 6;
    auto reopen = bench.segment(stamp, 200, 40, 1000, 10);
    stamp += 6;
    check_records("tie reopen in slot 9", reopen, {record(fs::kMerge, 0, 1, 400, 32, 0, 10, 9)});
    check("tie pointer after slot 9", bench.engine.allocation_pointer() == 10,
          "pointer " + std::to_string(bench.engine.allocation_pointer()));

    auto evict = bench.segment(stamp, 201, 41, 1000, 10);
    check_records("tie evicts slot 3", evict,
                  {record(fs::kEvict, fs::kCloseEvictSlot, 1, 206, 3, 20, 0, 3),
                   record(fs::kMerge, 0, 1, 402, 33, 0, 10, 3)});
    check("tie pointer after slot 3", bench.engine.allocation_pointer() == 4,
          "pointer " + std::to_string(bench.engine.allocation_pointer()));
}

// the way with the error misses, is allocated again as if invalid, and its old slot
// idles out under the old owner's index
void uncorrectable_way_loses_its_slot()
{
    Bench bench(1000);
    bench.segment(0, 7, 50, 999, 0, true);
    bench.segment(6, 7, 50, 1000, 100);
    bench.engine.inject_uncorrectable(7, 0);

    auto miss = bench.segment(12, 7, 50, 1100, 100);
    check_records("uncorrectable miss reallocates way 0", miss,
                  {record(fs::kMerge, 0, 1, 14, 1, 0, 100, 1)});
    check("uncorrectable counted", bench.engine.counters().uncorrectable >= 1,
          "count " + std::to_string(bench.engine.counters().uncorrectable));

    auto hit = bench.segment(18, 7, 50, 1200, 50);
    check_records("uncorrectable cleared by allocation", hit,
                  {record(fs::kMerge, 0, 0, 14, 1, 100, 50, 1)});

    size_t before = bench.recorder.trace.size();
    bench.engine.idle_check(2000);
    std::vector<fs::TraceRecord> idle(bench.recorder.trace.begin() + before, bench.recorder.trace.end());
    check_records("old slot idles out as flow 14", idle,
                  {record(fs::kFlush, fs::kCloseIdle, 1, 14, 0, 100, 0, 0)});
    bool entry = bench.recorder.entries.size() == 1 && bench.recorder.entries[0].flow == 14 &&
                 bench.recorder.entries[0].page == 0 && bench.recorder.entries[0].length == 100 &&
                 bench.recorder.entries[0].seq == 1000 && !bench.recorder.entries[0].disc;
    check("old slot entry", entry, std::to_string(bench.recorder.entries.size()) + " entries");
}

// way 1 of set 9 holds c with an error, so d takes way 1 though the bit names way 0
void uncorrectable_way_is_allocated_first()
{
    Bench bench(0);
    bench.segment(0, 9, 60, 999, 0, true);
    bench.segment(6, 9 | 1024, 61, 999, 0, true);
    bench.engine.inject_uncorrectable(9, 1);

    auto fresh = bench.segment(12, 9 | 2048, 62, 999, 0, true);
    check_records("error way allocated without EVICT_FLOW", fresh,
                  {record(fs::kMerge, fs::kMergeSynNew, 1, 19, 0, 0, 0, 0)});
    auto kept = bench.segment(18, 9, 60, 1000, 0);
    check_records("way 0 kept", kept, {record(fs::kDrop, fs::kDropEmpty, 0, 18, 0, 0, 0, 0)});
}

void correctable_word_changes_nothing()
{
    Bench bench(0);
    bench.segment(0, 11, 70, 999, 0, true);
    bench.engine.inject_correctable(11, 0);
    auto hit = bench.segment(6, 11, 70, 1000, 10);
    check_records("corrected word still hits", hit, {record(fs::kMerge, 0, 0, 22, 0, 0, 10, 0)});
    check("corrected counted", bench.engine.counters().corrected >= 1,
          "count " + std::to_string(bench.engine.counters().corrected));
}

}

int main()
{
    tie_goes_to_lowest_slot();
    uncorrectable_way_loses_its_slot();
    uncorrectable_way_is_allocated_first();
    correctable_word_changes_nothing();
    return failures ? 1 : 0;
}
