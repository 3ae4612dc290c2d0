import argparse
import re
import sys
from pathlib import Path

import odb

THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*$")      # passes a signal on from A to X
DIODE = "sg13g2_antennanp"

failures = []


def report(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def leaves(net):
    """The input pins that a net reaches through buffers and delay cells."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if THROUGH.match(master):
            output = iterm.getInst().findITerm("X")
            if output is None or output.getNet() is None:
                found.append((iterm, "buffer without output net"))
            else:
                found.extend(leaves(output.getNet()))
        else:
            found.append((iterm, None))
    return found


def driver_port(net, seen=0):
    """The block port that drives a net through buffers, or None."""
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and THROUGH.match(iterm.getInst().getMaster().getName()) and seen < 50:
            source = iterm.getInst().findITerm("A").getNet()
            return driver_port(source, seen + 1) if source is not None else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--ports", default=r"scan_in\[\d+\]", help="ports to check, a regular expression")
    args = parser.parse_args()
    if not Path(args.odb).is_file():
        report(False, f"database {args.odb} is missing")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        report(False, f"{args.odb} holds no block")
        return

    ports = [bterm for bterm in block.getBTerms() if re.fullmatch(args.ports, bterm.getName())]
    report(bool(ports), f"{len(ports)} ports match {args.ports}")
    for bterm in sorted(ports, key=lambda b: b.getName()):
        net = bterm.getNet()
        if net is None:
            report(False, f"{bterm.getName()} has no net")
            continue
        flops, others = [], []
        for iterm, problem in leaves(net):
            name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            master = iterm.getInst().getMaster().getName()
            if problem:
                others.append(f"{name} ({problem})")
            elif master == DIODE:
                continue
            elif master.startswith("sg13g2_sdf") and iterm.getMTerm().getName() == "SCD":
                enable = iterm.getInst().findITerm("SCE").getNet()
                source = driver_port(enable) if enable is not None else None
                if source != "scan_en":
                    others.append(f"{name} (its SCE comes from {source or 'logic'}, not scan_en)")
                else:
                    flops.append(name)
            else:
                others.append(f"{name} ({master})")
        report(bool(flops) and not others,
               f"{bterm.getName()} reaches {len(flops)} scan data input(s) selected by scan_en only"
               + (f", and also {', '.join(others[:3])}" if others else ""))


main()
print(f"SCAN INPUT LOADS {'FAILED' if failures else 'PASSED'}")
sys.exit(1 if failures else 0)
