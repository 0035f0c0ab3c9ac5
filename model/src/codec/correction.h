#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace jc::codec {

constexpr uint16_t correction_sync = 0xF628;
constexpr int correction_bits = 96;
constexpr int correction_cycles = correction_bits / 2;
constexpr int correction_gap = 4;          // both lanes low between frames

struct Correction {
    unsigned chain = 0;
    unsigned carrier = 0;
    bool repeat = false;
    bool held = false;
    unsigned event = 0;
    int16_t gain = 0;
    int16_t phase = 0;
    int16_t delay = 0;

    bool operator==(const Correction& other) const;
};

// F[95:88] in byte 0
using CorrectionFrame = std::array<uint8_t, 12>;

uint8_t crc8(const uint8_t* data, size_t length);
CorrectionFrame encode_correction(const Correction& correction);

enum class CorrectionResult { ok, bad_sync, bad_crc };

CorrectionResult decode_correction(const CorrectionFrame& frame, Correction& correction);

// One entry per cor_clk cycle, cor_data[0] in bit 0 and cor_data[1] in bit 1
std::vector<uint8_t> correction_lanes(const std::vector<Correction>& corrections, int gap = correction_gap);

struct CorrectionStream {
    std::vector<Correction> corrections;
    int bad_sync = 0;
    int bad_crc = 0;
    int short_gaps = 0;         // lanes went high before four idle cycles
};

// A frame starts on the first cycle with either lane high after at least
// four idle cycles.
CorrectionStream decode_correction_lanes(const std::vector<uint8_t>& lanes);

}
