#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TOP = "huasco_sw"
INSTANCE = "u_switch"


class Unreadable(Exception):
    pass


# LIBERTY
# Only the shapes that write_timing_model and the view script write are read, and any other line stops
# the check.
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\(\s*(.*?)\s*\)\s*;\s*$')
COMMENT = re.compile(r'^\s*/\*(.*)\*/\s*$')


def read_liberty(path):
    ports = {}
    arrivals = None
    stack = []
    pin = timing = table = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        comment = COMMENT.match(line)
        if comment:
            found = re.match(r"\s*mean_clock_arrival_ps ((?:\S+ -?[\d.]+ ?)+)$", comment[1])
            if found:
                words = found[1].split()
                arrivals = {clock: float(value) for clock, value in zip(words[::2], words[1::2])}
            continue
        group = GROUP.match(line)
        if group:
            kind, name = group[1], group[2]
            stack.append(kind)
            if kind == "pin":
                pin = ports.setdefault(name, {"direction": None, "clock": False, "arcs": []})
            elif kind == "timing":
                timing = {"values": {}}
                pin["arcs"].append(timing)
            elif timing is not None:
                table = kind
            continue
        if line.strip() == "}":
            if not stack:
                raise Unreadable(f"{path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif table is not None and kind == table:
                table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            key, value = attribute[1], attribute[2].strip()
            if pin is not None and timing is None:
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock":
                    pin["clock"] = value == "true"
            elif timing is not None and table is None:
                timing[key] = value
            continue
        complex_value = COMPLEX.match(line)
        if complex_value:
            key, value = complex_value[1], complex_value[2].strip('"')
            if timing is not None and table is not None:
                numbers = [float(item) for item in value.split(",")]
                timing["values"].setdefault(table, {})[key] = numbers
            continue
        raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if stack:
        raise Unreadable(f"{path}: {len(stack)} groups left open")
    if not ports:
        raise Unreadable(f"{path}: no pins")
    if arrivals is None:
        raise Unreadable(f"{path}: no mean_clock_arrival_ps comment")
    return ports, arrivals


def data_arcs(port):
    return [arc for arc in port["arcs"] if not arc.get("timing_type", "").endswith("clock_tree_path")]


def arc_value(arc, table, load=None):
    values = arc["values"].get(table)
    if values is None or "values" not in values:
        return None
    numbers = values["values"]
    if len(numbers) == 1 or load is None:
        return numbers[0]
    index = values.get("index_1")
    if not index or len(index) != len(numbers):
        raise Unreadable(f"table {table} with {len(numbers)} values for {len(index or [])} loads")
    for low, high, first, second in zip(index, index[1:], numbers, numbers[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise Unreadable(f"load {load} outside the table {index}")


# HAND-OFF SDC
# The budget lines are read as written here: a clock, -max, -min or both, a number and one port query.
DELAY = re.compile(r"^set_(input|output)_delay -clock (\S+)(?: -(max|min))? (-?[\d.]+) (.+)$")
QUERY = re.compile(r'^\[(?:get_ports(?: -filter "direction == (input|output)")? \{?([^}\]]+)\}?|(all_inputs|all_outputs))\]$')


def sdc_statements(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"\s+", " ", line).strip()
        if line and not line.startswith("#"):
            yield number, line


def sdc_budgets(path, ports):
    budgets = {}
    for number, line in sdc_statements(path):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        delay = DELAY.match(line)
        query = QUERY.match(delay[5]) if delay else None
        if not query:
            raise Unreadable(f"{path}:{number}: unparsed delay: {line}")
        kind, clock, side, value = delay[1], delay[2], delay[3], float(delay[4])
        if query[3]:
            direction, names = query[3][4:-1], ["*"]
        else:
            direction, names = query[1], query[2].split()
        for name, port in ports.items():
            if direction and port["direction"] != direction:
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in names):
                for each in ([side] if side else ["max", "min"]):
                    budgets[(name, kind, each)] = (clock, value)
    return budgets


def sdc_ports(path, command, ports):
    found = set()
    for number, line in sdc_statements(path):
        if not line.startswith(command):
            continue
        query = re.search(r"\[get_ports \{?([^}\]]+)\}?\]", line)
        if not query:
            raise Unreadable(f"{path}:{number}: unparsed {command}: {line}")
        patterns = query[1].split()
        found |= {name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    return found


def limit_entries(toml_path):
    config = tomllib.loads(Path(toml_path).read_text())
    entries = []
    include = config.get("include")
    if include:
        entries += limit_entries(PROJECT / include)
    entries += config.get("timing", {}).get("port", [])
    return entries


def expected_budget(entries, name, kind, mode):
    key = f"{kind}_ns"
    for entry in entries:
        if key in entry and mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(name, entry["name"]):
            low, high = entry[key]
            return {"min": round(low * 1000, 3), "max": round(high * 1000, 3)}
    return None


# SESSIONS
def run_session(tool, script, log, args):
    command = (["taskset", "-c", args.cpus] if args.cpus else []) + [
        tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=PROJECT).returncode
    text = Path(log).read_text()
    if status != 0 or "SESSION DONE" not in text:
        raise Unreadable(f"{tool} ended with status {status} before the end of {script}; see {log}")
    return text


def tcl_name(name):
    return "{" + name + "}"


class Judge:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def __call__(self, name, passed, detail):
        self.count += 1
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def groups(names):
    found = {}
    for name in names:
        base = name.split("[")[0]
        for prefix in ("lane", "pcie", "usb3", "dp", "ahb", "scan"):
            if base.startswith(prefix):
                base = prefix
                break
        found.setdefault(base, []).append(name)
    return found


# SCRATCH TOP
def write_top(ports, path):
    buses = {}
    for name, port in ports.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (found[1], int(found[2])) if found else (name, None)
        buses.setdefault(base, {"direction": port["direction"], "bits": []})
        if bit is not None:
            buses[base]["bits"].append(bit)
    lines = [f"module {TOP}_top ("]
    lines.append(",\n".join(f"  {base}" for base in buses))
    lines.append(");")
    for base, bus in buses.items():
        width = f"[{max(bus['bits'])}:{min(bus['bits'])}] " if bus["bits"] else ""
        lines.append(f"  {bus['direction']} {width}{base};")
    lines.append(f"  {TOP} {INSTANCE} (")
    lines.append(",\n".join(f"    .{base}({base})" for base in buses))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def scratch(args, judge):
    entries = limit_entries(args.limits)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lef = Path(args.lef) if args.lef else None
    for item in args.liberty:
        corner_mode, path = item.split("=", 1)
        corner, mode = corner_mode.split(":")
        sdc = dict(entry.split("=", 1) for entry in args.sdc)[mode]
        label = f"{corner} {mode}"
        ports, arrivals = read_liberty(path)
        signals = {name: port for name, port in ports.items() if name not in ("VDD", "VSS")}

        # BUDGETS AGAINST THE LIMITS
        budgets = sdc_budgets(sdc, signals)
        held = sdc_ports(sdc, "set_case_analysis", signals)
        no_hold = sdc_ports(sdc, "set_false_path -hold -from", signals)
        wrong = []
        budgeted = 0
        for name, port in signals.items():
            # Clocks, ports under case analysis and raw resets, which are bounded by set_max_delay, have no budget.
            if name in held or port["clock"] or name in no_hold:
                continue
            kind = "input" if port["direction"] == "input" else "output"
            expected = expected_budget(entries, name, kind, mode)
            if expected is None:
                continue
            budgeted += 1
            for side in ("max", "min"):
                given = budgets.get((name, kind, side))
                if given is None or abs(given[1] - expected[side]) > 1e-6:
                    wrong.append(f"{name} {kind} -{side} {given[1] if given else 'missing'} against {expected[side]}")
        judge(f"{label} budgets", not wrong and budgeted > 0,
              f"{budgeted} ports with a budget in the limits, {len(wrong)} differ in {sdc}"
              + (f", such as {'; '.join(wrong[:3])}" if wrong else ""))

        # SESSION
        top = work / f"{TOP}_top.v"
        write_top(signals, top)
        tool = "sta"
        reads = [f"read_liberty {path}"]
        if lef and lef.exists():
            tool = "openroad"
            reads = [f"read_lef {args.tech_lef}", f"read_lef {lef}"] + reads
        script = work / f"scratch_{corner}_{mode}.tcl"
        # An ideal top in which the adapters' registers are clocked at the mean arrival of the block's
        # registers of the same clock, which the budgets count from. The block pin takes the Liberty's
        # insertion delay, so every budget moves by that mean arrival.
        balanced = ["set_propagated_clock [all_clocks]"]
        for (name, kind, side), (clock, value) in sorted(budgets.items()):
            if clock not in arrivals:
                raise Unreadable(f"{path} gives no mean arrival of {clock}")
            moved = value + arrivals[clock] if kind == "input" else value - arrivals[clock]
            balanced.append(f"set_{kind}_delay -clock {clock} -{side} {moved:.3f} [get_ports {{{name}}}]")
        script.write_text("\n".join(["puts \"LIBERTY BEGIN\""] + reads + [
            "puts \"LIBERTY END\"",
            f"read_verilog {top}",
            f"link_design {TOP}_top",
            "puts \"SDC BEGIN\"",
            f"read_sdc {sdc}",
            "puts \"SDC END\"",
            *balanced,
            "check_setup -unconstrained_endpoints",
            "puts \"CHECK END\"",
            f"foreach pin [get_pins {INSTANCE}/*] {{",
            "  set values {}",
            "  foreach side {max min} { lappend values [get_property $pin slack_$side] }",
            "  puts \"PORT [get_property $pin lib_pin_name] [get_property $pin direction] [join $values { }]\"",
            "}",
            "puts \"SESSION DONE\"",
        ]) + "\n")
        text = run_session(tool, script, work / f"scratch_{corner}_{mode}.log", args)

        liberty_text = text.split("LIBERTY BEGIN", 1)[1].split("LIBERTY END", 1)[0] if "LIBERTY END" in text else ""
        complaints = [line.strip() for line in liberty_text.splitlines() if re.search(r"warning|error", line, re.I)]
        judge(f"{label} Liberty", "LIBERTY END" in text and not complaints,
              f"{path} read with {len(complaints)} warnings or errors"
              + (f", first: {complaints[0]}" if complaints else ""))

        sdc_text = text.split("SDC BEGIN", 1)[1].split("SDC END", 1)[0] if "SDC END" in text else None
        if sdc_text is None:
            judge(f"{label} constraints", False, f"{sdc} did not read to its end")
            continue
        complaints = [line.strip() for line in sdc_text.splitlines()
                      if re.search(r"warning|error", line, re.IGNORECASE)]
        judge(f"{label} constraints", not complaints,
              f"{sdc} read with {len(complaints)} warnings or errors"
              + (f", first: {complaints[0]}" if complaints else ""))

        setup_text = text.split("SDC END", 1)[1].split("CHECK END", 1)[0]
        loose = [line.strip() for line in setup_text.splitlines() if line.strip() and not line.startswith("[INFO")]
        judge(f"{label} check_setup", not loose,
              f"{len(loose)} lines from check_setup -unconstrained_endpoints"
              + (f", first: {loose[0]}" if loose else ""))

        slacks = {}
        for line in text.splitlines():
            if line.startswith("PORT "):
                words = line.split()
                if len(words) != 5:
                    raise Unreadable(f"unparsed line in the scratch top's log: {line}")
                slacks[words[1]] = tuple(None if abs(float(value)) > 1e6 else float(value) for value in words[3:5])
        missing = sorted(set(signals) - set(slacks))
        if missing:
            raise Unreadable(f"the scratch top reported no slack for {len(missing)} ports, such as {missing[0]}")

        # PORTS
        untimed = []
        bare = []
        worst = {}
        for name, port in signals.items():
            if port["clock"] or name in held:
                continue
            kind = "input" if port["direction"] == "input" else "output"
            timed = any(key[0] == name for key in budgets)
            if not data_arcs(port):
                if timed:
                    bare.append(name)
                continue
            setup, hold = slacks[name]
            if name in no_hold:
                hold = hold if hold is not None else float("inf")
            if setup is None or hold is None:
                untimed.append(name)
                continue
            for base, names in groups([name]).items():
                for side, slack in (("setup", setup), ("hold", hold)):
                    key = (base, kind, side)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, name, worst.get(key, (0, "", 0))[2] + 1)
                    else:
                        worst[key] = (worst[key][0], worst[key][1], worst[key][2] + 1)
        exempt = set(args.exempt or [])
        judge(f"{label} unconstrained ports", not untimed,
              f"{len(untimed)} ports with arcs but no path at the scratch top"
              + (f", such as {', '.join(untimed[:4])}" if untimed else ""))
        unexplained = [name for name in bare if name not in exempt]
        judge(f"{label} ports without arcs", not unexplained,
              f"{len(bare)} ports with a budget and no arc in the Liberty"
              + (f" ({', '.join(bare)})" if bare else "")
              + (f", {len(bare) - len(unexplained)} of them listed as unread" if bare else ""))
        for (base, kind, side), (slack, name, count) in sorted(worst.items()):
            judge(f"{label} {base} {kind}s {side}", slack >= 0,
                  f"worst slack {slack:+.1f} ps at {name} over {count} ports")


# FLAT TIMING
def sample(ports):
    chosen = []
    buses = {}
    for name, port in ports.items():
        if port["clock"] or not data_arcs(port) or name in ("VDD", "VSS"):
            continue
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        if found:
            buses.setdefault(found[1], []).append((int(found[2]), name))
        else:
            chosen.append(name)
    for bits in buses.values():
        bits.sort()
        chosen += sorted({bits[0][1], bits[-1][1]})
    return sorted(chosen)


REPORT = re.compile(r"^REPORT (\S+) (\S+) (rise|fall) (max|min)$")


def parse_report(lines):
    edges = []
    arrival = required = None
    for line in lines:
        edge = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if edge:
            edges.append(float(edge[2]))
        found = re.match(r"^\s*(-?[\d.]+)\s+data arrival time", line)
        if found and arrival is None:
            arrival = float(found[1])
        found = re.match(r"^\s*(-?[\d.]+)\s+data required time", line)
        if found and required is None:
            required = float(found[1])
    return edges, arrival, required


def flat(args, judge):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for item in args.liberty:
        corner_mode, path = item.split("=", 1)
        corner, mode = corner_mode.split(":")
        label = f"{corner} {mode}"
        ports, _ = read_liberty(path)
        names = sample(ports)
        script = work / f"flat_{corner}_{mode}.tcl"
        lines = [
            f"source {PROJECT / 'flow' / 'timing_load.tcl'}",
            "# The model is written without derates and uncertainty, so the block is timed without them too.",
            "unset_timing_derate",
            "set_clock_uncertainty 0 [all_clocks]",
            "proc clock_at {port} {",
            "  foreach clock [all_clocks] {",
            "    if {[lsearch -exact [lmap pin [get_property $clock sources] { get_full_name $pin }] $port] >= 0} {",
            "      return $clock",
            "    }",
            "  }",
            "  error \"no clock on $port\"",
            "}",
        ]
        checks = []
        for name in names:
            port = ports[name]
            related = {arc.get("related_pin") for arc in data_arcs(port)}
            if len(related) != 1:
                raise Unreadable(f"{name} has arcs to {sorted(related)}, expected one clock pin")
            related = related.pop()
            query = f"[get_ports -quiet {{{name}}}]"
            if port["direction"] == "input":
                lines.append(f"set_input_delay 0 -clock [clock_at {related}] {query}")
                for edge in ("rise", "fall"):
                    for side in ("max", "min"):
                        checks.append((name, edge, side, f"-{edge}_from {query}"))
            else:
                lines.append(f"set_output_delay 0 -clock [clock_at {related}] {query}")
                for edge in ("rise", "fall"):
                    for side in ("max", "min"):
                        checks.append((name, edge, side, f"-{edge}_to {query}"))
        for name, edge, side, target in checks:
            lines.append(f"puts \"REPORT {name} {ports[name]['direction']} {edge} {side}\"")
            lines.append(f"report_checks {target} -path_delay {side} -format full -digits 4")
            lines.append("puts \"REPORT END\"")
        lines.append("puts \"SESSION DONE\"")
        script.write_text("\n".join(lines) + "\n")
        environment_note = f"VIEW_CORNER={corner} VIEW_MODE={mode}"
        spefs = dict(entry.split("=", 1) for entry in args.spef)
        if corner not in spefs or not Path(spefs[corner]).is_file():
            raise Unreadable(f"no SPEF for corner {corner}")
        os.environ["VIEW_CORNER"], os.environ["VIEW_MODE"], os.environ["VIEW_SPEF"] = corner, mode, spefs[corner]
        text = run_session("openroad", script, work / f"flat_{corner}_{mode}.log", args)

        # COMPARISON
        reports = {}
        current = None
        for line in text.splitlines():
            header = REPORT.match(line)
            if header:
                current = (header[1], header[3], header[4])
                reports[current] = []
            elif line == "REPORT END":
                current = None
            elif current is not None:
                reports[current].append(line)
        differences = []
        unmatched = []
        bounded = set()
        spreads = []
        for name in names:
            port = ports[name]
            for edge in ("rise", "fall"):
                measured = {}
                for side in ("max", "min"):
                    block = reports.get((name, edge, side))
                    if block is None:
                        raise Unreadable(f"no report for {name} {edge} {side} in {environment_note}")
                    if any("No paths found" in line for line in block):
                        measured[side] = None
                        continue
                    edges, arrival, required = parse_report(block)
                    if any(re.search(r"\bmax_delay\b", line) for line in block):
                        bounded.add(name)
                        measured[side] = None
                        continue
                    if arrival is None or (port["direction"] == "input" and (required is None or len(edges) < 2)):
                        raise Unreadable(f"unparsed report for {name} {edge} {side}")
                    if port["direction"] == "input":
                        launch, capture = edges[0], edges[1]
                        path_delay = arrival - launch
                        check = required - capture
                        measured[side] = path_delay - check if side == "max" else check - path_delay
                    else:
                        measured[side] = arrival - edges[0]
                for arc in data_arcs(port):
                    kind = arc.get("timing_type", "")
                    if port["direction"] == "input":
                        side = {"setup_rising": "max", "hold_rising": "min"}.get(kind)
                        model = arc_value(arc, f"{edge}_constraint")
                    else:
                        side = "max" if kind == "rising_edge" else None
                        model = arc_value(arc, f"cell_{edge}", args.load)
                    if side is None:
                        raise Unreadable(f"{name} has an arc of type {kind}, which this check does not compare")
                    if model is None:
                        continue
                    if measured[side] is None:
                        if name not in bounded:
                            unmatched.append(f"{name} {edge} {kind}")
                        continue
                    differences.append((abs(model - measured[side]), model - measured[side], name, edge, kind,
                                        model, measured[side]))
                    if port["direction"] == "output" and measured["min"] is not None:
                        spreads.append((measured["max"] - measured["min"], name, edge))
        for kind in ("input", "output"):
            found = [item for item in differences if ports[item[2]]["direction"] == kind]
            missing = [item for item in unmatched if ports[item.split()[0]]["direction"] == kind]
            worst = max(found) if found else None
            outside = sum(1 for item in found if item[0] > args.tolerance)
            judge(f"{label} model against flat {kind}s", worst is not None and not outside and not missing,
                  f"{len(found)} arcs, {outside} beyond {args.tolerance} ps; "
                  + (f"worst {worst[1]:+.3f} ps at {worst[2]} {worst[3]} {worst[4]} (model {worst[5]:.3f}, "
                     f"flat {worst[6]:.3f})" if worst else "no arc compared")
                  + (f"; {len(missing)} arcs without a flat path, such as {missing[0]}" if missing else ""))
        if bounded:
            print(f"note {label}: {', '.join(sorted(bounded))} not compared, since set_max_delay bounds them in place of a clock")
        if spreads:
            spread = max(spreads)
            print(f"note {label}: clock-to-output is the longest path; the shortest is up to {spread[0]:.1f} ps "
                  f"earlier ({spread[1]} {spread[2]}), which the single arc does not show to hold checks at the top")


def main():
    parser = argparse.ArgumentParser(description="Checks of the timing views of the block.")
    parser.add_argument("check", choices=["scratch", "flat"])
    parser.add_argument("--liberty", action="append", required=True, help="CORNER:MODE=FILE")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, for the flat timing")
    parser.add_argument("--limits", default=str(PROJECT / "signoff" / f"{TOP}.toml"))
    parser.add_argument("--lef", help="the block's abstract, read where it exists")
    parser.add_argument("--tech-lef")
    parser.add_argument("--exempt", action="append", help="input that the block never reads")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cpus", default="", help="CPU list for taskset")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--load", type=float, default=4.0, help="the outputs' load in the mode's constraints")
    args = parser.parse_args()
    judge = Judge()
    try:
        for item in args.liberty:
            path = item.split("=", 1)[-1]
            if not Path(path).is_file():
                raise Unreadable(f"missing file {path}")
        for item in args.sdc:
            if not Path(item.split("=", 1)[-1]).is_file():
                raise Unreadable(f"missing file {item.split('=', 1)[-1]}")
        (scratch if args.check == "scratch" else flat)(args, judge)
    except Unreadable as error:
        print(f"FAIL {args.check} check could not run: {error}")
        sys.exit(2)
    print(f"Timing views {args.check} check: {judge.failed} of {judge.count} failed")
    sys.exit(1 if judge.failed else 0)


if __name__ == "__main__":
    main()
