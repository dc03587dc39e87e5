#!/usr/bin/env python3
import argparse
import csv
import filecmp
import re
import sys
import traceback

from pin_order import COLUMNS, EDGES, Unreadable, order_rows, read_def

ADAPTERS = ["lane0", "lane1", "lane2", "pcie", "usb3", "dp"]
CONTROL = ["core_clk", "hclk", "scan_clk", "core_rst_n", "hresetn", "sync_strobe", "lane_phase", "prot_phase"]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
SHOWN = 6


class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        self.failed += not passed


def some(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# GEOMETRY
def union_area(rectangles):
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right and r[1] < r[3])
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# LEF READING
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = text.replace(";", " ; ").split()
    lef = {"units": None, "macros": {}}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if word == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = int(words[2])
            position += 2
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}}
            lef["macros"][name] = macro
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                    macro["pins"][pin_name] = pin
                    while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            position = read_shapes(tokens, position, pin["shapes"], path)
                        else:
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                    position += 2
                elif tokens[position] == "OBS":
                    shapes = set()
                    position = read_shapes(tokens, position + 1, shapes, path)
                    for layer, *rectangle in shapes:
                        macro["obs"].setdefault(layer, []).append(tuple(rectangle))
                else:
                    words = statement()
                    if words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
            position += 2
        elif word == "END" and tokens[position + 1] == "LIBRARY":
            break
        else:
            statement()
    if lef["units"] is None or not lef["macros"]:
        raise Unreadable(f"{path}: no UNITS or no MACRO")
    return lef


def read_shapes(tokens, position, shapes, path):
    layer = None
    while tokens[position] != "END":
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None:
                raise Unreadable(f"{path}: RECT not understood: {' '.join(words)}")
            shapes.add((layer, *[float(value) for value in values]))
        elif words[0] in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}: {words[0]} shapes are not read")
    return position + 1


def to_units(value, units):
    scaled = value * units
    return round(scaled) if abs(scaled - round(scaled)) < 1e-6 else scaled


def routing_layers(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    layers = [name for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if not layers:
        raise Unreadable(f"{path}: no routing layer")
    return layers


# LEF AGAINST DEF
def check_lef(checks, path, layout, routing):
    first = read_text(path).split("\n", 1)[0]
    checks.item("lef generator line", first.startswith("# Generated by "), first[:60])
    lef = read_lef(path)
    units = layout["units"]
    die = layout["die"]
    macro = lef["macros"].get(layout["design"])
    checks.item("lef macro", macro is not None and len(lef["macros"]) == 1,
                f"macros {some(lef['macros'])}, DEF design {layout['design']}")
    if macro is None:
        return None
    checks.item("lef class", macro["class"] == "BLOCK", f"CLASS {macro['class']}")
    size = macro["size"] and tuple(to_units(value, units) for value in macro["size"])
    width, height = die[2] - die[0], die[3] - die[1]
    checks.item("lef size", size == (width, height),
                f"{macro['size']} against the die's {width / units} by {height / units} um")
    origin = tuple(to_units(value, units) for value in macro["origin"])
    checks.item("lef origin", origin == (-die[0], -die[1]), f"ORIGIN {macro['origin']}")

    # PINS
    # LEF shapes are relative to the origin, which stands at the die's lower left.
    def placed(shapes):
        return {(layer, *[to_units(value, units) for value in rectangle]) for layer, *rectangle in shapes}

    shifted = {name: {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for layer, x1, y1, x2, y2 in pin["shapes"]}
               for name, pin in layout["pins"].items()}
    missing = set(layout["pins"]) - set(macro["pins"])
    extra = set(macro["pins"]) - set(layout["pins"])
    checks.item("lef pins present", not missing, f"{len(layout['pins']) - len(missing)} of {len(layout['pins'])} DEF ports"
                + (f", missing {some(missing)}" if missing else ""))
    checks.item("lef pins known", not extra, f"{len(extra)} pins not in the DEF" + (f": {some(extra)}" if extra else ""))
    moved = [name for name in set(layout["pins"]) & set(macro["pins"]) if placed(macro["pins"][name]["shapes"]) != shifted[name]]
    checks.item("lef pin shapes", not moved, f"{len(moved)} pins differ in layer or rectangle from the DEF"
                + (f": {some(moved)}" if moved else ""))
    kinds = [name for name in set(layout["pins"]) & set(macro["pins"])
             if (macro["pins"][name]["direction"], macro["pins"][name]["use"])
             != (layout["pins"][name]["direction"], layout["pins"][name]["use"])]
    checks.item("lef pin direction and use", not kinds, f"{len(kinds)} differ" + (f": {some(kinds)}" if kinds else ""))
    supplies = {use: sorted(name for name, pin in macro["pins"].items() if pin["use"] == use) for use in ("POWER", "GROUND")}
    detail = "; ".join(f"{use.lower()} {name} on {'/'.join(sorted({s[0] for s in macro['pins'][name]['shapes']}))} "
                       f"({len(macro['pins'][name]['shapes'])} shapes)" for use in supplies for name in supplies[use])
    checks.item("lef supply pins", all(supplies.values()), detail or "none")

    # OBSTRUCTIONS
    # Every layer that carries wires in the DEF is obstructed over the whole die, pins included.
    needed = [layer for layer in routing if layer in layout["layers"]]
    checks.item("lef obstruction layers", bool(needed) and all(layer in macro["obs"] for layer in needed),
                f"wired in the DEF: {' '.join(needed) or 'none'}; obstructed: {' '.join(l for l in routing if l in macro['obs'])}")
    for layer in needed:
        obstructions = [tuple(to_units(value, units) for value in rectangle) for rectangle in macro["obs"].get(layer, [])]
        outside = [box for box in obstructions if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
        open_area = width * height - union_area(obstructions)
        checks.item(f"lef obstruction {layer}", obstructions and not outside and open_area == 0,
                    f"{len(obstructions)} rectangles, {len(outside)} beyond the die, {open_area / units ** 2:.4f} um2 of the die open")
    return macro


# PIN ORDER
def expected_order(ports):
    """Ports of each edge in the order of the pin placement script."""
    def dictionary(name):
        return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower()) for part in re.split(r"(\d+)", name) if part]

    def decreasing(names):
        return sorted(names, key=dictionary, reverse=True)

    west, east = [], []
    for adapter in ADAPTERS:
        west += decreasing(name for name in ports if name.startswith(f"{adapter}_in_"))
        east += decreasing(name for name in ports if name.startswith((f"{adapter}_out_", f"{adapter}_credit_")))
    ahb = sorted((name for name in ports if name.startswith("ahb_")), key=dictionary)
    test = sorted((name for name in ports if name.startswith("scan_") and name != "scan_clk"), key=dictionary)
    return {"west": west, "east": east, "north": ahb + [name for name in CONTROL if name in ports] + test, "south": []}


def check_pins(checks, path, layout, macro):
    text = read_text(path)
    lines = text.splitlines()
    checks.item("pins generator line", bool(lines) and lines[0].startswith("# Generated by "), lines[0][:60] if lines else "empty")
    rows = list(csv.DictReader(lines[1:]))
    short = [index + 3 for index, row in enumerate(rows) if None in row or None in row.values()]
    if short:
        raise Unreadable(f"{path}: line {short[0]} does not have the {len(COLUMNS)} columns")
    header = lines[1].split(",") if len(lines) > 1 else []
    checks.item("pins columns", header == COLUMNS, ",".join(header))
    if header != COLUMNS:
        raise Unreadable(f"{path}: columns are not {','.join(COLUMNS)}")
    expected, stray = order_rows(layout)
    by_port = {row["port"]: row for row in expected}
    names = [row["port"] for row in rows]
    duplicates = {name for name in names if names.count(name) > 1}
    missing = set(by_port) - set(names)
    unknown = set(names) - set(by_port)
    checks.item("pins present", not (duplicates or missing or unknown or stray),
                f"{len(set(names) & set(by_port))} of {len(by_port)} signal ports"
                + "".join(f", {label} {some(found)}" for label, found in
                          (("missing", missing), ("unknown", unknown), ("twice", duplicates), ("off the edges", stray)) if found))

    # Each row against the DEF and the LEF
    fields = ["direction", "edge", "layer", "x_um", "y_um"]
    wrong = [row["port"] for row in rows if row["port"] in by_port
             and ([row[field] for field in fields] != [str(by_port[row["port"]][field]) for field in fields]
                  or row["order"] != str(by_port[row["port"]]["order"]))]
    checks.item("pins against def", not wrong, f"{len(wrong)} rows differ from the DEF in edge, order, layer or place"
                + (f": {some(wrong)}" if wrong else ""))
    if macro is not None:
        units = layout["units"]
        astray = []
        for row in rows:
            pin = macro["pins"].get(row["port"])
            shapes = pin and [(layer, *[to_units(value, units) for value in rectangle]) for layer, *rectangle in pin["shapes"]]
            if not shapes or len(shapes) != 1:
                astray.append(row["port"])
                continue
            layer, x1, y1, x2, y2 = shapes[0]
            centre = ((x1 + x2) / (2 * units) + layout["die"][0] / units, (y1 + y2) / (2 * units) + layout["die"][1] / units)
            if layer != row["layer"] or abs(centre[0] - float(row["x_um"])) > 1e-6 or abs(centre[1] - float(row["y_um"])) > 1e-6:
                astray.append(row["port"])
        checks.item("pins against lef", not astray, f"{len(astray)} rows differ from the LEF in layer or place"
                    + (f": {some(astray)}" if astray else ""))

    # Order in the file
    sequence = [row["edge"] for row in rows]
    grouped = [edge for index, edge in enumerate(sequence) if index == 0 or edge != sequence[index - 1]]
    broken = []
    for edge in EDGES:
        found = [row for row in rows if row["edge"] == edge]
        if [row["order"] for row in found] != [str(index) for index in range(1, len(found) + 1)]:
            broken.append(f"{edge} orders not 1 to {len(found)} in file order")
        along = [float(row["y_um"]) if edge in ("west", "east") else -float(row["x_um"]) for row in found]
        if any(a <= b for a, b in zip(along, along[1:])):
            broken.append(f"{edge} rows not in place order")
    if grouped != [edge for edge in EDGES if edge in sequence]:
        broken.append("edges not in blocks " + "/".join(EDGES))
    checks.item("pins order", not broken, "; ".join(broken) or "rows by edge, north to south and west to east")

    # Adapter order of the floorplan
    wanted = expected_order(set(by_port))
    differ = []
    for edge in EDGES:
        found = [row["port"] for row in rows if row["edge"] == edge]
        if found != wanted[edge]:
            first = next((index for index, (a, b) in enumerate(zip(found, wanted[edge])) if a != b), min(len(found), len(wanted[edge])))
            differ.append(f"{edge} from row {first + 1} ({found[first] if first < len(found) else 'end'}, "
                          f"expected {wanted[edge][first] if first < len(wanted[edge]) else 'end'})")
    checks.item("pins adapter order", not differ, "; ".join(differ) or ", ".join(f"{edge} {len(wanted[edge])}" for edge in EDGES[:3]))


# LAYOUT
def check_gds(checks, path, layout, macros):
    import klayout.db as db

    gds = db.Layout()
    try:
        gds.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = [cell.name for cell in gds.top_cells()]
    checks.item("gds top cell", tops == [layout["design"]], " ".join(tops))
    if tops != [layout["design"]]:
        return
    top = gds.cell(tops[0])
    box = top.dbbox()
    units = layout["units"]
    die = [value / units for value in layout["die"]]
    inside = box.left >= die[0] - 1e-6 and box.bottom >= die[1] - 1e-6 and box.right <= die[2] + 1e-6 and box.top <= die[3] + 1e-6
    checks.item("gds outline", inside, f"bounding box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} within the die")
    counts = {name: 0 for name in macros}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in counts:
            counts[name] += instance.size()
    placed = {name: layout["masters"].get(name, 0) for name in macros}
    checks.item("gds macros", counts == placed, ", ".join(f"{name} {counts[name]} of {placed[name]}" for name in macros))
    empty = sorted(cell.name for cell in gds.each_cell() if cell.cell_index() != top.cell_index()
                   and cell.is_empty())
    stray = [name for name in empty if name not in macros]
    checks.item("gds cells with layout", not stray, f"{gds.cells() - 1 - len(empty)} cells with shapes; no layout in the kit: "
                f"{some(empty) or 'none'}" + (f"; empty and not a macro: {some(stray)}" if stray else ""))


def physical_masters(paths):
    masters = set()
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if kind and " ".join(kind[1].split()).startswith(PHYSICAL_CLASSES):
                masters.add(name)
    if not masters:
        raise Unreadable("no filler, tap or end cap among the cell LEFs")
    return masters


def read_netlist(path, module):
    text = read_text(path)
    body = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no module {module}")
    ports = set()
    for direction, vector, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body[2], re.M):
        for name in (word.strip() for word in names.split(",")):
            if vector:
                high, low = map(int, vector[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\S+)\s*\(", body[2], re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return ports, masters


def check_netlists(checks, logical, physical, layout, cell_lefs):
    spacers = physical_masters(cell_lefs)
    signal = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = layout["masters"]
    expected_logical = sum(count for name, count in placed.items() if name not in spacers)

    ports, masters = read_netlist(logical, layout["design"])
    found = {name: count for name, count in masters.items() if name in spacers}
    checks.item("netlist physical cells", not found, f"{sum(found.values())} fillers, decaps or taps"
                + (f": {some(found)}" if found else ""))
    checks.item("netlist instances", sum(masters.values()) == expected_logical,
                f"{sum(masters.values())} against {expected_logical} logical instances in the DEF")
    checks.item("netlist ports", ports == signal, f"{len(ports)} ports against {len(signal)} signal pins in the DEF")

    ports, masters = read_netlist(physical, layout["design"])
    checks.item("physical netlist instances", masters == placed,
                f"{sum(masters.values())} against {sum(placed.values())} components in the DEF, "
                f"{sum(count for name, count in masters.items() if name in spacers)} of them physical")
    checks.item("physical netlist ports", ports == set(layout["pins"]), f"{len(ports)} ports against {len(layout['pins'])} DEF pins")


# PARASITICS
def spef_totals(path):
    nets, capacitance, resistance, ports, section = 0, 0.0, 0.0, set(), None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                section = words[0]
                if section == "*D_NET":
                    nets += 1
                    capacitance += float(words[2])
                continue
            if section == "*RES":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
            elif section == "*PORTS":
                words = line.split()
                if words:
                    ports.add(words[0])
    if nets == 0:
        raise Unreadable(f"{path}: no *D_NET")
    return nets, capacitance, resistance, ports


def check_spefs(checks, nominal, corners, layout):
    base = spef_totals(nominal)
    signal = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    checks.item("spef ports", signal <= base[3], f"{len(signal & base[3])} of {len(signal)} signal ports in *PORTS")
    for name, (path, scale) in corners.items():
        nets, capacitance, resistance, _ = spef_totals(path)
        good = nets == base[0] and abs(capacitance / base[1] - scale) < 1e-3 and abs(resistance / base[2] - scale) < 1e-3
        checks.item(f"spef {name}", good, f"{nets} nets, {capacitance * 1000:.1f} fF and {resistance / 1000:.1f} kohm "
                    f"in all, x{capacitance / base[1]:.4f} and x{resistance / base[2]:.4f} of nominal against x{scale}")


def main():
    parser = argparse.ArgumentParser(description="Physical views of a routed block against its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--pins")
    parser.add_argument("--committed-lef")
    parser.add_argument("--committed-pins")
    parser.add_argument("--gds")
    parser.add_argument("--macros", nargs="+", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--physical-netlist")
    parser.add_argument("--cell-lefs", nargs="+", default=[])
    parser.add_argument("--nominal-spef")
    parser.add_argument("--slow-spef")
    parser.add_argument("--fast-spef")
    parser.add_argument("--rc-scale", nargs=2, type=float)
    args = parser.parse_args()

    checks = Checks()
    try:
        layout = read_def(args.def_file, wiring=True)
        routing = routing_layers(args.tech_lef)
        macro = check_lef(checks, args.lef, layout, routing) if args.lef else None
        if args.pins:
            check_pins(checks, args.pins, layout, macro)
        for built, committed, label in ((args.lef, args.committed_lef, "lef"), (args.pins, args.committed_pins, "pins")):
            if built and committed:
                read_text(committed)
                checks.item(f"{label} committed copy", filecmp.cmp(built, committed, shallow=False),
                            f"{committed} against {built}")
        if args.gds:
            check_gds(checks, args.gds, layout, args.macros)
        if args.netlist and args.physical_netlist:
            check_netlists(checks, args.netlist, args.physical_netlist, layout, args.cell_lefs)
        if args.nominal_spef and args.slow_spef and args.fast_spef and args.rc_scale:
            check_spefs(checks, args.nominal_spef, {"slow": (args.slow_spef, args.rc_scale[0]),
                                                   "fast": (args.fast_spef, args.rc_scale[1])}, layout)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("ERROR check_views crashed")
        return 2
    print(f"{'FAIL' if checks.failed else 'PASS'} check_views: {checks.failed} items failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
