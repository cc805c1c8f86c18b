#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

LIMIT_PERCENT = 3.0
RAILS = ("VDD", "VSS")
ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def worst_drop(folder, rail, supply):
    path = folder / f"{rail}.voltage.csv"
    if not folder.is_dir():
        raise CheckError(f"folder {folder} does not exist, so that level has no sign-off run yet")
    if not path.is_file():
        raise CheckError(f"{path} is missing")

    voltages = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [name.strip() for name in header] != COLUMNS:
            raise CheckError(f"{path} line 1: header is {header}, expected {COLUMNS}")
        for row in rows:
            line = rows.line_num
            if len(row) != len(COLUMNS):
                raise CheckError(f"{path} line {line}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                voltage = float(row[5])
            except ValueError:
                raise CheckError(f"{path} line {line}: voltage '{row[5]}' is not a number") from None
            if not math.isfinite(voltage):
                raise CheckError(f"{path} line {line}: voltage '{row[5]}' is not finite")
            voltages.append(voltage)
    if not voltages:
        raise CheckError(f"{path} has a header and no pins")

    # a node outside the rails means the file was solved at another supply
    tolerance = 1e-6
    if rail == "VDD":
        if max(voltages) > supply + tolerance:
            raise CheckError(f"{path}: {max(voltages):.6f} V is above the supply of {supply} V")
        return supply - min(voltages)
    if min(voltages) < -tolerance:
        raise CheckError(f"{path}: {min(voltages):.6f} V is below ground")
    if max(voltages) > supply:
        raise CheckError(f"{path}: {max(voltages):.6f} V is above the supply of {supply} V")
    return max(voltages)


def main():
    usage_notes = """\
The slice and the top share the specification's static IR-drop limit of 3% per rail,
so their worst drops are added. Each folder is the ir folder of that level's sign-off run.

Inputs under tests/cases/ir_sum/ show both verdicts:
  python3 scripts/check_ir_sum.py --slice tests/cases/ir_sum/within/slice --top tests/cases/ir_sum/within/top
  python3 scripts/check_ir_sum.py --slice tests/cases/ir_sum/over/slice --top tests/cases/ir_sum/over/top
The first passes and the second fails on VDD (23.0 mV, 3.29%).
"""
    parser = argparse.ArgumentParser(
        description="Add the slice's and the top's worst static IR drop per rail and hold the sum to 3% of the supply.",
        epilog=usage_notes,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("--slice", type=Path, default=ROOT / "build/signoff/rtu_slice/ir",
                        help="ir folder of the slice's sign-off run (default: %(default)s)")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/rufiji_rtu/ir",
                        help="ir folder of the top's sign-off run (default: %(default)s)")
    parser.add_argument("--supply", type=float, default=0.7,
                        help="supply in volts of the corner the drops were solved at (default: %(default)s)")
    arguments = parser.parse_args()

    if not arguments.supply > 0:
        print(f"FAIL ir_sum: supply {arguments.supply} V is not positive")
        return 1
    print(f"slice: {arguments.slice}")
    print(f"top: {arguments.top}")
    print(f"supply {arguments.supply:.3f} V, limit {LIMIT_PERCENT:.1f}% ({arguments.supply * LIMIT_PERCENT * 10:.1f} mV) per rail")

    try:
        drops = {}
        for rail in RAILS:
            drops[rail] = (worst_drop(arguments.slice, rail, arguments.supply),
                           worst_drop(arguments.top, rail, arguments.supply))
    except CheckError as error:
        print(f"FAIL ir_sum: cannot run: {error}")
        return 1

    def figure(volts):
        return f"{volts * 1e3:.2f} mV ({100 * volts / arguments.supply:.2f}%)"

    over = []
    for rail in RAILS:
        slice_drop, top_drop = drops[rail]
        total = slice_drop + top_drop
        verdict = "over" if 100 * total / arguments.supply > LIMIT_PERCENT else "within"
        if verdict == "over":
            over.append(rail)
        print(f"{rail}: slice {figure(slice_drop)} + top {figure(top_drop)} = {figure(total)}, {verdict} the limit")
    print("note: the slice drop is solved with its supply pins as ideal sources and the top drop from its bump "
          "feed points, so the sum is an upper bound on the drop at any slice cell")

    if over:
        print(f"FAIL ir_sum: {' and '.join(over)} over {LIMIT_PERCENT:.1f}% of the supply")
        return 1
    print(f"PASS ir_sum: both rails within {LIMIT_PERCENT:.1f}% of the supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
