import math
import random
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)")
SCAN_FLOP = "sg13g2_sdfrbpq_1"
LEAF_LIMIT = 8
NAME_PREFIX = "u_combiner/eco_match_"

# The patch of release 1.2 for the ECO stage (eco.tcl): the fan-in cones of the registers that the patched netlist
# has and release 1.1's synthesized netlist lacks, as Tcl data with start positions, clock, reset and scan
# connections in release 1.1's final database.
synth_path, base_path, start_path, liberty_path, out_path = sys.argv[1:6]

tech = Tech()
design = Design(tech)
design.readDb(start_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

synth_db = odb.dbDatabase.create()
odb.read_db(synth_db, synth_path)
synth = synth_db.getChip().getBlock()
base_db = odb.dbDatabase.create()
odb.read_db(base_db, base_path)
base = base_db.getChip().getBlock()


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# A database net at the Liberty fanout limit passes the cone's input buffer on to the net of one of its buffers or
# inverters that has room. Behind an inverter the input buffer is an inverter too.
def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def roomy(net, inverted, quiet=False):
    if sinks(net) < LEAF_LIMIT:
        return net, inverted
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if not iterm.isInputSignal() or not master.startswith(("sg13g2_buf", "sg13g2_inv")):
            continue
        follower = iterm.getInst().findITerm("Y" if master.startswith("sg13g2_inv") else "X").getNet()
        if sinks(follower) < LEAF_LIMIT:
            if not quiet:
                print(f"cone: {net.getName()} has {sinks(net)} loads, so the cone takes {follower.getName()} ({master})")
            return follower, inverted != master.startswith("sg13g2_inv")
    if quiet:
        return None, inverted
    sys.exit(f"cone: {net.getName()} has {sinks(net)} loads and no buffer or inverter with room")


# NEW REGISTERS
# The floorplan removes registers that nothing reads, so a register of release 1.1's netlist may be missing from
# its database and is not new.
flops = [inst for inst in synth.getInsts() if is_sequential(inst) and not inst.getMaster().isBlock()]
added = [inst for inst in flops if base.findInst(inst.getName()) is None]
for inst in flops:
    if block.findInst(inst.getName()) is not None and not is_sequential(block.findInst(inst.getName())):
        sys.exit(f"cone: {inst.getName()} is a register in the patch and not in the database")
    if base.findInst(inst.getName()) is not None and block.findInst(inst.getName()) is None:
        print(f"cone: {inst.getName()} of release 1.1's netlist is not in its database")
removed = [inst.getName() for inst in block.getInsts()
           if is_sequential(inst) and not inst.getMaster().isBlock() and synth.findInst(inst.getName()) is None]
if removed:
    sys.exit(f"cone: registers of the database are missing from the patch: {removed[:10]}")
if not added:
    sys.exit("cone: the patched netlist adds no register")
print(f"cone: {len(added)} new registers: {', '.join(inst.getName() for inst in added)}")

# CONES
# Each new register's D input is traced back to registers, macros and ports of the database, or to a net that the
# database already has (cut, below). Such a net keeps its database net, and every other net of the cone is new.
added_names = {inst.getName() for inst in added}


def trace(cut):
    cells = {}
    nets = {}          # synthesized net name: ("new",) or ("old", database net name, complemented)
    stack = []
    for inst in added:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getName() in ("D", "Q"):
                stack.append(iterm.getNet())
    while stack:
        net = stack.pop()
        if net.getName() in nets:
            continue
        if net.getName() in cut:
            nets[net.getName()] = ("old", *cut[net.getName()])
            continue
        source = driver(net)
        if source is None:
            sys.exit(f"cone: net {net.getName()} has no driver")
        if isinstance(source, odb.dbBTerm):
            nets[net.getName()] = ("old", block.findBTerm(source.getName()).getNet().getName(), False)
            continue
        inst = source.getInst()
        if inst.getName() in added_names:
            nets[net.getName()] = ("new",)
            continue
        if is_sequential(inst):
            old = block.findInst(inst.getName())
            if old is None:
                sys.exit(f"cone: {inst.getName()} drives the cone and is not in the database")
            old_net = old.findITerm(source.getMTerm().getName()).getNet()
            if old_net is None:
                sys.exit(f"cone: {inst.getName()}/{source.getMTerm().getName()} is on no net in the database")
            nets[net.getName()] = ("old", old_net.getName(), False)
            continue
        nets[net.getName()] = ("new",)
        cells[inst.getName()] = inst
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append(iterm.getNet())
    return cells, nets


# LOGIC SIGNATURES
# The database and the cone are simulated together, one bit a vector, from the same register contents. A cone net
# whose values equal those of a database net, or their complement, is taken from the database, so that only logic
# that the database lacks is copied. Copied whole, the cone duplicated the pairing comparators (1,964 gates), and
# their wires slowed the existing comparator paths by coupling (runs m01 to m03). The result words and the
# tolerance get values near a match, since random words almost never match. A near-constant net is never taken.
# The sign-off equivalence check proves the patched database against the patched RTL.
VECTORS = 2048
MASK = (1 << VECTORS) - 1
SATURATED = 0xFFFE
rng = random.Random(12)


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1)
            if re.search(r"IQ|int_|CLK", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


functions = liberty_functions(liberty_path)


def word_bits(values, width):
    return [sum(((value >> bit) & 1) << vector for vector, value in enumerate(values)) for bit in range(width)]


tolerances = [rng.choice([0, rng.randint(0, 64), rng.randint(0, 2000), rng.randint(0, 0xFFFF)])
              for _ in range(VECTORS)]
slots = [[rng.randint(0, 0xFFFF) for _ in range(VECTORS)] for _ in range(8)]
for vector, tolerance in enumerate(tolerances):
    for pairing in range(3):
        first = rng.randint(0, SATURATED - 1)
        second = min(max(first + rng.randint(-2 * tolerance - 3, 2 * tolerance + 3), 0), SATURATED - 1)
        pair = [first, second]
        for side in range(2):
            if rng.random() < 0.08:
                pair[side] = rng.choice([SATURATED, SATURATED + 1])
        if rng.random() < 0.5:
            pair.reverse()
        slots[pairing][vector], slots[5 - pairing][vector] = pair
tolerance_bits = word_bits(tolerances, 16)
data_bits = [bits for slot in slots for bits in word_bits(slot, 16)]
STIMULUS = [
    (re.compile(r"u_result_store/read_data\\?\[(\d+)\\?\]\$"), data_bits),
    (re.compile(r"u_combiner/vertex_tolerance\\?\[(\d+)\\?\]\$"), tolerance_bits),
]


def source_value(inst):
    for pattern, bits in STIMULUS:
        found = pattern.match(inst.getName())
        if found and int(found.group(1)) < len(bits):
            return bits[int(found.group(1))]
    return rng.getrandbits(VECTORS)


def simulate(design_block, given, cells=None, net_names=None):
    values = dict(given)
    sys.setrecursionlimit(100000)

    def value(net):
        name = net.getName()
        if name in values:
            return values[name]
        source = driver(net)
        result = None
        if isinstance(source, odb.dbITerm):
            inst = source.getInst()
            master = inst.getMaster().getName()
            function = functions.get(master, {}).get(source.getMTerm().getName())
            if function is not None and (cells is None or inst.getName() in cells):
                pins = {"MASK": MASK}
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        pins[iterm.getMTerm().getName()] = value(iterm.getNet())
                result = eval(function, {}, pins) & MASK
            elif is_sequential(inst):
                result = source_value(inst)
        if result is None:
            result = rng.getrandbits(VECTORS)
        values[name] = result
        return result

    for net in design_block.getNets():
        if net.getSigType() in ("SIGNAL", "CLOCK") and (net_names is None or net.getName() in net_names):
            value(net)
    return values


old_values = simulate(block, {})
by_value = defaultdict(list)
for name, signature in old_values.items():
    by_value[signature].append(name)

full_cells, full_nets = trace({})
given = {name: old_values[kind[1]] for name, kind in full_nets.items() if kind[0] == "old"}
cone_values = simulate(synth, given, cells=set(full_cells), net_names=set(full_nets))
cut = {}
for name, kind in full_nets.items():
    signature = cone_values.get(name)
    if kind[0] != "new" or signature is None:
        continue
    ones = bin(signature).count("1")
    if ones < VECTORS // 50 or ones > VECTORS - VECTORS // 50:
        continue
    for candidates, complemented in ((by_value.get(signature, []), False), (by_value.get(signature ^ MASK, []), True)):
        usable = [candidate for candidate in candidates if block.findNet(candidate) is not None
                  and driver(block.findNet(candidate)) is not None
                  and roomy(block.findNet(candidate), False, quiet=True)[0] is not None]
        if usable:
            cut[name] = (sorted(usable, key=lambda one: (sinks(block.findNet(one)) >= LEAF_LIMIT, one))[0],
                         complemented)
            break
new_flop_nets = {iterm.getNet().getName() for inst in added for iterm in inst.getITerms()
                 if iterm.getNet() is not None and iterm.getMTerm().getName() in ("D", "Q")}
cut = {name: target for name, target in cut.items() if name not in new_flop_nets}
cells, nets = trace(cut)
print(f"cone: {len(full_cells)} gates in the whole cone, {len(cut)} of its nets found in the database, "
      f"{len(cells)} gates to copy")
for name, kind in sorted(nets.items()):
    if kind[0] == "old" and name in cut:
        print(f"cone: {name} is {'the complement of ' if kind[2] else ''}{kind[1]}")
for name, kind in list(nets.items()):
    if kind[0] == "old":
        tapped, complemented = roomy(block.findNet(kind[1]), kind[2])
        nets[name] = ("old", tapped.getName(), complemented)

# Outputs of the new registers that reach ports take over the ports' nets, whose tie cells are dead then.
ports = {}
dead = []
for inst in added:
    q_net = inst.findITerm("Q").getNet()
    for bterm in q_net.getBTerms():
        port_net = block.findBTerm(bterm.getName()).getNet()
        ports[q_net.getName()] = port_net.getName()
        for iterm in port_net.getITerms():
            if iterm.isOutputSignal():
                if not iterm.getInst().getMaster().getName().startswith("sg13g2_tie"):
                    sys.exit(f"cone: port {bterm.getName()} is driven by {iterm.getInst().getName()}, not a tie cell")
                dead.append(iterm.getInst())
# Each such port gets an output buffer beside its pin, as every other port of the decision word has.
OUTPUT_BUFFER = "sg13g2_buf_2"
outputs = {}
for name, target in ports.items():
    nets[name] = ("new",)
    nets[f"{name}__port"] = ("port", target)
    outputs[name] = f"{name}__port"
print(f"cone: {len(cells)} gates, {sum(1 for kind in nets.values() if kind[0] == 'new')} new nets, "
      f"{sum(1 for kind in nets.values() if kind[0] == 'old')} database nets as inputs, {len(dead)} dead tie cells")

# INPUT BUFFERS
# Every database net that feeds the cone gets a buffer beside its driver for all of the cone's loads. The comparator
# inputs lie on some of the top's slowest paths, which then see one more pin and no long wire.
INPUT_BUFFER = "sg13g2_buf_2"
INPUT_INVERTER = "sg13g2_inv_2"
remap = {}
for name in sorted(name for name, kind in nets.items() if kind[0] == "old"):
    remap[name] = f"{name}__cone"
    nets[remap[name]] = ("new",)


def key(net):
    return remap.get(net.getName(), net.getName())


# START POSITIONS
# Fixed points are the database drivers of the cone's inputs and the ports. The new cells
# start at their mean and each then moves to the mean of its nets' other pins, a few dozen times over.
fixed = defaultdict(list)
for name, kind in nets.items():
    if kind[0] == "old":
        net = block.findNet(kind[1])
        source = driver(net)
        if isinstance(source, odb.dbITerm):
            fixed[name].append(center(source.getInst()))
        elif source is not None:
            box = source.getBBox()
            fixed[name].append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    elif kind[0] == "port":
        box = block.findBTerm(block.findNet(kind[1]).getBTerms()[0].getName()).getBBox()
        fixed[name].append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
for name, buffered in remap.items():
    fixed[buffered] = fixed.pop(name)
for name, port in outputs.items():
    fixed[name] = list(fixed[port])

members = defaultdict(list)
movable = list(cells.values()) + added
for inst in movable:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and key(iterm.getNet()) in nets:
            members[key(iterm.getNet())].append(inst.getName())

points = [point for values in fixed.values() for point in values]
start = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
position = {inst.getName(): start for inst in movable}


def relax(moving, rounds):
    for _ in range(rounds):
        for inst in moving:
            xs = []
            ys = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or key(net) not in nets:
                    continue
                others = [position[other] for other in members[key(net)] if other != inst.getName()]
                others += fixed[key(net)]
                if others:
                    xs.append(sum(x for x, _ in others) / len(others))
                    ys.append(sum(y for _, y in others) / len(others))
            if xs:
                position[inst.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))


relax(movable, 60)

# CLOCK, RESET AND SCAN ENABLE
# Each new register joins the nearest leaf of its own clock that has room under the Liberty fanout limit. The leaves
# are those of the database registers in the same module on the same clock net of the patched netlist.
leaf_use = defaultdict(int)
reference = {}
for inst in sorted(added, key=lambda one: one.getName()):
    module = inst.getName().rsplit("/", 1)[0]
    clock_net = inst.findITerm("CLK").getNet()
    candidates = []
    for iterm in clock_net.getITerms():
        peer = iterm.getInst()
        if (peer.getName() in added_names or peer.getName().rsplit("/", 1)[0] != module
                or iterm.getMTerm().getName() != "CLK" or not SEQUENTIAL.match(peer.getMaster().getName())
                or "gcp" in peer.getMaster().getName()):
            continue
        old = block.findInst(peer.getName())
        if old is None:
            continue
        leaf = old.findITerm("CLK").getNet()
        if sinks(leaf) + leaf_use[leaf.getName()] >= LEAF_LIMIT:
            continue
        candidates.append((math.dist(center(old), position[inst.getName()]), old.getName(), old, leaf))
    if not candidates:
        sys.exit(f"cone: no leaf of {inst.getName()}'s clock has room for another register")
    candidates.sort(key=lambda item: item[:2])
    _, name, old, leaf = candidates[0]
    leaf_use[leaf.getName()] += 1
    reference[inst.getName()] = old
    print(f"cone: {inst.getName()} on leaf {leaf.getName()} ({sinks(leaf)} sinks) beside {name}")

# Reset and scan enable come from the nearest nets of the module's registers that have room.
def nearest_with_room(term, inst_name, used):
    module = inst_name.rsplit("/", 1)[0]
    found = []
    for inst in block.getInsts():
        if not inst.getName().startswith(module + "/") or inst.findITerm(term) is None:
            continue
        net = inst.findITerm(term).getNet()
        if net is None or sinks(net) + used[net.getName()] >= LEAF_LIMIT:
            continue
        source = driver(net)
        place = center(source.getInst()) if isinstance(source, odb.dbITerm) else center(inst)
        found.append((math.dist(place, center(reference[inst_name])), net.getName()))
    if not found:
        sys.exit(f"cone: no {term} net with room for {inst_name}")
    name = min(found)[1]
    used[name] += 1
    return name


reset_use = defaultdict(int)
enable_use = defaultdict(int)
controls = {}
for name in sorted(reference):
    controls[name] = (nearest_with_room("RESET_B", name, reset_use), nearest_with_room("SCE", name, enable_use))
    print(f"cone: {name} takes reset {controls[name][0]} and scan enable {controls[name][1]}")

# The new registers go beside their leaves' registers, and the gates settle again around them.
for name, old in reference.items():
    position[name] = center(old)
relax(list(cells.values()), 30)


# SCAN CHAINS
# A register's chain is found by following its scan output to a scan_out port, through buffers, delay cells and
# lock-up latches.
def scan_successor(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return bterm.getName()
    buffers = []
    for iterm in net.getITerms():
        term = iterm.getMTerm().getName()
        master = iterm.getInst().getMaster().getName()
        if term == "SCD" or (term == "D" and master.startswith("sg13g2_dll")):
            return iterm.getInst()
        if term == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            buffers.append(iterm.getInst())
    if depth < 6:
        for inst in buffers:
            found = scan_successor(inst.findITerm("X").getNet(), depth + 1)
            if found is not None:
                return found
    return None


def chain_of(inst):
    for _ in range(5000):
        found = scan_successor(inst.findITerm("Q").getNet())
        if found is None or isinstance(found, str):
            return found
        inst = found
    return None


used_chains = set()
used_followers = set()
stitch = {}
for name in sorted(reference):
    old = reference[name]
    leaf = old.findITerm("CLK").getNet()
    options = []
    for iterm in leaf.getITerms():
        candidate = iterm.getInst()
        if (iterm.getMTerm().getName() != "CLK" or candidate.findITerm("SCD") is None
                or candidate.getName() in used_followers):
            continue
        chain = chain_of(candidate)
        if chain is None:
            continue
        distance = math.dist(center(candidate), center(old))
        options.append((chain in used_chains, distance, candidate.getName(), chain, candidate))
    if not options:
        sys.exit(f"cone: no scan register on the leaf of {old.getName()}")
    options.sort(key=lambda item: item[:3])
    _, _, _, chain, follower = options[0]
    used_chains.add(chain)
    used_followers.add(follower.getName())
    stitch[name] = follower
    print(f"cone: {name} on chain {chain}, ahead of {follower.getName()}")

# TCL DATA
keys = {}
for index, name in enumerate(sorted(name for name, kind in nets.items() if kind[0] == "new")):
    keys[name] = ("new", f"{NAME_PREFIX}net_{index}")
for name, kind in nets.items():
    if kind[0] != "new":
        keys[name] = ("old", kind[1])


def word(text):
    if "{" in text or "}" in text:
        sys.exit(f"cone: name {text} cannot be written as Tcl data")
    return "{" + text + "}"


with open(out_path, "w") as out:
    out.write(f"# generated by flow/match/cone.py from {synth_path} and {start_path}\n")
    for inst in dead:
        out.write(f"match_remove {word(inst.getName())}\n")
    for name in sorted(keys):
        kind, target = keys[name]
        out.write(f"match_net {word(name)} {kind} {word(target)}\n")
    for index, name in enumerate(sorted(cells)):
        inst = cells[name]
        pins = " ".join(f"{iterm.getMTerm().getName()} {word(key(iterm.getNet()))}"
                        for iterm in inst.getITerms()
                        if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"))
        x, y = position[name]
        out.write(f"match_cell {word(NAME_PREFIX + str(index))} {inst.getMaster().getName()} "
                  f"{x / dbu:.3f} {y / dbu:.3f} {{{pins}}}\n")
    for index, name in enumerate(sorted(remap)):
        x, y = fixed[remap[name]][0]
        if nets[name][2]:
            cell, output = INPUT_INVERTER, "Y"
        else:
            cell, output = INPUT_BUFFER, "X"
        out.write(f"match_cell {word(NAME_PREFIX + 'input_' + str(index))} {cell} "
                  f"{x / dbu:.3f} {y / dbu:.3f} {{A {word(name)} {output} {word(remap[name])}}}\n")
    for index, name in enumerate(sorted(outputs)):
        x, y = fixed[name][0]
        out.write(f"match_cell {word(NAME_PREFIX + 'output_' + str(index))} {OUTPUT_BUFFER} "
                  f"{x / dbu:.3f} {y / dbu:.3f} {{A {word(name)} X {word(outputs[name])}}}\n")
    for inst in sorted(added, key=lambda one: one.getName()):
        name = inst.getName()
        clock = reference[name].findITerm("CLK").getNet().getName()
        reset, enable = controls[name]
        x, y = position[name]
        out.write(f"match_flop {word(name)} {SCAN_FLOP} {x / dbu:.3f} {y / dbu:.3f} "
                  f"{word(key(inst.findITerm('D').getNet()))} {word(key(inst.findITerm('Q').getNet()))} "
                  f"{word(clock)} {word(reset)} {word(enable)} {word(stitch[name].getName())}\n")
print(f"cone: wrote {out_path}")
