// Settle-round offers of eight groups through jc_extract_queue and the shared
// jc_extract, against the model's extract().
//
// Usage: tb_extract_queue [FAULT] [rounds]
// FAULT = 1 spoils one expected result, FAULT = 2 has the groups drop an offer
// that was not acknowledged instead of repeating the round, FAULT = 3 allows
// no repeated round. "rounds" runs the pair sweep alone and requires that
// each of two groups whose settle rounds meet needs one more round at most.

#include "Vtb_extract_queue_top.h"
#include "verilated.h"

#include "extract_cases.h"

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

using namespace extract_tb;

namespace {

constexpr int GROUPS = 8;
constexpr int CHAINS = 4;
constexpr int REQUEST_BITS = 6 * 32 + 3 * 44 + 8;
constexpr int64_t WAIT_BOUND = 6208;     // end of updates to the last result, estimator chapter
constexpr int64_t ROUND = 28;

// A group's slot cadence as jc_rls counts it: groups 0 to 6 share the
// pipeline at phase offsets 0 to 6, group 7 has its own core at offset 0.
struct Group {
    int phase = 0;
    int turn = 0;
    bool settling = false;
    bool first_round = false;
    uint8_t updated = 0;          // chains offered in this settle
    uint8_t returned = 0;         // chains with their result
    int64_t settle_at = -1;       // first cycle the settle round may start
    int64_t settle_start = -1;
    uint8_t pending = 0;          // updated chains not yet queued
    uint8_t waiting = 0;          // queued chains without a result
    const Case* cases[CHAINS] = {};
    bool offer = false;           // ext_req_valid
    int offer_chain = 0;
    int offers = 0;
    int acks = 0;
    int rounds = 0;
    int64_t last_result = -1;
};

class Bench {
public:
    Bench(int fault, bool rounds) : fault_(fault), rounds_(rounds), random_(29)
    {
        top_.reset(new Vtb_extract_queue_top);
    }
    int run();

private:
    int finish();
    void reset();
    void tick();
    void put(int& at, int width, uint64_t value);
    void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
    bool busy() const;
    void start(int group, int64_t at, uint8_t chains);
    bool drain(const char* scenario, int64_t limit);
    const Case* next_case();

    std::unique_ptr<Vtb_extract_queue_top> top_;
    int fault_;
    bool rounds_;
    jc::Random random_;
    std::vector<Case> cases_;
    size_t next_ = 0;
    Group groups_[GROUPS];
    std::array<uint32_t, (GROUPS * REQUEST_BITS + 31) / 32> bus_{};
    int64_t cycle_ = 0;
    int64_t errors_ = 0;
    int64_t results_ = 0;
    int64_t unit_takes_ = 0;
    int64_t worst_wait_ = 0;
    int64_t reported_ = 0;
    bool spoiled_ = false;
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

void Bench::put(int& at, int width, uint64_t value)
{
    while (width > 0) {
        const int bit = at % 32, count = std::min(width, 32 - bit);
        const uint32_t mask = uint32_t(((uint64_t(1) << count) - 1) << bit);
        uint32_t& word = bus_[size_t(at / 32)];
        word = (word & ~mask) | (uint32_t(value << bit) & mask);
        value >>= count;
        width -= count;
        at += count;
    }
}

const Case* Bench::next_case()
{
    const Case* c = &cases_[next_ % cases_.size()];
    next_++;
    return c;
}

bool Bench::busy() const
{
    for (const Group& g : groups_)
        if (g.pending || g.waiting)
            return true;
    return false;
}

void Bench::reset()
{
    top_->rst_n = 0;
    for (int i = 0; i < 4; i++) {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
    }
    top_->rst_n = 1;
    for (int g = 0; g < GROUPS; g++) {
        groups_[g] = Group();
        groups_[g].phase = (7 - (g < 7 ? g : 0)) % 7;
    }
}

// A group's settle round starts at its next round start from the given cycle
// and offers each chain of the mask, with the state of its last update.
void Bench::start(int group, int64_t at, uint8_t chains)
{
    Group& g = groups_[group];
    g.settle_at = at;
    g.settle_start = -1;
    g.pending = chains;
    g.updated = chains;
    g.returned = 0;
    g.rounds = 0;
    for (int c = 0; c < CHAINS; c++)
        if (chains >> c & 1)
            g.cases[c] = next_case();
}

// One cycle: offers as jc_rls registers them (raised in phases 6 and 0 for
// the chain of the slot taken in phase 6), the request data valid in phase 0
// only, then the edge, acknowledgements and results.
void Bench::tick()
{
    bus_.fill(0);
    uint8_t valid = 0;
    uint16_t chain_bits = 0;
    for (int k = 0; k < GROUPS; k++) {
        Group& g = groups_[k];
        int at = k * REQUEST_BITS;
        if (g.offer)
            valid |= uint8_t(1u << k);
        chain_bits |= uint16_t((g.offer_chain & 3) << (2 * k));
        const Case* c = g.cases[g.offer_chain];
        if (g.offer && g.phase == 0 && c) {
            put(at, 8, uint64_t(c->lag));
            put(at, 44, uint64_t(c->state.lag_one_im));
            put(at, 44, uint64_t(c->state.lag_one_re));
            put(at, 44, uint64_t(c->state.power));
            for (int i = 2; i >= 0; i--) {
                put(at, 32, uint64_t(c->state.tap_im[i]) & ~uint64_t(7));
                put(at, 32, uint64_t(c->state.tap_re[i]) & ~uint64_t(7));
            }
        } else {
            for (int w = 0; w < REQUEST_BITS; w += 32)
                put(at, std::min(32, REQUEST_BITS - w), random_.next());
        }
    }
    top_->req_valid = valid;
    top_->req_chain = chain_bits;
    for (size_t i = 0; i < bus_.size(); i++)
        top_->req[i] = bus_[i];

    top_->clk = 0;
    top_->eval();
    const uint8_t acks = top_->req_ack;
    const uint8_t results = top_->res_valid;
    const int result_chain = top_->res_chain;
    const uint64_t r = top_->res;
    unit_takes_ += top_->unit_taken;
    top_->clk = 1;
    top_->eval();

    // ACKNOWLEDGEMENTS
    // An acknowledgement comes in phase 1 for the chain offered in phases 6
    // and 0, and only to a group that offered.
    for (int k = 0; k < GROUPS; k++) {
        Group& g = groups_[k];
        if (!(acks >> k & 1))
            continue;
        if (g.phase != 1 || !(g.pending >> g.offer_chain & 1)) {
            error("acknowledgement to group %d in phase %d for chain %d, which it does not offer", k, g.phase,
                  g.offer_chain);
            continue;
        }
        g.pending = uint8_t(g.pending & ~(1u << g.offer_chain));
        g.waiting = uint8_t(g.waiting | (1u << g.offer_chain));
        g.acks++;
    }

    // RESULTS
    if (results && (results & (results - 1)))
        error("result strobes %02x to more than one group", results);
    for (int k = 0; k < GROUPS; k++) {
        if (!(results >> k & 1))
            continue;
        Group& g = groups_[k];
        if (!(g.waiting >> result_chain & 1)) {
            error("result to group %d for chain %d, which has none queued", k, result_chain);
            continue;
        }
        g.waiting = uint8_t(g.waiting & ~(1u << result_chain));
        g.returned = uint8_t(g.returned | (1u << result_chain));
        const Case& c = *g.cases[result_chain];
        auto field = [r](int low, int width) {
            const uint64_t value = (r >> low) & ((uint64_t(1) << width) - 1);
            const uint64_t sign = uint64_t(1) << (width - 1);
            return int64_t((value ^ sign) - sign);
        };
        jc::Extraction want = c.expect;
        if (fault_ == 1 && want.valid && !spoiled_) {
            want.gain ^= 1;
            spoiled_ = true;
        }
        const bool valid_bit = (r >> 61) & 1;
        const bool same = valid_bit == want.valid &&
                          (!want.valid || (field(45, 16) == want.gain && field(29, 16) == want.phase &&
                                           field(13, 16) == want.delay && field(0, 13) == want.fraction));
        if (!same)
            error("group %d chain %d (%s): rtl valid %d gain %" PRId64 " phase %" PRId64 " delay %" PRId64
                  " fraction %" PRId64 ", model %d %d %d %d %d",
                  k, result_chain, c.label.c_str(), int(valid_bit), field(45, 16), field(29, 16), field(13, 16),
                  field(0, 13), int(want.valid), want.gain, want.phase, want.delay, want.fraction);
        results_++;
        g.last_result = cycle_;
        worst_wait_ = std::max(worst_wait_, cycle_ - g.settle_at);
        if (cycle_ - g.settle_at > WAIT_BOUND)
            error("group %d chain %d result %" PRId64 " cycles after its updates ended, bound %" PRId64, k,
                  result_chain, cycle_ - g.settle_at, WAIT_BOUND);
    }

    // CADENCE AND OFFERS
    // The offer registers see the settle state before this edge.
    for (int k = 0; k < GROUPS; k++) {
        Group& g = groups_[k];
        const bool raise = (g.phase == 5 || g.phase == 6) && g.settling && (g.pending >> g.turn & 1);
        if (!g.settling && g.pending && cycle_ >= g.settle_at && g.phase == 6 && g.turn == 3) {
            g.settling = true;
            g.first_round = true;
            g.settle_start = cycle_ + 1;
        } else if (g.settling && g.phase == 3 && g.turn == 0) {
            // In phase 3 of the next round's first slot, after the last
            // chain's acknowledgement, the round repeats while a chain is
            // not queued.
            if (g.first_round) {
                g.first_round = false;
            } else {
                if (fault_ == 2 && g.pending)
                    g.pending = 0;
                g.settling = g.pending != 0;
                g.rounds += g.settling;
            }
        }
        if (g.phase == 5 || g.phase == 6) {
            if (raise && g.phase == 5)
                g.offers++;
            g.offer = raise;
            g.offer_chain = g.turn;
        } else {
            g.offer = false;
        }
        if (g.phase == 6)
            g.turn = (g.turn + 1) % 4;
        g.phase = g.phase == 6 ? 0 : g.phase + 1;
    }
    cycle_++;
}

// Runs until every group has its results or the limit passes. Every chain
// offered must come back once.
bool Bench::drain(const char* scenario, int64_t limit)
{
    const int64_t end = cycle_ + limit;
    while (busy() && cycle_ < end)
        tick();
    for (int i = 0; i < 40; i++)
        tick();
    bool lost = false;
    for (int k = 0; k < GROUPS; k++) {
        const Group& g = groups_[k];
        if (g.pending || g.waiting || g.returned != g.updated) {
            error("%s: group %d updated chains %x, %x not queued, %x queued without a result, results for %x",
                  scenario, k, g.updated, g.pending, g.waiting, g.returned);
            lost = true;
        }
    }
    return !lost;
}

int Bench::run()
{
    edge_cases(cases_);
    trace_cases(3, 8, cases_);
    random_cases(random_, 400, cases_);
    for (Case& c : cases_)
        if (!evaluate(c))
            error("case %s: re-worked steps disagree with the model", c.label.c_str());
    for (size_t i = cases_.size(); i > 1; i--)
        std::swap(cases_[i - 1], cases_[size_t(random_.next() % i)]);

    reset();

    // TWO GROUPS, SETTLE ROUNDS 170 CYCLES APART
    // Group 1's round falls while the unit works on group 0's first chains.
    // The input register takes every offer, so no round repeats.
    start(0, cycle_ + 20, 0xF);
    start(1, cycle_ + 20 + 170, 0xF);
    drain("two groups 170 cycles apart", 20000);
    const int repeats_pair = groups_[0].rounds + groups_[1].rounds;
    std::printf("two groups 170 cycles apart: %d and %d offers, %d repeated rounds, last result %" PRId64
                " cycles after group 1's updates\n",
                groups_[0].offers, groups_[1].offers, repeats_pair, groups_[1].last_result - groups_[1].settle_at);
    if (repeats_pair != 0)
        error("two groups 170 cycles apart repeated %d rounds, none expected", repeats_pair);

    // EVERY OFFSET OF A SECOND GROUP
    // Pairs with different phase offsets and groups 0 and 7, which offer in
    // the same cycles. A round repeats only where two can fall in one round
    // (a group's round starts up to 28 cycles after its updates end), and
    // then once.
    const int pairs[][2] = {{0, 1}, {2, 5}, {6, 3}, {0, 7}, {7, 4}};
    int sweeps = 0, repeated = 0;
    int tally[3][3] = {};
    for (const auto& pair : pairs) {
        for (int offset = 0; offset <= 400; offset++) {
            const int64_t base = cycle_ + 10;
            start(pair[0], base, 0xF);
            start(pair[1], base + offset, uint8_t(offset % 3 == 2 ? 0x5 : 0xF));
            if (!drain("pair sweep", 20000))
                break;
            const int a = groups_[pair[0]].rounds, b = groups_[pair[1]].rounds;
            sweeps++;
            repeated += (a + b) > 0;
            tally[std::min(a, 2)][std::min(b, 2)]++;
            const int most = fault_ == 3 ? 0 : 1;
            if (offset >= 2 * ROUND + 7 && a + b > 0)
                error("groups %d and %d %d cycles apart repeated %d and %d rounds", pair[0], pair[1], offset, a, b);
            if (rounds_ && (a > most || b > most))
                error("groups %d and %d %d cycles apart repeated %d and %d rounds, one more round each at most",
                      pair[0], pair[1], offset, a, b);
        }
    }
    std::printf("pair sweep: %d runs of two groups 0 to 400 cycles apart, %d with a repeated round\n", sweeps,
                repeated);
    for (int a = 0; a < 3; a++)
        for (int b = 0; b < 3; b++)
            if (tally[a][b])
                std::printf("  first group %d%s, second group %d%s repeated rounds: %d runs\n", a, a == 2 ? " or more" : "",
                            b, b == 2 ? " or more" : "", tally[a][b]);

    if (rounds_)
        return finish();

    // ALL EIGHT GROUPS IN ONE ROUND
    // 32 offers against an input register that takes one in six cycles, so
    // rounds repeat. Every chain must be queued and its result must come
    // within the bound.
    for (int trial = 0; trial < 6; trial++) {
        const int64_t base = cycle_ + 10 + trial;
        for (int k = 0; k < GROUPS; k++)
            start(k, base + (trial % 2 ? k : 0), trial < 4 ? uint8_t(0xF) : uint8_t(0xF >> (k % 4)));
        drain("all eight groups", 40000);
        int rounds = 0, most = 0;
        int64_t last = 0;
        for (const Group& g : groups_) {
            rounds += g.rounds;
            most = std::max(most, g.rounds);
            last = std::max(last, g.last_result - g.settle_at);
        }
        std::printf("all eight groups, trial %d: %d repeated rounds, at most %d for one group, last result %" PRId64
                    " cycles after the updates\n",
                    trial, rounds, most, last);
    }

    return finish();
}

int Bench::finish()
{
    std::printf("%" PRId64 " results compared, %" PRId64 " taken by the unit, worst wait %" PRId64
                " cycles (bound %" PRId64 ")\n",
                results_, unit_takes_, worst_wait_, WAIT_BOUND);
    if (results_ != unit_takes_)
        error("%" PRId64 " results for %" PRId64 " requests taken by the unit", results_, unit_takes_);
    if (errors_) {
        std::printf("FAIL %" PRId64 " errors\n", errors_);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    int fault = 0;
    bool rounds = false;
    for (int i = 1; i < argc; i++) {
        if (std::string(argv[i]) == "rounds")
            rounds = true;
        else if (argv[i][0] != '+')
            fault = std::atoi(argv[i]);
    }
    Bench bench(fault, rounds);
    return bench.run();
}
