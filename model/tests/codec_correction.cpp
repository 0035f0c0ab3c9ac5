#include <cstdio>

#include "check.h"
#include "codec/correction.h"

using namespace jc::codec;
using jc::test::check;

int main()
{
    // CRC-8
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    check(crc8(digits, 9) == 0xF4, "CRC-8 poly 0x07 check value 0xF4");

    // FIELDS
    Correction correction;
    correction.chain = 22;
    correction.carrier = 0;
    correction.repeat = true;
    correction.held = false;
    correction.event = 0xA55A;
    correction.gain = -1024;
    correction.phase = 0x4000;
    correction.delay = 77;
    CorrectionFrame frame = encode_correction(correction);
    check(frame[0] == 0xF6 && frame[1] == 0x28, "bits 95 to 80 are the sync");
    check(frame[2] >> 3 == 22 && (frame[2] & 0x2), "chain in bits 79 to 75, repeat in bit 73");
    check(frame[3] == 0xA5 && frame[4] == 0x5A, "event in bits 71 to 56");
    check(frame[5] == 0xFC && frame[6] == 0x00, "gain correction in bits 55 to 40");
    check(frame[11] == crc8(&frame[2], 9), "CRC-8 over bits 79 to 8");

    Correction back;
    check(decode_correction(frame, back) == CorrectionResult::ok && back == correction, "frame round trip");

    // BAD INPUT
    CorrectionFrame bad = frame;
    bad[7] ^= 0x04;
    check(decode_correction(bad, back) == CorrectionResult::bad_crc, "flipped phase bit fails the CRC-8");
    bad = frame;
    bad[0] ^= 0x80;
    check(decode_correction(bad, back) == CorrectionResult::bad_sync, "bad sync is caught");

    // LANES
    std::vector<Correction> list;
    for (unsigned chain = 0; chain < 32; ++chain) {
        Correction c = correction;
        c.chain = chain;
        c.gain = int16_t(chain * 100 - 1600);
        list.push_back(c);
    }
    std::vector<uint8_t> lanes = correction_lanes(list);
    check(lanes.size() == 4 + 32 * 52, "a frame slot is 52 cycles");
    check(lanes[4] == 3 && lanes[5] == 3 && lanes[6] == 2, "cycle t carries F[95-2t] on lane 0, F[94-2t] on lane 1");
    std::printf("32 frames take %.2f us\n", 32 * 52 / 122.88);
    check(32 * 52 / 122.88 < 14.0, "32 frames under 14 us");

    CorrectionStream stream = decode_correction_lanes(lanes);
    check(stream.corrections == list && stream.bad_crc == 0, "32 frames decode from the lanes");

    std::vector<uint8_t> flipped = lanes;
    flipped[4 + 52 * 5 + 20] ^= 1;
    CorrectionStream damaged = decode_correction_lanes(flipped);
    check(damaged.corrections.size() == 31 && damaged.bad_crc == 1, "lane bit error drops one frame");

    CorrectionStream tight = decode_correction_lanes(correction_lanes(list, 2));
    check(tight.short_gaps > 0 && tight.corrections.size() < 32, "a two-cycle gap is not a frame boundary");

    return jc::test::finish();
}
