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
StreamGenerator::StreamGenerator(std::vector<FrameSlot> slots, WindowSource source, Faults faults)
    : slots_(std::move(slots)), source_(std::move(source)), faults_(std::move(faults))
{
    std::stable_sort(slots_.begin(), slots_.end(),
                     [](const FrameSlot& a, const FrameSlot& b) { return a.first_word < b.first_word; });
    std::sort(faults_.bit_errors.begin(), faults_.bit_errors.end(),
              [](const BitError& a, const BitError& b) { return a.word < b.word; });
    for (const Slip& slip : faults_.slips)
        if (slip.lane < 0 || slip.lane > frame_lane)
            throw std::out_of_range("slip on a lane that does not exist");
    for (const BitError& error : faults_.bit_errors)
        if (error.bit < 0 || error.bit > 43)
            throw std::out_of_range("bit error outside the word and frame nibble");
}

uint64_t StreamGenerator::clean_data(int64_t word, uint8_t& frame)
{
    frame = frame_other;
    while (slot_ < slots_.size() && slots_[slot_].first_word + slots_[slot_].words <= word)
        ++slot_;
    if (slot_ >= slots_.size() || word < slots_[slot_].first_word)
        return idle_word;

    const FrameSlot& slot = slots_[slot_];
    if (encoded_for_ != slot.first_word) {
        encoded_ = encode_frame(slot.header, source_(slot.header));
        encoded_for_ = slot.first_word;
    }
    int position = int(word - slot.first_word);
    frame = frame_nibble(position);
    return encoded_[size_t(position)];
}

// A late slip repeats the last bit before its word, so the lane runs one bit
// behind from there on. An early slip drops the first bit of its word.
void StreamGenerator::pull()
{
    uint8_t frame = 0;
    uint64_t data = clean_data(input_, frame);
    while (next_error_ < faults_.bit_errors.size() && faults_.bit_errors[next_error_].word <= input_) {
        const BitError& error = faults_.bit_errors[next_error_++];
        if (error.word < input_)
            continue;
        if (error.bit < 40)
            data ^= uint64_t(1) << error.bit;
        else
            frame ^= uint8_t(1 << (error.bit - 40));
    }

    for (int l = 0; l <= frame_lane; ++l) {
        uint8_t nibble = l == frame_lane ? frame : uint8_t(data >> (4 * l) & 0xF);
        int skip = 0;
        for (const Slip& slip : faults_.slips) {
            if (slip.lane != l || slip.word != input_)
                continue;
            if (slip.late) {
                bits_[size_t(l)] |= uint64_t(last_bit_[size_t(l)]) << count_[size_t(l)];
                ++count_[size_t(l)];
            } else {
                ++skip;
            }
        }
        for (int b = skip; b < 4; ++b) {
            bits_[size_t(l)] |= uint64_t(nibble >> b & 1) << count_[size_t(l)];
            ++count_[size_t(l)];
        }
        last_bit_[size_t(l)] = nibble >> 3 & 1;
    }
    ++input_;
}

LinkWord StreamGenerator::next()
{
    for (int l = 0; l <= frame_lane; ++l)
        while (count_[size_t(l)] < 4)
            pull();

    LaneWord lanes;
    for (int l = 0; l <= frame_lane; ++l) {
        lanes.nibble[size_t(l)] = uint8_t(bits_[size_t(l)] & 0xF);
        bits_[size_t(l)] >>= 4;
        count_[size_t(l)] -= 4;
    }
    for (const ClockGap& gap : faults_.gaps)
        if (output_ >= gap.first_word && output_ < gap.first_word + gap.words)
            lanes.clock = false;
    ++output_;
    return from_lanes(lanes);
}

std::vector<LinkWord> build_stream(const std::vector<FrameSlot>& slots, const WindowSource& source,
                                   int64_t total_words, const Faults& faults)
{
    for (const BitError& error : faults.bit_errors)
        if (error.word < 0 || error.word >= total_words)
            throw std::out_of_range("bit error outside the stream");

    StreamGenerator generator(slots, source, faults);
    std::vector<LinkWord> stream;
    stream.reserve(size_t(total_words));
    for (int64_t i = 0; i < total_words; ++i)
        stream.push_back(generator.next());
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
