#include "Vtb_dma.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int RINGS = 16;
constexpr int SLOTS = 32;
constexpr int MOVERS = 4;
constexpr int PAGE_BYTES = 4096;
constexpr uint32_t PAGE_BASE = 0x40000;
constexpr uint32_t RING_BYTES = 16 * 16384;
constexpr int RING_ENTRIES = 1024;

struct Scenario {
  std::string name;
  uint64_t seed = 1;
  int pages = 200;
  int rings = 4;
  int max_length = PAGE_BYTES;
  double island_rate = 0.3;
  double discard_rate = 0.1;
  bool close_early = true;
  int ack_delay = 40;
  double ack_slow = 0.02;
  double ready_rate = 0.8;
  long mem_reset_at = -1;
  long core_reset_at = -1;
  int pool_pages = 0;
  int consumer_delay = 2;
  int open_rate = 30;
  int byte_rate = 0;
  bool hold = false;
  bool acks_at_change = false;
  int segment = 0;
  int small_extent = 0;
  double write_ratio = 0;
  long limit = 2000000;
  long close_bound = 0;
};

struct Extent {
  int off = 0;
  int count = 0;
  std::vector<uint8_t> data;
};

struct Task {
  int slot = 0, gen = 0, ring = 0, page = 0, port = 0;
  bool publish = true;
  int length = 0, reason = 0, disc = 0, flow = 0;
  uint32_t hash = 0, seq = 0;
  std::vector<Extent> extents;
  size_t decided = 0;
  int completed = 0;
  bool closed = false, close_taken = false, released = false;
  bool published = false, finished = false;
  long last_input = 0;
  long released_at = 0;
  long closed_at = 0;
  std::vector<uint8_t> expect;
};

struct Write {
  uint32_t block = 0;
  int tag = 0, epoch = 0;
  uint8_t data[64] = {};
  uint64_t be = 0;
  long due = 0;
  bool held = false;
};

struct Ack {
  int tag, epoch;
  bool abort;
  long due;
  uint32_t block;
};

struct Read {
  uint32_t block;
  long due;
};

void set_bits(uint32_t* words, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) words[bit / 32] |= mask;
    else words[bit / 32] &= ~mask;
  }
}

uint64_t get_bits(const uint32_t* words, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

uint64_t get_bytes(const uint8_t* bytes, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    value |= uint64_t((bytes[bit / 8] >> (bit % 8)) & 1) << i;
  }
  return value;
}

class Bench {
 public:
  Bench(const Scenario& s) : sc(s), rng(s.seed), mem(1 << 26, 0xa5) {
    top = new Vtb_dma;
    top->clk = 0;
    top->rst_n = 0;
    top->core_epoch = 0;
    top->mem_epoch = 0;
    top->eval();
    for (int q = 0; q < SLOTS; q++) memset(store[q], 0x3c, PAGE_BYTES);
  }
  ~Bench() { delete top; }

  bool run();

 private:
  const Scenario& sc;
  std::mt19937_64 rng;
  Vtb_dma* top;
  long cycle = 0;
  int flush_held_run = 0;
  long own_flush_waits = 0;
  std::vector<uint8_t> mem;
  uint8_t store[SLOTS][PAGE_BYTES];
  std::vector<std::string> errors;

  // engine and movers
  std::vector<Task> tasks;
  int slot_task[SLOTS];
  int engine_gen[SLOTS] = {};
  std::deque<int> slot_order[SLOTS];
  int prev_gen[SLOTS];
  std::deque<std::pair<int, int>> mover_queue[MOVERS];
  int mover_busy[MOVERS] = {};
  std::deque<std::pair<int, int>> completions;
  std::deque<int> close_queue;
  std::deque<int> ring_expect[RINGS];
  std::deque<int> ring_returns[RINGS];
  int ring_next[RINGS] = {};
  std::map<int, int> page_owner;
  std::set<int> page_in_use;
  int opened = 0;
  int published = 0, discarded = 0, returned = 0;
  int refused = 0;
  bool ready_seen = false;
  bool traffic = false;
  long worst_tail = 0;
  long tokens[MOVERS] = {};
  long worst_release = 0, worst_input_release = 0;
  long worst_close = 0;
  long data_writes = 0, extents_made = 0;
  long last_progress = 0;

  // fabric
  std::deque<std::pair<uint32_t, int>> cmd_queue;
  std::deque<std::pair<std::vector<uint8_t>, uint16_t>> beat_queue;
  std::vector<Write> pending;
  std::deque<Ack> acks;
  std::vector<Ack> late_acks;
  std::deque<Read> reads;
  std::deque<std::pair<uint32_t, int>> read_beats;
  int mem_epoch = 0, core_epoch = 0;
  long mem_reset_until = -1;
  long core_reset_until = -1;
  std::set<int> slow_tags;
  int stale_epoch = -1;
  struct Issue {
    uint32_t block = 0;
    uint64_t be = 0;
    int epoch = -1;
    bool acked = false;
    uint8_t data[64] = {};
  };
  Issue last_issue[128];
  int stale_sent = 0;

  // page store rows read, returned two cycles later
  std::deque<std::vector<uint8_t>> store_pipe;

  uint32_t rm_read(int offset) { return cfg_read(true, offset); }
  uint32_t pc_read(int offset) { return cfg_read(false, offset); }
  uint32_t cfg_read(bool manager, int offset);
  void cfg_write(bool manager, int offset, uint32_t value);
  void tick();
  void drive();
  void sample();
  void fail(const std::string& message) {
    if (errors.size() < 20) errors.push_back("cycle " + std::to_string(cycle) + ": " + message);
  }
  int rand(int n) { return n <= 0 ? 0 : int(rng() % uint64_t(n)); }
  double unit() { return double(rng() % 1000000) / 1000000.0; }

  void new_task(int ring, int page);
  void perform(const Write& w);
  void check_entry(uint32_t address, const uint8_t* bytes);
  void check_issue(const Write& w);
  void memory_reset();
  void core_reset();
  void reset_model();
  bool done() const;
};

void Bench::reset_model() {
  tasks.clear();
  for (int q = 0; q < SLOTS; q++) {
    slot_task[q] = -1;
    engine_gen[q] = 0;
    slot_order[q].clear();
    prev_gen[q] = 1;
  }
  for (auto& queue : mover_queue) queue.clear();
  for (auto& busy : mover_busy) busy = 0;
  completions.clear();
  close_queue.clear();
  for (int r = 0; r < RINGS; r++) {
    ring_expect[r].clear();
    ring_returns[r].clear();
    ring_next[r] = 0;
  }
  page_owner.clear();
  page_in_use.clear();
  cmd_queue.clear();
  beat_queue.clear();
  store_pipe.clear();
  reads.clear();
  read_beats.clear();
  ready_seen = false;
  for (auto& issue : last_issue) issue = Issue();
}

void Bench::new_task(int ring, int page) {
  int free_slots[SLOTS], n = 0;
  for (int q = 0; q < SLOTS; q++)
    if (slot_task[q] < 0) free_slots[n++] = q;
  Task t;
  t.slot = free_slots[rand(n)];
  engine_gen[t.slot] = (engine_gen[t.slot] + 1) & 0xff;
  t.gen = engine_gen[t.slot];
  t.ring = ring;
  t.page = page;
  t.publish = unit() >= sc.discard_rate;
  t.port = rand(MOVERS);
  t.reason = rand(8);
  t.disc = rand(2);
  t.flow = rand(2048);
  t.hash = uint32_t(rng());
  t.seq = uint32_t(rng());
  t.expect.assign(PAGE_BYTES, 0);

  // in-order prefix in a few extents, then held islands beyond a gap
  int length = t.publish ? 1 + rand(sc.max_length) : 0;
  int at = 0;
  while (at < length) {
    int count = sc.segment > 0 ? sc.segment : 1 + rand(std::min(sc.max_length, 1460));
    if (sc.small_extent > 0) count = 1 + rand(sc.small_extent);
    count = std::min(length - at, count);
    Extent e;
    e.off = at;
    e.count = count;
    at += count;
    t.extents.push_back(e);
  }
  int islands = (!t.publish || unit() < sc.island_rate) ? 1 + rand(2) : 0;
  int cursor = length + 1;
  for (int i = 0; i < islands && cursor < PAGE_BYTES - 1; i++) {
    int start = cursor + rand(std::min(600, PAGE_BYTES - 1 - cursor));
    int count = 1 + rand(std::min(PAGE_BYTES - start, 700));
    Extent e;
    e.off = start;
    e.count = count;
    t.extents.push_back(e);
    cursor = start + count + 1;
  }
  if (t.extents.empty()) {
    Extent e;
    e.off = 1 + rand(PAGE_BYTES - 2);
    e.count = 1;
    t.extents.push_back(e);
  }
  t.length = length;
  for (auto& e : t.extents) {
    e.data.resize(e.count);
    for (auto& b : e.data) b = uint8_t(rng());
    for (int i = 0; i < e.count; i++)
      if (e.off + i < length) t.expect[e.off + i] = e.data[i];
  }
  extents_made += long(t.extents.size());
  int id = int(tasks.size());
  tasks.push_back(t);
  slot_task[t.slot] = id;
  slot_order[t.slot].push_back(id);
  if (page_in_use.count(page)) fail("pool gave page " + std::to_string(page) + " while in use");
  int pool_first = sc.pool_pages > 0 ? ring * 64 : ring * 1020;
  int pool_size = sc.pool_pages > 0 ? sc.pool_pages : 1020;
  if (page < pool_first || page >= pool_first + pool_size)
    fail("pool gave page " + std::to_string(page) + " outside the pool of ring " + std::to_string(ring));
  page_in_use.insert(page);
  page_owner[page] = id;
  opened++;
}

uint32_t Bench::cfg_read(bool manager, int offset) {
  if (manager) {
    top->rm_cfg_rd = 1;
    top->rm_cfg_addr = offset >> 2;
  } else {
    top->pc_cfg_rd = 1;
    top->pc_cfg_addr = offset >> 2;
  }
  tick();
  top->rm_cfg_rd = 0;
  top->pc_cfg_rd = 0;
  top->eval();
  uint32_t value = manager ? top->rm_cfg_rdata : top->pc_cfg_rdata;
  tick();
  return value;
}

void Bench::cfg_write(bool manager, int offset, uint32_t value) {
  if (manager) {
    top->rm_cfg_wr = 1;
    top->rm_cfg_addr = offset >> 2;
    top->rm_cfg_wdata = value;
  } else {
    top->pc_cfg_wr = 1;
    top->pc_cfg_addr = offset >> 2;
    top->pc_cfg_wdata = value;
  }
  tick();
  top->rm_cfg_wr = 0;
  top->pc_cfg_wr = 0;
}

void Bench::check_entry(uint32_t address, const uint8_t* bytes) {
  int ring = int(address / 16384);
  uint32_t index = (address % 16384) / 16;
  uint64_t page = get_bytes(bytes, 64, 14);
  uint64_t length = get_bytes(bytes, 78, 13);
  auto it = page_owner.find(int(page));
  if (it == page_owner.end()) {
    fail("entry for unknown page " + std::to_string(page));
    return;
  }
  const Task& t = tasks[it->second];
  if (!t.publish) fail("entry written for discarded page " + std::to_string(page));
  if (ring != t.ring) fail("entry in ring " + std::to_string(ring) + " for a page of ring " + std::to_string(t.ring));
  if (get_bytes(bytes, 0, 32) != t.seq || get_bytes(bytes, 32, 32) != t.hash || int(length) != t.length ||
      int(get_bytes(bytes, 91, 3)) != t.reason || int(get_bytes(bytes, 94, 1)) != t.disc ||
      get_bytes(bytes, 95, 1) != 0 || int(get_bytes(bytes, 96, 11)) != t.flow)
    fail("entry fields wrong for page " + std::to_string(page));
  int phase = ((ring_next[ring] / RING_ENTRIES) & 1) ? 0 : 1;
  if (int(index) == ring_next[ring] % RING_ENTRIES && int(get_bytes(bytes, 127, 1)) != phase)
    fail("entry phase wrong for page " + std::to_string(page));
  uint32_t base = PAGE_BASE + uint32_t(page) * PAGE_BYTES;
  for (int i = 0; i < t.length; i++)
    if (mem[base + i] != t.expect[i]) {
      fail("entry for page " + std::to_string(page) + " ahead of its data (byte " + std::to_string(i) + ")");
      break;
    }
}

// an entry may leave only when every write of its page is acknowledged
void Bench::check_issue(const Write& w) {
  if (w.block * 64 >= RING_BYTES) return;
  for (int e = 0; e < 4; e++) {
    if (((w.be >> (16 * e)) & 0xffff) != 0xffff) continue;
    uint64_t page = get_bytes(w.data + 16 * e, 64, 14);
    uint64_t length = get_bytes(w.data + 16 * e, 78, 13);
    if (length == 0) continue;
    uint32_t first = (PAGE_BASE + uint32_t(page) * PAGE_BYTES) / 64;
    // a write of an older epoch repeats bytes that its replay has already written
    int current = (core_epoch << 2) | mem_epoch;
    for (const auto& p : pending)
      if (p.block >= first && p.block < first + 64 && p.epoch == current)
        fail("entry for page " + std::to_string(page) + " sent while a data write is outstanding");
    for (const auto& a : acks)
      if (a.block >= first && a.block < first + 64 && !a.abort)
        fail("entry for page " + std::to_string(page) + " sent before a data acknowledgement");
  }
}

void Bench::perform(const Write& w) {
  uint32_t address = w.block * 64;
  bool any = false;
  for (int i = 0; i < 64; i++)
    if ((w.be >> i) & 1 && w.data[i]) any = true;
  for (int i = 0; i < 64; i++)
    if ((w.be >> i) & 1) mem[address + i] = w.data[i];
  if (address < RING_BYTES && any)
    for (int e = 0; e < 4; e++)
      if (((w.be >> (16 * e)) & 0xffff) == 0xffff) check_entry(address + 16 * e, w.data + 16 * e);
}

void Bench::memory_reset() {
  // accepted writes either finish now or are returned as aborted
  std::vector<Write> keep;
  for (auto& w : pending) {
    int roll = rand(3);
    if (roll == 0) {
      // finished writes are acknowledged around the epoch change, so chunks retire while the
      // replay starts
      perform(w);
      long due = sc.acks_at_change ? cycle + 28 + rand(3) : cycle + 22 + rand(12);
      acks.push_back({w.tag, w.epoch, false, due, w.block});
    } else if (roll == 1) {
      acks.push_back({w.tag, w.epoch, true, cycle + 1 + rand(5), w.block});
    } else {
      late_acks.push_back({w.tag, w.epoch, false, 0, w.block});
      slow_tags.insert(w.tag);
    }
  }
  pending.clear();
  reads.clear();
  read_beats.clear();
  mem_reset_until = cycle + 30;
}

void Bench::core_reset() {
  for (auto& w : pending) {
    perform(w);
    late_acks.push_back({w.tag, w.epoch, false, 0, w.block});
  }
  pending.clear();
  for (auto& a : acks) late_acks.push_back(a);
  acks.clear();
  core_reset_until = cycle + 6;
  top->rst_n = 0;
}

bool Bench::done() const {
  if (opened < sc.pages) return false;
  for (const auto& t : tasks)
    if (!t.finished) return false;
  return page_in_use.empty();
}

void Bench::drive() {
  // close queue head
  top->close_valid = 0;
  if (!close_queue.empty()) {
    const Task& t = tasks[close_queue.front()];
    uint32_t words[5] = {};
    set_bits(words, 0, 5, t.slot);
    set_bits(words, 5, 8, t.gen);
    set_bits(words, 13, 13, t.extents.size());
    set_bits(words, 26, 1, t.publish);
    set_bits(words, 27, 4, t.ring);
    set_bits(words, 31, 14, t.page);
    set_bits(words, 45, 13, t.length);
    set_bits(words, 58, 3, t.reason);
    set_bits(words, 61, 1, t.disc);
    set_bits(words, 62, 11, t.flow);
    set_bits(words, 73, 32, t.hash);
    set_bits(words, 105, 32, t.seq);
    for (int i = 0; i < 5; i++) top->close_bits[i] = words[i];
    top->close_valid = 1;
  }

  // completion arbiter head
  top->cmpl_valid = 0;
  if (!completions.empty()) {
    const Task& t = tasks[completions.front().first];
    const Extent& e = t.extents[completions.front().second];
    uint64_t bits = uint64_t(t.slot) | uint64_t(t.gen) << 5 | uint64_t(e.off) << 13 | uint64_t(e.count) << 25 |
                    uint64_t(t.page) << 37;
    top->cmpl_bits = bits;
    top->cmpl_valid = 1;
  }

  // fabric readies and acknowledgements
  bool in_reset = cycle < mem_reset_until;
  top->wr_cmd_ready = !in_reset && unit() < sc.ready_rate;
  top->wr_dat_ready = !in_reset && unit() < sc.ready_rate;
  top->rd_cmd_ready = !in_reset && unit() < sc.ready_rate;
  top->wr_ack_valid = 0;
  for (auto it = acks.begin(); it != acks.end(); ++it)
    if (it->due <= cycle) {
      top->wr_ack_valid = 1;
      top->wr_ack_tag = it->tag;
      top->wr_ack_epoch = it->epoch;
      top->wr_ack_abort = it->abort;
      Issue& last = last_issue[it->tag];
      if (!it->abort && it->epoch == ((core_epoch << 2) | mem_epoch) && last.epoch == it->epoch &&
          last.block == it->block)
        last.acked = true;
      acks.erase(it);
      break;
    }
  if (!top->wr_ack_valid && !late_acks.empty() && cycle >= mem_reset_until + 40 && rand(4) == 0) {
    top->wr_ack_valid = 1;
    top->wr_ack_tag = late_acks.back().tag;
    top->wr_ack_epoch = late_acks.back().epoch;
    top->wr_ack_abort = 0;
    late_acks.pop_back();
  }
  // an acknowledgement of an older epoch naming a chunk that is in flight now
  if (!top->wr_ack_valid && stale_epoch >= 0 && stale_sent < 40 && rand(50) == 0) {
    for (auto& w : pending)
      if (w.block >= PAGE_BASE / 64 && w.epoch != stale_epoch && !w.held) {
        w.held = true;
        top->wr_ack_valid = 1;
        top->wr_ack_tag = w.tag;
        top->wr_ack_epoch = stale_epoch;
        top->wr_ack_abort = 0;
        w.due += 1500;
        stale_sent++;
        break;
      }
  }
  top->rd_dat_valid = 0;
  if (!in_reset && !read_beats.empty() && unit() < 0.9) {
    uint32_t address = read_beats.front().first * 64 + read_beats.front().second * 16;
    uint32_t words[4];
    memcpy(words, &mem[address], 16);
    for (int i = 0; i < 4; i++) top->rd_dat[i] = words[i];
    top->rd_dat_valid = 1;
    read_beats.pop_front();
  }

  // engine opens a page when a slot and a pooled page are free
  // like the engine, a ring without a page is refused rather than taken
  top->pool_take = 0;
  top->pool_refuse = 0;
  if (traffic && top->ready && opened < sc.pages && rand(sc.open_rate) == 0) {
    int free_slots = 0;
    for (int q = 0; q < SLOTS; q++) free_slots += slot_task[q] < 0;
    int ring = rand(sc.rings);
    if (free_slots > 0 && ((top->pool_avail >> ring) & 1)) top->pool_take = 1u << ring;
    else if (free_slots > 0) top->pool_refuse = 1;
  }
}

void Bench::sample() {
  // pool answer
  if (top->pool_refuse) refused++;
  if (top->pool_take) {
    int ring = __builtin_ctz(top->pool_take);
    if ((top->pool_avail >> ring) & 1) {
      uint32_t words[7];
      for (int i = 0; i < 7; i++) words[i] = top->pool_page_flat[i];
      new_task(ring, int(get_bits(words, ring * 14, 14)));
    }
  }

  // close and completion transfers
  if (top->close_valid && top->close_ready) {
    Task& t = tasks[close_queue.front()];
    t.close_taken = true;
    t.last_input = std::max(t.last_input, cycle);
    close_queue.pop_front();
  }
  if (top->cmpl_valid && top->cmpl_ready) {
    tasks[completions.front().first].completed++;
    tasks[completions.front().first].last_input = cycle;
    completions.pop_front();
  }

  // page store read, data returned two cycles later
  std::vector<uint8_t> row;
  if (top->store_rd_en) {
    int address = top->store_rd_addr;
    row.assign(store[address / 64] + (address % 64) * 64, store[address / 64] + (address % 64) * 64 + 64);
  }
  store_pipe.push_back(row);
  while (store_pipe.size() > 2) store_pipe.pop_front();

  // fabric write port
  if (top->wr_cmd_valid && top->wr_cmd_ready)
    cmd_queue.push_back({top->wr_cmd_addr | (uint32_t(top->wr_cmd_tag) << 24), top->wr_cmd_epoch});
  if (top->wr_dat_valid && top->wr_dat_ready) {
    std::vector<uint8_t> beat(16);
    uint32_t words[4];
    for (int i = 0; i < 4; i++) words[i] = top->wr_dat[i];
    memcpy(beat.data(), words, 16);
    beat_queue.push_back({beat, top->wr_dat_be});
  }
  while (!cmd_queue.empty() && beat_queue.size() >= 4) {
    Write w;
    w.block = cmd_queue.front().first & 0xfffff;
    w.tag = cmd_queue.front().first >> 24;
    w.epoch = cmd_queue.front().second;
    cmd_queue.pop_front();
    for (int b = 0; b < 4; b++) {
      memcpy(w.data + 16 * b, beat_queue.front().first.data(), 16);
      w.be |= uint64_t(beat_queue.front().second) << (16 * b);
      beat_queue.pop_front();
    }
    int delay = 2 + rand(sc.ack_delay);
    if (unit() < sc.ack_slow) delay += 200 + rand(400);
    if (slow_tags.count(w.tag)) {
      delay += 300;
      slow_tags.erase(w.tag);
    }
    w.due = cycle + delay;
    check_issue(w);
    if (w.block * 64 >= RING_BYTES) data_writes++;

    // the same bytes of a page under one tag after an acknowledgement can only be a write
    // repeated by mistake
    Issue& last = last_issue[w.tag];
    if (last.acked && last.block == w.block && last.be == w.be && !memcmp(last.data, w.data, 64) &&
        w.block * 64 >= RING_BYTES)
      fail("tag " + std::to_string(w.tag) + " written again after its acknowledgement");
    memcpy(last.data, w.data, 64);
    last.block = w.block;
    last.be = w.be;
    last.epoch = w.epoch;
    last.acked = false;

    // a tag may be outstanding only once per epoch, or one acknowledgement would serve two writes
    for (const auto& p : pending)
      if (p.tag == w.tag && p.epoch == w.epoch)
        fail("tag " + std::to_string(w.tag) + " issued twice in one epoch");
    for (const auto& a : acks)
      if (a.tag == w.tag && a.epoch == w.epoch && !a.abort)
        fail("tag " + std::to_string(w.tag) + " issued again before its acknowledgement");
    pending.push_back(w);
  }
  for (size_t i = 0; i < pending.size();) {
    if (pending[i].due <= cycle) {
      perform(pending[i]);
      acks.push_back({pending[i].tag, pending[i].epoch, false, cycle + 1, pending[i].block});
      pending.erase(pending.begin() + long(i));
    } else {
      i++;
    }
  }

  // consumer reads
  if (top->rd_cmd_valid && top->rd_cmd_ready) reads.push_back({top->rd_cmd_addr, cycle + 5 + rand(30)});
  while (!reads.empty() && reads.front().due <= cycle) {
    for (int b = 0; b < 4; b++) read_beats.push_back({reads.front().block, b});
    reads.pop_front();
  }

  if (top->owned_wrong) fail("close slice ownership differs from the generation compare");

  // a copy may hold the flush pick for the cycle in which it starts, never longer
  flush_held_run = top->flush_held ? flush_held_run + 1 : 0;
  if (flush_held_run == 2) fail("a settled row waited while another slot's copy held the flush pick");
  if (top->rst_n && top->own_flush_wait) own_flush_waits++;

  // buffer release
  for (int q = 0; q < SLOTS; q++) {
    int gen = int(get_bits(reinterpret_cast<const uint32_t*>(top->buffer_gen_flat.data()), q * 8, 8));
    if (!top->rst_n || !ready_seen) prev_gen[q] = gen;
    if (gen == prev_gen[q]) continue;
    if (gen != ((prev_gen[q] + 1) & 0xff)) fail("buffer_gen of slot " + std::to_string(q) + " jumped");
    if (slot_order[q].empty()) {
      fail("release of slot " + std::to_string(q) + " with no page");
    } else {
      Task& t = tasks[slot_order[q].front()];
      if (t.gen != prev_gen[q]) fail("release of the wrong generation");
      if (!t.close_taken) fail("release of slot " + std::to_string(q) + " before its close record");
      if (t.completed != int(t.extents.size()))
        fail("release of slot " + std::to_string(q) + " before every extent completed");
      t.released = true;
      t.released_at = cycle;
      slot_order[q].pop_front();
    }
    prev_gen[q] = gen;
    last_progress = cycle;
  }

  // publication
  if (top->publish_valid) {
    int ring = top->publish_ring;
    if (ring_expect[ring].empty()) {
      fail("publish on ring " + std::to_string(ring) + " with nothing closed");
    } else {
      Task& t = tasks[ring_expect[ring].front()];
      ring_expect[ring].pop_front();
      if (int(top->publish_page) != t.page) fail("publish out of close order on ring " + std::to_string(ring));
      if (int(top->publish_index) != ring_next[ring] % RING_ENTRIES) fail("publish index out of order");
      uint32_t address = ring * 16384 + (ring_next[ring] % RING_ENTRIES) * 16;
      int phase = ((ring_next[ring] / RING_ENTRIES) & 1) ? 0 : 1;
      if (int(get_bytes(&mem[address], 127, 1)) != phase) fail("entry phase wrong in memory");
      if (int(get_bytes(&mem[address], 64, 14)) != t.page) fail("entry not in memory at publish");
      if (!t.released) fail("publish before the buffer release");
      ring_next[ring]++;
      ring_returns[ring].push_back(t.page);
      worst_tail = std::max(worst_tail, cycle - t.last_input);
      worst_release = std::max(worst_release, cycle - t.released_at);
      worst_close = std::max(worst_close, cycle - t.closed_at);
      worst_input_release = std::max(worst_input_release, t.released_at - t.last_input);
      t.published = true;
      published++;
    }
    last_progress = cycle;
  }

  // discarded pages back to the pool
  if (top->discard_fire) {
    auto it = page_owner.find(top->discard_page);
    if (it == page_owner.end()) {
      fail("discard of an unknown page");
    } else {
      Task& t = tasks[it->second];
      if (t.publish) fail("published page returned as a discard");
      for (const auto& w : pending)
        if (w.block / 64 == (PAGE_BASE / 64 + uint32_t(t.page) * 64) / 64)
          fail("discarded page returned while a write is outstanding");
      for (const auto& e : t.extents)
        for (int i = 0; i < e.count; i++)
          if (mem[PAGE_BASE + uint32_t(t.page) * PAGE_BYTES + e.off + i] != e.data[i]) {
            fail("discarded page returned before its islands were written");
            break;
          }
      t.finished = true;
      page_in_use.erase(t.page);
      discarded++;
    }
    last_progress = cycle;
  }

  // pages the consumer gives back
  if (top->return_valid && top->return_ready) {
    auto it = page_owner.find(top->return_page);
    if (it == page_owner.end() || !tasks[it->second].published) {
      fail("consumer returned a page that is not published");
    } else {
      Task& t = tasks[it->second];
      if (int(top->return_ring) != t.ring) fail("consumer returned a page to the wrong ring");
      auto& order = ring_returns[top->return_ring];
      if (order.empty() || order.front() != t.page) fail("consumer returned a page out of ring order");
      if (!order.empty()) order.pop_front();
      t.finished = true;
      page_in_use.erase(t.page);
      returned++;
    }
    last_progress = cycle;
  }

  // movers: wait for the buffer, write, then report
  for (int m = 0; m < MOVERS; m++) {
    if (mover_queue[m].empty()) continue;
    auto [id, index] = mover_queue[m].front();
    Task& t = tasks[id];
    int gen = int(get_bits(reinterpret_cast<const uint32_t*>(top->buffer_gen_flat.data()), t.slot * 8, 8));
    if (mover_busy[m] == 0) {
      // at line rate a mover is paced by its port, four bytes per cycle
      int rate = sc.byte_rate > 0 ? 4 : 16;
      if (gen == t.gen) mover_busy[m] = 1 + t.extents[index].count / rate + rand(8);
      continue;
    }
    if (gen != t.gen) fail("buffer of slot " + std::to_string(t.slot) + " released under a writer");
    if (--mover_busy[m] == 0) {
      const Extent& e = t.extents[index];
      memcpy(&store[t.slot][e.off], e.data.data(), e.count);
      completions.push_back({id, index});
      mover_queue[m].pop_front();
    }
  }

  // engine decides extents, then closes the page; at line rate one extent per engine slot
  // and no more payload than four ports deliver
  int line_slot = -1;
  if (sc.byte_rate > 0) {
    // each port delivers a quarter of the line-rate payload
    for (auto& bucket : tokens) bucket = std::min<long>(bucket + sc.byte_rate, 4 * 1460);
    if (cycle % 6 == 0) {
      int start = rand(SLOTS);
      for (int i = 0; i < SLOTS && line_slot < 0; i++) {
        int q = (start + i) % SLOTS;
        int id = slot_task[q];
        if (id < 0) continue;
        const Task& t = tasks[id];
        int bytes = t.decided < t.extents.size() ? t.extents[t.decided].count : 0;
        if (4 * bytes <= tokens[t.port]) {
          line_slot = q;
          tokens[t.port] -= 4 * bytes;
        }
      }
    }
  }
  for (int q = 0; q < SLOTS; q++) {
    int id = slot_task[q];
    if (id < 0) continue;
    if (sc.byte_rate > 0 ? q != line_slot : rand(6) != 0) continue;
    Task& t = tasks[id];
    if (t.decided < t.extents.size()) {
      // small extents keep to the page's own port, as one flow does, with a few striped
      bool own_port = sc.byte_rate > 0 || (sc.small_extent > 0 && unit() >= 0.05);
      mover_queue[own_port ? t.port : rand(MOVERS)].push_back({id, int(t.decided)});
      t.decided++;
    }
    if (t.decided == t.extents.size() && (sc.close_early || rand(4) == 0)) {
      t.closed = true;
      t.closed_at = cycle;
      close_queue.push_back(id);
      if (t.publish) ring_expect[t.ring].push_back(id);
      slot_task[q] = -1;
    }
  }
}

void Bench::tick() {
  top->clk = 0;
  drive();

  // page store data for the address of two cycles ago
  if (store_pipe.size() == 2 && !store_pipe.front().empty()) {
    uint32_t words[16];
    memcpy(words, store_pipe.front().data(), 64);
    for (int i = 0; i < 16; i++) top->store_rd_data[i] = words[i];
  } else {
    for (int i = 0; i < 16; i++) top->store_rd_data[i] = 0xdeadbeef;
  }
  top->eval();
  sample();

  top->clk = 1;
  top->eval();
  cycle++;

  // the ready rising edge ends the ring clear
  if (top->ready && !ready_seen) {
    ready_seen = true;
    for (uint32_t a = 0; a < RING_BYTES; a++)
      if (mem[a]) {
        fail("ring memory not cleared at ready (address " + std::to_string(a) + ")");
        break;
      }
  }
  if (!ready_seen && top->publish_valid) fail("publish before the ring clear finished");
}

bool Bench::run() {
  reset_model();
  for (int i = 0; i < 4; i++) tick();
  top->rst_n = 1;

  // wait for the ring clear, then program pools and delays
  while (!top->ready && cycle < 200000) tick();
  if (!top->ready) fail("ready never rose");
  if (sc.pool_pages > 0) {
    for (int r = 0; r < RINGS; r++) cfg_write(true, 4 * r, uint32_t(r * 64) | uint32_t(sc.pool_pages) << 16);
    while (!top->ready) tick();
  }
  for (int r = 0; r < RINGS; r++) cfg_write(false, 4 * r, sc.consumer_delay);
  last_progress = cycle;
  traffic = true;

  // a delay of all ones holds every page until a smaller delay is written
  if (sc.hold)
    for (int r = 0; r < RINGS; r++) cfg_write(false, 4 * r, 0xfffff);
  bool holding = sc.hold;

  while (!done() && cycle < sc.limit && cycle - last_progress < 100000) {
    if (holding && opened == sc.pages && published + discarded == sc.pages) {
      for (int i = 0; i < 3000; i++) tick();
      if (returned) fail("pages returned under a delay of all ones");
      for (int r = 0; r < RINGS; r++) cfg_write(false, 4 * r, sc.consumer_delay);
      holding = false;
      last_progress = cycle;
    }
    // the memory reset waits for a consumer read cut after some of its beats, or at least
    // for a read in flight, which it then loses
    if (sc.mem_reset_at >= 0 && cycle >= sc.mem_reset_at && mem_reset_until < 0 &&
        (read_beats.size() % 4 != 0 ||
         (cycle >= sc.mem_reset_at + 5000 && (!reads.empty() || !read_beats.empty()))))
      memory_reset();
    if (cycle == mem_reset_until) {
      stale_epoch = (core_epoch << 2) | mem_epoch;
      mem_epoch = (mem_epoch + 1) & 3;
      top->mem_epoch = mem_epoch;
    }
    if (sc.core_reset_at >= 0 && cycle == sc.core_reset_at) {
      core_reset();
      reset_model();
      tasks.clear();
      opened = 0;
      published = discarded = returned = 0;
      refused = 0;
    }
    if (cycle == core_reset_until) {
      stale_epoch = (core_epoch << 2) | mem_epoch;
      core_epoch = (core_epoch + 1) & 3;
      top->core_epoch = core_epoch;
      top->rst_n = 1;
      for (auto& a : late_acks) acks.push_back({a.tag, a.epoch, a.abort, cycle + rand(300), ~0u});
      late_acks.clear();
      while (!top->ready && cycle < sc.limit) tick();
      for (int r = 0; r < RINGS; r++) cfg_write(false, 4 * r, sc.consumer_delay);
      last_progress = cycle;
    }
    tick();
  }
  if (!done()) fail("traffic did not finish: opened " + std::to_string(opened) + " published " +
                    std::to_string(published) + " discarded " + std::to_string(discarded) +
                    " returned " + std::to_string(returned));

  // counters and status
  uint32_t pages_published = rm_read(0x108);
  uint32_t pages_discarded = rm_read(0x110);
  uint32_t gen_errors = rm_read(0x140);
  uint32_t refusals = rm_read(0x138);
  uint32_t rewrites = rm_read(0x120);
  uint32_t latency = rm_read(0x0c4);
  uint32_t stale_acks = rm_read(0x148);
  if ((sc.mem_reset_at >= 0 || sc.core_reset_at >= 0) && stale_acks == 0) fail("no stale acknowledgement counted");
  if (sc.mem_reset_at < 0 && sc.core_reset_at < 0 && stale_acks != 0) fail("stale acknowledgements counted");
  uint32_t phase_errors = pc_read(0x110);
  uint32_t order_errors = pc_read(0x128);
  uint32_t entries_read = pc_read(0x108);
  if (pages_published != uint32_t(published)) fail("published counter " + std::to_string(pages_published));
  if (pages_discarded != uint32_t(discarded)) fail("discard counter " + std::to_string(pages_discarded));
  if (gen_errors) fail("generation errors counted");
  if (phase_errors) fail("consumer counted " + std::to_string(phase_errors) + " phase errors");
  if (order_errors) fail("consumer counted publish order errors");
  if (entries_read != uint32_t(published)) fail("consumer read " + std::to_string(entries_read) + " entries");
  int pool = sc.pool_pages > 0 ? sc.pool_pages : 1020;
  for (int r = 0; r < RINGS; r++) {
    uint32_t free_pages = rm_read(0x80 + 4 * r);
    if (free_pages != uint32_t(pool)) fail("ring " + std::to_string(r) + " has " + std::to_string(free_pages) + " free pages");
  }
  if (sc.pool_pages > 0 && refusals == 0) fail("small pools never refused a page");
  if (refusals != uint32_t(refused)) fail("refusal counter " + std::to_string(refusals) + " against " +
                                          std::to_string(refused));
  if (sc.mem_reset_at >= 0 && rewrites == 0) fail("memory reset rewrote no chunk");
  // small extents of one page must share their blocks
  double ratio = extents_made ? double(data_writes) / double(extents_made) : 0;
  if (sc.write_ratio > 0 && ratio > sc.write_ratio)
    fail("data writes per extent " + std::to_string(ratio) + ", more than " + std::to_string(sc.write_ratio));
  if (sc.close_bound > 0 && worst_close > sc.close_bound)
    fail("a page waited " + std::to_string(worst_close) + " cycles from its close to its entry, more than " +
         std::to_string(sc.close_bound));

  printf("%-14s %s  cycles %ld pages %d published %d discarded %d refusals %u rewrites %u"
         " close to entry %u, last input to entry %ld (to release %ld, release to entry %ld),"
         " engine close to entry %ld, data writes per extent %.3f, decisions held by their own flush %ld\n",
         sc.name.c_str(), errors.empty() ? "PASS" : "FAIL", cycle, opened, published, discarded, refusals,
         rewrites, latency, worst_tail, worst_input_release, worst_release, worst_close, ratio, own_flush_waits);
  for (const auto& e : errors) printf("  %s\n", e.c_str());
  return errors.empty();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<Scenario> scenarios;
  Scenario s;

  s = Scenario();
  s.name = "in_order";
  s.pages = 150;
  s.island_rate = 0;
  s.discard_rate = 0;
  s.ack_delay = 10;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "write_behind";
  s.seed = 2;
  s.pages = 400;
  s.rings = 16;
  s.open_rate = 8;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "short_pages";
  s.seed = 3;
  s.pages = 2500;
  s.rings = 1;
  s.max_length = 64;
  s.island_rate = 0.1;
  s.open_rate = 4;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "slow_fabric";
  s.seed = 4;
  s.pages = 300;
  s.ack_delay = 300;
  s.ack_slow = 0.1;
  s.ready_rate = 0.3;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "memory_reset";
  s.seed = 5;
  s.pages = 300;
  s.ack_delay = 200;
  s.open_rate = 6;
  s.mem_reset_at = 30000;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "memory_reset_2";
  s.seed = 2009;
  s.pages = 300;
  s.ack_delay = 20;
  s.ready_rate = 0.95;
  s.open_rate = 4;
  s.mem_reset_at = 25000;
  s.acks_at_change = true;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "core_reset";
  s.seed = 6;
  s.pages = 200;
  s.core_reset_at = 25000;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "line_rate";
  s.seed = 8;
  s.pages = 600;
  s.rings = 16;
  s.byte_rate = 10;
  s.segment = 1460;
  s.open_rate = 1;
  s.island_rate = 0.05;
  s.discard_rate = 0.02;
  s.ack_delay = 60;
  s.ack_slow = 0;
  s.ready_rate = 0.9;
  scenarios.push_back(s);

  // one short page per segment of minimum frames at line rate, spread over every ring
  s = Scenario();
  s.name = "evictions";
  s.seed = 11;
  s.pages = 4000;
  s.rings = 16;
  s.max_length = 6;
  s.segment = 6;
  s.island_rate = 0;
  s.discard_rate = 0;
  s.open_rate = 8;
  s.ack_delay = 60;
  s.ack_slow = 0;
  s.ready_rate = 1;
  s.close_bound = 600;
  scenarios.push_back(s);

  // many extents of a few bytes in each page, completed out of order across the movers
  s = Scenario();
  s.name = "small_extents";
  s.seed = 12;
  s.pages = 300;
  s.rings = 8;
  s.max_length = 600;
  s.small_extent = 8;
  s.island_rate = 0.3;
  s.open_rate = 6;
  s.write_ratio = 0.9;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "consumer_hold";
  s.seed = 10;
  s.pages = 120;
  s.rings = 3;
  s.hold = true;
  s.open_rate = 5;
  scenarios.push_back(s);

  s = Scenario();
  s.name = "pool_refill";
  s.seed = 7;
  s.pages = 400;
  s.rings = 2;
  s.pool_pages = 6;
  s.consumer_delay = 100;
  s.open_rate = 2;
  scenarios.push_back(s);

  std::string only = argc > 1 ? argv[1] : "";
  int seeds = getenv("SEEDS") ? atoi(getenv("SEEDS")) : 1;
  int passed = 0, failed = 0;
  for (int k = 0; k < seeds; k++)
    for (auto sc : scenarios) {
      if (!only.empty() && only[0] != '+' && sc.name != only) continue;
      sc.seed += 1000 * uint64_t(k);
      Bench bench(sc);
      if (bench.run()) passed++;
      else failed++;
    }
  if (passed + failed == 0) {
    printf("no scenario named %s\n", only.c_str());
    return 2;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
