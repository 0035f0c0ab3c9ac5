#include "Vjc_group_solo.h"
#include "Vjc_group_solo___024root.h"
#include "verilated.h"

#include "tracker/correlator.h"
#include "tracker/tables.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

// Signals inside the group and its correlator, under the unit-test top.
#define IN_GROUP(root, name) (root)->jc_group_solo__DOT__group__DOT__##name
#define IN_CORR(root, name) (root)->jc_group_solo__DOT__share__DOT__u_corr__DOT__##name

namespace {

constexpr int GROUP = 2;
constexpr int SAMPLES = 512;
constexpr int ROWS = 256;
constexpr int TIMEOUT = 3687;

// BIT FIELDS OF THE PACKED PORTS

template <std::size_t N>
void put_bits(VlWide<N>& word, int low, int width, uint64_t value)
{
    for (int i = 0; i < width; i++) {
        const int bit = low + i;
        const uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1)
            word[bit / 32] |= mask;
        else
            word[bit / 32] &= ~mask;
    }
}

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& word, int low, int width)
{
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
        const int bit = low + i;
        value |= uint64_t((word[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

// ONE CYCLE OF THE DEFRAMER BUS

struct BusCycle {
    bool start = false, row_valid = false, done = false, ok = false;
    int chain = 0, carrier = 0, event = 0;
    int row = 0;
    uint64_t ref_row = 0, fb_row = 0;
    bool last_of_group = false;   // done of the group's last frame of an event
    bool reset_here = false;      // est_rst_n low for three cycles from here
    bool done_next = false;       // pulse a held job_done in the next cycle
};

void drive_bus(Vjc_group_solo& dut, const BusCycle& c)
{
    auto& w = dut.dfr;
    for (int i = 0; i < 5; i++)
        w[i] = 0;
    put_bits(w, 159, 1, c.start);
    put_bits(w, 158, 1, c.row_valid);
    put_bits(w, 157, 1, c.done);
    put_bits(w, 156, 1, c.ok);
    put_bits(w, 111, 16, c.event);
    put_bits(w, 109, 2, c.carrier);
    put_bits(w, 104, 5, c.chain);
    put_bits(w, 96, 8, c.row);
    put_bits(w, 48, 48, c.ref_row);
    put_bits(w, 0, 48, c.fb_row);
}

// WINDOWS

struct Window {
    std::vector<int16_t> x_re, x_im, y_re, y_im;
};

int16_t clip12(double v)
{
    long r = std::lround(v);
    if (r > 2047) r = 2047;
    if (r < -2048) r = -2048;
    return int16_t(r);
}

// Windows of several kinds so that the spectrum check sees narrow, wide,
// idle, saturated and two-block spectra.
Window make_window(std::mt19937& rng, int kind, int delay)
{
    std::normal_distribution<double> normal(0.0, 1.0);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    Window w;
    w.x_re.resize(SAMPLES);
    w.x_im.resize(SAMPLES);
    w.y_re.resize(SAMPLES);
    w.y_im.resize(SAMPLES);

    std::vector<double> re(SAMPLES + 64), im(SAMPLES + 64);
    const double width = 0.05 + 0.9 * uniform(rng);
    double state_re = 0, state_im = 0;
    const double tone = 2 * M_PI * (uniform(rng) - 0.5);
    for (size_t n = 0; n < re.size(); n++) {
        double a = normal(rng), b = normal(rng);
        switch (kind) {
        case 0:   // white
            break;
        case 1:   // low-pass of random width
            state_re = (1 - width) * state_re + width * a;
            state_im = (1 - width) * state_im + width * b;
            a = state_re / std::sqrt(width);
            b = state_im / std::sqrt(width);
            break;
        case 2:   // one tone
            a = 2 * std::cos(tone * n);
            b = 2 * std::sin(tone * n);
            break;
        case 3:   // idle
            a = b = 0;
            break;
        case 4:   // two blocks at plus and minus a quarter of the rate
            a = normal(rng) * std::cos(M_PI / 2 * n) * 1.4;
            b = normal(rng) * std::cos(M_PI / 2 * n) * 1.4;
            break;
        default:  // small, close to the energy limit
            a *= 0.02;
            b *= 0.02;
            break;
        }
        re[n] = a * 500;
        im[n] = b * 500;
    }
    for (int n = 0; n < SAMPLES; n++) {
        w.x_re[n] = clip12(re[n + 32]);
        w.x_im[n] = clip12(im[n + 32]);
        const int m = n + 32 - delay;
        w.y_re[n] = clip12(0.8 * re[m] + 40 * normal(rng));
        w.y_im[n] = clip12(0.8 * im[m] + 40 * normal(rng));
    }
    return w;
}

uint64_t pack_row(const std::vector<int16_t>& re, const std::vector<int16_t>& im, int row)
{
    auto sample = [&](int n) {
        return (uint64_t(uint16_t(im[n]) & 0xfff) << 12) | (uint64_t(uint16_t(re[n]) & 0xfff));
    };
    return sample(2 * row) | (sample(2 * row + 1) << 24);
}

// FRAMES ON THE BUS

enum class Fault { NONE, BAD, CUT, CARRIER };

struct Frame {
    int chain, event, carrier;
    Fault fault;
    int gap_before;       // idle cycles before the start
    bool expect = true;   // an own good frame that must reach the job
    bool done_next = false;
    bool no_done = false;     // its done comes with the next frame's start
    bool carries_done = false;
};

struct Expect {
    bool sent_ok = false;     // a good frame of this chain was accepted
    int window = -1;          // index into windows
};

struct Tb {
    Vjc_group_solo dut;
    std::mt19937 rng;
    uint64_t cycle = 0;
    int errors = 0;
    int8_t lag[4] = {0, 3, -5, 20};
    int model_lag_offset = 0;     // planted fault: the model centres chain 1 elsewhere

    std::vector<Window> windows;
    std::map<int, std::map<int, int>> good;       // event -> chain -> window
    std::deque<BusCycle> bus;
    size_t start_index = 0;       // bus position of the last queued start

    // estimator model
    bool busy = false;
    struct Job {
        int event, carrier, present, excite, half, peak_far;
        int peak_lag[4];
        int rho1_re[4], rho1_im[4];
    } job{};
    int read_chain = 0, read_row = 0, read_wait = 0;
    std::deque<std::pair<int, int>> reads;        // chain, row awaiting data
    bool done_pending = false;
    bool hold_done = false, trigger_done = false;
    int ready_percent = 100;
    int last_event = -1;
    int jobs = 0;
    std::vector<int> job_events;

    // counters from the status pulses
    std::map<std::string, int> counts;

    // timing
    uint64_t take_cycle = 0, last_done_cycle = 0;
    bool waiting_job = false, was_valid = false;
    std::vector<int> window_cycles, job_latency;

    // correlator internals at each finish, by {chain, half}
    struct Inside {
        int peak, far, rho1, rho2;
        int64_t r0, r1_re, r1_im, r2_re, r2_im;
    };
    std::map<int, Inside> inside;
    int inside_checked = 0;

    explicit Tb(uint32_t seed) : rng(seed) {}

    void error(const char* what)
    {
        if (errors < 20)
            std::printf("ERROR cycle %llu: %s\n", (unsigned long long)cycle, what);
        errors++;
    }

    void queue_frame(const Frame& f, const Window* w)
    {
        for (int i = 0; i < f.gap_before; i++)
            bus.push_back(BusCycle{});
        start_index = bus.size();
        BusCycle s;
        s.start = true;
        s.done = s.ok = f.carries_done;
        s.done_next = f.done_next;
        s.chain = f.chain;
        s.event = f.event & 0xffff;
        s.carrier = f.carrier;
        bus.push_back(s);
        const int rows = (f.fault == Fault::CUT) ? 100 : ROWS;
        for (int r = 0; r < rows; r++) {
            if (rng() % 5 == 0)
                bus.push_back(BusCycle{});
            BusCycle c;
            c.row_valid = true;
            c.row = r;
            if (w) {
                c.ref_row = pack_row(w->x_re, w->x_im, r);
                c.fb_row = pack_row(w->y_re, w->y_im, r);
            } else {
                c.ref_row = (uint64_t(rng()) << 16) ^ rng();
                c.fb_row = (uint64_t(rng()) << 16) ^ rng();
            }
            bus.push_back(c);
        }
        if (f.fault != Fault::CUT && !f.no_done) {
            BusCycle d;
            d.done = true;
            d.last_of_group = f.chain == 4 * GROUP + 3;
            d.ok = f.fault == Fault::NONE || f.fault == Fault::CARRIER;
            bus.push_back(d);
        }
    }

    // One frame of any chain. Own frames carry a window.
    void send(Frame f)
    {
        const bool own = f.chain / 4 == GROUP;
        if (!own) {
            queue_frame(f, nullptr);
            return;
        }
        const int kind = rng() % 6;
        const int delay = std::max(-29, std::min(29, int(lag[f.chain % 4]))) + int(rng() % 5) - 2;
        windows.push_back(make_window(rng, kind, delay));
        queue_frame(f, &windows.back());
        if (f.expect && f.fault == Fault::NONE)
            good[f.event][f.chain % 4] = int(windows.size()) - 1;
    }

    // An event of frames for chains 0 to last. Faults apply to this group's
    // chains only.
    void queue_event(int event, const std::vector<Fault>& faults, int carrier = 0, int last = 31,
                     bool expect = true)
    {
        for (int chain = 0; chain <= last; chain++) {
            const bool own = chain / 4 == GROUP;
            Frame f{chain, event, carrier, own ? faults[chain % 4] : Fault::NONE, 8 + int(rng() % 8)};
            f.expect = expect;
            if (f.fault == Fault::CARRIER)
                f.carrier = carrier ^ 1;
            send(f);
        }
    }

    void idle(int cycles)
    {
        for (int i = 0; i < cycles; i++)
            bus.push_back(BusCycle{});
    }

    // ESTIMATOR
    void estimator_inputs()
    {
        dut.job_ready = (rng() % 100) < unsigned(ready_percent);
        dut.job_done = 0;
        dut.rd_en = 0;
        if (done_pending) {
            dut.job_done = 1;
            done_pending = false;
            busy = false;
            return;
        }
        if (!busy)
            return;
        if (read_wait > 0) {
            read_wait--;
            return;
        }
        while (read_chain < 4 && !((job.present >> read_chain) & 1))
            read_chain++;
        if (read_chain == 4) {
            if (reads.empty() && (!hold_done || trigger_done)) {
                done_pending = !trigger_done;
                if (trigger_done) {
                    dut.job_done = 1;
                    busy = false;
                    trigger_done = false;
                    hold_done = false;
                }
            }
            return;
        }
        const int half = (job.half >> read_chain) & 1;
        dut.rd_en = 1;
        dut.rd_chain = read_chain;
        dut.rd_ref_addr = (half << 8) | read_row;
        dut.rd_fb_addr = (half << 8) | read_row;
        reads.push_back({read_chain, read_row});
        read_wait = 6;
        if (++read_row == ROWS) {
            read_row = 0;
            read_chain++;
        }
    }

    void accept_job()
    {
        // est_job_t may still end in 64 bits of spectrum, which stay zero
        const auto& j = dut.job;
        constexpr int base = sizeof(dut.job) >= 5 * sizeof(uint32_t) ? 64 : 0;
        job.event = int(get_bits(j, base + 50, 16));
        job.carrier = int(get_bits(j, base + 48, 2));
        job.present = int(get_bits(j, base + 44, 4));
        job.excite = int(get_bits(j, base + 40, 4));
        job.half = int(get_bits(j, base + 36, 4));
        job.peak_far = int(get_bits(j, base + 32, 4));
        for (int c = 0; c < 4; c++) {
            job.peak_lag[c] = int(int8_t(get_bits(j, base + 8 * c, 8)));
            job.rho1_im[c] = int(int8_t(get_bits(j, base + 66 + 7 * c, 7) << 1)) >> 1;
            job.rho1_re[c] = int(int8_t(get_bits(j, base + 94 + 7 * c, 7) << 1)) >> 1;
        }
        if (base && get_bits(j, 0, 64) != 0)
            error("spectrum field not zero");
        busy = true;
        read_chain = 0;
        read_row = 0;
        read_wait = 0;
        jobs++;
        job_events.push_back(job.event);

        if (job.event <= last_event)
            error("job events not ascending");
        last_event = job.event;

        // presence and correlator results
        const auto& expected = good[job.event];
        int present = 0;
        for (auto& [c, w] : expected)
            present |= 1 << c;
        if (present != job.present) {
            char text[120];
            std::snprintf(text, sizeof text, "event %d present %x, expected %x", job.event, job.present, present);
            error(text);
        }
        for (auto& [c, index] : expected) {
            if (!((job.present >> c) & 1))
                continue;
            const Window& w = windows[index];
            jc::CorrConfig config;
            const int centre = lag[c] + (c == 1 ? model_lag_offset : 0);
            const auto r = jc::correlate(w.x_re.data(), w.x_im.data(), w.y_re.data(), w.y_im.data(), centre, config);
            const int excite = (job.excite >> c) & 1, far = (job.peak_far >> c) & 1;
            auto found = inside.find(c * 2 + ((job.half >> c) & 1));
            if (found == inside.end()) {
                error("no correlator record for a present chain");
            } else {
                const Inside& in = found->second;
                inside_checked++;
                if (in.peak != r.peak_strength || in.far != r.far_strength || in.rho1 != r.rho1 ||
                    in.rho2 != r.rho2 || in.r0 != r.r0 || in.r1_re != r.r1_re || in.r1_im != r.r1_im ||
                    in.r2_re != r.r2_re || in.r2_im != r.r2_im) {
                    char text[240];
                    std::snprintf(text, sizeof text,
                                  "event %d chain %d inside: peak %d far %d rho %d %d r0 %lld, model %d %d %d %d %lld",
                                  job.event, c, in.peak, in.far, in.rho1, in.rho2, (long long)in.r0, r.peak_strength,
                                  r.far_strength, r.rho1, r.rho2, (long long)r.r0);
                    error(text);
                }
                if (r.rho1 == 63)
                    counts["model rho1 63"]++;
                if (r.r0 == 0)
                    counts["model idle"]++;
            }
            counts[r.excite ? "model excite" : "model frozen"]++;
            if (job.rho1_re[c] != r.rho1_re || job.rho1_im[c] != r.rho1_im) {
                char text[160];
                std::snprintf(text, sizeof text, "event %d chain %d: rho1 parts %d %d, model %d %d", job.event, c,
                              job.rho1_re[c], job.rho1_im[c], r.rho1_re, r.rho1_im);
                error(text);
            }
            if (r.rho1_re < 0 && r.rho1_im < 0)
                counts["model rho1 parts negative"]++;
            if (std::abs(r.rho1_re) == 63 || std::abs(r.rho1_im) == 63)
                counts["model rho1 part 63"]++;
            if (excite != int(r.excite) || far != int(r.peak_far) || job.peak_lag[c] != int(int8_t(r.peak_lag))) {
                char text[200];
                std::snprintf(text, sizeof text,
                              "event %d chain %d: excite %d far %d lag %d, model %d %d %d "
                              "(peak %d far %d r0 %lld rho %d %d)",
                              job.event, c, excite, far, job.peak_lag[c], r.excite, r.peak_far, r.peak_lag,
                              r.peak_strength, r.far_strength, (long long)r.r0, r.rho1, r.rho2);
                error(text);
            }
        }
    }

    void step()
    {
        // inputs for this cycle
        if (!bus.empty() && bus.front().reset_here)
            reset_left = 3;
        dut.est_rst_n = reset_left == 0;
        if (reset_left > 0) {
            reset_left--;
            busy = false;
            reads.clear();
            read_history.clear();
            done_pending = false;
            waiting_job = false;
        }
        if (!bus.empty()) {
            drive_bus(dut, bus.front());
            if (bus.front().done_next)
                next_trigger = true;
            if (bus.front().last_of_group) {
                last_done_cycle = cycle;
                waiting_job = true;
            }
            bus.pop_front();
        } else {
            drive_bus(dut, BusCycle{});
        }
        trigger_done = trigger_done || pending_trigger;
        pending_trigger = next_trigger;
        next_trigger = false;
        estimator_inputs();
        if (!dut.est_rst_n) {
            dut.rd_en = 0;
            dut.job_done = 0;
        }
        const bool read_now = dut.rd_en;
        const bool take = dut.job_valid && dut.job_ready && !busy;
        if (dut.job_valid && dut.job_ready && busy)
            error("job offered while one is in progress");

        dut.est_clk = 0;
        dut.eval();
        auto* r = dut.rootp;
        if (IN_GROUP(r, corr_rd_request) && !IN_GROUP(r, corr_rd_grant))
            refused++;

        // the meetings of the model cases, seen inside the scheduler
        if (IN_GROUP(r, u_sched__DOT__open) && IN_GROUP(r, u_sched__DOT__expired)) {
            if (IN_GROUP(r, u_sched__DOT__writer_stays))
                counts["meet due writing"]++;
            if (IN_GROUP(r, u_sched__DOT__joining_ok))
                counts["meet due join"]++;
        }
        if (IN_GROUP(r, u_sched__DOT__end_good) && IN_GROUP(r, u_sched__DOT__start) &&
            IN_GROUP(r, u_sched__DOT__arrive_close))
            counts["meet done close"]++;
        if (take)
            accept_job();
        dut.est_clk = 1;
        dut.eval();
        cycle++;

        // correlator time per window and job latency
        auto* root = dut.rootp;
        if (IN_GROUP(root, corr_take))
            take_cycle = cycle;
        if (IN_GROUP(root, corr_finish)) {
            window_cycles.push_back(int(cycle - take_cycle));
            auto wide = [](uint32_t v) { return int64_t(int32_t(v << 10) >> 10); };
            Inside in;
            in.peak = IN_CORR(root, peak_strength);
            in.far = IN_CORR(root, far_strength);
            in.rho1 = IN_CORR(root, saturate)[0] ? 63 : IN_CORR(root, rho)[0];
            in.rho2 = IN_CORR(root, saturate)[1] ? 63 : IN_CORR(root, rho)[1];
            in.r0 = IN_CORR(root, r0);
            // r = (1 - j)·R for the turned sums R kept by the correlator
            const int64_t turned1_re = wide(IN_CORR(root, turned1_re));
            const int64_t turned1_im = wide(IN_CORR(root, turned1_im));
            const int64_t turned2_re = wide(IN_CORR(root, turned2_re));
            const int64_t turned2_im = wide(IN_CORR(root, turned2_im));
            in.r1_re = turned1_re + turned1_im;
            in.r1_im = turned1_im - turned1_re;
            in.r2_re = turned2_re + turned2_im;
            in.r2_im = turned2_im - turned2_re;
            inside[IN_CORR(root, rd_chain) * 2 + IN_CORR(root, half)] = in;
        }
        if (dut.job_valid && !was_valid && waiting_job) {
            job_latency.push_back(int(cycle - last_done_cycle));
            waiting_job = false;
        }
        was_valid = dut.job_valid;

        // read data comes back two cycles after rd_en
        read_history.push_back(read_now);
        if (read_history.size() > 2)
            read_history.pop_front();
        if (read_history.size() == 2 && read_history.front()) {
            auto [c, row] = reads.front();
            reads.pop_front();
            const int index = good[job.event][c];
            const Window& w = windows[index];
            const uint64_t ref = dut.rd_ref;
            const uint64_t fb = dut.rd_fb;
            if (ref != pack_row(w.x_re, w.x_im, row) || fb != pack_row(w.y_re, w.y_im, row)) {
                char text[100];
                std::snprintf(text, sizeof text, "event %d chain %d row %d read data differs", job.event, c, row);
                error(text);
            }
        }

        // status pulses
        const uint32_t s = dut.stat;
        static const char* names[] = {"partial", "closed_empty", "closed_timeout", "failed", "drop_carrier",
                                      "drop_duplicate", "drop_stale", "drop_busy", "accepted"};
        for (int i = 0; i < 9; i++)
            if ((s >> (8 + i)) & 1)
                counts[names[i]]++;
    }
    std::deque<bool> read_history;
    int reset_left = 0;
    bool next_trigger = false, pending_trigger = false;
    int refused = 0;

    // group_cfg_t: timeout, energy_min, peak_min, margin_shift, rho1_max, rho2_tol
    void set_timeout(int cycles)
    {
        dut.cfg = (uint64_t(cycles) << 46) | (uint64_t(16384) << 24) | (uint64_t(128) << 14) | (uint64_t(3) << 12) |
                  (uint64_t(58) << 6) | uint64_t(13);
    }

    void reset()
    {
        dut.est_rst_n = 0;
        dut.est_clk = 0;
        set_timeout(TIMEOUT);
        uint32_t lags = 0;
        for (int c = 0; c < 4; c++)
            lags |= uint32_t(uint8_t(lag[c])) << (8 * c);
        dut.lag = lags;
        drive_bus(dut, BusCycle{});
        dut.job_ready = 0;
        dut.job_done = 0;
        dut.rd_en = 0;
        for (int i = 0; i < 4; i++) {
            dut.est_clk = !dut.est_clk;
            dut.eval();
        }
        dut.est_rst_n = 1;
        dut.eval();
    }

    void run_until_empty(int tail)
    {
        while (!bus.empty())
            step();
        for (int i = 0; i < tail; i++)
            step();
    }
};

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    const int events = argc > 1 ? std::atoi(argv[1]) : 12;
    const uint32_t seed = argc > 2 ? uint32_t(std::atoi(argv[2])) : 1;
    const std::string plant = argc > 3 ? argv[3] : "";

    Tb tb(seed);

    // Seeds other than 1 draw lags over the whole signed range, so that the
    // correlator's step range reaches past both ends of the window.
    if (seed != 1)
        for (auto& l : tb.lag)
            l = int8_t(tb.rng() & 0xff);
    tb.reset();
    if (plant == "lag")
        tb.model_lag_offset = 1;

    auto expect = [&](const char* what, int got, int wanted) {
        if (got != wanted) {
            char text[120];
            std::snprintf(text, sizeof text, "%s: %d, expected %d", what, got, wanted);
            tb.error(text);
        }
    };
    auto count = [&](const char* name) { return tb.counts[name]; };

    // NORMAL EVENTS
    int event = 100;
    for (int i = 0; i < events; i++) {
        tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
        tb.idle(2000);
        if (plant == "data" && i == 0) {
            Window& w = tb.windows[tb.windows.size() - 3];
            w.x_re[100] = int16_t(-w.x_re[100] - 1);
        }
    }
    tb.run_until_empty(20000);
    expect("jobs of normal events", tb.jobs, events);
    const std::vector<int> normal_windows = tb.window_cycles, normal_latency = tb.job_latency;

    // BURST
    // Events back to back, so that estimator reads meet the correlator.
    int jobs = tb.jobs;
    for (int i = 0; i < 6; i++)
        tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    tb.run_until_empty(30000);
    expect("jobs of the burst", tb.jobs - jobs, 6);
    expect("frames without a half in the burst", count("drop_busy"), 0);

    // LOST AND DAMAGED FRAMES
    jobs = tb.jobs;
    tb.queue_event(event++, {Fault::NONE, Fault::BAD, Fault::NONE, Fault::NONE});
    tb.idle(2000);
    tb.queue_event(event++, {Fault::CUT, Fault::NONE, Fault::NONE, Fault::CARRIER});
    tb.idle(2000);
    tb.queue_event(event++, {Fault::BAD, Fault::BAD, Fault::BAD, Fault::BAD});
    tb.idle(2000);
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    tb.run_until_empty(20000);
    expect("jobs of the fault events", tb.jobs - jobs, 3);
    expect("empty events", count("closed_empty"), 1);
    expect("carrier drops", count("drop_carrier"), 1);

    // TIMEOUT
    // The group's last chain is missing and no later group follows.
    jobs = tb.jobs;
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE}, 0, 4 * GROUP + 2);
    tb.run_until_empty(12000);
    expect("jobs after a timeout", tb.jobs - jobs, 1);
    expect("timeout closures", count("closed_timeout"), 1);

    // NO FREE HALF
    // The estimator takes nothing until three events have arrived.
    jobs = tb.jobs;
    tb.ready_percent = 0;
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE}, 0, 31, false);
    tb.run_until_empty(0);
    tb.ready_percent = 100;
    tb.run_until_empty(30000);
    expect("jobs with two halves held", tb.jobs - jobs, 2);
    expect("frames without a half", count("drop_busy"), 4);

    // DUPLICATE, STALE AND LOWER-GROUP FRAMES
    jobs = tb.jobs;
    for (int chain = 0; chain < 32; chain++) {
        tb.send(Frame{chain, event, 0, Fault::NONE, 10});
        if (chain == 4 * GROUP)
            tb.send(Frame{0, event, 0, Fault::NONE, 10});     // a lower group's frame leaves it open
        if (chain == 4 * GROUP + 1)
            tb.send(Frame{chain, event, 0, Fault::NONE, 10, false});
        if (chain == 4 * GROUP + 3)
            tb.send(Frame{4 * GROUP, event - 1, 0, Fault::NONE, 10, false});
    }
    event++;
    tb.run_until_empty(20000);
    expect("jobs with a duplicate", tb.jobs - jobs, 1);
    expect("duplicates", count("drop_duplicate"), 1);
    expect("stale frames", count("drop_stale"), 1);

    // NUMBERING RESTART
    // The group has drained, so a lower event number opens as usual.
    jobs = tb.jobs;
    tb.last_event = -1;
    tb.queue_event(50, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    tb.run_until_empty(20000);
    expect("jobs after a restart of the numbering", tb.jobs - jobs, 1);

    // FREE HALF ON JOB DONE
    // Chain 0 of the third event starts in the cycle the first job ends,
    // when the chain's other half holds the second event.
    jobs = tb.jobs;
    tb.hold_done = true;
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    for (int chain = 0; chain < 32; chain++) {
        Frame f{chain, event, 0, Fault::NONE, 10};
        f.done_next = chain == 4 * GROUP;
        tb.send(f);
    }
    event++;
    tb.run_until_empty(40000);
    expect("jobs around the freeing job_done", tb.jobs - jobs, 3);
    expect("frames without a half with the bypass", count("drop_busy"), 4);

    // RANDOM FAULTS
    // Bad, cut and wrong-carrier frames on any chain but the first, random
    // gaps and a slow estimator. Every event with a good frame must give a job.
    {
        jobs = tb.jobs;
        tb.ready_percent = 30;
        int expected = 0;
        for (int i = 0; i < 2 * events; i++) {
            std::vector<Fault> faults(4, Fault::NONE);
            for (int c = 0; c < 4; c++) {
                const unsigned roll = tb.rng() % 20;
                if (roll == 0)
                    faults[c] = Fault::BAD;
                else if (roll == 1)
                    faults[c] = Fault::CUT;
                else if (roll == 2 && c > 0)
                    faults[c] = Fault::CARRIER;
            }
            const size_t before = tb.good[event].size();
            tb.queue_event(event, faults);
            if (tb.good[event].size() > before)
                expected++;
            event++;
            tb.idle(int(tb.rng() % 3000));
        }
        tb.run_until_empty(30000);
        tb.ready_percent = 100;
        expect("jobs of the random events", tb.jobs - jobs, expected);
        expect("frames without a half in the random events", count("drop_busy"), 4);
    }

    // MODEL CASES
    // The three traces of the protocol models, each with the timer or the
    // bus arranged so that the two events meet in one cycle.
    {
        // timeout falls due while the opening frame is being written
        jobs = tb.jobs;
        int timeouts = count("closed_timeout"), stale = count("drop_stale");
        for (int chain = 0; chain < 32; chain++)
            tb.send(Frame{chain, event, 0, Fault::NONE, 10, chain % 4 == 0 || chain / 4 != GROUP});
        event++;
        tb.set_timeout(100);
        tb.run_until_empty(20000);
        expect("jobs, timeout while writing", tb.jobs - jobs, 1);
        expect("timeouts, timeout while writing", count("closed_timeout") - timeouts, 1);
        expect("late frames, timeout while writing", count("drop_stale") - stale, 3);

        // chain 1 starts in the cycle the timeout falls due
        jobs = tb.jobs;
        timeouts = count("closed_timeout");
        stale = count("drop_stale");
        size_t first = 0, second = 0;
        for (int chain = 0; chain < 32; chain++) {
            tb.send(Frame{chain, event, 0, Fault::NONE, 10, chain % 4 < 2 || chain / 4 != GROUP});
            if (chain == 4 * GROUP)
                first = tb.start_index;
            if (chain == 4 * GROUP + 1)
                second = tb.start_index;
        }
        event++;
        tb.set_timeout(int(second - first));
        tb.run_until_empty(20000);
        expect("jobs, join at the timeout", tb.jobs - jobs, 1);
        expect("timeouts, join at the timeout", count("closed_timeout") - timeouts, 1);
        expect("late frames, join at the timeout", count("drop_stale") - stale, 2);
        tb.set_timeout(TIMEOUT);

        // chain 0's good done comes with its start of the next event
        jobs = tb.jobs;
        for (int chain = 0; chain <= 4 * GROUP; chain++) {
            Frame f{chain, event, 0, Fault::NONE, 10};
            f.no_done = chain == 4 * GROUP;
            tb.send(f);
        }
        event++;
        for (int chain = 4 * GROUP; chain < 32; chain++) {
            Frame f{chain, event, 0, Fault::NONE, chain == 4 * GROUP ? 0 : 10};
            f.carries_done = chain == 4 * GROUP;
            tb.send(f);
        }
        event++;
        tb.run_until_empty(20000);
        expect("jobs, good done with a closing start", tb.jobs - jobs, 2);
        for (const char* meeting : {"meet due writing", "meet due join", "meet done close"})
            if (count(meeting) == 0)
                tb.error(meeting);
    }

    // RESET DURING A FRAME AND DURING A JOB
    // Chains 0 and 1 of the event are lost, chains 2 and 3 reopen it.
    jobs = tb.jobs;
    for (int chain = 0; chain < 32; chain++) {
        const bool lost = chain == 4 * GROUP || chain == 4 * GROUP + 1;
        Frame f{chain, event, 0, Fault::NONE, 10, !lost};
        tb.send(f);
        if (chain == 4 * GROUP) {
            // reset lands in the middle of chain 1's rows
            tb.send(Frame{4 * GROUP + 1, event, 0, Fault::NONE, 10, false});
            tb.bus.insert(tb.bus.end() - 100, BusCycle{});
            tb.bus[tb.bus.size() - 101].reset_here = true;
            tb.last_event = -1;
            chain++;
        }
    }
    event++;
    tb.run_until_empty(20000);
    expect("jobs after a reset during a frame", tb.jobs - jobs, 1);
    jobs = tb.jobs;
    tb.queue_event(event++, {Fault::NONE, Fault::NONE, Fault::NONE, Fault::NONE});
    tb.run_until_empty(0);
    while (!tb.busy)
        tb.step();
    for (int i = 0; i < 1000; i++)
        tb.step();
    tb.good.erase(event - 1);
    {
        BusCycle r;
        r.reset_here = true;
        tb.bus.push_back(r);
        tb.idle(2);
    }
    tb.last_event = -1;
    // first cycle after the reset ends
    for (int chain = 4 * GROUP; chain < 32; chain++)
        tb.send(Frame{chain, event, 0, Fault::NONE, chain == 4 * GROUP ? 0 : 10});
    event++;
    tb.run_until_empty(20000);
    expect("jobs after a reset during a job", tb.jobs - jobs, 2);

    // EXPECTED RHO2 TABLE
    // The correlator is idle here, so its rho1 can be set directly.
    {
        auto* r = tb.dut.rootp;
        int differ = 0;
        for (int rho1 = 0; rho1 < 64; rho1++) {
            IN_CORR(r, saturate)[0] = 0;
            IN_CORR(r, rho)[0] = rho1;
            tb.dut.eval();
            if (IN_CORR(r, rho2_expect) != jc::RHO2_EXPECT[rho1])
                differ++;
        }
        expect("entries of the rho2 table that differ from the model", differ, 0);
    }

    // REPORT
    std::printf("cycles %llu, jobs %d, lags %d %d %d %d\n", (unsigned long long)tb.cycle, tb.jobs, tb.lag[0],
                tb.lag[1], tb.lag[2], tb.lag[3]);
    for (auto& [name, count] : tb.counts)
        std::printf("  %-16s %d\n", name.c_str(), count);
    auto range = [](const char* name, const std::vector<int>& v) {
        if (v.empty())
            return;
        int low = v[0], high = v[0];
        for (int x : v) {
            low = std::min(low, x);
            high = std::max(high, x);
        }
        std::printf("  %-16s %d to %d cycles over %zu\n", name, low, high, v.size());
    };
    range("window", normal_windows);
    range("job latency", normal_latency);
    range("window, all", tb.window_cycles);
    range("latency, all", tb.job_latency);
    std::printf("  %-16s %d\n", "refused reads", tb.refused);
    std::printf("  %-16s %d\n", "inside checked", tb.inside_checked);
    if (tb.inside_checked == 0)
        tb.error("no correlator internals were compared");
    std::printf("%s: %d errors\n", tb.errors ? "FAIL" : "PASS", tb.errors);
    return tb.errors ? 1 : 0;
}
