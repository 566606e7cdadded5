# ============================================================================
# layout_picture.py: floorplan picture of the final layout
# ============================================================================

import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed here and the status given as a number.
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Final DEF without wiring
# ----------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = " ".join(os.environ[name] for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS")).split()
lefdef.read_lef_with_def = False
# The default mode leaves the cells empty when no layout is given for them,
# so their outlines are taken from the LEF views instead.
lefdef.macro_resolution_mode = 1
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.instance_property_name = 1
options.lefdef_config = lefdef

design = pya.Layout()
design.read(os.environ["DESIGN_DEF"], options)
top = design.top_cell()


def shapes_on(pattern):
    found = pya.Shapes()
    for index in design.layer_indexes():
        if re.fullmatch(pattern, design.get_info(index).name):
            found.insert(top.shapes(index))
    return found


die = pya.Region(shapes_on("OUTLINE")).bbox().to_dtype(design.dbu)
if die.empty():
    fail("no die area in the DEF")

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------
picture = pya.Layout()
picture.dbu = design.dbu
sketch = picture.create_cell("floorplan")
styles = []
font = pya.TextGenerator.default_generator()


def layer(name, fill, frame, pattern, width=1):
    number = len(styles) + 1
    styles.append((number, name, fill, frame, pattern, width))
    return sketch.shapes(picture.layer(number, 0, name))


# Text is drawn as polygons of the built-in font, because the view's own
# text can neither scale nor turn. Capitals stand 0.7 x size um high.
def label(shapes, text, x, y, size, upright=True):
    glyphs = font.text(text, picture.dbu, size)
    centre = glyphs.bbox().center()
    glyphs.move(-centre.x, -centre.y)
    if not upright:
        glyphs.transform(pya.Trans.R90)
    shapes.insert(glyphs.moved(round(x / picture.dbu), round(y / picture.dbu)))


def text_width(text, size):
    return font.text(text, picture.dbu, size).bbox().width() * picture.dbu


outline = layer("die", 0xffffff, 0x202020, 1, 2)
cells = layer("cells", 0xc4c9d2, 0xc4c9d2, 0)
macros = layer("macros", 0xf2d9a6, 0x7a5a1e, 0)
keepout = layer("keep-out", 0xd04040, 0xa02020, 5, 2)
names = layer("names", 0x202020, 0x202020, 0)

outline.insert(die)
label(names, f"{top.name}  {die.width():.3f} x {die.height():.3f} um",
      die.center().x, die.top + 5, 4)

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------
# Fillers, decaps and taps fill every row, so only the logic is drawn.
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
MACRO_NAMES = [(r"u_fetch\.g_ib\[(\d+)\]", "IB{}"), (r"u_fetch\.u_apply_bank", "AB0 apply"),
               (r"u_fetch\.u_write_bank", "AB1 write"), (r"u_context\.g_bank\[(\d+)\]", "CTX{}")]

macro_count = 0
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA") or PHYSICAL.match(cell.name):
        continue
    box = instance.dbbox()
    if box.empty():
        fail(f"no LEF outline for {cell.name}")
    if not cell.name.startswith("fake"):
        cells.insert(box)
        continue

    macros.insert(box)
    macro_count += 1
    name = instance.property(1).removesuffix(".u_macro")
    for pattern, short in MACRO_NAMES:
        found = re.match(pattern, name)
        if found:
            name = short.format(*found.groups())
            break
    label(names, name, box.center().x, box.center().y, 5,
          text_width(name, 5) < 0.8 * box.width())

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
corner = pya.Region(shapes_on(r"M\d\.BLK")).bbox().to_dtype(design.dbu)
if corner.empty():
    fail("no routing blockage in the DEF")
keepout.insert(corner)
label(names, "keep-out", corner.center().x, corner.center().y, 4)

# ----------------------------------------------------------------------------
# Pins by edge group
# ----------------------------------------------------------------------------
PIN_GROUPS = [("hit, nxt, hnd", r"(hit|nxt|hnd)_", 0x2060c0),
              ("dp", r"dp_", 0x1e8040),
              ("AHB", r"ahb_(?!hclk|hresetn)", 0x8030a0),
              ("test, clocks", r"(test_|core_|ahb_hclk|ahb_hresetn)", 0xc05a10)]
TICK = 3.0

groups = {name: [] for name, _, _ in PIN_GROUPS}
for shape in shapes_on(r".*\.LABEL").each():
    if shape.text_string in ("VDD", "VSS"):
        continue
    for name, pattern, _ in PIN_GROUPS:
        if re.match(pattern, shape.text_string):
            groups[name].append(shape.text.position().to_dtype(design.dbu))
            break
    else:
        fail(f"pin {shape.text_string} is in no edge group")

for name, _, color in PIN_GROUPS:
    ticks = layer(name, color, color, 0)
    edges = {}
    for point in groups[name]:
        gaps = {"W": point.x - die.left, "E": die.right - point.x,
                "S": point.y - die.bottom, "N": die.top - point.y}
        edge = min(gaps, key=gaps.get)
        edges.setdefault(edge, []).append(point)
        if edge in "WE":
            x = die.left - TICK if edge == "W" else die.right
            ticks.insert(pya.DBox(x, point.y - 0.1, x + TICK, point.y + 0.1))
        else:
            y = die.bottom - TICK if edge == "S" else die.top
            ticks.insert(pya.DBox(point.x - 0.1, y, point.x + 0.1, y + TICK))

    for edge, points in edges.items():
        along = [point.y if edge in "WE" else point.x for point in points]
        middle = (min(along) + max(along)) / 2
        text = f"{name} ({len(points)})"
        if edge == "W":
            label(ticks, text, die.left - TICK - 4, middle, 4.5, False)
        elif edge == "E":
            label(ticks, text, die.right + TICK + 4, middle, 4.5, False)
        elif edge == "S":
            label(ticks, text, middle, die.bottom - TICK - 4, 4.5)
        else:
            label(ticks, text, middle, die.top + TICK + 4, 4.5)

# ----------------------------------------------------------------------------
# Spares that an ECO used
# ----------------------------------------------------------------------------
# ECO_SPARES names the ECO's list of used spares. Each one is marked by a
# ring, since a cell is under a pixel at this scale.
if os.environ.get("ECO_SPARES"):
    used = set()
    with open(os.environ["ECO_SPARES"]) as listing:
        for row in listing.read().splitlines()[1:]:
            if row.strip():
                used.add(row.split(",")[0])
    rings = layer("ECO spares", 0xe02020, 0xe02020, 0)
    found = 0
    for instance in top.each_inst():
        if instance.property(1) in used:
            centre = instance.dbbox().center()
            ring = pya.DPolygon.ellipse(pya.DBox(centre.x - 2.5, centre.y - 2.5, centre.x + 2.5, centre.y + 2.5), 24)
            inner = pya.DPolygon.ellipse(pya.DBox(centre.x - 1.7, centre.y - 1.7, centre.x + 1.7, centre.y + 1.7), 24)
            region = pya.Region(ring.to_itype(picture.dbu)) - pya.Region(inner.to_itype(picture.dbu))
            rings.insert(region)
            found += 1
    if found != len(used):
        fail(f"{len(used) - found} used spares of {os.environ['ECO_SPARES']} are not in the DEF")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, name, fill, frame, pattern, width in styles:
    style = pya.LayerPropertiesNode()
    style.source = f"{number}/0"
    style.name = name
    style.fill_color = fill
    style.frame_color = frame
    style.dither_pattern = pattern
    style.width = width
    view.insert_layer(view.end_layers(), style)

width = int(os.environ["PICTURE_WIDTH"])
frame = pya.DBox(die.left - TICK - 8, die.bottom - TICK - 8, die.right + TICK + 8, die.top + 9)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(os.environ["PICTURE"], width, height, 0, 3, 0, frame, False)
print(f"layout_picture: wrote {os.environ['PICTURE']}, {width} x {height} px, "
      f"{macro_count} macros, {sum(len(points) for points in groups.values())} pins")
