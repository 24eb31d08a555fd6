# STAP GDS merge and density fill

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_path = os.environ["FINAL_DEF"]
gds_path = os.environ["FINAL_GDS"]

# Layers as (layer, datatype): drawing, pin and fill
ACTIV, GATPOLY, PR_BOUNDARY, COMPONENT_NAME = (1, 0), (5, 0), (189, 0), (63, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
VERTICAL = {"Metal2", "Metal4", "TopMetal1"}
DRAWING, PIN, FILL = 0, 2, 22

# Fill shapes as width, height and space in um, largest first, each pass
# filling what the ones before left. Spaces and clearances keep to the kit's
# filler rules (0.42 um on Metal1 to Metal5) with a small margin. No pattern
# covers over 70% of an empty area, which keeps every layer under its
# largest local density of 75%. Narrow strips along each layer's routing
# direction, then small squares on shifted grids, reach between the wires.
METAL_CLEARANCE = 0.45
METAL_FILL = {
    "vertical": [(2.0, 5.0, 0.6), (1.0, 3.0, 0.45), (1.0, 2.0, 0.45), (1.0, 1.0, 0.45), (1.0, 1.0, 0.45)],
    "horizontal": [(5.0, 2.0, 0.6), (3.0, 1.0, 0.45), (2.0, 1.0, 0.45), (1.0, 1.0, 0.45), (1.0, 1.0, 0.45)],
}
# Metal2 to Metal4 carry most of the routing between the RAMs, where boxes
# on a fixed grid missed most of the free room (runs/gds_fill.rst). They are
# filled from the free room itself: all that lies clear of drawn metal,
# keeping only parts at least 1.0 um wide (the kit's least filler width),
# cut by a grid into pieces of at most 4.9 um (the kit's largest filler
# width is 5 um). On a 5.5 um pitch, pieces stand 0.6 um apart side by side
# and 0.9 um apart end to end along the layer's routing direction, so an
# empty area so filled carries 74.5% metal, under the local limit of 75%.
FREE_FILL_LAYERS = {"Metal2", "Metal3", "Metal4"}
FREE_FILL_WIDTH = 1.0
FREE_FILL_SPACE = 0.42
FREE_FILL_PITCH = 5.5
FREE_FILL_GAP_ACROSS = 0.6
FREE_FILL_GAP_ALONG = 0.9
TOP_METAL_CLEARANCE = 3.0
TOP_METAL_FILL = [(10.0, 5.0, 3.0), (5.0, 5.0, 3.0)]
ACTIV_FILL = [(3.4, 3.4, 1.6), (2.0, 2.0, 0.8), (1.0, 1.0, 0.6)]

# Front-end fill keeps this far from any cell or RAM, and all fill from the
# die edge
CELL_CLEARANCE = 1.5
EDGE_CLEARANCE = 2.0

print("Reading %s" % def_path)
text = open(def_path).read()
masters = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)", text)))

# Read the layout with the kit's cells and RAMs in place of their abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", name)
                    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in masters]
config.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
config.macro_layout_files += [os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in masters]
config.macro_resolution_mode = 2
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu

# Keep the die as the boundary, in place of the placement outlines
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
die_box = pya.DBox(*(int(value) / units for value in corners)).to_itype(dbu)
die = pya.Region(die_box)
for spec in (PR_BOUNDARY, COMPONENT_NAME):
    top.shapes(layout.layer(*spec)).clear()
top.shapes(layout.layer(*PR_BOUNDARY)).insert(die_box)

# The keep-out is a routing blockage on every layer, so it holds no fill
keepout = pya.Region()
for section in re.findall(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M):
    for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        box = pya.DBox(*(int(value) / units for value in (x1, y1, x2, y2)))
        keepout.insert(box.to_itype(dbu))
keepout.merge()


def um(value):
    return int(round(value / dbu))


# Sort the cells: the kit's standard cells, the RAMs, and the router's vias
cells = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
standard = [cell.cell_index() for cell in cells if cell.name.startswith("sg13g2_")]
fillers = [cell.cell_index() for cell in cells if cell.name.startswith("sg13g2_fill_")]
rams_cells = [cell.cell_index() for cell in cells if cell.name in masters]
standard_set, rams_set, fillers_set = set(standard), set(rams_cells), set(fillers)
deep = pya.DeepShapeStore()


def wiring(spec):
    """The router's and the grid's shapes, vias included, without the cells'"""
    shapes = top.begin_shapes_rec(layout.layer(*spec))
    shapes.unselect_cells(standard + rams_cells)
    return pya.Region(shapes)


def shapes_in(spec, chosen):
    """The shapes of the chosen cells alone"""
    shapes = top.begin_shapes_rec(layout.layer(*spec))
    shapes.unselect_all_cells()
    shapes.select_cells(chosen)
    return pya.Region(shapes)


def density(spec):
    """Share of the die that a layer covers, fill included"""
    shapes = pya.Region(top.begin_shapes_rec(layout.layer(*spec)), deep)
    shapes += pya.Region(top.begin_shapes_rec(layout.layer(spec[0], FILL)), deep)
    return shapes.merged().area() / die.area()


def fill(spec, forbidden, sizes):
    """Fill in passes of shrinking boxes on a grid, each box clear of the
    forbidden region and of the boxes before it, as plain shapes in the top
    cell"""
    layer = layout.layer(*spec)
    placed = pya.Region()
    for index, (width, height, space) in enumerate(sizes):
        shift = um((width + space) / 2) if sizes[:index].count((width, height, space)) else 0
        tile = layout.create_cell("FILL_TILE")
        tile.shapes(layer).insert(pya.Box(0, 0, um(width), um(height)))
        array = layout.create_cell("FILL_ARRAY")
        pitch_x, pitch_y = um(width + space), um(height + space)
        array.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(die_box.left + shift, die_box.bottom + shift),
                                       pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                                       die_box.width() // pitch_x + 1, die_box.height() // pitch_y + 1))
        boxes = pya.Region(array.begin_shapes_rec(layer))
        boxes = boxes.not_interacting(forbidden + placed.sized(um(space))).inside(inner_die)
        layout.delete_cell(array.cell_index())
        layout.delete_cell(tile.cell_index())
        top.shapes(layer).insert(boxes)
        placed += boxes
    return placed.count()


def opened(region, width):
    """The parts of a region at least this wide"""
    half = um(width / 2)
    return region.sized(-half).sized(half)


def fill_free(spec, forbidden, vertical):
    """Fill the room left by the forbidden region, in pieces cut by a grid"""
    pitch = um(FREE_FILL_PITCH)
    across, along = um(FREE_FILL_GAP_ACROSS), um(FREE_FILL_GAP_ALONG)
    gap_x, gap_y = (across, along) if vertical else (along, across)
    room = opened(pya.Region(die_box) - forbidden, FREE_FILL_WIDTH)
    cuts = pya.Region()
    for x in range(die_box.left, die_box.right, pitch):
        cuts.insert(pya.Box(x, die_box.bottom, x + gap_x, die_box.top))
    for y in range(die_box.bottom, die_box.top, pitch):
        cuts.insert(pya.Box(die_box.left, y, die_box.right, y + gap_y))
    pieces = opened(room - cuts, FREE_FILL_WIDTH)
    # Opening leaves necks and corners where two squares meet on a diagonal,
    # under the least filler width or space there. Each piece that breaks
    # either rule is left out whole, which cannot break a rule elsewhere.
    pieces = pieces.not_interacting(filler_markers(pieces))
    if not filler_markers(pieces).is_empty():
        print("Fill %s: pieces still break the filler width or space" % spec[0])
        sys.exit(1)
    top.shapes(layout.layer(*spec)).insert(pieces)
    return pieces.count()


def filler_markers(pieces):
    """Places where fill pieces are under the kit's least filler width or
    space (Euclidean, as the kit's rules measure them)"""
    found = pieces.width_check(um(FREE_FILL_WIDTH))
    found += pieces.isolated_check(um(FREE_FILL_SPACE))
    found += pieces.notch_check(um(FREE_FILL_SPACE))
    return found.polygons(um(0.01))


# Keep fill off the die's edge and out of the keep-out. The grid of each
# fill pass runs past the die, so a box is kept only inside the inner die.
inner_die = pya.Region(die_box).sized(-um(EDGE_CLEARANCE))
edge = pya.Region(die_box) - inner_die
outside = edge + keepout

# Find the outlines of the RAMs and of all cells, and the fill cells' places
outlines = pya.Region()
rams = pya.Region()
filler_places = []
for instance in top.each_inst():
    if instance.cell_index in rams_set:
        rams.insert(instance.bbox())
        outlines.insert(instance.bbox())
    elif instance.cell_index in standard_set:
        outlines.insert(instance.bbox())
        if instance.cell_index in fillers_set:
            filler_places.append((instance.cell_index, instance.trans))
outlines.merge()
rams.merge()


def filler_metal1(clearance):
    """Metal1 fill inside each fill cell, clear of its rails and its edges"""
    inner = {}
    for index in fillers:
        cell = layout.cell(index)
        boundary = pya.Region(cell.begin_shapes_rec(layout.layer(189, 4))).bbox()
        rails = pya.Region(cell.begin_shapes_rec(layout.layer(8, DRAWING)))
        room = pya.Region(boundary).sized(-clearance) - rails.sized(clearance)
        inner[index] = [box for box in (polygon.bbox() for polygon in room.each())
                        if box.width() >= um(1.0) and box.height() >= um(1.0)]
    boxes = pya.Region()
    for index, trans in filler_places:
        for box in inner[index]:
            boxes.insert(box.transformed(trans))
    return boxes

# Fill the metals around their own shapes. The RAMs own Metal1 to Metal4
# over their outlines, and the cells own Metal1 over theirs. Fill cells have
# only their rails on Metal1, so Metal1 fill goes between the rails too.
for name, number in METALS.items():
    top_metal = name == "TopMetal1"
    clearance = um(TOP_METAL_CLEARANCE if top_metal else METAL_CLEARANCE)
    drawn = wiring((number, DRAWING)) + wiring((number, PIN))
    if number in (8, 10, 30, 50):
        drawn += rams
    else:
        drawn += shapes_in((number, DRAWING), rams_cells)
    if number == 8:
        drawn += outlines
    if top_metal:
        sizes = TOP_METAL_FILL
    else:
        sizes = METAL_FILL["vertical" if name in VERTICAL else "horizontal"]
    if name in FREE_FILL_LAYERS:
        count = fill_free((number, FILL), outside + drawn.sized(clearance), name in VERTICAL)
    else:
        count = fill((number, FILL), outside + drawn.sized(clearance), sizes)
    if number == 8:
        inside = filler_metal1(clearance + um(0.01)).not_interacting(wiring((number, DRAWING)).sized(clearance))
        top.shapes(layout.layer(number, FILL)).insert(inside)
        count += inside.count()
    print("Fill %-9s %d shapes, %5.1f%% of the die" % (name, count, 100 * density((number, DRAWING))))

# Fill Activ only where no cell or RAM stands. GatPoly needs no fill.
count = fill((ACTIV[0], FILL), outside + outlines.sized(um(CELL_CLEARANCE)), ACTIV_FILL)
print("Fill Activ     %d shapes, %5.1f%% of the die" % (count, 100 * density(ACTIV)))
print("GatPoly        %5.1f%% of the die" % (100 * density(GATPOLY)))

layout.write(gds_path)
print("Wrote %s" % gds_path)
sys.exit(0)
