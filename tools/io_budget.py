#!/usr/bin/env python3
# Pin timing of the external interfaces from a routed design
import argparse
import json
import os
import re
import sys
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import CLOCK_ALIASES, CheckError, Design, TimingDatabase, load_json  # noqa: E402

TRELLIS = "/usr/local/share/trellis"
SPEED_GRADE = "ECP5/timing/speed_7"

# Every port of the image belongs to one interface, and each side of its
# pins (in, out, enable) must be built from one of the kinds listed.
INTERFACES = [
    ("ADC data", r"adc_d\[\d+\]", {"in": ["IDDRX1F"]}),
    ("ADC clock", r"adc_clk", {"in": ["clock"]}),
    ("RGMII receive", r"rgmii_rxd\[\d\]|rgmii_rx_ctl", {"in": ["IDDRX1F"]}),
    ("RGMII receive clock", r"rgmii_rxc", {"in": ["clock"]}),
    ("RGMII transmit", r"rgmii_txd\[\d\]|rgmii_tx_ctl|rgmii_txc", {"out": ["ODDRX1F"]}),
    ("SRAM address and control", r"sram_a\[\d+\]|sram_(ce|we|oe)_n", {"out": ["output register"]}),
    ("SRAM data", r"sram_dq\[\d+\]",
     {"in": ["input register"], "out": ["output register", "constant"], "enable": ["tristate register"]}),
    ("SRAM clock", r"sram_clk", {"out": ["ODDRX1F"]}),
    ("SRAM held controls", r"sram_(adv_ld|bw_n\[\d\]|cke_n|zz)", {"out": ["constant"]}),
    ("Tuner SPI", r"tuner_spi_(sclk|mosi|cs_n|miso)", {"out": ["fabric register"], "in": ["unused"]}),
    ("ADC SPI", r"adc_spi_(sclk|mosi|cs_n|miso)", {"out": ["fabric register"], "in": ["unused"]}),
    ("Flash", r"flash_(cs_n|d0|d1)", {"out": ["fabric register"], "in": ["fabric register"]}),
    ("Flash clock", r"USRMCLK", {"out": ["fabric register"]}),
    ("Flash held lines", r"flash_d[23]", {"out": ["constant"]}),
    ("1PPS", r"gps_pps", {"in": ["fabric register"]}),
    ("PHY reset", r"phy_reset_n", {"out": ["fabric register"]}),
    ("PHY management", r"mdc|mdio|phy_int_n", {"out": ["constant"], "in": ["fabric register", "unused"]}),
    ("Status inputs", r"tuner_lock|fe_power_good", {"in": ["fabric register", "unused"]}),
    ("Held and slow outputs", r"tuner_reset_n|fe_power_en|adc_reset|test_point\[\d\]|led\[\d\]",
     {"out": ["fabric register", "constant"]}),
    ("Reference clock", r"clk_ref25", {"in": ["clock"]}),
]

IOLOGIC_KINDS = ("IDDRX1F", "ODDRX1F", "input register", "output register", "tristate register")

# The interconnect database has no class for the hops between the I/O cells
# and the routing next to them, and nextpnr gives each such pip this
# placeholder. Any other pip without a database figure is a failure.
HOP_PLACEHOLDER = 50
IO_HOP = re.compile(r".*(_PIO|_IOLOGIC|_SIOLOGIC|_CCLK)|J?(PADD[IOT]|DI|INDD|IOLDO|IOLTO)[A-D]?")

# largest difference from nextpnr's own figure of a route, in ns
REPORT_TOLERANCE = 0.0015

failures = 0
passes = 0


def fail(fault, message):
    global failures
    failures += 1
    print(f"FAIL [{fault}] {message}", flush=True)


def load_pip_classes(trellis):
    """Import the pip classifier of the Trellis timing tools in place."""
    folder = f"{trellis}/timing/util"
    if not os.path.isfile(f"{folder}/pip_classes.py"):
        raise CheckError("missing_file", f"Trellis pip classifier {folder}/pip_classes.py not found")

    # The classifier only needs tile positions, which are in the wire names,
    # so give it a tiles module that does not need pytrellis.
    tiles = types.ModuleType("tiles")

    def pos_from_name(name, chip_size, row_bias, col_bias):
        match = re.match(r"R(\d+)C(\d+)", name)
        return int(match.group(1)), int(match.group(2))

    tiles.pos_from_name = pos_from_name
    sys.modules["tiles"] = tiles
    sys.path.insert(0, folder)
    try:
        import pip_classes
    except ImportError as error:
        raise CheckError("missing_file", f"Trellis pip classifier in {folder} does not load: {error}")
    return pip_classes


class Router:
    """Route delays of data nets, summed pip by pip as nextpnr-ecp5 does."""

    def __init__(self, design, database, pip_classes):
        self.design = design
        self.database = database
        self.pip_classes = pip_classes
        self.routes = {}

    def routing(self, bit):
        if bit in self.routes:
            return self.routes[bit]
        name = self.design.net_name.get(bit, str(bit))
        text = self.design.net_attributes.get(bit, {}).get("ROUTING")
        if not text:
            raise CheckError("missing_route", f"net {name} has no ROUTING in the routed design")
        fields = text.split(";")
        uphill = {fields[index]: fields[index + 1] for index in range(0, len(fields) - 2, 3)}
        fanout = {}
        for pip in uphill.values():
            if pip:
                source, _ = self.pip_wires(name, pip)
                fanout[source] = fanout.get(source, 0) + 1
        self.routes[bit] = (name, uphill, fanout)
        return self.routes[bit]

    @staticmethod
    def pip_wires(net, pip):
        match = re.fullmatch(r"X(-?\d+)/Y(-?\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)", pip)
        if not match:
            raise CheckError("unparsed", f"pip {pip} of net {net} not understood")
        x, y = int(match.group(1)), int(match.group(2))
        source = f"X{x + int(match.group(3))}/Y{y + int(match.group(4))}/{match.group(5)}"
        sink = f"X{x + int(match.group(6))}/Y{y + int(match.group(7))}/{match.group(8)}"
        return source, sink

    def pip_class(self, source, sink):
        """Class name, or 'zero' for the pips that nextpnr takes as free, or None."""
        source_x, source_y, source_base = re.fullmatch(r"X(-?\d+)/Y(-?\d+)/(.+)", source).groups()
        sink_x, sink_y, sink_base = re.fullmatch(r"X(-?\d+)/Y(-?\d+)/(.+)", sink).groups()
        # nextpnr takes carry and wide-function pips as free. Its test on the
        # name also frees every pip leaving F5, a LUT output, and the sum
        # follows it so that the two figures agree.
        if "FCO" in source_base or "FCI" in sink_base:
            return "zero"
        if "F5" in source_base or "FX" in source_base or "FXA" in sink_base or "FXB" in sink_base:
            return "zero"
        source_base = source_base.replace("JCLK", "CLK")
        try:
            name = self.pip_classes.get_pip_class(f"R{source_y}C{source_x}_{source_base}",
                                                  f"R{sink_y}C{sink_x}_{sink_base}")
        except (AssertionError, ValueError, IndexError, AttributeError):
            name = None
        return name if name in self.database.pips else None

    def delay(self, bit, sink):
        """Route from the driver of a net to one of its sink wires, as
        (fastest ps, slowest ps, pip count, hops at the placeholder)."""
        name, uphill, fanout = self.routing(bit)
        if sink not in uphill:
            raise CheckError("missing_route", f"net {name} is not routed to {sink}")
        fastest = slowest = pips = hops = 0
        wire = sink
        for _ in range(10000):
            pip = uphill.get(wire)
            if pip is None:
                raise CheckError("missing_route", f"net {name} breaks at {wire} on the way to {sink}")
            if not pip:
                return fastest, slowest, pips, hops
            source, bound = self.pip_wires(name, pip)
            if bound != wire:
                raise CheckError("unparsed", f"pip {pip} of net {name} does not drive {wire}")
            kind = self.pip_class(source, wire)
            pips += 1
            if kind is None:
                if not (IO_HOP.fullmatch(source.rsplit("/", 1)[1]) or IO_HOP.fullmatch(wire.rsplit("/", 1)[1])):
                    raise CheckError("unknown_pip", f"net {name}: pip {pip} has no class in the "
                                     "interconnect database")
                hops += 1
                fastest += HOP_PLACEHOLDER
                slowest += HOP_PLACEHOLDER
            elif kind != "zero":
                # take the pip as nextpnr's chip database holds it, the corner
                # value times 1.1 and the fanout term, each cut to a picosecond
                entry = self.database.pips[kind]
                count = fanout.get(source, 0)
                try:
                    fastest += int(entry["delay"][0] * 1.1) + count * int(entry["fanout"][0])
                    slowest += int(entry["delay"][2] * 1.1) + count * int(entry["fanout"][2])
                except (KeyError, TypeError, IndexError):
                    raise CheckError("unparsed", f"pip class {kind} not understood")
            wire = source
        raise CheckError("unparsed", f"net {name} route to {sink} does not end")


def bel_of(cell, name):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"(X-?\d+/Y-?\d+)/(\w+?)([A-D]?)(\.(FF|K)([01]))?", bel)
    if not match:
        raise CheckError("missing_route", f"cell {name} is not placed ({bel or 'no NEXTPNR_BEL'})")
    return match.group(1), match.group(2), match.group(3), match.group(6)


def pin_wire(design, name, port):
    """Routing wire of a cell pin, from its placement."""
    cell = design.cells[name]
    tile, kind, letter, flop = bel_of(cell, name)
    if cell["type"] == "TRELLIS_IO":
        base = {"I": "PADDO", "T": "PADDT", "O": "JPADDI", "IOLDO": "IOLDO", "IOLTO": "IOLTO"}[port]
        return f"{tile}/{base}{letter}_PIO"
    if cell["type"] in ("TRELLIS_FF", "TRELLIS_COMB") and flop is not None:
        index = "ABCD".index(letter) * 2 + int(flop)
        return f"{tile}/{port}{index}_SLICE"
    if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
        prefix = "" if port == "PADDI" else "J"
        return f"{tile}/{prefix}{port}{letter}_{cell['type']}"
    if cell["type"] == "USRMCLK" and port == "PADDO":
        return f"{tile}/JPADDO_CCLK"
    raise CheckError("missing_route", f"no routing wire known for {name}.{port} ({cell['type']})")


class Cells:
    """Cell delays of the speed grade in ns, as (fastest, slowest)."""

    def __init__(self, database):
        self.table = database.cells

    def path(self, variant, source, sinks):
        found = [entry for entry in self.table.get(variant, [])
                 if entry.get("type") == "IOPath" and entry.get("from_pin") == source
                 and re.fullmatch(sinks, entry.get("to_pin", ""))]
        if not found:
            raise CheckError("missing_delay", f"cell timing database has no {variant} {source} to {sinks}")
        try:
            values = [value for entry in found for value in entry["rising"] + entry["falling"]]
            return min(values) / 1000.0, max(values) / 1000.0
        except (KeyError, TypeError):
            raise CheckError("unparsed", f"cell timing of {variant} not understood")

    def check(self, variant, pin):
        """Largest setup and hold of a data pin."""
        found = [entry for entry in self.table.get(variant, [])
                 if entry.get("type") == "SetupHold" and entry.get("pin") == pin]
        if not found:
            raise CheckError("missing_delay", f"cell timing database has no {variant} setup of {pin}")
        try:
            return max(max(entry["setup"]) for entry in found) / 1000.0, \
                max(max(entry["hold"]) for entry in found) / 1000.0
        except (KeyError, TypeError, ValueError):
            raise CheckError("unparsed", f"cell timing of {variant} not understood")


def clock_name(design, name, port="CLK"):
    bit = design.net(name, port)
    raw = design.net_name.get(bit, "none")
    base = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", raw)
    return CLOCK_ALIASES.get(base, base)


def constant_net(design, bit):
    if bit is None:
        return True
    name = design.net_name.get(bit, "")
    driver = design.driver.get(bit)
    return name.startswith(("$PACKER_GND", "$PACKER_VCC")) or name.endswith("$const") or driver is None or \
        design.cells[driver[0]]["type"] in ("GND", "VCC")


def parameter(cell, key):
    return str(cell["parameters"].get(key, "")).strip()


def data_pin(cell):
    return "DI" if parameter(cell, "SD") in ("1", "") else "M"


class Budget:
    def __init__(self, design, router, cells):
        self.design = design
        self.router = router
        self.cells = cells

    def buffer(self, io_cell, source, sink):
        io_type = self.design.cells[io_cell].get("attributes", {}).get("IO_TYPE", "")
        if not io_type:
            raise CheckError("missing_delay", f"{io_cell} has no IO_TYPE")
        return self.cells.path(f"PIO:IOTYPE={io_type}", source, sink)

    def compare(self, bit, cell, port, slowest, launch):
        """nextpnr's own figure for the route, where its report has one."""
        name = self.design.net_name.get(bit, str(bit))
        if (name, cell, port) not in self.design.arrivals:
            return "not in the report"
        reported = self.design.arrivals[(name, cell, port)][1]
        expected = slowest / 1000.0 + launch
        if abs(reported - expected) > REPORT_TOLERANCE:
            raise CheckError("report_mismatch", f"net {name} to {cell}.{port}: report gives {reported:.3f} ns, "
                             f"the pips give {expected:.3f} ns")
        return "report agrees"

    def hop(self, bit, cell, port):
        fastest, slowest, _, hops = self.router.delay(bit, pin_wire(self.design, cell, port))
        return fastest / 1000.0, slowest / 1000.0, hops

    # pad to the first register
    def input_side(self, port_name, io_cell):
        design = self.design
        bit = design.net(io_cell, "O")
        sinks = design.sinks.get(bit, []) if bit is not None else []
        if not sinks:
            return [dict(kind="unused", note="no load")]
        pad = self.buffer(io_cell, "PAD", "PADDI")
        rows = []
        for sink, sink_port in sinks:
            cell = design.cells[sink]
            kind = cell["type"]
            if kind in ("DCCA", "EHXPLLL") and sink_port in ("CLKI", "CLK"):
                rows.append(dict(kind="clock", register=sink, note=f"{kind} {sink_port}"))
                continue
            if kind in ("IOLOGIC", "SIOLOGIC") and sink_port == "PADDI":
                rows.append(self.input_iologic(bit, io_cell, sink, pad))
                continue
            if kind == "TRELLIS_FF" and sink_port == data_pin(cell):
                fastest, slowest, pips, hops = self.router.delay(bit, pin_wire(design, sink, sink_port))
                note = self.compare(bit, sink, sink_port, slowest, 0.0)
                setup, hold = self.cells.check("SLOGICB", f"{sink_port}0")
                rows.append(dict(kind="fabric register", register=sink, clock=clock_name(design, sink),
                                 figure=[pad[0] + fastest / 1000.0, pad[1] + slowest / 1000.0],
                                 route=[fastest / 1000.0, slowest / 1000.0], pips=pips, hops=hops,
                                 setup=setup, hold=hold, note=note))
                continue
            raise CheckError("unclassified", f"{port_name}: pad reaches {sink}.{sink_port} ({kind}), "
                             "which is not a register data input")
        return rows

    def input_iologic(self, bit, io_cell, logic, pad):
        cell = self.design.cells[logic]
        used = {port for port, bits in cell["connections"].items() if bits}
        if "IDDRX1" in parameter(cell, "MODE") and used & {"RXDATA0", "RXDATA1"}:
            kind, variant, outputs = "IDDRX1F", "IOLOGIC:MODE=IDDRX1F", ["RXDATA0", "RXDATA1"]
        elif parameter(cell, "FF.INREGMODE") == "FF" and "INFF" in used:
            kind, variant, outputs = "input register", "IOLOGIC:MODE=IREG", ["INFF"]
        else:
            raise CheckError("unclassified", f"{logic} takes the pad of {io_cell} but holds no input register")
        hop = self.hop(bit, logic, "PADDI")
        setup, hold = self.cells.check(variant, "DI")
        return dict(kind=kind, register=logic, clock=clock_name(self.design, logic),
                    figure=[pad[0] + hop[0], pad[1] + hop[1]], hops=hop[2], setup=setup, hold=hold,
                    fabric=self.fabric_from(logic, variant, outputs))

    # last register to the pad
    def output_side(self, port_name, io_cell, pad_pin, logic_pin):
        design = self.design
        if design.net(io_cell, logic_pin) is not None:
            bit = design.net(io_cell, logic_pin)
            logic, logic_port = design.driver.get(bit, (None, None))
            if logic is None or design.cells[logic]["type"] not in ("IOLOGIC", "SIOLOGIC"):
                raise CheckError("unclassified", f"{port_name}: {io_cell}.{logic_pin} is not driven by its IOLOGIC")
            return [self.output_iologic(port_name, bit, io_cell, logic, logic_port, pad_pin)]
        bit = design.net(io_cell, pad_pin)
        if constant_net(design, bit):
            return [dict(kind="constant", note=design.net_name.get(bit, "unconnected"))]
        driver, driver_port = design.driver[bit]
        cell = design.cells[driver]
        if cell["type"] != "TRELLIS_FF" or driver_port != "Q":
            raise CheckError("unclassified", f"{port_name}: {io_cell}.{pad_pin} is driven by {driver}.{driver_port} "
                             f"({cell['type']}), not by a register")
        pad = self.buffer(io_cell, {"I": "PADDO", "T": "PADDT"}[pad_pin], "PAD")
        return [self.fabric_output(bit, io_cell, pad_pin, driver, pad)]

    def fabric_output(self, bit, sink, sink_port, driver, pad):
        launch = self.cells.path("SLOGICB", "CLK", r"Q[01]")
        fastest, slowest, pips, hops = self.router.delay(bit, pin_wire(self.design, sink, sink_port))
        note = self.compare(bit, sink, sink_port, slowest, launch[1])
        return dict(kind="fabric register", register=driver, clock=clock_name(self.design, driver),
                    figure=[launch[0] + fastest / 1000.0 + pad[0], launch[1] + slowest / 1000.0 + pad[1]],
                    route=[fastest / 1000.0, slowest / 1000.0], pips=pips, hops=hops, note=note)

    def output_iologic(self, port_name, bit, io_cell, logic, logic_port, pad_pin):
        cell = self.design.cells[logic]
        used = {port for port, bits in cell["connections"].items() if bits}
        if logic_port == "IOLTO" and parameter(cell, "TSREG.OUTREGMODE") == "FF" and "TSDATA0" in used:
            kind, variant, inputs = "tristate register", "IOLOGIC:MODE=TSREG", ["TSDATA0"]
        elif logic_port == "IOLDO" and "ODDRX1" in parameter(cell, "MODE") and used >= {"TXDATA0", "TXDATA1"}:
            kind, variant, inputs = "ODDRX1F", "IOLOGIC:MODE=ODDRX1F", ["TXDATA0", "TXDATA1"]
        elif logic_port == "IOLDO" and parameter(cell, "OUTREG.OUTREGMODE") == "FF" and "TXDATA0" in used:
            kind, variant, inputs = "output register", "IOLOGIC:MODE=OREG", ["TXDATA0"]
        else:
            raise CheckError("unclassified", f"{port_name}: {logic}.{logic_port} holds no output register")
        launch = self.cells.path(variant, "CLK", logic_port)
        hop = self.hop(bit, io_cell, logic_port)
        pad = self.buffer(io_cell, "PADDT" if logic_port == "IOLTO" else "PADDO", "PAD")
        return dict(kind=kind, register=logic, clock=clock_name(self.design, logic),
                    figure=[launch[0] + hop[0] + pad[0], launch[1] + hop[1] + pad[1]], hops=hop[2],
                    fabric=self.fabric_to(logic, inputs))

    # The report leaves out some arcs from an IOLOGIC into a LUT, and it
    # launches the others 0.5 ns after the clock whatever the cell database
    # says. The arrivals at the first fabric pins are therefore summed from
    # the pips and the database, and not compared with the report.
    def fabric_from(self, logic, variant, outputs):
        arrivals = []
        for port in outputs:
            bit = self.design.net(logic, port)
            launch = self.cells.path(variant, "CLK", port)
            for sink, sink_port in self.design.sinks.get(bit, []) if bit is not None else []:
                fastest, slowest, _, _ = self.router.delay(bit, pin_wire(self.design, sink, sink_port))
                arrivals.append((launch[0] + fastest / 1000.0, launch[1] + slowest / 1000.0))
        return [min(a[0] for a in arrivals), max(a[1] for a in arrivals)] if arrivals else None

    # nextpnr's arrival at the data pins of an IOLOGIC register
    def fabric_to(self, logic, inputs):
        arrivals = [self.design.arrival(logic, port) for port in inputs
                    if not constant_net(self.design, self.design.net(logic, port))]
        return [min(a[0] for a in arrivals), max(a[1] for a in arrivals)] if arrivals else None


def interface_of(port_name):
    for name, pattern, sides in INTERFACES:
        if re.fullmatch(pattern, port_name):
            return name, sides
    raise CheckError("unclassified", f"port {port_name} belongs to no interface of the budget")


def read_lpf(path):
    """Sites and I/O types of the pin plan."""
    try:
        text = open(path).read()
    except FileNotFoundError:
        raise CheckError("missing_file", f"constraints {path} not found")
    sites, types_ = {}, {}
    for statement in text.split(";"):
        statement = re.sub(r"#.*", "", statement).strip()
        if not statement or statement.upper().startswith(("FREQUENCY", "BLOCK", "SYSCONFIG")):
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', statement)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*)', statement)
        if match:
            found = re.search(r"IO_TYPE=(\w+)", match.group(2))
            if found:
                types_[match.group(1)] = found.group(1)
            continue
        raise CheckError("unparsed", f"constraint not understood: {statement}")
    return sites, types_


def port_cells(design, ports):
    """TRELLIS_IO cell of every top-level port bit."""
    pad_of = {}
    for name, cell in design.cells.items():
        if cell["type"] == "TRELLIS_IO":
            bits = cell["connections"].get("B", [])
            if not bits:
                raise CheckError("unclassified", f"I/O cell {name} is tied to no port")
            pad_of[bits[0]] = name
    found = []
    for port, entry in sorted(ports.items()):
        bits = entry.get("bits", [])
        for index, bit in enumerate(bits):
            label = port if len(bits) == 1 else f"{port}[{index}]"
            if bit not in pad_of:
                raise CheckError("unclassified", f"port {label} has no I/O cell")
            found.append((label, entry.get("direction"), pad_of.pop(bit)))
    for name in pad_of.values():
        raise CheckError("unclassified", f"I/O cell {name} is tied to no port")
    return found


def verdict_line(row):
    figure = row.get("figure")
    text = f"{row['port']:<16} {row['side']:<6} {row['kind']:<17}"
    if figure:
        text += f" {figure[0]:6.3f} to {figure[1]:6.3f} ns"
        text += f"  {row['clock']}"
        if "route" in row:
            text += f", route {row['route'][0]:.3f} to {row['route'][1]:.3f} ns over {row['pips']} pips"
        if row.get("hops"):
            text += f", {row['hops']} I/O hops"
        if "setup" in row:
            text += f", setup {row['setup']:.3f} hold {row['hold']:.3f}"
        if row.get("fabric"):
            text += f", fabric {row['fabric'][0]:.3f} to {row['fabric'][1]:.3f} ns"
    if row.get("note"):
        text += f"  ({row['note']})"
    return text


def summarize(rows):
    groups = {}
    for row in rows:
        groups.setdefault((row["interface"], row["side"]), []).append(row)
    summary = []
    for (interface, side), members in groups.items():
        timed = [row for row in members if row.get("figure")]
        kinds = {}
        for row in members:
            kinds.setdefault(row["kind"], set()).add(row["port"])
        entry = {"interface": interface, "side": side, "bits": len({row["port"] for row in members}),
                 "kinds": {kind: len(ports) for kind, ports in sorted(kinds.items())}}
        if timed:
            entry["best"] = min(row["figure"][0] for row in timed)
            entry["worst"] = max(row["figure"][1] for row in timed)
            entry["skew"] = entry["worst"] - min(row["figure"][1] for row in timed)
            entry["clocks"] = sorted({row["clock"] for row in timed})
            fabric = [row["fabric"] for row in timed if row.get("fabric")]
            if fabric:
                entry["fabric"] = [min(f[0] for f in fabric), max(f[1] for f in fabric)]
        summary.append(entry)
    return summary


def main():
    global passes
    parser = argparse.ArgumentParser(description="Pin timing of every external interface of a routed design")
    parser.add_argument("--routed", required=True, help="nextpnr --write output")
    parser.add_argument("--report", required=True, help="nextpnr --report output with --detailed-timing-report")
    parser.add_argument("--lpf", help="pin plan whose sites and I/O types the routed pins must hold")
    parser.add_argument("--trellis", default=TRELLIS, help="Trellis share folder (database and timing tools)")
    parser.add_argument("--write", help="write the figures as JSON to this file")
    args = parser.parse_args()

    rows = []
    try:
        timing = f"{args.trellis}/database/{SPEED_GRADE}"
        print(f"io-budget: reading {timing}", flush=True)
        database = TimingDatabase(timing)
        pip_classes = load_pip_classes(args.trellis)
        plan = read_lpf(args.lpf) if args.lpf else None
        print(f"io-budget: reading {args.routed}", flush=True)
        routed = load_json(args.routed, "routed design")
        print(f"io-budget: reading {args.report}", flush=True)
        report = load_json(args.report, "timing report")
        design = Design(routed, report, database)
        ports = next(iter(routed["modules"].values())).get("ports")
        if not ports:
            raise CheckError("unparsed", "routed design has no ports")
        budget = Budget(design, Router(design, database, pip_classes), Cells(database))
        pins = port_cells(design, ports)
        print(f"io-budget: {len(pins)} port bits", flush=True)
    except CheckError as error:
        fail(error.fault, str(error))
        pins = []

    # classify and time every port bit
    for label, _, io_cell in pins:
        try:
            interface, sides = interface_of(label)
            cell = design.cells[io_cell]
            if plan is not None:
                site = cell.get("attributes", {}).get("LOC", "")
                io_type = cell.get("attributes", {}).get("IO_TYPE", "")
                if plan[0].get(label) != site or plan[1].get(label) != io_type:
                    raise CheckError("lpf_mismatch", f"{label} is on {site or 'no site'} as {io_type or 'no type'}, "
                                     f"the pin plan gives {plan[0].get(label, 'no site')} as "
                                     f"{plan[1].get(label, 'no type')}")
            found = []
            mode = parameter(cell, "DIR")
            if mode in ("INPUT", "BIDIR"):
                found += [("in", row) for row in budget.input_side(label, io_cell)]
            if mode in ("OUTPUT", "BIDIR"):
                found += [("out", row) for row in budget.output_side(label, io_cell, "I", "IOLDO")]
            if mode == "BIDIR" or design.net(io_cell, "T") is not None or design.net(io_cell, "IOLTO") is not None:
                found += [("enable", row) for row in budget.output_side(label, io_cell, "T", "IOLTO")]
            if not found:
                raise CheckError("unclassified", f"{label}: I/O cell {io_cell} has direction {mode or 'none'}")
        except CheckError as error:
            fail(error.fault, str(error))
            continue
        for side, row in found:
            row.update(port=label, side=side, interface=interface)
            allowed = sides.get(side, [])
            if row["kind"] not in allowed:
                fault = "off_iologic" if allowed and all(kind in IOLOGIC_KINDS for kind in allowed) \
                    else "unexpected_kind"
                figure = f" ({row['figure'][0]:.3f} to {row['figure'][1]:.3f} ns)" if row.get("figure") else ""
                fail(fault, f"{label} ({interface}, {side}): {row['kind']}{figure}, the budget needs "
                     f"{' or '.join(allowed) or 'no such side'}")
                continue
            passes += 1
            rows.append(row)
            print(f"PASS {verdict_line(row)}", flush=True)

    # every pin of the plan must be in the routed design
    if pins and plan is not None:
        routed_ports = {label for label, _, _ in pins}
        for label in sorted(set(plan[0]) - routed_ports):
            fail("lpf_mismatch", f"{label} is in the pin plan but not in the routed design")

    # the flash clock leaves through USRMCLK, which has no port
    if pins:
        if not any(cell["type"] == "USRMCLK" for cell in design.cells.values()):
            print("io-budget: no USRMCLK cell, so no flash clock to time", flush=True)
        for name, cell in design.cells.items():
            if cell["type"] != "USRMCLK":
                continue
            try:
                bit = design.net(name, "PADDO")
                if constant_net(design, bit):
                    row = dict(kind="constant", note="USRMCLK PADDO")
                else:
                    driver, driver_port = design.driver[bit]
                    if design.cells[driver]["type"] != "TRELLIS_FF" or driver_port != "Q":
                        raise CheckError("unclassified", f"USRMCLK {name} is driven by {driver}, not by a register")
                    row = budget.fabric_output(bit, name, "PADDO", driver, (0.0, 0.0))
                    row["note"] = (row.get("note", "") + ", USRMCLK to the pin not in the database").lstrip(", ")
                interface, sides = interface_of("USRMCLK")
                row.update(port="USRMCLK", side="out", interface=interface)
                if row["kind"] not in sides["out"]:
                    raise CheckError("unclassified", f"USRMCLK {name} is a {row['kind']}")
                passes += 1
                rows.append(row)
                print(f"PASS {verdict_line(row)}", flush=True)
            except CheckError as error:
                fail(error.fault, str(error))

    # worst, best and skew of every interface
    summary = summarize(rows)
    for entry in summary:
        kinds = ", ".join(f"{count} {kind}" for kind, count in entry["kinds"].items())
        text = f"interface: {entry['interface']}, {entry['side']}, {kinds}"
        if "worst" in entry:
            text += (f", {entry['best']:.3f} to {entry['worst']:.3f} ns, skew {entry['skew']:.3f} ns"
                     f" ({', '.join(entry['clocks'])})")
            if "fabric" in entry:
                text += f", fabric side {entry['fabric'][0]:.3f} to {entry['fabric'][1]:.3f} ns"
        print(text, flush=True)
    hops = sum(row.get("hops", 0) for row in rows)
    if hops:
        print(f"io-budget: {hops} I/O hops have no database figure and take nextpnr's "
              f"{HOP_PLACEHOLDER / 1000.0:.3f} ns each", flush=True)

    if args.write:
        with open(args.write, "w") as handle:
            json.dump({"routed": args.routed, "ports": rows, "interfaces": summary}, handle, indent=1)
        print(f"io-budget: figures written to {args.write}", flush=True)
    if passes + failures == 0:
        fail("no_ports", "no port bit found, so nothing was checked")
    print(f"{passes} passed, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
