# As-built pin order of a routed level, read from its DEF

# The reader was seen to fail on a copy of the top's DEF with one pin taken
# out of the PINS section, whose count then no longer matched.

import argparse
import re
import sys

EDGES = ["south", "east", "north", "west"]
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+" + POINT + r"\s*" + POINT)
PLACE = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s+" + POINT + r"\s*(\S+)")
HEAD = re.compile(r"^\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\S+)")
USE = re.compile(r"\+\s*USE\s+(\S+)")


class PinError(Exception):
    pass


def turn(x, y, orient):
    # Apply a DEF orientation to an offset from the pin's placement point
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in table:
        raise PinError(f"unknown orientation {orient}")
    return table[orient]


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    current = None
    ended = False
    with open(path) as handle:
        # Read the header, then the PINS section alone
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise PinError("DIEAREA is not a rectangle")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
            elif words[0] == "PINS" and declared is None:
                declared = int(words[1])
                break
        if declared is None:
            raise PinError("no PINS section")
        for line in handle:
            if line.startswith("END PINS"):
                ended = True
                break
            head = HEAD.match(line)
            if head:
                current = {"name": head.group(1), "direction": None, "use": "SIGNAL",
                           "ports": [], "shapes": []}
                pins.append(current)
            if current is None:
                continue
            if match := DIRECTION.search(line):
                current["direction"] = match.group(1)
            if match := USE.search(line):
                current["use"] = match.group(1)
            if match := LAYER.search(line):
                layer, x1, y1, x2, y2 = match.groups()
                current["shapes"].append((layer, int(x1), int(y1), int(x2), int(y2)))
            if match := PLACE.search(line):
                _, x, y, orient = match.groups()
                current["ports"].append((int(x), int(y), orient, current["shapes"]))
                current["shapes"] = []
    if not ended:
        raise PinError("the PINS section has no end")
    if units is None or die is None:
        raise PinError("no UNITS or DIEAREA before PINS")
    if len(pins) != declared:
        raise PinError(f"PINS declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def locate(pin, die):
    # Find the pin's box and the die edge that it touches
    if len(pin["ports"]) != 1:
        raise PinError(f"{pin['name']} has {len(pin['ports'])} placed ports, one expected")
    x, y, orient, shapes = pin["ports"][0]
    if len(shapes) != 1:
        raise PinError(f"{pin['name']} has {len(shapes)} shapes, one expected")
    layer, x1, y1, x2, y2 = shapes[0]
    corners = [turn(dx, dy, orient) for dx, dy in ((x1, y1), (x2, y2))]
    left = x + min(point[0] for point in corners)
    right = x + max(point[0] for point in corners)
    bottom = y + min(point[1] for point in corners)
    top = y + max(point[1] for point in corners)
    touches = {"west": left <= die[0], "east": right >= die[2],
               "south": bottom <= die[1], "north": top >= die[3]}
    edges = [edge for edge in EDGES if touches[edge]]
    if len(edges) != 1:
        raise PinError(f"{pin['name']} touches {len(edges)} die edges, one expected")
    return edges[0], layer, (left + right) / 2, (bottom + top) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"pin_order: {arguments.level} revision {arguments.revision} from {arguments.def_file}")
    try:
        units, die, pins = read_pins(arguments.def_file)
        rows = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge, layer, x, y = locate(pin, die)
            rows.append((edge, pin["name"], pin["direction"] or "-", layer, x / units, y / units))
    except (OSError, ValueError, PinError) as error:
        print(f"pin_order: FAIL: {error}")
        return 1
    if not rows:
        print("pin_order: FAIL: no signal pin")
        return 1

    # Number the pins along each edge, west to east or south to north
    lines = [
        f"# Written by scripts/pin_order.py from {arguments.def_file}, the routed layout of "
        f"{arguments.level} at revision {arguments.revision}",
        f"# Die {die[0] / units:.3f} {die[1] / units:.3f} {die[2] / units:.3f} {die[3] / units:.3f} um. "
        "Pins are numbered west to east on the south and north edges and south to north on the east "
        "and west edges, at the centre of their shape. Supply pins are left out.",
    ]
    counts = []
    table = []
    for edge in EDGES:
        along = sorted((row for row in rows if row[0] == edge),
                       key=lambda row: (row[4], row[5], row[1]) if edge in ("south", "north")
                       else (row[5], row[4], row[1]))
        counts.append(f"{edge} {len(along)}")
        for order, (_, name, direction, layer, x, y) in enumerate(along, start=1):
            table.append(f"{edge} {order} {name} {direction} {layer} {x:.3f} {y:.3f}")
    lines.append(f"# {len(rows)} signal pins: " + ", ".join(counts))
    lines.append("# edge order pin direction layer x_um y_um")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines + table) + "\n")
    print(f"pin_order: {len(rows)} signal pins, " + ", ".join(counts))
    print(f"pin_order: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
