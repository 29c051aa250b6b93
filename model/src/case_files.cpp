#include "fs/case_files.hpp"

#include <cstdio>
#include <fstream>
#include <sstream>

namespace fs {

namespace {

struct LineReader {
    explicit LineReader(const std::string& path) : path(path), in(path)
    {
        if (!in)
            throw FileError(path + ": cannot open");
    }

    // next non-comment line split into fields, false at the end
    bool next(std::vector<std::string>& fields)
    {
        std::string text;
        while (std::getline(in, text)) {
            ++number;
            if (!text.empty() && text.back() == '\r')
                text.pop_back();
            if (!text.empty() && text[0] == '#')
                continue;
            fields.clear();
            size_t start = 0;
            while (true) {
                size_t space = text.find(' ', start);
                fields.push_back(text.substr(start, space == std::string::npos ? std::string::npos : space - start));
                if (space == std::string::npos)
                    break;
                start = space + 1;
            }
            for (const std::string& field : fields)
                if (field.empty())
                    fail("empty field or stray space");
            return true;
        }
        return false;
    }

    [[noreturn]] void fail(const std::string& what) const
    {
        throw FileError(path + ":" + std::to_string(number) + ": " + what);
    }

    uint64_t decimal(const std::string& text, uint64_t max) const
    {
        if (text.empty() || text.size() > 19)
            fail("bad number '" + text + "'");
        uint64_t value = 0;
        for (char c : text) {
            if (c < '0' || c > '9')
                fail("bad number '" + text + "'");
            value = value * 10 + (c - '0');
        }
        if (value > max)
            fail("number out of range '" + text + "'");
        return value;
    }

    uint32_t hex_word(const std::string& text) const
    {
        if (text.empty() || text.size() > 8)
            fail("bad hex word '" + text + "'");
        uint32_t value = 0;
        for (char c : text) {
            int digit = hex_digit(c);
            if (digit < 0)
                fail("bad hex word '" + text + "'");
            value = (value << 4) | digit;
        }
        return value;
    }

    static int hex_digit(char c)
    {
        if (c >= '0' && c <= '9')
            return c - '0';
        if (c >= 'a' && c <= 'f')
            return c - 'a' + 10;
        if (c >= 'A' && c <= 'F')
            return c - 'A' + 10;
        return -1;
    }

    std::string path;
    std::ifstream in;
    int number = 0;
};

}

CaseConfig read_config(const std::string& path)
{
    CaseConfig config;
    LineReader reader(path);
    std::vector<std::string> f;
    while (reader.next(f)) {
        if (f[0] == "idle_limit" && f.size() == 2) {
            config.idle_limit = static_cast<uint32_t>(reader.decimal(f[1], 0xffffffffu));
        } else if (f[0] == "rss" && f.size() == 1 + kRssEntries / 8) {
            for (int i = 0; i < kRssEntries; ++i)
                config.rss[i] = (reader.hex_word(f[1 + i / 8]) >> (4 * (i % 8))) & 15;
        } else if (f[0] == "hash_key" && f.size() == 11) {
            for (int i = 0; i < kHashKeyBytes; ++i)
                config.hash_key[i] = static_cast<uint8_t>(reader.hex_word(f[1 + i / 4]) >> (24 - 8 * (i % 4)));
        } else if (f[0] == "ring_delay" && f.size() == 3) {
            int ring = static_cast<int>(reader.decimal(f[1], kRings - 1));
            config.ring_delay[ring] = static_cast<uint32_t>(reader.decimal(f[2], 0xffffffffu));
        } else if (f[0] == "pool" && f.size() == 4) {
            int ring = static_cast<int>(reader.decimal(f[1], kRings - 1));
            PoolRange& range = config.pool[ring];
            range.present = true;
            range.first = static_cast<uint32_t>(reader.decimal(f[2], kPages - 1));
            range.count = static_cast<uint32_t>(reader.decimal(f[3], kPages));
            if (range.first + range.count > kPages)
                reader.fail("pool beyond the last page");
        } else {
            reader.fail("unknown config line");
        }
    }
    return config;
}

void write_config(const std::string& path, const CaseConfig& config, const std::string& first_line)
{
    std::ofstream out(path);
    if (!out)
        throw FileError(path + ": cannot write");
    char word[16];
    out << first_line << "\n";
    out << "idle_limit " << config.idle_limit << "\n";
    out << "rss";
    for (int w = 0; w < kRssEntries / 8; ++w) {
        uint32_t value = 0;
        for (int n = 0; n < 8; ++n)
            value |= uint32_t{config.rss[w * 8 + n]} << (4 * n);
        std::snprintf(word, sizeof word, " %08x", value);
        out << word;
    }
    out << "\nhash_key";
    for (int w = 0; w < kHashKeyBytes / 4; ++w) {
        uint32_t value = 0;
        for (int n = 0; n < 4; ++n)
            value = (value << 8) | config.hash_key[w * 4 + n];
        std::snprintf(word, sizeof word, " %08x", value);
        out << word;
    }
    out << "\n";
    for (int ring = 0; ring < kRings; ++ring)
        out << "ring_delay " << ring << " " << config.ring_delay[ring] << "\n";
    for (int ring = 0; ring < kRings; ++ring)
        if (config.pool[ring].present)
            out << "pool " << ring << " " << config.pool[ring].first << " " << config.pool[ring].count << "\n";
    if (!out)
        throw FileError(path + ": write failed");
}

std::vector<PortFrame> read_port(const std::string& path, const HashKey& key)
{
    std::vector<PortFrame> frames;
    LineReader reader(path);
    std::vector<std::string> f;
    while (reader.next(f)) {
        if (f.size() != 3)
            reader.fail("frame line needs gap, flags and bytes");
        PortFrame frame;
        frame.wire.gap = static_cast<uint32_t>(reader.decimal(f[0], 0xffffffffu));
        if (frame.wire.gap < 12)
            reader.fail("gap below 12 byte times");
        if (f[1] != "-") {
            std::stringstream flags(f[1]);
            std::string flag;
            while (std::getline(flags, flag, ',')) {
                if (flag == "fcs")
                    frame.wire.bad_fcs_flag = true;
                else if (flag == "er")
                    frame.wire.rx_er = true;
                else if (flag == "short")
                    frame.wire.short_preamble = true;
                else
                    reader.fail("unknown flag '" + flag + "'");
            }
        }
        const std::string& hex = f[2];
        if (hex.size() % 2 != 0 || hex.size() < 8)
            reader.fail("frame bytes must be whole bytes with the FCS");
        for (size_t i = 0; i < hex.size(); i += 2) {
            int high = LineReader::hex_digit(hex[i]);
            int low = LineReader::hex_digit(hex[i + 1]);
            if (high < 0 || low < 0)
                reader.fail("bad hex byte");
            frame.wire.bytes.push_back(static_cast<uint8_t>(high * 16 + low));
        }
        frame.status = mac_check(frame.wire);
        if (frame.status == MacStatus::kGood)
            frame.parsed = parse_frame(frame.wire.bytes.data(), frame.wire.bytes.size() - 4, key);
        frames.push_back(std::move(frame));
    }
    return frames;
}

std::string frame_line(const WireFrame& frame)
{
    static const char* symbols = "0123456789abcdef";
    std::string flags;
    if (frame.bad_fcs_flag)
        flags += "fcs";
    if (frame.rx_er)
        flags += flags.empty() ? "er" : ",er";
    if (frame.short_preamble)
        flags += flags.empty() ? "short" : ",short";
    std::string line = std::to_string(frame.gap) + " " + (flags.empty() ? "-" : flags) + " ";
    for (uint8_t b : frame.bytes) {
        line += symbols[b >> 4];
        line += symbols[b & 15];
    }
    return line;
}

std::vector<AcceptLine> read_accept(const std::string& path)
{
    std::vector<AcceptLine> lines;
    LineReader reader(path);
    std::vector<std::string> f;
    bool ended = false;
    while (reader.next(f)) {
        if (ended)
            reader.fail("line after the E line");
        AcceptLine line;
        if (f[0] == "D" && f.size() == 4) {
            line.type = AcceptLine::kDescriptor;
            line.stamp = static_cast<uint32_t>(reader.decimal(f[1], 0xffffffffu));
            line.port = static_cast<int>(reader.decimal(f[2], kPorts - 1));
            Bits bits;
            if (!Bits::from_hex(f[3], kDescriptorDigits, bits) || bits.get(kDescriptorBits, 3) != 0)
                reader.fail("descriptor is not 197 bits as 50 hex digits");
            line.descriptor = Descriptor::unpack(bits);
        } else if (f[0] == "P" && f.size() == 3) {
            line.type = AcceptLine::kPool;
            line.ring = static_cast<int>(reader.decimal(f[1], kRings - 1));
            if (f[2] == "-1")
                line.page = -1;
            else
                line.page = static_cast<int>(reader.decimal(f[2], kPages - 1));
        } else if (f[0] == "F" && f.size() == 5) {
            line.type = AcceptLine::kWordError;
            line.set = static_cast<int>(reader.decimal(f[1], kFlowSets - 1));
            line.way = static_cast<int>(reader.decimal(f[2], kWays - 1));
            line.word = static_cast<int>(reader.decimal(f[3], 2));
            line.bits = static_cast<int>(reader.decimal(f[4], 2));
            if (line.bits == 0)
                reader.fail("a word error needs 1 or 2 flipped bits");
        } else if (f[0] == "K" && f.size() == 2 + kHashKeyBytes / 4) {
            line.type = AcceptLine::kKey;
            line.port = static_cast<int>(reader.decimal(f[1], kPorts - 1));
            for (int i = 0; i < kHashKeyBytes; ++i)
                line.key[i] = static_cast<uint8_t>(reader.hex_word(f[2 + i / 4]) >> (24 - 8 * (i % 4)));
        } else if (f[0] == "R" && f.size() == 1) {
            line.type = AcceptLine::kReset;
        } else if (f[0] == "E" && f.size() == 2) {
            line.type = AcceptLine::kEnd;
            line.stamp = static_cast<uint32_t>(reader.decimal(f[1], 0xffffffffu));
            ended = true;
        } else {
            reader.fail("unknown accept log line");
        }
        lines.push_back(line);
    }
    if (!ended)
        throw FileError(path + ": no E line");
    return lines;
}

}
