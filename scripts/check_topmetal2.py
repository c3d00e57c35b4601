#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

# TM2.bR of the IHP SG13G2 layout rules: a TopMetal2 line wider than 5 um keeps
# 5 um from any other TopMetal2 where they run side by side for more than 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TopMetal2 check: FAIL, {message}")
    sys.exit(1)


def topmetal2_layer(layer_map):
    # The line that gives the drawn metal (NET, SPNET, PIN, LEFPIN, VIA)
    for line in pathlib.Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"no TopMetal2 drawing layer in {layer_map}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) on a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the layout's only top cell")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/sg13g2.map"))
    args = parser.parse_args()
    for path in (args.gds, args.map):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # LAYOUT
    layer, datatype = topmetal2_layer(args.map)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    micron = round(1.0 / layout.dbu)

    # SHAPES
    index = layout.find_layer(layer, datatype)
    shape_count = 0
    metal = db.Region()
    if index is not None:
        metal = db.Region(top.begin_shapes_rec(index))
        shape_count = metal.count()
    print(f"{args.gds}: top cell {top.name}, TopMetal2 is {layer}/{datatype}, {shape_count} shapes")
    if shape_count == 0:
        print("no TopMetal2 shapes")
        print("TopMetal2 check: PASS")
        return
    metal.merge()

    # WIDE LINES
    # Opening by half the width keeps exactly the parts wider than 5 um.
    half = round(WIDE_UM / 2 * micron)
    wide = metal.sized(-half).sized(half) & metal
    print(f"lines wider than {WIDE_UM:g} um: {wide.count()} pieces")

    # SPACING
    # Every facing pair of TopMetal2 edges closer than 5 um over a parallel run
    # of more than 50 um is found first. A pair counts when either edge lies on
    # the outline of a wide part. Checking the metal against its own wide part
    # directly finds nothing, because the coinciding edges shield each other.
    wide_edges = wide.edges()
    near = metal.space_check(round(SPACE_UM * micron), metrics=db.Metrics.Projection,
                             min_projection=round(RUN_UM * micron) + 1)
    violations = [pair for pair in near.each()
                  if (db.Edges([pair.first]) & wide_edges).length() > 0
                  or (db.Edges([pair.second]) & wide_edges).length() > 0]
    print(f"pairs closer than {SPACE_UM:g} um over more than {RUN_UM:g} um: {near.count()}, "
          f"beside a wide line: {len(violations)}")
    count = len(violations)
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"violation: {pair.distance() / micron:.3f} um apart at "
              f"({box.left / micron:.3f}, {box.bottom / micron:.3f}) to ({box.right / micron:.3f}, {box.top / micron:.3f})")
    if count > 0:
        fail(f"{count} violations, closer than {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um "
             f"over more than {RUN_UM:g} um")
    print("TopMetal2 check: PASS")


if __name__ == "__main__":
    main()
