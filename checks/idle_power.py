import argparse
import re
import time
from pathlib import Path

from flat_power import (CORNER, ROOT, SDC, TILE_SCOPES, COMPILE_SECONDS, Checks, clock_period, delayed_models,
                        kit_files, missing_inputs, power_session, read_dump, run, write_activity, write_netlists)

BENCH = ROOT / "checks" / "idle_power_tb.sv"
RUN_SECONDS = 1800

checks = Checks("idle_power")


def main():
    parser = argparse.ArgumentParser(description="Power of the flat design idling at the typical corner")
    parser.add_argument("--top-odb", type=Path,
                        default=ROOT / "build/flow/top/results/ihp-sg13g2/vtx_top/eco/6_final.odb")
    parser.add_argument("--tile-odb", type=Path,
                        default=ROOT / "build/flow/tile/results/ihp-sg13g2/vtx_tile/base/6_final.odb")
    parser.add_argument("--top-spef", type=Path,
                        default=ROOT / f"build/signoff/vtx_top/parasitics/{CORNER}.spef")
    parser.add_argument("--tile-spef", type=Path, default=ROOT / f"build/signoff/vtx_tile/parasitics/{CORNER}.spef")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "idle_power")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for option in ("top_odb", "tile_odb", "top_spef", "tile_spef", "build"):
        setattr(args, option, getattr(args, option).resolve())
    started = time.monotonic()

    period_text, period = clock_period(checks)
    models, libraries = kit_files()
    spefs = {"vtx_top": args.top_spef, "vtx_tile": args.tile_spef}
    missing_inputs(checks, [args.top_odb, args.tile_odb, *spefs.values(), BENCH, SDC, *models, *libraries])
    args.build.mkdir(parents=True, exist_ok=True)
    netlists = write_netlists(checks, {"vtx_top": args.top_odb, "vtx_tile": args.tile_odb}, args.build, args.threads)
    models = delayed_models(checks, models, args.build)

    # SIMULATION
    # Icarus runs the bench. Verilator ignores the kit cells' specify blocks, which drive their delayed_CLK and
    # delayed_D inputs, and so leaves every flip-flop without a clock.
    image = args.build / "idle_power.vvp"
    dump = args.build / "idle.vcd"
    for stale in (image, dump):
        stale.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "idle_power_tb", "-o", str(image)]
    command += [str(path) for path in models + [netlists["vtx_tile"], netlists["vtx_top"], BENCH]]
    built = run(command, COMPILE_SECONDS, args.build / "build.log")
    ok = built is not None and built.returncode == 0 and image.is_file()
    checks.report(ok, "iverilog builds the flat netlist with the kit's models"
                  + ("" if ok else f", see {args.build / 'build.log'}"))
    if not ok:
        checks.finish()

    log = args.build / "run.log"
    simulated = run(["vvp", "-n", str(image), f"+period_ns={period_text}"], RUN_SECONDS, log, cwd=args.build)
    lines = log.read_text().splitlines()
    window = next((re.match(r"WINDOW (\d+) cycles from ([\d.]+) ns to ([\d.]+) ns$", line) for line in lines
                   if line.startswith("WINDOW ")), None)
    outputs = next((re.match(r"IDLE OUTPUTS decisions (\d+) almost_full_cycles (\d+)$", line) for line in lines
                    if line.startswith("IDLE OUTPUTS ")), None)
    ok = simulated is not None and simulated.returncode == 0 and "IDLE SIMULATION DONE" in lines and window \
        and outputs and dump.is_file()
    checks.report(bool(ok), f"idle simulation reached its end, see {log}")
    if not ok:
        checks.finish()
    cycles = int(window.group(1))
    start_ps, end_ps = round(float(window.group(2)) * 1000), round(float(window.group(3)) * 1000)
    checks.report(end_ps - start_ps == round(cycles * period * 1000),
                  f"window of {cycles} cycles from {start_ps / 1000:.3f} ns to {end_ps / 1000:.3f} ns")
    checks.report(outputs.group(1) == "0" and outputs.group(2) == "0",
                  f"block out of reset and idle in the window: {outputs.group(1)} decision words, "
                  f"cl_almost_full high in {outputs.group(2)} cycles")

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
    if checks.failures:
        checks.finish()

    # POWER
    power = power_session(checks, args.build, libraries, netlists, spefs, activity, period, args.threads)

    # FIGURES
    # Each group shows its internal and switching power, and the leakage of all groups is one line.
    groups = {key: [value * 1e3 for value in row] for key, row in power["groups"].items()}
    tile_mw = sum(tile[3] for tile in power["tiles"].values()) * 1e3
    print(f"NOTE idle power at {CORNER}, {cycles} cycles of clk_core at {period:g} ns after reset")
    rows = [("clock network", groups["clock"]), ("registers", groups["sequential"]),
            ("combinational", groups["combinational"]), ("SRAM macros", groups["macro"])]
    rows += [("pads", groups["pad"])] if groups["pad"][3] else []
    for label, row in rows:
        print(f"POWER {label:<16} {row[0] + row[1]:9.4f} mW")
    print(f"POWER {'leakage':<16} {groups['total'][2]:9.4f} mW")
    print(f"POWER {'total':<16} {groups['total'][3]:9.4f} mW")
    print(f"POWER {'tiles':<16} {tile_mw:9.4f} mW ({100 * tile_mw / groups['total'][3]:.1f} % of the total, "
          f"instances under g_tile[*])")
    print(f"NOTE run time {time.monotonic() - started:.0f} s")
    checks.finish()


if __name__ == "__main__":
    main()
