#include "fs/types.hpp"

#include <cstdio>
#include <sstream>

namespace fs {

void Bits::put(int low, int width, uint64_t value)
{
    for (int i = 0; i < width; ++i) {
        int bit = low + i;
        uint64_t mask = uint64_t{1} << (bit % 64);
        if ((value >> i) & 1)
            words_[bit / 64] |= mask;
        else
            words_[bit / 64] &= ~mask;
    }
}

uint64_t Bits::get(int low, int width) const
{
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        int bit = low + i;
        value |= ((words_[bit / 64] >> (bit % 64)) & 1) << i;
    }
    return value;
}

std::string Bits::hex(int digits) const
{
    static const char* symbols = "0123456789abcdef";
    std::string text;
    for (int d = digits - 1; d >= 0; --d)
        text += symbols[get(d * 4, 4)];
    return text;
}

bool Bits::from_hex(const std::string& text, int digits, Bits& out)
{
    if (static_cast<int>(text.size()) != digits || digits > 64)
        return false;
    out = Bits();
    for (int i = 0; i < digits; ++i) {
        char c = text[i];
        int value;
        if (c >= '0' && c <= '9')
            value = c - '0';
        else if (c >= 'a' && c <= 'f')
            value = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F')
            value = c - 'A' + 10;
        else
            return false;
        out.put((digits - 1 - i) * 4, 4, value);
    }
    return true;
}

const char* kind_name(int kind)
{
    switch (kind) {
    case kMerge: return "merge";
    case kHold: return "hold";
    case kDrop: return "drop";
    case kFlush: return "flush";
    case kEvict: return "evict";
    case kComplete: return "complete";
    case kMark: return "mark";
    default: return "unknown";
    }
}

const char* reason_name(int kind, int reason)
{
    static const char* merge[] = {"data", "syn_new", "syn_restart", "fin"};
    static const char* drops[] = {"not_steered", "no_flow", "empty", "duplicate", "beyond", "no_island",
                                  "no_room", "no_page", "fin_early", "rst", "syn_dup"};
    static const char* closes[] = {"complete", "cross", "fin", "rst", "syn", "idle", "evict_slot", "evict_flow"};
    if (kind == kMerge && reason < 4)
        return merge[reason];
    if (kind == kHold && reason == 0)
        return "data";
    if (kind == kDrop && reason < 11)
        return drops[reason];
    if ((kind == kFlush || kind == kEvict || kind == kComplete) && reason < 8)
        return closes[reason];
    return "unknown";
}

// descriptor fields
Bits Descriptor::pack() const
{
    Bits bits;
    bits.put(0, 3, cls);
    bits.put(3, 1, syn);
    bits.put(4, 1, fin);
    bits.put(5, 1, rst);
    bits.put(6, 11, len);
    bits.put(17, 32, seq);
    bits.put(49, 32, hash);
    for (int i = 0; i < kKeyBytes; ++i)
        bits.put(81 + (kKeyBytes - 1 - i) * 8, 8, key[i]);
    bits.put(185, 12, vlan);
    return bits;
}

Descriptor Descriptor::unpack(const Bits& bits)
{
    Descriptor d;
    d.cls = static_cast<uint8_t>(bits.get(0, 3));
    d.syn = bits.get(3, 1);
    d.fin = bits.get(4, 1);
    d.rst = bits.get(5, 1);
    d.len = static_cast<uint16_t>(bits.get(6, 11));
    d.seq = static_cast<uint32_t>(bits.get(17, 32));
    d.hash = static_cast<uint32_t>(bits.get(49, 32));
    for (int i = 0; i < kKeyBytes; ++i)
        d.key[i] = static_cast<uint8_t>(bits.get(81 + (kKeyBytes - 1 - i) * 8, 8));
    d.vlan = static_cast<uint16_t>(bits.get(185, 12));
    return d;
}

std::string Descriptor::decoded() const
{
    char text[256];
    std::snprintf(text, sizeof text,
                  "class=%u syn=%d fin=%d rst=%d len=%u seq=%u hash=%08x src=%u.%u.%u.%u dst=%u.%u.%u.%u "
                  "sport=%u dport=%u proto=%u vlan=%u",
                  cls, syn, fin, rst, len, seq, hash, key[0], key[1], key[2], key[3], key[4], key[5], key[6],
                  key[7], (key[8] << 8) | key[9], (key[10] << 8) | key[11], key[12], vlan);
    return text;
}

Bits Extent::pack() const
{
    Bits bits;
    bits.put(0, 1, last);
    bits.put(1, 11, seg_off);
    bits.put(12, 11, count);
    bits.put(23, 5, slot);
    bits.put(28, 8, gen);
    bits.put(36, 12, page_off);
    bits.put(48, 14, page);
    return bits;
}

Bits CloseRecord::pack() const
{
    Bits bits;
    bits.put(0, 5, slot);
    bits.put(5, 8, gen);
    bits.put(13, 13, extents);
    bits.put(26, 1, publish);
    bits.put(27, 4, ring);
    bits.put(31, 14, page);
    bits.put(45, 13, length);
    bits.put(58, 3, reason);
    bits.put(61, 1, disc);
    bits.put(62, 11, flow);
    bits.put(73, 32, hash);
    bits.put(105, 32, seq);
    return bits;
}

Bits TraceRecord::pack() const
{
    Bits bits;
    bits.put(0, 3, kind);
    bits.put(3, 4, reason);
    bits.put(7, 1, flag);
    bits.put(8, 2, port);
    bits.put(10, 11, flow);
    bits.put(21, 4, ring);
    bits.put(25, 14, page);
    bits.put(39, 13, offset);
    bits.put(52, 11, length);
    bits.put(63, 5, slot);
    bits.put(68, 4, cls);
    return bits;
}

TraceRecord TraceRecord::unpack(const Bits& bits)
{
    TraceRecord r;
    r.kind = static_cast<uint8_t>(bits.get(0, 3));
    r.reason = static_cast<uint8_t>(bits.get(3, 4));
    r.flag = bits.get(7, 1);
    r.port = static_cast<uint8_t>(bits.get(8, 2));
    r.flow = static_cast<uint16_t>(bits.get(10, 11));
    r.ring = static_cast<uint8_t>(bits.get(21, 4));
    r.page = static_cast<uint16_t>(bits.get(25, 14));
    r.offset = static_cast<uint16_t>(bits.get(39, 13));
    r.length = static_cast<uint16_t>(bits.get(52, 11));
    r.slot = static_cast<uint8_t>(bits.get(63, 5));
    r.cls = static_cast<uint8_t>(bits.get(68, 4));
    return r;
}

std::string TraceRecord::line() const
{
    char text[200];
    std::snprintf(text, sizeof text,
                  "%s kind=%u reason=%u flag=%d port=%u flow=%u ring=%u page=%u offset=%u length=%u slot=%u class=%u",
                  pack().hex(kTraceDigits).c_str(), kind, reason, flag, port, flow, ring, page, offset, length, slot,
                  cls);
    return text;
}

Bits RingEntry::pack() const
{
    Bits bits;
    bits.put(0, 32, seq);
    bits.put(32, 32, hash);
    bits.put(64, 14, page);
    bits.put(78, 13, length);
    bits.put(91, 3, reason);
    bits.put(94, 1, disc);
    bits.put(96, 11, flow);
    bits.put(107, 20, time >> 4);
    bits.put(127, 1, phase);
    return bits;
}

std::string RingEntry::line() const
{
    static const char* symbols = "0123456789abcdef";
    char text[160];
    std::snprintf(text, sizeof text, "%u %u %d %u %u %u %d %u %08x %u ", ring, index, phase, page, length, reason, disc,
                  flow, hash, seq);
    std::string result = text;
    result.reserve(result.size() + bytes.size() * 2);
    for (uint8_t b : bytes) {
        result += symbols[b >> 4];
        result += symbols[b & 15];
    }
    return result;
}

}
