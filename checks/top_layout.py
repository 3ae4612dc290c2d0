import argparse
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TILES = 4
TILE_MASTER = "vtx_tile"
CHANNEL_LIMIT = 20.0                 # um
TILE_UTILIZATION = 57.9              # % at the start, from the specification's floorplan
TILE_UTILIZATION_TOLERANCE = 1.0     # points
END_UTILIZATION = {"west": 35.0, "east": 44.0}      # % at the start, from the specification's floorplan
END_UTILIZATION_TOLERANCE = 1.0      # points
TOP_LAYER = {"vtx_top": "Metal5", "vtx_tile": "Metal4"}
CONFIG = {"vtx_top": ROOT / "flow" / "top" / "config.mk", "vtx_tile": ROOT / "flow" / "tile" / "config.mk"}
WIDE_LINE = 5.0                      # um, TM2.bR
WIDE_SPACING = 5.0
PARALLEL_RUN = 50.0
EAST_PIN = re.compile(r"^(bc|pr|rs)_out_|^scan_out\[")

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def finish():
    print(f"top_layout: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def load(path):
    if not Path(path).is_file():
        report(False, f"database {path} is missing")
        finish()
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def make_variable(config, variable):
    program = f"include {config}\nprint:\n\t@echo $({variable})\n"
    result = subprocess.run(["make", "--no-print-directory", "-f", "-", "print"], input=program, text=True,
                            capture_output=True, cwd=ROOT)
    return result.stdout.strip() if result.returncode == 0 else None


def utilization(block, x_low=None, x_high=None):
    """Standard cells over row area, for rows and cells whose centers lie between x_low and x_high."""
    def inside(box):
        center = (box.xMin() + box.xMax()) / 2
        return (x_low is None or center >= x_low) and (x_high is None or center < x_high)
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows() if inside(row.getBBox()))
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE" and not master.isFiller() and inside(inst.getBBox()):
            cells += master.getWidth() * master.getHeight()
    return 100.0 * cells / rows if rows else None


def wire_layers(block):
    """Routing layers of every signal and clock wire, vias by both of their layers."""
    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            found = []
            if step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                found = [via.getTopLayer(), via.getBottomLayer()]
            elif step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT, odb.dbWireDecoder.POINT):
                found = [decoder.getLayer()]
            for layer in found:
                if layer is not None:
                    layers.setdefault(layer.getName(), (layer.getRoutingLevel(), net.getName()))
    return layers


def check_layers(level, db, block):
    limit = db.getTech().findLayer(TOP_LAYER[level]).getRoutingLevel()
    setting = make_variable(CONFIG[level], "MAX_ROUTING_LAYER")
    report(setting == TOP_LAYER[level], f"{level}: MAX_ROUTING_LAYER is {setting}, limit {TOP_LAYER[level]}")
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        report(stored <= limit, f"{level}: the database routes signals up to level {stored}, limit {limit}")
    high_pins = sorted({bterm.getName() for bterm in block.getBTerms()
                        if bterm.getSigType() not in ("POWER", "GROUND")
                        for pin in bterm.getBPins() for box in pin.getBoxes()
                        if box.getTechLayer().getRoutingLevel() > limit})
    report(not high_pins, f"{level}: {len(high_pins)} signal pins above {TOP_LAYER[level]}"
           + (f" ({', '.join(high_pins[:5])})" if high_pins else ""))
    layers = wire_layers(block)
    high = {name: net for name, (level_number, net) in layers.items() if level_number > limit}
    if layers:
        report(not high, f"{level}: signal wires on {', '.join(sorted(layers))}"
               + (f", above the limit on {', '.join(f'{name} ({net})' for name, net in high.items())}" if high else ""))
    else:
        print(f"NOTE {level}: no signal wires yet, so only the settings and pins are checked")


def topmetal2_spacing(block, units):
    boxes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    boxes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wide = [box for box in boxes if min(box[3] - box[1], box[4] - box[2]) > WIDE_LINE * units]
    closest = None
    violations = []
    for line in wide:
        for other in boxes:
            if other is line:
                continue
            x_gap = max(other[1] - line[3], line[1] - other[3])
            y_gap = max(other[2] - line[4], line[2] - other[4])
            x_run = min(line[3], other[3]) - max(line[1], other[1])
            y_run = min(line[4], other[4]) - max(line[2], other[2])
            for gap, run in ((y_gap, x_run), (x_gap, y_run)):
                if gap > 0 and run > PARALLEL_RUN * units:
                    closest = gap if closest is None else min(closest, gap)
                    if gap < WIDE_SPACING * units:
                        violations.append((line[0], other[0], gap / units, run / units))
    widest = max((min(box[3] - box[1], box[4] - box[2]) for box in boxes), default=0) / units
    report(bool(boxes) and not violations,
           f"vtx_top: TopMetal2 spacing, {len(boxes)} shapes, widest {widest:.2f} um, {len(wide)} wider than "
           f"{WIDE_LINE} um, closest neighbor of a wide line over {PARALLEL_RUN} um "
           + (f"{closest / units:.2f} um" if closest is not None else "none")
           + (f", {len(violations)} pairs under {WIDE_SPACING} um, first {violations[0]}" if violations else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_odb")
    parser.add_argument("tile_odb")
    parser.add_argument("tile_floorplan_odb")
    parser.add_argument("top_start_odb", help="the top after global placement, before the tree and any repair")
    args = parser.parse_args()

    db, block = load(args.top_odb)
    units = block.getDbUnitsPerMicron()

    # TILES
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()
                    and inst.getMaster().getName().startswith("vtx_tile")), key=lambda inst: inst.getBBox().xMin())
    masters = {inst.getMaster().getName() for inst in tiles}
    orientations = {inst.getOrient() for inst in tiles}
    rows = {inst.getBBox().yMin() for inst in tiles}
    report(len(tiles) == TILES and masters == {TILE_MASTER} and len(orientations) == 1 and len(rows) == 1,
           f"vtx_top: {len(tiles)} tiles, masters {sorted(masters)}, orientations {sorted(orientations)}, "
           f"{len(rows)} row")
    if len(tiles) < 2:
        finish()

    # CHANNELS
    channels = [(following.getBBox().xMin() - tile.getBBox().xMax()) / units
                for tile, following in zip(tiles, tiles[1:])]
    report(all(0 < channel <= CHANNEL_LIMIT for channel in channels),
           f"vtx_top: channels {', '.join(f'{channel:.2f}' for channel in channels)} um, limit {CHANNEL_LIMIT} um")

    # INTER-TILE PIN PAIRS
    pairs = 0
    misses = []
    for tile, following in zip(tiles, tiles[1:]):
        channel = following.getBBox().xMin() - tile.getBBox().xMax()
        for iterm in tile.getITerms():
            pin = iterm.getMTerm().getName()
            if not EAST_PIN.match(pin):
                continue
            pairs += 1
            partner_name = pin.replace("_out", "_in", 1)
            partner = following.findITerm(partner_name)
            if partner is None:
                misses.append(f"{tile.getName()}/{pin}: no {partner_name}")
                continue
            east = iterm.getBBox()
            west = partner.getBBox()
            layers = {mpin.getGeometry()[0].getTechLayer().getName()
                      for term in (iterm, partner) for mpin in term.getMTerm().getMPins()}
            layer = db.getTech().findLayer(next(iter(layers)))
            grid = block.findTrackGrid(layer)
            y = (east.yMin() + east.yMax()) // 2
            on_track = False
            if grid is not None:
                for index in range(grid.getNumGridPatternsY()):
                    origin, count, step = grid.getGridPatternY(index)
                    if (y - origin) % step == 0 and origin <= y <= origin + (count - 1) * step:
                        on_track = True
            joined = iterm.getNet() is not None and iterm.getNet() == partner.getNet()
            problems = []
            if len(layers) != 1:
                problems.append(f"layers {sorted(layers)}")
            if y != (west.yMin() + west.yMax()) // 2:
                problems.append(f"y {y / units} against {(west.yMin() + west.yMax()) / 2 / units}")
            if not on_track:
                problems.append(f"y {y / units} off the top's {layer.getName()} tracks")
            if west.xMin() - east.xMax() != channel:
                problems.append(f"gap {(west.xMin() - east.xMax()) / units} um, channel {channel / units} um")
            if not joined:
                problems.append("not on one net")
            if problems:
                misses.append(f"{tile.getName()}/{pin}: {', '.join(problems)}")
    report(pairs == (TILES - 1) * 170 and not misses,
           f"vtx_top: {pairs - len(misses)} of {pairs} inter-tile pin pairs on one track across the channel"
           + (f"; {misses[0]}" + (f" and {len(misses) - 1} more" if len(misses) > 1 else "") if misses else ""))

    # UTILIZATION
    _, floorplan = load(args.tile_floorplan_odb)
    start = utilization(floorplan)
    report(start is not None and abs(start - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE,
           f"vtx_tile: core utilization at the start {start:.1f}%, target {TILE_UTILIZATION} "
           f"+- {TILE_UTILIZATION_TOLERANCE} points")
    tile_db, tile_block = load(args.tile_odb)
    print(f"NOTE vtx_tile: core utilization {utilization(tile_block):.1f}% in {args.tile_odb}")
    _, start_block = load(args.top_start_odb)
    for name, measured in (("start", start_block), ("layout", block)):
        core = measured.getCoreArea()
        row = sorted((inst for inst in measured.getInsts() if inst.getMaster().getName() == TILE_MASTER),
                     key=lambda inst: inst.getBBox().xMin())
        if len(row) != TILES:
            report(False, f"vtx_top: {len(row)} tiles in {name} database, {TILES} expected")
            finish()
        regions = {"west": (core.xMin(), row[0].getBBox().xMin()), "east": (row[-1].getBBox().xMax(), core.xMax())}
        for region, (low, high) in regions.items():
            value = utilization(measured, low, high)
            if name == "layout":
                print(f"NOTE vtx_top: {region} end utilization {value:.1f}% of its rows in {args.top_odb}")
                continue
            report(value is not None and abs(value - END_UTILIZATION[region]) <= END_UTILIZATION_TOLERANCE,
                   f"vtx_top: {region} end utilization at the start {value:.1f}% of its rows, target "
                   f"{END_UTILIZATION[region]} +- {END_UTILIZATION_TOLERANCE} points")

    # ROUTING LAYERS
    check_layers("vtx_top", db, block)
    check_layers("vtx_tile", tile_db, tile_block)

    # TOPMETAL2 WIDE-LINE SPACING
    topmetal2_spacing(block, units)
    finish()


main()
