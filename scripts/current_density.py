"""Supply current density against the kit's DC limits (run under openroad -python)."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Look-up bins and the reach from a via to its solver nodes, in database units
BIN = 20000
VIA_REACH = 2000


class CheckError(Exception):
    pass


def finish(lines, status, out):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as stream:
            stream.write(text)
    # openroad -python turns SystemExit into a traceback, so the process ends here.
    sys.stdout.flush()
    os._exit(status)


def at(x, y):
    return f"({x / 1000:.3f}, {y / 1000:.3f})"


# Limits
def read_limits(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = match.group(1)
        body = re.sub(r"#.*", "", match.group(2))
        for statement in re.findall(r"DCCURRENTDENSITY\b([^;]*);", body):
            words = statement.split()
            # The kit gives one figure a layer; width and cut-area tables are not read.
            if len(words) != 2 or words[0] != "AVERAGE":
                raise CheckError(f"{path}: layer {layer}: unread statement DCCURRENTDENSITY{statement};")
            limits[layer] = float(words[1])
    if not limits:
        raise CheckError(f"{path} holds no DCCURRENTDENSITY statement")
    return limits


# Database
def load_block(path, tech_lef, cell_lefs):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, tech_lef)
        for lef in cell_lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


def cut_layer(via):
    for box in via.getBoxes():
        if box.getTechLayer().getType() == "CUT":
            return box.getTechLayer().getName()
    return None


def cut_count(via):
    if via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows() * params.getNumCutCols()
    return sum(1 for box in via.getBoxes() if box.getTechLayer().getType() == "CUT")


class Via:
    def __init__(self, cut, box, cuts, name):
        self.cut = cut
        self.box = box
        self.cuts = cuts
        self.name = name
        self.current = 0.0
        self.segments = 0

    def distance(self, x, y):
        x0, y0, x1, y1 = self.box
        return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))


class Shapes:
    def __init__(self):
        self.rects = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_list = []

    def add_rect(self, layer, x0, y0, x1, y1):
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.rects[layer, bx, by].append((x0, y0, x1, y1))

    def add_via(self, via):
        self.via_list.append(via)
        x0, y0, x1, y1 = via.box
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.vias[via.cut, bx, by].append(via)

    def rects_near(self, layer, x0, y0, x1, y1):
        found = {}
        for bx in range(int(min(x0, x1)) // BIN, int(max(x0, x1)) // BIN + 1):
            for by in range(int(min(y0, y1)) // BIN, int(max(y0, y1)) // BIN + 1):
                for rect in self.rects.get((layer, bx, by), ()):
                    found[rect] = True
        return found.keys()

    def vias_near(self, cut, x, y):
        found = {}
        for bx in range(int(x) // BIN - 1, int(x) // BIN + 2):
            for by in range(int(y) // BIN - 1, int(y) // BIN + 2):
                for via in self.vias.get((cut, bx, by), ()):
                    found[id(via)] = via
        return found.values()


def net_shapes(net):
    shapes = Shapes()

    # Special wires and their vias
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                shapes.add_rect(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            for part in via.getBoxes():
                if part.getTechLayer().getType() == "ROUTING":
                    shapes.add_rect(part.getTechLayer().getName(),
                                    x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
            shapes.add_via(Via(cut_layer(via), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                               cut_count(via), f"{via.getName()} at {at(x, y)}"))

    # Supply ports, which are the solver's sources
    ports = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add_rect(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                ports.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Pin shapes of the pads, bond pads, SRAMs and standard cells on the net
    owners = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        bbox = inst.getBBox()
        owners[bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()] = inst.getName()
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                # The Rect overload of dbTransform.apply is out of reach from Python, so the corners go one by one.
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                if box.isVia():
                    via = box.getTechVia()
                    shapes.add_via(Via(cut_layer(via), (xs[0], ys[0], xs[1], ys[1]), cut_count(via),
                                       f"{via.getName()} in {inst.getName()}"))
                else:
                    shapes.add_rect(box.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1])
    return shapes, ports, owners


# Wire widths
def clip(rect, x0, y0, dx, dy):
    """Parameter range in [0, 1] of the segment inside a rectangle, edges included."""
    low, high = 0.0, 1.0
    for start, step, lo, hi in ((x0, dx, rect[0] - 1, rect[2] + 1), (y0, dy, rect[1] - 1, rect[3] + 1)):
        if step == 0:
            if start < lo or start > hi:
                return None
            continue
        t0, t1 = sorted(((lo - start) / step, (hi - start) / step))
        low, high = max(low, t0), min(high, t1)
        if low > high:
            return None
    return low, high


def segment_width(shapes, layer, x0, y0, x1, y1):
    """Narrowest cross-section along a wire segment, or None where the net has no shape under it."""
    dx, dy = x1 - x0, y1 - y0
    pieces = []
    for rect in shapes.rects_near(layer, x0, y0, x1, y1):
        span = clip(rect, x0, y0, dx, dy)
        if span is None:
            continue
        # The solver also joins nodes on a slant inside wide shapes; such a segment is taken along its longer axis.
        if abs(dx) >= abs(dy):
            width = rect[3] - rect[1]
        else:
            width = rect[2] - rect[0]
        pieces.append((span[0], span[1], width))
    if not pieces:
        return None
    if dx == 0 and dy == 0:
        return max(width for _, _, width in pieces)
    marks = sorted({0.0, 1.0} | {t for low, high, _ in pieces for t in (low, high) if 0.0 < t < 1.0})
    narrowest = math.inf
    for a, b in zip(marks, marks[1:]):
        if b - a < 1e-9:
            continue
        middle = (a + b) / 2
        widths = [width for low, high, width in pieces if low <= middle <= high]
        if not widths:
            return None
        narrowest = min(narrowest, max(widths))
    return narrowest


# Via matching
def find_via(shapes, cut, x0, y0, x1, y1):
    """Via nearest to the segment's nodes, and how far the nearer node lies off it."""
    best = None
    for x, y in ((x0, y0), (x1, y1)):
        for via in shapes.vias_near(cut, x, y):
            # Closest first, then the fewest cuts, which keeps overlapping vias on the safe side
            key = (sorted((via.distance(x0, y0), via.distance(x1, y1))), via.cuts)
            if best is None or key < best[0]:
                best = (key, via)
    if best is None:
        return None, math.inf
    return best[1], best[0][0][0]


# Current table
def read_segments(path, scale):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    segments = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            raise CheckError(f"{path}: line 1 is not the current table's header")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or not row[0].strip() or not row[3].strip():
                    raise ValueError
                segments.append((row[0].strip(), float(row[1]) * 1000, float(row[2]) * 1000,
                                 row[3].strip(), float(row[4]) * 1000, float(row[5]) * 1000,
                                 abs(float(row[6])) * 1000 * scale))
            except ValueError:
                raise CheckError(f"{path}: line {number} unread: {','.join(row)}")
    if not segments:
        raise CheckError(f"{path} holds no segment")
    return segments


def check_net(block, net_name, segments, limits, results, problems, notes):
    tech = block.getDb().getTech()
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"the database has no net {net_name}")
    shapes, ports, owners = net_shapes(net)
    pads = [{"box": box, "current": 0.0, "segments": 0, "worst": None} for box in ports]
    unmatched = []
    off_via = []

    for layer0, x0, y0, layer1, x1, y1, current in segments:
        for layer in (layer0, layer1):
            if tech.findLayer(layer) is None:
                raise CheckError(f"{net_name}: the kit has no layer {layer}")

        # Wire segments
        if layer0 == layer1:
            width = segment_width(shapes, layer0, x0, y0, x1, y1)
            if width is None:
                unmatched.append(f"{layer0} {at(x0, y0)} to {at(x1, y1)}, {current:.4g} mA")
                continue
            density = current / (width / 1000)
            item = f"{net_name} {at(x0, y0)} to {at(x1, y1)}, {current:.3f} mA on {width / 1000:g} um"
            results[layer0].append((density, item))
            for pad in pads:
                x_low, y_low, x_high, y_high = pad["box"]
                inside0 = x_low <= x0 <= x_high and y_low <= y0 <= y_high
                inside1 = x_low <= x1 <= x_high and y_low <= y1 <= y_high
                if inside0 != inside1:
                    share = density / limits[layer0] if layer0 in limits else math.inf
                    pad["current"] += current
                    pad["segments"] += 1
                    if pad["worst"] is None or share > pad["worst"][0]:
                        pad["worst"] = (share, density, layer0)
            continue

        # Via segments
        lower, upper = sorted((tech.findLayer(layer0), tech.findLayer(layer1)), key=lambda layer: layer.getNumber())
        cut = lower.getUpperLayer()
        if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper.getName():
            raise CheckError(f"{net_name}: a via segment joins {layer0} and {layer1}, which are not adjacent")
        via, distance = find_via(shapes, cut.getName(), x0, y0, x1, y1)
        if distance > VIA_REACH:
            unmatched.append(f"{layer0}-{layer1} via {at(x0, y0)} to {at(x1, y1)}, {current:.4g} mA")
            continue
        if distance > 1:
            off_via.append(distance)
        via.current += current
        via.segments += 1

    for via in shapes.via_list:
        if not via.segments:
            continue
        if not via.cuts:
            unmatched.append(f"{via.name}: no cut in the via")
            continue
        results[via.cut].append((via.current / via.cuts,
                                 f"{net_name} {via.name}, {via.current:.3f} mA over {via.cuts} cuts"))

    if off_via:
        notes.append(f"note: {net_name}: {len(off_via)} via segments have neither node on a via; each went to "
                     f"the nearest one, at most {max(off_via) / 1000:.3f} um off")
    if unmatched:
        problems.append(f"{net_name}: {len(unmatched)} segments on no shape of the net")
        problems.extend(f"  {item}" for item in unmatched[:10])

    rows = []
    for pad in pads:
        box = pad["box"]
        name = owners.get(box, f"port at {at(box[0], box[1])}")
        if not pad["segments"]:
            problems.append(f"{net_name}: the supply pad {name} has no segment in the current table")
            continue
        share, density, layer = pad["worst"]
        rows.append((name, net_name, pad["current"], pad["segments"], density, share, layer))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the kit's DC limits")
    parser.add_argument("ir", help="signoff's ir folder, with NET.current.csv for each net")
    parser.add_argument("--db", required=True, help="routed database (.odb), or a DEF read over --lef")
    parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell LEF for the components of a DEF")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args(sys.argv[1:])

    problems = []
    notes = []
    results = defaultdict(list)
    pad_rows = []
    try:
        limits = read_limits(args.lef)
        tables = {net: read_segments(os.path.join(args.ir, f"{net}.current.csv"), args.scale)
                  for net in args.nets.split(",")}
        block = load_block(args.db, args.lef, args.cell_lef)
        for net, segments in tables.items():
            pad_rows += check_net(block, net, segments, limits, results, problems, notes)
    except CheckError as error:
        finish([f"check-current: FAIL: {error}"], 1, args.out)
    except Exception as error:
        finish([f"check-current: FAIL: {type(error).__name__}: {error}"], 1, args.out)
    tech = block.getDb().getTech()

    # Worst item of each layer
    lines = [f"Current density of {args.nets} from {args.ir} on {args.db}",
             f"Limits from {args.lef}, in mA per um of width on wires and mA per cut on vias",
             f"Currents scaled by {args.scale:g}", ""]
    lines.append(f"{'layer':<10} {'items':>8} {'worst':>9} {'limit':>7} {'of limit':>9}  where")
    over = 0
    for layer in sorted(results, key=lambda name: tech.findLayer(name).getNumber()):
        items = results[layer]
        density, where = max(items)
        limit = limits.get(layer)
        if limit is None:
            problems.append(f"{layer} carries supply current ({len(items)} items) and has no DCCURRENTDENSITY limit")
            limit_text, share = "-", "no limit"
        else:
            limit_text, share = f"{limit:g}", f"{100 * density / limit:.1f}%"
            failing = sorted((item for item in items if item[0] > limit), reverse=True)
            over += len(failing)
            for value, item in failing[:10]:
                problems.append(f"{layer} over its limit of {limit:g}: {value:.4f}, {item}")
        lines.append(f"{layer:<10} {len(items):>8} {density:>9.4f} {limit_text:>7} {share:>9}  {where}")

    # Supply pad connections
    lines.append("")
    lines.append(f"{'supply pad':<32} {'net':<4} {'current mA':>10} {'segments':>8} {'worst':>9} {'of limit':>9}")
    for name, net, current, count, density, share, layer in pad_rows:
        share_text = "no limit" if share == math.inf else f"{100 * share:.1f}%"
        lines.append(f"{name:<32} {net:<4} {current:>10.3f} {count:>8} {density:>9.4f} {share_text:>9}  {layer}")
    lines.append("")
    lines += notes

    if over:
        problems.insert(0, f"{over} items over their layer's limit")
    if problems:
        lines += [problem if problem.startswith("  ") else f"FAIL {problem}" for problem in problems]
        lines.append("check-current: FAIL")
        finish(lines, 1, args.out)
    lines.append("check-current: PASS")
    finish(lines, 0, args.out)


main()
