#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "codec/correction.h"
#include "codec/records.h"
#include "codec/udp.h"
#include "link/frame.h"
#include "tb_bench.h"
#include "tracker/correlator.h"
#include "tracker/tracker.h"

using namespace jc;

namespace {

const char* const checks[] = {"lag_move_made", "lag_move_held", "lag_move_released", "lag_move_sent",
                              "lag_move_streamed"};

// Runs a lag move case on records, corrections and stream packets made by
// the model instead of the design, and returns the outcome of each lag move
// check and of est_model.
std::vector<int> run(const char* name, const char* plant)
{
    if (plant)
        setenv("TB_PLANT", plant, 1);
    else
        unsetenv("TB_PLANT");
    if (tb_begin(name, 1) != 0)
        return {};

    double end_ns = tb_param("end_us") * 1000;
    unsigned long long bits = 0;
    for (long long w = 0; w < (long long)(end_ns / 6.667); ++w)
        tb_link_word(w, 2000 + w * 6.667, &bits);

    EstConfig config;
    if (tb_param("hold_windows") >= 0)
        config.hold_windows = int(tb_param("hold_windows"));
    ChainTarget targets[32];
    for (int c = 0; c < 32; ++c) {
        targets[c].gain = c;
        targets[c].phase = 3 * c;
        targets[c].delay = -c;
        tb_target(0, 0, c, c, 3 * c, -c);
    }
    std::vector<GroupEstimator> estimators(8, GroupEstimator(config));
    for (int g = 0; g < 8; ++g)
        estimators[size_t(g)].power_up(&targets[4 * g]);

    uint32_t counter = 0;
    for (unsigned event = 0; tb::frame_end_ns(event, 31) >= 0; ++event) {
        std::vector<codec::EstimateRecord> records;
        std::vector<codec::Correction> corrections;
        for (int g = 0; g < 8; ++g) {
            static int16_t data[4][4][512];
            WindowSamples samples[4];
            EstJob job;
            job.event_id = uint16_t(event);
            int job_bits = 0;
            unsigned long long peak_lags = 0;
            for (int c = 0; c < 4; ++c) {
                link::Window window = tb::frame_window(event, unsigned(4 * g + c));
                for (int n = 0; n < 512; ++n) {
                    link::Sample sample = link::unpack_pair(window[size_t(n)]);
                    data[c][0][n] = int16_t(sample.ref_i);
                    data[c][1][n] = int16_t(sample.ref_q);
                    data[c][2][n] = int16_t(sample.fb_i);
                    data[c][3][n] = int16_t(sample.fb_q);
                }
                samples[c] = {data[c][0], data[c][1], data[c][2], data[c][3]};
                CorrResult result = correlate(data[c][0], data[c][1], data[c][2], data[c][3],
                                              estimators[size_t(g)].chain(c).lag, CorrConfig());
                job.present[c] = true;
                job.excite[c] = result.excite;
                job.peak_far[c] = result.peak_far;
                job.peak_lag[c] = result.peak_lag;
                job_bits |= 1 << c | int(result.excite) << (4 + c) | int(result.peak_far) << (12 + c);
                peak_lags |= (unsigned long long)(uint8_t(result.peak_lag)) << (8 * c);
            }

            double now = tb::frame_end_ns(event, unsigned(4 * g + 3)) + 100;
            tb_job(now, g, int(event), 0, job_bits, peak_lags, 0);
            for (int c = 0; c < 4; ++c) {
                int chain = 4 * g + c;
                tb_cfg_row(now, g, chain, 1, 0, targets[chain].gain, targets[chain].phase, targets[chain].delay);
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
                now += 50;
                tb_record(now, int(r.chain), 0, r.flags, int(r.event),
                          uint64_t(uint16_t(r.gain)) << 32 | uint64_t(uint16_t(r.phase)) << 16 | uint16_t(r.delay),
                          uint64_t(uint16_t(r.cor_gain)) << 32 | uint64_t(uint16_t(r.cor_phase)) << 16 |
                              uint16_t(r.cor_delay),
                          r.lag, r.p_exp, r.skipped, int(r.p_diag_max));
                records.push_back(r);

                codec::Correction correction;
                correction.chain = r.chain;
                correction.held = r.flags & codec::flag_held;
                correction.event = r.event;
                correction.gain = r.cor_gain;
                correction.phase = r.cor_phase;
                correction.delay = r.cor_delay;
                corrections.push_back(correction);
            }
            tb_job_done(now, g);
        }

        // Corrections on the output lanes and one estimate packet
        double now = tb::frame_end_ns(event, 31) + 1000;
        for (uint8_t lanes : codec::correction_lanes(corrections, 6)) {
            now += 8.138;
            tb_cor_sample(now, lanes);
        }
        codec::Endpoints endpoints;
        endpoints.source_port = 50000;
        endpoints.destination_port = 50010;
        codec::Bytes wire =
            codec::wire_bytes(codec::udp_frame(endpoints, codec::estimate_payload(counter++, records)));
        for (const codec::RgmiiCycle& cycle : codec::to_rgmii(wire, 12)) {
            now += 8.0;
            tb_rgmii(now, cycle.rise_data, cycle.rise_ctl, cycle.fall_data, cycle.fall_ctl);
        }
        tb_rgmii(now + 8.0, 0, 0, 0, 0);
    }
    tb_end(end_ns);

    std::vector<int> states;
    for (const char* check : checks)
        states.push_back(tb::check_state(check));
    states.push_back(tb::check_state("est_model"));
    return states;
}

}

int main()
{
    int missed = 0;

    for (const char* name : {"tb_lag_move", "tb_lag_move_long"}) {
        std::vector<int> states = run(name, nullptr);
        bool pass = states.size() == 6;
        for (int state : states)
            pass = pass && state == 1;
        std::printf("%s on the model's records: %s\n", name, pass ? "every lag move check passes" : "NOT PASSED");
        missed += !pass;
    }

    for (size_t k = 0; k < 5; ++k) {
        std::vector<int> states = run("tb_lag_move", checks[k]);
        bool caught = states.size() == 6 && states[k] == 0;
        std::printf("tb_lag_move, planted %-18s %s\n", checks[k], caught ? "caught" : "NOT CAUGHT");
        missed += !caught;
    }

    std::printf("%s lag move checker self-test\n", missed ? "FAIL" : "PASS");
    return missed ? 1 : 0;
}
