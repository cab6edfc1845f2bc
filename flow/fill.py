# Activ and GatPoly fill, and a Metal1 to Metal5 top-up, in the chip's top cell
#   klayout -n sg13g2 -zz -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
import os
import pickle
import shutil
import sys
import tempfile
import time
import traceback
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

# Metal top-up after the kit's metal fill. The kit's squares sit on a fixed 5 um grid,
# so every wire that crosses a grid site costs the whole site, and the core windows
# stay near 15% on Metal2 to Metal4. We cut the room left next to the wires into
# filler pieces instead, and stop once a tile reaches its target.
METALS = (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))
METAL_TARGET = 0.32    # per tile, where there is room
METAL_TILE = 100.0
MFIL_CELL = 4.58       # MFil.a2 max width 5.0, cells on a 5.0 pitch
MFIL_WIDTH = 1.0       # MxFil.a1
MFIL_SPACE = 0.42      # MxFil.b filler space, MFil.c filler to Metal(n)
MFIL_TRANS = 1.0       # MxFil.d
BLOCK_SIZE = 20.0      # macros, pads and I/O cells, not standard cells
M_J = 0.35             # Mx.j, global
M_K = 0.60             # Mx.k, global
MFIL_H = 0.25          # MxFil.h, per window
MFIL_K = 0.75          # MxFil.k, per window
NO_METAL_FILL = layer(160, 0)
TRANS = layer(26, 0)
METAL1 = layer(8, 0)

layers_of = {number: [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
             for _, number in METALS}


def uses(cell, number):
    return any(not cell.bbox_per_layer(index).empty() for index in layers_of[number])


# Metal1 of a logic cell is dense and its pins need access, so Metal1 filler only goes
# into cells whose Metal1 is just the two rails (fill cells), and outside the rows.
def rails_only(cell):
    shapes = pya.Region(cell.begin_shapes_rec(METAL1))
    span = shapes.bbox().width()
    return all(shape.bbox().width() >= 0.9 * span for shape in shapes.each())


# Keep-outs per layer in a scratch layout, so that each tile fetches only its own.
# A macro, pad or I/O cell keeps filler out of its outline on every metal it uses.
scratch = pya.Layout()
scratch.dbu = dbu
keepout_cell = scratch.create_cell("keepout")
keepouts = {number: scratch.layer(number, 0) for _, number in METALS}
metal_inside = inside.sized(-um(SEAL_CLEAR))
corner_cuts = (pya.Region(metal_inside.bbox()) - metal_inside).extents()
common = pya.Region(chip_box) - pya.Region(metal_inside.bbox()) + corner_cuts
common += pya.Region(top.begin_shapes_rec(NO_METAL_FILL))
common += pya.Region(top.begin_shapes_rec(TRANS)).sized(um(MFIL_TRANS))
for number in keepouts.values():
    keepout_cell.shapes(number).insert(common)

# Vias and the kit's fill cells hold nothing but drawn metal, via and filler shapes.
# Pad ring cells without devices (corners, pad fillers) still count as pad cells.
plain = {(number, datatype) for number in routing for datatype in (0, 22)}
kind = {}
big = set()
for instance in top.each_inst():
    index = instance.cell_index
    if index == seal.cell_index:
        continue
    cell = instance.cell
    if index not in kind:
        own = any(not cell.bbox_per_layer(other).empty() for other in layout.layer_indexes()
                  if (layout.get_info(other).layer, layout.get_info(other).datatype) not in plain)
        if own and max(cell.bbox().width(), cell.bbox().height()) > um(BLOCK_SIZE):
            kind[index] = [number for _, number in METALS if uses(cell, number)]
            big.add(index)
        elif blocking[index] and not rails_only(cell):
            kind[index] = [8]
        else:
            kind[index] = []
    for trans in instance.cell_inst.each_cplx_trans():
        box = cell.bbox().transformed(trans)
        for number in kind[index]:
            keepout_cell.shapes(keepouts[number]).insert(box)
print(f"[INFO] metal keep-outs from {len(big)} macro and pad ring cells,"
      f" {sum(1 for index, layers in kind.items() if layers and index not in big)} logic cells,"
      f" {time.time() - start:.0f} s")

# Tiles on the chip's corner, cut again at every window edge for the density figures
tile = um(METAL_TILE)
tile_lines_x = [chip_box.left + step * tile for step in range(chip_box.width() // tile + 1)] + [chip_box.right]
tile_lines_y = [chip_box.bottom + step * tile for step in range(chip_box.height() // tile + 1)] + [chip_box.top]
metal_cuts_x = sorted(set(tile_lines_x) | {um(x) for x in cuts_x})
metal_cuts_y = sorted(set(tile_lines_y) | {um(y) for y in cuts_y})
tile_pieces = {}
for x0, x1 in zip(metal_cuts_x, metal_cuts_x[1:]):
    for y0, y1 in zip(metal_cuts_y, metal_cuts_y[1:]):
        key = ((x0 - chip_box.left) // tile, (y0 - chip_box.bottom) // tile)
        tile_pieces.setdefault(key, []).append(pya.Box(x0, y0, x1, y1))
tile_boxes = {key: pya.Box(min(box.left for box in boxes), min(box.bottom for box in boxes),
                           max(box.right for box in boxes), max(box.top for box in boxes))
              for key, boxes in tile_pieces.items()}

# Filler cells of one tile, with gaps on the tile edges
cell_pitch = um(MFIL_CELL + MFIL_SPACE)
cell_gap = um(MFIL_SPACE / 2)
if tile % cell_pitch:
    fail("the metal tile is not a whole number of filler cells")
columns = pya.Region([pya.Box(step * cell_pitch + cell_gap, 0, (step + 1) * cell_pitch - cell_gap, tile)
                      for step in range(tile // cell_pitch)])
rows = pya.Region([pya.Box(0, step * cell_pitch + cell_gap, tile, (step + 1) * cell_pitch - cell_gap)
                   for step in range(tile // cell_pitch)])
lattice = columns & rows


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile_box, region, dbu, clip):
        region = region.dup()
        region.merged_semantics = False
        key = ((tile_box.left - chip_box.left) // tile, (tile_box.bottom - chip_box.bottom) // tile)
        for piece in tile_pieces.get(key, []):
            self.areas[piece] = self.areas.get(piece, 0) + region.area(piece)


def metal_fill(name, number):
    drawn, filler, slit = (layer(number, datatype) for datatype in (0, 22, 24))
    shapes = pya.Region(top.begin_shapes_rec(drawn), store) + pya.Region(top.begin_shapes_rec(filler), store)
    shapes.merge()
    if not top.bbox_per_layer(slit).empty():
        shapes -= pya.Region(top.begin_shapes_rec(slit), store)
    receiver = TileAreas()
    tiles = pya.TilingProcessor()
    tiles.threads = 1
    tiles.dbu = dbu
    tiles.frame = chip_box.to_dtype(dbu)
    tiles.input("shapes", shapes)
    tiles.tile_size(METAL_TILE, METAL_TILE)
    tiles.tile_origin(left, bottom)
    tiles.output("areas", receiver)
    tiles.queue("_output(areas, shapes)")
    tiles.execute(f"{name} density")
    shapes.clear()
    before = receiver.areas
    added = {}

    fill = pya.Region()
    for key, box in tile_boxes.items():
        have = sum(before.get(piece, 0) for piece in tile_pieces[key])
        need = METAL_TARGET * box.area() - have
        if need <= 0:
            continue
        keep = pya.Region(pya.RecursiveShapeIterator(scratch, keepout_cell, keepouts[number], box, False))
        room = pya.Region(box.enlarged(-cell_gap, -cell_gap)) - keep
        if room.is_empty():
            continue
        near = room.sized(um(MFIL_SPACE) + 10)
        metal = pya.Region(pya.RecursiveShapeIterator(layout, top, layers_of[number], near, False))
        odd = metal.non_rectilinear()
        if not odd.is_empty():
            metal = metal.rectilinear() + odd.extents()
        # 5 nm more than MFil.c, so that snapping the pieces to the drawing grid keeps it
        pieces = (lattice.moved(box.left, box.bottom) & room) - metal.sized(um(MFIL_SPACE) + um(0.005))
        pieces = pieces.sized(-um(MFIL_WIDTH) // 2).sized(um(MFIL_WIDTH) // 2).snapped(um(0.005), um(0.005))
        bad = pieces.space_check(um(MFIL_SPACE)).polygons(1) + pieces.width_check(um(MFIL_WIDTH)).polygons(1)
        pieces = pieces.not_interacting(bad)
        area = pieces.area()
        if area > need:
            polygons = list(pieces.each())
            keep_count = max(1, int(len(polygons) * need / area + 0.999))
            pieces = pya.Region([polygons[int(step * len(polygons) / keep_count)] for step in range(keep_count)])
        for piece in tile_pieces[key]:
            added[piece] = pieces.area(piece)
        fill += pieces
    print(f"[INFO] {fill.count()} {name}:filler shapes ({fill.area() * dbu * dbu / 1e6:.3f} mm2),"
          f" {time.time() - start:.0f} s", flush=True)

    results = {}
    for label, areas in (("before", before), ("after", {piece: before.get(piece, 0) + added.get(piece, 0)
                                                        for piece in before})):
        total = sum(areas.values()) / chip.area()
        figures = []
        for window in windows:
            frame = window.to_itype(dbu)
            area = sum(value for piece, value in areas.items() if frame.contains(piece.center()))
            figures.append(area / (chip & pya.Region(frame)).area())
        results[label] = (total, figures)
    return results, fill


# Two processes, each with its own group of layers, keep the run under ten minutes.
# The second one hands its filler and figures back through a scratch folder.
groups = (("Metal1", "Metal2"), ("Metal3", "Metal4", "Metal5"))
handover = tempfile.mkdtemp(prefix="fill_")
sys.stdout.flush()
helper = os.fork()
mine = groups[1] if helper == 0 else groups[0]
if helper == 0:
    try:
        handed = pya.Layout()
        handed.dbu = dbu
        cell = handed.create_cell("fill")
        figures = {}
        for name, number in METALS:
            if name in mine:
                figures[name], fill = metal_fill(name, number)
                cell.shapes(handed.layer(number, 22)).insert(fill)
        handed.write(os.path.join(handover, "fill.oas"))
        with open(os.path.join(handover, "figures.pickle"), "wb") as stream:
            pickle.dump(figures, stream)
        sys.stdout.flush()
        os._exit(0)
    except BaseException:
        traceback.print_exc()
        sys.stdout.flush()
        os._exit(1)

metal_results = {}
try:
    for name, number in METALS:
        if name in mine:
            metal_results[name], fill = metal_fill(name, number)
            top.shapes(layer(number, 22)).insert(fill)
except BaseException:
    os.kill(helper, 15)
    os.waitpid(helper, 0)
    raise
if os.waitpid(helper, 0)[1] != 0:
    shutil.rmtree(handover, ignore_errors=True)
    fail(f"the metal fill of {', '.join(groups[1])} failed")
with open(os.path.join(handover, "figures.pickle"), "rb") as stream:
    metal_results.update(pickle.load(stream))
handed = pya.Layout()
handed.read(os.path.join(handover, "fill.oas"))
for index in handed.layer_indexes():
    info = handed.get_info(index)
    top.shapes(layer(info.layer, info.datatype)).insert(handed.top_cell().shapes(index))
shutil.rmtree(handover)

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
for name, _ in METALS:
    total, figures = metal_results[name]["before"]
    low, low_box = min(zip(figures, windows), key=lambda item: item[0])
    print(f"[DENSITY] {name:8s} before the top-up: global {100 * total:6.2f}%, lowest window"
          f" {100 * low:6.2f}% at ({low_box.left:.0f},{low_box.bottom:.0f})")
    total, figures = metal_results[name]["after"]
    low, high = report(name, total, list(zip(figures, windows)))
    rule = "M" + name[-1]
    if total < M_J:
        errors.append(f"{rule}.j: global {name} density {100 * total:.2f}% below {100 * M_J:.0f}%")
    if total > M_K:
        errors.append(f"{rule}.k: global {name} density {100 * total:.2f}% above {100 * M_K:.0f}%")
    if low < MFIL_H:
        errors.append(f"{rule}Fil.h: a {name} window at {100 * low:.2f}%, below {100 * MFIL_H:.0f}%")
    if high > MFIL_K:
        errors.append(f"{rule}Fil.k: a {name} window at {100 * high:.2f}%, above {100 * MFIL_K:.0f}%")
for error in errors:
    print(f"[ERROR] {error}")
if errors:
    fail(f"density limits not met, {output_file} not written")

layout.write(output_file)
print(f"[INFO] wrote {output_file}, {time.time() - start:.0f} s")
