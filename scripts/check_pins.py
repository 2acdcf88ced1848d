#!/usr/bin/env python3
# ==========================================================================
# check_pins.py  Pins of a built abstract against release 1.1's placement
# ==========================================================================
# Usage: check_pins.py ABSTRACT.lef [flow/pins.csv]
#
# Every signal pin of the abstract must have a row in the table, on the
# same layer and with the same rectangle to the nanometre, and every row
# must be a pin of the abstract (specification, Faster grade: pins).
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pins_from_lef import lef_pins  # noqa: E402


def table_pins(path):
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.strip().split(",")
            if len(fields) != 6:
                sys.exit(f"check_pins: FAIL {path}:{number}: unparsed line: {line.strip()}")
            pins[fields[0]] = tuple(fields[1:])
    if not pins:
        sys.exit(f"check_pins: FAIL {path} has no pins")
    return pins


def nm(value):
    return round(float(value) * 1000)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_pins.py ABSTRACT.lef [flow/pins.csv]")
    lef = sys.argv[1]
    table = sys.argv[2] if len(sys.argv) == 3 else "flow/pins.csv"
    for path in (lef, table):
        if not os.path.isfile(path):
            sys.exit(f"check_pins: FAIL {path} not found")
    built = lef_pins(lef)
    wanted = table_pins(table)

    misses = []
    for name in sorted(set(wanted) - set(built)):
        misses.append(f"{name} is missing from the abstract")
    for name in sorted(set(built) - set(wanted)):
        misses.append(f"{name} has no row in {table}")
    for name in sorted(set(built) & set(wanted)):
        layer, *rect = built[name]
        want_layer, *want_rect = wanted[name]
        if layer != want_layer or [nm(v) for v in rect] != [nm(v) for v in want_rect]:
            misses.append(f"{name} at {layer} {' '.join(rect)}, release 1.1 has "
                          f"{want_layer} {' '.join(want_rect)}")
    for miss in misses:
        print(f"check_pins: FAIL {miss}")
    if misses:
        print(f"check_pins: FAIL {len(misses)} of {len(wanted)} pins differ")
        sys.exit(1)
    print(f"check_pins: PASS {len(built)} pins of {lef} equal {table}")


if __name__ == "__main__":
    main()
