#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;")
FLAVOURED = re.compile(r"^(\s*- \S+ )(\S+_ASAP7_75t_)(L|R)(\s)")
EXCLUDED = ("FILLER", "DECAP", "TAPCELL")


def scale_core(lines, factor):
    rows = [(index, ROW.match(line)) for index, line in enumerate(lines) if line.startswith("ROW ")]
    if not rows or not all(match for _, match in rows):
        sys.exit("rows missing or not of the form 'ROW name site x y orient DO n BY 1 STEP s 0 ;'")
    die = [index for index, line in enumerate(lines) if line.startswith("DIEAREA")]
    heights = sorted({int(match[4]) for _, match in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    step = int(rows[0][1][7])
    left, bottom = min(int(match[3]) for _, match in rows), heights[0]
    right = max(int(match[3]) + int(match[6]) * int(match[7]) for _, match in rows)
    top = heights[-1] + pitch
    new_top = bottom + round((top - bottom) * factor / pitch) * pitch
    new_right = left + round((right - left) * factor / step) * step

    # ROWS
    # Every row piece is stretched or cut from the core's west edge, and rows are added or dropped at the top.
    edited = []
    for index, match in rows:
        name, site, x, y, orient, count, step = match.groups()
        x, y, count, step = int(x), int(y), int(count), int(step)
        x = left + round((x - left) * factor / step) * step
        count = min(round(count * factor), (new_right - x) // step)
        if y + pitch > new_top or count < 1:
            lines[index] = ""
            continue
        lines[index] = f"ROW {name} {site} {x} {y} {orient} DO {count} BY 1 STEP {step} 0 ;\n"
        edited.append(index)
    orients = {int(match[4]): match[5] for _, match in rows}
    added = []
    for number, y in enumerate(range(top, new_top, pitch)):
        orient = orients[bottom + ((y - bottom) // pitch) % 2 * pitch]
        added.append(f"ROW ROW_ADDED_{number} {rows[0][1][2]} {left} {y} {orient} "
                     f"DO {(new_right - left) // step} BY 1 STEP {step} 0 ;\n")
    lines[edited[-1]] += "".join(added)

    # DIEAREA
    margin_x, margin_y = left, bottom
    lines[die[0]] = f"DIEAREA ( 0 0 ) ( {new_right + margin_x} {new_top + margin_y} ) ;\n"
    return (f"core {right - left} x {top - bottom} scaled by {factor} to {new_right - left} x {new_top - bottom} "
            f"database units")


def swap_to_slvt(lines, share):
    inside = False
    candidates = []
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = FLAVOURED.match(line)
            if match and not match[2].startswith(EXCLUDED):
                candidates.append((index, match))
    if not candidates:
        sys.exit("no LVT or RVT cells in the components")

    # Every cell whose running count crosses a multiple of 1/share is swapped, so the swaps are spread evenly.
    swapped = 0
    for number, (index, match) in enumerate(candidates):
        if int((number + 1) * share) > int(number * share):
            lines[index] = FLAVOURED.sub(r"\g<1>\g<2>SL\g<4>", lines[index], count=1)
            swapped += 1
    return f"{swapped} of {len(candidates)} LVT and RVT cells swapped to the SLVT cell of the same name"


def move_clock_pin(lines, register, root_driver):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            names[words[1]] = words[2]
    if register:
        chosen = [name for name in names if name.replace("\\", "") == register]
    else:
        chosen = [name for name, master in names.items()
                  if name.startswith("u_buffer_manager.") and master.startswith("SDF")][:1]
    if not chosen:
        sys.exit(f"no register {register or 'under u_buffer_manager'} in the components")
    register = chosen[0]
    clock_pin = f"( {register} CLK )"
    root_pin = f"( {root_driver} Y )"

    # NETS
    # Each net statement is gathered whole, since the connections of a routed net can span lines.
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    if not starts:
        sys.exit("no NETS section")
    found = {}
    index = starts[0] + 1
    while not lines[index].startswith("END NETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        text = "".join(lines[first:index + 1])
        if clock_pin in text:
            found["leaf"] = (first, index, text.split()[1])
        if root_pin in text:
            found["root"] = (first, index, text.split()[1])
        index += 1
    if set(found) != {"leaf", "root"}:
        sys.exit(f"nets not found: {'the clock net of ' + register if 'leaf' not in found else root_pin}")

    first, last, leaf = found["leaf"]
    for line_index in range(first, last + 1):
        lines[line_index] = lines[line_index].replace(" " + clock_pin, "")
    first, _, root = found["root"]
    lines[first] = lines[first].replace(root_pin, f"{root_pin} {clock_pin}", 1)
    return f"{register}/CLK moved from clock net {leaf} to {root}, the net of {root_driver}/Y"


def truncate_components(lines, count):
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    del lines[end - count:end]
    return f"the last {count} components dropped, the declared count left as it was"


def main():
    parser = argparse.ArgumentParser(description="Writes a broken copy of a DEF for the layout checks' failure cases.")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="broken DEF to write")
    actions = parser.add_mutually_exclusive_group(required=True)
    actions.add_argument("--scale-core", type=float, metavar="FACTOR", help="scale the core and die on each side")
    actions.add_argument("--slvt-share", type=float, metavar="SHARE",
                         help="swap this share of the LVT and RVT cells to SLVT")
    actions.add_argument("--move-clock-pin", nargs="?", const="", metavar="REGISTER",
                         help="move a register's clock pin onto the net of the root clock mux")
    actions.add_argument("--truncate-components", type=int, metavar="COUNT", help="drop the last components")
    parser.add_argument("--root-driver", default="u_clock_unit.u_core_mux.u_mux",
                        help="instance whose output net takes the moved clock pin")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        lines = file.readlines()
    if arguments.scale_core is not None:
        done = scale_core(lines, arguments.scale_core)
    elif arguments.slvt_share is not None:
        done = swap_to_slvt(lines, arguments.slvt_share)
    elif arguments.move_clock_pin is not None:
        done = move_clock_pin(lines, arguments.move_clock_pin, arguments.root_driver)
    else:
        done = truncate_components(lines, arguments.truncate_components)
    with open(arguments.target, "w") as file:
        file.writelines(lines)
    print(f"{arguments.target}: {done}")


if __name__ == "__main__":
    main()
