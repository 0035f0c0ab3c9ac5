#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include <svdpi.h>
#if VM_COVERAGE
#include <verilated.h>
#include <verilated_cov.h>
#endif

#include "codec/correction.h"
#include "codec/records.h"
#include "codec/udp.h"
#include "link/capture.h"
#include "link/frame.h"
#include "link/stream.h"
#include "link/timebase.h"
#include "tb_bench.h"

#ifdef TB_TRACKER_MODEL
#include "tracker/tracker.h"
#endif

using namespace jc;

namespace tb {

// CHECKS
void Checks::pass(const std::string& name)
{
    results_[name].passed++;
}

void Checks::fail(const std::string& name, const std::string& message)
{
    Result& result = results_[name];
    result.failed++;
    if (result.messages.size() < 8)
        result.messages.push_back(message);
}

void Checks::expect(const std::string& name, bool ok, const std::string& message)
{
    if (ok)
        pass(name);
    else
        fail(name, message);
}

int Checks::report() const
{
    int failed = 0;
    for (const auto& [name, result] : results_) {
        if (result.failed == 0) {
            std::printf("PASS %-24s %d\n", name.c_str(), result.passed);
            continue;
        }
        failed++;
        std::printf("FAIL %-24s %d of %d\n", name.c_str(), result.failed, result.failed + result.passed);
        for (const std::string& message : result.messages)
            std::printf("     %s\n", message.c_str());
    }
    return failed;
}

int Checks::state(const std::string& name) const
{
    auto it = results_.find(name);
    if (it == results_.end())
        return -1;
    return it->second.failed == 0 ? 1 : 0;
}

std::string format(const char* pattern, ...)
{
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

// WINDOWS
// White 12-bit reference with the feedback equal to it delayed by lag
// samples. The samples before the window are taken from the same sequence,
// as the ASIC would see them.
link::Window delayed_window(const link::FrameHeader& header, int lag, int amplitude)
{
    std::mt19937 random(uint32_t(header.event) * 97u + header.chain * 7919u + 11u);
    std::uniform_int_distribution<int> value(-amplitude, amplitude);
    std::vector<int> ref_i(link::window_pairs + 64), ref_q(link::window_pairs + 64);
    for (size_t n = 0; n < ref_i.size(); ++n) {
        ref_i[n] = value(random);
        ref_q[n] = value(random);
    }
    link::Window window;
    for (int n = 0; n < link::window_pairs; ++n) {
        link::Sample sample;
        sample.ref_i = ref_i[size_t(n + 64)];
        sample.ref_q = ref_q[size_t(n + 64)];
        sample.fb_i = ref_i[size_t(n + 64 - lag)] / 2;
        sample.fb_q = ref_q[size_t(n + 64 - lag)] / 2;
        window[size_t(n)] = link::pack_pair(sample);
    }
    return window;
}

}

namespace {

using tb::format;

// CASE SETTINGS
struct Case {
    std::map<std::string, double> params = {
        {"end_us", 1100},
        {"link_start_us", 2},
        {"first_frame_us", 340},
        {"ref_ppm", 20},
        {"xtal_ppm", -30},
        {"radio_frame_us", 40},
        {"drift_start_ppm", -100},
        {"drift_end_ppm", 100},
        {"jitter_ps", 40},
        {"raw_chain", 5},
        {"reset_domain", -1},
        {"reset_at_us", 0},
        {"reset_us", 20},
        {"reset_probe", 0x0200},
        {"latency_limit_us", 500},
        {"relock_limit_us", 250},
        {"resume_limit_us", 1000},
        {"relock_expected_us", 115},
        {"commits", 0},
        {"commit_every_us", 150},
        {"cfg_at_us", 340},
        {"history_chain", -1},
        {"history_at_us", 400},
        {"hold_windows", -1},
        {"setting_writes", 0},
        {"setting_first_us", 396},
        {"setting_all_us", 522},
        {"setting_edge_us", 700},
        {"eth_setting_reset", 0},
        {"eth_reset_at_us", 530},
        {"eth_reset_after_ns", 140},
        {"cut_chain", 9},
        {"first_chain", 13},
        {"first_access_ns", 0},
        {"spi_cut", 0},
        {"late_check", 0},
        {"align_tdd", 0},
        {"tdd_base_us", 0},
        {"extra_send_us", 0},
        {"late_window_us", 29.17},
        {"inside_window_us", 10},
    };
    int events = 3;
    int stall_words = 40;           // most idle words added after a frame
    struct Fault {
        unsigned event;
        unsigned chain;
    };
    std::vector<Fault> bad_crc;
    std::vector<link::Slip> slips;
    std::vector<link::ClockGap> gaps;
    std::function<link::Window(const link::FrameHeader&)> window = link::test_window;
    bool needs_relock = false;
    int lag = 0;                    // expected integer lag of every chain, or -1 for none
    bool idle = false;
    bool worst_phase = false;

    // Whether each window must update its chain (1), stay frozen (0) or is
    // not judged (-1), the chains' base lags, and the lag limit to hold
    std::function<int(const link::FrameHeader&)> updates;
    std::array<int, 32> base_lag{};
    int lag_limit = 0;

    // Lane skew of the board, as slips before the link trains, and whether
    // the fault leaves the receiver in the wrong skew range.
    std::vector<link::Slip> board_slips;
    bool range_flip = false;

    // Range at the end of the run and steps after the fault, for range_flip.
    // Header errors on the first frames after a relock at the worst phase,
    // which step the range the wrong way and back.
    int range_end = 1;
    size_t range_steps = 1;
    std::vector<Fault> bad_header;
    bool header_noise = false;
};

struct Frame {
    link::FrameSlot slot;
    link::Window window{};
    bool corrupt = false;
    bool started = false;
    bool done = false;
    bool ok = false;
    int rows = 0;
    int next_row = 0;
    int bad_rows = 0;
    int first_bad_row = -1;
    double start_time = 0;
    double done_time = 0;
    double capture_ns = 0;
};

// Mirrors est_cfg_t
struct Settings {
    int lambda_shift = 14;
    int p_bound_log2 = 0;
    int p_init_log2 = -1;
    int hold_windows = 16;
    int move_windows = 2;
    int reacq_windows = 3;
    int move_threshold = 614;

    bool operator==(const Settings& o) const
    {
        return lambda_shift == o.lambda_shift && p_bound_log2 == o.p_bound_log2 && p_init_log2 == o.p_init_log2 &&
               hold_windows == o.hold_windows && move_windows == o.move_windows &&
               reacq_windows == o.reacq_windows && move_threshold == o.move_threshold;
    }
    bool operator!=(const Settings& o) const { return !(*this == o); }
};

struct Job {
    int group;
    unsigned event;
    int present;
    double time;
    bool done = false;
    bool aborted = false;       // an est reset ended it

    // Settings taken at the accept, and how the records compared with the
    // model run on the settings before or after each write that met the job.
    bool has_settings = false;
    Settings settings;
    double previous = -1;       // the group's last accept before this one
    int records = 0;
    int records_equal = 0;
    std::map<int, int> seen;    // change index, records the older settings would change
    std::map<int, int> kept;    // change index, records the newer settings would change
};

struct Record {
    codec::EstimateRecord record;
    double time;
    bool sent = false;
    bool streamed = false;
    bool enabled = true;
};

struct Window {
    double start;
    double stop;
    std::string why;
};

struct Bench {
    std::string name;
    Case settings;
    std::set<std::string> plants;
    tb::Checks checks;

    std::vector<Frame> frames;
    std::map<std::pair<unsigned, unsigned>, size_t> frame_index;
    std::unique_ptr<link::StreamGenerator> generator;
    std::vector<double> word_time;
    int64_t last_frame_word = 0;
    int64_t fault_start = 0;        // first word of a slip or gap
    int64_t fault_word = 0;         // slip, or the clock's return
    std::pair<unsigned, unsigned> worst_frame{0, 0};

    // link state
    std::vector<std::pair<double, int>> link_changes;
    std::vector<std::pair<double, int>> range_changes;
    std::vector<Window> tolerated;
    Frame* current = nullptr;

    // jobs and records
    std::vector<Job> jobs;
    std::vector<Job> offers;
    std::array<bool, 32> enabled{};     // as the estimator last fetched it
    struct Deferred {
        std::string name;
        std::string message;
        double since;
        double time;
    };
    std::vector<Deferred> deferred;
    std::map<uint16_t, double> counter_time;
    std::vector<Record> records;
    std::map<int, size_t> open_job;
    double peak_backlog_us = 0;

    // corrections
    int cor_idle = 100;
    int cor_cycle = -1;
    std::array<uint8_t, 12> cor_bits{};
    double cor_last = 0;
    std::vector<std::pair<codec::Correction, double>> corrections;
    int cor_frames = 0;
    double min_setup = 1e9;
    double min_hold = 1e9;
    double worst_latency_us = 0;

    // rgmii
    std::vector<codec::RgmiiCycle> rgmii;
    std::map<uint16_t, uint32_t> counters;
    size_t streamed_records = 0;
    size_t stream_next = 0;
    int raw_parts = 0;
    int udp_frames = 0;

    // configuration and history
    struct Target {
        int commit;
        int gain, phase, delay;
        double time;
    };
    std::map<int, std::vector<Target>> targets;
    std::map<int, int> last_commit;
    int history_chain = -1;
    double history_start = 0;
    struct History {
        int index;
        codec::EstimateRecord record;
    };
    std::vector<History> history;

    // estimator settings as est_clk shows them
    bool settings_known = false;
    Settings est_settings;
    struct SettingChange {
        double time;
        Settings before;
        Settings after;
        int write;
    };
    std::vector<SettingChange> setting_changes;
    struct SettingWrite {
        double time;            // last SCK rise of the word
        int address;
        uint32_t data;
        int group;              // group whose accept the write aims at, or -1
        int change = -1;
    };
    std::vector<SettingWrite> setting_writes;

#ifdef TB_TRACKER_MODEL
    // Bit-exact model: one estimator per group, fed the jobs the design ran
    // and the configuration rows it fetched.
    std::vector<jc::GroupEstimator> estimators;
    std::array<jc::ChainTarget, 32> rows{};
    std::map<std::pair<int, unsigned>, jc::EstJob> running;   // by group and event

    // A job's rows are fetched after its accept and may come before the
    // last records of the job before, so each job keeps its own.
    std::map<std::pair<int, unsigned>, std::array<jc::ChainTarget, 4>> job_rows;
    std::map<int, unsigned> accepted;                         // last accepted event by group
    int rows_overtaken = 0;
#endif

    bool planted(const std::string& check) const { return plants.count(check) != 0; }
    int plant(const std::string& check) const { return planted(check) ? 1 : 0; }
};

std::unique_ptr<Bench> bench;

double param(const std::string& name)
{
    auto it = bench->settings.params.find(name);
    if (it == bench->settings.params.end()) {
        std::fprintf(stderr, "tb: no parameter %s\n", name.c_str());
        std::exit(2);
    }
    return it->second;
}

// Delay of a window in tb_lag_limit
double limit_delay(const link::FrameHeader& header)
{
    double delay = 95.0 + 0.5 * header.event + 0.1 * (header.chain % 4);
    return header.chain < 4 ? delay : header.chain < 8 ? -delay : 0;
}

// LAG MOVE
// Even chains start 0.38 to 0.41 sample above their lag and odd chains as far
// below it. Over the first ramp windows the delay runs on by 0.56 sample, to
// within 0.06 sample of the next lag, and then stays. Gain and phase stay
// fixed, so every record released after the move can be judged against the
// truth.
struct Truth {
    double gain_db;
    double phase_deg;
    double delay;
};

struct LagMove {
    bool active = false;
    int ramp = 8;
    std::vector<std::pair<codec::EstimateRecord, double>> streamed;
};

LagMove lag_move;

int lag_move_start(unsigned chain) { return chain % 2 ? 1 + int(chain % 3) : int(chain % 3); }
int lag_move_direction(unsigned chain) { return chain % 2 ? -1 : 1; }

Truth lag_move_truth(unsigned chain, unsigned event)
{
    double offset = 0.38 + 0.01 * (chain % 4) + 0.56 * std::min(1.0, double(event) / lag_move.ramp);
    return {-1.5 + 0.1 * chain, -170.0 + 11.0 * chain, lag_move_start(chain) + lag_move_direction(chain) * offset};
}

void lag_move_streamed(const codec::EstimateRecord& record, double now)
{
    if (lag_move.active)
        lag_move.streamed.push_back({record, now});
}

// CASES
bool make_case(const std::string& name, Case& c)
{
    if (name == "tb_stall") {
        c.stall_words = 60;
        c.events = 4;
        c.params["end_us"] = 1250;
        return true;
    }

    if (name == "tb_drift") {
        c.params["drift_start_ppm"] = 300;
        c.params["drift_end_ppm"] = -300;
        c.params["jitter_ps"] = 120;
        return true;
    }

    if (name == "tb_corrupt") {
        c.bad_crc = {{1, 9}};
        return true;
    }

    if (name == "tb_crc_mid_group") {
        c.events = 4;
        c.bad_crc = {{0, 1}, {1, 22}, {2, 29}};
        c.params["end_us"] = 1250;
        return true;
    }

    if (name == "tb_large_lag") {
        c.lag = 20;
        c.window = [](const link::FrameHeader& header) { return tb::delayed_window(header, 20, 1500); };
        return true;
    }

    if (name == "tb_idle_1ms") {
        c.events = 7;
        c.idle = true;
        c.params["end_us"] = 1700;
        c.window = [](const link::FrameHeader& header) { return tb::delayed_window(header, 0, 0); };
        return true;
    }

    // Link faults land in event 1, after its first frames.
    if (name == "tb_slip_data_lane" || name == "tb_slip_frame_lane") {
        c.events = 4;
        c.needs_relock = true;
        c.slips = {{-1, name == "tb_slip_data_lane" ? 3 : link::frame_lane, true}};
        c.params["end_us"] = 1250;
        return true;
    }

    if (name == "tb_clock_gap") {
        c.events = 4;
        c.needs_relock = true;
        c.gaps = {{-1, 15}};
        c.params["end_us"] = 1250;
        return true;
    }

    // The clock returns so that the relock just misses the last frame of a
    // full DDDSU burst, which leaves the uplink gap before the next frame.
    if (name == "tb_relock_worst_phase") {
        c.events = 13;
        c.needs_relock = true;
        c.worst_phase = true;
        c.gaps = {{-2, 150}};
        c.params["end_us"] = 3250;
        return true;
    }

    // The board puts data lane 6 one bit late, inside the first skew range.
    // An early slip of the frame lane then puts it two bits late, so the
    // range kept through the loss is wrong and the receiver must flip it.
    if (name == "tb_slip_skew_range") {
        c.events = 4;
        c.needs_relock = true;
        c.range_flip = true;
        c.board_slips = {{1, 6, true}};
        c.slips = {{-1, link::frame_lane, false}};
        c.params["end_us"] = 1250;
        return true;
    }

    // The board puts data lane 6 two bits early and lane 3 one bit late, the
    // widest spread the first range takes. A late slip of the frame lane
    // puts lane 6 three bits early, which only range 3 takes. The range
    // steps later, back, and then earlier, all in place.
    if (name == "tb_slip_skew_range_late") {
        c.events = 4;
        c.needs_relock = true;
        c.range_flip = true;
        c.range_end = 3;
        c.range_steps = 3;
        c.board_slips = {{1, 6, false}, {1, 6, false}, {1, 3, true}};
        c.slips = {{-1, link::frame_lane, true}};
        c.params["end_us"] = 1250;
        return true;
    }

    // The relock of tb_relock_worst_phase, with data lane 6 two bits early
    // and the headers of the first two frames after the uplink gap corrupt.
    // The range steps one bit later, which puts lane 6 a word off, so two
    // more frames fail before it steps back, and the fifth frame is the
    // first taken.
    if (name == "tb_relock_header_errors") {
        c.events = 13;
        c.needs_relock = true;
        c.header_noise = true;
        c.range_end = 0;
        c.range_steps = 2;
        c.gaps = {{-2, 150}};
        c.board_slips = {{1, 6, false}, {1, 6, false}};
        c.bad_header = {{12, 0}, {12, 1}};
        c.params["end_us"] = 3250;
        return true;
    }

    const std::map<std::string, int> domains = {
        {"tb_reset_link", 0}, {"tb_reset_est", 1}, {"tb_reset_ctl", 2}, {"tb_reset_cor", 3}, {"tb_reset_eth", 4},
    };
    const std::map<int, int> probes = {{0, 0x0120}, {1, 0x0280}, {2, 0x0007}, {3, 0x0300}, {4, 0x0400}};
    auto domain = domains.find(name);
    if (domain != domains.end()) {
        c.events = 4;
        c.params["reset_domain"] = domain->second;
        c.params["reset_at_us"] = 530;
        c.params["reset_probe"] = probes.at(domain->second);
        c.params["end_us"] = 1400;
        return true;
    }

    // Full DDDSU bursts for the release: four periods of twelve events.
    if (name == "tb_full") {
        c.events = 48;
        c.params["end_us"] = 10900;
        return true;
    }

    // The same bursts with every window passing the excitation check, so
    // that every job waits for its four extraction results.
    if (name == "tb_full_excite") {
        c.events = 48;
        c.window = [](const link::FrameHeader& header) { return tb::delayed_window(header, 0, 1500); };
        c.params["end_us"] = 10900;
        return true;
    }

    // One exciting window ends the hold, so that the targets show in the
    // corrections within the run.
    if (name == "tb_cfg_every_window") {
        c.events = 5;
        c.params["hold_windows"] = 1;
        c.window = [](const link::FrameHeader& header) { return tb::delayed_window(header, 0, 1500); };
        c.params["commits"] = 6;
        c.params["end_us"] = 1450;
        return true;
    }

    if (name == "tb_cfg_double_commit") {
        c.events = 4;
        c.params["hold_windows"] = 1;
        c.window = [](const link::FrameHeader& header) { return tb::delayed_window(header, 0, 1500); };
        c.params["commits"] = 2;
        c.params["cfg_at_us"] = 400;
        c.params["end_us"] = 1250;
        return true;
    }

    // Estimator settings written while jobs run: while group 0 alone runs,
    // while every group runs, and on the accepts of every group in events 2
    // and 3.
    if (name == "tb_setting_mid_job") {
        c.events = 5;
        c.params["hold_windows"] = 1;
        c.window = [](const link::FrameHeader& header) { return tb::delayed_window(header, 0, 1500); };
        c.params["setting_writes"] = 1;
        c.params["end_us"] = 1350;
        return true;
    }

    if (name == "tb_history_dump") {
        c.events = 6;
        c.params["history_chain"] = 9;
        c.params["history_at_us"] = 950;
        c.params["end_us"] = 1550;
        return true;
    }

    // The Ethernet PLL loses lock in the middle of a write to UDP_CONTROL,
    // which changes the raw chain, and a second write is decided in the first
    // cycle the domain is ready again.
    if (name == "tb_reset_eth_setting") {
        c.events = 4;
        c.params["eth_setting_reset"] = 1;
        c.params["end_us"] = 1400;
        return true;
    }

    // SPI frames cut by a board reset and by a reference PLL unlock, before
    // the configuration. The one event comes after it.
    if (name == "tb_spi_cut") {
        c.events = 1;
        c.params["spi_cut"] = 1;
        c.params["first_frame_us"] = 620;
        c.params["end_us"] = 1150;
        return true;
    }

    // One event whose frames come extra_send_us late, with the radio frame
    // pulse on the capture timeline, so that the corrections of the last
    // groups leave just after the limit and those before them just inside.
    if (name == "tb_cor_late") {
        c.events = 1;
        c.params["late_check"] = 1;
        c.params["align_tdd"] = 1;
        c.params["drift_start_ppm"] = 0;
        c.params["drift_end_ppm"] = 0;
        c.params["extra_send_us"] = 168.6;
        c.params["latency_limit_us"] = 600;
        c.params["end_us"] = 1000;
        return true;
    }

    // EXCITING OFDM TRAFFIC
    // Every chain has its own gain, phase and delay, drifting a little each
    // event. The delay stays within half a sample of lag 0 and inside the
    // move threshold.
    auto fitted = [](const link::FrameHeader& header) {
        double chain = header.chain, event = header.event;
        return tb::ofdm_window(1000u * header.event + header.chain + 1, -1.5 + 0.1 * chain + 0.01 * event,
                               -170.0 + 11.0 * chain + 0.5 * event, 0.4 * std::sin(chain) + 0.005 * event);
    };

    // Half the windows fit and half are noise, alternating by chain and
    // event, so every job has both and waits for its extraction results.
    if (name == "tb_smoke") {
        auto fits = [](const link::FrameHeader& header) { return int((header.chain + header.event) % 2 == 0); };
        c.window = [fitted, fits](const link::FrameHeader& header) {
            return fits(header) ? fitted(header) : link::test_window(header);
        };
        c.updates = fits;
        return true;
    }

    // A whole DDDSU burst of twelve events with every window fitting, so the
    // job sequence, both RLS cores and the extraction unit run at full load.
    if (name == "tb_burst_excite") {
        c.events = 12;
        c.window = fitted;
        c.updates = [](const link::FrameHeader&) { return 1; };
        c.params["end_us"] = 2700;
        return true;
    }

    // Group 0 starts at base lag 95 and group 1 at -95, and their delays grow
    // by half a sample each event, to 98.8 samples either way by the last
    // one. The lags must stop at the limit while the delays move on. Eight
    // events lose no window to the budget miss of the job sequence.
    if (name == "tb_lag_limit") {
        c.events = 8;
        for (int chain = 0; chain < 4; ++chain) {
            c.base_lag[size_t(chain)] = 95;
            c.base_lag[size_t(chain + 4)] = -95;
        }
        c.lag_limit = 96;
        c.window = [fitted](const link::FrameHeader& header) {
            if (header.chain >= 8)
                return fitted(header);
            return tb::ofdm_window(1000u * header.event + header.chain + 1, -0.5, 30.0, limit_delay(header));
        };
        // The first window of a chain is correlated around lag 0, because
        // the group boots before the table holds the base lags.
        c.updates = [](const link::FrameHeader& header) { return header.chain < 8 && header.event == 0 ? -1 : 1; };
        c.params["end_us"] = 2000;
        return true;
    }

    // Every chain moves its lag once at full load. The CI case shortens the
    // hold to 8 windows, so that released records follow the move within 24
    // events.
    if (name == "tb_lag_move" || name == "tb_lag_move_long") {
        bool long_run = name == "tb_lag_move_long";
        lag_move = LagMove();
        lag_move.active = true;
        lag_move.ramp = long_run ? 12 : 8;
        c.events = long_run ? 84 : 24;
        if (!long_run)
            c.params["hold_windows"] = 8;
        c.window = [](const link::FrameHeader& header) {
            Truth truth = lag_move_truth(header.chain, header.event);
            return tb::ofdm_window(1000u * header.event + header.chain + 1, truth.gain_db, truth.phase_deg,
                                   truth.delay);
        };
        c.updates = [](const link::FrameHeader&) { return 1; };
        c.params["end_us"] = long_run ? 17500 : 5000;
        return true;
    }

    return false;
}


// FRAME PLAN
void build_frames()
{
    Case& c = bench->settings;

    link::BurstPlan plan;
    plan.events_per_period = std::min(c.events, 12);
    plan.periods = (c.events + 11) / 12;
    plan.send_delay_words = link::BurstPlan{}.send_delay_words - int64_t(c.stall_words) * 32 +
                            int64_t(param("extra_send_us") * 150);
    std::vector<link::CaptureEvent> events = link::plan_bursts(plan);
    events.resize(size_t(c.events));
    std::vector<link::FrameSlot> slots = link::frame_slots(events);

    // Stalls: a random run of idle words after each frame, within the send
    // budget, so the ASIC's contract still holds.
    std::mt19937 random(7);
    std::uniform_int_distribution<int> stall(0, c.stall_words);
    int64_t shift = 0;
    unsigned event = slots.empty() ? 0 : slots.front().header.event;
    for (link::FrameSlot& slot : slots) {
        if (slot.header.event != event) {
            shift = 0;
            event = slot.header.event;
        }
        slot.first_word += shift;
        shift += stall(random);
    }

    // Lead: the first frame comes once the link is trained and configured.
    int64_t lead = int64_t((param("first_frame_us") - param("link_start_us")) * 150.0) - slots.front().first_word;
    for (link::FrameSlot& slot : slots) {
        slot.first_word += lead;
        slot.capture_end += lead * link_word_ticks;
    }

    // Slot 0 of the plan starts with link word lead
    c.params["tdd_base_us"] = param("link_start_us") + double(lead) / 150;
    if (param("align_tdd") > 0)
        c.params["radio_frame_us"] = param("tdd_base_us");

    // Faults
    link::Faults faults;
    for (const Case::Fault& fault : c.bad_crc) {
        int64_t word = link::frame_word_index(slots, fault.event, fault.chain, 300);
        faults.bit_errors.push_back({word, 17});
    }
    for (const Case::Fault& fault : c.bad_header)
        faults.bit_errors.push_back({link::frame_word_index(slots, fault.event, fault.chain, 1), 8});
    int64_t event1 = link::frame_word_index(slots, 1, 5, 200);
    for (link::Slip slip : c.slips) {
        slip.word = event1;
        faults.slips.push_back(slip);
        bench->fault_start = slip.word;
        bench->fault_word = slip.word;
    }
    for (link::ClockGap gap : c.gaps) {
        if (gap.first_word == -1) {
            gap.first_word = event1;
        } else {
            // The relock of the earlier cases is used to place the return,
            // and the run shows whether the frame was just missed.
            int64_t last = link::frame_word_index(slots, 11, 31, 0);
            gap.first_word = last - int64_t((param("relock_expected_us") - 2.0) * 150.0) - gap.words;
            bench->worst_frame = {11, 31};
        }
        faults.gaps.push_back(gap);
        bench->fault_start = gap.first_word;
        bench->fault_word = gap.first_word + gap.words;
    }
    for (const link::Slip& slip : c.board_slips)
        faults.slips.push_back(slip);

    for (const link::FrameSlot& slot : slots) {
        Frame frame;
        frame.slot = slot;
        frame.window = c.window(slot.header);
        for (const Case::Fault& fault : c.bad_crc)
            frame.corrupt = frame.corrupt || (fault.event == slot.header.event && fault.chain == slot.header.chain);
        for (const Case::Fault& fault : c.bad_header)
            frame.corrupt = frame.corrupt || (fault.event == slot.header.event && fault.chain == slot.header.chain);
        bench->frame_index[{slot.header.event, slot.header.chain}] = bench->frames.size();
        bench->frames.push_back(frame);
        bench->last_frame_word = std::max(bench->last_frame_word, slot.first_word + slot.words);
    }

    auto source = [](const link::FrameHeader& header) {
        return bench->frames[bench->frame_index.at({header.event, header.chain})].window;
    };
    bench->generator = std::make_unique<link::StreamGenerator>(slots, source, faults);

    for (const link::ClockGap& gap : faults.gaps)
        std::printf("tb: clock gap of %lld words at word %lld\n", (long long)gap.words, (long long)gap.first_word);
    for (const link::Slip& slip : faults.slips)
        std::printf("tb: slip on lane %d at word %lld\n", slip.lane, (long long)slip.word);
}

double word_ns(int64_t word)
{
    if (word >= 0 && size_t(word) < bench->word_time.size())
        return bench->word_time[size_t(word)];
    return 1e18;
}

bool tolerated(const Frame& frame, double after = 0)
{
    double start = word_ns(frame.slot.first_word);
    double stop = word_ns(frame.slot.first_word + frame.slot.words) + after;
    for (const Window& window : bench->tolerated)
        if (start <= window.stop && stop >= window.start)
            return true;
    return false;
}

// TARGETS
int16_t saturate(int value) { return int16_t(std::clamp(value, -32768, 32767)); }

// A correction is the target minus the estimate, with gain and delay
// saturated and phase wrapped. Every field must come from one commit, and a
// chain never goes back to an older commit.
void check_targets(const codec::EstimateRecord& r)
{
    // A held correction repeats the last one before the chain's reset.
    auto it = bench->targets.find(int(r.chain));
    if (it == bench->targets.end() || (r.flags & codec::flag_held))
        return;
    int found = -1;
    for (const Bench::Target& t : it->second) {
        int16_t gain = saturate(t.gain - r.gain);
        int16_t phase = int16_t(uint16_t(t.phase - r.phase));
        int16_t delay = saturate(t.delay - r.delay);
        if (bench->planted("cfg_consistent"))
            gain ^= 1;
        if (gain == r.cor_gain && phase == r.cor_phase && delay == r.cor_delay)
            found = t.commit;
    }
    bench->checks.expect("cfg_consistent", found >= 0,
                         format("chain %u event %u correction (%d, %d, %d) matches no committed target row",
                                r.chain, r.event, r.cor_gain, r.cor_phase, r.cor_delay));
    if (found < 0)
        return;
    int& last = bench->last_commit[int(r.chain)];
    bench->checks.expect("cfg_order", found >= last + bench->plant("cfg_order"),
                         format("chain %u event %u went back from commit %d to %d", r.chain, r.event, last, found));
    last = std::max(last, found);
}

// EXCITING WINDOWS AND THE LAG LIMIT
// A window of a case that knows its traffic must update its chain or stay
// frozen as made, and no record may carry a lag beyond the limit.
void check_window_use(const codec::EstimateRecord& r)
{
    Bench& b = *bench;
    auto it = b.frame_index.find({r.event, r.chain});
    if (!b.settings.updates || it == b.frame_index.end() || (r.flags & codec::flag_no_window))
        return;
    const Frame& frame = b.frames[it->second];
    int want = b.settings.updates(frame.slot.header);
    if (want >= 0) {
        bool updated = (r.flags & codec::flag_updated) != 0;
        b.checks.expect("excite_updated", updated == (want != b.plant("excite_updated")),
                        format("chain %u event %u window made to %s was %s (flags %02x)", r.chain, r.event,
                               want ? "fit" : "stay frozen", updated ? "fitted" : "not fitted", r.flags));
    }

    int limit = b.settings.lag_limit - b.plant("lag_limit");
    if (b.settings.lag_limit > 0 && b.settings.base_lag[r.chain] != 0)
        std::printf("tb: chain %u event %u lag %d flags %02x window delay %.1f\n", r.chain, r.event, r.lag, r.flags,
                    limit_delay(frame.slot.header));
    if (b.settings.lag_limit > 0)
        b.checks.expect("lag_limit", std::abs(int(r.lag)) <= limit,
                        format("chain %u event %u lag %d beyond the limit of %d (window delay %.1f)", r.chain,
                               r.event, r.lag, limit, limit_delay(frame.slot.header)));
}

// Each chain driven beyond the limit must reach it and stay there to its
// last record.
void check_lag_limit()
{
    Bench& b = *bench;
    int limit = b.settings.lag_limit;
    if (limit <= 0)
        return;
    for (int chain = 0; chain < 32; ++chain) {
        int side = b.settings.base_lag[size_t(chain)];
        if (std::abs(side) < limit / 2)
            continue;
        int edge = side > 0 ? limit : -limit;
        int reached = -1, left = 0, records = 0;
        double beyond = 0;
        for (const Record& record : b.records) {
            const codec::EstimateRecord& r = record.record;
            if (int(r.chain) != chain || !(r.flags & codec::flag_updated))
                continue;
            records++;
            if (r.lag == edge && reached < 0)
                reached = int(r.event);
            if (reached >= 0 && r.lag != edge)
                left++;
            auto it = b.frame_index.find({r.event, r.chain});
            if (reached >= 0 && it != b.frame_index.end())
                beyond = std::max(beyond, std::abs(limit_delay(b.frames[it->second].slot.header)));
        }
        b.checks.expect("lag_at_limit",
                        reached >= 0 && left == b.plant("lag_at_limit") && beyond >= limit + 1.5,
                        format("chain %d: %d updated records, lag %d first reached in event %d, %d records off it "
                               "later, delay up to %.1f at the limit",
                               chain, records, edge, reached, left, beyond));
        std::printf("tb: chain %d reached lag %d in event %d and held it to delay %.1f\n", chain, edge, reached,
                    beyond);
    }
}

// BIT-EXACT MODEL
#ifdef TB_TRACKER_MODEL
void reset_model()
{
    Bench& b = *bench;
    jc::EstConfig config;
    if (param("hold_windows") >= 0)
        config.hold_windows = int(param("hold_windows"));
    b.estimators.assign(8, jc::GroupEstimator(config));
    for (int g = 0; g < 8; ++g)
        b.estimators[size_t(g)].power_up(&b.rows[size_t(4 * g)]);
}

jc::EstConfig model_config(const Settings& settings)
{
    jc::EstConfig config;
    config.rls.lambda_shift = settings.lambda_shift;
    config.rls.p_bound_log2 = settings.p_bound_log2;
    config.rls.p_init_log2 = settings.p_init_log2;
    config.hold_windows = settings.hold_windows;
    config.move_windows = settings.move_windows;
    config.reacq_windows = settings.reacq_windows;
    config.move_threshold = settings.move_threshold;
    return config;
}

codec::EstimateRecord model_record(const jc::EstRecord& m)
{
    codec::EstimateRecord want;
    want.chain = unsigned(m.chain);
    want.carrier = unsigned(m.carrier);
    want.flags = uint8_t(m.flags.bits());
    want.event = m.event_id;
    want.gain = m.gain;
    want.phase = m.phase;
    want.delay = m.delay;
    want.cor_gain = m.cor_gain;
    want.cor_phase = m.cor_phase;
    want.cor_delay = m.cor_delay;
    want.lag = int8_t(m.lag);
    want.p_exp = int8_t(m.p_exp);
    want.skipped = uint16_t(m.skipped);
    want.p_diag_max = m.p_diag_max;
    return want;
}

Job* job_of(int group, unsigned event)
{
    for (size_t i = bench->jobs.size(); i-- > 0;)
        if (bench->jobs[i].group == group && bench->jobs[i].event == event)
            return &bench->jobs[i];
    return nullptr;
}

void compare_model(const codec::EstimateRecord& r, double now)
{
    Bench& b = *bench;
    if (b.estimators.empty())
        reset_model();
    int group = int(r.chain) / 4;
    int index = int(r.chain) % 4;
    auto found = b.running.find({group, r.event});
    if (found == b.running.end()) {
        b.checks.fail("est_model", format("record of chain %u event %u without its job", r.chain, r.event));
        return;
    }
    const jc::EstJob& job = found->second;

    std::array<int16_t, 512> x_re{}, x_im{}, y_re{}, y_im{};
    auto it = b.frame_index.find({r.event, r.chain});
    if (job.present[index] && it != b.frame_index.end()) {
        const link::Window& window = b.frames[it->second].window;
        for (int n = 0; n < 512; ++n) {
            link::Sample sample = link::unpack_pair(window[size_t(n)]);
            x_re[size_t(n)] = int16_t(sample.ref_i);
            x_im[size_t(n)] = int16_t(sample.ref_q);
            y_re[size_t(n)] = int16_t(sample.fb_i);
            y_im[size_t(n)] = int16_t(sample.fb_q);
        }
    }
    jc::WindowSamples samples{x_re.data(), x_im.data(), y_re.data(), y_im.data()};
    jc::GroupEstimator& estimator = b.estimators[size_t(group)];

    // A write that reached est_clk between the group's last accept and this
    // one must give other records on the settings before it, and one that
    // reached it while the job ran other records on the settings after it,
    // or the case cannot tell which settings the job ran on.
    Job* owner = job_of(group, r.event);
    if (owner && owner->has_settings && param("setting_writes") > 0) {
        std::vector<std::pair<std::map<int, int>*, int>> others;
        for (size_t k = 0; k < b.setting_changes.size(); ++k) {
            const Bench::SettingChange& change = b.setting_changes[k];
            if (change.time > owner->previous && change.time <= owner->time && change.before != owner->settings)
                others.push_back({&owner->seen, int(k)});
            if (change.time > owner->time && change.time <= now && change.after != owner->settings)
                others.push_back({&owner->kept, int(k)});
        }
        for (const auto& [list, k] : others) {
            const Bench::SettingChange& change = b.setting_changes[size_t(k)];
            jc::GroupEstimator other = estimator;
            other.set_config(model_config(list == &owner->seen ? change.before : change.after));
            jc::EstRecord m;
            other.run_one(index, job, samples, b.rows[r.chain], group, m);
            (*list)[k] += !(model_record(m) == r);
        }
    }

    if (owner && owner->has_settings)
        estimator.set_config(model_config(owner->settings));
    jc::ChainTarget row = b.rows[r.chain];
    auto rows = b.job_rows.find({group, r.event});
    if (rows != b.job_rows.end())
        row = rows->second[size_t(index)];

    // Records formed after the next job fetched another target for the chain
    auto next = b.job_rows.find({group, b.accepted[group]});
    if (b.accepted[group] != r.event && next != b.job_rows.end()) {
        const jc::ChainTarget& later = next->second[size_t(index)];
        b.rows_overtaken += later.gain != row.gain || later.phase != row.phase || later.delay != row.delay;
    }
    jc::EstRecord m;
    estimator.run_one(index, job, samples, row, group, m);

    codec::EstimateRecord want = model_record(m);
    want.gain = int16_t(want.gain ^ b.plant("est_model"));
    if (owner) {
        owner->records++;
        owner->records_equal += want == r;
    }
    b.checks.expect("est_model", want == r,
                    format("chain %u event %u: design gain %d phase %d delay %d cor %d %d %d flags %02x lag %d skipped "
                           "%u p_exp %d, model %d %d %d cor %d %d %d %02x %d %u %d",
                           r.chain, r.event, r.gain, r.phase, r.delay, r.cor_gain, r.cor_phase, r.cor_delay, r.flags,
                           r.lag, r.skipped, r.p_exp, want.gain, want.phase, want.delay, want.cor_gain, want.cor_phase,
                           want.cor_delay, want.flags, want.lag, want.skipped, want.p_exp));
}
#else
void reset_model() {}

void compare_model(const codec::EstimateRecord&, double)
{
    bench->checks.fail("est_model", "the tracker model is not in this build, so no record was compared");
}
#endif

// CORRECTIONS
void finish_correction(double now)
{
    codec::Correction correction;
    if (bench->planted("cor_frame") && ++bench->cor_frames == 3)
        bench->cor_bits[5] ^= 0x10;
    codec::CorrectionResult result = codec::decode_correction(bench->cor_bits, correction);
    bench->checks.expect("cor_frame", result == codec::CorrectionResult::ok,
                         format("correction frame at %.3f us fails its %s", now / 1000,
                                result == codec::CorrectionResult::bad_sync ? "sync" : "CRC-8"));
    if (result == codec::CorrectionResult::ok)
        bench->corrections.push_back({correction, now});
}

// DEFERRED CHECKS
// A check on an output that a reset may disturb is judged at the end, once
// every reset window is known.
// A counter may restart across a reset between two packets of its stream.
void defer(const std::string& name, bool ok, const std::string& message, double now, double since = -1)
{
    if (ok)
        bench->checks.pass(name);
    else
        bench->deferred.push_back({name, message, since < 0 ? now : since, now});
}

// STREAM SETTINGS ACROSS AN ETHERNET RESET
// Settings are packed as est_enable, raw_enable and the raw chain, bits 6, 5
// and 4:0, on the Ethernet side (udp_cfg) and on the est_clk side of the
// streamer's crossing.
struct UdpSettings {
    struct Change {
        double time;
        int bits;
    };
    std::vector<Change> sides[2];
    std::vector<std::pair<double, bool>> eth_levels;    // eth_rst_n edges
    struct Write {
        double time;        // last SCK rise
        int bits;
        int kind;           // 1 cut by the reset, 2 first access after it
    };
    std::vector<Write> writes;
    double ready = -1;
    double decided = -1;
    bool accepted = false;
    std::vector<std::pair<unsigned, unsigned>> raw_parts;     // event, chain
};

UdpSettings udp_settings;

int udp_bits(uint32_t control) { return int((control & 1) << 6 | (control >> 1 & 1) << 5 | (control >> 8 & 31)); }

int side_at(int side, double time)
{
    int bits = -1;
    for (const UdpSettings::Change& change : udp_settings.sides[side])
        if (change.time <= time)
            bits = change.bits;
    return bits;
}

bool eth_up_at(double time)
{
    bool up = true;
    for (const auto& [at, level] : udp_settings.eth_levels)
        if (at <= time)
            up = level;
    return up;
}

// The raw copy takes the est_clk side's settings at the frame's start. A
// build without the probe has only the configured chain.
bool raw_selected(const Frame& f, unsigned chain)
{
    if (udp_settings.sides[1].empty())
        return f.slot.header.chain == chain;
    int bits = side_at(1, f.start_time);
    return f.started && bits >= 0 && (bits >> 5 & 1) && unsigned(bits & 31) == f.slot.header.chain;
}

void raw_part_seen(unsigned event, unsigned chain, double now)
{
    (void)now;
    udp_settings.raw_parts.push_back({event, chain});
}

void check_udp_settings()
{
    Bench& b = *bench;
    UdpSettings& u = udp_settings;
    if (param("eth_setting_reset") <= 0)
        return;
    if (u.sides[1].empty()) {
        b.checks.fail("udp_setting_offered", "the est_clk side of the settings crossing was not probed");
        return;
    }

    // Every value the est_clk side takes was held on the Ethernet side, out
    // of reset, in the 500 ns before.
    for (size_t k = 1; k < u.sides[1].size(); ++k) {
        const UdpSettings::Change& change = u.sides[1][k];
        bool offered = false;
        for (double t = change.time - 500; t <= change.time && !offered; t += 0.5)
            offered = eth_up_at(t) && side_at(0, t) == change.bits;
        b.checks.expect("udp_setting_offered", offered != b.planted("udp_setting_offered"),
                        format("est_clk side took settings 0x%02x at %.3f us, which the Ethernet side did not hold "
                               "out of reset in the 500 ns before",
                               change.bits, change.time / 1000));
    }

    const UdpSettings::Write* cut = nullptr;
    const UdpSettings::Write* first = nullptr;
    for (const UdpSettings::Write& w : u.writes)
        (w.kind == 1 ? cut : first) = &w;
    double reset_start = -1, reset_end = -1;
    for (const auto& [at, level] : u.eth_levels) {
        if (!level && cut && at > cut->time && reset_start < 0)
            reset_start = at;
        if (level && reset_start >= 0 && reset_end < 0)
            reset_end = at;
    }
    if (!cut || !first || reset_start < 0 || reset_end < 0) {
        b.checks.fail("udp_setting_mid_write", "the cut write, the Ethernet reset or the first access did not happen");
        return;
    }

    // The reset must fall between the cut write's last SCK rise and the
    // est_clk side taking its value.
    int before = side_at(1, cut->time);
    double taken = -1;
    for (const UdpSettings::Change& change : u.sides[1])
        if (change.time > cut->time && change.bits == cut->bits && taken < 0)
            taken = change.time;
    b.checks.expect("udp_setting_mid_write",
                    reset_start > cut->time && (taken < 0 || taken > reset_start) && !b.planted("udp_setting_mid_write"),
                    format("Ethernet reset at %.3f us, cut write's SCK rise at %.3f us, its value on the est_clk side "
                           "at %.3f us",
                           reset_start / 1000, cut->time / 1000, taken / 1000));
    double eth_taken = -1;
    for (const UdpSettings::Change& change : u.sides[0])
        if (change.time > cut->time && change.bits == cut->bits && eth_taken < 0)
            eth_taken = change.time;
    std::printf("tb: Ethernet reset from %.3f to %.3f us, %.1f ns after the cut write's SCK rise; Ethernet side "
                "0x%02x, est_clk side 0x%02x at the reset; cut value 0x%02x on the Ethernet side %.1f ns and on the "
                "est_clk side %.1f ns after the SCK rise\n",
                reset_start / 1000, reset_end / 1000, reset_start - cut->time, side_at(0, reset_start),
                side_at(1, reset_start), cut->bits, eth_taken - cut->time, taken - cut->time);

    // From the cut write on, both sides hold only the value before it, the
    // cut value and the first access's value, in that order, and end on the
    // last.
    std::vector<int> allowed = {before, cut->bits, first->bits};
    for (int side = 0; side < 2; ++side) {
        size_t step = 0;
        for (const UdpSettings::Change& change : u.sides[side]) {
            if (change.time <= cut->time)
                continue;
            while (step < allowed.size() && allowed[step] != change.bits)
                step++;
            b.checks.expect("udp_setting_kept", step < allowed.size(),
                            format("%s side shows 0x%02x at %.3f us, expected 0x%02x, 0x%02x, 0x%02x in order",
                                   side ? "est_clk" : "Ethernet", change.bits, change.time / 1000, before, cut->bits,
                                   first->bits));
            if (step == allowed.size())
                step = 0;
        }
        int last = u.sides[side].back().bits;
        b.checks.expect("udp_setting_kept", last == (first->bits ^ b.plant("udp_setting_kept")),
                        format("%s side ends on 0x%02x, the first access wrote 0x%02x", side ? "est_clk" : "Ethernet",
                               last, first->bits));
    }

    // The first access is decided in the first cycle the domain is ready,
    // is taken, and its value reaches the est_clk side within 2 us.
    double arrival = -1;
    for (const UdpSettings::Change& change : u.sides[1])
        if (change.time > first->time && change.bits == first->bits && arrival < 0)
            arrival = change.time;
    bool same_cycle = std::fabs(u.decided - u.ready) < 1 && u.ready > 0;
    b.checks.expect("eth_first_access",
                    same_cycle && u.accepted && arrival > 0 && arrival - u.decided < 2000 &&
                        !b.planted("eth_first_access"),
                    format("domain ready at %.3f us, write decided at %.3f us and %s, on the est_clk side at %.3f us",
                           u.ready / 1000, u.decided / 1000, u.accepted ? "taken" : "refused", arrival / 1000));
    std::printf("tb: first access after the Ethernet reset decided at %.3f us, the domain ready at %.3f us, %s; on the "
                "est_clk side %.1f ns later\n",
                u.decided / 1000, u.ready / 1000, u.accepted ? "taken" : "refused", arrival - u.decided);

    // Every raw part is of a frame whose start found its chain selected.
    int parts = 0;
    for (const auto& [event, chain] : u.raw_parts) {
        auto it = b.frame_index.find({event, chain});
        bool selected = it != b.frame_index.end() && raw_selected(b.frames[it->second], chain);
        b.checks.expect("udp_raw_settings", selected != b.planted("udp_raw_settings"),
                        format("raw part of event %u chain %u, which the est_clk side had not selected", event, chain));
        parts++;
    }
    if (parts == 0)
        b.checks.fail("udp_raw_settings", "no raw part was sent");
}

// LATE CORRECTIONS
// Every fresh correction reported by the transmitter, with the late check's
// mark. A window's own last sample is its capture end on the link plan, and
// the header gives the earliest end its symbol allows.
struct LateCheck {
    struct Sent {
        double time;
        unsigned chain;
        unsigned event;
        int mark = -1;      // 1 late, 2 untimed, 0 neither
    };
    std::vector<Sent> sent;
    int late_count = -1;
    int untimed_count = -1;
};

LateCheck late_check;

void check_late()
{
    Bench& b = *bench;
    LateCheck& l = late_check;
    if (param("late_check") <= 0)
        return;
    if (l.sent.empty() || l.late_count < 0) {
        b.checks.fail("cor_late_marked", "no fresh correction or late count was seen");
        return;
    }

    double limit = 500;
    double base = param("tdd_base_us") * 1000;
    int marked = 0;
    int untimed = 0;
    int late_near = 0;
    int inside_near = 0;
    for (LateCheck::Sent& s : l.sent) {
        auto it = b.frame_index.find({s.event, s.chain});
        if (it == b.frame_index.end())
            continue;
        const Frame& f = b.frames[it->second];
        double capture = word_ns(f.slot.first_word) -
                         double(f.slot.first_word * link_word_ticks - f.slot.capture_end) / 230.4;
        double own = (s.time - capture) / 1000;
        double earliest_end = base + (61440.0 * f.slot.header.slot + 864 + 4384.0 * f.slot.header.symbol) / 0.12288;
        double bound = (s.time - earliest_end) / 1000;
        int mark = std::max(s.mark, 0);
        bool late = mark == 1;
        marked += late;
        untimed += mark == 2;
        std::printf("tb: correction of chain %u event %u left %.2f us after its window, %.2f us after the earliest "
                    "end of its symbol, %s\n",
                    s.chain, s.event, own, bound, late ? "marked late" : mark == 2 ? "untimed" : "not marked");
        if (own > limit) {
            b.checks.expect("cor_late_marked", late != b.planted("cor_late_marked"),
                            format("chain %u event %u left %.2f us after its window and was not marked late",
                                   s.chain, s.event, own));
            late_near += own - limit <= param("late_window_us");
        }
        if (bound <= limit) {
            b.checks.expect("cor_late_inside", (mark == 0) != b.planted("cor_late_inside"),
                            format("chain %u event %u left %.2f us after the earliest end of its window's symbol and "
                                   "was marked %s",
                                   s.chain, s.event, bound, late ? "late" : "untimed"));
            inside_near += limit - own <= param("inside_window_us") && own <= limit;
        }
    }
    b.checks.expect("cor_late_marked", late_near > 0 && l.late_count == marked && untimed == 0,
                    format("%d corrections late by at most %.2f us, COR_LATE %d against %d marks, %d untimed",
                           late_near, param("late_window_us"), l.late_count, marked, untimed));
    b.checks.expect("cor_late_inside", inside_near > 0 && l.untimed_count == 0,
                    format("%d corrections within %.0f us inside the limit, COR_UNTIMED %d", inside_near,
                           param("inside_window_us"), l.untimed_count));
    std::printf("tb: %zu fresh corrections, %d marked late (COR_LATE %d), %d late by at most %.2f us, %d inside by at "
                "most %.0f us\n",
                l.sent.size(), marked, l.late_count, late_near, param("late_window_us"), inside_near,
                param("inside_window_us"));
}

// LAG MOVE CHECKS
// Each chain must move once, by one lag in the direction of its drift. The
// move's record and the next hold_windows - 1 records are held with the
// correction in force before the move. Every record released after them, as
// formed, as streamed and as sent to the ASIC, must lie within 0.1 dB,
// 0.5 degree and 0.01 sample of the truth.
struct Miss {
    double gain = 0;
    double phase = 0;
    double delay = 0;

    void add(const Miss& other)
    {
        gain = std::max(gain, other.gain);
        phase = std::max(phase, other.phase);
        delay = std::max(delay, other.delay);
    }
    bool within() const { return gain <= 0.1 && phase <= 0.5 && delay <= 0.01; }
};

Miss lag_move_error(const char* check, unsigned chain, unsigned event, int gain, int phase, int delay)
{
    Truth truth = lag_move_truth(chain, event);
    double phase_error = std::fmod(std::fabs(phase * 360.0 / 65536.0 - truth.phase_deg), 360.0);
    Miss miss;
    miss.gain = std::fabs(gain / 1024.0 - truth.gain_db - 0.2 * bench->plant(check));
    miss.phase = std::min(phase_error, 360.0 - phase_error);
    miss.delay = std::fabs(delay / 1024.0 - truth.delay);
    return miss;
}

void check_lag_move()
{
    Bench& b = *bench;
    if (!lag_move.active)
        return;
    const int hold = param("hold_windows") >= 0 ? int(param("hold_windows")) : Settings().hold_windows;

    int moved = 0, released_all = 0, outside_all = 0, sent_all = 0, streamed_all = 0;
    Miss worst;
    for (unsigned chain = 0; chain < 32; ++chain) {
        std::vector<const codec::EstimateRecord*> list;
        for (const Record& r : b.records)
            if (r.record.chain == chain)
                list.push_back(&r.record);

        // The move
        int moves = 0;
        size_t at = list.size();
        for (size_t i = 0; i < list.size(); ++i)
            if (list[i]->flags & codec::flag_lag_moved) {
                moves++;
                at = std::min(at, i);
            }
        int lag = lag_move_start(chain) + lag_move_direction(chain) * (1 + b.plant("lag_move_made"));
        bool made = moves == 1 && at > 0 && list[at]->lag == lag;
        b.checks.expect("lag_move_made", made,
                        format("chain %u: %d lag moves, the first to lag %d, expected one to lag %d", chain, moves,
                               at < list.size() ? int(list[at]->lag) : 0, lag));
        if (!made)
            continue;
        moved++;
        const codec::EstimateRecord& before = *list[at - 1];
        const unsigned move_event = list[at]->event;
        auto kept = [&](int gain, int phase, int delay) {
            return gain == before.cor_gain && phase == before.cor_phase && delay == before.cor_delay;
        };

        // Hold from the move on
        size_t next = at;
        bool unchanged = true;
        while (next < list.size() && (list[next]->flags & codec::flag_held)) {
            unchanged = unchanged && kept(list[next]->cor_gain, list[next]->cor_phase, list[next]->cor_delay);
            next++;
        }
        int held = int(next - at);
        b.checks.expect("lag_move_held", held == hold + b.plant("lag_move_held") && unchanged && next < list.size(),
                        format("chain %u: %d records held from the move in event %u, expected %d, correction %s%s",
                               chain, held, move_event, hold, unchanged ? "kept" : "changed",
                               next < list.size() ? "" : ", none released after"));

        // Records as formed
        int released = 0, outside = 0;
        Miss largest;
        for (size_t i = next; i < list.size(); ++i) {
            const codec::EstimateRecord& r = *list[i];
            if (!(r.flags & codec::flag_updated) || (r.flags & codec::flag_held))
                continue;
            Miss miss = lag_move_error("lag_move_released", chain, r.event, r.gain, r.phase, r.delay);
            released++;
            outside += !miss.within();
            largest.add(miss);
        }
        b.checks.expect("lag_move_released", released >= 3 && outside == 0,
                        format("chain %u: %d of %d records released after the move beyond the targets, largest "
                               "errors %.3f dB, %.3f deg, %.4f samples",
                               chain, outside, released, largest.gain, largest.phase, largest.delay));
        released_all += released;
        outside_all += outside;
        worst.add(largest);

        // Corrections sent to the ASIC, as the estimate they imply
        auto targets = b.targets.find(int(chain));
        int sent = 0;
        outside = 0;
        largest = Miss();
        for (const auto& [correction, time] : b.corrections) {
            if (correction.repeat || correction.chain != chain || correction.event < move_event ||
                targets == b.targets.end())
                continue;
            if (correction.held) {
                outside += !kept(correction.gain, correction.phase, correction.delay);
                continue;
            }
            const Bench::Target& target = targets->second.back();
            Miss miss = lag_move_error("lag_move_sent", chain, correction.event, target.gain - correction.gain,
                                       int16_t(uint16_t(target.phase - correction.phase)),
                                       target.delay - correction.delay);
            sent++;
            outside += !miss.within();
            largest.add(miss);
        }
        b.checks.expect("lag_move_sent", sent >= 3 && outside == 0,
                        format("chain %u: %d corrections from the move on beyond the targets or not kept while held, "
                               "%d released, largest errors %.3f dB, %.3f deg, %.4f samples",
                               chain, outside, sent, largest.gain, largest.phase, largest.delay));
        sent_all += sent;

        // Records as streamed
        int streamed = 0;
        outside = 0;
        largest = Miss();
        for (const auto& [record, time] : lag_move.streamed) {
            if (record.chain != chain || record.event < move_event)
                continue;
            if (record.flags & codec::flag_held) {
                outside += !kept(record.cor_gain, record.cor_phase, record.cor_delay);
                continue;
            }
            Miss miss = lag_move_error("lag_move_streamed", chain, record.event, record.gain, record.phase,
                                       record.delay);
            streamed++;
            outside += !miss.within();
            largest.add(miss);
        }
        b.checks.expect("lag_move_streamed", streamed >= 3 && outside == 0,
                        format("chain %u: %d streamed records from the move on beyond the targets or not kept while "
                               "held, %d released, largest errors %.3f dB, %.3f deg, %.4f samples",
                               chain, outside, streamed, largest.gain, largest.phase, largest.delay));
        streamed_all += streamed;
    }
    std::printf("tb: %d of 32 chains moved their lag once; after the hold %d records released (%d beyond the "
                "targets), %d sent and %d streamed, largest errors %.3f dB, %.3f deg, %.4f samples\n",
                moved, released_all, outside_all, sent_all, streamed_all, worst.gain, worst.phase, worst.delay);
}

}

extern "C" {

void tb_udp_settings(double now, int side, int bits)
{
    udp_settings.sides[side & 1].push_back({now, bits});
}

void tb_eth_level(double now, int up)
{
    udp_settings.eth_levels.push_back({now, up != 0});
}

void tb_udp_write(double now, int data, int kind)
{
    udp_settings.writes.push_back({now, udp_bits(uint32_t(data)), kind});
}

void tb_first_access(double ready, double decided, int accepted)
{
    if (udp_settings.ready >= 0)
        return;
    udp_settings.ready = ready;
    udp_settings.decided = decided;
    udp_settings.accepted = accepted != 0;
}

void tb_cor_sent(double now, int chain, int event)
{
    late_check.sent.push_back({now, unsigned(chain), unsigned(event)});
}

void tb_cor_mark(double now, int late, int untimed)
{
    (void)now;
    if (!late_check.sent.empty() && late_check.sent.back().mark < 0)
        late_check.sent.back().mark = late ? 1 : untimed ? 2 : 0;
}

void tb_cor_counts(int late, int untimed)
{
    late_check.late_count = late;
    late_check.untimed_count = untimed;
}

}

namespace {

// RGMII
void finish_rgmii(double now)
{
    std::vector<codec::RgmiiFrame> wires = codec::from_rgmii(bench->rgmii);
    bench->rgmii.clear();
    for (const codec::RgmiiFrame& wire : wires) {
        bench->udp_frames++;
        codec::Bytes frame;
        codec::Bytes bytes = wire.bytes;
        if (bench->planted("udp_wire") && bench->udp_frames == 2 && bytes.size() > 40)
            bytes[40] ^= 0x01;
        bool good = !wire.error && codec::check_wire(bytes, frame);
        defer("udp_wire", good, format("Ethernet frame %d fails its preamble or FCS", bench->udp_frames), now);
        if (!good)
            continue;

        codec::UdpPacket packet;
        if (bench->planted("udp_frame") && bench->udp_frames == 3)
            frame[14] = 0x55;
        codec::UdpResult result = codec::parse_udp_frame(frame.data(), frame.size(), packet);
        bench->checks.expect("udp_frame", result == codec::UdpResult::ok,
                             format("frame %d: %s", bench->udp_frames, codec::udp_result_name(result)));
        if (result != codec::UdpResult::ok)
            continue;

        const codec::Endpoints& e = packet.endpoints;
        bool addressed = e.source_ip == 0xC0A80A02 && e.destination_ip == 0xC0A80A01 && e.source_port == 50000 + bench->plant("udp_address") &&
                         (e.destination_port == 50010 || e.destination_port == 50012) &&
                         e.destination_mac == codec::Mac{0x02, 0, 0, 0, 0, 0x02} &&
                         e.source_mac == codec::Mac{0x02, 0, 0, 0, 0, 0x01};
        bench->checks.expect("udp_address", addressed,
                             format("frame %d to port %u has addresses other than the configured ones",
                                    bench->udp_frames, e.destination_port));

        uint8_t flags = 0;
        uint32_t counter = 0;
        if (!codec::get_drop_header(packet.payload, flags, counter)) {
            bench->checks.fail("udp_counter", format("frame %d has no DROP header", bench->udp_frames));
            continue;
        }
        auto last = bench->counters.find(e.destination_port);
        if (last != bench->counters.end())
            defer("udp_counter", counter == ((last->second + 1 + bench->plant("udp_counter")) & codec::counter_mask) &&
                                     flags == 0,
                  format("port %u counter %u after %u", e.destination_port, counter, last->second), now,
                  bench->counter_time[e.destination_port]);
        bench->counters[e.destination_port] = counter;
        bench->counter_time[e.destination_port] = now;

        if (codec::payload_kind(packet.payload.size()) == codec::PayloadKind::raw_window) {
            codec::RawPart part;
            if (!codec::parse_raw_payload(packet.payload, part)) {
                bench->checks.fail("udp_raw", "raw payload does not parse");
                continue;
            }
            auto it = bench->frame_index.find({part.header.event, part.header.chain});
            if (it == bench->frame_index.end()) {
                bench->checks.fail("udp_raw", format("raw part of unknown event %u chain %u", part.header.event,
                                                     part.header.chain));
                continue;
            }
            const Frame& frame = bench->frames[it->second];
            bool same = part.header == frame.slot.header && !frame.corrupt;
            for (int k = 0; k < codec::raw_pairs_per_part; ++k) {
                link::Pair want = frame.window[size_t(int(part.part) * codec::raw_pairs_per_part + k)];
                if (bench->planted("udp_raw") && k == 77)
                    want ^= 1;
                same = same && part.pairs[size_t(k)] == want;
            }
            bench->checks.expect("udp_raw", same,
                                 format("raw part %u of event %u chain %u differs from the model", part.part,
                                        part.header.event, part.header.chain));
            bench->raw_parts++;
            raw_part_seen(part.header.event, part.header.chain, now);
            std::printf("tb: raw part %u of event %u chain %u at %.3f us\n", part.part, part.header.event,
                        part.header.chain, now / 1000);
        } else {
            std::vector<codec::EstimateRecord> records;
            if (!codec::parse_estimate_payload(packet.payload, records)) {
                bench->checks.fail("udp_estimates", "estimate payload does not parse");
                continue;
            }
            for (const codec::EstimateRecord& record : records) {
                lag_move_streamed(record, now);

                // Records lost in a reset leave a gap in the stream, judged
                // against the reset windows at the end.
                size_t i = bench->stream_next;
                size_t j = i;
                while (j < bench->records.size() &&
                       !(bench->records[j].record.event == record.event &&
                         bench->records[j].record.chain == record.chain))
                    j++;
                bench->streamed_records++;
                if (j == bench->records.size()) {
                    bench->checks.fail("udp_estimates", format("streamed record of event %u chain %u was never formed",
                                                               record.event, record.chain));
                    continue;
                }
                if (j > i)
                    defer("udp_estimates", false,
                          format("%zu records before event %u chain %u missing from the stream", j - i, record.event,
                                 record.chain),
                          now, bench->records[i].time);
                codec::EstimateRecord want = bench->records[j].record;
                want.gain = int16_t(want.gain ^ bench->plant("udp_estimates"));
                bench->checks.expect("udp_estimates", want == record,
                                     format("streamed record of event %u chain %u is not the record the estimator gave",
                                            record.event, record.chain));
                bench->stream_next = j + 1;
            }
        }
    }
}

}

// DPI
extern "C" {

int tb_begin(const char* name, int seed)
{
    bench = std::make_unique<Bench>();
    bench->name = name;
    if (!make_case(name, bench->settings))
        return 1;

    const char* plant = std::getenv("TB_PLANT");
    for (std::string list = plant ? plant : ""; !list.empty();) {
        size_t comma = list.find(',');
        bench->plants.insert(list.substr(0, comma));
        list = comma == std::string::npos ? "" : list.substr(comma + 1);
    }
    std::printf("tb: case %s seed %d%s%s\n", name, seed, plant && *plant ? " plant " : "", plant ? plant : "");
    build_frames();
    return 0;
}

double tb_param(const char* name) { return param(name); }

int tb_link_word(long long index, double now, unsigned long long* bits)
{
    if (size_t(index) != bench->word_time.size()) {
        std::fprintf(stderr, "tb: link word %lld out of order\n", index);
        std::exit(2);
    }
    bench->word_time.push_back(now);
    link::LinkWord word = bench->generator->next();
    *bits = word.data | uint64_t(word.frame) << 40;
    return word.clock ? 1 : 0;
}

void tb_link_state(double now, int state)
{
    bool trained = state & 2, locked = state & 1;
    int range = state >> 2 & 3;
    if (!bench->link_changes.empty() && bench->link_changes.back().second == trained)
        ;
    else
        bench->link_changes.push_back({now, trained});
    if (range != (bench->range_changes.empty() ? 0 : bench->range_changes.back().second))
        bench->range_changes.push_back({now, range});
    std::printf("tb: link %s, %s, skew range %d at %.3f us\n", trained ? "trained" : "not trained",
                locked ? "frame lock" : "no frame lock", range, now / 1000);
}

void tb_reset_window(double start, double stop, int domain)
{
    // A link reset ends only once the link has trained again.
    if (domain == 0 || domain == 2)
        stop += param("relock_limit_us") * 1000;
    bench->tolerated.push_back({start - 5000, stop + 5000, format("reset of domain %d", domain)});
    std::printf("tb: reset of domain %d from %.3f to %.3f us\n", domain, start / 1000, stop / 1000);
}

void tb_dfr(double now, int flags, int chain, int carrier, int event, int slot, int symbol, int sfn, int offset,
            int row, unsigned long long ref_row, unsigned long long fb_row)
{
    bool start = flags & 8, row_valid = flags & 4, done = flags & 2, ok = flags & 1;
    tb::Checks& checks = bench->checks;

    if (start) {
        checks.expect("dfr_order",
                      !(bench->current && (!bench->current->done || (bench->planted("dfr_order") && chain == 7))),
                      format("frame of event %u chain %u started before the last one ended", unsigned(event),
                             unsigned(chain)));
        auto it = bench->frame_index.find({unsigned(event), unsigned(chain)});
        if (it == bench->frame_index.end()) {
            checks.fail("dfr_header", format("header of event %d chain %d at %.3f us was never sent", event, chain,
                                             now / 1000));
            bench->current = nullptr;
        } else {
            Frame& frame = bench->frames[it->second];
            link::FrameHeader header{unsigned(chain), unsigned(carrier), unsigned(event), unsigned(slot),
                                     unsigned(symbol), unsigned(sfn), unsigned(offset)};
            link::FrameHeader want = frame.slot.header;
            if (bench->planted("dfr_header"))
                want.sfn ^= 1;
            checks.expect("dfr_header", header == want && !frame.started,
                          format("header of event %d chain %d differs from the model or came twice", event, chain));
            frame.started = true;
            frame.start_time = now;
            bench->current = &frame;
        }
    }

    Frame* frame = bench->current;
    if (row_valid && frame) {
        uint64_t want_ref = link::reference_row(frame->window, row);
        uint64_t want_fb = link::feedback_row(frame->window, row);
        if (bench->planted("dfr_rows") && row == 100)
            want_fb ^= 1ull << 40;
        bool good = row == frame->next_row && ref_row == want_ref && fb_row == want_fb;
        if (!good && frame->bad_rows++ == 0)
            frame->first_bad_row = row;
        frame->next_row = row + 1;
        frame->rows++;
    }

    if (done && frame) {
        frame->done = true;
        frame->ok = ok;
        frame->done_time = now;

        // A frame that should fail but passes, or passes short, fails at
        // once. A good frame that fails is judged at the end, once the
        // link losses and resets are known.
        if (ok)
            checks.expect("dfr_outcome", !frame->corrupt && frame->rows == 256,
                          format("event %u chain %u passed after %d rows%s", frame->slot.header.event,
                                 frame->slot.header.chain, frame->rows, frame->corrupt ? " with a bad CRC" : ""));
    }
}

// The chains the deframer passed for a group's event
int passed_chains(int group, unsigned event)
{
    int chains = 0;
    for (int c = 0; c < 4; ++c) {
        auto it = bench->frame_index.find({event, unsigned(4 * group + c)});
        if (it != bench->frame_index.end() && bench->frames[it->second].ok)
            chains |= 1 << c;
    }
    return chains;
}

// Offered jobs are checked as they rise, so the scheduling rule is seen even
// while the estimator takes no job.
void tb_job_offer(double now, int group, int event, int present)
{
    int want = passed_chains(group, unsigned(event)) ^ bench->plant("job_offer");
    bench->checks.expect("job_offer", present == want,
                         format("group %d event %d offered at %.3f us with present %x, the deframer passed %x", group,
                                event, now / 1000, present, want));
    bench->offers.push_back({group, unsigned(event), present, now});
}

void tb_job(double now, int group, int event, int carrier, int bits, unsigned long long peak_lag,
            unsigned long long lag_one)
{
    (void)carrier;
    Job job{group, unsigned(event), bits & 15, now};
#ifdef TB_TRACKER_MODEL
    // The next job may start before the last record of the one before, so
    // jobs are kept by event.
    jc::EstJob& fields = bench->running[{group, unsigned(event)}];
    fields = jc::EstJob();
    bench->accepted[group] = unsigned(event);
    bench->job_rows[{group, unsigned(event)}] = {bench->rows[size_t(4 * group)], bench->rows[size_t(4 * group + 1)],
                                                  bench->rows[size_t(4 * group + 2)],
                                                  bench->rows[size_t(4 * group + 3)]};
    fields.event_id = uint16_t(event);
    fields.carrier = carrier;
    for (int c = 0; c < 4; ++c) {
        fields.present[c] = bits >> c & 1;
        fields.excite[c] = bits >> (4 + c) & 1;
        fields.half[c] = bits >> (8 + c) & 1;
        fields.peak_far[c] = bits >> (12 + c) & 1;
        fields.peak_lag[c] = int8_t(peak_lag >> (8 * c));
        fields.rho1_im[c] = int(int8_t(uint8_t(lag_one >> (7 * c)) << 1)) >> 1;
        fields.rho1_re[c] = int(int8_t(uint8_t(lag_one >> (28 + 7 * c)) << 1)) >> 1;
    }
#else
    (void)lag_one;
#endif
    for (const Job& earlier : bench->jobs)
        if (earlier.group == group)
            job.previous = earlier.time;
    job.has_settings = bench->settings_known;
    job.settings = bench->est_settings;
    bench->open_job[group] = bench->jobs.size();
    bench->jobs.push_back(job);

    // Present chains are those whose frame the deframer passed.
    int want = 0;
    double last_done = 0;
    for (int c = 0; c < 4; ++c) {
        auto it = bench->frame_index.find({unsigned(event), unsigned(4 * group + c)});
        if (it != bench->frame_index.end() && bench->frames[it->second].ok) {
            want |= 1 << c;
            last_done = std::max(last_done, bench->frames[it->second].done_time);
        }
    }
    if (bench->planted("job_present"))
        want ^= 1;
    bench->checks.expect("job_present", (bits & 15) == want,
                         format("group %d event %d job has present %x, the deframer passed %x", group, event,
                                bits & 15, want));
    if (want)
        bench->peak_backlog_us = std::max(bench->peak_backlog_us, (now - last_done) / 1000);

    if (bench->settings.lag > 0)
        for (int c = 0; c < 4; ++c)
            if (bits >> c & 1)
                bench->checks.expect("job_lag", int8_t(peak_lag >> (8 * c)) == bench->settings.lag + bench->plant("job_lag"),
                                     format("group %d chain %d peak lag %d, window lag %d", group, c,
                                            int(int8_t(peak_lag >> (8 * c))), bench->settings.lag));
}

void tb_job_done(double now, int group)
{
    (void)now;
    auto it = bench->open_job.find(group);
    bench->checks.expect("job_done", (it != bench->open_job.end()) != bench->planted("job_done"), format("job_done of group %d with no job", group));
    if (it != bench->open_job.end()) {
        bench->jobs[it->second].done = true;
        bench->open_job.erase(it);
    }
}

void tb_record(double now, int chain, int carrier, int flags, int event, unsigned long long estimate,
               unsigned long long correction, int lag, int p_exp, int skipped, int p_diag_max)
{
    codec::EstimateRecord r;
    r.chain = unsigned(chain);
    r.carrier = unsigned(carrier);
    r.flags = uint8_t(flags);
    r.event = unsigned(event);
    r.gain = int16_t(estimate >> 32);
    r.phase = int16_t(estimate >> 16);
    r.delay = int16_t(estimate);
    r.cor_gain = int16_t(correction >> 32);
    r.cor_phase = int16_t(correction >> 16);
    r.cor_delay = int16_t(correction);
    r.lag = int8_t(lag);
    r.p_exp = int8_t(p_exp);
    r.skipped = uint16_t(skipped);
    r.p_diag_max = uint32_t(p_diag_max);
    bench->records.push_back({r, now});
    bench->records.back().enabled = bench->enabled[size_t(chain & 31)];
#ifdef TB_TRACKER_MODEL
    auto rows = bench->job_rows.find({chain / 4, unsigned(event)});
    if (rows != bench->job_rows.end())
        bench->records.back().enabled = rows->second[size_t(chain & 3)].enable;
#endif

    // A record belongs to a job of its group that is running.
    bool in_job = false;
    for (const Job& job : bench->jobs)
        in_job = in_job || (job.group == chain / 4 + bench->plant("record_job") && job.event == unsigned(event));
    bench->checks.expect("record_job", in_job, format("record of event %d chain %d without its job", event, chain));

    check_targets(r);
    compare_model(r, now);

    if (bench->settings.idle)
        bench->checks.expect("idle_state", bool(flags & (codec::flag_reacq | codec::flag_lag_moved)) == bench->planted("idle_state"),
                             format("idle window of event %d chain %d moved the lag or re-acquired (flags %02x)",
                                    event, chain, flags));
    check_window_use(r);

    if (bench->settings.lag > 0 && (flags & codec::flag_updated)) {
        int want = std::max(std::abs(bench->settings.lag) + 1, 2) + bench->plant("skip_count");
        bench->checks.expect("skip_count", skipped == want,
                             format("event %d chain %d skipped %d updates, lag %d gives %d", event, chain, skipped,
                                    bench->settings.lag, want));
    }
}

void tb_cor_sample(double now, int data)
{
    if (bench->cor_cycle < 0) {
        if (data == 0) {
            bench->cor_idle++;
            return;
        }
        bench->checks.expect("cor_gap", bench->cor_idle >= codec::correction_gap + 1000 * bench->plant("cor_gap"),
                             format("correction frame at %.3f us after %d idle cycles", now / 1000, bench->cor_idle));
        bench->cor_cycle = 0;
        bench->cor_bits.fill(0);
    }

    int t = bench->cor_cycle;
    int high = 95 - 2 * t;
    int low = 94 - 2 * t;
    if (data & 1)
        bench->cor_bits[size_t(11 - high / 8)] |= uint8_t(1 << (high % 8));
    if (data & 2)
        bench->cor_bits[size_t(11 - low / 8)] |= uint8_t(1 << (low % 8));

    if (++bench->cor_cycle == codec::correction_cycles) {
        bench->cor_cycle = -1;
        bench->cor_idle = 0;
        finish_correction(now);
    }
}

void tb_cor_edge(double now, double setup, double hold)
{
    (void)now;
    bench->min_setup = std::min(bench->min_setup, setup);
    bench->min_hold = std::min(bench->min_hold, hold);
}

void tb_rgmii(double now, int rise_data, int rise_ctl, int fall_data, int fall_ctl)
{
    if (!rise_ctl && !fall_ctl) {
        if (!bench->rgmii.empty())
            finish_rgmii(now);
        return;
    }
    bench->rgmii.push_back({uint8_t(rise_data), uint8_t(fall_data), rise_ctl != 0, fall_ctl != 0});
}

void tb_check(const char* name, int pass, const char* message)
{
    bench->checks.expect(name, pass != 0, message);
}

// The deframer and the groups lose a frame in progress and every job.
void tb_est_reset(double now)
{
    std::printf("tb: est_rst_n asserted at %.3f us\n", now / 1000);
    bench->current = nullptr;
    for (const auto& [group, index] : bench->open_job)
        bench->jobs[index].aborted = true;
    bench->open_job.clear();
#ifdef TB_TRACKER_MODEL
    bench->estimators.clear();
#endif
}

void tb_cfg_row(double now, int group, int chain, int enable, int base_lag, int gain, int phase, int delay)
{
    (void)now;
    bench->enabled[size_t(chain & 31)] = enable != 0;
#ifdef TB_TRACKER_MODEL
    jc::ChainTarget& row = bench->rows[size_t(chain & 31)];
    row.enable = enable != 0;
    row.base_lag = int8_t(base_lag);
    row.gain = int16_t(gain);
    row.phase = int16_t(phase);
    row.delay = int16_t(delay);
    auto job = bench->accepted.find(group);
    if (job != bench->accepted.end())
        bench->job_rows[{group, job->second}][size_t(chain & 3)] = row;
#else
    (void)group, (void)chain, (void)enable, (void)base_lag, (void)gain, (void)phase, (void)delay;
#endif
}

void tb_target(double now, int commit, int chain, int gain, int phase, int delay)
{
    bench->targets[chain].push_back({commit, int16_t(gain), int16_t(phase), int16_t(delay), now});
}

// ESTIMATOR SETTINGS
// est_cfg as every group takes it. From the case's first setting write on,
// each change must be the oldest write not yet seen, with its written
// fields, and arrive within the decision point (four ctl_clk cycles after
// the SCK rise) and the est handshake (20 ctl_clk cycles), plus the est_clk
// edge that shows it.
int signed6(int value) { return ((value & 63) ^ 32) - 32; }

void tb_est_settings(double now, int lambda_shift, int p_bound_log2, int p_init_log2, int hold_windows,
                     int move_windows, int reacq_windows, int move_threshold)
{
    Bench& b = *bench;
    Settings seen;
    seen.lambda_shift = lambda_shift;
    seen.p_bound_log2 = signed6(p_bound_log2);
    seen.p_init_log2 = signed6(p_init_log2);
    seen.hold_windows = hold_windows;
    seen.move_windows = move_windows;
    seen.reacq_windows = reacq_windows;
    seen.move_threshold = move_threshold;
    if (!b.settings_known || seen == b.est_settings || b.setting_writes.empty()) {
        b.settings_known = true;
        b.est_settings = seen;
        return;
    }

    int write = -1;
    for (size_t w = 0; w < b.setting_writes.size() && write < 0; ++w)
        if (b.setting_writes[w].change < 0)
            write = int(w);
    b.setting_changes.push_back({now, b.est_settings, seen, write});

    if (param("setting_writes") > 0 && write < 0)
        b.checks.fail("setting_delivery", format("est_cfg changed at %.3f us without a setting write", now / 1000));
    if (param("setting_writes") > 0 && write >= 0) {
        Bench::SettingWrite& w = b.setting_writes[size_t(write)];
        w.change = int(b.setting_changes.size()) - 1;
        Settings want = b.est_settings;
        if (w.address == 0x0280)
            want.lambda_shift = int(w.data & 31);
        if (w.address == 0x0281) {
            want.p_bound_log2 = signed6(int(w.data));
            want.p_init_log2 = signed6(int(w.data >> 8));
        }
        if (w.address == 0x0282)
            want.hold_windows = int(w.data & 63);
        if (w.address == 0x0283) {
            want.move_threshold = int(w.data & 1023);
            want.move_windows = int(w.data >> 16 & 3);
            want.reacq_windows = int(w.data >> 24 & 3);
        }
        want.lambda_shift ^= b.plant("setting_delivery");
        double limit = 24 * 1000 / 61.44 + 1000 / 92.16;
        double latency = now - w.time;
        b.checks.expect("setting_delivery", seen == want && latency <= limit,
                        format("write %d of 0x%08x to 0x%04x reached est_cfg %.1f ns after its last SCK rise "
                               "(limit %.1f ns) %s the written fields",
                               write, w.data, w.address, latency, limit, seen == want ? "with" : "without"));
        std::printf("tb: setting write %d (0x%04x = 0x%08x) reached est_cfg at %.3f us, %.1f ns after its last SCK "
                    "rise\n",
                    write, w.address, w.data, now / 1000, latency);
    }
    b.est_settings = seen;
}

void tb_setting_write(double now, int address, int data, int group)
{
    bench->setting_writes.push_back({now, address, uint32_t(data), group});
}

void tb_history_start(double now, int chain)
{
    bench->history_chain = chain;
    bench->history_start = now;
}

void tb_history(int chain, int index, int word0, int word1, int word2)
{
    (void)chain;
    if (!(uint32_t(word2) >> 31))
        return;
    codec::EstimateRecord r;
    r.event = uint32_t(word0) >> 16;
    r.gain = int16_t(word0);
    r.phase = int16_t(uint32_t(word1) >> 16);
    r.delay = int16_t(word1);
    r.flags = uint8_t(word2);
    bench->history.push_back({index, r});
}

int tb_planted(const char* name) { return bench->planted(name) ? 1 : 0; }

int tb_base_lag(int chain) { return bench->settings.base_lag[size_t(chain & 31)]; }

void tb_note(const char* message) { std::printf("tb: %s\n", message); }

int tb_end(double now);
}

// Time of the end of a frame on the link, for the checker self-test
double tb::frame_end_ns(unsigned event, unsigned chain)
{
    auto it = bench->frame_index.find({event, chain});
    if (it == bench->frame_index.end())
        return -1;
    const link::FrameSlot& slot = bench->frames[it->second].slot;
    return word_ns(slot.first_word + slot.words);
}

link::Window tb::frame_window(unsigned event, unsigned chain)
{
    auto it = bench->frame_index.find({event, chain});
    return it == bench->frame_index.end() ? link::Window{} : bench->frames[it->second].window;
}

int tb::check_state(const std::string& name) { return bench->checks.state(name); }

// END OF RUN
namespace {

// A lock in the wrong skew range must step the range in place, as many times
// as the case expects and to the range it expects, with the lanes staying
// trained from that lock to the end of the run. Relock ends at the last step
// or at the last time the lanes trained, whichever is later, and the frames
// before it may be lost.
double check_range_flip(double fault, double trained_at)
{
    Bench& b = *bench;
    std::vector<double> flips;
    for (const auto& [time, range] : b.range_changes)
        if (time >= fault)
            flips.push_back(time);
    bool in_place = trained_at >= 0 && flips.size() == b.settings.range_steps && !flips.empty() &&
                    flips[0] > trained_at;
    double last_trained = trained_at;
    for (const auto& [time, state] : b.link_changes) {
        if (state == 0 && time > trained_at)
            in_place = false;
        if (state == 1 && time > trained_at)
            last_trained = time;
    }
    int range = b.range_changes.empty() ? 0 : b.range_changes.back().second;
    b.checks.expect("range_flip", (in_place && range == b.settings.range_end) != b.planted("range_flip"),
                    format("%zu range changes after the fault, %s, range %d at the end", flips.size(),
                           in_place ? "in place" : "not in place", range));
    if (flips.empty())
        return last_trained;
    std::printf("tb: skew range flipped %.1f us after the slip, lanes trained %.1f us after it\n",
                (flips.back() - fault) / 1000, (last_trained - fault) / 1000);
    return std::max(last_trained, flips.back());
}

// Header errors on the first frames after a relock in the right range step
// the range the wrong way and back, in place. The relock ends when the lanes
// train and must just miss the last frame of the burst, so the errors fall
// at the worst phase. The resume is counted from the last step.
double check_header_noise(double fault, double trained_at)
{
    Bench& b = *bench;
    const Case& c = b.settings;
    std::vector<double> steps;
    for (const auto& [time, range] : b.range_changes)
        if (time >= fault)
            steps.push_back(time);
    bool in_place = trained_at >= 0 && (steps.empty() || steps[0] > trained_at);
    for (const auto& [time, state] : b.link_changes)
        if (state == 0 && time > trained_at)
            in_place = false;
    int range = b.range_changes.empty() ? 0 : b.range_changes.back().second;
    b.checks.expect("range_flip",
                    (in_place && steps.size() == c.range_steps && range == c.range_end) != b.planted("range_flip"),
                    format("%zu range steps after the relock, %s, range %d at the end", steps.size(),
                           in_place ? "in place" : "not in place", range));

    const Frame& missed = b.frames[b.frame_index.at(b.worst_frame)];
    bool phase = !missed.ok && trained_at >= 0 && word_ns(missed.slot.first_word) < trained_at;
    b.checks.expect("noise_phase", phase != b.planted("noise_phase"),
                    format("relock at %.3f us did not just miss event %u chain %u, which starts at %.3f us",
                           trained_at / 1000, missed.slot.header.event, missed.slot.header.chain,
                           word_ns(missed.slot.first_word) / 1000));
    if (steps.empty())
        return trained_at;
    std::printf("tb: %zu range steps, %.1f and %.1f us after the clock's return\n", steps.size(),
                (steps.front() - fault) / 1000, (steps.back() - fault) / 1000);
    return steps.back();
}

void check_link()
{
    Bench& b = *bench;
    const Case& c = b.settings;
    if (!c.needs_relock)
        return;

    // Relock is measured from the clock's return after a gap, or from the
    // slip, to link up.
    double fault = word_ns(b.fault_word);
    double down = -1, up = -1;
    for (const auto& [time, state] : b.link_changes) {
        if (state == 0 && time >= fault - 1000 && down < 0)
            down = time;
        if (state == 1 && down >= 0 && up < 0)
            up = time;
    }
    b.checks.expect("link_loss", (down >= 0) != b.planted("link_loss"), "the link never went down after the fault");
    if (c.range_flip)
        up = check_range_flip(fault, up);
    double resume_from = up;
    if (c.header_noise)
        resume_from = check_header_noise(fault, up);

    double limit = param("relock_limit_us");
    if (b.planted("relock_time"))
        limit = 1;
    b.checks.expect("relock_time", up >= 0 && (up - fault) / 1000 <= limit,
                    up < 0 ? std::string("the link never came back up")
                           : format("relock took %.1f us, budget %.0f us", (up - fault) / 1000, limit));
    if (up >= 0)
        std::printf("tb: relock %.1f us after the %s (down at %.3f us, up at %.3f us)\n", (up - fault) / 1000,
                    c.gaps.empty() ? "slip" : "clock's return", down / 1000, up / 1000);
    b.tolerated.push_back({word_ns(b.fault_start) - 5000, up < 0 ? 1e18 : resume_from, "link loss"});

    // The first frame that starts after relock must be taken, within the
    // resume limit of the clock's return.
    if (up < 0)
        return;
    const Frame* next = nullptr;
    for (const Frame& f : b.frames)
        if (word_ns(f.slot.first_word) > resume_from && (!next || f.slot.first_word < next->slot.first_word))
            next = &f;
    if (!next) {
        b.checks.fail("resume", "no frame was sent after relock, the case is too short");
        return;
    }
    double resume = (next->done_time - fault) / 1000;
    b.checks.expect("resume", next->ok && resume <= param("resume_limit_us") * (1 - 0.999 * b.plant("resume")),
                    format("first frame after relock (event %u chain %u) %s, %.1f us after the fault",
                           next->slot.header.event, next->slot.header.chain,
                           next->ok ? "taken too late" : "not taken", resume));
    if (c.worst_phase) {
        const Frame& missed = b.frames[b.frame_index.at(b.worst_frame)];
        b.checks.expect("worst_phase", !missed.ok && word_ns(missed.slot.first_word) < up &&
                                           next->slot.header.chain == unsigned(b.plant("worst_phase")),
                        format("relock at %.3f us did not just miss event %u chain %u, which starts at %.3f us",
                               up / 1000, missed.slot.header.event, missed.slot.header.chain,
                               word_ns(missed.slot.first_word) / 1000));
    }
    if (next->ok)
        std::printf("tb: first frame after relock (event %u chain %u) done %.1f us after the fault\n",
                    next->slot.header.event, next->slot.header.chain, resume);
}

void check_frames()
{
    Bench& b = *bench;
    for (const Frame& f : b.frames) {
        if (word_ns(f.slot.first_word + f.slot.words) > 1e17)
            continue;
        bool want_ok = !f.corrupt;
        if (b.planted("dfr_outcome") && f.slot.header.chain == 3)
            want_ok = !want_ok;
        if (b.planted("dfr_missing") && f.corrupt)
            want_ok = true;
        if (!want_ok && f.started)
            b.checks.expect("dfr_outcome", f.done && !f.ok,
                            format("event %u chain %u with a bad CRC %s", f.slot.header.event, f.slot.header.chain,
                                   f.done ? "passed" : "never ended"));
        // Rows are judged here, because a frame hit by a slip or a cut may
        // carry wrong rows as long as it does not pass.
        if (f.started && !f.corrupt && (f.ok || !tolerated(f)))
            b.checks.expect("dfr_rows", f.bad_rows == 0,
                            format("%d rows of event %u chain %u differ from the model, the first is row %d",
                                   f.bad_rows, f.slot.header.event, f.slot.header.chain, f.first_bad_row));
        if (!want_ok || tolerated(f))
            continue;
        b.checks.expect("dfr_missing", f.ok,
                        format("frame of event %u chain %u %s", f.slot.header.event, f.slot.header.chain,
                               f.done ? "ended with ok low" : f.started ? "never ended" : "never started"));
    }
}

void check_estimates()
{
    Bench& b = *bench;

    // Every event with a good frame of a group gets that group's job.
    std::map<std::pair<unsigned, int>, int> passed;
    for (const Frame& f : b.frames)
        if (f.ok)
            passed[{f.slot.header.event, int(f.slot.header.chain / 4)}]++;
    for (const auto& [key, count] : passed) {
        bool found = false;
        for (const Job& job : b.jobs)
            found = found || (job.event == key.first && job.group == key.second);
        bool in_reset = false;
        for (const Window& w : b.tolerated)
            in_reset = in_reset || w.why.find("domain 1") != std::string::npos ||
                       w.why.find("domain 2") != std::string::npos;
        if (!found && in_reset)
            continue;
        b.checks.expect("job_missing", found != b.planted("job_missing"),
                        format("no job for group %d event %u with %d good frames", key.second, key.first, count));
    }

    // Every job gives one record per chain, unless an est reset ended it.
    for (const Job& job : b.jobs) {
        if (job.aborted)
            continue;
        int seen = 0;
        for (const Record& r : b.records)
            if (r.record.event == job.event && int(r.record.chain) / 4 == job.group)
                seen |= 1 << (r.record.chain % 4);
        b.checks.expect("records", seen == (15 ^ b.plant("records")),
                        format("group %d event %u job gave records for chains %x", job.group, job.event, seen));
        if (seen == 15)
            for (const Record& r : b.records)
                if (r.record.event == job.event && int(r.record.chain) / 4 == job.group)
                    b.checks.expect("record_flags",
                                    bool(r.record.flags & codec::flag_no_window) ==
                                        (!(job.present >> (r.record.chain % 4) & 1) || !r.enabled ||
                                         b.planted("record_flags")),
                                    format("chain %u event %u no_window flag %d, present %d, enabled %d",
                                           r.record.chain, r.record.event,
                                           int(bool(r.record.flags & codec::flag_no_window)),
                                           job.present >> (r.record.chain % 4) & 1, int(r.enabled)));
    }

    if (b.records.empty())
        b.checks.fail("est_model", "no estimate record came out of the design, nothing to compare");
#ifdef TB_TRACKER_MODEL
    if (param("commits") > 0)
        std::printf("tb: %d records formed after the next job of their group fetched another target\n",
                    b.rows_overtaken);
#endif
}

void check_corrections()
{
    Bench& b = *bench;

    // Fresh corrections follow the records one for one, in order per chain.
    std::map<unsigned, std::vector<const Record*>> by_chain;
    for (const Record& r : b.records)
        by_chain[r.record.chain].push_back(&r);
    std::map<unsigned, size_t> next;
    std::map<unsigned, codec::Correction> last_fresh;
    int fresh = 0;
    for (const auto& [correction, time] : b.corrections) {
        if (correction.repeat) {
            auto last = last_fresh.find(correction.chain);
            bool same = last != last_fresh.end() && (last->second.gain ^ b.plant("cor_repeat")) == correction.gain &&
                        last->second.phase == correction.phase && last->second.delay == correction.delay &&
                        last->second.event == correction.event && last->second.held == correction.held;
            bool in_reset = false;
            for (const Window& w : b.tolerated)
                in_reset = in_reset || (time >= w.start && time <= w.stop + 100000);
            if (!in_reset || same)
                b.checks.expect("cor_repeat", same,
                                format("repeat of chain %u at %.3f us is not its last fresh correction",
                                       correction.chain, time / 1000));
            continue;
        }
        fresh++;
        std::vector<const Record*>& list = by_chain[correction.chain];
        size_t& i = next[correction.chain];
        while (i < list.size() && list[i]->record.event != correction.event)
            i++;
        if (i == list.size()) {
            b.checks.fail("cor_fresh", format("fresh correction of chain %u event %u has no record",
                                              correction.chain, correction.event));
            continue;
        }
        const codec::EstimateRecord& r = list[i]->record;
        int16_t want_gain = r.cor_gain;
        if (b.planted("cor_fresh"))
            want_gain ^= 1;
        bool same = correction.gain == want_gain && correction.phase == r.cor_phase &&
                    correction.delay == r.cor_delay && correction.held == bool(r.flags & codec::flag_held) &&
                    correction.carrier == r.carrier;
        b.checks.expect("cor_fresh", same,
                        format("correction of chain %u event %u differs from its record", correction.chain,
                               correction.event));
        i++;
        last_fresh[correction.chain] = correction;

        auto it = b.frame_index.find({correction.event, correction.chain});
        if (it != b.frame_index.end()) {
            const Frame& f = b.frames[it->second];
            double capture = word_ns(f.slot.first_word) -
                             double(f.slot.first_word * link_word_ticks - f.slot.capture_end) / 230.4;
            double latency = (time - capture) / 1000;
            b.worst_latency_us = std::max(b.worst_latency_us, latency);
            double limit = param("latency_limit_us");
            if (b.planted("cor_latency"))
                limit = 1;
            b.checks.expect("cor_latency", latency <= limit,
                            format("chain %u event %u correction %.1f us after capture, limit %.0f us",
                                   correction.chain, correction.event, latency, limit));
        }
    }

    // Every record with a window reaches the output, unless a reset took it.
    // A frozen slot's record gives no correction.
    bool skip_first = b.planted("cor_missing");
    for (const Record& r : b.records) {
        if (r.record.flags & codec::flag_no_window)
            continue;
        bool sent = false;
        for (const auto& [correction, time] : b.corrections) {
            bool same = !correction.repeat && correction.chain == r.record.chain && correction.event == r.record.event;
            if (same && skip_first) {
                skip_first = false;
                continue;
            }
            sent = sent || same;
        }
        bool in_reset = false;
        for (const Window& w : b.tolerated)
            in_reset = in_reset || (r.time >= w.start && r.time <= w.stop);
        if (!sent && !in_reset)
            b.checks.fail("cor_missing", format("record of chain %u event %u never left as a correction",
                                                r.record.chain, r.record.event));
        else
            b.checks.pass("cor_missing");
    }

    // Complete events leave a fresh correction for every chain enabled.
    std::map<unsigned, int> good;
    for (const Frame& f : b.frames)
        if (f.ok)
            good[f.slot.header.event]++;
    for (const auto& [event, count] : good) {
        int seen = 0;
        for (const auto& [correction, time] : b.corrections)
            seen += !correction.repeat && correction.event == event;
        bool in_reset = false;
        for (const Window& w : b.tolerated)
            in_reset = in_reset || w.why.find("domain") != std::string::npos;
        int enabled = 0;
        for (const Record& r : b.records)
            enabled += r.record.event == event && !(r.record.flags & codec::flag_no_window);
        if (count == 32 && !in_reset)
            b.checks.expect("cor_event", seen == 32 + b.plant("cor_event") && enabled == 32,
                            format("event %u had 32 good frames, %d records with a window and %d fresh corrections",
                                   event, enabled, seen));
    }

    // Centring: data changes on the falling edge, so both margins are near
    // half a cor_clk period (4.07 ns).
    double margin = b.planted("cor_centre") ? 5.0 : 3.0;
    if (b.min_setup > 1e8)
        b.checks.fail("cor_centre", "cor_data never changed, so its centring was not measured");
    else
        b.checks.expect("cor_centre", b.min_setup >= margin && b.min_hold >= margin,
                        format("correction data setup %.3f ns and hold %.3f ns to cor_clk_out, need %.1f",
                               b.min_setup, b.min_hold, margin));
    std::printf("tb: %zu correction frames, %d fresh, worst latency %.1f us, peak backlog %.1f us\n",
                b.corrections.size(), fresh, b.worst_latency_us, b.peak_backlog_us);
}

// Every job that met a write must show which settings it ran on. The
// writes aimed at no accept come early enough for every group to take them
// in its next job, and each meets a running job. Of the writes aimed at an
// accept, one must arrive at the accept's edge and one an edge later.
void check_settings()
{
    Bench& b = *bench;
    if (param("setting_writes") <= 0)
        return;

    for (const Bench::SettingWrite& w : b.setting_writes)
        if (w.change < 0)
            b.checks.fail("setting_delivery", format("write of 0x%08x to 0x%04x at %.3f us never reached est_cfg",
                                                     w.data, w.address, w.time / 1000));

    std::map<int, std::set<int>> seen_by;
    std::map<int, std::set<int>> kept_by;
    for (const Job& job : b.jobs) {
        if (job.aborted || job.records < 4)
            continue;
        bool equal = job.records_equal == 4;
        for (const auto& [k, differ] : job.seen) {
            b.checks.expect("setting_seen", equal && (differ > 0) != b.planted("setting_seen"),
                            format("group %d event %u after write %d: %d of 4 records equal the model on the new "
                                   "settings, %d of 4 differ on the old",
                                   job.group, job.event, b.setting_changes[size_t(k)].write, job.records_equal,
                                   differ));
            if (equal && differ > 0)
                seen_by[k].insert(job.group);
        }
        for (const auto& [k, differ] : job.kept) {
            b.checks.expect("setting_kept", equal && (differ > 0) != b.planted("setting_kept"),
                            format("group %d event %u running at write %d: %d of 4 records equal the model on the "
                                   "old settings, %d of 4 differ on the new",
                                   job.group, job.event, b.setting_changes[size_t(k)].write, job.records_equal,
                                   differ));
            if (equal && differ > 0)
                kept_by[k].insert(job.group);
        }
    }

    const double est_ns = 1000 / 92.16 * (1 + param("ref_ppm") * 1e-6);
    bool at_accept = false;
    bool after_accept = false;
    for (size_t w = 0; w < b.setting_writes.size(); ++w) {
        const Bench::SettingWrite& write = b.setting_writes[w];
        if (write.change < 0)
            continue;
        int k = write.change;
        double time = b.setting_changes[size_t(k)].time;
        if (write.group < 0) {
            b.checks.expect("setting_seen", seen_by[k].size() == 8,
                            format("write %zu was taken by %zu of 8 groups in their next job", w, seen_by[k].size()));
            b.checks.expect("setting_kept", !kept_by[k].empty(), format("write %zu met no running job", w));
            std::printf("tb: setting write %zu taken by %zu groups in their next job, kept out of %zu running jobs\n",
                        w, seen_by[k].size(), kept_by[k].size());
            continue;
        }

        const Job* nearest = nullptr;
        for (const Job& job : b.jobs)
            if (job.group == write.group && (!nearest || std::fabs(job.time - time) < std::fabs(nearest->time - time)))
                nearest = &job;
        if (!nearest)
            continue;
        long edges = std::lround((time - nearest->time) / est_ns);
        bool seen = nearest->seen.count(k) && nearest->seen.at(k) > 0 && nearest->records_equal == 4;
        bool kept = nearest->kept.count(k) && nearest->kept.at(k) > 0 && nearest->records_equal == 4;
        at_accept = at_accept || (edges == 0 && seen);
        after_accept = after_accept || (edges == 1 && kept);
        std::printf("tb: setting write %zu reached est_cfg %+ld est_clk edges from group %d's accept of event %u, "
                    "which %s\n",
                    w, edges, write.group, nearest->event,
                    seen ? "took it" : kept ? "kept the old settings" : "shows neither");
    }
    b.checks.expect("setting_edge", at_accept && after_accept && !b.planted("setting_edge"),
                    format("of the writes aimed at an accept, %s reached est_cfg at the accept's edge with the job "
                           "taking it and %s one edge later with the job keeping the old settings",
                           at_accept ? "one" : "none", after_accept ? "one" : "none"));
}

void check_history()
{
    Bench& b = *bench;
    if (b.history_chain < 0)
        return;

    // Every valid entry is a record the chain gave, none twice, and the
    // newest record before the read started is there.
    std::set<unsigned> events;
    const Record* newest = nullptr;
    for (const Record& r : b.records)
        if (int(r.record.chain) == b.history_chain && r.time < b.history_start)
            newest = &r;
    bool has_newest = false;
    for (const Bench::History& h : b.history) {
        const Record* match = nullptr;
        for (const Record& r : b.records)
            if (int(r.record.chain) == b.history_chain && r.record.event == h.record.event)
                match = &r;
        bool same = match && match->record.gain == h.record.gain && match->record.phase == h.record.phase &&
                    match->record.delay == h.record.delay &&
                    (match->record.flags ^ (b.planted("history") ? 1 : 0)) == h.record.flags;
        b.checks.expect("history", same && events.insert(h.record.event).second,
                        format("history entry %d of chain %d (event %u) is not a record the chain gave, or repeats",
                               h.index, b.history_chain, h.record.event));
        has_newest = has_newest || (newest && newest->record.event == h.record.event);
    }
    b.checks.expect("history_newest", newest && has_newest != b.planted("history_newest"),
                    newest ? format("history of chain %d lacks event %u, the newest record before the read",
                                    b.history_chain, newest->record.event)
                           : format("chain %d had no record before the history read", b.history_chain));
    std::printf("tb: history of chain %d read with %zu valid entries\n", b.history_chain, b.history.size());
}

void check_udp()
{
    Bench& b = *bench;
    if (!b.rgmii.empty())
        finish_rgmii(1e18);

    // Every good frame of the raw chain comes out in four parts.
    int want = 0;
    unsigned chain = unsigned(param("raw_chain"));
    for (const Frame& f : b.frames)
        if (f.ok && raw_selected(f, chain) && f.done_time < word_ns(b.last_frame_word) && !tolerated(f, 50000))
            want += codec::raw_parts;
    want += b.plant("udp_raw_count") * 1000;
    b.checks.expect("udp_raw_count", b.raw_parts >= want && want > 0,
                    format("%d raw window parts out of %d expected", b.raw_parts, want));
    b.checks.expect("udp_estimate_count",
                    long(b.streamed_records) + 64 - 1000 * b.plant("udp_estimate_count") >= long(b.records.size()) &&
                        b.streamed_records > 0,
                    format("%zu records streamed of %zu formed", b.streamed_records, b.records.size()));
    std::printf("tb: %d Ethernet frames, %d raw parts, %zu streamed records\n", b.udp_frames, b.raw_parts,
                b.streamed_records);
}

}

extern "C" int tb_end(double now)
{
    Bench& b = *bench;
    std::printf("tb: end of run at %.3f us, %zu link words sent\n", now / 1000, b.word_time.size());
    check_link();
    check_frames();
    check_estimates();
    check_corrections();
    check_udp();
    check_history();
    check_settings();
    check_lag_limit();
    check_udp_settings();
    check_late();
    check_lag_move();
    for (const Bench::Deferred& d : b.deferred) {
        bool in_reset = false;
        for (const Window& w : b.tolerated)
            in_reset = in_reset || (d.time >= w.start && d.since <= w.stop + 50000);
        if (!in_reset)
            b.checks.fail(d.name, d.message);
    }
    int failed = b.checks.report();
    std::printf("%s %s\n", failed ? "FAIL" : "PASS", b.name.c_str());
    std::fflush(stdout);

    // A failing case ends with $fatal, which skips the coverage write of the
    // normal end, so the coverage is written here.
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write();
#endif
    return failed;
}
