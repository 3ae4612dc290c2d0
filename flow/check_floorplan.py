import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# TARGETS
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 4.0     # points, for port buffers and repair after the core was sized
SCAN_CHAINS = 4
BAND_SHARE = 0.25               # largest share of the die height that the band may take
LANE_REACH = 30.0               # um between a lane register and the band
HORIZONTAL_PITCH = 0.42         # Metal3 tracks
EDGE_LAYER = "Metal3"
NORTH_LAYERS = {"Metal2", "Metal4"}
NORTH_PORTS = {"clk_core", "rst_n", "scan_en", "test_mode"}
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)")
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = re.compile(r"sg13g2_dllrq_1$")
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [tuple(int(v) for v in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS"):
        fields = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        components[fields[1]] = (fields[2], (int(place.group(1)), int(place.group(2))) if place else None)
    pins = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        center = None
        if layer and place:
            corners = [ORIENT[place.group(3)](int(layer.group(i)), int(layer.group(i + 1))) for i in (2, 4)]
            center = (int(place.group(1)) + (corners[0][0] + corners[1][0]) / 2,
                      int(place.group(2)) + (corners[0][1] + corners[1][1]) / 2)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layer": layer.group(1) if layer else None,
                      "center": center}
    nets = {}
    for entry in section(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    blockages = re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return units, die, rows, components, pins, nets, blockages


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        pattern = r"^(?:MACRO|SITE) +(\S+).*?^\s*SIZE +([\d.]+) +BY +([\d.]+)"
        for name, width, height in re.findall(pattern, text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def make_variables(config, names):
    program = f"include {config}\nprint:\n" + "".join(f"\t@echo {name}=$({name})\n" for name in names)
    result = subprocess.run(["make", "--no-print-directory", "-f", "-", "print"], input=program,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL cannot read {config}: {result.stderr.strip()}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def partner(name):
    return name.replace("_in", "_out", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="*",
                        default=[os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")])
    args = parser.parse_args()

    units, die, rows, components, pins, nets, blockages = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    limits = tomllib.load(open(args.limits, "rb"))
    settings = make_variables(args.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])

    # UTILIZATION
    site_area = sizes["CoreSite"]
    core_area = sum(r[2] * r[3] for r in rows) * site_area
    cell_area = 0.0
    for name, (master, place) in components.items():
        if master not in sizes:
            raise SystemExit(f"FAIL no LEF size for {master} ({name})")
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += sizes[master]
    utilization = 100 * cell_area / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core, "
           f"target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # KEEP-OUTS
    macros = [name for name, (master, _) in components.items() if not master.startswith("sg13g2_")]
    report(not macros, f"no macro in the tile ({len(macros)} found)")
    inside = all(die[0] <= int(b[0]) and die[1] <= int(b[1]) and int(b[2]) <= die[2] and int(b[3]) <= die[3]
                 for b in blockages)
    report(inside, f"{len(blockages)} placement keep-outs, all inside the die")

    # PIN SIDES
    sides = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["center"] is None:
            report(False, f"pin {name} is not placed")
            continue
        x, y = pin["center"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distance, key=distance.get)
    for name, side in sorted(sides.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        if base in NORTH_PORTS:
            expected, layers = "north", NORTH_LAYERS
        elif re.match(r"(bc|pr|rs)_in_|scan_in$", base):
            expected, layers = "west", {EDGE_LAYER}
        elif re.match(r"(bc|pr|rs)_out_|scan_out$", base):
            expected, layers = "east", {EDGE_LAYER}
        else:
            report(False, f"pin {name} belongs to no side of the pin plan")
            continue
        if side != expected or pins[name]["layer"] not in layers:
            report(False, f"pin {name} is on the {side} edge on {pins[name]['layer']}, "
                          f"expected {expected} on {' or '.join(sorted(layers))}")
    report(all(side in ("west", "east", "north") for side in sides.values()),
           f"{len(sides)} signal pins on their edges and layers")

    # BAND
    west = sorted(name for name, side in sides.items() if side == "west")
    pitch = round(HORIZONTAL_PITCH * units)
    misaligned = []
    for name in west:
        other = pins.get(partner(name))
        y = pins[name]["center"][1]
        if other is None or other["center"] is None or other["center"][1] != y or (y - die[1]) % pitch:
            misaligned.append(name)
    report(not misaligned, f"{len(west) - len(misaligned)} of {len(west)} east pins on the Metal3 track of "
                           f"their west partner"
                           + (f", first miss {partner(misaligned[0])} against {misaligned[0]}" if misaligned else ""))
    band = [pins[name]["center"][1] for name in west]
    band_top, band_bottom = max(band) / units, min(band) / units
    height = (die[3] - die[1]) / units
    report(band_top - band_bottom <= BAND_SHARE * height,
           f"band from {band_bottom:.2f} to {band_top:.2f} um, {band_top - band_bottom:.1f} um of {height:.1f}")

    # CONNECTIVITY
    loads = defaultdict(list)
    for net, terms in nets.items():
        for instance, pin in terms:
            loads[net].append((instance, pin))
    net_of = {(instance, pin): net for net, terms in nets.items() for instance, pin in terms}

    def reach(net, seen=None):
        """Cell pins that a net reaches through buffers."""
        seen = set() if seen is None else seen
        found = []
        for instance, pin in loads[net]:
            master = components.get(instance, ("PIN", None))[0]
            if instance == "PIN" or (instance, pin) in seen:
                found.append((instance, pin))
            elif TRANSPARENT.match(master) and pin == "A":
                seen.add((instance, pin))
                output = net_of.get((instance, "X"))
                if output:
                    found.extend(reach(output, seen))
            else:
                found.append((instance, pin))
        return found

    def driven_by(net):
        """The net that drives this one through buffers."""
        for instance, pin in loads[net]:
            master = components.get(instance, ("PIN", None))[0]
            if TRANSPARENT.match(master) and pin == "X":
                return driven_by(net_of[(instance, "A")])
        return net

    # LANE REGISTERS
    far = []
    lane_registers = set()
    for name in (name for name in west if not name.startswith("scan_in")):
        for instance, pin in reach(net_of[("PIN", name)]):
            if instance != "PIN" and FLOP.match(components[instance][0]) and pin == "D":
                lane_registers.add(instance)
        source = driven_by(net_of[("PIN", partner(name))])
        for instance, pin in loads[source]:
            if instance != "PIN" and FLOP.match(components[instance][0]) and pin == "Q":
                lane_registers.add(instance)
    for instance in sorted(lane_registers):
        y = components[instance][1][1] / units
        if not band_bottom - LANE_REACH <= y <= band_top + LANE_REACH:
            far.append(f"{instance} at y {y:.1f}")
    report(lane_registers and not far, f"{len(lane_registers) - len(far)} of {len(lane_registers)} lane registers "
                                       f"within {LANE_REACH:.0f} um of the band" + (f", first miss {far[0]}" if far else ""))

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report(settings.get("MAX_ROUTING_LAYER") == top_layer,
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    report(settings.get("MIN_ROUTING_LAYER") == "Metal2", f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}")
    supply = {pins[name]["layer"] for name in pins if pins[name]["use"] in ("POWER", "GROUND")}
    report(supply == {supply_layer}, f"supply pins on {' '.join(sorted(supply)) or 'no layer'}, "
                                     f"limit {supply_layer}")

    # SCAN CHAINS
    flops = {name for name, (master, _) in components.items() if FLOP.match(master)}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(components[name][0]))
    report(not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                      + (f", first plain {plain[0]}" if plain else ""))
    chained = {}
    for k in range(SCAN_CHAINS):
        start, end = f"scan_in[{k}]", f"scan_out[{k}]"
        if ("PIN", start) not in net_of or ("PIN", end) not in net_of:
            report(False, f"chain {k}: {start} or {end} is not connected")
            continue
        net = net_of[("PIN", start)]
        length = 0
        while True:
            targets = reach(net)
            flop = [instance for instance, pin in targets if pin == "SCD"]
            if ("PIN", end) in targets or len(flop) != 1 or flop[0] in chained:
                break
            chained[flop[0]] = k
            length += 1
            net = net_of.get((flop[0], "Q"))
        # The chain ends in one lock-up latch, whose output reaches the scan output.
        latches = [instance for instance, pin in reach(net)
                   if pin == "D" and LOCKUP.match(components.get(instance, ("PIN", None))[0])]
        ended = len(latches) == 1 and ("PIN", end) in reach(net_of.get((latches[0], "Q"), ""))
        report(ended and length > 0,
               f"chain {k} runs from {start} through {length} scan flops and "
               + (f"lock-up latch {latches[0]} to {end}" if ended
                  else f"{len(latches)} lock-up latches to a break after {length} flops"))
    missed = sorted(set(flops) - set(chained))
    report(not missed, f"{len(chained)} of {len(flops)} flops in the {SCAN_CHAINS} chains"
                       + (f", first missing {missed[0]}" if missed else ""))
    enabled = {instance for instance, pin in reach(net_of.get(("PIN", "scan_en"), ""))
               if pin in ("SCE", "SE")}
    report(set(chained) <= enabled, f"{len(set(chained) & enabled)} of {len(chained)} chained flops take scan_en")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
