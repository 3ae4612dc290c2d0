import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "checks" / "reset_four_state_tb.sv"
COMPILE_SECONDS = 300
RUN_SECONDS = 300

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish(name):
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def defined_modules(path):
    text = path.read_text(errors="replace")
    return set(re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M))


def kit_models(macros):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in macros]
    models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    # The cells' primitives must be compiled before the cells.
    models.append(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v")
    models.append(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "design.json", help="design file that names the RTL")
    parser.add_argument("--netlist", type=Path, help="top netlist, with the tile taken from its RTL")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "reset")
    args = parser.parse_args()
    args.build = args.build.resolve()
    label = "netlist" if args.netlist else "RTL"
    name = f"reset_sim ({label})"

    design = json.loads((ROOT / args.design).read_text())
    sources = [ROOT / path for path in design["files"]]
    macros = [macro for macro in design["macros"] if macro.startswith("RM_")]
    if args.netlist:
        if not args.netlist.is_file():
            report(False, f"netlist {args.netlist} is missing")
            finish(name)
        replaced = defined_modules(args.netlist)
        sources = [path for path in sources if not defined_modules(path) & replaced] + [args.netlist]
    files = sources + kit_models(macros) + [BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        report(False, "missing sources: " + " ".join(missing))
        finish(name)

    # BUILD
    args.build.mkdir(parents=True, exist_ok=True)
    image = args.build / f"{label.lower()}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_four_state_tb", "-o", str(image)]
    command += [str(path) for path in files]
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, f"iverilog did not run: {error}")
        finish(name)
    (args.build / f"{label.lower()}.build.log").write_text(built.stdout + built.stderr)
    errors = [line for line in (built.stdout + built.stderr).splitlines() if re.search(r": error:|syntax error", line)]
    report(built.returncode == 0 and not errors, f"iverilog builds the {label} with the kit's models"
           + ("" if built.returncode == 0 else f" (exit {built.returncode}: {errors[:3]})"))
    if built.returncode != 0:
        finish(name)

    # RUN
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=RUN_SECONDS,
                             cwd=args.build)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, f"vvp did not finish: {error}")
        finish(name)
    (args.build / f"{label.lower()}.run.log").write_text(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if line.startswith("PASS ") or line.startswith("FAIL "):
            report(line.startswith("PASS "), f"{label}: {line[5:]}")
    assertions = [line for line in lines if line.startswith("ERROR:")]
    report(not assertions, f"{label}: {len(assertions)} RTL assertions fired")
    verdicts = [line for line in lines if line.startswith("RESET CHECK ")]
    report(run.returncode == 0 and verdicts == ["RESET CHECK PASS"],
           f"{label}: testbench verdict {verdicts[-1] if verdicts else 'missing'} (exit {run.returncode})")
    finish(name)


main()
