import argparse
import math
import sys
from pathlib import Path

import odb

DIODE = "sg13g2_antennanp"
# The strict deck counts a diode only where the gate's own metal reaches it, so each diode must stand a short stub
# from its gate. 10 um from cell box to cell box allows two rows (3.78 um each) between them, or 20 Metal2 tracks
# (0.48 um) along the row.
REACH = 10.0                    # um

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def gap(box, other, units):
    """Distance between two cell boxes, zero where they touch."""
    dx = max(box.xMin() - other.xMax(), other.xMin() - box.xMax(), 0)
    dy = max(box.yMin() - other.yMax(), other.yMin() - box.yMax(), 0)
    return math.hypot(dx, dy) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--reach", type=float, default=REACH)
    parser.add_argument("--list", type=int, default=10, help="farthest pairs to print")
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        report(False, f"database {args.odb} is missing")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        report(False, f"database {args.odb} holds no block")
        return
    units = block.getDbUnitsPerMicron()

    # INPUT NETS
    inputs = 0
    pairs = []
    covered = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getIoType() != "INPUT" or net is None or net.getSigType() != "SIGNAL":
            continue
        inputs += 1
        diodes, gates = [], []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() == DIODE:
                diodes.append(inst)
            elif iterm.isInputSignal():
                gates.append(inst)
        unplaced = [inst.getName() for inst in diodes + gates if not inst.isPlaced()]
        if unplaced:
            report(False, f"{bterm.getName()}: {' '.join(unplaced)} not placed")
            continue
        if gates and not diodes:
            report(False, f"{bterm.getName()}: no diode on a net with {len(gates)} gates")
        if diodes and not gates:
            report(False, f"{bterm.getName()}: {len(diodes)} diodes and no gate")

        # Each diode by a gate, and each gate with a diode by it
        for diode in diodes:
            distance, gate = min((gap(diode.getBBox(), gate.getBBox(), units), gate.getName()) for gate in gates)
            pairs.append((distance, bterm.getName(), diode.getName(), gate))
        for gate in gates:
            if diodes:
                distance = min(gap(gate.getBBox(), diode.getBBox(), units) for diode in diodes)
                covered.append((distance, bterm.getName(), gate.getName()))

    # SUMMARY
    report(inputs > 0, f"{inputs} signal inputs")
    report(len(pairs) > 0, f"{len(pairs)} input diodes")
    if not pairs:
        return
    pairs.sort(reverse=True)
    far = [pair for pair in pairs if pair[0] > args.reach]
    for distance, name, diode, gate in pairs[:args.list]:
        print(f"  {distance:6.2f} um  {name}  {diode} to {gate}")
    bare = sorted((entry for entry in covered if entry[0] > args.reach), reverse=True)
    report(not bare, f"{len(covered) - len(bare)} of {len(covered)} gates on input nets with a diode within "
                     f"{args.reach:g} um" + (f", farthest {bare[0][2]} of {bare[0][1]} at {bare[0][0]:.2f} um"
                                             if bare else ""))
    report(not far, f"{len(pairs) - len(far)} of {len(pairs)} input diodes within {args.reach:g} um of a gate "
                    f"on their net, farthest {pairs[0][0]:.2f} um ({pairs[0][1]}), {len(far)} beyond")


main()
print(f"INPUT DIODE CHECK {'FAILED' if failures else 'PASSED'}")
sys.exit(1 if failures else 0)
