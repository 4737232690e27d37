#!/usr/bin/env python3
"""Cells of each unit of the top level, from the synthesized netlist"""
import argparse
import sys

from netlist_cells import top_cells

COUNTED = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    # the flattened cell names begin with the instance path of their unit
    units = {}
    for name, cell in top_cells(args.netlist, "unit utilization").items():
        if cell["type"] not in COUNTED:
            continue
        unit = name.split(".")[0] if "." in name and not name.startswith("$") else "(top level)"
        count = units.setdefault(unit, dict.fromkeys(COUNTED, 0))
        count[cell["type"]] += 1
    if not units:
        sys.exit("unit utilization: no mapped cells found")
    units["(whole image)"] = {kind: sum(count[kind] for count in units.values()) for kind in COUNTED}

    # a logic cell is a LUT4 or one half of a CCU2C, as nextpnr counts them
    print(f"{'unit':16s} {'logic':>7s} {'LUT4':>7s} {'CCU2C':>6s} {'FF':>7s} {'LUTRAM':>6s} "
          f"{'DP16KD':>6s} {'MULT':>5s}")
    for unit, count in sorted(units.items(), key=lambda item: (item[0].startswith("("), item[0])):
        logic = count["LUT4"] + 2 * count["CCU2C"]
        print(f"{unit:16s} {logic:7d} {count['LUT4']:7d} {count['CCU2C']:6d} {count['TRELLIS_FF']:7d} "
              f"{count['TRELLIS_DPR16X4']:6d} {count['DP16KD']:6d} {count['MULT18X18D']:5d}")


if __name__ == "__main__":
    main()
