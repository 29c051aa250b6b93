#include "fs/runner.hpp"

#include <cstdio>
#include <deque>
#include <filesystem>
#include <fstream>
#include <memory>

namespace fs {

namespace {

class SlotClock {
public:
    explicit SlotClock(Engine& engine) : engine_(engine) {}

    // slot index of a stamp at or after the next slot
    uint64_t slot_of(uint32_t stamp, const char* what) const
    {
        uint32_t delta = stamp - static_cast<uint32_t>(next_ * kEngineSlot);
        if (delta % kEngineSlot != 0 || delta >= 0x80000000u)
            throw FileError(std::string(what) + " stamp " + std::to_string(stamp) +
                            " is not a later slot boundary");
        return next_ + delta / kEngineSlot;
    }

    // idle checks for every slot before target
    void idle_until(uint64_t target)
    {
        while (next_ < target) {
            if (engine_.idle_limit() == 0 || !engine_.any_open()) {
                engine_.skip_idle_checks(target - next_);
                next_ = target;
                break;
            }
            engine_.idle_check(stamp(next_));
            ++next_;
        }
    }

    void take(uint64_t slot) { next_ = slot + 1; }
    uint64_t next() const { return next_; }
    static uint32_t stamp(uint64_t slot) { return static_cast<uint32_t>(slot * kEngineSlot); }

private:
    Engine& engine_;
    uint64_t next_ = 0;
};

class LogPool : public PagePool {
public:
    LogPool(const std::vector<AcceptLine>& log, const CaseConfig& config) : config_(config)
    {
        for (const AcceptLine& line : log)
            if (line.type == AcceptLine::kPool)
                answers_.push_back(line);
    }

    int answer(int ring) override
    {
        if (answers_.empty())
            throw FileError("accept log has no pool answer left for ring " + std::to_string(ring));
        AcceptLine line = answers_.front();
        answers_.pop_front();
        if (line.ring != ring)
            throw FileError("pool answer for ring " + std::to_string(line.ring) + " where ring " +
                            std::to_string(ring) + " opens a page");
        const PoolRange& range = config_.pool[ring];
        if (line.page >= 0 && (!range.present || static_cast<uint32_t>(line.page) < range.first ||
                               static_cast<uint32_t>(line.page) >= range.first + range.count))
            throw FileError("pool answer " + std::to_string(line.page) + " is outside the pool of ring " +
                            std::to_string(ring));
        return line.page;
    }

    size_t left() const { return answers_.size(); }

private:
    const CaseConfig& config_;
    std::deque<AcceptLine> answers_;
};

class LowestFreePool : public PagePool {
public:
    explicit LowestFreePool(const CaseConfig& config)
    {
        for (int ring = 0; ring < kRings; ++ring) {
            next_[ring] = config.pool[ring].first;
            end_[ring] = config.pool[ring].present ? config.pool[ring].first + config.pool[ring].count : 0;
        }
    }

    int answer(int ring) override
    {
        int page = next_[ring] < end_[ring] ? static_cast<int>(next_[ring]++) : -1;
        AcceptLine line;
        line.type = AcceptLine::kPool;
        line.ring = ring;
        line.page = page;
        answers.push_back(line);
        return page;
    }

    std::vector<AcceptLine> answers;

private:
    std::array<uint32_t, kRings> next_{};
    std::array<uint32_t, kRings> end_{};
};

class NullListener : public Listener {};

class FileListener : public Listener {
public:
    explicit FileListener(const std::string& directory) : directory_(directory)
    {
        trace_.open(directory + "/trace.txt");
        extents_.open(directory + "/extents.txt");
        closes_.open(directory + "/closes.txt");
        for (int ring = 0; ring < kRings; ++ring)
            rings_[ring].open(part(ring));
        check();
    }

    void on_trace(const TraceRecord& record) override { trace_ << record.line() << "\n"; }

    void on_close(const CloseRecord& record) override
    {
        char text[200];
        std::snprintf(text, sizeof text,
                      " slot=%u gen=%u extents=%u publish=%d ring=%u page=%u length=%u reason=%u disc=%d flow=%u "
                      "hash=%08x seq=%u",
                      record.slot, record.gen, record.extents, record.publish, record.ring, record.page,
                      record.length, record.reason, record.disc, record.flow, record.hash, record.seq);
        closes_ << record.pack().hex(33) << text << "\n";
    }

    void on_entry(const RingEntry& entry) override { rings_[entry.ring] << entry.line() << "\n"; }

    void on_extents(uint32_t stamp, int port, const std::vector<Extent>& extents) override
    {
        extents_ << stamp << " " << port;
        for (const Extent& extent : extents) {
            char text[80];
            std::snprintf(text, sizeof text, " %s/%u,%u,%u,%u,%u", extent.pack().hex(12).c_str(), extent.seg_off,
                          extent.count, extent.slot, extent.gen, extent.page_off);
            extents_ << text;
        }
        extents_ << "\n";
    }

    // entries.txt in ring order, each ring in publication order
    void finish()
    {
        std::ofstream entries(directory_ + "/entries.txt");
        for (int ring = 0; ring < kRings; ++ring) {
            rings_[ring].close();
            std::ifstream in(part(ring));
            if (in.peek() != std::ifstream::traits_type::eof())
                entries << in.rdbuf();
            in.close();
            std::filesystem::remove(part(ring));
        }
        trace_.close();
        extents_.close();
        closes_.close();
        if (!entries || !trace_ || !extents_ || !closes_)
            throw FileError(directory_ + ": write failed");
    }

private:
    std::string part(int ring) const { return directory_ + "/.entries." + std::to_string(ring); }

    void check()
    {
        bool good = trace_ && extents_ && closes_;
        for (const std::ofstream& ring : rings_)
            good = good && ring;
        if (!good)
            throw FileError(directory_ + ": cannot write the outputs");
    }

    std::string directory_;
    std::ofstream trace_;
    std::ofstream extents_;
    std::ofstream closes_;
    std::array<std::ofstream, kRings> rings_;
};

void write_summary(const std::string& path, const RunResult& result)
{
    static const std::pair<int, int> order[] = {
        {kMerge, 0}, {kMerge, 1}, {kMerge, 2}, {kMerge, 3}, {kHold, 0},  {kDrop, 0},     {kDrop, 1},
        {kDrop, 2},  {kDrop, 3},  {kDrop, 4},  {kDrop, 5},  {kDrop, 6},  {kDrop, 7},     {kDrop, 8},
        {kDrop, 9},  {kDrop, 10}, {kFlush, 1}, {kFlush, 2}, {kFlush, 3}, {kFlush, 4},    {kFlush, 5},
        {kEvict, 6}, {kEvict, 7}, {kComplete, 0}};
    std::ofstream out(path);
    const EngineCounters& c = result.counters;
    out << "segments " << c.segments << "\n";
    out << "idle_checks " << c.idle_checks << "\n";
    for (const auto& key : order) {
        auto found = c.decisions.find(key);
        uint64_t count = found == c.decisions.end() ? 0 : found->second;
        std::string name = kind_name(key.first);
        if (key.first == kMerge || key.first == kDrop || key.first == kFlush)
            name += std::string("_") + reason_name(key.first, key.second);
        else if (key.first == kEvict)
            name = reason_name(key.first, key.second);
        out << name << " " << count << "\n";
    }
    out << "pages_published " << c.pages_published << "\n";
    out << "pages_discarded " << c.pages_discarded << "\n";
    out << "bytes_published " << c.bytes_published << "\n";
    out << "islands_discarded " << c.islands_discarded << "\n";
    out << "flow_uncorrectable " << c.uncorrectable << "\n";
    out << "flow_corrected " << c.corrected << "\n";
    for (int port = 0; port < kPorts; ++port) {
        const PortTally& t = result.ports[port];
        out << "frames_port" << port << " " << t.frames << "\n";
        out << "mac_dropped_port" << port << " " << t.mac_dropped << "\n";
        out << "skipped_port" << port << " " << t.skipped << "\n";
        out << "unused_port" << port << " " << t.unused << "\n";
    }
    if (!out)
        throw FileError(path + ": write failed");
}

void add_counters(EngineCounters& total, const EngineCounters& part)
{
    total.segments += part.segments;
    total.idle_checks += part.idle_checks;
    total.pages_published += part.pages_published;
    total.pages_discarded += part.pages_discarded;
    total.bytes_published += part.bytes_published;
    total.islands_discarded += part.islands_discarded;
    total.uncorrectable += part.uncorrectable;
    total.corrected += part.corrected;
    for (const auto& [key, count] : part.decisions)
        total.decisions[key] += count;
}

EngineConfig engine_config(const CaseConfig& config)
{
    EngineConfig engine;
    engine.idle_limit = config.idle_limit;
    engine.rss = config.rss;
    return engine;
}

}

CaseData read_case(const std::string& directory)
{
    CaseData data;
    data.config = read_config(directory + "/config.txt");
    for (int port = 0; port < kPorts; ++port)
        data.ports[port] = read_port(directory + "/port" + std::to_string(port) + ".txt", data.config.hash_key);
    return data;
}

RunResult run_case(const CaseData& data, const std::vector<AcceptLine>& log, const std::string& out_directory)
{
    std::filesystem::create_directories(out_directory);
    FileListener listener(out_directory);
    LogPool pool(log, data.config);
    auto engine = std::make_unique<Engine>(engine_config(data.config), pool, listener);
    auto clock = std::make_unique<SlotClock>(*engine);
    RunResult result;
    std::array<size_t, kPorts> position{};
    std::array<HashKey, kPorts> port_key;
    port_key.fill(data.config.hash_key);

    for (const AcceptLine& line : log) {
        if (line.type == AcceptLine::kPool)
            continue;

        // a K line gives the key of the port's later descriptors
        if (line.type == AcceptLine::kKey) {
            port_key[line.port] = line.key;
            continue;
        }

        // a core reset drops every flow, slot and ring index, and stamps
        // restart. the key returns to the configured one
        if (line.type == AcceptLine::kReset) {
            add_counters(result.counters, engine->counters());
            engine = std::make_unique<Engine>(engine_config(data.config), pool, listener);
            clock = std::make_unique<SlotClock>(*engine);
            port_key.fill(data.config.hash_key);
            continue;
        }
        if (line.type == AcceptLine::kWordError) {
            engine->inject_word_error(line.set, line.way, line.word, line.bits);
            continue;
        }
        if (line.type == AcceptLine::kEnd) {
            bool last_taken = clock->next() > 0 && SlotClock::stamp(clock->next() - 1) == line.stamp;
            if (!last_taken)
                clock->idle_until(clock->slot_of(line.stamp, "E") + 1);
            break;
        }
        uint64_t slot = clock->slot_of(line.stamp, "D");

        // payload from the next frame that parses to the same descriptor
        const std::vector<PortFrame>& frames = data.ports[line.port];
        PortTally& tally = result.ports[line.port];
        size_t& at = position[line.port];
        bool found = false;
        const bool own_key = port_key[line.port] != data.config.hash_key;
        while (at < frames.size() && !found) {
            const PortFrame& frame = frames[at++];
            if (frame.status != MacStatus::kGood)
                ++tally.mac_dropped;
            else if ((own_key ? parse_frame(frame.wire.bytes.data(), frame.wire.bytes.size() - 4,
                                            port_key[line.port]).descriptor
                              : frame.parsed.descriptor) == line.descriptor)
                found = true;
            else
                ++tally.skipped;
        }
        if (!found)
            throw FileError("descriptor at stamp " + std::to_string(line.stamp) +
                            " matches no remaining frame of port " + std::to_string(line.port));
        ++tally.frames;

        clock->idle_until(slot);
        engine->decide(line.stamp, line.port, line.descriptor, frames[at - 1].parsed.payload);
        clock->take(slot);
    }
    if (pool.left() != 0)
        throw FileError(std::to_string(pool.left()) + " pool answers left over after the E line");

    for (int port = 0; port < kPorts; ++port)
        result.ports[port].unused = data.ports[port].size() - position[port];
    listener.finish();
    add_counters(result.counters, engine->counters());
    write_summary(out_directory + "/summary.txt", result);
    return result;
}

std::vector<AcceptLine> schedule_case(const CaseData& data)
{
    // arrival at 1 Gb/s, 8 ns a byte, 20 ns a core cycle
    struct Ready {
        uint64_t cycle;
        size_t frame;
    };
    std::array<std::deque<Ready>, kPorts> queues;
    for (int port = 0; port < kPorts; ++port) {
        uint64_t time_ns = 0;
        for (size_t i = 0; i < data.ports[port].size(); ++i) {
            const PortFrame& frame = data.ports[port][i];
            time_ns += 8ull * (frame.wire.gap + 8 + frame.wire.bytes.size());
            if (frame.status == MacStatus::kGood)
                queues[port].push_back({(time_ns + 19) / 20 + kReadyDelay, i});
        }
    }

    NullListener listener;
    LowestFreePool pool(data.config);
    Engine engine(engine_config(data.config), pool, listener);
    SlotClock clock(engine);
    std::vector<AcceptLine> log;
    int round_robin = 0;
    uint64_t last = 0;

    while (true) {
        uint64_t earliest = UINT64_MAX;
        for (const auto& queue : queues)
            if (!queue.empty())
                earliest = std::min(earliest, queue.front().cycle);
        if (earliest == UINT64_MAX)
            break;
        uint64_t slot = std::max(clock.next(), (earliest + kEngineSlot - 1) / kEngineSlot);
        clock.idle_until(slot);

        int port = -1;
        for (int i = 0; i < kPorts && port < 0; ++i) {
            int candidate = (round_robin + i) % kPorts;
            if (!queues[candidate].empty() && queues[candidate].front().cycle <= slot * kEngineSlot)
                port = candidate;
        }
        const PortFrame& frame = data.ports[port][queues[port].front().frame];
        queues[port].pop_front();
        round_robin = (port + 1) % kPorts;

        AcceptLine line;
        line.type = AcceptLine::kDescriptor;
        line.stamp = SlotClock::stamp(slot);
        line.port = port;
        line.descriptor = frame.parsed.descriptor;
        log.push_back(line);
        pool.answers.clear();
        engine.decide(line.stamp, port, frame.parsed.descriptor, frame.parsed.payload);
        clock.take(slot);
        log.insert(log.end(), pool.answers.begin(), pool.answers.end());
        last = slot;
    }

    AcceptLine end;
    end.type = AcceptLine::kEnd;
    end.stamp = SlotClock::stamp(last + kTailSlots);
    log.push_back(end);
    return log;
}

void write_accept(const std::string& path, const std::vector<AcceptLine>& log, const std::string& first_line)
{
    std::ofstream out(path);
    if (!out)
        throw FileError(path + ": cannot write");
    if (!first_line.empty())
        out << first_line << "\n";
    for (const AcceptLine& line : log) {
        if (line.type == AcceptLine::kDescriptor)
            out << "D " << line.stamp << " " << line.port << " " << line.descriptor.hex() << "\n";
        else if (line.type == AcceptLine::kPool)
            out << "P " << line.ring << " " << line.page << "\n";
        else if (line.type == AcceptLine::kReset)
            out << "R\n";
        else if (line.type == AcceptLine::kKey) {
            char word[16];
            out << "K " << line.port;
            for (int w = 0; w < kHashKeyBytes / 4; ++w) {
                std::snprintf(word, sizeof word, " %08x",
                              uint32_t{line.key[4 * w]} << 24 | uint32_t{line.key[4 * w + 1]} << 16 |
                                  uint32_t{line.key[4 * w + 2]} << 8 | line.key[4 * w + 3]);
                out << word;
            }
            out << "\n";
        }
        else if (line.type == AcceptLine::kWordError)
            out << "F " << line.set << " " << line.way << " " << line.word << " " << line.bits << "\n";
        else
            out << "E " << line.stamp << "\n";
    }
    if (!out)
        throw FileError(path + ": write failed");
}

}
