#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

namespace {

constexpr int INTERVAL = 7;       // cycles between updates
constexpr int RECURSION = 28;     // cycles between updates of one chain
constexpr int MULTIPLIERS = 14;
constexpr int PRODUCT_LATENCY = 2; // input and output registers

struct Step {
    std::string name;
    std::string meaning;
    int products;
    std::vector<std::string> after;   // steps whose results it needs
    int logic_after;                  // cycles of logic between its products and its result
    bool from_previous;               // its input comes from the chain's previous update
    std::vector<int> per_cycle_limit = {};  // products per issue cycle, when fixed
    int earliest = 0;
    int ready = 0;                    // cycle its result is registered
    std::vector<int> cycles = {};     // issue cycle of each product
    std::vector<int> units = {};      // multiplier of each product
};

}

int main()
{
    std::vector<Step> steps = {
        // P times v goes out mostly in its last two cycles, so that the residue
        // of its first cycle stays free for the P update.
        {"PV", "P times conjugate regressor", 30, {}, 2, false, {2, 14, 14}},   // sum, normalize
        {"Q", "quadratic form", 6, {"PV"}, 3, false},             // sum and align, normalize, seed ROM
        {"N1", "Newton product g r0", 1, {"Q"}, 1, false},
        {"N2", "Newton product r0 d", 1, {"N1"}, 1, false},
        {"K", "gain vector", 6, {"N2"}, 1, false},
        {"PU", "P update", 18, {"K"}, 3, false, {14, 14}},        // subtract, forget, round operands
        {"S", "reference spectrum sums", 6, {}, 1, false},
        // The error waits for the taps of the chain's previous update.
        {"E", "a-priori error", 12, {}, 1, true, {}, 3},
        {"T", "tap update", 12, {"K", "E"}, 1, false},
    };
    int used[INTERVAL] = {};
    int next_unit[INTERVAL] = {};

    auto find = [&](const std::string& name) -> Step& {
        for (Step& s : steps)
            if (s.name == name)
                return s;
        std::fprintf(stderr, "no step %s\n", name.c_str());
        std::exit(1);
    };

    for (Step& step : steps) {
        int start = step.earliest;
        for (const std::string& name : step.after)
            start = std::max(start, find(name).ready);
        // Spread a step evenly over the fewest cycles, so that no residue is
        // filled by one step alone.
        const int spread = (step.products + MULTIPLIERS - 1) / MULTIPLIERS;
        const int per_cycle = (step.products + spread - 1) / spread;
        int placed = 0;
        for (int cycle = start; placed < step.products; cycle++) {
            const int residue = cycle % INTERVAL;
            const size_t offset = size_t(cycle - start);
            const int limit = offset < step.per_cycle_limit.size() ? step.per_cycle_limit[offset] : per_cycle;
            int here = 0;
            while (used[residue] < MULTIPLIERS && placed < step.products && here < limit) {
                here++;
                used[residue]++;
                step.cycles.push_back(cycle);
                step.units.push_back(next_unit[residue]++);
                placed++;
            }
        }
        step.ready = step.cycles.back() + PRODUCT_LATENCY + step.logic_after;
    }

    // RESULT
    int total = 0;
    for (int r = 0; r < INTERVAL; r++)
        total += used[r];
    const int p_written = find("PU").ready;
    const int taps_written = find("T").ready;
    const int error_needed = find("E").cycles.front() + RECURSION;

    std::printf(".. list-table::\n   :header-rows: 1\n\n");
    std::printf("   * - Step\n     - Products\n     - Issue cycles\n     - Multipliers\n     - Result\n");
    for (const Step& step : steps) {
        const int first = step.cycles.front(), last = step.cycles.back();
        std::string units;
        std::vector<int> sorted = step.units;
        std::sort(sorted.begin(), sorted.end());
        sorted.erase(std::unique(sorted.begin(), sorted.end()), sorted.end());
        for (size_t i = 0; i < sorted.size(); i++)
            units += (i ? "," : "") + std::to_string(sorted[i]);
        std::printf("   * - %s (%s)\n     - %d\n     - %d to %d\n     - %s\n     - %d\n", step.name.c_str(),
                    step.meaning.c_str(), step.products, first, last, units.c_str(), step.ready);
    }
    std::printf("\n");

    std::printf(".. list-table::\n   :header-rows: 1\n\n   * - Cycle mod 7\n");
    for (int m = 0; m < MULTIPLIERS; m++)
        std::printf("     - M%d\n", m);
    for (int r = 0; r < INTERVAL; r++) {
        std::printf("   * - %d\n", r);
        for (int m = 0; m < MULTIPLIERS; m++) {
            std::string cell;
            for (const Step& step : steps)
                for (size_t i = 0; i < step.cycles.size(); i++)
                    if (step.cycles[i] % INTERVAL == r && step.units[i] == m)
                        cell = step.name + "@" + std::to_string(step.cycles[i]);
            std::printf("     - %s\n", cell.c_str());
        }
    }
    std::printf("\nproducts %d of %d slots, P operands ready at cycle %d, taps written at %d, "
                "next error issue at %d\n",
                total, INTERVAL * MULTIPLIERS, p_written, taps_written, error_needed);

    const bool fits = p_written <= RECURSION && taps_written <= error_needed;
    std::printf("%s\n", fits ? "recursion fits" : "recursion does not fit");
    return fits ? 0 : 1;
}
