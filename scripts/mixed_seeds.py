#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import queue
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The sign-off's Verilator options. Its build still gives a seed other traffic than this one, so a seed for
# the sign-off's runs must be checked on its own build.
VERILATOR_FLAGS = ["--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]

START = re.compile(r"mixed window (\d+) of \d+ starts")
FIGURES = re.compile(r"mixed window (\d+) of \d+: mixed_write_gbps ([\d.]+) mixed_read_gbps ([\d.]+)")


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        cpus += range(int(first), int(last or first) + 1)
    return cpus


def number_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def sources(rtl):
    rtl_files = [rtl / "huasco_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "huasco_pkg.sv")
    design = json.loads((ROOT / "design.json").read_text())
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    return rtl_files + sorted((ROOT / "macros").glob("*.sv")) + bench_files, design


# Verilator inlines the bench's tasks into one process, which the compiler took more than 40 minutes to
# optimize. Each such coroutine is moved to a file of its own among the slow classes, as the sign-off does.
def set_long_processes_aside(obj, top):
    function = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)
    for path in sorted(obj.glob(f"V{top}___024root__*.cpp")):
        text = path.read_text(errors="surrogateescape")
        long = [match for match in function.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
        if not long:
            continue
        declarations = function.sub(r"\1;\n", text)
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            (obj / f"{path.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
            with open(obj / f"V{top}_classes.mk", "a") as rules:
                rules.write(f"\nVM_CLASSES_SLOW += {path.stem}_long{number}\n")
        path.write_text(text, errors="surrogateescape")


def build(files, top, obj, cpus, optimization):
    digest = hashlib.md5()
    for path in files:
        digest.update(str(path).encode() + b"\0" + path.read_bytes())
    digest.update(optimization.encode())
    stamp = obj / "sources.md5"
    program = obj / "bench"
    if program.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"bench up to date in {obj}")
        return program

    subprocess.run(["rm", "-rf", str(obj)], check=True)
    obj.mkdir(parents=True)
    pin = ["taskset", "-c", ",".join(map(str, cpus))]
    log = obj.parent / "build.log"
    with open(log, "w") as out:
        command = pin + ["verilator", *VERILATOR_FLAGS, "--top-module", top, "-o", "bench", "--Mdir", str(obj),
                         *map(str, files)]
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode:
            sys.exit(f"Verilator stopped, see {log}")
        set_long_processes_aside(obj, top)
        command = pin + ["make", "-s", "-C", str(obj), "-f", f"V{top}.mk", "-j", str(min(len(cpus), 6)),
                         f"OPT_FAST={optimization}", "OPT_GLOBAL=-O1", "OBJCACHE="]
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode:
            sys.exit(f"the bench does not compile, see {log}")
    stamp.write_text(digest.hexdigest())
    return program


def run_seed(program, seed, windows, period, out, cpus, minutes):
    cpu = cpus.get()
    log = out / f"seed_{seed}.log"
    command = ["taskset", "-c", str(cpu), str(program), "+verilator+seed+1", "+test=mixed",
               f"+mixed_seed={seed}", f"+mixed_windows={windows}", f"+period_ns={period}"]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=minutes * 60).returncode
    except subprocess.TimeoutExpired:
        code = None
    finally:
        cpus.put(cpu)
    return judge(seed, windows, log.read_text(errors="replace"), code, minutes)


def judge(seed, windows, text, code, minutes):
    result = {"seed": seed, "figures": {}, "errors": [], "seconds": 0.0}
    window = 0
    for line in text.splitlines():
        if started := START.search(line):
            window = int(started[1])
        elif figures := FIGURES.search(line):
            result["figures"][int(figures[1])] = (float(figures[2]), float(figures[3]))
        elif " ERROR: " in line:
            result["errors"].append((window, line.split(" ERROR: ", 1)[1].strip()))
        elif cpu := re.match(r"- Verilator: cpu ([\d.]+) s", line):
            result["seconds"] = float(cpu[1])

    # The last line before Verilator's own lines must be the verdict.
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    problems = []
    if code is None:
        problems.append(f"no verdict after {minutes} minutes")
    elif code:
        problems.append(f"exit status {code}")
    if "BENCH FAIL" in text:
        problems.append("BENCH FAIL")
    elif lines[-1:] != ["BENCH PASS"]:
        problems.append("no BENCH PASS")
    missing = sorted(set(range(1, windows + 1)) - result["figures"].keys())
    if missing:
        problems.append(f"no figures for windows {', '.join(map(str, missing))}")
    result["problems"] = problems
    return result


def main():
    parser = argparse.ArgumentParser(description="The mixed test over many seeds and windows.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, the repository's by default")
    parser.add_argument("--seeds", default="1-40", help="FIRST-LAST")
    parser.add_argument("--windows", type=int, default=12, help="windows in each run")
    parser.add_argument("--cpus", default="8-13", help="CPU list, one run on each CPU at a time")
    parser.add_argument("--out", default="build/mixed_seeds")
    parser.add_argument("--opt", default="-O2", help="compiler optimization of the bench")
    parser.add_argument("--minutes", type=float, default=10, help="time-out of one run")
    options = parser.parse_args()

    rtl = (ROOT / options.rtl).resolve()
    out = (ROOT / options.out).resolve()
    cpus = cpu_list(options.cpus)
    seeds = number_range(options.seeds)
    files, design = sources(rtl)
    period = design["clocks"][0]["period_ns"]
    out.mkdir(parents=True, exist_ok=True)
    program = build(files, design["bench"]["top"], out / "obj", cpus, options.opt)

    # RUNS
    free = queue.Queue()
    for cpu in cpus:
        free.put(cpu)
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        results = list(pool.map(lambda seed: run_seed(program, seed, options.windows, period, out, free,
                                                      options.minutes), seeds))
    elapsed = time.time() - started

    # SUMMARY
    report = [f"RTL {rtl}, seeds {seeds.start} to {seeds.stop - 1}, {options.windows} windows each, "
              f"period {period} ns"]
    failing = 0
    for result in results:
        if not result["problems"] and not result["errors"]:
            continue
        failing += 1
        report.append(f"seed {result['seed']}: {', '.join(result['problems']) or 'failed'}")
        for window, message in result["errors"]:
            report.append(f"  window {window}: {message}")
    measured = [(result["seed"], window, write, read) for result in results
                for window, (write, read) in sorted(result["figures"].items())]
    report.append(f"{len(measured)} of {len(results) * options.windows} windows measured, "
                  f"{failing} of {len(results)} runs failed")
    if measured:
        for column, name in ((2, "write"), (3, "read")):
            lowest = min(measured, key=lambda row: row[column])
            mean = sum(row[column] for row in measured) / len(measured)
            short = sum(1 for row in measured if row[column] < 256.0)
            report.append(f"{name}: lowest {lowest[column]:.2f} Gb/s (seed {lowest[0]} window {lowest[1]}), "
                          f"mean {mean:.3f} Gb/s, {short} windows below 256.00")
    report.append(f"bench time {sum(result['seconds'] for result in results):.0f} s over {len(results)} runs, "
                  f"{elapsed:.0f} s elapsed on CPUs {options.cpus}")
    report.append("MIXED SEEDS FAIL" if failing or not measured else "MIXED SEEDS PASS")

    with open(out / "windows.csv", "w") as table:
        table.write("seed,window,write_gbps,read_gbps\n")
        for row in measured:
            table.write(f"{row[0]},{row[1]},{row[2]:.2f},{row[3]:.2f}\n")
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failing or not measured else 0


if __name__ == "__main__":
    sys.exit(main())
