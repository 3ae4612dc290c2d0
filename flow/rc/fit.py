#!/usr/bin/env python3

import argparse
import collections
import glob
import math
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SHORT_NET_UM = 20.0     # nets below this routed length are pin access mostly and stay out of the fit


class ParseError(Exception):
    pass


# SPEF

def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Returns {net: (total_pf, caps, resistors, driver, loads)} with caps in pF and resistors in ohm."""
    nets = {}
    names = {}
    c_scale = r_scale = None
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in lines:
                    if not line.strip():
                        break
                    key, name = line.split(None, 1)
                    names[key] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                if c_scale is None or r_scale is None:
                    raise ParseError(f"{path}: no units ahead of the first net")
                fields = line.split()

                def real(token):
                    if token.startswith("*"):
                        head, _, tail = token.partition(":")
                        head = names.get(head, head)
                        return unescape(head + (":" + tail if tail else ""))
                    return unescape(token)

                net = real(fields[1])
                caps = collections.defaultdict(float)
                coupling = []
                resistors = []
                driver = None
                loads = []
                section = None
                for line in lines:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "*END":
                        break
                    if words[0] in ("*CONN", "*CAP", "*RES"):
                        section = words[0]
                        continue
                    if section == "*CONN":
                        if words[0] not in ("*I", "*P"):
                            raise ParseError(f"{path}: net {net}: unparsed line {line.strip()}")
                        pin = real(words[1])
                        cell = words[words.index("*D") + 1] if "*D" in words else None
                        if words[2] == "O":
                            driver = pin
                        elif words[2] == "I":
                            loads.append((pin, cell))
                        elif words[2] == "B":
                            loads.append((pin, cell))
                    elif section == "*CAP":
                        if len(words) == 3:
                            caps[real(words[1])] += float(words[2]) * c_scale
                        elif len(words) == 4:
                            coupling.append((real(words[1]), real(words[2]), float(words[3]) * c_scale))
                        else:
                            raise ParseError(f"{path}: net {net}: unparsed line {line.strip()}")
                    elif section == "*RES":
                        if len(words) != 4:
                            raise ParseError(f"{path}: net {net}: unparsed line {line.strip()}")
                        resistors.append((real(words[1]), real(words[2]), float(words[3]) * r_scale))
                    else:
                        raise ParseError(f"{path}: net {net}: line outside any section: {line.strip()}")
                # A coupling capacitor may name the other net's node first.
                own = {a for a, _, _ in resistors} | {b for _, b, _ in resistors} | set(caps)
                for a, b, value in coupling:
                    caps[a if a in own else b] += value
                # The estimate's header total counts pin capacitance too, so the capacitors are summed instead.
                total = sum(caps.values())
                nets[net] = (total, dict(caps), resistors, driver, loads)
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets


# LIBERTY PIN CAPACITANCE

def read_pin_caps(paths):
    caps = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, cell_depth = match.group(1), depth
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin, pin_depth = match.group(1), depth
                match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin and depth == pin_depth + 1:
                    caps[(cell, pin)] = float(match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return caps


# ELMORE DELAY

def elmore(caps, resistors, driver, loads, pin_caps):
    """Elmore delay in ns from the driver to each load; None where the driver is not on the network."""
    node_cap = collections.defaultdict(float, caps)
    for pin, cell in loads:
        node_cap[pin] += pin_caps.get((cell, pin.rsplit(":", 1)[-1]), 0.0)
    nodes = set(node_cap)
    for a, b, _ in resistors:
        nodes.add(a)
        nodes.add(b)
    if driver is None or driver not in nodes or not resistors:
        return None
    index = {node: i for i, node in enumerate(sorted(nodes))}
    neighbours = collections.defaultdict(list)
    for a, b, ohms in resistors:
        neighbours[a].append((b, ohms))
        neighbours[b].append((a, ohms))
    tree = len(resistors) == len(nodes) - 1
    delays = {}
    if tree:
        parent = {driver: (None, 0.0)}
        order = [driver]
        for node in order:
            for other, ohms in neighbours[node]:
                if other not in parent:
                    parent[other] = (node, ohms)
                    order.append(other)
        if len(order) != len(nodes):
            tree = False
        else:
            downstream = {node: node_cap[node] for node in order}
            for node in reversed(order[1:]):
                downstream[parent[node][0]] += downstream[node]
            time = {driver: 0.0}
            for node in order[1:]:
                up, ohms = parent[node]
                time[node] = time[up] + ohms * downstream[node] * 1e-3
            delays = {pin: time.get(pin) for pin, _ in loads}
    if not tree:
        size = len(nodes)
        conductance = numpy.zeros((size, size))
        for a, b, ohms in resistors:
            g = 1.0 / max(ohms, 1e-6)
            i, j = index[a], index[b]
            conductance[i, i] += g
            conductance[j, j] += g
            conductance[i, j] -= g
            conductance[j, i] -= g
        keep = [i for i in range(size) if i != index[driver]]
        cap = numpy.array([node_cap[node] for node in sorted(nodes)])
        try:
            moment = numpy.linalg.solve(conductance[numpy.ix_(keep, keep)], cap[keep])
        except numpy.linalg.LinAlgError:
            return None
        time = dict(zip([sorted(nodes)[i] for i in keep], moment * 1e-3))
        time[driver] = 0.0
        delays = {pin: time.get(pin) for pin, _ in loads}
    return delays


# ROUTED WIRES

def read_def_wires(path):
    """Routed length in um per net and layer, and via count per net, from the NETS section."""
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    vias = collections.Counter()
    units = None
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ParseError(f"{path}: no UNITS line")
    units = float(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ParseError(f"{path}: no NETS section")
    for statement in text[start:end].split(";")[1:]:
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        net = unescape(tokens[1])
        i = 2
        layer = None
        last = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[i + 1]
                last = None
                i += 2
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", i)
                x, y = tokens[i + 1], tokens[i + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                i = close + 1
                continue
            if token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", i)
                i = close + 1
                continue
            if token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                i += 2
                continue
            if layer is not None and token not in ("+", "TAPER", "USE", "SIGNAL", "CLOCK") and last is not None:
                vias[net] += 1
            i += 1
    return lengths, vias


def read_guides(path):
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    with open(path) as guides:
        for line in guides:
            net, layer, um = line.rstrip("\n").split("\t")
            lengths[unescape(net)][layer] += float(um)
    return lengths


# STATISTICS

def quantiles(values, points=(0.1, 0.5, 0.9)):
    if not values:
        return [math.nan] * len(points)
    return list(numpy.quantile(numpy.array(values), points))


def ratio_row(estimate, signoff):
    pairs = [(e, s) for e, s in zip(estimate, signoff) if s and s > 0 and e is not None]
    ratios = [e / s for e, s in pairs]
    total = sum(e for e, _ in pairs) / sum(s for _, s in pairs) if pairs else math.nan
    return quantiles(ratios) + [total]


# COMPARISON

def per_net(args):
    pin_caps = read_pin_caps(args.liberty)
    signoff = read_spef(args.signoff_spef)
    estimates = {name: read_spef(path) for name, path in args.estimate}
    routed, vias = read_def_wires(args.def_file)
    guides = read_guides(args.guides)
    clocks = {unescape(line.strip()) for line in open(args.clock_nets) if line.strip()}
    if not clocks:
        raise ParseError(f"{args.clock_nets}: no clock nets")
    rows = []
    for net, (total, caps, resistors, driver, loads) in signoff.items():
        if driver is None or not loads:
            continue
        layers = routed.get(net, {})
        length = sum(layers.values())
        main = max(layers, key=layers.get) if layers else "none"
        reference = elmore(caps, resistors, driver, loads, pin_caps)
        row = {
            "net": net,
            "kind": "clock" if net in clocks else "signal",
            "layer": main if length >= SHORT_NET_UM else "short",
            "routed_um": length,
            "vias": vias.get(net, 0),
            "signoff_pf": total,
            "signoff_ohm": sum(r for _, _, r in resistors),
            "signoff_ns": max((d for d in (reference or {}).values() if d is not None), default=None),
        }
        for layer in LAYERS:
            row["routed_" + layer] = layers.get(layer, 0.0)
            row["guide_" + layer] = guides.get(net, {}).get(layer, 0.0)
        for name, nets in estimates.items():
            found = nets.get(net)
            if found is None:
                row[name + "_pf"] = row[name + "_ohm"] = row[name + "_ns"] = None
                row[name + "_vias"] = 0
                continue
            e_total, e_caps, e_resistors, e_driver, e_loads = found
            delays = elmore(e_caps, e_resistors, e_driver, e_loads, pin_caps)
            row[name + "_pf"] = e_total
            row[name + "_ohm"] = sum(r for _, _, r in e_resistors)
            row[name + "_ns"] = max((d for d in (delays or {}).values() if d is not None), default=None)
            row[name + "_vias"] = sum(1 for _, _, r in e_resistors if r in args.via_ohms)
        rows.append(row)
    return rows


def write_rows(rows, path):
    columns = list(rows[0])
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join("" if row[c] is None else (f"{row[c]:.6g}" if isinstance(row[c], float) else str(row[c]))
                                for c in columns) + "\n")


def layer_table(rows, estimates):
    lines = []
    head = f"{'kind':7s}{'layer':8s}{'nets':>6s}{'wire mm':>9s}"
    for name in estimates:
        head += f"  {name + ' C/SPEF p10 p50 p90 sum':>34s}  {name + ' delay/SPEF p10 p50 p90':>30s}"
    lines.append(head)
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["kind"], row["layer"])].append(row)
    order = ["short"] + LAYERS
    for key in sorted(groups, key=lambda k: (k[0] != "signal", order.index(k[1]) if k[1] in order else 99)):
        members = groups[key]
        line = f"{key[0]:7s}{key[1]:8s}{len(members):6d}{sum(r['routed_um'] for r in members) / 1000:9.1f}"
        for name in estimates:
            c = ratio_row([r[name + "_pf"] for r in members], [r["signoff_pf"] for r in members])
            d = ratio_row([r[name + "_ns"] for r in members], [r["signoff_ns"] for r in members])
            line += f"  {c[0]:8.2f}{c[1]:6.2f}{c[2]:6.2f}{c[3]:6.2f}      "
            line += f"  {d[0]:10.2f}{d[1]:6.2f}{d[2]:6.2f}      "
        lines.append(line)
    return lines


# FITS

def fit_layers(rows, kinds, platform):
    """Least squares of sign-off's net capacitance and resistance on the global-route lengths per layer.

    The estimate adds wire from each pin to its gcell centre that no layer value reaches, so that part, taken from
    the platform estimate, is held fixed and every net enters the capacitance fit with its absolute error.
    """
    used = [layer for layer in LAYERS[1:5] if any(r["guide_" + layer] > 0 for r in rows)]
    members = [r for r in rows if r["kind"] in kinds and r.get("grt_pf") is not None]
    lengths = numpy.array([[r["guide_" + layer] for layer in used] for r in members])
    fixed = numpy.array([r["grt_pf"] for r in members]) - lengths @ numpy.array([platform[layer][1] for layer in used])
    cap = numpy.array([r["signoff_pf"] for r in members])
    c_fit, *_ = numpy.linalg.lstsq(lengths, cap - fixed, rcond=None)
    c_model = lengths @ c_fit + fixed

    # Resistance on nets of some length only, with every cut of the estimate at sign-off's resistance
    long = numpy.array([r["routed_um"] >= SHORT_NET_UM for r in members])
    via_count = numpy.array([r.get("grt_vias", 0) for r in members], dtype=float)
    ohms = numpy.array([r["signoff_ohm"] for r in members])
    r_fit, *_ = numpy.linalg.lstsq(lengths[long], (ohms - VIA_OHMS * via_count)[long], rcond=None)
    r_model = lengths @ r_fit + VIA_OHMS * via_count
    spread_c = quantiles(list((c_model / cap)[long]))
    spread_r = quantiles([m / o for m, o in zip(r_model[long], ohms[long]) if o > 0])
    return used, members, c_fit, r_fit, spread_c, spread_r


VIA_OHMS = 20.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--estimate", nargs=2, action="append", metavar=("NAME", "SPEF"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform-rc", required=True)
    args = parser.parse_args()

    # The estimate's cut resistances, by which its vias are counted
    platform = {}
    args.via_ohms = set()
    for line in open(args.platform_rc):
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            platform[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            args.via_ohms.add(float(match.group(2)) * 1e3)
    if not platform or not args.via_ohms:
        raise ParseError(f"{args.platform_rc}: no layer RC read")

    rows = per_net(args)
    if not rows:
        raise ParseError("no net compared")
    write_rows(rows, args.out + ".nets.tsv")
    names = [name for name, _ in args.estimate]
    report = [f"nets compared: {len(rows)}; ratios are estimate over sign-off, slow corner",
              "C: net capacitance without pins; delay: Elmore delay to the farthest load with Liberty pin loads", ""]
    report += layer_table(rows, names)

    for kinds, label in ((("signal", "clock"), "all nets"), (("signal",), "signal nets"), (("clock",), "clock nets")):
        used, members, c_fit, r_fit, spread_c, spread_r = fit_layers(rows, kinds, platform)
        report += ["", f"fit on global-route lengths, {label} ({len(members)} nets)",
                   f"{'layer':10s}{'C pF/um':>12s}{'ratio':>8s}{'R kohm/um':>12s}{'ratio':>8s}"]
        for layer, c, r in zip(used, c_fit, r_fit):
            old_r, old_c = platform.get(layer, (math.nan, math.nan))
            report.append(f"{layer:10s}{c:12.4e}{c / old_c:8.2f}{r * 1e-3:12.4e}{r * 1e-3 / old_r:8.2f}")
        report.append(f"model C over sign-off p10 p50 p90: {spread_c[0]:.2f} {spread_c[1]:.2f} {spread_c[2]:.2f}")
        report.append(f"model R over sign-off p10 p50 p90: {spread_r[0]:.2f} {spread_r[1]:.2f} {spread_r[2]:.2f}")

    # Per unit of placement length, for set_wire_rc
    wire = {}
    for line in open(args.platform_rc):
        match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            wire[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if "placement" in names:
        report += ["", "placement estimate over sign-off, nets over the short limit"]
        for kind in ("signal", "clock"):
            members = [r for r in rows if r["kind"] == kind and r["routed_um"] >= SHORT_NET_UM
                       and r["placement_pf"] and r["placement_ohm"]]
            c = ratio_row([r["placement_pf"] for r in members], [r["signoff_pf"] for r in members])
            r_ = ratio_row([r["placement_ohm"] for r in members], [r["signoff_ohm"] for r in members])
            old_r, old_c = wire[kind]
            report.append(f"{kind}: {len(members)} nets, C p10 p50 p90 sum {c[0]:.2f} {c[1]:.2f} {c[2]:.2f} {c[3]:.2f}, "
                          f"R {r_[0]:.2f} {r_[1]:.2f} {r_[2]:.2f} {r_[3]:.2f}; "
                          f"matching values C {old_c / c[3]:.4e} pF/um, R {old_r / r_[3]:.4e} kohm/um")
    with open(args.out + ".report.txt", "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"fit: {error}", file=sys.stderr)
        sys.exit(1)
