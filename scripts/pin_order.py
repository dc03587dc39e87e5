#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

EDGES = ["west", "east", "north", "south"]
COLUMNS = ["port", "direction", "edge", "order", "layer", "x_um", "y_um"]

# DEF orientation as a map of a shape's offset from the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# DEF READING
def read_def(path, wiring=False):
    """Units, die, instances of each master, pins and, with wiring, the layers that carry wires."""
    layout = {"units": None, "die": None, "design": None, "pins": {}, "masters": {}, "layers": set()}
    section = None
    ended = set()
    statement = []
    wire_layer = re.compile(r"(?:\bROUTED|\bNEW|\bFIXED|\bCOVER|\bSHIELD\s+\S+)\s+(\w+)\s")
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    layout["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "PINS":
                    section = "PINS"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    if not wiring:
                        if words[0] == "NETS":
                            break
                        section = "SKIP"
                    else:
                        section = "WIRES"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = None
                ended.add(words[1])
                if words[1] == "NETS":
                    break
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    layout["masters"][words[2]] = layout["masters"].get(words[2], 0) + 1
            elif section == "PINS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    add_pin(layout["pins"], " ".join(statement), path)
                    statement = []
            elif section == "WIRES":
                layout["layers"].update(wire_layer.findall(line + " "))
                layout["layers"].update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\w+)", line))
    for key in ("units", "die", "design"):
        if layout[key] is None:
            raise Unreadable(f"{path}: no {key.upper()} statement")
    for name in ["COMPONENTS", "PINS"] + (["SPECIALNETS", "NETS"] if wiring else []):
        if name not in ended:
            raise Unreadable(f"{path}: no complete {name} section")
    return layout


def add_pin(pins, text, path):
    name = re.match(r"\s*-\s+(\S+)", text)
    if not name:
        raise Unreadable(f"{path}: pin statement not understood: {text[:80]}")
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    if direction:
        pin["direction"] = direction[1]
    if use:
        pin["use"] = use[1]
    if re.search(r"\+\s*(?:POLYGON|VIA)\b", text):
        raise Unreadable(f"{path}: pin {name[1]} has a polygon or via, which is not read")
    for port in re.split(r"\+\s*PORT\b", text):
        layers = re.findall(r"\+\s*LAYER\s+(\w+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not layers:
            continue
        if len(places) != 1 or places[0][2] not in ORIENTATIONS:
            raise Unreadable(f"{path}: pin {name[1]} has no single placement")
        x0, y0, orientation = int(places[0][0]), int(places[0][1]), places[0][2]
        for layer, *corners in layers:
            x1, y1, x2, y2 = map(int, corners)
            ax, ay = ORIENTATIONS[orientation](x1, y1)
            bx, by = ORIENTATIONS[orientation](x2, y2)
            pin["shapes"].add((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    if not pin["shapes"]:
        raise Unreadable(f"{path}: pin {name[1]} has no shape")
    pins[name[1]] = pin


# PIN ORDER
def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    found = [edge for edge, touches in zip(EDGES, (x1 == die[0], x2 == die[2], y2 == die[3], y1 == die[1])) if touches]
    return found[0] if len(found) == 1 else None


def microns(doubled, units):
    value = Decimal(doubled) / Decimal(2 * units)
    rounded = value.quantize(Decimal("0.001"))
    return f"{rounded if rounded == value else value.normalize():f}"


def order_rows(layout):
    """Signal pins by edge, north to south on the sides and west to east on the north and south edges."""
    units, die = layout["units"], layout["die"]
    rows, stray = {edge: [] for edge in EDGES}, []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = sorted(pin["shapes"])
        edge = edge_of(shapes[0], die) if len(shapes) == 1 else None
        if edge is None:
            stray.append(name)
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        rows[edge].append({"port": name, "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
                           "x2": x1 + x2, "y2": y1 + y2})
    for edge, found in rows.items():
        if edge in ("west", "east"):
            found.sort(key=lambda row: (-row["y2"], row["port"]))
        else:
            found.sort(key=lambda row: (row["x2"], row["port"]))
        for index, row in enumerate(found, 1):
            row["order"] = index
            row["x_um"] = microns(row["x2"], units)
            row["y_um"] = microns(row["y2"], units)
    return [row for edge in EDGES for row in rows[edge]], stray


def main():
    parser = argparse.ArgumentParser(description="Pin order of a routed block, from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="views-physical")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
    except Unreadable as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 2
    rows, stray = order_rows(layout)
    if stray:
        print(f"pin_order: {len(stray)} ports not on one die edge, such as {', '.join(sorted(stray)[:5])}",
              file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/pin_order.py (make {args.target})\n")
        out.write(",".join(COLUMNS) + "\n")
        for row in rows:
            out.write(",".join(str(row[column]) for column in COLUMNS) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
