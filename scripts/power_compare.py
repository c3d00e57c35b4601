#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "macro", "combinational")


def fail(message):
    print(f"POWER COMPARE FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {', '.join(columns)}")
        rows = {}
        for number, row in enumerate(reader, 2):
            try:
                rows[row["instance"].replace("\\", "")] = (row.get("group"), float(row["total_w"]))
            except (TypeError, ValueError):
                fail(f"{path} line {number} not understood")
    if not rows:
        fail(f"{path} has no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's power estimate with a reference table by group.")
    parser.add_argument("--estimate", required=True, type=Path, help="instances.tsv of the estimate")
    parser.add_argument("--reference", required=True, type=Path, help="per-instance power of the same layout")
    parser.add_argument("--tolerance", type=float, default=0.03, help="largest relative difference in total")
    arguments = parser.parse_args()

    estimate = read_table(arguments.estimate, ("instance", "group", "total_w"))
    reference = read_table(arguments.reference, ("instance", "total_w"))
    unmatched = sorted(set(reference) - set(estimate))
    extra = sorted(set(estimate) - set(reference))
    if unmatched or extra:
        fail(f"{len(unmatched)} reference instances not in the estimate (first {unmatched[:3]}), "
             f"{len(extra)} estimate instances not in the reference (first {extra[:3]})")

    # The estimate's own grouping is applied to both tables.
    own = dict.fromkeys(GROUPS, 0.0)
    other = dict.fromkeys(GROUPS, 0.0)
    for name, (group, power) in estimate.items():
        if group not in own:
            fail(f"instance {name} has no known group ({group})")
        own[group] += power
        other[group] += reference[name][1]

    print(f"{'group':<16}{'estimate mW':>12}{'reference mW':>14}{'difference':>12}")
    for group in GROUPS:
        difference = (own[group] - other[group]) / other[group] if other[group] else 0.0
        print(f"{group:<16}{1e3 * own[group]:>12.2f}{1e3 * other[group]:>14.2f}{100 * difference:>11.1f}%")
    total_own = sum(own.values())
    total_other = sum(other.values())
    difference = (total_own - total_other) / total_other
    print(f"{'total':<16}{1e3 * total_own:>12.2f}{1e3 * total_other:>14.2f}{100 * difference:>11.1f}%")
    if abs(difference) > arguments.tolerance:
        fail(f"total differs by {100 * difference:.1f}%, more than {100 * arguments.tolerance:.1f}%")
    print(f"POWER COMPARE PASS: total within {100 * arguments.tolerance:.1f}%")


if __name__ == "__main__":
    main()
