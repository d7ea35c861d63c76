#!/usr/bin/env python3
"""Hold a pin file to a reference pin file: the same pins, in the same order, on the same layers and places."""

import argparse
import pathlib
import sys


def read_pins(path):
    pins = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("order ") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed line {line!r}")
        pins.append(tuple(fields))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    try:
        pins = read_pins(args.pins)
        reference = read_pins(args.reference)
    except (OSError, ValueError) as error:
        print(f"CHECK same_pins FAIL {error}")
        return 1

    faults = []
    if len(pins) != len(reference):
        faults.append(f"{len(pins)} pins against {len(reference)} in the reference")
    for pin, expected in zip(pins, reference):
        if pin != expected:
            faults.append(f"{' '.join(pin)} where the reference has {' '.join(expected)}")
    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        print(f"CHECK same_pins FAIL {len(faults)} differences from {args.reference}")
        return 1
    print(f"CHECK same_pins PASS {len(pins)} pins in the order, layers and places of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
