import argparse
import shutil
import sys

import klayout.db as db


def flat_regions(layout, cell):
    """Every layer of a cell with its hierarchy flattened, keyed by (layer, datatype)."""
    regions = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            regions[(info.layer, info.datatype)] = region
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("tile_gds")
    parser.add_argument("out")
    parser.add_argument("--tile", default="vtx_tile")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top_gds)
    tile = db.Layout()
    tile.read(args.tile_gds)
    placed = top.cell(args.tile)
    reference = tile.cell(args.tile)
    if reference is None:
        sys.exit(f"gds: {args.tile_gds} holds no cell {args.tile}")
    instances = sum(1 for inst in top.top_cell().each_inst() if inst.cell.name == args.tile)

    # MERGE ONLY WHERE NEEDED
    # The flow's last step already writes the tile's GDS into the top's when the tile is a listed GDS of the top.
    if placed is not None and not placed.is_empty() and not placed.is_leaf():
        ours = flat_regions(top, placed)
        theirs = flat_regions(tile, reference)
        differing = [layer for layer in sorted(set(ours) | set(theirs))
                     if (ours.get(layer, db.Region()) ^ theirs.get(layer, db.Region())).count() > 0]
        if differing:
            sys.exit(f"gds: {args.tile} in {args.top_gds} differs from {args.tile_gds} on layers {differing}")
        shutil.copyfile(args.top_gds, args.out)
        print(f"gds: {args.top_gds} already holds {args.tile} ({instances} instances) equal to {args.tile_gds} "
              f"on all {len(ours)} layers, copied")
        return

    if placed is None:
        sys.exit(f"gds: {args.top_gds} places no {args.tile}")
    # The tile's copies of the kit's cells come in as cells of their own, with a suffix on their names.
    placed.clear()
    top.cell(placed.cell_index()).copy_tree(reference)
    top.write(args.out)
    print(f"gds: {args.tile_gds} merged into {args.top_gds} ({instances} instances)")


if __name__ == "__main__":
    main()
