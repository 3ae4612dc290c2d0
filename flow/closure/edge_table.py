"""Tile edges, timed flat and with the tile's views, split into their parts.

Generator of the edge table of a run record (make edge-table). Reads the reports that flow/closure/edge_paths.tcl
writes for each mode and corner, from the flat design (the tiles' netlists and parasitics under the top) and from the
top with the tiles' Liberty views, and gives for each tile edge its worst path in both, split into: launch clock
arrival; clock-to-output in the tile, or the top's path up to the tile's input pin; the wire across the channel; the
capture side (input pin to register with its setup or hold flat, against the view's constraint); and capture clock
arrival. In flat timing a tile's pins are hierarchical and the report does not show them, so a tile's pin stands at
the leaf gate beside it: the clock pin at the tile's first clock buffer, an output at the tile's driver of the port,
an input at the tile's first gate on the port's net. The wires inside the tiles from those gates to the pins are
therefore counted in the channel's wire in flat timing, and in the clock-to-output and the constraint with views.
Also the edge rates at the tile's input and clock pins and the loads on its outputs, flat and with views."""
import argparse
import re
import statistics
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
TILE = re.compile(r"^g_tile\[(\d+)\]\.u_tile/")
TILES = 4
NAMES = {0: "west end into tile 0", TILES: f"tile {TILES - 1} into the east end"}


class Unread(Exception):
    pass


def parse_path(lines):
    """One report_checks path: {'start', 'end', 'launch': [...], 'capture': [...], 'check': value, 'slack'}."""
    path = {"launch": [], "capture": [], "check": None, "slack": None, "uncertainty": 0.0}
    part = "launch"
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif match := re.match(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)", line):
            path[f"{part}_edge"] = float(match.group(2))
        elif "data arrival time" in line:
            part = "capture" if path["launch"] else part
        elif match := re.search(r"([-\d.]+)\s+[-\d.]+\s+library (setup|hold|recovery|removal) time", line):
            path["check"] = float(match.group(1))
            path["kind"] = {"recovery": "setup", "removal": "hold"}.get(match.group(2), match.group(2))
        elif match := re.search(r"([-\d.]+)\s+[-\d.]+\s+clock uncertainty", line):
            path["uncertainty"] = float(match.group(1))
        elif match := re.search(r"^\s*([-\d.]+)\s+slack", line):
            path["slack"] = float(match.group(1))
        elif "data required time" in line:
            part = "done"
        elif part in ("launch", "capture") and (match := LINE.match(line)):
            fanout, capacitance, slew, delay, time, edge, pin, cell = match.groups()
            if capacitance is None and fanout is not None:
                # Two numbers ahead of slew: the line has a fanout and a capacitance; one: a load pin's slew
                capacitance, fanout = None, None
            path[part].append({"pin": pin, "cell": cell, "slew": float(slew), "delay": float(delay),
                               "time": float(time), "cap": float(capacitance) if capacitance else None})
    if path["slack"] is None or path["check"] is None or not path["launch"] or not path["capture"]:
        raise Unread("a path without slack, check or clock paths")
    return path


def read_report(file):
    """{boundary: first (worst) path} and the EDGE lines of one edge_paths.tcl report."""
    text = Path(file).read_text()
    if "EDGE PATHS DONE" not in text:
        raise Unread(f"{file} did not finish")
    paths = {}
    for match in re.finditer(r"^PATH (\d+) begin\n(.*?)^PATH \1 end", text, flags=re.S | re.M):
        blocks = re.split(r"\n(?=Startpoint:)", match.group(2))
        blocks = [block for block in blocks if block.startswith("Startpoint:")]
        if not blocks:
            raise Unread(f"{file}: boundary {match.group(1)} has no path")
        found = [parse_path(block.splitlines()) for block in blocks]
        paths[int(match.group(1))] = min(found, key=lambda path: path["slack"])
    edges = [line.split() for line in text.splitlines() if line.startswith("EDGE ") and len(line.split()) == 5]
    return paths, edges


def tile_of(pin):
    match = TILE.match(pin)
    return int(match.group(1)) if match else None


def split(path, boundary, flat, period_offset):
    """The parts of one path at one boundary; times in ns, the capture clock less the period."""
    source, sink = boundary - 1, boundary
    launch, capture = path["launch"], path["capture"]
    if flat:
        def first(rows, tile):
            return next((row for row in rows if tile_of(row["pin"]) == tile), None)
        clock_launch = first(launch, source) if boundary > 0 else None
        data_out = [row for row in launch if tile_of(row["pin"]) == source]
        data_out = data_out[-1] if data_out and boundary > 0 else None
        data_in = first(launch, sink) if boundary < TILES else None
        clock_capture = first(capture, sink) if boundary < TILES else None
    else:
        def pin(rows, tile, name=None):
            prefix = f"g_tile[{tile}].u_tile/"
            return next((row for row in rows if row["pin"].startswith(prefix) and "/" not in row["pin"][len(prefix):]
                         and (name is None or row["pin"].endswith("/" + name))), None)
        clock_launch = pin(launch, source, "clk_core") if boundary > 0 else None
        data_out = [row for row in launch if row["pin"].startswith(f"g_tile[{source}].u_tile/")
                    and not row["pin"].endswith("/clk_core")]
        data_out = data_out[-1] if data_out and boundary > 0 else None
        data_in = pin(launch, sink) if boundary < TILES else None
        clock_capture = pin(capture, sink, "clk_core") if boundary < TILES else None
    # The launching register's clock pin: the row before the first data row after the clock path
    start_clock = None
    for row, following in zip(launch, launch[1:]):
        if path["start"] in following["pin"] or following["pin"].startswith(path["start"] + "/"):
            start_clock = row if path["start"] in row["pin"] else None
            break
    end_data = launch[-1]
    end_clock = capture[-1]
    parts = {"slack": path["slack"], "start": path["start"], "end": path["end"]}
    if boundary > 0 and (clock_launch is None or data_out is None):
        raise Unread(f"boundary {boundary}: the launching tile's clock or output is not on the path")
    if boundary < TILES and (data_in is None or clock_capture is None):
        raise Unread(f"boundary {boundary}: the capturing tile's input or clock is not on the path")
    launch_time = clock_launch["time"] if boundary > 0 else (start_clock or launch[0])["time"]
    parts["launch clock"] = launch_time
    parts["launch slew"] = clock_launch["slew"] if boundary > 0 else None
    if boundary > 0:
        parts["clock to output"] = data_out["time"] - clock_launch["time"]
        parts["output load"] = data_out["cap"]
        wire_end = data_in["time"] if boundary < TILES else end_data["time"]
        parts["wire"] = wire_end - data_out["time"]
    else:
        parts["clock to output"] = data_in["time"] - launch_time
        parts["output load"] = None
        parts["wire"] = 0.0
    if boundary < TILES:
        parts["input slew"] = data_in["slew"]
        parts["capture clock"] = clock_capture["time"] - period_offset
        parts["capture slew"] = clock_capture["slew"]
        # The constraint as the view holds it: from the input pin and the tile's clock pin
        inside = end_data["time"] - data_in["time"]
        clock_inside = end_clock["time"] - clock_capture["time"]
        # Setup: the setup time plus the input's path inside the tile less the clock's; hold: the hold time less
        # the input's path plus the clock's. With views both paths are nil and the constraint is the view's.
        parts["constraint"] = -path["check"] + inside - clock_inside if path["kind"] == "setup" \
            else path["check"] - inside + clock_inside
    else:
        parts["input slew"] = None
        parts["capture clock"] = end_clock["time"] - period_offset
        parts["capture slew"] = end_clock["slew"]
        parts["constraint"] = -path["check"] if path["kind"] == "setup" else path["check"]
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="reports TAG_MODE_CORNER_{flat,view}.txt of edge_paths.tcl")
    parser.add_argument("--tag", required=True)
    parser.add_argument("--tolerance", type=float, default=0.04)
    args = parser.parse_args()

    rows = []
    edge_rates = []
    try:
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                reports = {kind: read_report(args.folder / f"{args.tag}_{mode}_{corner}_{kind}.txt")
                           for kind in ("flat", "view")}
                for boundary in range(TILES + 1):
                    parts = {}
                    for kind, (paths, _) in reports.items():
                        if boundary not in paths:
                            raise Unread(f"{mode} {corner} {kind}: no path at boundary {boundary}")
                        path = paths[boundary]
                        if "capture_edge" not in path:
                            raise Unread(f"{mode} {corner} {kind}: boundary {boundary} without its capture edge")
                        parts[kind] = split(path, boundary, kind == "flat", path["capture_edge"])
                    rows.append((mode, corner, boundary, parts))
                for kind, (_, edges) in reports.items():
                    edge_rates.append((mode, corner, kind, edges))
    except (Unread, OSError, ValueError) as error:
        sys.exit(f"edge_table: {error}")

    print(f"EDGES OF RUN {args.tag}: worst path through each tile edge, flat (F) and with the tile views (V), ns;")
    print(f"launch and capture clock at the tile's clock pin or the register's, margin = {args.tolerance} less |V-F|")
    print()
    header = ("mode", "check", "edge", "", "slack", "launch", "clk-out", "wire", "constr", "capture", "V-F",
              "margin")
    print(row(header))
    for mode, corner, boundary, parts in rows:
        check = "setup slow" if corner == "slow" else "hold fast"
        difference = parts["view"]["slack"] - parts["flat"]["slack"]
        for kind in ("flat", "view"):
            item = parts[kind]
            cells = [mode, check, NAMES.get(boundary, f"into tile {boundary}"), "F" if kind == "flat" else "V",
                     f"{item['slack']:.4f}", f"{item['launch clock']:.4f}", f"{item['clock to output']:.4f}",
                     f"{item['wire']:.4f}", f"{item['constraint']:.4f}", f"{item['capture clock']:.4f}",
                     f"{difference:+.4f}" if kind == "view" else "",
                     f"{args.tolerance - abs(difference):+.4f}" if kind == "view" else ""]
            print(row(cells))
    print()
    print("EDGE RATES AND LOADS ON THE WORST PATHS (F flat, V views): input pin, capturing clock pin, launching "
          "clock pin, output load (pF)")
    for mode, corner, boundary, parts in rows:
        cells = []
        for kind in ("flat", "view"):
            item = parts[kind]
            cells.append(" ".join("-" if item[key] is None else f"{item[key]:.4f}"
                                  for key in ("input slew", "capture slew", "launch slew", "output load")))
        print(f"{mode:<5s} {corner:<4s} {NAMES.get(boundary, f'into tile {boundary}'):<24s} F {cells[0]}   V {cells[1]}")
    print()
    print("EDGE RATES AT THE TILES' INPUT PINS OVER ALL INPUTS (flat: at the first gate inside the tile), ns")
    for mode, corner, kind, edges in edge_rates:
        slews = {}
        for _, pin, direction, _, slew in edges:
            if direction == "input" and slew not in ("", "INF"):
                name = pin.split("/")[-1]
                key = "clock" if name == "clk_core" else "data"
                slews.setdefault(key, []).append(float(slew))
        for key, values in sorted(slews.items()):
            print(f"{mode:<5s} {corner:<4s} {kind:<4s} {key:<5s} pins {len(values):5d}  least {min(values):.4f}  "
                  f"median {statistics.median(values):.4f}  most {max(values):.4f}")


def row(cells):
    widths = (5, 10, 24, 1) + (8,) * (len(cells) - 4)
    return " ".join(f"{cell:<{width}s}" if index < 4 else f"{cell:>{width}s}"
                    for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()


if __name__ == "__main__":
    main()
