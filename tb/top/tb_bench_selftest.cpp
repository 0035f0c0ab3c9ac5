#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "codec/correction.h"
#include "codec/records.h"
#include "codec/udp.h"
#include "link/capture.h"
#include "link/frame.h"
#include "link/stream.h"
#include "tb_bench.h"
#include "tracker/tracker.h"

using namespace jc;

namespace {

// Output of a well-behaved design, made from the model, so that the
// checks that the design cannot reach yet are seen to pass and to fail.
struct Design {
    double now = 0;
    std::vector<codec::EstimateRecord> records;
    std::vector<codec::Correction> corrections;
    uint32_t estimate_counter = 0;
    uint32_t raw_counter = 0;

    void cor_frames(const std::vector<codec::Correction>& list)
    {
        for (uint8_t lanes : codec::correction_lanes(list, 6)) {
            now += 8.138;
            tb_cor_sample(now, lanes);
            tb_cor_edge(now, 4.07, 4.07);
        }
    }

    void ethernet(uint16_t port, const codec::Bytes& payload)
    {
        codec::Endpoints endpoints;
        endpoints.source_port = 50000;
        endpoints.destination_port = port;
        codec::Bytes wire = codec::wire_bytes(codec::udp_frame(endpoints, payload));
        for (const codec::RgmiiCycle& cycle : codec::to_rgmii(wire, 12)) {
            now += 8.0;
            tb_rgmii(now, cycle.rise_data, cycle.rise_ctl, cycle.fall_data, cycle.fall_ctl);
        }
        now += 8.0;
        tb_rgmii(now, 0, 0, 0, 0);
    }
};

int16_t saturate(int value) { return int16_t(value < -32768 ? -32768 : value > 32767 ? 32767 : value); }

int run(const char* plant)
{
    if (plant)
        setenv("TB_PLANT", plant, 1);
    else
        unsetenv("TB_PLANT");
    if (tb_begin("tb_full", 1) != 0)
        return -1;

    // Link words up to the end of the run, so every word has its time.
    double end_ns = tb_param("end_us") * 1000;
    unsigned long long bits = 0;
    long long words = (long long)(end_ns / 6.667);
    for (long long w = 0; w < words; ++w)
        tb_link_word(w, 2000 + w * 6.667, &bits);

    // Events of the full run, so that the chains finish acquiring and the
    // targets show in the corrections.
    link::BurstPlan plan;
    plan.periods = 4;
    std::vector<link::CaptureEvent> events = link::plan_bursts(plan);

    // Targets of commit 0, as the testbench sets them
    ChainTarget targets[32];
    for (int c = 0; c < 32; ++c) {
        targets[c].gain = c;
        targets[c].phase = 3 * c;
        targets[c].delay = -c;
        tb_target(0, 0, c, c, 3 * c, -c);
    }

    Design design;
    std::vector<GroupEstimator> estimators(8);
    for (int g = 0; g < 8; ++g)
        estimators[size_t(g)].power_up(&targets[4 * g]);

    // The frames as the design would pass them, timed from their link words
    for (size_t e = 0; e < events.size(); ++e) {
        std::vector<codec::EstimateRecord> event_records;
        for (int g = 0; g < 8; ++g) {
            EstJob job;
            job.event_id = uint16_t(events[e].event);
            WindowSamples samples[4];
            static int16_t data[4][4][512];
            for (int c = 0; c < 4; ++c) {
                link::FrameHeader header;
                header.chain = unsigned(4 * g + c);
                header.event = events[e].event;
                header.slot = events[e].slot;
                header.symbol = events[e].symbol;
                header.sfn = events[e].sfn;
                link::Window window = link::test_window(header);
                design.now = tb::frame_end_ns(header.event, header.chain);
                tb_dfr(design.now, 8, int(header.chain), 0, int(header.event), int(header.slot), int(header.symbol),
                       int(header.sfn), 0, 0, 0, 0);
                for (int r = 0; r < 256; ++r)
                    tb_dfr(design.now + 10, 4, 0, 0, 0, 0, 0, 0, 0, r, link::reference_row(window, r),
                           link::feedback_row(window, r));
                tb_dfr(design.now + 20, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
                job.present[c] = true;
                job.excite[c] = true;
                for (int n = 0; n < 512; ++n) {
                    link::Sample sample = link::unpack_pair(window[size_t(n)]);
                    data[c][0][n] = int16_t(sample.ref_i);
                    data[c][1][n] = int16_t(sample.ref_q);
                    data[c][2][n] = int16_t(sample.fb_i);
                    data[c][3][n] = int16_t(sample.fb_q);
                }
                samples[c] = {data[c][0], data[c][1], data[c][2], data[c][3]};
            }
            design.now = tb::frame_end_ns(events[e].event, unsigned(4 * g + 3)) + 100;
            tb_job_offer(design.now, g, int(job.event_id), 15);
            tb_job(design.now, g, int(job.event_id), 0, 0xFF, 0, 0);
            for (int c = 0; c < 4; ++c) {
                int chain = 4 * g + c;
                tb_cfg_row(design.now, g, chain, 1, 0, targets[chain].gain, targets[chain].phase,
                           targets[chain].delay);
                EstRecord m;
                estimators[size_t(g)].run_one(c, job, samples[c], targets[chain], g, m);
                codec::EstimateRecord r;
                r.chain = unsigned(m.chain);
                r.flags = uint8_t(m.flags.bits());
                r.event = m.event_id;
                r.gain = m.gain;
                r.phase = m.phase;
                r.delay = m.delay;
                r.cor_gain = m.cor_gain;
                r.cor_phase = m.cor_phase;
                r.cor_delay = m.cor_delay;
                r.lag = int8_t(m.lag);
                r.p_exp = int8_t(m.p_exp);
                r.skipped = uint16_t(m.skipped);
                r.p_diag_max = m.p_diag_max;
                design.now += 50;
                tb_record(design.now, int(r.chain), 0, r.flags, int(r.event),
                          uint64_t(uint16_t(r.gain)) << 32 | uint64_t(uint16_t(r.phase)) << 16 | uint16_t(r.delay),
                          uint64_t(uint16_t(r.cor_gain)) << 32 | uint64_t(uint16_t(r.cor_phase)) << 16 |
                              uint16_t(r.cor_delay),
                          r.lag, r.p_exp, r.skipped, int(r.p_diag_max));
                event_records.push_back(r);
                design.records.push_back(r);
            }
            tb_job_done(design.now, g);
        }

        // Corrections of the event after its last frame, then one repeat of
        // chain 0
        design.now = tb::frame_end_ns(events[e].event, 31) + 1000;
        std::vector<codec::Correction> fresh;
        for (const codec::EstimateRecord& r : event_records) {
            codec::Correction c;
            c.chain = r.chain;
            c.held = r.flags & codec::flag_held;
            c.event = r.event;
            c.gain = r.cor_gain;
            c.phase = r.cor_phase;
            c.delay = r.cor_delay;
            fresh.push_back(c);
        }
        codec::Correction repeat = fresh.front();
        repeat.repeat = true;
        fresh.push_back(repeat);
        design.cor_frames(fresh);

        // Estimate packets of 32 records and the raw window of chain 5
        design.ethernet(50010, codec::estimate_payload(design.estimate_counter++, event_records));
        link::FrameHeader header;
        header.chain = 5;
        header.event = events[e].event;
        header.slot = events[e].slot;
        header.symbol = events[e].symbol;
        header.sfn = events[e].sfn;
        for (unsigned part = 0; part < 4; ++part)
            design.ethernet(50012, codec::raw_payload(design.raw_counter++, header, part, link::test_window(header)));
    }
    (void)saturate;
    return tb_end(end_ns);
}

}

int main()
{
    // The synthetic run has no link state, SPI or reset, so these checks
    // are the ones it can show.
    const char* checks[] = {"dfr_header",  "dfr_rows",      "dfr_outcome", "job_offer",     "job_present",
                            "job_missing", "records",       "record_flags", "record_job",   "est_model",
                            "cfg_consistent", "cfg_order",  "cor_frame",   "cor_gap",       "cor_fresh",
                            "cor_repeat",  "cor_missing",   "cor_event",   "cor_latency",   "cor_centre",
                            "udp_wire",    "udp_frame",     "udp_address", "udp_counter",   "udp_raw",
                            "udp_raw_count", "udp_estimates", "udp_estimate_count"};

    int clean = run(nullptr);
    std::printf("clean run: %d checks failed\n", clean);
    int missed = clean != 0;
    for (const char* check : checks) {
        std::fflush(stdout);
        int planted = run(check);
        std::printf("planted %-20s %s\n", check, planted > 0 ? "caught" : "NOT CAUGHT");
        missed += planted <= 0;
    }
    std::printf("%s checker self-test\n", missed ? "FAIL" : "PASS");
    return missed ? 1 : 0;
}
