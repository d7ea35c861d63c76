#!/usr/bin/env python3
"""Hold the share of SLVT cells in a gate netlist under its limit."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
from cell_report import count  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    if not pathlib.Path(args.netlist).is_file():
        print(f"CHECK slvt_share FAIL no netlist {args.netlist}")
        return 1

    # Macros, taps and fillers are not counted.
    _kinds, flavors = count(args.netlist)
    cells = sum(flavors.values())
    if cells == 0:
        print(f"CHECK slvt_share FAIL no standard cells in {args.netlist}")
        return 1
    share = 100.0 * flavors["SLVT"] / cells

    passed = share <= args.limit
    print(f"CHECK slvt_share {'PASS' if passed else 'FAIL'} {share:.1f}% of {cells:,} cells "
          f"({flavors['SLVT']:,} SLVT, limit {args.limit:.0f}%) in {pathlib.Path(args.netlist).name}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
