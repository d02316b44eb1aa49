#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

from layout_files import placed_size, read_def, read_lef, settings, tcl_list

LEAF_FLOPS = 2      # new flops that the ECO puts on one clock leaf net at most
NEW_FLOPS = 8       # flops of the ECO revision


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description="Room held for the ECO revision at the slice write stage")
    parser.add_argument("def_path", help="DEF of the base layout")
    parser.add_argument("chains", help="scan chain report of the same layout")
    parser.add_argument("room", help="the room's box and placement cap, as placement wrote them")
    args = parser.parse_args()

    config = settings()
    sram_lef = f"{config['kit_dir']}/sky130_sram_macros/lef/{config['sram_master']}.lef"
    for path in (args.def_path, args.chains, args.room):
        if not Path(path).is_file():
            fail(f"no file {path}")
    lef, _ = read_lef([config["tech_lef"], config["cell_lef"], sram_lef])
    site = re.search(r"^SITE\s+" + config["site_name"] + r"\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                     Path(config["tech_lef"]).read_text() + Path(config["cell_lef"]).read_text(), re.S | re.M)
    if not site:
        fail(f"no size for site {config['site_name']}")
    row_height = float(site.group(2))
    layout = read_def(args.def_path)
    fill = set(tcl_list(config["fill_masters"]))

    # ROOM
    words = Path(args.room).read_text().split()
    try:
        room = tuple(float(word) for word in words[:4])
        cap = float(words[4])
    except (ValueError, IndexError):
        fail(f"{args.room} holds no box and cap: {' '.join(words)[:80]}")
    if len(words) != 5 or room[2] <= room[0] or room[3] <= room[1]:
        fail(f"{args.room} holds no box and cap: {' '.join(words)[:80]}")

    # DENSITY
    # Cells other than fill, over the rows, inside the room and over the whole core.
    rows = [(x, y, x + width, y + row_height) for _, x, y, width in layout["rows"]]
    if not rows:
        fail("no rows in the DEF")
    cells = {}
    for name, component in layout["components"].items():
        master = lef.get(component["master"])
        if master is None:
            fail(f"no LEF macro {component['master']} for {name}")
        if master["class"].startswith("BLOCK") or component["master"] in fill:
            continue
        width, height = placed_size(component["orient"], master["width"], master["height"])
        cells[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    room_rows = sum(overlap(row, room) for row in rows)
    room_cells = sum(overlap(cell, room) for cell in cells.values())
    all_rows = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows)
    all_cells = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells.values())
    if room_rows <= 0:
        fail("the ECO room holds no rows")
    density = room_cells / room_rows
    average = all_cells / all_rows

    # CLOCK LEAVES AND SCAN CHAINS
    # Clock leaf nets with a register pin in the room, and chains with a flop in it.
    def inside(name):
        box = cells.get(name)
        if box is None:
            return False
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return room[0] <= x < room[2] and room[1] <= y < room[3]

    # The ECO's flops are free-running on the core clock, so only leaves of its ungated tree count.
    leaves = {}
    clock = config["scan_core_clock"]
    for net, pins in layout["nets"].items():
        if not re.fullmatch(rf"clknet_leaf_\d+_{clock}", net):
            continue
        sinks = [component for component, pin in pins if pin == "CLK"]
        if any(inside(component) for component in sinks):
            leaves[net] = len(sinks)
    chains = {}
    with open(args.chains) as report:
        for entry in csv.DictReader(report, delimiter="\t"):
            if inside(entry["instance"]):
                chains.setdefault(entry["chain"], 0)
                chains[entry["chain"]] += 1

    print(f"ECO room: ({room[0]:.1f}, {room[1]:.1f}) to ({room[2]:.1f}, {room[3]:.1f}) um, placement cap {cap:.0f}%")
    print(f"density in the room {100 * density:.1f}%, block average {100 * average:.1f}% "
          f"(cells but fill over rows; {room_rows:.0f} um2 of rows in the room)")
    print(f"free row area in the room {room_rows - room_cells:.0f} um2")
    print(f"clock leaf nets with a register in the room: {len(leaves)} "
          f"({', '.join(f'{net} {count}' for net, count in sorted(leaves.items()))})")
    print(f"scan chains with flops in the room: {len(chains)} "
          f"({', '.join(f'chain {chain} {count}' for chain, count in sorted(chains.items()))})")

    misses = []
    if density >= average:
        misses.append(f"density in the room {100 * density:.1f}% is not below the block average {100 * average:.1f}%")
    if len(leaves) * LEAF_FLOPS < NEW_FLOPS:
        misses.append(f"{len(leaves)} clock leaf nets in the room take {len(leaves) * LEAF_FLOPS} new flops "
                      f"at {LEAF_FLOPS} each, fewer than {NEW_FLOPS}")
    if not chains:
        misses.append("no scan chain has a flop in the room")
    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        sys.exit(1)
    print("PASS  room held for the ECO revision")


if __name__ == "__main__":
    main()
