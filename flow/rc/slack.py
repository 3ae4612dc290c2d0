#!/usr/bin/env python3

import argparse
import sys

import numpy


def read_slack(path):
    slack = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line")
            slack[fields[0]] = float(fields[1])
    if not slack:
        raise ValueError(f"{path}: no endpoints")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--estimate", nargs=2, action="append", metavar=("NAME", "TSV"), required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--out")
    args = parser.parse_args()

    reference = read_slack(args.signoff)
    worst = sorted(reference, key=reference.get)[:args.count]
    if len(worst) < args.count:
        raise ValueError(f"{args.signoff}: only {len(worst)} endpoints")
    lines = [f"worst {args.count} setup endpoints by sign-off's SPEF, slack from {min(reference.values()):.4f} "
             f"to {reference[worst[-1]]:.4f} ns; difference is estimate minus sign-off, ns",
             f"{'parasitics':14s}{'worst':>8s}{'min':>8s}{'p10':>8s}{'median':>8s}{'mean':>8s}{'p90':>8s}"
             f"{'max':>8s}{'std':>8s}"]
    for name, path in args.estimate:
        slack = read_slack(path)
        missing = [end for end in worst if end not in slack]
        if missing:
            raise ValueError(f"{path}: {len(missing)} endpoints missing, first {missing[0]}")
        difference = numpy.array([slack[end] - reference[end] for end in worst])
        p10, p50, p90 = numpy.quantile(difference, [0.1, 0.5, 0.9])
        lines.append(f"{name:14s}{min(slack.values()):8.3f}{difference.min():8.3f}{p10:8.3f}{p50:8.3f}"
                     f"{difference.mean():8.3f}{p90:8.3f}{difference.max():8.3f}{difference.std():8.3f}")
        if args.out:
            with open(f"{args.out}.{name}.tsv", "w") as table:
                for end in worst:
                    table.write(f"{end}\t{reference[end]:.5f}\t{slack[end]:.5f}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"slack: {error}", file=sys.stderr)
        sys.exit(1)
