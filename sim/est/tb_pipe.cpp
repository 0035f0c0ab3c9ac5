#include "Vtb_pipe_top.h"
#include "verilated.h"

#include "signal/random.h"
#include "signal/traffic.h"
#include "tracker/rls.h"

#include <algorithm>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

using namespace jc;

namespace {

constexpr int GROUPS = 7;
constexpr int CHAINS = 4;
constexpr int SAMPLES = 512;

// SLOT KINDS (jc_rls_pkg)
enum Kind { HOLD = 0, RUN = 1, INIT = 2, RENORM = 3, LAG_UP = 4, LAG_DN = 5, CLEAR = 6, KINDS = 7 };
const char* const KIND_NAME[KINDS] = {"HOLD", "RUN", "INIT", "RENORM", "LAG_UP", "LAG_DN", "CLEAR"};

// PORT LAYOUT
// slot_t is kind, exponent, shift from the top bit down, csample_t is re
// over im, and the first field of every state struct is its top word.
constexpr int SLOT_BITS = 18;
constexpr int SAMPLE_BITS = 24;
constexpr int P_WORDS = 9, P_BITS = 36;
constexpr int TAP_WORDS = 6, TAP_BITS = 32;
constexpr int SPECTRUM_WORDS = 3, SPECTRUM_BITS = 44;
const char* const P_NAME[P_WORDS] = {"p00", "p01r", "p01i", "p02r", "p11", "p02i", "p12r", "p22", "p12i"};
const char* const TAP_NAME[TAP_WORDS] = {"h0r", "h0i", "h1r", "h1i", "h2r", "h2i"};
const char* const SPECTRUM_NAME[SPECTRUM_WORDS] = {"w", "cr", "ci"};

template <typename W>
uint64_t get_bits(const W& wide, int low, int width)
{
    const int first = low / 32, offset = low % 32;
    unsigned __int128 gathered = 0;
    for (int k = 0; 32 * k < offset + width; k++)
        gathered |= (unsigned __int128)wide[first + k] << (32 * k);
    const uint64_t mask = width == 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
    return uint64_t(gathered >> offset) & mask;
}

template <typename W>
void put_bits(W& wide, int low, int width, uint64_t value)
{
    const int first = low / 32, offset = low % 32;
    const uint64_t mask = width == 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
    const unsigned __int128 field = (unsigned __int128)(value & mask) << offset;
    const unsigned __int128 keep = ~((unsigned __int128)mask << offset);
    for (int k = 0; 32 * k < offset + width; k++) {
        const uint32_t word = uint32_t(wide[first + k]);
        wide[first + k] = uint32_t((word & uint32_t(keep >> (32 * k))) | uint32_t(field >> (32 * k)));
    }
}

int64_t sext(uint64_t value, int width)
{
    const uint64_t sign = uint64_t(1) << (width - 1);
    value &= (sign << 1) - 1;
    return int64_t((value ^ sign) - sign);
}

int bitlen(uint64_t value)
{
    int length = 0;
    while (value) {
        length++;
        value >>= 1;
    }
    return length;
}

std::string field_name(int index)
{
    if (index < P_WORDS)
        return std::string("tail_p.") + P_NAME[index];
    if (index < P_WORDS + TAP_WORDS)
        return std::string("tail_taps.") + TAP_NAME[index - P_WORDS];
    return std::string("tail_spectrum.") + SPECTRUM_NAME[index - P_WORDS - TAP_WORDS];
}

struct Slot {
    int kind = HOLD;
    int exponent = 0;
    int shift = 0;
    int u[3][2] = {};
    int y[2] = {};
};

struct Settings {
    int lambda_shift = 14;
    int p_bound_log2 = 0;
    int p_init_log2 = -1;   // exponent of an INIT slot is p_init_log2 + 2
};

// SIGNAL LEVELS
enum Level {
    OFDM_FULL,      // 0 to 3 dB backoff, clipped
    OFDM_NOMINAL,   // 13 dB
    OFDM_PARTIAL,   // 13 dB, one block of 10 to 100 resource blocks
    OFDM_SMALL,     // 30 to 40 dB
    OFDM_TINY,      // 55 to 65 dB, a few LSB
    RANDOM_FULL,    // uniform 12-bit
    RANDOM_SMALL,   // uniform in -3..3
    EXTREME,        // -2048 or 2047
    ZERO,           // reference zero, feedback noise
    HIGH_GAIN,      // reference in -3..3, feedback uniform 12-bit, taps saturate
    LEVELS
};
const char* const LEVEL_NAME[LEVELS] = {"ofdm-full", "ofdm-nominal", "ofdm-partial", "ofdm-small", "ofdm-tiny",
                                        "random-full", "random-small", "extreme", "zero", "high-gain"};
const int LEVEL_WEIGHT[LEVELS] = {10, 22, 10, 10, 10, 10, 8, 5, 15, 4};

// COVERAGE
struct Coverage {
    int64_t kinds[KINDS] = {};
    int64_t random_slots = 0;
    int64_t run_forget = 0, run_stopped = 0;
    int64_t forget_stops = 0, forget_restarts = 0;
    int64_t run_at_min = 0, run_at_max = 0;
    int64_t renorm_nonzero = 0, renorm_clamped = 0;
    int shift_low = 1000, shift_high = -1000;
    int run_exp_low = 1000, run_exp_high = -1000;
    int64_t diag_bins[6] = {};   // true largest diagonal at RUN: <-30, <-20, <-10, <0, <3, >=3
    int64_t level_runs[LEVELS] = {};
    int64_t forced_limits = 0;
    int64_t resets = 0, mid_inits = 0, moves_up = 0, moves_down = 0, jobs = 0, random_jobs = 0;
    int64_t p_saturated = 0, tap_saturated = 0, diag_at_one = 0;
    int64_t compares_p = 0, compares_taps = 0, compares_spectrum = 0;
    int64_t norm_shift[16] = {};     // n_pi of every RUN slot, from the reference cores
    int64_t gain_exponent[13] = {};  // eg from -1 to 10, then above
    int64_t wide_checked[4] = {};    // eg from 7 to 10 in slots checked against the model
    int64_t error_saturated = 0, gain_saturated = 0, diag_clamped = 0, gamma_floor = 0;
    int64_t model_checked = 0, model_mismatches = 0, model_outside = 0;
    int64_t init_checked = 0, hold_checked = 0, clear_checked = 0, kept_mismatches = 0;
    int64_t settings_changes = 0, live_changes = 0;
    int64_t group_changes = 0, changes_beside_runs = 0;
};

// SLOT STREAM OF ONE GROUP
// Rounds of four slots, chain 0 first, in the order the wrapper issues them:
// a reset round, a measure round, a renormalization round, 512 sample rounds,
// a settle round, a lag round whose moves step the exponent as the wrapper
// does, and a few hold rounds. Some jobs are rounds of random slots instead.
class GroupStream {
public:
    GroupStream(uint64_t seed, int random_share, bool model_everywhere, Coverage& coverage)
        : random_share_(random_share), model_everywhere_(model_everywhere), random_(seed), source_(seed * 31 + 7),
          coverage_(coverage)
    {
        for (Chain& chain : chains_)
            chain.level = pick_level();
    }

    Slot next(const Settings& settings, bool quiet);

    // The chain's state before the slot it has just been given, as the
    // reference shows it in the next phase 0.
    // words are the P words, taps and spectrum in port order.
    void observe(int chain, const Slot& slot, const int64_t* words, const Settings& settings);

    int turn() const { return turn_; }
    int64_t taken() const { return taken_; }
    // Between jobs, where the group takes new settings
    bool idle() const { return stage_ == BOOT || stage_ == TAIL; }
    std::string describe(int chain) const;

private:
    enum Stage { BOOT, RESET, MEASURE, RENORM, SAMPLES_STAGE, SETTLE, LAG, TAIL, RANDOM_STAGE };

    struct Chain {
        int exponent = 0;
        int lag = 0;
        Level level = OFDM_NOMINAL;
        bool run = false;
        bool reset = false;
        int move = 0;
        uint64_t diag_max = 0;   // raw 36 bits, as the wrapper measures it
        int last_forget = -1;
        bool random_state = false;   // random slots since the last INIT
        bool expect_valid = false;   // model state after the last RUN slot
        int last_kind = -1;          // slot before the one being observed
        RlsState last_seen;          // state before that slot
        RlsState expect;
        RlsTrace expect_trace;
        int expect_exponent = 0;
        Window window;
        std::deque<Slot> history;
    };

    void start_round(const Settings& settings);
    void plan_job(const Settings& settings);
    void make_window(Chain& chain);
    Level pick_level();
    void fill_garbage(Slot& slot);
    int limit_or_usual(int usual);

    int random_share_;
    bool model_everywhere_;
    Random random_;
    WindowSource source_;
    Coverage& coverage_;
    Chain chains_[CHAINS];
    Stage stage_ = BOOT;
    int rounds_left_ = 2;   // one INIT round first
    int sample_ = 0;
    bool quiet_round_ = false;
    int turn_ = 0;
    int64_t taken_ = 0;
    int64_t job_ = 0;
};

Level GroupStream::pick_level()
{
    int total = 0;
    for (int weight : LEVEL_WEIGHT)
        total += weight;
    int pick = random_.below(total);
    for (int level = 0; level < LEVELS; level++) {
        if (pick < LEVEL_WEIGHT[level])
            return Level(level);
        pick -= LEVEL_WEIGHT[level];
    }
    return OFDM_NOMINAL;
}

void GroupStream::fill_garbage(Slot& slot)
{
    for (int i = 0; i < 3; i++)
        for (int part = 0; part < 2; part++)
            slot.u[i][part] = random_.below(4096) - 2048;
    slot.y[0] = random_.below(4096) - 2048;
    slot.y[1] = random_.below(4096) - 2048;
}

int GroupStream::limit_or_usual(int usual)
{
    const int pick = random_.below(100);
    if (pick < 3)
        return EXPONENT_MIN;
    if (pick < 6)
        return EXPONENT_MAX;
    return usual;
}

void GroupStream::make_window(Chain& chain)
{
    Window& window = chain.window;
    Traffic traffic = full_load();
    const Response corrector;
    Response response;
    response.gain_db = random_.uniform(-3.0, 3.0);
    response.phase_deg = random_.uniform(-180.0, 180.0);
    response.delay = chain.lag + random_.uniform(-0.6, 0.6);

    switch (chain.level) {
    case OFDM_FULL:
    case OFDM_NOMINAL:
    case OFDM_PARTIAL:
    case OFDM_SMALL:
    case OFDM_TINY:
        if (chain.level == OFDM_FULL)
            traffic.backoff_db = random_.uniform(0.0, 3.0);
        else if (chain.level == OFDM_SMALL)
            traffic.backoff_db = random_.uniform(30.0, 40.0);
        else if (chain.level == OFDM_TINY)
            traffic.backoff_db = random_.uniform(55.0, 65.0);
        if (chain.level == OFDM_PARTIAL) {
            const int count = 10 + random_.below(91);
            traffic = partial_load(random_.below(RESOURCE_BLOCKS - count), count);
        }
        source_.make_fast(traffic, response, corrector, window);
        break;
    case RANDOM_FULL:
    case RANDOM_SMALL:
    case EXTREME:
    case ZERO:
    case HIGH_GAIN:
        for (int n = 0; n < SAMPLES; n++) {
            int16_t* parts[4] = {&window.x_re[n], &window.x_im[n], &window.y_re[n], &window.y_im[n]};
            for (int16_t* part : parts) {
                if (chain.level == RANDOM_FULL)
                    *part = int16_t(random_.below(4096) - 2048);
                else if (chain.level == RANDOM_SMALL)
                    *part = int16_t(random_.below(7) - 3);
                else if (chain.level == EXTREME)
                    *part = random_.below(2) ? 2047 : -2048;
                else if (chain.level == HIGH_GAIN)
                    *part = (part == parts[0] || part == parts[1]) ? int16_t(random_.below(7) - 3)
                                                                   : int16_t(random_.below(4096) - 2048);
                else
                    *part = (part == parts[0] || part == parts[1]) ? 0 : int16_t(random_.below(33) - 16);
            }
        }
        break;
    default:
        break;
    }
}

void GroupStream::plan_job(const Settings& settings)
{
    coverage_.jobs++;
    job_++;
    if (job_ > 1 && random_.below(100) < random_share_) {
        coverage_.random_jobs++;
        stage_ = RANDOM_STAGE;
        rounds_left_ = 32 + random_.below(128);
        return;
    }

    const bool reset_all = random_.below(100) < 4;
    for (Chain& chain : chains_) {
        if (random_.below(100) < 30)
            chain.level = pick_level();
        const int mode = random_.below(100);
        chain.run = mode < 90;
        chain.reset = chain.run && (job_ == 1 || reset_all || mode < 3);
        chain.move = 0;
        // A running chain sometimes has its exponent put at a limit, so that
        // the renormalization clamps.
        if (chain.run && !chain.reset && random_.below(100) < 2) {
            chain.exponent = random_.below(2) ? EXPONENT_MIN : EXPONENT_MAX;
            coverage_.forced_limits++;
        }
        if (chain.reset) {
            chain.lag = random_.below(100) < 5 ? (random_.below(2) ? 20 : -20) : random_.below(11) - 5;
            chain.exponent = limit_or_usual(settings.p_init_log2 + 2);
            coverage_.resets++;
        }
        if (chain.run)
            make_window(chain);
    }
    stage_ = RESET;
    rounds_left_ = 1;
}

void GroupStream::start_round(const Settings& settings)
{
    if (quiet_round_)
        return;
    if (--rounds_left_ > 0) {
        if (stage_ == SAMPLES_STAGE)
            sample_++;
        return;
    }
    switch (stage_) {
    case BOOT:
    case TAIL:
    case RANDOM_STAGE:
        plan_job(settings);
        break;
    case RESET:
        stage_ = MEASURE;
        rounds_left_ = 1;
        break;
    case MEASURE:
        stage_ = RENORM;
        rounds_left_ = 1;
        break;
    case RENORM:
        stage_ = SAMPLES_STAGE;
        rounds_left_ = SAMPLES;
        sample_ = 0;
        break;
    case SAMPLES_STAGE:
        stage_ = SETTLE;
        rounds_left_ = 1;
        break;
    case SETTLE:
        stage_ = LAG;
        rounds_left_ = 1;
        for (Chain& chain : chains_) {
            const int pick = random_.below(100);
            chain.move = !chain.run ? 0 : pick < 6 ? 1 : pick < 12 ? -1 : 0;
            if (chain.lag + chain.move > 30 || chain.lag + chain.move < -30)
                chain.move = 0;
        }
        break;
    case LAG:
        stage_ = TAIL;
        rounds_left_ = 2 + random_.below(3);
        break;
    }
}

Slot GroupStream::next(const Settings& settings, bool quiet)
{
    if (turn_ == 0) {
        quiet_round_ = quiet;
        start_round(settings);
    }
    const int c = turn_;
    Chain& chain = chains_[c];
    Slot slot;
    fill_garbage(slot);
    slot.kind = HOLD;
    slot.exponent = chain.exponent;
    slot.shift = 0;

    if (!quiet_round_) {
        switch (stage_) {
        case BOOT:
            slot.kind = INIT;
            chain.exponent = settings.p_init_log2 + 2;
            slot.exponent = chain.exponent;
            break;
        case RESET:
            if (chain.reset)
                slot.kind = INIT;
            break;
        case RENORM:
            if (chain.run) {
                const int length = bitlen(chain.diag_max & ((uint64_t(1) << 36) - 1));
                const int shift = (length == 0 || length == 33) ? 0 : length - 33;
                const int target = std::clamp(chain.exponent + shift, EXPONENT_MIN, EXPONENT_MAX);
                slot.kind = RENORM;
                slot.shift = target - chain.exponent;
                if (target != chain.exponent + shift)
                    coverage_.renorm_clamped++;
                if (slot.shift != 0)
                    coverage_.renorm_nonzero++;
                coverage_.shift_low = std::min(coverage_.shift_low, slot.shift);
                coverage_.shift_high = std::max(coverage_.shift_high, slot.shift);
                chain.exponent = target;
            }
            break;
        case SAMPLES_STAGE: {
            const int n = sample_;
            const int first = n - chain.lag - 1;
            if (chain.run && first >= 0 && first <= SAMPLES - 3) {
                const Window& window = chain.window;
                slot.kind = RUN;
                for (int i = 0; i < 3; i++) {
                    slot.u[i][0] = window.x_re[n - chain.lag + 1 - i];
                    slot.u[i][1] = window.x_im[n - chain.lag + 1 - i];
                }
                slot.y[0] = window.y_re[n];
                slot.y[1] = window.y_im[n];
                coverage_.level_runs[chain.level]++;
                // A rare reset in the middle of a window, and a few
                // windows run at an exponent limit.
                if (random_.below(20000) == 0) {
                    slot.kind = INIT;
                    chain.exponent = settings.p_init_log2 + 2;
                    slot.exponent = chain.exponent;
                    coverage_.mid_inits++;
                }
            }
            break;
        }
        case LAG:
            if (chain.move) {
                slot.kind = chain.move > 0 ? LAG_UP : LAG_DN;
                chain.lag += chain.move;
                chain.exponent = std::min(chain.exponent + MOVE_EXPONENT_STEP, EXPONENT_MAX);
                (chain.move > 0 ? coverage_.moves_up : coverage_.moves_down)++;
            }
            break;
        case RANDOM_STAGE: {
            slot.kind = random_.below(KINDS);
            const int pick = random_.below(100);
            slot.exponent = pick < 15 ? EXPONENT_MIN : pick < 30 ? EXPONENT_MAX
                                                                  : EXPONENT_MIN + random_.below(108);
            slot.shift = random_.below(128) - 64;
            coverage_.random_slots++;
            break;
        }
        default:
            break;
        }
    }

    if (stage_ == RANDOM_STAGE && !quiet_round_)
        chain.random_state = true;
    else if (slot.kind == INIT)
        chain.random_state = false;

    coverage_.kinds[slot.kind]++;
    chain.history.push_back(slot);
    if (chain.history.size() > 6)
        chain.history.pop_front();
    taken_++;
    turn_ = (turn_ + 1) % CHAINS;
    return slot;
}

void GroupStream::observe(int c, const Slot& slot, const int64_t* words, const Settings& settings)
{
    Chain& chain = chains_[c];
    const int64_t* p = words;
    const int64_t* taps = words + P_WORDS;
    const int64_t* spectrum = words + P_WORDS + TAP_WORDS;
    const uint64_t mask = (uint64_t(1) << 36) - 1;

    // STATE AS THE MODEL SEES IT
    RlsState state;
    state.diag[0] = p[0];
    state.diag[1] = p[4];
    state.diag[2] = p[7];
    state.off_re[0] = p[1];
    state.off_im[0] = p[2];
    state.off_re[1] = p[3];
    state.off_im[1] = p[5];
    state.off_re[2] = p[6];
    state.off_im[2] = p[8];
    for (int i = 0; i < 3; i++) {
        state.tap_re[i] = taps[2 * i];
        state.tap_im[i] = taps[2 * i + 1];
    }
    state.power = spectrum[0];
    state.lag_one_re = spectrum[1];
    state.lag_one_im = spectrum[2];
    state.exponent = slot.exponent;

    // The reference core's state after a RUN slot must be the model's, so
    // that the stimulus is known to drive the datapath as specified.
    if (chain.expect_valid) {
        chain.expect.exponent = slot.exponent;
        const RlsState& e = chain.expect;
        bool same = e.power == state.power && e.lag_one_re == state.lag_one_re && e.lag_one_im == state.lag_one_im;
        for (int i = 0; i < 3; i++)
            same = same && e.tap_re[i] == state.tap_re[i] && e.tap_im[i] == state.tap_im[i]
                && e.diag[i] == state.diag[i] && e.off_re[i] == state.off_re[i] && e.off_im[i] == state.off_im[i];
        coverage_.model_checked++;
        if (!same) {
            const RlsTrace& t = chain.expect_trace;
            if (coverage_.model_mismatches < 5) {
                std::printf("model and reference core differ after a RUN slot of chain %d at exponent %d, level %s, "
                            "n_pi %d, eg %d, gamma %" PRId64 ":", c, chain.expect_exponent, LEVEL_NAME[chain.level],
                            t.norm_shift, t.gamma_exponent, t.gamma);
                const int64_t core_words[] = {state.diag[0], state.off_re[0], state.off_im[0], state.off_re[1],
                                              state.diag[1], state.off_im[1], state.off_re[2], state.diag[2],
                                              state.off_im[2], state.tap_re[0], state.tap_im[0], state.tap_re[1],
                                              state.tap_im[1], state.tap_re[2], state.tap_im[2], state.power,
                                              state.lag_one_re, state.lag_one_im};
                const int64_t model_words[] = {e.diag[0], e.off_re[0], e.off_im[0], e.off_re[1], e.diag[1],
                                               e.off_im[1], e.off_re[2], e.diag[2], e.off_im[2], e.tap_re[0],
                                               e.tap_im[0], e.tap_re[1], e.tap_im[1], e.tap_re[2], e.tap_im[2],
                                               e.power, e.lag_one_re, e.lag_one_im};
                for (int i = 0; i < P_WORDS + TAP_WORDS + SPECTRUM_WORDS; i++)
                    if (core_words[i] != model_words[i])
                        std::printf(" %s core %" PRId64 " model %" PRId64, field_name(i).c_str(), core_words[i],
                                    model_words[i]);
                std::printf("\n");
            }
            coverage_.model_mismatches++;
        }
        chain.expect_valid = false;
    }

    // INIT, HOLD AND CLEAR
    // An INIT leaves the model's reset state, a HOLD leaves the state as it
    // was and a CLEAR only zeroes W and C, whatever came before.
    if (chain.last_kind == INIT || chain.last_kind == HOLD || chain.last_kind == CLEAR) {
        RlsState kept = chain.last_seen;
        if (chain.last_kind == INIT) {
            rls_reset(kept, RlsConfig());
            coverage_.init_checked++;
        } else if (chain.last_kind == CLEAR) {
            kept.power = kept.lag_one_re = kept.lag_one_im = 0;
            coverage_.clear_checked++;
        } else {
            coverage_.hold_checked++;
        }
        const int64_t core_words[] = {state.diag[0], state.off_re[0], state.off_im[0], state.off_re[1],
                                      state.diag[1], state.off_im[1], state.off_re[2], state.diag[2],
                                      state.off_im[2], state.tap_re[0], state.tap_im[0], state.tap_re[1],
                                      state.tap_im[1], state.tap_re[2], state.tap_im[2], state.power,
                                      state.lag_one_re, state.lag_one_im};
        const int64_t kept_words[] = {kept.diag[0], kept.off_re[0], kept.off_im[0], kept.off_re[1], kept.diag[1],
                                      kept.off_im[1], kept.off_re[2], kept.diag[2], kept.off_im[2], kept.tap_re[0],
                                      kept.tap_im[0], kept.tap_re[1], kept.tap_im[1], kept.tap_re[2],
                                      kept.tap_im[2], kept.power, kept.lag_one_re, kept.lag_one_im};
        bool same = true;
        for (int i = 0; i < P_WORDS + TAP_WORDS + SPECTRUM_WORDS; i++)
            same = same && core_words[i] == kept_words[i];
        if (!same) {
            if (coverage_.kept_mismatches < 5) {
                std::printf("reference core after a%s %s slot of chain %d is not the model's:",
                            chain.last_kind == INIT ? "n" : "", KIND_NAME[chain.last_kind], c);
                for (int i = 0; i < P_WORDS + TAP_WORDS + SPECTRUM_WORDS; i++)
                    if (core_words[i] != kept_words[i])
                        std::printf(" %s core %" PRId64 " model %" PRId64, field_name(i).c_str(), core_words[i],
                                    kept_words[i]);
                std::printf("\n");
            }
            coverage_.kept_mismatches++;
        }
    }
    chain.last_kind = slot.kind;
    chain.last_seen = state;

    // Largest diagonal as the wrapper measures it, signed
    const int64_t p00 = p[0], p11 = p[4], p22 = p[7];
    const int64_t largest = std::max(std::max(p00, p11), p22);
    chain.diag_max = uint64_t(largest) & mask;

    for (int i = 0; i < P_WORDS; i++)
        if (p[i] == (int64_t(1) << 35) - 1 || p[i] == -(int64_t(1) << 35))
            coverage_.p_saturated++;
    if (p00 == 1 || p11 == 1 || p22 == 1)
        coverage_.diag_at_one++;

    if (slot.kind != RUN)
        return;

    // Forgetting test of the update just taken
    const int bound = settings.p_bound_log2 + 34 - slot.exponent;
    const uint64_t ored = (uint64_t(p00) | uint64_t(p11) | uint64_t(p22)) & mask;
    const bool forget = !(bound <= 0 || bitlen(ored) > bound);
    (forget ? coverage_.run_forget : coverage_.run_stopped)++;
    if (chain.last_forget == 1 && !forget)
        coverage_.forget_stops++;
    if (chain.last_forget == 0 && forget)
        coverage_.forget_restarts++;
    chain.last_forget = forget;

    if (slot.exponent == EXPONENT_MIN)
        coverage_.run_at_min++;
    if (slot.exponent == EXPONENT_MAX)
        coverage_.run_at_max++;
    coverage_.run_exp_low = std::min(coverage_.run_exp_low, slot.exponent);
    coverage_.run_exp_high = std::max(coverage_.run_exp_high, slot.exponent);
    if (largest > 0) {
        const int true_log2 = bitlen(uint64_t(largest)) - 1 + slot.exponent - 34;
        const int bin = true_log2 < -30 ? 0 : true_log2 < -20 ? 1 : true_log2 < -10 ? 2 : true_log2 < 0 ? 3
                      : true_log2 < 3 ? 4 : 5;
        coverage_.diag_bins[bin]++;
    }

    // MODEL UPDATE
    // Not after random slots, whose states (negative diagonals, say) lie
    // outside the specification's.
    if (chain.random_state)
        return;
    RlsConfig config;
    config.lambda_shift = settings.lambda_shift;
    config.p_bound_log2 = settings.p_bound_log2;
    const int reg_re[3] = {slot.u[0][0], slot.u[1][0], slot.u[2][0]};
    const int reg_im[3] = {slot.u[0][1], slot.u[1][1], slot.u[2][1]};
    RlsTrace trace;
    rls_update(state, reg_re, reg_im, slot.y[0], slot.y[1], config, &trace);
    chain.expect = state;
    chain.expect_trace = trace;
    chain.expect_exponent = slot.exponent;

    // The model is followed only inside the specification's range: eg up to
    // 10, which a P within 1.032 * 2^6 keeps to, and a P whose off-diagonal
    // words are within its largest diagonal, as a positive definite P has.
    // Elsewhere the core is only compared with the pipeline.
    bool inside = trace.gamma_exponent <= 10 && largest > 0;
    for (int word : {1, 2, 3, 5, 6, 8})
        inside = inside && std::abs(p[word]) <= largest;
    inside = inside || model_everywhere_;
    chain.expect_valid = inside;
    if (!inside)
        coverage_.model_outside++;

    coverage_.gain_exponent[std::clamp(trace.gamma_exponent + 1, 0, 12)]++;
    if (inside && !model_everywhere_ && trace.gamma_exponent >= 7)
        coverage_.wide_checked[trace.gamma_exponent - 7]++;
    const int64_t high = (int64_t(1) << 17) - 1, low = -(int64_t(1) << 17);
    if (trace.error_re == high || trace.error_re == low || trace.error_im == high || trace.error_im == low)
        coverage_.error_saturated++;
    for (int i = 0; i < 3; i++)
        if (trace.gain_re[i] == high || trace.gain_re[i] == low || trace.gain_im[i] == high || trace.gain_im[i] == low) {
            coverage_.gain_saturated++;
            break;
        }
    if (trace.diag_clamped)
        coverage_.diag_clamped++;
    if (trace.gamma_exponent == -1)
        coverage_.gamma_floor++;
}

std::string GroupStream::describe(int c) const
{
    std::string text;
    char line[160];
    for (const Slot& slot : chains_[c].history) {
        std::snprintf(line, sizeof line, "    %-6s E %4d shift %4d u0 (%5d,%5d) u1 (%5d,%5d) u2 (%5d,%5d) y (%5d,%5d)\n",
                      KIND_NAME[slot.kind], slot.exponent, slot.shift, slot.u[0][0], slot.u[0][1], slot.u[1][0],
                      slot.u[1][1], slot.u[2][0], slot.u[2][1], slot.y[0], slot.y[1]);
        text += line;
    }
    return text;
}

// BENCH
// Arguments are key=value, for example tb_pipe cycles=400000 seed=7 random=60.
struct Options {
    int64_t cycles = 3000000;
    uint64_t seed = 1;
    int plant = 0;            // 1 group 3's feedback bit, 2 group 5's inputs late, 3 group 0's outputs late
    int live = 0;             // settings written at any time: 1 both, 2 lambda_shift, 3 p_bound_log2
    bool anytime = false;     // with live, a group takes them at once instead of between jobs
    bool require = false;     // fail when the stimulus misses a case it must reach
    bool stop = false;        // stop at the first mismatch
    int random_share = 6;     // percent of jobs that are random slots
    bool model_everywhere = false;   // follow the model outside the specification's range too

    // Neither design has a reset and both start from random values, so a
    // group is compared once it has taken this many slots, when every
    // chain's first INIT is on the tail.
    int arm = 8;

    // The cores decode registered copies of the phase, which hold random
    // values until the first clock edge. No slot is taken in these first
    // cycles, as the wrapper's counter runs or sits in reset long before
    // its power-up round.
    int warmup = 7;
};

// Settings of the epochs: the defaults, then settings that stop forgetting
// early or never, then random legal ones.
const Settings EPOCHS[] = {
    {14, 0, -1}, {10, -3, -2}, {11, -10, -8}, {16, 2, 1}, {12, -24, -20}, {10, -6, -4}, {13, -1, 0}, {15, 1, -1},
};
constexpr int FIXED_EPOCHS = sizeof(EPOCHS) / sizeof(EPOCHS[0]);
constexpr int QUIET_BEFORE = 90;   // cycles of hold rounds around a change
constexpr int QUIET_AFTER = 10;

class Bench {
public:
    explicit Bench(const Options& options);
    int run();

private:
    void drive(int g, const Slot& slot);
    void drive_settings();
    void compare(int g, int phase);
    int64_t word(bool reference, int g, int index);
    void mismatch(int g, int phase, const char* group_name, const char* field, int64_t expected, int64_t got);
    Settings epoch_settings(int epoch);

    Options options_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_pipe_top> top_;
    Random random_;
    Coverage coverage_;
    std::vector<std::unique_ptr<GroupStream>> streams_;
    Settings settings_;                   // as written
    Settings group_settings_[GROUPS];     // as each group uses them
    int64_t cycle_ = 0;
    Slot taken_slot_[GROUPS];
    int taken_chain_[GROUPS] = {};
    bool pending_[GROUPS] = {};
    int64_t errors_ = 0;
    int64_t group_errors_[GROUPS] = {};
    int64_t group_first_[GROUPS];
    int64_t field_errors_[GROUPS][P_WORDS + TAP_WORDS + SPECTRUM_WORDS] = {};
    int64_t stale_errors_ = 0;
    int64_t settings_cycle_[GROUPS] = {};   // last change of the group's settings
    int64_t last_run_ = -1000;
    int64_t group_last_run_[GROUPS];
    int64_t late_changes_ = 0;
};

Bench::Bench(const Options& options) : options_(options), random_(options.seed * 1000003 + 17)
{
    context_.reset(new VerilatedContext);
    context_->randReset(2);
    context_->randSeed(int(options.seed % 1000000) + 1);
    top_.reset(new Vtb_pipe_top(context_.get()));
    for (int g = 0; g < GROUPS; g++) {
        streams_.emplace_back(new GroupStream(options.seed * 101 + g, options.random_share, options.model_everywhere,
                                              coverage_));
        group_first_[g] = -1;
        group_last_run_[g] = -1000;
    }
    settings_ = epoch_settings(0);
    for (Settings& settings : group_settings_)
        settings = settings_;
}

Settings Bench::epoch_settings(int epoch)
{
    if (epoch < FIXED_EPOCHS)
        return EPOCHS[epoch];
    Settings settings;
    settings.lambda_shift = 10 + random_.below(7);
    settings.p_bound_log2 = -24 + random_.below(27);
    settings.p_init_log2 = std::clamp(settings.p_bound_log2 - 3 + random_.below(5), -24, 2);
    return settings;
}

void Bench::drive(int g, const Slot& slot)
{
    const uint64_t packed = (uint64_t(slot.kind & 7) << 15) | (uint64_t(slot.exponent & 255) << 7)
                          | uint64_t(slot.shift & 127);
    put_bits(top_->slot, g * SLOT_BITS, SLOT_BITS, packed);
    for (int i = 0; i < 3; i++) {
        const uint64_t sample = (uint64_t(slot.u[i][0] & 4095) << 12) | uint64_t(slot.u[i][1] & 4095);
        put_bits(top_->u, (g * 3 + i) * SAMPLE_BITS, SAMPLE_BITS, sample);
    }
    put_bits(top_->y, g * SAMPLE_BITS, SAMPLE_BITS, (uint64_t(slot.y[0] & 4095) << 12) | uint64_t(slot.y[1] & 4095));
}

void Bench::drive_settings()
{
    uint64_t lambda = 0, bound = 0;
    for (int g = 0; g < GROUPS; g++) {
        lambda |= uint64_t(group_settings_[g].lambda_shift & 31) << (5 * g);
        bound |= uint64_t(group_settings_[g].p_bound_log2 & 63) << (6 * g);
    }
    top_->lambda_shift = lambda;
    top_->p_bound_log2 = bound;
}

void Bench::mismatch(int g, int phase, const char* group_name, const char* field, int64_t expected, int64_t got)
{
    errors_++;
    group_errors_[g]++;
    if (group_first_[g] < 0)
        group_first_[g] = cycle_;
    if (errors_ == 1) {
        const int chain = taken_chain_[g];
        std::printf("FIRST MISMATCH group %d cycle %" PRId64 " phase %d field %s.%s expected %" PRId64 " got %" PRId64
                    "\n", g, cycle_, phase, group_name, field, expected, got);
        std::printf("  chain %d of group %d, lambda_shift %d, p_bound_log2 %d, settings last changed in cycle %"
                    PRId64 "\n", chain, g, group_settings_[g].lambda_shift, group_settings_[g].p_bound_log2,
                    settings_cycle_[g]);
        std::printf("  last slots of the chain, oldest first (the last one was taken in the phase 6 just before):\n%s",
                    streams_[g]->describe(chain).c_str());
        std::printf("  every compared word of the group in this cycle, expected and got:\n");
        const int words = phase == 0 ? P_WORDS + TAP_WORDS + SPECTRUM_WORDS : P_WORDS;
        for (int i = 0; i < words; i++) {
            const int64_t expected_word = word(true, g, i), got_word = word(false, g, i);
            std::printf("    %-14s %16" PRId64 " %16" PRId64 "%s\n", field_name(i).c_str(), expected_word, got_word,
                        expected_word != got_word ? "  differs" : "");
        }
    } else if (errors_ <= 20) {
        std::printf("MISMATCH group %d cycle %" PRId64 " phase %d field %s.%s expected %" PRId64 " got %" PRId64 "\n",
                    g, cycle_, phase, group_name, field, expected, got);
    }
}

int64_t Bench::word(bool reference, int g, int index)
{
    if (index < P_WORDS) {
        const int low = g * P_WORDS * P_BITS + (P_WORDS - 1 - index) * P_BITS;
        return sext(get_bits(reference ? top_->ref_p : top_->dut_p, low, P_BITS), P_BITS);
    }
    index -= P_WORDS;
    if (index < TAP_WORDS) {
        const int low = g * TAP_WORDS * TAP_BITS + (TAP_WORDS - 1 - index) * TAP_BITS;
        return sext(get_bits(reference ? top_->ref_taps : top_->dut_taps, low, TAP_BITS), TAP_BITS);
    }
    index -= TAP_WORDS;
    const int low = g * SPECTRUM_WORDS * SPECTRUM_BITS + (SPECTRUM_WORDS - 1 - index) * SPECTRUM_BITS;
    return sext(get_bits(reference ? top_->ref_spectrum : top_->dut_spectrum, low, SPECTRUM_BITS), SPECTRUM_BITS);
}

void Bench::compare(int g, int phase)
{
    // P in phases 6 and 0, taps and spectrum in phase 0
    for (int i = 0; i < P_WORDS; i++) {
        const int low = g * P_WORDS * P_BITS + (P_WORDS - 1 - i) * P_BITS;
        const int64_t expected = sext(get_bits(top_->ref_p, low, P_BITS), P_BITS);
        const int64_t got = sext(get_bits(top_->dut_p, low, P_BITS), P_BITS);
        if (expected != got) {
            field_errors_[g][i]++;
            // In phase 6 the third group of words still belongs to the
            // chain before, which the wrapper does not read.
            if (phase == 6 && i >= 6)
                stale_errors_++;
            mismatch(g, phase, "tail_p", P_NAME[i], expected, got);
        }
    }
    coverage_.compares_p++;
    if (phase != 0)
        return;
    for (int i = 0; i < TAP_WORDS; i++) {
        const int low = g * TAP_WORDS * TAP_BITS + (TAP_WORDS - 1 - i) * TAP_BITS;
        const int64_t expected = sext(get_bits(top_->ref_taps, low, TAP_BITS), TAP_BITS);
        const int64_t got = sext(get_bits(top_->dut_taps, low, TAP_BITS), TAP_BITS);
        if (expected == INT32_MAX || expected == INT32_MIN)
            coverage_.tap_saturated++;
        if (expected != got) {
            field_errors_[g][P_WORDS + i]++;
            mismatch(g, phase, "tail_taps", TAP_NAME[i], expected, got);
        }
    }
    coverage_.compares_taps++;
    for (int i = 0; i < SPECTRUM_WORDS; i++) {
        const int low = g * SPECTRUM_WORDS * SPECTRUM_BITS + (SPECTRUM_WORDS - 1 - i) * SPECTRUM_BITS;
        const int64_t expected = sext(get_bits(top_->ref_spectrum, low, SPECTRUM_BITS), SPECTRUM_BITS);
        const int64_t got = sext(get_bits(top_->dut_spectrum, low, SPECTRUM_BITS), SPECTRUM_BITS);
        if (expected != got) {
            field_errors_[g][P_WORDS + TAP_WORDS + i]++;
            mismatch(g, phase, "tail_spectrum", SPECTRUM_NAME[i], expected, got);
        }
    }
    coverage_.compares_spectrum++;
}

int Bench::run()
{
    const int64_t epochs = std::max<int64_t>(FIXED_EPOCHS, options_.cycles / 400000);
    const int64_t epoch_cycles = std::max<int64_t>(options_.cycles / epochs, 2000);
    int epoch = 0;
    std::printf("cycles %" PRId64 ", seed %" PRIu64 ", plant %d, %s settings changes, epochs of %" PRId64
                " cycles, %d%% random jobs\n", options_.cycles, options_.seed, options_.plant,
                options_.live ? "live" : "quiet", epoch_cycles, options_.random_share);

    top_->plant = options_.plant;
    drive_settings();

    for (cycle_ = 0; cycle_ < options_.cycles; cycle_++) {
        // SETTINGS
        // A new epoch's settings are written while every group issues hold
        // rounds. Live changes are written at any time, and each group takes
        // them between its jobs.
        const int64_t into = cycle_ % epoch_cycles;
        const bool quiet = into >= epoch_cycles - QUIET_BEFORE || (cycle_ >= epoch_cycles && into < QUIET_AFTER);
        if (cycle_ > 0 && into == 0) {
            // An update reads the settings up to about 30 cycles after its
            // slot, so a quiet change needs the last RUN slot well before.
            if (!options_.live && cycle_ - last_run_ < 40) {
                std::printf("settings changed %" PRId64 " cycles after a RUN slot\n", cycle_ - last_run_);
                late_changes_++;
            }
            epoch++;
            settings_ = epoch_settings(epoch);
            coverage_.settings_changes++;
            std::printf("cycle %" PRId64 ": lambda_shift %d, p_bound_log2 %d, INIT exponent %d\n", cycle_,
                        settings_.lambda_shift, settings_.p_bound_log2, settings_.p_init_log2 + 2);
        } else if (options_.live && random_.below(4000) == 0) {
            const Settings live = epoch_settings(FIXED_EPOCHS);
            if (options_.live != 3)
                settings_.lambda_shift = live.lambda_shift;
            if (options_.live != 2)
                settings_.p_bound_log2 = live.p_bound_log2;
            coverage_.live_changes++;
        }
        for (int g = 0; g < GROUPS; g++) {
            Settings& used = group_settings_[g];
            const bool takes = !options_.live || options_.anytime || streams_[g]->idle();
            if (!takes || (used.lambda_shift == settings_.lambda_shift && used.p_bound_log2 == settings_.p_bound_log2
                           && used.p_init_log2 == settings_.p_init_log2))
                continue;
            // A group's update reads its settings up to about 30 cycles
            // after the slot, so a change needs the group's last RUN slot
            // well before.
            if (options_.live && cycle_ - group_last_run_[g] < 40) {
                if (late_changes_ < 5)
                    std::printf("settings of group %d changed %" PRId64 " cycles after its RUN slot\n", g,
                                cycle_ - group_last_run_[g]);
                late_changes_++;
            }
            if (options_.live) {
                coverage_.group_changes++;
                for (int other = 0; other < GROUPS; other++)
                    if (other != g && cycle_ - group_last_run_[other] < 28) {
                        coverage_.changes_beside_runs++;
                        break;
                    }
            }
            used = settings_;
            settings_cycle_[g] = cycle_;
        }
        drive_settings();

        // INPUTS
        // A group's inputs change in every cycle and are a slot only in its
        // phase 6.
        const int phase0 = int(cycle_ % 7);
        top_->phase0 = phase0;
        for (int g = 0; g < GROUPS; g++) {
            const int phase = (phase0 - g + 7) % 7;
            Slot slot;
            if (phase == 6 && cycle_ >= options_.warmup) {
                taken_chain_[g] = streams_[g]->turn();
                slot = streams_[g]->next(group_settings_[g], quiet);
                taken_slot_[g] = slot;
                pending_[g] = true;
                if (slot.kind == RUN) {
                    last_run_ = cycle_;
                    group_last_run_[g] = cycle_;
                }
            } else {
                slot.kind = random_.below(8);
                slot.exponent = random_.below(256) - 128;
                slot.shift = random_.below(128) - 64;
                for (int i = 0; i < 3; i++)
                    for (int part = 0; part < 2; part++)
                        slot.u[i][part] = random_.below(4096) - 2048;
                slot.y[0] = random_.below(4096) - 2048;
                slot.y[1] = random_.below(4096) - 2048;
            }
            drive(g, slot);
        }

        top_->clk = 0;
        top_->eval();

        // CHECKS
        // The state a chain had before its slot is on the tail from the
        // phase 6 that takes the slot to the phase 0 after it.
        for (int g = 0; g < GROUPS; g++) {
            const int phase = (phase0 - g + 7) % 7;
            if (phase == 0 && pending_[g]) {
                int64_t words[P_WORDS + TAP_WORDS + SPECTRUM_WORDS];
                for (int i = 0; i < P_WORDS + TAP_WORDS + SPECTRUM_WORDS; i++)
                    words[i] = word(true, g, i);
                streams_[g]->observe(taken_chain_[g], taken_slot_[g], words, group_settings_[g]);
                pending_[g] = false;
            }
            if (phase == 5 && streams_[g]->taken() > options_.arm && ((top_->ref_run >> g) & 1))
                coverage_.norm_shift[(top_->ref_npi >> (4 * g)) & 15]++;
            if (streams_[g]->taken() > options_.arm && (phase == 6 || phase == 0))
                compare(g, phase);
        }
        if (options_.stop && errors_)
            break;

        top_->clk = 1;
        top_->eval();
    }
    top_->final();

    // REPORT
    const Coverage& c = coverage_;
    std::printf("\nslots taken:");
    for (int k = 0; k < KINDS; k++)
        std::printf(" %s %" PRId64, KIND_NAME[k], c.kinds[k]);
    std::printf("\njobs %" PRId64 " (random %" PRId64 ", random slots %" PRId64 "), resets %" PRId64
                ", INIT mid-window %" PRId64 ", lag moves up %" PRId64 " down %" PRId64 "\n",
                c.jobs, c.random_jobs, c.random_slots, c.resets, c.mid_inits, c.moves_up, c.moves_down);
    std::printf("RUN slots by level:");
    for (int l = 0; l < LEVELS; l++)
        std::printf(" %s %" PRId64, LEVEL_NAME[l], c.level_runs[l]);
    std::printf("\nRUN slots with forgetting %" PRId64 ", stopped %" PRId64 "; stops %" PRId64 ", restarts %" PRId64
                "\n", c.run_forget, c.run_stopped, c.forget_stops, c.forget_restarts);
    std::printf("RUN exponent %d to %d, at -100 %" PRId64 ", at 7 %" PRId64 "\n", c.run_exp_low, c.run_exp_high,
                c.run_at_min, c.run_at_max);
    std::printf("true largest diagonal at RUN, log2: <-30 %" PRId64 ", -30..-21 %" PRId64 ", -20..-11 %" PRId64
                ", -10..-1 %" PRId64 ", 0..2 %" PRId64 ", >=3 %" PRId64 "\n",
                c.diag_bins[0], c.diag_bins[1], c.diag_bins[2], c.diag_bins[3], c.diag_bins[4], c.diag_bins[5]);
    std::printf("renormalizations with a shift %" PRId64 " (shift %d to %d), clamped at a limit %" PRId64
                ", exponents put at a limit %" PRId64 "\n",
                c.renorm_nonzero, c.shift_low, c.shift_high, c.renorm_clamped, c.forced_limits);
    std::printf("saturated words seen: P %" PRId64 ", taps %" PRId64 ", diagonal at 1: %" PRId64 "\n", c.p_saturated,
                c.tap_saturated, c.diag_at_one);
    std::printf("RUN slots checked against the model %" PRId64 ", differing from the reference core %" PRId64
                ", outside the specification's range and not checked %" PRId64 "\n", c.model_checked,
                c.model_mismatches, c.model_outside);
    std::printf("INIT slots checked against the model %" PRId64 ", HOLD slots %" PRId64 ", CLEAR slots %" PRId64
                ", differing %" PRId64 "\n",
                c.init_checked, c.hold_checked, c.clear_checked, c.kept_mismatches);
    std::printf("n_pi of RUN slots from 0 to 15:");
    for (int i = 0; i < 16; i++)
        std::printf(" %" PRId64, c.norm_shift[i]);
    std::printf("\nof the RUN slots the model followed, eg from -1 to 10 and above (not checked):");
    for (int i = 0; i < 13; i++)
        std::printf(" %" PRId64, c.gain_exponent[i]);
    std::printf("\nchecked against the model with eg from 7 to 10:");
    for (int i = 0; i < 4; i++)
        std::printf(" %" PRId64, c.wide_checked[i]);
    std::printf("\nsaturated: error %" PRId64 ", gain %" PRId64 "; diagonal clamped to 1 %" PRId64
                ", gamma at its floor %" PRId64 "\n", c.error_saturated, c.gain_saturated, c.diag_clamped,
                c.gamma_floor);
    std::printf("settings changes %" PRId64 " between epochs, %" PRId64 " live; taken by a group %" PRId64
                ", of them beside another group's updates %" PRId64 "\n", c.settings_changes, c.live_changes,
                c.group_changes, c.changes_beside_runs);
    std::printf("compares: tail_p %" PRId64 ", tail_taps %" PRId64 ", tail_spectrum %" PRId64 "\n", c.compares_p,
                c.compares_taps, c.compares_spectrum);

    int failures = 0;
    if (options_.require) {
        struct Need {
            const char* what;
            bool met;
        } needs[] = {
            {"every slot kind", *std::min_element(c.kinds, c.kinds + KINDS) > 0},
            {"every signal level", *std::min_element(c.level_runs, c.level_runs + LEVELS) > 0},
            {"random slots", c.random_slots > 0},
            {"forgetting stops", c.forget_stops > 0},
            {"forgetting restarts", c.forget_restarts > 0},
            {"RUN at exponent -100", c.run_at_min > 0},
            {"RUN at exponent 7", c.run_at_max > 0},
            {"P converged below 2^-20", c.diag_bins[0] + c.diag_bins[1] > 0},
            {"renormalization shifts", c.renorm_nonzero > 0},
            {"renormalization at a limit", c.renorm_clamped > 0},
            {"lag moves both ways", c.moves_up > 0 && c.moves_down > 0},
            {"INIT mid-window", c.mid_inits > 0},
            {"saturated taps", c.tap_saturated > 0},
            {"saturated P words", c.p_saturated > 0},
            {"n_pi of 0 and of 12 or more", c.norm_shift[0] > 0 && c.norm_shift[12] + c.norm_shift[13]
                                                + c.norm_shift[14] + c.norm_shift[15] > 0},
            {"saturated a-priori error", c.error_saturated > 0},
            {"diagonal at 1", c.diag_at_one > 0},
            {"RUN slots checked against the model", c.model_checked > 0},
            {"eg of 7 and 8 checked against the model", c.wide_checked[0] > 0 && c.wide_checked[1] > 0},
            {"INIT, HOLD and CLEAR slots checked against the model",
             c.init_checked > 0 && c.hold_checked > 0 && c.clear_checked > 0},
            {"every fixed settings epoch", c.settings_changes >= FIXED_EPOCHS - 1},
        };
        for (const Need& need : needs)
            if (!need.met) {
                std::printf("stimulus did not reach: %s\n", need.what);
                failures++;
            }
    }

    if (c.model_mismatches && !options_.live) {
        std::printf("reference core and model differ on %" PRId64 " RUN slots\n", c.model_mismatches);
        failures++;
    }

    if (c.kept_mismatches) {
        std::printf("reference core and model differ after %" PRId64 " INIT or HOLD slots\n", c.kept_mismatches);
        failures++;
    }

    if (options_.live && !options_.anytime && c.changes_beside_runs == 0) {
        std::printf("no group took new settings beside another group's updates\n");
        failures++;
    }

    if (late_changes_) {
        std::printf("settings changed close to a RUN slot %" PRId64 " times\n", late_changes_);
        failures++;
    }

    if (errors_) {
        std::printf("\nmismatches %" PRId64 " (in phase 6 on words of the chain before: %" PRId64 ")\n", errors_,
                    stale_errors_);
        for (int g = 0; g < GROUPS; g++) {
            if (!group_errors_[g])
                continue;
            std::printf("group %d: %" PRId64 " from cycle %" PRId64 ":", g, group_errors_[g], group_first_[g]);
            for (int i = 0; i < P_WORDS + TAP_WORDS + SPECTRUM_WORDS; i++)
                if (field_errors_[g][i])
                    std::printf(" %s %" PRId64,
                                i < P_WORDS ? P_NAME[i] : i < P_WORDS + TAP_WORDS ? TAP_NAME[i - P_WORDS]
                                                                                  : SPECTRUM_NAME[i - P_WORDS - TAP_WORDS],
                                field_errors_[g][i]);
            std::printf("\n");
        }
        const int planted = options_.plant == 1 ? 3 : options_.plant == 2 ? 5 : options_.plant == 3 ? 0 : -1;
        if (planted >= 0 && group_errors_[planted])
            std::printf("planted fault seen in group %d\n", planted);
        failures++;
    }

    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}

}

int main(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        const size_t equal = arg.find('=');
        if (equal == std::string::npos) {
            std::fprintf(stderr, "bad argument %s\n", argv[i]);
            return 2;
        }
        const std::string key = arg.substr(0, equal);
        const long long value = std::atoll(arg.c_str() + equal + 1);
        if (key == "cycles")
            options.cycles = value;
        else if (key == "seed")
            options.seed = uint64_t(value);
        else if (key == "plant")
            options.plant = int(value);
        else if (key == "live")
            options.live = int(value);
        else if (key == "anytime")
            options.anytime = value != 0;
        else if (key == "require")
            options.require = value != 0;
        else if (key == "stop")
            options.stop = value != 0;
        else if (key == "arm")
            options.arm = int(value);
        else if (key == "warmup")
            options.warmup = int(value);
        else if (key == "random")
            options.random_share = int(value);
        else if (key == "model_everywhere")
            options.model_everywhere = value != 0;
        else {
            std::fprintf(stderr, "unknown option %s\n", key.c_str());
            return 2;
        }
    }
    Bench bench(options);
    return bench.run();
}
