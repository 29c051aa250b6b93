#include "fs/frame.hpp"

namespace fs {

HashKey default_hash_key()
{
    static const uint8_t bytes[kHashKeyBytes] = {
        0x6d, 0x5a, 0x56, 0xda, 0x25, 0x5b, 0x0e, 0xc2, 0x41, 0x67, 0x25, 0x3d, 0x43, 0xa3,
        0x8f, 0xb0, 0xd0, 0xca, 0x2b, 0xcb, 0xae, 0x7b, 0x30, 0xb4, 0x77, 0xcb, 0x2d, 0xa3,
        0x80, 0x30, 0xf2, 0x0c, 0x6a, 0x42, 0xb7, 0x3b, 0xbe, 0xac, 0x01, 0xfa};
    HashKey key;
    for (int i = 0; i < kHashKeyBytes; ++i)
        key[i] = bytes[i];
    return key;
}

RssTable default_rss()
{
    RssTable table;
    for (int i = 0; i < kRssEntries; ++i)
        table[i] = static_cast<uint8_t>(i % 16);
    return table;
}

uint32_t toeplitz(const HashKey& key, const uint8_t* data, size_t length)
{
    uint32_t result = 0;
    uint32_t window = (uint32_t{key[0]} << 24) | (uint32_t{key[1]} << 16) | (uint32_t{key[2]} << 8) | key[3];
    for (size_t i = 0; i < length; ++i) {
        for (int bit = 7; bit >= 0; --bit) {
            if ((data[i] >> bit) & 1)
                result ^= window;
            size_t next = i * 8 + (7 - bit) + 32;
            uint32_t in = next / 8 < kHashKeyBytes ? (key[next / 8] >> (7 - next % 8)) & 1 : 0;
            window = (window << 1) | in;
        }
    }
    return result;
}

uint32_t crc32(const uint8_t* data, size_t length)
{
    uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int k = 0; k < 8; ++k)
            crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1)));
    }
    return ~crc;
}

uint16_t ones_sum(const uint8_t* data, size_t length, uint32_t start)
{
    uint32_t sum = start;
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += (uint32_t{data[i]} << 8) | data[i + 1];
    if (length & 1)
        sum += uint32_t{data[length - 1]} << 8;
    while (sum >> 16)
        sum = (sum & 0xffff) + (sum >> 16);
    return static_cast<uint16_t>(sum);
}

void append_fcs(std::vector<uint8_t>& frame)
{
    uint32_t fcs = crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i)
        frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
}

const char* mac_status_name(MacStatus status)
{
    switch (status) {
    case MacStatus::kGood: return "good";
    case MacStatus::kBadFcs: return "fcs";
    case MacStatus::kRxEr: return "er";
    case MacStatus::kRunt: return "runt";
    case MacStatus::kOversize: return "oversize";
    case MacStatus::kPreamble: return "preamble";
    }
    return "unknown";
}

MacStatus mac_check(const WireFrame& frame)
{
    size_t n = frame.bytes.size();
    if (frame.bad_preamble)
        return MacStatus::kPreamble;
    if (frame.rx_er)
        return MacStatus::kRxEr;
    if (n < kMinFrame)
        return MacStatus::kRunt;
    if (n > kMaxFrame)
        return MacStatus::kOversize;
    uint32_t fcs = 0;
    for (int i = 0; i < 4; ++i)
        fcs |= uint32_t{frame.bytes[n - 4 + i]} << (8 * i);
    if (frame.bad_fcs_flag || crc32(frame.bytes.data(), n - 4) != fcs)
        return MacStatus::kBadFcs;
    return MacStatus::kGood;
}

namespace {

uint16_t be16(const uint8_t* p)
{
    return static_cast<uint16_t>((p[0] << 8) | p[1]);
}

uint32_t be32(const uint8_t* p)
{
    return (uint32_t{p[0]} << 24) | (uint32_t{p[1]} << 16) | (uint32_t{p[2]} << 8) | p[3];
}

Parsed reject(uint8_t cls)
{
    Parsed parsed;
    parsed.descriptor.cls = cls;
    return parsed;
}

}

Parsed parse_frame(const uint8_t* data, size_t length, const HashKey& hash_key)
{
    // ethernet and vlan tag
    if (length < 14)
        return reject(kClassMalformed);
    size_t ip = 14;
    uint16_t type = be16(data + 12);
    uint16_t vlan = 0;
    if (type == 0x8100) {
        if (length < 18)
            return reject(kClassMalformed);
        vlan = be16(data + 14) & 0xfff;
        type = be16(data + 16);
        ip = 18;
    }
    if (type != 0x0800)
        return reject(kClassNotIpv4);

    // ipv4 header, every malformed case ahead of the checksum
    const uint8_t* h = data + ip;
    size_t ihl = length - ip >= 20 ? (h[0] & 15) * 4u : 0;
    size_t total = length - ip >= 20 ? be16(h + 2) : 0;
    if (length - ip < 20 || (h[0] >> 4) != 4 || ihl < 20 || total < ihl || total > length - ip)
        return reject(kClassMalformed);
    if (ones_sum(h, ihl) != 0xffff)
        return reject(kClassBadChecksum);
    if (be16(h + 6) & 0x3fff)
        return reject(kClassFragment);
    if (h[9] != 6)
        return reject(kClassNotTcp);

    // tcp header
    size_t available = total - ihl;
    const uint8_t* t = h + ihl;
    if (available < 20)
        return reject(kClassMalformed);
    size_t data_offset = (t[12] >> 4) * 4u;
    if (data_offset < 20 || data_offset > available)
        return reject(kClassMalformed);

    Parsed parsed;
    Descriptor& d = parsed.descriptor;
    d.cls = kClassTcp;
    d.fin = t[13] & 0x01;
    d.syn = t[13] & 0x02;
    d.rst = t[13] & 0x04;
    d.len = static_cast<uint16_t>(available - data_offset);
    d.seq = be32(t + 4);
    for (int i = 0; i < 8; ++i)
        d.key[i] = h[12 + i];
    for (int i = 0; i < 4; ++i)
        d.key[8 + i] = t[i];
    d.key[12] = 6;
    d.hash = toeplitz(hash_key, d.key.data(), 12);
    d.vlan = vlan;
    parsed.payload.assign(t + data_offset, t + available);
    return parsed;
}

}
