// Extraction queue and unit against the model's extract(), with the eight
// groups' settle rounds as jc_rls makes them.
//
// Usage: tb_extract_queue [--fault input|chain]
// Each group offers its updated chains in phases 6 and 0 around their
// settle-round slots, at its own phase offset (group 7 shares group 0's), and
// repeats the round until every chain is acknowledged. Phase 6 shows another
// chain's state, as the ring does, so a take outside phase 0 shows. Three
// plans run: all eight groups settling in one round, group 1 settling 168
// cycles after group 0 while the unit works on group 0's chains, and groups
// settling at random rounds. Every result must come in the order of the
// acknowledgements, to the group and chain offered, and equal the model.
// --fault input flips a tap bit of group 3's offers on the way to the queue
// only, and --fault chain expects group 5's results on the other chain of a
// pair; both must fail.

#include "Vtb_extract_queue_top.h"
#include "verilated.h"

#include "extract_cases.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

using namespace jc;
using namespace extract_tb;

namespace {

constexpr int GROUPS = 8;
constexpr int CHAINS = 4;
constexpr int REQUEST_BITS = 6 * 32 + 3 * 44 + 8;
constexpr int64_t WAIT_BOUND = 6208;    // settle start to the last result, 32 chains

enum Fault { FAULT_NONE, FAULT_INPUT, FAULT_CHAIN };

struct Offer {
    int group = 0;
    int chain = 0;
    const Case* c = nullptr;
};

struct Group {
    int phase = 0;
    int turn = 0;
    bool settling = false;
    bool settle_end = false;
    int start_round = -1;         // round of the plan at which the next settle starts
    uint8_t pending = 0;
    uint8_t waiting = 0;          // acknowledged, no result yet
    const Case* chain_case[CHAINS] = {};
    bool valid = false;           // ext_req_valid
    int offer_chain = 0;          // ext_chain
    int64_t settle_start = 0;
    int rounds = 0;               // settle rounds of this settle
};

class Bench {
public:
    explicit Bench(Fault fault) : fault_(fault), top_(new Vtb_extract_queue_top), random_(41) {}

    int run();

private:
    void reset();
    void step();
    void drive();
    void pack(int group, const Case& c);
    void check_result();
    void start_settle(Group& g, int index, uint8_t mask);
    bool idle() const;
    void error(const char* message, int group, int chain);
    void plan_all(int rounds);
    int64_t plan_pair();
    void plan_random(int requests);

    Fault fault_;
    std::unique_ptr<Vtb_extract_queue_top> top_;
    Random random_;
    std::vector<Case> cases_;
    size_t next_case_ = 0;
    std::array<Group, GROUPS> groups_{};
    std::array<uint32_t, (GROUPS * REQUEST_BITS + 31) / 32> bus_{};
    std::deque<Offer> acked_;
    int64_t cycle_ = 0;
    int64_t results_ = 0;
    int64_t repeats_ = 0;
    int64_t max_wait_ = 0;
    int errors_ = 0;
};

void Bench::error(const char* message, int group, int chain)
{
    if (errors_ < 20)
        std::printf("ERROR cycle %lld group %d chain %d: %s\n", (long long)cycle_, group, chain, message);
    errors_++;
}

// ext_req_t of one group, least significant field first
void Bench::pack(int group, const Case& c)
{
    int at = group * REQUEST_BITS;
    auto put = [&](int width, uint64_t value) {
        while (width > 0) {
            const int bit = at % 32, count = std::min(width, 32 - bit);
            const uint32_t mask = uint32_t(((uint64_t(1) << count) - 1) << bit);
            uint32_t& word = bus_[size_t(at / 32)];
            word = (word & ~mask) | (uint32_t(value << bit) & mask);
            value >>= count;
            width -= count;
            at += count;
        }
    };
    const RlsState& s = c.state;
    put(8, uint64_t(c.lag));
    put(44, uint64_t(s.lag_one_im));
    put(44, uint64_t(s.lag_one_re));
    put(44, uint64_t(s.power));
    for (int i = 2; i >= 0; i--) {
        int64_t im = s.tap_im[i], re = s.tap_re[i];
        if (fault_ == FAULT_INPUT && group == 3 && i == 1)
            re ^= int64_t(1) << 20;
        put(32, uint64_t(im));
        put(32, uint64_t(re));
    }
}

void Bench::start_settle(Group& g, int index, uint8_t mask)
{
    g.settling = true;
    g.settle_end = false;
    g.pending = mask;
    g.settle_start = cycle_;
    g.rounds = 0;
    for (int c = 0; c < CHAINS; c++)
        if (mask >> c & 1) {
            g.chain_case[c] = &cases_[next_case_ % cases_.size()];
            next_case_++;
        }
    (void)index;
}

void Bench::reset()
{
    top_->clk = 0;
    top_->rst_n = 1;
    top_->req_valid = 0;
    top_->eval();
    top_->rst_n = 0;
    for (int i = 0; i < 4; i++) {
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
    }
    top_->rst_n = 1;
    for (int k = 0; k < GROUPS; k++) {
        Group& g = groups_[size_t(k)];
        const int offset = k < 7 ? k : 0;
        g.phase = (7 - offset) % 7;
        g.turn = 0;
    }
}

// Inputs of the cycle: a group that offers shows its chain's state in
// phase 0 and another chain's in phase 6.
void Bench::drive()
{
    uint8_t valid = 0;
    std::array<uint8_t, 2> chains{};
    for (int k = 0; k < GROUPS; k++) {
        Group& g = groups_[size_t(k)];
        if (!g.valid)
            continue;
        valid |= uint8_t(1u << k);
        const Case* shown = g.phase == 0 ? g.chain_case[g.offer_chain] : &cases_[size_t(random_.next() % cases_.size())];
        pack(k, *shown);
        const int bit = 2 * k;
        chains[size_t(bit / 8)] |= uint8_t(g.offer_chain << (bit % 8));
    }
    top_->req_valid = valid;
    for (size_t i = 0; i < bus_.size(); i++)
        top_->req[i] = bus_[i];
    top_->req_chain = uint16_t(chains[0] | chains[1] << 8);
}

void Bench::check_result()
{
    const uint8_t strobes = top_->res_valid;
    if (!strobes)
        return;
    if (strobes & (strobes - 1)) {
        error("result strobe to more than one group", -1, -1);
        return;
    }
    int group = 0;
    while (!(strobes >> group & 1))
        group++;
    int chain = top_->res_chain;
    if (fault_ == FAULT_CHAIN && group == 5)
        chain ^= 1;
    if (acked_.empty()) {
        error("result with no acknowledged offer", group, chain);
        return;
    }
    const Offer offer = acked_.front();
    acked_.pop_front();
    if (offer.group != group || offer.chain != chain) {
        error("result out of the acknowledgement order or to another group or chain", group, chain);
        std::printf("  expected group %d chain %d\n", offer.group, offer.chain);
        return;
    }
    const uint64_t r = top_->res;
    auto field = [r](int low, int width) {
        const uint64_t value = (r >> low) & ((uint64_t(1) << width) - 1);
        const uint64_t sign = uint64_t(1) << (width - 1);
        return int64_t((value ^ sign) - sign);
    };
    const Extraction& e = offer.c->expect;
    const bool valid = (r >> 61) & 1;
    if (valid != e.valid || (e.valid && (field(45, 16) != e.gain || field(29, 16) != e.phase
                                         || field(13, 16) != e.delay || field(0, 13) != e.fraction))) {
        error("result differs from the model", group, chain);
        std::printf("  rtl %d %lld %lld %lld %lld, model %d %d %d %d %d\n", int(valid), (long long)field(45, 16),
                    (long long)field(29, 16), (long long)field(13, 16), (long long)field(0, 13), int(e.valid),
                    e.gain, e.phase, e.delay, e.fraction);
    }
    Group& g = groups_[size_t(group)];
    g.waiting = uint8_t(g.waiting & ~(1u << chain));
    results_++;
    if (!g.settling && g.waiting == 0)
        max_wait_ = std::max(max_wait_, cycle_ - g.settle_start);
}

// One clock: outputs of the cycle checked, then every group's registers.
void Bench::step()
{
    drive();
    top_->clk = 0;
    top_->eval();
    const uint8_t acks = top_->req_ack;
    check_result();

    for (int k = 0; k < GROUPS; k++) {
        Group& g = groups_[size_t(k)];
        const bool round_end = g.phase == 6 && g.turn == 3;
        if (acks >> k & 1) {
            if (!g.valid && g.phase != 1)
                error("acknowledgement outside phase 1", k, g.offer_chain);
            if (!(g.pending >> g.offer_chain & 1))
                error("acknowledgement of a chain not pending", k, g.offer_chain);
            g.pending = uint8_t(g.pending & ~(1u << g.offer_chain));
            g.waiting = uint8_t(g.waiting | (1u << g.offer_chain));
            acked_.push_back({k, g.offer_chain, g.chain_case[g.offer_chain]});
        }

        // ext_req_valid as jc_rls registers it
        if (g.phase == 5 || g.phase == 6) {
            g.valid = g.settling && (g.pending >> g.turn & 1);
            g.offer_chain = g.turn;
        } else {
            g.valid = false;
        }

        if (g.settling) {
            if (round_end) {
                g.settle_end = true;
                g.rounds++;
            } else if (g.phase == 3 && g.turn == 0 && g.settle_end && g.pending == 0) {
                g.settling = false;
                repeats_ += g.rounds - 1;
                if (g.waiting == 0)
                    max_wait_ = std::max(max_wait_, cycle_ - g.settle_start);
            } else if (g.phase == 3 && g.turn == 0) {
                g.settle_end = false;
            }
        }

        if (g.phase == 6)
            g.turn = (g.turn + 1) % 4;
        g.phase = (g.phase + 1) % 7;
    }

    top_->clk = 1;
    top_->eval();
    cycle_++;
}

bool Bench::idle() const
{
    for (const Group& g : groups_)
        if (g.settling || g.waiting)
            return false;
    return acked_.empty();
}

// Every group settles its four chains in the same round of its own.
void Bench::plan_all(int rounds)
{
    for (int r = 0; r < rounds; r++) {
        std::array<bool, GROUPS> started{};
        int left = GROUPS;
        while (left > 0) {
            for (int k = 0; k < GROUPS; k++) {
                Group& g = groups_[size_t(k)];
                if (!started[size_t(k)] && g.phase == 0 && g.turn == 0) {
                    start_settle(g, k, 0xF);
                    started[size_t(k)] = true;
                    left--;
                }
            }
            step();
        }
        for (int64_t limit = cycle_ + 20000; !idle() && cycle_ < limit;)
            step();
    }
}

// Group 0 settles, and group 1 six rounds later while the unit works on
// group 0's chains. Returns the rounds group 1 repeated.
int64_t Bench::plan_pair()
{
    const int64_t before = repeats_;
    while (!(groups_[0].phase == 0 && groups_[0].turn == 0))
        step();
    start_settle(groups_[0], 0, 0xF);
    const int64_t due = cycle_ + 168;
    while (cycle_ < due || !(groups_[1].phase == 0 && groups_[1].turn == 0))
        step();
    start_settle(groups_[1], 1, 0xF);
    for (int64_t limit = cycle_ + 20000; !idle() && cycle_ < limit;)
        step();
    return repeats_ - before;
}

// Groups start settles of random chains at random rounds, each only after its
// last results, as the estimator does.
void Bench::plan_random(int requests)
{
    int offered = 0;
    std::array<int64_t, GROUPS> next{};
    for (int k = 0; k < GROUPS; k++)
        next[size_t(k)] = cycle_ + int64_t(random_.next() % 3000);
    while (offered < requests) {
        for (int k = 0; k < GROUPS; k++) {
            Group& g = groups_[size_t(k)];
            if (!g.settling && g.waiting == 0 && cycle_ >= next[size_t(k)] && g.phase == 0 && g.turn == 0) {
                uint8_t mask = uint8_t(random_.next() % 16);
                if (mask == 0)
                    mask = 1;
                start_settle(g, k, mask);
                offered += __builtin_popcount(mask);
                next[size_t(k)] = cycle_ + 28 * int64_t(random_.next() % 120);
            }
        }
        step();
    }
    for (int64_t limit = cycle_ + 40000; !idle() && cycle_ < limit;)
        step();
}

int Bench::run()
{
    trace_cases(5, 12, cases_);
    random_cases(random_, 3000, cases_);
    for (Case& c : cases_)
        if (!evaluate(c)) {
            std::printf("ERROR model case %s does not evaluate\n", c.label.c_str());
            return 1;
        }

    reset();
    plan_all(3);
    const int64_t all_repeats = repeats_;
    const int64_t all_wait = max_wait_;
    const int64_t all_results = results_;
    std::printf("all groups in one round: %lld results, %lld settle rounds repeated, longest settle start to last "
                "result %lld cycles\n",
                (long long)all_results, (long long)all_repeats, (long long)all_wait);
    const int64_t pair_repeats = plan_pair();
    std::printf("group 1 settling 168 cycles after group 0: %lld settle rounds repeated\n", (long long)pair_repeats);
    plan_random(2000);
    std::printf("random settles: %lld results in all, %lld settle rounds repeated, longest wait %lld cycles\n",
                (long long)results_, (long long)repeats_, (long long)max_wait_);

    if (!idle())
        error("offers or results still outstanding at the end", -1, -1);
    if (all_repeats == 0)
        error("no settle round repeated with all groups in one round, so the plan misses its case", -1, -1);
    if (pair_repeats != 0)
        error("a settle round repeated with the two groups six rounds apart", -1, -1);
    if (max_wait_ > WAIT_BOUND)
        error("a settle waited beyond the bound for its last result", -1, -1);
    if (errors_) {
        std::printf("FAILED %d errors\n", errors_);
        return 1;
    }
    std::printf("PASSED\n");
    return 0;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Fault fault = FAULT_NONE;
    for (int i = 1; i < argc; i++)
        if (!std::strcmp(argv[i], "--fault") && i + 1 < argc) {
            const std::string name = argv[++i];
            fault = name == "input" ? FAULT_INPUT : name == "chain" ? FAULT_CHAIN : FAULT_NONE;
        }
    Bench bench(fault);
    return bench.run();
}
