# Holds the streamed GDS to what the database needs: the top cell, every SRAM
# with its own layout, and at least as many cuts on each routing cut layer as
# the DEF's signal nets place there. A DEF streamed against a .lyt whose LEF
# paths do not resolve loses its signal vias with only a warning, while the
# grid's vias, which the DEF defines itself, remain. A missing macro GDS
# leaves an empty cell.
import re
import sys
import pya

CUT_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
DEVICE_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8}

layout = pya.Layout()
layout.read(gds)
failures = 0


def result(passed, name, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL':<6} {name:<28} {detail}")


top_cell = layout.cell(top)
result(top_cell is not None, "top", top)
if top_cell is None:
    sys.exit(1)

# SRAMS
placed = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1
for macro in macros.split():
    cell = layout.cell(macro)
    count = placed.get(macro, 0)
    drawn = 0
    if cell is not None:
        for layer_name, number in DEVICE_LAYERS.items():
            index = layout.find_layer(number, 0)
            if index is not None:
                iterator = cell.begin_shapes_rec(index)
                while not iterator.at_end() and drawn < 1000:
                    drawn += 1
                    iterator.next()
    result(count > 0 and drawn > 0, f"sram/{macro}", f"{count} placed, {'drawn' if drawn else 'no device shapes'}")

# SIGNAL VIAS
# The DEF's NETS section names one via at each change of layer. Every name
# must map to a cut layer, or the check fails.
placed_vias = {layer_name: 0 for layer_name in CUT_LAYERS}
unknown = set()
in_nets = False
with open(def_file) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", line):
                if via.upper() in ("RECT", "VIRTUAL", "MASK"):
                    continue
                match = re.match(r"(?i)via(\d)", via)
                if match and f"Via{match.group(1)}" in placed_vias:
                    placed_vias[f"Via{match.group(1)}"] += 1
                else:
                    unknown.add(via)
result(not unknown and in_nets, "vias/names", f"{len(unknown)} unmapped via names {sorted(unknown)[:5]}")

# Cuts are counted in the top cell and the via cells under it, leaving out
# the kit's cells and the SRAMs, whose own vias say nothing about the routing.
for layer_name, number in CUT_LAYERS.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        iterator = top_cell.begin_shapes_rec(index)
        iterator.unselect_cells("sg13g2_*")
        iterator.unselect_cells("RM_IHPSG13_*")
        while not iterator.at_end():
            count += 1
            iterator.next()
    needed = placed_vias[layer_name]
    result(needed > 0 and count >= needed, f"vias/{layer_name}", f"{count} cuts for {needed} signal vias")

print(f"check_gds: {failures} failures")
sys.exit(1 if failures else 0)
