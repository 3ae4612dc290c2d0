import argparse
import os
import subprocess
import sys
from pathlib import Path

from flat_timing import ROOT, flat_inputs, liberty_files

SKEW_LIMIT_NS = 0.7
SKEW_SOURCE = "Specification, Clocking and test"
INSERTION_LIMIT_NS = 4.6
INSERTION_SOURCE = "Specification, Clocking and test"
CORNERS = {"slow": "max", "fast": "min"}
SIDE_WORDS = {"max": "latest (max) paths", "min": "earliest (min) paths"}
SECONDS = 1800
THREADS = 2

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish():
    print(f"flat_clock: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def read_arrivals(path, tiles):
    """{group: [(latency_ns, pin)]} from the session's file, or raises ValueError on a line it cannot read."""
    groups, seen = {}, set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("edge", "level") or fields[3] not in ("rise", "fall"):
            raise ValueError(f"{path}:{number}: not a register line: {line}")
        pin, cell, kind, edge, latency = fields
        if latency == "none":
            raise ValueError(f"{path}:{number}: no arrival of clk_core's {edge} at {pin}")
        if pin in seen:
            raise ValueError(f"{path}:{number}: {pin} listed twice")
        seen.add(pin)
        owner = next((tile for tile in tiles if pin.startswith(tile + "/")), None)
        where = "tiles" if owner else "top"
        if kind == "level":
            group = f"{where} latches"
        elif cell.startswith("sg13g2_"):
            group = f"{where} flip-flops"
        else:
            group = f"{where} macro clock pins ({cell})"
        groups.setdefault(group, []).append((float(latency), pin))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay over every register of the flat design")
    parser.add_argument("top_odb", type=Path)
    parser.add_argument("tile_odb", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "clock")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_NS, help="ns")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_NS, help="ns")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)

    libraries, abstract = liberty_files()
    sdc = ROOT / "constraints" / "vtx_top_func.sdc"
    missing = [str(path) for path in [args.top_odb, args.tile_odb, abstract, sdc] + libraries["slow"]
               + libraries["fast"] if not path.is_file()]
    if missing:
        report(False, "missing inputs: " + " ".join(missing))
        finish()

    # NETLISTS AND PARASITICS
    inputs = flat_inputs(args.top_odb, args.tile_odb, args.build, libraries, abstract, report)
    if inputs is None:
        finish()
    netlists, parasitics, _ = inputs
    sources = {level: "placement estimate" if spef.name.endswith(".estimate.spef") else "extracted"
               for level, spef in parasitics.items()}
    print(f"NOTE parasitics: top {sources['vtx_top']} ({parasitics['vtx_top']}), tiles {sources['vtx_tile']} "
          f"({parasitics['vtx_tile']}); clocks propagated")

    # ONE SESSION A CORNER, BOTH AT ONCE
    sessions = {}
    for corner, side in CORNERS.items():
        log = args.build / f"{corner}.log"
        arrivals = args.build / f"{corner}.arrivals"
        arrivals.unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_LIBS=" ".join(str(path) for path in libraries[corner]),
                           CHECK_TOP_NETLIST=str(netlists["vtx_top"]), CHECK_TILE_NETLIST=str(netlists["vtx_tile"]),
                           CHECK_TOP_SPEF=str(parasitics["vtx_top"]), CHECK_TILE_SPEF=str(parasitics["vtx_tile"]),
                           CHECK_SDC=str(sdc), CHECK_SIDE=side, CHECK_ARRIVALS=str(arrivals))
        stream = log.open("w")
        try:
            process = subprocess.Popen(["sta", "-no_splash", "-exit", "-threads", str(THREADS),
                                        str(ROOT / "checks" / "flat_clock.tcl")], stdout=stream,
                                       stderr=subprocess.STDOUT, text=True, env=environment, cwd=ROOT)
        except OSError as error:
            stream.close()
            report(False, f"{corner}: sta did not start: {error}")
            continue
        sessions[corner] = (process, stream, log, arrivals)

    for corner, (process, stream, log, arrivals) in sessions.items():
        try:
            code = process.wait(timeout=SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "timeout"
        stream.close()
        lines = log.read_text().splitlines()
        errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
        counted = [line.split() for line in lines if line.startswith("REGISTER CLOCK PINS ")]
        if code != 0 or "FLAT CLOCK DONE" not in lines or errors or not counted or not arrivals.is_file():
            report(False, f"{corner}: the session did not finish cleanly (exit {code}), see {log}"
                   + (f" ({errors[0]})" if errors else ""))
            continue
        clocked, total = int(counted[0][3]), int(counted[0][5])
        if clocked != total:
            report(False, f"{corner}: {total - clocked} of {total} register clock pins are clocked by neither edge "
                   f"of clk_core, see {log}")
        tiles = [line.split(None, 1)[1] for line in lines if line.startswith("TILE ")]
        try:
            groups = read_arrivals(arrivals, tiles)
        except ValueError as error:
            report(False, f"{corner}: {error}")
            continue
        if not groups:
            report(False, f"{corner}: no register clock pins in {arrivals}")
            continue

        side = CORNERS[corner]
        print(f"NOTE {corner}: {clocked} register clock pins of the top and {len(tiles)} tiles, "
              f"{SIDE_WORDS[side]}, each pin's arrival in {arrivals}")
        for group in sorted(groups):
            entries = sorted(groups[group])
            print(f"  {corner} {group}: {len(entries)}, earliest {entries[0][0]:.3f} ns {entries[0][1]}, "
                  f"latest {entries[-1][0]:.3f} ns {entries[-1][1]}")
        # Mean arrival of each tile's registers and of the top's flip-flops, a figure for the run records
        means = {"top flip-flops": groups.get("top flip-flops", [])}
        for tile in tiles:
            means[tile] = [entry for group, entries in groups.items() if group.startswith("tiles ")
                           for entry in entries if entry[1].startswith(tile + "/")]
        means = {name: sum(latency for latency, _ in entries) / len(entries) for name, entries in means.items()
                 if entries}
        if "top flip-flops" in means and len(means) > 1:
            top_mean = means.pop("top flip-flops")
            print(f"NOTE {corner}: mean register arrival, top flip-flops {top_mean:.3f} ns, "
                  + ", ".join(f"{name} {mean:.3f} ns ({mean - top_mean:+.3f})" for name, mean in means.items()))
        everything = sorted(entry for entries in groups.values() for entry in entries)
        (earliest, first), (latest, last) = everything[0], everything[-1]
        report(latest - earliest <= args.skew_limit,
               f"{corner}: skew {latest - earliest:.3f} ns over every register (limit {args.skew_limit:g} ns, "
               f"{SKEW_SOURCE}), earliest {earliest:.3f} ns {first}, latest {latest:.3f} ns {last}")
        others = sorted(entry for group, entries in groups.items() if not group.endswith("latches")
                        for entry in entries)
        if len(others) < len(everything) and others:
            print(f"NOTE {corner}: without the latches the skew would be {others[-1][0] - others[0][0]:.3f} ns")
        report(latest <= args.insertion_limit,
               f"{corner}: largest insertion {latest:.3f} ns from the clk_core port (limit {args.insertion_limit:g} "
               f"ns, {INSERTION_SOURCE}) at {last}")
    finish()


if __name__ == "__main__":
    main()
