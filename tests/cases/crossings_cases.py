#!/usr/bin/env python3
# Test inputs of the crossing check
import argparse
import copy
import json
import re

CLK_DP = "$glbnet$clk_dp$TRELLIS_IO_IN"
CLK_REF = "$glbnet$clk_ref25$TRELLIS_IO_IN"
CELL_ATTRIBUTES = ("src", "NEXTPNR_BEL")
CELL_PARAMETERS = ("SD", "SRMODE", "REGSET", "MODE", "INITVAL", "DATA_WIDTH_A", "DATA_WIDTH_B",
                   "REGMODE_A", "REGMODE_B", "WRITEMODE_A", "WRITEMODE_B")


def source_file(cell):
    return cell["attributes"].get("src", "").split("|")[0].split(":")[0].rsplit("/", 1)[-1]


def is_ram(cell):
    return cell["type"] in ("TRELLIS_RAMW", "DP16KD") or \
        (cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE", "").strip() == "DPRAM")


class Netlist:
    def __init__(self, routed):
        self.top = next(iter(routed["modules"].values()))
        self.cells = self.top["cells"]
        self.driver, self.sinks = {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = name
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

    def inputs(self, name):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "input" and port not in ("CLK", "WCK", "CLKA", "CLKB")
                for bit in bits]

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "output" for bit in bits]

    # logic behind an input, back to the flops, RAMs and pins that launch it
    def cone(self, name, keep):
        stack = list(self.inputs(name))
        while stack:
            driver = self.driver.get(stack.pop())
            if driver is None or driver in keep:
                continue
            keep.add(driver)
            cell = self.cells[driver]
            if cell["type"] == "TRELLIS_COMB" and not is_ram(cell):
                stack.extend(self.inputs(driver))

    # shortest forward path from a flop to a block RAM read pin
    def path_to(self, start, ram):
        previous, frontier = {start: None}, [start]
        while frontier:
            name = frontier.pop(0)
            for bit in self.outputs(name):
                for sink, port in self.sinks.get(bit, []):
                    if sink == ram and port.startswith(("ADB", "CEB")):
                        path = [name]
                        while previous[path[-1]] is not None:
                            path.append(previous[path[-1]])
                        return path
                    if sink not in previous and self.cells[sink]["type"] in ("TRELLIS_FF", "TRELLIS_COMB"):
                        previous[sink] = name
                        frontier.append(sink)
        return []


def cut(routed, report):
    """Keep the synchronizers, the RAMs and their read registers, with the
    logic that feeds them and the clock routes."""
    netlist = Netlist(routed)
    cells = netlist.cells
    seeds = {name for name, cell in cells.items()
             if (cell["type"] == "TRELLIS_FF" and source_file(cell) in ("sync_bits.sv", "reset_sync.sv"))
             or is_ram(cell)}
    for ram in [name for name in seeds if is_ram(cells[name])]:
        for bit in netlist.outputs(ram):
            for sink, _ in netlist.sinks.get(bit, []):
                if cells[sink]["type"] == "TRELLIS_FF":
                    seeds.add(sink)
        if cells[ram]["type"] == "DP16KD":
            for first in [name for name in seeds if ".meta" in name and cells[name]["type"] == "TRELLIS_FF"]:
                seeds.update(netlist.path_to(first, ram))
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
            kept = [bit for bit in bits if netlist.driver.get(bit) in keep
                    or cell["port_directions"][port] == "output" or port in ("CLK", "WCK", "CLKA", "CLKB")]
            if kept:
                connections[port] = kept
                used.update(kept)
        cell["connections"] = connections
        cell["port_directions"] = {p: d for p, d in cell["port_directions"].items() if p in connections}
        cell.pop("hide_name", None)
        new_cells[name] = cell
    clocks = {bit for cell in new_cells.values() for port, bits in cell["connections"].items()
              if port in ("CLK", "WCK", "CLKA", "CLKB") for bit in bits}
    new_nets = {}
    for name, net in netlist.top["netnames"].items():
        if any(bit in used for bit in net["bits"]):
            attributes = net.get("attributes", {})
            kept = {k: v for k, v in attributes.items() if k in ("ECP5_IS_GLOBAL", "ROUTING")} \
                if attributes.get("ECP5_IS_GLOBAL") or set(net["bits"]) & clocks else {}
            new_nets[name] = {"attributes": kept, "bits": net["bits"]}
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


def bit_of(routed, name):
    return top(routed)["netnames"][name]["bits"][0]


def entry(report, net):
    return next(n for n in report["detailed_net_timings"] if n["net"] == net)


def first_flop(routed, net):
    bit = bit_of(routed, net)
    for name, cell in top(routed)["cells"].items():
        if ".meta" in name and cell["type"] == "TRELLIS_FF":
            pin = "DI" if cell["parameters"]["SD"].strip() == "1" else "M"
            if cell["connections"].get(pin) == [bit]:
                return name, pin
    raise SystemExit(f"no first flop on {net}")


def compact(routed, report):
    """One cell, net or timing entry per line, so a change shows as one line."""
    t = top(routed)
    lines = ['{"creator": ' + json.dumps(routed["creator"]) + ",",
             ' "modules": {"top": {"attributes": {}, "ports": {},', '  "cells": {']
    items = sorted(t["cells"].items())
    lines += ["   " + json.dumps(k) + ": " + json.dumps(v, sort_keys=True) + ("," if i < len(items) - 1 else "")
              for i, (k, v) in enumerate(items)]
    lines += ["  },", '  "netnames": {']
    items = sorted(t["netnames"].items())
    lines += ["   " + json.dumps(k) + ": " + json.dumps(v, sort_keys=True) + ("," if i < len(items) - 1 else "")
              for i, (k, v) in enumerate(items)]
    lines += ["  }}}}"]
    timing = ['{"critical_paths": [],', ' "detailed_net_timings": [']
    items = report["detailed_net_timings"]
    timing += ["  " + json.dumps(v, sort_keys=True) + ("," if i < len(items) - 1 else "") for i, v in enumerate(items)]
    timing += [" ]}"]
    return "\n".join(lines) + "\n", "\n".join(timing) + "\n"


def save(folder, name, routed, report, routed_text=None):
    routed_json, report_json = compact(routed, report)
    with open(f"{folder}/crossings_{name}_routed.json", "w") as handle:
        handle.write(routed_text if routed_text is not None else routed_json)
    with open(f"{folder}/crossings_{name}_report.json", "w") as handle:
        handle.write(report_json)
    print(f"crossings cases: wrote {name}", flush=True)


def held(base, late):
    """A two-bit 1PPS seconds handover, one bit arriving at late ns."""
    routed, report = copy.deepcopy(base)
    cells, nets = top(routed)["cells"], top(routed)["netnames"]
    clk_adc = next(name for name in nets if name.startswith("$glbnet$adc_clk"))

    # Give clk_ref the route of clk_adc and place its flop on a clk_adc site.
    nets[CLK_REF] = {"attributes": copy.deepcopy(nets[clk_adc]["attributes"]), "bits": [90010]}
    site = {}
    for clock in (clk_adc, CLK_DP):
        site[clock] = next(c["attributes"]["NEXTPNR_BEL"] for c in cells.values() if c["type"] == "TRELLIS_FF"
                           and c["connections"]["CLK"] == [bit_of(routed, clock)])
    arrivals = [[1.18, 1.26], [late - 0.08, late]]
    for bit in range(2):
        source, target = 90011 + 2 * bit, 90012 + 2 * bit
        suffix = f"_{bit}" if bit else ""
        cells["pps_timebase.reference.handover_seconds_TRELLIS_FF_Q" + suffix] = {
            "attributes": {"src": "rtl/top/timebase_ref.sv:106.3", "NEXTPNR_BEL": site[clk_adc]},
            "connections": {"CLK": [90010], "Q": [source]}, "parameters": {"REGSET": "RESET", "SD": "0 "},
            "port_directions": {"CLK": "input", "Q": "output"}, "type": "TRELLIS_FF"}
        cells["pps_timebase.datapath.pending_seconds_TRELLIS_FF_Q" + suffix] = {
            "attributes": {"src": "rtl/top/timebase_dp.sv:56.3", "NEXTPNR_BEL": site[CLK_DP]},
            "connections": {"CLK": [bit_of(routed, CLK_DP)], "M": [source], "Q": [target]},
            "parameters": {"REGSET": "RESET", "SD": "0 "},
            "port_directions": {"CLK": "input", "M": "input", "Q": "output"}, "type": "TRELLIS_FF"}
        nets[f"pps_timebase.handover_seconds[{bit}]"] = {"attributes": {}, "bits": [source]}
        nets[f"pps_timebase.datapath.pending_seconds[{bit}]"] = {"attributes": {}, "bits": [target]}
        report["detailed_net_timings"].append({
            "driver": "pps_timebase.reference.handover_seconds_TRELLIS_FF_Q" + suffix,
            "endpoints": [{"cell": "pps_timebase.datapath.pending_seconds_TRELLIS_FF_Q" + suffix,
                           "delay": arrivals[bit], "event": "posedge " + CLK_DP, "port": "M"}],
            "event": "posedge " + CLK_REF, "net": f"pps_timebase.handover_seconds[{bit}]", "port": "Q"})
    return routed, report


def main():
    parser = argparse.ArgumentParser(description="Write the test inputs of the crossing check")
    parser.add_argument("--lut-ram", help="folder of the routed FIFO with ADDR_BITS=4")
    parser.add_argument("--block-ram", help="folder of the routed FIFO with ADDR_BITS=9")
    parser.add_argument("--fabric-clock", help="folder of the FIFO with ADDR_BITS=4 routed without global clocks")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    def load(folder):
        return cut(json.load(open(f"{folder}/routed.json")), json.load(open(f"{folder}/report.json")))

    if args.lut_ram:
        base = load(args.lut_ram)
        save(args.out, "good_pointers", *base)
        save(args.out, "good_held_bus", *held(base, 2.04))
        save(args.out, "bad_held_bus", *held(base, 61.30))

        # a Gray bit with a long detour
        routed, report = copy.deepcopy(base)
        entry(report, "rd_gray[3]")["endpoints"][0]["delay"] = [11.62, 11.70]
        save(args.out, "bad_gray_skew", routed, report)

        # first and second flop placed apart
        routed, report = copy.deepcopy(base)
        entry(report, "sync_wr_gray.meta[2]")["endpoints"][0]["delay"] = [4.05, 4.13]
        save(args.out, "bad_settle_distance", routed, report)

        # a pair that meets its limit only while the clock skew is left out
        routed, report = copy.deepcopy(base)
        entry(report, "sync_wr_gray.meta[2]")["endpoints"][0]["delay"] = [3.02, 3.10]
        save(args.out, "bad_settle_distance-clock_skew", routed, report)

        # a crossing that bypasses the synchronizers
        routed, report = copy.deepcopy(base)
        cells = top(routed)["cells"]
        meta, _ = first_flop(routed, "wr_gray[2]")
        cells["stray_TRELLIS_FF_Q"] = {
            "attributes": {"src": "rtl/top/adc_capture.sv:150.3",
                           "NEXTPNR_BEL": cells[meta]["attributes"]["NEXTPNR_BEL"]},
            "connections": {"CLK": [bit_of(routed, CLK_DP)], "M": [bit_of(routed, "wr_gray[2]")], "Q": [90001]},
            "parameters": {"REGSET": "RESET", "SD": "0 "},
            "port_directions": {"CLK": "input", "M": "input", "Q": "output"}, "type": "TRELLIS_FF"}
        top(routed)["netnames"]["stray"] = {"attributes": {}, "bits": [90001]}
        entry(report, "wr_gray[2]")["endpoints"].append({"cell": "stray_TRELLIS_FF_Q", "delay": [2.31, 2.39],
                                                          "event": "posedge " + CLK_DP, "port": "M"})
        save(args.out, "bad_unlisted", routed, report)

        # a clock the image does not have
        routed, report = copy.deepcopy(base)
        nets = top(routed)["netnames"]
        nets["$glbnet$clk_spare$TRELLIS_IO_IN"] = nets.pop(CLK_DP)
        save(args.out, "bad_unknown_clock", routed, report)

        # a LUT between a Gray bit and its first flop
        routed, report = copy.deepcopy(base)
        meta, pin = first_flop(routed, "wr_gray[1]")
        top(routed)["cells"][meta]["connections"][pin] = [90002]
        top(routed)["cells"]["glitch_LUT4_Z"] = {
            "attributes": {"src": "rtl/common/cdc_fifo.sv:80.3"},
            "connections": {"A": [bit_of(routed, "wr_gray[1]")], "F": [90002]},
            "parameters": {"MODE": "LOGIC", "INITVAL": "0101010101010101"},
            "port_directions": {"A": "input", "F": "output"}, "type": "TRELLIS_COMB"}
        top(routed)["netnames"]["glitch"] = {"attributes": {}, "bits": [90002]}
        timing = entry(report, "wr_gray[1]")
        timing.update({"net": "glitch", "driver": "glitch_LUT4_Z", "port": "F"})
        for end in timing["endpoints"]:
            end["delay"] = [end["delay"][0] + 0.4, end["delay"][1] + 0.4]
        save(args.out, "bad_logic_before_sync", routed, report)

        # an endpoint the report does not time
        routed, report = copy.deepcopy(base)
        report["detailed_net_timings"] = [n for n in report["detailed_net_timings"] if n["net"] != "wr_gray[3]"]
        save(args.out, "bad_missing_delay", routed, report)

        # a first flop that the clock route does not reach
        routed, report = copy.deepcopy(base)
        meta, _ = first_flop(routed, "wr_gray[3]")
        tile, slot = re.fullmatch(r"(X\d+/Y\d+)/SLICE([A-D])\..*",
                                  top(routed)["cells"][meta]["attributes"]["NEXTPNR_BEL"]).groups()
        sink = f"{tile}/CLK{'ABCD'.index(slot)}_SLICE"
        net = top(routed)["netnames"][CLK_DP]["attributes"]
        fields = net["ROUTING"].split(";")
        kept = [fields[i:i + 3] for i in range(0, len(fields) - 2, 3) if fields[i] != sink]
        net["ROUTING"] = ";".join(";".join(triple) for triple in kept) + ";"
        save(args.out, "bad_missing_delay-clock_route", routed, report)

        # a LUT RAM read that arrives late once the RAM's own delay is added
        routed, report = copy.deepcopy(base)
        for timing in report["detailed_net_timings"]:
            for end in timing["endpoints"]:
                if end["cell"].startswith("rd_data_TRELLIS_FF_Q"):
                    end["delay"] = [19.52, 19.60]
        save(args.out, "bad_fifo_data", routed, report)

        # a routed design cut short
        text, _ = compact(*base)
        save(args.out, "bad_unparsed", *base, routed_text=text[:len(text) // 2])

    if args.block_ram:
        # block RAM, and a block RAM read that does not wait for its pointer
        base = load(args.block_ram)
        save(args.out, "good_block_ram", *base)
        routed, report = copy.deepcopy(base)
        cells = top(routed)["cells"]
        ram = next(name for name, cell in cells.items() if cell["type"] == "DP16KD")
        free_run = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                        and cell["connections"]["CLK"] == cells[ram]["connections"]["CLKB"] and ".meta" not in name
                        and ".settle" not in name)
        free_q = cells[free_run]["connections"]["Q"]
        for port in [p for p in cells[ram]["connections"] if p.startswith(("ADB", "CEB"))]:
            cells[ram]["connections"][port] = list(free_q)
        cells[free_run]["connections"] = {p: b for p, b in cells[free_run]["connections"].items()
                                          if p in ("CLK", "Q")}
        cells[free_run]["port_directions"] = {p: d for p, d in cells[free_run]["port_directions"].items()
                                              if p in ("CLK", "Q")}
        save(args.out, "bad_ram_data", routed, report)

    # a clock left on general fabric, whose route enters each slice through pips without a figure
    if args.fabric_clock:
        routed, report = load(args.fabric_clock)
        save(args.out, "bad_fabric_clock_pip", routed, report)

        # the same clocks with no route at all, as an out-of-context run leaves its ports
        for net in top(routed)["netnames"].values():
            if "ROUTING" in net["attributes"]:
                net["attributes"]["ROUTING"] = ""
        save(args.out, "bad_clock_unrouted", routed, report)


if __name__ == "__main__":
    main()
