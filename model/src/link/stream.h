#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <vector>

#include "link/capture.h"
#include "link/frame.h"

namespace jc::link {

// One link_clk cycle as the receiver sees it after gearing.
struct LinkWord {
    uint64_t data = idle_word;
    uint8_t frame = frame_other;
    bool clock = true;          // false inside a gap of the forwarded clock
};

// Per-lane view of the same cycle. Lanes 0 to 9 carry data and lane 10 is
// the frame lane. Bit 0 of each nibble is first in time.
constexpr int frame_lane = lanes;

struct LaneWord {
    std::array<uint8_t, lanes + 1> nibble{};
    bool clock = true;
};

LaneWord to_lanes(const LinkWord& word);

// Bit k of a lane in this word, k = 0 first in time
inline int lane_bit(const LaneWord& word, int lane, int k) { return word.nibble[size_t(lane)] >> k & 1; }
LinkWord from_lanes(const LaneWord& lanes);

// FAULTS
struct BitError {
    int64_t word;               // link word index
    int bit;                    // 0 to 39 on the data, 40 to 43 on the frame lane
};

struct Slip {
    int64_t word;               // first word that shows the slip
    int lane;                   // 0 to 9, or frame_lane
    bool late = true;           // one bit inserted (late) or dropped (early)
};

struct ClockGap {
    int64_t first_word;
    int64_t words;
};

struct Faults {
    std::vector<BitError> bit_errors;
    std::vector<Slip> slips;
    std::vector<ClockGap> gaps;
};

// Word index of word w of the frame of (event, chain), or -1
int64_t frame_word_index(const std::vector<FrameSlot>& slots, unsigned event, unsigned chain, int word);

using WindowSource = std::function<Window(const FrameHeader&)>;

// Pseudo-random 12-bit pairs, the same for the same header
Window test_window(const FrameHeader& header);

// Word-by-word generator for long runs. Bit errors are applied to words,
// slips to each lane's bit sequence, and gaps to the clock flag.
class StreamGenerator {
public:
    StreamGenerator(std::vector<FrameSlot> slots, WindowSource source, Faults faults = {});

    LinkWord next();
    LaneWord next_lanes() { return to_lanes(next()); }
    int64_t position() const { return output_; }

private:
    uint64_t clean_data(int64_t word, uint8_t& frame);
    void pull();

    std::vector<FrameSlot> slots_;
    WindowSource source_;
    Faults faults_;

    size_t slot_ = 0;
    int64_t encoded_for_ = -1;
    FrameWords encoded_{};

    int64_t input_ = 0;
    int64_t output_ = 0;
    size_t next_error_ = 0;
    std::array<uint64_t, lanes + 1> bits_{};
    std::array<int, lanes + 1> count_{};
    std::array<uint8_t, lanes + 1> last_bit_{};
};

// The first total_words of a generator's stream
std::vector<LinkWord> build_stream(const std::vector<FrameSlot>& slots, const WindowSource& source,
                                   int64_t total_words, const Faults& faults = {});

std::vector<LaneWord> to_lane_stream(const std::vector<LinkWord>& words);
void apply_slip(std::vector<LaneWord>& lanes, const Slip& slip);

}
