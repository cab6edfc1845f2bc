# Activ and GatPoly fill in the chip's top cell
#   klayout -n sg13g2 -zz -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
import os
import sys
import time
import pya

start = time.time()


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


# Arguments
for name in ("input", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
input_file = globals()["input"]
output_file = globals()["output"]
if not os.path.isfile(input_file):
    fail(f"no input {input_file}")

layout = pya.Layout()
layout.read(input_file)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {len(tops)}")
top = tops[0]
print(f"[INFO] read {input_file}, top cell {top.name}, {time.time() - start:.0f} s")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def existing(number, datatype):
    index = layout.find_layer(number, datatype)
    return index is not None and not top.bbox_per_layer(index).empty()


ACTIV = layer(1, 0)
ACTIV_MASK = layer(1, 20)
ACTIV_FILLER = layer(1, 22)
ACTIV_NOFILL = layer(1, 23)
GATPOLY = layer(5, 0)
GATPOLY_FILLER = layer(5, 22)
GATPOLY_NOFILL = layer(5, 23)
EDGESEAL = layer(39, 0)

if existing(1, 22) or existing(5, 22):
    fail("the input already holds Activ:filler or GatPoly:filler")

# Fill pattern: Activ squares and GatPoly bars in alternate columns. The two fillers
# keep the AFil.c/GFil.d distance from each other and never overlap, so no dummy gate
# is formed and GFil.j (GatPoly:filler end cap over Activ:filler) never applies.
ACTIV_SIZE = 4.0       # AFil.a1 min width 1.0, AFil.a max width 5.0
POLY_WIDTH = 1.4       # GFil.b min width 0.7, GFil.a max width 5.0
FILLER_GAP = 1.1       # AFil.c and GFil.d 1.1
# AFil.b is 0.42 in the rule tables but 1.0 in the kit's rule values, so rows keep 1.0
ROW_GAP = 1.0          # AFil.b, above GFil.c min space 0.8
PITCH_X = ACTIV_SIZE + FILLER_GAP + POLY_WIDTH + FILLER_GAP
PITCH_Y = ACTIV_SIZE + ROW_GAP

# Clearances to cell outlines and to device shapes in the top cell. An outline stands
# for any layer of its cell, so the largest distance of each filler applies.
ACTIV_CLEAR = 1.5      # AFil.i 1.5 to PWell:block; AFil.c 1.1, AFil.d 1.0, AFil.e 1.0, AFil.c1 0.42
POLY_CLEAR = 1.1       # GFil.d, GFil.e, GFil.f 1.1
SEAL_CLEAR = 4.9       # Seal.b, Activ to the seal ring, kept for both fillers

# Density limits (5.6 Activ:filler, 5.9 GatPoly:filler) and the 800 um window
AFIL_G = 0.35
AFIL_G1 = 0.55
AFIL_G2 = 0.25
AFIL_G3 = 0.65
GFIL_G = 0.15
WINDOW = 800.0         # AFil_g_w, stepped by half a window
STEP = WINDOW / 2

# Chip area as the density deck takes it: prBoundary, else EdgeSeal.boundary, else extent
chip = None
for number, datatype in ((189, 0), (39, 4)):
    if existing(number, datatype):
        chip = pya.Region(top.begin_shapes_rec(layer(number, datatype))).merged()
        break
if chip is None:
    chip = pya.Region(top.bbox())
chip_box = chip.bbox()

# Cell outlines. Vias and metal fill cells hold only routing layers and are ignored.
routing = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in routing]
blocking = {}
for index in top.called_cells():
    cell = layout.cell(index)
    blocking[index] = any(not cell.bbox_per_layer(device).empty() for device in device_layers)

outlines = pya.Region()
seals = []
for instance in top.each_inst():
    if not blocking[instance.cell_index]:
        continue
    if not instance.cell.bbox_per_layer(EDGESEAL).empty():
        seals.append(instance)
    else:
        outlines.insert(instance.bbox())
outlines.merge()
if len(seals) != 1:
    fail(f"expected one seal ring instance, found {len(seals)}")

# Inside the seal ring, whose outline box would cover the die: the smallest inner
# hole over its layers. Layers without a hole (EdgeSeal.boundary, text) are skipped.
seal = seals[0]
inside = pya.Region(chip_box)
for index in layout.layer_indexes():
    ring = pya.Region(seal.cell.begin_shapes_rec(index)).transformed(seal.cplx_trans).merged()
    holes = ring.holes()
    if holes.is_empty():
        continue
    inside &= pya.Region(max(holes.each(), key=lambda polygon: polygon.area()))
if inside.area() >= chip.area():
    fail("the seal ring has no inner edge")

# Device shapes in the top cell itself
top_devices = pya.Region()
for number, datatype in ((1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0),
                         (28, 0), (31, 0), (32, 0), (44, 0), (46, 21), (39, 0)):
    if layout.find_layer(number, datatype) is not None:
        top_devices.insert(top.shapes(layer(number, datatype)))
top_devices.merge()

activ_room = (inside.sized(-um(SEAL_CLEAR)) - outlines.sized(um(ACTIV_CLEAR))
              - top_devices.sized(um(ACTIV_CLEAR))
              - pya.Region(top.begin_shapes_rec(ACTIV_NOFILL)))
poly_room = (inside.sized(-um(SEAL_CLEAR)) - outlines.sized(um(POLY_CLEAR))
             - top_devices.sized(um(POLY_CLEAR))
             - pya.Region(top.begin_shapes_rec(GATPOLY_NOFILL)))
print(f"[INFO] {outlines.count()} outline polygons, room for Activ {activ_room.area() * dbu * dbu / 1e6:.3f} mm2,"
      f" for GatPoly {poly_room.area() * dbu * dbu / 1e6:.3f} mm2, {time.time() - start:.0f} s")

# Pattern on one grid from the chip's corner, on the 5 nm drawing grid (3.1 off-grid)
drawing_grid = um(0.005)
corner = pya.Point(-(-chip_box.left // drawing_grid) * drawing_grid, -(-chip_box.bottom // drawing_grid) * drawing_grid)
grid = pya.Layout()
grid.dbu = dbu
unit = grid.create_cell("unit")
unit.shapes(grid.layer(1, 22)).insert(pya.Box(0, 0, um(ACTIV_SIZE), um(ACTIV_SIZE)))
poly_left = um(ACTIV_SIZE + FILLER_GAP)
unit.shapes(grid.layer(5, 22)).insert(pya.Box(poly_left, 0, poly_left + um(POLY_WIDTH), um(ACTIV_SIZE)))
field = grid.create_cell("field")
columns = int(chip_box.width() // um(PITCH_X))
rows = int(chip_box.height() // um(PITCH_Y))
field.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(corner), pya.Vector(um(PITCH_X), 0),
                               pya.Vector(0, um(PITCH_Y)), columns, rows))

# Pattern shapes that do not touch anything outside the room. Testing against the
# outside broken into small pieces takes 3 s, an inside test against the few large
# room polygons 12 s.
def place(room, number):
    outside = pya.Region(field.bbox().enlarged(1, 1)) - room
    outside.break_polygons(16, 2.0)
    outside.merged_semantics = False
    pattern = pya.Region(field.begin_shapes_rec(grid.layer(number, 22)))
    pattern.merged_semantics = False
    return pattern.not_interacting(outside)


activ_fill = place(activ_room, 1)
poly_fill = place(poly_room, 5)
top.shapes(ACTIV_FILLER).insert(activ_fill)
top.shapes(GATPOLY_FILLER).insert(poly_fill)
print(f"[INFO] {activ_fill.count()} Activ:filler shapes ({activ_fill.area() * dbu * dbu / 1e6:.3f} mm2),"
      f" {poly_fill.count()} GatPoly:filler shapes ({poly_fill.area() * dbu * dbu / 1e6:.3f} mm2),"
      f" {time.time() - start:.0f} s")

# Density windows as in the density deck: 800 um stepped by 400 um from the lower left,
# and one more row and column flush with the top and right edges
def window_starts(low, size):
    count = max(1 + int((size - WINDOW) // STEP), 1)
    starts = [low + step * STEP for step in range(count)]
    if size > WINDOW + (count - 1) * STEP:
        starts.append(low + size - WINDOW)
    return starts


left, bottom = chip_box.left * dbu, chip_box.bottom * dbu
width, height = chip_box.width() * dbu, chip_box.height() * dbu
windows = [pya.DBox(x, y, x + min(WINDOW, width), y + min(WINDOW, height))
           for x in window_starts(left, width) for y in window_starts(bottom, height)]

# Areas of pieces cut at every window edge, from one tile pass per layer
cuts_x = sorted({edge for box in windows for edge in (box.left, box.right)})
cuts_y = sorted({edge for box in windows for edge in (box.bottom, box.top)})
pieces = [pya.DBox(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]


# The deep merge can leave small overlaps between cells (270 um2 of Activ here, which
# the density deck's global figure counts too). Tiles add raw areas, because merging
# each tile again takes a minute per layer.
class PieceAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, region, dbu, clip):
        region = region.dup()
        region.merged_semantics = False
        for piece in pieces:
            overlap = piece.to_itype(dbu) & tile
            if not overlap.empty() and overlap.area() > 0:
                key = piece.center()
                self.areas[key] = self.areas.get(key, 0) + region.area(overlap)


store = pya.DeepShapeStore()
store.threads = 1


def density(name, layers):
    shapes = pya.Region(top.begin_shapes_rec(layers[0]), store)
    for index in layers[1:]:
        shapes += pya.Region(top.begin_shapes_rec(index), store)
    shapes.merge()
    receiver = PieceAreas()
    tiles = pya.TilingProcessor()
    tiles.threads = 1
    tiles.dbu = dbu
    tiles.input("shapes", shapes)
    tiles.tile_size(STEP, STEP)
    tiles.tile_origin(left, bottom)
    tiles.output("areas", receiver)
    tiles.queue("_output(areas, shapes)")
    tiles.execute(f"{name} density")
    total = shapes.area() / chip.area()
    results = []
    for box in windows:
        area = sum(value for center, value in receiver.areas.items() if box.contains(center))
        frame = (chip & pya.Region(box.to_itype(dbu))).area()
        results.append((area / frame, box))
    shapes.clear()
    return total, results


activ_total, activ_windows = density("Activ", [ACTIV, ACTIV_MASK, ACTIV_FILLER])
poly_total, poly_windows = density("GatPoly", [GATPOLY, GATPOLY_FILLER])

# Report and limits
errors = []


def report(name, total, results):
    low, low_box = min(results, key=lambda item: item[0])
    high, high_box = max(results, key=lambda item: item[0])
    print(f"[DENSITY] {name:8s} global {100 * total:6.2f}%  {len(results)} windows of {WINDOW:.0f} um"
          f" {100 * low:6.2f}% at ({low_box.left:.0f},{low_box.bottom:.0f})"
          f" to {100 * high:6.2f}% at ({high_box.left:.0f},{high_box.bottom:.0f})")
    return low, high


low, high = report("Activ", activ_total, activ_windows)
if activ_total < AFIL_G:
    errors.append(f"AFil.g: global Activ density {100 * activ_total:.2f}% below {100 * AFIL_G:.0f}%")
if activ_total > AFIL_G1:
    errors.append(f"AFil.g1: global Activ density {100 * activ_total:.2f}% above {100 * AFIL_G1:.0f}%")
if low < AFIL_G2:
    errors.append(f"AFil.g2: an Activ window at {100 * low:.2f}%, below {100 * AFIL_G2:.0f}%")
if high > AFIL_G3:
    errors.append(f"AFil.g3: an Activ window at {100 * high:.2f}%, above {100 * AFIL_G3:.0f}%")
report("GatPoly", poly_total, poly_windows)
if poly_total < GFIL_G:
    errors.append(f"GFil.g: global GatPoly density {100 * poly_total:.2f}% below {100 * GFIL_G:.0f}%")
for error in errors:
    print(f"[ERROR] {error}")
if errors:
    fail(f"density limits not met, {output_file} not written")

layout.write(output_file)
print(f"[INFO] wrote {output_file}, {time.time() - start:.0f} s")
