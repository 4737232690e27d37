#!/usr/bin/env python3
# Tampered copies of the routed I/O budget test circuit
import argparse
import copy
import json
import os
import re
import shutil


def top_of(routed):
    return next(iter(routed["modules"].values()))


def net_of(top, name):
    for net_name, net in top["netnames"].items():
        if net_name == name:
            return net
    raise SystemExit(f"make_cases: net {name} not in the routed circuit")


def routing_fields(net):
    fields = net["attributes"]["ROUTING"].split(";")
    return [fields[index:index + 3] for index in range(0, len(fields) - 2, 3)]


def set_routing(net, entries):
    net["attributes"]["ROUTING"] = ";".join(";".join(entry) for entry in entries) + ";"


def pad_net(top, port):
    """Name of the net between the pad of an input port and the fabric."""
    cell = top["cells"][f"{port}$tr_io"]
    bit = cell["connections"]["O"][0]
    for name, net in top["netnames"].items():
        if bit in net["bits"] and not name.startswith("$"):
            return name, bit
    raise SystemExit(f"make_cases: {port} has no named pad net")


# Move sram_a[1] off its output register onto the fabric flip-flop that
# fed it, and route that flip-flop to the pad the way nextpnr routes one.
def off_iologic(routed, report):
    top = top_of(routed)
    pad = top["cells"]["sram_a[1]$tr_io"]
    logic_name = "sram_a[1]$tr_io$IOL"
    logic = top["cells"].pop(logic_name)
    bit = logic["connections"]["TXDATA0"][0]
    old_output = pad["connections"]["IOLDO"][0]
    pad["connections"]["IOLDO"] = []
    pad["connections"]["I"] = [bit]
    tile, letter = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", pad["attributes"]["NEXTPNR_BEL"]).groups()

    for name, net in list(top["netnames"].items()):
        if old_output in net["bits"]:
            del top["netnames"][name]
    net_name = next(name for name, net in top["netnames"].items() if bit in net["bits"])
    net = top["netnames"][net_name]
    entries = []
    for wire, pip, strength in routing_fields(net):
        if wire.endswith(f"JTXDATA0{letter}_SIOLOGIC"):
            entries.append([f"{tile}/JPADDO{letter}", pip.replace(f"JTXDATA0{letter}_SIOLOGIC", f"JPADDO{letter}"),
                            strength])
            entries.append([f"{tile}/PADDO{letter}_PIO", f"{tile}/0_0_JPADDO{letter}->0_0_PADDO{letter}_PIO",
                            strength])
        else:
            entries.append([wire, pip, strength])
    set_routing(net, entries)

    for timing in report["detailed_net_timings"]:
        timing["endpoints"] = [end for end in timing["endpoints"] if end["cell"] != logic_name]


def missing_route(routed, report):
    name, _ = pad_net(top_of(routed), "gps_pps")
    del net_of(top_of(routed), name)["attributes"]["ROUTING"]


def missing_route_broken(routed, report):
    name, _ = pad_net(top_of(routed), "gps_pps")
    net = net_of(top_of(routed), name)
    entries = routing_fields(net)
    middle = [index for index, (wire, pip, _) in enumerate(entries) if pip and re.search(r"/[HV]0[26]", wire)]
    del entries[middle[len(middle) // 2]]
    set_routing(net, entries)


# Rename one span wire of the 1PPS route to a name that the Trellis
# classifier does not normalize, in its own entry and in every pip it drives.
def unknown_pip(routed, report):
    name, _ = pad_net(top_of(routed), "gps_pps")
    net = net_of(top_of(routed), name)
    entries = routing_fields(net)
    target = next(wire for wire, pip, _ in entries if pip and re.search(r"/[HV]02[NSEW]\d{2}01$", wire))
    tile = re.fullmatch(r"X(\d+)/Y(\d+)/(.+)", target)
    renamed = tile.group(3)[:-2] + "09"
    changed = []
    for wire, pip, strength in entries:
        if wire == target:
            wire = wire[:-len(tile.group(3))] + renamed
            pip = re.sub(rf"{tile.group(3)}$", renamed, pip)
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(.+)", pip)
        if match and match.group(5) == tile.group(3) and \
                int(match.group(1)) + int(match.group(3)) == int(tile.group(1)) and \
                int(match.group(2)) + int(match.group(4)) == int(tile.group(2)):
            pip = f"X{match.group(1)}/Y{match.group(2)}/{match.group(3)}_{match.group(4)}_{renamed}->{match.group(6)}"
        changed.append([wire, pip, strength])
    set_routing(net, changed)


# Feed the 1PPS pad into a LUT input as well as its synchronizer.
def unclassified(routed, report):
    top = top_of(routed)
    _, bit = pad_net(top, "gps_pps")
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_COMB" and not name.startswith("$") and not cell["connections"].get("A"):
            cell["connections"]["A"] = [bit]
            cell["port_directions"]["A"] = "input"
            return
    raise SystemExit("make_cases: no LUT with a free input")


def report_mismatch(routed, report):
    name, _ = pad_net(top_of(routed), "gps_pps")
    for timing in report["detailed_net_timings"]:
        if timing["net"] == name:
            for end in timing["endpoints"]:
                end["delay"] = [value + 0.2 for value in end["delay"]]


def unparsed(routed, report):
    del report["detailed_net_timings"]


CASES = {
    "good_circuit": None,
    "bad_off_iologic": off_iologic,
    "bad_missing_route": missing_route,
    "bad_missing_route-broken": missing_route_broken,
    "bad_unknown_pip": unknown_pip,
    "bad_unclassified": unclassified,
    "bad_report_mismatch": report_mismatch,
    "bad_unparsed-report": unparsed,
}


def main():
    parser = argparse.ArgumentParser(description="Write tampered copies of a routed circuit")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lpf", required=True, help="pin plan of the circuit")
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()

    routed = json.load(open(args.routed))
    report = json.load(open(args.report))
    os.makedirs(args.out, exist_ok=True)
    for name, tamper in CASES.items():
        routed_copy, report_copy = copy.deepcopy(routed), copy.deepcopy(report)
        if tamper:
            tamper(routed_copy, report_copy)
        json.dump(routed_copy, open(f"{args.out}/{name}_routed.json", "w"))
        json.dump(report_copy, open(f"{args.out}/{name}_report.json", "w"))
        shutil.copy(args.lpf, f"{args.out}/{name}.lpf")
        print(f"make_cases: {name}", flush=True)

    # move the 1PPS pin in the pin plan only
    name = "bad_lpf_mismatch"
    shutil.copy(args.routed, f"{args.out}/{name}_routed.json")
    shutil.copy(args.report, f"{args.out}/{name}_report.json")
    plan = open(args.lpf).read()
    moved = re.sub(r'(LOCATE COMP "gps_pps" SITE )"\w+"', r'\1"F26"', plan)
    if moved == plan:
        raise SystemExit("make_cases: gps_pps is not located in the pin plan")
    open(f"{args.out}/{name}.lpf", "w").write(moved)
    print(f"make_cases: {name}", flush=True)


if __name__ == "__main__":
    main()
