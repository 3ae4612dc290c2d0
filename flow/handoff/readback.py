import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent.parent
SECONDS = 1800
CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"min_clock_tree_path": "clock_tree_min", "max_clock_tree_path": "clock_tree_max"}

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish(label, largest):
    verdict = "FAIL" if failures else "PASS"
    print(f"readback {label}: {verdict}, " + (f"largest difference {largest[0]:.4f} ns ({largest[1]})"
                                                if largest else "nothing compared"))
    sys.exit(1 if failures else 0)


def nominal(path):
    text = Path(path).read_text(errors="replace")[:20000]
    found = {key: re.search(rf"{key}\s*:\s*([-\d.]+)", text) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        return None
    return {key: float(match.group(1)) for key, match in found.items()}


def model_arcs(view, cell_name):
    """The view's setup, hold and clock tree arcs as {(check, port, transition, edge): table}, its delay tables as
    {(port, transition, edge): table}, and each output's own capacitance, which the timer adds to the load."""
    library = liberty.parse(Path(view).read_text())
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise liberty.LibertyError(f"{len(cells)} cells named {cell_name}")
    arcs, tables, capacitance = {}, {}, {}
    for pin in liberty.pins(cells[0]):
        capacitance[pin.name()] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in CHECKS:
                check, edge = CHECKS[kind]
                for table in timing.groups:
                    transition = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if transition is None:
                        raise liberty.LibertyError(f"{pin.name()}: {kind} with a {table.kind} table")
                    arcs[(check, pin.name(), transition, edge)] = table
            elif kind in DELAYS:
                for table in timing.groups:
                    transition = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if transition is not None:
                        tables[(pin.name(), transition, DELAYS[kind])] = table
                    elif table.kind not in ("rise_transition", "fall_transition"):
                        raise liberty.LibertyError(f"{pin.name()}: {kind} with a {table.kind} table")
            elif kind in TREES:
                for table in timing.groups:
                    transition = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if transition is None:
                        raise liberty.LibertyError(f"{pin.name()}: {kind} with a {table.kind} table")
                    arcs[(TREES[kind], pin.name(), transition, "-")] = table
            else:
                raise liberty.LibertyError(f"{pin.name()}: timing type {kind} is not read back")
    return library, arcs, tables, capacitance


def port_loads(sdc):
    loads = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"set_load -pin_load ([\d.e+-]+) \[get_ports \{(.+)\}\]$", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=Path)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--library", required=True, help="the library name that the view must carry")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the corner, the kit's cells first")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=0.002, help="ns, setup, hold and clock tree arcs")
    parser.add_argument("--delay-tolerance", type=float, default=0.010, help="ns, clock-to-output arcs")
    args = parser.parse_args()
    label = args.library
    args.work.mkdir(parents=True, exist_ok=True)

    # VIEW
    # --spef estimate: the placement estimate of a level that is placed but not routed, as the view was written
    spefs = [] if args.spef == "estimate" else [Path(args.spef)]
    missing = [str(path) for path in [args.view, Path(args.odb), Path(args.sdc)] + spefs
               + [Path(library) for library in args.libs.split()] if not path.is_file()]
    if missing:
        report(False, "missing inputs: " + " ".join(missing))
        finish(label, None)
    try:
        library, arcs, tables, capacitance = model_arcs(args.view, args.cell)
    except (liberty.LibertyError, KeyError, ValueError) as error:
        report(False, f"{args.view}: {error}")
        finish(label, None)
    report(library.name() == args.library, f"library name {library.name()} (expected {args.library})")
    expected = nominal(args.libs.split()[0])
    held = {key: float(library.attributes.get(key, "nan")) for key in ("nom_voltage", "nom_temperature")}
    report(expected is not None and all(abs(held[key] - expected[key]) < 1e-6 for key in held),
           f"operating point {held['nom_voltage']} V, {held['nom_temperature']} C (cells: {expected})")

    # FLAT TIMING OF THE ROUTED DATABASE
    log = args.work / f"{label}.log"
    constraints = args.work / f"{label}.sdc"
    constraints.unlink(missing_ok=True)
    # Every load point of the view's delay tables, less the pin's own capacitance that each index includes
    port_table_loads = {}
    for (port, _, _), table in tables.items():
        if "index_2" in table.attributes:
            port_table_loads.setdefault(port, set()).update(
                round(value - capacitance.get(port, 0.0), 5) for value in liberty.numbers(table.attributes["index_2"]))
    table_loads = set().union(*port_table_loads.values())
    environment = dict(os.environ, HANDOFF_ODB=args.odb, HANDOFF_LIBS=args.libs, HANDOFF_SDC=args.sdc,
                       HANDOFF_SPEF=args.spef, HANDOFF_CONSTRAINTS=str(constraints),
                       HANDOFF_LOADS=" ".join(f"{load:.5f}" for load in sorted(table_loads)))
    threads = os.environ.get("HANDOFF_THREADS", "3")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", threads, "-exit",
                                 "flow/handoff/readback.tcl"], cwd=ROOT, env=environment, capture_output=True,
                                text=True, timeout=SECONDS)
        output = result.stdout + result.stderr
        log.write_text(output)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, f"flat session: {error}")
        finish(label, None)
    lines = result.stdout.splitlines()
    errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode != 0 or "READBACK DONE" not in lines or errors or not constraints.is_file():
        report(False, f"the flat session did not finish cleanly, see {log}" + (f" ({errors[0]})" if errors else ""))
        finish(label, None)
    flat, bounded = {}, set()
    for line in lines:
        if line.startswith("BOUNDED "):
            bounded.add(line.split()[1])
        elif line.startswith("OTHER "):
            report(False, f"flat path end that the view cannot model: {line[6:]}")
        elif line.startswith("ARC "):
            fields = line.split()
            if len(fields) != 8:
                report(False, f"unread line of the flat session: {line}")
                continue
            # The edge rates at the clock pin and at the data pin of the point, "-" where the arc has none
            check, port, transition, edge, clock_slew, data_slew, value = fields[1:]
            flat[(check, port, transition, edge, clock_slew, data_slew)] = float(value)
    unannotated = re.findall(r"Found (\d+) unannotated drivers", output)
    print(f"NOTE {unannotated[0] if unannotated else 'no count of'} drivers without parasitics in the flat session")

    # ASYNCHRONOUS INPUTS
    # An input that the SDC bounds by set_max_delay alone must have no arc, since the chip does not time it to the
    # clock. Its bound is checked by the block's own sign-off.
    for port in sorted(bounded):
        clocked = [key for key in flat if key[1] == port]
        modelled = [key for key in arcs if key[1] == port]
        report(not clocked and not modelled,
               f"{port}: bounded by set_max_delay alone, {len(modelled)} arcs in the view"
               + (f", and {len(clocked)} clocked paths in the flat design" if clocked else ""))

    # COMPARISON
    # Every point that the flat session measured is looked up in the view as the timer looks it up: constraints at
    # the edge rates of the clock and the data pin, clock-to-output at the clock pin's edge rate and each load of the
    # tables plus the pin's own capacitance, clock tree arcs as they stand. Every arc of the view must have points.
    loads = port_loads(constraints)
    compared = []
    points = {}
    for key in flat:
        check, port, transition, edge, clock_slew, data_slew = key
        points.setdefault((check, port, transition, edge), []).append(key)
    expected = set(arcs) | {(f"clock_to_output_{side}", port, transition, edge)
                            for (port, transition, edge) in tables for side in ("max", "min")}
    for arc in sorted(expected - set(points)):
        report(False, f"{' '.join(arc)}: the view has an arc and the flat design no path")
    for arc in sorted(points):
        check, port, transition, edge = arc
        for key in points[arc]:
            clock_slew, data_slew = key[4], key[5]
            name = f"{check} {port} {transition}" + ("" if edge == "-" else f" clock {edge}") \
                + ("" if clock_slew == "-" else f" at clock edge {clock_slew}") \
                + ("" if data_slew == "-" else f" and load {data_slew}" if check.startswith("clock_to_output")
                   else f" and data edge {data_slew}")
            try:
                if check.startswith("clock_to_output"):
                    if (port, transition, edge) not in tables:
                        report(False, f"{name}: the flat design has a path of {flat[key]:.5f} ns and the view no arc")
                        continue
                    load = loads.get(port) if data_slew == "-" else float(data_slew)
                    # The session measures every output at every load of any table; a table is compared at its own
                    if data_slew != "-" and round(load, 5) not in port_table_loads.get(port, set()):
                        continue
                    if load is None:
                        report(False, f"{port}: no load in the mode's SDC to read its delay table at")
                        continue
                    value = liberty.lookup(tables[(port, transition, edge)], float(clock_slew),
                                           load + capacitance.get(port, 0.0))
                elif arc not in arcs:
                    report(False, f"{name}: the flat design has a path of {flat[key]:.5f} ns and the view no arc")
                    continue
                elif clock_slew == "-":
                    value = liberty.lookup(arcs[arc])
                else:
                    value = liberty.lookup(arcs[arc], float(clock_slew), float(data_slew))
            except liberty.LibertyError as error:
                report(False, f"{name}: {error}")
                continue
            tolerance = args.delay_tolerance if check.startswith("clock_to_output") else args.tolerance
            difference = abs(value - flat[key])
            compared.append((difference, name))
            if difference > tolerance:
                report(False, f"{name}: view {value:.5f} ns, flat {flat[key]:.5f} ns, "
                       f"difference {difference:.5f} ns over {tolerance} ns")
    worst_delay = max([item for item in compared if item[1].startswith("clock_to_output")], default=None)
    worst_check = max([item for item in compared if not item[1].startswith("clock_to_output")], default=None)
    print(f"NOTE {len(compared)} arcs compared; largest difference of setup, hold and clock tree arcs "
          f"{worst_check[0]:.5f} ns ({worst_check[1]})" if worst_check else "NOTE no setup or hold arc compared")
    if worst_delay:
        print(f"NOTE largest difference of clock-to-output arcs {worst_delay[0]:.5f} ns ({worst_delay[1]})")
    if not compared:
        report(False, "no arc compared")
    finish(label, max(compared) if compared else None)


if __name__ == "__main__":
    main()
