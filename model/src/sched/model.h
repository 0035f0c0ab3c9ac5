#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "link/capture.h"
#include "link/stream.h"
#include "link/timebase.h"

namespace jc::sched {

// Event closing rule of a group
enum class Rule {
    group_close,        // complete, a later group or event, or 40 us
    later_event,        // complete, a later event of the group, or 150 us
};

// Estimator job
enum class Estimator {
    sequence,           // jc_rls job sequence, one extraction unit for all groups
    fixed,              // 2,048 x 7 + job_overhead cycles, extraction per group after the job
};

// Lag move decided from the extraction of window k, job sequence only
enum class LagMove {
    next_window,        // applied before window k + 1, so the next job waits for the extraction
    extra_round,        // before window k + 2, in a lag round after the settle round
    priming,            // before window k + 2, in the reset round of job k + 2
};

struct Settings {
    Rule rule = Rule::group_close;
    Estimator estimator = Estimator::sequence;

    // link FIFO and deframer, est_clk cycles
    int fifo_latency = 4;
    int words_per_cycle = 2;
    int header_latency = 2;
    int crc_latency = 2;

    // group
    int close_timeout = 3687;           // 40 us
    int later_event_timeout = 13824;    // 150 us
    bool shared_correlator = true;      // groups p and p + 4 on one correlator
    int correlate_cycles = 1334;        // take to finish
    int correlate_overhead = 0;

    // estimator
    int updates_per_job = 2048;
    int update_interval = 7;
    int job_overhead = 0;               // added before the updates
    int extract_cycles = 167;           // per chain, offer taken to result
    bool exciting = true;               // every window updates its chain, job sequence only
    LagMove lag_move = LagMove::priming;
    bool lean = false;                  // least job sequence with the same slots
    int lean_lead = 48;                 // cycles a waiting job needs for its rows and decisions

    // extraction requests with a deferred move
    bool request_queue = true;          // settle-round offers into the unit's queue, else a snapshot per group
    int queue_entries = 32;
    int queue_write_cycles = 5;         // input register into the queue
    int queue_read_cycles = 5;          // queue head into the unit's request copy
    bool settle_repeat = true;          // else an offer that the queue refuses is lost

    // corrections
    bool polled_records = true;         // collector polls one group a cycle, else takes every cycle
    int collect_cycles = 5;             // record offered to the crossing, est_clk
    int crossing_cycles = 6;            // cor_clk
    int cor_slot_cycles = 52;
    int cor_frame_cycles = 48;

    // link loss
    int clock_detect_cycles = 184;      // 2 us
    int relock_cycles = 23040;          // 250 us
    int frame_lane_loss_words = 8;
    int header_loss_frames = 2;
};

// With a deferred move the job ends at its settle round. Each updated chain
// is offered from the ring output in its own slot, and the queue's input
// register takes one offer at a time. The settle round repeats until every
// updated chain is queued and the job before has given its records. The
// results and records of the job go beside the next job.

// The lean sequence is the least that jc_rls could take with the same slots.
// It takes its extraction inputs in a snapshot, with or without the queue.
// The next job is offered while one runs, and its rows and decisions are
// made before the last one ends. It then starts with its reset round, which
// also carries the lag moves. There is no settle, snapshot or measure round,
// and the records go beside the next job.

// The model before it followed the design: a correlator and an extraction
// unit per group, 64 cycles per job and 4 cycles for the record collection.
Settings earlier_settings();

enum class FrameFault { none, bad_crc, bad_header };

struct FrameInput {
    link::FrameSlot slot;
    FrameFault fault = FrameFault::none;
};

struct SlipInput {
    int64_t word;
    bool frame_lane;
};

struct Scenario {
    std::vector<FrameInput> frames;
    std::vector<link::ClockGap> gaps;
    std::vector<SlipInput> slips;
};

Scenario make_scenario(const std::vector<link::FrameSlot>& slots);
bool set_fault(Scenario& scenario, unsigned event, unsigned chain, FrameFault fault);

enum class Outcome {
    estimated,
    bad_crc,
    bad_header,
    cut,
    no_free_half,
    not_extracted,      // its offer was refused and not repeated
    link_down,          // not taken, or discarded as a partial window
    stale,              // freed by a newer event before it ran
    empty,
};

const char* outcome_name(Outcome outcome);

enum class CloseReason { complete, later_frame, timeout };

const char* reason_name(CloseReason reason);

struct WindowResult {
    unsigned event = 0;
    unsigned chain = 0;
    Outcome outcome = Outcome::empty;
    int job = -1;
    Ticks capture_end = 0;
    Ticks claimed = -1;         // header accepted, half taken
    Ticks done = -1;            // frame checked
    Ticks freed = -1;
    Ticks record = -1;          // record enters the crossing to cor_clk
    Ticks correction = -1;      // last bit of the correction frame sent
    double latency_us() const { return correction < 0 ? -1 : to_us(correction - capture_end); }
};

struct JobResult {
    int id = 0;
    int group = 0;
    unsigned event = 0;
    CloseReason reason = CloseReason::complete;
    int windows = 0;
    Ticks opened = 0;
    Ticks closed = 0;
    Ticks runnable = 0;         // closed and every window correlated
    Ticks started = 0;          // taken by the estimator
    Ticks updating = 0;         // update rounds start
    Ticks updated = 0;          // last update, halves freed
    Ticks extracted = 0;        // last extraction result, or the last update
    Ticks recording = 0;        // first record offered
    Ticks finished = 0;         // estimator ready for the next job
};

struct LossResult {
    Ticks detected = -1;
    Ticks clock_back = -1;
    Ticks relocked = -1;
    Ticks first_frame = -1;     // header of the first frame taken after relock
    Ticks first_correction = -1;        // from a window taken after relock
};

struct Summary {
    double worst_latency_us = 0;
    unsigned worst_event = 0;
    unsigned worst_chain = 0;
    double peak_backlog_us = 0;
    double peak_frame_wait_us = 0;  // last good frame of a job to the job's start
    double peak_extract_wait_us = 0;        // last update to last extraction result
    int peak_queued_jobs = 0;       // jobs ahead, the running one included
    double longest_hold_us = 0;     // half taken to half freed
    double least_slack_us = 0;      // a chain's window k+2 taken after its window k was freed
    int fifo_peak_words = 0;
    int capture_stalls = 0;         // rounds a job's tail waited for the results or records of the job before
    int settle_repeats = 0;         // settle rounds repeated for an offer that the queue refused
    int queue_peak = 0;             // requests in the queue and its input register
    int estimated = 0;
    int lost = 0;                   // every window that did not reach a correction
    int no_free_half = 0;
    int corrections = 0;
};

struct Result {
    std::vector<WindowResult> windows;
    std::vector<JobResult> jobs;
    std::vector<LossResult> losses;
    Summary summary;
};

Result run(const Scenario& scenario, const Settings& settings = {});

std::string describe(const Result& result);

}
