#!/usr/bin/env python3
# Setup path survey of a routed design
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import TIMING_DATABASE, CheckError, load_json  # noqa: E402

# Cells that neither launch nor capture on a fabric clock. The I/O buffers
# start and end unclocked paths, which the interface budgets cover.
IGNORED_TYPES = ("DCCA", "EHXPLLL", "TRELLIS_IO", "USRMCLK")
KNOWN_TYPES = IGNORED_TYPES + ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                               "IOLOGIC", "SIOLOGIC")
COMB_MODES = (None, "LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK")
LUT_INPUTS = ("A", "B", "C", "D")

# nextpnr gives the I/O registers fixed figures rather than database ones
IO_CLOCK_TO_OUT = 0.5
IO_SETUP = 0.1
IO_IGNORED_PORTS = ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270", "CLK", "ECLK")

WORST_LISTED = 25


def fail(fault, message):
    raise CheckError(fault, message)


def hierarchy(name, levels=2):
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(parts[:levels]) if parts else "(top)"


def tile(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def distance(first, second):
    a, b = tile(first), tile(second)
    return abs(a[0] - b[0]) + abs(a[1] - b[1]) if a and b else 0


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return f"({match.group(1)},{match.group(2)})" if match else "(unplaced)"


class Figures:
    """Slow-corner delays of the Trellis database, taken the way nextpnr takes them."""

    def __init__(self, folder):
        cells = load_json(f"{folder}/cells.json", "cell timing database")
        if not isinstance(cells, dict):
            fail("unparsed", f"cell timing database in {folder} is not a table")
        self.paths = {}
        self.setups = {}
        try:
            for variant, entries in cells.items():
                for entry in entries:
                    if entry["type"] == "IOPath":
                        source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                        delay = min(entry["rising"][2], entry["falling"][2]) / 1000.0
                        self.paths[(variant, source, entry["to_pin"])] = delay
                    elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                        self.setups[(variant, entry["clock"][1], entry["pin"])] = entry["setup"][2] / 1000.0
        except (KeyError, TypeError, IndexError) as error:
            fail("unparsed", f"cell timing database entry not understood: {error!r}")

    def path(self, variant, source, sink):
        if (variant, source, sink) not in self.paths:
            fail("missing_delay", f"cell timing database has no {variant} {source} to {sink}")
        return self.paths[(variant, source, sink)]

    def setup(self, variant, clock, pin):
        return self.setups.get((variant, clock, pin), 0.0)

    # Build the three slice tables nextpnr splits out of SLOGICB and SCCU2C.
    def comb_tables(self):
        logic = {}
        for pin in LUT_INPUTS:
            logic[(pin, "F")] = self.path("SLOGICB", pin + "0", "F0")
            logic[(pin, "OFX")] = self.path("SLOGICB", pin + "0", "OFX0")
        logic[("M", "OFX")] = self.path("SLOGICB", "M0", "OFX0")
        logic[("F1", "OFX")] = self.path("SLOGICB", "A1", "OFX0") - self.path("SLOGICB", "A1", "F1")
        logic[("FXA", "OFX")] = self.path("SLOGICB", "FXA", "OFX1")
        logic[("FXB", "OFX")] = self.path("SLOGICB", "FXB", "OFX1")
        carry = [{}, {}]
        for half in (0, 1):
            for pin in LUT_INPUTS:
                carry[half][(pin, "F")] = self.path("SCCU2C", f"{pin}{half}", f"F{half}")
                carry[half][(pin, "FCO")] = self.path("SCCU2C", f"{pin}{half}", "FCO")
        carry[0][("FCI", "F")] = self.path("SCCU2C", "FCI", "F0")
        carry[0][("FCI", "FCO")] = self.path("SCCU2C", "FCI", "FCO")
        carry[1][("FCI", "F")] = self.path("SCCU2C", "FCI", "F1") - self.path("SCCU2C", "FCI", "FCO")
        carry[1][("FCI", "FCO")] = 0.0
        return logic, carry


class Survey:
    def __init__(self, routed, report, figures, clock):
        modules = routed.get("modules") if isinstance(routed, dict) else None
        if not modules or len(modules) != 1:
            fail("unparsed", "routed design must hold exactly one module")
        top = next(iter(modules.values()))
        if "cells" not in top or "netnames" not in top:
            fail("missing_section", "routed design has no cells or netnames section")
        self.cells = top["cells"]
        self.figures = figures
        self.clock = clock
        self.logic_table, self.carry_tables = figures.comb_tables()

        # name the nets
        self.net_name = {}
        clock_bits = set()
        for name, net in top["netnames"].items():
            for bit in net.get("bits", []):
                if isinstance(bit, int) and (bit not in self.net_name or not name.startswith("$")):
                    self.net_name[bit] = name
                if name == clock and isinstance(bit, int):
                    clock_bits.add(bit)
        if not clock_bits:
            fail("unknown_clock", f"routed design has no net {clock}")

        # index drivers and sinks
        self.driver = {}
        for name, cell in self.cells.items():
            if "type" not in cell or "connections" not in cell or "port_directions" not in cell:
                fail("unparsed", f"cell {name} lacks type, connections or directions")
            if cell["type"] not in KNOWN_TYPES:
                fail("unparsed", f"cell {name} has type {cell['type']}, which the survey does not model")
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

        self.read_report(report)
        self.launches = {}
        self.captures = []
        self.arcs = {}
        for name, cell in self.cells.items():
            self.classify(name, cell, clock_bits)
        self.fit_routing()

    def read_report(self, report):
        if not isinstance(report, dict) or "detailed_net_timings" not in report:
            fail("missing_section", "report has no detailed_net_timings "
                 "(run nextpnr with --report and --detailed-timing-report)")
        event = "posedge " + self.clock
        self.reported = {}
        try:
            for net in report["detailed_net_timings"]:
                for end in net["endpoints"]:
                    if end["event"] != event:
                        continue
                    key = (end["cell"], end["port"])
                    self.reported[key] = max(self.reported.get(key, 0.0), float(end["delay"][1]))
        except (KeyError, TypeError, ValueError, IndexError) as error:
            fail("unparsed", f"report entry not understood: {error!r}")
        self.constraints = {}
        for name, entry in (report.get("fmax") or {}).items():
            if isinstance(entry, dict) and entry.get("constraint"):
                self.constraints[name] = float(entry["constraint"])

    # Fit routed delay against tile distance on the nets that a flop drives
    # straight into a timed pin, where the report arrival less clock-to-q is
    # exactly the routed delay. The report gives no delay at a LUT or carry
    # input, so those hops use the mean delay of their distance.
    def fit_routing(self):
        samples = defaultdict(list)
        clock_to_q = self.figures.path("SLOGICB", "CLK", "Q0")
        for (cell, port), arrival in self.reported.items():
            if cell not in self.cells:
                fail("unparsed", f"report names cell {cell}, which the routed design lacks")
            bit = self.bit(cell, port)
            source = self.driver.get(bit)
            if source and self.cells[source[0]]["type"] == "TRELLIS_FF" and (source[0], "Q") in self.launches:
                samples[distance(self.cells[source[0]], self.cells[cell])].append(arrival - clock_to_q)
        if not samples:
            fail("no_paths", f"too few flop-to-flop nets on {self.clock} to fit routed delays")
        points = [(d, sum(v) / len(v), len(v)) for d, v in samples.items()]
        weight = sum(n for _, _, n in points)
        mean_d = sum(d * n for d, _, n in points) / weight
        mean_t = sum(t * n for _, t, n in points) / weight
        spread = sum(n * (d - mean_d) ** 2 for d, _, n in points)
        slope = sum(n * (d - mean_d) * (t - mean_t) for d, t, n in points) / spread if spread else 0.0
        self.route_fit = (mean_t - slope * mean_d, slope)
        self.route_mean = {d: t for d, t, n in points if n >= 20}

    def estimate_route(self, driver, sink, port):
        if port == "FCI":
            return 0.0
        d = distance(self.cells[driver], self.cells[sink])
        if d in self.route_mean:
            return self.route_mean[d]
        return max(0.0, self.route_fit[0] + self.route_fit[1] * d)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def connected(self, cell, port):
        return self.bit(cell, port) is not None

    def on_clock(self, cell, port, clock_bits):
        return self.bit(cell, port) in clock_bits

    # sort the pins of one cell into launches, captures and arcs
    def classify(self, name, cell, clock_bits):
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        outputs = [p for p, d in cell["port_directions"].items() if d == "output" and self.connected(name, p)]
        inputs = [p for p, d in cell["port_directions"].items() if d == "input" and self.connected(name, p)]

        if kind == "TRELLIS_FF":
            if not self.on_clock(name, "CLK", clock_bits):
                return
            if parameters.get("CLKMUX", "CLK").strip() == "INV":
                fail("unsupported", f"{name} is clocked on the falling edge of {self.clock}")
            if "Q" in outputs:
                self.launches[(name, "Q")] = self.figures.path("SLOGICB", "CLK", "Q0")
            for port in inputs:
                if port in ("DI", "M", "CE", "LSR"):
                    pin = {"DI": "DI0", "M": "M0"}.get(port, port)
                    self.captures.append((name, port, self.figures.setup("SLOGICB", "CLK", pin)))

        elif kind == "TRELLIS_COMB":
            mode = parameters.get("MODE")
            if mode not in COMB_MODES:
                fail("unparsed", f"{name} has slice mode {mode}, which the survey does not model")
            if mode == "CCU2":
                half = re.search(r"\.K([01])$", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
                if not half:
                    fail("unparsed", f"carry cell {name} has no slice half in its placement")
                table = self.carry_tables[int(half.group(1))]
            else:
                table = self.logic_table
            self.arcs[name] = [(source, sink, delay) for (source, sink), delay in table.items()
                               if source in inputs and sink in outputs]
            if mode == "DPRAM" and self.on_clock(name, "WCK", clock_bits):
                if parameters.get("WCKMUX", "WCK").strip() == "INV":
                    fail("unsupported", f"LUT RAM {name} is written on the falling edge of {self.clock}")
                for port in inputs:
                    if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                        pin = "WD0" if port == "WD" else port
                        self.captures.append((name, port, self.figures.setup("SDPRAME", "WCK", pin)))

        elif kind == "TRELLIS_RAMW":
            # Every input is taken to reach every output, because the pin
            # pairing has changed between nextpnr releases. The arcs have no
            # delay, so the cost is only a possibly false path.
            self.arcs[name] = [(source, sink, 0.0) for source in inputs for sink in outputs]

        elif kind == "DP16KD":
            self.classify_ram(name, cell, parameters, inputs, outputs, clock_bits)

        elif kind == "MULT18X18D":
            self.classify_multiplier(name, parameters, inputs, outputs, clock_bits)

        elif kind in ("IOLOGIC", "SIOLOGIC"):
            if not self.on_clock(name, "CLK", clock_bits):
                return
            for port in outputs:
                if port not in IO_IGNORED_PORTS:
                    self.launches[(name, port)] = IO_CLOCK_TO_OUT
            for port in inputs:
                if port not in IO_IGNORED_PORTS:
                    self.captures.append((name, port, IO_SETUP))

    def classify_ram(self, name, cell, parameters, inputs, outputs, clock_bits):
        def width(key):
            try:
                return int(str(parameters.get(key, "0")), 2)
            except ValueError:
                fail("unparsed", f"{name} has {key} {parameters.get(key)}")

        variant = (f"DP16KD:REGMODE_A={parameters.get('REGMODE_A', 'NOREG')},"
                   f"REGMODE_B={parameters.get('REGMODE_B', 'NOREG')}")
        pseudo_dual = width("DATA_WIDTH_A") == 36 or width("DATA_WIDTH_B") == 36
        read_ports = ("OCEB", "CEB") + tuple(f"ADB{i}" for i in range(5, 14))
        for port in inputs + outputs:
            if port in ("CLKA", "CLKB"):
                continue
            half = re.sub(r"\d+$", "", port)[-1]
            if half not in "AB":
                fail("unparsed", f"block RAM pin {name}.{port} not understood")
            if pseudo_dual:
                clock_port = "CLKB" if port in outputs or port in read_ports else "CLKA"
            else:
                clock_port = "CLK" + half
            if not self.on_clock(name, clock_port, clock_bits):
                continue
            if parameters.get(clock_port + "MUX", clock_port).strip() == "INV":
                fail("unsupported", f"block RAM {name} is clocked on the falling edge of {self.clock}")
            if port in outputs:
                self.launches[(name, port)] = self.figures.path(variant, "CLK" + half, port)
            else:
                self.captures.append((name, port, self.figures.setup(variant, "CLK" + half, port)))

    def classify_multiplier(self, name, parameters, inputs, outputs, clock_bits):
        def registered(key):
            return parameters.get(key, "NONE").strip() != "NONE"

        both_inputs = registered("REG_INPUTA_CLK") and registered("REG_INPUTB_CLK")
        output = registered("REG_OUTPUT_CLK")
        if both_inputs and output:
            variant = "MULT18X18D:REGS=ALL"
        elif both_inputs:
            variant = "MULT18X18D:REGS=INPUT"
        elif output:
            variant = "MULT18X18D:REGS=OUTPUT"
        else:
            variant = "MULT18X18D:REGS=NONE"

        def group(port):
            for prefix, name_of_group in (("SIGNED", None), ("CE", "CE0"), ("RST", "RST0"), ("A", "A"), ("B", "B"),
                                          ("P", "P")):
                if port.startswith(prefix):
                    return name_of_group or port
            return None

        data = [p for p in inputs if re.fullmatch(r"[AB]\d+|CE\d|RST\d|SIGNED[AB]", p)]
        products = [p for p in outputs if re.fullmatch(r"P\d+", p)]
        if variant == "MULT18X18D:REGS=NONE":
            self.arcs[name] = [(source, sink, self.figures.path(variant, group(source), "P"))
                               for source in data if re.fullmatch(r"[AB]\d+|SIGNED[AB]", source)
                               for sink in products]
            return
        if not self.on_clock(name, "CLK0", clock_bits):
            return
        for port in products:
            self.launches[(name, port)] = self.figures.path(variant, "CLK0", "P")
        for port in data:
            self.captures.append((name, port, self.figures.setup(variant, "CLK0", group(port))))

    # latest arrival at every net driven in the clock's cone
    def propagate(self):
        self.arrival = {}
        self.missing = set()
        self.untraced = set()
        for (cell, port), delay in self.launches.items():
            bit = self.bit(cell, port)
            if bit is not None and delay > self.arrival.get(bit, (-1.0,))[0]:
                self.arrival[bit] = (delay, ("launch", cell, port))
        done = set(self.arrival)
        state = {}
        for cell, port, _ in self.captures:
            start = self.bit(cell, port)
            if start is None or start in done:
                continue
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in done:
                    stack.pop()
                    continue
                source = self.driver.get(bit)
                arcs = self.arcs.get(source[0], []) if source else []
                arcs = [arc for arc in arcs if arc[1] == source[1]]
                if state.get(bit) is None:
                    state[bit] = "open"
                    pending = [self.bit(source[0], arc[0]) for arc in arcs]
                    pending = [b for b in pending if b not in done]
                    for b in pending:
                        if state.get(b) == "open":
                            fail("loop", f"combinational loop through net {self.net_name.get(b, b)}")
                    if pending:
                        stack.extend(pending)
                        continue
                best = None
                for in_port, _, delay in arcs:
                    in_bit = self.bit(source[0], in_port)
                    if in_bit not in self.arrival:
                        continue
                    route = self.estimate_route(self.driver[in_bit][0], source[0], in_port)
                    time = self.arrival[in_bit][0] + route + delay
                    if best is None or time > best[0]:
                        best = (time, ("arc", source[0], in_port, source[1], route, delay))
                if best is not None:
                    self.arrival[bit] = best
                state[bit] = "done"
                done.add(bit)
                stack.pop()

    def endpoints(self, period):
        results = []
        for cell, port, setup in self.captures:
            bit = self.bit(cell, port)
            reported = self.reported.get((cell, port))
            if bit not in self.arrival:
                if reported is not None:
                    self.untraced.add((cell, port))
                continue
            route = self.estimate_route(self.driver[bit][0], cell, port)
            estimate = self.arrival[bit][0] + route
            if reported is None:
                self.missing.add((cell, port))
                continue
            results.append({"cell": cell, "port": port, "bit": bit, "route": route, "arrival": reported,
                            "estimate": estimate, "setup": setup, "slack": period - reported - setup})
        return results

    # walk back from an endpoint to its launch
    def trace(self, end):
        hops = []
        bit = end["bit"]
        sink = (end["cell"], end["port"], end["route"])
        while True:
            time, origin = self.arrival[bit]
            name = self.net_name.get(bit, str(bit))
            driver = self.cells[origin[1]]
            hops.append(("net", name, sink[2], f"{location(driver)} -> {location(self.cells[sink[0]])}",
                         f"{sink[0]}.{sink[1]}"))
            if origin[0] == "launch":
                hops.append(("launch", origin[1], origin[2], time))
                break
            _, cell, in_port, out_port, route, delay = origin
            hops.append(("cell", f"{cell}.{in_port} -> {out_port}", delay))
            bit = self.bit(cell, in_port)
            sink = (cell, in_port, route)
        return list(reversed(hops)), hops[-1][1]


def print_path(survey, end, indent="    "):
    hops, start = survey.trace(end)
    total = 0.0
    for hop in hops:
        if hop[0] == "launch":
            total = hop[3]
            print(f"{indent}{'clk-to-q':<9}{hop[3]:6.3f} {total:7.3f}  {hop[1]}.{hop[2]}")
        elif hop[0] == "net":
            total += hop[2]
            print(f"{indent}{'route~':<9}{hop[2]:6.3f} {total:7.3f}  {hop[1]} {hop[3]}")
        else:
            total += hop[2]
            print(f"{indent}{'cell':<9}{hop[2]:6.3f} {total:7.3f}  {hop[1]}")
    print(f"{indent}{'setup':<9}{end['setup']:6.3f} {total + end['setup']:7.3f}  {end['cell']}.{end['port']}")
    print(f"{indent}report arrival {end['arrival']:.3f} ns (path estimate {end['estimate']:.3f} ns), "
          f"slack {end['slack']:.3f} ns")
    return start


def critical_path_from_log(path, clock):
    try:
        text = open(path, errors="replace").read()
    except FileNotFoundError:
        fail("missing_file", f"place-and-route log {path} not found")
    header = f"Critical path report for clock '{clock}' (posedge -> posedge)"
    if header not in text:
        fail("missing_section", f"log {path} has no critical path report for {clock}")
    section = text.split(header)[-1].split("ns routing")[0]
    totals = re.findall(r"^Info:\s+\S+\s+[\d.]+\s+([\d.]+) (?:Source|Net) ", section, re.MULTILINE)
    ends = re.findall(r"^Info:\s+setup\s+[\d.]+\s+([\d.]+) Source (\S+)$", section, re.MULTILINE)
    if not totals or not ends:
        fail("unparsed", f"critical path report for {clock} in {path} not understood")
    return float(ends[-1][0]), ends[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", required=True, help="report.json written with --detailed-timing-report")
    parser.add_argument("--clock", required=True, help="clock net, for example '$glbnet$clk_eth', or 'clk_eth' out of context")
    parser.add_argument("--period", type=float, help="clock period in ns (default: the report's constraint)")
    parser.add_argument("--margin", type=float, default=0.0, help="list endpoints with less slack than this (ns)")
    parser.add_argument("--log", help="nextpnr log whose critical path the survey must reproduce")
    parser.add_argument("--tolerance", type=float, default=0.05, help="allowed difference from the log (ns)")
    parser.add_argument("--timing-database", default=TIMING_DATABASE)
    args = parser.parse_args()

    try:
        for path, what in ((args.routed, "routed design"), (args.report, "timing report")):
            if not os.path.isfile(path):
                fail("missing_file", f"{what} {path} not found")
        figures = Figures(args.timing_database)
        print(f"path_survey: reading {args.report}", flush=True)
        report = load_json(args.report, "timing report")
        print(f"path_survey: reading {args.routed}", flush=True)
        routed = load_json(args.routed, "routed design")
        # Take the promoted global net where there is one. On the full device
        # the plain name is still the clock buffer's input net, and only an
        # out-of-context run keeps the clock on the port's own net.
        clock = args.clock
        modules = routed.get("modules") if isinstance(routed, dict) else None
        top = next(iter(modules.values()), {}) if isinstance(modules, dict) and modules else {}
        nets = top.get("netnames", {}) if isinstance(top, dict) else {}
        if not clock.startswith("$") and ("$glbnet$" + clock in nets or clock not in nets):
            clock = "$glbnet$" + clock
        survey = Survey(routed, report, figures, clock)
        del routed
        period = args.period
        if period is None:
            if clock not in survey.constraints:
                fail("missing_section", f"report gives no constraint for {clock}; pass --period")
            period = 1000.0 / survey.constraints[clock]
        print(f"path_survey: clock {clock}, period {period:.3f} ns, margin {args.margin:.3f} ns, "
              f"{len(survey.launches)} launch pins, {len(survey.captures)} capture pins", flush=True)

        survey.propagate()
        ends = survey.endpoints(period)
        print(f"path_survey: routed delay of a LUT or carry input taken as {survey.route_fit[0]:.3f} ns "
              f"+ {survey.route_fit[1]:.4f} ns per tile, or the mean of its distance", flush=True)
        for label, pins in (("report gives no arrival at", survey.missing),
                            ("survey finds no launch behind", survey.untraced)):
            if pins:
                print(f"path_survey: {label} {len(pins)} capture pins, for example "
                      f"{', '.join(f'{c}.{p}' for c, p in sorted(pins)[:3])}")
        if not ends:
            fail("no_paths", f"no register-to-register path found on {clock}")
    except CheckError as error:
        print(f"FAIL [{error.fault}] {error}", flush=True)
        return 2

    ends.sort(key=lambda end: end["slack"])
    errors = sorted(end["estimate"] - end["arrival"] for end in ends)
    print(f"path_survey: path estimate less report arrival over {len(ends)} endpoints: "
          f"median {errors[len(errors) // 2]:+.3f} ns, 5% {errors[len(errors) // 20]:+.3f} ns, "
          f"95% {errors[len(errors) * 19 // 20]:+.3f} ns")
    worst = ends[0]
    listed = [end for end in ends if end["slack"] < args.margin]
    failing = [end for end in ends if end["slack"] < 0.0]
    print(f"path_survey: {len(ends)} endpoints timed, {len(failing)} failing, "
          f"{len(listed)} below margin {args.margin:.3f} ns")
    print(f"path_survey: worst slack {worst['slack']:.3f} ns at {worst['cell']}.{worst['port']} "
          f"(arrival {worst['arrival']:.3f} ns, setup {worst['setup']:.3f} ns, "
          f"{1000.0 / (worst['arrival'] + worst['setup']):.2f} MHz)")

    # group by the unit of the endpoint
    units = defaultdict(list)
    pairs = defaultdict(list)
    for end in listed:
        units[hierarchy(end["cell"])].append(end)
        end["start"] = survey.trace(end)[1]
        pairs[(hierarchy(end["start"]), hierarchy(end["cell"]))].append(end)

    print(f"\nEndpoint units below {args.margin:.3f} ns")
    print(f"  {'unit':<48} {'count':>6} {'worst':>8}")
    for unit, group in sorted(units.items(), key=lambda item: item[1][0]["slack"]):
        print(f"  {unit:<48} {len(group):>6} {group[0]['slack']:8.3f}")

    print(f"\nStart unit -> end unit below {args.margin:.3f} ns")
    print(f"  {'start unit':<40} {'end unit':<40} {'count':>6} {'worst':>8}")
    for (start, end_unit), group in sorted(pairs.items(), key=lambda item: item[1][0]["slack"]):
        print(f"  {start:<40} {end_unit:<40} {len(group):>6} {group[0]['slack']:8.3f}")

    print("\nWorst path of each endpoint unit")
    for unit, group in sorted(units.items(), key=lambda item: item[1][0]["slack"]):
        print(f"  {unit}: {len(group)} endpoints, worst slack {group[0]['slack']:.3f} ns")
        print_path(survey, group[0])

    print(f"\nWorst {min(WORST_LISTED, len(listed))} endpoints")
    for end in listed[:WORST_LISTED]:
        print(f"  {end['slack']:8.3f}  {end['cell']}.{end['port']}  from {end['start']}")

    if args.log:
        try:
            logged, logged_end = critical_path_from_log(args.log, clock)
        except CheckError as error:
            print(f"FAIL [{error.fault}] {error}", flush=True)
            return 2
        found = worst["arrival"] + worst["setup"]
        difference = found - logged
        ok = abs(difference) <= args.tolerance
        print(f"\n{'PASS' if ok else 'FAIL'} critical path: survey {found:.3f} ns at {worst['cell']}.{worst['port']}, "
              f"log {logged:.3f} ns at {logged_end}, difference {difference:+.3f} ns "
              f"(tolerance {args.tolerance:.3f} ns)")
        if not ok:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
