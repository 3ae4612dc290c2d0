import argparse
import csv
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

OPENROAD_SECONDS = 600
TOLERANCE = 0.001                    # of power_mw
CLOCK_PORT = "clk_core"
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(clk)?buf_")
INVERTER = re.compile(r"sg13g2_(clk)?inv_")
DELAY = re.compile(r"sg13g2_dlygate")
CLOCK_KINDS = {"buffer": "  buffers and inverters", "inverter": "  buffers and inverters", "delay": "  delay cells",
               "gate": "  clock gates", "lockup": "  lock-up latches"}
UNITS = {
    "vtx_tile": [("u_cluster_file", "cluster file"), ("u_lanes", "lanes and feedthrough"),
                 ("u_geometry", "pair geometry"), ("u_product", "vertex product"), ("u_normalize", "normalize"),
                 ("u_isqrt", "square root"), ("u_scale", "scale"), ("u_reset_sync", "reset synchronizer")],
    "vtx_top": [("u_intake", "intake"), ("u_cluster_store", "cluster store"), ("u_scheduler", "scheduler"),
                ("u_record_fifo", "record FIFO"), ("u_result_packer", "result packer"),
                ("u_result_store", "result store"), ("u_combiner", "combiner"),
                ("u_reset_sync|u_west_reset|u_east_reset|g_west_lockup", "reset synchronizers and lock-up")],
}
LOCKUP_UNIT = {"vtx_tile": "scan lock-up latches", "vtx_top": "reset synchronizers and lock-up"}
LOOSE_REGISTER_UNIT = {"vtx_tile": "lanes and feedthrough", "vtx_top": None}
PORT_UNIT = {"vtx_tile": None, "vtx_top": "port buffers"}
TILE_PINS_UNIT = "tile pins and branches"
SHARED_CLOCK = "clock trunk and tree"
PHYSICAL = "fill and antenna cells"
UNATTRIBUTED = "unattributed"
GROUPS = ["clock network", "  buffers and inverters", "  delay cells", "  clock gates", "  lock-up latches",
          "register internal", "register output switching", "combinational", "  logic gates", "  data buffers",
          "  hold and delay cells", "SRAM macros", PHYSICAL, "leakage (all cells)"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# INPUTS
def read_figures(path):
    try:
        report = json.loads(path.read_text())
        figures = {key: float(report["figures"][key]) for key in (
            "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "workload_ns")}
        return report["top"], figures
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read the power figures ({type(error).__name__}: {error})")


def read_instances(path):
    power = {}
    try:
        with path.open() as stream:
            rows = csv.reader(stream, delimiter="\t")
            if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header")
            for number, row in enumerate(rows, 2):
                if len(row) != 6 or row[0] in power:
                    fail(f"{path}:{number}: not one new instance with 6 fields")
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    fail(f"{path}:{number}: total_w is not the sum of its parts")
                power[row[0]] = (row[1], internal, switching, leakage)
    except OSError as error:
        fail(f"{path}: {error}")
    except ValueError as error:
        fail(f"{path}: not a number ({error})")
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity, finished = {}, False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith('set "::so::activity('):
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: not a number in '{line[:80]}'")
        elif line.startswith("foreach {objects setter}"):
            finished = True
    # The loop that applies the values is written last, so a file without it was cut short.
    if not finished or CLOCK_PORT not in activity:
        fail(f"{path}: incomplete, {'no ' + CLOCK_PORT + ' entry' if finished else 'the closing loop is missing'}")
    return activity


def lookup(activity, key, path):
    if key not in activity:
        fail(f"{path}: no activity for {key}")
    return activity[key]


def dump_netlist(odb_path, out_path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    plain = lambda thing: thing.getName().replace("\\", "") if thing else ""
    with open(out_path, "w") as out:
        for term in block.getBTerms():
            out.write(f"port\t{term.getName()}\t{term.getIoType()}\t{plain(term.getNet())}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            out.write(f"cell\t{plain(inst)}\t{master.getName()}\t{master.getType()}\n")
            for term in inst.getITerms():
                if term.getSigType() not in ("POWER", "GROUND"):
                    out.write(f"pin\t{plain(inst)}\t{term.getMTerm().getName()}\t{term.getIoType()}\t"
                              f"{plain(term.getNet())}\n")
        out.write("end\n")


class Netlist:
    def __init__(self, path):
        self.masters, self.macros, self.ports, self.pins = {}, set(), {}, defaultdict(list)
        self.outputs, self.inputs = defaultdict(list), defaultdict(list)
        self.drivers, self.loads = defaultdict(list), defaultdict(list)
        lines = path.read_text().splitlines()
        if not lines or lines[-1] != "end":
            fail(f"{path}: the netlist dump is incomplete")
        for line in lines[:-1]:
            fields = line.split("\t")
            if fields[0] == "port" and len(fields) == 4:
                _, port, direction, net = fields
                self.ports[port] = (direction, net)
                (self.drivers if direction == "INPUT" else self.loads)[net].append((None, port))
            elif fields[0] == "cell" and len(fields) == 4:
                self.masters[fields[1]] = fields[2]
                if fields[3].startswith("BLOCK"):
                    self.macros.add(fields[1])
            elif fields[0] == "pin" and len(fields) == 5:
                _, inst, pin, direction, net = fields
                self.pins[inst].append((pin, direction))
                if not net:
                    continue
                if direction == "OUTPUT":
                    self.outputs[inst].append(net)
                    self.drivers[net].append((inst, pin))
                else:
                    self.inputs[inst].append(net)
                    self.loads[net].append((inst, pin))
            else:
                fail(f"{path}: cannot read '{line[:80]}'")


def read_netlist(odb_path, out):
    if not odb_path.is_file():
        fail(f"{odb_path} is missing")
    dump = out / "netlist.tsv"
    dump.unlink(missing_ok=True)
    command = ["openroad", "-python", "-exit", "-no_splash", str(Path(__file__).resolve()), "--netlist-dump",
               str(odb_path), str(dump)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=OPENROAD_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad on {odb_path}: {error}")
    if result.returncode != 0 or not dump.is_file():
        fail(f"openroad on {odb_path} exited with {result.returncode}: {(result.stderr or result.stdout)[-400:]}")
    return Netlist(dump)


# CLOCK TREE
def clock_kind(master, pin):
    if FLOP.match(master):
        return "flop" if pin == "CLK" else None
    if LATCH.match(master):
        return "lockup" if pin.startswith("GATE") else None
    if CLOCK_GATE.match(master):
        return "gate" if pin == "CLK" else None
    for kind, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("delay", DELAY)):
        if pattern.match(master):
            return kind if pin == "A" else None
    return None


def trace_clock(netlist):
    """Walks from the clock port through buffers, inverters, delay cells and clock gates to every clock pin."""
    if CLOCK_PORT not in netlist.ports:
        fail(f"the netlist has no port {CLOCK_PORT}")
    tree, sinks, below, stray, order = {}, {}, defaultdict(list), [], []
    queue, seen = deque([(netlist.ports[CLOCK_PORT][1], None, None)]), set()
    while queue:
        net, parent, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads[net]:
            if inst is None:
                continue
            kind = "macro" if inst in netlist.macros else clock_kind(netlist.masters[inst], pin)
            if kind is None:
                stray.append(f"{inst}/{pin}")
                continue
            below[parent].append(inst)
            if kind in ("flop", "lockup", "macro"):
                sinks[inst] = (kind, gate)
            else:
                tree[inst] = kind
                order.append(inst)
                queue.extend((output, inst, inst if kind == "gate" else gate) for output in netlist.outputs[inst])
    return tree, sinks, below, stray, order


# UNITS
class Owners:
    def __init__(self, level, netlist, tree, sinks, below, order, tile_master):
        self.level, self.netlist, self.tree, self.sinks = level, netlist, tree, sinks
        self.tile_master, self.cache = tile_master, {}
        self.parent = {child: parent for parent, children in below.items() for child in children}
        self.reach = {}
        for cell in reversed(order):
            units = Counter()
            for child in below[cell]:
                if child in tree:
                    units.update(self.reach[child])
                else:
                    units[None if sinks[child][0] == "lockup" else self.direct(child) or UNATTRIBUTED] += 1
            self.reach[cell] = units

    def direct(self, inst):
        # A lock-up latch takes its clock from the branch of the chain's last flip-flop, so it decides only alone.
        # Load cells of the tree drive nothing and go with the cell that drives them.
        if inst in self.tree:
            named = [unit for unit in self.reach[inst] if unit]
            if len(named) > 1:
                return SHARED_CLOCK
            if named:
                return named[0]
            if self.reach[inst]:
                return LOCKUP_UNIT[self.level]
            return self.direct(self.parent[inst]) if self.parent.get(inst) else SHARED_CLOCK
        if self.sinks.get(inst, ("",))[0] == "lockup":
            return LOCKUP_UNIT[self.level]
        if self.netlist.masters[inst] == self.tile_master:
            return TILE_PINS_UNIT
        if "/" in inst or inst in self.netlist.macros:
            head = inst.split("/")[0]
            for prefix, unit in UNITS[self.level]:
                if re.match(f"({prefix})" + r"(\[|\.|$)", head):
                    return unit
        if FLOP.match(self.netlist.masters[inst]):
            return LOOSE_REGISTER_UNIT[self.level]
        return None

    def traced(self, inst, forward):
        """Units of the first named cells that the cell drives (or that drive it), through unnamed cells."""
        found, ported, stack, seen = set(), False, [inst], {inst}
        while stack:
            cell = stack.pop()
            nets = self.netlist.outputs[cell] if forward else self.netlist.inputs[cell]
            for net in nets:
                for other, _ in (self.netlist.loads if forward else self.netlist.drivers)[net]:
                    if other is None:
                        ported = True
                    elif other not in seen:
                        seen.add(other)
                        unit = self.direct(other)
                        if unit:
                            found.add(unit)
                        else:
                            stack.append(other)
        return found, ported

    def unit(self, inst):
        if inst not in self.cache:
            self.cache[inst] = self.direct(inst) or self.search(inst)
        return self.cache[inst]

    def search(self, inst):
        netlist = self.netlist
        if not netlist.outputs[inst]:
            return PHYSICAL
        nets = netlist.inputs[inst] + netlist.outputs[inst]
        if PORT_UNIT[self.level] and any(other is None for net in nets
                                         for other, _ in netlist.drivers[net] + netlist.loads[net]):
            return PORT_UNIT[self.level]
        found, ported = self.traced(inst, True)
        if not found and ported:
            found, _ = self.traced(inst, False)
        return next(iter(found)) if len(found) == 1 else UNATTRIBUTED


# TABLES
def mw(value):
    return f"{value if abs(value) >= 5e-4 else 0.0:9.3f}"


def share(value, total):
    return f"{100 * value / total if abs(value) >= 5e-4 else 0.0:6.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off level by group, by unit and by clock gate")
    parser.add_argument("folder", type=Path, help="sign-off output folder of the level")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--tile-report", type=Path, help="the tile's report.json, for the top")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    lines = []

    def emit(text=""):
        print(text)
        lines.append(text)

    # READ
    top, figures = read_figures(args.folder / "report.json")
    if top != args.level:
        fail(f"{args.folder / 'report.json'} is of {top}, not {args.level}")
    power = read_instances(args.folder / "power" / "instances.tsv")
    activity_path = args.folder / "activity" / "activity.tcl"
    activity = read_activity(activity_path)
    netlist = read_netlist(args.folder / "layout" / "final.odb", args.out)
    missing = set(netlist.masters) ^ set(power)
    if missing:
        fail(f"{len(missing)} instances are in only one of final.odb and instances.tsv, e.g. {sorted(missing)[0]}")

    tile_master, tile_figures, tiles = None, {"power_mw": 0.0}, []
    if args.tile_report:
        tile_master, tile_figures = read_figures(args.tile_report)
        tiles = sorted(inst for inst in netlist.macros if netlist.masters[inst] == tile_master)
    tile_power = tile_figures["power_mw"]
    # Sign-off adds a hardened tile's power from its own run, and instances.tsv gives it none.
    unpowered = sorted(inst for inst in netlist.macros if inst not in tiles and sum(power[inst][1:]) <= 0)
    if unpowered:
        fail(f"macros with no power in instances.tsv, e.g. {unpowered[0]} ({netlist.masters[unpowered[0]]}); "
             "a hardened tile needs --tile-report")
    if any(sum(power[tile][1:]) != 0 for tile in tiles):
        fail("instances.tsv gives the tiles power of their own, which would count twice")
    clock_rate = lookup(activity, CLOCK_PORT, activity_path)[0]
    cycles_per_second = clock_rate / 2

    tree, sinks, below, stray, order = trace_clock(netlist)
    owners = Owners(args.level, netlist, tree, sinks, below, order, tile_master)
    flops = [inst for inst, (kind, _) in sinks.items() if kind == "flop"]
    if len(flops) != sum(1 for master in netlist.masters.values() if FLOP.match(master)):
        fail(f"some flip-flops take no clock from {CLOCK_PORT} through the traced tree")

    # GROUPS
    groups, counts, sta_groups = defaultdict(float), Counter(), defaultdict(float)
    for inst, (cell, internal, switching, leakage) in power.items():
        if inst in tiles:
            continue
        kind = sinks[inst][0] if inst in sinks else tree.get(inst)
        dynamic = internal + switching
        if kind in CLOCK_KINDS:
            entries = [("clock network", dynamic), (CLOCK_KINDS[kind], dynamic)]
            sta_groups["sequential" if kind == "lockup" else "clock"] += dynamic + leakage
        elif inst in netlist.macros:
            entries = [("SRAM macros", dynamic)]
            sta_groups["macro"] += dynamic + leakage
        elif FLOP.match(cell) or LATCH.match(cell):
            entries = [("register internal", internal), ("register output switching", switching)]
            sta_groups["sequential"] += dynamic + leakage
        else:
            part = "  data buffers" if BUFFER.match(cell) else "  hold and delay cells" if DELAY.match(cell) \
                else "  logic gates"
            entries = [(PHYSICAL, dynamic)] if not netlist.outputs[inst] else [("combinational", dynamic),
                                                                               (part, dynamic)]
            sta_groups["combinational"] += dynamic + leakage
        for group, value in entries + [("leakage (all cells)", leakage)]:
            groups[group] += value
            counts[group] += 1
    cells_mw = sum(internal + switching + leakage for _, internal, switching, leakage in power.values())
    tiles_mw = len(tiles) * tile_power
    total = cells_mw + tiles_mw
    difference = total - figures["power_mw"]

    emit(f"POWER OF {args.level} ({args.folder}), typical corner, workload of {figures['workload_ns']:.0f} ns")
    emit()
    emit(f"{'group':40s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    table = [(group, counts[group], groups[group]) for group in GROUPS if group in counts]
    if tiles:
        table.append((f"hardened tiles ({len(tiles)} x {tile_power:.3f})", len(tiles), tiles_mw))
    for group, count, value in table:
        emit(f"{group:40s} {count:7d} {mw(value)} {share(value, total)}")
    emit(f"{'total':40s} {'':7s} {mw(total)}")
    emit(f"{'report.json power_mw':40s} {'':7s} {mw(figures['power_mw'])}")
    emit(f"{'difference':40s} {'':7s} {mw(difference)} {100 * difference / figures['power_mw']:6.3f}%")
    if tiles:
        sram = sta_groups["macro"]
        emit(f"power_mw is composed of the top's own cells {cells_mw - sram:.3f} + SRAM {sram:.3f} + "
             f"{len(tiles)} x {tile_power:.3f} of the tile's own run = {total:.3f} mW, and macro_power_mw "
             f"({figures['macro_power_mw']:.3f}) is the SRAMs and the tiles")
    emit("OpenSTA's groups with leakage, this split / report.json: " + ", ".join(
        f"{name} {sta_groups[name] + (tiles_mw if name == 'macro' else 0):.3f} / {figures[name + '_power_mw']:.3f}"
        for name in ("clock", "sequential", "combinational", "macro")))
    if stray:
        emit(f"NOTE {len(stray)} data pins sit on clock nets and were not followed, e.g. {stray[0]}")

    # UNITS
    rows = defaultdict(lambda: defaultdict(float))
    for inst, (cell, internal, switching, leakage) in power.items():
        if inst in tiles:
            continue
        unit = owners.unit(inst)
        column = "clock" if inst in tree or sinks.get(inst, ("",))[0] == "lockup" else (
            "sram" if inst in netlist.macros else "logic")
        rows[unit][column] += internal + switching + leakage
        rows[unit]["cells"] += 1
    if tiles:
        rows[f"hardened tiles ({len(tiles)} x power_mw)"].update(cells=len(tiles), logic=tiles_mw)
    emit()
    emit(f"{'unit, mW with leakage':34s} {'cells':>7s} {'logic':>9s} {'clock':>9s} {'SRAM':>9s} {'total':>9s} "
         f"{'share':>7s}")
    ranked = [unit for _, unit in UNITS[args.level]] + [LOCKUP_UNIT[args.level], PORT_UNIT[args.level],
                                                       TILE_PINS_UNIT, SHARED_CLOCK]
    ranked = list(dict.fromkeys(unit for unit in ranked if unit in rows))
    ranked += sorted(unit for unit in rows if unit not in ranked and unit not in (PHYSICAL, UNATTRIBUTED))
    ranked += [unit for unit in (PHYSICAL, UNATTRIBUTED) if unit in rows]
    csv_rows = [("table", "row", "cells", "logic_mw", "clock_mw", "sram_mw", "total_mw", "share_pct")]
    for group, count, value in table:
        csv_rows.append(("group", group.strip(), count, "", "", "", f"{value:.6f}", f"{100 * value / total:.3f}"))
    unit_total = 0.0
    for unit in ranked:
        row = rows[unit]
        value = row["logic"] + row["clock"] + row["sram"]
        unit_total += value
        emit(f"{unit:34s} {int(row['cells']):7d} {mw(row['logic'])} {mw(row['clock'])} {mw(row['sram'])} "
             f"{mw(value)} {share(value, total)}")
        csv_rows.append(("unit", unit, int(row["cells"]), f"{row['logic']:.6f}", f"{row['clock']:.6f}",
                         f"{row['sram']:.6f}", f"{value:.6f}", f"{100 * value / total:.3f}"))
    clock_total = sum(row["clock"] for row in rows.values())
    emit(f"{'total':34s} {'':7s} {'':9s} {mw(clock_total)} {'':9s} {mw(unit_total)}")
    if abs(unit_total - total) > 1e-6:
        fail(f"the units add up to {unit_total:.6f} mW and the groups to {total:.6f} mW")
    loose = sorted((inst for inst in power if owners.unit(inst) == UNATTRIBUTED),
                   key=lambda inst: -sum(power[inst][1:]))
    for inst in loose[:5]:
        found = owners.traced(inst, True)[0]
        emit(f"  unattributed {inst} ({power[inst][0]}, {sum(power[inst][1:]):.4f} mW) drives "
             f"{', '.join(sorted(found)) or 'no named cell'}")

    # CLOCK GATES
    behind = Counter(sinks[inst][1] for inst in flops if sinks[inst][1])
    gates = sorted(inst for inst, kind in tree.items() if kind == "gate")
    emit()
    emit(f"{'clock gate':58s} {'unit':22s} {'flops':>5s} {'enable':>7s} {'clock':>6s}")
    gate_rows = [("gate", "unit", "flops", "enable_duty", "clock_rate_relative", "gate_power_mw")]
    weighted = 0.0
    for gate in gates:
        key = gate.replace("/", ".")
        duty = lookup(activity, key + ".GATE", activity_path)[1]
        rate = lookup(activity, key + ".GCLK", activity_path)[0] / clock_rate
        weighted += behind[gate] * duty
        emit(f"{gate:58s} {owners.unit(gate):22s} {behind[gate]:5d} {duty:7.3f} {rate:6.3f}")
        gate_rows.append((gate, owners.unit(gate), behind[gate], f"{duty:.5f}", f"{rate:.5f}",
                          f"{sum(power[gate][1:]):.6f}"))
    gated = sum(behind.values())
    emit(f"{gated} of {len(flops)} flip-flops ({100 * gated / max(len(flops), 1):.1f}%) are behind one of "
         f"{len(gates)} clock gates, flop-weighted mean enable duty {weighted / max(gated, 1):.3f}")
    ungated = Counter(owners.unit(inst) for inst in flops if not sinks[inst][1])
    emit("Flip-flops on the free-running clock: " + (", ".join(f"{unit} {count}" for unit, count in
                                                               ungated.most_common()) or "none"))

    # TILE ACTIVITY
    emit()
    if args.level == "vtx_tile":
        pair = [inst for inst in flops if inst.startswith("u_lanes/pair_valid")]
        if len(pair) != 1:
            fail(f"expected one pair_valid register in u_lanes, found {len(pair)}")
        rate, duty = lookup(activity, pair[0].replace("/", ".") + ".Q", activity_path)
        cycles = figures["workload_ns"] * 1e-9 * cycles_per_second
        emit(f"Workload {figures['workload_ns']:.0f} ns, {cycles:.0f} cycles. The pair register u_lanes/pair_valid "
             f"is high in {duty:.3f} of the cycles, so the tile computes {duty:.3f} pairs per cycle "
             f"(about {duty * cycles:.0f} pairs), and toggles {rate / cycles_per_second:.3f} times per cycle")
        columns = [("tile run", activity, lambda port: port, activity_path)]
        ports = [port for port, (direction, _) in netlist.ports.items() if direction == "INPUT"]
    else:
        if not tiles:
            fail("the top holds no tile instance")
        tile_activity_path = args.tile_report.parent / "activity" / "activity.tcl"
        tile_activity = read_activity(tile_activity_path)
        tile_cycles = tile_figures["workload_ns"] * 1e-9 * tile_activity[CLOCK_PORT][0] / 2
        ports = [pin for pin, direction in netlist.pins[tiles[0]] if direction == "INPUT"]
        pin_names = {pin for pin, _ in netlist.pins[tiles[0]]}
        inside = [key for key in activity for tile in tiles if key.startswith(tile + ".")
                  and key[len(tile) + 1:] not in pin_names]
        pins = sum(1 for key in activity for tile in tiles if key.startswith(tile + "."))
        emit(f"Workload: tile run {tile_figures['workload_ns']:.0f} ns ({tile_cycles:.0f} cycles), "
             f"top run {figures['workload_ns']:.0f} ns "
             f"({figures['workload_ns'] * 1e-9 * cycles_per_second:.0f} cycles)")
        emit(f"The top's run simulates the tiles as RTL, so its activity holds {pins} entries at the tiles' pins and "
             + ("none inside them." if not inside else f"{len(inside)} others, e.g. {inside[0]}.")
             + " The tiles are compared at their input ports, where lane 0 of pr_in_valid is each tile's own pair.")
        columns = [("tile run", tile_activity, lambda port: port, tile_activity_path)]
        columns += [(tile.split(".")[0], activity, lambda port, tile=tile: f"{tile}.{port}", activity_path)
                    for tile in tiles]
    buses = defaultdict(list)
    for port in ports:
        base = port.split("[")[0]
        single = base.endswith(("_valid", "_last")) or "[" not in port
        buses[port if single else base].append(port)
    emit(f"{'input port':24s}" + "".join(f" {name:>14s}" for name, *_ in columns))
    emit(f"{'':24s}" + f" {'duty toggles':>14s}" * len(columns))
    for name in sorted(buses, key=lambda name: (name.split("[")[0], int(re.sub(r"\D", "", name) or 0))):
        cells = []
        for _, values, key, path in columns:
            entries = [lookup(values, key(port), path) for port in buses[name]]
            rate = sum(rate for rate, _ in entries) / len(entries) / (values[CLOCK_PORT][0] / 2)
            cells.append(f"{sum(duty for _, duty in entries) / len(entries):6.3f} {rate:7.3f}")
        label = name + (f" ({len(buses[name])} bits)" if len(buses[name]) > 1 else "")
        emit(f"{label:24s}" + "".join(f" {cell:>14s}" for cell in cells))
    emit("Duty is the static probability (the mean over a bus), toggles are per clock cycle and per bit.")
    if args.level == "vtx_top":
        own = [lookup(values, key("pr_in_valid[0]"), path)[1] for _, values, key, path in columns]
        emit(f"Pairs per cycle, lane 0 at the tile's input: tile run {own[0]:.3f}, " + ", ".join(
            f"{name} {duty:.3f}" for (name, *_), duty in zip(columns[1:], own[1:]))
             + f" (mean of the tiles {sum(own[1:]) / len(own[1:]):.3f})")

    # CHECK AND WRITE
    emit()
    agree = abs(difference) <= TOLERANCE * figures["power_mw"]
    emit(f"{'PASS' if agree else 'FAIL'} the breakdown adds up to {total:.4f} mW, report.json power_mw is "
         f"{figures['power_mw']:.4f} mW, difference {difference:+.4f} mW "
         f"({100 * difference / figures['power_mw']:+.4f}%, limit {100 * TOLERANCE:g}%)")
    (args.out / "breakdown.txt").write_text("\n".join(lines) + "\n")
    with (args.out / "breakdown.csv").open("w", newline="") as stream:
        csv.writer(stream).writerows(csv_rows)
    with (args.out / "clock_gates.csv").open("w", newline="") as stream:
        csv.writer(stream).writerows(gate_rows)
    sys.exit(0 if agree else 1)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--netlist-dump":
        dump_netlist(sys.argv[2], sys.argv[3])
    else:
        main()
