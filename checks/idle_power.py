import argparse
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "checks" / "idle_power_tb.sv"
SDC = ROOT / "constraints" / "vtx_top_func.sdc"
CORNER = "typ_1p20V_25C"
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
TILES = 4
PERIOD_NS = 7.27
UNANNOTATED_LIMIT = 0.05         # share of leaf pins
# Ties, constants and ports have no entry in a SPEF: 524 drivers in the flat routed design of release 1.2.
PARASITIC_LIMIT = 1000
OPENROAD_SECONDS = 600
COMPILE_SECONDS = 900
RUN_SECONDS = 1800
STA_SECONDS = 1800

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish():
    print(f"idle_power: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def run(command, seconds, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None
    log.write_text(result.stdout + result.stderr)
    return result


# ACTIVITY FROM THE DUMP
class Bit:
    __slots__ = ("value", "since", "toggles", "high", "known")

    def __init__(self):
        self.value = None            # last known level, 0 or 1
        self.since = 0
        self.toggles = 0
        self.high = 0
        self.known = 0


def read_dump(path, tile_scopes):
    """{net: Bit} over the whole dump, and the dump's first and last times in ps, for the nets of the top and of
    each tile scope. A tile's nets are named SCOPE/NET, as the timer names them."""
    scale = {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1e6}
    variables = {}                   # code -> [[Bit, ...] most significant first]
    nets = {}
    owners = {}                      # net -> code
    scopes = []
    unit = None
    with open(path) as stream:
        header = ""
        for line in stream:
            header += line
            if "$enddefinitions" in line:
                break
        else:
            raise ValueError(f"{path}: no end of the definitions")
        for keyword, body in re.findall(r"\$(\w+)(.*?)\$end", header, re.S):
            fields = body.split()
            if keyword == "timescale":
                match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", "".join(fields))
                if not match:
                    raise ValueError(f"{path}: timescale '{body.strip()}'")
                unit = int(match.group(1)) * scale[match.group(2)]
            elif keyword == "scope":
                scopes.append(fields[1])
            elif keyword == "upscope":
                scopes.pop()
            elif keyword == "var":
                width, code, name = int(fields[1]), fields[2], fields[3].lstrip("\\")
                inside = scopes[2:]
                if scopes[1:2] != ["dut"] or len(inside) > 1 or (inside and inside[0] not in tile_scopes):
                    continue
                prefix = f"{inside[0]}/" if inside else ""
                if width == 1:
                    names = [prefix + name]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", fields[4] if len(fields) > 4 else "")
                    if not match:
                        raise ValueError(f"{path}: vector {name} without its range")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    names = [f"{prefix}{name}[{bit}]" for bit in range(high, low + step, step)]
                # Each $dumpvars call repeats the scopes above it, so a net can be listed again under its code.
                if all(owners.get(net) == code for net in names):
                    continue
                for net in names:
                    if net in owners:
                        raise ValueError(f"{path}: {net} dumped under two codes")
                    owners[net] = code
                    nets[net] = Bit()
                variables.setdefault(code, []).append([nets[net] for net in names])
        if unit is None:
            raise ValueError(f"{path}: no timescale")

        start = now = None
        for line in stream:
            first = line[:1]
            if first == "#":
                now = round(int(line[1:]) * unit)
                if start is None:
                    start = now
                continue
            if first in "01xzXZ":
                values, code = first, line[1:].strip()
            elif first in "bB":
                values, code = line[1:].split()
            elif first in "$\n":
                continue
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()[:60]}'")
            if now is None:
                raise ValueError(f"{path}: a value before the first time")
            for bits in variables.get(code, []):
                # A vector's value is extended on the left with 0, or with its own x or z.
                pad = values[0] if values[0] in "xzXZ" else "0"
                for bit, value in zip(bits, values.rjust(len(bits), pad)[-len(bits):]):
                    level = 1 if value == "1" else 0 if value == "0" else None
                    settle(bit, now)
                    if level is not None and bit.value is not None and level != bit.value:
                        bit.toggles += 1
                    bit.value, bit.since = level, now
    if start is None:
        raise ValueError(f"{path}: no value changes")
    return nets, start, now


def settle(bit, now):
    if bit.value is not None:
        bit.known += now - bit.since
        bit.high += (now - bit.since) * bit.value
    bit.since = now


# POWER SESSION
STA_SCRIPT = r"""
foreach library $::env(IDLE_LIBS) {
  read_liberty $library
}
read_verilog $::env(IDLE_TILE_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design vtx_top

# PARASITICS
read_spef $::env(IDLE_TOP_SPEF)
foreach tile [get_cells -filter "ref_name == vtx_tile"] {
  read_spef -path [get_full_name $tile] $::env(IDLE_TILE_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
# The func SDC gives the clock, the case analysis and the port drivers and loads, and the clocks are propagated
# through the routed tree.
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]

# SIMULATED ACTIVITY
set stream [open $::env(IDLE_ACTIVITY)]
while { [gets $stream line] >= 0 } {
  lassign [split $line " "] net density duty
  set activity($net) [list $density $duty]
}
close $stream

foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if { [get_property $port direction] eq "input" && [info exists activity($name)] } {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}

set pins {}
foreach instance [sta::network_leaf_instances] {
  if { [$instance liberty_cell] eq "NULL" } {
    puts "NO LIBERTY [get_full_name $instance] [get_property $instance ref_name]"
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    lappend pins $pin
    set name [string map {\\ {}} [get_full_name [$pin net]]]
    if { [info exists activity($name)] } {
      sta::set_power_pin_activity $pin {*}$activity($name)
    }
  }
}

# ANNOTATION
# The timer keeps the clock's own activity (2 per period, duty 0.5) on the tree ahead of the clock gates, and gives
# none to the fanout of the SRAM outputs, which no propagation reaches. Such a pin still counts as annotated where
# the activity used for it equals the simulated one.
set stream [open $::env(IDLE_UNANNOTATED) w]
foreach pin $pins {
  lassign [get_property $pin activity] density duty origin
  set name [string map {\\ {}} [get_full_name [$pin net]]]
  set simulated none
  if { [info exists activity($name)] } {
    set simulated $activity($name)
    lassign $simulated simulated_density simulated_duty
    if { $origin eq "user" || (abs($density - $simulated_density) <= 1e-3 * $simulated_density
                               && abs($duty - $simulated_duty) <= 1e-3) } {
      incr counts(annotated,$origin)
      continue
    }
  }
  incr counts([expr {$simulated eq "none" ? "missing" : "differing"}],$origin)
  puts $stream "[get_full_name $pin] $origin $density $duty simulated $simulated"
}
close $stream
foreach key [lsort [array names counts]] {
  puts "PINS [split $key ,] $counts($key)"
}

# POWER
set scene [sta::cmd_scene]
puts "GROUPS [sta::design_power $scene]"
foreach tile [get_cells -filter "ref_name == vtx_tile"] {
  puts "TILE [get_full_name $tile] [sta::instance_power $tile $scene]"
}
puts "IDLE POWER DONE"
"""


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
    args.build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [kit / "sg13g2_sram" / "verilog" / f"{sram}.v" for sram in SRAMS]
    models += [kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"
    libraries = [platform / "lib" / f"sg13g2_stdcell_{CORNER}.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{sram}_{CORNER}.lib" for sram in SRAMS]
    inputs = [args.top_odb, args.tile_odb, args.top_spef, args.tile_spef, BENCH, SDC] + models + libraries
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        report(False, "missing inputs: " + " ".join(missing))
        finish()

    # NETLISTS FROM THE DATABASES
    netlists = {}
    for level, database in (("vtx_top", args.top_odb), ("vtx_tile", args.tile_odb)):
        netlists[level] = args.build / f"{level}.v"
        netlists[level].unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_ODB=str(database), CHECK_NETLIST=str(netlists[level]),
                           CHECK_PORTS=str(args.build / f"{level}.ports"))
        result = run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(args.threads),
                      str(ROOT / "checks" / "write_netlist.tcl")], OPENROAD_SECONDS,
                     args.build / f"{level}.write.log", env=environment)
        ok = result is not None and result.returncode == 0 and netlists[level].is_file()
        report(ok, f"{level}: netlist written from {database}")
        if not ok:
            finish()

    # CLOCK-TO-OUTPUT DELAY
    # The kit's models switch Q in zero time, so behind the routed tree a register would take its neighbour's new
    # value in the same instant. A run-time copy of the cell models gives every register output 50 ps.
    text = models[-1].read_text()
    delayed, changed = re.subn(r"\b(buf|not) \((Q|Q_N), int_fwire_IQ\);", r"\1 #0.05 (\2, int_fwire_IQ);", text)
    if changed == 0:
        report(False, f"no register output found to delay in {models[-1]}")
        finish()
    models[-1] = args.build / "sg13g2_stdcell_q_delay.v"
    models[-1].write_text(delayed)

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
    report(ok, "iverilog builds the flat netlist with the kit's models"
           + ("" if ok else f", see {args.build / 'build.log'}"))
    if not ok:
        finish()

    log = args.build / "run.log"
    simulated = run(["vvp", "-n", str(image)], RUN_SECONDS, log, cwd=args.build)
    lines = log.read_text().splitlines()
    window = next((re.match(r"WINDOW (\d+) cycles from ([\d.]+) ns to ([\d.]+) ns$", line) for line in lines
                   if line.startswith("WINDOW ")), None)
    outputs = next((re.match(r"IDLE OUTPUTS decisions (\d+) almost_full_cycles (\d+)$", line) for line in lines
                    if line.startswith("IDLE OUTPUTS ")), None)
    ok = simulated is not None and simulated.returncode == 0 and "IDLE SIMULATION DONE" in lines and window \
        and outputs and dump.is_file()
    report(bool(ok), f"idle simulation reached its end, see {log}")
    if not ok:
        finish()
    cycles = int(window.group(1))
    start_ps, end_ps = round(float(window.group(2)) * 1000), round(float(window.group(3)) * 1000)
    report(end_ps - start_ps == round(cycles * PERIOD_NS * 1000),
           f"window of {cycles} cycles from {start_ps / 1000:.3f} ns to {end_ps / 1000:.3f} ns")
    report(outputs.group(1) == "0" and outputs.group(2) == "0",
           f"block out of reset and idle in the window: {outputs.group(1)} decision words, "
           f"cl_almost_full high in {outputs.group(2)} cycles")

    # ACTIVITY
    tile_scopes = [f"g_tile[{index}].u_tile" for index in range(TILES)]
    try:
        nets, first, last = read_dump(dump, tile_scopes)
    except (OSError, ValueError) as error:
        report(False, f"dump read: {error}")
        finish()
    report(first == start_ps and last <= end_ps,
           f"dump from {first / 1000:.3f} ns to {last / 1000:.3f} ns, within the window")
    unknown = 0
    activity = args.build / "activity.txt"
    with open(activity, "w") as stream:
        for net, bit in nets.items():
            settle(bit, end_ps)
            # A net that stays unknown (behind an SRAM that is never read) counts as static at duty 0.5.
            duty = bit.high / bit.known if bit.known else 0.5
            unknown += bit.known == 0
            density = bit.toggles / ((end_ps - start_ps) * 1e-12)
            stream.write(f"{net} {density:.6g} {duty:.6g}\n")
    clock = nets.get("clk_core")
    report(clock is not None and clock.toggles == 2 * cycles,
           f"clk_core toggles {clock.toggles if clock else 0} times in the window ({2 * cycles} expected)")
    toggling = sum(1 for bit in nets.values() if bit.toggles)
    print(f"NOTE {len(nets)} nets dumped, {toggling} toggle in the window, {unknown} stay unknown")
    if failures:
        finish()

    # POWER
    script = args.build / "idle_power.tcl"
    script.write_text(STA_SCRIPT)
    unannotated_list = args.build / "unannotated.txt"
    environment = dict(os.environ, IDLE_LIBS=" ".join(str(path) for path in libraries),
                       IDLE_TOP_NETLIST=str(netlists["vtx_top"]), IDLE_TILE_NETLIST=str(netlists["vtx_tile"]),
                       IDLE_TOP_SPEF=str(args.top_spef), IDLE_TILE_SPEF=str(args.tile_spef), IDLE_SDC=str(SDC),
                       IDLE_ACTIVITY=str(activity), IDLE_UNANNOTATED=str(unannotated_list))
    log = args.build / "sta.log"
    result = run(["sta", "-no_splash", "-exit", "-threads", str(args.threads), str(script)], STA_SECONDS, log,
                 env=environment, cwd=ROOT)
    text = log.read_text()
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    ok = result is not None and result.returncode == 0 and "IDLE POWER DONE" in text and not errors
    report(ok, f"OpenSTA power session finished cleanly, see {log}" + (f" ({errors[0]})" if errors else ""))
    if not ok:
        finish()

    no_liberty = re.findall(r"^NO LIBERTY (\S+) (\S+)$", text, re.M)
    report(not no_liberty, f"{len(no_liberty)} leaf instances without a Liberty cell"
           + (f" ({', '.join(f'{name} ({cell})' for name, cell in no_liberty[:4])})" if no_liberty else ""))
    drivers = re.findall(r"Found (\d+) unannotated drivers", text)
    report(bool(drivers) and int(drivers[-1]) <= PARASITIC_LIMIT,
           f"{drivers[-1] if drivers else 'unknown number of'} drivers without parasitics "
           f"(at most {PARASITIC_LIMIT})")

    counts = [(kind, origin, int(count)) for kind, origin, count in
              re.findall(r"^PINS (annotated|differing|missing) (\S+) (\d+)$", text, re.M)]
    pins = sum(count for _, _, count in counts)
    unannotated = sum(count for kind, _, count in counts if kind != "annotated")
    without_net = sum(count for kind, _, count in counts if kind == "missing")
    share = unannotated / pins if pins else 1.0
    report(pins > 0 and share <= UNANNOTATED_LIMIT,
           f"{unannotated} of {pins} leaf pins without the simulated activity ({100 * share:.2f} %, at most "
           f"{100 * UNANNOTATED_LIMIT:g} %), {without_net} of them on a net missing from the dump; "
           f"list in {unannotated_list}")
    print("NOTE pins by the timer's activity origin: " + ", ".join(
        f"{kind} {origin} {count}" for kind, origin, count in counts))

    groups = re.search(r"^GROUPS ((?:\S+ ){23}\S+)$", text, re.M)
    tiles = [[float(value) for value in match.split()] for match in
             re.findall(r"^TILE \S+ (\S+ \S+ \S+ \S+)$", text, re.M)]
    report(bool(groups) and len(tiles) == TILES, f"power of the design and of {len(tiles)} tiles reported")
    if not groups or len(tiles) != TILES:
        finish()
    values = [float(value) * 1e3 for value in groups.group(1).split()]
    total, sequential, combinational, clock_tree, macro, pad = (values[k:k + 4] for k in range(0, 24, 4))
    report(all(math.isfinite(value) for value in values) and total[3] > 0,
           f"total power {total[3]:.4f} mW is a positive number")
    if failures:
        finish()

    # FIGURES
    # Each group shows its internal and switching power, and the leakage of all groups is one line.
    tile_mw = sum(tile[3] for tile in tiles) * 1e3
    print(f"NOTE idle power at {CORNER}, {cycles} cycles of clk_core at {PERIOD_NS} ns after reset")
    rows = [("clock network", clock_tree), ("registers", sequential), ("combinational", combinational),
            ("SRAM macros", macro)] + ([("pads", pad)] if pad[3] else [])
    for label, row in rows:
        print(f"POWER {label:<16} {row[0] + row[1]:9.4f} mW")
    print(f"POWER {'leakage':<16} {total[2]:9.4f} mW")
    print(f"POWER {'total':<16} {total[3]:9.4f} mW")
    print(f"POWER {'tiles':<16} {tile_mw:9.4f} mW ({100 * tile_mw / total[3]:.1f} % of the total, "
          f"instances under g_tile[*])")
    print(f"NOTE run time {time.monotonic() - started:.0f} s")
    finish()


if __name__ == "__main__":
    main()
