#!/usr/bin/env python3
"""Check that synthesis kept the initial contents of the block RAMs that need them"""
import argparse
import sys

from netlist_cells import top_cells

# block RAMs whose reset contents the image relies on, by cell name prefix
INITIALIZED = {
    "commands.registers.table_memory": "the dwell table's reset dwell",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = top_cells(args.netlist, "memory-init")

    # every listed RAM must exist and hold at least one nonzero bit
    passed = failed = 0
    for prefix, purpose in INITIALIZED.items():
        rams = [(name, cell) for name, cell in cells.items()
                if cell["type"] == "DP16KD" and name.startswith(prefix)]
        if not rams:
            print(f"memory-init: FAIL {prefix} ({purpose}): no DP16KD of that name")
            failed += 1
            continue
        for name, cell in rams:
            rows = {key: str(value) for key, value in cell["parameters"].items() if key.startswith("INITVAL_")}
            if len(rows) != 64:
                print(f"memory-init: FAIL {name}: {len(rows)} INITVAL rows, expected 64")
                failed += 1
            elif any(set(value) - {"0", "1"} for value in rows.values()):
                print(f"memory-init: FAIL {name}: an INITVAL row is not binary")
                failed += 1
            elif not any("1" in value for value in rows.values()):
                print(f"memory-init: FAIL {name} ({purpose}): every INITVAL row is zero")
                failed += 1
            else:
                ones = sum(value.count("1") for value in rows.values())
                print(f"memory-init: PASS {name} ({purpose}): {ones} bits set")
                passed += 1
    print(f"memory-init: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
