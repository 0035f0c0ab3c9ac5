#include "extract_cases.h"
#include "extract_port.h"

#include "tracker/fixed.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <string>
#include <vector>

using namespace jc;
using namespace extract_tb;

namespace {

constexpr int REQUESTERS = PORT_REQUESTERS;
constexpr int CHAINS = 4;                // chains of one group estimator
constexpr int64_t LOST_AFTER = 100000;   // cycles in work, or with nothing moving, before a stall
// A requester picks which of its chains to offer, so one chain can wait many
// turns of its requester while the unit is fair. Its own limit is wider.
constexpr int64_t NEVER_TAKEN = 1000000;

enum Fault { FAULT_NONE, FAULT_INPUT, FAULT_ROUTE, FAULT_DROP };

struct Options {
    uint64_t seed = 1;
    int random = 20000;
    int trace_windows = 12;
    int64_t wait_bound = 0;
    int64_t result_cycles = 0;     // acknowledgement to result, plus the spectrum shift
    int64_t void_cycles = 0;       // the same for a void result
    bool registered_pick = true;   // pick made a cycle before the take
    std::string coverage_file = "coverage.dat";
    std::string vector_file;       // write vectors for the four-state run instead
    int vector_count = 0;
    Fault fault = FAULT_NONE;
};

// TRAFFIC PHASES
// LONE: one request at a time. BURST: every requester raises its four chains
// at once. MIXED: chains arrive at random, offers are withdrawn at random.
// RESET: MIXED at full load with resets in between. SLOWEST: BURST on copies
// of the state that took longest.
enum Phase { LONE, BURST, MIXED, RESET, SLOWEST, PHASE_COUNT };
const char* const PHASE_NAMES[PHASE_COUNT] = {"lone", "burst", "mixed", "reset", "slowest"};

struct Pending {
    const Case* c = nullptr;
    int64_t raised = 0;
    int slot = 0;               // place in the estimator's ring
};

struct Requester {
    std::vector<Pending> pending;
    int offer = -1;             // pending entry on the bus this cycle, -1 for none
    int dwell = 1;              // cycles an offer stays before the next one
    int64_t dwell_left = 0;
    int64_t withdrawn = 0;      // cycles the offer stays down
    int window = 7;             // cycles of every seven in which the offer shows
    bool ring = false;          // offers as the estimator's ring presents them
    int ring_offset = 0;
    bool shown = false;         // req_valid this cycle
    bool shown_before = false;  // req_valid in the cycle before, with the offer then
    int offer_before = -1;
    int64_t gap = 0;            // cycles before the next burst starts
    int64_t batch_start = 0;
    int batch_left = 0;         // chains of the burst not yet returned
};

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), random_(options.seed * 977 + 3) {}

    int run();
    int write_vectors();

private:
    void build_cases();
    const Case* next_case();
    void raise(int g);
    void offer();
    void step();
    void sample();
    void remember(uint8_t offered);
    void taken(int g);
    void returned(int g, const PortResult& result);
    void compare(int g, const Case& c, const PortResult& result);
    void mismatch(int g, const Case& c, const char* field, int64_t rtl, int64_t model);
    void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void run_phase(Phase phase, size_t count);
    void reset_pulse(int cycles);
    bool busy() const;

    Options options_;
    Random random_;
    ExtractPort port_;
    std::vector<Case> cases_;
    std::deque<const Case*> queue_;
    Requester requesters_[REQUESTERS];
    Phase phase_ = LONE;
    int64_t cycle_ = 0;
    bool in_reset_ = false;

    // ENGINE AS SEEN FROM OUTSIDE
    bool working_ = false;
    int owner_ = -1;
    Pending flight_;
    int64_t service_start_ = 0;
    int last_served_ = -1;          // unknown after a reset
    uint8_t offered_before_ = 0;    // req_valid in the cycle before
    uint8_t offered_earlier_ = 0;   // and in the cycle before that
    int64_t reset_end_ = -10;

    // RESULTS
    int64_t checked_[SOURCE_COUNT] = {};
    int64_t failed_[SOURCE_COUNT] = {};
    int64_t bins_[BIN_COUNT] = {};
    int64_t field_failures_[5] = {};
    int64_t valid_count_ = 0;
    int64_t errors_ = 0;
    int64_t reported_ = 0;
    int64_t worst_wait_[PHASE_COUNT] = {};
    int64_t requests_[PHASE_COUNT] = {};
    int64_t worst_batch_ = 0;
    int64_t service_min_ = INT64_MAX, service_max_ = 0;   // taken to result
    int64_t lone_min_ = INT64_MAX, lone_max_ = 0;         // raised to result
    int64_t depth_histogram_[REQUESTERS + 1] = {};
    int64_t order_checked_ = 0;
    int64_t offer_changes_ = 0, withdrawals_ = 0;
    int64_t resets_ = 0, resets_in_work_ = 0, first_cycle_offers_ = 0;
    int64_t taken_first_cycles_ = 0;
    int64_t ring_offers_ = 0;
    int64_t rounds_ = 0;
    int64_t timed_ = 0;
    int64_t first_after_reset_[REQUESTERS] = {};
    bool dropped_once_ = false;
    int64_t last_activity_ = 0;
    int64_t slowest_service_ = 0;
    const Case* slowest_ = nullptr;
    std::deque<Case> copies_;
    bool stalled_ = false;
};

void Bench::error(const char* format, ...)
{
    errors_++;
    if (reported_++ >= 40)
        return;
    va_list args;
    va_start(args, format);
    std::printf("ERROR cycle %" PRId64 ": ", cycle_);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
}

void Bench::build_cases()
{
    edge_cases(cases_);
    trace_cases(options_.seed, options_.trace_windows, cases_);
    random_cases(random_, options_.random, cases_);
    int inconsistent = 0;
    for (Case& c : cases_)
        inconsistent += !evaluate(c);
    if (inconsistent)
        error("%d cases whose re-worked steps disagree with the model", inconsistent);

    // Edge and trace cases go first, the random ones after, each shuffled.
    std::vector<const Case*> order;
    for (const Case& c : cases_)
        order.push_back(&c);
    for (size_t i = order.size(); i > 1; i--)
        std::swap(order[i - 1], order[size_t(random_.next() % i)]);
    std::stable_sort(order.begin(), order.end(),
                     [](const Case* a, const Case* b) { return (a->source == RANDOM) < (b->source == RANDOM); });
    queue_.assign(order.begin(), order.end());
}

const Case* Bench::next_case()
{
    if (queue_.empty())
        return nullptr;
    const Case* c = queue_.front();
    queue_.pop_front();
    return c;
}

bool Bench::busy() const
{
    if (working_)
        return true;
    for (const Requester& r : requesters_)
        if (!r.pending.empty())
            return true;
    return false;
}

void Bench::raise(int g)
{
    const Case* c = next_case();
    if (!c)
        return;
    auto& pending = requesters_[g].pending;
    int slot = 0;
    while (std::any_of(pending.begin(), pending.end(), [slot](const Pending& p) { return p.slot == slot; }))
        slot++;
    pending.push_back(Pending{c, cycle_, slot});
    requests_[phase_]++;
}

// Each requester offers its pending chains in turn, as the estimator's ring
// presents them. In the mixed phases the offer shows only in part of every
// seven cycles, and is lowered now and then.
void Bench::offer()
{
    for (int g = 0; g < REQUESTERS; g++) {
        Requester& r = requesters_[g];
        const int before = r.offer;
        if (r.pending.empty()) {
            r.offer = -1;
        } else if (r.withdrawn > 0) {
            r.withdrawn--;
            r.offer = -1;
        } else if ((phase_ == MIXED || phase_ == RESET) && random_.below(40) == 0) {
            r.withdrawn = random_.below(12);
            r.offer = -1;
            withdrawals_++;
        } else if (r.offer < 0 || r.offer >= int(r.pending.size()) || --r.dwell_left <= 0) {
            r.offer = r.offer < 0 ? random_.below(int(r.pending.size())) : (r.offer + 1) % int(r.pending.size());
            r.dwell_left = r.dwell;
        }
        offer_changes_ += before >= 0 && r.offer >= 0 && before != r.offer;
        r.shown = r.offer >= 0 && (cycle_ + g) % 7 < r.window;

        // RING OFFERS
        // A chain shows at the ring output in phase 0 of its slot of 28
        // cycles, and req_valid is raised from phase 6 before it, when req
        // still holds another chain's state.
        bool early = false;
        if (r.ring) {
            const int place = int((cycle_ + r.ring_offset) % 28), phase = place % 7;
            const int slot = phase == 6 ? (place / 7 + 1) % CHAINS : place / 7;
            r.offer = -1;
            for (size_t i = 0; i < r.pending.size(); i++)
                if (r.pending[i].slot == slot && (phase == 0 || phase == 6))
                    r.offer = int(i);
            r.shown = r.offer >= 0;
            early = r.shown && phase == 6;
            ring_offers_ += r.shown;
        }

        if (r.shown && !early) {
            RlsState state = r.pending[size_t(r.offer)].c->state;
            if (options_.fault == FAULT_INPUT && g == 3)
                state.tap_re[1] ^= int64_t(1) << 20;
            port_.request(g, true, state, r.pending[size_t(r.offer)].c->lag);
        } else {
            // Noise on a lowered request, and on the cycle before a ring
            // offer, which the engine must not take.
            RlsState noise;
            for (int i = 0; i < 3; i++) {
                noise.tap_re[i] = int32_t(uint32_t(random_.next()));
                noise.tap_im[i] = int32_t(uint32_t(random_.next()));
            }
            noise.power = int64_t(random_.next() >> 20);
            noise.lag_one_re = int64_t(random_.next()) >> 21;
            noise.lag_one_im = int64_t(random_.next()) >> 21;
            port_.request(g, r.shown, noise, random_.below(256) - 128);
        }
    }
}

// The acknowledgement is registered, so it names the offer of the cycle
// before, which is the cycle the unit sampled.
void Bench::taken(int g)
{
    Requester& r = requesters_[g];
    if (!r.shown_before || r.offer_before < 0 || r.offer_before >= int(r.pending.size())) {
        error("requester %d: acknowledged with req_valid low in the cycle before", g);
        return;
    }
    if (working_)
        error("requester %d: taken while requester %d's request is in work", g, owner_);

    // ROUND-ROBIN ORDER
    // The requester acknowledged must be the first after the last one served
    // with req_valid high in the cycle of the pick, which is the cycle of the
    // take, or the cycle before it for a registered pick.
    if (last_served_ < 0)
        first_after_reset_[g]++;
    if (last_served_ >= 0) {
        const uint8_t basis = options_.registered_pick ? offered_earlier_ : offered_before_;
        int expected = -1;
        for (int k = 1; k <= REQUESTERS && expected < 0; k++) {
            const int h = (last_served_ + k) % REQUESTERS;
            if ((basis >> h) & 1)
                expected = h;
        }
        order_checked_++;
        if (expected != g)
            error("requester %d taken after %d, round-robin order gives %d (req_valid %s %02x)", g, last_served_,
                  expected, options_.registered_pick ? "two cycles before" : "in the cycle before", basis);
    }
    if (cycle_ == reset_end_ + 1)
        taken_first_cycles_++;

    int depth = 0;
    for (const Requester& other : requesters_)
        depth += !other.pending.empty();
    depth_histogram_[depth]++;

    working_ = true;
    owner_ = g;
    last_served_ = g;
    flight_ = r.pending[size_t(r.offer_before)];
    r.pending.erase(r.pending.begin() + r.offer_before);
    service_start_ = cycle_;
    r.offer = -1;
}

void Bench::returned(int g, const PortResult& result)
{
    if (!working_ || owner_ != g) {
        error("result strobe to requester %d, whose request is not in work (in work: %d)", g, working_ ? owner_ : -1);
        return;
    }
    working_ = false;
    const int64_t wait = cycle_ - flight_.raised + 1;
    const int64_t service = cycle_ - service_start_;
    worst_wait_[phase_] = std::max(worst_wait_[phase_], wait);
    service_min_ = std::min(service_min_, service);
    service_max_ = std::max(service_max_, service);
    if (phase_ == LONE) {
        lone_min_ = std::min(lone_min_, wait);
        lone_max_ = std::max(lone_max_, wait);
    }
    Requester& r = requesters_[g];
    if (service > slowest_service_) {
        slowest_service_ = service;
        slowest_ = flight_.c;
    }
    if ((phase_ == BURST || phase_ == SLOWEST) && --r.batch_left == 0)
        worst_batch_ = std::max(worst_batch_, cycle_ - r.batch_start + 1);
    compare(g, *flight_.c, result);

    const Case& c = *flight_.c;
    const int shift = std::max(0, bit_length(uint64_t(c.state.power)) - 30);
    const int64_t expected = (c.expect.valid ? options_.result_cycles : options_.void_cycles) + shift;
    if (service != expected)
        error("requester %d, case \"%s\": result %" PRId64 " cycles after it was taken, expected %" PRId64, g,
              c.label.c_str(), service, expected);
    else
        timed_++;
}

void Bench::sample()
{
    const uint8_t ack = port_.acknowledged(), strobe = port_.strobes(), offered = port_.offered();
    if (ack & (ack - 1))
        error("req_ack %02x acknowledges more than one requester", ack);
    if (strobe & (strobe - 1))
        error("res_valid %02x strobes more than one requester", strobe);
    if (ack & ~offered_before_)
        error("req_ack %02x with req_valid %02x in the cycle before", ack, offered_before_);
    if (in_reset_ && (ack || strobe)) {
        // Counted as neither taken nor returned, since the unit is held in
        // reset, so that one fault is not reported again as an order error.
        error("req_ack %02x or res_valid %02x while rst_n is low", ack, strobe);
        remember(offered);
        return;
    }

    // RESULT FIRST
    // A request can be taken in the cycle of the previous result.
    for (int g = 0; g < REQUESTERS; g++) {
        if (!((strobe >> g) & 1))
            continue;
        int to = g;
        if (options_.fault == FAULT_ROUTE && g == 5)
            to = 6;
        if (options_.fault == FAULT_DROP && g == 2 && !dropped_once_) {
            dropped_once_ = true;
            continue;
        }
        returned(to, port_.result());
    }
    for (int g = 0; g < REQUESTERS; g++)
        if ((ack >> g) & 1)
            taken(g);
    remember(offered);
    if (ack || strobe)
        last_activity_ = cycle_;
}

// A taken offer is gone from the cycle after, so an acknowledgement there is
// reported.
void Bench::remember(uint8_t offered)
{
    offered_earlier_ = offered_before_;
    offered_before_ = offered;
    for (Requester& r : requesters_) {
        r.shown_before = r.shown && r.offer >= 0;
        r.offer_before = r.offer;
    }
}

void Bench::compare(int g, const Case& c, const PortResult& result)
{
    checked_[c.source]++;
    for (int b = 0; b < BIN_COUNT; b++)
        bins_[b] += (c.bins >> b) & 1;
    const Extraction& e = c.expect;
    valid_count_ += e.valid;

    // A void fit reads zero in every field, which is what the model leaves.
    const struct {
        const char* name;
        int64_t rtl, model;
    } fields[] = {
        {"valid", result.valid, e.valid},
        {"gain", result.gain, e.gain},
        {"phase", result.phase, e.phase},
        {"delay", result.delay, e.delay},
        {"fraction", result.fraction, e.fraction},
    };
    bool bad = false;
    for (int i = 0; i < 5; i++) {
        if (fields[i].rtl != fields[i].model) {
            field_failures_[i]++;
            mismatch(g, c, fields[i].name, fields[i].rtl, fields[i].model);
            bad = true;
        }
    }
    failed_[c.source] += bad;
}

void Bench::mismatch(int g, const Case& c, const char* field, int64_t rtl, int64_t model)
{
    error("requester %d, %s case \"%s\", lag %d: %s rtl %" PRId64 " model %" PRId64, g,
          c.source == EDGE ? "edge" : c.source == TRACE ? "trace" : "random", c.label.c_str(), c.lag, field, rtl,
          model);
    if (reported_ <= 40) {
        const RlsState& s = c.state;
        std::printf("  taps %" PRId64 " %" PRId64 " %" PRId64 " %" PRId64 " %" PRId64 " %" PRId64 " W %" PRId64
                    " C %" PRId64 " %" PRId64 "\n",
                    s.tap_re[0], s.tap_im[0], s.tap_re[1], s.tap_im[1], s.tap_re[2], s.tap_im[2], s.power,
                    s.lag_one_re, s.lag_one_im);
        std::printf("  model valid %d gain %d phase %d delay %d fraction %d, centre %" PRId64
                    " rho %d raw %d magnitude %" PRId64 "\n",
                    c.expect.valid, c.expect.gain, c.expect.phase, c.expect.delay, c.expect.fraction,
                    c.expect.centre, c.expect.rho, c.expect.raw_delay, c.expect.magnitude);
    }
}

void Bench::step()
{
    offer();
    port_.reset(in_reset_);
    port_.clock();
    sample();
    cycle_++;

    // LOST REQUESTS
    // A chain left waiting too long is reported and dropped, and a unit that
    // neither takes nor returns anything while chains wait ends the run.
    for (int g = 0; g < REQUESTERS; g++) {
        auto& pending = requesters_[g].pending;
        for (size_t i = 0; i < pending.size(); i++) {
            if (cycle_ - pending[i].raised < NEVER_TAKEN)
                continue;
            error("requester %d: chain raised %" PRId64 " cycles ago is still not taken", g, NEVER_TAKEN);
            pending.erase(pending.begin() + long(i));
            requesters_[g].offer = -1;
            break;
        }
    }
    if (working_ && cycle_ - service_start_ >= LOST_AFTER) {
        error("requester %d: no result %" PRId64 " cycles after its request was taken", owner_, LOST_AFTER);
        working_ = false;
    }
    if (busy() && cycle_ - last_activity_ >= LOST_AFTER && !stalled_) {
        error("nothing taken or returned for %" PRId64 " cycles with chains waiting", LOST_AFTER);
        stalled_ = true;
    }
}

void Bench::reset_pulse(int cycles)
{
    resets_++;
    if (working_) {
        // A request in work is dropped, so the estimator offers it again.
        resets_in_work_++;
        requesters_[owner_].pending.push_back(flight_);
        working_ = false;
    }
    in_reset_ = true;
    for (int i = 0; i < cycles; i++)
        step();
    in_reset_ = false;
    last_served_ = -1;
    reset_end_ = cycle_;
    for (const Requester& r : requesters_)
        first_cycle_offers_ += !r.pending.empty();
}

void Bench::run_phase(Phase phase, size_t count)
{
    phase_ = phase;
    const size_t stop = queue_.size() > count ? queue_.size() - count : 0;
    // Resets come a few extractions apart at least, because the pick order
    // starts again after each one and closer resets starve the later
    // requesters.
    int64_t next_reset = cycle_ + 100 + random_.below(800);
    while (queue_.size() > stop && errors_ < 1000 && !stalled_) {
        switch (phase) {
        case LONE: {
            if (!busy()) {
                for (int i = random_.below(20); i > 0; i--)
                    step();
                raise(random_.below(REQUESTERS));
            }
            step();
            break;
        }
        case BURST:
        case SLOWEST: {
            // Four chains on every requester, raised in the same cycle or in
            // a random order a few cycles apart, each round until all return.
            // Every other round offers as the rings do.
            const bool together = phase == SLOWEST || random_.below(2) == 0;
            const bool ring = (rounds_++ & 1) != 0;
            const int dwell = 1 + random_.below(7);
            for (Requester& r : requesters_) {
                r.gap = together ? 0 : random_.below(40);
                r.batch_left = 0;
                r.dwell = dwell;
                r.window = 7;
                r.ring = ring;
                r.ring_offset = random_.below(28);
            }
            int64_t round_start = cycle_;
            do {
                for (int g = 0; g < REQUESTERS; g++) {
                    Requester& r = requesters_[g];
                    if (cycle_ - round_start == r.gap && r.batch_left == 0) {
                        r.batch_start = cycle_;
                        for (int k = 0; k < CHAINS; k++)
                            raise(g);
                        r.batch_left = int(r.pending.size());
                    }
                }
                step();
            } while ((busy() || cycle_ - round_start <= 40) && !stalled_);
            for (Requester& r : requesters_)
                r.ring = false;
            for (int i = random_.below(30); i > 0; i--)
                step();
            break;
        }
        case MIXED:
        case RESET: {
            for (int g = 0; g < REQUESTERS; g++) {
                Requester& r = requesters_[g];
                // About two thirds of the unit's rate in the mixed phase, in
                // batches of one to four chains, and full load around resets.
                if (phase == RESET ? random_.below(4) == 0 : random_.below(3400) == 0) {
                    for (int k = phase == RESET ? 1 : 1 + random_.below(CHAINS); k > 0; k--)
                        if (r.pending.size() < size_t(CHAINS))
                            raise(g);
                    r.dwell = 1 + random_.below(7);
                    r.window = random_.below(3) == 0 ? 7 : 2 + random_.below(5);
                }
            }
            step();
            if (phase == RESET && cycle_ >= next_reset) {
                reset_pulse(1 + random_.below(4));
                next_reset = cycle_ + 2000 + random_.below(10000);
            }
            break;
        }
        default:
            break;
        }
    }
    while (busy() && errors_ < 1000 && !stalled_)
        step();
}

// Half the vectors spread over the edge and traced states, half over the
// random ones, each line the request and the model's result.
int Bench::write_vectors()
{
    build_cases();
    FILE* file = std::fopen(options_.vector_file.c_str(), "w");
    if (!file) {
        std::perror(options_.vector_file.c_str());
        return 1;
    }
    std::vector<const Case*> fixed, random;
    for (const Case& c : cases_)
        (c.source == RANDOM ? random : fixed).push_back(&c);
    const int half = options_.vector_count / 2;
    std::vector<const Case*> chosen;
    for (int i = 0; i < half; i++) {
        chosen.push_back(fixed[fixed.size() * size_t(i) / size_t(half)]);
        chosen.push_back(random[random.size() * size_t(i) / size_t(half)]);
    }
    for (const Case* c : chosen) {
        const RlsState& s = c->state;
        for (int i = 0; i < 3; i++)
            std::fprintf(file, "%" PRId64 " %" PRId64 " ", s.tap_re[i], s.tap_im[i]);
        std::fprintf(file, "%" PRId64 " %" PRId64 " %" PRId64 " %d %d %d %d %d %d\n", s.power, s.lag_one_re,
                     s.lag_one_im, c->lag, c->expect.valid, c->expect.gain, c->expect.phase, c->expect.delay,
                     c->expect.fraction);
    }
    std::fclose(file);
    std::printf("%zu vectors written to %s\n", chosen.size(), options_.vector_file.c_str());
    return errors_ ? 1 : 0;
}

int Bench::run()
{
    build_cases();
    const size_t total = queue_.size();
    in_reset_ = true;
    for (int i = 0; i < 4; i++)
        step();
    in_reset_ = false;
    reset_end_ = cycle_;

    run_phase(LONE, 300);
    run_phase(BURST, std::max<size_t>(queue_.size() / 3, 32 * 30));
    run_phase(RESET, 3000);
    run_phase(MIXED, queue_.size());

    // Every requester's four chains at once, all with the state that took
    // longest, for the worst wait.
    if (slowest_) {
        for (int i = 0; i < 8 * REQUESTERS * CHAINS; i++) {
            copies_.push_back(*slowest_);
            queue_.push_back(&copies_.back());
        }
        run_phase(SLOWEST, queue_.size());
    }
    for (int i = 0; i < 200; i++)
        step();

    // REPORT
    int64_t checked = 0;
    for (int s = 0; s < SOURCE_COUNT; s++)
        checked += checked_[s];
    std::printf("cases %zu and %zu copies of the slowest, results checked %" PRId64 " in %" PRId64 " cycles\n",
                total, copies_.size(), checked, cycle_);
    const char* const source_names[SOURCE_COUNT] = {"edge", "random", "trace"};
    for (int s = 0; s < SOURCE_COUNT; s++)
        std::printf("  %-7s %7" PRId64 " checked, %6" PRId64 " failed\n", source_names[s], checked_[s], failed_[s]);
    std::printf("  valid %" PRId64 ", void %" PRId64 "\n", valid_count_, checked - valid_count_);
    const char* const field_names[5] = {"valid", "gain", "phase", "delay", "fraction"};
    for (int f = 0; f < 5; f++)
        if (field_failures_[f])
            std::printf("  field %s differs in %" PRId64 " results\n", field_names[f], field_failures_[f]);

    std::printf("coverage (results checked per bin)\n");
    int empty = 0;
    for (int b = 0; b < BIN_COUNT; b++) {
        std::printf("  %-30s %7" PRId64 "%s\n", BIN_NAMES[b], bins_[b], bins_[b] ? "" : "  EMPTY");
        empty += bins_[b] == 0;
    }

    std::printf("contention\n");
    for (int p = 0; p < PHASE_COUNT; p++)
        std::printf("  %-6s %7" PRId64 " requests, worst wait from raised to result %" PRId64 " cycles\n",
                    PHASE_NAMES[p], requests_[p], worst_wait_[p]);
    if (lone_max_ > 0)
        std::printf("  lone request, raised to result: %" PRId64 " to %" PRId64 " cycles\n", lone_min_, lone_max_);
    if (service_max_ > 0)
        std::printf("  taken to result: %" PRId64 " to %" PRId64 " cycles, %" PRId64 " of them exactly %" PRId64
                    " or %" PRId64 " plus the spectrum shift\n",
                    service_min_, service_max_, timed_, options_.result_cycles, options_.void_cycles);
    std::printf("  four chains of a requester in a burst, first raised to last result: worst %" PRId64 " cycles\n",
                worst_batch_);
    if (slowest_)
        std::printf("  slowest state: %s, lag %d, %" PRId64 " cycles taken to result\n", slowest_->label.c_str(),
                    slowest_->lag, slowest_service_);
    std::printf("  requesters with chains pending when one was taken:");
    for (int d = 1; d <= REQUESTERS; d++)
        std::printf(" %d:%" PRId64, d, depth_histogram_[d]);
    std::printf("\n  round-robin picks checked %" PRId64 ", offers changed while waiting %" PRId64
                ", offers lowered %" PRId64 ", ring offer cycles %" PRId64 "\n",
                order_checked_, offer_changes_, withdrawals_, ring_offers_);
    std::printf("  resets %" PRId64 ", %" PRId64 " with a request in work, requesters offering in the first cycle "
                "after a reset %" PRId64 ", taken in that cycle %" PRId64 "\n",
                resets_, resets_in_work_, first_cycle_offers_, taken_first_cycles_);
    // Offers lowered at random lengthen the mixed phases' waits, so the bound
    // is held against the lone and burst phases, where every chain is offered.
    const int64_t worst = std::max({worst_wait_[BURST], worst_wait_[SLOWEST], worst_wait_[LONE]});
    std::printf("  worst wait %" PRId64 " cycles, bound %" PRId64 "\n", worst, options_.wait_bound);

    std::printf("  first requester taken after a reset:");
    for (int g = 0; g < REQUESTERS; g++)
        std::printf(" %d:%" PRId64, g, first_after_reset_[g]);
    std::printf("\n");
    const int64_t result_errors = errors_;
    if (checked == 0 || checked != int64_t(total + copies_.size())) {
        std::printf("ERROR %" PRId64 " of %zu cases checked\n", checked, total);
        errors_++;
    }
    if (empty) {
        std::printf("ERROR %d coverage bins empty\n", empty);
        errors_++;
    }
    if (depth_histogram_[REQUESTERS] == 0) {
        std::printf("ERROR no request was taken with all %d requesters waiting\n", REQUESTERS);
        errors_++;
    }
    if (resets_in_work_ == 0) {
        std::printf("ERROR no reset came while a request was in work\n");
        errors_++;
    }
    if (options_.result_cycles <= 0 || options_.void_cycles <= 0) {
        std::printf("ERROR no cycle counts given\n");
        errors_++;
    }
    if (options_.wait_bound <= 0) {
        std::printf("ERROR no wait bound given\n");
        errors_++;
    } else if (worst > options_.wait_bound) {
        std::printf("ERROR worst wait %" PRId64 " exceeds the bound %" PRId64 "\n", worst, options_.wait_bound);
        errors_++;
    }
    std::printf("%s: %" PRId64 " errors in results and handshakes, %" PRId64 " in the run's own checks\n",
                errors_ ? "FAILED" : "PASSED", result_errors, errors_ - result_errors);
    return errors_ ? 1 : 0;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "%s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--seed")
            options.seed = std::strtoull(value(), nullptr, 10);
        else if (arg == "--random")
            options.random = std::atoi(value());
        else if (arg == "--trace-windows")
            options.trace_windows = std::atoi(value());
        else if (arg == "--wait-bound")
            options.wait_bound = std::atoll(value());
        else if (arg == "--cycles") {
            options.result_cycles = std::atoll(value());
            options.void_cycles = std::atoll(value());
        } else if (arg == "--vectors") {
            options.vector_file = value();
            options.vector_count = std::atoi(value());
        } else if (arg == "--coverage-file") {
            options.coverage_file = value();
        } else if (arg == "--pick") {
            const std::string kind = value();
            if (kind != "registered" && kind != "same-cycle") {
                std::fprintf(stderr, "unknown pick %s\n", kind.c_str());
                return 2;
            }
            options.registered_pick = kind == "registered";
        } else if (arg == "--fault") {
            const std::string kind = value();
            options.fault = kind == "input" ? FAULT_INPUT : kind == "route" ? FAULT_ROUTE
                          : kind == "drop" ? FAULT_DROP : FAULT_NONE;
            if (options.fault == FAULT_NONE) {
                std::fprintf(stderr, "unknown fault %s\n", kind.c_str());
                return 2;
            }
        } else if (arg.rfind("+verilator", 0) != 0) {
            std::fprintf(stderr,
                         "usage: tb_extract [--seed S] [--random N] [--trace-windows N] --wait-bound CYCLES "
                         "--cycles RESULT VOID [--pick registered|same-cycle] [--fault input|route|drop] "
                         "[--coverage-file FILE] [--vectors FILE COUNT]\n");
            return 2;
        }
    }
    Bench bench(options);
    if (!options.vector_file.empty())
        return bench.write_vectors();
    const int status = bench.run();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(options.coverage_file.c_str());
#endif
    return status;
}
