#pragma once

#include <array>
#include <cstdint>
#include <string>

namespace fs {

// fixed 256-bit vector for packed records, bit 0 is the lsb
class Bits {
public:
    void put(int low, int width, uint64_t value);
    uint64_t get(int low, int width) const;
    bool operator==(const Bits& other) const { return words_ == other.words_; }
    bool operator!=(const Bits& other) const { return words_ != other.words_; }

    // digits hex characters, most significant first
    std::string hex(int digits) const;

    // false on a bad digit, a wrong length or a bit set above digits * 4
    static bool from_hex(const std::string& text, int digits, Bits& out);

private:
    std::array<uint64_t, 4> words_{};
};

}
