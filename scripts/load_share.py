#!/usr/bin/env python3
import argparse
import csv
import json
import re
import resource
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = ROOT / "scripts" / "load_share.sv"
MACROS = ["fakeram7_256x256", "fakeram7_256x32", "fakeregfile_128x64"]

# The sign-off's options for the testbench, so that the run is the sign-off's workload. The bench's main
# process becomes one 17.6 MB C++ file, which had not compiled after 54 minutes at the build's own
# optimization nor after 27 minutes at the sign-off's -O1, so it is compiled without optimization.
BUILD_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                 "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe", "--build",
                 "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0"]

# Every monitor must report, so that a bind that matched nothing is not taken for a group that never loads.
EXPECTED = {
    "slot": 6, "obeat_data": 6, "path": 6, "addr": 6, "left": 6, "state": 6, "out_data": 6, "beat_data": 6,
    "fifo_data": 6, "fifo_status": 6, "cell_data": 6, "cell_data_even": 6, "cell_data_odd": 6, "header_word": 6,
    "last_mask": 6, "request_hopid": 6, "request_tag": 6, "write_bus_data": 1, "channel_wdata": 1,
    "channel_rdata": 1, "east_rdata": 1, "unread": 48, "waiting": 48, "bitmap": 4, "after_last": 6, "current": 6,
    "used": 6, "counter": 1, "snapshot": 1, "weight_word": 1, "path_limits": 1, "entry_valid": 1, "table_rdata": 1,
    "ce_in": 5, "ren_in": 4, "wen_in": 4,
}
LOAD_LINE = re.compile(r"^LOAD (\S+) (\S+) (-?\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$")


def fail(message):
    print(f"FAIL load share: {message}")
    sys.exit(1)


def run(command, log, cwd, limit, file_bytes=None):
    started = time.monotonic()

    def cap():
        if file_bytes:
            resource.setrlimit(resource.RLIMIT_FSIZE, (file_bytes, file_bytes))

    with log.open("w") as handle:
        handle.write(" ".join(shlex.quote(str(word)) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run([str(word) for word in command], cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit, preexec_fn=cap).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish in {limit} s; see {log}")
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")
    return status, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Load-enable share of the register groups in the workload.")
    parser.add_argument("--build", type=Path, required=True, help="build folder, outside the repository")
    parser.add_argument("--design", type=Path, default=ROOT / "eco" / "design.json")
    parser.add_argument("--simulator", default="verilator",
                        help="command that takes Verilator's options and builds the bench")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cpus", help="cores to pin the build and the run to, as taskset takes them")
    parser.add_argument("--skip-build", action="store_true", help="run the bench already built in --build")
    args = parser.parse_args()

    try:
        design = json.loads(args.design.read_text())
        rtl = [ROOT / name for name in design["files"]]
        bench = [ROOT / name for name in design["bench"]["files"]]
        top = design["bench"]["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the design file {args.design}: {error}")
    models = [ROOT / "macros" / f"{name}.sv" for name in MACROS]
    for path in rtl + bench + models + [MONITOR]:
        if not path.is_file():
            fail(f"missing source {path}")
    if ROOT in args.build.resolve().parents or args.build.resolve() == ROOT:
        fail(f"the build folder {args.build} lies in the repository")
    args.build.mkdir(parents=True, exist_ok=True)
    pin = ["taskset", "-c", args.cpus] if args.cpus else []
    objects = args.build / "obj"

    # BUILD
    if not args.skip_build:
        includes = [f"-I{path}" for path in sorted({p.parent for p in rtl + bench})]
        command = pin + shlex.split(args.simulator) + BUILD_OPTIONS + ["-j", str(args.jobs), "--Mdir", objects,
                                                                       "--top-module", top, "-o", "bench"] \
            + includes + models + rtl + bench + [MONITOR]
        status, seconds = run(command, args.build / "build.log", ROOT, 3600)
        print(f"build: exit {status} in {seconds:.0f} s")
        if status != 0:
            fail(f"the build failed; see {args.build / 'build.log'}")
    binary = objects / "bench"
    if not binary.is_file():
        fail(f"no bench binary {binary}")

    # RUN
    log = args.build / f"{args.test}.log"
    # The bench's files are capped at 50 MB, as the sign-off caps them, so that a run gone wrong cannot fill the disk.
    status, seconds = run(pin + [binary, "+verilator+seed+1", f"+test={args.test}", "+period_ns=1"], log, ROOT, 1800,
                          50_000_000)
    text = log.read_text(errors="replace")
    print(f"run: exit {status} in {seconds:.0f} s")
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the bench did not pass; see {log}")
    for figure in re.findall(r"^FIGURE .*$", text, re.M):
        print(figure)

    # COUNTS
    rows = []
    for line in text.splitlines():
        if line.startswith("LOAD "):
            found = LOAD_LINE.match(line)
            if not found:
                fail(f"unparsed line in {log}: {line}")
            path, group, entry, width, cycles, enabled, updated, changed = found.groups()
            scope, _, _ = path.partition(".load_share")
            if scope == path:
                fail(f"counter outside a monitor: {path}")
            rows.append([scope, group, entry, width, cycles, enabled, updated, changed])
    scopes = {}
    for row in rows:
        if row[2] == "-1":
            scopes.setdefault(row[1], set()).add(row[0])
    for group, count in EXPECTED.items():
        if len(scopes.get(group, ())) != count:
            fail(f"{len(scopes.get(group, ()))} instances report {group}, expected {count}")
    if any(int(row[4]) == 0 for row in rows):
        fail("a counter saw no clock edge")
    table = args.build / "load_share.tsv"
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["scope", "group", "entry", "width", "cycles", "enabled", "updated", "changed"])
        writer.writerows(rows)
    print(f"load share: {len(rows)} counters in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
