#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

#include "fs/frame.hpp"
#include "fs/types.hpp"

namespace fs {

// names the file and line of the fault
class FileError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

struct PoolRange {
    bool present = false;
    uint32_t first = 0;
    uint32_t count = 0;
};

struct CaseConfig {
    uint32_t idle_limit = 0;
    RssTable rss = default_rss();
    HashKey hash_key = default_hash_key();
    std::array<uint32_t, kRings> ring_delay{};
    std::array<PoolRange, kRings> pool{};
};

struct PortFrame {
    WireFrame wire;
    MacStatus status = MacStatus::kGood;
    Parsed parsed;  // meaningful when status is good
};

struct AcceptLine {
    enum Type { kDescriptor, kPool, kReset, kEnd, kWordError, kKey } type = kDescriptor;
    uint32_t stamp = 0;
    int port = 0;
    Descriptor descriptor;
    int ring = 0;
    int page = 0;
    int set = 0;
    int way = 0;
    int word = 0;
    int bits = 0;
    HashKey key{};
};

CaseConfig read_config(const std::string& path);
void write_config(const std::string& path, const CaseConfig& config, const std::string& first_line);

std::vector<PortFrame> read_port(const std::string& path, const HashKey& key);
std::string frame_line(const WireFrame& frame);

std::vector<AcceptLine> read_accept(const std::string& path);

}
