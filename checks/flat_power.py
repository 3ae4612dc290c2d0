import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SDC = ROOT / "constraints" / "vtx_top_func.sdc"
CORNER = "typ_1p20V_25C"
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SRAM_INSTANCES = 4
TILES = 4
TILE_SCOPES = [f"g_tile[{index}].u_tile" for index in range(TILES)]
UNANNOTATED_LIMIT = 0.05         # share of leaf pins
# Ties, constants and ports have no entry in a SPEF: 524 drivers in the flat routed design of release 1.2.
PARASITIC_LIMIT = 1000
SPLIT_TOLERANCE = 0.001          # of the total
OPENROAD_SECONDS = 600
COMPILE_SECONDS = 900
STA_SECONDS = 1800


class Checks:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def report(self, ok, message):
        print(("PASS " if ok else "FAIL ") + message, flush=True)
        if not ok:
            self.failures.append(message)

    def finish(self):
        print(f"{self.name}: {'FAIL' if self.failures else 'PASS'}")
        sys.exit(1 if self.failures else 0)


def run(command, seconds, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None
    log.write_text(result.stdout + result.stderr)
    return result


# CLOCK PERIOD
# The SDC and the bench must run at the same period, so both take it from CLK_CORE_PERIOD_NS.
def clock_period(checks):
    text = os.environ.get("CLK_CORE_PERIOD_NS", "")
    try:
        period = float(text)
    except ValueError:
        period = math.nan
    ok = math.isfinite(period) and period > 0
    checks.report(ok, f"clock period from CLK_CORE_PERIOD_NS: {text or 'not set'}"
                  + (" ns" if ok else ", a period in ns is needed (7.27 or 6.666)"))
    if not ok:
        checks.finish()
    return text, period


# KIT FILES
def kit_files():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [kit / "sg13g2_sram" / "verilog" / f"{sram}.v" for sram in SRAMS]
    models += [kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2"
    libraries = [platform / "lib" / f"sg13g2_stdcell_{CORNER}.lib"]
    libraries += [kit / "sg13g2_sram" / "lib" / f"{sram}_{CORNER}.lib" for sram in SRAMS]
    return models, libraries


def missing_inputs(checks, paths):
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        checks.report(False, "missing inputs: " + " ".join(missing))
        checks.finish()


# NETLISTS FROM THE DATABASES
def write_netlists(checks, databases, build, threads):
    netlists = {}
    for level, database in databases.items():
        netlists[level] = build / f"{level}.v"
        netlists[level].unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_ODB=str(database), CHECK_NETLIST=str(netlists[level]),
                           CHECK_PORTS=str(build / f"{level}.ports"))
        result = run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(threads),
                      str(ROOT / "checks" / "write_netlist.tcl")], OPENROAD_SECONDS,
                     build / f"{level}.write.log", env=environment)
        ok = result is not None and result.returncode == 0 and netlists[level].is_file()
        checks.report(ok, f"{level}: netlist written from {database}")
        if not ok:
            checks.finish()
    return netlists


# CLOCK-TO-OUTPUT DELAY
# The kit's models switch Q in zero time, so behind the routed tree a register would take its neighbour's new value
# in the same instant. A run-time copy of the cell models gives every register output 50 ps.
def delayed_models(checks, models, build):
    text = models[-1].read_text()
    delayed, changed = re.subn(r"\b(buf|not) \((Q|Q_N), int_fwire_IQ\);", r"\1 #0.05 (\2, int_fwire_IQ);", text)
    if changed == 0:
        checks.report(False, f"no register output found to delay in {models[-1]}")
        checks.finish()
    copy = build / "sg13g2_stdcell_q_delay.v"
    copy.write_text(delayed)
    return models[:-1] + [copy]


# ACTIVITY FROM THE DUMP
LEVELS = {"0": 0, "1": 1}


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
    scalars = {}                     # code -> [Bit, ...]
    vectors = {}                     # code -> [[Bit, ...] most significant first]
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
                if width == 1:
                    scalars.setdefault(code, []).append(nets[names[0]])
                else:
                    vectors.setdefault(code, []).append([nets[net] for net in names])
        if unit is None:
            raise ValueError(f"{path}: no timescale")

        # The loop below is settle() written out, for the 164 million lines of the whole workload's dump.
        start = now = None
        for line in stream:
            first = line[:1]
            if first == "#":
                now = round(int(line[1:]) * unit)
                if start is None:
                    start = now
                continue
            if first in "01xzXZ":
                if now is None:
                    raise ValueError(f"{path}: a value before the first time")
                level = LEVELS.get(first)
                for bit in scalars.get(line[1:].rstrip(), ()):
                    known = bit.value
                    if known is not None:
                        span = now - bit.since
                        bit.known += span
                        if known:
                            bit.high += span
                        if level is not None and level != known:
                            bit.toggles += 1
                    bit.value, bit.since = level, now
                continue
            if first in "bB":
                values, code = line[1:].split()
            elif first in "$\n":
                continue
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()[:60]}'")
            if now is None:
                raise ValueError(f"{path}: a value before the first time")
            for bits in vectors.get(code, ()):
                # A vector's value is extended on the left with 0, or with its own x or z.
                pad = values[0] if values[0] in "xzXZ" else "0"
                for bit, value in zip(bits, values.rjust(len(bits), pad)[-len(bits):]):
                    level = LEVELS.get(value)
                    known = bit.value
                    if known is not None:
                        span = now - bit.since
                        bit.known += span
                        if known:
                            bit.high += span
                        if level is not None and level != known:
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


def write_activity(nets, start_ps, end_ps, path):
    """Writes NET DENSITY DUTY a line and returns the number of nets that stay unknown."""
    unknown = 0
    with open(path, "w") as stream:
        for net, bit in nets.items():
            settle(bit, end_ps)
            # A net that stays unknown (behind an SRAM that is never read) counts as static at duty 0.5.
            duty = bit.high / bit.known if bit.known else 0.5
            unknown += bit.known == 0
            density = bit.toggles / ((end_ps - start_ps) * 1e-12)
            stream.write(f"{net} {density:.6g} {duty:.6g}\n")
    return unknown


# POWER SESSION
STA_SCRIPT = r"""
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design vtx_top

# PARASITICS
read_spef $::env(POWER_TOP_SPEF)
foreach tile [get_cells -filter "ref_name == vtx_tile"] {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
# The func SDC gives the clock, the case analysis and the port drivers and loads, and the clocks are propagated
# through the routed tree.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "PERIOD [get_property [get_clocks clk_core] period]"

# SIMULATED ACTIVITY
set stream [open $::env(POWER_ACTIVITY)]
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
set stream [open $::env(POWER_UNANNOTATED) w]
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

# TOP CELLS AND SRAMS
set top_cells {0 0 0 0}
set iterator [[sta::top_instance] child_iterator]
while { [$iterator has_next] } {
  set cell [$iterator next]
  set master [get_property $cell ref_name]
  if { $master eq "vtx_tile" } {
    continue
  }
  set power [sta::instance_power $cell $scene]
  if { [string match RM_IHPSG13_1P_* $master] } {
    puts "SRAM [get_full_name $cell] $power"
  } else {
    set top_cells [lmap sum $top_cells part $power { expr {$sum + $part} }]
  }
}
$iterator finish
puts "TOP CELLS $top_cells"
puts "POWER SESSION DONE"
"""


def power_session(checks, build, libraries, netlists, spefs, activity, period, threads):
    """Power in W by group, tile, SRAM and top cells, each as internal, switching, leakage and total."""
    script = build / "power.tcl"
    script.write_text(STA_SCRIPT)
    unannotated_list = build / "unannotated.txt"
    environment = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in libraries),
                       POWER_TOP_NETLIST=str(netlists["vtx_top"]), POWER_TILE_NETLIST=str(netlists["vtx_tile"]),
                       POWER_TOP_SPEF=str(spefs["vtx_top"]), POWER_TILE_SPEF=str(spefs["vtx_tile"]),
                       POWER_SDC=str(SDC), POWER_ACTIVITY=str(activity), POWER_UNANNOTATED=str(unannotated_list))
    log = build / "sta.log"
    result = run(["sta", "-no_splash", "-exit", "-threads", str(threads), str(script)], STA_SECONDS, log,
                 env=environment, cwd=ROOT)
    text = log.read_text()
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    ok = result is not None and result.returncode == 0 and "POWER SESSION DONE" in text and not errors
    checks.report(ok, f"OpenSTA power session finished cleanly, see {log}" + (f" ({errors[0]})" if errors else ""))
    if not ok:
        checks.finish()

    timed = re.search(r"^PERIOD (\S+)$", text, re.M)
    checks.report(bool(timed) and abs(float(timed.group(1)) - period) < 1e-6,
                  f"clk_core period in the timer {timed.group(1) if timed else 'not reported'} ns, "
                  f"{period:g} ns expected")
    no_liberty = re.findall(r"^NO LIBERTY (\S+) (\S+)$", text, re.M)
    checks.report(not no_liberty, f"{len(no_liberty)} leaf instances without a Liberty cell"
                  + (f" ({', '.join(f'{name} ({cell})' for name, cell in no_liberty[:4])})" if no_liberty else ""))
    drivers = re.findall(r"Found (\d+) unannotated drivers", text)
    checks.report(bool(drivers) and int(drivers[-1]) <= PARASITIC_LIMIT,
                  f"{drivers[-1] if drivers else 'unknown number of'} drivers without parasitics "
                  f"(at most {PARASITIC_LIMIT})")

    counts = [(kind, origin, int(count)) for kind, origin, count in
              re.findall(r"^PINS (annotated|differing|missing) (\S+) (\d+)$", text, re.M)]
    pins = sum(count for _, _, count in counts)
    unannotated = sum(count for kind, _, count in counts if kind != "annotated")
    without_net = sum(count for kind, _, count in counts if kind == "missing")
    share = unannotated / pins if pins else 1.0
    checks.report(pins > 0 and share <= UNANNOTATED_LIMIT,
                  f"{unannotated} of {pins} leaf pins without the simulated activity ({100 * share:.2f} %, at most "
                  f"{100 * UNANNOTATED_LIMIT:g} %), {without_net} of them on a net missing from the dump; "
                  f"list in {unannotated_list}")
    print("NOTE pins by the timer's activity origin: " + ", ".join(
        f"{kind} {origin} {count}" for kind, origin, count in counts))

    quad = r"(\S+ \S+ \S+ \S+)"
    groups = re.search(r"^GROUPS ((?:\S+ ){23}\S+)$", text, re.M)
    tiles = {name: [float(value) for value in values.split()]
             for name, values in re.findall(rf"^TILE (\S+) {quad}$", text, re.M)}
    srams = {name: [float(value) for value in values.split()]
             for name, values in re.findall(rf"^SRAM (\S+) {quad}$", text, re.M)}
    top_cells = re.search(rf"^TOP CELLS {quad}$", text, re.M)
    ok = bool(groups) and bool(top_cells) and len(tiles) == TILES and len(srams) == SRAM_INSTANCES
    checks.report(ok, f"power of the design, the top cells, {len(tiles)} tiles and {len(srams)} SRAMs reported")
    if not ok:
        checks.finish()
    values = [float(value) for value in groups.group(1).split()]
    power = {"groups": dict(zip(("total", "sequential", "combinational", "clock", "macro", "pad"),
                                (values[k:k + 4] for k in range(0, 24, 4)))),
             "tiles": tiles, "srams": srams, "top_cells": [float(value) for value in top_cells.group(1).split()]}
    every = values + power["top_cells"] + [value for row in [*tiles.values(), *srams.values()] for value in row]
    total = power["groups"]["total"][3]
    checks.report(all(math.isfinite(value) for value in every) and total > 0,
                  f"total power {total * 1e3:.4f} mW is a positive number")

    # The split is summed instance by instance, so it must meet the design's total.
    parts = power["top_cells"][3] + sum(row[3] for row in tiles.values()) + sum(row[3] for row in srams.values())
    checks.report(abs(parts - total) <= SPLIT_TOLERANCE * total,
                  f"top cells, SRAMs and tiles add up to {parts * 1e3:.4f} mW against the total of "
                  f"{total * 1e3:.4f} mW (within {100 * SPLIT_TOLERANCE:g} %)")
    if checks.failures:
        checks.finish()
    return power
