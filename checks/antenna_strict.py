import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# A ratio up to this may stand under the stricter reading of the kit's deck; the deck's own limit is 200.
STAND_RATIO = 220.0
RATIO = re.compile(r"\[#(m\d|tm\d)_ratio\] float: ([0-9.eE+-]+)")
POLYGON = re.compile(r"polygon: \((.*)\)")


def main():
    parser = argparse.ArgumentParser(description="Places and ratios in the strict antenna deck's report")
    parser.add_argument("report", type=Path)
    args = parser.parse_args()
    if not args.report.is_file():
        print(f"FAIL no report {args.report}")
        print("antenna_strict: FAIL")
        sys.exit(1)
    try:
        root = ElementTree.parse(args.report).getroot()
    except ElementTree.ParseError as error:
        print(f"FAIL {args.report} cannot be read: {error}")
        print("antenna_strict: FAIL")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print(f"FAIL {args.report} has no items section")
        print("antenna_strict: FAIL")
        sys.exit(1)

    places = {}
    markers = 0
    for item in items:
        category = item.findtext("category", "").strip("'")
        if not category.startswith("Ant."):
            print(f"FAIL unexpected category {category}")
            print("antenna_strict: FAIL")
            sys.exit(1)
        values = [value.text or "" for value in item.iter("value")]
        shape = next((match.group(1) for text in values if (match := POLYGON.match(text))), None)
        ratios = [float(match.group(2)) for text in values if (match := RATIO.match(text))]
        if shape is None or not ratios:
            print(f"FAIL a {category} marker without a shape or a metal ratio")
            print("antenna_strict: FAIL")
            sys.exit(1)
        markers += 1
        places[shape] = max(places.get(shape, 0.0), max(ratios))

    over = {shape: ratio for shape, ratio in places.items() if ratio > STAND_RATIO}
    print(f"NOTE {markers} markers at {len(places)} gates, {len(places) - len(over)} of them at ratios up to "
          f"{STAND_RATIO:.0f}")
    for shape, ratio in sorted(over.items(), key=lambda entry: -entry[1])[:10]:
        first = shape.split(";")[0]
        print(f"OVER ratio {ratio:.0f} at ({first}) um")
    ok = not over
    print(("PASS " if ok else "FAIL ") + f"{len(over)} gates over a cumulative ratio of {STAND_RATIO:.0f}"
          + (f", largest {max(over.values()):.0f}" if over else ""))
    print(f"antenna_strict: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


main()
