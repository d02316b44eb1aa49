#!/usr/bin/env python3
"""Routed wires across each channel mouth, read from a routed DEF.

The channel count (channels.py) reads terminals: a net with a cell inside a channel half and one beyond
it crosses that half's mouth. A net that only passes through a half is not counted, and one that reaches
the half along the die's edge is. This report reads the wires themselves: every met2 or met4 segment
that crosses a mouth line inside a channel's span, counted once per track, against the count's usable
tracks (free of straps, less the global route's adjustment) and against the tracks free of straps.
It is a report beside the count, with no verdict of its own: the specification's check is the count.
"""
import argparse
import re
import sys

import channels
from layout_files import read_def, read_lef, settings

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(met\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def routed_segments(text, scale):
    """(net, layer, points in um) for every routed path of the NETS section."""
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit("FAIL  the DEF has no NETS section")
    for block in text[start:end].split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        for segment in SEGMENT.finditer(block):
            points = []
            last_x = last_y = None
            for x, y in POINT.findall(segment.group(2)):
                last_x = last_x if x == "*" else float(x) / scale
                last_y = last_y if y == "*" else float(y) / scale
                points.append((last_x, last_y))
            yield name.group(1), segment.group(1), points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()

    config = settings()
    sram_lef = f"{config['kit_dir']}/sky130_sram_macros/lef/{config['sram_master']}.lef"
    lef, _ = read_lef([config["tech_lef"], config["cell_lef"], sram_lef])
    layout = read_def(args.def_file)
    boxes, (low, high) = channels.geometry(layout, config, lef)
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("FAIL  the DEF gives no distance units")
    scale = float(units.group(1))

    mouth_line = {key: (high if key[1] == "top" else low) for key in boxes}
    tracks = {key: set() for key in boxes}
    nets = {key: set() for key in boxes}
    segments = 0
    for net, layer, points in routed_segments(text, scale):
        if layer not in channels.ROUTE_LAYERS:
            continue
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ax != bx:
                continue
            segments += 1
            for key, (x1, _, x2, _) in boxes.items():
                line = mouth_line[key]
                if x1 <= ax < x2 and min(ay, by) < line < max(ay, by):
                    tracks[key].add((layer, ax))
                    nets[key].add(net)
    if not segments:
        sys.exit("FAIL  no routed met2 or met4 segment in the DEF: not a routed layout")

    print(f"{'channel':8} {'half':7} {'wires':>6} {'nets':>6} {'usable':>8} {'share':>7} {'free':>6} {'share':>7}")
    for key, box in boxes.items():
        line = mouth_line[key]
        usable = channels.usable_tracks(layout, config, box, line)
        free = 0
        for layer in channels.ROUTE_LAYERS:
            x1, _, x2, _ = box
            straps = [rect for _, shape_layer, _, rect in layout["special"]
                      if shape_layer == layer and rect[1] <= line <= rect[3]]
            free += len([x for x in layout["tracks"].get((layer, "X"), []) if x1 <= x <= x2
                         and not any(r[0] - channels.WIRE_CLEARANCE < x < r[2] + channels.WIRE_CLEARANCE for r in straps)])
        wires = len(tracks[key])
        print(f"{key[0]:8} {key[1]:7} {wires:6d} {len(nets[key]):6d} {usable:8.1f} {100 * wires / usable:6.1f}% "
              f"{free:6d} {100 * wires / free:6.1f}%")


if __name__ == "__main__":
    main()
