"""Cells of the top module of a synthesized netlist"""
import json
import sys


def top_cells(path, tool):
    """Return the cells of the single top module of a yosys JSON netlist, or exit."""
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{tool}: cannot read {path}: {error}")
    top = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit(f"{tool}: the netlist has no single top module")
    return modules[top[0]]["cells"]
