#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
CLASSES = ["clock tree", "hold buffers", "flops", "latches", "other logic", "macros", "fill and tap"]
FILL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
MACRO_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
# Registers of a monitor group that are not named after it.
GROUP_REGISTERS = {"path_limits": ["path_cell_limit", "path_group", "path_credit_limit"],
                   "cell_data_even": ["cell_data"], "cell_data_odd": ["cell_data"]}
BEAT_BITS = 128
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    if path.stat().st_size == 0:
        raise InputError(f"{path} is empty")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def read_table(path, columns):
    """Rows of a tab-separated table with exactly these columns."""
    with need(path).open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise InputError(f"{path}: header {header}, expected {columns}")
        rows = []
        for line, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise InputError(f"{path} line {line}: {len(row)} fields, expected {len(columns)}")
            rows.append((line, dict(zip(columns, row))))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def read_instances(path):
    power = {}
    for line, row in read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        where = f"{path} line {line}"
        values = [number(row[key], where) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise InputError(f"{where}: the parts do not add up to the total")
        power[row["instance"]] = dict(cell=row["cell"], internal=values[0], switching=values[1], leakage=values[2],
                                      total=values[3])
    return power


def read_groups(path):
    groups = {}
    for line in need(path).read_text(errors="replace").splitlines():
        found = re.match(r"^GROUP (\w+) (\S+)$", line)
        if found:
            groups[found[2]] = found[1]
    if not any(group == "clock" for group in groups.values()):
        raise InputError(f"{path} names no cell of the clock group")
    return groups


def read_activity(path):
    activity = {}
    for number_, line in enumerate(need(path).read_text(errors="replace").splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = ACTIVITY_LINE.match(line)
        if not found:
            raise InputError(f"{path} line {number_}: unparsed activity line")
        where = f"{path} line {number_}"
        activity[found[1].replace("\\", "")] = (number(found[2], where), number(found[3], where))
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def read_macro_power(path):
    """MACRO_POWER_MW of the layout settings: each macro's power beyond its Liberty, in mW."""
    for line in need(path).read_text().splitlines():
        found = re.match(r"^\s*export\s+MACRO_POWER_MW\s*=\s*(.+)$", line)
        if found:
            words = found[1].split()
            if len(words) % 2:
                raise InputError(f"{path}: MACRO_POWER_MW has an odd number of words")
            return {words[i]: number(words[i + 1], str(path)) for i in range(0, len(words), 2)}
    raise InputError(f"{path} sets no MACRO_POWER_MW")


def read_nets(path):
    fanout = collections.defaultdict(list)
    for line, row in read_table(path, ["net", "type", "drivers", "loads"]):
        loads = row["loads"].split()
        for driver in row["drivers"].split():
            owner = driver.rsplit("/", 1)[0]
            if owner != "PORT":
                fanout[owner].extend(load.rsplit("/", 1)[0] if not load.startswith("PORT/") else "PORT" for load in loads)
    return fanout


def cell_class(name, cell, kind, clock_driver):
    if kind in FILL_TYPES:
        return "fill and tap"
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith(("SDF", "DFF")):
        return "flops"
    if cell.startswith(("DLL", "DHL")):
        return "latches"
    if clock_driver:
        return "clock tree"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    return "other logic"


def named_unit(name):
    """Unit of a cell whose name carries its hierarchy, or None."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_buffer_manager" and len(parts) > 2 and re.fullmatch(r"(u|gen)_\w+(\[\d+\])?", parts[1]):
        return "u_buffer_manager." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return parts[0]


def attribute(cells, fanout):
    """Share of each unit in every cell: its own unit where named, else the mean over its loads."""
    shares = {}
    loops = 0
    for start in cells:
        if start in shares:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in shares:
                continue
            unit = "ports" if name == "PORT" else named_unit(name) or ("top" if name.startswith("scan_lockup_") else None)
            if unit:
                shares[name] = {unit: 1.0}
                continue
            loads = fanout.get(name, [])
            if not loads:
                shares[name] = {"unattributed": 1.0}
                continue
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for load in loads:
                    if load not in shares:
                        if load in active:
                            continue
                        stack.append((load, False))
                continue
            total = collections.Counter()
            for load in loads:
                share = shares.get(load)
                if share is None:
                    loops += 1
                    share = {"unattributed": 1.0}
                for key, value in share.items():
                    total[key] += value / len(loads)
            shares[name] = dict(total)
            active.discard(name)
    return shares, loops


def family(name):
    """Register group of a flop: its name without the bit indices, with the instance indices as [*]."""
    base = re.sub(r"\$_.*$", "", name)
    indices = re.search(r"((\[\d+\])*)$", base)[1]
    stem = base[: len(base) - len(indices)]
    return re.sub(r"\[\d+\]", "[*]", stem), [int(index) for index in re.findall(r"\d+", indices)], stem


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def write_table(path, header, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def show(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    print("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of the routed layout by group, class, unit and register group.")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off's folder of the configuration")
    parser.add_argument("--cells", type=Path, required=True, help="folder of cells.tsv and nets.tsv")
    parser.add_argument("--clock-pins", type=Path, required=True, help="clock_pins.tsv of the stilled-clock session")
    parser.add_argument("--clock-nets", type=Path, help="clock_nets.tsv with the clock nets' capacitance")
    parser.add_argument("--load-share", type=Path, help="load_share.tsv of the workload simulation")
    parser.add_argument("--hold-classes", type=Path, help="buffers.tsv of the hold summary")
    parser.add_argument("--config", type=Path, required=True, help="layout settings with MACRO_POWER_MW")
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        report = json.loads(need(args.signoff / "report.json").read_text())
        figures = report["figures"]
        missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
        if missing:
            raise InputError(f"report.json lacks {', '.join(missing)}")
        power = read_instances(args.signoff / "power" / "instances.tsv")
        groups = read_groups(args.signoff / "power" / "clocks.log")
        activity = read_activity(args.signoff / "activity" / "activity.tcl")
        specified = read_macro_power(args.config)
        cells = {row["instance"]: row for _, row in read_table(args.cells / "cells.tsv",
                                                               ["instance", "master", "type", "drives_clock_net"])}
        fanout = read_nets(args.cells / "nets.tsv")
        pins = read_table(args.clock_pins, ["instance", "cell", "pin", "toggles_per_s", "duty", "internal_w",
                                            "internal_stilled_w", "total_w", "total_stilled_w"])
        nets = read_table(args.clock_nets, ["net", "driver", "sinks", "pin_capacitance", "wire_capacitance"]) \
            if args.clock_nets else []
        hold_rows = read_table(args.hold_classes, ["buffer", "master", "class", "requiring", "slack_ps", "endpoint",
                                                   "through", "FF_func_ps", "FF_shift_ps", "SS_func_ps", "SS_shift_ps",
                                                   "endpoint_requiring", "endpoint_slack_ps"]) \
            if args.hold_classes else []
        shares_rows = read_table(args.load_share, ["scope", "group", "entry", "width", "cycles", "enabled", "updated",
                                                   "changed"]) if args.load_share else []
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    def stop(message):
        print(f"FAIL power breakdown: {message}")
        return 1

    if set(power) != set(cells):
        return stop(f"the power table and the layout name {len(set(power) ^ set(cells))} cells differently")

    # SIGN-OFF GROUPS
    # The sign-off adds each macro's specified power to its instance on top of the table.
    extra = {}
    for name, item in power.items():
        if item["cell"] in specified:
            extra[name] = specified[item["cell"]] / 1e3
    if set(item["cell"] for item in power.values() if item["cell"].startswith("fake")) != set(specified):
        return stop("MACRO_POWER_MW does not name exactly the macros of the layout")
    group_of = {name: ("macro" if item["cell"].startswith("fake") else groups.get(name, "combinational"))
                for name, item in power.items()}
    sums = collections.defaultdict(lambda: collections.Counter())
    for name, item in power.items():
        for part in ("internal", "switching", "leakage", "total"):
            sums[group_of[name]][part] += item[part]
    total = sum(item["total"] for item in power.values()) + sum(extra.values())
    recomputed = {"power_mw": total, "internal_power_mw": sum(s["internal"] for s in sums.values()),
                  "switching_power_mw": sum(s["switching"] for s in sums.values()),
                  "leakage_power_mw": sum(s["leakage"] for s in sums.values()),
                  "clock_power_mw": sums["clock"]["total"], "sequential_power_mw": sums["sequential"]["total"],
                  "combinational_power_mw": sums["combinational"]["total"],
                  "macro_power_mw": sums["macro"]["total"] + sum(extra.values())}
    for key, watts in recomputed.items():
        if abs(watts * 1e3 - figures[key]) > 1e-6 * max(1.0, abs(figures[key])):
            return stop(f"{key} is {watts * 1e3:.6f} mW from the table and {figures[key]:.6f} in report.json")

    # CLOCK PINS
    flop_clock = {}
    macro_pins = []
    for line, row in pins:
        where = f"{args.clock_pins} line {line}"
        name = row["instance"].replace("\\", "")
        if name not in power:
            return stop(f"{where}: no cell {name} in the power table")
        internal = number(row["internal_w"], where)
        if abs(internal - power[name]["internal"]) > 1e-12 + 1e-6 * abs(internal):
            return stop(f"{where}: baseline internal power of {name} differs from the sign-off's table")
        saved = internal - number(row["internal_stilled_w"], where)
        if saved < -1e-12:
            return stop(f"{where}: stilling the clock of {name} raised its power")
        if row["cell"].startswith("fake"):
            macro_pins.append(dict(instance=name, cell=row["cell"], pin=row["pin"], watts=saved,
                                   toggles=number(row["toggles_per_s"], where)))
        else:
            flop_clock[name] = saved
    registers = [name for name, item in power.items() if group_of[name] == "sequential"]
    if set(flop_clock) != set(registers):
        return stop(f"the clock pin table covers {len(flop_clock)} of {len(registers)} registers")
    if len(macro_pins) != 13:
        return stop(f"{len(macro_pins)} macro clock pins in {args.clock_pins}, expected 13")

    # TABLE: GROUPS
    clock_cells = {name for name in power if group_of[name] == "clock"}
    net_rule = {name for name, row in cells.items() if row["drives_clock_net"] == "1"}
    flop_clock_w = sum(flop_clock.values())
    macro_clock_w = sum(item["watts"] for item in macro_pins)
    rows = []
    for group in GROUPS:
        part = sums[group]
        rows.append([group, sum(1 for g in group_of.values() if g == group), mw(part["internal"]), mw(part["switching"]),
                     mw(part["leakage"]), mw(part["total"] + (sum(extra.values()) if group == "macro" else 0.0)),
                     pct(part["total"] + (sum(extra.values()) if group == "macro" else 0.0), total)])
    rows.append(["total", len(power), mw(recomputed["internal_power_mw"]), mw(recomputed["switching_power_mw"]),
                 mw(recomputed["leakage_power_mw"]), mw(total), "100.0"])
    header = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of total"]
    show("POWER BY SIGN-OFF GROUP", header, rows)
    write_table(args.out / "groups.tsv", header, rows)

    # TABLE: CLOCK
    clock = sums["clock"]
    rows = [["tree cells' internal power", len(clock_cells), mw(clock["internal"])],
            ["tree cells' leakage", len(clock_cells), mw(clock["leakage"])]]
    if nets:
        pin_share = collections.Counter()
        wire_share = collections.Counter()
        sinks = 0
        for line, row in nets:
            driver = row["driver"].replace("\\", "")
            # A clock port's own net switches no cell's output.
            if driver.startswith("PORT/"):
                continue
            if driver not in power:
                return stop(f"{args.clock_nets} line {line}: driver {driver} is not in the power table")
            pin_cap = number(row["pin_capacitance"], f"{args.clock_nets} line {line}")
            wire_cap = number(row["wire_capacitance"], f"{args.clock_nets} line {line}")
            if pin_cap + wire_cap <= 0:
                return stop(f"{args.clock_nets} line {line}: no capacitance on {row['net']}")
            pin_share[driver] += pin_cap / (pin_cap + wire_cap)
            wire_share[driver] += wire_cap / (pin_cap + wire_cap)
            sinks += int(row["sinks"])
        # A driver of several clock nets splits its switching power by its nets' capacitance in proportion.
        pin_w = sum(power[d]["switching"] * pin_share[d] / (pin_share[d] + wire_share[d]) for d in pin_share)
        wire_w = sum(power[d]["switching"] * wire_share[d] / (pin_share[d] + wire_share[d]) for d in pin_share)
        other_w = clock["switching"] - pin_w - wire_w
        rows += [["switching of the clock wires", len(nets), mw(wire_w)],
                 ["switching of the pins on the clock nets", sinks, mw(pin_w)],
                 ["switching of tree cells' other nets", "", mw(other_w)]]
    else:
        rows.append(["switching of the nets the tree drives", len(clock_cells), mw(clock["switching"])])
    rows += [["clock group (report.json clock_power_mw)", len(clock_cells), mw(clock["total"])],
             ["flops' clock pins, internal (in the sequential group)", len(flop_clock), mw(flop_clock_w)],
             ["macros' clock pins, internal (in the macro group)", len(macro_pins), mw(macro_clock_w)],
             ["clock power in all", "", mw(clock["total"] + flop_clock_w + macro_clock_w)]]
    header = ["part", "cells or nets", "mW"]
    show("CLOCK POWER", header, rows)
    write_table(args.out / "clock.tsv", header, rows)
    print(f"clock group {len(clock_cells)} cells; cells driving a CLOCK net {len(net_rule)}; "
          f"in the group only: {sorted(clock_cells - net_rule)[:5]}; on a CLOCK net only: {sorted(net_rule - clock_cells)[:5]}; "
          f"CTS-named (clkbuf_*) {sum(1 for n in power if n.startswith('clkbuf_'))}\n")

    # TABLE: MACROS
    by_instance = collections.defaultdict(list)
    for item in macro_pins:
        by_instance[item["instance"]].append(item)
    rows = []
    for name in sorted(by_instance):
        item = power[name]
        clocked = sum(pin["watts"] for pin in by_instance[name])
        rows.append([name, item["cell"], mw(clocked), mw(item["internal"] - clocked), mw(item["switching"]),
                     mw(item["leakage"]), mw(item["total"]), mw(extra[name]), mw(item["total"] + extra[name])])
    liberty = sum(power[name]["total"] for name in by_instance)
    rows.append(["all", "", mw(macro_clock_w), mw(sum(power[n]["internal"] for n in by_instance) - macro_clock_w),
                 mw(sum(power[n]["switching"] for n in by_instance)), mw(sum(power[n]["leakage"] for n in by_instance)),
                 mw(liberty), mw(sum(extra.values())), mw(liberty + sum(extra.values()))])
    header = ["macro", "cell", "clock pins mW", "other pins mW", "switching mW", "leakage mW", "Liberty mW",
              "specified mW", "total mW"]
    show("MACROS", header, rows)
    write_table(args.out / "macros.tsv", header, rows)

    # TABLE: MACRO CLOCK PINS
    monitor = {}
    for _, row in shares_rows:
        if row["group"] in MACRO_ENABLES.values() and row["entry"] == "-1":
            scope = re.sub(r"^[^.]+\.dut\.", "", row["scope"])
            monitor[(scope + ".u_macro", row["group"])] = int(row["enabled"]) / int(row["cycles"])
    rows = []
    for item in sorted(macro_pins, key=lambda x: (x["instance"], x["pin"])):
        enable = MACRO_ENABLES.get(item["pin"])
        if enable is None:
            return stop(f"no enable is known for the clock pin {item['pin']} of {item['instance']}")
        key = f"{item['instance']}.{enable}"
        if key not in activity:
            return stop(f"no activity for {key}")
        duty = activity[key][1]
        check = monitor.get((item["instance"], enable))
        rows.append([item["instance"], item["pin"], f"{item['toggles'] / 2e6:.1f}", mw(item["watts"]), enable,
                     f"{100 * duty:.2f}", "-" if check is None else f"{100 * check:.2f}"])
    header = ["macro", "clock pin", "clock MHz", "clock pin mW", "enable", "enable duty %", "RTL enable share %"]
    show("MACRO CLOCK PINS", header, rows)
    write_table(args.out / "macro_pins.tsv", header, rows)

    # TABLE: CELL CLASSES
    class_of = {name: cell_class(name, row["master"], row["type"], row["drives_clock_net"] == "1")
                for name, row in cells.items()}
    rows = []
    for kind in CLASSES:
        names = [name for name, value in class_of.items() if value == kind]
        watts = sum(power[name]["total"] for name in names)
        rows.append([kind, len(names), mw(sum(power[n]["internal"] for n in names)),
                     mw(sum(power[n]["switching"] for n in names)), mw(sum(power[n]["leakage"] for n in names)),
                     mw(watts), pct(watts, total)])
        if kind == "macros":
            rows.append(["macros, specified", "", "", "", "", mw(sum(extra.values())), pct(sum(extra.values()), total)])
    rows.append(["total", len(class_of), "", "", "", mw(total), "100.0"])
    header = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of total"]
    show("POWER BY CELL CLASS", header, rows)
    write_table(args.out / "classes.tsv", header, rows)

    # TABLE: HOLD BUFFERS
    if hold_rows:
        named = {name for name, kind in class_of.items() if kind == "hold buffers"}
        listed = {row["buffer"] for _, row in hold_rows}
        if listed != named:
            return stop(f"the hold summary lists {len(listed)} buffers and the layout has {len(named)}")
        tally = collections.defaultdict(lambda: [0, 0.0])
        for _, row in hold_rows:
            for key in ((row["class"], row["requiring"]), (row["class"], "all"), ("all", "all")):
                tally[key][0] += 1
                tally[key][1] += power[row["buffer"]]["total"]
        rows = [[kind, where, count, mw(watts), f"{watts / count * 1e6:.2f}"]
                for (kind, where), (count, watts) in sorted(tally.items())]
        header = ["class", "requiring", "buffers", "mW", "uW each"]
        show("HOLD BUFFER POWER", header, rows)
        write_table(args.out / "hold_power.tsv", header, rows)

    # TABLE: UNITS
    shares, loops = attribute(list(cells), fanout)
    units = collections.defaultdict(collections.Counter)
    flops_in = collections.Counter()
    for name in cells:
        kind = class_of[name]
        for unit, share in shares[name].items():
            units[unit][kind] += share * power[name]["total"]
            if name in extra:
                units[unit]["specified"] += share * extra[name]
            if kind == "flops":
                flops_in[unit] += share
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    columns = ["flops", "clock tree", "hold buffers", "other logic", "macros", "specified", "latches"]
    rows = []
    for unit in order:
        watts = sum(units[unit].values())
        rows.append([unit, round(flops_in[unit])] + [mw(units[unit][kind]) for kind in columns] + [mw(watts), pct(watts, total)])
    rows.append(["all", round(sum(flops_in.values()))] + [mw(sum(units[u][k] for u in units)) for k in columns]
                + [mw(sum(sum(units[u].values()) for u in units)), "100.0"])
    header = ["unit", "flops"] + [f"{kind} mW" for kind in columns] + ["total mW", "% of total"]
    show("POWER BY UNIT (cells without a hierarchical name share out over their loads)", header, rows)
    write_table(args.out / "units.tsv", header, rows)
    families = collections.defaultdict(collections.Counter)
    copies = collections.Counter()
    for unit in units:
        families[re.sub(r"\[\d+\]", "[*]", unit)].update(units[unit])
        copies[re.sub(r"\[\d+\]", "[*]", unit)] += 1
    rows = [[name, copies[name], mw(sum(families[name].values())), pct(sum(families[name].values()), total)]
            for name in sorted(families, key=lambda name: -sum(families[name].values()))]
    header = ["units", "copies", "total mW", "% of total"]
    show("POWER BY UNIT, COPIES TOGETHER", header, rows)
    write_table(args.out / "unit_families.tsv", header, rows)
    if abs(sum(sum(units[u].values()) for u in units) - total) > 1e-9:
        return stop("the units do not add up to the total")
    print(f"{sum(1 for n in cells if not named_unit(n))} cells without a hierarchical name, "
          f"{loops} loads met again on a loop\n")

    # TABLE: REGISTER GROUPS
    members = collections.defaultdict(list)
    for name in registers:
        if class_of[name] != "flops":
            continue
        key, indices, stem = family(name)
        members[key].append((name, indices, stem))
    counters = collections.defaultdict(lambda: collections.defaultdict(dict))
    for line, row in shares_rows:
        if row["group"] in MACRO_ENABLES.values():
            continue
        scope = re.sub(r"^[^.]+\.dut\.", "", row["scope"])
        for register in GROUP_REGISTERS.get(row["group"], [row["group"]]):
            stem = f"{scope}.{register}"
            entry = int(row["entry"])
            counters[(row["group"], re.sub(r"\[\d+\]", "[*]", stem))][stem][entry] = \
                {key: int(row[key]) for key in ("width", "cycles", "enabled", "updated", "changed")}
    rows = []
    covered = set()
    for (group, key), stems in sorted(counters.items()):
        flops = []
        for name, indices, stem in members.get(key, []):
            if stem not in stems:
                continue
            if group == "cell_data_even" and indices[-1] >= BEAT_BITS or group == "cell_data_odd" and indices[-1] < BEAT_BITS:
                continue
            flops.append((name, indices, stem))
        if not flops:
            return stop(f"the simulation's group {group} matches no flop of {key}")
        covered.update(name for name, _, _ in flops)
        loads = []
        for name, indices, stem in flops:
            entries = stems[stem]
            if len(entries) > 1:
                width = next(value["width"] for entry, value in entries.items() if entry >= 0)
                entry = indices[0] if len(indices) > 1 else indices[0] // width
                if entry not in entries:
                    return stop(f"{name} falls in no entry of {group}")
                counted = entries[entry]
            else:
                counted = entries[-1]
            loads.append(counted["enabled"] / counted["cycles"])
        alls = [entries[-1] for entries in stems.values()]
        any_share = sum(c["enabled"] / c["cycles"] for c in alls) / len(alls)
        update_share = sum(c["updated"] / c["cycles"] for c in alls) / len(alls)
        change_share = sum(c["changed"] / c["cycles"] for c in alls) / len(alls) if all(c["width"] > 1 for c in alls) else None
        clock_w = sum(flop_clock[name] for name, _, _ in flops)
        cycles = sum(c["cycles"] for c in alls) / len(alls)
        rows.append([key, group, len(stems), len(flops), round(cycles), mw(sum(power[n]["total"] for n, _, _ in flops)), mw(clock_w),
                     f"{100 * any_share:.2f}", f"{100 * sum(loads) / len(loads):.2f}",
                     f"{100 * update_share:.2f}", "-" if change_share is None else f"{100 * change_share:.2f}"])
    header = ["register", "monitor group", "instances", "flops", "clock cycles", "total mW", "clock pin mW", "any entry loads %",
              "per-flop load %", "update %", "changes %"]
    show("REGISTER GROUPS IN THE WORKLOAD SIMULATION", header, rows)
    write_table(args.out / "register_groups.tsv", header, rows)

    # Registers outside the simulation keep the lower bound of the gate-level activity: the share of
    # cycles in which a bit changes.
    rows = []
    for key, flops in sorted(members.items(), key=lambda item: -len(item[1])):
        names = [name for name, _, _ in flops if name not in covered]
        if not names:
            continue
        rates = []
        for name in names:
            output = activity.get(f"{name}.QN")
            clock_pin = activity.get(f"{name}.CLK")
            if output is None or clock_pin is None or clock_pin[0] <= 0:
                return stop(f"no activity for the QN or CLK pin of {name}")
            rates.append(output[0] / (clock_pin[0] / 2))
        rows.append([key, len(names), mw(sum(power[n]["total"] for n in names)), mw(sum(flop_clock[n] for n in names)),
                     f"{100 * max(rates):.2f}", f"{100 * sum(rates) / len(rates):.2f}"])
    header = ["register", "flops", "total mW", "clock pin mW", "most-changing bit %", "mean bit %"]
    show("REGISTERS OUTSIDE THE SIMULATION (gate-level activity, share of cycles in which a bit changes)", header, rows[:40])
    write_table(args.out / "register_activity.tsv", header, rows)
    print(f"flops in the simulation's groups {len(covered)} of {sum(len(v) for v in members.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
