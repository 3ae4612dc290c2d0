import argparse
import re
import sys

import odb

GENERATOR = ("# Written by flow/handoff/abstract.tcl with write_abstract_lef; pin antenna areas from the routed "
             "database by flow/handoff/antenna_lef.py")


def areas(pairs):
    return sum(area for area, _ in pairs)


def pin_areas(bterm):
    """Gate area of the cell inputs on the pin's net and diffusion area of its drivers and diodes, in um2."""
    gate = diffusion = 0.0
    net = bterm.getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal():
            model = mterm.getDefaultAntennaModel()
            if model is not None:
                gate += areas(model.getGateArea())
        diffusion += areas(mterm.getDiffArea())
    return gate, diffusion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found[bterm.getName()] = (bterm.getIoType(), pin_areas(bterm))

    lines = open(args.lef).read().splitlines()
    written, pin, problems, unread = [GENERATOR], None, [], []
    annotated = 0
    for line in lines:
        written.append(line)
        if match := re.match(r"\s*PIN (\S+)", line):
            pin = match.group(1)
        elif re.match(r"\s*USE SIGNAL ;", line) and pin is not None:
            if pin not in found or found[pin][1] is None:
                problems.append(f"{pin}: no net in the database")
                continue
            direction, (gate, diffusion) = found.pop(pin)
            if direction == "INPUT" and gate == 0:
                unread.append(pin)
            if direction == "OUTPUT" and diffusion == 0:
                problems.append(f"{pin}: an output with no driver diffusion")
            if gate > 0:
                written.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
            if diffusion > 0:
                written.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
            annotated += 1
    problems += [f"{name}: a signal port with no PIN in the abstract" for name in found]
    if unread:
        print(f"antenna_lef: inputs that reach no gate, so without ANTENNAGATEAREA: {' '.join(unread)}")
    for problem in problems:
        print(f"antenna_lef: {problem}")
    if problems:
        sys.exit(1)
    with open(args.out, "w") as stream:
        stream.write("\n".join(written) + "\n")
    print(f"antenna_lef: {annotated} signal pins of {args.lef} annotated")


if __name__ == "__main__":
    main()
