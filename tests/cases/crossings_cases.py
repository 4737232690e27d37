#!/usr/bin/env python3
# Test inputs of the crossing check
import argparse
import copy
import json
import re
import sys

GENERATOR = "tests/cases/crossings_cases.py"
CLOCK_PORTS = ("CLK", "WCK", "CLKA", "CLKB")
SYNC_FILES = ("sync_bits.sv", "reset_sync.sv")
CELL_ATTRIBUTES = ("src", "NEXTPNR_BEL")
CELL_PARAMETERS = ("SD", "SRMODE", "REGSET", "MODE", "INITVAL", "DATA_WIDTH_A", "DATA_WIDTH_B",
                   "REGMODE_A", "REGMODE_B", "WRITEMODE_A", "WRITEMODE_B")


class CaseError(Exception):
    pass


def source_file(cell):
    return cell["attributes"].get("src", "").split("|")[0].split(":")[0].rsplit("/", 1)[-1]


def is_ram(cell):
    return cell["type"] in ("TRELLIS_RAMW", "DP16KD") or \
        (cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE", "").strip() == "DPRAM")


def data_pin(cell):
    return "DI" if cell["parameters"].get("SD", "").strip() == "1" else "M"


class Netlist:
    def __init__(self, routed):
        self.top = next(iter(routed["modules"].values()))
        self.cells = self.top["cells"]
        self.nets = self.top["netnames"]
        self.driver, self.sinks = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

    def inputs(self, name):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "input" and port not in CLOCK_PORTS
                for bit in bits]

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "output" for bit in bits]

    def driver_of(self, bit):
        return self.driver.get(bit, (None, None))[0]

    def net_name(self, bit):
        for name, net in self.nets.items():
            if bit in net["bits"]:
                return name
        raise CaseError(f"no net holds bit {bit}")

    def clock(self, name):
        bits = self.cells[name]["connections"].get("CLK")
        if not bits:
            raise CaseError(f"flop {name} has no clock")
        return bits[0]

    def data(self, name):
        return self.cells[name]["connections"][data_pin(self.cells[name])][0]

    # A driver with no inputs is a constant, such as the packer's ground.
    def constant(self, bit):
        driver = self.driver_of(bit)
        return driver is None or not self.inputs(driver)

    def ram_sides(self, name):
        connections = self.cells[name]["connections"]
        writes = [side for side in ("A", "B")
                  if any(not self.constant(bit) for bit in connections.get(f"WE{side}", []))]
        if len(writes) != 1:
            raise CaseError(f"block RAM {name} does not write on exactly one port")
        return writes[0], "B" if writes[0] == "A" else "A"

    # logic behind an input, back to the flops, RAMs and pins that launch it
    def cone(self, name, keep):
        stack = list(self.inputs(name))
        while stack:
            driver = self.driver_of(stack.pop())
            if driver is None or driver in keep:
                continue
            keep.add(driver)
            cell = self.cells[driver]
            if cell["type"] == "TRELLIS_COMB" and not is_ram(cell):
                stack.extend(self.inputs(driver))

    # shortest forward path from a flop to a block RAM read pin
    def path_to(self, start, ram, side):
        previous, frontier = {start: None}, [start]
        while frontier:
            name = frontier.pop(0)
            for bit in self.outputs(name):
                for sink, port in self.sinks.get(bit, []):
                    if sink == ram and port.startswith((f"AD{side}", f"CE{side}")):
                        path = [name]
                        while previous[path[-1]] is not None:
                            path.append(previous[path[-1]])
                        return path
                    if sink not in previous and self.cells[sink]["type"] in ("TRELLIS_FF", "TRELLIS_COMB"):
                        previous[sink] = name
                        frontier.append(sink)
        return []

    # Find the first and second flop of each sync_bits bit by connection,
    # because yosys renames the flops and nextpnr picks among the names of
    # a net.
    def synchronizers(self):
        flops = {name for name, cell in self.cells.items()
                 if cell["type"] == "TRELLIS_FF" and source_file(cell) == "sync_bits.sv"}
        pairs = []
        for first in sorted(flops):
            if self.driver_of(self.data(first)) in flops:
                continue
            seconds = [sink for bit in self.outputs(first) for sink, port in self.sinks.get(bit, [])
                       if sink in flops and port == data_pin(self.cells[sink])]
            if len(seconds) != 1:
                raise CaseError(f"first flop {first} does not feed exactly one second flop")
            pairs.append((first, seconds[0]))
        return pairs


class Fifo:
    """Clocks, pointer bits, RAM and read registers of a routed FIFO."""

    def __init__(self, routed):
        self.netlist = netlist = Netlist(routed)
        cells = netlist.cells

        # take the write clock from the RAM
        self.ram = None
        for name, cell in sorted(cells.items()):
            if cell["type"] == "DP16KD":
                self.ram = name
                self.write_side, self.read_side = netlist.ram_sides(name)
                self.write_clock = cell["connections"][f"CLK{self.write_side}"][0]
                break
            if is_ram(cell) and "WCK" in cell["connections"]:
                self.write_clock = cell["connections"]["WCK"][0]
                break
        else:
            raise CaseError("no RAM with a write clock")

        # split the pointer bits by the clock of their first flop
        pairs = netlist.synchronizers()
        self.read_pointer = [pair for pair in pairs if netlist.clock(pair[0]) == self.write_clock]
        self.write_pointer = [pair for pair in pairs if netlist.clock(pair[0]) != self.write_clock]
        if not self.read_pointer or not self.write_pointer:
            raise CaseError("the FIFO lacks a Gray pointer in one direction")
        self.read_clock = netlist.clock(self.write_pointer[0][0])

        # registers that take the RAM output
        rams = {name for name, cell in cells.items() if is_ram(cell)}
        self.read_registers = sorted(
            name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
            and any(netlist.driver_of(bit) in rams for bit in netlist.inputs(name)))

    def clock_name(self, bit, pin_name, new_pin_name):
        name = self.netlist.net_name(bit)
        if pin_name not in name:
            raise CaseError(f"clock net {name} does not carry the pin name {pin_name}")
        return name, name.replace(pin_name, new_pin_name)


def timing(report, netlist, bit):
    driver = netlist.driver.get(bit)
    for net in report["detailed_net_timings"]:
        if driver is not None and (net["driver"], net["port"]) == driver:
            return net
    raise CaseError(f"report has no entry for the net driven by {driver}")


def endpoint(net, cell):
    for end in net["endpoints"]:
        if end["cell"] == cell:
            return end
    raise CaseError(f"report entry {net['net']} has no endpoint at {cell}")


def cut(routed, report):
    """Keep the synchronizers, the RAMs and their read registers, with the
    logic that feeds them and the clock routes."""
    netlist = Netlist(routed)
    cells = netlist.cells
    seeds = {name for name, cell in cells.items()
             if (cell["type"] == "TRELLIS_FF" and source_file(cell) in SYNC_FILES) or is_ram(cell)}
    for ram in [name for name in seeds if is_ram(cells[name])]:
        for bit in netlist.outputs(ram):
            for sink, _ in netlist.sinks.get(bit, []):
                if cells[sink]["type"] == "TRELLIS_FF":
                    seeds.add(sink)
        if cells[ram]["type"] == "DP16KD":
            _, read_side = netlist.ram_sides(ram)
            for first, _ in netlist.synchronizers():
                seeds.update(netlist.path_to(first, ram, read_side))
    keep = set(seeds)
    for name in sorted(seeds):
        netlist.cone(name, keep)

    # copy the kept cells with the attributes and parameters that the check reads
    used = set()
    new_cells = {}
    for name in sorted(keep):
        cell = copy.deepcopy(cells[name])
        cell["parameters"] = {k: v for k, v in cell["parameters"].items() if k in CELL_PARAMETERS}
        cell["attributes"] = {k: re.sub(r"^.*?(rtl/[^|:]*:[0-9.]*).*$", r"\1", v)
                              for k, v in cell["attributes"].items() if k in CELL_ATTRIBUTES}
        connections = {}
        for port, bits in cell["connections"].items():
            kept = [bit for bit in bits if netlist.driver_of(bit) in keep
                    or cell["port_directions"][port] == "output" or port in CLOCK_PORTS]
            if kept:
                connections[port] = kept
                used.update(kept)
        cell["connections"] = connections
        cell["port_directions"] = {p: d for p, d in cell["port_directions"].items() if p in connections}
        cell.pop("hide_name", None)
        new_cells[name] = cell

    # keep the nets that touch a kept pin, with the routes of the clocks
    clocks = {bit for cell in new_cells.values() for port, bits in cell["connections"].items()
              if port in CLOCK_PORTS for bit in bits}
    new_nets = {}
    for name, net in netlist.nets.items():
        if any(bit in used for bit in net["bits"]):
            attributes = net.get("attributes", {})
            kept = {k: v for k, v in attributes.items() if k in ("ECP5_IS_GLOBAL", "ROUTING")} \
                if attributes.get("ECP5_IS_GLOBAL") or set(net["bits"]) & clocks else {}
            new_nets[name] = {"attributes": kept, "bits": net["bits"]}

    # keep the arrivals at the kept cells
    timings = []
    for net in report["detailed_net_timings"]:
        ends = [end for end in net["endpoints"] if end["cell"] in keep]
        if ends and net["net"] in new_nets:
            timings.append({k: v for k, v in net.items() if k != "sources"} | {"endpoints": ends})
    top = {"attributes": {}, "ports": {}, "cells": new_cells, "netnames": new_nets}
    return {"creator": routed["creator"], "modules": {"top": top}}, \
        {"critical_paths": [], "detailed_net_timings": timings}


def top(routed):
    return routed["modules"]["top"]


def compact(routed, report):
    """One cell, net or timing entry per line, so a change shows as one line."""
    t = top(routed)
    lines = ['{"generator": ' + json.dumps(GENERATOR) + ",",
             ' "creator": ' + json.dumps(routed["creator"]) + ",",
             ' "modules": {"top": {"attributes": {}, "ports": {},', '  "cells": {']
    items = sorted(t["cells"].items())
    lines += ["   " + json.dumps(k) + ": " + json.dumps(v, sort_keys=True) + ("," if i < len(items) - 1 else "")
              for i, (k, v) in enumerate(items)]
    lines += ["  },", '  "netnames": {']
    items = sorted(t["netnames"].items())
    lines += ["   " + json.dumps(k) + ": " + json.dumps(v, sort_keys=True) + ("," if i < len(items) - 1 else "")
              for i, (k, v) in enumerate(items)]
    lines += ["  }}}}"]
    timing_lines = ['{"generator": ' + json.dumps(GENERATOR) + ",", ' "critical_paths": [],',
                    ' "detailed_net_timings": [']
    items = report["detailed_net_timings"]
    timing_lines += ["  " + json.dumps(v, sort_keys=True) + ("," if i < len(items) - 1 else "")
                     for i, v in enumerate(items)]
    timing_lines += [" ]}"]
    return "\n".join(lines) + "\n", "\n".join(timing_lines) + "\n"


def save(folder, name, routed, report, routed_text=None):
    routed_json, report_json = compact(routed, report)
    with open(f"{folder}/crossings_{name}_routed.json", "w") as handle:
        handle.write(routed_text if routed_text is not None else routed_json)
    with open(f"{folder}/crossings_{name}_report.json", "w") as handle:
        handle.write(report_json)
    print(f"crossings cases: wrote {name}", flush=True)


def unchanged(routed, report, fifo):
    pass


def held_bus(late):
    """A two-bit 1PPS seconds handover, one bit arriving at late ns."""
    def build(routed, report, fifo):
        netlist = fifo.netlist
        cells, nets = top(routed)["cells"], top(routed)["netnames"]
        clk_adc, clk_ref = fifo.clock_name(fifo.write_clock, "adc_clk", "clk_ref25")
        clk_dp = netlist.net_name(fifo.read_clock)

        # Give clk_ref the route of clk_adc and place its flop on a clk_adc site.
        nets[clk_ref] = {"attributes": copy.deepcopy(nets[clk_adc]["attributes"]), "bits": [90010]}
        site = {}
        for clock in (fifo.write_clock, fifo.read_clock):
            site[clock] = next(cell["attributes"]["NEXTPNR_BEL"] for _, cell in sorted(cells.items())
                               if cell["type"] == "TRELLIS_FF" and cell["connections"].get("CLK") == [clock])
        arrivals = [[1.18, 1.26], [late - 0.08, late]]
        for bit in range(2):
            source, target = 90011 + 2 * bit, 90012 + 2 * bit
            suffix = f"_{bit}" if bit else ""
            cells["pps_timebase.reference.handover_seconds_TRELLIS_FF_Q" + suffix] = {
                "attributes": {"src": "rtl/top/timebase_ref.sv:106.3", "NEXTPNR_BEL": site[fifo.write_clock]},
                "connections": {"CLK": [90010], "Q": [source]}, "parameters": {"REGSET": "RESET", "SD": "0 "},
                "port_directions": {"CLK": "input", "Q": "output"}, "type": "TRELLIS_FF"}
            cells["pps_timebase.datapath.pending_seconds_TRELLIS_FF_Q" + suffix] = {
                "attributes": {"src": "rtl/top/timebase_dp.sv:56.3", "NEXTPNR_BEL": site[fifo.read_clock]},
                "connections": {"CLK": [fifo.read_clock], "M": [source], "Q": [target]},
                "parameters": {"REGSET": "RESET", "SD": "0 "},
                "port_directions": {"CLK": "input", "M": "input", "Q": "output"}, "type": "TRELLIS_FF"}
            nets[f"pps_timebase.handover_seconds[{bit}]"] = {"attributes": {}, "bits": [source]}
            nets[f"pps_timebase.datapath.pending_seconds[{bit}]"] = {"attributes": {}, "bits": [target]}
            report["detailed_net_timings"].append({
                "driver": "pps_timebase.reference.handover_seconds_TRELLIS_FF_Q" + suffix,
                "endpoints": [{"cell": "pps_timebase.datapath.pending_seconds_TRELLIS_FF_Q" + suffix,
                               "delay": arrivals[bit], "event": "posedge " + clk_dp, "port": "M"}],
                "event": "posedge " + clk_ref, "net": f"pps_timebase.handover_seconds[{bit}]", "port": "Q"})
    return build


def gray_skew(routed, report, fifo):
    first, _ = fifo.read_pointer[0]
    end = endpoint(timing(report, fifo.netlist, fifo.netlist.data(first)), first)
    end["delay"] = [round(delay + 10.6, 3) for delay in end["delay"]]


def settle_distance(arrival):
    """A write-pointer bit whose second flop is arrival ns from its first."""
    def build(routed, report, fifo):
        first, second = fifo.write_pointer[0]
        end = endpoint(timing(report, fifo.netlist, fifo.netlist.outputs(first)[0]), second)
        end["delay"] = [round(arrival - 0.08, 3), arrival]
    return build


def unlisted(routed, report, fifo):
    first, _ = fifo.write_pointer[0]
    source = fifo.netlist.data(first)
    cells = top(routed)["cells"]
    cells["stray_TRELLIS_FF_Q"] = {
        "attributes": {"src": "rtl/top/adc_capture.sv:150.3",
                       "NEXTPNR_BEL": cells[first]["attributes"]["NEXTPNR_BEL"]},
        "connections": {"CLK": [fifo.read_clock], "M": [source], "Q": [90001]},
        "parameters": {"REGSET": "RESET", "SD": "0 "},
        "port_directions": {"CLK": "input", "M": "input", "Q": "output"}, "type": "TRELLIS_FF"}
    top(routed)["netnames"]["stray"] = {"attributes": {}, "bits": [90001]}
    net = timing(report, fifo.netlist, source)
    net["endpoints"].append({"cell": "stray_TRELLIS_FF_Q", "delay": [2.31, 2.39],
                             "event": endpoint(net, first)["event"], "port": "M"})


def unknown_clock(routed, report, fifo):
    clk_dp, clk_spare = fifo.clock_name(fifo.read_clock, "clk_dp", "clk_spare")
    nets = top(routed)["netnames"]
    nets[clk_spare] = nets.pop(clk_dp)


def logic_before_sync(routed, report, fifo):
    first, _ = fifo.write_pointer[0]
    cells = top(routed)["cells"]
    pin = data_pin(cells[first])
    source = fifo.netlist.data(first)
    cells[first]["connections"][pin] = [90002]
    cells["glitch_LUT4_Z"] = {
        "attributes": {"src": "rtl/common/cdc_fifo.sv:80.3"},
        "connections": {"A": [source], "F": [90002]},
        "parameters": {"MODE": "LOGIC", "INITVAL": "0101010101010101"},
        "port_directions": {"A": "input", "F": "output"}, "type": "TRELLIS_COMB"}
    top(routed)["netnames"]["glitch"] = {"attributes": {}, "bits": [90002]}

    # move the first flop's arrival behind the LUT, 0.4 ns later
    net = timing(report, fifo.netlist, source)
    end = endpoint(net, first)
    net["endpoints"][net["endpoints"].index(end)] = dict(end, cell="glitch_LUT4_Z", port="A")
    report["detailed_net_timings"].append({
        "driver": "glitch_LUT4_Z", "port": "F", "net": "glitch", "event": net["event"],
        "endpoints": [dict(end, delay=[round(delay + 0.4, 3) for delay in end["delay"]])]})


def missing_delay(routed, report, fifo):
    first, _ = fifo.write_pointer[0]
    net = timing(report, fifo.netlist, fifo.netlist.data(first))
    report["detailed_net_timings"].remove(net)


def missing_clock_route(routed, report, fifo):
    first, _ = fifo.write_pointer[0]
    bel = top(routed)["cells"][first]["attributes"]["NEXTPNR_BEL"]
    match = re.fullmatch(r"(X\d+/Y\d+)/SLICE([A-D])\..*", bel)
    if not match:
        raise CaseError(f"first flop {first} is placed at {bel}, not in a slice")
    tile, slot = match.groups()
    sink = f"{tile}/CLK{'ABCD'.index(slot)}_SLICE"
    net = top(routed)["netnames"][fifo.netlist.net_name(fifo.read_clock)]["attributes"]
    fields = net["ROUTING"].split(";")
    triples = [fields[i:i + 3] for i in range(0, len(fields) - 2, 3)]
    kept = [triple for triple in triples if triple[0] != sink]
    if len(kept) == len(triples):
        raise CaseError(f"clock route has no wire {sink}")
    net["ROUTING"] = ";".join(";".join(triple) for triple in kept) + ";"


def fifo_data(routed, report, fifo):
    if not fifo.read_registers:
        raise CaseError("no register takes the LUT RAM output")
    ends = [end for net in report["detailed_net_timings"] for end in net["endpoints"]
            if end["cell"] in fifo.read_registers]
    if not ends:
        raise CaseError("report has no arrival at a read register")
    for end in ends:
        end["delay"] = [19.52, 19.60]


def ram_data(routed, report, fifo):
    cells = top(routed)["cells"]
    ram = cells[fifo.ram]
    read_clock = ram["connections"][f"CLK{fifo.read_side}"]
    free_run = next((name for name, cell in sorted(cells.items()) if cell["type"] == "TRELLIS_FF"
                     and cell["connections"].get("CLK") == read_clock and source_file(cell) not in SYNC_FILES),
                    None)
    if free_run is None:
        raise CaseError("no ordinary flop on the read clock of the block RAM")

    # drive the read address and enable from a flop that ignores the pointer
    free_q = cells[free_run]["connections"]["Q"]
    for port in [p for p in ram["connections"] if p.startswith((f"AD{fifo.read_side}", f"CE{fifo.read_side}"))]:
        ram["connections"][port] = list(free_q)
    cells[free_run]["connections"] = {p: b for p, b in cells[free_run]["connections"].items()
                                      if p in ("CLK", "Q")}
    cells[free_run]["port_directions"] = {p: d for p, d in cells[free_run]["port_directions"].items()
                                          if p in ("CLK", "Q")}


def clock_unrouted(routed, report, fifo):
    routes = [net for net in top(routed)["netnames"].values() if "ROUTING" in net["attributes"]]
    if not routes:
        raise CaseError("no clock route to remove")
    for net in routes:
        net["attributes"]["ROUTING"] = ""


LUT_RAM_CASES = {
    "good_pointers": unchanged,
    "good_held_bus": held_bus(2.04),
    "bad_held_bus": held_bus(61.30),
    "bad_gray_skew": gray_skew,
    "bad_settle_distance": settle_distance(4.13),
    "bad_settle_distance-clock_skew": settle_distance(3.10),
    "bad_unlisted": unlisted,
    "bad_unknown_clock": unknown_clock,
    "bad_logic_before_sync": logic_before_sync,
    "bad_missing_delay": missing_delay,
    "bad_missing_delay-clock_route": missing_clock_route,
    "bad_fifo_data": fifo_data,
    "bad_unparsed": unchanged,
}
BLOCK_RAM_CASES = {"good_block_ram": unchanged, "bad_ram_data": ram_data}
FABRIC_CLOCK_CASES = {"bad_fabric_clock_pip": unchanged, "bad_clock_unrouted": clock_unrouted}


def main():
    parser = argparse.ArgumentParser(description="Write the test inputs of the crossing check")
    parser.add_argument("--lut-ram", help="folder of the routed FIFO with ADDR_BITS=4")
    parser.add_argument("--block-ram", help="folder of the routed FIFO with ADDR_BITS=9")
    parser.add_argument("--fabric-clock", help="folder of the FIFO with ADDR_BITS=4 routed without global clocks")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    # Leave the committed file of a case that cannot be built in place and
    # fail at the end, so a renamed cell never drops a case unseen.
    misses = []
    for folder, cases in ((args.lut_ram, LUT_RAM_CASES), (args.block_ram, BLOCK_RAM_CASES),
                          (args.fabric_clock, FABRIC_CLOCK_CASES)):
        if not folder:
            continue
        print(f"crossings cases: cutting down {folder}", flush=True)
        with open(f"{folder}/routed.json") as routed, open(f"{folder}/report.json") as report:
            routed, report = json.load(routed), json.load(report)
        try:
            base = cut(routed, report)
            fifo = Fifo(base[0])
        except CaseError as error:
            print(f"crossings cases: cannot read the FIFO in {folder}: {error}", flush=True)
            misses += list(cases)
            continue
        for name, build in cases.items():
            routed, report = copy.deepcopy(base)
            try:
                build(routed, report, fifo)
            except CaseError as error:
                print(f"crossings cases: cannot write {name}: {error}", flush=True)
                misses.append(name)
                continue
            text = None
            if name == "bad_unparsed":
                text, _ = compact(routed, report)
                text = text[:len(text) // 2]
            save(args.out, name, routed, report, routed_text=text)

    if misses:
        print(f"crossings cases: {len(misses)} not written: {', '.join(misses)}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
