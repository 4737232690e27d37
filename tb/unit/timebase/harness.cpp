// Timebase unit harness
#include <cerrno>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtimebase.h"
#include "verilated.h"

namespace {

struct Case {
    uint64_t samples = 0;           // global samples of the run
    uint64_t lead = 4;              // global samples before the first clk_dp reset ends
    uint64_t spacing = 1;           // clk_dp cycles per sample
    double ref_ppm = 0.0;
    std::vector<uint64_t> edges;    // global samples where 1PPS rises
    std::vector<std::pair<uint64_t, uint64_t>> resets;  // clk_dp reset over [first, last)
};

[[noreturn]] void fail(const std::string& text) {
    std::printf("harness: %s\n", text.c_str());
    std::printf("0 passed, 1 failed\n");
    std::exit(2);
}

uint64_t number(const std::string& word, const std::string& line) {
    char* end = nullptr;
    errno = 0;
    unsigned long long value = std::strtoull(word.c_str(), &end, 10);
    if (word.empty() || *end != '\0' || errno) fail("unparsed number in line: " + line);
    return value;
}

Case read_case(const char* path) {
    std::ifstream file(path);
    if (!file) fail(std::string("cannot open ") + path);
    Case run;
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream words(line);
        std::string key, a, b, extra;
        words >> key >> a >> b >> extra;
        if (key.empty() || key[0] == '#') continue;
        if (!extra.empty()) fail("too many words in line: " + line);
        if (key == "samples" && b.empty()) run.samples = number(a, line);
        else if (key == "lead" && b.empty()) run.lead = number(a, line);
        else if (key == "spacing" && b.empty()) run.spacing = number(a, line);
        else if (key == "ref_ppm" && b.empty()) {
            char* end = nullptr;
            run.ref_ppm = std::strtod(a.c_str(), &end);
            if (a.empty() || *end != '\0' || std::fabs(run.ref_ppm) > 1000.0) fail("bad ref_ppm in line: " + line);
        }
        else if (key == "edge" && b.empty()) run.edges.push_back(number(a, line));
        else if (key == "reset" && !b.empty()) run.resets.emplace_back(number(a, line), number(b, line));
        else fail("unknown line: " + line);
    }
    if (run.samples == 0 || run.spacing == 0 || run.spacing > 4) fail("case needs samples and a spacing of 1 to 4");
    for (size_t k = 1; k < run.edges.size(); ++k)
        if (run.edges[k] <= run.edges[k - 1]) fail("edges must ascend");
    return run;
}

struct Stamp {
    uint32_t seconds = 0;
    bool valid = false;
    bool holdover = false;
    uint32_t offset = 0;
};

Stamp unpack(const Vtimebase& top) {
    // stamp_t is {seconds[31:0], valid, holdover, offset[24:0]}, 59 bits
    const uint64_t word = top.stamp;
    Stamp s;
    s.offset = word & ((1u << 25) - 1);
    s.holdover = (word >> 25) & 1;
    s.valid = (word >> 26) & 1;
    s.seconds = static_cast<uint32_t>(word >> 27);
    return s;
}

bool continues(const Stamp& before, const Stamp& now) {
    if (!before.valid && !now.valid) return now.seconds == 0 && !now.holdover && now.offset == 0;
    return before.valid && now.valid && now.seconds == before.seconds && now.holdover == before.holdover &&
           now.offset == before.offset + 1;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 3) fail("usage: harness CASE LOG");
    const Case run = read_case(argv[1]);
    std::FILE* log = std::fopen(argv[2], "w");
    if (!log) fail(std::string("cannot write ") + argv[2]);

    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vtimebase>(context.get());

    // Time unit: one clk_dp cycle is 25, so clk_ref (25 cycles per 32 samples) is 32 per sample.
    const double dp_period = 25.0;
    const double ref_period = 32.0 * static_cast<double>(run.spacing) * (1.0 + run.ref_ppm * 1e-6);
    if (ref_period <= dp_period) fail("clk_ref must be slower than clk_dp");
    const double ref_phase = 7.0;
    const uint64_t ref_reset_cycles = 8;
    const uint64_t pps_high = 3200;

    top->clk_dp = 0;
    top->clk_ref = 0;
    top->rst_dp = 1;
    top->rst_ref = 1;
    top->gps_pps = 0;
    top->seconds_write = 0;
    top->seconds_value = 0;
    top->sample_valid = 0;
    top->sample_pps = 0;
    top->eval();

    uint64_t ref_cycle = 0;
    double next_ref = ref_phase;
    size_t edge_index = 0;   // next edge not yet passed
    size_t pin_index = 0;    // edge that drives the pin
    uint64_t life = 0, n = 0;
    bool in_life = false, have_before = false;
    Stamp before;
    uint64_t before_sample = 0, before_global = 0;
    bool before_logged = false;
    uint64_t logged = 0;
    const uint64_t progress_every = 1ull << 27;

    auto write = [&](uint64_t sample, uint64_t global, const Stamp& s) {
        std::fprintf(log, "%llu %llu %llu %u %d %d %u\n", static_cast<unsigned long long>(life),
                     static_cast<unsigned long long>(sample), static_cast<unsigned long long>(global), s.seconds,
                     s.valid, s.holdover, s.offset);
        ++logged;
    };

    const uint64_t dp_cycles = run.samples * run.spacing;
    for (uint64_t cycle = 0; cycle < dp_cycles; ++cycle) {
        const double now = static_cast<double>(cycle) * dp_period;
        const uint64_t global = cycle / run.spacing;
        const bool sample_cycle = cycle % run.spacing == 0;

        // 1PPS pin, high from its edge for 3,200 samples or until the next edge
        while (pin_index + 1 < run.edges.size() && run.edges[pin_index + 1] <= global) ++pin_index;
        bool pin = false;
        if (pin_index < run.edges.size() && run.edges[pin_index] <= global) {
            uint64_t end = run.edges[pin_index] + pps_high;
            if (pin_index + 1 < run.edges.size()) end = std::min(end, run.edges[pin_index + 1] - 1);
            pin = global < end;
        }

        // datapath reset and sample
        bool reset = global < run.lead;
        for (const auto& r : run.resets) reset = reset || (global >= r.first && global < r.second);
        while (edge_index < run.edges.size() && run.edges[edge_index] < global) ++edge_index;
        const bool pps = sample_cycle && edge_index < run.edges.size() && run.edges[edge_index] == global;

        // Lower both clocks in one evaluation. clk_ref rises at most once per
        // clk_dp cycle, because it is the slower clock.
        top->clk_dp = 0;
        top->clk_ref = 0;
        top->rst_dp = reset;
        top->gps_pps = pin;
        top->sample_valid = sample_cycle && !reset;
        top->sample_pps = pps && !reset;
        top->eval();

        if (reset && in_life) {
            // close the life at its last sample
            if (have_before && !before_logged) write(before_sample, before_global, before);
            in_life = false;
            ++life;
        }

        // clk_ref edge due by this clk_dp edge
        if (next_ref <= now) {
            top->rst_ref = ref_cycle < ref_reset_cycles;
            top->clk_ref = 1;
            top->eval();
            ++ref_cycle;
            next_ref = ref_phase + static_cast<double>(ref_cycle) * ref_period;
        }

        top->clk_dp = 1;
        top->eval();

        // The stamp register takes this sample's stamp on the rising edge.
        if (sample_cycle && !reset) {
            if (!in_life) {
                in_life = true;
                n = 0;
                have_before = false;
            }
            const Stamp now_stamp = unpack(*top);

            // Log every change, the sample before it, and the samples near an edge.
            bool near = false;
            for (size_t k = edge_index > 0 ? edge_index - 1 : 0; k < run.edges.size() && k <= edge_index + 1; ++k)
                if (run.edges[k] + 20 >= global && run.edges[k] <= global + 20) near = true;
            const bool change = !have_before || !continues(before, now_stamp);
            if (change && have_before && !before_logged) write(n - 1, global - 1, before);
            const bool last = global + 1 == run.samples;
            before_logged = change || near || last;
            if (before_logged) write(n, global, now_stamp);
            before = now_stamp;
            before_sample = n;
            before_global = global;
            have_before = true;
            ++n;
            if (global % progress_every == 0 && global) {
                std::printf("harness: sample %llu of %llu, %llu lines logged\n",
                            static_cast<unsigned long long>(global), static_cast<unsigned long long>(run.samples),
                            static_cast<unsigned long long>(logged));
                std::fflush(stdout);
            }
        }
    }
    top->final();
    std::fclose(log);
    std::printf("harness: %llu samples, %llu lines logged\n", static_cast<unsigned long long>(run.samples),
                static_cast<unsigned long long>(logged));
    return 0;
}
