#!/usr/bin/env python3
import argparse
import os
import re
import sys

ADAPTERS = ["lane0", "lane1", "lane2", "pcie", "usb3", "dp"]
NORTH_PORTS = re.compile(r"^(ahb_\w+|core_clk|hclk|scan_clk|core_rst_n|hresetn|sync_strobe|"
                         r"lane_phase|prot_phase|scan_\w+)$")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TAP_DISTANCE = 30.0
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Outline frozen with the RTL, in um (die from the origin, core inset on every side)
FROZEN_DIE = (257.364, 198.720)
FROZEN_CORE = (2.160, 2.160, 255.204, 196.560)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as file:
        for line in file:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def default_lefs(settings):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                            settings.get("PLATFORM", "asap7"))
    paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef")
             for vt in settings.get("ASAP7_USE_VT", "RVT").split()]
    paths += [os.path.join(platform, "lef", f"{name}.lef")
              for name in settings.get("MACRO_NAMES", "").split()]
    return paths


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "net_pins": {}, "pin_nets": {}}
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW" and section is None:
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    words = text.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
        design["components"][words[1]] = {
            "master": words[2],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\w+)", text)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(value) for value in layer.groups()[1:]) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
            design["nets"].setdefault(instance, set()).add(pin)
            design["net_pins"].setdefault(words[1], []).append((instance, pin))
            design["pin_nets"][(instance, pin)] = words[1]


def read_netlist_masters(path, sizes):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def read_netlist_cells(path, sizes):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                cells.append((match.group(2).lstrip("\\"), match.group(1)))
    return cells


def placed_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(checks, design, settings, sizes, netlist):
    dbu = design["dbu"]
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] * row[3] for row in rows), heights[-1] + row_height)
    die = design["die"]

    die_um = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    core_um = tuple(value / dbu for value in core)
    frozen_die = (0.0, 0.0) + FROZEN_DIE
    die_ok = all(abs(value / dbu - frozen) < 0.0005 for value, frozen in zip(die, frozen_die))
    checks.report("die", die_ok, f"{die_um[0]:.3f} x {die_um[1]:.3f} um, frozen "
                  f"{FROZEN_DIE[0]:.3f} x {FROZEN_DIE[1]:.3f} um")
    core_ok = all(abs(value - frozen) < 0.0005 for value, frozen in zip(core_um, FROZEN_CORE))
    checks.report("core", core_ok, "rows span ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um, frozen "
                  "({:.3f} {:.3f}) to ({:.3f} {:.3f})".format(*core_um, *FROZEN_CORE))
    settings_die = tuple(float(value) for value in settings["DIE_AREA"].split())
    settings_core = tuple(float(value) for value in settings["CORE_AREA"].split())
    settings_ok = (len(settings_die) == 4 and len(settings_core) == 4
                   and all(abs(value - frozen) < 0.0005 for value, frozen in zip(settings_die, frozen_die))
                   and all(abs(value - frozen) < 0.0005 for value, frozen in zip(settings_core, FROZEN_CORE)))
    checks.report("outline settings", settings_ok,
                  f"DIE_AREA {settings['DIE_AREA']}, CORE_AREA {settings['CORE_AREA']}")

    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    counts = read_netlist_masters(netlist, sizes)
    cell_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in counts.items())
    ceiling = float(settings["FLOORPLAN_MAX_UTILIZATION"])
    utilization = 100.0 * cell_area / core_area
    checks.report("utilization", utilization <= ceiling,
                  f"{utilization:.2f}% of a {core_area:.0f} um2 core from {sum(counts.values())} "
                  f"netlist cells and macros, at most {ceiling:g}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    target = float(settings["FLOORPLAN_ASPECT"])
    checks.report("aspect", abs(aspect / target - 1.0) <= 0.01,
                  f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, "
                  f"width over height {aspect:.3f}, target {target}")
    return core


def classify_macros(design, sizes):
    roles = {}
    for name, component in design["components"].items():
        master = component["master"]
        bank = re.search(r"bank([0-3])", name)
        regfile = re.search(r"(link_low|link_high|head_desc|tail_desc)", name)
        if master == "fakeram7_256x256" and bank:
            roles[f"bank{bank.group(1)}"] = name
        elif master == "fakeram7_256x32":
            roles.setdefault("table", name)
        elif master == "fakeregfile_128x64" and regfile:
            roles[regfile.group(1)] = name
    return roles


def check_macros(checks, design, settings, sizes, core):
    dbu = design["dbu"]
    components = design["components"]
    macros = {name: component for name, component in components.items()
              if component["master"] in settings.get("MACRO_NAMES", "").split()}
    roles = classify_macros(design, sizes)
    expected = ["table", "bank0", "bank1", "bank2", "bank3",
                "link_low", "link_high", "head_desc", "tail_desc"]
    missing = [role for role in expected if role not in roles]
    checks.report("macros found", not missing and len(macros) == 9,
                  f"{len(macros)} macros" + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        return

    boxes = {role: placed_box(components[roles[role]], sizes, dbu) for role in expected}
    outside = [role for role, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    checks.report("macros in core", not outside, f"outside: {' '.join(outside) or 'none'}")

    orients = {"bank0": "FN", "bank1": "N", "bank2": "FN", "bank3": "N", "table": "N"}
    wrong = [f"{role} {components[roles[role]]['orient']}" for role, orient in orients.items()
             if components[roles[role]]["orient"] != orient]
    wrong += [f"{role} {components[roles[role]]['orient']}"
              for role in ("link_low", "link_high", "head_desc", "tail_desc")
              if components[roles[role]]["orient"] not in ("N", "FN")]
    checks.report("macro orientation", not wrong,
                  "banks 0 and 2 MY, 1 and 3 R0, table R0" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    banks = [boxes[f"bank{index}"] for index in range(4)]
    channel = float(settings["POOL_CHANNEL"])
    channels = [(banks[1][0] - banks[0][2]) / dbu, (banks[3][0] - banks[2][2]) / dbu]
    one_row = len({box[1] for box in banks}) == 1 and all(banks[i][2] <= banks[i + 1][0] for i in range(3))
    row_centre = (banks[0][1] + banks[0][3]) / 2
    die_centre = (design["die"][1] + design["die"][3]) / 2
    middle = abs(row_centre - die_centre) <= 0.02 * (design["die"][3] - design["die"][1])
    checks.report("pool row", one_row and middle and all(abs(gap - channel) <= 0.5 for gap in channels),
                  f"channels {channels[0]:.2f} and {channels[1]:.2f} um (target {channel}), "
                  f"row centre {(row_centre - die_centre) / dbu:+.2f} um from the die's middle")

    table = boxes["table"]
    beside = table[2] <= banks[0][0] and table[1] >= banks[0][1] and table[3] <= banks[0][3]
    checks.report("HopID table", beside, "at the west end of the pool row" if beside else
                  "not at the west end of the pool row")

    regfiles = [boxes[role] for role in ("link_low", "link_high", "head_desc", "tail_desc")]
    pool_centre = (banks[0][0] + banks[3][2]) / 2
    row_centre = (min(box[0] for box in regfiles) + max(box[2] for box in regfiles)) / 2
    below = all(box[3] <= banks[0][1] for box in regfiles)
    centred = abs(row_centre - pool_centre) <= 1.0 * dbu
    checks.report("register file row", below and centred and len({box[1] for box in regfiles}) == 1,
                  f"{'below' if below else 'not below'} the pool, centre {(row_centre - pool_centre) / dbu:+.2f} um "
                  "from the banks' centre")

    halo = round(float(settings["MACRO_HALO"]) * dbu)
    no_halo = [role for role in expected
               if not components[roles[role]]["halo"] or min(components[roles[role]]["halo"]) < halo]
    checks.report("macro halos", not no_halo,
                  f"{float(settings['MACRO_HALO']):.2f} um on every side"
                  + (f"; short on {' '.join(no_halo)}" if no_halo else ""))

    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in components.items():
        if component["master"] in settings.get("MACRO_NAMES", "").split() or not component["location"]:
            continue
        if component["master"] not in sizes:
            continue
        box = placed_box(component, sizes, dbu)
        for keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                intruders.append(name)
                break
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} cells inside a macro halo" + (f", such as {intruders[0]}" if intruders else ""))


def check_taps(checks, design, settings, sizes):
    dbu = design["dbu"]
    macros = settings.get("MACRO_NAMES", "").split()
    taps = {}
    cells = []
    for name, component in design["components"].items():
        if not component["location"] or component["master"] in macros or component["master"] not in sizes:
            continue
        x, y = component["location"]
        width, height = sizes[component["master"]]
        centre = x + width * dbu / 2
        if component["master"].startswith("TAPCELL"):
            taps.setdefault(y, []).append(centre)
        else:
            cells.append((name, y, round(height * dbu), centre))
    far = []
    for name, y, height, centre in cells:
        for well in (y, y + height):
            near = taps.get(well, []) + taps.get(well - height, [])
            if not any(abs(tap - centre) <= TAP_DISTANCE * dbu for tap in near):
                far.append(name)
                break
    checks.report("taps", bool(taps) and not far,
                  f"{sum(len(row) for row in taps.values())} taps, {len(far)} of {len(cells)} cells "
                  f"farther than {TAP_DISTANCE:.0f} um on a well" + (f", such as {far[0]}" if far else ""))


def check_pins(checks, design):
    die = design["die"]
    sides = {}
    layers = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["location"] or not pin["shape"]:
            continue
        x, y = pin["location"]
        box = (x + pin["shape"][0], y + pin["shape"][1], x + pin["shape"][2], y + pin["shape"][3])
        side = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2]
                else "north" if box[3] >= die[3] else "south" if box[1] <= die[1] else "inside")
        sides[name] = (side, (box[1] + box[3]) / 2)
        layers[name] = pin["layer"]

    unplaced = [name for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and name not in sides]
    checks.report("pins placed", not unplaced and bool(sides),
                  f"{len(sides)} signal pins" + (f", {len(unplaced)} unplaced" if unplaced else ""))

    def group(name):
        for adapter in ADAPTERS:
            if name.startswith(f"{adapter}_in_"):
                return "west", adapter
            if name.startswith(f"{adapter}_out_") or name.startswith(f"{adapter}_credit_"):
                return "east", adapter
        return ("north", None) if NORTH_PORTS.match(re.sub(r"\[\d+\]$", "", name)) else (None, None)

    wrong_side = []
    wrong_layer = []
    spans = {}
    for name, (side, y) in sides.items():
        expected, adapter = group(name)
        if side != expected:
            wrong_side.append(f"{name} {side}")
        allowed = ("M5",) if expected == "north" else ("M4", "M6")
        if layers[name] not in allowed:
            wrong_layer.append(f"{name} {layers[name]}")
        if adapter:
            low, high = spans.get((expected, adapter), (y, y))
            spans[(expected, adapter)] = (min(low, y), max(high, y))
    checks.report("pin sides", not wrong_side,
                  "ingress west, egress and credits east, the rest north"
                  + (f"; {len(wrong_side)} wrong, such as {wrong_side[0]}" if wrong_side else ""))
    checks.report("pin layers", not wrong_layer,
                  "M4 and M6 west and east, M5 north"
                  + (f"; {len(wrong_layer)} wrong, such as {wrong_layer[0]}" if wrong_layer else ""))

    for side in ("west", "east"):
        order = [spans.get((side, adapter)) for adapter in ADAPTERS]
        ordered = all(order) and all(order[i][0] > order[i + 1][1] for i in range(len(order) - 1))
        checks.report(f"adapter order {side}", ordered,
                      "lane0, lane1, lane2, pcie, usb3, dp from north to south" if ordered
                      else "groups overlap or are out of order")


def check_scan(checks, design, netlist, sizes):
    components = design["components"]
    flops = [name for name, component in components.items()
             if re.match(r"^(DFF|ASYNC_DFF|DFFASR)", component["master"])]
    scan = [name for name, component in components.items() if component["master"].startswith("SDF")]
    checks.report("scan flops", not flops and bool(scan),
                  f"{len(scan)} scan flops, {len(flops)} plain flops"
                  + (f", such as {flops[0]} ({components[flops[0]]['master']})" if flops else ""))
    open_enable = [name for name in scan if "SE" not in design["nets"].get(name, set())]
    checks.report("scan enable", not open_enable,
                  f"SE connected on {len(scan) - len(open_enable)} of {len(scan)} scan flops")
    held = re.compile(r"^(u_clock_unit\.u_\w+_(buffer|mux)\.u_(buffer|mux|select_inverter)|.*_gate\.(u_gate|enable_latch))$")
    placed = sorted(component["master"] for name, component in components.items()
                    if component["master"].startswith("ICG") or held.match(unescape(name)))
    kept = sorted(master for name, master in read_netlist_cells(netlist, sizes)
                  if master.startswith("ICG") or held.match(name))
    checks.report("clock cells kept", placed == kept and bool(kept),
                  f"{len(placed)} clock gates, buffers and mux cells placed, {len(kept)} in the netlist")


CLOCK_MUXES = {"u_clock_unit.u_core_mux.u_mux": "core", "u_clock_unit.u_lane_mux.u_mux": "lane",
               "u_clock_unit.u_prot_mux.u_mux": "prot", "u_clock_unit.u_ahb_mux.u_mux": "ahb"}
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")
LOCKUP = re.compile(r"^scan_lockup_")
CLOCK_GATE_LATCH = re.compile(r".*_gate\.enable_latch$")
CHAIN_COUNT = 16


def unescape(name):
    return name.replace("\\", "")


def driver_of(design, net):
    for instance, pin in design["net_pins"].get(net, []):
        master = design["components"].get(instance, {}).get("master", "")
        if pin in ("Y", "QN", "Q", "GCLK"):
            return instance, master
    return None, None


def clock_domain(design, instance):
    # The divider registers go on an early branch of the core tree when it is built.
    if re.match(r"^u_clock_unit\.divider(\[|_reload)", unescape(instance)):
        return "divider"
    net = design["pin_nets"].get((instance, "CLK"))
    for _ in range(16):
        driver, master = driver_of(design, net)
        if driver is None:
            return None
        if not PASS_CELLS.match(master):
            return CLOCK_MUXES.get(unescape(driver))
        net = design["pin_nets"].get((driver, "A"))
    return None


def chain_successors(design, net):
    """Scan inputs, lockup latch inputs and scan outputs reached from a net through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["net_pins"].get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif master.startswith("SDF") and pin == "SI":
                found.append((instance, pin))
            elif master.startswith("DLL") and pin == "D" and LOCKUP.match(unescape(instance)):
                found.append((instance, pin))
            elif PASS_CELLS.match(master) and pin == "A":
                output = design["pin_nets"].get((instance, "Y"))
                if output:
                    pending.append(output)
    return found


def check_chains(checks, design):
    components = design["components"]
    scan = {name for name, component in components.items() if component["master"].startswith("SDF")}
    chains = []
    problems = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        net = design["pin_nets"].get(("PIN", port))
        chain = []
        while net is not None and len(chain) <= len(scan):
            successors = chain_successors(design, net)
            if len(successors) != 1:
                problems.append(f"chain {index} branches or stops after {len(chain)} elements")
                break
            instance, pin = successors[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            chain.append(instance)
            net = design["pin_nets"].get((instance, "Q" if pin == "D" else "QN"))
        if net is None:
            problems.append(f"chain {index} stops at {chain[-1] if chain else port}")
        chains.append(chain)
        on_chain.update(chain)
    missing = scan - on_chain
    flops = [len([name for name in chain if name in scan]) for chain in chains]
    checks.report("scan chains", not problems and not missing and len(chains) == CHAIN_COUNT,
                  f"{CHAIN_COUNT} chains hold {len(scan) - len(missing)} of {len(scan)} scan flops"
                  + (f"; {problems[0]}" if problems else "")
                  + (f"; {len(missing)} flops on no chain" if missing else ""))
    checks.report("chain lengths", bool(flops) and min(flops) > 0 and max(flops) - min(flops) <= max(flops) // 50,
                  f"{min(flops) if flops else 0} to {max(flops) if flops else 0} flops a chain, within 2% of each other")

    latch_faults = []
    sync_faults = []
    latches = 0
    for chain in chains:
        flops_only = [name for name in chain if name in scan]
        for previous, current in zip(chain, chain[1:]):
            if current in scan and previous in scan and clock_domain(design, previous) != clock_domain(design, current):
                latch_faults.append(f"{unescape(previous)} to {unescape(current)} without a lockup latch")
        for position, name in enumerate(flops_only):
            match = re.match(r"^(.*)\.first_stage(\$.*)?$", unescape(name))
            if match:
                following = unescape(flops_only[position + 1]) if position + 1 < len(flops_only) else "the chain end"
                if not following.startswith(match.group(1) + ".q$"):
                    sync_faults.append(f"{unescape(name)} is followed by {following}")
    for name, component in components.items():
        if not component["master"].startswith("DLL"):
            continue
        if CLOCK_GATE_LATCH.match(unescape(name)):
            continue
        if not LOCKUP.match(unescape(name)):
            latch_faults.append(f"latch {unescape(name)} is neither a lockup latch nor a clock gate's")
            continue
        latches += 1
        net = design["pin_nets"].get((name, "D"))
        for _ in range(16):
            driver, master = driver_of(design, net)
            if driver is None or not PASS_CELLS.match(master):
                break
            net = design["pin_nets"].get((driver, "A"))
        after = [instance for instance, _ in chain_successors(design, design["pin_nets"].get((name, "Q")))]
        if driver not in scan or len(after) != 1 or after[0] not in scan \
                or clock_domain(design, driver) == clock_domain(design, after[0]):
            latch_faults.append(f"lockup latch {unescape(name)} is not between scan flops of two clock trees")
    checks.report("lockup latches", not latch_faults,
                  f"{latches} lockup latches, one at each change of clock tree"
                  if not latch_faults else latch_faults[0])
    synchronizers = sum(1 for name in scan if re.search(r"\.first_stage(\$|$)", unescape(name)))
    checks.report("synchronizers on chains", synchronizers > 0 and not sync_faults,
                  f"each of {synchronizers} first stages is followed by its own second stage"
                  if not sync_faults else sync_faults[0])


def check_layers(checks, design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    checks.report("routing layers", low in SIGNAL_LAYERS and high == "M7",
                  f"signals from {low} to {high}, allowed M1 to M7")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS]
    checks.report("signal pin layers", not high_pins,
                  f"{len(high_pins)} signal pins above M7" + (f", such as {high_pins[0]}" if high_pins else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the "
                                     "floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's design settings")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization at the start")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; derived from the settings if left out")
    arguments = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(arguments.config)
        sizes = read_lef_sizes(arguments.lef or default_lefs(settings))
        design = read_def(arguments.def_file)
        core = check_outline(checks, design, settings, sizes, arguments.netlist)
        check_macros(checks, design, settings, sizes, core)
        check_taps(checks, design, settings, sizes)
        check_pins(checks, design)
        check_scan(checks, design, arguments.netlist, sizes)
        check_chains(checks, design)
        check_layers(checks, design, settings)
    except (OSError, KeyError, ValueError, IndexError) as error:
        checks.report("inputs", False, f"could not be read: {error!r}")
    print(f"Floorplan checks: {checks.failed} of {checks.passed + checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
