import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILES = 4
UNANNOTATED_LIMIT = 1000
MODES = ["func", "shift"]
SECONDS = 1800
CONCURRENT = 4
EXTRACTIONS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
EDGE_TOLERANCE_NS = 0.04
TOLERANCE_SOURCE = "Specification, Tile timing views"

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish():
    print(f"flat_timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def run(command, log, environment):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS, env=environment, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None
    log.write_text(result.stdout + result.stderr)
    return result


def liberty_files():
    """Liberty files of each corner: the kit's cells and the flow's mended SRAM views; and the tile's timing view,
    which the placement estimate of the top needs."""
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "lib"
    srams = ROOT / "build" / "flow" / "top" / "lib"
    cells = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
    found = {
        "slow": [platform / "sg13g2_stdcell_slow_1p08V_125C.lib"]
                + [srams / f"{cell}_slow_1p08V_125C.lib" for cell in cells],
        "fast": [platform / "sg13g2_stdcell_fast_1p32V_m40C.lib"]
                + [srams / f"{cell}_fast_1p32V_m55C.lib" for cell in cells],
    }
    abstract = ROOT / "build" / "flow" / "tile" / "abstract" / "vtx_tile_slow.lib"
    return found, abstract


def corner_spef(folder, corner):
    """Sign-off's SPEF of a corner in folder, or None without a folder."""
    return folder / f"{EXTRACTIONS[corner]}.spef" if folder else None


def run_sessions(jobs):
    """Runs each (key, log, environment) in sta, CONCURRENT at a time; {key: (stdout, stderr, exit code) or None},
    each session's output written to its log."""
    results, running, waiting = {}, [], list(jobs)
    while waiting or running:
        while waiting and len(running) < CONCURRENT:
            key, log, environment = waiting.pop(0)
            try:
                process = subprocess.Popen(["sta", "-no_splash", "-exit", "-threads", "1",
                                            str(ROOT / "checks" / "flat_timing.tcl")], stdout=subprocess.PIPE,
                                           stderr=subprocess.PIPE, text=True, env=environment, cwd=ROOT)
            except OSError as error:
                log.write_text(str(error))
                results[key] = None
                continue
            running.append((key, log, process))
        key, log, process = running.pop(0)
        try:
            out, err = process.communicate(timeout=SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            out, err = process.communicate()
            log.write_text(out + err + "\ntime-out\n")
            results[key] = None
            continue
        log.write_text(out + err)
        results[key] = (out, err, process.returncode)
    return results


def flat_inputs(top_odb, tile_odb, build, libraries, abstract, report):
    """Netlist and parasitics of each level in build, as ({level: netlist}, {level: spef}, extracted), or None
    after a reported failure."""
    # A routed database has its extracted SPEF beside it. A placed one gets the placement estimate.
    netlists, parasitics = {}, {}
    extracted = True
    for level, database in (("vtx_top", top_odb), ("vtx_tile", tile_odb)):
        netlists[level] = build / f"{level}.v"
        netlists[level].unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_ODB=str(database), CHECK_NETLIST=str(netlists[level]),
                           CHECK_PORTS=str(build / f"{level}.ports"))
        beside = database.with_suffix(".spef")
        if beside.is_file():
            parasitics[level] = beside
        else:
            extracted = False
            parasitics[level] = build / f"{level}.estimate.spef"
            parasitics[level].unlink(missing_ok=True)
            environment["CHECK_SPEF"] = str(parasitics[level])
            environment["CHECK_LIBS"] = " ".join(str(path) for path in libraries["slow"]
                                                 + ([abstract] if level == "vtx_top" else []))
        result = run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "2",
                      str(ROOT / "checks" / "write_netlist.tcl")], build / f"{level}.write.log", environment)
        ok = result is not None and result.returncode == 0 and netlists[level].is_file() \
            and parasitics[level].is_file()
        report(ok, f"{level}: netlist and {'extracted' if beside.is_file() else 'placement-estimate'} "
               f"parasitics from {database}")
        if not ok:
            return None
    return netlists, parasitics, extracted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_odb", type=Path)
    parser.add_argument("tile_odb", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "timing")
    parser.add_argument("--top-spef-dir", type=Path, help="sign-off's parasitics of the top, one SPEF a corner")
    parser.add_argument("--tile-spef-dir", type=Path, help="sign-off's parasitics of the tile, one SPEF a corner")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "flow" / "tile" / "abstract",
                        help="the tile's Liberty views that the top reads, vtx_tile_CORNER.lib")
    parser.add_argument("--tolerance", type=float, default=EDGE_TOLERANCE_NS, help="ns")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)

    libraries, abstract = liberty_files()
    views = {corner: args.views / f"vtx_tile_{corner}.lib" for corner in ("slow", "fast")}
    spefs = [corner_spef(folder, corner) for folder in (args.top_spef_dir, args.tile_spef_dir) if folder
             for corner in ("slow", "fast")]
    missing = [str(path) for path in [args.top_odb, args.tile_odb, abstract] + libraries["slow"]
               + libraries["fast"] + list(views.values()) + [spef for spef in spefs if spef] if not path.is_file()]
    if missing:
        report(False, "missing inputs: " + " ".join(missing))
        finish()

    # NETLISTS AND PARASITICS
    # A placed database's clocks stay ideal because it has no tree yet.
    inputs = flat_inputs(args.top_odb, args.tile_odb, args.build, libraries, abstract, report)
    if inputs is None:
        finish()
    netlists, parasitics, extracted = inputs
    print(f"NOTE clocks are {'propagated' if extracted else 'ideal'}, parasitics "
          f"{'extracted' if extracted else 'estimated from placement'}")

    # SESSIONS
    # For each mode and corner, the flat design and the top as its sign-off reads it (the tiles by their Liberty
    # views), side by side, with the same top netlist, parasitics and SDC.
    names = {index: f"into tile {index}" for index in range(TILES)}
    names[0] = "west end into tile 0"
    names[TILES] = f"tile {TILES - 1} into the east end"
    jobs = []
    for mode in MODES:
        for corner, check in (("slow", "max"), ("fast", "min")):
            for kind in ("flat", "view"):
                log = args.build / f"{mode}_{corner}{'' if kind == 'flat' else '_view'}.log"
                top_spef = corner_spef(args.top_spef_dir, corner) or parasitics["vtx_top"]
                tile_spef = corner_spef(args.tile_spef_dir, corner) or parasitics["vtx_tile"]
                libs = libraries[corner] + ([] if kind == "flat" else [views[corner]])
                environment = dict(os.environ, CHECK_LIBS=" ".join(str(path) for path in libs),
                                   CHECK_CORNER=corner, CHECK_PATH_DELAY=check,
                                   CHECK_TOP_NETLIST=str(netlists["vtx_top"]),
                                   CHECK_TILE_NETLIST=str(netlists["vtx_tile"]) if kind == "flat" else "",
                                   CHECK_TOP_SPEF=str(top_spef), CHECK_TILE_SPEF=str(tile_spef),
                                   CHECK_SDC=str(ROOT / "constraints" / f"vtx_top_{mode}.sdc"),
                                   CHECK_PROPAGATED="1" if extracted else "0")
                jobs.append(((mode, corner, kind, log), log, environment))

    slacks = {}
    for (mode, corner, kind, log), result in run_sessions(jobs).items():
        lines = result[0].splitlines() if result else []
        found = [re.match(r"BOUNDARY (\d+) (max|min) (slow|fast) (\S+) (\S+) (\S+)$", line) for line in lines]
        found = [match for match in found if match]
        errors = [line for line in (result[0] + result[1]).splitlines()
                  if re.match(r"(Error|\[ERROR)", line)] if result else []
        what = "flat session" if kind == "flat" else "session with the tile views"
        if result is None or result[2] != 0 or "FLAT TIMING DONE" not in lines or len(found) != TILES + 1 or errors:
            report(False, f"{mode} at {corner}: the {what} did not finish cleanly, see {log}"
                   + (f" ({errors[0]})" if errors else ""))
            continue

        # Ties, constants and ports have no entry in a SPEF: 535 drivers on the routed top of run p09.
        unannotated = [int(value) for value in re.findall(r"Found (\d+) unannotated drivers", result[0])]
        report(not unannotated or unannotated[-1] <= UNANNOTATED_LIMIT,
               f"{mode} at {corner}, {what}: {unannotated[-1] if unannotated else 'no'} drivers without "
               f"parasitics (at most {UNANNOTATED_LIMIT})")
        worst = [line.split()[3] for line in lines if line.startswith("WORST ")]
        print(f"NOTE {mode} at {corner}, {what}: worst slack of the design {worst[0] if worst else 'not reported'} ns")
        for match in found:
            index, check, corner, slack, start, end = match.groups()
            label = "setup" if check == "max" else "hold"
            if slack == "none":
                report(False, f"{mode}: {label} at {corner}, {names[int(index)]}: no constrained path ({what})")
                continue
            slacks[(mode, corner, int(index), kind)] = (float(slack), start, end)
            if kind == "flat":
                report(float(slack) >= 0, f"{mode}: {label} at {corner}, {names[int(index)]}: worst slack {slack} "
                       f"ns ({start} to {end})")

    # AGREEMENT OF THE TOP'S VIEW OF THE TILES WITH FLAT TIMING
    # Each edge's worst slack as the top's sign-off reads it (tile views) against the flat design's.
    for mode in MODES:
        for corner, check in (("slow", "max"), ("fast", "min")):
            label = "setup" if check == "max" else "hold"
            for index in range(TILES + 1):
                flat = slacks.get((mode, corner, index, "flat"))
                view = slacks.get((mode, corner, index, "view"))
                if flat is None or view is None:
                    continue
                difference = view[0] - flat[0]
                report(abs(difference) <= args.tolerance,
                       f"{mode}: {label} at {corner}, {names[int(index)]}: tile views {view[0]:.4f} ns, flat "
                       f"{flat[0]:.4f} ns, difference {difference:+.4f} ns (at most {args.tolerance:g} ns, "
                       f"{TOLERANCE_SOURCE}); view path {view[1]} to {view[2]}")
    finish()


if __name__ == "__main__":
    main()
