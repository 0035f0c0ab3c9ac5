// Job sequence of jc_rls against the model's GroupEstimator.
//
// Usage: tb_jobseq PLAN TIMING [FAULT]
// PLAN is "script" (rows L2 to L5 of the design review), "limit" (row L6) or
// "load" (the restart after a change of load).
// TIMING is "gap" (the group idles between jobs), "burst" (the next job is
// offered as soon as the last one is accepted) or "sweep" (the next job is
// offered one cycle later on each job, over the last job's extraction).
// FAULT = 1 spoils one expected record, FAULT = 2 one scenario expectation.

#include "Vtb_rls_top.h"
#include "Vtb_rls_top___024root.h"
#include "verilated.h"

#include "signal/random.h"
#include "signal/traffic.h"
#include "tracker/tracker.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace {

constexpr int CHAINS = 4;
constexpr int SAMPLES = 512;
constexpr int LAG_LIMIT = 96;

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

// est_cfg_t, most significant field first
uint64_t packed_settings(const jc::EstConfig& c)
{
    uint64_t v = 0;
    v = (v << 5) | uint64_t(c.rls.lambda_shift & 31);
    v = (v << 6) | uint64_t(c.rls.p_bound_log2 & 63);
    v = (v << 6) | uint64_t(c.rls.p_init_log2 & 63);
    v = (v << 6) | uint64_t(c.hold_windows & 63);
    v = (v << 2) | uint64_t(c.move_windows & 3);
    v = (v << 2) | uint64_t(c.reacq_windows & 3);
    v = (v << 10) | uint64_t(c.move_threshold & 1023);
    return v;
}

struct ChainPlan {
    bool present = true;
    bool excite = true;
    int peak = 0;            // peak_lag of the job
    double delay = 0.2;      // of the window's feedback
    int base_lag = 0;        // of the configuration row
    int rho_re = 0;          // lag-one parts of the job
    int rho_im = 0;
};

struct JobPlan {
    ChainPlan chain[CHAINS];
    jc::EstConfig settings;
};

// PLANS
// Script, one chain per review row:
//  chain 0 (L2) fits 0.85 sample from its lag throughout, which is beyond the
//    move threshold from job 4 on, when the threshold drops from 1000 to 614.
//    Its peak is far in jobs 4 to 6, so job 5 decides a move and job 6
//    re-acquires.
//  chain 1 (L3) is acquired in job 0 with a hold of two windows, updates in
//    job 1 and is frozen in job 2, whose record must not be held. It fits
//    0.85 sample below its lag, which is beyond the threshold from job 4 on,
//    so job 7 moves it and its records are held for job 7's hold_windows
//    (G1). From job 8 it fits 0.8 sample below the new lag, but its held
//    windows count no move, so it does not move again.
//  chain 2 (L5) re-acquires in job 5, whose settings raise hold_windows from
//    2 to 5, so its records of jobs 5 to 9 are held and job 10's is not.
//  chain 3 changes mode every job, for rows decided beside results.
// Every job has its own targets, so a correction formed with the next job's
// row shows.
std::vector<JobPlan> script_plan(int jobs)
{
    std::vector<JobPlan> plan(static_cast<size_t>(jobs));
    for (int k = 0; k < jobs; k++) {
        JobPlan& job = plan[size_t(k)];
        job.settings.hold_windows = k < 5 ? 2 : 5;
        job.settings.move_threshold = k < 4 ? 1000 : 614;

        ChainPlan& c0 = job.chain[0];
        c0.delay = 0.85;
        if (k >= 4 && k <= 6)
            c0.peak = 2;
        if (k >= 7) {
            c0.peak = 2;
            c0.delay = 2.2;
        }

        ChainPlan& c1 = job.chain[1];
        c1.delay = k < 7 ? -0.85 : -1.8;
        c1.excite = k != 2;

        ChainPlan& c2 = job.chain[2];
        c2.delay = 0.1;
        if (k >= 3) {
            c2.peak = -3;
            c2.delay = -2.9;
        }

        ChainPlan& c3 = job.chain[3];
        c3.delay = 0.35;
        c3.present = k % 5 != 3;
        c3.excite = k % 3 != 1;
    }
    return plan;
}

// Limit: chain 0 sits at lag 96 with its delay beyond it, then its peak goes
// to 100. Chain 1 does the same downwards. Chain 2 has a base lag of 110 and
// frozen windows before it acquires at 96. Chain 3 re-acquires from 96 to a
// peak of -120, beyond the limit and the correlator's reach.
std::vector<JobPlan> limit_plan(int jobs)
{
    std::vector<JobPlan> plan(static_cast<size_t>(jobs));
    for (int k = 0; k < jobs; k++) {
        JobPlan& job = plan[size_t(k)];
        job.settings.hold_windows = 1;

        ChainPlan& c0 = job.chain[0];
        c0.peak = k < 4 ? 96 : 100;
        c0.delay = k < 4 ? 96.8 : 97.9;

        ChainPlan& c1 = job.chain[1];
        c1.peak = k < 4 ? -96 : -100;
        c1.delay = k < 4 ? -96.8 : -97.9;

        ChainPlan& c2 = job.chain[2];
        c2.base_lag = 110;
        c2.excite = k >= 2;
        c2.peak = 96;
        c2.delay = 96.7;

        ChainPlan& c3 = job.chain[3];
        c3.peak = k < 3 ? 96 : -120;
        c3.delay = k < 3 ? 96.2 : -95.6;
    }
    return plan;
}

// Load: the lag-one parts scatter by up to 4 on a steady load, so no window
// is a change on its own.
//  chain 0 changes load in job 40 and restarts in job 48.
//  chain 1 changes in job 36 and back in job 38, which ends the confirmation
//    and marks it mixed. It fits 0.85 sample from its lag, beyond the
//    threshold from job 33, so job 36 also makes a lag move, and its fit
//    0.15 sample off the new lag is held until it restarts in job 70.
//  chain 2 changes in job 40 and re-acquires in job 44, which clears it.
//    From job 53 its load changes every job or two, which marks it mixed, and
//    its fit 0.05 sample off the lag is released.
//  chain 3 is frozen in every fifth job and missing in job 55, so it changes
//    in job 48 and restarts in job 59. Its frozen windows carry parts far
//    from both loads, which must be ignored.
constexpr int LOAD_JOBS = 72;

std::vector<JobPlan> load_plan(int jobs)
{
    std::vector<JobPlan> plan(static_cast<size_t>(jobs));
    for (int k = 0; k < jobs; k++) {
        JobPlan& job = plan[size_t(k)];
        job.settings.hold_windows = 2;
        job.settings.move_threshold = k < 33 ? 1000 : 614;
        for (int c = 0; c < CHAINS; c++) {
            ChainPlan& p = job.chain[c];
            const int scatter_re = (k * 7 + c * 3) % 9 - 4, scatter_im = (k * 5 + c * 2) % 9 - 4;
            bool changed = false;
            if (c == 0)
                changed = k >= 40;
            if (c == 1)
                changed = k >= 36 && k < 38;
            if (c == 2)
                changed = k >= 40 && (k < 52 || k % 3 == 1);
            if (c == 3)
                changed = k >= 48;
            p.rho_re = (changed ? -58 : 10) + scatter_re;
            p.rho_im = (changed ? 58 : -5) + scatter_im;
        }
        job.chain[1].delay = 0.85;
        if (k >= 42) {
            job.chain[2].peak = 2;
            job.chain[2].delay = 2.05;
        }
        ChainPlan& c3 = job.chain[3];
        c3.excite = k % 5 != 2;
        c3.present = k != 55;
        if (!c3.excite) {
            c3.rho_re = 63;
            c3.rho_im = 63;
        }
    }
    return plan;
}

struct Expected {
    jc::EstRecord record;
    bool seen = false;
};

class Bench {
public:
    Bench(const std::string& plan, const std::string& timing, int fault)
        : plan_name_(plan), timing_(timing), fault_(fault), random_(17)
    {
        top_.reset(new Vtb_rls_top);
    }

    int run();

private:
    void tick();
    void drive();
    void accept(int k);
    void take_record();
    void fill_half(int k);
    jc::ChainTarget row(int k, int chain) const;
    void fail(const std::string& message);
    int scenario_checks();

    std::unique_ptr<Vtb_rls_top> top_;
    std::string plan_name_;
    std::string timing_;
    int fault_;
    jc::Random random_;
    std::vector<JobPlan> plan_;

    // buffer halves and the model's copy of each job's windows
    uint32_t ref_[CHAINS][2][SAMPLES] = {};
    uint32_t fb_[CHAINS][2][SAMPLES] = {};
    std::vector<std::array<jc::Window, CHAINS>> windows_;
    std::deque<std::pair<uint64_t, uint64_t>> read_pipe_;

    jc::GroupEstimator model_;
    std::map<std::pair<int, int>, Expected> expected_;    // by job and chain
    std::vector<std::array<jc::EstRecord, CHAINS>> model_records_;
    std::vector<std::array<int, CHAINS>> fractions_;
    std::vector<std::array<bool, CHAINS>> mixed_;           // model chain mixed after the job
    std::vector<std::array<jc::EstRecord, CHAINS>> rtl_records_;

    int64_t cycle_ = 0;
    int offered_ = 0;          // next job to offer
    int accepted_ = -1;        // last job accepted
    int64_t offer_at_ = 0;
    std::vector<int64_t> accept_cycle_;
    std::vector<int64_t> last_record_cycle_;
    std::vector<int> records_of_;
    int cfg_wait_ = -1;
    int cfg_chain_ = 0;
    int64_t first_record_cycle_ = -1;
    int64_t sweep_first_ = 0;
    int64_t sweep_last_ = 0;
    int overlapped_ = 0;       // jobs accepted before the last record of the job before
    int rows_beside_results_ = 0;
    int rows_on_results_ = 0;
    bool move_deferred_[CHAINS] = {};   // a move decided while the chain's last result was out
    int floors_deferred_ = 0;           // hold floors of the load rule waiting for a result
    int errors_ = 0;
};

void Bench::fail(const std::string& message)
{
    if (errors_ < 30)
        std::printf("ERROR cycle %lld: %s\n", (long long)cycle_, message.c_str());
    errors_++;
}

jc::ChainTarget Bench::row(int k, int chain) const
{
    jc::ChainTarget target;
    target.enable = true;
    target.base_lag = plan_[size_t(std::max(k, 0))].chain[chain].base_lag;
    target.gain = 300 + 16 * k + chain;
    target.phase = -1000 + 5 * k;
    target.delay = 25 - k;
    return target;
}

void Bench::fill_half(int k)
{
    if (k >= int(plan_.size()))
        return;
    jc::WindowSource source(uint64_t(1000 + k));
    for (int c = 0; c < CHAINS; c++) {
        const ChainPlan& p = plan_[size_t(k)].chain[c];
        jc::Window& w = windows_[size_t(k)][size_t(c)];
        source.make(jc::full_load(), jc::Response{-0.4 + 0.3 * c, 25.0 * c - 40.0, p.delay}, jc::Response(), w);
        const int half = k & 1;
        for (int n = 0; n < SAMPLES; n++) {
            ref_[c][half][n] = uint32_t(w.x_re[n] & 0xFFF) | uint32_t(w.x_im[n] & 0xFFF) << 12;
            fb_[c][half][n] = uint32_t(w.y_re[n] & 0xFFF) | uint32_t(w.y_im[n] & 0xFFF) << 12;
        }
    }
}

// Inputs for the next edge: buffer data two cycles after rd_en, a row three
// to six cycles after its request, rec_ready low about a third of the time,
// the next job when its offer is due, and the settings copy that jc_top keeps,
// which follows the next job's settings only while job_ready is high.
void Bench::drive()
{
    if (read_pipe_.size() >= 2) {
        top_->rd_ref = read_pipe_.front().first;
        top_->rd_fb = read_pipe_.front().second;
        read_pipe_.pop_front();
    }
    uint64_t ref_row = random_.next() & 0xFFFFFFFFFFFFull, fb_row = random_.next() & 0xFFFFFFFFFFFFull;
    if (top_->rd_en) {
        const int c = top_->rd_chain;
        const int half_r = (top_->rd_ref_addr >> 8) & 1, row_r = top_->rd_ref_addr & 255;
        const int half_f = (top_->rd_fb_addr >> 8) & 1, row_f = top_->rd_fb_addr & 255;
        ref_row = uint64_t(ref_[c][half_r][2 * row_r]) | uint64_t(ref_[c][half_r][2 * row_r + 1]) << 24;
        fb_row = uint64_t(fb_[c][half_f][2 * row_f]) | uint64_t(fb_[c][half_f][2 * row_f + 1]) << 24;
    }
    read_pipe_.push_back({ref_row, fb_row});

    top_->cfg_ack = 0;
    if (cfg_wait_ < 0 && top_->cfg_req) {
        cfg_wait_ = 2 + int(random_.next() % 4);
        cfg_chain_ = top_->cfg_chain;
    } else if (cfg_wait_ > 0 && --cfg_wait_ == 0) {
        const jc::ChainTarget t = row(accepted_, cfg_chain_ & 3);
        uint64_t word = t.enable;
        word = (word << 8) | uint64_t(t.base_lag & 0xFF);
        word = (word << 16) | uint64_t(t.gain & 0xFFFF);
        word = (word << 16) | uint64_t(t.phase & 0xFFFF);
        word = (word << 16) | uint64_t(t.delay & 0xFFFF);
        top_->cfg_row = word;
        top_->cfg_ack = 1;
        cfg_wait_ = -1;
        // a row acknowledged while an extraction result of the job before is
        // due, and in the cycle of a result
        if (accepted_ > 0 && records_of_[size_t(accepted_ - 1)] < CHAINS)
            rows_beside_results_++;
        rows_on_results_ += top_->rootp->tb_rls_top__DOT__ext_res_valid;
    }

    for (int c = 0; c < CHAINS; c++)
        if (accepted_ >= 0 && (top_->rootp->tb_rls_top__DOT__group__DOT__deferred >> c & 1)
            && (top_->rootp->tb_rls_top__DOT__group__DOT__do_move >> c & 1))
            move_deferred_[c] = true;
    for (int c = 0; c < CHAINS; c++)
        if (top_->rootp->tb_rls_top__DOT__group__DOT__load_due >> c & 1
            && top_->rootp->tb_rls_top__DOT__group__DOT__done_waiting >> c & 1
            && top_->rootp->tb_rls_top__DOT__group__DOT__mode_run >> c & 1)
            floors_deferred_++;

    top_->rec_ready = (random_.next() % 3) != 0;

    const bool due = offered_ < int(plan_.size()) && offered_ == accepted_ + 1 && cycle_ >= offer_at_;
    top_->job_valid = due;
    if (due) {
        const JobPlan& p = plan_[size_t(offered_)];
        std::vector<int> job_bits;
        auto push = [&](uint64_t value, int width) {
            for (int i = width - 1; i >= 0; i--)
                job_bits.push_back(int((value >> i) & 1));
        };
        for (int c = CHAINS - 1; c >= 0; c--)
            push(uint64_t(p.chain[c].rho_re & 0x7F), 7);
        for (int c = CHAINS - 1; c >= 0; c--)
            push(uint64_t(p.chain[c].rho_im & 0x7F), 7);
        uint64_t present = 0, excite = 0, half = 0;
        for (int c = CHAINS - 1; c >= 0; c--) {
            present = present << 1 | p.chain[c].present;
            excite = excite << 1 | p.chain[c].excite;
            half = half << 1 | uint64_t(offered_ & 1);
        }
        push(uint64_t(100 + offered_), 16);
        push(0, 2);
        push(present, 4);
        push(excite, 4);
        push(half, 4);
        push(0, 4);
        for (int c = CHAINS - 1; c >= 0; c--)
            push(uint64_t(p.chain[c].peak & 0xFF), 8);
        auto& job = top_->job;
        constexpr int job_words = sizeof(job) / sizeof(uint32_t);
        for (int w = 0; w < job_words; w++)
            job[w] = 0;
        const int width = int(job_bits.size());
        for (int i = 0; i < width; i++)
            if (job_bits[size_t(i)])
                job[(width - 1 - i) / 32] |= uint32_t(1) << ((width - 1 - i) % 32);
    }
    if (top_->job_ready)
        top_->cfg = packed_settings(plan_[size_t(std::min(accepted_ + 1, int(plan_.size()) - 1))].settings);
}

void Bench::accept(int k)
{
    accepted_ = k;
    offered_ = k + 1;
    accept_cycle_[size_t(k)] = cycle_;
    if (k > 0 && records_of_[size_t(k - 1)] < CHAINS)
        overlapped_++;

    // The model runs the job on its own settings and rows.
    jc::EstJob job;
    job.event_id = uint16_t(100 + k);
    jc::WindowSamples samples[CHAINS];
    jc::ChainTarget targets[CHAINS];
    for (int c = 0; c < CHAINS; c++) {
        const ChainPlan& p = plan_[size_t(k)].chain[c];
        job.present[c] = p.present;
        job.excite[c] = p.present && p.excite;
        job.half[c] = k & 1;
        job.peak_lag[c] = p.peak;
        job.rho1_re[c] = p.rho_re;
        job.rho1_im[c] = p.rho_im;
        const jc::Window& w = windows_[size_t(k)][size_t(c)];
        samples[c] = {w.x_re, w.x_im, w.y_re, w.y_im};
        targets[c] = row(k, c);
    }
    model_.set_config(plan_[size_t(k)].settings);
    jc::EstRecord records[CHAINS];
    model_.run(job, samples, targets, 0, records);
    for (int c = 0; c < CHAINS; c++) {
        expected_[{k, c}].record = records[c];
        model_records_[size_t(k)][size_t(c)] = records[c];
        fractions_[size_t(k)][size_t(c)] = model_.chain(c).fraction;
        mixed_[size_t(k)][size_t(c)] = model_.chain(c).mixed;
    }

    // The window of job k + 1 goes to the half that job k - 1 has freed.
    fill_half(k + 1);

    // After a gap the next offer waits for the records, and the sweep's
    // first for job 0's span.
    if (timing_ == "burst")
        offer_at_ = cycle_ + 1;
    if (timing_ == "gap" || (timing_ == "sweep" && k == 0))
        offer_at_ = INT64_MAX;
    if (timing_ == "sweep" && k >= 1)
        offer_at_ = cycle_ + sweep_first_ + (k - 1);
}

void Bench::take_record()
{
    const auto& r = top_->rec;
    jc::EstRecord got;
    got.chain = int(bits(r, 186, 5));
    got.carrier = int(bits(r, 184, 2));
    const int flags = int(bits(r, 176, 8));
    got.flags.reacq = flags >> 7 & 1;
    got.flags.lag_moved = flags >> 6 & 1;
    got.flags.held = flags >> 5 & 1;
    got.flags.no_window = flags >> 4 & 1;
    got.flags.frozen = flags >> 3 & 1;
    got.flags.updated = flags >> 2 & 1;
    got.event_id = uint16_t(bits(r, 160, 16));
    got.gain = int16_t(bits(r, 144, 16));
    got.phase = int16_t(bits(r, 128, 16));
    got.delay = int16_t(bits(r, 112, 16));
    got.cor_gain = int16_t(bits(r, 96, 16));
    got.cor_phase = int16_t(bits(r, 80, 16));
    got.cor_delay = int16_t(bits(r, 64, 16));
    got.lag = int(sext(bits(r, 56, 8), 8));
    got.p_exp = int(sext(bits(r, 48, 8), 8));
    got.skipped = int(bits(r, 32, 16));
    got.p_diag_max = uint32_t(bits(r, 0, 32));

    const int k = int(got.event_id) - 100;
    auto it = expected_.find({k, got.chain});
    if (k < 0 || got.chain >= CHAINS || it == expected_.end() || it->second.seen) {
        fail("record of chain " + std::to_string(got.chain) + " event " + std::to_string(got.event_id) +
             " belongs to no accepted job or came twice");
        return;
    }
    it->second.seen = true;
    records_of_[size_t(k)]++;
    last_record_cycle_[size_t(k)] = cycle_;
    if (k == 0 && first_record_cycle_ < 0)
        first_record_cycle_ = cycle_;
    rtl_records_[size_t(k)][size_t(got.chain)] = got;

    jc::EstRecord want = it->second.record;
    if (fault_ == 1 && k == 5 && got.chain == 0)
        want.flags.lag_moved = !want.flags.lag_moved;
    const bool same = got.flags.bits() == want.flags.bits() && got.carrier == want.carrier &&
                      got.gain == want.gain && got.phase == want.phase && got.delay == want.delay &&
                      got.cor_gain == want.cor_gain && got.cor_phase == want.cor_phase &&
                      got.cor_delay == want.cor_delay && got.lag == want.lag && got.p_exp == want.p_exp &&
                      got.skipped == want.skipped && got.p_diag_max == want.p_diag_max;
    if (!same) {
        char text[400];
        std::snprintf(text, sizeof text,
                      "record job %d chain %d: rtl flags %02x est %d %d %d cor %d %d %d lag %d p_exp %d skipped %d "
                      "diag %u, model %02x %d %d %d %d %d %d %d %d %d %u",
                      k, got.chain, got.flags.bits(), got.gain, got.phase, got.delay, got.cor_gain, got.cor_phase,
                      got.cor_delay, got.lag, got.p_exp, got.skipped, got.p_diag_max, want.flags.bits(), want.gain,
                      want.phase, want.delay, want.cor_gain, want.cor_phase, want.cor_delay, want.lag, want.p_exp,
                      want.skipped, want.p_diag_max);
        fail(text);
    }
    if (plan_name_ == "limit" && std::abs(got.lag) > LAG_LIMIT - (fault_ == 2 ? 1 : 0))
        fail("record job " + std::to_string(k) + " chain " + std::to_string(got.chain) + " lag " +
             std::to_string(got.lag) + " beyond the limit of " + std::to_string(LAG_LIMIT));
}

void Bench::tick()
{
    drive();
    top_->est_clk = 0;
    top_->eval();
    const bool take = top_->est_rst_n && top_->rec_valid && top_->rec_ready;
    const bool accepted = top_->est_rst_n && top_->job_valid && top_->job_ready;
    top_->est_clk = 1;
    top_->eval();
    cycle_++;
    if (take)
        take_record();
    if (accepted)
        accept(offered_);
}

// The scenario each chain was made for must show in the model's records, so
// a plan that no longer reaches its case fails instead of passing idly. The
// re-acquired chain's held records follow the setting of the deciding job.
int Bench::scenario_checks()
{
    const int jobs = int(plan_.size());
    auto flags = [&](int k, int c) { return model_records_[size_t(k)][size_t(c)].flags; };
    int failed = 0;
    auto expect = [&](bool ok, const char* what) {
        std::printf("%s scenario: %s\n", ok ? "shown" : "MISSING", what);
        failed += !ok;
    };
    const int threshold = 4 * plan_[std::min<size_t>(4, plan_.size() - 1)].settings.move_threshold;

    if (plan_name_ == "script") {
        // Under the move before window k + 1 job 5 moves the lag, so job 6's
        // peak is near. Under the move before window k + 2 job 6 re-acquires
        // and the move is cancelled.
        const bool next_window = flags(5, 0).lag_moved && !flags(6, 0).reacq;
        const bool window_after = !flags(5, 0).lag_moved && flags(6, 0).reacq && !flags(6, 0).lag_moved &&
                                  !flags(7, 0).lag_moved;
        expect(jobs > 10 && fractions_[4][0] > threshold && fractions_[5][0] > threshold &&
                   (next_window || window_after),
               "chain 0 fits beyond the threshold in jobs 4 and 5 with far peaks in jobs 4 to 6 (L2)");
        std::printf("  chain 0 fractions of jobs 3 to 7: %d %d %d %d %d (threshold %d), flags %02x %02x %02x %02x %02x\n",
                    fractions_[3][0], fractions_[4][0], fractions_[5][0], fractions_[6][0], fractions_[7][0], threshold,
                    flags(3, 0).bits(), flags(4, 0).bits(), flags(5, 0).bits(), flags(6, 0).bits(), flags(7, 0).bits());
        std::printf("  chain 0's move decided in job 5 is %s\n",
                    next_window    ? "made in job 5 (move before window k + 1)"
                    : window_after ? "cancelled by job 6's re-acquisition (move before window k + 2)"
                                   : "neither made nor cancelled");
        expect(flags(0, 1).reacq && flags(1, 1).held && flags(2, 1).frozen && !flags(2, 1).held,
               "chain 1's hold ends on job 1's update and job 2 is frozen and not held (L3)");
        int held = 0;
        for (int k = 5; k < jobs; k++)
            held += rtl_records_[size_t(k)][2].flags.held;
        const int want = plan_[5].settings.hold_windows + (fault_ == 2 ? 1 : 0);
        expect(flags(5, 2).reacq && held == want && rtl_records_[5][2].flags.reacq,
               "chain 2 re-acquires in job 5 and its records are held for job 5's hold_windows (L5)");
        if (held != want)
            std::printf("  chain 2 held %d records from job 5, hold_windows %d\n", held, want);

        // The move settles with the exponent stepped and the correction held,
        // and a held window counts no move. In a burst the move is decided
        // while the chain's result of the job before is still out.
        int moves = 0, held_after = 0, held_beyond = 0;
        for (int k = 0; k < jobs; k++)
            moves += rtl_records_[size_t(k)][1].flags.lag_moved;
        for (int k = 7; k < jobs; k++) {
            held_after += rtl_records_[size_t(k)][1].flags.held;
            held_beyond += rtl_records_[size_t(k)][1].flags.held && std::abs(fractions_[size_t(k)][1]) > threshold;
        }
        const int hold_after = plan_[7].settings.hold_windows;
        expect(moves == 1 && rtl_records_[7][1].flags.lag_moved && rtl_records_[7][1].lag == -1
                   && rtl_records_[7][1].p_exp == std::min(rtl_records_[6][1].p_exp + jc::MOVE_EXPONENT_STEP,
                                                           jc::EXPONENT_MAX)
                   && held_after == hold_after && held_beyond >= 2 && (timing_ != "burst" || move_deferred_[1]),
               "chain 1 moves to lag -1 in job 7 with its exponent stepped, its records held for job 7's "
               "hold_windows and no move counted while held (G1)");
        std::printf("  chain 1: %d moves, record exponents %d and %d in jobs 6 and 7, %d held from job 7 "
                    "(hold_windows %d), %d of them beyond the threshold, move decided beside the last result: %s\n",
                    moves, rtl_records_[6][1].p_exp, rtl_records_[7][1].p_exp, held_after, hold_after, held_beyond,
                    move_deferred_[1] ? "yes" : "no");
    }
    if (plan_name_ == "load") {
        auto restarts = [&](int c) {
            std::vector<int> at;
            for (int k = 0; k < jobs; k++)
                if (model_records_[size_t(k)][size_t(c)].flags.load_changed)
                    at.push_back(k);
            return at;
        };
        auto held = [&](int c, int first, int last) {
            int n = 0;
            for (int k = first; k <= last; k++)
                n += rtl_records_[size_t(k)][size_t(c)].flags.held;
            return n;
        };
        const int shift = fault_ == 2 ? 1 : 0;
        const std::vector<int> at0 = restarts(0), at3 = restarts(3);
        expect(at0 == std::vector<int>{48 + shift} && held(0, 40, jobs - 1) == jobs - 40 && held(0, 30, 39) == 0 &&
                   rtl_records_[48][0].p_exp >= jc::LOAD_RESTART_EXPONENT &&
                   rtl_records_[47][0].p_exp < jc::LOAD_RESTART_EXPONENT,
               "chain 0 changes load in job 40, is held from then on and restarts in job 48 with E raised to 3");
        std::printf("  chain 0: exponents %d and %d in jobs 47 and 48, %d of %d records held from job 40\n",
                    rtl_records_[47][0].p_exp, rtl_records_[48][0].p_exp, held(0, 40, jobs - 1), jobs - 40);
        auto mixed = [&](int c, int first, int last) {
            int n = 0;
            for (int k = first; k <= last; k++)
                n += mixed_[size_t(k)][size_t(c)];
            return n;
        };
        int moves = 0;
        for (int k = 0; k < jobs; k++)
            moves += model_records_[size_t(k)][1].flags.lag_moved;
        const int settled = 38 + jc::LOAD_STEADY_WINDOWS;
        expect(restarts(1) == std::vector<int>{settled} && moves == 1 && rtl_records_[36][1].flags.lag_moved &&
                   mixed(1, 38, settled - 1) == settled - 38 && held(1, 36, jobs - 1) == jobs - 36 &&
                   rtl_records_[size_t(settled)][1].p_exp >= jc::LOAD_RESTART_EXPONENT,
               "chain 1 moves its lag in the job of its change, returns to its load in job 38, is held while mixed "
               "and restarts in job 70");
        expect(restarts(2).empty() && model_records_[44][2].flags.reacq && held(2, 40, 43) == 4,
               "chain 2 re-acquires during its confirmation and restarts nothing");
        expect(mixed(2, 44, 52) == 0 && mixed(2, 53, jobs - 1) == jobs - 53 && held(2, 46, jobs - 1) == 0,
               "chain 2 is mixed from job 53 and its fit close to the lag is released");
        std::printf("  chain 1: %d of %d jobs mixed from job 38, fraction %d in job 60; chain 2: %d of %d mixed "
                    "from job 53, fraction %d in job 60\n",
                    mixed(1, 38, jobs - 1), jobs - 38, fractions_[60][1], mixed(2, 53, jobs - 1), jobs - 53,
                    fractions_[60][2]);
        expect(at3 == std::vector<int>{59} && held(3, 48, jobs - 1) > 0,
               "chain 3 counts only its exciting windows and restarts in job 59");
        expect(timing_ != "burst" || floors_deferred_ > 0,
               "a hold floor waits for the chain's result of the job before");
        std::printf("  restarts in jobs %s and %s, %d load decisions while the chain's result was out\n",
                    at0.empty() ? "none" : std::to_string(at0[0]).c_str(),
                    at3.empty() ? "none" : std::to_string(at3[0]).c_str(), floors_deferred_);
    }
    if (plan_name_ == "limit") {
        bool at_limit = true;
        for (int k = 2; k < jobs; k++)
            at_limit = at_limit && rtl_records_[size_t(k)][0].lag == LAG_LIMIT &&
                       rtl_records_[size_t(k)][1].lag == -LAG_LIMIT;
        expect(at_limit && fractions_[2][0] > threshold && fractions_[2][1] < -threshold,
               "chains 0 and 1 fit beyond the threshold and stay at lags 96 and -96 (L6)");
        expect(rtl_records_[size_t(jobs - 1)][3].lag == -LAG_LIMIT && rtl_records_[2][2].lag == LAG_LIMIT,
               "chain 2 acquires at 96 from a base lag of 110 and chain 3 re-acquires at -96 from a peak of -120 (L6)");
    }
    return failed;
}

int Bench::run()
{
    int jobs = 0;
    if (plan_name_ == "script") {
        jobs = timing_ == "sweep" ? 12 : 14;
        plan_ = script_plan(jobs);
    } else if (plan_name_ == "limit") {
        jobs = 10;
        plan_ = limit_plan(jobs);
    } else if (plan_name_ == "load") {
        jobs = LOAD_JOBS;
        plan_ = load_plan(jobs);
    } else {
        std::printf("FAIL unknown plan %s\n", plan_name_.c_str());
        return 1;
    }
    if (timing_ != "gap" && timing_ != "burst" && timing_ != "sweep") {
        std::printf("FAIL unknown timing %s\n", timing_.c_str());
        return 1;
    }

    // The sweep repeats the script's chain modes over every cycle offset of
    // the next offer, from 300 cycles before job 0's first record to 50
    // after its last, with job 0 run alone. Its jobs alternate hold_windows
    // and move_threshold, so a decision on the next job's settings shows.
    windows_.resize(plan_.size());
    model_records_.resize(plan_.size());
    fractions_.resize(plan_.size());
    mixed_.resize(plan_.size());
    rtl_records_.resize(plan_.size());
    accept_cycle_.assign(plan_.size(), -1);
    last_record_cycle_.assign(plan_.size(), -1);
    records_of_.assign(plan_.size(), 0);

    jc::ChainTarget rows[CHAINS];
    for (int c = 0; c < CHAINS; c++)
        rows[c] = row(0, c);
    model_.set_config(plan_[0].settings);
    model_.power_up(rows);
    fill_half(0);

    top_->cfg = packed_settings(plan_[0].settings);
    top_->est_rst_n = 0;
    top_->rec_ready = 1;
    for (int i = 0; i < 5; i++)
        tick();
    top_->est_rst_n = 1;
    offer_at_ = cycle_ + 20;

    bool calibrated = false;
    for (;;) {
        tick();
        const int done = accepted_ >= 0 ? records_of_[size_t(accepted_)] : 0;
        if (timing_ == "gap" && accepted_ >= 0 && done == CHAINS && offer_at_ == INT64_MAX)
            offer_at_ = cycle_ + 1500 + 37 * accepted_;
        if (timing_ == "sweep" && !calibrated && accepted_ == 0 && done == CHAINS) {
            // Job 0 alone gives the span of its results.
            calibrated = true;
            sweep_first_ = first_record_cycle_ - accept_cycle_[0] - 300;
            sweep_last_ = last_record_cycle_[0] - accept_cycle_[0] + 50;
            const int offsets = int(sweep_last_ - sweep_first_ + 1);
            std::printf("sweep of %d offsets, %lld to %lld cycles after each accept\n", offsets,
                        (long long)sweep_first_, (long long)sweep_last_);
            const std::vector<JobPlan> base = script_plan(12);
            plan_.resize(size_t(offsets + 1));
            for (int k = 1; k <= offsets; k++) {
                plan_[size_t(k)] = base[size_t(k % 12)];
                plan_[size_t(k)].settings.hold_windows = 2 + k % 2;
                plan_[size_t(k)].settings.move_threshold = k % 3 == 0 ? 1000 : 614;
            }
            jobs = int(plan_.size());
            windows_.resize(plan_.size());
            model_records_.resize(plan_.size());
            fractions_.resize(plan_.size());
            mixed_.resize(plan_.size());
            rtl_records_.resize(plan_.size());
            accept_cycle_.resize(plan_.size(), -1);
            last_record_cycle_.resize(plan_.size(), -1);
            records_of_.resize(plan_.size(), 0);
            fill_half(1);
            offer_at_ = accept_cycle_[0] + sweep_first_;
        }
        if (accepted_ == jobs - 1 && records_of_[size_t(jobs - 1)] == CHAINS)
            break;
        if (cycle_ >= int64_t(accepted_ + 2) * 40000 + 100000) {
            fail("no progress: job " + std::to_string(accepted_ + 1) + " not accepted or records missing");
            break;
        }
    }

    int missing = 0;
    for (const auto& [key, e] : expected_)
        missing += !e.seen;
    if (accepted_ != jobs - 1 || missing)
        fail(std::to_string(accepted_ + 1) + " of " + std::to_string(jobs) + " jobs accepted, " +
             std::to_string(missing) + " records missing");

    int64_t records = 0;
    for (int n : records_of_)
        records += n;
    std::printf("%s %s: %d jobs, %lld records compared, %d jobs accepted before the last record of the job "
                "before, %d rows acknowledged while results of the job before were due, %d of them in the cycle "
                "of a result, %lld cycles\n",
                plan_name_.c_str(), timing_.c_str(), jobs, (long long)records, overlapped_, rows_beside_results_,
                rows_on_results_, (long long)cycle_);
    int missing_scenarios = timing_ == "sweep" ? 0 : scenario_checks();

    // Once the next job may start before the records of the last one, the
    // sweep must fetch rows while results are due.
    if (timing_ == "sweep" && overlapped_ > 0 && rows_on_results_ == 0) {
        std::printf("MISSING scenario: jobs overlap but no row came in the cycle of a result (L4)\n");
        missing_scenarios++;
    }
    if (errors_ || missing_scenarios) {
        std::printf("FAIL %d mismatches, %d scenarios missing\n", errors_, missing_scenarios);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::printf("usage: tb_jobseq script|limit|load gap|burst|sweep [FAULT]\n");
        return 2;
    }
    Bench bench(argv[1], argv[2], argc > 3 ? std::atoi(argv[3]) : 0);
    return bench.run();
}
