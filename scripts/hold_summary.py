#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

SESSIONS = ["FF_func", "FF_shift", "SS_func", "SS_shift"]
COLUMNS = ["buffer", "master", "endpoint", "kind", "pin", "through", "slack_ps", "path_start", "launch",
           "capture", "launching_clocks", "buffer_slack_ps", "buffer_path_start", "buffer_launch"]
CLASSES = ["scan input", "crossing", "macro pin", "functional", "output port", "other pin"]
CLOCKS = {"core_clk", "lane_clk", "prot_clk", "hclk"}

# Slacks within this of the smallest count as a tie between modes or corners.
TIE_PS = 0.05


class InputError(Exception):
    pass


def read_session(folder, session):
    path = folder / f"{session}.tsv"
    if not path.is_file():
        raise InputError(f"missing {path}")
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise InputError(f"{path} line {number}: {len(row)} fields, expected {len(COLUMNS)}")
            entry = dict(zip(COLUMNS, row))
            for column, key in (("slack_ps", "slack"), ("buffer_slack_ps", "delayed")):
                if entry[column] == "none":
                    entry[key] = None
                    continue
                try:
                    entry[key] = float(entry[column])
                except ValueError:
                    raise InputError(f"{path} line {number}: {column} {entry[column]!r}") from None
            rows[(entry["buffer"], entry["endpoint"])] = entry
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def read_worst(folder, session):
    path = folder / f"{session}.txt"
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text()
    found = re.search(r"^worst hold (-?[\d.]+) ps at (\S+) from (\S+) \((\S+) to (\S+)\)$", text, re.M)
    buffers = re.search(r"^hold buffers (\d+), endpoints (\d+)$", text, re.M)
    if not found or not buffers:
        raise InputError(f"{path}: no worst hold or buffer count line")
    return float(found[1]), found[2], found[3], found[4], found[5], int(buffers[1])


def endpoint_class(entry):
    if entry["kind"] == "port":
        return "output port"
    if entry["kind"] == "macro":
        return "macro pin"
    if entry["pin"] == "SI":
        return "scan input"
    if entry["pin"] != "D":
        return "other pin"
    launch, capture = entry["buffer_launch"], entry["capture"]
    if launch in CLOCKS and capture in CLOCKS and launch != capture:
        return "crossing"
    return "functional"


def requiring(slacks):
    """Smallest slack and the sessions within TIE_PS of it."""
    known = {session: value for session, value in slacks.items() if value is not None}
    if not known:
        return None, []
    low = min(known.values())
    return low, [session for session in SESSIONS if session in known and known[session] - low <= TIE_PS]


def label(sessions):
    corners = sorted({session.split("_")[0] for session in sessions})
    modes = sorted({session.split("_")[1] for session in sessions})
    if len(corners) == 1 and len(modes) == 2:
        return f"{corners[0]} func = shift"
    return " = ".join(session.replace("_", " ") for session in sessions)


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by endpoint class, from the four hold sessions.")
    parser.add_argument("folder", type=Path, help="folder of the sessions' .tsv and .txt files")
    parser.add_argument("--buffers", type=Path, help="write each buffer's class and requiring session here")
    args = parser.parse_args()

    try:
        sessions = {session: read_session(args.folder, session) for session in SESSIONS}
        worst = {session: read_worst(args.folder, session) for session in SESSIONS}
    except InputError as error:
        print(f"FAIL hold summary: {error}")
        return 1

    keys = set(sessions[SESSIONS[0]])
    for session in SESSIONS[1:]:
        if set(sessions[session]) != keys:
            print(f"FAIL hold summary: {session} traces other endpoints than {SESSIONS[0]}")
            return 1
    buffers = sorted({buffer for buffer, _ in keys})
    counted = {worst[session][5] for session in SESSIONS}
    if counted != {len(buffers)}:
        print(f"FAIL hold summary: the sessions count {sorted(counted)} buffers and their tables hold {len(buffers)}")
        return 1

    # Class of every endpoint from the fast functional session, whose worst path names the launching clock.
    reference = sessions["FF_func"]
    served = collections.defaultdict(list)
    for buffer, endpoint in keys:
        if any(sessions[session][(buffer, endpoint)]["delayed"] is not None for session in SESSIONS):
            served[buffer].append(endpoint)
    # An endpoint is a crossing where a path through one of its buffers starts on another clock.
    endpoints = {}
    for (buffer, endpoint), entry in sorted(reference.items()):
        if endpoint not in served[buffer]:
            continue
        kind = endpoint_class(entry)
        if endpoint not in endpoints or (kind == "crossing" and endpoints[endpoint][1] == "functional"):
            endpoints[endpoint] = (entry, kind)

    # Each buffer serves the endpoints that a timed hold path through it reaches, and takes the class of the
    # one whose path through it has the least slack in any session. The endpoint's own slack, over all its
    # paths, gives a second answer for the requiring session.
    chosen = {}
    for buffer in buffers:
        best = None
        for endpoint in sorted(served[buffer]):
            delayed = {session: sessions[session][(buffer, endpoint)]["delayed"] for session in SESSIONS}
            low, where = requiring(delayed)
            if low is not None and (best is None or low < best[0]):
                best = (low, where, endpoint, delayed)
        if best is None:
            print(f"FAIL hold summary: no timed hold path passes {buffer} in any session")
            return 1
        low, where, endpoint, delayed = best
        entry = reference[(buffer, endpoint)]
        kind = endpoint_class(entry)
        own_low, own_where = requiring({session: sessions[session][(buffer, endpoint)]["slack"] for session in SESSIONS})
        chosen[buffer] = dict(slack=low, where=label(where), endpoint=endpoint, kind=kind, slacks=delayed,
                              own=own_low, own_where=label(own_where) if own_where else "none",
                              through=entry["through"], master=entry["master"],
                              classes={endpoints[end][1] for end in served[buffer]})

    output = []
    by_class = collections.Counter(item["kind"] for item in chosen.values())
    rows = [[kind, by_class[kind], f"{100.0 * by_class[kind] / len(buffers):.1f}"] for kind in CLASSES if by_class[kind]]
    output.append(table(f"HOLD BUFFERS BY CLASS ({len(buffers)} buffers)", ["class", "buffers", "%"], rows))

    own = collections.Counter((item["kind"], item["own_where"]) for item in chosen.values())
    own_places = sorted({item["own_where"] for item in chosen.values()})
    rows = [[kind] + [own[(kind, where)] for where in own_places] for kind in CLASSES if by_class[kind]]
    own_table = table("THE SAME BY THE ENDPOINT'S OWN SLACK OVER ALL ITS PATHS", ["class"] + own_places, rows)

    places = sorted({item["where"] for item in chosen.values()})
    cross = collections.Counter((item["kind"], item["where"]) for item in chosen.values())
    rows = [[kind] + [cross[(kind, where)] for where in places] for kind in CLASSES if by_class[kind]]
    rows.append(["all"] + [sum(cross[(kind, where)] for kind in CLASSES) for where in places])
    output.append(table("BUFFERS BY CLASS AND REQUIRING CORNER AND MODE (path through the buffer)", ["class"] + places, rows))
    output.append(own_table)

    rows = []
    for kind in CLASSES:
        members = [item for item in chosen.values() if item["kind"] == kind]
        if not members:
            continue
        slacks = sorted(item["slack"] for item in members)
        rows.append([kind, len(members), f"{slacks[0]:.1f}", f"{slacks[len(slacks) // 2]:.1f}",
                     sum(item["through"] == "buffers" for item in members),
                     sum(len(item["classes"]) > 1 for item in members)])
    output.append(table("REQUIRING ENDPOINTS (slack of the path through the buffer)", ["class", "buffers", "least slack ps", "median ps",
                                                "endpoint reached through buffers alone", "fanout of mixed classes"], rows))

    end_class = collections.Counter(kind for _, kind in endpoints.values())
    structural = sum(1 for entry, kind in endpoints.values() if kind == "functional"
                     and len((set(entry["launching_clocks"].split(",")) & CLOCKS) - {entry["capture"]}) > 0)
    unserved = sum(1 for (buffer, endpoint) in keys if endpoint not in served[buffer])
    rows = [[kind, end_class[kind]] for kind in CLASSES if end_class[kind]]
    output.append(table(f"ENDPOINTS IN THE FANOUT OF HOLD BUFFERS ({len(endpoints)})", ["class", "endpoints"], rows))
    output.append(f"{structural} functional endpoints have a register of another clock somewhere in their fan-in cone,"
                  " but no timed hold path through a buffer from it. "
                  f"{unserved} endpoints in the fanout of a buffer have no timed hold path through it.\n")

    edges = [0, 10, 15, 20, 30, 50, 100]
    labels = [f"{low} to {high} ps" for low, high in zip(edges, edges[1:])] + [f"{edges[-1]} ps or more"]
    counts = collections.Counter(labels[sum(1 for edge in edges[1:] if item["slack"] >= edge)] for item in chosen.values())
    below = sum(1 for item in chosen.values() if item["slack"] < 0)
    output.append(table("LEAST SLACK OF THE REQUIRING PATH", ["slack"] + labels + ["negative"],
                        [["buffers"] + [counts[x] - (below if x == labels[0] else 0) for x in labels] + [below]]))

    rows = [[session.replace("_", " "), f"{worst[session][0]:.2f}", worst[session][1], worst[session][2],
             f"{worst[session][3]} to {worst[session][4]}"] for session in SESSIONS]
    output.append(table("WORST HOLD OF EACH SESSION", ["session", "slack ps", "endpoint", "startpoint", "clocks"], rows))

    masters = collections.Counter(item["master"] for item in chosen.values())
    output.append(table("BUFFER CELLS", ["cell", "buffers"], sorted(masters.items())))
    print("\n".join(output))

    if args.buffers:
        with args.buffers.open("w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["buffer", "master", "class", "requiring", "slack_ps", "endpoint", "through"]
                            + [f"{session}_ps" for session in SESSIONS] + ["endpoint_requiring", "endpoint_slack_ps"])
            for buffer in buffers:
                item = chosen[buffer]
                writer.writerow([buffer, item["master"], item["kind"], item["where"], f"{item['slack']:.2f}",
                                 item["endpoint"], item["through"]]
                                + ["none" if item["slacks"][s] is None else f"{item['slacks'][s]:.2f}" for s in SESSIONS]
                                + [item["own_where"], "none" if item["own"] is None else f"{item['own']:.2f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
