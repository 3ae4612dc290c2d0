import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4
TILES = 4
PERIOD_NS = 40.0                 # shift mode
EXTRA_CYCLES = 128               # pattern bits seen at each output
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = re.compile(r"sg13g2_dllr")
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
# The west lock-up latch takes its data through an AND gate with scan_en, which passes it in shift.
ENABLE_GATE = re.compile(r"sg13g2_and2_")
TILE = "vtx_tile"
OPENROAD_SECONDS = 600
COMPILE_SECONDS = 900
RUN_SECONDS = 1800

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish():
    print(f"scan_shift: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


# NETLISTS
class Module:
    def __init__(self):
        self.ports = {}              # bit name -> direction
        self.instances = {}          # name -> (cell, {pin bit: net})
        self.assigns = []            # (port or net, net)


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        module = None
        for statement in path.read_text(errors="replace").split(";"):
            statement = re.sub(r"//[^\n]*", "", statement).strip()
            header = re.search(r"\bmodule\s+(\S+)", statement)
            if header:
                module = header.group(1)
                continue
            declaration = re.match(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                                   statement, re.S)
            if module and declaration:
                for port in declaration.group(5).split(","):
                    directions[module][port.strip()] = declaration.group(1)
    return directions


def read_netlist(path):
    modules = {}
    module = None
    for statement in path.read_text().split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("wire "):
            continue
        if statement.startswith("module "):
            module = modules.setdefault(statement.split()[1], Module())
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, port = declaration.groups()
            if high is None:
                module.ports[name(port)] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    module.ports[f"{name(port)}[{bit}]"] = direction
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            module.assigns.append((name(assign.group(1)), name(assign.group(2))))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance or module is None:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", instance.group(3)):
            if expression.startswith("{"):
                items = [item for item in expression[1:-1].split(",")]
                for position, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - position}]"] = name(item)
            elif expression:
                pins[pin] = name(expression)
        module.instances[name(instance.group(2))] = (instance.group(1), pins)
    return modules


def connectivity(module, directions):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction in module.ports.items():
        if direction == "input":
            drivers[port].append(("port", port))
    for instance, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if re.match(r"\d+'[bh]", net):
                continue
            direction = directions.get(cell, {}).get(pin.split("[")[0])
            if direction is None:
                raise ValueError(f"no direction for {cell}/{pin}")
            (drivers if direction == "output" else loads)[net].append((instance, pin))
    for target, source in module.assigns:
        drivers[target].append(("assign", source))
        loads[source].append(("assign", target))
    return drivers, loads


class Chain:
    def __init__(self):
        self.flops = 0
        self.latches = 0
        self.elements = []           # flop or latch names, tiles as (tile, flops, latches)
        self.tail = None             # net that reaches the output port
        self.inverted = False


def driven_by_port(module, drivers, net, port):
    """Whether a net comes from the port through buffers only."""
    for _ in range(64):
        if net == port:
            return True
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return False
        instance, _ = sources[0]
        if instance == "port":
            return sources[0][1] == port
        if instance == "assign":
            net = sources[0][1]
            continue
        cell, pins = module.instances[instance]
        if not TRANSPARENT.match(cell):
            return False
        net = pins.get("A")
    return False


def trace(module, drivers, loads, start, outputs, chain, tiles=None):
    """Follow a chain from a net to an output port, returning the port and the net that drives it."""
    net = start
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        steps = []
        queue = [(net, False)]
        visited = set()
        while queue:
            current, inverted = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs:
                steps.append(("port", outputs[current], current, inverted))
            for instance, pin in loads.get(current, []):
                if instance == "assign":
                    if pin in outputs.values():
                        steps.append(("port", pin, current, inverted))
                    continue
                cell, pins = module.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    steps.append(("flop", instance, pins.get("Q"), inverted))
                elif LOCKUP.match(cell) and pin == "D":
                    steps.append(("latch", instance, pins.get("Q"), inverted))
                elif cell == TILE and pin.startswith("scan_in["):
                    steps.append(("tile", instance, pin, inverted))
                elif TRANSPARENT.match(cell) and pin == "A":
                    queue.append((pins.get("X"), inverted))
                elif ENABLE_GATE.match(cell) and pin == "A" and driven_by_port(module, drivers, pins.get("B"), "scan_en"):
                    queue.append((pins.get("X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    queue.append((pins.get("Y"), not inverted))
        steps = list({(kind, target): (kind, target, detail, inverted)
                      for kind, target, detail, inverted in steps}.values())
        if len(steps) != 1:
            found = ", ".join(f"{kind} {target}" for kind, target, _, _ in steps) or "nothing"
            raise ValueError(f"net {net} after {chain.flops} flops leads to {found}")
        kind, target, detail, inverted = steps[0]
        chain.inverted ^= inverted
        if kind == "port":
            chain.tail = detail
            return target
        if kind == "tile":
            if tiles is None:
                raise ValueError(f"a tile inside a tile at {target}")
            following = tiles(target, detail)
            net = module.instances[target][1].get(following)
            if net is None:
                raise ValueError(f"{target} pin {following} is not connected")
            continue
        chain.elements.append(target)
        if kind == "flop":
            chain.flops += 1
        else:
            chain.latches += 1
        if detail is None:
            raise ValueError(f"{target} has no Q net")
        net = detail


# TESTBENCH
# A chain's end net is a port bit when the chain ends on the port's own buffer.
def hierarchical(net):
    if re.fullmatch(r"scan_(in|out)\[\d+\]", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def testbench(chains, heads, tails, total):
    lengths = ", ".join(str(chain.flops) for chain in chains)
    inverted = ", ".join("1'b1" if chain.inverted else "1'b0" for chain in chains)
    # Icarus evaluates a forced expression once, so the force is repeated with every bit.
    forces = "\n".join(f"        force {hierarchical(heads[k])} = pattern[{k}][c];" for k in range(CHAINS) if heads[k])
    probes = "\n".join(f"  assign tail[{k}] = {hierarchical(tails[k])};" for k in range(CHAINS))
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int TOTAL = {total};
  int LENGTH [CHAINS] = '{{{lengths}}};
  bit INVERTED [CHAINS] = '{{{inverted}}};

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        cl_valid = 1'b0;
  logic [63:0] cl_data = '0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  tail;
  wire         cl_almost_full;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire  [3:0]  scan_out;

  vtx_top dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .cl_valid       (cl_valid),
    .cl_data        (cl_data),
    .cl_almost_full (cl_almost_full),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

{probes}

  always #({PERIOD_NS / 2}) clk_core = ~clk_core;

  bit pattern [CHAINS][TOTAL];
  int mismatches [CHAINS];
  int first [CHAINS];
  bit internal;
  logic observed;
  int unsigned state;

  initial begin
    internal = $test$plusargs("internal");
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      first[k] = -1;
      state = 32'h1234_5678 + k * 7919;
      for (int c = 0; c < TOTAL; c++) begin
        state = state * 1103515245 + 12345;
        pattern[k][c] = state[16];
      end
    end

    // SHIFT
    for (int c = 0; c < TOTAL; c++) begin
      if (c > 0) @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        observed = internal ? tail[k] : scan_out[k];
        if (c >= LENGTH[k] && observed !== (pattern[k][c - LENGTH[k]] ^ INVERTED[k])) begin
          if (mismatches[k] == 0) first[k] = c;
          mismatches[k]++;
        end
        scan_in[k] = pattern[k][c];
      end
      if (internal) begin
{forces}
      end
    end

    for (int k = 0; k < CHAINS; k++)
      $display("CHAIN %0d length %0d samples %0d mismatches %0d first %0d", k, LENGTH[k], TOTAL - LENGTH[k],
               mismatches[k], first[k]);
    $display("SCAN SIMULATION DONE");
    $finish;
  end

endmodule
"""


def run(command, seconds, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_odb", type=Path)
    parser.add_argument("tile_odb", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    models = [srams / "RM_IHPSG13_1P_256x48_c2_bm_bist.v", srams / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
              srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    missing = [str(path) for path in [args.top_odb, args.tile_odb] + models if not path.is_file()]
    if missing:
        report(False, "missing inputs: " + " ".join(missing))
        finish()

    # CLOCK-TO-OUTPUT DELAY
    # The kit's models switch Q in zero time. Behind a routed clock tree a flop's clock then arrives some delta
    # cycles after its neighbour's, which already shows the next bit, and whole stretches of a chain shift twice.
    # A run-time copy of the cell models gives every register output 50 ps.
    text = models[-1].read_text()
    delayed = re.sub(r"\b(buf|not) \((Q|Q_N), int_fwire_IQ\);", r"\1 #0.05 (\2, int_fwire_IQ);", text)
    changed = sum(1 for _ in re.finditer(r"#0\.05 \((Q|Q_N), int_fwire_IQ\)", delayed))
    report(changed > 0, f"{changed} register outputs of the kit's cell models given 50 ps for the simulation")
    if changed == 0:
        finish()
    models[-1] = args.build / "sg13g2_stdcell_q_delay.v"
    models[-1].write_text(delayed)

    # NETLISTS FROM THE DATABASES
    netlists, ports = {}, {}
    for level, database in (("vtx_top", args.top_odb), ("vtx_tile", args.tile_odb)):
        netlists[level] = args.build / f"{level}.v"
        port_file = args.build / f"{level}.ports"
        for stale in (netlists[level], port_file):
            stale.unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_ODB=str(database), CHECK_NETLIST=str(netlists[level]),
                           CHECK_PORTS=str(port_file))
        result = run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "2",
                      str(ROOT / "checks" / "write_netlist.tcl")], OPENROAD_SECONDS,
                     args.build / f"{level}.write.log", env=environment)
        ok = result is not None and result.returncode == 0 and netlists[level].is_file() and port_file.is_file()
        report(ok, f"{level}: netlist written from {database}")
        if not ok:
            finish()
        ports[level] = dict(line.split(maxsplit=1) for line in port_file.read_text().splitlines())

    try:
        directions = read_directions(models + [netlists["vtx_tile"]])
        top = read_netlist(netlists["vtx_top"])["vtx_top"]
        tile = read_netlist(netlists["vtx_tile"])["vtx_tile"]
        top_drivers, top_loads = connectivity(top, directions)
        tile_drivers, tile_loads = connectivity(tile, directions)
    except (ValueError, KeyError) as error:
        report(False, f"netlists read: {error}")
        finish()

    # ONE DRIVER A NET
    for level, drivers in (("vtx_top", top_drivers), ("vtx_tile", tile_drivers)):
        shared = sorted(net for net, items in drivers.items() if len(items) > 1)
        report(not shared, f"{level}: {len(shared)} nets with more than one driver in the written netlist"
               + (f" ({', '.join(shared[:6])})" if shared else ""))

    # SCAN PORTS IN THE WRITTEN NETLIST
    # A port whose database net has another name stays apart from that net in the Verilog, since write_verilog
    # gives input ports no assign.
    heads = []
    for k in range(CHAINS):
        port = f"scan_in[{k}]"
        net = name(ports["vtx_top"].get(port, "").replace("\\", ""))
        joined = net == port or (net, port) in top.assigns
        report(joined, f"vtx_top: {port} drives its chain's net {net or '(none)'} in the written netlist")
        heads.append(None if joined else net)

    # TILE CHAINS
    tile_outputs = {f"scan_out[{k}]": f"scan_out[{k}]" for k in range(CHAINS)}
    for target, source in tile.assigns:
        if target in tile_outputs:
            tile_outputs[source] = target
    tile_chains = {}
    for k in range(CHAINS):
        chain = Chain()
        try:
            end = trace(tile, tile_drivers, tile_loads, f"scan_in[{k}]", tile_outputs, chain)
            tile_chains[f"scan_in[{k}]"] = (end, chain)
            report(end == f"scan_out[{k}]" and chain.latches == 1 and not chain.inverted,
                   f"vtx_tile chain {k}: scan_in[{k}] to {end} through {chain.flops} flops and "
                   f"{chain.latches} lock-up latches (one expected at its end)")
        except ValueError as error:
            report(False, f"vtx_tile chain {k}: {error}")
    if len(tile_chains) != CHAINS:
        finish()

    # TOP CHAINS
    # The chains end at the nets that the database gives the output ports, so that a stale net of a port's name
    # shows as a second driver and not as a branch of the chain.
    top_outputs = {}
    for k in range(CHAINS):
        net = name(ports["vtx_top"].get(f"scan_out[{k}]", "").replace("\\", ""))
        top_outputs[net or f"scan_out[{k}]"] = f"scan_out[{k}]"
    chains, tails = [], []
    for k in range(CHAINS):
        chain = Chain()
        visits = []

        def cross(instance, pin, chain=chain, visits=visits):
            end, inner = tile_chains[pin]
            visits.append((instance, pin, inner.flops))
            chain.flops += inner.flops
            chain.latches += inner.latches
            chain.inverted ^= inner.inverted
            return end

        start = heads[k] or f"scan_in[{k}]"
        try:
            end = trace(top, top_drivers, top_loads, start, top_outputs, chain, cross)
        except ValueError as error:
            report(False, f"vtx_top chain {k}: {error}")
            finish()
        order = [int(re.search(r"\d+", instance).group()) for instance, _, _ in visits]
        pins = {pin for _, pin, _ in visits}
        west = chain.elements.index(next(e for e in chain.elements if LOCKUP.match(top.instances[e][0]))) \
            if any(LOCKUP.match(top.instances[e][0]) for e in chain.elements) else None
        report(end == f"scan_out[{k}]" and order == list(range(TILES)) and pins == {f"scan_in[{k}]"}
               and west is not None,
               f"vtx_top chain {k}: scan_in[{k}] to {end}, tiles {order} on their chain {k}, "
               f"{chain.flops} flops and {chain.latches} lock-up latches in all "
               f"({west if west is not None else 'no'} west flops before a latch)")
        chains.append(chain)
        tails.append(chain.tail)

    # SHIFT SIMULATION
    total = max(chain.flops for chain in chains) + EXTRA_CYCLES
    bench = args.build / "scan_shift_tb.sv"
    bench.write_text(testbench(chains, heads, tails, total))
    image = args.build / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image)]
    command += [str(path) for path in models + [netlists["vtx_tile"], netlists["vtx_top"], bench]]
    built = run(command, COMPILE_SECONDS, args.build / "build.log")
    report(built is not None and built.returncode == 0, "iverilog builds the two netlists with the kit's models")
    if built is None or built.returncode != 0:
        finish()

    cases = [("scan_in to scan_out", [])]
    if any(heads):
        cases.append(("chain nets, ports bypassed", ["+internal"]))
    processes = []
    for label, plusargs in cases:
        log = args.build / ("internal.log" if plusargs else "ports.log")
        stream = open(log, "w")
        processes.append((label, log, stream, subprocess.Popen(["vvp", "-n", str(image)] + plusargs, cwd=args.build,
                                                               stdout=stream, stderr=subprocess.STDOUT, text=True)))
    for label, log, stream, process in processes:
        try:
            process.wait(timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        stream.close()
        lines = log.read_text().splitlines()
        results = {int(match.group(1)): match for match in
                   (re.match(r"CHAIN (\d+) length (\d+) samples (\d+) mismatches (\d+) first (-?\d+)", line)
                    for line in lines) if match}
        if process.returncode != 0 or "SCAN SIMULATION DONE" not in lines or len(results) != CHAINS:
            report(False, f"shift simulation ({label}) did not finish, see {log}")
            continue
        for k in range(CHAINS):
            _, length, samples, wrong, first = results[k].groups()
            right = int(samples) - int(wrong)
            report(wrong == "0", f"chain {k} ({label}): {right} of {samples} bits right after {length} shift cycles"
                   + ("" if wrong == "0" else f", first wrong at cycle {first}"))
    finish()


main()
