import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The layout tool's abstract covers each layer over the whole outline, pins
# included, and the top's router then cannot reach them. Here M5 is opened in
# a strip along the south edge, where the pins are: the slice's own M5 shapes
# there are obstructions, except those that touch a pin, which join that pin's
# port so that other nets keep clear of them. M4 and M6 stay covered down to
# the edge, so each pin is reached on M5 along its own track from outside.
# Whatever the slice's GDS draws outside its outline becomes an obstruction
# too. KLayout's -rd options give lyt, lef_in, gds, lef_out and strip (um).
STRIP = float(strip)
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5"]
MAX_OUTSIDE_RECTS = 200  # more shapes than this outside a side are joined into one box


def fail(message):
    print(f"pin edge: {message}")
    sys.exit(1)


# LAYER NUMBERS
# The LEF/DEF layer map in the platform's technology file names each layer's
# GDS layer and datatype. Drawn shapes and pin shapes both count.
tech = ElementTree.parse(lyt).getroot()
layer_map = {}
for entry in tech.iter("layer-map"):
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", entry.text or ""):
        layer_map[name] = (int(layer), int(datatype))
for name in ROUTING_LAYERS + CUT_LAYERS:
    if name not in layer_map:
        fail(f"the technology file maps no GDS layer for {name}")

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def region(name):
    result = db.Region()
    for purpose in (name, name + ".PIN"):
        if purpose in layer_map:
            index = layout.find_layer(*layer_map[purpose])
            if index is not None:
                result += db.Region(top.begin_shapes_rec(index))
    return result.merged()


def to_dbu(value):
    return int(round(float(value) / dbu))


def um(value):
    return f"{value * dbu:.4f}".rstrip("0").rstrip(".")


def rect_line(box, indent):
    return f"{indent}RECT  {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"


def boxes(shapes):
    """Rectangles that tile the merged shapes exactly."""
    result = []
    for polygon in shapes.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not part.is_box():
                fail(f"a shape at {part.bbox()} is not made of rectangles")
            result.append(part.bbox())
    return result


# THE ABSTRACT
with open(lef_in) as handle:
    lines = handle.read().split("\n")
size = None
for line in lines:
    match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
    if match:
        size = (to_dbu(match.group(1)), to_dbu(match.group(2)))
        break
if size is None:
    fail(f"{lef_in} has no SIZE")
outline = db.Box(0, 0, size[0], size[1])
strip_box = db.Box(0, 0, size[0], to_dbu(STRIP))

# Signal pins, with their shapes and the line that ends each port.
pins = {}
pin = None
layer = None
port_end = {}
for number, line in enumerate(lines):
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        pin = match.group(1)
        continue
    if re.match(r"\s*END\s+" + re.escape(pin or "\0") + r"\s*$", line):
        pin = None
        continue
    if pin is None:
        continue
    if re.match(r"\s*USE\s+(POWER|GROUND)", line):
        pin = None
        continue
    match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if match:
        layer = match.group(1)
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if match:
        box = db.Box(*(to_dbu(value) for value in match.groups()))
        pins.setdefault(pin, []).append((layer, box))
    if line.strip() == "END" and pin in pins:
        port_end[pin] = number
if not pins:
    fail(f"{lef_in} has no signal pins")
for name, shapes in pins.items():
    for layer_name, box in shapes:
        if layer_name != "M5" or box.bottom != 0:
            fail(f"pin {name} is not on M5 at the south edge ({layer_name} {box})")

# OBSTRUCTIONS IN THE STRIP
m5 = region("M5")
m5_strip = (m5 & db.Region(strip_box)).merged()
pin_region = db.Region([box for shapes in pins.values() for _, box in shapes])
own = m5_strip.interacting(pin_region)
others = m5_strip.not_interacting(pin_region)
extra_port = {}
for name, shapes in pins.items():
    pin_boxes = db.Region([box for _, box in shapes])
    if (m5_strip & pin_boxes).is_empty():
        fail(f"pin {name} has no M5 shape in the slice's layout")
    wires = own.interacting(pin_boxes) - pin_boxes
    extra_port[name] = boxes(wires)
    touching = own.interacting(pin_boxes)
    if touching.interacting(pin_region - pin_boxes).count():
        fail(f"pin {name} touches the metal of another pin within the strip")

# SHAPES OUTSIDE THE OUTLINE
outside = {}
for name in ROUTING_LAYERS + CUT_LAYERS:
    shapes = region(name) - db.Region(outline)
    if shapes.is_empty():
        continue
    result = []
    sides = {
        "south": db.Box(-10 ** 6, -10 ** 6, size[0] + 10 ** 6, 0),
        "north": db.Box(-10 ** 6, size[1], size[0] + 10 ** 6, size[1] + 10 ** 6),
        "west": db.Box(-10 ** 6, 0, 0, size[1]),
        "east": db.Box(size[0], 0, size[0] + 10 ** 6, size[1]),
    }
    for side in sides.values():
        part = (shapes & db.Region(side)).merged()
        if part.is_empty():
            continue
        if part.count() > MAX_OUTSIDE_RECTS:
            result.append(part.bbox())
        else:
            result.extend(boxes(part))
    outside[name] = result

# REWRITE
# Pin ports gain their own wires in the strip; the obstruction section is
# written anew.
output = []
port_of_end = {end: name for name, end in port_end.items()}
obstruction_start = None
for number, line in enumerate(lines):
    if line.strip() == "OBS":
        obstruction_start = number
        break
    name = port_of_end.get(number)
    if name and extra_port[name]:
        output.append("      LAYER M5 ;")
        output.extend(rect_line(box, "        ") for box in extra_port[name])
    output.append(line)
if obstruction_start is None:
    fail(f"{lef_in} has no obstruction section")

obstructed_layers = []
for line in lines[obstruction_start:]:
    match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if match and match.group(1) not in obstructed_layers:
        obstructed_layers.append(match.group(1))
for name in ["M1", "M2", "M3", "M4", "M5", "M6"]:
    if name not in obstructed_layers:
        fail(f"the abstract does not obstruct {name}")

output.append("  OBS")
for name in obstructed_layers:
    output.append(f"    LAYER {name} ;")
    if name == "M5":
        output.append(rect_line(db.Box(0, strip_box.top, size[0], size[1]), "     "))
        output.extend(rect_line(box, "     ") for box in boxes(others))
    else:
        output.append(rect_line(outline, "     "))
    output.extend(rect_line(box, "     ") for box in outside.get(name, []))
for name in CUT_LAYERS:
    if outside.get(name):
        output.append(f"    LAYER {name} ;")
        output.extend(rect_line(box, "     ") for box in outside[name])
output.append("  END")
output.append("END qt_slice")
output.append("")
output.append("END LIBRARY")

with open(lef_out, "w") as handle:
    handle.write("\n".join(output))
extra = sum(len(boxes_of_pin) for boxes_of_pin in extra_port.values())
print(f"pin edge: {len(pins)} pins, {extra} wire shapes added to them, "
      f"{len(boxes(others))} other M5 shapes obstructed in the {STRIP} um strip, "
      f"{sum(len(v) for v in outside.values())} shapes outside the outline on "
      f"{len(outside)} layers")
