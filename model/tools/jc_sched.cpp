#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <random>
#include <string>

#include "link/capture.h"
#include "sched/model.h"

using namespace jc;

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: jc_sched [--rule group|later-event] [--periods N] [--events N] [--fail EVENT:CHAIN]...\n"
                 "                [--fail-group EVENT:GROUP]... [--gap START_US:LENGTH_US]\n"
                 "                [--slip AT_US:data|frame] [--job-overhead N] [--correlate-overhead N]\n"
                 "                [--correlate N] [--extract N] [--frozen] [--earlier]\n"
                 "                [--lag-move next|round|priming] [--snapshot] [--queue-write N] [--no-repeat]\n"
                 "                [--lean] [--own-correlator] [--close-timeout N]\n"
                 "                [--send-delay WORDS] [--stall WORDS] [--trace EVENT:CHAIN] [--windows] [--jobs]\n"
                 "       jc_sched [--earlier] --table\n"
                 "       jc_sched [settings] --row LABEL\n");
    std::exit(2);
}

struct Case {
    const char* name;
    int chain;          // CRC-failed chain in event 0, or -1
};

const Case cases[] = {
    {"no fault", -1},
    {"chain 1 fails (group 0)", 1},
    {"chain 29 fails (group 7)", 29},
    {"chain 31 fails (group 7, last)", 31},
};

struct Extra {
    std::vector<link::ClockGap> gaps;
    std::vector<sched::SlipInput> slips;
    std::vector<std::pair<int, int>> failures;      // event, chain
};

sched::Settings settings;
int64_t send_delay = link::BurstPlan{}.send_delay_words;
int stall_words = 0;
int events_per_period = link::BurstPlan{}.events_per_period;

sched::Result run_case(sched::Rule rule, int periods, int fail_event, int fail_chain, const Extra& extra = {})
{
    link::BurstPlan plan;
    plan.periods = periods;
    plan.events_per_period = events_per_period;
    plan.send_delay_words = send_delay;
    std::vector<link::FrameSlot> slots = link::frame_slots(link::plan_bursts(plan));

    // Random idle words after each frame, as the top-level testbench sends
    // them. The send delay is shortened by the most they can add.
    if (stall_words > 0) {
        std::mt19937 random(7);
        std::uniform_int_distribution<int> stall(0, stall_words);
        int64_t shift = 0;
        unsigned event = slots.front().header.event;
        for (link::FrameSlot& slot : slots) {
            if (slot.header.event != event) {
                shift = 0;
                event = slot.header.event;
            }
            slot.first_word += shift - int64_t(stall_words) * 32;
            shift += stall(random);
        }
    }
    sched::Scenario scenario = sched::make_scenario(slots);
    scenario.gaps = extra.gaps;
    scenario.slips = extra.slips;
    std::vector<std::pair<int, int>> failures = extra.failures;
    if (fail_chain >= 0)
        failures.push_back({fail_event, fail_chain});
    for (auto [event, chain] : failures) {
        if (!sched::set_fault(scenario, unsigned(event), unsigned(chain), sched::FrameFault::bad_crc)) {
            std::fprintf(stderr, "no frame for event %d chain %d\n", event, chain);
            std::exit(2);
        }
    }
    sched::Settings chosen = settings;
    chosen.rule = rule;
    return sched::run(scenario, chosen);
}

// The earlier model has no frozen windows, so its table keeps the earlier columns.
void print_table(int periods)
{
    bool sequence = settings.estimator == sched::Estimator::sequence;
    std::printf("| Rule | %sCase | Worst latency (us) | At event, chain | Peak backlog (us) | Jobs ahead | "
                "Windows lost | No free half | Longest hold (us) | Least slack (us) |\n",
                sequence ? "Windows | " : "");
    std::printf("|---|---|---|---|---|---|---|---|---|---|%s\n", sequence ? "---|" : "");
    sched::Settings given = settings;
    for (bool exciting : {true, false}) {
        if (!sequence && !exciting)
            break;
        settings.exciting = exciting;
        for (sched::Rule rule : {sched::Rule::group_close, sched::Rule::later_event}) {
            for (const Case& c : cases) {
                sched::Result result = run_case(rule, periods, 0, c.chain);
                const sched::Summary& s = result.summary;
                std::printf("| %s | %s%s | %.1f | %u, %u | %.1f | %d | %d | %d | %.1f | %.1f |\n",
                            rule == sched::Rule::group_close ? "group close" : "later event",
                            sequence ? (exciting ? "updating | " : "frozen | ") : "", c.name, s.worst_latency_us,
                            s.worst_event, s.worst_chain, s.peak_backlog_us, s.peak_queued_jobs, s.lost,
                            s.no_free_half, s.longest_hold_us, s.least_slack_us);
            }
        }
    }
    settings = given;
}

// One line for a candidate, each cell giving the four cases in turn
void print_row(const char* label, int periods, const Extra& extra)
{
    std::string lost, latency, slack, backlog;
    int stalls = 0;
    char cell[32];
    for (const Case& c : cases) {
        sched::Result result = run_case(sched::Rule::group_close, periods, 0, c.chain, extra);
        const sched::Summary& s = result.summary;
        const char* gap = c.chain < 0 ? "" : " / ";
        std::snprintf(cell, sizeof cell, "%s%d", gap, s.lost);
        lost += cell;
        std::snprintf(cell, sizeof cell, "%s%.1f", gap, s.worst_latency_us);
        latency += cell;
        std::snprintf(cell, sizeof cell, "%s%.1f", gap, s.least_slack_us);
        slack += cell;
        std::snprintf(cell, sizeof cell, "%s%.1f", gap, s.peak_backlog_us);
        backlog += cell;
        stalls += s.capture_stalls + s.settle_repeats;
    }
    std::printf("| %s | %s | %s | %s | %s | %d |\n", label, lost.c_str(), latency.c_str(), slack.c_str(),
                backlog.c_str(), stalls);
}

void trace(const sched::Result& result, unsigned event, unsigned chain)
{
    for (const sched::WindowResult& window : result.windows) {
        if (window.event != event || window.chain != chain)
            continue;
        if (window.job < 0) {
            std::printf("event %u chain %u: %s\n", event, chain, sched::outcome_name(window.outcome));
            return;
        }
        const sched::JobResult& job = result.jobs[size_t(window.job)];
        std::printf("| Step | From (us) | To (us) | Time (us) |\n|---|---|---|---|\n");
        auto row = [](const char* step, Ticks from, Ticks to) {
            std::printf("| %s | %.2f | %.2f | %.2f |\n", step, to_us(from), to_us(to), to_us(to - from));
        };
        Ticks closed = std::max(job.closed, window.done);
        row("Capture end to header accepted", window.capture_end, window.claimed);
        row("Rest of the frame and CRC", window.claimed, window.done);
        row("Group close", window.done, closed);
        row("Correlation of the group's windows", closed, std::max(closed, job.runnable));
        row("Wait for the estimator", std::max(closed, job.runnable), job.started);
        row("Configuration rows and first rounds", job.started, job.updating);
        row("RLS over the group's event", job.updating, job.updated);
        row("Extraction", job.updated, std::max(job.updated, job.extracted));
        row("Lag, snapshot and record collection", std::max(job.updated, job.extracted), window.record);
        row("Correction queue and frame", window.record, window.correction);
        row("Total", window.capture_end, window.correction);
        return;
    }
    std::printf("no window for event %u chain %u\n", event, chain);
}

}

int main(int argc, char** argv)
{
    sched::Rule rule = sched::Rule::group_close;
    int periods = 2;
    bool windows = false;
    bool jobs = false;
    bool table = false;
    const char* row = nullptr;
    int trace_event = -1;
    int trace_chain = -1;
    Extra extra;

    // The earlier settings go first, so that the other options apply on top.
    for (int i = 1; i < argc; ++i)
        if (std::string(argv[i]) == "--earlier")
            settings = sched::earlier_settings();

    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--rule" && i + 1 < argc) {
            std::string value = argv[++i];
            if (value == "group")
                rule = sched::Rule::group_close;
            else if (value == "later-event")
                rule = sched::Rule::later_event;
            else
                usage();
        } else if (arg == "--periods" && i + 1 < argc) {
            periods = std::atoi(argv[++i]);
        } else if (arg == "--events" && i + 1 < argc) {
            events_per_period = std::atoi(argv[++i]);
        } else if (arg == "--fail" && i + 1 < argc) {
            int event = 0, chain = 0;
            if (std::sscanf(argv[++i], "%d:%d", &event, &chain) != 2)
                usage();
            extra.failures.push_back({event, chain});
        } else if (arg == "--fail-group" && i + 1 < argc) {
            int event = 0, group = 0;
            if (std::sscanf(argv[++i], "%d:%d", &event, &group) != 2 || group < 0 || group > 7)
                usage();
            for (int chain = 4 * group; chain < 4 * group + 4; ++chain)
                extra.failures.push_back({event, chain});
        } else if (arg == "--gap" && i + 1 < argc) {
            double start = 0, length = 0;
            if (std::sscanf(argv[++i], "%lf:%lf", &start, &length) != 2 || length <= 0)
                usage();
            extra.gaps.push_back({int64_t(start * 150), int64_t(length * 150)});
        } else if (arg == "--slip" && i + 1 < argc) {
            double at = 0;
            char lane[16] = {};
            if (std::sscanf(argv[++i], "%lf:%15s", &at, lane) != 2)
                usage();
            std::string which = lane;
            if (which != "data" && which != "frame")
                usage();
            extra.slips.push_back({int64_t(at * 150), which == "frame"});
        } else if (arg == "--job-overhead" && i + 1 < argc) {
            settings.job_overhead = std::atoi(argv[++i]);
        } else if (arg == "--correlate-overhead" && i + 1 < argc) {
            settings.correlate_overhead = std::atoi(argv[++i]);
        } else if (arg == "--correlate" && i + 1 < argc) {
            settings.correlate_cycles = std::atoi(argv[++i]);
        } else if (arg == "--extract" && i + 1 < argc) {
            settings.extract_cycles = std::atoi(argv[++i]);
        } else if (arg == "--frozen") {
            settings.exciting = false;
        } else if (arg == "--lag-move" && i + 1 < argc) {
            std::string value = argv[++i];
            if (value == "next")
                settings.lag_move = sched::LagMove::next_window;
            else if (value == "round")
                settings.lag_move = sched::LagMove::extra_round;
            else if (value == "priming")
                settings.lag_move = sched::LagMove::priming;
            else
                usage();
        } else if (arg == "--snapshot") {
            settings.request_queue = false;
        } else if (arg == "--queue-write" && i + 1 < argc) {
            settings.queue_write_cycles = std::atoi(argv[++i]);
        } else if (arg == "--no-repeat") {
            settings.settle_repeat = false;
        } else if (arg == "--lean") {
            settings.lean = true;
        } else if (arg == "--own-correlator") {
            settings.shared_correlator = false;
        } else if (arg == "--close-timeout" && i + 1 < argc) {
            settings.close_timeout = std::atoi(argv[++i]);
        } else if (arg == "--earlier") {
            // taken above
        } else if (arg == "--send-delay" && i + 1 < argc) {
            send_delay = std::atoll(argv[++i]);
        } else if (arg == "--stall" && i + 1 < argc) {
            stall_words = std::atoi(argv[++i]);
        } else if (arg == "--trace" && i + 1 < argc) {
            if (std::sscanf(argv[++i], "%d:%d", &trace_event, &trace_chain) != 2)
                usage();
        } else if (arg == "--windows") {
            windows = true;
        } else if (arg == "--jobs") {
            jobs = true;
        } else if (arg == "--table") {
            table = true;
        } else if (arg == "--row" && i + 1 < argc) {
            row = argv[++i];
        } else {
            usage();
        }
    }
    if (periods < 1 || events_per_period < 1)
        usage();

    if (settings.estimator == sched::Estimator::fixed &&
        (settings.lag_move != sched::LagMove::next_window || settings.lean)) {
        std::fprintf(stderr, "--lag-move and --lean need the job sequence, not --earlier\n");
        return 2;
    }
    if (table) {
        print_table(periods);
        return 0;
    }
    if (row) {
        print_row(row, periods, extra);
        return 0;
    }

    sched::Result result = run_case(rule, periods, 0, -1, extra);
    std::printf("%s\n", sched::describe(result).c_str());
    std::printf("peak wait from the last frame to the job %.1f us, peak extraction after the last update %.1f us, "
                "%d rounds waiting for the job before, %d settle rounds repeated, %d requests queued at most\n",
                result.summary.peak_frame_wait_us, result.summary.peak_extract_wait_us, result.summary.capture_stalls,
                result.summary.settle_repeats, result.summary.queue_peak);
    for (const sched::LossResult& loss : result.losses)
        std::printf("link loss seen %.2f us, clock back %.2f us, relocked %.2f us, first frame %.2f us, "
                    "first fresh correction %.2f us\n",
                    to_us(loss.detected), to_us(loss.clock_back), to_us(loss.relocked), to_us(loss.first_frame),
                    to_us(loss.first_correction));

    if (trace_event >= 0)
        trace(result, unsigned(trace_event), unsigned(trace_chain));

    if (jobs) {
        std::printf("job group event reason windows opened closed runnable started updated extracted finished (us)\n");
        for (const sched::JobResult& job : result.jobs)
            std::printf("%3d %d %5u %-11s %d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f\n", job.id, job.group,
                        job.event, sched::reason_name(job.reason), job.windows, to_us(job.opened), to_us(job.closed),
                        to_us(job.runnable), to_us(job.started), to_us(job.updated), to_us(job.extracted),
                        to_us(job.finished));

        auto cycles = [](Ticks from, Ticks to) { return (long long)((to - from) / est_cycle_ticks); };
        // Records beside the next job start after the estimator is ready.
        std::printf("job group cycles: first rounds, updates, extraction, rounds after, records, "
                    "last update to ready\n");
        for (const sched::JobResult& job : result.jobs) {
            if (job.windows == 0)
                continue;
            std::printf("%3d %d %5lld %6lld %5lld %5lld ", job.id, job.group, cycles(job.started, job.updating),
                        cycles(job.updating, job.updated), cycles(job.updated, job.extracted),
                        cycles(job.extracted, job.recording));
            if (job.recording <= job.finished)
                std::printf("%5lld", cycles(job.recording, job.finished));
            else
                std::printf("aside");
            std::printf(" %5lld\n", cycles(job.updated, job.finished));
        }
    }
    if (windows) {
        std::printf("event chain outcome job claimed freed latency (us)\n");
        for (const sched::WindowResult& window : result.windows)
            std::printf("%5u %2u %-12s %3d %8.1f %8.1f %6.1f\n", window.event, window.chain,
                        sched::outcome_name(window.outcome), window.job,
                        window.claimed < 0 ? -1.0 : to_us(window.claimed),
                        window.freed < 0 ? -1.0 : to_us(window.freed), window.latency_us());
    }
    return 0;
}
