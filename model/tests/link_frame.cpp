#include "check.h"
#include "link/capture.h"
#include "link/crc.h"
#include "link/deframer.h"
#include "link/frame.h"
#include "link/stream.h"

using namespace jc::link;
using jc::test::check;

namespace {

std::vector<FrameSlot> events(unsigned event, int count)
{
    BurstPlan plan;
    plan.events_per_period = count;
    plan.first_event = event;
    return frame_slots(plan_bursts(plan));
}

}

int main()
{
    // PAIR PACKING
    Sample sample{-2048, 2047, -1, 5};
    Pair pair = pack_pair(sample);
    Sample back = unpack_pair(pair);
    check(back.ref_i == -2048 && back.ref_q == 2047 && back.fb_i == -1 && back.fb_q == 5,
          "pair round trip keeps sign");
    check((pair & 0xFFF) == 0x800 && (pair >> 36 & 0xFFF) == 5, "reference I low, feedback Q high");

    // DEFRAMER ROWS
    Window rows{};
    rows[6] = pack_pair({1, 2, 3, 4});
    rows[7] = pack_pair({-1, -2, -3, -4});
    check(reference_row(rows, 3) == 0xFFEFFF002001ull, "reference row 3 is {q, i} of samples 6 and 7");
    check(feedback_row(rows, 3) == 0xFFCFFD004003ull, "feedback row 3 is {q, i} of samples 6 and 7");

    // FRAME LAYOUT
    FrameHeader header;
    header.chain = 31;
    header.carrier = 1;
    header.event = 0x1234;
    header.slot = 7;
    header.symbol = 3;
    header.sfn = 600;
    header.offset = 12;
    Window window = test_window(header);
    FrameWords words = encode_frame(header, window);
    check(words[0] == sync_word, "word 0 is the sync");
    check((words[1] & 0x1F) == 31 && (words[1] >> 8 & 0xFFFF) == 0x1234, "chain and event in word 1");
    check((words[4] & 0xFFFFFFFFFFull) == (window[0] & 0xFFFFFFFFFFull), "pair 0 starts at word 4");
    check((words[618] >> 16) == 0, "last 24 bits of word 618 are zero");
    check((words[619] >> 32) == 0, "trailer bits 39 to 32 are zero");

    std::vector<uint8_t> bytes = payload_stream(window);
    check(words[619] == crc32(bytes.data(), bytes.size()), "trailer is the CRC-32 of 3,075 bytes");

    FrameHeader decoded;
    Window received{};
    check(decode_header(words.data(), decoded) == HeaderResult::ok && decoded == header, "header decodes");
    check(decode_payload(words.data(), received) && received == window, "payload decodes");

    // BAD INPUT
    FrameWords bad = words;
    bad[300] ^= uint64_t(1) << 17;
    check(!decode_payload(bad.data(), received), "payload bit error fails the CRC-32");
    bad = words;
    bad[2] ^= 1;
    check(decode_header(bad.data(), decoded) == HeaderResult::bad_check, "header bit error fails the check");
    bad = words;
    bad[0] ^= uint64_t(1) << 39;
    check(decode_header(bad.data(), decoded) == HeaderResult::bad_sync, "sync error is caught");

    // CLEAN STREAM
    std::vector<FrameSlot> slots = events(7, 1);
    int64_t total = slots.back().first_word + slot_words + 100;
    std::vector<LinkWord> stream = build_stream(slots, test_window, total);
    check(stream[size_t(slots[0].first_word)].frame == frame_first, "start mark on the first header word");
    check(stream[size_t(slots[0].first_word) - 1].data == idle_word, "idle before the first frame");
    check(slots[1].first_word - slots[0].first_word == 625, "frames back to back in 625-word slots");

    Deframer clean;
    clean.run(stream);
    check(clean.counts().ok == 32 && clean.frames().size() == 32, "32 frames good");
    bool order = true;
    for (size_t i = 0; i < clean.frames().size(); ++i)
        order = order && clean.frames()[i].header.chain == i && clean.frames()[i].header.event == 7 &&
                clean.frames()[i].window == test_window(clean.frames()[i].header);
    check(order, "ascending chain order, windows intact");

    // LANE VIEW
    std::vector<LaneWord> lanes = to_lane_stream(stream);
    LaneWord first = lanes[size_t(slots[0].first_word)];
    check(first.nibble[frame_lane] == 0x1 && first.nibble[0] == (sync_word & 0xF) &&
              first.nibble[9] == (sync_word >> 36 & 0xF),
          "lane l carries bits 4l+3 to 4l");
    DeframerCounts lane_counts;
    std::vector<DecodedFrame> through_lanes = receive_lanes(lanes, lane_counts);
    check(lane_counts.ok == 32, "32 frames good through the lane receiver");

    // PAYLOAD AND HEADER ERRORS
    Faults faults;
    faults.bit_errors.push_back({frame_word_index(slots, 7, 5, 400), 21});
    faults.bit_errors.push_back({frame_word_index(slots, 7, 9, 1), 8});
    Deframer errors;
    errors.run(build_stream(slots, test_window, total, faults));
    check(errors.counts().bad_crc == 1 && errors.counts().bad_header == 1 && errors.counts().ok == 30,
          "payload error fails chain 5, header error drops chain 9");
    check(errors.counts().link_losses == 0, "single errors do not lose the link");

    // CUT FRAME
    std::vector<FrameSlot> cut_slots = slots;
    cut_frame(cut_slots, 7, 12, 300);
    Deframer cut;
    cut.run(build_stream(cut_slots, test_window, total));
    check(cut.counts().cut == 1 && cut.counts().ok == 31, "a start mark at word 300 cuts chain 12");

    // CLOCK GAP
    Faults gap;
    gap.gaps.push_back({frame_word_index(slots, 7, 20, 100), 15});
    Deframer gapped;
    gapped.run(build_stream(slots, test_window, total, gap));
    check(gapped.counts().cut == 1 && gapped.counts().link_losses == 1, "a 100 ns gap cuts chain 20 and loses the link");
    check(gapped.counts().ok == 20, "frames after the gap wait for retraining");

    // SLIPS
    std::vector<FrameSlot> two = events(7, 2);
    int64_t two_total = two.back().first_word + slot_words + 100;
    for (int lane : {3, frame_lane}) {
        Faults slip;
        slip.slips.push_back({frame_word_index(two, 7, 10, 0) - 3, lane, lane == 3});
        std::vector<LinkWord> slipped = build_stream(two, test_window, two_total, slip);
        Deframer plain;
        plain.run(slipped);
        check(plain.counts().link_losses == 1 && plain.counts().ok == 10,
              lane == 3 ? "data-lane slip loses the link at a fixed tap" : "frame-lane slip loses the link at a fixed tap");

        std::vector<LaneWord> slipped_lanes = to_lane_stream(build_stream(two, test_window, two_total));
        apply_slip(slipped_lanes, slip.slips[0]);
        DeframerCounts retrained;
        std::vector<DecodedFrame> frames = receive_lanes(slipped_lanes, retrained);
        check(retrained.link_losses == 1 && retrained.ok == 42 && frames.back().header.event == 8,
              "lane receiver retrains on idle words and takes the next event");
    }

    // GENERATOR AGAINST THE LANE VECTOR
    for (bool late : {true, false}) {
        Slip slip{frame_word_index(two, 7, 4, 100), 6, late};
        Faults faults_one;
        faults_one.slips.push_back(slip);
        std::vector<LinkWord> generated = build_stream(two, test_window, two_total, faults_one);
        std::vector<LaneWord> reference = to_lane_stream(build_stream(two, test_window, two_total));
        apply_slip(reference, slip);
        bool same = true;
        for (size_t i = 0; i + 1 < generated.size(); ++i)
            same = same && generated[i].data == from_lanes(reference[i]).data &&
                   generated[i].frame == from_lanes(reference[i]).frame;
        check(same, late ? "late slip: generator matches the lane vector" : "early slip: generator matches the lane vector");
    }

    return jc::test::finish();
}
