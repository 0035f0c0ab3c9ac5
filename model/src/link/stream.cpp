#include "link/stream.h"

#include <algorithm>
#include <stdexcept>

namespace jc::link {

// LANES
LaneWord to_lanes(const LinkWord& word)
{
    LaneWord lanes;
    for (int l = 0; l < link::lanes; ++l)
        lanes.nibble[l] = uint8_t(word.data >> (4 * l) & 0xF);
    lanes.nibble[frame_lane] = word.frame & 0xF;
    lanes.clock = word.clock;
    return lanes;
}

LinkWord from_lanes(const LaneWord& lanes)
{
    LinkWord word;
    word.data = 0;
    for (int l = 0; l < link::lanes; ++l)
        word.data |= uint64_t(lanes.nibble[l] & 0xF) << (4 * l);
    word.frame = lanes.nibble[frame_lane] & 0xF;
    word.clock = lanes.clock;
    return word;
}

// FRAME POSITIONS
int64_t frame_word_index(const std::vector<FrameSlot>& slots, unsigned event, unsigned chain, int word)
{
    for (const FrameSlot& slot : slots)
        if (slot.header.event == event && slot.header.chain == chain)
            return word < slot.words ? slot.first_word + word : -1;
    return -1;
}

// TEST DATA
Window test_window(const FrameHeader& header)
{
    uint64_t state = 0x9E3779B97F4A7C15ull ^ (uint64_t(header.event) << 8 | header.chain);
    Window window;
    for (Pair& pair : window) {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        pair = state & 0xFFFFFFFFFFFFull;
    }
    return window;
}

// WORD STREAM
std::vector<LinkWord> build_stream(const std::vector<FrameSlot>& slots, const WindowSource& source,
                                   int64_t total_words, const Faults& faults)
{
    std::vector<LinkWord> stream(static_cast<size_t>(total_words));

    for (const FrameSlot& slot : slots) {
        if (slot.first_word >= total_words)
            continue;
        FrameWords words = encode_frame(slot.header, source(slot.header));
        for (int w = 0; w < slot.words && slot.first_word + w < total_words; ++w) {
            LinkWord& out = stream[size_t(slot.first_word + w)];
            out.data = words[w];
            out.frame = frame_nibble(w);
        }
    }

    for (const BitError& error : faults.bit_errors) {
        if (error.word < 0 || error.word >= total_words)
            throw std::out_of_range("bit error outside the stream");
        LinkWord& out = stream[size_t(error.word)];
        if (error.bit < 40)
            out.data ^= uint64_t(1) << error.bit;
        else
            out.frame ^= uint8_t(1 << (error.bit - 40));
    }

    for (const ClockGap& gap : faults.gaps)
        for (int64_t w = gap.first_word; w < gap.first_word + gap.words && w < total_words; ++w)
            stream[size_t(w)].clock = false;

    if (faults.slips.empty())
        return stream;

    std::vector<LaneWord> lanes = to_lane_stream(stream);
    for (const Slip& slip : faults.slips)
        apply_slip(lanes, slip);
    for (size_t i = 0; i < stream.size(); ++i)
        stream[i] = from_lanes(lanes[i]);
    return stream;
}

std::vector<LaneWord> to_lane_stream(const std::vector<LinkWord>& words)
{
    std::vector<LaneWord> lanes(words.size());
    std::transform(words.begin(), words.end(), lanes.begin(), to_lanes);
    return lanes;
}

// A late slip delays the lane by one bit from the given word on, so the
// first bit of that word repeats the last bit before it. An early slip
// drops one bit.
void apply_slip(std::vector<LaneWord>& lanes, const Slip& slip)
{
    if (slip.lane < 0 || slip.lane > frame_lane)
        throw std::out_of_range("slip on a lane that does not exist");
    if (slip.word < 1 || slip.word >= int64_t(lanes.size()))
        return;

    size_t l = size_t(slip.lane);
    if (slip.late) {
        uint8_t carry = lanes[size_t(slip.word) - 1].nibble[l] >> 3 & 1;
        for (size_t i = size_t(slip.word); i < lanes.size(); ++i) {
            uint8_t nibble = lanes[i].nibble[l];
            lanes[i].nibble[l] = uint8_t((nibble << 1 | carry) & 0xF);
            carry = nibble >> 3 & 1;
        }
    } else {
        for (size_t i = size_t(slip.word); i < lanes.size(); ++i) {
            uint8_t next = i + 1 < lanes.size() ? lanes[i + 1].nibble[l] : 0;
            lanes[i].nibble[l] = uint8_t((lanes[i].nibble[l] >> 1 | (next & 1) << 3) & 0xF);
        }
    }
}

}
