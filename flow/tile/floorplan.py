import argparse
import json
import re
import sys
from pathlib import Path

import odb

# SIZES
# The outline is fixed at 458.40 x 1,009.26 um, within the die-area goal (specification, Floorplan). The synthesized
# area, with scan flops, must fill the core to the planned utilization, 58% to the nearest percent; more stops here.
UTILIZATION = 0.58
UTILIZATION_ROUNDING = 0.005
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
CORE_ROWS = 265                 # die height 1009.26 um, the height left by the top's corridor and ring
CORE_WIDTH = 448.80             # die width 458.40 um
MARGIN_X = 4.80                 # core inset from the west and east edges
MARGIN_Y = 3.78                 # core inset from the north and south edges

# PINS
HORIZONTAL_PITCH = 0.42         # Metal3 tracks, from the die origin
VERTICAL_PITCH = 0.48           # Metal2 and Metal4 tracks, from the die origin
BAND_TRACKS = 2                 # one pin on every second Metal3 track
NORTH_SPACING = 9.60
EDGE_PIN = (0.80, 0.20)         # length into the die, width
NORTH_PIN = (0.20, 0.80)
NORTH_PORTS = ["rst_n", "clk_core", "scan_en", "test_mode"]

# Band order, top to bottom. Pair and result lanes keep their fields together.
BUS_ORDER = ["bc", "pr", "rs", "scan"]
FIELD_ORDER = {
    "bc": ["valid", "kind", "index", "word"],
    "pr": ["valid", "last", "i", "j"],
    "rs": ["valid", "last", "vertex"],
}


def write_if_changed(path, text):
    """Leave an unchanged file alone, so that make does not redo the floorplan."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def split_name(name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    return match.group(1), int(match.group(2) or 0)


def scan_area(master, masters):
    """Area of the cell once scan replacement has swapped a flop for its scan twin."""
    name = master.getName()
    twin = masters.get(name.replace("sg13g2_df", "sg13g2_sdf", 1))
    if name.startswith("sg13g2_df") and twin is not None:
        master = twin
    return master.getWidth() * master.getHeight()


def measure(block, masters):
    units = block.getDbUnitsPerMicron()
    area = 0
    flops = 0
    buffers = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith("sg13g2_buf_"):
            buffers += 1
            continue
        cells += 1
        if name.startswith("sg13g2_df"):
            flops += 1
        area += scan_area(master, masters)
    return {
        "cells": cells,
        "abc_buffers": buffers,
        "flops": flops,
        "cell_area_um2": area / units / units,
    }


def band_order(block, lanes):
    """West ports of the band in order, top to bottom, each with its east partner."""
    names = {bterm.getName() for bterm in block.getBTerms()}
    west = [name for name in names if re.match(r"(bc|pr|rs)_in_|scan_in\b", name)]
    widths = {}
    for name in west:
        base, bit = split_name(name)
        widths[base] = max(widths.get(base, 0), bit + 1)

    def key(name):
        base, bit = split_name(name)
        if base == "scan_in":
            return (BUS_ORDER.index("scan"), 0, 0, bit)
        bus, field = base.split("_in_")
        if field not in FIELD_ORDER[bus]:
            sys.exit(f"floorplan: {name} is not a known field of the {bus} bus")
        lane_width = widths[base] if bus == "bc" else widths[base] // lanes
        return (BUS_ORDER.index(bus), bit // lane_width, FIELD_ORDER[bus].index(field), -bit)

    pairs = []
    for name in sorted(west, key=key):
        partner = name.replace("_in", "_out", 1)
        if partner not in names:
            sys.exit(f"floorplan: {name} has no partner {partner}")
        pairs.append((name, partner))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    masters = {m.getName(): m for lib in db.getLibs() for m in lib.getMasters()}

    # CORE SIZE
    measured = measure(block, masters)
    core_height = CORE_ROWS * ROW_HEIGHT
    core_width = CORE_WIDTH
    utilization = measured["cell_area_um2"] / (core_width * core_height)
    if abs(utilization - UTILIZATION) >= UTILIZATION_ROUNDING:
        sys.exit(f"floorplan: FAIL, the synthesized area {measured['cell_area_um2']:.0f} um2 fills "
                 f"{utilization:.2%} of the fixed {core_width:.2f} x {core_height:.2f} um core, "
                 f"not {UTILIZATION:.0%} to the nearest percent")
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)

    # BAND
    lanes = len([b for b in block.getBTerms() if split_name(b.getName())[0] == "pr_in_valid"])
    pairs = band_order(block, lanes)
    pitch = BAND_TRACKS * HORIZONTAL_PITCH
    middle = round(die_height / 2 / HORIZONTAL_PITCH) * HORIZONTAL_PITCH
    top = middle + (len(pairs) - 1) / 2 * pitch
    top = round(top / HORIZONTAL_PITCH) * HORIZONTAL_PITCH
    band = [(west, east, round(top - k * pitch, 2)) for k, (west, east) in enumerate(pairs)]

    # NORTH EDGE
    center = round(die_width / 2 / VERTICAL_PITCH) * VERTICAL_PITCH
    first = center - NORTH_PORTS.index("clk_core") * NORTH_SPACING
    north = [(name, round(first + k * NORTH_SPACING, 2)) for k, name in enumerate(NORTH_PORTS)]

    placed = {name for west, east, _ in band for name in (west, east)} | set(NORTH_PORTS)
    missing = sorted(b.getName() for b in block.getBTerms() if b.getName() not in placed)
    if missing:
        sys.exit(f"floorplan: ports left without a place: {' '.join(missing)}")

    # OUTPUT
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    generated = f"Generated by flow/tile/floorplan.py from {args.odb}"

    write_if_changed(out / "vtx_tile_floorplan.mk",
                     f"# {generated}\n"
                     f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n"
                     "export CORE_AREA = " + " ".join(f"{v:.2f}" for v in core) + "\n")

    lines = [f"# {generated}"]
    length, width = EDGE_PIN
    for west, east, y in band:
        for name, x in ((west, length / 2), (east, die_width - length / 2)):
            lines.append(f"place_pin -pin_name {{{name}}} -layer Metal3 -location {{{x:.2f} {y:.2f}}} "
                         f"-pin_size {{{length} {width}}}")
    length, width = NORTH_PIN
    for name, x in north:
        lines.append(f"place_pin -pin_name {name} -layer Metal4 -location {{{x:.2f} {die_height - width / 2:.2f}}} "
                     f"-pin_size {{{length} {width}}}")
    write_if_changed(out / "vtx_tile_pins.tcl", "\n".join(lines) + "\n")

    plan = {
        "generated": generated,
        "measured": measured,
        "utilization": round(utilization, 4),
        "die": [0, 0, round(die_width, 2), round(die_height, 2)],
        "core": [round(v, 2) for v in core],
        "lanes": lanes,
        "band": [{"west": w, "east": e, "y": y} for w, e, y in band],
        "band_top": band[0][2],
        "band_bottom": band[-1][2],
        "north": dict(north),
    }
    write_if_changed(out / "vtx_tile_plan.json", json.dumps(plan, indent=1) + "\n")

    print(f"cells {measured['cells']} (ABC buffers left out: {measured['abc_buffers']}), "
          f"flops {measured['flops']}, area with scan flops {measured['cell_area_um2']:.0f} um2")
    print(f"core {core_width:.2f} x {core_height:.2f} um (fixed) at {utilization:.2%}, "
          f"die {die_width:.2f} x {die_height:.2f} um")
    print(f"band of {len(band)} pin pairs from y {band[-1][2]:.2f} to {band[0][2]:.2f} um, {lanes} lanes")


main()
