#include "fs/engine.hpp"

#include <algorithm>
#include <stdexcept>

namespace fs {

namespace {

int32_t distance(uint32_t a, uint32_t b)
{
    return static_cast<int32_t>(a - b);
}

}

struct Engine::Step {
    Step(uint32_t stamp, int port, const Descriptor& descriptor, const std::vector<uint8_t>& payload)
        : t(stamp), port(port), d(descriptor), payload(payload)
    {
    }

    uint32_t t;
    int port;
    const Descriptor& d;
    const std::vector<uint8_t>& payload;
    int flow = 0;
    bool created = false;
    std::vector<TraceRecord> before;
    TraceRecord record;
    std::vector<TraceRecord> after;
    std::vector<Extent> extents;
};

Engine::Engine(const EngineConfig& config, PagePool& pool, Listener& listener)
    : config_(config), pool_(pool), listener_(listener), flows_(kFlowSets * kWays), replacement_(kFlowSets, false),
      slots_(kSlots)
{
}

void Engine::inject_word_error(int set, int way, int word, int bits)
{
    if (set < 0 || set >= kFlowSets || way < 0 || way >= kWays || word < 0 || word > 2 || bits < 1 || bits > 2)
        throw std::invalid_argument("flow table word error outside the table or not of 1 or 2 bits");
    flows_[set * kWays + way].word_errors[word] = static_cast<uint8_t>(bits);
}

bool Engine::any_open() const
{
    for (const PageSlot& slot : slots_)
        if (slot.open)
            return true;
    return false;
}

void Engine::skip_idle_checks(uint64_t count)
{
    if (config_.idle_limit != 0 && any_open())
        throw std::logic_error("idle checks skipped with open slots");
    idle_ = static_cast<int>((idle_ + count) % kSlots);
    counters_.idle_checks += count;
}

bool Engine::holds(int flow) const
{
    const FlowEntry& entry = flows_[flow];
    if (!entry.slot_valid)
        return false;
    const PageSlot& slot = slots_[entry.slot];
    return slot.open && slot.owner == flow && slot.gen == entry.gen;
}

// close
TraceRecord Engine::close(int index, int kind, int reason, int port)
{
    PageSlot& slot = slots_[index];
    bool publish = slot.prefix > 0;

    CloseRecord record;
    record.slot = static_cast<uint8_t>(index);
    record.gen = slot.gen;
    record.extents = slot.extents;
    record.publish = publish;
    record.ring = slot.ring;
    record.page = slot.page;
    record.length = slot.prefix;
    record.reason = static_cast<uint8_t>(reason);
    record.disc = slot.disc;
    record.flow = slot.owner;
    record.hash = slot.hash;
    record.seq = slot.base;
    listener_.on_close(record);

    if (publish) {
        uint32_t count = ring_next_[slot.ring]++;
        RingEntry entry;
        entry.ring = slot.ring;
        entry.index = static_cast<uint16_t>(count % kRingEntries);
        entry.phase = (count / kRingEntries) % 2 == 0;
        entry.page = slot.page;
        entry.length = slot.prefix;
        entry.reason = static_cast<uint8_t>(reason);
        entry.disc = slot.disc;
        entry.flow = slot.owner;
        entry.hash = slot.hash;
        entry.seq = slot.base;
        entry.bytes.assign(slot.bytes.begin(), slot.bytes.begin() + slot.prefix);
        listener_.on_entry(entry);
        ++counters_.pages_published;
        counters_.bytes_published += slot.prefix;
    } else {
        ++counters_.pages_discarded;
    }
    counters_.islands_discarded += slot.islands.size();

    TraceRecord trace;
    trace.kind = static_cast<uint8_t>(kind);
    trace.reason = static_cast<uint8_t>(reason);
    trace.flag = publish;
    trace.port = static_cast<uint8_t>(port);
    trace.flow = slot.owner;
    trace.ring = slot.ring;
    trace.page = slot.page;
    trace.offset = slot.prefix;
    trace.slot = static_cast<uint8_t>(index);
    trace.cls = static_cast<uint8_t>(slot.islands.size());

    slot.open = false;
    slot.islands.clear();
    return trace;
}

// open
int Engine::open(Step& step, int flow, uint32_t base)
{
    FlowEntry& entry = flows_[flow];
    int page = pool_.answer(entry.ring);
    if (page < 0)
        return -1;

    int chosen = -1;
    for (int i = 0; i < kSlots && chosen < 0; ++i) {
        int candidate = (allocation_ + i) % kSlots;
        if (!slots_[candidate].open)
            chosen = candidate;
    }
    if (chosen < 0) {
        uint32_t oldest = 0;
        for (int i = 0; i < kSlots; ++i) {
            uint32_t age = step.t - slots_[i].last_touch;
            if (chosen < 0 || age > oldest) {
                chosen = i;
                oldest = age;
            }
        }
        step.before.push_back(close(chosen, kEvict, kCloseEvictSlot, step.port));
    }
    allocation_ = (chosen + 1) % kSlots;

    PageSlot& slot = slots_[chosen];
    slot.open = true;
    slot.gen = static_cast<uint8_t>(slot.gen + 1);
    slot.owner = static_cast<uint16_t>(flow);
    slot.ring = entry.ring;
    slot.page = static_cast<uint16_t>(page);
    slot.base = base;
    slot.prefix = 0;
    slot.islands.clear();
    slot.last_touch = step.t;
    slot.disc = entry.disc;
    slot.hash = step.d.hash;
    slot.extents = 0;
    std::fill(slot.bytes.begin(), slot.bytes.end(), 0);

    entry.slot = static_cast<uint8_t>(chosen);
    entry.gen = slot.gen;
    entry.slot_valid = true;
    return chosen;
}

// write page offsets [from, to) outside the islands, segment byte 0 at page offset segment_start
uint32_t Engine::write(Step& step, int index, int from, int to, int64_t segment_start)
{
    PageSlot& slot = slots_[index];
    uint32_t written = 0;
    int position = from;
    while (position < to) {
        int run_end = to;
        bool inside = false;
        for (const Island& island : slot.islands) {
            if (position >= island.start && position < island.end) {
                inside = true;
                run_end = std::min<int>(to, island.end);
                break;
            }
            if (island.start > position)
                run_end = std::min<int>(run_end, island.start);
        }
        if (!inside) {
            Extent extent;
            extent.seg_off = static_cast<uint16_t>(position - segment_start);
            extent.count = static_cast<uint16_t>(run_end - position);
            extent.slot = static_cast<uint8_t>(index);
            extent.gen = slot.gen;
            extent.page = slot.page;
            extent.page_off = static_cast<uint16_t>(position);
            step.extents.push_back(extent);
            for (int i = position; i < run_end; ++i)
                slot.bytes[i] = step.payload[i - segment_start];
            ++slot.extents;
            written += run_end - position;
        }
        position = run_end;
    }
    slot.last_touch = step.t;
    return written;
}

void Engine::drop(Step& step, int reason)
{
    step.record = TraceRecord();
    step.record.kind = kDrop;
    step.record.reason = static_cast<uint8_t>(reason);
    step.record.flag = step.created;
    step.record.port = static_cast<uint8_t>(step.port);
    step.record.flow = static_cast<uint16_t>(step.flow);
    step.record.ring = flows_[step.flow].ring;
}

void Engine::fin_acts(Step& step)
{
    FlowEntry& entry = flows_[step.flow];
    if (holds(step.flow))
        step.after.push_back(close(entry.slot, kFlush, kCloseFin, step.port));
    entry.valid = false;
}

// idle check
void Engine::idle_check(uint32_t stamp)
{
    ++counters_.idle_checks;
    int index = idle_;
    idle_ = (idle_ + 1) % kSlots;
    const PageSlot& slot = slots_[index];
    if (slot.open && config_.idle_limit != 0 && stamp - slot.last_touch > config_.idle_limit) {
        TraceRecord record = close(index, kFlush, kCloseIdle, 0);
        ++counters_.decisions[{record.kind, record.reason}];
        listener_.on_trace(record);
    }
}

void Engine::decide(uint32_t stamp, int port, const Descriptor& descriptor, const std::vector<uint8_t>& payload)
{
    if (descriptor.cls == kClassTcp && payload.size() != descriptor.len)
        throw std::invalid_argument("payload size differs from the descriptor length");
    ++counters_.segments;
    Step step(stamp, port, descriptor, payload);
    segment(step);
    finish(step);
}

void Engine::finish(Step& step)
{
    std::vector<TraceRecord> records = step.before;
    records.push_back(step.record);
    records.insert(records.end(), step.after.begin(), step.after.end());
    if (records.size() > 4)
        throw std::logic_error("more than four trace records in one slot");
    for (const TraceRecord& record : records) {
        ++counters_.decisions[{record.kind, record.reason}];
        listener_.on_trace(record);
    }

    if (step.d.cls != kClassTcp || step.d.len == 0)
        return;
    if (step.extents.empty())
        step.extents.push_back(Extent());
    if (step.extents.size() > kMaxExtents)
        throw std::logic_error("more than six extents for one segment");
    step.extents.back().last = true;
    listener_.on_extents(step.t, step.port, step.extents);
}

// descriptor rules
void Engine::segment(Step& step)
{
    const Descriptor& d = step.d;
    step.record.port = static_cast<uint8_t>(step.port);

    // not steered
    if (d.cls != kClassTcp) {
        step.record.kind = kDrop;
        step.record.reason = kDropNotSteered;
        step.record.cls = d.cls;
        return;
    }

    // lookup
    int set = d.hash % kFlowSets;
    int hit = -1;
    bool usable[kWays];
    for (int way = 0; way < kWays; ++way) {
        FlowEntry& entry = flows_[set * kWays + way];
        bool uncorrectable = entry.has_errors(2);
        counters_.corrected += entry.has_errors(1);
        counters_.uncorrectable += uncorrectable;
        usable[way] = entry.valid && !uncorrectable;
        if (usable[way] && entry.key == d.key)
            hit = way;

        // the write back stores every word of a way without an uncorrectable one
        if (!uncorrectable)
            entry.word_errors.fill(0);
    }

    // miss
    if (hit < 0) {
        if (d.rst || (d.len == 0 && !d.syn)) {
            step.flow = set * kWays;
            step.record.kind = kDrop;
            step.record.reason = kDropNoFlow;
            step.record.flow = static_cast<uint16_t>(step.flow);
            return;
        }
        int way = !usable[0] ? 0 : !usable[1] ? 1 : replacement_[set];
        int index = set * kWays + way;
        FlowEntry& entry = flows_[index];
        if (usable[way]) {
            TraceRecord record;
            if (holds(index)) {
                record = close(entry.slot, kEvict, kCloseEvictFlow, step.port);
            } else {
                record.kind = kEvict;
                record.reason = kCloseEvictFlow;
                record.port = static_cast<uint8_t>(step.port);
                record.flow = static_cast<uint16_t>(index);
            }
            step.before.push_back(record);
        }
        entry = FlowEntry();
        entry.valid = true;
        entry.key = d.key;
        entry.ring = config_.rss[d.hash % kRssEntries];
        entry.expected = d.syn ? d.seq + 1 : d.seq;
        entry.disc = !d.syn;
        replacement_[set] = way == 0;
        step.flow = index;
        step.created = true;
        if (d.syn) {
            step.record.kind = kMerge;
            step.record.reason = kMergeSynNew;
            step.record.flag = true;
            step.record.flow = static_cast<uint16_t>(index);
            step.record.ring = entry.ring;
            return;
        }
        data(step);
        return;
    }

    int index = set * kWays + hit;
    FlowEntry& entry = flows_[index];
    replacement_[set] = hit == 0;
    step.flow = index;

    // hit with rst or syn
    if (d.rst) {
        if (holds(index))
            step.before.push_back(close(entry.slot, kFlush, kCloseRst, step.port));
        entry.valid = false;
        drop(step, kDropRst);
        return;
    }
    if (d.syn) {
        if (d.seq + 1 == entry.expected) {
            drop(step, kDropSynDup);
            return;
        }
        if (holds(index))
            step.before.push_back(close(entry.slot, kFlush, kCloseSyn, step.port));
        entry.expected = d.seq + 1;
        entry.disc = true;
        entry.slot_valid = false;
        step.record.kind = kMerge;
        step.record.reason = kMergeSynRestart;
        step.record.flow = static_cast<uint16_t>(index);
        step.record.ring = entry.ring;
        return;
    }

    // hit with no payload
    if (d.len == 0) {
        int32_t ahead = distance(d.seq, entry.expected);
        if (d.fin && ahead == 0) {
            step.record.kind = kMerge;
            step.record.reason = kMergeFin;
            step.record.flow = static_cast<uint16_t>(index);
            step.record.ring = entry.ring;
            fin_acts(step);
        } else if (d.fin && ahead > 0) {
            drop(step, kDropFinEarly);
        } else {
            drop(step, ahead >= 0 ? kDropEmpty : kDropDuplicate);
        }
        return;
    }

    data(step);
}

// data
void Engine::data(Step& step)
{
    const Descriptor& d = step.d;
    FlowEntry& entry = flows_[step.flow];
    uint32_t end = d.seq + d.len;
    if (distance(end, entry.expected) <= 0) {
        drop(step, kDropDuplicate);
        if (d.fin && end == entry.expected)
            fin_acts(step);
        return;
    }
    if (d.fin && distance(d.seq, entry.expected) > 0) {
        drop(step, kDropFinEarly);
        return;
    }
    if (distance(d.seq, entry.expected) <= 0)
        merge(step);
    else
        hold(step);
}

// merge
void Engine::merge(Step& step)
{
    const Descriptor& d = step.d;
    FlowEntry& entry = flows_[step.flow];
    uint32_t end = d.seq + d.len;

    int index = entry.slot;
    if (!holds(step.flow)) {
        index = open(step, step.flow, entry.expected);
        if (index < 0) {
            drop(step, kDropNoPage);
            return;
        }
    }
    PageSlot& slot = slots_[index];
    uint32_t base = slot.base;
    int start = slot.prefix;
    int64_t end_offset = distance(end, base);
    int64_t segment_start = distance(d.seq, base);
    uint32_t written = write(step, index, start, static_cast<int>(std::min<int64_t>(end_offset, kPageBytes)),
                             segment_start);

    // the page with the first merged bytes is always published, so the flag ends here
    entry.disc = false;

    // join islands
    int64_t reach = end_offset;
    std::vector<Island> kept;
    for (const Island& island : slot.islands) {
        if (island.start <= reach)
            reach = std::max<int64_t>(reach, island.end);
        else
            kept.push_back(island);
    }
    slot.islands = kept;

    step.record = TraceRecord();
    step.record.kind = kMerge;
    step.record.reason = kMergeData;
    step.record.flag = step.created;
    step.record.port = static_cast<uint8_t>(step.port);
    step.record.flow = static_cast<uint16_t>(step.flow);
    step.record.ring = slot.ring;
    step.record.page = slot.page;
    step.record.slot = static_cast<uint8_t>(index);
    step.record.offset = static_cast<uint16_t>(start);

    if (reach < kPageBytes) {
        slot.prefix = static_cast<uint16_t>(reach);
        entry.expected = base + static_cast<uint32_t>(reach);
    } else {
        // complete page and remainder
        slot.prefix = kPageBytes;
        entry.expected = base + kPageBytes;
        step.after.push_back(close(index, kComplete, kCloseComplete, step.port));
        if (end_offset > kPageBytes) {
            int next = open(step, step.flow, base + kPageBytes);
            if (next >= 0) {
                written += write(step, next, 0, static_cast<int>(end_offset - kPageBytes),
                                 segment_start - kPageBytes);
                slots_[next].prefix = static_cast<uint16_t>(end_offset - kPageBytes);
                entry.expected = end;
            }
        }
    }
    step.record.length = static_cast<uint16_t>(written);

    if (d.fin && entry.expected == end)
        fin_acts(step);
}

// hold
void Engine::hold(Step& step)
{
    const Descriptor& d = step.d;
    FlowEntry& entry = flows_[step.flow];
    uint32_t end = d.seq + d.len;

    if (!holds(step.flow)) {
        if (distance(end, entry.expected) > kPageBytes)
            drop(step, kDropBeyond);
        else
            hold_new_page(step);
        return;
    }

    int index = entry.slot;
    PageSlot& slot = slots_[index];
    int64_t start = distance(d.seq, slot.base);
    int64_t stop = distance(end, slot.base);

    if (stop > kPageBytes) {
        if (!slot.islands.empty()) {
            drop(step, kDropNoRoom);
        } else if (distance(end, entry.expected) > kPageBytes) {
            drop(step, kDropBeyond);
        } else {
            step.before.push_back(close(index, kFlush, kCloseCross, step.port));
            hold_new_page(step);
        }
        return;
    }

    // new bytes and the island union
    uint32_t fresh = 0;
    int64_t first = -1;
    for (int64_t position = start; position < stop;) {
        int64_t run_end = stop;
        bool inside = false;
        for (const Island& island : slot.islands) {
            if (position >= island.start && position < island.end) {
                inside = true;
                run_end = std::min<int64_t>(stop, island.end);
                break;
            }
            if (island.start > position)
                run_end = std::min<int64_t>(run_end, island.start);
        }
        if (!inside) {
            fresh += static_cast<uint32_t>(run_end - position);
            if (first < 0)
                first = position;
        }
        position = run_end;
    }
    if (fresh == 0) {
        drop(step, kDropDuplicate);
        return;
    }

    std::vector<Island> ranges = slot.islands;
    ranges.push_back({static_cast<uint16_t>(start), static_cast<uint16_t>(stop)});
    std::sort(ranges.begin(), ranges.end(), [](const Island& a, const Island& b) { return a.start < b.start; });
    std::vector<Island> joined;
    for (const Island& range : ranges) {
        if (!joined.empty() && range.start <= joined.back().end)
            joined.back().end = std::max(joined.back().end, range.end);
        else
            joined.push_back(range);
    }
    if (joined.size() > kMaxIslands) {
        drop(step, kDropNoIsland);
        return;
    }

    write(step, index, static_cast<int>(start), static_cast<int>(stop), start);
    slot.islands = joined;

    step.record = TraceRecord();
    step.record.kind = kHold;
    step.record.flag = step.created;
    step.record.port = static_cast<uint8_t>(step.port);
    step.record.flow = static_cast<uint16_t>(step.flow);
    step.record.ring = slot.ring;
    step.record.page = slot.page;
    step.record.slot = static_cast<uint8_t>(index);
    step.record.offset = static_cast<uint16_t>(first);
    step.record.length = static_cast<uint16_t>(fresh);
}

void Engine::hold_new_page(Step& step)
{
    const Descriptor& d = step.d;
    FlowEntry& entry = flows_[step.flow];
    uint32_t base = entry.expected;
    int index = open(step, step.flow, base);
    if (index < 0) {
        drop(step, kDropNoPage);
        return;
    }
    PageSlot& slot = slots_[index];
    int start = distance(d.seq, base);
    int stop = distance(d.seq + d.len, base);
    write(step, index, start, stop, start);
    slot.islands.assign(1, Island{static_cast<uint16_t>(start), static_cast<uint16_t>(stop)});

    step.record = TraceRecord();
    step.record.kind = kHold;
    step.record.flag = step.created;
    step.record.port = static_cast<uint8_t>(step.port);
    step.record.flow = static_cast<uint16_t>(step.flow);
    step.record.ring = slot.ring;
    step.record.page = slot.page;
    step.record.slot = static_cast<uint8_t>(index);
    step.record.offset = static_cast<uint16_t>(start);
    step.record.length = d.len;
}

}
