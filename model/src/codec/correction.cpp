#include "codec/correction.h"

namespace jc::codec {

bool Correction::operator==(const Correction& other) const
{
    return chain == other.chain && carrier == other.carrier && repeat == other.repeat && held == other.held &&
           event == other.event && gain == other.gain && phase == other.phase && delay == other.delay;
}

uint8_t crc8(const uint8_t* data, size_t length)
{
    uint8_t state = 0;
    for (size_t i = 0; i < length; ++i) {
        state ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            state = (state & 0x80) ? uint8_t(state << 1 ^ 0x07) : uint8_t(state << 1);
    }
    return state;
}

// FRAME
// Bits 79 to 8 are bytes 2 to 10, so the CRC runs over whole bytes.
CorrectionFrame encode_correction(const Correction& correction)
{
    CorrectionFrame frame{};
    frame[0] = uint8_t(correction_sync >> 8);
    frame[1] = uint8_t(correction_sync);
    frame[2] = uint8_t((correction.chain & 0x1F) << 3 | (correction.carrier & 1) << 2 |
                       (correction.repeat ? 2 : 0) | (correction.held ? 1 : 0));
    frame[3] = uint8_t(correction.event >> 8);
    frame[4] = uint8_t(correction.event);
    frame[5] = uint8_t(uint16_t(correction.gain) >> 8);
    frame[6] = uint8_t(correction.gain);
    frame[7] = uint8_t(uint16_t(correction.phase) >> 8);
    frame[8] = uint8_t(correction.phase);
    frame[9] = uint8_t(uint16_t(correction.delay) >> 8);
    frame[10] = uint8_t(correction.delay);
    frame[11] = crc8(&frame[2], 9);
    return frame;
}

CorrectionResult decode_correction(const CorrectionFrame& frame, Correction& correction)
{
    if ((frame[0] << 8 | frame[1]) != correction_sync)
        return CorrectionResult::bad_sync;
    if (crc8(&frame[2], 9) != frame[11])
        return CorrectionResult::bad_crc;

    correction.chain = frame[2] >> 3;
    correction.carrier = frame[2] >> 2 & 1;
    correction.repeat = frame[2] >> 1 & 1;
    correction.held = frame[2] & 1;
    correction.event = unsigned(frame[3] << 8 | frame[4]);
    correction.gain = int16_t(frame[5] << 8 | frame[6]);
    correction.phase = int16_t(frame[7] << 8 | frame[8]);
    correction.delay = int16_t(frame[9] << 8 | frame[10]);
    return CorrectionResult::ok;
}

// LANES
namespace {

int frame_bit(const CorrectionFrame& frame, int bit)
{
    int index = correction_bits - 1 - bit;       // F[95] is byte 0 bit 7
    return frame[size_t(index / 8)] >> (7 - index % 8) & 1;
}

}

std::vector<uint8_t> correction_lanes(const std::vector<Correction>& corrections, int gap)
{
    std::vector<uint8_t> lanes(size_t(gap), 0);
    for (const Correction& correction : corrections) {
        CorrectionFrame frame = encode_correction(correction);
        for (int t = 0; t < correction_cycles; ++t)
            lanes.push_back(uint8_t(frame_bit(frame, 95 - 2 * t) | frame_bit(frame, 94 - 2 * t) << 1));
        lanes.insert(lanes.end(), size_t(gap), 0);
    }
    return lanes;
}

CorrectionStream decode_correction_lanes(const std::vector<uint8_t>& lanes)
{
    CorrectionStream stream;
    int idle = 0;
    bool skipping = false;
    size_t t = 0;
    while (t < lanes.size()) {
        if (lanes[t] == 0) {
            ++idle;
            ++t;
            continue;
        }
        if (idle < correction_gap) {
            if (!skipping)
                ++stream.short_gaps;
            skipping = true;
            idle = 0;
            ++t;
            continue;
        }
        skipping = false;
        if (t + correction_cycles > lanes.size())
            break;

        CorrectionFrame frame{};
        for (int c = 0; c < correction_cycles; ++c) {
            for (int lane = 0; lane < 2; ++lane) {
                int index = 2 * c + lane;            // F[95 - index]
                frame[size_t(index / 8)] |= uint8_t((lanes[t + size_t(c)] >> lane & 1) << (7 - index % 8));
            }
        }
        Correction correction;
        CorrectionResult result = decode_correction(frame, correction);
        if (result == CorrectionResult::ok)
            stream.corrections.push_back(correction);
        else
            ++(result == CorrectionResult::bad_sync ? stream.bad_sync : stream.bad_crc);
        t += correction_cycles;
        idle = 0;
    }
    return stream;
}

}
