#include "extract_cases.h"

#include "signal/scenario.h"
#include "signal/traffic.h"
#include "tracker/fixed.h"
#include "tracker/tables.h"
#include "tracker/tracker.h"

#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>

using namespace jc;

namespace extract_tb {

const char* const BIN_NAMES[BIN_COUNT] = {
    "void result",           "zero W",
    "zero C",                "W above 30 bits",
    "rho clamped",           "rho exactly 959",
    "rho quotient over 1023", "rho divisor zero",
    "raw delay clamped",     "raw delay exactly 3967",
    "raw quotient over 4095", "raw delay negative",
    "spectrum quarter turn up", "spectrum quarter turn down",
    "tap sum quarter turn up", "tap sum quarter turn down",
    "rotation quarter turn up", "rotation quarter turn down",
    "gain saturated",        "magnitude under 10 bits",
    "lag -20",               "lag 20",
    "negative lag",          "delay saturated",
};

namespace {

constexpr int64_t QUARTER = int64_t(1) << 22;
constexpr int64_t TAP_MAX = (int64_t(1) << 31) - 1;
constexpr int64_t TAP_MIN = -(int64_t(1) << 31);
constexpr int64_t SUM_MAX = (int64_t(1) << 43) - 1;
constexpr int64_t UNIT = int64_t(1) << 28;   // tap of 1.0

using Complex = std::complex<double>;

int64_t scale_k(int64_t v)
{
    return (v * CORDIC_GAIN_Q14) >> 14;
}

int64_t clamp_tap(double v)
{
    return std::clamp<int64_t>(std::llround(v), TAP_MIN, TAP_MAX);
}

int64_t clamp_sum(double v)
{
    return std::clamp<int64_t>(std::llround(v), -SUM_MAX - 1, SUM_MAX);
}

void set_tap(RlsState& state, int i, Complex v)
{
    state.tap_re[i] = clamp_tap(v.real());
    state.tap_im[i] = clamp_tap(v.imag());
}

void set_spectrum(RlsState& state, int64_t power, Complex lag_one)
{
    state.power = power;
    state.lag_one_re = clamp_sum(lag_one.real());
    state.lag_one_im = clamp_sum(lag_one.imag());
}

double turn(int64_t angle)
{
    return 2.0 * M_PI * double(angle) / double(int64_t(1) << 24);
}

// Taps of a pure delay tau seen at the spectrum centre theta, so that the
// outer taps carry the turn the extraction takes off again.
void delay_taps(RlsState& state, double amplitude, double phase, double tau, double theta, double noise,
                Random& random)
{
    auto sinc = [](double t) { return std::fabs(t) < 1e-12 ? 1.0 : std::sin(M_PI * t) / (M_PI * t); };
    const Complex scale = std::polar(amplitude, phase);
    for (int i = 0; i < 3; i++) {
        const int offset = i - 1;
        Complex tap = scale * sinc(tau - offset) * std::polar(1.0, theta * offset);
        tap += Complex(random.normal(), random.normal()) * (noise * amplitude);
        set_tap(state, i, tap);
    }
}

// Outer taps chosen so that D/S is ratio after the turn to the centre, with
// the middle tap near zero.
void ratio_taps(RlsState& state, double size, double ratio, double phase, double theta, double middle)
{
    const Complex direction = std::polar(size, phase);
    set_tap(state, 0, direction * ((1.0 - ratio) / 2.0) * std::polar(1.0, -theta));
    set_tap(state, 1, direction * middle);
    set_tap(state, 2, direction * ((1.0 + ratio) / 2.0) * std::polar(1.0, theta));
}

int64_t centre_of(const RlsState& state)
{
    const int shift = std::max(0, bit_length(uint64_t(state.power)) - 30);
    return cordic_vector(state.lag_one_re >> shift, state.lag_one_im >> shift).angle;
}

}

bool evaluate(Case& c)
{
    c.expect = extract(c.state, c.lag);
    const RlsState& s = c.state;
    uint32_t bins = 0;
    auto mark = [&bins](Bin bin) { bins |= uint32_t(1) << bin; };

    // SPECTRUM
    const int shift = std::max(0, bit_length(uint64_t(s.power)) - 30);
    if (s.power == 0)
        mark(BIN_ZERO_W);
    if (s.lag_one_re == 0 && s.lag_one_im == 0)
        mark(BIN_ZERO_C);
    if (shift > 0)
        mark(BIN_WIDE_W);
    const int64_t centre_re = s.lag_one_re >> shift, centre_im = s.lag_one_im >> shift;
    if (centre_re < 0)
        mark(centre_im >= 0 ? BIN_SPECTRUM_QUARTER_UP : BIN_SPECTRUM_QUARTER_DOWN);
    const Cordic centre = cordic_vector(centre_re, centre_im);
    const int64_t energy = scale_k(s.power >> shift);
    if (energy <= 0) {
        mark(BIN_RHO_DIVISOR_ZERO);
    } else {
        const int64_t quotient = (centre.x << 10) / energy;
        if (quotient > 959)
            mark(BIN_RHO_CLAMP);
        if (quotient == 959)
            mark(BIN_RHO_959);
        if (quotient > 1023)
            mark(BIN_RHO_OVER_1023);
    }
    const int64_t theta = centre.angle;
    if (theta > QUARTER)
        mark(BIN_ROTATE_QUARTER_UP);
    if (theta < -QUARTER)
        mark(BIN_ROTATE_QUARTER_DOWN);
    bool consistent = theta == c.expect.centre;

    // TAP SUM
    int64_t t_re[3], t_im[3];
    for (int i = 0; i < 3; i++) {
        t_re[i] = round_shift(s.tap_re[i], 4);
        t_im[i] = round_shift(s.tap_im[i], 4);
    }
    const Cordic advanced = cordic_rotate(t_re[0], t_im[0], theta);
    const Cordic retarded = cordic_rotate(t_re[2], t_im[2], -theta);
    const int64_t sum_re = advanced.x + scale_k(t_re[1]) + retarded.x;
    const int64_t sum_im = advanced.y + scale_k(t_im[1]) + retarded.y;
    if (sum_re < 0)
        mark(sum_im >= 0 ? BIN_SUM_QUARTER_UP : BIN_SUM_QUARTER_DOWN);
    Cordic difference{retarded.x - advanced.x, retarded.y - advanced.y, 0};
    const Cordic sum = cordic_vector(sum_re, sum_im, &difference);

    if (sum.x <= 0) {
        mark(BIN_VOID);
        consistent = consistent && !c.expect.valid;
    } else {
        const int64_t raw = (std::llabs(difference.x) << 12) / sum.x;
        if (raw > 3967)
            mark(BIN_RAW_CLAMP);
        if (raw == 3967)
            mark(BIN_RAW_3967);
        if (raw > 4095)
            mark(BIN_RAW_OVER_4095);
        if (difference.x < 0 && raw > 0)
            mark(BIN_RAW_NEGATIVE);
        if (bit_length(uint64_t(sum.x)) < 10)
            mark(BIN_SHORT_MAGNITUDE);
        if (c.expect.gain == 32767 || c.expect.gain == -32768)
            mark(BIN_GAIN_SATURATED);
        consistent = consistent && c.expect.valid && c.expect.magnitude == sum.x
                  && std::abs(c.expect.raw_delay) == int(std::min<int64_t>(raw, 3967));
    }

    // LAG
    if (c.lag == -20)
        mark(BIN_LAG_LOW);
    if (c.lag == 20)
        mark(BIN_LAG_HIGH);
    if (c.lag < 0)
        mark(BIN_LAG_NEGATIVE);
    if (c.expect.valid && (c.expect.delay == 32767 || c.expect.delay == -32768))
        mark(BIN_DELAY_SATURATED);
    c.bins = bins;
    return consistent;
}

void edge_cases(std::vector<Case>& cases)
{
    // TAP SETS
    struct Taps {
        const char* label;
        int64_t re[3], im[3];
    };
    const Taps taps[] = {
        {"zero taps", {0, 0, 0}, {0, 0, 0}},
        {"taps that round to zero", {7, -8, 7}, {-7, 3, -1}},
        {"taps that round to one", {-9, 8, 24}, {-24, -9, 9}},
        {"largest taps", {TAP_MAX, TAP_MAX, TAP_MAX}, {TAP_MAX, TAP_MAX, TAP_MAX}},
        {"smallest taps", {TAP_MIN, TAP_MIN, TAP_MIN}, {TAP_MIN, TAP_MIN, TAP_MIN}},
        {"alternating extreme taps", {TAP_MAX, TAP_MIN, TAP_MAX}, {TAP_MIN, TAP_MAX, TAP_MAX}},
        {"unit middle tap", {0, UNIT, 0}, {0, 0, 0}},
        {"negative unit middle tap", {0, -UNIT, 0}, {0, 0, 0}},
        {"negative middle tap below the axis", {0, -UNIT, 0}, {0, -1, 0}},
        {"imaginary middle tap", {0, 0, 0}, {0, UNIT, 0}},
        {"negative imaginary middle tap", {0, 0, 0}, {0, -UNIT, 0}},
        {"late tap only", {0, 0, UNIT}, {0, 0, 0}},
        {"early tap only", {UNIT, 0, 0}, {0, 0, 0}},
        {"opposed outer taps", {-UNIT / 2, 0, UNIT / 2}, {0, 0, 0}},
        {"small middle tap", {0, 1600, 0}, {0, -800, 0}},
        {"tiny middle tap", {0, 48, 0}, {0, 0, 0}},
        {"half-sample delay", {UNIT / 8, UNIT * 5 / 8, UNIT * 5 / 8}, {0, 0, 0}},
    };

    // SPECTRA
    const int64_t w = int64_t(1) << 36;
    struct Spectrum {
        const char* label;
        int64_t power, re, im;
    };
    std::vector<Spectrum> spectra = {
        {"zero spectrum", 0, 0, 0},
        {"flat spectrum", w, 0, 0},
        {"single tone at DC", w, w, 0},
        {"tone at half rate", w, -w / 2, 0},
        {"tone just below half rate", w, -w / 2, -1},
        {"centre at a quarter turn", w, 0, w / 2},
        {"centre at minus a quarter turn", w, 0, -w / 2},
        {"centre just past a quarter turn", w, -1, w / 2},
        {"centre just past minus a quarter turn", w, -1, -w / 2},
        {"zero W with a small C", 0, 5, 3},
        {"W of one", 1, 0, 0},
        {"W of 42 bits", (int64_t(1) << 42) - 1, int64_t(1) << 41, -(int64_t(1) << 40)},
        {"W at the 44-bit limit", (int64_t(1) << 44) - 1, int64_t(1) << 42, -(int64_t(1) << 42)},
        {"C a little above W", w, w + (w >> 6), w >> 4},
    };

    // RHO EXACTLY 959
    // Found by search. A centre of exactly a quarter turn cannot be made:
    // sixteen signed ATAN steps always sum to an odd angle.
    int found = 0;
    for (int64_t v = w * 950 / 1024; v < w * 970 / 1024 && found < 2; v += int64_t(1) << 23) {
        Case probe;
        probe.state.power = w;
        probe.state.lag_one_re = v;
        probe.state.lag_one_im = v >> 7;
        probe.state.tap_re[1] = UNIT;
        evaluate(probe);
        if (probe.bins & (uint32_t(1) << BIN_RHO_959)) {
            spectra.push_back({"rho exactly 959", w, v, v >> 7});
            found++;
        }
    }

    for (const Taps& t : taps) {
        for (const Spectrum& s : spectra) {
            for (int lag : {-20, 0, 20}) {
                Case c;
                c.source = EDGE;
                c.label = std::string(t.label) + ", " + s.label;
                for (int i = 0; i < 3; i++) {
                    c.state.tap_re[i] = t.re[i];
                    c.state.tap_im[i] = t.im[i];
                }
                c.state.power = s.power;
                c.state.lag_one_re = s.re;
                c.state.lag_one_im = s.im;
                c.lag = lag;
                cases.push_back(c);
            }
        }
    }

    // RAW DELAY AT THE CLAMP
    // Ratios stepped through 3967/4096 until the quotient is exactly 3967,
    // on both signs and beside a turned centre.
    for (double theta : {0.0, 2.5}) {
        for (int sign : {1, -1}) {
            int exact = 0;
            for (int step = 0; step < 4000 && exact < 3; step++) {
                Case c;
                c.source = EDGE;
                c.label = "raw delay near the clamp";
                c.state.power = w;
                const Complex lag_one = std::polar(double(w) * 0.5, theta);
                c.state.lag_one_re = std::llround(lag_one.real());
                c.state.lag_one_im = std::llround(lag_one.imag());
                ratio_taps(c.state, double(UNIT), sign * (0.9675 + step * 2e-6), 0.7, turn(centre_of(c.state)),
                           0.0);
                c.lag = sign * 7;
                evaluate(c);
                if (c.bins & (uint32_t(1) << BIN_RAW_3967)) {
                    c.label = "raw delay exactly 3967";
                    cases.push_back(c);
                    exact++;
                }
            }
        }
    }
    for (double ratio : {0.98, 1.0, 1.0 + 1.0 / 4096, 1.5, 30.0, -1.0, -200.0}) {
        Case c;
        c.source = EDGE;
        c.label = "raw quotient past the divider";
        c.state.power = w;
        ratio_taps(c.state, double(UNIT) / 4, ratio, -2.0, 0.0, 0.0);
        c.lag = 3;
        cases.push_back(c);
    }

    // LAGS
    for (int lag = -20; lag <= 20; lag++) {
        Case c;
        c.source = EDGE;
        c.label = "lag sweep";
        c.state.power = w;
        c.state.lag_one_re = w / 3;
        c.state.lag_one_im = -w / 5;
        c.state.tap_re[0] = UNIT / 7;
        c.state.tap_re[1] = UNIT;
        c.state.tap_re[2] = -UNIT / 5;
        c.state.tap_im[1] = UNIT / 3;
        c.lag = lag;
        cases.push_back(c);
    }

    // C AT THE WORD LIMIT
    // Far beyond any state the recursion reaches, but within the words the
    // unit is built for: each part of C >> s below 2^33.
    Random random(99);
    for (int shift : {0, 3, 10}) {
        const int64_t limit = ((int64_t(1) << 33) - 1) << shift;
        const int64_t power = (int64_t(1) << (29 + shift)) + (int64_t(1) << (28 + shift));
        const int64_t parts[][2] = {{limit, 0}, {-limit, 0}, {0, limit}, {0, -limit}, {limit, limit},
                                    {-limit, -limit}, {-limit, limit}, {limit, -limit}};
        for (int k = 0; k < 48; k++) {
            Case c;
            c.source = EDGE;
            c.label = "C at the word limit";
            // W keeps the shift, so C >> s stays within the limit.
            const int64_t low = shift ? int64_t(1) << (29 + shift) : 0;
            c.state.power = k < 8 || random.below(2) ? power : low + int64_t(random.next() >> (35 - shift));
            if (k < 8) {
                c.state.lag_one_re = parts[k][0];
                c.state.lag_one_im = parts[k][1];
            } else {
                c.state.lag_one_re = int64_t(random.uniform(-1.0, 1.0) * double(limit));
                c.state.lag_one_im = int64_t(random.uniform(-1.0, 1.0) * double(limit));
            }
            delay_taps(c.state, double(UNIT), random.uniform(-M_PI, M_PI), random.uniform(-0.8, 0.8),
                       turn(centre_of(c.state)), 0.01, random);
            c.lag = random.below(41) - 20;
            cases.push_back(c);
        }
    }

    // LAGS AT THE FORMAT LIMITS
    // Beyond the lags in use, so the delay saturates.
    for (int lag : {-128, -33, -32, -31, 31, 32, 33, 127}) {
        for (int sign : {1, -1}) {
            Case c;
            c.source = EDGE;
            c.label = "lag at the format limit";
            c.state.power = w;
            c.state.tap_re[0] = sign > 0 ? 0 : UNIT / 2;
            c.state.tap_re[1] = UNIT / 2;
            c.state.tap_re[2] = sign > 0 ? UNIT / 2 : 0;
            c.lag = lag;
            cases.push_back(c);
        }
    }
}

void random_cases(Random& random, int count, std::vector<Case>& cases)
{
    for (int n = 0; n < count; n++) {
        Case c;
        c.source = RANDOM;

        // SPECTRUM
        int64_t power = 0;
        const int power_kind = random.below(20);
        if (power_kind == 0)
            power = 0;
        else if (power_kind < 4)
            power = int64_t(random.next() >> 22);   // 42 bits, uniform
        else
            power = std::llround(std::exp2(random.uniform(0.0, 42.0)));
        double ratio = 0.0;
        switch (random.below(4)) {
        case 0: ratio = random.uniform(0.0, 1.0); break;
        case 1: ratio = random.uniform(0.9, 1.02); break;
        case 2: ratio = random.uniform(0.0, 0.1); break;
        default: ratio = random.uniform(0.5, 0.99); break;
        }
        double theta = random.uniform(-M_PI, M_PI);
        if (random.below(10) == 0)
            theta = M_PI / 2 * random.below(4) + random.uniform(-1e-6, 1e-6);
        set_spectrum(c.state, power, std::polar(double(power) * ratio, theta));
        const double centre = turn(centre_of(c.state));

        // TAPS
        // Mostly taps of a delay near unit gain, as a fit gives them.
        const int kind = random.below(12);
        if (kind < 2) {
            for (int i = 0; i < 3; i++) {
                c.state.tap_re[i] = int32_t(uint32_t(random.next()));
                c.state.tap_im[i] = int32_t(uint32_t(random.next()));
            }
        } else if (kind < 4) {
            for (int i = 0; i < 3; i++)
                set_tap(c.state, i, std::polar(std::exp2(random.uniform(8.0, 31.0)), random.uniform(-M_PI, M_PI)));
        } else if (kind < 9) {
            delay_taps(c.state, double(UNIT) * std::pow(10.0, random.uniform(-30.0, 17.0) / 20.0),
                       random.uniform(-M_PI, M_PI), random.uniform(-1.0, 1.0), centre,
                       std::exp2(random.uniform(-20.0, -2.0)), random);
        } else if (kind < 11) {
            ratio_taps(c.state, double(UNIT) * std::exp2(random.uniform(-4.0, 1.5)),
                       (random.below(2) ? 1 : -1) * random.uniform(0.9, 1.1), random.uniform(-M_PI, M_PI), centre,
                       random.uniform(-0.01, 0.01));
        } else {
            for (int i = 0; i < 3; i++) {
                c.state.tap_re[i] = random.below(81) - 40;
                c.state.tap_im[i] = random.below(81) - 40;
            }
        }
        c.lag = random.below(41) - 20;
        cases.push_back(c);
    }
}

void trace_cases(uint64_t seed, int windows, std::vector<Case>& cases)
{
    struct Load {
        const char* label;
        Traffic traffic;
        bool closed;
    };
    const Load loads[] = {
        {"full load", full_load(), false},
        {"full load, closed loop", full_load(), true},
        {"lower half", partial_load(0, 137), false},
        {"block at the top edge", partial_load(213, 60), false},
        {"block at the bottom edge", partial_load(0, 60), false},
        {"mirrored blocks", mirrored_blocks(10, 30.72e6), false},
        {"idle", idle_traffic(), false},
    };
    Random random(seed * 31 + 7);
    for (const Load& load : loads) {
        // Every window is taken as exciting so that narrow spectra are fitted
        // too, and the lag follows the estimator's own, so it never
        // re-acquires. The closed loop applies each correction as the ASIC
        // would, after a hold of two windows.
        EstConfig config;
        config.hold_windows = 2;
        GroupEstimator estimator(config);
        ChainTarget targets[GROUP_CHAINS];
        Response truth[GROUP_CHAINS], corrector[GROUP_CHAINS];
        for (int i = 0; i < GROUP_CHAINS; i++) {
            const int lag = random.below(41) - 20;
            truth[i] = Response{random.uniform(-9.0, 6.0), random.uniform(-180.0, 180.0),
                                lag + random.uniform(-0.7, 0.7)};
            targets[i].base_lag = lag;
            targets[i].delay = lag * 1024;
        }
        estimator.power_up(targets);
        struct Last {
            RlsState state[GROUP_CHAINS];
        } last;
        estimator.observe(
            [](void* context, int chain, int, const RlsTrace&, const RlsState& state) {
                static_cast<Last*>(context)->state[chain] = state;
            },
            &last);
        WindowSource source(seed * 1000 + uint64_t(&load - loads));
        for (int w = 0; w < windows; w++) {
            Window window[GROUP_CHAINS];
            WindowSamples views[GROUP_CHAINS];
            EstJob job;
            job.event_id = uint16_t(w);
            for (int i = 0; i < GROUP_CHAINS; i++) {
                source.make(load.traffic, truth[i], load.closed ? corrector[i] : Response(), window[i]);
                views[i] = WindowSamples{window[i].x_re, window[i].x_im, window[i].y_re, window[i].y_im};
                job.present[i] = true;
                job.excite[i] = true;
                job.peak_lag[i] = w == 0 ? targets[i].base_lag : estimator.chain(i).lag;
            }
            EstRecord records[GROUP_CHAINS];
            estimator.run(job, views, targets, 0, records);
            for (int i = 0; i < GROUP_CHAINS; i++) {
                Case c;
                c.source = TRACE;
                c.state = last.state[i];
                c.lag = records[i].lag;
                const Extraction check = extract(c.state, c.lag);
                if (check.valid && (check.gain != records[i].gain || check.phase != records[i].phase
                                    || check.delay != records[i].delay)) {
                    std::fprintf(stderr, "trace state of %s window %d chain %d does not give its record\n",
                                 load.label, w, i);
                    std::exit(2);
                }
                c.label = std::string(load.label) + " window " + std::to_string(w);
                cases.push_back(c);
                if (load.closed && records[i].flags.updated && !records[i].flags.held)
                    corrector[i] = Response{gain_db(records[i].cor_gain), phase_deg(records[i].cor_phase),
                                            delay_samples(records[i].cor_delay)};
            }
        }
    }
}

}
