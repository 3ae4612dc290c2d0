import argparse
import re
import sys
from pathlib import Path

GENERATOR = ("Written by flow/handoff/timing_view.tcl with write_timing_model; clock-to-output tables, clock "
             "tree arcs and setup and hold constraints measured on the block and set by flow/handoff/output_tables.py")
TABLES = {"cell_rise": ("delay", "rise"), "cell_fall": ("delay", "fall"),
          "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall",
         "min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=Path)
    parser.add_argument("tables", type=Path)
    parser.add_argument("--constraints", type=Path, help="ARC lines of readback.tcl: setup and hold margins of the "
                        "inputs with the SDC's derates, which replace the view's scalar constraints")
    args = parser.parse_args()

    measured, asynchronous = {}, set()
    for line in args.tables.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"output_tables: unread line in {args.tables}: {line}")
        port, transition, edge, load, delay, slew = fields
        if edge == "asynchronous":
            asynchronous.add(port)
            continue
        load = None if load == "-" else round(float(load), 6)
        measured[(port, transition, edge, load)] = {"delay": float(delay), "slew": None if slew == "-" else float(slew)}

    margins = {}
    if args.constraints:
        for line in args.constraints.read_text().splitlines():
            fields = line.split()
            if not fields or fields[0] != "ARC" or fields[1] not in ("setup", "hold"):
                continue
            if len(fields) != 6:
                sys.exit(f"output_tables: unread line in {args.constraints}: {line}")
            _, check, port, transition, edge, value = fields
            margins[(port, check, transition, edge)] = float(value)
        if not margins:
            sys.exit(f"output_tables: no setup or hold margin in {args.constraints}")

    lines = args.view.read_text().splitlines()
    pin = kind = table = None
    index = []
    changed = constraints = 0
    depth, removed = 0, 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if depth:
            depth += stripped.count("{") - stripped.count("}")
            lines[number] = None
            continue
        if stripped.startswith("timing()") and pin in asynchronous:
            depth = stripped.count("{") - stripped.count("}")
            lines[number] = None
            removed += 1
            continue
        if match := re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped):
            pin, kind = match.group(1), None
        elif match := re.match(r"timing_type\s*:\s*(\w+)", stripped):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\(\w+\)\s*\{", stripped):
            table = match.group(1)
            index = [None]
        elif match := re.match(r'index_1\("([^"]*)"\)', stripped):
            index = [round(float(value), 6) for value in match.group(1).split(",")]
        elif stripped.startswith("values(") and args.constraints and kind in CHECKS and table in CONSTRAINTS:
            check, edge = CHECKS[kind]
            key = (pin, check, CONSTRAINTS[table], edge)
            if key not in margins:
                sys.exit(f"output_tables: no measured margin for {key}")
            if index != [None]:
                sys.exit(f"output_tables: {pin} {kind} {table} is not a scalar table")
            lines[number] = line[:line.index("values(")] + f'values("{margins.pop(key):.5f}");'
            constraints += 1
        elif stripped.startswith("values(") and kind in EDGES and table in TABLES:
            quantity, transition = TABLES[table]
            keys = [(pin, transition, EDGES[kind], load) for load in index]
            absent = [key for key in keys if key not in measured]
            if absent:
                sys.exit(f"output_tables: no measurement for {absent[0]}")
            values = ",".join(f"{measured[key][quantity]:.5f}" for key in keys)
            lines[number] = line[:line.index("values(")] + f'values("{values}");'
            changed += 1
        elif stripped.startswith("comment") and pin is None:
            lines[number] = line[:line.index("comment")] + f'comment : "{GENERATOR}";'
    if not changed:
        sys.exit(f"output_tables: {args.view} has no clock-to-output table")
    if margins:
        sys.exit(f"output_tables: {len(margins)} measured margins without a constraint in the view, such as "
                 f"{next(iter(margins))}")
    args.view.write_text("\n".join(line for line in lines if line is not None) + "\n")
    print(f"output_tables: {changed} tables of {args.view} set from {args.tables}"
          + (f", {constraints} constraints from {args.constraints}" if args.constraints else "")
          + (f", {removed} arcs of the asynchronous inputs {' '.join(sorted(asynchronous))} taken out"
             if asynchronous else ""))


if __name__ == "__main__":
    main()
