// Scanner top-level harness

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <limits>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace {

constexpr double PI = 3.14159265358979323846;
constexpr uint64_t PS_PER_US = 1000000;

uint64_t to_ps(double seconds) { return static_cast<uint64_t>(std::llround(seconds * 1e12)); }

// options
struct Options {
    std::string mode = "full";
    std::string plant = "none";
    std::string out_dir = ".";
    std::string adc_file;
    std::string pps_file;
    std::string clock_file;
    std::string host_file;
    double adc_ppm = 0.0;
    double adc_drift_period_us = 0.0;
    double ref_ppm = 0.0;
    double phy_ppm = 0.0;
    double ref_phase_ns = 13.0;  // first clk_ref edge, against the ADC clock's at 100 ns
    double adc_start_us = 0.1;   // first ADC clock edge
    uint64_t adc_cycles = 0;
    std::vector<int64_t> c0_expect;
    double probe_until_us = 0.0;
    double restart_limit_us = 2000.0;
    double timeout_s = 600.0;
    double probe_limit_us = 10000.0;
    double progress_us = 250.0;
    double setup_us = 0.0;
    // resets of single domains expected after power-up, -1 when not checked
    int tx_resets = -1;
    int rx_resets = -1;
    int rx_domain_resets = -1;
    int datapath_holds = -1;
    bool tx_first_offer = false;
    int tx_waits = -1;  // transmit resets that must wait for a frame in flight
    int first_access_cycles = -1;  // latest clk_ref cycle after a hold for the first datapath register access
    double pll_b_lock_us = -1.0;   // first lock of PLL B of its own, which the command engine must wait for
    double pll_b_unlock_us = -1.0;
    int eth_resets = -1;           // clk_eth resets after power-up
    int eth_first_access_cycles = -1;  // latest clk_eth cycle after the reset for the first counter access
    bool status_accounting = false;    // two reads of STATUS_DROPPED must account for every status packet
    int eth_refused_answers = -1;      // least clk_eth counter answers DOMAIN_IN_RESET
    int eth_cut_type = -1;             // payload type of the frame that PLL B's loss of lock must cut
};

[[noreturn]] void fail_setup(const std::string& message) {
    std::fprintf(stderr, "[tb] error: %s\n", message.c_str());
    std::printf("harness: 0 passed, 1 failed\n");
    std::exit(2);
}

double parse_number(const std::string& key, const std::string& text) {
    char* end = nullptr;
    const double value = std::strtod(text.c_str(), &end);
    if (text.empty() || *end != '\0') fail_setup("bad value for +" + key + ": '" + text + "'");
    return value;
}

// comma-separated list of ADC cycles, one per datapath epoch
std::vector<int64_t> parse_list(const std::string& key, const std::string& text) {
    std::vector<int64_t> values;
    size_t start = 0;
    while (start <= text.size()) {
        const size_t comma = std::min(text.find(',', start), text.size());
        const double value = parse_number(key, text.substr(start, comma - start));
        if (value < 0) fail_setup("negative value in +" + key);
        values.push_back(static_cast<int64_t>(value));
        start = comma + 1;
    }
    return values;
}

Options parse_options(int argc, char** argv) {
    Options options;
    // arguments after a lone "--" belong to the design
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--") break;
        if (arg.rfind("+verilator+", 0) == 0) continue;
        const size_t equals = arg.find('=');
        if (arg[0] != '+' || equals == std::string::npos) fail_setup("unknown argument '" + arg + "'");
        const std::string key = arg.substr(1, equals - 1);
        const std::string value = arg.substr(equals + 1);
        if (key == "mode") options.mode = value;
        else if (key == "out") options.out_dir = value;
        else if (key == "adc") options.adc_file = value;
        else if (key == "pps") options.pps_file = value;
        else if (key == "adc_ppm") options.adc_ppm = parse_number(key, value);
        else if (key == "adc_drift_period_us") options.adc_drift_period_us = parse_number(key, value);
        else if (key == "ref_ppm") options.ref_ppm = parse_number(key, value);
        else if (key == "phy_ppm") options.phy_ppm = parse_number(key, value);
        else if (key == "ref_phase_ns") options.ref_phase_ns = parse_number(key, value);
        else if (key == "adc_start_us") options.adc_start_us = parse_number(key, value);
        else if (key == "adc_cycles") options.adc_cycles = static_cast<uint64_t>(parse_number(key, value));
        else if (key == "clock") options.clock_file = value;
        else if (key == "host") options.host_file = value;
        else if (key == "c0") options.c0_expect = parse_list(key, value);
        else if (key == "probe_until_us") options.probe_until_us = parse_number(key, value);
        else if (key == "restart_limit_us") options.restart_limit_us = parse_number(key, value);
        else if (key == "timeout_s") options.timeout_s = parse_number(key, value);
        else if (key == "probe_limit_us") options.probe_limit_us = parse_number(key, value);
        else if (key == "progress_us") options.progress_us = parse_number(key, value);
        else if (key == "setup_us") options.setup_us = parse_number(key, value);
        else if (key == "pll_lock_us") parse_number(key, value);  // read by the PLL model
        else if (key == "pll_a_unlock_us" || key == "pll_a_unlock_for_us") parse_number(key, value);  // wrapper
        else if (key == "pll_b_lock_us") options.pll_b_lock_us = parse_number(key, value);  // also the wrapper
        else if (key == "pll_b_unlock_us") options.pll_b_unlock_us = parse_number(key, value);  // also the wrapper
        else if (key == "pll_b_unlock_for_us") parse_number(key, value);  // wrapper
        else if (key == "eth_resets") options.eth_resets = static_cast<int>(parse_number(key, value));
        else if (key == "eth_first_access_cycles")
            options.eth_first_access_cycles = static_cast<int>(parse_number(key, value));
        else if (key == "status_accounting") options.status_accounting = parse_number(key, value) != 0.0;
        else if (key == "eth_refused_answers")
            options.eth_refused_answers = static_cast<int>(parse_number(key, value));
        else if (key == "eth_cut_type") options.eth_cut_type = static_cast<int>(parse_number(key, value));
        else if (key == "tx_resets") options.tx_resets = static_cast<int>(parse_number(key, value));
        else if (key == "rx_resets") options.rx_resets = static_cast<int>(parse_number(key, value));
        else if (key == "rx_domain_resets") options.rx_domain_resets = static_cast<int>(parse_number(key, value));
        else if (key == "datapath_holds") options.datapath_holds = static_cast<int>(parse_number(key, value));
        else if (key == "tx_first_offer") options.tx_first_offer = parse_number(key, value) != 0.0;
        else if (key == "tx_waits") options.tx_waits = static_cast<int>(parse_number(key, value));
        else if (key == "first_access_cycles") options.first_access_cycles = static_cast<int>(parse_number(key, value));
        else if (key == "plant_us") parse_number(key, value);     // read by the wrapper
        else if (key == "plant") options.plant = value;  // also read by the wrapper
        else fail_setup("unknown option +" + key);
    }
    if (options.mode != "probe" && options.mode != "full") fail_setup("+mode must be probe or full");
    if (options.mode == "full") {
        if (options.adc_file.empty() || options.pps_file.empty()) fail_setup("full run needs +adc and +pps");
        if (options.adc_cycles == 0) fail_setup("full run needs +adc_cycles");
        if (options.c0_expect.empty()) fail_setup("full run needs +c0 from the probe");
    }
    return options;
}

// Start clk_ref at another phase of its 40 ns period (+ref_phase_ns), so
// that a scenario can show the dwell start and c0 following that phase.
double reference_start(const Options& options) {
    if (options.ref_phase_ns < 0.0 || options.ref_phase_ns >= 40.0)
        fail_setup("+ref_phase_ns must be at least 0 and below the 40 ns period of clk_ref");
    return options.ref_phase_ns / 1e9;
}

// stimulus
struct ClockStop {
    uint64_t cycles_before;  // ADC cycles delivered since power-up when the clock stops
    double duration_us;
    bool on_commit = false;  // armed at cycles_before, stops on the next report commit
};

struct HostFrame {
    uint64_t time_ps;
    std::vector<uint8_t> bytes;  // destination MAC to FCS
    bool after_rx_reset = false;  // held for the first clk_rx cycle after a receive reset ends
};

struct Stimulus {
    std::vector<int16_t> samples;  // I, Q per ADC cycle
    std::vector<uint64_t> pps;     // ADC cycles of 1PPS rising edges
    std::vector<ClockStop> stops;
    std::vector<HostFrame> frames;
    size_t pps_index = 0;

    void load_events(const Options& options) {
        if (!options.clock_file.empty()) {
            FILE* file = std::fopen(options.clock_file.c_str(), "r");
            if (!file) fail_setup("cannot open " + options.clock_file);
            char line[256];
            while (std::fgets(line, sizeof line, file)) {
                unsigned long long cycles = 0;
                double duration = 0.0;
                char word[16] = "";
                char tail = 0;
                // a third word "commit" arms the stop for the next report commit
                const int fields = std::sscanf(line, "%llu %lf %15s %c", &cycles, &duration, word, &tail);
                const bool on_commit = fields == 3 && std::strcmp(word, "commit") == 0;
                if ((fields != 2 && !on_commit) || duration <= 0.0)
                    fail_setup("unparsed line in " + options.clock_file + ": " + line);
                if (!stops.empty() && cycles <= stops.back().cycles_before)
                    fail_setup("clock stops out of order in " + options.clock_file);
                stops.push_back({cycles, duration, on_commit});
            }
            std::fclose(file);
        }
        if (!options.host_file.empty()) {
            FILE* file = std::fopen(options.host_file.c_str(), "r");
            if (!file) fail_setup("cannot open " + options.host_file);
            static char line[1 << 14];
            while (std::fgets(line, sizeof line, file)) {
                char* end = nullptr;
                const unsigned long long time_ps = std::strtoull(line, &end, 10);
                if (end == line || *end != ' ') fail_setup(std::string("unparsed line in ") + options.host_file);
                HostFrame frame{time_ps, {}};
                // a trailing " rx" holds the frame for the end of a receive reset
                char* marker = std::strstr(end + 1, " rx");
                if (marker) {
                    if (marker[3] && marker[3] != '\n' && marker[3] != '\r')
                        fail_setup(std::string("unparsed line in ") + options.host_file);
                    frame.after_rx_reset = true;
                    *marker = '\0';
                }
                for (char* p = end + 1; *p && *p != '\n' && *p != '\r'; p += 2) {
                    unsigned value = 0;
                    if (!p[1] || std::sscanf(p, "%2x", &value) != 1)
                        fail_setup(std::string("bad hex in ") + options.host_file);
                    frame.bytes.push_back(static_cast<uint8_t>(value));
                }
                if (frame.bytes.size() < 64) fail_setup("host frame shorter than 64 bytes in " + options.host_file);
                if (!frames.empty() && time_ps < frames.back().time_ps)
                    fail_setup("host frames out of order in " + options.host_file);
                frames.push_back(std::move(frame));
            }
            std::fclose(file);
        }
    }

    void load(const Options& options) {
        load_events(options);
        if (options.mode != "full") return;
        FILE* file = std::fopen(options.adc_file.c_str(), "rb");
        if (!file) fail_setup("cannot open " + options.adc_file);
        std::fseek(file, 0, SEEK_END);
        const long bytes = std::ftell(file);
        std::fseek(file, 0, SEEK_SET);
        if (bytes < 0 || bytes % 4 != 0) fail_setup(options.adc_file + " is not a whole number of I,Q pairs");
        samples.resize(static_cast<size_t>(bytes) / 2);
        if (std::fread(samples.data(), 2, samples.size(), file) != samples.size()) fail_setup("short read of " + options.adc_file);
        std::fclose(file);
        for (int16_t value : samples) {
            if (value < -8192 || value > 8191) fail_setup("ADC sample out of the 14-bit range in " + options.adc_file);
        }
        if (samples.size() / 2 < options.adc_cycles)
            fail_setup(options.adc_file + " holds " + std::to_string(samples.size() / 2) + " cycles, run needs " +
                       std::to_string(options.adc_cycles));

        file = std::fopen(options.pps_file.c_str(), "r");
        if (!file) fail_setup("cannot open " + options.pps_file);
        char line[128];
        while (std::fgets(line, sizeof line, file)) {
            char* end = nullptr;
            const unsigned long long cycle = std::strtoull(line, &end, 10);
            while (*end == ' ' || *end == '\r' || *end == '\n') ++end;
            if (end == line || *end != '\0') fail_setup("unparsed line in " + options.pps_file + ": " + line);
            pps.push_back(cycle);
        }
        std::fclose(file);
        std::sort(pps.begin(), pps.end());
    }

    uint16_t lanes(uint64_t cycle, int component) const {
        const size_t index = 2 * cycle + component;
        return index < samples.size() ? static_cast<uint16_t>(samples[index]) & 0x3fff : 0;
    }

    bool pps_high(uint64_t cycle) {
        while (pps_index < pps.size() && pps[pps_index] + 3200 <= cycle) ++pps_index;
        return pps_index < pps.size() && pps[pps_index] <= cycle;
    }
};

// ADC data clock with a sinusoidal drift, one event per quarter period
struct AdcClock {
    double start;
    double frequency;
    double amplitude;
    double period;
    int64_t quarter = -1;
    double tau;
    uint64_t next;

    AdcClock(double start_s, double ppm, double period_us)
        : start(start_s), frequency(32e6), amplitude(ppm * 1e-6), period(period_us * 1e-6) {
        tau = -0.25 / frequency;
        solve();
    }

    double phase(double t) const {
        if (period <= 0.0 || amplitude == 0.0) return frequency * t;
        return frequency * (t + amplitude * period / (2 * PI) * (1.0 - std::cos(2 * PI * t / period)));
    }

    double rate(double t) const {
        if (period <= 0.0 || amplitude == 0.0) return frequency;
        return frequency * (1.0 + amplitude * std::sin(2 * PI * t / period));
    }

    void solve() {
        const double target = quarter / 4.0;
        for (int i = 0; i < 4; ++i) tau -= (phase(tau) - target) / rate(tau);
        next = to_ps(start + tau);
    }

    void advance() {
        ++quarter;
        tau += 0.25 / rate(tau);
        solve();
    }

    // stop the clock, moving every later edge by the pause
    void pause(double seconds) {
        start += seconds;
        solve();
    }
};

// ADC test pattern with an eye on every lane. Around the falling edge a lane
// shows its Q bit only from (centre + 12) to (centre - 12) DELAYF codes of
// 25 ps before the edge, and the old I bit on either side of that window, so
// a trained code must fall inside it. The window is widened by half a code
// at each end, so that no delayed change lands exactly on the edge. The bit
// settles again 2 ns after the edge, well before the next rising edge. The
// centres are the eyes of the lane model in tb/models.
struct PatternLanes {
    static constexpr int HALF_WIDTH = 12;
    static constexpr uint64_t CODE_PS = 25;
    static constexpr uint64_t MARGIN_PS = 12;
    static constexpr uint64_t SETTLE_PS = 2000;
    static constexpr int CENTRE[14] = {37, 88, 14, 61, 105, 26, 79, 50, 113, 20, 70, 96, 43, 58};

    struct Change {
        uint64_t at;
        int lane;
        bool value;
    };

    std::vector<Change> changes;  // sorted by time
    size_t next_change = 0;
    bool on = false;
    uint64_t cycles = 0;

    static uint16_t word(int64_t cycle) { return cycle % 2 == 0 ? 0x2aaa : 0x1555; }

    uint64_t next() const {
        return next_change < changes.size() ? changes[next_change].at : std::numeric_limits<uint64_t>::max();
    }

    // schedule the lane changes around the falling edge of a pattern cycle
    void falling(int64_t cycle, uint64_t edge_ps) {
        changes.clear();
        next_change = 0;
        const uint16_t rise = word(cycle);
        for (int lane = 0; lane < 14; ++lane) {
            const bool old_bit = rise >> lane & 1;
            changes.push_back({edge_ps - (CENTRE[lane] + HALF_WIDTH) * CODE_PS - MARGIN_PS, lane, !old_bit});
            changes.push_back({edge_ps - (CENTRE[lane] - HALF_WIDTH) * CODE_PS + MARGIN_PS, lane, old_bit});
            changes.push_back({edge_ps + SETTLE_PS, lane, !old_bit});
        }
        std::sort(changes.begin(), changes.end(), [](const Change& a, const Change& b) { return a.at < b.at; });
        ++cycles;
    }

    // apply every change due now to the lanes
    uint16_t apply(uint64_t now, uint16_t lanes) {
        while (next_change < changes.size() && changes[next_change].at == now) {
            const Change& change = changes[next_change++];
            lanes = static_cast<uint16_t>((lanes & ~(1u << change.lane)) | (unsigned(change.value) << change.lane));
        }
        return lanes;
    }

    void stop() {
        changes.clear();
        next_change = 0;
    }
};

// fixed-frequency clock with a ppm offset, one event per half period
struct PlainClock {
    double start;
    double half;
    uint64_t count = 0;
    uint64_t next;
    bool level = false;

    PlainClock(double start_s, double nominal_hz, double ppm)
        : start(start_s), half(0.5 / (nominal_hz * (1.0 + ppm * 1e-6))) {
        next = to_ps(start);
    }

    void advance() {
        ++count;
        level = !level;
        next = to_ps(start + count * half);
    }
};

// PHY receive side: host frames on RXD and RX_CTL, with the PHY's internal
// delay, so data changes halfway between RXC edges
struct RxPhy {
    static constexpr size_t GAP_BYTES = 12;

    std::vector<HostFrame>& frames;
    size_t next_frame = 0;
    std::vector<uint8_t> wire;  // preamble, SFD and frame of the frame in flight
    size_t position = 0;
    size_t idle = GAP_BYTES;
    bool in_frame = false;
    uint8_t byte = 0;
    bool valid = false;
    uint64_t change_at = std::numeric_limits<uint64_t>::max();
    uint64_t sent = 0;

    // a held frame starts at the first byte after a receive reset ends
    bool released = false;
    uint64_t released_ps = 0;
    uint64_t period_ps = 8000;
    bool start_late = false;  // +plant=held_late lets one more byte pass first
    std::string held_fault;

    // pins as a receiver samples them at the RXC edges
    bool seen_valid = false;
    unsigned seen_low = 0;
    std::vector<uint8_t> seen;
    size_t checked = 0;
    std::string fault;

    explicit RxPhy(std::vector<HostFrame>& frames_) : frames(frames_) {}

    void sample(bool rising, unsigned rxd, bool rx_ctl) {
        if (rising) {
            seen_low = rxd;
            seen_valid = rx_ctl;
            if (!rx_ctl && !seen.empty()) finish_seen();
            return;
        }
        if (seen_valid != rx_ctl && fault.empty()) fault = "RX_CTL differs between the edges of a byte";
        if (seen_valid) seen.push_back(static_cast<uint8_t>(seen_low | rxd << 4));
    }

    void finish_seen() {
        std::vector<uint8_t> wanted(7, 0x55);
        wanted.push_back(0xd5);
        if (checked < frames.size())
            wanted.insert(wanted.end(), frames[checked].bytes.begin(), frames[checked].bytes.end());
        if (seen != wanted && fault.empty()) fault = "host frame " + std::to_string(checked) + " differs on the pins";
        ++checked;
        seen.clear();
    }

    // schedule the pin change a quarter period after an RXC edge
    void edge(uint64_t now, uint64_t quarter_ps) { change_at = now + quarter_ps; }

    // set the pins for the coming edge
    void drive(uint64_t now, bool rxc_level, unsigned& rxd, bool& rx_ctl) {
        change_at = std::numeric_limits<uint64_t>::max();
        if (rxc_level) {
            // High nibble for the falling edge, where RX_CTL carries DV xor ER.
            rxd = valid ? byte >> 4 : 0;
            rx_ctl = valid;
            return;
        }

        // start the next byte of the frame, or idle
        const bool held = next_frame < frames.size() && frames[next_frame].after_rx_reset;
        const bool due = next_frame < frames.size() && frames[next_frame].time_ps <= now &&
                         (held ? released && (!start_late || now - released_ps > period_ps) : idle >= GAP_BYTES);
        if (!in_frame && due) {
            if (held) {
                std::printf("[tb] %9.1f us  host frame %zu starts %.1f ns after the receive reset ended\n", now / 1e6,
                            next_frame, (now - released_ps) / 1e3);
                if (now - released_ps > period_ps && held_fault.empty())
                    held_fault = "host frame " + std::to_string(next_frame) + " started " +
                                 std::to_string((now - released_ps) / 1000) + " ns after the receive reset ended";
                released = false;
            }
            wire.assign(7, 0x55);
            wire.push_back(0xd5);
            wire.insert(wire.end(), frames[next_frame].bytes.begin(), frames[next_frame].bytes.end());
            position = 0;
            in_frame = true;
            ++next_frame;
        }
        if (in_frame) {
            byte = wire[position++];
            valid = true;
            if (position == wire.size()) {
                in_frame = false;
                idle = 0;
                ++sent;
            }
        } else {
            valid = false;
            byte = 0;
            ++idle;
        }
        rxd = byte & 0xf;
        rx_ctl = valid;
    }
};

// one harness check
struct Check {
    std::string name;
    uint64_t failures = 0;
    std::string first;
    std::string detail;
    std::string not_run;  // reason why this testbench cannot run the check

    void fail(uint64_t time_ps, const std::string& message) {
        if (failures++ == 0) {
            char stamp[64];
            std::snprintf(stamp, sizeof stamp, "at %.3f us: ", time_ps / 1e6);
            first = stamp + message;
            std::printf("[tb] FAIL %s %s\n", name.c_str(), first.c_str());
        }
    }
};

uint32_t crc32(const uint8_t* data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t c = i;
            for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xedb88320u ^ (c >> 1) : c >> 1;
            table[i] = c;
        }
        ready = true;
    }
    uint32_t c = 0xffffffffu;
    for (size_t i = 0; i < length; ++i) c = table[(c ^ data[i]) & 0xff] ^ (c >> 8);
    return c ^ 0xffffffffu;
}

uint32_t ones_sum(const uint8_t* data, size_t length, uint32_t sum = 0) {
    for (size_t i = 0; i + 1 < length; i += 2) sum += (data[i] << 8) | data[i + 1];
    if (length & 1) sum += data[length - 1] << 8;
    while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
    return sum;
}

uint32_t be16(const uint8_t* p) { return (p[0] << 8) | p[1]; }
uint32_t be32(const uint8_t* p) {
    return (static_cast<uint32_t>(p[0]) << 24) | (p[1] << 16) | (p[2] << 8) | p[3];
}

// Requests of the bench itself (+setup_us): host 0 opens session 1 and then
// arms the snapshot ring and starts the live and grid streams, so that the
// SRAM and stream rates can be measured. They are meant for scenarios
// without host frames, whose check ignores answers.
constexpr uint32_t SETUP_NONCE = 0x48540001;

std::vector<uint8_t> host_datagram(const std::vector<uint8_t>& payload) {
    const uint8_t device_mac[6] = {0x02, 0x5c, 0xa0, 0x00, 0x00, 0x01};
    const uint8_t host_mac[6] = {0x02, 0x48, 0x4f, 0x53, 0x54, 0x01};
    const uint8_t host_ip[4] = {192, 168, 50, 1};
    const uint8_t device_ip[4] = {192, 168, 50, 2};
    std::vector<uint8_t> frame(device_mac, device_mac + 6);
    frame.insert(frame.end(), host_mac, host_mac + 6);
    frame.push_back(0x08);
    frame.push_back(0x00);

    // IPv4 header with DF set and TTL 64
    const size_t udp_length = 8 + payload.size();
    const size_t total = 20 + udp_length;
    const size_t ip = frame.size();
    const uint8_t header[12] = {0x45, 0x00, uint8_t(total >> 8), uint8_t(total), 0x00, 0x00, 0x40, 0x00, 64, 17, 0, 0};
    frame.insert(frame.end(), header, header + 12);
    frame.insert(frame.end(), host_ip, host_ip + 4);
    frame.insert(frame.end(), device_ip, device_ip + 4);
    const uint32_t ip_sum = ~ones_sum(frame.data() + ip, 20) & 0xffff;
    frame[ip + 10] = uint8_t(ip_sum >> 8);
    frame[ip + 11] = uint8_t(ip_sum);

    // UDP from port 6000 to 5000, with its checksum
    const size_t udp = frame.size();
    const uint8_t ports[8] = {0x17, 0x70, 0x13, 0x88, uint8_t(udp_length >> 8), uint8_t(udp_length), 0, 0};
    frame.insert(frame.end(), ports, ports + 8);
    frame.insert(frame.end(), payload.begin(), payload.end());
    uint32_t sum = ones_sum(frame.data() + ip + 12, 8);
    sum = ones_sum(frame.data() + udp, udp_length, sum + 17 + udp_length);
    const uint32_t udp_sum = (~sum & 0xffff) ? ~sum & 0xffff : 0xffff;
    frame[udp + 6] = uint8_t(udp_sum >> 8);
    frame[udp + 7] = uint8_t(udp_sum);

    // pad to 60 bytes and add the FCS
    if (frame.size() < 60) frame.resize(60, 0);
    const uint32_t fcs = crc32(frame.data(), frame.size());
    for (int k = 0; k < 4; ++k) frame.push_back(uint8_t(fcs >> (8 * k)));
    return frame;
}

void push_be(std::vector<uint8_t>& bytes, uint64_t value, int count) {
    for (int k = count - 1; k >= 0; --k) bytes.push_back(uint8_t(value >> (8 * k)));
}

std::vector<HostFrame> setup_frames(double at_us, uint32_t session) {
    std::vector<uint8_t> open = {0x53, 0x53, 1, 0x10};
    push_be(open, SETUP_NONCE, 4);
    push_be(open, 0, 5);

    // write SNAP_CONTROL (arm), then STREAM_CONTROL (live and grid streams)
    std::vector<uint8_t> request = {0x53, 0x53, 1, 0x12};
    push_be(request, session, 4);
    push_be(request, 1, 2);
    push_be(request, 2, 2);
    push_be(request, SETUP_NONCE, 4);
    for (const auto& [address, data] : {std::pair<uint32_t, uint32_t>{0x0060, 1}, {0x0020, 3}}) {
        push_be(request, 0x0100, 2);
        push_be(request, address, 2);
        push_be(request, data, 4);
    }
    const uint64_t at = static_cast<uint64_t>(at_us * PS_PER_US);
    return {{at, host_datagram(open)}, {at + 100 * PS_PER_US, host_datagram(request)}};
}

// one datapath epoch: from c0 leaving zero until the next datapath reset
struct Epoch {
    size_t segment;               // clock segment, counted by the returns of the ADC clock
    uint32_t c0;
    uint64_t seen_ps;
    int64_t end_cycles = -1;      // ADC cycles delivered since power-up when it ended
    int64_t update_ps = -1;       // last raster's first accumulator update
};

std::vector<Epoch> epochs;
std::vector<uint64_t> segment_base;    // ADC cycles delivered before each clock segment
std::vector<uint64_t> segment_start_ps;

struct GridCell {
    int epoch;
    int interval;
    int raster;
    int sequence;
    int timing;
    int value;
};

std::vector<GridCell> grid_cells;

// ADC cycle numbers of the samples entering clk_dp, one run per datapath reset
struct SampleRun {
    uint32_t first;
    uint32_t last;
    uint64_t taken = 1;
    uint64_t first_ps;
    uint64_t last_ps;
};

std::vector<SampleRun> sample_runs;
uint64_t samples_dropped = 0;
uint64_t samples_repeated = 0;
std::string sample_fault;
uint64_t sample_fault_ps = 0;

// codes of every deskew training, in lane order
std::vector<std::vector<int>> trainings;

// SPI frames of the ADC and the tuner
FILE* spi_log = nullptr;
uint64_t spi_frames[2] = {0, 0};

// resets of single domains, from the wrapper's monitors
const char* const DOMAIN_NAMES[5] = {"transmit frame pipeline", "receive frame pipeline", "clk_rx",
                                     "datapath hold", "clk_eth"};
const char* const TX_PORT_NAMES[6] = {"status", "answer", "echo", "live", "grid", "snapshot"};
constexpr int IN_RESET = 1;

struct DomainResets {
    int started[5] = {0, 0, 0, 0, 0};
    int ended[5] = {0, 0, 0, 0, 0};
    int requests = 0;
    int waited = 0;
    uint64_t frames_at_request = 0;
    int first_offers = 0;
    int answer_offers = 0;
    uint64_t answers_handed = 0;
    uint64_t answers_on_wire = 0;
    uint64_t slave_answers = 0;
    uint64_t slave_refused = 0;
    int64_t hold_end_ps = -1;
    bool access_after_hold = false;
    std::vector<int64_t> first_access_cycles;  // per hold, -1 until an access follows it
    std::vector<std::string> faults;
    std::vector<uint64_t> fault_ps;

    void fault(const std::string& text) {
        faults.push_back(text);
        fault_ps.push_back(Verilated::threadContextp()->time());
        if (faults.size() <= 5) std::printf("[tb] reset fault at %.3f us: %s\n", fault_ps.back() / 1e6, text.c_str());
    }
};

DomainResets domain_resets;

// PLL B, the command engine's reset, the clk_eth counters and the status packets
constexpr int STATUS_WORDS = 12;
constexpr uint32_t STATUS_DROPPED_ADDRESS = 0x0078;

struct EthDomain {
    int64_t first_lock_ps = -1;
    int64_t engine_release_ps = -1;
    int64_t ref_release_ps = -1;
    bool released_before_lock = false;
    int64_t cut_from_ps = -1;  // a frame may be cut from the loss of lock of PLL B
    int cut_frames = 0;
    int64_t reset_start_ps = -1;  // latest clk_eth reset after power-up

    // The frame cut by PLL B, its payload type 0 when it is not one of ours
    // or ends before its sequence number, and what followed it.
    unsigned cut_type = 0;
    uint32_t cut_sequence = 0;
    bool cut_followed = false;
    std::string cut_outcome = "no frame cut";
    struct Sent {
        uint64_t end_ps;
        std::vector<uint8_t> payload;
        bool again;
    };
    std::map<std::pair<unsigned, uint32_t>, Sent> sent;  // our datagrams by type and sequence number
    uint64_t sent_twice = 0;
    std::vector<std::string> resend_faults;
    std::vector<uint64_t> resend_fault_ps;
    bool access_after_reset = true;
    std::vector<int64_t> first_access_cycles;  // per clk_eth reset, -1 until a counter access follows it
    uint64_t register_answers = 0;
    uint64_t register_refused = 0;
    std::vector<std::string> engine_faults;
    std::vector<uint64_t> engine_fault_ps;

    uint64_t status_words = 0;
    uint64_t status_received = 0;
    bool status_hidden = false;
    std::vector<uint32_t> status_sequences;
    struct DroppedRead {
        uint32_t value;
        uint64_t written;
        uint64_t received;
        uint64_t at_ps;
    };
    std::vector<DroppedRead> dropped_reads;

    void resend_fault(uint64_t now, const std::string& text) {
        resend_faults.push_back(text);
        resend_fault_ps.push_back(now);
        if (resend_faults.size() <= 5) std::printf("[tb] resend fault at %.3f us: %s\n", now / 1e6, text.c_str());
    }

    void engine_fault(const std::string& text) {
        engine_faults.push_back(text);
        engine_fault_ps.push_back(Verilated::threadContextp()->time());
        if (engine_faults.size() <= 5)
            std::printf("[tb] engine reset fault at %.3f us: %s\n", engine_fault_ps.back() / 1e6, text.c_str());
    }
};

EthDomain eth_domain;
RxPhy* receive_phy = nullptr;
std::string planted = "none";
bool tx_frame_on_wire = false;
uint64_t tx_frames_finished = 0;
std::string tx_last_kind = "none";

// let a held host frame go once its time has come
void release_held_frame(uint64_t now) {
    RxPhy* rx = receive_phy;
    if (!rx || rx->next_frame >= rx->frames.size()) return;
    const HostFrame& frame = rx->frames[rx->next_frame];
    if (!frame.after_rx_reset || frame.time_ps > now) return;
    rx->released = true;
    rx->released_ps = now;
}

// the record buffer's handshake on a report record's last word
bool commit_due = false;
bool commit_taken = false;
uint64_t commits = 0;
uint64_t adc_rise_ps = 0;

uint64_t ratio_cycles = 0;
uint64_t ratio_faults = 0;
int ratio_first_dp = 0;
int ratio_first_sram = 0;

}  // namespace

// PLL A edge counts of one ADC cycle, called from the wrapper while locked
void tb_clock_ratio(int dp_edges, int sram_edges) {
    ++ratio_cycles;
    if (dp_edges != 3 || sram_edges != 2) {
        if (ratio_faults++ == 0) {
            ratio_first_dp = dp_edges;
            ratio_first_sram = sram_edges;
        }
    }
}

// grid tap, called from the wrapper on every clk_dp edge with a valid cell
void tb_grid_cell(int raster, int interval, int sequence_index, int timing, int value) {
    grid_cells.push_back({static_cast<int>(epochs.size()) - 1, interval, raster, sequence_index, timing, value});
}

// ADC cycle of a sample entering clk_dp, with first set after every datapath reset
void tb_adc_sample(int cycle, int first) {
    const uint64_t now = Verilated::threadContextp()->time();
    const uint32_t value = static_cast<uint32_t>(cycle);
    if (first || sample_runs.empty()) {
        sample_runs.push_back({value, value, 1, now, now});
        return;
    }
    SampleRun& run = sample_runs.back();
    const uint32_t step = value - run.last;
    if (step != 1) {
        char text[128];
        std::snprintf(text, sizeof text, "sample of ADC cycle %u follows cycle %u", value, run.last);
        if (sample_fault.empty()) {
            sample_fault = text;
            sample_fault_ps = now;
        }
        if (step == 0 || step > 0x80000000u) ++samples_repeated;
        else samples_dropped += step - 1;
    }
    run.last = value;
    run.last_ps = now;
    ++run.taken;
}

// a trained deskew code, lane 0 first, called from the wrapper at each write-back
void tb_deskew_code(int lane, int code) {
    if (lane == 0) trainings.emplace_back();
    if (!trainings.empty()) trainings.back().push_back(code);
}

// a whole SPI frame, device 0 the ADC and 1 the tuner
void tb_spi_frame(int device, int bits, long long word) {
    const uint64_t now = Verilated::threadContextp()->time();
    ++spi_frames[device & 1];
    if (!spi_log) return;
    const int digits = (bits + 3) / 4;
    const unsigned long long mask = bits >= 64 ? ~0ull : (1ull << bits) - 1;
    std::fprintf(spi_log, "%llu %s %0*llx\n", static_cast<unsigned long long>(now), device ? "tuner" : "adc", digits,
                 static_cast<unsigned long long>(word) & mask);
}

// first update of the last raster after a datapath reset, called from the wrapper
void tb_last_raster_update() {
    if (!epochs.empty() && epochs.back().update_ps < 0)
        epochs.back().update_ps = static_cast<int64_t>(Verilated::threadContextp()->time());
}

// a reset of one domain starts or ends, with the cycles it lasted
void tb_reset_edge(int domain, int asserted, int cycles) {
    const uint64_t now = Verilated::threadContextp()->time();
    DomainResets& resets = domain_resets;
    if (domain < 0 || domain > 4) return;
    if (asserted) {
        ++resets.started[domain];
        std::string note;
        if (domain == 0 && tx_frames_finished > resets.frames_at_request) {
            ++resets.waited;
            note = ", after the " + tx_last_kind + " frame in flight at the request";
        }
        if (domain == 0 && tx_frame_on_wire) note += ", a frame still on the pins";
        if (domain == 4) eth_domain.reset_start_ps = static_cast<int64_t>(now);
        std::printf("[tb] %11.3f us  %s reset starts%s\n", now / 1e6, DOMAIN_NAMES[domain], note.c_str());
        return;
    }
    ++resets.ended[domain];
    std::printf("[tb] %11.3f us  %s reset ends after %d cycles\n", now / 1e6, DOMAIN_NAMES[domain], cycles);
    // +plant=reset_cycles expects five cycles
    const int wanted_cycles = planted == "reset_cycles" ? 5 : 4;
    if ((domain == 0 || domain == 1) && cycles != wanted_cycles)
        resets.fault(std::string(DOMAIN_NAMES[domain]) + " reset lasted " + std::to_string(cycles) + " cycles, " +
                     std::to_string(wanted_cycles) + " expected");
    if (domain == 1 || domain == 2) release_held_frame(now);
    if (domain == 4) {
        eth_domain.access_after_reset = false;
        eth_domain.first_access_cycles.push_back(-1);
    }
    if (domain == 3) {
        resets.hold_end_ps = static_cast<int64_t>(now);
        resets.access_after_hold = false;
        resets.first_access_cycles.push_back(-1);
    }
}

// a frame-pipeline reset request reaches eth_tx (0) or clk_rx (1), busy
// when the receive MAC is inside a frame
void tb_reset_request(int domain, int busy) {
    const uint64_t now = Verilated::threadContextp()->time();
    if (domain == 0) {
        ++domain_resets.requests;
        domain_resets.frames_at_request = tx_frames_finished;
        std::printf("[tb] %11.3f us  transmit reset requested, %s\n", now / 1e6,
                    tx_frame_on_wire ? "a frame on the pins" : "the pins idle");
    } else {
        std::printf("[tb] %11.3f us  receive reset requested, %s\n", now / 1e6,
                    busy ? "a frame arriving" : "no frame arriving");
    }
}

// a port took a transfer while the logic behind it was in reset
void tb_port_in_reset(int domain, int ports) {
    std::string names;
    if (domain == 0) {
        for (int k = 0; k < 4; ++k)
            if (ports >> k & 1) names += std::string(names.empty() ? "" : ", ") + TX_PORT_NAMES[k + 2];
        domain_resets.fault(names.empty() ? "every port closed in the transmit frame-pipeline reset"
                                          : "ready of the " + names + " port high in the transmit frame-pipeline reset");
    } else if (domain == 4) {
        for (int k = 0; k < 6; ++k)
            if (ports >> k & 1) names += std::string(names.empty() ? "" : ", ") + TX_PORT_NAMES[k];
        domain_resets.fault("the " + names + " port took a byte while clk_eth was in reset");
    } else {
        domain_resets.fault("a byte entered the receive frame FIFO while its writer was in reset");
    }
}

// ports offering a byte in the first clk_eth cycle after the transmit reset
void tb_first_cycle(int domain, int offered, int taken) {
    if (domain != 0) return;
    DomainResets& resets = domain_resets;
    std::string names;
    for (int k = 0; k < 6; ++k)
        if (offered >> k & 1)
            names += std::string(names.empty() ? "" : ", ") + TX_PORT_NAMES[k] + (taken >> k & 1 ? " taken" : " held");
    std::printf("[tb] first cycle after the transmit reset: %s\n", names.empty() ? "no port offers" : names.c_str());
    if (offered) ++resets.first_offers;

    // an answer offered into an empty answer buffer must be taken at once
    if ((offered & 2) && resets.answers_handed == resets.answers_on_wire) {
        ++resets.answer_offers;
        if (!(taken & 2)) resets.fault("answer port refused a byte in the first cycle after the transmit reset");
    }
}

// the first transfer that a port takes after the transmit reset
void tb_first_taken(int taken, int cycles) {
    std::string names;
    for (int k = 0; k < 6; ++k)
        if (taken >> k & 1) names += std::string(names.empty() ? "" : ", ") + TX_PORT_NAMES[k];
    std::printf("[tb] %s port takes its first byte in clk_eth cycle %d after the transmit reset\n", names.c_str(),
                cycles);
}

// the last byte of an answer entered eth_tx
void tb_answer_handed() { ++domain_resets.answers_handed; }

// answer of the clk_adc or clk_sram register slave
void tb_register_answer(int slave, int status, int held_at_request, int held_now) {
    const uint64_t now = Verilated::threadContextp()->time();
    // +plant=reset_status expects the answers of the other side of the hold
    if (planted == "reset_status") {
        held_at_request = !held_at_request;
        held_now = !held_now;
    }
    DomainResets& resets = domain_resets;
    ++resets.slave_answers;
    if (status == IN_RESET) ++resets.slave_refused;
    const std::string name = slave == 3 ? "clk_adc" : "clk_sram";
    if (held_at_request && status != IN_RESET)
        resets.fault(name + " register answered status " + std::to_string(status) + " while the datapath hold was set");
    if (!held_at_request && !held_now && status == IN_RESET)
        resets.fault(name + " register answered DOMAIN_IN_RESET with the datapath hold clear");
    std::printf("[tb] %11.3f us  %s register answered status %d, hold %s at the request\n", now / 1e6, name.c_str(),
                status, held_at_request ? "set" : "clear");
}

// a request to the clk_adc or clk_sram register slave, cycle 0 being the
// first clk_ref cycle after a datapath hold
void tb_register_request(int slave, int held) {
    const uint64_t now = Verilated::threadContextp()->time();
    DomainResets& resets = domain_resets;
    if (held || resets.hold_end_ps < 0 || resets.access_after_hold) return;
    resets.access_after_hold = true;
    const int64_t cycles = std::llround((now - resets.hold_end_ps) / 40000.0);
    resets.first_access_cycles.back() = cycles;
    std::printf("[tb] %11.3f us  first %s register request in clk_ref cycle %lld after the datapath hold\n",
                now / 1e6, slave == 3 ? "clk_adc" : "clk_sram", static_cast<long long>(cycles));
}

// The command engine's reset against the lock of PLL B: 0 the first lock,
// 1 the engine released, 2 the engine in reset again after its release,
// 3 the end of the clk_ref power-up reset.
void tb_engine_reset(int event_kind, int locked) {
    const uint64_t now = Verilated::threadContextp()->time();
    EthDomain& eth = eth_domain;
    if (event_kind == 3) {
        if (eth.ref_release_ps < 0) eth.ref_release_ps = static_cast<int64_t>(now);
        return;
    }
    if (event_kind == 0) {
        eth.first_lock_ps = static_cast<int64_t>(now);
        std::printf("[tb] %11.3f us  PLL B locks for the first time\n", now / 1e6);
        return;
    }
    if (event_kind == 1) {
        eth.engine_release_ps = static_cast<int64_t>(now);
        eth.released_before_lock = !locked;
        std::printf("[tb] %11.3f us  command engine leaves reset, %s\n", now / 1e6,
                    locked ? "PLL B has locked" : "PLL B has not locked yet");
        // +plant=engine_early expects the release before the lock
        const bool early = planted == "engine_early" ? locked : !locked;
        if (early)
            eth.engine_fault(std::string("command engine left reset ") +
                             (locked ? "after" : "before") + " the first lock of PLL B");
        return;
    }
    eth.engine_fault(std::string("command engine in reset again after its release, PLL B ") +
                     (locked ? "locked" : "unlocked"));
}

// the engine's answer to a clk_eth counter, held when the engine saw the
// clk_eth reset as it executed the operation, cycles counted from its end
void tb_eth_register(int address, int status, int held, int cycles) {
    const uint64_t now = Verilated::threadContextp()->time();
    EthDomain& eth = eth_domain;
    // +plant=eth_status expects the answers of the other side of the reset
    if (planted == "eth_status") held = !held;
    ++eth.register_answers;
    if (status == IN_RESET) ++eth.register_refused;
    char name[32];
    std::snprintf(name, sizeof name, "clk_eth counter 0x%04x", address);
    if (held && status != IN_RESET)
        domain_resets.fault(std::string(name) + " answered status " + std::to_string(status) +
                            " while the clk_eth reset was held");
    if (!held && status == IN_RESET)
        domain_resets.fault(std::string(name) + " answered DOMAIN_IN_RESET with the clk_eth reset clear");
    if (held || eth.access_after_reset || eth.first_access_cycles.empty()) return;
    eth.access_after_reset = true;
    eth.first_access_cycles.back() = cycles;
    std::printf("[tb] %11.3f us  first %s access in clk_eth cycle %d after the clk_eth reset, status %d\n",
                now / 1e6, name, cycles, status);
}

// one word that dwell_control writes into the status buffer
void tb_status_word() {
    if (eth_domain.status_words++ % STATUS_WORDS == 0)
        std::printf("[tb] %11.3f us  dwell_control writes status packet %llu\n",
                    Verilated::threadContextp()->time() / 1e6,
                    static_cast<unsigned long long>(eth_domain.status_words / STATUS_WORDS));
}

// the record buffer's last word of a report record, due for the next clk_dp
// edge or taken on the latest one
void tb_record_commit(int due, int taken) {
    const uint64_t now = Verilated::threadContextp()->time();
    if (taken && !commit_taken) {
        ++commits;
        std::printf("[tb] %11.3f us  report record %llu committed on the clk_dp edge %.1f ns after the ADC clock "
                    "rose\n", now / 1e6, static_cast<unsigned long long>(commits), (now - adc_rise_ps) / 1e3);
    }
    commit_due = due;
    commit_taken = taken;
}

namespace {

// PHY model on the RGMII transmit pins
struct Phy {
    // RGMII receive timing at the PHY with TXC shifted by 90 degrees
    static constexpr uint64_t SETUP_PS = 1000;
    static constexpr uint64_t HOLD_PS = 1000;
    static constexpr uint64_t MIN_GAP_BYTES = 12;

    Check& frames;
    Check& gap;
    Check& timing;
    Check& clock;
    Check& latency;
    Check& report_c0;
    FILE* udp;
    FILE* frame_log;
    const std::vector<uint64_t>& adc_fall;
    double ref_ppm;

    bool txc = false;
    unsigned data = 0;
    uint64_t last_edge = 0;
    uint64_t last_rise = 0;
    uint64_t last_change = 0;
    bool seen_edge = false;
    bool seen_rise = false;

    bool rise_enable = false;
    unsigned rise_nibble = 0;
    bool in_frame = false;
    bool frame_error = false;
    std::vector<uint8_t> bytes;
    uint64_t idle_bytes = 0;
    uint64_t last_byte = 0;
    uint64_t good = 0;
    uint64_t bad = 0;
    uint64_t reports = 0;
    uint64_t max_latency = 0;

    uint64_t arp = 0;
    uint64_t icmp = 0;

    // datagrams by packet type (0x01 to 0x05, the rest in 0) and the live stream
    uint64_t by_type[6] = {0, 0, 0, 0, 0, 0};
    std::vector<std::vector<uint8_t>> answers;  // payloads to host 0, port 6000
    uint64_t live_samples = 0;
    uint64_t live_first_ps = 0;
    uint64_t live_last_ps = 0;

    // reports by dwell and interval, and the intervals completed of every dwell end
    struct DwellEnd {
        uint32_t dwell;
        unsigned event;
        uint32_t intervals;
        uint64_t at_ps;
    };
    std::map<std::pair<uint32_t, uint32_t>, uint64_t> report_times;
    std::vector<DwellEnd> dwell_ends;
    bool report_hidden = false;

    Phy(Check& frames_, Check& gap_, Check& timing_, Check& clock_, Check& latency_, Check& report_c0_, FILE* udp_,
        FILE* frame_log_, const std::vector<uint64_t>& adc_fall_, double ref_ppm_)
        : frames(frames_), gap(gap_), timing(timing_), clock(clock_), latency(latency_), report_c0(report_c0_),
          udp(udp_), frame_log(frame_log_), adc_fall(adc_fall_), ref_ppm(ref_ppm_) {}

    void sample(uint64_t now, bool new_txc, unsigned txd, bool tx_ctl, uint32_t c0) {
        const unsigned new_data = txd | (tx_ctl << 4);

        // check the data eye around TXC
        if (new_data != data) {
            if (seen_edge && now - last_edge < HOLD_PS)
                timing.fail(now, "TXD/TX_CTL changed " + std::to_string(now - last_edge) + " ps after a TXC edge");
            data = new_data;
            last_change = now;
        }
        if (new_txc == txc) return;
        txc = new_txc;
        if (now - last_change < SETUP_PS)
            timing.fail(now, "TXC edge " + std::to_string(now - last_change) + " ps after a TXD/TX_CTL change");
        last_edge = now;
        seen_edge = true;

        if (txc) {
            // check the 125 MHz period against the reference
            if (seen_rise) {
                const double period = static_cast<double>(now - last_rise);
                const double nominal = 8000.0 / (1.0 + ref_ppm * 1e-6);
                if (std::fabs(period - nominal) > 2.0 + nominal * 100e-6)
                    clock.fail(now, "TXC period " + std::to_string(period) + " ps");
            }
            last_rise = now;
            seen_rise = true;
            rise_enable = tx_ctl;
            rise_nibble = txd;
            return;
        }
        if (!seen_rise) return;

        // falling edge completes a byte
        const bool error = rise_enable != tx_ctl;
        const uint8_t byte = static_cast<uint8_t>(rise_nibble | (txd << 4));
        if (rise_enable) {
            if (!in_frame) {
                if (good + bad > 0 && idle_bytes < MIN_GAP_BYTES)
                    gap.fail(now, "gap of " + std::to_string(idle_bytes) + " bytes before a frame");
                in_frame = true;
                tx_frame_on_wire = true;
                frame_error = false;
                bytes.clear();
            }
            if (error) frame_error = true;
            bytes.push_back(byte);
            last_byte = now;
        } else {
            if (in_frame) finish(now, c0);
            if (error) frames.fail(now, "TX_ER asserted outside a frame");
            ++idle_bytes;
        }
    }

    void finish(uint64_t now, uint32_t c0) {
        in_frame = false;
        tx_frame_on_wire = false;
        idle_bytes = 0;
        const std::string fault = frame_error ? "TX_ER during the frame" : parse(now, c0);
        ++tx_frames_finished;
        tx_last_kind = kind_of();
        // A loss of lock of PLL B may cut the frame on the wire once.
        EthDomain& eth = eth_domain;
        if (!fault.empty() && eth.cut_from_ps >= 0 && now >= static_cast<uint64_t>(eth.cut_from_ps) &&
            now < static_cast<uint64_t>(eth.cut_from_ps) + 2 * PS_PER_US && eth.cut_frames == 0) {
            ++eth.cut_frames;
            std::printf("[tb] %11.3f us  %s frame cut by the loss of lock of PLL B (%s)\n", now / 1e6,
                        tx_last_kind.c_str(), fault.c_str());
            note_cut(now);
        } else if (fault.empty()) {
            ++good;
        } else {
            ++bad;
            frames.fail(now, "frame " + std::to_string(good + bad) + ": " + fault);
        }
    }

    // Keep the payload type and sequence number of the frame that PLL B's
    // loss of lock cut, when the cut came after them.
    void note_cut(uint64_t now) {
        EthDomain& eth = eth_domain;
        const uint8_t* f = bytes.data() + 8;
        const bool udp_frame = bytes.size() >= 8 + 42 + 8 && be16(f + 12) == 0x0800 && f[23] == 17;
        const uint8_t* payload = f + 42;
        if (udp_frame && be16(payload) == 0x5353 && payload[2] == 1 && payload[3] >= 1 && payload[3] <= 5) {
            eth.cut_type = payload[3];
            eth.cut_sequence = be32(payload + 4);
            // +plant=resent_sequence expects the next sequence number instead
            if (planted == "resent_sequence") ++eth.cut_sequence;
            eth.cut_outcome = tx_last_kind + " " + std::to_string(be32(payload + 4)) + " cut, not sent again";
            std::printf("[tb] %11.3f us  the cut frame carries %s %u\n", now / 1e6, tx_last_kind.c_str(),
                        be32(payload + 4));
        } else {
            eth.cut_outcome = tx_last_kind + " frame cut before a sequence number";
        }
    }

    // Judge a datagram of ours against those sent before. Only a report or
    // status frame that ended just before the clk_eth reset may come again,
    // once and whole with its sequence number, because it counts as sent
    // only after the inter-frame gap. Returns true for such a second copy,
    // which the model must not see.
    static bool sent_again(uint64_t now, unsigned type, const uint8_t* payload, size_t length) {
        static const char* const TYPES[6] = {"", "report", "status", "live", "grid", "snapshot"};
        EthDomain& eth = eth_domain;
        const uint32_t sequence = be32(payload + 4);
        const std::string name = std::string(TYPES[type]) + " " + std::to_string(sequence);
        if (eth.cut_type == type && !eth.cut_followed) {
            eth.cut_followed = true;
            eth.cut_outcome = name + " sent again after the cut";
            if (sequence != eth.cut_sequence)
                eth.resend_fault(now, std::string("the ") + TYPES[type] + " cut by the loss of lock of PLL B had "
                                      "sequence number " + std::to_string(eth.cut_sequence) + ", the next " +
                                      TYPES[type] + " has " + std::to_string(sequence));
        }
        const auto key = std::make_pair(type, sequence);
        auto found = eth.sent.find(key);
        // +plant=frame_twice takes the first report or status after the loss of lock for a copy
        if (found == eth.sent.end() && planted == "frame_twice" && (type == 1 || type == 2) &&
            eth.cut_from_ps >= 0 && now > static_cast<uint64_t>(eth.cut_from_ps) && eth.sent_twice == 0) {
            eth.sent[key] = {0, std::vector<uint8_t>(payload, payload + length), false};
            found = eth.sent.find(key);
        }
        if (found == eth.sent.end()) {
            eth.sent[key] = {now, std::vector<uint8_t>(payload, payload + length), false};
            return false;
        }
        ++eth.sent_twice;
        EthDomain::Sent& first = found->second;
        constexpr int64_t EARLY_PS = 64000;   // the frame's last bytes in the transmit registers
        constexpr int64_t LATE_PS = 160000;   // the 96 ns gap and the reset synchronizer
        const int64_t reset_after = eth.reset_start_ps - static_cast<int64_t>(first.end_ps);
        const bool allowed = (type == 1 || type == 2) && !first.again && eth.reset_start_ps >= 0 &&
                             reset_after >= -EARLY_PS && reset_after <= LATE_PS;
        const bool whole = first.payload == std::vector<uint8_t>(payload, payload + length);
        if (!allowed) {
            eth.resend_fault(now, name + " sent twice, the first copy " + std::to_string(reset_after / 1000) +
                                      " ns before the latest clk_eth reset");
        } else if (!whole) {
            eth.resend_fault(now, name + " sent again with other contents");
        } else {
            std::printf("[tb] %11.3f us  %s sent again, the clk_eth reset came %lld ns after its first copy\n",
                        now / 1e6, name.c_str(), static_cast<long long>(reset_after / 1000));
        }
        first.again = true;
        return true;
    }

    // what a finished frame carried, for the reset log
    std::string kind_of() const {
        static const char* const TYPES[6] = {"answer", "report", "status", "live", "grid", "snapshot"};
        if (bytes.size() < 8 + 14 + 20 + 8 + 4) return "short";
        const uint8_t* f = bytes.data() + 8;
        if (be16(f + 12) == 0x0806) return "ARP";
        if (be16(f + 12) != 0x0800) return "other";
        if (f[23] == 1) return "echo reply";
        const uint8_t* payload = f + 42;
        const unsigned type = be16(f + 36) == 5001 && payload[3] >= 1 && payload[3] <= 5 ? payload[3] : 0;
        return TYPES[type];
    }

    std::string parse(uint64_t now, uint32_t c0) {
        const size_t n = bytes.size();
        if (n < 8) return "shorter than its preamble";
        for (int i = 0; i < 7; ++i)
            if (bytes[i] != 0x55) return "bad preamble";
        if (bytes[7] != 0xd5) return "bad SFD";
        const uint8_t* f = bytes.data() + 8;
        const size_t length = n - 8;
        if (length < 64) return "runt of " + std::to_string(length) + " bytes";
        if (length > 1518) return "oversize frame of " + std::to_string(length) + " bytes";
        const uint32_t fcs = f[length - 4] | (f[length - 3] << 8) | (f[length - 2] << 16) |
                             (static_cast<uint32_t>(f[length - 1]) << 24);
        if (crc32(f, length - 4) != fcs) return "bad FCS";

        // log every good frame for the host checks
        if (frame_log) {
            std::fprintf(frame_log, "%llu ", static_cast<unsigned long long>(now));
            for (size_t i = 0; i < length; ++i) std::fprintf(frame_log, "%02x", f[i]);
            std::fprintf(frame_log, "\n");
        }
        if (be16(f + 12) == 0x0806) {
            ++arp;
            return be16(f + 14) == 1 && be16(f + 16) == 0x0800 && f[18] == 6 && f[19] == 4 ? "" : "malformed ARP";
        }
        if (be16(f + 12) != 0x0800) return "EtherType " + std::to_string(be16(f + 12)) + " is not IPv4 or ARP";

        const uint8_t* ip = f + 14;
        const size_t room = length - 4 - 14;
        if (ip[0] != 0x45) return "IPv4 version/IHL byte is not 0x45";
        const uint32_t total = be16(ip + 2);
        if (total < 28 || total > room) return "IPv4 total length " + std::to_string(total) + " does not fit";
        if (ones_sum(ip, 20) != 0xffff) return "bad IPv4 header checksum";
        if ((be16(ip + 6) & 0x3fff) != 0) return "fragmented datagram";
        if (ip[9] == 1) {
            ++icmp;
            return ones_sum(ip + 20, total - 20) == 0xffff ? "" : "bad ICMP checksum";
        }
        if (ip[9] != 17) return "IPv4 protocol is not UDP or ICMP";

        const uint8_t* udp_header = ip + 20;
        const uint32_t udp_length = be16(udp_header + 4);
        if (udp_length != total - 20) return "UDP length " + std::to_string(udp_length) + " disagrees with IPv4";
        if (be16(udp_header + 6) != 0) {
            uint32_t sum = ones_sum(ip + 12, 8);
            sum = ones_sum(udp_header, udp_length, sum + 17 + udp_length);
            if (sum != 0xffff) return "bad UDP checksum";
        }
        const uint8_t* payload = udp_header + 8;
        const size_t payload_length = udp_length - 8;
        const bool ours = payload_length >= 16 && be16(payload) == 0x5353 && payload[2] == 1;
        const unsigned type = ours && payload[3] >= 1 && payload[3] <= 5 ? payload[3] : 0;
        if (type && be16(udp_header) == 5000 && sent_again(now, type, payload, payload_length)) return "";

        std::fprintf(udp, "%u %u ", be16(udp_header + 2), be16(udp_header));
        for (size_t i = 0; i < payload_length; ++i) std::fprintf(udp, "%02x", payload[i]);
        std::fprintf(udp, "\n");

        if (be16(udp_header + 2) == 6000) {
            answers.emplace_back(payload, payload + payload_length);
            note_dropped_reads(now, payload, payload_length);
        }
        if (be16(udp_header) == 5000 && be16(udp_header + 2) != 5001) ++domain_resets.answers_on_wire;
        ++by_type[type];
        // +plant=status_lost leaves the first status packet after a loss of lock of PLL B uncounted
        const bool hidden = planted == "status_lost" && type == 2 && eth_domain.cut_from_ps >= 0 &&
                            now > static_cast<uint64_t>(eth_domain.cut_from_ps) && !eth_domain.status_hidden;
        if (hidden) eth_domain.status_hidden = true;
        if (type == 2 && !hidden) {
            ++eth_domain.status_received;
            eth_domain.status_sequences.push_back(be32(payload + 4));
        }
        if (type == 2 && payload_length >= 32 && (payload[12] == 2 || payload[12] == 3))
            dwell_ends.push_back({be32(payload + 8), payload[12], be32(payload + 28), now});
        // +plant=report_unsent keeps the first report from the count of those received
        if (type == 1 && planted == "report_unsent" && !report_hidden)
            report_hidden = true;
        else if (type == 1)
            report_times.emplace(std::make_pair(be32(payload + 8), be32(payload + 12)), now);
        if (type == 3) {
            if (live_samples == 0) live_first_ps = last_byte;
            live_samples += be16(payload + 14);
            live_last_ps = last_byte;
        }
        if (payload_length >= 36 && type == 1) check_report(now, payload, c0);
        return "";
    }

    // Keep every STATUS_DROPPED value that an answer reads, with the status
    // packets written and received by then.
    static void note_dropped_reads(uint64_t now, const uint8_t* payload, size_t length) {
        if (length < 16 || be16(payload) != 0x5353 || payload[3] != 0x13) return;
        for (size_t at = 16; at + 8 <= length; at += 8) {
            const uint8_t* record = payload + at;
            if (record[0] == 0 && record[1] == 0 && be16(record + 2) == STATUS_DROPPED_ADDRESS) {
                EthDomain& eth = eth_domain;
                eth.dropped_reads.push_back({be32(record + 4), eth.status_words / STATUS_WORDS, eth.status_received,
                                             now});
                std::printf("[tb] %11.3f us  STATUS_DROPPED reads %u, %llu status packets written, %llu received\n",
                            now / 1e6, be32(record + 4),
                            static_cast<unsigned long long>(eth.status_words / STATUS_WORDS),
                            static_cast<unsigned long long>(eth.status_received));
            }
        }
    }

    // A report must leave within 1 ms of its interval's last sample at the ADC pins.
    void check_report(uint64_t now, const uint8_t* payload, uint32_t c0) {
        ++reports;
        const uint32_t sequence = be32(payload + 4);
        const uint32_t interval = be32(payload + 12);
        const uint64_t first = be32(payload + 16);
        const uint32_t header_c0 = be32(payload + 20);
        const unsigned bursts = payload[34];
        (void)c0;
        const uint64_t segment_cycle = header_c0 + 16 * (first + 2000ull * bursts) - 1;

        // find the newest epoch of that c0 whose sample has already been sent
        bool known = false;
        uint64_t last_cycle = std::numeric_limits<uint64_t>::max();
        for (auto epoch = epochs.rbegin(); epoch != epochs.rend(); ++epoch) {
            if (epoch->c0 != header_c0) continue;
            known = true;
            const uint64_t candidate = segment_base[epoch->segment] + segment_cycle;
            if (candidate < adc_fall.size()) {
                last_cycle = candidate;
                break;
            }
        }
        if (!known) report_c0.fail(now, "report carries c0 " + std::to_string(header_c0) + ", which no epoch had");
        if (bursts == 0 || last_cycle >= adc_fall.size()) {
            latency.fail(now, "report " + std::to_string(sequence) + " names a sample not yet sent (ADC cycle " +
                                  std::to_string(segment_cycle) + " of its segment)");
            return;
        }
        const uint64_t delay = last_byte - adc_fall[last_cycle];
        max_latency = std::max(max_latency, delay);
        std::printf("[tb] report %u: interval %u, first sample %llu, %.1f us after its last sample\n", sequence,
                    interval, static_cast<unsigned long long>(first), delay / 1e6);
        if (delay > 1000 * PS_PER_US) {
            char late[64];
            std::snprintf(late, sizeof late, "%.1f us", delay / 1e6);
            latency.fail(now, "report " + std::to_string(sequence) + " left " + late + " after its last sample");
        }
    }
};

}  // namespace

int main(int argc, char** argv) {
    const Options options = parse_options(argc, argv);
    const bool probe = options.mode == "probe";
    Stimulus stimulus;
    stimulus.load(options);
    if (options.setup_us > 0) {
        if (!stimulus.frames.empty()) fail_setup("+setup_us is for scenarios without host frames");
        // +plant=setup_session sends the request in a session that was never opened
        stimulus.frames = setup_frames(options.setup_us, options.plant == "setup_session" ? 2 : 1);
    }
    std::printf("[tb] %s run: ADC %+.1f ppm over %.0f us, ref %+.1f ppm, PHY %+.1f ppm, %zu clock stops, "
                "%zu host frames\n", options.mode.c_str(), options.adc_ppm, options.adc_drift_period_us,
                options.ref_ppm, options.phy_ppm, stimulus.stops.size(), stimulus.frames.size());

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    auto top = std::make_unique<Vtb_top>(context.get());
    if (context->timeprecision() != -12) fail_setup("the model must be built with a 1 ps time precision");

    const std::string out = options.out_dir + "/";
    FILE* udp = std::fopen((out + "udp.txt").c_str(), "w");
    FILE* frame_log = std::fopen((out + "frames.txt").c_str(), "w");
    spi_log = std::fopen((out + "spi.txt").c_str(), "w");
    if (!udp || !frame_log || !spi_log) fail_setup("cannot write to " + options.out_dir);

    std::vector<Check> checks(21);
    Check& frames = checks[0];
    Check& gap = checks[1];
    Check& timing = checks[2];
    Check& clock = checks[3];
    Check& latency = checks[4];
    Check& report_c0 = checks[5];
    Check& sram = checks[6];
    Check& c0_check = checks[7];
    Check& finish = checks[8];
    Check& ratio = checks[9];
    Check& restart = checks[10];
    Check& host = checks[11];
    Check& samples = checks[12];
    Check& deskew = checks[13];
    Check& setup = checks[14];
    Check& resets = checks[15];
    Check& engine = checks[16];
    Check& status_kept = checks[17];
    Check& resent = checks[18];
    Check& commit_stop = checks[19];
    Check& counted = checks[20];
    frames.name = "frames";
    gap.name = "inter-frame gap";
    timing.name = "RGMII setup and hold";
    clock.name = "TXC period";
    latency.name = "report latency";
    report_c0.name = "report c0";
    sram.name = "SRAM writes";
    c0_check.name = "c0";
    finish.name = "run";
    ratio.name = "PLL A ratio";
    restart.name = "restart limit";
    host.name = "host frames";
    samples.name = "ADC samples";
    deskew.name = "deskew codes";
    setup.name = "bench requests";
    resets.name = "domain resets";
    engine.name = "engine reset";
    status_kept.name = "status packets kept or counted";
    resent.name = "frames sent again";
    commit_stop.name = "clock stop on a report commit";
    counted.name = "reports counted";
    if (options.pll_b_unlock_us >= 0.0) eth_domain.cut_from_ps = static_cast<int64_t>(options.pll_b_unlock_us * PS_PER_US);

    std::vector<uint64_t> adc_rise;
    std::vector<uint64_t> adc_fall;
    Phy phy(frames, gap, timing, clock, latency, report_c0, udp, frame_log, adc_fall, options.ref_ppm);
    RxPhy rx(stimulus.frames);
    receive_phy = &rx;
    planted = options.plant;
    rx.start_late = options.plant == "held_late";

    // clock sources, started at unrelated phases
    if (options.adc_start_us <= 0.0) fail_setup("+adc_start_us must be above 0");
    AdcClock adc(options.adc_start_us * 1e-6, options.adc_ppm, options.adc_drift_period_us);
    PlainClock ref(reference_start(options), 25e6, options.ref_ppm);
    PlainClock rxc(3e-9, 125e6, options.phy_ppm);
    const uint64_t rx_quarter_ps = to_ps(rxc.half / 2);
    rx.period_ps = to_ps(2 * rxc.half);

    // quiet board
    top->adc_clk = 0;
    top->adc_d = 0;
    top->gps_pps = 0;
    top->clk_ref25 = 0;
    top->rgmii_rxc = 0;
    top->rgmii_rxd = 0;
    top->rgmii_rx_ctl = 0;
    top->eval();

    const auto wall_start = std::chrono::steady_clock::now();
    auto wall_seconds = [&]() {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    };
    const uint64_t progress_step = static_cast<uint64_t>(options.progress_us * PS_PER_US);
    const uint64_t probe_limit = static_cast<uint64_t>(options.probe_limit_us * PS_PER_US);
    const uint64_t probe_until = static_cast<uint64_t>(options.probe_until_us * PS_PER_US);
    PatternLanes pattern;
    // SRAM words written, in stretches without a pause of 10 us
    struct Stretch {
        uint64_t first_ps, last_ps, first_count, last_count;
    };
    std::vector<Stretch> sram_stretches;
    uint64_t sram_seen = 0;
    const uint64_t c0_settle = 50 * PS_PER_US;
    uint64_t next_progress = progress_step;
    uint64_t now = 0;
    uint64_t steps = 0;
    uint32_t c0 = 0;
    uint64_t c0_since = 0;
    size_t next_stop = 0;
    // clock stops on a report commit, and whether the last clk_dp edge took the record's last word
    struct CommitStop {
        size_t index;
        uint64_t stop_ps;
        int landed = -1;
    };
    std::vector<CommitStop> commit_stops;
    bool commit_seen = false;
    bool segment_started = false;
    bool done = false;
    bool timed_out = false;
    segment_base.push_back(0);

    while (!done) {
        // advance to the next event of the pins or the model
        uint64_t next = std::min({adc.next, ref.next, rxc.next, rx.change_at, pattern.next()});
        if (top->eventsPending()) next = std::min(next, top->nextTimeSlot());
        now = next;
        context->time(now);

        if (adc.next == now) {
            const int64_t q = adc.quarter;
            const int64_t cycle = (q + 1) / 4;
            bool stop = false;
            switch (((q % 4) + 4) % 4) {
                case 3:
                    // the ADC sends its test pattern while register 0x00d holds 0x04
                    if (top->adc_test_pattern != pattern.on) {
                        pattern.on = top->adc_test_pattern;
                        if (!pattern.on) pattern.stop();
                        std::printf("[tb] %9.1f us  ADC test pattern %s\n", now / 1e6, pattern.on ? "on" : "off");
                    }
                    if (pattern.on) top->adc_d = PatternLanes::word(cycle);
                    else top->adc_d = probe ? 0 : stimulus.lanes(cycle, 0);
                    top->gps_pps = probe ? 0 : stimulus.pps_high(cycle);
                    break;
                case 0:
                    // the clock returns with no clk_dp edge since the stop
                    if (!segment_started && !commit_stops.empty() && commit_stops.back().landed < 0)
                        commit_stops.back().landed = commit_taken;
                    top->adc_clk = 1;
                    adc_rise.push_back(now);
                    adc_rise_ps = now;
                    if (!segment_started) {
                        segment_start_ps.push_back(now);
                        segment_started = true;
                    }
                    break;
                case 1:
                    if (!pattern.on) top->adc_d = probe ? 0 : stimulus.lanes(q / 4, 1);
                    break;
                default:
                    top->adc_clk = 0;
                    adc_fall.push_back(now);
                    if (!probe && adc_fall.size() == options.adc_cycles) done = true;
                    if (next_stop < stimulus.stops.size()) {
                        const ClockStop& planned = stimulus.stops[next_stop];
                        if (!planned.on_commit) {
                            stop = adc_fall.size() == planned.cycles_before;
                        } else if (adc_fall.size() >= planned.cycles_before) {
                            // Only the third clk_dp edge of this ADC cycle is still to come, so a word
                            // due now is taken on PLL A's last edge. +plant=commit_late stops a cycle
                            // after it.
                            stop = options.plant == "commit_late" ? commit_seen : commit_due;
                            commit_seen = commit_due;
                        }
                    }
                    break;
            }
            adc.advance();
            if (pattern.on && ((q % 4) + 4) % 4 == 1) pattern.falling(q / 4, adc.next);

            // Stop the clock low after a falling edge. The lanes keep their
            // last value until the clock returns.
            if (stop && !done) {
                const double pause = stimulus.stops[next_stop].duration_us * 1e-6;
                std::printf("[tb] %9.1f us  ADC clock stops after %zu cycles for %.1f us\n", now / 1e6,
                            adc_fall.size(), pause * 1e6);
                if (stimulus.stops[next_stop].on_commit) {
                    // move the later stops with this one, so every segment keeps its length
                    const uint64_t late = adc_fall.size() - stimulus.stops[next_stop].cycles_before;
                    for (size_t k = next_stop + 1; k < stimulus.stops.size(); ++k)
                        stimulus.stops[k].cycles_before += late;
                    std::printf("[tb] %9.1f us  the stop was armed after %llu cycles, for report record %llu\n", now / 1e6,
                                static_cast<unsigned long long>(stimulus.stops[next_stop].cycles_before),
                                static_cast<unsigned long long>(commits + 1));
                    commit_stops.push_back({next_stop, now});
                }
                adc.pause(pause);
                segment_base.push_back(adc_fall.size());
                segment_started = false;
                ++next_stop;
            }
        }
        if (ref.next == now) {
            ref.advance();
            top->clk_ref25 = ref.level;
        }
        if (rxc.next == now) {
            rxc.advance();
            top->rgmii_rxc = rxc.level;
            rx.sample(rxc.level, top->rgmii_rxd, top->rgmii_rx_ctl);
            rx.edge(now, rx_quarter_ps);
        }
        if (pattern.next() == now) top->adc_d = pattern.apply(now, top->adc_d);
        if (rx.change_at == now) {
            unsigned rxd = 0;
            bool rx_ctl = false;
            rx.drive(now, rxc.level, rxd, rx_ctl);
            top->rgmii_rxd = rxd;
            top->rgmii_rx_ctl = rx_ctl;
        }
        top->eval();

        // watch the outputs
        phy.sample(now, top->rgmii_txc, top->rgmii_txd, top->rgmii_tx_ctl, c0);
        if (top->sram_writes != sram_seen) {
            if (sram_stretches.empty() || now - sram_stretches.back().last_ps > 10 * PS_PER_US)
                sram_stretches.push_back({now, now, sram_seen, top->sram_writes});
            sram_seen = top->sram_writes;
            sram_stretches.back().last_ps = now;
            sram_stretches.back().last_count = sram_seen;
        }

        // c0 clears in every datapath reset, so each new value opens an epoch
        if (top->c0 != c0) {
            if (c0 != 0 && !epochs.empty() && epochs.back().end_cycles < 0) {
                Epoch& epoch = epochs.back();
                const bool dropped = epoch.segment + 1 < segment_base.size();
                epoch.end_cycles = static_cast<int64_t>(dropped ? segment_base[epoch.segment + 1] : adc_fall.size());
            }
            c0 = top->c0;
            c0_since = now;
            if (c0 != 0) {
                epochs.push_back({segment_base.size() - 1, c0, now});
                std::printf("[tb] %9.1f us  datapath epoch %zu: c0 = %u in clock segment %zu\n", now / 1e6,
                            epochs.size() - 1, c0, segment_base.size() - 1);
            }
        }
        if (probe && probe_until == 0 && c0 != 0 && now - c0_since >= c0_settle) done = true;
        if (probe && probe_until > 0 && now >= probe_until) done = true;
        if (probe && probe_until == 0 && now >= probe_limit && !done) {
            c0_check.fail(now, "c0 not settled within the probe limit");
            done = true;
        }
        if (context->gotFinish()) {
            finish.fail(now, "a device model or the design stopped the run ($fatal or $finish, see above)");
            done = true;
        }

        // report progress
        if (now >= next_progress) {
            const double wall = wall_seconds();
            std::printf("[tb] %9.1f us  ADC cycle %8zu  frames %llu  reports %llu  host frames %llu  grid cells %llu  "
                        "%.1f us/s\n", now / 1e6, adc_rise.size(), static_cast<unsigned long long>(phy.good + phy.bad),
                        static_cast<unsigned long long>(phy.reports), static_cast<unsigned long long>(rx.sent),
                        static_cast<unsigned long long>(grid_cells.size()), now / 1e6 / std::max(wall, 1e-3));
            std::fflush(stdout);
            next_progress += progress_step;
        }
        if ((++steps & 0xfff) == 0 && wall_seconds() > options.timeout_s) {
            finish.fail(now, "wall-clock limit of " + std::to_string(options.timeout_s) + " s reached");
            timed_out = true;
            done = true;
        }
    }
    top->final();

    // compare c0 of every datapath epoch
    std::string c0_list;
    for (const Epoch& epoch : epochs) c0_list += (c0_list.empty() ? "" : ",") + std::to_string(epoch.c0);
    if (epochs.empty()) {
        c0_check.fail(now, "c0 never left zero");
    } else if (!probe) {
        bool same = epochs.size() == options.c0_expect.size();
        for (size_t k = 0; same && k < epochs.size(); ++k) same = epochs[k].c0 == options.c0_expect[k];
        if (!same) {
            std::string wanted;
            for (int64_t value : options.c0_expect) wanted += (wanted.empty() ? "" : ",") + std::to_string(value);
            c0_check.fail(now, "epochs have c0 " + c0_list + ", the probe found " + wanted);
        }
    }
    c0_check.detail = "c0 = " + c0_list;
    if (ratio_cycles == 0) {
        ratio.fail(now, "PLL A never locked");
    } else if (ratio_faults > 0) {
        ratio.fail(now, std::to_string(ratio_faults) + " ADC cycles off the ratio, first with " +
                            std::to_string(ratio_first_dp) + " clk_dp and " + std::to_string(ratio_first_sram) +
                            " clk_sram edges");
    }
    ratio.detail = std::to_string(ratio_cycles) + " locked ADC cycles";

    // The last raster's first update of the restarted dwell must come within
    // the limit of the first returning clock edge.
    const uint64_t restart_limit = static_cast<uint64_t>(options.restart_limit_us * PS_PER_US);
    double worst_restart = 0.0;
    for (size_t segment = 1; segment < segment_base.size(); ++segment) {
        if (segment >= segment_start_ps.size()) {
            restart.fail(now, "the run ended before the clock returned for segment " + std::to_string(segment));
            continue;
        }
        const uint64_t back = segment_start_ps[segment];
        auto epoch = std::find_if(epochs.begin(), epochs.end(), [&](const Epoch& e) { return e.segment == segment; });
        if (epoch == epochs.end() || epoch->update_ps < 0) {
            restart.fail(now, "no update of the last raster after the clock returned at " + std::to_string(back / 1e6) +
                                  " us");
            continue;
        }
        const double delay = (epoch->update_ps - static_cast<int64_t>(back)) / 1e6;
        worst_restart = std::max(worst_restart, delay);
        std::printf("[tb] clock segment %zu: returned at %.1f us, last raster's first update %.1f us later\n", segment,
                    back / 1e6, delay);
        if (epoch->update_ps - static_cast<int64_t>(back) > static_cast<int64_t>(restart_limit))
            restart.fail(now, "restart took " + std::to_string(delay) + " us after the return at " +
                                  std::to_string(back / 1e6) + " us");
    }
    for (size_t k = 1; k < epochs.size(); ++k) {
        if (epochs[k].segment == epochs[k - 1].segment && epochs[k].update_ps >= 0)
            std::printf("[tb] epoch %zu: datapath reset without a dropout, last raster's first update at %.1f us\n",
                        k, epochs[k].update_ps / 1e6);
    }
    char restart_text[96];
    std::snprintf(restart_text, sizeof restart_text, "%zu returns, worst %.1f us", segment_base.size() - 1,
                  worst_restart);
    restart.detail = restart_text;

    // check that every host frame went out in a full run
    if (!probe && rx.sent != stimulus.frames.size())
        host.fail(now, std::to_string(rx.sent) + " of " + std::to_string(stimulus.frames.size()) + " host frames sent");
    if (!rx.fault.empty()) host.fail(now, rx.fault);
    host.detail = std::to_string(rx.sent) + " sent, " + std::to_string(phy.arp) + " ARP and " +
                  std::to_string(phy.icmp) + " ICMP frames received";

    // Every sample must follow the one before it by exactly one ADC cycle,
    // from each datapath reset on, and must keep coming to the end.
    uint64_t samples_taken = 0;
    double sample_span = 0.0;
    for (const SampleRun& run : sample_runs) {
        samples_taken += run.taken;
        sample_span += (run.last_ps - run.first_ps) / 1e12;
    }
    const double sample_rate = sample_span > 0.0 ? (samples_taken - sample_runs.size()) / sample_span : 0.0;
    // Every training on the test pattern must put each lane in the centre of
    // its eye. +plant=eye_centre moves the expected centres by two codes.
    const int centre_offset = options.plant == "eye_centre" ? 2 : 0;
    std::string codes_text;
    if (!(top->bench_taps & 4)) deskew.not_run = "this testbench has no tap on the deskew write-back";
    else if (pattern.cycles == 0) deskew.fail(now, "the ADC never sent its test pattern");
    else if (trainings.empty()) deskew.fail(now, "no training wrote its codes back");
    for (const std::vector<int>& codes : trainings) {
        codes_text.clear();
        for (size_t lane = 0; lane < codes.size(); ++lane) {
            codes_text += (lane ? "," : "") + std::to_string(codes[lane]);
            if (lane < 14 && codes[lane] != PatternLanes::CENTRE[lane] + centre_offset)
                deskew.fail(now, "lane " + std::to_string(lane) + " trained to code " + std::to_string(codes[lane]) +
                                     ", its eye is centred on " +
                                     std::to_string(PatternLanes::CENTRE[lane] + centre_offset));
        }
        if (codes.size() != 14) deskew.fail(now, "a training wrote " + std::to_string(codes.size()) + " codes");
    }
    deskew.detail = std::to_string(trainings.size()) + " trainings, codes " + codes_text;

    if (!(top->bench_taps & 1)) {
        samples.not_run = "this testbench has no sample tap";
    } else if (sample_runs.empty()) {
        samples.fail(now, "no sample entered clk_dp");
    } else {
        if (!sample_fault.empty())
            samples.fail(sample_fault_ps, sample_fault + " (" + std::to_string(samples_dropped) + " dropped, " +
                                              std::to_string(samples_repeated) + " repeated)");
        if (!timed_out && c0 != 0 && now - sample_runs.back().last_ps > 2 * PS_PER_US)
            samples.fail(now, "no sample entered clk_dp in the last " +
                                  std::to_string((now - sample_runs.back().last_ps) / PS_PER_US) + " us of the run");
        for (size_t k = 0; k < epochs.size(); ++k) {
            const bool found = std::any_of(sample_runs.begin(), sample_runs.end(),
                                           [&](const SampleRun& run) { return run.first == epochs[k].c0; });
            if (!found) samples.fail(now, "no run of samples starts at c0 " + std::to_string(epochs[k].c0) +
                                              " of epoch " + std::to_string(k));
        }
    }
    char sample_text[160];
    std::snprintf(sample_text, sizeof sample_text, "%llu taken at %.4f Msps in %zu runs, %llu dropped, %llu repeated",
                  static_cast<unsigned long long>(samples_taken), sample_rate / 1e6, sample_runs.size(),
                  static_cast<unsigned long long>(samples_dropped), static_cast<unsigned long long>(samples_repeated));
    samples.detail = sample_text;

    // The snapshot ring writes one word per sample, so a run that reaches
    // its datapath must write the SRAM. Protocol errors stop the run in the
    // model itself.
    const Stretch* longest = nullptr;
    for (const Stretch& stretch : sram_stretches)
        if (!longest || stretch.last_ps - stretch.first_ps > longest->last_ps - longest->first_ps) longest = &stretch;
    const double sram_span = longest ? (longest->last_ps - longest->first_ps) / 1e12 : 0.0;
    const double sram_rate = sram_span > 0.0 ? (longest->last_count - longest->first_count) / sram_span : 0.0;
    // Once armed, the ring takes one word per sample, so over its longest
    // stretch of writes the SRAM must be written at the sample rate. The
    // ring stays stopped from power-up until it is armed. +plant=sram_rate
    // expects two words per sample.
    const double sram_expect = options.plant == "sram_rate" ? 2.0 : 1.0;
    const bool armed_by_bench =
        options.setup_us > 0 && now > static_cast<uint64_t>((options.setup_us + 1000) * PS_PER_US);
    if (armed_by_bench && sram_seen == 0) {
        sram.fail(now, "the ring was armed at " + std::to_string(int(options.setup_us + 100)) +
                           " us, but no SRAM word was written");
    } else if (sram_span > 100e-6) {
        // Compare with the ADC clock over the same stretch, because the
        // average sample rate also counts the gaps of deskew training.
        const auto from = std::lower_bound(adc_rise.begin(), adc_rise.end(), longest->first_ps);
        const auto to = std::upper_bound(adc_rise.begin(), adc_rise.end(), longest->last_ps);
        const double adc_rate = static_cast<double>(to - from) / sram_span;
        if (std::fabs(sram_rate / (adc_rate * sram_expect) - 1.0) > 1e-3)
            sram.fail(now, "SRAM words written at " + std::to_string(sram_rate / 1e6) + " Mwords/s against " +
                               std::to_string(adc_rate / 1e6) + " MHz of ADC clock and " +
                               std::to_string(int(sram_expect)) + " words per sample");
    }
    char sram_text[96];
    std::snprintf(sram_text, sizeof sram_text, "%llu words, %.4f Mwords/s over %.0f us",
                  static_cast<unsigned long long>(sram_seen), sram_rate / 1e6, sram_span * 1e6);
    sram.detail = sram_text;

    // The open must give session 1, and the request must run every write.
    if (options.setup_us <= 0) {
        setup.detail = "none sent";
    } else if (probe && now <= static_cast<uint64_t>((options.setup_us + 200) * PS_PER_US)) {
        setup.detail = "not due before the probe ended";
    } else {
        bool opened = false;
        bool executed = false;
        for (const std::vector<uint8_t>& answer : phy.answers) {
            if (answer.size() >= 13 && answer[3] == 0x11 && be32(answer.data() + 4) == SETUP_NONCE)
                opened = be32(answer.data() + 8) == 1 && answer[12] == 0;
            if (answer.size() >= 32 && answer[3] == 0x13 && be32(answer.data() + 4) == 1)
                executed = answer[12] == 0 && be16(answer.data() + 10) == 2 && answer[17] == 0 && answer[25] == 0;
        }
        if (!opened) setup.fail(now, "no open answer with session 1 for the bench's nonce");
        if (!executed) setup.fail(now, "the bench's register request did not run both writes with status OK");
        setup.detail = "session 1 opened, snapshot ring armed, live and grid streams started";
    }

    // Resets of single domains: the rules at the ports and the register
    // file, the counts that the scenario asks for, and the held frames.
    const DomainResets& seen = domain_resets;
    for (size_t k = 0; k < seen.faults.size(); ++k) resets.fail(seen.fault_ps[k], seen.faults[k]);
    if (!rx.held_fault.empty()) resets.fail(now, rx.held_fault);
    for (size_t k = rx.next_frame; !probe && k < stimulus.frames.size(); ++k)
        if (stimulus.frames[k].after_rx_reset) {
            resets.fail(now, "host frame " + std::to_string(k) + " waited for a receive reset that never ended");
            break;
        }
    const struct {
        const char* what;
        int wanted;
        int domain;
        int power_up;
    } counts[] = {{"transmit frame-pipeline resets", options.tx_resets, 0, 0},
                  {"receive frame-pipeline resets", options.rx_resets, 1, 0},
                  {"clk_rx resets after power-up", options.rx_domain_resets, 2, 1},
                  {"datapath holds after power-up", options.datapath_holds, 3, 1},
                  {"clk_eth resets after power-up", options.eth_resets, 4, 1}};
    for (const auto& count : counts) {
        const int got = seen.ended[count.domain] - count.power_up;
        if (!probe && count.wanted >= 0 && got != count.wanted)
            resets.fail(now, std::string(count.what) + ": " + std::to_string(got) + " seen, " +
                                 std::to_string(count.wanted) + " expected");
    }
    if (!probe && options.tx_resets >= 0 && seen.requests != options.tx_resets)
        resets.fail(now, std::to_string(seen.requests) + " transmit reset requests reached eth_tx, " +
                             std::to_string(options.tx_resets) + " expected");
    if (!probe && options.tx_waits >= 0 && seen.waited < options.tx_waits)
        resets.fail(now, std::to_string(seen.waited) + " transmit resets waited for a frame in flight, " +
                             std::to_string(options.tx_waits) + " expected");
    if (!probe && options.tx_first_offer && seen.first_offers == 0)
        resets.fail(now, "no port offered a transfer in the first cycle after a transmit reset");
    std::string nearest = "none";
    if (!seen.first_access_cycles.empty() && seen.first_access_cycles.back() >= 0) {
        // the latest hold is the one that the scenario times its access for
        const int64_t best = seen.first_access_cycles.back();
        nearest = "cycle " + std::to_string(best);
        if (!probe && options.first_access_cycles >= 0 && best > options.first_access_cycles)
            resets.fail(now, "the first datapath register access after a hold came in clk_ref cycle " +
                                 std::to_string(best) + ", the scenario needs cycle " +
                                 std::to_string(options.first_access_cycles) + " or earlier");
    } else if (!probe && options.first_access_cycles >= 0) {
        resets.fail(now, "no datapath register access followed the latest datapath hold");
    }
    resets.detail = "transmit " + std::to_string(seen.ended[0]) + " (" + std::to_string(seen.waited) +
                    " after a frame in flight), receive " + std::to_string(seen.ended[1]) +
                    ", clk_rx " + std::to_string(seen.ended[2]) + ", datapath " + std::to_string(seen.ended[3]) +
                    " ended; " + std::to_string(seen.first_offers) + " first-cycle offers (" +
                    std::to_string(seen.answer_offers) + " answers); " + std::to_string(seen.slave_answers) +
                    " datapath register answers, " + std::to_string(seen.slave_refused) +
                    " DOMAIN_IN_RESET, first access after the latest hold in " + nearest;

    // clk_eth counters after the clk_eth reset
    const EthDomain& eth = eth_domain;
    std::string eth_nearest = "none";
    if (!eth.first_access_cycles.empty() && eth.first_access_cycles.back() >= 0) {
        const int64_t best = eth.first_access_cycles.back();
        eth_nearest = "cycle " + std::to_string(best);
        if (!probe && options.eth_first_access_cycles >= 0 && best > options.eth_first_access_cycles)
            resets.fail(now, "the first clk_eth counter access after the clk_eth reset came in clk_eth cycle " +
                                 std::to_string(best) + ", the scenario needs cycle " +
                                 std::to_string(options.eth_first_access_cycles) + " or earlier");
    } else if (!probe && options.eth_first_access_cycles >= 0) {
        resets.fail(now, "no clk_eth counter access followed the latest clk_eth reset");
    }
    if (!probe && options.eth_refused_answers >= 0 &&
        eth.register_refused < static_cast<uint64_t>(options.eth_refused_answers))
        resets.fail(now, std::to_string(eth.register_refused) + " clk_eth counter answers DOMAIN_IN_RESET, the "
                         "scenario needs " + std::to_string(options.eth_refused_answers) + " or more");
    resets.detail += "; clk_eth " + std::to_string(seen.ended[4]) + " ended, " +
                     std::to_string(eth.register_answers) + " clk_eth counter answers, " +
                     std::to_string(eth.register_refused) + " DOMAIN_IN_RESET, first after the latest reset in " +
                     eth_nearest + ", " + std::to_string(eth.cut_frames) + " frame cut by PLL B";

    // The command engine waits until PLL B has held its first lock for
    // 50 us of clk_ref counting, which starts at the later of the lock and
    // the end of the clk_ref power-up reset, leaves reset within 1 us after
    // that, and is never reset again.
    for (size_t k = 0; k < eth.engine_faults.size(); ++k) engine.fail(eth.engine_fault_ps[k], eth.engine_faults[k]);
    if (eth.first_lock_ps < 0) engine.fail(now, "PLL B never locked");
    if (eth.engine_release_ps < 0) engine.fail(now, "the command engine never left reset");
    if (eth.ref_release_ps < 0) engine.fail(now, "the clk_ref power-up reset never ended");
    if (eth.engine_release_ps >= 0 && eth.first_lock_ps >= 0 && eth.ref_release_ps >= 0) {
        const int64_t counted_from = std::max(eth.first_lock_ps, eth.ref_release_ps);
        const int64_t held_ns = (eth.engine_release_ps - counted_from) / 1000;
        if (held_ns < 50000 || held_ns > 51000)
            engine.fail(static_cast<uint64_t>(eth.engine_release_ps),
                        "command engine left reset " + std::to_string(held_ns) +
                            " ns after PLL B's first lock counted in clk_ref, 50,000 to 51,000 ns expected");
    }
    {
        char text[160];
        std::snprintf(text, sizeof text, "PLL B first locked at %.3f us, engine released at %.3f us",
                      eth.first_lock_ps / 1e6, eth.engine_release_ps / 1e6);
        engine.detail = text;
    }

    // The frame that PLL B's loss of lock cut is sent again with its
    // sequence number, and no other datagram comes twice.
    for (size_t k = 0; k < eth.resend_faults.size(); ++k) resent.fail(eth.resend_fault_ps[k], eth.resend_faults[k]);
    if (!probe && options.eth_cut_type >= 0 && eth.cut_type != static_cast<unsigned>(options.eth_cut_type))
        resent.fail(now, "the loss of lock of PLL B cut no frame of payload type " +
                             std::to_string(options.eth_cut_type) + " after its sequence number (" +
                             eth.cut_outcome + ")");
    if (!probe && eth.cut_type && !eth.cut_followed)
        resent.fail(now, "the frame cut by the loss of lock of PLL B was never sent again");
    resent.detail = eth.cut_outcome + ", " + std::to_string(eth.sent_twice) + " datagrams sent twice";

    // Every status packet written into the buffer is received, or counted
    // in STATUS_DROPPED. The growth between the first and each later read
    // must equal the packets missing by then, none may go missing after the
    // last read, and the sequence numbers must rise with gaps only where
    // packets are missing.
    const uint64_t status_written = eth.status_words / STATUS_WORDS;
    const uint64_t missing = status_written >= eth.status_received ? status_written - eth.status_received : 0;
    if (eth.status_received > status_written)
        status_kept.fail(now, std::to_string(eth.status_received) + " status packets received, only " +
                                  std::to_string(status_written) + " written");
    if (eth.status_words % STATUS_WORDS != 0)
        status_kept.fail(now, std::to_string(eth.status_words) + " status words written, not whole packets");
    uint64_t gaps = eth.status_sequences.empty() ? 0 : eth.status_sequences.front();
    for (size_t k = 1; k < eth.status_sequences.size(); ++k) {
        const uint32_t step = eth.status_sequences[k] - eth.status_sequences[k - 1];
        if (step == 0 || step > 0x80000000u) {
            status_kept.fail(now, "status sequence " + std::to_string(eth.status_sequences[k]) + " follows " +
                                      std::to_string(eth.status_sequences[k - 1]));
            break;
        }
        gaps += step - 1;
    }
    if (gaps > missing)
        status_kept.fail(now, "the status sequence numbers skip " + std::to_string(gaps) + " packets, " +
                                  std::to_string(missing) + " missing");
    if (options.status_accounting && !probe && eth.dropped_reads.size() < 2)
        status_kept.fail(now, std::to_string(eth.dropped_reads.size()) +
                                  " reads of STATUS_DROPPED answered, two or more needed");
    if (eth.dropped_reads.size() >= 2) {
        const EthDomain::DroppedRead& first = eth.dropped_reads.front();
        const int64_t lost_first = static_cast<int64_t>(first.written) - static_cast<int64_t>(first.received);
        for (size_t k = 1; k < eth.dropped_reads.size(); ++k) {
            const EthDomain::DroppedRead& read = eth.dropped_reads[k];
            const int64_t lost = static_cast<int64_t>(read.written) - static_cast<int64_t>(read.received);
            const int64_t growth = static_cast<int64_t>(read.value - first.value);
            if (growth != lost - lost_first)
                status_kept.fail(read.at_ps, "STATUS_DROPPED grew by " + std::to_string(growth) + ", but " +
                                                 std::to_string(lost - lost_first) +
                                                 " status packets written since the first read are missing");
        }
        const EthDomain::DroppedRead& last = eth.dropped_reads.back();
        const int64_t lost_last = static_cast<int64_t>(last.written) - static_cast<int64_t>(last.received);
        if (!probe && static_cast<int64_t>(missing) != lost_last)
            status_kept.fail(now, std::to_string(static_cast<int64_t>(missing) - lost_last) +
                                      " status packets went missing after the last read of STATUS_DROPPED");
    }
    // packets that the model may miss, because STATUS_DROPPED counts them
    uint64_t status_counted = 0;
    if (eth.dropped_reads.size() >= 2 && status_kept.failures == 0)
        status_counted = eth.dropped_reads.back().value - eth.dropped_reads.front().value;
    status_kept.detail = std::to_string(status_written) + " written, " + std::to_string(eth.status_received) +
                         " received, " + std::to_string(eth.dropped_reads.size()) + " reads of STATUS_DROPPED";
    if (eth.dropped_reads.size() >= 2)
        status_kept.detail += " growing by " + std::to_string(eth.dropped_reads.back().value -
                                                               eth.dropped_reads.front().value);

    // A stop armed for a report commit must come, and PLL A's last clk_dp
    // edge before the clock returns must be the edge that took the record's
    // last word.
    for (size_t k = 0; k < stimulus.stops.size(); ++k) {
        const ClockStop& planned = stimulus.stops[k];
        if (!planned.on_commit || k < next_stop) continue;
        commit_stop.fail(now, "the clock stop armed at ADC cycle " + std::to_string(planned.cycles_before) +
                                  " met no report commit on the last clk_dp edge of an ADC cycle");
    }
    for (const CommitStop& stopped : commit_stops) {
        char at[64];
        std::snprintf(at, sizeof at, "%.3f us", stopped.stop_ps / 1e6);
        if (stopped.landed < 0)
            commit_stop.fail(now, std::string("the clock stopped at ") + at + " never returned");
        else if (!stopped.landed)
            commit_stop.fail(now, std::string("the last clk_dp edge before the clock stop at ") + at +
                                      " took no report record's last word");
        commit_stop.detail += std::string(commit_stop.detail.empty() ? "" : ", ") + "stop at " + at +
                              (stopped.landed > 0 ? " on the commit edge" : " off the commit edge");
    }
    if (commit_stops.empty()) commit_stop.detail = "no stop on a report commit";

    // Every report counted in a dwell's intervals completed must arrive, and
    // no other report of that dwell. A dwell end less than 1 ms before the
    // end of the run may still have its last reports on the way.
    uint64_t reports_counted = 0;
    for (const Phy::DwellEnd& end : phy.dwell_ends) {
        const std::string dwell = "dwell " + std::to_string(end.dwell) + " (event " + std::to_string(end.event) +
                                  ", " + std::to_string(end.intervals) + " intervals completed)";
        for (uint32_t j = 0; j < end.intervals; ++j) {
            ++reports_counted;
            if (end.at_ps + 1000 * PS_PER_US <= now && !phy.report_times.count({end.dwell, j}))
                counted.fail(now, dwell + " counts the report of interval " + std::to_string(j) +
                                      ", which never arrived");
        }
        for (const auto& [key, at_ps] : phy.report_times)
            if (key.first == end.dwell && key.second >= end.intervals)
                counted.fail(at_ps, dwell + " leaves out the report of interval " + std::to_string(key.second) +
                                        ", which arrived");
    }
    counted.detail = std::to_string(phy.dwell_ends.size()) + " dwell ends counting " +
                     std::to_string(reports_counted) + " reports, " + std::to_string(phy.report_times.size()) +
                     " reports received";

    // rates of the whole run
    const double live_span = (phy.live_last_ps - phy.live_first_ps) / 1e12;
    const uint64_t live_packets = phy.by_type[3];
    const double live_rate = live_packets > 1 && live_span > 0.0 ? (phy.live_samples - phy.live_samples / live_packets) /
                                                                       live_span : 0.0;
    std::printf("[tb] rate: ADC samples %llu at %.4f Msps, %llu dropped\n",
                static_cast<unsigned long long>(samples_taken), sample_rate / 1e6,
                static_cast<unsigned long long>(samples_dropped));
    std::printf("[tb] rate: SRAM words written %llu, %.4f Mwords/s over the longest stretch of %.0f us\n",
                static_cast<unsigned long long>(sram_seen), sram_rate / 1e6, sram_span * 1e6);
    std::printf("[tb] rate: live stream %llu packets, %llu samples at %.4f Msps\n",
                static_cast<unsigned long long>(live_packets), static_cast<unsigned long long>(phy.live_samples),
                live_rate / 1e6);
    std::printf("[tb] rate: reports %llu, worst latency %.1f us\n", static_cast<unsigned long long>(phy.reports),
                phy.max_latency / 1e6);
    std::printf("[tb] datagrams: %llu reports, %llu dwell status, %llu live, %llu grid stream, %llu snapshot, "
                "%llu other\n", static_cast<unsigned long long>(phy.by_type[1]),
                static_cast<unsigned long long>(phy.by_type[2]), static_cast<unsigned long long>(phy.by_type[3]),
                static_cast<unsigned long long>(phy.by_type[4]), static_cast<unsigned long long>(phy.by_type[5]),
                static_cast<unsigned long long>(phy.by_type[0]));
    std::printf("[tb] SPI frames: %llu ADC, %llu tuner, ADC test pattern for %llu cycles\n",
                static_cast<unsigned long long>(spi_frames[0]), static_cast<unsigned long long>(spi_frames[1]),
                static_cast<unsigned long long>(pattern.cycles));
    std::fclose(spi_log);
    spi_log = nullptr;

    if (phy.in_frame) std::printf("[tb] note: the run ended inside a frame\n");
    frames.detail = std::to_string(phy.good) + " good, " + std::to_string(phy.bad) + " bad";
    char worst[64];
    std::snprintf(worst, sizeof worst, "%.1f us", phy.max_latency / 1e6);
    latency.detail = std::to_string(phy.reports) + " reports, worst " + worst;

    // Leave out the cells of an interval that the end of an epoch cut short,
    // because the model predicts only complete intervals. The scanner reads
    // one interval at a time, so the cut interval is the epoch's last run of
    // cells with one interval number. Two dwells of one epoch can put two
    // whole intervals with the same number into that run, so only the cells
    // beyond its last whole interval are left out. An incomplete interval
    // before a complete one is kept, so that the model reports it.
    std::fclose(udp);
    std::fclose(frame_log);
    const size_t cells_per_interval = static_cast<size_t>(top->rasters) * 3 * 2000;
    std::vector<size_t> last_run(epochs.size(), 0), epoch_cells(epochs.size(), 0);
    std::vector<int> last_interval(epochs.size(), -1);
    for (const GridCell& cell : grid_cells) {
        if (cell.interval < 0 || cell.epoch < 0) continue;
        if (cell.interval != last_interval[cell.epoch]) last_run[cell.epoch] = 0;
        last_interval[cell.epoch] = cell.interval;
        ++last_run[cell.epoch];
        ++epoch_cells[cell.epoch];
    }
    std::vector<size_t> keep_cells(epochs.size());
    for (size_t k = 0; k < epochs.size(); ++k) {
        const size_t cut = last_run[k] % cells_per_interval;
        keep_cells[k] = epoch_cells[k] - cut;
        if (cut)
            std::printf("[tb] note: epoch %zu interval %d holds %zu of %zu cells at the end of its epoch, left out "
                        "of grid.txt\n", k, last_interval[k], cut, cells_per_interval);
    }
    FILE* grid = std::fopen((out + "grid.txt").c_str(), "w");
    if (!grid) fail_setup("cannot write grid.txt");
    std::vector<size_t> written(epochs.size(), 0);
    for (const GridCell& cell : grid_cells) {
        if (cell.epoch < 0) continue;
        if (cell.interval >= 0 && written[cell.epoch]++ >= keep_cells[cell.epoch]) continue;
        std::fprintf(grid, "%d %d %d %d %d", cell.interval, cell.raster, cell.sequence, cell.timing, cell.value);
        if (cell.epoch > 0) std::fprintf(grid, " %d", cell.epoch);
        std::fprintf(grid, "\n");
    }
    std::fclose(grid);

    // write the run record
    FILE* run = std::fopen((out + "run.toml").c_str(), "w");
    if (!run) fail_setup("cannot write run.toml");
    std::fprintf(run, "c0 = %u\nadc_cycles_run = %zu\nsegment_cycles = [", epochs.empty() ? 0u : epochs[0].c0,
                 adc_rise.size());
    for (size_t segment = 0; segment < segment_base.size(); ++segment) {
        const uint64_t end = segment + 1 < segment_base.size() ? segment_base[segment + 1] : adc_fall.size();
        std::fprintf(run, "%s%llu", segment ? ", " : "", static_cast<unsigned long long>(end - segment_base[segment]));
    }
    std::fprintf(run, "]\nstatus_counted = %llu\n", static_cast<unsigned long long>(status_counted));
    for (const Epoch& epoch : epochs) {
        std::fprintf(run, "\n[[epoch]]\nsegment = %zu\nc0 = %u\n", epoch.segment, epoch.c0);
        if (epoch.end_cycles >= 0)
            std::fprintf(run, "end = %lld\n",
                         static_cast<long long>(epoch.end_cycles - static_cast<int64_t>(segment_base[epoch.segment])));
        if (epoch.update_ps >= 0) std::fprintf(run, "update_us = %.3f\n", epoch.update_ps / 1e6);
    }
    std::fclose(run);

    // summary
    const double wall = wall_seconds();
    std::printf("[tb] simulated %.1f us in %.1f s (%.1f us/s), %zu ADC cycles, %zu grid cells\n", now / 1e6, wall,
                now / 1e6 / std::max(wall, 1e-3), adc_rise.size(), grid_cells.size());
    int passed = 0;
    int failed = 0;
    int skipped = 0;
    for (const Check& check : checks) {
        if (!check.not_run.empty()) {
            ++skipped;
            std::printf("[tb] NOT RUN %s: %s\n", check.name.c_str(), check.not_run.c_str());
        } else if (check.failures == 0) {
            ++passed;
            std::printf("[tb] PASS %s%s%s\n", check.name.c_str(), check.detail.empty() ? "" : ": ",
                        check.detail.c_str());
        } else {
            ++failed;
            std::printf("[tb] FAIL %s: %llu times, first %s\n", check.name.c_str(),
                        static_cast<unsigned long long>(check.failures), check.first.c_str());
        }
    }
    if (skipped) std::printf("harness: %d passed, %d failed, %d skipped\n", passed, failed, skipped);
    else std::printf("harness: %d passed, %d failed\n", passed, failed);
    return failed || timed_out ? 1 : 0;
}
