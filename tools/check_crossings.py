#!/usr/bin/env python3
# Clock-domain crossing check of a routed design
import argparse
import json
import os
import re
import sys
import threading
from collections import Counter, defaultdict

# Clocks of the image in MHz. Pin clocks are listed under their domain names
# and their port names, because a pin clock net keeps the port name.
CLOCKS = {
    "clk_adc": 32.0,
    "clk_dp": 96.0,
    "clk_sram": 64.0,
    "clk_eth": 125.0,
    "clk_eth90": 125.0,
    "clk_rx": 125.0,
    "clk_ref": 25.0,
}
CLOCK_ALIASES = {"adc_clk": "clk_adc", "clk_ref25": "clk_ref", "rgmii_rxc": "clk_rx"}

# A synchronizer pair must leave two thirds of the destination period for
# the first flop to settle.
SETTLE_FRACTION = 1.0 / 3.0

# Held buses loaded by handshake. dest_cell matches the bus register in the
# destination, source_cell (if given) the register that holds the bus in the
# source. The bus may reach the data, enable or synchronous reset of its
# register. dest_edges counts destination edges from the first synchronizer
# flop taking the strobe to the bus register taking the bus, source_cycles
# the source cycles by which the bus settles before the strobe is launched.
HELD_BUSES = [
    {
        "name": "1PPS seconds handover",
        "dest_file": "timebase_dp.sv",
        "dest_cell": r"pending_seconds",
        "source_file": "timebase_ref.sv",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    {
        "name": "dwell settings at the load",
        "dest_file": "dwell_datapath.sv",
        "dest_cell": r"(loaded_settings|pending|corr_[a-d]|dc_enable)",
        "source_file": "dwell_control.sv",
        "source_cell": r"held_settings",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    # Every register of a dwell event is written on the clk_dp edge that
    # moves its toggle, so the events have no source cycle of lead. The
    # dwell timer's descriptor and end registers are read directly.
    {
        "name": "dwell start, report and end events",
        "dest_file": "dwell_control.sv",
        "dest_cell": r"arrived_(start|report|end)",
        "source_file": "dwell_datapath.sv",
        "source_cell": r"(start|report|end)_held",
        "dest_edges": 2,
        "source_cycles": 0,
    },
    {
        "name": "dwell start and end from the dwell timer",
        "dest_file": "dwell_control.sv",
        "dest_cell": r"arrived_(start|end)",
        "source_file": "dwell_timer.sv",
        "source_cell": r"(interval_desc|end_dwell|end_complete)",
        "dest_edges": 2,
        "source_cycles": 0,
    },
    # A record's length is written on the clk_dp edge that steps the record
    # count, and read six clk_eth edges after the count's first synchronizer
    # flop at the earliest (two flops, the binary count, the compare, the
    # fetch and the wait state).
    {
        "name": "report record lengths",
        "dest_file": "report_buffer.sv",
        "dest_cell": r"(record_words|single_word|long_record)",
        "source_file": "report_buffer.sv",
        "source_cell": r"slot[01]_length",
        "dest_edges": 6,
        "source_cycles": 0,
    },
    {
        "name": "register requests",
        "dest_file": "register_bus.sv",
        "dest_cell": r"ref_request_(kind|address|data)",
        "source_file": "register_bus.sv",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    {
        "name": "register answers",
        "dest_file": "register_bus.sv",
        "dest_cell": r"answer_(status|data)",
        "source_file": "register_bus.sv",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    {
        "name": "deskew codes into clk_adc",
        "dest_file": "deskew_training.sv",
        "dest_cell": r"(lane_code|adc_state|cells_known)",
        "source_file": "deskew_training.sv",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    {
        "name": "trained codes and failed lanes",
        "dest_file": "deskew_training.sv",
        "dest_cell": r"(deskew_trained|failed_lanes)",
        "source_file": "deskew_training.sv",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    {
        "name": "snapshot command",
        "dest_file": "snapshot_ring.sv",
        "dest_cell": r".",
        "source_file": "snapshot_registers.sv",
        "source_cell": r"command",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    {
        "name": "snapshot reply",
        "dest_file": "snapshot_registers.sv",
        "dest_cell": r"reg_answer_(status|data)",
        "source_file": "snapshot_ring.sv",
        "source_cell": r"reply_(status|data)",
        "dest_edges": 2,
        "source_cycles": 1,
    },
    # The counts are copied on the same clk_rx edge that flips the answer
    # toggle, so they have no source cycle of lead.
    {
        "name": "receive counters",
        "dest_file": "eth_rx.sv",
        "dest_cell": r"reg_answer_data",
        "source_file": "eth_rx.sv",
        "source_cell": r"held_(frames|errors)",
        "dest_edges": 2,
        "source_cycles": 0,
    },
]

# Dual-clock buffers whose memory is read in the other domain, with the
# source cycles by which a word is written before the pointer that
# announces it moves
BUFFER_FILES = ("cdc_fifo.sv", "report_buffer.sv", "rx_frame_fifo.sv", "packet_fifo.sv")
BUFFER_LEAD = {"cdc_fifo.sv": 0, "report_buffer.sv": 0, "rx_frame_fifo.sv": 0, "packet_fifo.sv": 0}
FIFO_DATA = {"dest_edges": 2, "source_cycles": 0}

# Trellis timing database of the speed grade, read where it is installed
TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_7"

# The database holds no delay for the pips of the primary clock tree, so the
# difference between two clock arrivals on one net is taken as this assumed
# figure. It stands for tSKEW_PRI of the family data sheet, speed grade 7.
ASSUMED_TREE_SKEW = 0.600

# A block RAM read is searched for this many destination flops behind the
# first synchronizer flop of its pointer.
RAM_SEARCH_FLOPS = 6

SYNC_FILE = "sync_bits.sv"
RESET_FILE = "reset_sync.sv"
PULSE_FILE = "pulse_sync.sv"

failures = 0
passes = 0


class CheckError(Exception):
    def __init__(self, fault, message):
        super().__init__(message)
        self.fault = fault


def fail(fault, message):
    global failures
    failures += 1
    print(f"FAIL [{fault}] {message}", flush=True)


def verdict(ok, kind, source, dest, figure, bound, name, fault, note=""):
    global failures, passes
    relation = "<" if ok else ">="
    line = (f"{'PASS' if ok else 'FAIL'} {kind:<9} {source:>9} -> {dest:<9} "
            f"{figure:7.3f} ns {relation} {bound:7.3f} ns  {name}")
    if note:
        line += f"  ({note})"
    if ok:
        passes += 1
    else:
        failures += 1
        line += f"  [{fault}]"
    print(line, flush=True)


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except FileNotFoundError:
        raise CheckError("missing_file", f"{what} {path} not found")
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise CheckError("unparsed", f"{what} {path} is not JSON: {error}")


def source_file(cell):
    return cell["attributes"].get("src", "").split("|")[0].split(":")[0].rsplit("/", 1)[-1]


def scope(name):
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


# read the FREQUENCY constraints
def read_lpf(path):
    frequencies = {}
    try:
        lines = open(path).read().split(";")
    except FileNotFoundError:
        raise CheckError("missing_file", f"constraints {path} not found")
    for statement in lines:
        statement = re.sub(r"#.*", "", statement).strip()
        if "FREQUENCY" not in statement.upper():
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', statement,
                             re.IGNORECASE)
        if not match:
            raise CheckError("unparsed", f"constraint not understood: {statement}")
        frequencies[match.group(2)] = float(match.group(3))
    return frequencies


class TimingDatabase:
    """Slow-corner figures of the installed Trellis timing database."""

    def __init__(self, folder):
        self.pips = load_json(f"{folder}/interconnect.json", "interconnect timing database")
        self.cells = load_json(f"{folder}/cells.json", "cell timing database")
        if not isinstance(self.pips, dict) or not isinstance(self.cells, dict):
            raise CheckError("unparsed", f"timing database in {folder} is not a table")

    def pip_delay(self, pip_class):
        """Delay of a pip class in ns, or None when the database has no such class."""
        entry = self.pips.get(pip_class) if pip_class else None
        try:
            return None if entry is None else max(entry["delay"]) / 1000.0
        except (KeyError, TypeError, ValueError):
            raise CheckError("unparsed", f"pip class {pip_class} not understood")

    def pip_range(self, pip_class):
        """Least and largest delay of a pip class in ns, or None when the database has no such class."""
        entry = self.pips.get(pip_class) if pip_class else None
        try:
            return None if entry is None else (min(entry["delay"]) / 1000.0, max(entry["delay"]) / 1000.0)
        except (KeyError, TypeError, ValueError):
            raise CheckError("unparsed", f"pip class {pip_class} not understood")

    def cell_path(self, variant, from_pin, to_pins):
        """Slowest delay of a cell arc in ns."""
        worst = None
        try:
            for entry in self.cells.get(variant, []):
                if entry.get("type") == "IOPath" and entry.get("from_pin") == from_pin and \
                        re.fullmatch(to_pins, entry.get("to_pin", "")):
                    value = max(entry["rising"] + entry["falling"]) / 1000.0
                    worst = value if worst is None else max(worst, value)
        except (KeyError, TypeError, ValueError):
            raise CheckError("unparsed", f"cell timing of {variant} not understood")
        if worst is None:
            raise CheckError("missing_delay", f"cell timing database has no {variant} {from_pin} to {to_pins}")
        return worst

    def cell_setup(self, variant, clock_pin, pins):
        """Largest setup time in ns of the pins of a cell that match a pattern."""
        worst = None
        try:
            for entry in self.cells.get(variant, []):
                if entry.get("type") == "SetupHold" and entry.get("clock", [None, None])[1] == clock_pin and \
                        re.fullmatch(pins, entry.get("pin", "")):
                    value = max(entry["setup"]) / 1000.0
                    worst = value if worst is None else max(worst, value)
        except (KeyError, TypeError, ValueError, IndexError):
            raise CheckError("unparsed", f"cell timing of {variant} not understood")
        if worst is None:
            raise CheckError("missing_delay", f"cell timing database has no {variant} setup of {pins}")
        return worst


def parse_wire(name):
    match = re.fullmatch(r"X(-?\d+)/Y(-?\d+)/(.+)", name)
    if not match:
        raise CheckError("unparsed", f"clock route wire {name} not understood")
    return int(match.group(1)), int(match.group(2)), match.group(3)


PIP_NAME = re.compile(r"X(-?\d+)/Y(-?\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)")


def parse_pip(pip, owner):
    """Tile and base name of the source and of the sink wire of a routed pip,
    as (source_x, source_y, source_base, sink_x, sink_y, sink_base)."""
    match = PIP_NAME.fullmatch(pip)
    if not match:
        raise CheckError("unparsed", f"pip {pip} of {owner} not understood")
    x, y = int(match.group(1)), int(match.group(2))
    return (x + int(match.group(3)), y + int(match.group(4)), match.group(5),
            x + int(match.group(6)), y + int(match.group(7)), match.group(8))


def clock_pip_class(source, sink):
    """Trellis pip class of a pip on a clock route, or None for the tree pips."""
    if source.startswith("MUX") or source.endswith("_SLICE") or sink.endswith("_SLICE"):
        return "slice_internal"
    if source.endswith("_EBR") or sink.endswith("_EBR"):
        return "ebr_internal"
    if "HPBX" in source and re.match(r"(J?[ABCDM]|CLK|LSR|CE)\d", sink):
        return "global_to_" + sink[:-1].lower()
    return None


def routing_uphill(routing):
    """Each wire of a ROUTING attribute with the pip that drives it."""
    fields = routing.split(";")
    return {fields[index]: fields[index + 1] for index in range(0, len(fields) - 2, 3)}


class ClockTree:
    """Route of one primary clock net, taken from its ROUTING attribute."""

    def __init__(self, name, routing, database):
        self.name = name
        self.database = database
        self.uphill = routing_uphill(routing)
        self.by_base = defaultdict(list)
        for wire in self.uphill:
            x, y, base = parse_wire(wire)
            self.by_base[base].append((x, y, wire))
        self.memo = {}
        self.paths = {}

    def resolve(self, x, y, base):
        """Bound wire that stands for a wire named in another tile."""
        wire = f"X{x}/Y{y}/{base}"
        if wire in self.uphill:
            return wire
        if base.startswith("G_HPBX"):
            return self.resolve_branch(x, y, base)

        # A row wire is driven from the quadrant clock of the same number, and
        # a spine from its own name in the tap column.
        candidates = []
        if base.startswith("G_HPRX"):
            number = int(base[len("G_HPRX"):][:2])
            for quadrant_base, entries in self.by_base.items():
                if re.fullmatch(rf"G_[UL][LR]PCLK{number}", quadrant_base):
                    for _, _, name in entries:
                        tile = re.match(r"X(-?\d+)/Y(-?\d+)/", self.uphill[name] or "")
                        if tile:
                            candidates.append((abs(int(tile.group(1)) - x) + abs(int(tile.group(2)) - y), name))
        else:
            for column, row, name in self.by_base.get(base, []):
                candidates.append((abs(column - x) + abs(row - y), name))
        return min(candidates)[1] if candidates else None

    def path(self, sink):
        """Wires from a sink wire up to the clock buffer, each with the class of
        the pip that drives it (None at the buffer and for the tree pips)."""
        if sink in self.paths:
            return self.paths[sink]
        steps, wire = [], sink
        for _ in range(64):
            if wire is None or wire not in self.uphill:
                raise CheckError("missing_delay", f"clock {self.name} has no routed path to {sink}")
            pip = self.uphill[wire]
            x, y, base = parse_wire(wire)
            if not pip and base.startswith("G_HPBX"):
                wire = self.resolve_branch(x, y, base)
                continue
            if not pip:
                if "DCC" not in base:
                    raise CheckError("missing_delay", f"clock {self.name} route to {sink} starts at {wire}, "
                                     "not at a clock buffer")
                steps.append((wire, None))
                self.paths[sink] = steps
                return steps
            source_x, source_y, source_base, _, _, sink_base = parse_pip(pip, f"clock route {self.name}")
            steps.append((wire, clock_pip_class(source_base, sink_base)))
            wire = self.resolve(source_x, source_y, source_base)
        raise CheckError("unparsed", f"clock {self.name} route to {sink} does not end")

    def arrival(self, sink):
        """Known delay in ns from the clock buffer to a sink wire, and the
        number of pips on the way that the database has no figure for."""
        if sink in self.memo:
            return self.memo[sink]
        delay, unknown = 0.0, 0
        for _, pip_class in self.path(sink)[:-1]:
            pip_delay = self.database.pip_delay(pip_class)
            if pip_delay is None:
                unknown += 1
            else:
                delay += pip_delay
        self.memo[sink] = (delay, unknown)
        return delay, unknown

    # A tile's branch wire is driven from the branch of its row that faces it.
    def resolve_branch(self, x, y, base):
        candidates = []
        channel = base[len("G_HPBX"):]
        for side in ("R", "L"):
            for column, row, name in self.by_base.get(f"{side}_HPBX{channel}", []):
                if row == y and (column <= x if side == "R" else column > x):
                    candidates.append((abs(column - x), name))
        return min(candidates)[1] if candidates else None


# Trellis pip class of a general routing pip, or None where the database has no class
def span_class(wire):
    if wire[:1] in ("H", "V") and wire[1:3].isdigit():
        return f"span{wire[2]}{wire[0].lower()}{wire[3].lower()}"
    return None


def fabric_pip_class(source, sink, rows, columns):
    # Span-6 wires are classed only under the name of their third tile, span-2 wires of their first.
    for wire in (source, sink):
        if wire.startswith(("H06", "V06")) and not wire.endswith("03"):
            return None
        if wire.startswith(("H02", "V02")) and not wire.endswith("01"):
            return None
    if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
        return "slice_internal"
    if source.endswith("_EBR") or sink.endswith("_EBR"):
        return "ebr_internal"
    offset = ""
    if rows:
        offset += f"{'n' if rows < 0 else 's'}{abs(rows)}"
    if columns:
        offset += f"{'w' if columns < 0 else 'e'}{abs(columns)}"
    offset = "_" + offset if offset else ""
    source_span, sink_span = span_class(source), span_class(sink)
    source_output = re.match(r"J?[FQ]\d", source) is not None
    if re.match(r"(J?[ABCDM]|CLK|LSR|CE)\d", sink):
        if source_output:
            return f"{source[:-1].lower()}_to_{sink[:-1].lower()}"
        if source_span:
            return f"{source_span}_to_{sink[:-1].lower()}{offset}"
        return None
    if sink_span:
        if source_output:
            return f"{source[:-1].lower()}_to_{sink_span}{offset}"
        if source_span:
            return f"{source_span}_to_{sink_span}{offset}"
        return None
    if source.startswith("LSR") and sink.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


class FabricRoute:
    """Route of a clock net on general fabric, taken from its ROUTING attribute."""

    def __init__(self, name, routing, database):
        self.name = name
        self.database = database
        self.uphill = routing_uphill(routing)
        self.paths = {}

    def path(self, sink):
        """Wires from a sink wire up to the driver, each with the least and
        largest delay from the driver. Every pip on the way must have a figure."""
        if sink in self.paths:
            return self.paths[sink]
        chain, wire = [], sink
        while wire not in self.paths:
            if wire not in self.uphill:
                raise CheckError("missing_delay", f"clock {self.name} has no routed path to {sink}")
            pip = self.uphill[wire]
            if not pip:
                self.paths[wire] = [(wire, 0.0, 0.0)]
                break
            if len(chain) > 4096:
                raise CheckError("unparsed", f"clock {self.name} route to {sink} does not end")
            source_x, source_y, source_base, sink_x, sink_y, sink_base = parse_pip(pip, f"clock route {self.name}")
            pip_class = fabric_pip_class(source_base, sink_base, sink_y - source_y, sink_x - source_x)
            figure = self.database.pip_range(pip_class)
            if figure is None:
                raise CheckError("fabric_clock_pip", f"clock {self.name} is routed on general fabric, and pip "
                                 f"{pip} on its route to {sink} has no figure in the timing database "
                                 f"(class {pip_class or 'none'}), so its skew is not bounded")
            chain.append((wire, figure))
            wire = f"X{source_x}/Y{source_y}/{source_base}"

        # sum the figures from the driver down
        for step, (least, largest) in reversed(chain):
            _, above_least, above_largest = self.paths[wire][0]
            self.paths[step] = [(step, above_least + least, above_largest + largest)] + self.paths[wire]
            wire = step
        return self.paths[sink]

    def skew(self, late, early):
        """How much later the clock can reach sink wire late than sink wire
        early. The shared part of the two routes reaches both at one instant,
        so only the parted pips count, late at their largest figures and
        early at their least."""
        late_path, early_path = self.path(late), self.path(early)
        early_index = {wire: index for index, (wire, _, _) in enumerate(early_path)}
        common = next((step for step in late_path if step[0] in early_index), None)
        if common is None:
            raise CheckError("unparsed", f"clock {self.name} routes to {late} and {early} share no wire")
        _, common_least, common_largest = common
        _, _, late_largest = late_path[0]
        _, early_least, _ = early_path[0]
        return (late_largest - common_largest) - (early_least - common_least)


# sequential cells whose clock route the check can follow
SINK_TYPES = ("TRELLIS_FF", "TRELLIS_COMB", "DP16KD")
CLOCK_PORTS = ("CLK", "WCK", "CLKA", "CLKB")


def sink_wire(cell, name, port):
    """Routing wire of a clock pin, from the cell's placement."""
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"(X-?\d+/Y-?\d+)/(SLICE([A-D])\.\w+|EBR\d*)", bel)
    if not match or cell["type"] not in SINK_TYPES:
        raise CheckError("missing_delay", f"clock arrival at {name}.{port} cannot be computed "
                         f"({cell['type']} at {bel or 'no placement'})")
    tile = match.group(1)
    if cell["type"] == "DP16KD":
        return f"{tile}/J{port}_EBR"
    index = "ABCD".index(match.group(3))
    return f"{tile}/{'WCK' if port == 'WCK' else 'CLK'}{index}_SLICE"


class Design:
    def __init__(self, routed, report, database):
        self.database = database
        self.trees = {}
        self.fabric_routes = {}
        self.fabric_skews = {}
        self.fabric_bounds = {}
        self.assumed_skew = False
        modules = routed.get("modules") if isinstance(routed, dict) else None
        if not modules or len(modules) != 1:
            raise CheckError("unparsed", "routed design must hold exactly one module")
        top = next(iter(modules.values()))
        if "cells" not in top or "netnames" not in top:
            raise CheckError("unparsed", "routed design has no cells or nets")
        self.cells = top["cells"]
        self.net_name = {}
        self.net_attributes = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or not name.startswith("$")):
                    self.net_name[bit] = name
                    self.net_attributes[bit] = net.get("attributes", {})
        # FSM recoding leaves state flops with only the src of the yosys cell
        # map, so give them the file that the rest of their instance comes from.
        files = defaultdict(Counter)
        for name, cell in self.cells.items():
            if source_file(cell).endswith(".sv"):
                files[scope(name)][source_file(cell)] += 1
        for name, cell in self.cells.items():
            if "attributes" in cell and not source_file(cell).endswith(".sv") and files.get(scope(name)):
                cell["attributes"]["src"] = files[scope(name)].most_common(1)[0][0]

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            if "type" not in cell or "connections" not in cell or "port_directions" not in cell:
                raise CheckError("unparsed", f"cell {name} lacks type, connections or directions")
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.read_report(report)

    # endpoint arrivals and the cell delays of this run
    def read_report(self, report):
        if not isinstance(report, dict) or "detailed_net_timings" not in report:
            raise CheckError("unparsed", "report has no detailed_net_timings "
                             "(run nextpnr with --report and --detailed-timing-report)")
        self.arrivals = {}
        try:
            for net in report["detailed_net_timings"]:
                for end in net["endpoints"]:
                    key = (net["net"], end["cell"], end["port"])
                    low, high = end["delay"]
                    if key in self.arrivals:
                        low = min(low, self.arrivals[key][0])
                        high = max(high, self.arrivals[key][1])
                    self.arrivals[key] = (low, high)
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError("unparsed", f"report entry not understood: {error!r}")

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def arrival(self, cell, port):
        """Earliest and latest arrival at a timing endpoint, clock-to-output included."""
        bit = self.net(cell, port)
        name = self.net_name.get(bit, str(bit))
        if (name, cell, port) not in self.arrivals:
            raise CheckError("missing_delay", f"report gives no arrival for net {name} at {cell}.{port}")
        return self.arrivals[(name, cell, port)]

    # clock arrival at a sequential pin from the route of its clock net
    def clock_arrival(self, cell, port):
        """Known clock delay in ns to a pin on a primary clock net and the count
        of pips without a figure."""
        bit = self.net(cell, port)
        return self.clock_tree(bit).arrival(sink_wire(self.cells[cell], cell, port))

    def on_fabric(self, cell, port):
        return not self.net_attributes.get(self.net(cell, port), {}).get("ECP5_IS_GLOBAL")

    def fabric_route(self, cell, port):
        """Routed fabric path of the clock net of a pin, read once."""
        bit = self.net(cell, port)
        if bit not in self.fabric_routes:
            name = self.net_name.get(bit, str(bit))
            routing = self.net_attributes.get(bit, {}).get("ROUTING", "").strip()
            if not routing:
                raise CheckError("clock_unrouted", f"clock {name} of {cell} is not on a primary clock net and "
                                 "has no route in the routed design, so its skew is not bounded "
                                 "(an out-of-context run leaves the nets of its input ports unrouted)")
            self.fabric_routes[bit] = FabricRoute(name, routing, self.database)
        return self.fabric_routes[bit]

    def fabric_skew(self, late, early):
        """Routed skew between two pins of one fabric clock net, late at the
        largest figures and early at the least."""
        bit = self.net(*late)
        if self.net(*early) != bit:
            raise CheckError("unparsed", f"{late[0]}.{late[1]} and {early[0]}.{early[1]} are compared for "
                             "clock skew but are on different clock nets")
        route = self.fabric_route(*late)
        skew = route.skew(sink_wire(self.cells[late[0]], *late), sink_wire(self.cells[early[0]], *early))
        self.fabric_skews[bit] = max(self.fabric_skews.get(bit, 0.0), skew)
        return skew

    def clock_tree(self, bit):
        """Routed tree of one clock net, read once."""
        if bit not in self.trees:
            name = self.net_name.get(bit, str(bit))
            routing = self.net_attributes.get(bit, {}).get("ROUTING")
            if not routing:
                raise CheckError("missing_delay", f"clock {name} has no ROUTING in the routed design")
            self.trees[bit] = ClockTree(name, routing, self.database)
        return self.trees[bit]

    def clock_skew(self, late, early):
        """Bound on how much later the clock reaches pin late than pin early,
        both (cell, port) on one clock net."""
        if late == early:
            return 0.0
        if self.on_fabric(*late) or self.on_fabric(*early):
            return self.fabric_skew(late, early)
        late_delay, late_unknown = self.clock_arrival(*late)
        early_delay, early_unknown = self.clock_arrival(*early)
        if late_unknown or early_unknown:
            self.assumed_skew = True
            return ASSUMED_TREE_SKEW
        return late_delay - early_delay

    def tree_skew(self, cell, port="CLK"):
        """Bound on the clock skew between one pin and any other sink of its net."""
        if self.on_fabric(cell, port):
            return self.fabric_tree_skew(cell, port)
        delay, unknown = self.clock_arrival(cell, port)
        if unknown:
            self.assumed_skew = True
            return ASSUMED_TREE_SKEW
        bit = self.net(cell, port)
        arrivals = [self.clock_arrival(sink, pin)[0] for sink, pin in self.sinks.get(bit, [])
                    if self.cells[sink]["type"] in SINK_TYPES]
        return max(delay - min(arrivals), max(arrivals) - delay)

    def fabric_tree_skew(self, cell, port):
        """Largest routed skew in either sign between a pin and any other clock
        pin of its fabric clock net."""
        key = (cell, port)
        if key not in self.fabric_bounds:
            bit = self.net(cell, port)
            others = [(sink, pin) for sink, pin in self.sinks.get(bit, [])
                      if self.cells[sink]["type"] in SINK_TYPES and pin in CLOCK_PORTS]
            self.fabric_bounds[key] = max([0.0] + [max(self.fabric_skew(key, other), self.fabric_skew(other, key))
                                                   for other in others])
        return self.fabric_bounds[key]


# name every clock net and give it a period
def clock_domains(design, lpf):
    clock_pins = {"TRELLIS_FF": ["CLK"], "TRELLIS_COMB": ["WCK"], "IOLOGIC": ["CLK"],
                  "SIOLOGIC": ["CLK"], "DP16KD": ["CLKA", "CLKB"], "PDPW16KD": ["CLKW", "CLKR"],
                  "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"], "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"]}
    domain_of_net = {}
    for name, cell in design.cells.items():
        for port in clock_pins.get(cell["type"], []):
            bit = design.net(name, port)
            if bit is None or bit in domain_of_net:
                continue
            raw = design.net_name.get(bit, str(bit))
            # an unused clock input of a multiplier is tied to a constant
            if cell["type"] in ("MULT18X18D", "ALU54B") and raw in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
                continue
            base = re.sub(r"^\$glbnet\$", "", raw)
            base = re.sub(r"\$TRELLIS_IO_IN$", "", base)
            domain = CLOCK_ALIASES.get(base, base)
            if domain not in CLOCKS:
                raise CheckError("unknown_clock", f"clock net {raw} (at {name}.{port}) is not a clock of the image")
            domain_of_net[bit] = domain

    # compare the constraints and the PLL settings with the table
    for port, frequency in lpf.items():
        domain = CLOCK_ALIASES.get(port, port)
        if domain not in CLOCKS:
            raise CheckError("unknown_clock", f"constraint on {port}, which is not a clock of the image")
        if abs(CLOCKS[domain] - frequency) > 0.01:
            raise CheckError("unknown_clock", f"{port} constrained to {frequency} MHz, table says {CLOCKS[domain]}")
    for name, cell in design.cells.items():
        if cell["type"] != "EHXPLLL":
            continue
        for port, frequency in pll_outputs(design, name, cell).items():
            bit = design.net(name, port)
            for sink, _ in design.sinks.get(bit, []):
                if design.cells[sink]["type"] == "DCCA":
                    bit = design.net(sink, "CLKO")
            domain = domain_of_net.get(bit)
            if domain and abs(CLOCKS[domain] - frequency) > 0.01:
                raise CheckError("unknown_clock", f"PLL {name} {port} runs at {frequency:.2f} MHz, "
                                 f"table gives {domain} {CLOCKS[domain]} MHz")
            if domain:
                print(f"clock: {domain} from PLL {name} {port}, {frequency:.2f} MHz", flush=True)
    return domain_of_net


def pll_outputs(design, name, cell):
    parameters = cell["parameters"]

    def value(key):
        text = str(parameters.get(key, "0")).strip()
        return int(text, 2) if re.fullmatch(r"[01]{8,}", text) else int(text)

    reference = design.net(name, "CLKI")
    reference_name = design.net_name.get(reference, "")
    base = CLOCK_ALIASES.get(re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", reference_name),
                             re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", reference_name))
    if base not in CLOCKS:
        raise CheckError("unknown_clock", f"PLL {name} reference {reference_name} is not a clock of the image")
    feedback = str(parameters.get("FEEDBK_PATH", "")).strip()
    output_of = {"INT_OP": "OP", "CLKOP": "OP", "INT_OS": "OS", "CLKOS": "OS",
                 "INT_OS2": "OS2", "CLKOS2": "OS2", "INT_OS3": "OS3", "CLKOS3": "OS3"}
    if feedback not in output_of:
        raise CheckError("unparsed", f"PLL {name} feedback {feedback} not understood")
    phase_detector = CLOCKS[base] / value("CLKI_DIV")
    vco = phase_detector * value("CLKFB_DIV") * value(f"CLK{output_of[feedback]}_DIV")
    outputs = {}
    for output in ("OP", "OS", "OS2", "OS3"):
        if str(parameters.get(f"CLK{output}_ENABLE", "")).strip() == "ENABLED" or output == "OP":
            if design.net(name, f"CLK{output}") is not None:
                outputs[f"CLK{output}"] = vco / value(f"CLK{output}_DIV")
    return outputs


def wide_block_ram(cell):
    """A 36-bit DP16KD writes both data halves on port A and reads both on port B."""
    widths = []
    for side in ("A", "B"):
        text = str(cell["parameters"].get(f"DATA_WIDTH_{side}", "18")).strip()
        widths.append(int(text, 2) if re.fullmatch(r"[01]{8,}", text) else int(text))
    return 36 in widths


# classify the pins of the sequential cells
def state_pins(design, domains, name, cell):
    """Return (clock domain, data input pins) of a sequential cell, or None."""
    kind = cell["type"]
    connected = [port for port, bits in cell["connections"].items()
                 if bits and cell["port_directions"].get(port) == "input"]
    if kind == "TRELLIS_FF":
        domain = domains.get(design.net(name, "CLK"))
        data = "DI" if str(cell["parameters"].get("SD", "1")).strip() == "1" else "M"
        return [(domain, [p for p in (data, "CE", "LSR") if p in connected])]
    if kind == "TRELLIS_COMB" and str(cell["parameters"].get("MODE", "")).strip() == "DPRAM":
        domain = domains.get(design.net(name, "WCK"))
        return [(domain, [p for p in connected if p == "WD" or p == "WRE" or p.startswith("WAD")])]
    if kind == "DP16KD":
        groups = []
        for side in ("A", "B"):
            pins = [p for p in connected if not p.startswith("CLK") and p.rstrip("0123456789").endswith(side)]
            if wide_block_ram(cell):
                pins = [p for p in pins if not p.startswith("DI")]
                if side == "A":
                    pins += [p for p in connected if p.startswith("DI")]
            groups.append((domains.get(design.net(name, "CLK" + side)), pins))
        return groups
    if kind == "PDPW16KD":
        write = [p for p in connected if p.startswith(("DI", "ADW", "BE", "CEW", "CSW"))]
        read = [p for p in connected if p.startswith(("ADR", "CER", "OCER", "CSR", "RST"))]
        return [(domains.get(design.net(name, "CLKW")), write), (domains.get(design.net(name, "CLKR")), read)]
    if kind in ("IOLOGIC", "SIOLOGIC") and design.net(name, "CLK") is not None:
        domain = domains.get(design.net(name, "CLK"))
        return [(domain, [p for p in connected if p.startswith(("TXDATA", "TSDATA"))])]
    if kind == "MULT18X18D":
        groups = []
        for side in ("A", "B"):
            clock = multiplier_clock(cell, "REG_INPUT" + side + "_CLK")
            if clock:
                pins = [p for p in connected if re.fullmatch(side + r"\d+", p)]
                groups.append((domains.get(design.net(name, clock)), pins))
        return groups or None
    return None


def multiplier_clock(cell, parameter):
    """Clock pin of one register of a MULT18X18D, or None when it is bypassed."""
    value = str(cell["parameters"].get(parameter, "NONE")).strip()
    if value == "NONE":
        return None
    if value not in ("CLK0", "CLK1", "CLK2", "CLK3"):
        raise CheckError("unparsed", f"multiplier {parameter} is {value}")
    return value


def output_domain(design, domains, name, port):
    """Domain launching a cell output, 'async' for pins and PLL lock, None for logic."""
    cell = design.cells[name]
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return domains.get(design.net(name, "CLK"))
    if kind == "DP16KD":
        read_a = port.startswith("DOA") and not wide_block_ram(cell)
        return domains.get(design.net(name, "CLKA" if read_a else "CLKB"))
    if kind == "PDPW16KD":
        return domains.get(design.net(name, "CLKR"))
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port.startswith("RXDATA") and design.net(name, "CLK") is not None:
            return domains.get(design.net(name, "CLK"))
        return "async"
    if kind in ("TRELLIS_IO", "EHXPLLL"):
        return "async"
    if kind == "MULT18X18D" and port.startswith("P"):
        clock = multiplier_clock(cell, "REG_OUTPUT_CLK") or multiplier_clock(cell, "REG_PIPELINE_CLK")
        if clock:
            return domains.get(design.net(name, clock))
    return None


def logic_inputs(design, name, out_port):
    cell = design.cells[name]
    connected = [port for port, bits in cell["connections"].items()
                 if bits and cell["port_directions"].get(port) == "input"]
    if cell["type"] == "TRELLIS_RAMW":
        # A0 to D0 carry the write address, A1 to D1 the write data
        half = "0" if out_port.startswith("WADO") else "1"
        return [port for port in connected if port.endswith(half)]
    if cell["type"] != "TRELLIS_COMB":
        return connected

    # A slice half drives F and FCO from its own LUT and carry, and OFX from
    # the wide-function mux as well.
    own = ("A", "B", "C", "D", "FCI")
    if out_port in ("F", "FCO"):
        return [port for port in connected if port in own]
    return [port for port in connected if port in own + ("F1", "M", "FXA", "FXB")]


class Tracer:
    def __init__(self, design, domains):
        self.design = design
        self.domains = domains
        self.domain_memo = {}
        self.launch_memo = {}

    # domains that reach a net through logic
    def net_domains(self, bit, active=None):
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        driver = self.design.driver.get(bit)
        found = set()
        if driver:
            name, port = driver
            launched = output_domain(self.design, self.domains, name, port)
            cell = self.design.cells[name]
            if launched:
                found.add(launched)
            elif cell["type"] not in ("DCCA", "GND", "VCC"):
                active = active or set()
                if bit in active:
                    raise CheckError("unparsed", f"combinational loop through {name}")
                active.add(bit)
                if cell["type"] == "TRELLIS_COMB" and str(cell["parameters"].get("MODE", "")).strip() == "DPRAM":
                    found.add(self.domains.get(self.design.net(name, "WCK")))
                for input_port in logic_inputs(self.design, name, port):
                    found |= self.net_domains(self.design.net(name, input_port), active)
                active.discard(bit)
        self.domain_memo[bit] = found
        return found

    # every launch point of a foreign domain behind a pin
    def sources(self, cell, port, foreign):
        """Return (source cell, source port, domain, logic levels, through memory) tuples."""
        bit = self.design.net(cell, port)
        if bit is None or not self.design.driver.get(bit):
            return []
        return [(source, source_port, domain, levels, memory)
                for (source, source_port, domain, memory), levels in self.launches(bit, frozenset(foreign)).items()]

    def launches(self, bit, foreign):
        key = (bit, foreign)
        if key in self.launch_memo:
            return self.launch_memo[key]
        design = self.design
        result = {}
        self.launch_memo[key] = result
        name, out_port = design.driver[bit]
        launched = output_domain(design, self.domains, name, out_port)
        cell = design.cells[name]
        if launched:
            if launched in foreign:
                result[(name, out_port, launched, False)] = 0
            return result
        if cell["type"] in ("DCCA", "GND", "VCC"):
            return result
        if cell["type"] == "TRELLIS_COMB" and str(cell["parameters"].get("MODE", "")).strip() == "DPRAM":
            write = self.domains.get(design.net(name, "WCK"))
            if write in foreign:
                result[(name, "WCK", write, True)] = 1
        for input_port in logic_inputs(design, name, out_port):
            input_bit = design.net(name, input_port)
            if not design.driver.get(input_bit) or not self.net_domains(input_bit) & foreign:
                continue
            step = 0 if cell["type"] == "TRELLIS_RAMW" else 1
            for source, levels in self.launches(input_bit, foreign).items():
                result[source] = max(result.get(source, 0), levels + step)
        return result


def settle_arrival(design, domains, meta, family):
    """Latest arrival from a first synchronizer flop at the flop behind it,
    with the clock skew between the two taken in its worst sign."""
    bit = design.net(meta, "Q")
    arrivals = []
    for sink, port in design.sinks.get(bit, []):
        cell = design.cells[sink]
        if cell["type"] != "TRELLIS_FF" or source_file(cell) != family or port != data_pin(design, sink):
            continue
        if domains.get(design.net(sink, "CLK")) != domains.get(design.net(meta, "CLK")):
            continue
        arrivals.append(design.arrival(sink, port)[1] + design.clock_skew((meta, "CLK"), (sink, "CLK")))
    return max(arrivals) if arrivals else None


def period(domain):
    return 1000.0 / CLOCKS[domain]


def check(design, domains):
    tracer = Tracer(design, domains)
    found_by = {"gray": defaultdict(list), "single": [], "reset": defaultdict(list),
                "fifo": defaultdict(list), "held": defaultdict(list)}
    rams = []

    # find every state input reached from another domain
    for name, cell in design.cells.items():
        groups = state_pins(design, domains, name, cell)
        if not groups:
            continue
        if len({domain for domain, _ in groups}) > 1:
            rams.append((name, cell, groups))
        for domain, pins in groups:
            if domain is None:
                raise CheckError("unknown_clock", f"{name} has no clock")
            for port in pins:
                reached = tracer.net_domains(design.net(name, port))
                foreign = {d for d in reached if d != domain and d is not None}
                if not foreign:
                    continue
                if foreign == {"async"} and cell["type"] != "TRELLIS_FF":
                    continue
                classify(design, tracer, name, cell, port, domain, tracer.sources(name, port, foreign), found_by)
    report_gray(design, domains, found_by["gray"])
    report_singles(design, domains, found_by["single"])
    report_resets(design, domains, found_by["reset"])
    report_buses(design, found_by["fifo"], found_by["held"])
    report_rams(design, domains, tracer, rams, found_by["gray"])


def report_gray(design, domains, gray):
    """Skew of a Gray pointer at its first synchronizer flops, against the source period."""
    for group, bits in sorted(gray.items()):
        # Bit i counts from its source clock edge and has the clock arrival at
        # its first flop taken off, so each pair of bits adds the skew of both
        # clock trees in its worst sign.
        arrivals = [(design.arrival(meta, port), meta, source) for meta, port, source in bits]
        skew = max(late[1] - early[0] + design.clock_skew((late_source, "CLK"), (early_source, "CLK"))
                   + design.clock_skew((early_meta, "CLK"), (late_meta, "CLK"))
                   for late, late_meta, late_source in arrivals
                   for early, early_meta, early_source in arrivals)
        latest = max(arrival[1] for arrival, _, _ in arrivals)
        earliest = min(arrival[0] for arrival, _, _ in arrivals)
        source_domain = domains[design.net(bits[0][2], "CLK")]
        dest_domain = domains[design.net(bits[0][0], "CLK")]
        verdict(skew < period(source_domain), "gray", source_domain, dest_domain, skew,
                period(source_domain), group, "gray_skew",
                f"{len(bits)} bits, arrivals {earliest:.3f} to {latest:.3f} ns, clock skew included")
        check_settle(design, domains, [meta for meta, _, _ in bits], source_domain, dest_domain,
                     group, "gray pair")


def report_singles(design, domains, singles):
    for meta, port, source_domain, dest_domain, kind in sorted(singles):
        label = design.net_name.get(design.net(meta, "Q"), meta)

        # nextpnr times a pin but not a PLL lock output
        arrival = None if source_domain == "pll" else design.arrival(meta, port)[1]
        check_settle(design, domains, [meta], source_domain, dest_domain, label, kind, arrival)


def report_resets(design, domains, resets):
    for (reset_net, dest_domain), members in sorted(resets.items()):
        source_domains = sorted({domain for _, domain in members})

        # nextpnr times no path from a PLL lock output
        timed = [member for member, domain in members if domain != "pll"]
        arrival = max(design.arrival(member, "LSR")[1] for member in timed) if timed else None
        first = [member for member, _ in members if constant_data(design, member)]
        if not first:
            label = design.net_name.get(reset_net, str(reset_net))
            fail("unlisted", f"reset {label} reaches {dest_domain} flops with no constant first stage")
            continue
        label = scope(design.net_name.get(design.net(first[0], "Q"), first[0]))
        check_settle(design, domains, first, "+".join(source_domains), dest_domain,
                     label, "reset", arrival, family=RESET_FILE)


def report_buses(design, fifo_data, held):
    """Latest arrival of a handshaked word at its register, against the handshake latency."""
    for (label, source_domain, dest_domain), arrivals in sorted(fifo_data.items()):
        bound = FIFO_DATA["dest_edges"] * period(dest_domain) + FIFO_DATA["source_cycles"] * period(source_domain)
        read = design.database.cell_path("SDPRAME", "WCK", r"F[01]")
        figure = max(arrival for arrival, _ in arrivals) + read
        clock = max(skew for _, skew in arrivals)
        verdict(figure + clock < bound, "fifo", source_domain, dest_domain, figure + clock, bound, label,
                "fifo_data", f"{len(arrivals)} bits, SDPRAME WCK to F {read:.3f} ns, clock skew {clock:.3f} ns")
    for (index, source_domain, dest_domain), arrivals in sorted(held.items()):
        entry = HELD_BUSES[index]
        bound = entry["dest_edges"] * period(dest_domain) + entry["source_cycles"] * period(source_domain)
        figure = max(arrival + skew for arrival, skew in arrivals)
        verdict(figure < bound, "held bus", source_domain, dest_domain, figure, bound, entry["name"],
                "held_bus", f"{len(arrivals)} bits, clock skew included")


def ram_sides(design, name, cell):
    """(write side, read side) letters of a block RAM with a port in each domain."""
    if cell["type"] == "PDPW16KD":
        return "W", "R"
    if wide_block_ram(cell):
        return "A", "B"
    writes = [side for side in ("A", "B") if not constant_input(design, name, f"WE{side}")]
    if len(writes) != 1:
        return None
    return writes[0], "B" if writes[0] == "A" else "A"


def constant_input(design, name, port):
    bit = design.net(name, port)
    driver = design.driver.get(bit)
    return bit is None or not driver or design.cells[driver[0]]["type"] in ("GND", "VCC") or \
        design.net_name.get(bit, "").startswith(("$PACKER_GND", "$PACKER_VCC"))


def read_latency(design, domains, firsts, ram, side):
    """Fewest destination edges from a first synchronizer flop taking the
    pointer to the block RAM taking a read address or enable on side."""
    domain = domains.get(design.net(firsts[0], "CLK"))
    targets = {(ram, port) for port in design.cells[ram]["connections"]
               if port.rstrip("0123456789").endswith(side) and port.startswith(("AD", "CE", "OCE", "CS"))}
    edges = {first: 1 for first in firsts}
    frontier = list(firsts)
    for _ in range(RAM_SEARCH_FLOPS):
        flops = []
        while frontier:
            name = frontier.pop()
            for bit in [b for port, bits in design.cells[name]["connections"].items()
                        if design.cells[name]["port_directions"].get(port) == "output" for b in bits]:
                for sink, port in design.sinks.get(bit, []):
                    if (sink, port) in targets:
                        return edges[name]
                    if sink in edges:
                        continue
                    sink_type = design.cells[sink]["type"]
                    if sink_type == "TRELLIS_FF" and domains.get(design.net(sink, "CLK")) == domain:
                        edges[sink] = edges[name] + 1
                        flops.append(sink)
                    elif sink_type == "TRELLIS_COMB":
                        edges[sink] = edges[name]
                        frontier.append(sink)
        frontier = flops
    return None


def report_rams(design, domains, tracer, rams, gray):
    """A block RAM read in another domain must wait for the pointer that
    announces its word, for longer than the RAM takes to store the word."""
    for name, cell, port_groups in rams:
        if cell["type"] == "TRELLIS_COMB":
            continue

        if not ram_in_buffer(design, tracer, name):
            fail("unlisted", f"block RAM {name} has ports in {port_groups[0][0]} and {port_groups[1][0]} "
                 "and is not addressed by a dual-clock buffer")
            continue
        sides = ram_sides(design, name, cell)
        if sides is None:
            fail("unlisted", f"block RAM {name} does not write on exactly one of its two ports")
            continue
        write, read = sides
        write_clock, read_clock = "CLK" + write, "CLK" + read
        source_domain = domains[design.net(name, write_clock)]
        dest_domain = domains[design.net(name, read_clock)]

        # the pointer that announces a word, nearest to the RAM in the hierarchy
        def nearness(group):
            return len(os.path.commonprefix([group.split("."), name.split(".")]))
        pointers = [(nearness(group), group) for group, bits in gray.items()
                    if domains[design.net(bits[0][2], "CLK")] == source_domain
                    and domains[design.net(bits[0][0], "CLK")] == dest_domain]
        if not pointers:
            fail("ram_data", f"block RAM {name}: no Gray pointer from {source_domain} to {dest_domain} "
                 "announces its words")
            continue
        group = max(pointers)[1]
        bits = gray[group]
        lead = BUFFER_LEAD[source_file(design.cells[bits[0][2]])]
        edges = read_latency(design, domains, [meta for meta, _, _ in bits], name, read)
        if edges is None:
            fail("ram_data", f"block RAM {name}: its {dest_domain} port is not reached from the first "
                 f"flops of {group} within {RAM_SEARCH_FLOPS} flops, so a read may not wait for the word")
            continue

        # The database has no figure from one port to the other, so take the
        # write port's own clock-to-output through the array as the time to
        # store a word, and add the read port's address setup.
        variant = "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG"
        store = design.database.cell_path(variant, write_clock, rf"DO{write}\d+") + \
            design.database.cell_setup(variant, read_clock, rf"AD{read}\d+")

        # A late write clock at the RAM and an early read clock both shorten
        # the time between the write and the read.
        clock = max(design.clock_skew((name, write_clock), (source, "CLK"))
                    + design.clock_skew((meta, "CLK"), (name, read_clock)) for meta, _, source in bits)
        earliest = min(design.arrival(meta, port)[0] for meta, port, _ in bits)
        bound = lead * period(source_domain) + edges * period(dest_domain) + earliest
        verdict(store + clock < bound, "ram", source_domain, dest_domain, store + clock, bound, name, "ram_data",
                f"{group}, {lead} + {edges} cycles and pointer arrival {earliest:.3f} ns, "
                f"store {store:.3f} ns, clock skew {clock:.3f} ns")


def data_pin(design, name):
    return "DI" if str(design.cells[name]["parameters"].get("SD", "1")).strip() == "1" else "M"


def constant_data(design, name):
    return constant_input(design, name, data_pin(design, name))


def check_settle(design, domains, metas, source_domain, dest_domain, label, kind, arrival=None,
                 family=SYNC_FILE):
    """Arrival from the first synchronizer flop at the second, against a third of the period."""
    limit = SETTLE_FRACTION * period(dest_domain)
    worst = 0.0
    for meta in metas:
        settle = settle_arrival(design, domains, meta, family)
        if settle is None:
            fail("no_second_stage", f"{label}: first flop {meta} has no second flop in {dest_domain}")
            return
        worst = max(worst, settle)
    note = "first to second flop, clock skew included"
    if arrival is not None:
        note += f", arrival at first flop {arrival:.3f} ns"
    verdict(worst < limit, kind, source_domain, dest_domain, worst, limit, label, "settle_distance", note)


def ram_in_buffer(design, tracer, ram):
    """Whether a pointer of a dual-clock buffer addresses a RAM."""
    cell = design.cells[ram]
    address = [port for port in cell["connections"]
               if port.startswith("AD") or (cell["type"] == "TRELLIS_COMB" and port in ("A", "B", "C", "D", "WAD0",
                                                                                    "WAD1", "WAD2", "WAD3"))]
    drivers = set()
    for port in address:
        if design.net(ram, port) is None:
            continue
        if port.startswith("WAD"):
            # the write address reaches a LUT RAM through its RAMW half
            upstream = design.driver.get(design.net(ram, port))
            if upstream is None:
                continue
            cells = [(upstream[0], input_port) for input_port in logic_inputs(design, upstream[0], upstream[1])]
        else:
            cells = [(ram, port)]
        for owner, pin in cells:
            for found in tracer.sources(owner, pin, frozenset(CLOCKS)):
                drivers.add(source_file(design.cells[found[0]]))
    # Enables from the surrounding logic may gate an address, so a pointer of
    # the buffer on the address is enough.
    return bool(drivers & set(BUFFER_FILES))


def classify(design, tracer, name, cell, port, domain, found, found_by):
    family = source_file(cell)
    label = design.net_name.get(design.net(name, "Q"), name) if cell["type"] == "TRELLIS_FF" else name
    source_domains = sorted({f[2] for f in found})
    what = f"{label} ({port}) in {domain} from {', '.join(source_domains)}"

    # reset synchronizers, through their asynchronous reset
    if family == RESET_FILE and port == "LSR" and \
            str(cell["parameters"].get("SRMODE", "")).strip() == "ASYNC":
        for source, _, source_domain, _, _ in found:
            if design.cells[source]["type"] == "EHXPLLL":
                source_domain = "pll"
            found_by["reset"][(design.net(name, "LSR"), domain)].append((name, source_domain))
        return

    # first flops of sync_bits
    if family == SYNC_FILE and port == data_pin(design, name):
        for source, _, source_domain, levels, _ in found:
            source_family = source_file(design.cells[source])
            if levels:
                fail("logic_before_sync", f"{what}: {levels} logic levels between {source} and the first flop")
            elif source_family in BUFFER_FILES and source_domain != "async":
                found_by["gray"][scope(label)].append((name, port, source))
            elif source_domain == "async":
                origin = "pll" if design.cells[source]["type"] == "EHXPLLL" else "pin"
                found_by["single"].append((name, port, origin, domain, "async in"))
            else:
                kind = "toggle" if source_family == PULSE_FILE else "level"
                found_by["single"].append((name, port, source_domain, domain, kind))
        return

    # held buses
    held_pins = [data_pin(design, name), "CE"] if cell["type"] == "TRELLIS_FF" else []
    if held_pins and str(cell["parameters"].get("SRMODE", "")).strip() != "ASYNC":
        held_pins.append("LSR")
    for index, entry in enumerate(HELD_BUSES):
        if family == entry["dest_file"] and re.search(entry["dest_cell"], name + " " + label) and \
                port in held_pins and all(held_source(design, f[0], entry) for f in found):
            arrival = design.arrival(name, port)[1] + design.tree_skew(name)
            for source, _, source_domain, _, _ in found:
                found_by["held"][(index, source_domain, domain)].append((arrival, design.tree_skew(source)))
            return

    # read registers of LUT RAM buffers, which yosys names after its own map
    if found and all(f[4] and ram_in_buffer(design, tracer, f[0]) for f in found):
        arrival = design.arrival(name, port)[1]
        for source, _, source_domain, _, _ in found:
            skew = design.tree_skew(source, "WCK") + design.tree_skew(name)
            found_by["fifo"][(scope(name), source_domain, domain)].append((arrival, skew))
        return

    # pins into ordinary logic belong to the interface budgets
    if source_domains == ["async"] and cell["type"] == "TRELLIS_FF" and port != "LSR":
        return

    fail("unlisted", f"{what} is outside every crossing cell "
         f"(from {', '.join(sorted({f[0] for f in found})[:4])})")


def held_source(design, source, entry):
    """Whether a launching cell is the source register of a held-bus entry."""
    cell = design.cells[source]
    if source_file(cell) != entry["source_file"]:
        return False
    if "source_cell" not in entry:
        return True
    label = design.net_name.get(design.net(source, "Q"), "") if cell["type"] == "TRELLIS_FF" else ""
    return bool(re.search(entry["source_cell"], source + " " + label))


def main():
    parser = argparse.ArgumentParser(description="Bound the clock-domain crossings of a routed design")
    parser.add_argument("--routed", required=True, help="nextpnr --write output")
    parser.add_argument("--report", required=True, help="nextpnr --report output with --detailed-timing-report")
    parser.add_argument("--lpf", help="constraints with the FREQUENCY of every pin clock")
    parser.add_argument("--timing-database", default=TIMING_DATABASE,
                        help="Trellis timing folder of the speed grade (interconnect.json, cells.json)")
    args = parser.parse_args()

    design = None
    try:
        lpf = read_lpf(args.lpf) if args.lpf else {}
        print(f"crossings: reading {args.timing_database}", flush=True)
        database = TimingDatabase(args.timing_database)
        print(f"crossings: reading {args.routed}", flush=True)
        routed = load_json(args.routed, "routed design")
        print(f"crossings: reading {args.report}", flush=True)
        report = load_json(args.report, "timing report")
        design = Design(routed, report, database)
        domains = clock_domains(design, lpf)
        for domain in sorted(set(domains.values())):
            print(f"clock: {domain} {CLOCKS[domain]:.2f} MHz, period {period(domain):.3f} ns", flush=True)
        print(f"crossings: tracing {len(design.cells)} cells", flush=True)
        check(design, domains)
    except CheckError as error:
        fail(error.fault, str(error))

    if passes + failures == 0:
        fail("no_crossings", "no crossing found, so nothing was checked")
    if design is not None and design.assumed_skew:
        print(f"crossings: the timing database has no clock-tree pips, so every clock skew on one net "
              f"is the assumed {ASSUMED_TREE_SKEW:.3f} ns", flush=True)
    if design is not None:
        for bit, skew in sorted(design.fabric_skews.items()):
            print(f"crossings: clock {design.net_name.get(bit, bit)} is routed on general fabric, "
                  f"worst routed skew {skew:.3f} ns", flush=True)
    print(f"{passes} passed, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    # Deep carry chains recurse far, so run on a thread with a large stack.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
