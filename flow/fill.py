import os
import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


in_path = globals().get("input")
out_path = globals().get("output")
if not isinstance(in_path, str) or not isinstance(out_path, str):
    fail("usage: klayout -n sg13g2 -zz -r fill.py -rd input=IN.gds -rd output=OUT.gds [-rd threads=N]")
if not os.path.isfile(in_path):
    fail(f"no input {in_path}")
threads = int(globals().get("threads") or 4)

layout = pya.Layout()
layout.read(in_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{in_path} has {len(tops)} top cells, expected one")
top = tops[0]


def units(micron):
    return int(round(micron / layout.dbu))


def layer_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = pya.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
    return region


# a second run replaces the first one's fill
fill_prefix = f"{top.name}_FILL_"
own_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(fill_prefix)]
for instance in list(top.each_inst()):
    if instance.cell_index in own_cells:
        instance.delete()
for cell_index in own_cells:
    layout.delete_cell(cell_index)
filler_datatype = 22
for layer in (1, 5):
    top.shapes(layout.layer(layer, filler_datatype)).clear()

# seal ring opening, less the Seal.b distance
seal_margin = units(4.9)
seal = layer_region(39, 0)
if not seal.is_empty():
    frame = seal.holes().sized(-seal_margin)
else:
    frame = pya.Region(top.bbox())

# cell classes: via cells hold wiring only, standard cells are one row high, and every other cell
# (pad cells, bond pads, SRAM macros, I/O filler) is kept clear of fill, but for Metal1 and Metal2
# over the I/O filler
wiring_layers = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
marker_layers = {63, 189}
row_height = units(3.78)
boundary = layout.find_layer(189, 4)
device_layers = [index for index in layout.layer_indexes()
                 if layout.get_info(index).layer not in wiring_layers
                 and layout.get_info(index).layer not in marker_layers]
seal_cells = set()
if layout.find_layer(39, 0) is not None:
    seal_cells = {cell.cell_index() for cell in layout.each_cell()
                  if not cell.bbox(layout.find_layer(39, 0)).empty()}


def has_devices(cell):
    return any(not cell.bbox(index).empty() for index in device_layers)


def is_standard_cell(cell):
    return boundary is not None and cell.bbox(boundary).height() == row_height


io_filler_prefix = "sg13g2_Filler"
device_outlines = pya.Region()
macro_outlines = pya.Region()
pad_outlines = pya.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if instance.cell_index in seal_cells or not has_devices(cell):
        continue
    device_outlines.insert(instance.bbox())
    if not is_standard_cell(cell):
        macro_outlines.insert(instance.bbox())
        if not cell.name.startswith(io_filler_prefix):
            pad_outlines.insert(instance.bbox())
device_outlines.merge()
macro_outlines.merge()
pad_outlines.merge()

# Activ and GatPoly filler: a 3.4 um Activ square under a 4.0 x 2.9 um GatPoly bar, on a 5 um grid
# with every second column raised by 2.5 um; the kit's 5.0 x 1.4 um bar left GatPoly under its
# global minimum (GFil.g), and this one keeps 1.0 um to the next column (GFil.c) and ends 0.3 um
# beyond the Activ square (GFil.j)
activ_size = units(3.4)
bar_width = units(4.0)
bar_height = units(2.9)
cap = (bar_width - activ_size) // 2
bar_bottom = (activ_size - bar_height) // 2
pitch = units(5.0)
stagger = units(2.5)

# keep-out: every cell with device layers and the top cell's own device shapes, 1.5 um around
# them (AFil.i, the largest distance that an Activ or GatPoly filler rule asks)
cell_margin = units(1.5)
activ_keepout = device_outlines.dup()
for index in device_layers:
    if layout.get_info(index).layer not in (1, 5) or layout.get_info(index).datatype != filler_datatype:
        activ_keepout.insert(top.shapes(index))
activ_allowed = frame - activ_keepout.sized(cell_margin)

sites = pya.Region()
sites.merged_semantics = False
area = activ_allowed.bbox()
if not area.empty():
    first_column = area.left // pitch
    last_column = (area.right - bar_width) // pitch
    for column in range(first_column, last_column + 1):
        x = column * pitch
        offset = stagger if column % 2 else 0
        first_row = (area.bottom - offset) // pitch
        last_row = (area.top - activ_size - offset) // pitch
        for row in range(first_row, last_row + 1):
            y = row * pitch + offset
            sites.insert(pya.Box(x, y, x + bar_width, y + activ_size))
placed = sites.inside(activ_allowed)

activ_shapes = top.shapes(layout.layer(1, filler_datatype))
gatpoly_shapes = top.shapes(layout.layer(5, filler_datatype))
for site in placed.each():
    box = site.bbox()
    activ_shapes.insert(pya.Box(box.left + cap, box.bottom, box.right - cap, box.top))
    gatpoly_shapes.insert(pya.Box(box.left, box.bottom + bar_bottom,
                                  box.right, box.bottom + bar_bottom + bar_height))
print(f"fill: Activ and GatPoly {activ_shapes.size()} sites, {time.time() - start:.0f} s")

# metal filler: boxes in falling sizes, each pass filling what the larger ones left, 1 to 5 um
# wide (MnFil.a1, MnFil.a2); MnFil.b and MnFil.c ask 0.42 um to other filler and to drawn metal,
# and 0.44 um is kept so that the 5 nm snap below cannot break them; the first pass sets the
# density of open areas, lower on Metal3 to Metal5, which the I/O cells' buses already cover (Mn.k)
def metal_passes(open_space):
    return [(4.0, 4.0, open_space), (2.0, 4.0, 0.44), (4.0, 2.0, 0.44), (1.0, 4.0, 0.44),
            (4.0, 1.0, 0.44), (1.0, 2.0, 0.44), (2.0, 1.0, 0.44), (1.0, 1.0, 0.44)]


# TopMetal filler: 5 to 10 um wide, 3 um from other filler and drawn metal, 4.9 um from TRANS
top_passes = [(7.0, 7.0, 3.5), (5.0, 10.0, 3.5), (10.0, 5.0, 3.5), (5.0, 5.0, 3.5)]

# name, layer, passes, space to drawn metal, to TRANS (MnFil.d), to kept-out cells
fill_layers = [
    ("Metal1", 8, metal_passes(0.44), 0.44, 1.1, 1.0),
    ("Metal2", 10, metal_passes(0.44), 0.44, 1.1, 1.0),
    ("Metal3", 30, metal_passes(1.0), 0.44, 1.1, 1.0),
    ("Metal4", 50, metal_passes(1.5), 0.44, 1.1, 1.0),
    ("Metal5", 67, metal_passes(1.5), 0.44, 1.1, 1.0),
    ("TopMetal1", 126, top_passes, 3.5, 5.0, 3.5),
    ("TopMetal2", 134, top_passes, 3.5, 5.0, 3.5),
]

# the I/O filler cells hold no Metal2 and only supply rails on Metal1, and unfilled they keep
# Metal2 under its minimum in every window along the pad ring
io_filler_layers = {8, 10}

grid = units(0.005)


def snap(value):
    return int(round(value / grid)) * grid


class TileFill(pya.TileOutputReceiver):
    def __init__(self, cells):
        self.cells = cells

    def put(self, ix, iy, tile, remaining, dbu, clip):
        for cell, footprint in self.cells:
            left = pya.Region()
            top.fill_region(remaining, cell.cell_index(), footprint, None, left,
                            pya.Vector(0, 0), None)
            remaining = left


# fill area in 400 um tiles on several threads, each tile filled as it comes; a footprint holds
# half the box's spacing, so that boxes of two tiles or two passes keep their distance
for name, layer, passes, space_drawn, space_trans, outline_margin in fill_layers:
    layer_start = time.time()
    half = min(space for _, _, space in passes) / 2
    cells = []
    for width, height, space in passes:
        cell = layout.create_cell(f"{fill_prefix}{name}_{width:g}x{height:g}")
        box = pya.Box(0, 0, units(width), units(height))
        cell.shapes(layout.layer(layer, filler_datatype)).insert(box)
        cells.append((cell, box.enlarged(units(space / 2), units(space / 2))))

    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(400, 400)
    processor.tile_border(space_trans + outline_margin, space_trans + outline_margin)
    processor.frame = frame.bbox().to_dtype(layout.dbu)
    inputs = {
        "drawn": [(layer, 0), (layer, 2)],
        "filler": [(layer, filler_datatype)],
        "nofill": [(layer, 23), (160, 0)],
        "trans": [(26, 0)],
    }
    # the processor keeps no reference: the regions must outlive execute
    regions = {}
    for input_name, layers in inputs.items():
        regions[input_name] = pya.Region()
        for number, datatype in layers:
            regions[input_name] += layer_region(number, datatype)
        processor.input(input_name, regions[input_name])
    regions["outlines"] = pad_outlines if layer in io_filler_layers else macro_outlines
    processor.input("outlines", regions["outlines"])
    processor.input("frame", frame)
    receiver = TileFill(cells)
    processor.output("fill", receiver)
    processor.var("drawn_size", units(space_drawn - half))
    processor.var("filler_size", units(space_drawn - half))
    processor.var("trans_size", units(space_trans - half))
    processor.var("outline_size", units(outline_margin - half))
    processor.queue("var blocked = drawn.sized(drawn_size) + filler.sized(filler_size) + "
                    "trans.sized(trans_size) + nofill + outlines.sized(outline_size); "
                    "_output(fill, (frame & _tile) - blocked)")
    processor.execute(f"fill {name}")

    # fill_region places each polygon's pattern where it fits best, off the manufacturing grid
    count = 0
    for cell, _ in cells:
        for instance in [parent.child_inst() for parent in cell.each_parent_inst()]:
            array = instance.cell_inst
            shift = array.trans.disp
            array.trans = pya.Trans(array.trans.rot, array.trans.is_mirror(),
                                    pya.Vector(snap(shift.x), snap(shift.y)))
            instance.cell_inst = array
            count += array.size()
    print(f"fill: {name} {count} boxes, {time.time() - layer_start:.0f} s")

# write beside the target and rename, since input and output can be one file
options = pya.SaveLayoutOptions()
options.format = "GDS2"
temporary = f"{out_path}.{os.getpid()}.tmp"
layout.write(temporary, options)
os.replace(temporary, out_path)

print(f"fill: {top.name} filled in {time.time() - start:.0f} s")
