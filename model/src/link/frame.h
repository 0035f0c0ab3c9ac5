#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace jc::link {

// SIZES
constexpr int window_pairs = 512;
constexpr int lanes = 10;
constexpr int header_words = 4;
constexpr int payload_words = 615;
constexpr int frame_words = 620;            // header, payload, trailer
constexpr int slot_words = 625;             // with the shortest idle gap
constexpr int trailer_word = 619;
constexpr int payload_bytes = payload_words * 5;
constexpr int event_chains = 32;

constexpr uint64_t word_mask = (uint64_t(1) << 40) - 1;
constexpr uint64_t sync_word = 0xC5A93E17D2;
constexpr uint64_t idle_word = 0x3333333333;
constexpr uint8_t frame_first = 0x1;        // 0001, first bit in time is bit 0
constexpr uint8_t frame_other = 0x3;        // 0011

// SAMPLE PAIRS
// A pair is held in the low 48 bits, reference I in bits 11:0 as on the link.
using Pair = uint64_t;
using Window = std::array<Pair, window_pairs>;

struct Sample {
    int ref_i, ref_q, fb_i, fb_q;
};

Pair pack_pair(const Sample& sample);
Sample unpack_pair(Pair pair);

// Deframer rows of dfr_bus_t, sample 2r in bits 23:0 as {q, i}
uint64_t reference_row(const Window& window, int row);
uint64_t feedback_row(const Window& window, int row);

// HEADER
struct FrameHeader {
    unsigned chain = 0;
    unsigned carrier = 0;
    unsigned event = 0;
    unsigned slot = 0;
    unsigned symbol = 0;
    unsigned sfn = 0;
    unsigned offset = 0;

    bool operator==(const FrameHeader& other) const;
};

std::array<uint64_t, 2> header_fields(const FrameHeader& header);
uint16_t header_check(uint64_t word1, uint64_t word2);

// FRAME
using FrameWords = std::array<uint64_t, frame_words>;

FrameWords encode_frame(const FrameHeader& header, const Window& window);
std::vector<uint8_t> payload_stream(const Window& window);

// Reserved bits are not checked.
enum class HeaderResult { ok, bad_sync, bad_check };

HeaderResult decode_header(const uint64_t* words, FrameHeader& header);
bool decode_payload(const uint64_t* words, Window& window);   // false on CRC failure

// Frame-lane nibble of word w of a frame
inline uint8_t frame_nibble(int word) { return word == 0 ? frame_first : frame_other; }

}
