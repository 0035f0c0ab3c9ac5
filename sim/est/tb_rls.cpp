// Smoke test of jc_rls against the bit-exact RLS model.
//
// Usage: tb_rls JOBS [SEED] [FAULT] [VARIANT]
// Every slot the RTL issues is applied to the model's state of that chain,
// and the chain's RTL state (P words, taps, reference sums) is compared with
// it in the cycle after the chain's next slot is taken, 29 cycles later. Records are
// checked against a job-level reference of acquisition, hold and skips.
// FAULT = 1 corrupts one model tap once, and FAULT = 2 one expected phase, to
// show that the comparisons fail.
// The fitted fractions of these delays stay inside the move threshold, so
// job 1 forces a move up on chain 0 and down on chain 1 through the
// sequencer's pending moves, which job 3's reset round makes with its
// exponent step and hold. Each updated chain's gain, phase and delay in the
// record are compared with the model's extraction of the state after its
// last update, through the group's own jc_extract.
// VARIANT = 1 uses lambda_shift 10, a P bound that stops forgetting, a
// smaller initial P and re-acquisition after one far peak, and moves chain
// 2's peak by three lags from job 2 on. With TB_TRACE=c in the environment
// the first update of chain c is printed cycle by cycle beside the model's
// intermediate values.

#include "Vtb_rls_top.h"
#include "Vtb_rls_top___024root.h"
#include "verilated.h"

#include "signal/traffic.h"
#include "tracker/fixed.h"
#include "tracker/extract.h"
#include "tracker/rls.h"
#include "tracker/tracker.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <vector>

using namespace jc;

namespace {

constexpr int CHAINS = 4;
constexpr int SAMPLES = 512;
constexpr int GROUP = 0;

// SLOT KINDS (jc_rls_pkg)
enum { HOLD = 0, RUN = 1, INIT = 2, RENORM = 3, LAG_UP = 4, LAG_DN = 5, CLEAR = 6 };

// FIELD ACCESS
template <typename W>
uint64_t bits(const W& wide, int low, int width)
{
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
        const int bit = low + i;
        if ((wide[bit / 32] >> (bit % 32)) & 1u)
            value |= uint64_t(1) << i;
    }
    return value;
}

int64_t sext(uint64_t value, int width)
{
    const uint64_t sign = uint64_t(1) << (width - 1);
    return int64_t((value ^ sign) - sign);
}

struct Settings {
    int lambda_shift = 14;
    int p_bound_log2 = 0;
    int p_init_log2 = -1;
    int hold_windows = 16;
    int move_windows = 2;
    int reacq_windows = 3;
    int move_threshold = 614;

    uint64_t packed() const
    {
        // est_cfg_t, most significant field first
        uint64_t v = 0;
        v = (v << 5) | uint64_t(lambda_shift & 31);
        v = (v << 6) | uint64_t(p_bound_log2 & 63);
        v = (v << 6) | uint64_t(p_init_log2 & 63);
        v = (v << 6) | uint64_t(hold_windows & 63);
        v = (v << 2) | uint64_t(move_windows & 3);
        v = (v << 2) | uint64_t(reacq_windows & 3);
        v = (v << 10) | uint64_t(move_threshold & 1023);
        return v;
    }
};

struct ChainRef {
    RlsState rls;
    int lag = 0;
    bool acquired = false;
    int hold = 0;
    int far = 0;
};

struct JobPlan {
    bool present[CHAINS];
    bool excite[CHAINS];
    int half[CHAINS];
    int peak_lag[CHAINS];
    uint16_t event_id;
};

class Bench {
public:
    Bench(uint64_t seed, int fault, int variant) : source_(seed), random_(seed * 7 + 1), fault_(fault), variant_(variant)
    {
        if (variant_ == 1) {
            settings_.lambda_shift = 10;
            settings_.p_bound_log2 = -3;
            settings_.p_init_log2 = -2;
            settings_.reacq_windows = 1;
        }
        top_.reset(new Vtb_rls_top);
        for (int c = 0; c < CHAINS; c++)
            for (int h = 0; h < 2; h++)
                for (int n = 0; n < SAMPLES; n++)
                    ref_[c][h][n] = fb_[c][h][n] = 0;
    }

    int run(int jobs);

private:
    void tick();
    void drive_buffer();
    void check_slot();
    void make_job(int index, JobPlan& plan);
    void expect_records(const JobPlan& plan);
    void fail(const char* what, int chain, int64_t rtl, int64_t model);

    std::unique_ptr<Vtb_rls_top> top_;
    WindowSource source_;
    Random random_;
    int fault_;
    int variant_;
    bool fault_done_ = false;
    bool records_spoiled_ = false;
    Settings settings_;
    RlsConfig rls_config_;

    uint32_t ref_[CHAINS][2][SAMPLES];
    uint32_t fb_[CHAINS][2][SAMPLES];
    int16_t x_re_[CHAINS][SAMPLES], x_im_[CHAINS][SAMPLES];
    int16_t y_re_[CHAINS][SAMPLES], y_im_[CHAINS][SAMPLES];

    // model state of every chain as the RTL's slots have left it
    RlsState state_[CHAINS];
    bool state_known_[CHAINS] = {};
    ChainRef chain_[CHAINS];

    // read port pipeline
    std::deque<std::pair<uint64_t, uint64_t>> read_pipe_;
    // configuration answer countdown
    int cfg_delay_ = -1;
    int cfg_chain_ = 0;

    std::vector<uint64_t> records_;
    int64_t cycle_ = 0;
    int64_t trace_until_ = -1;
    struct {
        bool valid = false;
        int chain = 0;
        uint32_t slot = 0;
        int n = 0;
        int lag = 0;
    } pending_;
    int job_index_ = 0;
    bool moved_ = false;
    int expect_lag_[CHAINS] = {};
    bool lag_known_[CHAINS] = {};
    int far_count_[CHAINS] = {};
    void trace_cycle();
    void trace_model(const RlsState& m, const int* reg_re, const int* reg_im, int y_re, int y_im);
    RlsState fit_state_[CHAINS];
    int fit_lag_[CHAINS] = {};
    int est_gain_[CHAINS] = {}, est_phase_[CHAINS] = {}, est_delay_[CHAINS] = {};
    int64_t estimates_checked_ = 0;
    int move_count_[CHAINS] = {}, move_sign_[CHAINS] = {};
    int move_due_[CHAINS] = {}, move_next_[CHAINS] = {};
    bool moved_flag_[CHAINS] = {};
    bool held_flag_[CHAINS] = {};
    int natural_moves_ = 0;
    int64_t slots_checked_ = 0;
    int64_t updates_checked_ = 0;
    int64_t stopped_ = 0;
    bool reacq_[CHAINS] = {};
    int errors_ = 0;
};

void Bench::fail(const char* what, int chain, int64_t rtl, int64_t model)
{
    if (errors_ < 20)
        std::printf("MISMATCH cycle %lld chain %d %s: rtl %lld model %lld\n", (long long)cycle_, chain, what,
                    (long long)rtl, (long long)model);
    errors_++;
}

void Bench::tick()
{
    drive_buffer();
    top_->est_clk = 0;
    top_->eval();
    check_slot();
    if (cycle_ <= trace_until_)
        trace_cycle();
    top_->est_clk = 1;
    top_->eval();
    cycle_++;
}

void Bench::drive_buffer()
{
    // Data is valid exactly two cycles after rd_en.
    auto* root = top_->rootp;
    (void)root;
    if (read_pipe_.size() >= 2) {
        top_->rd_ref = read_pipe_.front().first;
        top_->rd_fb = read_pipe_.front().second;
        read_pipe_.pop_front();
    }
    uint64_t ref_row = 0, fb_row = 0;
    if (top_->rd_en) {
        const int c = top_->rd_chain;
        const int half_r = (top_->rd_ref_addr >> 8) & 1, row_r = top_->rd_ref_addr & 255;
        const int half_f = (top_->rd_fb_addr >> 8) & 1, row_f = top_->rd_fb_addr & 255;
        ref_row = uint64_t(ref_[c][half_r][2 * row_r]) | uint64_t(ref_[c][half_r][2 * row_r + 1]) << 24;
        fb_row = uint64_t(fb_[c][half_f][2 * row_f]) | uint64_t(fb_[c][half_f][2 * row_f + 1]) << 24;
    } else {
        ref_row = random_.next() & 0xFFFFFFFFFFFFull;
        fb_row = random_.next() & 0xFFFFFFFFFFFFull;
    }
    read_pipe_.push_back({ref_row, fb_row});

    // configuration rows: enable, base lag 0, targets
    if (top_->cfg_req) {
        cfg_delay_ = 3;
        cfg_chain_ = top_->cfg_chain;
    }
    top_->cfg_ack = 0;
    if (cfg_delay_ > 0 && --cfg_delay_ == 0) {
        top_->cfg_ack = 1;
        uint64_t row = 1;                                  // enable
        row = (row << 8) | 0;                              // base lag
        row = (row << 16) | uint64_t(300 + cfg_chain_);     // gain target
        row = (row << 16) | uint64_t(-1000 & 0xFFFF);      // phase target
        row = (row << 16) | uint64_t(25);                  // delay target
        top_->cfg_row = row;
        cfg_delay_ = -1;
    }
}

// Called with the clock low, before the edge that takes the slot.
void Bench::check_slot()
{
    auto* root = top_->rootp;
    // Forced lag moves, pending from job 1 as if its results had decided
    // them, so that job 3's reset round makes them.
    constexpr int S_RUN = 9;
    if (job_index_ == 1 && !moved_ && root->tb_rls_top__DOT__group__DOT__state == S_RUN) {
        const int parity = root->tb_rls_top__DOT__group__DOT__parity;
        root->tb_rls_top__DOT__group__DOT__pend_valid[parity] |= 0x3;
        root->tb_rls_top__DOT__group__DOT__pend_up[parity] = (root->tb_rls_top__DOT__group__DOT__pend_up[parity] & ~0x3) | 0x1;
        moved_ = true;
    }
    const int phase = root->tb_rls_top__DOT__group__DOT__phase;
    if (phase == 6) {
        // SLOT BEING TAKEN, applied after the compare in the next cycle
        pending_.valid = true;
        pending_.chain = root->tb_rls_top__DOT__group__DOT__turn;
        pending_.slot = root->tb_rls_top__DOT__group__DOT__slot;
        pending_.n = int16_t(root->tb_rls_top__DOT__group__DOT__sample << 5) >> 5;
        pending_.lag = int8_t(root->tb_rls_top__DOT__group__DOT__lag_use[pending_.chain]);
        return;
    }
    if (phase != 0 || !pending_.valid)
        return;
    pending_.valid = false;
    const int c = pending_.chain;

    // STATE AFTER THE CHAIN'S PREVIOUS SLOT
    if (state_known_[c]) {
        const auto& p = root->tb_rls_top__DOT__group__DOT__tail_p;
        const auto& t = root->tb_rls_top__DOT__group__DOT__tail_taps;
        const auto& s = root->tb_rls_top__DOT__group__DOT__tail_spectrum;
        const RlsState& m = state_[c];
        const int64_t rtl_words[9] = {sext(bits(p, 288, 36), 36), sext(bits(p, 252, 36), 36),
                                      sext(bits(p, 216, 36), 36), sext(bits(p, 180, 36), 36),
                                      sext(bits(p, 144, 36), 36), sext(bits(p, 108, 36), 36),
                                      sext(bits(p, 72, 36), 36),  sext(bits(p, 36, 36), 36),
                                      sext(bits(p, 0, 36), 36)};
        const int64_t model_words[9] = {m.diag[0],   m.off_re[0], m.off_im[0], m.off_re[1], m.diag[1],
                                        m.off_im[1], m.off_re[2], m.diag[2],   m.off_im[2]};
        static const char* word_names[9] = {"M00", "M01r", "M01i", "M02r", "M11", "M02i", "M12r", "M22", "M12i"};
        for (int i = 0; i < 9; i++)
            if (rtl_words[i] != model_words[i])
                fail(word_names[i], c, rtl_words[i], model_words[i]);
        const int64_t rtl_taps[6] = {sext(bits(t, 160, 32), 32), sext(bits(t, 128, 32), 32),
                                     sext(bits(t, 96, 32), 32),  sext(bits(t, 64, 32), 32),
                                     sext(bits(t, 32, 32), 32),  sext(bits(t, 0, 32), 32)};
        const int64_t model_taps[6] = {m.tap_re[0], m.tap_im[0], m.tap_re[1], m.tap_im[1], m.tap_re[2], m.tap_im[2]};
        static const char* tap_names[6] = {"h0r", "h0i", "h1r", "h1i", "h2r", "h2i"};
        for (int i = 0; i < 6; i++)
            if (rtl_taps[i] != model_taps[i])
                fail(tap_names[i], c, rtl_taps[i], model_taps[i]);
        const int64_t rtl_w = sext(bits(s, 88, 44), 44), rtl_cr = sext(bits(s, 44, 44), 44),
                      rtl_ci = sext(bits(s, 0, 44), 44);
        if (rtl_w != m.power)
            fail("W", c, rtl_w, m.power);
        if (rtl_cr != m.lag_one_re)
            fail("Cr", c, rtl_cr, m.lag_one_re);
        if (rtl_ci != m.lag_one_im)
            fail("Ci", c, rtl_ci, m.lag_one_im);
        slots_checked_++;
    }

    // SLOT TAKEN IN THE LAST CYCLE
    const uint32_t slot = pending_.slot;
    const int kind = (slot >> 15) & 7;
    const int exponent = int(sext((slot >> 7) & 255, 8));
    const int shift = int(sext(slot & 127, 7));
    RlsState& m = state_[c];
    switch (kind) {
    case INIT:
        rls_reset(m, rls_config_);
        state_known_[c] = true;
        break;
    case RENORM: {
        const int before = m.exponent;
        rls_renormalize(m);
        if (m.exponent - before != shift)
            fail("renormalization shift", c, shift, m.exponent - before);
        break;
    }
    case RUN: {
        if (exponent != m.exponent)
            fail("slot exponent", c, exponent, m.exponent);
        const int n = pending_.n;
        const int lag = pending_.lag;
        int reg_re[3], reg_im[3];
        for (int i = 0; i < 3; i++) {
            reg_re[i] = x_re_[c][n - lag + 1 - i];
            reg_im[i] = x_im_[c][n - lag + 1 - i];
        }
        if (std::getenv("TB_TRACE") && trace_until_ < 0 && c == std::atoi(std::getenv("TB_TRACE"))) {
            trace_model(m, reg_re, reg_im, y_re_[c][n], y_im_[c][n]);
            trace_until_ = cycle_ + 30;
        }
        RlsTrace trace;
        rls_update(m, reg_re, reg_im, y_re_[c][n], y_im_[c][n], rls_config_, &trace);
        fit_state_[c] = m;
        fit_lag_[c] = lag;
        stopped_ += !trace.forgetting;
        if (fault_ == 1 && !fault_done_ && updates_checked_ == 3000) {
            m.tap_re[1] += 1;
            fault_done_ = true;
        }
        updates_checked_++;
        break;
    }
    case LAG_UP:
        rls_shift_lag(m, 1);
        break;
    case LAG_DN:
        rls_shift_lag(m, -1);
        break;
    case CLEAR:
        m.power = m.lag_one_re = m.lag_one_im = 0;
        m.exponent = std::max(m.exponent, LOAD_RESTART_EXPONENT);
        if (exponent != m.exponent)
            fail("slot exponent", c, exponent, m.exponent);
        break;
    default:
        break;
    }
}

void Bench::trace_model(const RlsState& st, const int* reg_re, const int* reg_im, int y_re, int y_im)
{
    int64_t pd[3], pr[3], pim[3];
    for (int i = 0; i < 3; i++) {
        pd[i] = saturate(round_shift(st.diag[i], 18), 18);
        pr[i] = saturate(round_shift(st.off_re[i], 18), 18);
        pim[i] = saturate(round_shift(st.off_im[i], 18), 18);
    }
    const int64_t c0 = reg_re[0], d0 = reg_im[0], c1 = reg_re[1], d1 = reg_im[1], c2 = reg_re[2], d2 = reg_im[2];
    const int64_t a01 = pr[0], b01 = pim[0], a02 = pr[1], b02 = pim[1], a12 = pr[2], b12 = pim[2];
    int64_t p[6];
    p[0] = pd[0] * c0 + (a01 * c1 + b01 * d1) + (a02 * c2 + b02 * d2);
    p[1] = -pd[0] * d0 + (b01 * c1 - a01 * d1) + (b02 * c2 - a02 * d2);
    p[2] = (a01 * c0 - b01 * d0) + pd[1] * c1 + (a12 * c2 + b12 * d2);
    p[3] = (-b01 * c0 - a01 * d0) - pd[1] * d1 + (b12 * c2 - a12 * d2);
    p[4] = (a02 * c0 - b02 * d0) + (a12 * c1 - b12 * d1) + pd[2] * c2;
    p[5] = (-b02 * c0 - a02 * d0) + (-b12 * c1 - a12 * d1) - pd[2] * d2;
    std::printf("model P18 %lld %lld %lld | %lld %lld %lld %lld %lld %lld\n", (long long)pd[0], (long long)pd[1],
                (long long)pd[2], (long long)a01, (long long)b01, (long long)a02, (long long)b02, (long long)a12,
                (long long)b12);
    std::printf("model u %d %d %d %d %d %d y %d %d E %d\n", reg_re[0], reg_im[0], reg_re[1], reg_im[1], reg_re[2],
                reg_im[2], y_re, y_im, st.exponent);
    std::printf("model pi %lld %lld %lld %lld %lld %lld\n", (long long)p[0], (long long)p[1], (long long)p[2],
                (long long)p[3], (long long)p[4], (long long)p[5]);
    RlsState copy = st;
    RlsTrace trace;
    rls_update(copy, reg_re, reg_im, y_re, y_im, rls_config_, &trace);
    std::printf("model npi %d gamma %lld eg %d r %lld e %lld %lld forget %d\n", trace.norm_shift,
                (long long)trace.gamma, trace.gamma_exponent, (long long)trace.reciprocal, (long long)trace.error_re,
                (long long)trace.error_im, trace.forgetting);
}

void Bench::trace_cycle()
{
    auto* r = top_->rootp;
    const int ph = r->tb_rls_top__DOT__group__DOT__phase;
    std::printf("cyc %lld ph %d pi %d %d %d %d %d %d gamma %lld quad %lld r %d e %d %d k %d %d %d %d\n",
                (long long)cycle_, ph, int(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pi_part[0]),
                int(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pi_part[1]), int(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pi_part[2]),
                int(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pi_part[3]), int(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pi_part[4]),
                int(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pi_part[5]), (long long)r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__gamma,
                (long long)sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__quad, 34), int(sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__rc_r_now, 18)),
                int(sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__e_re, 18)), int(sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__e_im, 18)),
                int(sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__k_now[0], 18)), int(sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__k_now[1], 18)),
                int(sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__k_now[2], 18)), int(sext(r->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__k_now[3], 18)));
    auto* c = r;
    std::printf("    w %lld %lld %lld sh %lld %lld %lld pre %lld %lld %lld fresh %lld %lld %lld\n",
                (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__w_sum[0], 37), (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__w_sum[1], 37),
                (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__w_sum[2], 37), (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__sh_q[0], 38),
                (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__sh_q[1], 38), (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__sh_q[2], 38),
                (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pre[0], 40), (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pre[1], 40),
                (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__pre[2], 40), (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__fresh[0], 36),
                (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__fresh[1], 36), (long long)sext(c->tb_rls_top__DOT__group__DOT__g_own__DOT__core__DOT__fresh[2], 36));
}

void Bench::make_job(int index, JobPlan& plan)
{
    plan.event_id = uint16_t(100 + index);
    Response truth[CHAINS] = {{0.5, 20.0, 1.3}, {-1.0, -45.0, 20.3}, {2.0, 170.0, 0.2}, {0.0, 90.0, -3.2}};
    const Response corrector;
    for (int c = 0; c < CHAINS; c++) {
        plan.present[c] = true;
        plan.excite[c] = !(c == 2 && index == 1);
        plan.half[c] = index & 1;
        plan.peak_lag[c] = int(truth[c].delay + (truth[c].delay >= 0 ? 0.5 : -0.5));
        if (variant_ == 1 && c == 2 && index >= 2)
            plan.peak_lag[c] += 3;
        if (c == 3 && index == 2)
            plan.present[c] = false;
        Window window;
        source_.make(full_load(), truth[c], corrector, window);
        for (int n = 0; n < SAMPLES; n++) {
            x_re_[c][n] = window.x_re[n];
            x_im_[c][n] = window.x_im[n];
            y_re_[c][n] = window.y_re[n];
            y_im_[c][n] = window.y_im[n];
            ref_[c][plan.half[c]][n] = uint32_t(window.x_re[n] & 0xFFF) | uint32_t(window.x_im[n] & 0xFFF) << 12;
            fb_[c][plan.half[c]][n] = uint32_t(window.y_re[n] & 0xFFF) | uint32_t(window.y_im[n] & 0xFFF) << 12;
        }
    }
}

int Bench::run(int jobs)
{
    rls_config_.lambda_shift = settings_.lambda_shift;
    rls_config_.p_bound_log2 = settings_.p_bound_log2;
    rls_config_.p_init_log2 = settings_.p_init_log2;
    for (int c = 0; c < CHAINS; c++) {
        chain_[c].hold = settings_.hold_windows;
    }

    top_->cfg = settings_.packed();
    top_->est_rst_n = 0;
    top_->rec_ready = 1;
    for (int i = 0; i < 5; i++)
        tick();
    top_->est_rst_n = 1;

    for (int j = 0; j < jobs; j++) {
        JobPlan plan;
        job_index_ = j;
        make_job(j, plan);

        // The move decided two jobs before is made in this job's reset round,
        // unless the chain is reset, and the peak is compared with the lag
        // after it.
        for (int c = 0; c < CHAINS; c++) {
            reacq_[c] = false;
            moved_flag_[c] = false;
            if (plan.present[c] && plan.excite[c]) {
                const bool far = lag_known_[c] && std::abs(plan.peak_lag[c] - (expect_lag_[c] + move_due_[c])) >= 2;
                far_count_[c] = far ? far_count_[c] + 1 : 0;
                if (!lag_known_[c] || (far && far_count_[c] >= settings_.reacq_windows)) {
                    reacq_[c] = true;
                    chain_[c].hold = settings_.hold_windows;
                    move_count_[c] = 0;
                    move_sign_[c] = 0;
                    move_due_[c] = 0;
                    move_next_[c] = 0;
                    expect_lag_[c] = std::clamp(plan.peak_lag[c], -96, 96);
                    lag_known_[c] = true;
                    far_count_[c] = 0;
                }
            }
            if (move_due_[c] != 0) {
                expect_lag_[c] += move_due_[c];
                moved_flag_[c] = true;
                chain_[c].hold = settings_.hold_windows;
            }
            move_due_[c] = move_next_[c];
            move_next_[c] = 0;
        }

        // job record, est_job_t most significant field first. A tree whose
        // est_job_t still ends in the 64-bit spectrum field gets it as zero.
        auto& job = top_->job;
        constexpr int job_words = sizeof(job) / sizeof(uint32_t);
        std::vector<int> job_bits;
        auto push = [&](uint64_t value, int width) {
            for (int i = width - 1; i >= 0; i--)
                job_bits.push_back(int((value >> i) & 1));
        };
        push(plan.event_id, 16);
        push(0, 2);
        uint64_t present = 0, excite = 0, half = 0;
        for (int c = CHAINS - 1; c >= 0; c--) {
            present = present << 1 | plan.present[c];
            excite = excite << 1 | plan.excite[c];
            half = half << 1 | uint64_t(plan.half[c]);
        }
        push(present, 4);
        push(excite, 4);
        push(half, 4);
        push(0, 4);
        for (int c = CHAINS - 1; c >= 0; c--)
            push(uint64_t(plan.peak_lag[c] & 0xFF), 8);
        if (job_words == 5) {
            push(0, 32);
            push(0, 32);
        }
        for (int w = 0; w < job_words; w++)
            job[w] = 0;
        const int width = int(job_bits.size());
        for (int i = 0; i < width; i++)
            if (job_bits[i])
                job[(width - 1 - i) / 32] |= uint32_t(1) << ((width - 1 - i) % 32);

        // wait for the estimator to take it
        int64_t limit = cycle_ + 100000;
        top_->job_valid = 1;
        while (!top_->job_ready && cycle_ < limit)
            tick();
        tick();
        top_->job_valid = 0;

        // run until four records
        // A record is on rec in the cycle after its take and rec is zero in
        // every other cycle. rec_ready drops in about a third of the cycles.
        int taken = 0;
        bool took = false;
        while (taken < CHAINS && cycle_ < limit) {
            const auto& r = top_->rec;
            if (!took) {
                bool clear = true;
                for (int w = 0; w < int(sizeof(r) / sizeof(r[0])); w++)
                    clear = clear && r[w] == 0;
                if (!clear)
                    fail("record bus not clear", -1, int64_t(bits(r, 186, 5)), 0);
            }
            if (took) {
                const int chain = int(bits(r, 186, 5));
                const int flags = int(bits(r, 176, 8));
                const int skipped = int(bits(r, 32, 16));
                const int p_exp = int(sext(bits(r, 48, 8), 8));
                const int lag = int(sext(bits(r, 56, 8), 8));
                const int c = chain - GROUP * CHAINS;
                if (c < 0 || c >= CHAINS) {
                    fail("record chain", c, chain, 0);
                } else {
                    const bool updated = plan.present[c] && plan.excite[c];
                    int expect_skip = 0;
                    if (updated)
                        expect_skip = std::max(std::abs(expect_lag_[c]) + 1, 2);
                    if (skipped != expect_skip)
                        fail("record skipped", c, skipped, expect_skip);
                    if (lag != expect_lag_[c])
                        fail("record lag", c, lag, expect_lag_[c]);
                    // Lag tracking on the model's fraction, as the tracker does
                    // it. A window fitted while a move is due or while held
                    // counts none, and a decided move is made two jobs later.
                    held_flag_[c] = chain_[c].hold > 0;
                    if (updated) {
                        const Extraction e = extract(fit_state_[c], fit_lag_[c]);
                        if (move_due_[c] == 0 && chain_[c].hold == 0 && e.valid
                            && std::abs(e.fraction) > settings_.move_threshold * 4) {
                            const int sign = e.fraction > 0 ? 1 : -1;
                            move_count_[c] = move_sign_[c] == sign ? move_count_[c] + 1 : 1;
                            move_sign_[c] = sign;
                            if (move_count_[c] >= settings_.move_windows) {
                                move_count_[c] = 0;
                                if (std::abs(expect_lag_[c] + sign) <= 96) {
                                    move_next_[c] = sign;
                                    natural_moves_++;
                                }
                            }
                        } else {
                            move_count_[c] = 0;
                        }
                        if (chain_[c].hold > 0)
                            chain_[c].hold--;
                    }
                    if (j == 1 && c < 2)
                        move_next_[c] = c == 0 ? 1 : -1;
                    if (bool(flags & 0x40) != moved_flag_[c])
                        fail("record lag_moved", c, flags, moved_flag_[c]);
                    if (p_exp != state_[c].exponent)
                        fail("record p_exp", c, p_exp, state_[c].exponent);
                    const int expect_flags = (updated ? 4 : 0) | (plan.present[c] && !plan.excite[c] ? 8 : 0)
                                             | (!plan.present[c] ? 16 : 0);
                    if (bool(flags & 0x80) != reacq_[c])
                        fail("record reacq", c, flags, reacq_[c]);
                    if (bool(flags & 0x20) != held_flag_[c])
                        fail("record held", c, flags, held_flag_[c]);
                    if ((flags & 0x1C) != expect_flags)
                        fail("record flags", c, flags, expect_flags);
                    if (updated) {
                        const Extraction e = extract(fit_state_[c], fit_lag_[c]);
                        if (e.valid) {
                            est_gain_[c] = e.gain;
                            est_phase_[c] = e.phase;
                            est_delay_[c] = e.delay;
                        }
                        if (fault_ == 2 && estimates_checked_ == 5)
                            est_phase_[c] += 1;
                        estimates_checked_++;
                    }
                    const int gain = int(sext(bits(r, 144, 16), 16));
                    const int phase = int(sext(bits(r, 128, 16), 16));
                    const int delay = int(sext(bits(r, 112, 16), 16));
                    if (gain != est_gain_[c])
                        fail("record gain", c, gain, est_gain_[c]);
                    if (phase != est_phase_[c])
                        fail("record phase", c, phase, est_phase_[c]);
                    if (delay != est_delay_[c])
                        fail("record delay", c, delay, est_delay_[c]);
                    const uint32_t diag_top = uint32_t(bits(r, 0, 32));
                    const uint32_t expect_diag = uint32_t(rls_diag_max(state_[c]) >> 4);
                    if (diag_top != expect_diag)
                        fail("record p_diag_max", c, diag_top, expect_diag);
                }
                taken++;
            }
            top_->rec_ready = (random_.next() % 3) != 0;
            if (fault_ == 3 && j == 1 && taken >= 2 && !records_spoiled_)
                top_->rec_ready = 0;
            took = top_->rec_valid && top_->rec_ready;
            tick();
            if (fault_ == 3 && j == 1 && taken >= 2 && !took && !records_spoiled_) {
                // a stale record left on the bus
                top_->rootp->tb_rls_top__DOT__group__DOT__rec[0] = 1;
                top_->eval();
                records_spoiled_ = true;
            }
        }
        if (taken < CHAINS) {
            std::printf("FAIL job %d: %d records before the time limit\n", j, taken);
            return 1;
        }
        std::printf("job %d done at cycle %lld, %lld slots and %lld updates compared\n", j, (long long)cycle_,
                    (long long)slots_checked_, (long long)updates_checked_);
    }

    if (errors_) {
        std::printf("FAIL %d mismatches\n", errors_);
        return 1;
    }
    if (updates_checked_ == 0 || estimates_checked_ == 0) {
        std::printf("FAIL no update or no estimate was compared\n");
        return 1;
    }
    if (variant_ == 1 && stopped_ == 0) {
        std::printf("FAIL forgetting never stopped in the variant meant to stop it\n");
        return 1;
    }
    std::printf("forgetting stopped in %lld updates, %d lag moves decided by the fitted fraction\n", (long long)stopped_,
                natural_moves_);
    std::printf("PASS %lld slots, %lld updates and %lld estimates bit-exact\n", (long long)slots_checked_,
                (long long)updates_checked_, (long long)estimates_checked_);
    return 0;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    const int jobs = argc > 1 ? std::atoi(argv[1]) : 3;
    const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 10) : 5;
    const int fault = argc > 3 ? std::atoi(argv[3]) : 0;
    const int variant = argc > 4 ? std::atoi(argv[4]) : 0;
    Bench bench(seed, fault, variant);
    return bench.run(jobs);
}
