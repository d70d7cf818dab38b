import argparse
import math
import multiprocessing
import re
import sys
import time

import klayout.db as db

# fill by layer
# Each metal tile is filled up to a target density, with boxes dropped evenly
# where the full pattern would overshoot it. Every 800 um window then stays
# well inside 35 to 60% whatever the routing there. Metal2 aims higher because
# its routing carries little of its density. Metal1 adds 4.8 x 2.2 um bars that
# fit between the rails of the fill cells. Activ is filled as densely as its
# rules allow, because only the pad ring gaps and the macro halos are free of
# cells. It stays 1.15 um off every cell outline, which covers the kit's 1.1 um
# to GatPoly and Cont and 1 um to NWell.
FILL = {
    "Activ": dict(layer=1, boxes=[(4.8, 4.8), (4.8, 2.0), (2.0, 2.0), (1.2, 1.2)], space=0.45,
                  clear=0.5, cells=1.15, target=1.0),
    "Metal1": dict(layer=8, boxes=[(4.8, 4.8), (4.8, 2.2), (2.2, 2.2), (1.2, 1.2)], space=0.6,
                   clear=0.5, target=0.45),
}
for name, number, target in (("Metal2", 10, 0.55), ("Metal3", 30, 0.5), ("Metal4", 50, 0.45),
                             ("Metal5", 67, 0.45)):
    FILL[name] = dict(layer=number, boxes=[(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)], space=1.0,
                      clear=0.6, target=target)
DENSITY_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
                  "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22
BLOCKING_DATATYPES = (0, 2, FILL_DATATYPE)
DIE_LAYER = (189, 4)
EDGE_SEAL = (39, 0)
SEAL_BOUNDARY = (39, 4)
GRID_NM = 5
TILE_UM = 200.0

# Every instance that is not a standard cell or a via is a hard keep-out:
# macros, pad cells, corners, I/O fillers and bond pads.
STANDARD_CELL = re.compile(r"sg13g2_[a-z]")
VIA = re.compile(r"VIA_")

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--seal", required=True, help="seal ring GDS from the kit's sealring.py")
parser.add_argument("--lef", nargs="*", default=[], help="LEFs of cells streamed without layout")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seal-clearance", type=float, default=25.0)
parser.add_argument("--ring-margin", type=float, default=6.0)
parser.add_argument("--macro-margin", type=float, default=2.0)
args = parser.parse_args()
started = time.time()


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


def snap(value):
    return GRID_NM * math.floor(value / GRID_NM)


# design
layout = db.Layout()
layout.read(args.gds)
if layout.dbu != 0.001:
    fail(f"database unit {layout.dbu} um, expected 0.001")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {args.gds}, expected one")
top = tops[0]
die_shapes = [shape.bbox() for shape in top.shapes(layout.layer(*DIE_LAYER)).each()]
if len(die_shapes) != 1:
    fail(f"{len(die_shapes)} die outlines on {DIE_LAYER} in {top.name}, expected one")
die = die_shapes[0]
sealed = layout.find_layer(*EDGE_SEAL)
if sealed is not None and not db.Region(top.begin_shapes_rec(sealed)).is_empty():
    fail(f"{args.gds} has a seal ring already")
print(f"design {top.name}, die {die.to_dtype(layout.dbu)}")

# cell outlines
sizes = {}
for lef in args.lef:
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(),
                                          re.MULTILINE | re.DOTALL):
        sizes[name] = db.Box(0, 0, um(float(width)), um(float(height)))

hard = db.Region()
standard = db.Region()
kinds = {}
for inst in top.each_inst():
    name = inst.cell.name
    if VIA.match(name):
        continue
    box = inst.cell.bbox()
    if box.empty():
        if name not in sizes:
            fail(f"{inst.cell.name} has no layout and no LEF size")
        box = sizes[name]
    outline = box.transformed(inst.cplx_trans) if inst.is_complex() else box.transformed(inst.trans)
    if STANDARD_CELL.match(name):
        standard.insert(outline)
        kinds["standard cells"] = kinds.get("standard cells", 0) + 1
    else:
        hard.insert(outline)
        kinds[name] = kinds.get(name, 0) + 1
hard.merge()
standard.merge()
print("keep-outs: " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items())))

# seal ring
seal_layout = db.Layout()
seal_layout.read(args.seal)
if len(seal_layout.top_cells()) != 1:
    fail(f"{args.seal} has {len(seal_layout.top_cells())} top cells, expected one")
seal_top = seal_layout.top_cell()
ring = {}
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    shapes = db.Region(seal_top.begin_shapes_rec(index))
    shapes.merge()
    if not shapes.is_empty():
        ring[(info.layer, info.datatype)] = shapes
if EDGE_SEAL not in ring or SEAL_BOUNDARY not in ring:
    fail(f"{args.seal} has no EdgeSeal {EDGE_SEAL} or no seal boundary {SEAL_BOUNDARY}")
if ring[SEAL_BOUNDARY].bbox() != die:
    fail(f"seal boundary {ring[SEAL_BOUNDARY].bbox().to_dtype(layout.dbu)} is not the die {die.to_dtype(layout.dbu)}")
drawn = db.Region()
for key, shapes in ring.items():
    if key != SEAL_BOUNDARY:
        drawn += shapes
drawn.merge()
if not drawn.bbox().inside(die):
    fail(f"seal ring {drawn.bbox().to_dtype(layout.dbu)} leaves the die")
conflicts = drawn.sized(um(args.seal_clearance)) & (hard + standard)
if not conflicts.is_empty():
    fail(f"seal ring within {args.seal_clearance} um of a cell at {conflicts.bbox().to_dtype(layout.dbu)}")
inner = db.Region([db.Polygon(list(polygon.each_point_hole(0))) for polygon in ring[EDGE_SEAL].each()
                   if polygon.holes() == 1])
if inner.count() != 1:
    fail("EdgeSeal ring has no single inner edge")
clearance = min(hard.bbox().left - inner.bbox().left, inner.bbox().right - hard.bbox().right,
                hard.bbox().bottom - inner.bbox().bottom, inner.bbox().top - hard.bbox().top) * layout.dbu
print(f"seal ring {drawn.bbox().to_dtype(layout.dbu)}, inner edge {inner.bbox().to_dtype(layout.dbu)}, "
      f"{clearance:.1f} um to the nearest pad")
for (number, datatype), shapes in ring.items():
    top.shapes(layout.layer(number, datatype)).insert(shapes)

# keep-out index
# The outlines go into a scratch layout so that every tile finds its own by a
# region query instead of a pass over all of them.
inside = inner.sized(-um(args.ring_margin))
scratch = db.Layout()
scratch.dbu = layout.dbu
scratch_top = scratch.create_cell("keep_out")
HARD = scratch.layer(1, 0)
CELLS = scratch.layer(2, 0)
scratch_top.shapes(HARD).insert(hard)
scratch_top.shapes(CELLS).insert(standard)


def query(source, cell, layers, box):
    found = db.Region()
    for index in layers:
        found.insert(db.RecursiveShapeIterator(source, cell, index, box, False))
    return found


def fill_tile(job):
    name, left, bottom = job
    spec = FILL[name]
    tile = db.Box(left, bottom, left + um(TILE_UM), bottom + um(TILE_UM))
    usable = db.Region(tile) & inside
    if usable.is_empty():
        return name, []
    reach = um(max(spec["clear"], spec.get("cells", 0.0), args.macro_margin) + 1.0)
    window = tile.enlarged(reach, reach)
    layers = [layout.find_layer(spec["layer"], datatype) for datatype in BLOCKING_DATATYPES]
    existing = query(layout, top, [index for index in layers if index is not None], window)
    macros = query(scratch, scratch_top, [HARD], window)
    cells = query(scratch, scratch_top, [CELLS], window) if "cells" in spec else db.Region()
    drawn_area = (existing & usable).area()
    if drawn_area >= spec["target"] * usable.area():
        return name, []

    # Every fill box carries a halo of half the fill space that must fit in
    # the free area. Boxes placed for different free polygons then keep the
    # space too, which the fill's own stepping alone does not give.
    space = um(spec["space"])
    half = space // 2
    free = usable - existing.sized(max(um(spec["clear"]) - half, 0)) - \
        macros.sized(max(um(args.macro_margin) - half, 0))
    if "cells" in spec:
        free -= cells.sized(max(um(spec["cells"]) - half, 0))
    work = db.Layout()
    work.dbu = layout.dbu
    target = work.create_cell("fill")
    shape_layer = work.layer(spec["layer"], FILL_DATATYPE)
    for width, height in spec["boxes"]:
        if free.is_empty():
            break
        box = db.Box(0, 0, um(width), um(height))
        piece = work.create_cell(f"fill_{width}x{height}")
        piece.shapes(shape_layer).insert(box)
        remaining = db.Region()
        target.fill_region_multi(free, piece.cell_index(), box.enlarged(half, half),
                                 db.Vector(box.width() + space, 0), db.Vector(0, box.height() + space),
                                 db.Vector(0, 0), remaining, db.Box())
        free = remaining
    boxes = sorted((polygon.bbox() for polygon in db.Region(target.begin_shapes_rec(shape_layer)).each()),
                   key=lambda box: (box.bottom, box.left))

    # thin out evenly down to the target
    wanted = spec["target"] * usable.area() - drawn_area
    share = min(1.0, wanted / max(sum(box.area() for box in boxes), 1))
    placed = []
    count = 0.0
    for box in boxes:
        count += share
        if count >= 1.0:
            count -= 1.0
            x, y = snap(box.left), snap(box.bottom)
            placed.append((x, y, x + box.width(), y + box.height()))
    return name, placed


# fill
jobs = []
columns = int(math.ceil(die.width() / um(TILE_UM)))
rows = int(math.ceil(die.height() / um(TILE_UM)))
for name in FILL:
    for column in range(columns):
        for row in range(rows):
            jobs.append((name, die.left + column * um(TILE_UM), die.bottom + row * um(TILE_UM)))
fill = {name: db.Region() for name in FILL}
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    for name, placed in pool.imap_unordered(fill_tile, jobs, chunksize=4):
        for x1, y1, x2, y2 in placed:
            fill[name].insert(db.Box(x1, y1, x2, y2))
print(f"fill placed in {time.time() - started:.0f} s")

# own checks on the fill
outside = db.Region(die) - inner
for name, shapes in fill.items():
    keep_out = hard + standard + outside if "cells" in FILL[name] else hard + outside
    entered = shapes & keep_out
    if not entered.is_empty():
        fail(f"{name} fill enters a keep-out or the seal ring at {entered.bbox().to_dtype(layout.dbu)}")
    off_grid = [box for box in shapes.each() if box.bbox().left % GRID_NM or box.bbox().bottom % GRID_NM]
    if off_grid:
        fail(f"{name} fill off the {GRID_NM} nm grid at {off_grid[0].bbox().to_dtype(layout.dbu)}")
    top.shapes(layout.layer(FILL[name]["layer"], FILL_DATATYPE)).insert(shapes)

# density table
store = db.DeepShapeStore()
store.threads = args.threads
die_area = die.area()
print(f"{'layer':10} {'drawn %':>8} {'fill %':>7} {'total %':>8} {'fill shapes':>12}")
for name, number in DENSITY_LAYERS.items():
    index = layout.find_layer(number, 0)
    drawn_area = db.Region(top.begin_shapes_rec(index), store).area() if index is not None else 0
    fill_area = fill[name].area() if name in fill else 0
    count = fill[name].count() if name in fill else 0
    print(f"{name:10} {100.0 * drawn_area / die_area:8.2f} {100.0 * fill_area / die_area:7.2f} "
          f"{100.0 * (drawn_area + fill_area) / die_area:8.2f} {count:12d}")

# Zero timestamps let a rebuilt chip GDS equal the released one byte for byte.
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"wrote {args.out} in {time.time() - started:.0f} s")
