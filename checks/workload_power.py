import argparse
import json
import re
import time
from pathlib import Path

from flat_power import (CORNER, ROOT, SDC, TILE_SCOPES, TILES, COMPILE_SECONDS, Checks, clock_period, delayed_models,
                        kit_files, missing_inputs, power_session, read_dump, run, write_activity)

BENCH = ROOT / "tb" / "vtx_tb.sv"
DUMP_MODULE = ROOT / "checks" / "workload_power_dump.sv"
CASES = [ROOT / "tests" / "cases" / f"match_workload.{kind}.hex" for kind in ("in", "expect")]
RUN_SECONDS = 2700

# BENCH COPY
# Icarus has neither packed array parameters nor the queue sort method. A run-time copy of the top bench flattens
# SHIFT_PATTERNS and leaves out the sort, which only the reset and fifo cases use.
BENCH_EDITS = [                  # pattern, replacement, matches
    (r"logic \[SHIFT_STEPS-1:0\]\[3:0\] SHIFT_PATTERNS", "logic [4*SHIFT_STEPS-1:0] SHIFT_PATTERNS", 1),
    (r"SHIFT_PATTERNS\[p\]", "SHIFT_PATTERNS[4*p +: 4]", 2),
    (r"\n *small_gaps\.sort\(\);", "", 1),
]

checks = Checks("workload_power")


def signoff_figures(top_report, tile_report):
    """Sign-off's block figure in mW split as the top counts it, with every tile at the tile's own figure."""
    try:
        top = json.loads(top_report.read_text())["figures"]
        tile = json.loads(tile_report.read_text())["figures"]
        block, macros, tile_mw = (float(value) for value in
                                  (top["power_mw"], top["macro_power_mw"], tile["power_mw"]))
        period = float(top["period_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        checks.report(False, f"sign-off power figures: {type(error).__name__} {error}")
        checks.finish()
    return {"block": block, "top cells": block - macros, "SRAMs": macros - TILES * tile_mw, "tile": tile_mw,
            "period": period}


def main():
    parser = argparse.ArgumentParser(description="Power of the flat design in the top bench's workload at the "
                                                 "typical corner")
    signoff = ROOT / "build" / "signoff"
    parser.add_argument("--top-netlist", type=Path, default=signoff / "vtx_top/layout/final.v")
    parser.add_argument("--tile-netlist", type=Path, default=signoff / "vtx_tile/layout/final.v")
    parser.add_argument("--top-spef", type=Path, default=signoff / f"vtx_top/parasitics/{CORNER}.spef")
    parser.add_argument("--tile-spef", type=Path, default=signoff / f"vtx_tile/parasitics/{CORNER}.spef")
    parser.add_argument("--top-report", type=Path, default=signoff / "vtx_top/report.json")
    parser.add_argument("--tile-report", type=Path, default=signoff / "vtx_tile/report.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "power" / "workload")
    parser.add_argument("--window-start", type=int, default=1, help="falling edges of clk_core before the window")
    parser.add_argument("--window-cycles", type=int, default=0, help="0 runs to the end of the workload")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for option in ("top_netlist", "tile_netlist", "top_spef", "tile_spef", "top_report", "tile_report", "build"):
        setattr(args, option, getattr(args, option).resolve())
    started = time.monotonic()

    period_text, period = clock_period(checks)
    models, libraries = kit_files()
    netlists = {"vtx_top": args.top_netlist, "vtx_tile": args.tile_netlist}
    spefs = {"vtx_top": args.top_spef, "vtx_tile": args.tile_spef}
    missing_inputs(checks, [*netlists.values(), *spefs.values(), args.top_report, args.tile_report, BENCH, DUMP_MODULE,
                            SDC, *CASES, *models, *libraries])
    checks.report(args.window_start >= 1 and args.window_cycles >= 0,
                  f"window from falling edge {args.window_start}"
                  + (f", {args.window_cycles} cycles" if args.window_cycles else " to the end of the workload"))
    reference = signoff_figures(args.top_report, args.tile_report)
    if checks.failures:
        checks.finish()
    args.build.mkdir(parents=True, exist_ok=True)
    models = delayed_models(checks, models, args.build)

    bench = BENCH.read_text()
    for pattern, replacement, count in BENCH_EDITS:
        bench, changed = re.subn(pattern, replacement, bench)
        if changed != count:
            checks.report(False, f"{BENCH.name}: '{pattern}' found {changed} times, {count} expected")
            checks.finish()
    bench_copy = args.build / "vtx_tb_icarus.sv"
    bench_copy.write_text(bench)

    # SIMULATION
    # Icarus runs the bench. Verilator ignores the kit cells' specify blocks, which drive their delayed_CLK and
    # delayed_D inputs, and so leaves every flip-flop without a clock.
    image = args.build / "workload_power.vvp"
    dump = args.build / "workload.vcd"
    for stale in (image, dump):
        stale.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "vtx_tb", "-s", "workload_power_dump", "-o", str(image)]
    command += [str(path) for path in models + [args.tile_netlist, args.top_netlist, bench_copy, DUMP_MODULE]]
    built = run(command, COMPILE_SECONDS, args.build / "build.log")
    ok = built is not None and built.returncode == 0 and image.is_file()
    checks.report(ok, "iverilog builds the flat netlist with the kit's models and the top bench"
                  + ("" if ok else f", see {args.build / 'build.log'}"))
    if not ok:
        checks.finish()

    # The bench reads its case files from the project's root.
    log = args.build / "run.log"
    command = ["vvp", "-n", str(image), "+test=workload", f"+period_ns={period_text}", f"+dump={dump}",
               f"+window_start={args.window_start}", f"+window_cycles={args.window_cycles}"]
    simulated = run(command, RUN_SECONDS, log, cwd=ROOT)
    text = log.read_text()
    window = re.search(r"^WINDOW from ([\d.]+) ns to ([\d.]+) ns$", text, re.M)
    summary = re.search(r"^workload: (\d+) decision words, (\d+) events lost, (\d+) discarded by reset, (\d+) cycles$",
                        text, re.M)
    cut = re.search(r"^WINDOW CUT after (\d+) cycles$", text, re.M)
    bench_failures = re.findall(r"^FAIL cycle .*$", text, re.M)
    ok = simulated is not None and simulated.returncode == 0 and bool(window) and dump.is_file()
    checks.report(ok, f"workload simulation reached its end, see {log}")
    if not ok:
        checks.finish()
    if cut:
        checks.report(not bench_failures and "BENCH" not in text,
                      f"bench without a failure up to the window's end ({len(bench_failures)} failures)"
                      + (f", first: {bench_failures[0]}" if bench_failures else ""))
    else:
        checks.report("BENCH PASS" in text and bool(summary),
                      "bench passes the workload on the flat netlist"
                      + (f": {summary.group(1)} decision words, {summary.group(2)} events lost, "
                         f"{summary.group(4)} cycles" if summary else "")
                      + (f", first failure: {bench_failures[0]}" if bench_failures else ""))
    start_ps, end_ps = round(float(window.group(1)) * 1000), round(float(window.group(2)) * 1000)
    cycles = round((end_ps - start_ps) / (period * 1000))
    checks.report(cycles > 0 and end_ps - start_ps == round(cycles * period * 1000)
                  and (not cut or cycles == int(cut.group(1))),
                  f"window of {cycles} cycles from {start_ps / 1000:.3f} ns to {end_ps / 1000:.3f} ns")
    if checks.failures:
        checks.finish()

    # ACTIVITY
    try:
        nets, first, last = read_dump(dump, TILE_SCOPES)
    except (OSError, ValueError) as error:
        checks.report(False, f"dump read: {error}")
        checks.finish()
    checks.report(first == start_ps and last <= end_ps,
                  f"dump from {first / 1000:.3f} ns to {last / 1000:.3f} ns, within the window")
    activity = args.build / "activity.txt"
    unknown = write_activity(nets, start_ps, end_ps, activity)
    clock = nets.get("clk_core")
    checks.report(clock is not None and clock.toggles == 2 * cycles,
                  f"clk_core toggles {clock.toggles if clock else 0} times in the window ({2 * cycles} expected)")
    toggling = sum(1 for bit in nets.values() if bit.toggles)
    print(f"NOTE {len(nets)} nets dumped, {toggling} toggle in the window, {unknown} stay unknown")

    # Each tile takes its pairs from lane 0 and passes on the results of the tiles west of it.
    for scope in TILE_SCOPES:
        lanes = [nets.get(f"{scope}/{port}[{lane}]") for port in ("pr_in_valid", "rs_in_valid")
                 for lane in range(TILES)]
        checks.report(None not in lanes, f"{scope}: pair and result lanes in the dump")
        if None not in lanes:
            share = [bit.high / (end_ps - start_ps) for bit in lanes]
            print(f"NOTE {scope}: pr_in_valid[0] high in {share[0]:.3f} of the window, rs_in_valid[3:0] in "
                  + " ".join(f"{value:.3f}" for value in reversed(share[TILES:])))
    if checks.failures:
        checks.finish()

    # POWER
    power = power_session(checks, args.build, libraries, netlists, spefs, activity, period, args.threads)

    # FIGURES
    total = power["groups"]["total"][3] * 1e3
    rows = [("top cells", power["top_cells"][3] * 1e3, reference["top cells"]),
            ("SRAMs", sum(row[3] for row in power["srams"].values()) * 1e3, reference["SRAMs"])]
    rows += [(f"tile {name}", row[3] * 1e3, reference["tile"]) for name, row in sorted(power["tiles"].items())]
    rows += [("tiles", sum(row[3] for row in power["tiles"].values()) * 1e3, TILES * reference["tile"]),
             ("block", total, reference["block"])]
    if cut:
        how = f"a window of the workload from falling edge {args.window_start}"
    elif args.window_start > 1:
        how = f"the workload from falling edge {args.window_start} to its end"
    else:
        how = "the whole workload"
    print(f"NOTE workload power at {CORNER}, {cycles} cycles of clk_core at {period:g} ns, {how}; sign-off at "
          f"{reference['period']:g} ns with every tile at the tile bench's figure")
    if abs(reference["period"] - period) > 1e-6:
        print(f"NOTE sign-off's figures are at {reference['period']:g} ns, so the change holds the clock's too")
    print(f"POWER {'':<24} {'workload':>10} {'sign-off':>10} {'change':>9}")
    for label, value, figure in rows:
        print(f"POWER {label:<24} {value:7.3f} mW {figure:7.3f} mW {100 * (value / figure - 1):+8.1f} %"
              if figure > 0 else f"POWER {label:<24} {value:7.3f} mW")
    for label, key in (("clock network", "clock"), ("registers", "sequential"), ("combinational", "combinational"),
                       ("SRAM macros", "macro")):
        print(f"NOTE {label:<16} {power['groups'][key][3] * 1e3:9.4f} mW")
    print(f"NOTE run time {time.monotonic() - started:.0f} s")
    checks.finish()


if __name__ == "__main__":
    main()
