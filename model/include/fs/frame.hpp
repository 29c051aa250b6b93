#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "fs/types.hpp"

namespace fs {

using HashKey = std::array<uint8_t, kHashKeyBytes>;
using RssTable = std::array<uint8_t, kRssEntries>;

HashKey default_hash_key();
RssTable default_rss();

uint32_t toeplitz(const HashKey& key, const uint8_t* data, size_t length);
uint32_t crc32(const uint8_t* data, size_t length);
uint16_t ones_sum(const uint8_t* data, size_t length, uint32_t start = 0);

// frame as offered on the wire, FCS included
struct WireFrame {
    uint32_t gap = 12;
    bool bad_fcs_flag = false;
    bool rx_er = false;
    bool short_preamble = false;
    bool no_preamble = false;
    bool bad_preamble = false;
    std::vector<uint8_t> bytes;
};

enum class MacStatus { kGood, kBadFcs, kRxEr, kRunt, kOversize, kPreamble };

const char* mac_status_name(MacStatus status);

constexpr size_t kMinFrame = 64;
constexpr size_t kMaxFrame = 1522;

MacStatus mac_check(const WireFrame& frame);

struct Parsed {
    Descriptor descriptor;
    std::vector<uint8_t> payload;  // TCP payload, empty unless class 0
};

// frame without FCS
Parsed parse_frame(const uint8_t* data, size_t length, const HashKey& key);

// appends the FCS
void append_fcs(std::vector<uint8_t>& frame);

}
