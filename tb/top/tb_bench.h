#pragma once

#include <cstdarg>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "link/frame.h"

namespace tb {

// Named checks. A check passes when it ran at least once and never failed.
class Checks {
public:
    void pass(const std::string& name);
    void fail(const std::string& name, const std::string& message);
    void expect(const std::string& name, bool ok, const std::string& message);
    int report() const;
    int state(const std::string& name) const;

private:
    struct Result {
        int passed = 0;
        int failed = 0;
        std::vector<std::string> messages;
    };
    std::map<std::string, Result> results_;
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

jc::link::Window delayed_window(const jc::link::FrameHeader& header, int lag, int amplitude);

// Full-load OFDM from the model's traffic source, one symbol a window, with
// the chain's gain, phase and delay applied to the feedback
jc::link::Window ofdm_window(uint64_t seed, double gain_db, double phase_deg, double delay);

double frame_end_ns(unsigned event, unsigned chain);

// The window a case sends for a frame, and a check's outcome after tb_end:
// 1 passed, 0 failed, -1 never ran
jc::link::Window frame_window(unsigned event, unsigned chain);
int check_state(const std::string& name);

}

// DPI entry points, also driven by the checker self-test
extern "C" {
int tb_begin(const char* name, int seed);
double tb_param(const char* name);
int tb_link_word(long long index, double now, unsigned long long* bits);
void tb_dfr(double now, int flags, int chain, int carrier, int event, int slot, int symbol, int sfn, int offset,
            int row, unsigned long long ref_row, unsigned long long fb_row);
void tb_job_offer(double now, int group, int event, int present);
void tb_job(double now, int group, int event, int carrier, int bits, unsigned long long peak_lag,
            unsigned long long lag_one);
void tb_job_done(double now, int group);
void tb_record(double now, int chain, int carrier, int flags, int event, unsigned long long estimate,
               unsigned long long correction, int lag, int p_exp, int skipped, int p_diag_max);
void tb_cor_sample(double now, int data);
void tb_cor_edge(double now, double setup, double hold);
void tb_rgmii(double now, int rise_data, int rise_ctl, int fall_data, int fall_ctl);
void tb_cfg_row(double now, int group, int chain, int enable, int base_lag, int gain, int phase, int delay);
void tb_target(double now, int commit, int chain, int gain, int phase, int delay);
void tb_est_settings(double now, int lambda_shift, int p_bound_log2, int p_init_log2, int hold_windows,
                     int move_windows, int reacq_windows, int move_threshold);
void tb_setting_write(double now, int address, int data, int group);
int tb_end(double now);
}
