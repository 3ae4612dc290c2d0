"""DC current density of the power grid against the technology LEF.

Reads, for each level (the tile and the top):
  IR_DIR/NET.current.csv  the sign-off tool's static IR output, one row a resistor of its grid model: a segment
                          of one metal layer between two nodes, or a via between two adjacent metal layers
  ODB                     the routed database whose grid the tool analysed
  the technology LEF      DCCURRENTDENSITY AVERAGE of each layer: mA per um of width for a metal layer, mA per cut
                          for a cut layer

The widths and the cut counts are not in the CSV, so this script takes them from the database, run as
"openroad -python current_density.py --dump ...":
  metal   every rectangle of the net on that layer: its special wires, its pins and the power pin shapes of the
          instances on it (cell rails and fingers, macro pins). A segment's width is the extent, across the
          segment, of the widest rectangle that holds both of its nodes, across meaning as the solver takes it
          (the y extent when the segment runs more along x than along y, else the x extent). Where no single
          rectangle holds both nodes, the narrower of the two ends is taken.
  via     the solver puts a via's nodes at its center and later merges nodes closer than its node pitch
          (min(10 um, 10 tracks) of the layer), so a row's nodes can lie off the via. The via of the net with
          those layers whose center is nearest to the row's two nodes, within a node pitch of each, is taken,
          with the cut count of its definition. Where the solver would have merged more than one via into the row,
          this undercounts the cuts, so the estimate errs on the safe side. A via wider than the node pitch,
          which the solver splits into one resistor a cut, is counted as one cut a row.
A row that no rectangle or via explains fails the check: the CSV and the database then do not describe the same
grid.
"""
import argparse
import json
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
NODE_PITCH_UM = 10.0         # the solver's node pitch: min(10 um, 10 tracks of the layer)
NODE_PITCH_TRACKS = 10
BUCKET_UM = 5.0              # side of the cells of the spatial hash
CHUNK = 200000               # segments at a time
DUMP_SECONDS = 900
EXAMPLES = 5
# An instance's pin shapes, as odb places them: rotated or mirrored about the master's origin by these matrices,
# then moved by the instance's origin.
ORIENTATIONS = {"R0": ((1, 0), (0, 1)), "R90": ((0, -1), (1, 0)), "R180": ((-1, 0), (0, -1)),
                "R270": ((0, 1), (-1, 0)), "MY": ((-1, 0), (0, 1)), "MYR90": ((0, -1), (-1, 0)),
                "MX": ((1, 0), (0, -1)), "MXR90": ((0, 1), (1, 0))}

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish():
    print(f"current_density: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# DATABASE DUMP
# Runs inside openroad's Python, which has odb; the check itself runs in plain Python.
def dump(odb_path, nets, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"ERROR {odb_path} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layers = {layer.getName(): {"type": layer.getType(), "pitch": layer.getPitch()}
              for layer in db.getTech().getLayers()}
    result = {"dbu": dbu, "block": block.getName(), "layers": layers, "nets": {}}
    pins = {}

    def rect(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    for name in nets:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"ERROR net {name} is not in {odb_path}")
        rects, vias = [], []
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    rects.append([box.getTechLayer().getName(), *rect(box), "wire"])
                    continue
                via = box.getTechVia() or box.getBlockVia()
                cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                enclosures = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "ROUTING"]
                if not cuts:
                    sys.exit(f"ERROR via {via.getName()} of {name} has no cut")
                x, y = box.getViaXY()
                vias.append([via.getBottomLayer().getName(), cuts[0].getTechLayer().getName(),
                             via.getTopLayer().getName(), x, y, *rect(box), len(cuts), via.getName()])
                # The enclosures are metal of the net as well.
                for shape in enclosures:
                    rects.append([shape.getTechLayer().getName(), shape.xMin() + x, shape.yMin() + y,
                                  shape.xMax() + x, shape.yMax() + y, "via"])
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                        rects.append([box.getTechLayer().getName(), *rect(box), "pin"])
        # Instance pins: each master's pin shapes once, placed by each instance's orientation and origin.
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isPlaced():
                continue
            mterm = iterm.getMTerm()
            key = (mterm.getMaster().getName(), mterm.getName())
            if key not in pins:
                pins[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                             for pin in mterm.getMPins() for box in pin.getGeometry()
                             if not box.isVia() and box.getTechLayer().getType() == "ROUTING"]
            orient = inst.getOrient()
            if orient not in ORIENTATIONS:
                sys.exit(f"ERROR instance {inst.getName()} has the orientation {orient}, unknown to this check")
            (a, b), (c, d) = ORIENTATIONS[orient]
            x, y = inst.getOrigin()
            for layer, x_low, y_low, x_high, y_high in pins[key]:
                xs = (a * x_low + b * y_low, a * x_high + b * y_high)
                ys = (c * x_low + d * y_low, c * x_high + d * y_high)
                rects.append([layer, x + min(xs), y + min(ys), x + max(xs), y + max(ys), "instance"])
        result["nets"][name] = {"rects": rects, "vias": vias}
    Path(out).write_text(json.dumps(result))


# TECHNOLOGY LEF
def read_lef(path):
    """Layers in order, each with its type and DCCURRENTDENSITY AVERAGE."""
    layers = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        # A layer's own statement is "LAYER name" alone: in vias and property definitions more follows.
        if words[0] == "LAYER" and current is None and len(words) == 2:
            current = words[1]
            layers[current] = {"type": None, "limit": None, "order": len(layers)}
        elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current:
            current = None
        elif current is not None and words[0] == "TYPE":
            layers[current]["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", " ".join(words))
            if not match:
                raise ValueError(f"{path}:{number}: DCCURRENTDENSITY in a form this check does not read: "
                                 f"{line.strip()}")
            layers[current]["limit"] = float(match.group(1))
    return layers


def cut_between(lef, bottom, top):
    order = sorted(lef, key=lambda name: lef[name]["order"])
    low, high = order.index(bottom), order.index(top)
    between = [name for name in order[low + 1:high] if lef[name]["type"] == "CUT"]
    routing = [name for name in order[low + 1:high] if lef[name]["type"] == "ROUTING"]
    return between[0] if len(between) == 1 and not routing else None


# CURRENT FILES
def read_rows(path):
    """A current file as arrays: the two layers, the coordinates in um (4 x rows) and the currents in A."""
    header, _, body = path.read_text().replace("\r", "").partition("\n")
    if header != ",".join(HEADER):
        raise ValueError(f"{path} does not start with the header {','.join(HEADER)}")
    body = body.rstrip("\n")
    if not body:
        raise ValueError(f"{path} has no rows")
    # One split over the whole file; a line by line pass only to name a bad line.
    fields = body.replace("\n", ",").split(",")
    rows = body.count("\n") + 1
    complete = len(fields) == rows * len(HEADER)
    columns = [fields[index::len(HEADER)] for index in range(len(HEADER))]
    del fields
    try:
        if not complete:
            raise ValueError
        coordinates = np.array([columns[1], columns[2], columns[4], columns[5]], dtype=float)
        currents = np.array(columns[6], dtype=float)
        if not (np.isfinite(coordinates).all() and np.isfinite(currents).all()):
            raise ValueError
    except ValueError:
        for number, line in enumerate(body.split("\n"), 2):
            values = line.split(",")
            try:
                if len(values) != len(HEADER) or not all(math.isfinite(float(value)) for value in
                                                          values[1:3] + values[4:7]):
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: not a row of {len(HEADER)} fields with numbers: {line}") \
                    from None
        raise
    return np.array(columns[0]), np.array(columns[3]), coordinates, currents


# METAL WIDTHS
class Rectangles:
    """The rectangles of one layer, hashed into square buckets."""
    OFFSET = 1 << 20

    def __init__(self, rects, step):
        self.rects = np.array(rects, dtype=np.int64).reshape(-1, 4)
        self.step = step
        low_i, low_j = self.rects[:, 0] // step, self.rects[:, 1] // step
        span_i = self.rects[:, 2] // step - low_i + 1
        span_j = self.rects[:, 3] // step - low_j + 1
        owners, local = expand(span_i * span_j)
        keys = self.key(low_i[owners] + local // span_j[owners], low_j[owners] + local % span_j[owners])
        order = np.argsort(keys, kind="stable")
        self.keys, self.owners = keys[order], owners[order]

    def key(self, i, j):
        return (i + self.OFFSET) * (2 * self.OFFSET) + (j + self.OFFSET)

    def holding(self, x, y):
        """(point, rectangle) pairs, one for each rectangle that holds a point, edges included."""
        keys = self.key(x // self.step, y // self.step)
        first = np.searchsorted(self.keys, keys, "left")
        points, local = expand(np.searchsorted(self.keys, keys, "right") - first)
        owners = self.owners[first[points] + local]
        rects = self.rects[owners]
        holds = (rects[:, 0] <= x[points]) & (x[points] <= rects[:, 2]) \
            & (rects[:, 1] <= y[points]) & (y[points] <= rects[:, 3])
        return points[holds], owners[holds]


def expand(counts):
    """For counts [2, 0, 3]: the owners [0, 0, 2, 2, 2] and the positions [0, 1, 0, 1, 2]."""
    owners = np.repeat(np.arange(len(counts)), counts)
    starts = np.cumsum(counts) - counts
    return owners, np.arange(int(counts.sum())) - starts[owners]


def widths(layer_rects, x0, y0, x1, y1):
    """Width under each segment in database units, and whether it spans two rectangles; -1 where an end lies on
    no rectangle. In chunks, to bound the memory of the (segment, rectangle) pairs."""
    width = np.full(len(x0), -1, dtype=np.int64)
    pieced = np.zeros(len(x0), dtype=bool)
    for start in range(0, len(x0), CHUNK):
        part = slice(start, start + CHUNK)
        width[part], pieced[part] = widths_of_chunk(layer_rects, x0[part], y0[part], x1[part], y1[part])
    return width, pieced


def widths_of_chunk(layer_rects, x0, y0, x1, y1):
    rects = layer_rects.rects
    along_x = np.abs(x1 - x0) > np.abs(y1 - y0)

    def widest(points, owners, mask=None):
        if mask is not None:
            points, owners = points[mask], owners[mask]
        across = np.where(along_x[points], rects[owners, 3] - rects[owners, 1], rects[owners, 2] - rects[owners, 0])
        result = np.full(len(x0), -1, dtype=np.int64)
        np.maximum.at(result, points, across)
        return result

    points, owners = layer_rects.holding(x0, y0)
    owner_rects = rects[owners]
    both = (owner_rects[:, 0] <= x1[points]) & (x1[points] <= owner_rects[:, 2]) \
        & (owner_rects[:, 1] <= y1[points]) & (y1[points] <= owner_rects[:, 3])
    at_both, at_first = widest(points, owners, both), widest(points, owners)
    at_second = widest(*layer_rects.holding(x1, y1))
    pieced = (at_both <= 0) & (at_first > 0) & (at_second > 0)
    return np.where(at_both > 0, at_both, np.where(pieced, np.minimum(at_first, at_second), -1)), pieced


def node_pitch(layout, layer):
    dbu = layout["dbu"]
    return min(NODE_PITCH_UM * dbu, NODE_PITCH_TRACKS * max(1, layout["layers"][layer]["pitch"]))


# VIA CUTS
def via_cuts(layout, vias, bottom, top, x0, y0, x1, y1):
    """Cut count of each via row, with the counts of rows near more than one via and on split vias; 0 where no
    via is near."""
    reach0, reach1 = node_pitch(layout, bottom), node_pitch(layout, top)
    step = max(reach0, reach1)
    buckets = defaultdict(list)
    for via in vias:
        if via[0] == bottom and via[2] == top:
            buckets[via[3] // step, via[4] // step].append(via)
    cuts = np.zeros(len(x0), dtype=np.int64)
    shared = split = 0
    for index, ends in enumerate(zip(x0.tolist(), y0.tolist(), x1.tolist(), y1.tolist())):
        low_x, low_y, high_x, high_y = ends       # the node on the bottom layer, then the one on the top layer

        def distance(via):
            return math.hypot(via[3] - low_x, via[4] - low_y) + math.hypot(via[3] - high_x, via[4] - high_y)

        near = [via for i in (-1, 0, 1) for j in (-1, 0, 1)
                for via in buckets.get((low_x // step + i, low_y // step + j), ())
                if max(abs(via[3] - low_x), abs(via[4] - low_y)) <= reach0
                and max(abs(via[3] - high_x), abs(via[4] - high_y)) <= reach1]
        if not near:
            continue
        shared += len(near) > 1
        via = min(near, key=distance)
        if max(via[7] - via[5], via[8] - via[6]) >= min(reach0, reach1):
            split += 1
            cuts[index] = 1
        else:
            cuts[index] = via[9]
    return cuts, shared, split


# ONE LEVEL
def read_layout(level, odb_path, nets, build):
    layout_file = build / f"{level}.grid.json"
    log = build / f"{level}.grid.log"
    layout_file.unlink(missing_ok=True)
    command = ["openroad", "-python", "-exit", "-no_splash", str(Path(__file__).resolve()), "--dump",
               str(odb_path), str(layout_file), *nets]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=DUMP_SECONDS, cwd=ROOT)
        log.write_text(result.stdout + result.stderr)
        problem = None if result.returncode == 0 and layout_file.is_file() else f"exit code {result.returncode}"
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        problem = str(error)
    if problem:
        report(False, f"{level}: reading the grid of {odb_path} failed ({problem}), see {log}")
        return None
    return json.loads(layout_file.read_text())


def check_level(level, ir_dir, odb_path, lef, nets, build, allowed):
    files = [odb_path] + [ir_dir / f"{net}.current.csv" for net in nets]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        report(False, f"{level}: missing input: {' '.join(missing)}")
        return
    layout = read_layout(level, odb_path, nets, build)
    if layout is None:
        return
    dbu = layout["dbu"]
    print(f"NOTE {level}: widths and cuts from the grid of {layout['block']} in {odb_path}")

    worst = {}                   # layer -> (ratio, net, mA, width in um or cuts, where)
    counts = defaultdict(int)
    for net in nets:
        path = ir_dir / f"{net}.current.csv"
        try:
            layers0, layers1, coordinates, amperes = read_rows(path)
        except ValueError as error:
            report(False, f"{level} {net}: {error}")
            continue
        names = set(layers0.tolist()) | set(layers1.tolist())
        unknown = sorted(name for name in names if lef.get(name, {}).get("type") != "ROUTING")
        if unknown:
            line = int(np.flatnonzero(np.isin(layers0, unknown) | np.isin(layers1, unknown))[0]) + 2
            report(False, f"{level} {net}: {path}:{line}: {' '.join(unknown)} not a metal layer of the LEF")
            continue
        x0, y0, x1, y1 = np.rint(coordinates * dbu).astype(np.int64)
        milliamps = np.abs(amperes) * 1000.0
        shapes = layout["nets"][net]
        by_layer = defaultdict(list)
        for rect in shapes["rects"]:
            by_layer[rect[0]].append(rect[1:5])

        unmatched, notes = [], []
        for pair in sorted({(a, b) for a, b in zip(layers0.tolist(), layers1.tolist())},
                           key=lambda pair: (lef[pair[0]]["order"], lef[pair[1]]["order"])):
            rows = np.flatnonzero((layers0 == pair[0]) & (layers1 == pair[1]))
            if pair[0] == pair[1]:
                layer = pair[0]
                size = np.full(len(rows), -1, dtype=np.int64)
                pieced = np.zeros(len(rows), dtype=bool)
                if by_layer[layer]:
                    hashed = Rectangles(by_layer[layer], round(BUCKET_UM * dbu))
                    size, pieced = widths(hashed, x0[rows], y0[rows], x1[rows], y1[rows])
                if pieced.any():
                    notes.append(f"{int(pieced.sum())} {layer} segments span two rectangles (the narrower end "
                                 f"taken)")
                size = size / dbu
            else:
                bottom, top = sorted(pair, key=lambda name: lef[name]["order"])
                layer = cut_between(lef, bottom, top)
                if layer is None:
                    report(False, f"{level} {net}: {path}:{int(rows[0]) + 2}: {pair[0]} and {pair[1]} are not "
                           f"adjacent metal layers")
                    continue
                ends = (x0, y0, x1, y1) if pair[0] == bottom else (x1, y1, x0, y0)
                size, shared, split = via_cuts(layout, shapes["vias"], bottom, top, *(end[rows] for end in ends))
                if shared:
                    notes.append(f"{shared} {layer} rows have more than one via within a node pitch (the nearest "
                                 f"taken, its cuts alone counted)")
                if split:
                    notes.append(f"{split} {layer} rows are on vias wider than the node pitch (one cut a row)")
            if lef[layer]["limit"] is None:
                report(False, f"{level} {net}: {layer} has no DCCURRENTDENSITY AVERAGE in the LEF")
                continue
            found = size > 0
            unmatched += [(int(row), layer) for row in rows[~found]]
            rows, size = rows[found], size[found]
            if not len(rows):
                continue
            ratios = milliamps[rows] / (lef[layer]["limit"] * size)
            counts[layer] += len(rows)
            top_index = int(np.argmax(ratios))
            if layer not in worst or ratios[top_index] > worst[layer][0]:
                row = rows[top_index]
                where = (f"({x0[row] / dbu:.3f}, {y0[row] / dbu:.3f}) {layers0[row]} to "
                         f"({x1[row] / dbu:.3f}, {y1[row] / dbu:.3f}) {layers1[row]}")
                worst[layer] = (float(ratios[top_index]), net, float(milliamps[row]), size[top_index], where)
        if unmatched:
            unmatched.sort()
            examples = "; ".join(f"line {row + 2} ({layer})" for row, layer in unmatched[:EXAMPLES])
            report(False, f"{level} {net}: {len(unmatched)} rows of {path} lie on no shape or via of {net} in "
                   f"{odb_path}, first: {examples}")
        if notes:
            print(f"NOTE {level} {net}: " + "; ".join(notes))

    if not worst:
        report(False, f"{level}: no rows checked")
        return
    for layer in sorted(worst, key=lambda name: lef[name]["order"]):
        ratio, net, milliamps, size, where = worst[layer]
        limit = lef[layer]["limit"]
        if lef[layer]["type"] == "CUT":
            basis = f"{int(size)} cut{'s' if size != 1 else ''} at {limit:g} mA a cut"
        else:
            basis = f"{size:.3f} um at {limit:g} mA/um"
        bound = "" if allowed == 1 else f" (allowed {allowed:g})"
        report(ratio <= allowed, f"{level} {layer}: worst {ratio:.3f} of the limit{bound} over {counts[layer]} "
               f"rows, {net} {milliamps:.4f} mA through {basis}, {where}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[4:], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "IR_DIR", "ODB"),
                        help="a level to check: its name, its IR output folder and its routed database")
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--allowed", type=float, default=1.0,
                        help="largest allowed ratio of current to the LEF limit (1 in sign-off)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "current_density")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)

    if not args.lef.is_file():
        report(False, f"missing input: {args.lef}")
        finish()
    try:
        lef = read_lef(args.lef)
    except ValueError as error:
        report(False, str(error))
        finish()
    for level, ir_dir, odb_path in args.level:
        check_level(level, Path(ir_dir), Path(odb_path), lef, args.nets, args.build, args.allowed)
    finish()


main()
