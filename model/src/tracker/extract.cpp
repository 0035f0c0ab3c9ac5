#include "tracker/extract.h"
#include "tracker/fixed.h"
#include "tracker/tables.h"

#include <algorithm>
#include <cstdlib>

namespace jc {

namespace {

constexpr int64_t QUARTER = int64_t(1) << 22;

int64_t gain_scaled(int64_t v)
{
    return (v * CORDIC_GAIN_Q14) >> 14;
}

int interpolate(const int16_t table[CORRECTION_ROWS][CORRECTION_COLUMNS], int row, int row_fraction,
                int column, int column_fraction)
{
    auto along = [&](int r) {
        const int64_t a = table[r][column], b = table[r][column + 1];
        return a + (((b - a) * column_fraction) >> 7);
    };
    const int64_t low = along(row), high = along(row + 1);
    return int(low + (((high - low) * row_fraction) >> 6));
}

}

Cordic cordic_vector(int64_t x, int64_t y, Cordic* follow)
{
    Cordic v{x, y, 0};
    auto quarter_turn = [](Cordic& c, bool positive) {
        const int64_t x0 = c.x;
        if (positive) {
            c.x = c.y;
            c.y = -x0;
        } else {
            c.x = -c.y;
            c.y = x0;
        }
    };

    // PRE-ROTATION INTO THE RIGHT HALF-PLANE
    if (v.x < 0) {
        const bool positive = v.y >= 0;
        quarter_turn(v, positive);
        if (follow)
            quarter_turn(*follow, positive);
        v.angle = positive ? QUARTER : -QUARTER;
    }

    // MICRO-ROTATIONS
    for (int i = 0; i < CORDIC_STEPS; i++) {
        const bool down = v.y >= 0;
        auto step = [i, down](Cordic& c) {
            const int64_t x0 = c.x, y0 = c.y;
            c.x = down ? x0 + (y0 >> i) : x0 - (y0 >> i);
            c.y = down ? y0 - (x0 >> i) : y0 + (x0 >> i);
        };
        step(v);
        if (follow)
            step(*follow);
        v.angle += down ? CORDIC_ATAN[i] : -CORDIC_ATAN[i];
    }
    return v;
}

Cordic cordic_rotate(int64_t x, int64_t y, int64_t angle)
{
    Cordic v{x, y, angle};

    // PRE-ROTATION
    if (v.angle > QUARTER) {
        const int64_t x0 = v.x;
        v.x = -v.y;
        v.y = x0;
        v.angle -= QUARTER;
    } else if (v.angle < -QUARTER) {
        const int64_t x0 = v.x;
        v.x = v.y;
        v.y = -x0;
        v.angle += QUARTER;
    }

    // MICRO-ROTATIONS
    for (int i = 0; i < CORDIC_STEPS; i++) {
        const bool up = v.angle >= 0;
        const int64_t x0 = v.x, y0 = v.y;
        v.x = up ? x0 - (y0 >> i) : x0 + (y0 >> i);
        v.y = up ? y0 + (x0 >> i) : y0 - (x0 >> i);
        v.angle += up ? -CORDIC_ATAN[i] : CORDIC_ATAN[i];
    }
    return v;
}

Extraction extract(const RlsState& state, int lag)
{
    Extraction out;

    // SPECTRUM CENTRE AND WIDTH
    const int spectrum_shift = std::max(0, bit_length(uint64_t(state.power)) - 30);
    const Cordic centre = cordic_vector(state.lag_one_re >> spectrum_shift, state.lag_one_im >> spectrum_shift);
    const int64_t centre_angle = centre.angle;
    const int64_t energy_scaled = gain_scaled(state.power >> spectrum_shift);
    int rho = 1023;
    if (energy_scaled > 0)
        rho = int(std::min<int64_t>(1023, (centre.x << 10) / energy_scaled));
    rho = std::min(rho, 959);
    out.centre = centre_angle;
    out.rho = rho;

    // TAPS AT THE CENTRE
    int64_t tap_re[3], tap_im[3];
    for (int i = 0; i < 3; i++) {
        tap_re[i] = round_shift(state.tap_re[i], 4);
        tap_im[i] = round_shift(state.tap_im[i], 4);
    }
    const Cordic advanced = cordic_rotate(tap_re[0], tap_im[0], centre_angle);
    const Cordic retarded = cordic_rotate(tap_re[2], tap_im[2], -centre_angle);
    const int64_t middle_re = gain_scaled(tap_re[1]), middle_im = gain_scaled(tap_im[1]);

    const int64_t sum_re = advanced.x + middle_re + retarded.x;
    const int64_t sum_im = advanced.y + middle_im + retarded.y;
    Cordic difference{retarded.x - advanced.x, retarded.y - advanced.y, 0};

    // MAGNITUDE AND ANGLE OF THE TAP SUM
    const Cordic sum = cordic_vector(sum_re, sum_im, &difference);
    if (sum.x <= 0)
        return out;
    out.magnitude = sum.x;

    // RAW DELAY
    int64_t raw = (std::llabs(difference.x) << 12) / sum.x;
    raw = std::min<int64_t>(raw, 3967);
    const bool negative = difference.x < 0;
    out.raw_delay = int(negative ? -raw : raw);

    // SPECTRUM CORRECTION
    const int row = rho >> 6, row_fraction = rho & 63;
    const int column = int(raw >> 7), column_fraction = int(raw & 127);
    int fraction = interpolate(CORRECTION_DELAY, row, row_fraction, column, column_fraction);
    if (negative)
        fraction = -fraction;
    const int gain_correction = interpolate(CORRECTION_GAIN, row, row_fraction, column, column_fraction);
    out.fraction = fraction;

    // GAIN
    const int length = bit_length(uint64_t(sum.x));
    const int64_t mantissa = length >= 10 ? (sum.x >> (length - 10)) & 511 : (sum.x << (10 - length)) & 511;
    const int64_t gain = int64_t(length - 1 - 24) * OCTAVE_DB + LOG_DB[mantissa] - CORDIC_GAIN_SQUARED_DB
                       + gain_correction;
    out.gain = int(saturate(gain, 16));

    // PHASE
    const int64_t phase = sum.angle + ((centre_angle * fraction) >> 12);
    out.phase = int(int16_t(uint16_t(round_shift(phase, 8) & 0xFFFF)));

    // DELAY
    out.delay = int(saturate(int64_t(lag) * 1024 + round_shift(fraction, 2), 16));
    out.valid = true;
    return out;
}

}
