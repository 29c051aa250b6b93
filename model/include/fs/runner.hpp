#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "fs/case_files.hpp"
#include "fs/engine.hpp"

namespace fs {

struct CaseData {
    CaseConfig config;
    std::array<std::vector<PortFrame>, kPorts> ports;
};

CaseData read_case(const std::string& directory);

struct PortTally {
    uint64_t frames = 0;
    uint64_t mac_dropped = 0;
    uint64_t skipped = 0;
    uint64_t unused = 0;
};

struct RunResult {
    EngineCounters counters;
    std::array<PortTally, kPorts> ports{};
};

// replays an accept log, writes trace.txt, entries.txt, summary.txt and the
// debug files extents.txt and closes.txt into out_directory
RunResult run_case(const CaseData& data, const std::vector<AcceptLine>& log, const std::string& out_directory);

// ideal engine input at line rate with a pool that never gets a page back
std::vector<AcceptLine> schedule_case(const CaseData& data);
void write_accept(const std::string& path, const std::vector<AcceptLine>& log, const std::string& first_line);

constexpr uint32_t kReadyDelay = 200;
constexpr uint32_t kTailSlots = 64;

}
