#include "link/deframer.h"

#include <algorithm>

namespace jc::link {

// LOSS AND CUTS
void Deframer::declare_loss(int64_t index)
{
    if (started_)
        finish_cut(index - 1);
    position_ = -1;
    started_ = false;
    if (!lost_) {
        ++counts_.link_losses;
        loss_words_.push_back(index);
    }
    lost_ = true;
    idle_run_ = 0;
}

void Deframer::finish_cut(int64_t last_word)
{
    DecodedFrame frame;
    frame.status = FrameStatus::cut;
    frame.header = header_;
    frame.first_word = first_word_;
    frame.last_word = last_word;
    frames_.push_back(frame);
    ++counts_.cut;
    started_ = false;
    position_ = -1;
}

void Deframer::start(const LinkWord& word, int64_t index)
{
    position_ = 0;
    started_ = false;
    first_word_ = index;
    words_[0] = word.data & word_mask;
}

// WORD BY WORD
void Deframer::push(const LinkWord& word, int64_t index)
{
    // clock gap
    if (!word.clock) {
        if (clock_seen_)
            declare_loss(index);
        clock_seen_ = false;
        return;
    }
    clock_seen_ = true;

    // frame lane
    bool good_nibble = word.frame == frame_first || word.frame == frame_other;
    if (!good_nibble) {
        ++counts_.frame_lane_errors;
        if (++bad_frame_run_ >= settings_.frame_lane_loss)
            declare_loss(index);
    } else {
        bad_frame_run_ = 0;
    }

    // retraining
    if (lost_) {
        bool idle = (word.data & word_mask) == idle_word && word.frame == frame_other;
        idle_run_ = idle ? idle_run_ + 1 : 0;
        if (idle_run_ >= settings_.relock_idle_words)
            lost_ = false;
        return;
    }

    // start mark
    if (word.frame == frame_first) {
        if (started_)
            finish_cut(index - 1);
        else if (position_ >= 0)
            ++counts_.bad_header;
        start(word, index);
        return;
    }
    if (position_ < 0)
        return;

    ++position_;
    words_[size_t(position_)] = word.data & word_mask;

    // header
    if (position_ == header_words - 1) {
        if (decode_header(words_.data(), header_) != HeaderResult::ok) {
            ++counts_.bad_header;
            position_ = -1;
            if (++bad_header_run_ >= settings_.header_loss)
                declare_loss(index);
            return;
        }
        bad_header_run_ = 0;
        started_ = true;
        return;
    }

    // trailer
    if (position_ == trailer_word) {
        DecodedFrame frame;
        frame.header = header_;
        frame.first_word = first_word_;
        frame.last_word = index;
        bool good = decode_payload(words_.data(), frame.window);
        frame.status = good ? FrameStatus::ok : FrameStatus::bad_crc;
        ++(good ? counts_.ok : counts_.bad_crc);
        frames_.push_back(frame);
        started_ = false;
        position_ = -1;
    }
}

void Deframer::run(const std::vector<LinkWord>& stream)
{
    for (size_t i = 0; i < stream.size(); ++i)
        push(stream[i], int64_t(i));
}

// LANE RECEIVER
namespace {

constexpr int centre_offset = 4;
constexpr int train_words = 16;

}

LaneReceiver::LaneReceiver()
{
    offset_.fill(centre_offset);
    candidate_.fill(centre_offset);
}

// Output is one word late at the centre tap.
LinkWord LaneReceiver::push(const LaneWord& lanes)
{
    LaneWord out;
    out.clock = lanes.clock;
    for (size_t l = 0; l < history_.size(); ++l) {
        if (lanes.clock)
            history_[l] = uint16_t((history_[l] >> 4) | (lanes.nibble[l] & 0xF) << 8);

        if (training_ && lanes.clock) {
            int match = -1;
            for (int d = std::max(0, offset_[l] - 1); d <= std::min(8, offset_[l] + 1); ++d)
                if ((history_[l] >> d & 0xF) == frame_other)
                    match = d;
            if (match >= 0 && match == candidate_[l]) {
                if (++run_[l] >= train_words)
                    offset_[l] = match;
            } else {
                candidate_[l] = match;
                run_[l] = match >= 0 ? 1 : 0;
            }
        }
        out.nibble[l] = uint8_t(history_[l] >> offset_[l] & 0xF);
    }
    return from_lanes(out);
}

std::vector<DecodedFrame> receive_lanes(const std::vector<LaneWord>& lanes, DeframerCounts& counts,
                                        DeframerSettings settings)
{
    LaneReceiver receiver;
    Deframer deframer(settings);
    for (size_t i = 0; i < lanes.size(); ++i) {
        receiver.set_training(deframer.lost());
        deframer.push(receiver.push(lanes[i]), int64_t(i) - 1);
    }
    counts = deframer.counts();
    return deframer.frames();
}

}
