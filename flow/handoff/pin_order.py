import csv
import re
import sys

# Orientation of a placed pin, as a map of its port rectangle's corners.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}
EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    print(f"pin order: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: pin_order.py DEF CSV")
def_file, csv_file = sys.argv[1:]

# PINS SECTION
units = None
die = None
entries = []
with open(def_file) as handle:
    inside = False
    for line in handle:
        text = line.strip()
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            die = [int(value) for value in match.groups()]
        if text.startswith("PINS "):
            inside = True
            continue
        if text == "END PINS":
            break
        if inside:
            if text.startswith("- "):
                entries.append(text)
            elif entries:
                entries[-1] += " " + text
if units is None or die is None:
    fail(f"{def_file} gives no units or die area")
if not entries:
    fail(f"{def_file} has no pins")

# EDGE, LAYER AND POSITION
pins = []
for entry in entries:
    name = entry.split()[1]
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not (direction and layer and place):
        fail(f"pin {name} has no direction, shape or placement")
    if len(re.findall(r"\+ LAYER", entry)) > 1:
        fail(f"pin {name} has more than one shape")
    origin_x, origin_y = int(place.group(1)), int(place.group(2))
    turn = ORIENTATIONS[place.group(3)]
    corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
    left = origin_x + min(corner[0] for corner in corners)
    right = origin_x + max(corner[0] for corner in corners)
    bottom = origin_y + min(corner[1] for corner in corners)
    top = origin_y + max(corner[1] for corner in corners)
    touching = [edge for edge, hit in (
        ("west", left <= die[0]), ("east", right >= die[2]),
        ("south", bottom <= die[1]), ("north", top >= die[3])) if hit]
    if len(touching) != 1:
        fail(f"pin {name} touches {len(touching)} edges of the die ({left} {bottom} {right} {top})")
    pins.append({
        "pin": name,
        "direction": direction.group(1).lower(),
        "edge": touching[0],
        "layer": layer.group(1),
        "x": (left + right) / 2 / units,
        "y": (bottom + top) / 2 / units,
    })

# ORDER ALONG EACH EDGE
# West and east count from south to north, north and south from west to east.
rows = []
for edge in EDGE_ORDER:
    along = "y" if edge in ("west", "east") else "x"
    on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin[along], pin["pin"]))
    for number, pin in enumerate(on_edge):
        rows.append([pin["pin"], pin["direction"], edge, number, pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])

with open(csv_file, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
    writer.writerows(rows)
counts = ", ".join(f"{sum(1 for pin in pins if pin['edge'] == edge)} {edge}" for edge in EDGE_ORDER)
print(f"pin order: {len(pins)} signal pins ({counts}) in {csv_file}")
