"""Compares two pin-order files (flow/pin_order.tcl) port by port.

Usage: same_pin_order.py REFERENCE BUILT
Lines starting with '#' are left out. Fails on any difference, and on a file
that lists no port.
"""
import sys


def ports(path):
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit(f"pin order: {path} lists no port")
    for row in rows:
        if len(row) != 5:
            sys.exit(f"pin order: unreadable line in {path}: {' '.join(row)}")
    return rows


reference, built = sys.argv[1:3]
expected = ports(reference)
found = ports(built)
differences = [(a, b) for a, b in zip(expected, found) if a != b]
if len(expected) != len(found) or differences:
    print(f"pin order: {built} differs from {reference}: {len(found)} ports against {len(expected)}")
    for a, b in differences[:10]:
        print(f"  expected {' '.join(a)}, found {' '.join(b)}")
    sys.exit(1)
print(f"pin order: {len(found)} ports on their edges in the order of {reference}")
