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
        if len(fields) != 7:
            sys.exit(f"output_tables: unread line in {args.tables}: {line}")
        port, transition, edge, clock_slew, load, delay, slew = fields
        if edge == "asynchronous":
            asynchronous.add(port)
            continue
        clock_slew = None if clock_slew == "-" else round(float(clock_slew), 6)
        load = None if load == "-" else round(float(load), 6)
        measured[(port, transition, edge, clock_slew, load)] = {"delay": float(delay),
                                                                 "slew": None if slew == "-" else float(slew)}
    clock_slews = sorted({key[3] for key in measured if key[3] is not None})
    loads = sorted({key[4] for key in measured if key[4] is not None})

    margins = {}
    if args.constraints:
        for line in args.constraints.read_text().splitlines():
            fields = line.split()
            if not fields or fields[0] != "ARC" or fields[1] not in ("setup", "hold"):
                continue
            if len(fields) != 8:
                sys.exit(f"output_tables: unread line in {args.constraints}: {line}")
            _, check, port, transition, edge, clock_slew, data_slew, value = fields
            margins[(port, check, transition, edge, round(float(clock_slew), 6), round(float(data_slew), 6))] = \
                float(value)
        if not margins:
            sys.exit(f"output_tables: no setup or hold margin in {args.constraints}")
    related_slews = sorted({key[4] for key in margins})
    constrained_slews = sorted({key[5] for key in margins})
    if args.constraints and len(margins) != len({key[:4] for key in margins}) * len(related_slews) * len(
            constrained_slews):
        sys.exit(f"output_tables: the margins in {args.constraints} do not fill a grid of edge rates")

    lines = args.view.read_text().splitlines()
    pin = kind = table = None
    capacitance = {}
    index = []
    changed = constraints = 0
    depth, removed = 0, 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        indent = line[:len(line) - len(line.lstrip())]
        if depth:
            depth += stripped.count("{") - stripped.count("}")
            lines[number] = None
            continue
        if stripped.startswith("timing()") and pin in asynchronous:
            depth = stripped.count("{") - stripped.count("}")
            lines[number] = None
            removed += 1
            continue
        if match := re.match(r"lu_table_template\(template_1\)", stripped):
            # The two templates of the measured tables go beside write_timing_model's own
            lines[number] = "\n".join([
                f"{indent}lu_table_template(view_delay) {{",
                f"{indent}  variable_1 : input_net_transition;",
                f"{indent}  variable_2 : total_output_net_capacitance;",
                f"{indent}  index_1(\"{listed(clock_slews)}\");",
                f"{indent}  index_2(\"{listed(loads)}\");",
                f"{indent}}}"]
                + ([f"{indent}lu_table_template(view_constraint) {{",
                    f"{indent}  variable_1 : related_pin_transition;",
                    f"{indent}  variable_2 : constrained_pin_transition;",
                    f"{indent}  index_1(\"{listed(related_slews)}\");",
                    f"{indent}  index_2(\"{listed(constrained_slews)}\");",
                    f"{indent}}}"] if margins else [])
                + [line])
        elif match := re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped):
            pin, kind = match.group(1), None
        elif (match := re.match(r"capacitance\s*:\s*([-\d.eE+]+)", stripped)) and pin is not None:
            capacitance[pin] = float(match.group(1))
        elif match := re.match(r"timing_type\s*:\s*(\w+)", stripped):
            kind = match.group(1)
        elif match := re.match(r"(\w+)\((\w+)\)\s*\{", stripped):
            table = match.group(1)
            index = [None]
            if args.constraints and kind in CHECKS and table in CONSTRAINTS:
                lines[number] = line.replace(f"({match.group(2)})", "(view_constraint)")
            elif kind in ("rising_edge", "falling_edge") and table in TABLES:
                lines[number] = line.replace(f"({match.group(2)})", "(view_delay)")
        elif match := re.match(r'index_1\("([^"]*)"\)', stripped):
            index = [round(float(value), 6) for value in match.group(1).split(",")]
            if kind in ("rising_edge", "falling_edge") and table in TABLES:
                lines[number] = None
        elif stripped.startswith("values(") and args.constraints and kind in CHECKS and table in CONSTRAINTS:
            check, edge = CHECKS[kind]
            if index != [None]:
                sys.exit(f"output_tables: {pin} {kind} {table} is not a scalar table")
            rows = []
            for related in related_slews:
                row = []
                for constrained in constrained_slews:
                    key = (pin, check, CONSTRAINTS[table], edge, related, constrained)
                    if key not in margins:
                        sys.exit(f"output_tables: no measured margin for {key}")
                    row.append(f"{margins.pop(key):.5f}")
                rows.append(",".join(row))
            lines[number] = "\n".join([
                f"{indent}index_1(\"{listed(related_slews)}\");",
                f"{indent}index_2(\"{listed(constrained_slews)}\");",
                f"{indent}values(" + ", \\\n".join(f'{indent}  "{row}"' if i else f'"{row}"'
                                                   for i, row in enumerate(rows)) + ");"])
            constraints += 1
        elif stripped.startswith("values(") and kind in ("min_clock_tree_path", "max_clock_tree_path") \
                and table in TABLES:
            key = (pin, TABLES[table][1], EDGES[kind], None, None)
            if index != [None] or key not in measured:
                sys.exit(f"output_tables: no scalar clock tree measurement for {key}")
            lines[number] = line[:line.index("values(")] + f'values("{measured[key]["delay"]:.5f}");'
            changed += 1
        elif stripped.startswith("values(") and kind in ("rising_edge", "falling_edge") and table in TABLES:
            quantity, transition = TABLES[table]
            if pin not in capacitance:
                sys.exit(f"output_tables: {pin} has no capacitance ahead of its tables")
            rows = []
            for clock_slew in clock_slews:
                keys = [(pin, transition, EDGES[kind], clock_slew, load) for load in index]
                absent = [key for key in keys if key not in measured]
                if absent:
                    sys.exit(f"output_tables: no measurement for {absent[0]}")
                rows.append(",".join(f"{measured[key][quantity]:.5f}" for key in keys))
            # The timer looks a table up at the chip's load plus the pin's own capacitance
            shifted = [load + capacitance[pin] for load in index]
            lines[number] = "\n".join([
                f"{indent}index_1(\"{listed(clock_slews)}\");",
                f"{indent}index_2(\"{listed(shifted)}\");",
                f"{indent}values(" + ", \\\n".join(f'{indent}  "{row}"' if i else f'"{row}"'
                                                   for i, row in enumerate(rows)) + ");"])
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


def listed(values):
    return ", ".join(f"{value:.5f}" for value in values)


if __name__ == "__main__":
    main()
