#include "signal/check.h"
#include "signal/traffic.h"
#include "tracker/tracker.h"

#include <cstring>
#include <fstream>
#include <regex>
#include <sstream>
#include <string>
#include <vector>

using namespace jc;

namespace {

// Field names of a packed struct in the package, most significant first.
std::vector<std::string> struct_fields(const std::string& text, const std::string& name)
{
    const size_t end = text.find("} " + name + ";");
    const size_t start = text.rfind("typedef struct packed {", end);
    std::vector<std::string> fields;
    if (end == std::string::npos || start == std::string::npos)
        return fields;
    std::istringstream body(text.substr(start, end - start));
    std::string line;
    const std::regex field(R"(^\s*(logic|est_flags_t|frame_hdr_t)[^;]*\s(\w+)\s*;)");
    std::smatch match;
    while (std::getline(body, line))
        if (std::regex_search(line, match, field))
            fields.push_back(match[2]);
    return fields;
}

bool flags_match(const std::vector<std::string>& fields)
{
    const std::vector<std::string> expected = {"reacq", "lag_moved", "held", "no_window", "frozen", "updated", "spare"};
    return fields == expected;
}

}

int main()
{
    Check check;

    // PACKAGE LAYOUT
    std::ifstream file("rtl/common/jc_pkg.sv");
    std::stringstream text;
    text << file.rdbuf();
    const std::vector<std::string> flags = struct_fields(text.str(), "est_flags_t");
    check(flags_match(flags), "est_flags_t fields in the order of EstFlags::bits (%zu fields)", flags.size());
    const std::vector<std::string> job = struct_fields(text.str(), "est_job_t");
    const std::vector<std::string> job_expected = {"rho1_re", "rho1_im", "event_id", "carrier", "present",
                                                   "excite",  "half",    "peak_far", "peak_lag"};
    check(job == job_expected, "est_job_t has the fields of EstJob (%zu fields)", job.size());

    // ONE JOB, FOUR KINDS OF CHAIN
    WindowSource source(71);
    Window windows[GROUP_CHAINS];
    CorrResult results[GROUP_CHAINS];
    for (int i = 0; i < GROUP_CHAINS; i++) {
        source.make(i == 1 ? idle_traffic() : full_load(), Response{0.2 * i, 10.0 * i, 1.25}, Response(), windows[i]);
        results[i] = correlate(windows[i].x_re, windows[i].x_im, windows[i].y_re, windows[i].y_im, 1, CorrConfig());
    }
    const bool present[GROUP_CHAINS] = {true, true, false, true};
    EstJob job_in = make_job(300, present, results);
    ChainTarget targets[GROUP_CHAINS];
    for (ChainTarget& target : targets)
        target.base_lag = 1;
    targets[3].enable = false;
    WindowSamples samples[GROUP_CHAINS];
    for (int i = 0; i < GROUP_CHAINS; i++)
        samples[i] = WindowSamples{windows[i].x_re, windows[i].x_im, windows[i].y_re, windows[i].y_im};

    GroupEstimator group;
    group.power_up(targets);
    EstRecord records[GROUP_CHAINS];
    group.run(job_in, samples, targets, 5, records);
    check(records[0].chain == 20 && records[3].chain == 23 && records[0].event_id == 300, "group 5 gives chains 20 to 23");
    check(records[0].flags.bits() == 0xA4 && records[0].skipped == 2 && records[0].lag == 1,
          "exciting chain acquires, updates and holds (flags %02X, %d skipped)", records[0].flags.bits(),
          records[0].skipped);
    check(records[1].flags.bits() == 0x28, "idle chain is frozen and held (flags %02X)", records[1].flags.bits());
    check(records[2].flags.bits() == 0x30, "chain without a window is a frozen slot (flags %02X)",
          records[2].flags.bits());
    check(records[3].flags.bits() == 0x30, "disabled chain is a frozen slot (flags %02X)", records[3].flags.bits());

    // ONE CHAIN AT A TIME
    GroupEstimator single;
    single.power_up(targets);
    bool same = true;
    for (int i = 0; i < GROUP_CHAINS; i++) {
        EstRecord record;
        single.run_one(i, job_in, samples[i], targets[i], 5, record);
        same = same && std::memcmp(&record, &records[i], sizeof(EstRecord)) == 0;
    }
    check(same, "chains run one at a time give the same records");

    // CHECK SEEN TO FAIL
    std::string swapped = text.str();
    const size_t held = swapped.find("logic held;");
    const size_t frozen = swapped.find("logic frozen;");
    swapped.replace(frozen, 13, "logic helD;  ");
    swapped.replace(held, 11, "logic frozen;");
    check(!flags_match(struct_fields(swapped, "est_flags_t")), "a package with held and frozen swapped is caught");

    return check.finish();
}
