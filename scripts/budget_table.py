#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

GROUPS = ["qw_valid", "qw_data", "res_ready", "rst_n", "qw_credit", "res_valid", "res_data"]
INSTANCES = [f"u_slice{index}" for index in range(8)]


def load(path, check):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["check"] == check:
                rows[(row["group"], row["instance"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="ports.csv of the slow corner")
    parser.add_argument("--hold", required=True, help="ports.csv of the fast corner")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True, help="path without suffix; .rst and .csv are written")
    parser.add_argument("--before", help="an earlier table (.csv) whose budgets and margins stand beside these")
    options = parser.parse_args()

    setup = load(options.setup, "setup")
    hold = load(options.hold, "hold")
    missing = [f"{group} {instance}" for group in GROUPS for instance in INSTANCES
               if (group, instance) not in setup or (group, instance) not in hold]
    if missing:
        sys.exit(f"budget_table: no figures for {len(missing)} groups, first {missing[0]}")

    header = ["Group", "Direction", "Instance", "Setup budget (ns)", "Setup outside (ns)", "Setup margin (ns)",
              "Setup slack (ns)", "Hold budget (ns)", "Hold outside (ns)", "Hold margin (ns)", "Hold slack (ns)"]
    rows = []
    for group in GROUPS:
        for instance in INSTANCES:
            late = setup[(group, instance)]
            early = hold[(group, instance)]
            rows.append([group, late["direction"], instance,
                         f"{float(late['budget_ns']):.3f}", late["outside_ns"], late["margin_ns"], late["slack_ns"],
                         f"{float(early['budget_ns']):.3f}", early["outside_ns"], early["margin_ns"], early["slack_ns"]])

    if options.before:
        with open(options.before) as handle:
            before = {(row["Group"], row["Instance"]): row for row in csv.DictReader(handle)}
        absent = [f"{row[0]} {row[2]}" for row in rows if (row[0], row[2]) not in before]
        if absent:
            sys.exit(f"budget_table: {options.before} has no row for {len(absent)} groups, first {absent[0]}")
        columns = ["Setup budget (ns)", "Setup margin (ns)", "Hold budget (ns)", "Hold margin (ns)"]
        for row in rows:
            earlier = before[(row[0], row[2])]
            if any(column not in earlier for column in columns):
                sys.exit(f"budget_table: {options.before} lacks one of the columns {', '.join(columns)}")
            row.extend(earlier[column] for column in columns)
        header = header + [f"Before: {column[0].lower()}{column[1:]}" for column in columns]

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    with open(options.output + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)

    lines = [f".. list-table:: {options.title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    with open(options.output + ".rst", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    under = []
    for row in rows:
        for check, column in (("setup", 5), ("hold", 9)):
            try:
                margin = float(row[column])
            except ValueError:
                margin = math.nan
            if not math.isfinite(margin):
                sys.exit(f"budget_table: {check} margin '{row[column]}' of {row[2]} {row[0]} is not a figure")
            if margin < 0:
                under.append(f"FAIL budget: {row[2]} {row[0]} {check} margin {row[column]} ns")

    worst_setup = min(rows, key=lambda row: float(row[5]))
    worst_hold = min(rows, key=lambda row: float(row[9]))
    print(f"worst setup margin {worst_setup[5]} ns at {worst_setup[2]} {worst_setup[0]}, "
          f"worst hold margin {worst_hold[9]} ns at {worst_hold[2]} {worst_hold[0]}")
    for line in under:
        print(line)
    if under:
        sys.exit(1)


if __name__ == "__main__":
    main()
