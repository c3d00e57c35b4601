#!/usr/bin/env python3
"""Power of a final layout by group, by top-level unit and by clock-tree role."""
import argparse
import collections
import re
import sys

# CLOCK-TREE ROLES
# Tree cells are told apart by the names that the tree builder and the
# project's clock scripts give them.
ROLES = [
    ("clock gate", lambda name, cell: cell.startswith("sg13g2_slgcp")),
    ("leaf buffer", lambda name, cell: name.startswith("clkbuf_leaf_")),
    ("upper buffer", lambda name, cell: re.match(r"clkbuf_\d+_", name) is not None),
    ("balance pad, routed", lambda name, cell: name.startswith("clkpad_routed_")),
    ("SRAM clock cell", lambda name, cell: name.startswith("clkpad_sram_")),
    ("SRAM clock driver", lambda name, cell: name.startswith("clkdrv_")),
    ("balance pad, tree step", lambda name, cell: name.startswith("clkpad_")),
    ("aclk root delay", lambda name, cell: name.startswith("clkdelay_")),
    ("dummy load", lambda name, cell: name.startswith("clkload")),
    ("other tree cell", lambda name, cell: name.startswith(("clkbuf_", "clkbranch_", "delaybuf_"))),
]


def role_of(name, cell):
    for role, test in ROLES:
        if test(name, cell):
            return role
    return None


def group_of(name, cell):
    if role_of(name, cell):
        return "clock"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dllrq")):
        return "sequential"
    return "combinational"


def level_of(name):
    match = re.match(r"clkbuf_(\d+)_", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="per-instance power (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("--units", type=int, default=25)
    args = parser.parse_args()

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    roles = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    levels = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:])
            group = group_of(name, cell)
            entry = groups[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += power
            role = role_of(name, cell)
            if role and role != "clock gate":
                unit = "clock tree"
            else:
                unit = name.split("/")[0] if "/" in name else "top level"
            units[unit][group] += power
            if role:
                roles[role][cell][0] += 1
                roles[role][cell][1] += power
                level = level_of(name)
                if role == "upper buffer" and level is not None:
                    levels[level][0] += 1
                    levels[level][1] += power
            total += power
            rows += 1
    if not rows:
        sys.exit("power_breakdown: the table has no instance")

    print(f"total {total:.3f} mW, {rows} instances")
    print()
    print("| Group | Cells | Internal mW | Switching mW | Total mW |")
    print("|---|---|---|---|---|")
    for group in ("clock", "sequential", "macro", "combinational"):
        count, internal, switching, power = groups[group]
        print(f"| {group} | {count} | {internal:.2f} | {switching:.2f} | {power:.2f} |")
    print()
    print("| Clock-tree role | Cell | Count | mW |")
    print("|---|---|---|---|")
    for role, _ in ROLES:
        for cell in sorted(roles[role], key=lambda cell: -roles[role][cell][1]):
            count, power = roles[role][cell]
            print(f"| {role} | {cell} | {count} | {power:.2f} |")
    print()
    print("| Upper level | Buffers | mW |")
    print("|---|---|---|")
    for level in sorted(levels):
        print(f"| {level} | {levels[level][0]} | {levels[level][1]:.2f} |")
    print()
    print("| Unit | Clock mW | Sequential mW | Macro mW | Combinational mW | Total mW |")
    print("|---|---|---|---|---|---|")
    ranked = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in ranked[:args.units]:
        parts = units[unit]
        print(f"| {unit} | {parts['clock']:.2f} | {parts['sequential']:.2f} | {parts['macro']:.2f} | "
              f"{parts['combinational']:.2f} | {sum(parts.values()):.2f} |")


if __name__ == "__main__":
    main()
