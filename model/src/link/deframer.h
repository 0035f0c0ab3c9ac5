#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "link/frame.h"
#include "link/stream.h"

namespace jc::link {

enum class FrameStatus { ok, bad_crc, cut };

struct DecodedFrame {
    FrameStatus status = FrameStatus::ok;
    FrameHeader header;
    int64_t first_word = 0;
    int64_t last_word = 0;          // trailer, or the last word before the cut
    Window window{};
};

struct DeframerSettings {
    int frame_lane_loss = 8;        // bad frame-lane nibbles in a row
    int header_loss = 2;            // failed headers in a row
    int relock_idle_words = 16;     // clean idle words before hunting again
};

struct DeframerCounts {
    int ok = 0;
    int bad_header = 0;
    int bad_crc = 0;
    int cut = 0;
    int frame_lane_errors = 0;
    int link_losses = 0;
};

// Reference deframer of a word-aligned stream. A frame with a bad header
// never starts. A started frame ends as good, CRC failure or cut.
class Deframer {
public:
    explicit Deframer(DeframerSettings settings = {}) : settings_(settings) {}

    void push(const LinkWord& word, int64_t index);
    void run(const std::vector<LinkWord>& stream);

    bool lost() const { return lost_; }
    const DeframerCounts& counts() const { return counts_; }
    const std::vector<DecodedFrame>& frames() const { return frames_; }
    const std::vector<int64_t>& losses() const { return loss_words_; }

private:
    void declare_loss(int64_t index);
    void finish_cut(int64_t last_word);
    void start(const LinkWord& word, int64_t index);

    DeframerSettings settings_;
    DeframerCounts counts_;
    std::vector<DecodedFrame> frames_;
    std::vector<int64_t> loss_words_;

    bool lost_ = true;
    int idle_run_ = 0;
    int bad_frame_run_ = 0;
    int bad_header_run_ = 0;
    bool clock_seen_ = false;

    int position_ = -1;             // word of the current frame, -1 outside
    bool started_ = false;          // header accepted
    int64_t first_word_ = 0;
    FrameWords words_{};
    FrameHeader header_;
};

// Lane receiver with idle-word training. Each lane is read through a 12-bit
// window so that a slip either way moves its tap without a word of skew.
class LaneReceiver {
public:
    LaneReceiver();

    LinkWord push(const LaneWord& lanes);
    void set_training(bool on) { training_ = on; }
    int offset(int lane) const { return offset_[size_t(lane)]; }

private:
    std::array<uint16_t, lanes + 1> history_{};
    std::array<int, lanes + 1> offset_{};
    std::array<int, lanes + 1> candidate_{};
    std::array<int, lanes + 1> run_{};
    bool training_ = false;
};

// Lanes through the receiver into the deframer, with training while lost
std::vector<DecodedFrame> receive_lanes(const std::vector<LaneWord>& lanes, DeframerCounts& counts,
                                        DeframerSettings settings = {});

}
