#include "sched/model.h"

#include <algorithm>
#include <cstdio>
#include <deque>
#include <map>
#include <stdexcept>

namespace jc::sched {

using link::FrameSlot;

// SCENARIOS
Scenario make_scenario(const std::vector<FrameSlot>& slots)
{
    Scenario scenario;
    for (const FrameSlot& slot : slots)
        scenario.frames.push_back({slot, FrameFault::none});
    return scenario;
}

bool set_fault(Scenario& scenario, unsigned event, unsigned chain, FrameFault fault)
{
    for (FrameInput& frame : scenario.frames) {
        if (frame.slot.header.event == event && frame.slot.header.chain == chain) {
            frame.fault = fault;
            return true;
        }
    }
    return false;
}

const char* outcome_name(Outcome outcome)
{
    switch (outcome) {
    case Outcome::estimated: return "estimated";
    case Outcome::bad_crc: return "bad CRC";
    case Outcome::bad_header: return "bad header";
    case Outcome::cut: return "cut";
    case Outcome::no_free_half: return "no free half";
    case Outcome::not_extracted: return "not extracted";
    case Outcome::link_down: return "link down";
    case Outcome::stale: return "stale";
    case Outcome::empty: return "not seen";
    }
    return "?";
}

const char* reason_name(CloseReason reason)
{
    switch (reason) {
    case CloseReason::complete: return "complete";
    case CloseReason::later_frame: return "later frame";
    case CloseReason::timeout: return "timeout";
    }
    return "?";
}

Settings earlier_settings()
{
    Settings settings;
    settings.estimator = Estimator::fixed;
    settings.shared_correlator = false;
    settings.correlate_cycles = 512;
    settings.correlate_overhead = 24;
    settings.job_overhead = 64;
    settings.extract_cycles = 92;
    settings.polled_records = false;
    settings.collect_cycles = 4;
    settings.lag_move = LagMove::next_window;
    return settings;
}

namespace {

constexpr int group_count = 8;
constexpr int group_chains = 4;
constexpr int round_cycles = 28;

enum class HalfState { free, writing, ready, correlating, waiting, estimating };

struct Half {
    HalfState state = HalfState::free;
    unsigned event = 0;
    int frame = -1;
    int job = -1;
    int64_t ready = 0;          // first cycle in the correlation queue
    int64_t correlated = 0;     // first cycle waiting for the estimator
};

struct Job {
    JobResult result;
    std::vector<std::pair<int, int>> halves;        // chain, half
    std::vector<std::pair<int, int>> frames;        // chain, frame
    int64_t closed = 0;
};

// jc_rls job states
enum class EstState { boot, idle, config, plan, decide, align, reset, measure, renorm, run, settle, extract, lag,
                      snap, record };

struct Sequence {
    EstState state = EstState::boot;
    bool job_ready = false;
    int job = -1;
    int row = 0;
    bool row_wait = false;
    int extra = 0;              // job_overhead cycles left
    int sample = 0;
    bool job_done = false;
    unsigned run = 0;           // chains that update
    bool snap_done = false;
    int records = 0;

    // extraction requests
    bool offer = false;
    int offer_chain = 0;
    int flight = 0;
    unsigned pending = 0;
    unsigned waiting = 0;
    int64_t last_result = -1;

    int64_t tail_end = -1;      // round end that made the estimator ready

    // Job behind the running one, with its extraction inputs in a snapshot
    // and its records still to give
    int aside = -1;
    unsigned aside_run = 0;
    int64_t capture = -1;       // round end of the snapshot
    bool captured = false;
    bool aside_closed = false;  // every updated chain queued
    int64_t settle_check = -1;  // the last offer of a settle round acknowledged or not
    unsigned aside_pending = 0;
    unsigned aside_waiting = 0;
    int aside_flight = 0;
    int64_t records_from = -1;
    int aside_records = 0;
};

struct Group {
    bool open = false;
    unsigned event = 0;
    int64_t opened = 0;
    std::deque<int> queue;
    std::deque<std::pair<int, int>> correlate;

    // correlator of its own
    int correlating_chain = -1;
    int correlating_half = -1;
    int64_t correlate_until = 0;

    // share unit side
    bool corr_busy = false;

    // fixed estimator
    int running = -1;
    int64_t busy_until = 0;

    // job issue
    bool job_valid = false;
    int offered = -1;
    int64_t offered_at = 0;
    bool outstanding = false;
    Sequence estimator;
};

// jc_group_share, one per pair of groups p and p + 4
struct Share {
    bool running = false;
    int owner = 0;              // side
    int last = 1;
    unsigned grant = 0;         // one bit per side
    int chain = -1;
    int half = -1;
    int64_t finish = 0;
};

// jc_extract arbiter and sequence
struct Extraction {
    int pick = 0;
    int last = group_count - 1;
    bool picked = false;
    bool accepted = false;
    int owner = 0;
    int64_t result = -1;        // cycle of res_valid
};

// Request queue at the shared unit, with its input register and arbiter
struct RequestQueue {
    struct Entry {
        int group;
        int chain;
        int64_t ready;
    };
    int pick = 0;
    int last = group_count - 1;
    bool picked = false;
    bool accepted = false;
    int owner = 0;
    int64_t written = 0;        // input register free again
    std::deque<Entry> entries;
    int64_t result = -1;        // unit's result for the head taken last
    int group = 0;
    int chain = 0;
};

// jc_ctl_table row server
struct Table {
    int scan = 0;
    int select = 0;
    int phase = 0;              // 0 polling, 1 and 2 reading the row's words
    bool have_second = false;
    unsigned ack = 0;
    unsigned pending = 0;
};

// Groups 0 to 6 take turns on the shared pipeline a cycle apart, and group 7
// has its own core at offset 0.
int phase_offset(int g)
{
    return g < group_count - 1 ? g : 0;
}

enum class FrameState { waiting, marked, accepted, finished, ignored };

enum class ActionType { accept, done };

struct Action {
    ActionType type;
    int frame;
    Outcome outcome;
};

enum class LinkState { up, down, hunting };

struct KeyWord {
    int64_t word;
    int order;          // cut and end before a start on the same word
    int frame;
};

bool older(unsigned tag, unsigned event)
{
    return int16_t(uint16_t(tag - event)) < 0;
}

class Simulator {
public:
    Simulator(const Scenario& scenario, const Settings& settings)
        : scenario_(scenario), settings_(settings), chains_(link::event_chains),
          groups_(group_count), shares_(group_count / 2),
          frame_state_(scenario.frames.size(), FrameState::waiting)
    {
        result_.windows.resize(scenario.frames.size());
        for (size_t f = 0; f < scenario.frames.size(); ++f) {
            const FrameSlot& slot = scenario.frames[f].slot;
            WindowResult& window = result_.windows[f];
            window.event = slot.header.event;
            window.chain = slot.header.chain;
            window.capture_end = slot.capture_end;

            keys_.push_back({slot.first_word, 2, int(f)});
            keys_.push_back({slot.first_word + link::header_words - 1, 1, int(f)});
            if (slot.words >= link::frame_words)
                keys_.push_back({slot.first_word + link::trailer_word, 0, int(f)});
            else
                keys_.push_back({slot.first_word + slot.words, 0, int(f)});
            last_word_ = std::max(last_word_, slot.first_word + link::slot_words);
        }
        std::sort(keys_.begin(), keys_.end(), [](const KeyWord& a, const KeyWord& b) {
            return a.word != b.word ? a.word < b.word : a.order < b.order;
        });

        for (const link::ClockGap& gap : scenario.gaps) {
            Ticks start = gap.first_word * link_word_ticks;
            Ticks length = gap.words * link_word_ticks;
            Ticks detect = settings.clock_detect_cycles * est_cycle_ticks;
            Ticks back = start + length;
            Ticks seen = length > detect
                             ? start + detect
                             : back + (settings.frame_lane_loss_words + 1) * link_word_ticks +
                                   settings.fifo_latency * est_cycle_ticks;
            gap_losses_.push_back({seen, back});
        }
        for (const SlipInput& slip : scenario.slips)
            slips_.push_back({slip, false, false});
    }

    Result run();

private:
    struct GapLoss {
        Ticks seen;
        Ticks back;
    };

    struct SlipState {
        SlipInput input;
        bool declared;
        bool cleared;
    };

    int group_of(int frame) const { return int(scenario_.frames[size_t(frame)].slot.header.chain) / group_chains; }

    // LINK WORDS
    bool in_gap(int64_t word) const
    {
        for (const link::ClockGap& gap : scenario_.gaps)
            if (word >= gap.first_word && word < gap.first_word + gap.words)
                return true;
        return false;
    }

    bool gap_between(int64_t first, int64_t last) const
    {
        for (const link::ClockGap& gap : scenario_.gaps)
            if (gap.first_word <= last && gap.first_word + gap.words > first)
                return true;
        return false;
    }

    int64_t received_below(int64_t word) const
    {
        int64_t count = word;
        for (const link::ClockGap& gap : scenario_.gaps)
            count -= std::clamp(word - gap.first_word, int64_t(0), gap.words);
        return count;
    }

    const SlipState* active_slip(int64_t word) const
    {
        for (const SlipState& slip : slips_)
            if (!slip.cleared && word >= slip.input.word)
                return &slip;
        return nullptr;
    }

    void read_word(int64_t word);
    void on_key(const KeyWord& key);
    void declare_loss(Ticks clock_back);

    // GROUPS
    void accept(int frame);
    void finish_frame(int frame, Outcome outcome);
    void close(int group, CloseReason reason);
    void free_half(int chain, int half, Outcome outcome);
    void step_timeout(int g);
    void step_own_correlator(int g);
    void step_share(int pair);
    void step_fixed(int g);
    bool idle() const;

    // ESTIMATOR SEQUENCE
    int slot_phase(int g) const { return int((cycle_ + (7 - phase_offset(g)) % 7) % 7); }
    int slot_turn(int g) const { return int((cycle_ + (7 - phase_offset(g)) % 7) / 7 % 4); }
    void drop_empty_jobs(int g);
    bool head_done(int g) const;
    void issue(int g);
    void free_job(int g);
    void set_aside(Sequence& estimator, int64_t capture);
    void end_tail(Sequence& estimator, bool records);
    void start_records(Sequence& estimator, int64_t from);
    bool aside_record(const Sequence& estimator) const
    {
        return estimator.aside >= 0 && estimator.records_from >= 0 && cycle_ >= estimator.records_from &&
               estimator.aside_records < group_chains;
    }
    void step_sequence();

    const Scenario& scenario_;
    const Settings& settings_;
    Result result_;

    std::vector<std::array<Half, 2>> chains_;
    std::vector<Group> groups_;
    std::vector<Share> shares_;
    Extraction extraction_;
    RequestQueue queue_;
    Table table_;
    int record_grant_ = -1;
    std::vector<Job> jobs_;
    std::vector<FrameState> frame_state_;
    std::multimap<int64_t, Action> actions_;
    std::vector<std::pair<Ticks, int>> records_;       // crossing to cor_clk, frame

    std::vector<KeyWord> keys_;
    size_t next_key_ = 0;
    int64_t last_word_ = 0;
    int64_t next_word_ = 0;

    std::vector<GapLoss> gap_losses_;
    std::vector<SlipState> slips_;
    LinkState link_ = LinkState::up;
    Ticks relock_end_ = 0;
    int header_failures_ = 0;

    int capture_stalls_ = 0;
    int settle_repeats_ = 0;
    int queue_peak_ = 0;

    int64_t cycle_ = 0;
    Ticks now_ = 0;
};

// DEFRAMER
void Simulator::read_word(int64_t word)
{
    while (next_key_ < keys_.size() && keys_[next_key_].word <= word)
        on_key(keys_[next_key_++]);

    for (SlipState& slip : slips_) {
        if (slip.input.frame_lane && !slip.declared && !slip.cleared &&
            word >= slip.input.word + settings_.frame_lane_loss_words - 1) {
            slip.declared = true;
            declare_loss(now_);
        }
    }
}

void Simulator::on_key(const KeyWord& key)
{
    const FrameInput& input = scenario_.frames[size_t(key.frame)];
    const FrameSlot& slot = input.slot;
    FrameState& state = frame_state_[size_t(key.frame)];
    WindowResult& window = result_.windows[size_t(key.frame)];
    const SlipState* slip = active_slip(slot.first_word);

    // start mark
    if (key.order == 2) {
        bool taken = link_ == LinkState::up ||
                     (link_ == LinkState::hunting && slot.first_word * link_word_ticks >= relock_end_);
        if (in_gap(slot.first_word) || (slip && slip->input.frame_lane))
            taken = false;
        if (taken) {
            state = FrameState::marked;
        } else {
            state = FrameState::ignored;
            window.outcome = Outcome::link_down;
        }
        return;
    }
    if (state != FrameState::marked && state != FrameState::accepted)
        return;

    // words lost in a clock gap
    if (gap_between(slot.first_word, key.word)) {
        if (state == FrameState::accepted) {
            actions_.insert({cycle_, {ActionType::done, key.frame, Outcome::link_down}});
        } else {
            state = FrameState::ignored;
            window.outcome = Outcome::link_down;
        }
        return;
    }

    // header
    if (key.order == 1) {
        bool bad = input.fault == FrameFault::bad_header || (slip && !slip->input.frame_lane);
        if (bad) {
            state = FrameState::finished;
            window.outcome = Outcome::bad_header;
            if (++header_failures_ >= settings_.header_loss_frames)
                declare_loss(now_);
            return;
        }
        header_failures_ = 0;
        if (link_ == LinkState::hunting) {
            link_ = LinkState::up;
            result_.losses.back().first_frame = now_;
        }
        state = FrameState::accepted;
        actions_.insert({cycle_ + settings_.header_latency, {ActionType::accept, key.frame, Outcome::estimated}});
        return;
    }

    // end of frame
    if (slot.words < link::frame_words) {
        actions_.insert({cycle_, {ActionType::done, key.frame, Outcome::cut}});
        return;
    }
    const SlipState* late_slip = active_slip(slot.first_word + link::trailer_word);
    bool crc_fail = input.fault == FrameFault::bad_crc || late_slip;
    actions_.insert({cycle_ + settings_.crc_latency,
                     {ActionType::done, key.frame, crc_fail ? Outcome::bad_crc : Outcome::estimated}});
}

void Simulator::declare_loss(Ticks clock_back)
{
    if (link_ == LinkState::down)
        return;
    if (link_ == LinkState::hunting && !result_.losses.empty() && result_.losses.back().first_frame < 0) {
        result_.losses.back().clock_back = std::max(result_.losses.back().clock_back, clock_back);
    } else {
        LossResult loss;
        loss.detected = now_;
        loss.clock_back = clock_back;
        result_.losses.push_back(loss);
    }
    link_ = LinkState::down;
    header_failures_ = 0;

    // partial window
    for (size_t f = 0; f < frame_state_.size(); ++f) {
        if (frame_state_[f] == FrameState::marked) {
            frame_state_[f] = FrameState::ignored;
            result_.windows[f].outcome = Outcome::link_down;
        } else if (frame_state_[f] == FrameState::accepted) {
            finish_frame(int(f), Outcome::link_down);
        }
    }
}

// HALVES AND GROUPS
void Simulator::free_half(int chain, int half, Outcome outcome)
{
    Half& h = chains_[size_t(chain)][size_t(half)];
    if (h.frame >= 0) {
        WindowResult& window = result_.windows[size_t(h.frame)];
        window.freed = now_;
        if (outcome != Outcome::estimated)
            window.outcome = outcome;
    }
    h = Half{};
}

void Simulator::accept(int frame)
{
    if (frame_state_[size_t(frame)] != FrameState::accepted)
        return;
    const link::FrameHeader& header = scenario_.frames[size_t(frame)].slot.header;
    int g = int(header.chain) / group_chains;
    unsigned event = header.event;

    // closing rules
    if (settings_.rule == Rule::group_close) {
        for (int h = 0; h < group_count; ++h)
            if (groups_[size_t(h)].open && (groups_[size_t(h)].event != event || h < g))
                close(h, CloseReason::later_frame);
    } else if (groups_[size_t(g)].open && groups_[size_t(g)].event != event) {
        close(g, CloseReason::later_frame);
    }

    Group& group = groups_[size_t(g)];
    if (!group.open) {
        group.open = true;
        group.event = event;
        group.opened = cycle_;
    }

    // half
    auto& halves = chains_[header.chain];
    WindowResult& window = result_.windows[size_t(frame)];
    window.claimed = now_;
    for (int i = 0; i < 2; ++i) {
        if (halves[size_t(i)].state == HalfState::free) {
            halves[size_t(i)] = {HalfState::writing, event, frame, -1, 0, 0};
            return;
        }
    }
    window.outcome = Outcome::no_free_half;
    frame_state_[size_t(frame)] = FrameState::finished;
}

void Simulator::finish_frame(int frame, Outcome outcome)
{
    frame_state_[size_t(frame)] = FrameState::finished;
    unsigned chain = scenario_.frames[size_t(frame)].slot.header.chain;
    int g = int(chain) / group_chains;
    auto& halves = chains_[chain];
    for (int i = 0; i < 2; ++i) {
        Half& half = halves[size_t(i)];
        if (half.frame != frame || half.state != HalfState::writing)
            continue;
        if (outcome != Outcome::estimated) {
            free_half(int(chain), i, outcome);
            return;
        }
        half.state = HalfState::ready;
        half.ready = cycle_ + 1;
        result_.windows[size_t(frame)].done = now_;
        groups_[size_t(g)].correlate.push_back({int(chain), i});

        // all four ready
        Group& group = groups_[size_t(g)];
        if (!group.open || group.event != half.event)
            return;
        int ready = 0;
        for (int c = g * group_chains; c < (g + 1) * group_chains; ++c)
            for (const Half& other : chains_[size_t(c)])
                ready += other.event == half.event && other.job < 0 &&
                         (other.state == HalfState::ready || other.state == HalfState::correlating ||
                          other.state == HalfState::waiting);
        if (ready == group_chains)
            close(g, CloseReason::complete);
        return;
    }
    // a frame that found no free half
    if (outcome != Outcome::estimated && result_.windows[size_t(frame)].outcome != Outcome::no_free_half)
        result_.windows[size_t(frame)].outcome = outcome;
}

void Simulator::close(int g, CloseReason reason)
{
    Group& group = groups_[size_t(g)];
    Job job;
    job.result.id = int(jobs_.size());
    job.result.group = g;
    job.result.event = group.event;
    job.result.reason = reason;
    job.result.opened = group.opened * est_cycle_ticks;
    job.result.closed = now_;
    job.closed = cycle_;
    for (int c = g * group_chains; c < (g + 1) * group_chains; ++c) {
        for (int i = 0; i < 2; ++i) {
            Half& half = chains_[size_t(c)][size_t(i)];
            if (half.state != HalfState::free && half.state != HalfState::estimating && half.job < 0 &&
                half.event == group.event) {
                half.job = job.result.id;
                job.halves.push_back({c, i});
            }
        }
    }
    group.open = false;
    group.queue.push_back(job.result.id);
    jobs_.push_back(job);
}

void Simulator::step_timeout(int g)
{
    Group& group = groups_[size_t(g)];
    int timeout = settings_.rule == Rule::group_close ? settings_.close_timeout : settings_.later_event_timeout;
    if (group.open && cycle_ >= group.opened + timeout)
        close(g, CloseReason::timeout);
}

// CORRELATORS
void Simulator::step_own_correlator(int g)
{
    Group& group = groups_[size_t(g)];
    if (group.correlating_chain >= 0 && cycle_ >= group.correlate_until) {
        Half& half = chains_[size_t(group.correlating_chain)][size_t(group.correlating_half)];
        if (half.state == HalfState::correlating) {
            half.state = HalfState::waiting;
            half.correlated = cycle_;
        }
        group.correlating_chain = -1;
    }
    while (group.correlating_chain < 0 && !group.correlate.empty()) {
        auto [chain, index] = group.correlate.front();
        group.correlate.pop_front();
        Half& half = chains_[size_t(chain)][size_t(index)];
        if (half.state != HalfState::ready)
            continue;
        half.state = HalfState::correlating;
        group.correlating_chain = chain;
        group.correlating_half = index;
        group.correlate_until = cycle_ + settings_.correlate_cycles + settings_.correlate_overhead;
    }
}

// A grant is registered and lasts one cycle. It is given only while the
// correlator is idle or finishing, and both sides waiting, to the side that
// did not start the last window.
void Simulator::step_share(int pair)
{
    Share& share = shares_[size_t(pair)];
    const int sides[2] = {pair, pair + group_count / 2};
    bool done = share.running && share.finish == cycle_;

    bool pending[2];
    bool take[2];
    for (int side = 0; side < 2; ++side) {
        Group& group = groups_[size_t(sides[side])];
        while (!group.correlate.empty()) {
            auto [chain, index] = group.correlate.front();
            if (chains_[size_t(chain)][size_t(index)].state == HalfState::ready)
                break;
            group.correlate.pop_front();
        }
        pending[side] = !group.correlate.empty() &&
                        chains_[size_t(group.correlate.front().first)][size_t(group.correlate.front().second)].ready <=
                            cycle_;
        take[side] = (share.grant >> side & 1) && !group.corr_busy && pending[side];
    }
    bool started = take[0] || take[1];

    unsigned next_grant = 0;
    if ((!share.running || done) && share.grant == 0 && !started) {
        if (pending[0] && pending[1])
            next_grant = share.last ? 1u : 2u;
        else
            next_grant = (pending[0] ? 1u : 0u) | (pending[1] ? 2u : 0u);
    }

    if (done) {
        Half& half = chains_[size_t(share.chain)][size_t(share.half)];
        if (half.state == HalfState::correlating) {
            half.state = HalfState::waiting;
            half.correlated = cycle_ + 1;
        }
        groups_[size_t(sides[share.owner])].corr_busy = false;
        share.running = false;
    }
    for (int side = 0; side < 2; ++side) {
        if (!take[side])
            continue;
        Group& group = groups_[size_t(sides[side])];
        auto [chain, index] = group.correlate.front();
        group.correlate.pop_front();
        chains_[size_t(chain)][size_t(index)].state = HalfState::correlating;
        group.corr_busy = true;
        share.running = true;
        share.owner = side;
        share.last = side;
        share.chain = chain;
        share.half = index;
        share.finish = cycle_ + settings_.correlate_cycles + settings_.correlate_overhead;
    }
    share.grant = next_grant;
}

// FIXED ESTIMATOR JOB
void Simulator::step_fixed(int g)
{
    Group& group = groups_[size_t(g)];

    // estimator finishes
    if (group.running >= 0 && cycle_ >= group.busy_until) {
        Job& job = jobs_[size_t(group.running)];
        job.result.finished = job.result.updated = now_;
        int order = 0;
        for (auto [chain, index] : job.halves) {
            Half& half = chains_[size_t(chain)][size_t(index)];
            int frame = half.frame;
            result_.windows[size_t(frame)].outcome = Outcome::estimated;
            result_.windows[size_t(frame)].job = job.result.id;
            free_half(chain, index, Outcome::estimated);
            ++order;
            records_.push_back({now_ + (Ticks(order) * settings_.extract_cycles + settings_.collect_cycles) *
                                           est_cycle_ticks,
                                frame});
        }
        job.result.extracted = job.result.recording =
            now_ + Ticks(order) * settings_.extract_cycles * est_cycle_ticks;
        group.running = -1;
    }

    // estimator starts
    while (group.running < 0 && !group.queue.empty()) {
        Job& job = jobs_[size_t(group.queue.front())];
        std::vector<std::pair<int, int>> kept;
        int64_t runnable = job.result.closed / est_cycle_ticks;
        bool all_correlated = true;
        for (auto [chain, index] : job.halves) {
            Half& half = chains_[size_t(chain)][size_t(index)];
            if (half.job != job.result.id)
                continue;
            kept.push_back({chain, index});
            all_correlated = all_correlated && half.state == HalfState::waiting;
            runnable = std::max(runnable, half.correlated);
        }
        job.halves = kept;
        if (job.halves.empty()) {
            job.result.started = job.result.finished = job.result.runnable = now_;
            group.queue.pop_front();
            continue;
        }
        if (!all_correlated)
            break;

        // older halves go back
        for (int c = g * group_chains; c < (g + 1) * group_chains; ++c)
            for (int i = 0; i < 2; ++i) {
                Half& half = chains_[size_t(c)][size_t(i)];
                if ((half.state == HalfState::ready || half.state == HalfState::waiting) &&
                    half.job != job.result.id && older(half.event, job.result.event))
                    free_half(c, i, Outcome::stale);
            }

        for (auto [chain, index] : job.halves)
            chains_[size_t(chain)][size_t(index)].state = HalfState::estimating;
        job.result.windows = int(job.halves.size());
        job.result.runnable = runnable * est_cycle_ticks;
        job.result.started = job.result.updating = now_;
        group.running = job.result.id;
        group.busy_until = cycle_ + int64_t(settings_.updates_per_job) * settings_.update_interval +
                           settings_.job_overhead;
        group.queue.pop_front();
    }
}

// ESTIMATOR SEQUENCE
void Simulator::drop_empty_jobs(int g)
{
    Group& group = groups_[size_t(g)];
    while (!group.queue.empty()) {
        Job& job = jobs_[size_t(group.queue.front())];
        bool kept = false;
        for (auto [chain, index] : job.halves)
            kept = kept || chains_[size_t(chain)][size_t(index)].job == job.result.id;
        if (kept)
            return;
        job.halves.clear();
        job.result.started = job.result.finished = job.result.runnable = now_;
        group.queue.pop_front();
    }
}

bool Simulator::head_done(int g) const
{
    const Group& group = groups_[size_t(g)];
    if (group.queue.empty())
        return false;
    const Job& job = jobs_[size_t(group.queue.front())];
    if (job.closed >= cycle_)
        return false;
    for (auto [chain, index] : job.halves) {
        const Half& half = chains_[size_t(chain)][size_t(index)];
        if (half.job == job.result.id && (half.state != HalfState::waiting || half.correlated > cycle_))
            return false;
    }
    return true;
}

void Simulator::issue(int g)
{
    Group& group = groups_[size_t(g)];
    Job& job = jobs_[size_t(group.queue.front())];
    std::vector<std::pair<int, int>> kept;
    int64_t runnable = job.closed;
    for (auto [chain, index] : job.halves) {
        const Half& half = chains_[size_t(chain)][size_t(index)];
        if (half.job != job.result.id)
            continue;
        kept.push_back({chain, index});
        job.frames.push_back({chain, half.frame});
        runnable = std::max(runnable, half.correlated);
    }
    job.halves = kept;
    job.result.windows = int(kept.size());
    job.result.runnable = runnable * est_cycle_ticks;

    // older halves go back
    for (int c = g * group_chains; c < (g + 1) * group_chains; ++c)
        for (int i = 0; i < 2; ++i) {
            Half& half = chains_[size_t(c)][size_t(i)];
            if ((half.state == HalfState::ready || half.state == HalfState::waiting) && half.job != job.result.id &&
                older(half.event, job.result.event))
                free_half(c, i, Outcome::stale);
        }

    group.job_valid = true;
    group.offered = job.result.id;
    group.offered_at = cycle_;
}

// job_done frees the halves in time for a frame in the same cycle.
void Simulator::free_job(int g)
{
    Sequence& estimator = groups_[size_t(g)].estimator;
    if (!estimator.job_done || estimator.job < 0)
        return;
    Job& job = jobs_[size_t(estimator.job)];
    job.result.updated = job.result.extracted = now_;
    for (auto [chain, index] : job.halves) {
        Half& half = chains_[size_t(chain)][size_t(index)];
        if (half.state != HalfState::estimating || half.job != job.result.id)
            continue;
        WindowResult& window = result_.windows[size_t(half.frame)];
        window.outcome = Outcome::estimated;
        window.job = job.result.id;
        free_half(chain, index, Outcome::estimated);
    }
}

int lowest_bit(unsigned bits)
{
    int index = 0;
    while (!(bits >> index & 1))
        ++index;
    return index;
}

// The snapshot holds the extraction inputs of a job's updated chains while
// the next job runs.
void Simulator::set_aside(Sequence& estimator, int64_t capture)
{
    estimator.aside = estimator.job;
    estimator.aside_run = estimator.run;
    estimator.capture = capture;
    estimator.captured = false;
    estimator.aside_records = 0;
    estimator.records_from = -1;
    if (settings_.lag_move == LagMove::extra_round)
        estimator.state = EstState::lag;
    else
        end_tail(estimator, false);
}

// With records set, the job's records alone go beside the next job, once the
// next round has measured the state after the lag move.
void Simulator::end_tail(Sequence& estimator, bool records)
{
    estimator.state = EstState::idle;
    estimator.job_ready = true;
    estimator.tail_end = cycle_;
    jobs_[size_t(estimator.job)].result.finished = now_ + est_cycle_ticks;
    if (records) {
        estimator.aside = estimator.job;
        estimator.aside_run = 0;
        estimator.captured = true;
        estimator.aside_records = 0;
        start_records(estimator, cycle_ + round_cycles + 4);
    }
}

void Simulator::start_records(Sequence& estimator, int64_t from)
{
    estimator.records_from = from;
    jobs_[size_t(estimator.aside)].result.recording = from * est_cycle_ticks;
}

int next_after(unsigned valid, int from)
{
    for (int k = 1; k <= group_count; ++k) {
        int index = (from + k) % group_count;
        if (valid >> index & 1)
            return index;
    }
    return from;
}

// Every register below takes its next value from the values at the start of
// the cycle, as in the RTL.
void Simulator::step_sequence()
{
    const bool deferred = settings_.lag_move != LagMove::next_window;
    const bool lean = settings_.lean;
    const bool queued = deferred && settings_.request_queue && !lean;

    unsigned offers = 0;
    unsigned row_requests = 0;
    unsigned record_valid = 0;
    for (int g = 0; g < group_count; ++g) {
        const Sequence& estimator = groups_[size_t(g)].estimator;
        offers |= unsigned(estimator.offer) << g;
        row_requests |= unsigned(estimator.state == EstState::config && !estimator.row_wait) << g;
        record_valid |= unsigned(estimator.state == EstState::record || aside_record(estimator)) << g;
    }

    // extraction unit
    int ack_group = -1;
    int result_group = -1;
    int result_chain = 0;
    if (!queued) {
        Extraction& unit = extraction_;
        bool unit_idle = !unit.accepted && cycle_ >= unit.result;
        bool unit_take = unit_idle && unit.picked && (offers >> unit.pick & 1);
        ack_group = unit.accepted ? unit.owner : -1;
        result_group = unit.result == cycle_ ? unit.owner : -1;
        if (unit_idle)
            unit.owner = unit.pick;
        if (unit_take) {
            unit.last = unit.pick;
            unit.picked = false;
            unit.result = cycle_ + settings_.extract_cycles;
        } else {
            unit.pick = next_after(offers, unit.last);
            unit.picked = offers != 0;
        }
        unit.accepted = unit_take;
    } else {
        // The input register picks and takes as the unit did, and is busy
        // while it writes the request into the queue. The unit serves the
        // queue in order, and the result carries the chain.
        RequestQueue& queue = queue_;
        const bool writing = cycle_ < queue.written;
        const int held = int(queue.entries.size());
        bool register_free = !queue.accepted && !writing && held < settings_.queue_entries;
        bool take = register_free && queue.picked && (offers >> queue.pick & 1);
        ack_group = queue.accepted ? queue.owner : -1;
        if (register_free)
            queue.owner = queue.pick;
        if (take) {
            queue.last = queue.pick;
            queue.picked = false;
            queue.written = cycle_ + settings_.queue_write_cycles;
            queue.entries.push_back({queue.pick, groups_[size_t(queue.pick)].estimator.offer_chain, queue.written});
            queue_peak_ = std::max(queue_peak_, int(queue.entries.size()));
        } else {
            queue.pick = next_after(offers, queue.last);
            queue.picked = offers != 0;
        }
        queue.accepted = take;

        if (queue.result == cycle_) {
            result_group = queue.group;
            result_chain = queue.chain;
        }
        if (cycle_ >= queue.result && !queue.entries.empty() && queue.entries.front().ready <= cycle_) {
            queue.group = queue.entries.front().group;
            queue.chain = queue.entries.front().chain;
            queue.result = cycle_ + settings_.queue_read_cycles + settings_.extract_cycles;
            queue.entries.pop_front();
        }
    }

    // configuration rows
    Table& table = table_;
    unsigned row_ack = table.ack;
    unsigned next_ack = table.have_second ? 1u << table.select : 0u;
    unsigned next_pending = table.pending;
    for (int g = 0; g < group_count; ++g) {
        if (row_ack >> g & 1)
            next_pending &= ~(1u << g);
        if ((row_requests >> g & 1) && !(table.pending >> g & 1))
            next_pending |= 1u << g;
    }
    table.have_second = table.phase == 2;
    if (table.phase == 0) {
        if ((table.pending >> table.scan & 1) && !(table.ack >> table.scan & 1)) {
            table.select = table.scan;
            table.phase = 1;
        } else {
            table.scan = (table.scan + 1) % group_count;
        }
    } else if (table.phase == 1) {
        table.phase = 2;
    } else {
        table.phase = 0;
        table.scan = (table.scan + 1) % group_count;
    }
    table.ack = next_ack;
    table.pending = next_pending;

    // record collector
    int record_ready = record_grant_;
    int pointer = int(cycle_ % group_count);
    record_grant_ = (record_valid >> pointer & 1) ? pointer : -1;

    for (int g = 0; g < group_count; ++g) {
        Group& group = groups_[size_t(g)];
        Sequence& estimator = group.estimator;
        int phase = slot_phase(g);
        int turn = slot_turn(g);
        bool round_end = phase == 6 && turn == 3;

        // job issue
        bool job_valid = group.job_valid;
        bool job_take = job_valid && estimator.job_ready;
        drop_empty_jobs(g);
        bool outstanding = job_take || (group.outstanding && !estimator.job_done);
        if (!job_valid && (lean || !group.outstanding) && head_done(g)) {
            issue(g);
        } else if (job_take) {
            Job& job = jobs_[size_t(group.offered)];
            for (auto [chain, index] : job.halves)
                chains_[size_t(chain)][size_t(index)].state = HalfState::estimating;
            job.result.started = now_;
            group.queue.pop_front();
            group.job_valid = false;
        }
        group.outstanding = outstanding;

        // extraction requests
        // A snapshot can be offered in any cycle, the ring's output only in
        // the chain's own phases.
        bool offer = false;
        int offer_chain = estimator.offer_chain;
        const bool aside_free = estimator.aside < 0 || estimator.aside == estimator.job;
        if (queued) {
            if ((phase == 5 || phase == 6) && estimator.state == EstState::settle && aside_free &&
                (estimator.pending >> turn & 1)) {
                offer = true;
                offer_chain = turn;
            }
        } else if (deferred) {
            offer = estimator.captured && estimator.aside_pending != 0;
            if (offer)
                offer_chain = lowest_bit(estimator.aside_pending);
        } else if (phase == 5 || phase == 6) {
            offer = estimator.state == EstState::extract && (estimator.pending >> turn & 1);
            offer_chain = turn;
        }
        unsigned pending = estimator.pending;
        unsigned waiting = estimator.waiting;
        unsigned aside_pending = estimator.aside_pending;
        unsigned aside_waiting = estimator.aside_waiting;
        if (!deferred && !lean && estimator.state == EstState::settle && round_end)
            pending = waiting = estimator.run;
        if (!deferred && lean && estimator.state == EstState::run && round_end && estimator.sample == 511)
            pending = waiting = estimator.run;
        if (ack_group == g && queued) {
            pending &= ~(1u << estimator.offer_chain);
            if (estimator.aside < 0) {
                estimator.aside = estimator.job;
                estimator.aside_run = estimator.run;
                estimator.aside_records = 0;
                estimator.records_from = -1;
                estimator.aside_closed = false;
                aside_waiting = 0;
            }
            aside_waiting |= 1u << estimator.offer_chain;
        } else if (ack_group == g && deferred) {
            aside_pending &= ~(1u << estimator.offer_chain);
            estimator.aside_flight = estimator.offer_chain;
        } else if (ack_group == g) {
            pending &= ~(1u << estimator.offer_chain);
            estimator.flight = estimator.offer_chain;
        }
        if (result_group == g && queued) {
            aside_waiting &= ~(1u << result_chain);
            jobs_[size_t(estimator.aside)].result.extracted = now_;
            if (aside_waiting == 0 && estimator.aside_closed)
                start_records(estimator, cycle_ + 3);
        } else if (result_group == g && deferred) {
            aside_waiting &= ~(1u << estimator.aside_flight);
            Job& job = jobs_[size_t(estimator.aside)];
            job.result.extracted = now_;
            if (aside_waiting == 0)
                start_records(estimator, std::max(cycle_ + 3, estimator.capture + 4));
        } else if (result_group == g) {
            waiting &= ~(1u << estimator.flight);
            estimator.last_result = cycle_;
            if (estimator.job >= 0)
                jobs_[size_t(estimator.job)].result.extracted = now_;
        }

        // snapshot taken
        if (!queued && deferred && estimator.aside >= 0 && !estimator.captured && cycle_ >= estimator.capture) {
            estimator.captured = true;
            aside_pending = aside_waiting = estimator.aside_run;
            if (estimator.aside_run == 0)
                start_records(estimator, cycle_ + 4);
        }

        // records beside the running job
        if (aside_record(estimator) && (record_ready == g || !settings_.polled_records)) {
            Job& job = jobs_[size_t(estimator.aside)];
            for (auto [chain, frame] : job.frames)
                if (chain % group_chains == estimator.aside_records &&
                    result_.windows[size_t(frame)].outcome == Outcome::estimated)
                    records_.push_back({now_ + Ticks(settings_.collect_cycles - 1) * est_cycle_ticks, frame});
            if (++estimator.aside_records == group_chains) {
                estimator.aside = -1;
                estimator.captured = false;
                estimator.aside_closed = false;
                estimator.records_from = -1;
            }
        }
        bool job_done = estimator.state == EstState::run && phase == 5 && turn == 3 && estimator.sample == 511;

        // job sequence
        Ticks next = now_ + est_cycle_ticks;
        switch (estimator.state) {
        case EstState::boot:
            if (round_end) {
                estimator.state = EstState::idle;
                estimator.job_ready = true;
            }
            break;
        case EstState::idle:
            if (job_valid) {
                estimator.job = group.offered;
                estimator.job_ready = false;
                estimator.row = 0;
                estimator.row_wait = false;
                estimator.run = 0;
                if (settings_.exciting)
                    for (auto [chain, index] : jobs_[size_t(group.offered)].halves)
                        estimator.run |= 1u << (chain % group_chains);
                bool direct = lean && estimator.tail_end == cycle_ - 1 &&
                              group.offered_at + settings_.lean_lead <= estimator.tail_end;
                estimator.state = direct ? EstState::reset : EstState::config;
            }
            break;
        case EstState::config:
            if (!estimator.row_wait) {
                estimator.row_wait = true;
            } else if (row_ack >> g & 1) {
                estimator.row_wait = false;
                if (estimator.row == group_chains - 1) {
                    estimator.state = EstState::plan;
                    estimator.extra = settings_.job_overhead;
                }
                ++estimator.row;
            }
            break;
        case EstState::plan:
            if (estimator.extra > 0)
                --estimator.extra;
            else
                estimator.state = EstState::decide;
            break;
        case EstState::decide:
            estimator.state = EstState::align;
            break;
        case EstState::align:
            if (round_end)
                estimator.state = EstState::reset;
            break;
        case EstState::reset:
            if (round_end)
                estimator.state = lean ? EstState::renorm : EstState::measure;
            break;
        case EstState::measure:
            if (round_end)
                estimator.state = EstState::renorm;
            break;
        case EstState::renorm:
            if (round_end) {
                estimator.sample = 0;
                estimator.state = EstState::run;
                jobs_[size_t(estimator.job)].result.updating = now_;
            }
            break;
        case EstState::run:
            if (round_end) {
                if (estimator.sample == 511) {
                    estimator.state = EstState::settle;
                    if (queued)
                        pending = estimator.run;
                    if (lean && !deferred && estimator.run != 0)
                        estimator.state = EstState::extract;
                    else if (lean && !deferred && estimator.aside < 0)
                        end_tail(estimator, true);
                    else if (lean && deferred && estimator.aside < 0)
                        set_aside(estimator, cycle_ + round_cycles);
                    else if (lean)
                        ++capture_stalls_;
                }
                ++estimator.sample;
            }
            break;
        case EstState::settle:
        case EstState::extract:
            if (queued) {
                // The last offer of a round is taken in the first cycle of
                // the next and acknowledged in the second, so the round's
                // outcome is known then.
                if (cycle_ == estimator.settle_check) {
                    if (pending != 0 && !settings_.settle_repeat && aside_free) {
                        Job& job = jobs_[size_t(estimator.job)];
                        for (auto [chain, frame] : job.frames)
                            if (pending >> (chain % group_chains) & 1)
                                result_.windows[size_t(frame)].outcome = Outcome::not_extracted;
                        pending = 0;
                    }
                    if (pending == 0 && aside_free) {
                        if (estimator.aside < 0) {
                            estimator.aside = estimator.job;
                            estimator.aside_run = 0;
                            estimator.aside_records = 0;
                            estimator.records_from = -1;
                            aside_waiting = 0;
                        }
                        estimator.aside_closed = true;
                        estimator.captured = true;
                        estimator.state = EstState::idle;
                        estimator.job_ready = true;
                        estimator.tail_end = cycle_;
                        jobs_[size_t(estimator.job)].result.finished = now_ + est_cycle_ticks;
                        if (aside_waiting == 0)
                            start_records(estimator, cycle_ + 3);
                    } else if (!aside_free) {
                        ++capture_stalls_;
                    } else {
                        ++settle_repeats_;
                    }
                }
                if (round_end)
                    estimator.settle_check = cycle_ + 2;
            } else if (!deferred && !lean) {
                if (round_end && estimator.state == EstState::settle && estimator.run != 0)
                    estimator.state = EstState::extract;
                else if (round_end && estimator.waiting == 0)
                    estimator.state = EstState::lag;
            } else if (!deferred) {
                // The decisions of the next job follow the last result.
                if (round_end && estimator.waiting == 0 && cycle_ >= estimator.last_result + 8) {
                    if (estimator.aside < 0)
                        end_tail(estimator, true);
                    else
                        ++capture_stalls_;
                }
            } else if (round_end) {
                if (estimator.aside < 0)
                    set_aside(estimator, cycle_);
                else
                    ++capture_stalls_;
            }
            break;
        case EstState::lag:
            if (round_end && deferred)
                end_tail(estimator, false);
            else if (round_end)
                estimator.state = EstState::snap;
            break;
        case EstState::snap:
            if (round_end)
                estimator.snap_done = true;
            if (estimator.snap_done && phase == 3) {
                estimator.snap_done = false;
                estimator.records = 0;
                estimator.state = EstState::record;
                jobs_[size_t(estimator.job)].result.recording = next;
            }
            break;
        case EstState::record:
            if (record_ready == g || !settings_.polled_records) {
                Job& job = jobs_[size_t(estimator.job)];
                for (auto [chain, frame] : job.frames)
                    if (chain % group_chains == estimator.records &&
                        result_.windows[size_t(frame)].outcome == Outcome::estimated)
                        records_.push_back({now_ + Ticks(settings_.collect_cycles - 1) * est_cycle_ticks, frame});
                if (estimator.records == group_chains - 1) {
                    estimator.state = EstState::idle;
                    estimator.job_ready = true;
                    job.result.finished = next;
                }
                ++estimator.records;
            }
            break;
        }

        estimator.offer = offer;
        estimator.offer_chain = offer_chain;
        estimator.pending = pending;
        estimator.waiting = waiting;
        estimator.aside_pending = aside_pending;
        estimator.aside_waiting = aside_waiting;
        estimator.job_done = job_done;
    }
}

bool Simulator::idle() const
{
    if (next_key_ < keys_.size() || !actions_.empty())
        return false;
    for (const Group& group : groups_) {
        const EstState state = group.estimator.state;
        if (group.open || group.running >= 0 || !group.queue.empty() || group.correlating_chain >= 0 ||
            !group.correlate.empty() || group.corr_busy || group.job_valid || group.outstanding ||
            group.estimator.aside >= 0 || (state != EstState::idle && state != EstState::boot))
            return false;
    }
    return true;
}

// MAIN LOOP
Result Simulator::run()
{
    int64_t fifo_words = 0;
    int peak_fifo = 0;
    Ticks last_gap = 0;
    for (const GapLoss& loss : gap_losses_)
        last_gap = std::max(last_gap, loss.back);
    int64_t limit = (last_word_ * link_word_ticks + last_gap) / est_cycle_ticks + 2'000'000;

    for (cycle_ = 0; cycle_ < limit; ++cycle_) {
        now_ = cycle_ * est_cycle_ticks;

        if (settings_.estimator == Estimator::sequence)
            for (int g = 0; g < group_count; ++g)
                free_job(g);

        // link FIFO
        int64_t arrived = now_ / link_word_ticks;
        int64_t visible = std::max<int64_t>(0, (now_ - settings_.fifo_latency * est_cycle_ticks) / link_word_ticks);
        for (int k = 0; k < settings_.words_per_cycle; ++k) {
            while (next_word_ < visible && in_gap(next_word_))
                ++next_word_;
            if (next_word_ >= visible)
                break;
            read_word(next_word_++);
        }
        fifo_words = received_below(arrived) - received_below(next_word_);
        peak_fifo = std::max(peak_fifo, int(fifo_words));

        // deframer outputs
        while (!actions_.empty() && actions_.begin()->first <= cycle_) {
            Action action = actions_.begin()->second;
            actions_.erase(actions_.begin());
            if (action.type == ActionType::accept)
                accept(action.frame);
            else if (frame_state_[size_t(action.frame)] == FrameState::accepted)
                finish_frame(action.frame, action.outcome);
        }

        // clock loss and relock
        for (const GapLoss& loss : gap_losses_)
            if (now_ == (loss.seen / est_cycle_ticks) * est_cycle_ticks)
                declare_loss(loss.back);
        if (link_ == LinkState::down && !result_.losses.empty()) {
            LossResult& loss = result_.losses.back();
            Ticks start = std::max(loss.detected, loss.clock_back);
            if (now_ >= start) {
                relock_end_ = start + Ticks(settings_.relock_cycles) * est_cycle_ticks;
                loss.relocked = relock_end_;
                link_ = LinkState::hunting;
                for (SlipState& slip : slips_)
                    if (slip.input.word * link_word_ticks <= now_)
                        slip.cleared = true;
            }
        }

        for (int g = 0; g < group_count; ++g)
            step_timeout(g);
        if (settings_.shared_correlator)
            for (int pair = 0; pair < group_count / 2; ++pair)
                step_share(pair);
        else
            for (int g = 0; g < group_count; ++g)
                step_own_correlator(g);
        if (settings_.estimator == Estimator::fixed)
            for (int g = 0; g < group_count; ++g)
                step_fixed(g);
        else
            step_sequence();

        if (idle() && now_ > last_gap)
            break;
    }

    // FRAMER
    std::stable_sort(records_.begin(), records_.end());
    int64_t next_slot = 0;
    for (auto [ready, frame] : records_) {
        int64_t arrival = (ready + cor_cycle_ticks - 1) / cor_cycle_ticks + settings_.crossing_cycles;
        int64_t slot = std::max(arrival, next_slot);
        slot = (slot + settings_.cor_slot_cycles - 1) / settings_.cor_slot_cycles * settings_.cor_slot_cycles;
        result_.windows[size_t(frame)].record = ready;
        result_.windows[size_t(frame)].correction = (slot + settings_.cor_frame_cycles) * cor_cycle_ticks;
        next_slot = slot + settings_.cor_slot_cycles;
    }

    // FIRST FRESH CORRECTIONS
    for (LossResult& loss : result_.losses)
        for (const WindowResult& window : result_.windows)
            if (loss.relocked >= 0 && window.claimed >= loss.relocked && window.correction >= 0 &&
                (loss.first_correction < 0 || window.correction < loss.first_correction))
                loss.first_correction = window.correction;

    // SUMMARY
    Summary& summary = result_.summary;
    summary.fifo_peak_words = peak_fifo;
    summary.capture_stalls = capture_stalls_;
    summary.settle_repeats = settle_repeats_;
    summary.queue_peak = queue_peak_;
    for (const WindowResult& window : result_.windows) {
        if (window.correction >= 0) {
            ++summary.corrections;
            if (window.latency_us() > summary.worst_latency_us) {
                summary.worst_latency_us = window.latency_us();
                summary.worst_event = window.event;
                summary.worst_chain = window.chain;
            }
        }
        if (window.outcome == Outcome::estimated)
            ++summary.estimated;
        else
            ++summary.lost;
        if (window.outcome == Outcome::no_free_half)
            ++summary.no_free_half;
        if (window.claimed >= 0 && window.freed >= 0)
            summary.longest_hold_us = std::max(summary.longest_hold_us, to_us(window.freed - window.claimed));
    }
    // half slack per chain
    summary.least_slack_us = 1e9;
    for (unsigned chain = 0; chain < unsigned(link::event_chains); ++chain) {
        std::vector<const WindowResult*> taken;
        for (const WindowResult& window : result_.windows)
            if (window.chain == chain && window.claimed >= 0)
                taken.push_back(&window);
        for (size_t i = 0; i + 2 < taken.size(); ++i)
            if (taken[i]->freed >= 0)
                summary.least_slack_us = std::min(summary.least_slack_us, to_us(taken[i + 2]->claimed - taken[i]->freed));
    }

    for (const Job& job : jobs_)
        result_.jobs.push_back(job.result);
    std::vector<Ticks> last_frame(result_.jobs.size(), -1);
    for (const WindowResult& window : result_.windows)
        if (window.job >= 0)
            last_frame[size_t(window.job)] = std::max(last_frame[size_t(window.job)], window.done);
    for (const JobResult& job : result_.jobs) {
        if (job.windows == 0)
            continue;
        summary.peak_backlog_us = std::max(summary.peak_backlog_us, to_us(job.started - job.runnable));
        if (last_frame[size_t(job.id)] >= 0)
            summary.peak_frame_wait_us =
                std::max(summary.peak_frame_wait_us, to_us(job.started - last_frame[size_t(job.id)]));
        if (job.extracted > job.updated)
            summary.peak_extract_wait_us = std::max(summary.peak_extract_wait_us, to_us(job.extracted - job.updated));
    }

    // jobs ahead of each job when it became runnable, the running one included
    for (const JobResult& job : result_.jobs) {
        int ahead = 0;
        for (const JobResult& other : result_.jobs)
            ahead += other.group == job.group && other.id != job.id && other.windows > 0 &&
                     other.runnable <= job.runnable && other.finished > job.runnable;
        summary.peak_queued_jobs = std::max(summary.peak_queued_jobs, ahead);
    }
    return result_;
}

}

Result run(const Scenario& scenario, const Settings& settings)
{
    if (settings.estimator == Estimator::sequence && settings.extract_cycles < 2)
        throw std::invalid_argument("an extraction takes at least two cycles");
    Simulator simulator(scenario, settings);
    return simulator.run();
}

std::string describe(const Result& result)
{
    const Summary& s = result.summary;
    char text[480];
    std::snprintf(text, sizeof text,
                  "worst latency %.1f us (event %u chain %u), peak backlog %.1f us, %d queued, "
                  "%d estimated, %d lost (%d no free half), longest hold %.1f us, least slack %.1f us, FIFO peak %d words",
                  s.worst_latency_us, s.worst_event, s.worst_chain, s.peak_backlog_us, s.peak_queued_jobs,
                  s.estimated, s.lost, s.no_free_half, s.longest_hold_us, s.least_slack_us, s.fifo_peak_words);
    return text;
}

}
