import math
import os
import re
import pya

# READ
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = 1
lefdef.pin_property_name = 1
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
design = pya.Layout()
design.read(os.environ["IMAGE_DEF"], options)
top = design.top_cell()
die = top.bbox()

# PIN GROUPS
# Pins are grouped by bus on each side of the die, and supply pins, which reach no edge, are left out.
groups = {}
for index in design.layer_indexes():
    if not design.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        distance = {"west": box.left - die.left, "east": die.right - box.right,
                    "south": box.bottom - die.bottom, "north": die.top - box.top}
        side = min(distance, key=distance.get)
        if distance[side] <= 0:
            tokens = re.sub(r"(\[.*|_n)$", "", str(shape.property(1))).split("_")
            bus = "_".join(tokens[:2] if len(tokens) > 2 else tokens[:1])
            groups.setdefault((side, bus), []).append(box.center())

# SCALE
# Sizes are set in pixels, so labels read the same on the top and on a partition. A label character is
# taken as 10 pixels wide.
longest = max([len(bus) for side, bus in groups if side in ("west", "east")], default=0)
width, margin_x, margin_y, legend = 900, max(120, 44 + 10 * longest), 58, 26
scale = die.width() / (width - 2 * margin_x)
height = round(die.height() / scale) + 2 * margin_y + legend


def pixels(count):
    return round(count * scale)


# LAYERS
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
styles = []


def layer(name, frame, fill, pattern):
    styles.append((name, frame, fill, pattern))
    return canvas.shapes(picture.layer(len(styles), 0, name))


def label(string, x, y, halign, valign, size=11):
    text = pya.Text(string, x, y)
    text.size, text.font, text.halign, text.valign = pixels(size), 2, halign, valign
    labels.insert(text)


blocks = layer("blocks", 0x2b2b2b, 0x2b2b2b, 0)
metal_colours = {1: 0x9e9e9e, 2: 0x2979ff, 3: 0x00c853, 4: 0xff9100, 5: 0xd500f9, 6: 0x00e5ff, 7: 0xffea00}
metals = {}
for index in design.layer_indexes():
    match = re.fullmatch(r"M(\d)", design.get_info(index).name)
    if match and int(match.group(1)) in metal_colours and not top.shapes(index).is_empty():
        metals[int(match.group(1))] = index
wires = {number: layer(f"M{number}", metal_colours[number], metal_colours[number], 0) for number in sorted(metals)}
cells = layer("cells", 0xfff3e0, 0xfff3e0, 2)
outlines = layer("outlines", 0xbdbdbd, 0xbdbdbd, 1)
outlines.insert(die)
labels = layer("labels", 0x101010, 0x101010, 1)

# CELLS AND MACROS
# Fillers, decaps and taps are left out, so the placed logic shows. Cells closer than a pixel are joined.
placed = pya.Region()
for instance in top.each_inst():
    master = instance.cell
    if master.name.startswith("VIA") or re.match(r"FILLER|DECAP|TAPCELL", master.name):
        continue
    box = instance.bbox()
    if master.bbox().height() > 10 / design.dbu:
        blocks.insert(box)
        outlines.insert(box)
        name = instance.property(1) or master.name
        if pixels(10 * max(len(name), len(master.name))) < box.width():
            label(f"{name}\n{master.name}", box.center().x, box.center().y,
                  pya.Text.HAlignCenter, pya.Text.VAlignCenter, 12)
    else:
        placed.insert(box)
cells.insert(placed.sized(pixels(1)).sized(-pixels(1)))

# ROUTING
for number, index in metals.items():
    wires[number].insert(top.shapes(index))

# PINS
# A pin is a few tens of nanometres wide, so each is drawn as a tick out of the die edge and coloured by bus.
tick, thick, leader = pixels(16), pixels(1), pixels(12)
sides = {}
for (side, bus), points in groups.items():
    across = side in ("west", "east")
    sides.setdefault(side, []).append((sum(point.y if across else point.x for point in points) / len(points), bus))
palette = (0xff5252, 0xffffff, 0xffd740, 0x69f0ae)
colours = {(side, bus): palette[number % len(palette)]
           for side, buses in sides.items() for number, (_, bus) in enumerate(sorted(buses))}
# Buses with fewer pins are drawn last, so a small bus beside a wide one stays visible.
order = sorted(groups, key=lambda key: -len(groups[key]))
pin_layers = {key: layer("pins", colours[key], colours[key], 0) for key in order}
for side, sign in (("west", -1), ("east", 1), ("south", -1), ("north", 1)):
    across = side in ("west", "east")
    edge = {"west": die.left, "east": die.right, "south": die.bottom, "north": die.top}[side]
    buses = sorted(sides.get(side, []))
    if not buses:
        continue

    # label slots
    rows = 1 if across or sum(16 + 10 * len(bus) for _, bus in buses) < width - 20 else 2
    slots = []
    for number, (centre, bus) in enumerate(buses):
        slot = centre
        if number >= rows:
            gap = pixels(15) if across else pixels(16 + 5 * (len(bus) + len(buses[number - rows][1])))
            slot = max(slot, slots[number - rows] + gap)
        slots.append(max(slot, slots[-1] + pixels(8)) if slots else slot)
    shift = sum(centre for centre, _ in buses) / len(buses) - sum(slots) / len(slots)
    lower = die.bottom if across else die.left - pixels(margin_x - 4 - 5 * len(buses[0][1]))
    upper = die.top if across else die.right + pixels(margin_x - 4 - 5 * len(buses[-1][1]))
    shift = min(max(shift, lower - slots[0]), upper - slots[-1])

    # ticks, leaders and labels
    for number, ((centre, bus), slot) in enumerate(zip(buses, slots)):
        shapes = pin_layers[(side, bus)]
        for point in groups[(side, bus)]:
            along = point.y if across else point.x
            ends = sorted((edge, edge + sign * tick))
            shapes.insert(pya.Box(ends[0], along - thick, ends[1], along + thick) if across
                          else pya.Box(along - thick, ends[0], along + thick, ends[1]))
        slot, centre = round(slot + shift), round(centre)
        outer = edge + sign * (tick + leader + pixels(14) * (number % rows))
        if across:
            shapes.insert(pya.Path([pya.Point(edge + sign * tick, centre), pya.Point(outer, slot)], 0))
            label(bus, outer + sign * pixels(3), slot, pya.Text.HAlignRight if sign < 0 else pya.Text.HAlignLeft,
                  pya.Text.VAlignCenter)
        else:
            shapes.insert(pya.Path([pya.Point(centre, edge + sign * tick), pya.Point(slot, outer)], 0))
            label(bus, slot, outer + sign * pixels(2), pya.Text.HAlignCenter,
                  pya.Text.VAlignTop if sign < 0 else pya.Text.VAlignBottom)

# LEGEND AND SCALE
row = die.bottom - pixels(margin_y + legend // 2)
x = die.left - pixels(margin_x - 10)
for name, shapes in [("blocks", blocks), ("cells", cells)] + [(f"M{number}", wires[number]) for number in wires]:
    swatch = pya.Box(x, row - pixels(5), x + pixels(16), row + pixels(5))
    shapes.insert(swatch)
    outlines.insert(swatch)
    label(name, x + pixels(20), row, pya.Text.HAlignLeft, pya.Text.VAlignCenter)
    x += pixels(36 + 10 * len(name))
decade = 10 ** math.floor(math.log10(die.width() * design.dbu / 6))
bar = max(step * decade for step in (1, 2, 5) if step * decade <= die.width() * design.dbu / 6)
right = die.right + pixels(margin_x - 10)
outlines.insert(pya.Box(right - round(bar / design.dbu), row - pixels(2), right, row + pixels(2)))
label(f"{bar:g} um", right - round(bar / design.dbu) - pixels(6), row, pya.Text.HAlignRight, pya.Text.VAlignCenter)

# PICTURE
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, (name, frame, fill, pattern) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.frame_color, properties.fill_color, properties.dither_pattern = frame, fill, pattern
    view.insert_layer(view.end_layers(), properties)
# Text takes its own colour, because the label layer's frame colour marks every text origin with a dot.
view.set_config("background-color", "#101010")
view.set_config("text-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()
frame = pya.Box(die.left - pixels(margin_x), die.bottom - pixels(margin_y + legend),
                die.right + pixels(margin_x), die.top + pixels(margin_y))
view.zoom_box(pya.DBox(frame) * design.dbu)
view.save_image(os.environ["IMAGE_PNG"], width, height)
