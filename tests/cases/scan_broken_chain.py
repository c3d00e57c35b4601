#!/usr/bin/env python3
# A deliberately broken copy of a scan-stitched netlist, on which the scan
# shift simulation must fail.
import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "").strip()


def instances(text, cell):
    pattern = rf"^\s*{cell}\s+(\\\S+|\S+)\s*\((.*?)\);"
    return {plain(match.group(1)): match for match in re.finditer(pattern, text, re.S | re.M)}


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\((.*?)\)", statement)
    if not match:
        sys.exit(f"pin {pin} not found in {statement[:80]!r}")
    return match.group(1)


# Swap the scan data inputs of two flops of one chain. The flops between
# them then form a ring of their own and the chain comes out shorter.
def swap(text, map_path, chain, first, second):
    order = {}
    for line in map_path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if int(fields[0]) == chain:
            order[int(fields[1])] = plain(fields[2])
    flops = instances(text, "sg13g2_sdfrbpq_1")
    a = flops[order[first]]
    b = flops[order[second]]
    net_a = pin_net(a.group(0), "SCD")
    net_b = pin_net(b.group(0), "SCD")
    new_a = a.group(0).replace(f".SCD({net_a})", f".SCD({net_b})")
    new_b = b.group(0).replace(f".SCD({net_b})", f".SCD({net_a})")
    if a.start() > b.start():
        a, b, new_a, new_b = b, a, new_b, new_a
    print(f"chain {chain}: scan data of {order[first]} and {order[second]} swapped")
    return text[:a.start()] + new_a + text[a.end():b.start()] + new_b + text[b.end():]


# Leave the scan data input of one flop unconnected, so that it floats.
def open_input(text, map_path, chain, position):
    for line in map_path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if int(fields[0]) == chain and int(fields[1]) == position:
            flop = instances(text, "sg13g2_sdfrbpq_1")[plain(fields[2])]
    net = pin_net(flop.group(0), "SCD")
    print(f"chain {chain}: scan data of {plain(flop.group(1))} left open")
    return text[:flop.start()] + flop.group(0).replace(f".SCD({net})", ".SCD()") + text[flop.end():]


# Replace every lockup latch by a buffer, so that the next branch takes the
# launching flop's new value wherever its clock comes later.
def bypass_lockups(text):
    latches = instances(text, "sg13g2_dllrq_1")
    if not latches:
        sys.exit("no lockup latch in the netlist")
    for name, match in sorted(latches.items(), key=lambda item: item[1].start(), reverse=True):
        data = pin_net(match.group(0), "D")
        output = pin_net(match.group(0), "Q")
        buffer = f" sg13g2_buf_1 {match.group(1)} (.A({data}),\n    .X({output}));"
        text = text[:match.start()] + buffer + text[match.end():]
        print(f"lockup {name} replaced by a buffer")
    return text


# Put one spare flop's scan enable on the chains' enable, as an ECO that
# used it without joining it to a chain would leave it.
def loose_spare(text, map_path):
    chained = plain(map_path.read_text().splitlines()[1].split("\t")[2])
    flops = instances(text, "sg13g2_sdfrbpq_1")
    enable = pin_net(flops[chained].group(0), "SCE")
    spares = sorted(name for name in flops if name.startswith("spare_"))
    if not spares:
        sys.exit("no spare flop in the netlist")
    spare = flops[spares[0]]
    net = pin_net(spare.group(0), "SCE")
    print(f"spare {spares[0]}: scan enable moved from {net} to {enable}")
    return text[:spare.start()] + spare.group(0).replace(f".SCE({net})", f".SCE({enable})") + text[spare.end():]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with a broken scan chain.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--map", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--case", choices=["swap", "open", "no-lockup", "loose-spare"], default="swap")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 402])
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    if arguments.case == "swap":
        broken = swap(text, arguments.map, arguments.chain, *arguments.positions)
    elif arguments.case == "open":
        broken = open_input(text, arguments.map, arguments.chain, arguments.positions[0])
    elif arguments.case == "loose-spare":
        broken = loose_spare(text, arguments.map)
    else:
        broken = bypass_lockups(text)
    if broken == text:
        sys.exit("the netlist was not changed")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(broken)


if __name__ == "__main__":
    main()
