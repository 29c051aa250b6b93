#include <cstdio>
#include <cstring>
#include <exception>
#include <filesystem>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <optional>
#include <sstream>
#include <algorithm>
#include <string>
#include <vector>

#include "fs/runner.hpp"

namespace {

using Bytes = std::vector<uint8_t>;

class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}

    uint64_t next()
    {
        uint64_t z = (state_ += 0x9e3779b97f4a7c15ull);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }

    // inclusive range
    int range(int low, int high) { return low + static_cast<int>(next() % static_cast<uint64_t>(high - low + 1)); }
    bool chance(int percent) { return range(0, 99) < percent; }

private:
    uint64_t state_;
};

constexpr uint8_t kFin = 0x01, kSyn = 0x02, kRst = 0x04, kPsh = 0x08, kAck = 0x10;

struct Flow {
    int id = 0;
    uint32_t src_ip = 0;
    uint32_t dst_ip = 0;
    uint16_t src_port = 0;
    uint16_t dst_port = 0;
    uint32_t isn = 0;
    int vlan = -1;
    uint32_t sent = 0;  // next new sequence number
};

struct TcpOptions {
    int ip_options = 0;   // 32-bit words of IP options
    int tcp_options = 0;  // 32-bit words of TCP options
    uint8_t ihl_override = 0;
    uint8_t offset_override = 0;
    int total_length_delta = 0;
    uint16_t fragment = 0x4000;
    uint8_t protocol = 6;
    uint8_t version = 4;
    bool bad_checksum = false;
};

void put16(Bytes& b, uint16_t v)
{
    b.push_back(static_cast<uint8_t>(v >> 8));
    b.push_back(static_cast<uint8_t>(v));
}

void put32(Bytes& b, uint32_t v)
{
    put16(b, static_cast<uint16_t>(v >> 16));
    put16(b, static_cast<uint16_t>(v));
}

uint8_t payload_byte(int flow, uint32_t seq)
{
    uint64_t z = (uint64_t(flow) << 32 | seq) * 0x9e3779b97f4a7c15ull;
    z ^= z >> 29;
    z *= 0xbf58476d1ce4e5b9ull;
    return static_cast<uint8_t>(z >> 56);
}

void ethernet(Bytes& b, const Flow& flow, uint16_t type)
{
    const uint8_t dst[6] = {0x02, 0x00, 0x5e, 0x10, 0x00, 0x01};
    b.insert(b.end(), dst, dst + 6);
    b.push_back(0x02);
    b.push_back(0x11);
    put32(b, flow.src_ip);
    if (flow.vlan >= 0) {
        put16(b, 0x8100);
        put16(b, static_cast<uint16_t>(flow.vlan));
    }
    put16(b, type);
}

void finish_frame(Bytes& b)
{
    while (b.size() < 60)
        b.push_back(0);
    fs::append_fcs(b);
}

Bytes tcp_frame(const Flow& flow, uint32_t seq, int length, uint8_t flags, const TcpOptions& o = TcpOptions())
{
    Bytes b;
    ethernet(b, flow, 0x0800);
    size_t ip = b.size();
    int ihl = 5 + o.ip_options;
    int offset = 5 + o.tcp_options;
    int total = ihl * 4 + offset * 4 + length + o.total_length_delta;
    b.push_back(static_cast<uint8_t>(o.version << 4 | (o.ihl_override ? o.ihl_override : ihl)));
    b.push_back(0);
    put16(b, static_cast<uint16_t>(total));
    put16(b, static_cast<uint16_t>(seq * 7 + flow.id));
    put16(b, o.fragment);
    b.push_back(64);
    b.push_back(o.protocol);
    put16(b, 0);
    put32(b, flow.src_ip);
    put32(b, flow.dst_ip);
    for (int i = 0; i < o.ip_options; ++i)
        put32(b, 0x01010101);
    uint16_t checksum = static_cast<uint16_t>(~fs::ones_sum(b.data() + ip, ihl * 4));
    if (o.bad_checksum)
        checksum ^= 0x0100;
    b[ip + 10] = static_cast<uint8_t>(checksum >> 8);
    b[ip + 11] = static_cast<uint8_t>(checksum);

    size_t tcp = b.size();
    put16(b, flow.src_port);
    put16(b, flow.dst_port);
    put32(b, seq);
    put32(b, 0x10000000u + flow.id);
    b.push_back(static_cast<uint8_t>((o.offset_override ? o.offset_override : offset) << 4));
    b.push_back(flags);
    put16(b, 65535);
    put16(b, 0);
    put16(b, 0);
    for (int i = 0; i < o.tcp_options; ++i)
        put32(b, i == 0 ? 0x020405b4 : 0x01010101);
    for (int i = 0; i < length; ++i)
        b.push_back(payload_byte(flow.id, seq + i));

    // tcp checksum over the pseudo header
    size_t tcp_length = b.size() - tcp;
    uint32_t pseudo = (flow.src_ip >> 16) + (flow.src_ip & 0xffff) + (flow.dst_ip >> 16) + (flow.dst_ip & 0xffff) +
                      6 + static_cast<uint32_t>(tcp_length);
    uint16_t sum = static_cast<uint16_t>(~fs::ones_sum(b.data() + tcp, tcp_length, pseudo));
    b[tcp + 16] = static_cast<uint8_t>(sum >> 8);
    b[tcp + 17] = static_cast<uint8_t>(sum);
    finish_frame(b);
    return b;
}

fs::FlowKey key_of(const Flow& flow)
{
    Bytes bytes;
    put32(bytes, flow.src_ip);
    put32(bytes, flow.dst_ip);
    put16(bytes, flow.src_port);
    put16(bytes, flow.dst_port);
    bytes.push_back(6);
    fs::FlowKey key{};
    std::copy(bytes.begin(), bytes.end(), key.begin());
    return key;
}

uint64_t name_hash(const std::string& name)
{
    uint64_t hash = 0xcbf29ce484222325ull;
    for (char c : name)
        hash = (hash ^ static_cast<uint8_t>(c)) * 0x100000001b3ull;
    return hash;
}

class Generator {
public:
    Generator(std::string scenario, uint64_t seed, int scale)
        : scenario_(std::move(scenario)), seed_(seed), scale_(scale), random_(seed * 0x100000001b3ull ^ name_hash(scenario_))
    {
        for (int ring = 0; ring < fs::kRings; ++ring) {
            config_.pool[ring].present = true;
            config_.pool[ring].first = ring * (fs::kPages / fs::kRings);
            config_.pool[ring].count = fs::kPages / fs::kRings;
            config_.ring_delay[ring] = 64;
        }
    }

    std::string header() const { return "# generated by fs_gen " + scenario_ + " " + std::to_string(seed_); }

    Flow new_flow()
    {
        Flow flow;
        flow.id = static_cast<int>(flows_.size());
        flow.src_ip = 0x0a000000u | static_cast<uint32_t>(random_.range(1, 0xfffe));
        flow.dst_ip = 0xc0a80000u | static_cast<uint32_t>(random_.range(1, 0xfffe));
        flow.src_port = static_cast<uint16_t>(random_.range(1024, 65535));
        flow.dst_port = static_cast<uint16_t>(random_.range(1, 1023));
        flow.isn = static_cast<uint32_t>(random_.next());
        flow.sent = flow.isn + 1;
        flows_.push_back(flow);
        return flow;
    }

    // a new flow whose hash falls in the given flow table set
    Flow flow_in_set(int set)
    {
        Flow flow = new_flow();
        while ((hash(flow) % fs::kFlowSets) != static_cast<uint32_t>(set))
            flow.src_port = static_cast<uint16_t>(flow.src_port + 1 < 1024 ? 1024 : flow.src_port + 1);
        flows_.back() = flow;
        return flow;
    }

    uint32_t hash(const Flow& flow) const
    {
        Bytes key;
        put32(key, flow.src_ip);
        put32(key, flow.dst_ip);
        put16(key, flow.src_port);
        put16(key, flow.dst_port);
        return fs::toeplitz(config_.hash_key, key.data(), key.size());
    }

    void update(const Flow& flow) { flows_.at(flow.id) = flow; }

    void send(int port, Bytes bytes, uint32_t gap = 12, const char* flag = nullptr)
    {
        fs::WireFrame frame;
        frame.gap = gap;
        frame.bytes = std::move(bytes);
        if (flag && !std::strcmp(flag, "fcs")) {
            frame.bad_fcs_flag = true;
            frame.bytes.back() ^= 0x5a;
        } else if (flag && !std::strcmp(flag, "er")) {
            frame.rx_er = true;
        } else if (flag && !std::strcmp(flag, "short")) {
            frame.short_preamble = true;
        }
        ports_[port].push_back(frame);
    }

    void syn(int port, Flow& flow, uint32_t gap = 12)
    {
        send(port, tcp_frame(flow, flow.isn, 0, kSyn), gap);
        flow.sent = flow.isn + 1;
    }

    // next new segment of the flow
    void data(int port, Flow& flow, int length, uint8_t flags = kAck | kPsh, uint32_t gap = 12)
    {
        send(port, tcp_frame(flow, flow.sent, length, flags), gap);
        flow.sent += length;
    }

    // bytes [from, to) relative to isn + 1
    void range(int port, const Flow& flow, uint32_t from, uint32_t to, uint8_t flags = kAck | kPsh, uint32_t gap = 12)
    {
        send(port, tcp_frame(flow, flow.isn + 1 + from, static_cast<int>(to - from), flags), gap);
    }

    void fin(int port, Flow& flow, uint32_t gap = 12) { send(port, tcp_frame(flow, flow.sent, 0, kAck | kFin), gap); }

    void lost(const Flow& flow, uint32_t seq, int length)
    {
        expect_ << "lost " << flow.id << " " << seq << " " << length << "\n";
    }

    // resends whatever the flow alone leaves unmerged on one port
    void go_back(int port, Flow& flow)
    {
        std::optional<uint32_t> left = replay_expected(port, flow);
        if (!left)
            return;
        uint32_t expected = *left;
        while (static_cast<int32_t>(flow.sent - expected) > 0) {
            int length = static_cast<int>(std::min<uint32_t>(flow.sent - expected, 1460));
            send(port, tcp_frame(flow, expected, length, kAck | kPsh));
            expected += length;
        }
    }

    void repair(int port, Flow& flow)
    {
        go_back(port, flow);
        fin(port, flow);
    }

    void write(const std::string& directory)
    {
        std::filesystem::create_directories(directory);
        fs::write_config(directory + "/config.txt", config_, header());
        for (int port = 0; port < fs::kPorts; ++port) {
            std::ofstream out(directory + "/port" + std::to_string(port) + ".txt");
            out << header() << "\n";
            for (const fs::WireFrame& frame : ports_[port])
                out << fs::frame_line(frame) << "\n";
            if (!out)
                throw fs::FileError(directory + ": write failed");
        }
        std::ofstream out(directory + "/expect.txt");
        out << header() << "\n";
        out << "scenario " << scenario_ << "\n";
        out << "seed " << seed_ << "\n";
        for (int port = 0; port < fs::kPorts; ++port) {
            int bad = 0;
            for (const fs::WireFrame& frame : ports_[port])
                bad += fs::mac_check(frame) != fs::MacStatus::kGood;
            out << "frames " << port << " " << ports_[port].size() << "\n";
            out << "bad " << port << " " << bad << "\n";
        }
        for (const Flow& flow : flows_) {
            char text[160];
            std::snprintf(text, sizeof text, "flow %d %u.%u.%u.%u %u.%u.%u.%u %u %u %u %08x\n", flow.id,
                          flow.src_ip >> 24, (flow.src_ip >> 16) & 255, (flow.src_ip >> 8) & 255, flow.src_ip & 255,
                          flow.dst_ip >> 24, (flow.dst_ip >> 16) & 255, (flow.dst_ip >> 8) & 255, flow.dst_ip & 255,
                          flow.src_port, flow.dst_port, flow.isn, hash(flow));
            out << text;
        }
        out << expect_.str();
        if (!out)
            throw fs::FileError(directory + ": write failed");
    }

    fs::CaseConfig& config() { return config_; }
    Random& random() { return random_; }
    int scale() const { return scale_; }

private:
    struct QuietListener : fs::Listener {};

    struct EndlessPool : fs::PagePool {
        int answer(int) override { return 0; }
    };

    // E of the flow after its frames on this port alone, none once it closed
    std::optional<uint32_t> replay_expected(int port, const Flow& flow)
    {
        QuietListener listener;
        EndlessPool pool;
        fs::EngineConfig engine_config;
        engine_config.rss = config_.rss;
        fs::Engine engine(engine_config, pool, listener);
        fs::Descriptor last;
        uint32_t stamp = 0;
        bool seen = false;
        for (const fs::WireFrame& frame : ports_[port]) {
            if (fs::mac_check(frame) != fs::MacStatus::kGood)
                continue;
            fs::Parsed parsed = fs::parse_frame(frame.bytes.data(), frame.bytes.size() - 4, config_.hash_key);
            const fs::Descriptor& d = parsed.descriptor;
            if (d.cls != fs::kClassTcp || d.key != key_of(flow))
                continue;
            engine.decide(stamp, port, d, parsed.payload);
            stamp += fs::kEngineSlot;
            last = d;
            seen = true;
        }
        if (!seen)
            return std::nullopt;
        int set = last.hash % fs::kFlowSets;
        for (int way = 0; way < fs::kWays; ++way) {
            const fs::FlowEntry& entry = engine.flow(set * fs::kWays + way);
            if (entry.valid && entry.key == last.key)
                return entry.expected;
        }
        return std::nullopt;
    }

    std::string scenario_;
    uint64_t seed_;
    int scale_;
    Random random_;
    fs::CaseConfig config_;
    std::vector<Flow> flows_;
    std::vector<fs::WireFrame> ports_[fs::kPorts];
    std::ostringstream expect_;
};

// scenarios

// two flows of 1,460-byte segments in turn on one port, opened and closed together
void two_flows(Generator& g, int port, Flow& a, Flow& b, int segments)
{
    g.syn(port, a);
    g.syn(port, b);
    for (int i = 0; i < segments; ++i) {
        g.data(port, a, 1460);
        g.data(port, b, 1460);
    }
    g.fin(port, a);
    g.fin(port, b);
    g.update(a);
    g.update(b);
}

void bulk(Generator& g)
{
    for (int port = 0; port < fs::kPorts; ++port) {
        Flow a = g.new_flow();
        Flow b = g.new_flow();
        two_flows(g, port, a, b, 24 * g.scale());
    }
}

void reorder(Generator& g)
{
    for (int port = 0; port < fs::kPorts; ++port) {
        Flow flow = g.new_flow();
        g.syn(port, flow);
        struct Segment {
            uint32_t seq;
            int length;
        };
        std::vector<Segment> segments;
        for (int i = 0; i < 36 * g.scale(); ++i) {
            int length = g.random().range(200, 1460);
            segments.push_back({flow.sent, length});
            flow.sent += length;
        }
        for (size_t i = 0; i + 1 < segments.size(); ++i) {
            if (g.random().chance(25))
                std::swap(segments[i], segments[i + 1]);
            else if (g.random().chance(10) && i + 3 < segments.size())
                std::rotate(segments.begin() + i, segments.begin() + i + 1, segments.begin() + i + 3);
        }
        for (const Segment& s : segments)
            g.send(port, tcp_frame(flow, s.seq, s.length, kAck | kPsh));
        g.repair(port, flow);
        g.update(flow);
    }
}

void loss(Generator& g)
{
    for (int port = 0; port < fs::kPorts; ++port) {
        Flow flow = g.new_flow();
        g.syn(port, flow);
        std::vector<std::pair<int, Bytes>> pending;
        int segments = 40 * g.scale();
        for (int i = 0; i < segments; ++i) {
            uint32_t seq = flow.sent;
            Bytes frame = tcp_frame(flow, seq, 1460, kAck | kPsh);
            flow.sent += 1460;
            if (g.random().chance(8)) {
                g.lost(flow, seq, 1460);
                pending.push_back({i + g.random().range(1, 4), frame});
            } else {
                g.send(port, frame);
            }
            for (size_t k = 0; k < pending.size();) {
                if (pending[k].first <= i) {
                    g.send(port, pending[k].second);
                    pending.erase(pending.begin() + k);
                    if (pending.empty())
                        g.go_back(port, flow);
                } else {
                    ++k;
                }
            }
        }
        for (auto& late : pending)
            g.send(port, late.second);
        g.repair(port, flow);
        g.update(flow);
    }
}

// one flow with random overlapping retransmissions
void overlapping(Generator& g, int port)
{
    Flow flow = g.new_flow();
    g.syn(port, flow);
    uint32_t start = flow.isn + 1;
    for (int i = 0; i < 40 * g.scale(); ++i) {
        if (g.random().chance(30) && flow.sent != start) {
            uint32_t sent = flow.sent - start;
            uint32_t from = static_cast<uint32_t>(g.random().range(0, static_cast<int>(sent - 1)));
            from = std::max<uint32_t>(from, sent > 3000 ? sent - 3000 : 0);
            uint32_t to = std::min<uint32_t>(sent, from + static_cast<uint32_t>(g.random().range(1, 1460)));
            g.range(port, flow, from, to);
            if (g.random().chance(50)) {
                int length = g.random().range(300, 1460);
                g.range(port, flow, sent + 100, sent + 100 + length);
                g.data(port, flow, 100);
                flow.sent += length;
            }
        } else {
            g.data(port, flow, g.random().range(100, 1460));
        }
    }
    g.repair(port, flow);
    g.update(flow);
}

void overlap(Generator& g)
{
    // review case: E 2700, 3000 to 3100 held, retransmission 2700 to 4160
    Flow review = g.new_flow();
    g.syn(0, review);
    g.range(0, review, 0, 1000);
    g.range(0, review, 1000, 2000);
    g.range(0, review, 2000, 2700);
    g.range(0, review, 3000, 3100);
    g.range(0, review, 2700, 4160);
    review.sent = review.isn + 1 + 4160;
    for (int i = 0; i < 4; ++i)
        g.data(0, review, 1460);
    g.fin(0, review);
    g.update(review);

    // page base 0, E 1000, islands 1100 to 1200 and 1300 to 1400, retransmission 1000 to 1500
    Flow islands = g.new_flow();
    g.syn(1, islands);
    g.range(1, islands, 0, 1000);
    g.range(1, islands, 1100, 1200);
    g.range(1, islands, 1300, 1400);
    g.range(1, islands, 1000, 1500);
    islands.sent = islands.isn + 1 + 1500;
    g.data(1, islands, 1460);
    g.fin(1, islands);
    g.update(islands);

    // four islands, a fifth refused, then five extents in the page and one in the next
    Flow six = g.new_flow();
    g.syn(1, six);
    g.range(1, six, 0, 1400);
    g.range(1, six, 1400, 2700);
    for (uint32_t start = 2800; start <= 3400; start += 200)
        g.range(1, six, start, start + 100);
    g.range(1, six, 3600, 3700);
    g.range(1, six, 2700, 4160);
    g.range(1, six, 4160, 5000);
    six.sent = six.isn + 1 + 5000;
    g.fin(1, six);
    g.update(six);

    for (int port = 2; port < fs::kPorts; ++port)
        overlapping(g, port);
}

void setconflict(Generator& g)
{
    // three flows on a set from one port, four on another set from two ports
    int set_a = g.random().range(0, fs::kFlowSets - 1);
    int set_b = (set_a + 1 + g.random().range(0, fs::kFlowSets - 2)) % fs::kFlowSets;
    std::vector<Flow> a, b;
    for (int i = 0; i < 3; ++i)
        a.push_back(g.flow_in_set(set_a));
    for (int i = 0; i < 4; ++i)
        b.push_back(g.flow_in_set(set_b));
    for (Flow& flow : a)
        g.syn(0, flow);
    for (size_t i = 0; i < b.size(); ++i)
        g.syn(1 + i % 2, b[i]);
    for (int round = 0; round < 12 * g.scale(); ++round) {
        for (Flow& flow : a)
            g.data(0, flow, 700);
        for (size_t i = 0; i < b.size(); ++i)
            g.data(1 + i % 2, b[i], 900);
        if (round % 3 == 0) {
            Flow filler = g.new_flow();
            g.syn(3, filler);
            g.data(3, filler, 1200);
            g.fin(3, filler);
            g.update(filler);
        }
    }
    for (Flow& flow : a)
        g.fin(0, flow), g.update(flow);
    for (size_t i = 0; i < b.size(); ++i)
        g.fin(1 + i % 2, b[i]), g.update(b[i]);
}

// every flow opened on port i mod 4, then one segment of each in turn for the
// given rounds, then every flow closed
void round_robin(Generator& g, std::vector<Flow>& flows, int rounds, int bytes)
{
    for (size_t i = 0; i < flows.size(); ++i)
        g.syn(i % fs::kPorts, flows[i]);
    for (int round = 0; round < rounds; ++round)
        for (size_t i = 0; i < flows.size(); ++i)
            g.data(i % fs::kPorts, flows[i], bytes);
    for (size_t i = 0; i < flows.size(); ++i) {
        g.fin(i % fs::kPorts, flows[i]);
        g.update(flows[i]);
    }
}

void slotpressure(Generator& g)
{
    std::vector<Flow> flows;
    for (int i = 0; i < 48; ++i)
        flows.push_back(g.new_flow());
    round_robin(g, flows, 4 * g.scale(), 6);
}

void finrst(Generator& g)
{
    // fin on the last data segment, then a late fin for a closed flow
    Flow a = g.new_flow();
    g.syn(0, a);
    for (int i = 0; i < 4; ++i)
        g.data(0, a, 1000);
    g.data(0, a, 1000, kAck | kPsh | kFin);
    g.send(0, tcp_frame(a, a.sent, 0, kAck | kFin));
    g.update(a);

    // rst on a live flow, data after it, rst for an unknown flow
    Flow b = g.new_flow();
    g.syn(0, b);
    g.data(0, b, 800);
    g.data(0, b, 800);
    g.send(0, tcp_frame(b, b.sent, 0, kRst | kAck));
    g.data(0, b, 800);
    g.data(0, b, 800);
    g.send(0, tcp_frame(b, b.sent, 0, kRst));
    Flow unknown = g.new_flow();
    g.send(0, tcp_frame(unknown, unknown.isn, 0, kRst));
    g.update(b);

    // duplicate syn, then the connection reopened with a new initial sequence number
    Flow c = g.new_flow();
    g.syn(1, c);
    g.syn(1, c);
    for (int i = 0; i < 3; ++i)
        g.data(1, c, 1200);
    c.isn = static_cast<uint32_t>(g.random().next());
    g.send(1, tcp_frame(c, c.isn, 0, kSyn));
    c.sent = c.isn + 1;
    for (int i = 0; i < 3; ++i)
        g.data(1, c, 1200);
    g.fin(1, c);
    g.update(c);

    // a syn that carries data, then a pure ack and an old duplicate
    Flow e = g.new_flow();
    g.send(1, tcp_frame(e, e.isn, 100, kSyn));
    g.data(1, e, 500);
    g.send(1, tcp_frame(e, e.sent, 0, kAck));
    g.send(1, tcp_frame(e, e.sent - 200, 0, kAck));
    g.data(1, e, 500);
    g.fin(1, e);
    g.update(e);

    // one capture replayed twice
    Flow d = g.new_flow();
    for (int pass = 0; pass < 2; ++pass) {
        d.sent = d.isn + 1;
        g.syn(2, d, pass ? 200 : 12);
        for (int i = 0; i < 3; ++i)
            g.data(2, d, 1460);
        g.data(2, d, 700, kAck | kPsh | kFin);
    }
    g.update(d);

    // fin ahead of missing data, then the gap filled and the fin resent
    Flow f = g.new_flow();
    g.syn(3, f);
    g.range(3, f, 0, 1000);
    g.range(3, f, 2000, 3000, kAck | kPsh | kFin);
    g.range(3, f, 1000, 2000);
    g.range(3, f, 2000, 3000, kAck | kPsh | kFin);
    f.sent = f.isn + 1 + 3000;
    g.update(f);

    // a duplicate segment that carries the fin acts once E reaches its end
    Flow h = g.new_flow();
    g.syn(3, h);
    g.range(3, h, 0, 1000);
    g.range(3, h, 1000, 1800);
    g.range(3, h, 1000, 1800, kAck | kFin);
    h.sent = h.isn + 1 + 1800;
    g.update(h);

    // an empty fin at E on a flow with a held island
    Flow k = g.new_flow();
    g.syn(3, k);
    g.range(3, k, 0, 900);
    g.range(3, k, 1500, 2000);
    g.range(3, k, 900, 1500);
    g.send(3, tcp_frame(k, k.isn + 1 + 2000, 0, kAck | kFin));
    k.sent = k.isn + 1 + 2000;
    g.update(k);
}

void wrap(Generator& g)
{
    for (int port = 0; port < 3; ++port) {
        Flow flow = g.new_flow();
        flow.isn = 0xffffffffu - static_cast<uint32_t>(g.random().range(2000, 9000));
        g.syn(port, flow);
        for (int i = 0; i < 30 * g.scale(); ++i) {
            if (g.random().chance(15)) {
                uint32_t seq = flow.sent;
                Bytes later = tcp_frame(flow, seq, 1000, kAck | kPsh);
                flow.sent += 1000;
                g.data(port, flow, 1200);
                g.send(port, later);
            } else {
                g.data(port, flow, g.random().range(400, 1460));
            }
        }
        g.repair(port, flow);
        g.update(flow);
    }
}

void minframes(Generator& g)
{
    std::vector<Flow> flows;
    for (int i = 0; i < 8; ++i)
        flows.push_back(g.new_flow());
    for (size_t i = 0; i < flows.size(); ++i)
        g.syn(i % fs::kPorts, flows[i]);
    for (int round = 0; round < 40 * g.scale(); ++round)
        for (size_t i = 0; i < flows.size(); ++i)
            g.data(i % fs::kPorts, flows[i], 6);
    for (size_t i = 0; i < flows.size(); ++i) {
        g.fin(i % fs::kPorts, flows[i]);
        g.update(flows[i]);
    }
}

void nontcp(Generator& g)
{
    Flow flow = g.new_flow();
    Flow tagged = g.new_flow();
    tagged.vlan = 0x123;
    g.update(tagged);
    g.syn(0, flow);
    g.syn(1, tagged);

    auto frame_with = [&](const TcpOptions& o, int length) { return tcp_frame(flow, flow.sent + 50000, length, kAck, o); };
    std::vector<Bytes> odd;

    Bytes arp;
    ethernet(arp, flow, 0x0806);
    put16(arp, 1);
    put16(arp, 0x0800);
    arp.push_back(6);
    arp.push_back(4);
    put16(arp, 1);
    for (int i = 0; i < 20; ++i)
        arp.push_back(static_cast<uint8_t>(i));
    finish_frame(arp);
    odd.push_back(arp);

    Bytes ipv6;
    ethernet(ipv6, flow, 0x86dd);
    put32(ipv6, 0x60000000);
    put16(ipv6, 28);
    ipv6.push_back(6);
    ipv6.push_back(64);
    for (int i = 0; i < 32 + 28; ++i)
        ipv6.push_back(static_cast<uint8_t>(i * 3));
    finish_frame(ipv6);
    odd.push_back(ipv6);

    TcpOptions udp;
    udp.protocol = 17;
    odd.push_back(frame_with(udp, 100));
    TcpOptions more_fragments;
    more_fragments.fragment = 0x2000;
    odd.push_back(frame_with(more_fragments, 400));
    TcpOptions offset_fragment;
    offset_fragment.fragment = 0x0010;
    odd.push_back(frame_with(offset_fragment, 400));
    TcpOptions bad;
    bad.bad_checksum = true;
    odd.push_back(frame_with(bad, 300));
    TcpOptions short_ihl;
    short_ihl.ihl_override = 4;
    odd.push_back(frame_with(short_ihl, 100));
    TcpOptions short_offset;
    short_offset.offset_override = 4;
    odd.push_back(frame_with(short_offset, 100));
    TcpOptions long_total;
    long_total.total_length_delta = 40;
    odd.push_back(frame_with(long_total, 100));
    TcpOptions cut_tcp;
    cut_tcp.total_length_delta = -12;
    odd.push_back(frame_with(cut_tcp, 0));
    TcpOptions version;
    version.version = 6;
    odd.push_back(frame_with(version, 100));
    Bytes double_tag;
    {
        Flow inner = flow;
        inner.vlan = 7;
        Bytes base = tcp_frame(inner, flow.sent, 100, kAck);
        double_tag.assign(base.begin(), base.begin() + 12);
        put16(double_tag, 0x8100);
        put16(double_tag, 9);
        double_tag.insert(double_tag.end(), base.begin() + 12, base.end() - 4);
        fs::append_fcs(double_tag);
    }
    odd.push_back(double_tag);

    int port = 0;
    for (int round = 0; round < 5 * g.scale(); ++round) {
        for (const Bytes& frame : odd)
            g.send(2 + (port++ % 2), frame);
        g.data(0, flow, g.random().range(1, 1460));
        TcpOptions options;
        options.ip_options = g.random().range(0, 3);
        options.tcp_options = g.random().range(0, 10);
        int length = g.random().range(0, 40) == 0 ? 2 : g.random().range(1, 1400);
        g.send(1, tcp_frame(tagged, tagged.sent, length, kAck, options));
        tagged.sent += length;
        g.data(0, flow, 2);
        g.send(0, tcp_frame(flow, flow.sent, 0, kAck));
    }
    g.fin(0, flow);
    g.fin(1, tagged);
    g.update(flow);
    g.update(tagged);
}

void badfcs(Generator& g)
{
    for (int port = 0; port < fs::kPorts; ++port) {
        Flow flow = g.new_flow();
        g.syn(port, flow);
        for (int i = 0; i < 36 * g.scale(); ++i) {
            uint32_t seq = flow.sent;
            int length = g.random().range(64, 1460);
            Bytes good = tcp_frame(flow, seq, length, kAck | kPsh);
            flow.sent += length;
            int pick = g.random().range(0, 99);
            if (pick < 6) {
                g.send(port, good, 12, "fcs");
            } else if (pick < 10) {
                g.send(port, good, 12, "er");
            } else if (pick < 12) {
                Bytes runt(good.begin(), good.begin() + 56);
                fs::append_fcs(runt);
                g.send(port, runt);
            } else if (pick < 14) {
                g.send(port, tcp_frame(flow, seq, 1476, kAck | kPsh));
            } else if (pick < 18) {
                g.send(port, good, 12, "short");
                continue;
            } else {
                g.send(port, good);
                continue;
            }
            g.lost(flow, seq, length);
            g.send(port, tcp_frame(flow, seq, length, kAck | kPsh), g.random().range(12, 400));
        }
        g.repair(port, flow);
        g.update(flow);
    }
}

void idle(Generator& g)
{
    g.config().idle_limit = 2500;

    // goes quiet with a partial page
    Flow quiet = g.new_flow();
    g.syn(0, quiet);
    for (int i = 0; i < 3; ++i)
        g.data(0, quiet, 1000);
    g.update(quiet);

    // keeps the run going
    Flow busy = g.new_flow();
    g.syn(1, busy);
    for (int i = 0; i < 32 * g.scale(); ++i)
        g.data(1, busy, 1460);
    g.fin(1, busy);
    g.update(busy);

    // pauses for longer than the limit, then resumes
    Flow pause = g.new_flow();
    g.syn(2, pause);
    g.data(2, pause, 1300);
    g.data(2, pause, 1300);
    g.data(2, pause, 1300, kAck | kPsh, 12000);
    g.data(2, pause, 1300);
    g.update(pause);

    // a held island that is never filled
    Flow hole = g.new_flow();
    g.syn(3, hole);
    g.range(3, hole, 0, 600);
    g.range(3, hole, 1200, 1800);
    hole.sent = hole.isn + 1 + 1800;
    g.lost(hole, hole.isn + 1 + 600, 600);
    g.update(hole);
}

void striped(Generator& g)
{
    Flow wide = g.new_flow();
    g.syn(0, wide);
    g.send(1, tcp_frame(wide, wide.isn, 0, kAck), 12 + 760);
    int count = 60 * g.scale();
    for (int i = 0; i < count; ++i)
        g.data(i % 2, wide, 1460);
    g.fin((count - 1) % 2, wide, 800);
    g.update(wide);

    Flow narrow = g.new_flow();
    g.syn(2, narrow);
    count = 80 * g.scale();
    for (int i = 0; i < count; ++i)
        g.data(2 + i % 2, narrow, 512);
    g.fin(2 + (count - 1) % 2, narrow, 400);
    g.update(narrow);
}

void holes(Generator& g)
{
    const uint32_t sizes[3] = {1365, 1365, 1366};
    for (int port = 0; port < fs::kPorts; ++port) {
        Flow flows[2] = {g.new_flow(), g.new_flow()};
        for (Flow& flow : flows)
            g.syn(port, flow);
        for (int page = 0; page < 4 * g.scale(); ++page) {
            uint32_t base = page * fs::kPageBytes;
            for (int part = 1; part < 3; ++part)
                for (Flow& flow : flows) {
                    uint32_t from = base + (part == 1 ? sizes[0] : sizes[0] + sizes[1]);
                    g.range(port, flow, from, from + sizes[part]);
                }
            for (Flow& flow : flows) {
                g.lost(flow, flow.isn + 1 + base, sizes[0]);
                g.range(port, flow, base, base + sizes[0]);
            }
        }
        for (Flow& flow : flows) {
            flow.sent = flow.isn + 1 + 4 * g.scale() * fs::kPageBytes;
            g.fin(port, flow);
            g.update(flow);
        }
    }
}

// a new flow that the RSS table sends to the given ring
Flow flow_in_ring(Generator& g, int ring)
{
    Flow flow = g.new_flow();
    while (g.config().rss[g.hash(flow) % fs::kRssEntries] != ring)
        flow.src_port = static_cast<uint16_t>(flow.src_port + 1 < 1024 ? 1024 : flow.src_port + 1);
    g.update(flow);
    return flow;
}

// 64-byte frames on every port at line rate over 65 flows, four on each ring.
// port 0 sends bursts of eight segments of one flow, port 1 one segment of
// each flow in turn, and ports 2 and 3 share one flow in every other frame
void rate_minframes(Generator& g)
{
    std::vector<Flow> flows[fs::kPorts];
    for (int i = 0; i < 64; ++i)
        flows[i % fs::kPorts].push_back(flow_in_ring(g, i / fs::kPorts));
    Flow shared = flow_in_ring(g, 0);
    for (int port = 0; port < fs::kPorts; ++port)
        for (Flow& flow : flows[port])
            g.syn(port, flow);
    g.syn(2, shared);

    for (int frame = 0; frame < 500 * g.scale(); ++frame) {
        g.data(0, flows[0][frame / 8 % 16], 6);
        g.data(1, flows[1][frame % 16], 6);
        if (frame % 2 == 0) {
            g.data(2, shared, 6);
            g.data(3, shared, 6);
        } else {
            g.data(2, flows[2][frame / 2 % 16], 6);
            g.data(3, flows[3][frame / 2 % 16], 6);
        }
    }

    for (int port = 0; port < fs::kPorts; ++port)
        for (Flow& flow : flows[port]) {
            g.fin(port, flow);
            g.update(flow);
        }
    g.fin(3, shared);
    g.update(shared);
}

// 1,460-byte segments on every port at line rate, four flows a port
void rate_maxframes(Generator& g)
{
    std::vector<Flow> flows;
    for (int ring = 0; ring < fs::kRings; ++ring)
        flows.push_back(flow_in_ring(g, ring));
    round_robin(g, flows, 3 * g.scale(), 1460);
}

// 512-byte segments of 64 flows in turn, every port at line rate
void rate_granules(Generator& g)
{
    std::vector<Flow> flows;
    for (int i = 0; i < 64; ++i)
        flows.push_back(flow_in_ring(g, i / fs::kPorts));
    round_robin(g, flows, 2 * g.scale(), 512);
}

// overlapping retransmissions on every port
void rate_overlap(Generator& g)
{
    for (int port = 0; port < fs::kPorts; ++port)
        overlapping(g, port);
}

void restart(Generator& g)
{
    g.config().idle_limit = 5000;

    // restart, then a held segment that idles out before the hole is filled
    Flow a = g.new_flow();
    g.syn(0, a);
    g.data(0, a, 1000);
    g.data(0, a, 1000);
    a.isn = static_cast<uint32_t>(g.random().next());
    g.syn(0, a);
    g.range(0, a, 1000, 2000);
    g.lost(a, a.isn + 1, 1000);
    g.range(0, a, 0, 1000, kAck | kPsh, 32000);
    g.range(0, a, 1000, 2000);
    a.sent = a.isn + 1 + 2000;
    g.data(0, a, 1000);
    g.fin(0, a);
    g.update(a);

    // restart, then a held segment whose page is evicted by the new flows below
    Flow b = g.new_flow();
    g.syn(1, b, 17000);
    g.data(1, b, 500);
    b.isn = static_cast<uint32_t>(g.random().next());
    g.syn(1, b);
    g.range(1, b, 200, 700);
    g.lost(b, b.isn + 1, 200);
    g.range(1, b, 0, 200, kAck | kPsh, 12000);
    g.range(1, b, 200, 700);
    b.sent = b.isn + 1 + 700;
    g.fin(1, b);
    g.update(b);

    // restart, two held segments, then a merge that completes the page with a remainder
    Flow c = g.new_flow();
    g.syn(2, c);
    g.data(2, c, 100);
    c.isn = static_cast<uint32_t>(g.random().next());
    g.syn(2, c);
    g.range(2, c, 1000, 2400);
    g.range(2, c, 2400, 3800);
    g.range(2, c, 0, 1000);
    g.range(2, c, 3800, 5000);
    c.sent = c.isn + 1 + 5000;
    g.fin(2, c);
    g.update(c);

    // new flows fill every slot after b's segment is held
    for (int i = 0; i < 40; ++i) {
        Flow filler = g.new_flow();
        g.syn(3, filler, i == 0 ? 19000 : 12);
        g.data(3, filler, 6);
        g.update(filler);
    }
}

// two long flows per port sharing one set, so that both ways stay live for error injection
void ecc(Generator& g)
{
    g.config().idle_limit = 5000;
    for (int port = 0; port < fs::kPorts; ++port) {
        int set = g.random().range(0, fs::kFlowSets - 1);
        Flow a = g.flow_in_set(set);
        Flow b = g.flow_in_set(set);
        two_flows(g, port, a, b, 60 * g.scale());
    }
}

const std::map<std::string, std::function<void(Generator&)>>& scenarios()
{
    static const std::map<std::string, std::function<void(Generator&)>> table = {
        {"bulk", bulk},           {"reorder", reorder},   {"loss", loss},       {"overlap", overlap},
        {"setconflict", setconflict}, {"slotpressure", slotpressure}, {"finrst", finrst}, {"wrap", wrap},
        {"minframes", minframes}, {"nontcp", nontcp},     {"badfcs", badfcs},   {"idle", idle},
        {"striped", striped},     {"holes", holes},       {"rate_minframes", rate_minframes},
        {"rate_maxframes", rate_maxframes}, {"rate_granules", rate_granules}, {"rate_overlap", rate_overlap},
        {"restart", restart},     {"ecc", ecc}};
    return table;
}

int usage()
{
    std::cerr << "usage: fs_gen <scenario> <seed> <out_case_dir> [--scale N]\nscenarios:";
    for (const auto& entry : scenarios())
        std::cerr << " " << entry.first;
    std::cerr << "\n";
    return 2;
}

}

int main(int argc, char** argv)
{
    if (argc != 4 && argc != 6)
        return usage();
    auto found = scenarios().find(argv[1]);
    if (found == scenarios().end())
        return usage();
    int scale = 1;
    if (argc == 6) {
        if (std::string(argv[4]) != "--scale")
            return usage();
        scale = std::atoi(argv[5]);
        if (scale < 1 || scale > 1000)
            return usage();
    }
    char* end = nullptr;
    uint64_t seed = std::strtoull(argv[2], &end, 10);
    if (!*argv[2] || *end)
        return usage();
    try {
        Generator generator(argv[1], seed, scale);
        found->second(generator);
        generator.write(argv[3]);
    } catch (const std::exception& error) {
        std::cerr << "fs_gen: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
