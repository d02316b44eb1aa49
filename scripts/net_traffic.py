#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

from channels import geometry
from layout_files import placed_size, read_def, read_lef, settings, tcl_dict, transform

WIDE = 64          # nets with more terminals are clocks, resets and enables, left out
CUT_STEP = 25.0    # um between the vertical cut lines of the spine profile
OWN_SHARE = 0.4    # of the spine's horizontal tracks left to the cells' own nets (the plan, routing the spine)


# UNITS
# A named cell belongs to the unit in front of its first dot. Synthesis leaves the logic between
# registers unnamed, and repair names its buffers freely, so each unnamed cell takes the unit that
# most of its neighbours on narrow nets have, repeated until nothing changes.
def unit_of_name(name):
    name = name.replace("\\", "")
    match = re.match(r"(u_[a-z0-9_]+)[./]", name)
    return match.group(1) if match else None


def assign_units(layout, lef):
    units = {}
    for name, component in layout["components"].items():
        if lef.get(component["master"], {}).get("class", "").startswith("CORE WELLTAP"):
            continue
        units[name] = unit_of_name(name)
    narrow = {net: [c for c, _ in terminals if c in units]
              for net, terminals in layout["nets"].items() if len(terminals) <= WIDE}
    nets_of = defaultdict(list)
    for net, cells in narrow.items():
        for cell in cells:
            nets_of[cell].append(net)
    for _ in range(20):
        changed = 0
        for cell, unit in list(units.items()):
            if unit is not None and unit_of_name(cell) is not None:
                continue
            votes = Counter(units[other] for net in nets_of[cell] for other in narrow[net]
                            if other != cell and units[other] is not None)
            if votes:
                best = votes.most_common(1)[0][0]
                if best != unit:
                    units[cell] = best
                    changed += 1
        if not changed:
            break
    return {cell: unit or "top" for cell, unit in units.items()}


def bus_of(net):
    """A net's bus name, or its bare name if synthesis gave it none."""
    name = net.replace("\\", "")
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed)"
    return re.sub(r"\[\d+\]", "", name)


# TERMINAL POSITIONS
# Cells count at their centre, ports at their pin, and macro pins just outside the macro's edge,
# where their wires leave it.
def terminal_position(layout, lef, component, pin):
    if component == "PIN":
        placed = layout["pins"].get(pin)
        return (placed["x"], placed["y"]) if placed and placed["x"] is not None else None
    placed = layout["components"].get(component)
    master = lef.get(placed["master"]) if placed else None
    if master is None:
        return None
    if master["class"].startswith("BLOCK") and master["pins"].get(pin):
        width, height = placed_size(placed["orient"], master["width"], master["height"])
        x1, y1, x2, y2 = transform(placed["orient"], master["width"], master["height"], master["pins"][pin][0][1])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        x = -1.0 if x1 <= 0.0 else width + 1.0 if x2 >= width else x
        y = -1.0 if y1 <= 0.0 else height + 1.0 if y2 >= height else y
        return (placed["x"] + x, placed["y"] + y)
    width, height = placed_size(placed["orient"], master["width"], master["height"])
    return (placed["x"] + width / 2, placed["y"] + height / 2)


def main():
    parser = argparse.ArgumentParser(description="Which units the nets across each channel mouth and the spine join.")
    parser.add_argument("def_path", help="placed design")
    parser.add_argument("--top", type=int, default=12, help="lines in each ranking")
    args = parser.parse_args()

    config = settings()
    sram_lef = f"{config['kit_dir']}/sky130_sram_macros/lef/{config['sram_master']}.lef"
    lef, layers = read_lef([config["tech_lef"], config["cell_lef"], sram_lef])
    layout = read_def(args.def_path)
    boxes, (spine_low, spine_high) = geometry(layout, config, lef)
    units = assign_units(layout, lef)

    nets = {}
    for net, terminals in layout["nets"].items():
        if len(terminals) > WIDE:
            continue
        points, members = [], set()
        for component, pin in terminals:
            point = terminal_position(layout, lef, component, pin)
            if point is not None:
                points.append(point)
                members.add("port" if component == "PIN" else units.get(component, "top"))
        if len(points) > 1:
            nets[net] = (points, members)

    # CHANNEL MOUTHS
    print("CHANNEL MOUTHS")
    for (channel, corner), (x1, y1, x2, y2) in boxes.items():
        inside_units, outside_units, buses = Counter(), Counter(), Counter()
        crossing = 0
        for net, (points, members) in nets.items():
            inside = [p for p in points if x1 <= p[0] < x2 and y1 <= p[1] < y2]
            if 0 < len(inside) < len(points):
                crossing += 1
                buses[bus_of(net)] += 1
                for unit in members:
                    outside_units[unit] += 1
        if not crossing:
            continue
        print(f"\n{channel} {corner}: {crossing} nets cross")
        print("  units on them: " + ", ".join(f"{unit} {count}" for unit, count in outside_units.most_common(args.top)))
        print("  buses: " + ", ".join(f"{bus} {count}" for bus, count in buses.most_common(args.top)))

    # SPINE CUTS
    # Nets with terminals in the spine are cut by vertical lines; each net crossing a line needs a
    # horizontal track there. Capacity is the spine's horizontal tracks less the route adjustment.
    adjustment = {layer: float(share) for layer, share in tcl_dict(config["route_adjustment"]).items()}
    height = spine_high - spine_low
    capacity = 0.0
    for layer in ("met1", "met3"):
        capacity += height / layers[layer] * (1.0 - adjustment.get(layer, 0.0))
    spine_nets = {}
    for net, (points, members) in nets.items():
        spine_points = [p for p in points if spine_low <= p[1] < spine_high]
        if len(spine_points) > 1:
            xs = [p[0] for p in spine_points]
            spine_nets[net] = (min(xs), max(xs), members)
    die = layout["die"]
    budget = capacity * (1.0 - OWN_SHARE)
    print(f"\nSPINE CUTS ({height:.0f} um high, {capacity:.0f} horizontal tracks after adjustment on met1 and met3, "
          f"budget {budget:.0f} crossing nets)")
    print("Every cut is counted; those over the budget and every fourth are listed.")
    print(f"{'x um':>7} {'nets':>6} {'use':>6}  largest unit pairs")
    cut = die[0] + CUT_STEP
    worst = (0, None)
    over = 0
    cuts = 0
    while cut < die[2]:
        pairs = Counter()
        count = 0
        for net, (low, high, members) in spine_nets.items():
            if low < cut <= high:
                count += 1
                pairs[" / ".join(sorted(members))] += 1
        if count > worst[0]:
            worst = (count, cut)
        cuts += 1
        over += count > budget
        if round(cut / CUT_STEP) % 4 == 0 or count > budget:
            print(f"{cut:7.0f} {count:6d} {100 * count / capacity:5.0f}%  {'over ' if count > budget else ''}"
                  + ", ".join(f"{pair} {number}" for pair, number in pairs.most_common(3)))
        cut += CUT_STEP
    print(f"worst cut at x {worst[1]:.0f} um: {worst[0]} nets, {100 * worst[0] / capacity:.0f}% of the tracks; "
          f"{over} of {cuts} cuts over the budget")

    # SPINE WIRE BY UNIT PAIR
    length = Counter()
    count = Counter()
    for net, (low, high, members) in spine_nets.items():
        pair = " / ".join(sorted(members))
        length[pair] += high - low
        count[pair] += 1
    total = sum(length.values())
    print(f"\nSPINE HORIZONTAL WIRE ({total / 1000:.0f} mm in nets of up to {WIDE} terminals)")
    print(f"{'units':50} {'nets':>6} {'mm':>7} {'share':>6} {'mean um':>8}")
    for pair, value in length.most_common(args.top * 2):
        print(f"{pair:50} {count[pair]:6d} {value / 1000:7.1f} {100 * value / total:5.1f}% {value / count[pair]:8.0f}")

    # UNIT SPREAD
    print("\nUNIT SPREAD (cells in the spine)")
    print(f"{'unit':22} {'cells':>6} {'x 10%':>7} {'x 50%':>7} {'x 90%':>7}")
    xs = defaultdict(list)
    for cell, unit in units.items():
        point = terminal_position(layout, lef, cell, None)
        if point and spine_low <= point[1] < spine_high:
            xs[unit].append(point[0])
    for unit, values in sorted(xs.items(), key=lambda item: -len(item[1])):
        values.sort()
        pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
        print(f"{unit:22} {len(values):6d} {pick(0.1):7.0f} {pick(0.5):7.0f} {pick(0.9):7.0f}")


if __name__ == "__main__":
    main()
