#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "fs/bits.hpp"

namespace fs {

// sizes
constexpr int kPorts = 4;
constexpr int kFlowSets = 1024;
constexpr int kWays = 2;
constexpr int kSlots = 32;
constexpr int kRings = 16;
constexpr int kPages = 16320;
constexpr int kRingEntries = 1024;
constexpr int kGenBits = 8;
constexpr int kPageBytes = 4096;
constexpr int kMaxIslands = 4;
constexpr int kMaxExtents = 6;
constexpr int kEngineSlot = 6;
constexpr int kRssEntries = 128;
constexpr int kKeyBytes = 13;
constexpr int kHashKeyBytes = 40;

constexpr int kDescriptorBits = 197;
constexpr int kDescriptorDigits = 50;
constexpr int kTraceBits = 72;
constexpr int kTraceDigits = 18;
constexpr int kExtentBits = 48;
constexpr int kCloseBits = 132;
constexpr int kRingEntryBits = 128;

// descriptor classes
enum Class : uint8_t {
    kClassTcp = 0,
    kClassNotIpv4 = 1,
    kClassNotTcp = 2,
    kClassFragment = 3,
    kClassBadChecksum = 4,
    kClassMalformed = 5,
};

// trace kinds
enum Kind : uint8_t {
    kMerge = 0,
    kHold = 1,
    kDrop = 2,
    kFlush = 3,
    kEvict = 4,
    kComplete = 5,
    kMark = 7,
};

enum MergeReason : uint8_t { kMergeData = 0, kMergeSynNew = 1, kMergeSynRestart = 2, kMergeFin = 3 };

enum DropReason : uint8_t {
    kDropNotSteered = 0,
    kDropNoFlow = 1,
    kDropEmpty = 2,
    kDropDuplicate = 3,
    kDropBeyond = 4,
    kDropNoIsland = 5,
    kDropNoRoom = 6,
    kDropNoPage = 7,
    kDropFinEarly = 8,
    kDropRst = 9,
    kDropSynDup = 10,
};

// ring entry reasons, also the reason of FLUSH, EVICT and COMPLETE records
enum CloseReason : uint8_t {
    kCloseComplete = 0,
    kCloseCross = 1,
    kCloseFin = 2,
    kCloseRst = 3,
    kCloseSyn = 4,
    kCloseIdle = 5,
    kCloseEvictSlot = 6,
    kCloseEvictFlow = 7,
};

const char* kind_name(int kind);
const char* reason_name(int kind, int reason);

// {src_ip, dst_ip, src_port, dst_port, protocol}, wire order
using FlowKey = std::array<uint8_t, kKeyBytes>;

struct Descriptor {
    uint8_t cls = 0;
    bool syn = false;
    bool fin = false;
    bool rst = false;
    uint16_t len = 0;
    uint32_t seq = 0;
    uint32_t hash = 0;
    FlowKey key{};
    uint16_t vlan = 0;

    Bits pack() const;
    static Descriptor unpack(const Bits& bits);
    std::string hex() const { return pack().hex(kDescriptorDigits); }
    std::string decoded() const;
    bool operator==(const Descriptor& other) const { return pack() == other.pack(); }
};

struct Extent {
    bool last = false;
    uint16_t seg_off = 0;
    uint16_t count = 0;
    uint8_t slot = 0;
    uint8_t gen = 0;
    uint16_t page_off = 0;
    uint16_t page = 0;

    Bits pack() const;
};

struct CloseRecord {
    uint8_t slot = 0;
    uint8_t gen = 0;
    uint32_t extents = 0;
    bool publish = false;
    uint8_t ring = 0;
    uint16_t page = 0;
    uint16_t length = 0;
    uint8_t reason = 0;
    bool disc = false;
    uint16_t flow = 0;
    uint32_t hash = 0;
    uint32_t seq = 0;

    Bits pack() const;
};

struct TraceRecord {
    uint8_t kind = 0;
    uint8_t reason = 0;
    bool flag = false;
    uint8_t port = 0;
    uint16_t flow = 0;
    uint8_t ring = 0;
    uint16_t page = 0;
    uint16_t offset = 0;
    uint16_t length = 0;
    uint8_t slot = 0;
    uint8_t cls = 0;

    Bits pack() const;
    static TraceRecord unpack(const Bits& bits);

    // the trace.txt line
    std::string line() const;
};

struct RingEntry {
    uint8_t ring = 0;
    uint16_t index = 0;
    bool phase = false;
    uint16_t page = 0;
    uint16_t length = 0;
    uint8_t reason = 0;
    bool disc = false;
    uint16_t flow = 0;
    uint32_t hash = 0;
    uint32_t seq = 0;
    uint32_t time = 0;  // core cycle of publication, not decided by the model
    std::vector<uint8_t> bytes;

    Bits pack() const;

    // the entries.txt line
    std::string line() const;
};

}
