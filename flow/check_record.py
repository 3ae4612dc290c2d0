#!/usr/bin/env python3
"""The committed run record against the sign-off reports of the run that wrote it.

After ``make signoff SIGNOFF_ARGS=--record``, runs/signoff.csv must hold, for
each configuration of the run, exactly the figures that the run recorded, as
its own report.json (build/signoff/NAME/report.json) gives them: one row for
each recorded figure, at the six significant digits that sign-off writes, and
no other row. A missing row, a row of another run or of a configuration that
the run did not sign off, a report of a run that did not record, or a report
or record that cannot be read, fails.

    check_record.py --record runs/signoff.csv --reports build/signoff vtx_tile vtx_top ...

--reports may be the build of a clean clone, so that a release run's figures
are compared with the record that is committed from it.
"""

import argparse
import csv
import json
import pathlib
import sys

HEADER = ["name", "figure", "value"]


def read_record(path):
    """{(name, figure): value} from the record; any line that does not parse is an error."""
    rows = {}
    with open(path, newline="") as file:
        lines = list(csv.reader(file))
    if not lines or lines[0] != HEADER:
        raise ValueError(f"{path}: the first line must be {','.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != 3:
            raise ValueError(f"{path}:{number}: {len(line)} columns, not 3")
        name, figure, text = line
        try:
            value = float(text)
        except ValueError:
            raise ValueError(f"{path}:{number}: value {text!r} is not a number") from None
        if (name, figure) in rows:
            raise ValueError(f"{path}:{number}: {name},{figure} appears twice")
        rows[(name, figure)] = value
    return rows


def recorded_figures(report_path, name):
    """{figure: value} of the figures that the run of report_path recorded."""
    report = json.loads(report_path.read_text())
    if report.get("name") != name:
        raise ValueError(f"{report_path}: the report is of {report.get('name')!r}, not {name}")
    if report.get("not_run"):
        raise ValueError(f"{report_path}: a partial run (not run: {', '.join(report['not_run'])})")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "record" not in checks:
        raise ValueError(f"{report_path}: no result of the check record")
    notes = checks["record"].get("notes", [])
    if checks["record"].get("status") != "n/a" or not any("were written to runs/signoff.csv" in note for note in notes):
        raise ValueError(f"{report_path}: this run compared its figures with the record and did not write them "
                         "(run with SIGNOFF_ARGS=--record)")
    figures = {}
    for check, result in checks.items():
        for figure, entry in result.get("figures", {}).items():
            if entry.get("recorded"):
                figures[figure] = float(f"{entry['value']:.6g}")
    if not figures:
        raise ValueError(f"{report_path}: the run recorded no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--record", required=True, type=pathlib.Path, help="the committed record, runs/signoff.csv")
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="the run's build/signoff folder")
    parser.add_argument("configs", nargs="+", help="the configurations that the run signed off")
    args = parser.parse_args()

    failures = []
    try:
        rows = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"FAIL record: {error}")
        return 1
    for name in args.configs:
        report_path = args.reports / name / "report.json"
        try:
            figures = recorded_figures(report_path, name)
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{name}: {error}")
            continue
        kept = {figure: value for (row_name, figure), value in rows.items() if row_name == name}
        for figure in sorted(figures.keys() - kept.keys()):
            failures.append(f"{name}: {figure} is missing from {args.record} (the run gave {figures[figure]:.6g})")
        for figure in sorted(kept.keys() - figures.keys()):
            failures.append(f"{name}: {figure} in {args.record} is not a figure that this run recorded")
        for figure in sorted(figures.keys() & kept.keys()):
            if kept[figure] != figures[figure]:
                failures.append(f"{name}: {figure} is {kept[figure]:.6g} in {args.record}, and {figures[figure]:.6g} "
                                f"in {report_path}")
        print(f"record {name}: {len(figures)} figures of {report_path}, {len(kept)} rows")
    for name in sorted({row_name for row_name, _ in rows} - set(args.configs)):
        failures.append(f"{name}: rows in {args.record} of a configuration that this run did not sign off")
    for failure in failures:
        print(f"FAIL {failure}")
    print("RECORD FAIL" if failures else "RECORD PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
