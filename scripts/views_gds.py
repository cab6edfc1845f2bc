# The hand-off GDS must hold the seal ring at the die edge and fill.
# klayout -zz -r scripts/views_gds.py -rd gds=... -rd design=... -rd die_um=...
import sys
import pya

# Fill is datatype 22 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
fill_layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"views-gds: FAIL: top cells {tops}, expected {design} alone")
    sys.exit(1)
top = layout.top_cell()
failures = []

die = float(die_um)
rings = [inst for inst in top.each_inst() if inst.cell.name == "sealring"]
if len(rings) != 1:
    failures.append(f"{len(rings)} sealring instances, expected 1")
else:
    box = rings[0].dbbox()
    print(f"views-gds: seal ring {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")
    if abs(box.width() - die) > 1.0 or abs(box.height() - die) > 1.0:
        failures.append(f"seal ring {box.width():.3f} x {box.height():.3f} um on a {die:.3f} um die")

for name, number in fill_layers.items():
    index = layout.find_layer(number, 22)
    if index is None or top.begin_shapes_rec(index).at_end():
        failures.append(f"no fill on {name} ({number}/22)")
if not any(failure.startswith("no fill") for failure in failures):
    print(f"views-gds: fill on {', '.join(fill_layers)}")

for failure in failures:
    print(f"views-gds: FAIL: {failure}")
sys.exit(1 if failures else 0)
