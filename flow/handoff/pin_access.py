import re
import sys

# The layout tool's abstract keeps the metal of a strip along the die's edges
# as drawn, but writes every shape there as an obstruction, the wire that
# leaves each pin included, so an obstruction lies over every pin. Here each
# shape that touches a signal pin on its layer, or touches such a shape in
# turn, joins that pin's port instead. Layers named as open keep no
# obstruction: they carry the supply pins and nothing else.


def fail(message):
    print(f"pin access: {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: pin_access.py LEF_IN LEF_OUT STRIP_UM [OPEN_LAYER ...]")
lef_in, lef_out, strip = sys.argv[1], sys.argv[2], float(sys.argv[3])
open_layers = sys.argv[4:]
SCALE = 1000  # LEF microns to nanometres


def parse_rect(line):
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if not match:
        return None
    return tuple(int(round(float(value) * SCALE)) for value in match.groups())


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def um(value):
    return f"{value / SCALE:.3f}".rstrip("0").rstrip(".")


with open(lef_in) as handle:
    lines = handle.read().split("\n")

# PINS
pins = {}
port_end = {}
supply = set()
pin = None
layer = None
obstruction_start = None
for number, line in enumerate(lines):
    text = line.strip()
    if text == "OBS":
        obstruction_start = number
        break
    match = re.match(r"PIN\s+(\S+)$", text)
    if match:
        pin = match.group(1)
        continue
    if pin is None:
        continue
    if text == f"END {pin}":
        pin = None
        continue
    if re.match(r"USE\s+(POWER|GROUND)", text):
        supply.add(pin)
    match = re.match(r"LAYER\s+(\S+)\s*;", text)
    if match:
        layer = match.group(1)
    rect = parse_rect(line)
    if rect:
        pins.setdefault(pin, []).append((layer, rect))
    if text == "END":
        port_end[pin] = number
if obstruction_start is None:
    fail(f"{lef_in} has no obstruction section")
signal_pins = {name: shapes for name, shapes in pins.items() if name not in supply}
if not signal_pins:
    fail(f"{lef_in} has no signal pins")

# OBSTRUCTIONS
obstructions = []
layer = None
for line in lines[obstruction_start + 1:]:
    text = line.strip()
    if text == "END":
        break
    match = re.match(r"LAYER\s+(\S+)\s*;", text)
    if match:
        layer = match.group(1)
        continue
    rect = parse_rect(line)
    if rect is None:
        fail(f"unexpected line in the obstructions: {text}")
    obstructions.append((layer, rect))

# SHAPES THAT JOIN A PIN
# Only shapes within the strip are candidates; the boxes that close the rest
# of the die are wider than the strip both ways.
limit = int(round(strip * SCALE))
candidates = [index for index, (layer, rect) in enumerate(obstructions)
              if layer not in open_layers and (rect[2] - rect[0] <= limit or rect[3] - rect[1] <= limit)]
owner = {}
for name, shapes in signal_pins.items():
    reached = list(shapes)
    while reached:
        pin_layer, pin_rect = reached.pop()
        for index in candidates:
            layer, rect = obstructions[index]
            if layer != pin_layer or not touches(rect, pin_rect):
                continue
            if index in owner:
                if owner[index] != name:
                    fail(f"a {layer} shape at {rect} touches both {owner[index]} and {name}")
                continue
            owner[index] = name
            reached.append((layer, rect))
for name, shapes in signal_pins.items():
    if name not in port_end:
        fail(f"pin {name} has no port")
    for pin_layer, pin_rect in shapes:
        if not any(obstructions[index][0] == pin_layer for index, owned in owner.items() if owned == name) \
                and any(layer == pin_layer and touches(rect, pin_rect) for layer, rect in obstructions):
            fail(f"pin {name} stays under an obstruction on {pin_layer}")

# REWRITE
joined = {}
for index, name in owner.items():
    joined.setdefault(name, []).append(obstructions[index])
ends = {number: name for name, number in port_end.items()}
output = []
for number, line in enumerate(lines[:obstruction_start]):
    name = ends.get(number)
    if name in joined:
        for layer in sorted({layer for layer, _ in joined[name]}):
            output.append(f"      LAYER {layer} ;")
            for shape_layer, rect in sorted(joined[name]):
                if shape_layer == layer:
                    output.append(f"        RECT  {' '.join(um(value) for value in rect)} ;")
    output.append(line)
output.append("  OBS")
kept = 0
for layer in dict.fromkeys(layer for layer, _ in obstructions):
    if layer in open_layers:
        continue
    rects = [rect for index, (shape_layer, rect) in enumerate(obstructions) if shape_layer == layer and index not in owner]
    if rects:
        output.append(f"    LAYER {layer} ;")
        output.extend(f"     RECT  {' '.join(um(value) for value in rect)} ;" for rect in rects)
        kept += len(rects)
end = next(number for number in range(obstruction_start + 1, len(lines)) if lines[number].strip() == "END")
output.extend(lines[end:])

with open(lef_out, "w") as handle:
    handle.write("\n".join(output))
print(f"pin access: {len(signal_pins)} signal pins, {len(owner)} shapes joined to {len(joined)} of them, "
      f"{kept} obstructions kept, layers left open: {' '.join(open_layers) or 'none'}")
