#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import sys
from pathlib import Path

from layout_files import placed_size, read_def, read_lef, read_netlist, read_ports, settings, tcl_dict, tcl_list, transform

CORNERS = ("top", "bottom")
ROUTE_LAYERS = ("met2", "met4")  # the vertical layers that cross a mouth
WIRE_CLEARANCE = 0.45            # a met4 track closer than this to a strap is lost to it
SPARE = 0.92                     # um of margin on every channel, one met4 track


def channel_of(row, column, facing, order):
    """The channel that a macro's pin edge faces."""
    index = column if facing == "east" else column - 1
    return order[index - 1] if 1 <= index <= len(order) else None


# COUNT FROM A NETLIST
# Before placement, the cells that share a net with a macro's pin-edge pins are taken to sit at
# the pins, with every gate that takes at least half its inputs from them or from gates already
# taken and none from another channel's (the read select), and the registers that the settings
# name for the group, as the placement script groups them. Every other net of these cells, and of
# the channel's port pins, crosses the mouth.
def pin_edge_pins(macro, data_pin):
    """Pins of a macro on the same edge as data_pin, in master coordinates."""
    width, height = macro["width"], macro["height"]

    def edges(rect):
        x1, y1, x2, y2 = rect
        return {side for side, touch in (("W", x1 <= 0.0), ("E", x2 >= width), ("S", y1 <= 0.0), ("N", y2 >= height)) if touch}

    edge = edges(macro["pins"][data_pin][0][1])
    return {pin for pin, shapes in macro["pins"].items() if shapes and edges(shapes[0][1]) & edge}


def count_netlist(path, config, lef):
    instances = read_netlist(path, lef)
    ports = read_ports(path)
    order = tcl_list(config["channel_order"])
    slots = tcl_dict(config["sram_slots"])
    sram = config["sram_master"]
    edge_pins = pin_edge_pins(lef[sram], config["sram_data_pin"])
    port_bits = {bit for bits in ports.values() for bit in bits}

    fanout = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            fanout.setdefault(net, set()).add(name)
    # Clock, reset and scan enable nets are too wide to mark a cell's place, and tie nets are split
    # per load later, so neither joins cells to a channel.
    wide = {net for net, users in fanout.items() if len(users) > 64}
    wide |= {net for net, users in fanout.items() if any(instances[user][0] == config["tie_master"] for user in users)}

    def outputs(name):
        master, pins = instances[name]
        return {net for pin, net in pins.items() if lef[master]["directions"].get(pin) == "OUTPUT"}

    def inputs(name):
        master, pins = instances[name]
        return {net for pin, net in pins.items() if lef[master]["directions"].get(pin) == "INPUT"}

    def sequential(name):
        return bool({"CLK", "CLK_N", "GATE"} & set(lef[instances[name][0]]["pins"]))

    groups = {}
    for channel in order:
        for corner in CORNERS:
            inside = set()
            for name, (master, pins) in instances.items():
                if master != sram:
                    continue
                slot = name.replace("/", ".").rsplit(".u_macro", 1)[0]
                row, column, facing = tcl_list(slots[slot])
                if row != corner or channel_of(row, int(column), facing, order) != channel:
                    continue
                for pin, net in pins.items():
                    if pin in edge_pins and net not in wide:
                        inside |= {user for user in fanout[net] if instances[user][0] != sram}
            if inside:
                groups[(channel, corner)] = inside

    driven_by = {}
    for key, inside in groups.items():
        for name in inside:
            for net in outputs(name):
                driven_by[net] = key
    grouped = set().union(*groups.values()) if groups else set()
    joined = True
    while joined:
        joined = False
        for name in instances:
            fed = inputs(name)
            if name in grouped or not fed or sequential(name) or outputs(name) & port_bits:
                continue
            sources = [driven_by[net] for net in fed if net in driven_by]
            if sources and len(set(sources)) == 1 and 2 * len(sources) >= len(fed):
                groups[sources[0]].add(name)
                grouped.add(name)
                for net in outputs(name):
                    driven_by[net] = sources[0]
                joined = True
    named = tcl_dict(config.get("group_registers", ""))
    for name in instances:
        if name in grouped or not sequential(name):
            continue
        for key, patterns in named.items():
            if any(fnmatch.fnmatchcase(name.replace("/", "."), pattern) for pattern in tcl_list(patterns)):
                groups.setdefault(tuple(key.rsplit("_", 1)), set()).add(name)
                break

    # The first registers of the inputs at a feedthrough's port rows bring their clock, reset and
    # scan enable across the mouth, and their outputs take the place of the port wires.
    port_rows_wide = {}
    for channel in order:
        for corner in CORNERS:
            if not port_rows(config, channel, corner):
                continue
            nets = set()
            for name in port_nets(config, channel, corner):
                for bit in ports[name]:
                    for user in fanout.get(bit, set()) - {"PIN"}:
                        master, pins = instances[user]
                        if sequential(user) and pins.get("D") == bit:
                            nets |= {net for net in pins.values() if len(fanout[net]) > 64}
            port_rows_wide[(channel, corner)] = len(nets)

    counts = {}
    for channel in order:
        for corner in CORNERS:
            inside = groups.get((channel, corner), set())
            nets = set()
            for name in inside:
                for net in instances[name][1].values():
                    if net not in wide - {net for net, users in fanout.items() if len(users) > 64} and not fanout[net] <= inside:
                        nets.add(net)
            pin_nets = {bit for name in port_nets(config, channel, corner) for bit in ports[name]}
            counts[(channel, corner)] = len(nets | pin_nets) + port_rows_wide.get((channel, corner), 0)
    return counts


def port_rows(config, channel, corner):
    """Whether a feedthrough half has port rows, which a strap of each supply net crosses."""
    return channel in tcl_list(config["feedthrough_channels"]) and bool(port_nets(config, channel, corner))


def port_nets(config, channel, corner):
    """Ports whose pins sit at the far end of a channel half."""
    groups = tcl_list(config["pin_groups"])
    edge = "north" if corner == "top" else "south"
    ports = set()
    for side, anchor, names in zip(groups[0::3], groups[1::3], groups[2::3]):
        if side == edge and anchor == channel:
            ports |= set(tcl_list(names))
    return ports


# COUNT FROM A PLACEMENT
def geometry(layout, config, lef):
    """Channel halves as boxes in microns, from the placed macros."""
    sram = config["sram_master"]
    slots = tcl_dict(config["sram_slots"])
    order = tcl_list(config["channel_order"])
    macro = lef[sram]
    columns, low, high = {}, None, None
    for name, component in layout["components"].items():
        if component["master"] != sram:
            continue
        slot = name.replace("\\", "").replace("/", ".").rsplit(".u_macro", 1)[0]
        row, column, _ = tcl_list(slots[slot])
        width, height = placed_size(component["orient"], macro["width"], macro["height"])
        columns[int(column)] = (component["x"], component["x"] + width)
        if row == "top":
            high = component["y"] if high is None else min(high, component["y"])
        else:
            low = component["y"] + height if low is None else max(low, component["y"] + height)
    die = layout["die"]
    core_right = max(x + length for _, x, _, length in layout["rows"])
    boxes = {}
    for index, channel in enumerate(order, start=1):
        left = columns[index][1]
        right = columns[index + 1][0] if index < len(order) else core_right
        boxes[(channel, "top")] = (left, high, right, die[3])
        boxes[(channel, "bottom")] = (left, die[1], right, low)
    return boxes, (low, high)


def count_placement(layout, config, lef, boxes):
    where = {}
    for name, component in layout["components"].items():
        master = lef.get(component["master"])
        if master is None or master["class"].startswith("CORE WELLTAP") or master["class"].startswith("BLOCK"):
            continue
        width, height = placed_size(component["orient"], master["width"], master["height"])
        where[name] = (component["x"] + width / 2, component["y"] + height / 2)
    for name, pin in layout["pins"].items():
        if not pin["special"] and pin["x"] is not None:
            where[("PIN", name)] = (pin["x"], pin["y"])

    # A macro pin counts where it meets the channel, just outside the macro's edge.
    def macro_pin(component, pin):
        placed = layout["components"][component]
        master = lef[placed["master"]]
        width, height = placed_size(placed["orient"], master["width"], master["height"])
        layer, rect = master["pins"][pin][0]
        x1, y1, x2, y2 = transform(placed["orient"], master["width"], master["height"], rect)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if x1 <= 0.0:
            x = -1.0
        elif x2 >= width:
            x = width + 1.0
        return (placed["x"] + x, placed["y"] + y)

    # A macro that borders a channel half is reached from it without the mouth, also at the pins
    # on its short edge at the die's edge.
    def borders(component, box):
        placed = layout["components"][component]
        master = lef[placed["master"]]
        width, height = placed_size(placed["orient"], master["width"], master["height"])
        x1, y1, x2, y2 = box
        return (abs(placed["x"] + width - x1) < 1.0 or abs(placed["x"] - x2) < 1.0) and \
            placed["y"] < y2 and placed["y"] + height > y1

    counts = {key: 0 for key in boxes}
    for net, terminals in layout["nets"].items():
        points = []
        for component, pin in terminals:
            if component == "PIN":
                points.append((where.get(("PIN", pin)), None))
            elif component in where:
                points.append((where[component], None))
            elif layout["components"].get(component, {}).get("master") == config["sram_master"]:
                points.append((macro_pin(component, pin), component))
        points = [(point, macro) for point, macro in points if point is not None]
        for key, box in boxes.items():
            x1, y1, x2, y2 = box
            inside = sum(1 for (x, y), _ in points if x1 <= x < x2 and y1 <= y < y2)
            beyond = sum(1 for (x, y), macro in points
                         if not (x1 <= x < x2 and y1 <= y < y2) and not (macro and borders(macro, box)))
            if inside and beyond:
                counts[key] += 1
    return counts


def usable_tracks(layout, config, box, mouth_y):
    """Tracks across a mouth on the vertical layers, less those under straps, scaled by the route adjustment."""
    adjustment = {layer: float(share) for layer, share in tcl_dict(config["route_adjustment"]).items()}
    x1, _, x2, _ = box
    usable = 0.0
    for layer in ROUTE_LAYERS:
        tracks = [x for x in layout["tracks"].get((layer, "X"), []) if x1 <= x <= x2]
        straps = [rect for net, shape_layer, _, rect in layout["special"]
                  if shape_layer == layer and rect[1] <= mouth_y <= rect[3]]
        free = [x for x in tracks if not any(r[0] - WIRE_CLEARANCE < x < r[2] + WIRE_CLEARANCE for r in straps)]
        usable += len(free) * (1.0 - adjustment.get(layer, 0.0))
    return usable


# SIZING
def tracks_per_micron(config, layers, channel):
    """Usable crossing tracks per micron of channel width, with straps in every channel that has rows."""
    adjustment = {layer: float(share) for layer, share in tcl_dict(config["route_adjustment"]).items()}
    strap_share = 0.0
    if channel not in tcl_list(config["feedthrough_channels"]):
        strap_share = 2 * (float(config["strap_width"]) + 2 * WIRE_CLEARANCE) / float(config["strap_pitch"])
    total = 0.0
    for layer in ROUTE_LAYERS:
        share = 1.0 - adjustment.get(layer, 0.0)
        if layer == config["strap_layer"]:
            share *= 1.0 - strap_share
        total += share / layers[layer]
    return total


def least_width(config, channel):
    """A channel with rows is at least wide enough for one strap of each net between its halos."""
    if channel in tcl_list(config["feedthrough_channels"]):
        return 0.0
    return float(config["strap_pitch"]) + float(config["strap_width"]) + 2 * float(config["strap_halo_side"])


def main():
    parser = argparse.ArgumentParser(description="Counts the nets that cross each channel mouth.")
    parser.add_argument("--def", dest="def_path", help="placed design; counts by cell position")
    parser.add_argument("--netlist", help="synthesized netlist; counts when no placement is given")
    parser.add_argument("--write", help="writes the least channel widths to this Tcl file")
    parser.add_argument("--run", default="", help="names the run in the header of the written file")
    args = parser.parse_args()
    if not args.def_path and not args.netlist:
        parser.error("give --def or --netlist")

    config = settings()
    sram_lef = f"{config['kit_dir']}/sky130_sram_macros/lef/{config['sram_master']}.lef"
    lef, layers = read_lef([config["tech_lef"], config["cell_lef"], sram_lef])
    order = tcl_list(config["channel_order"])
    limit = float(config["channel_max_use"])

    counts, width_now, use = {}, {}, {}
    if args.def_path:
        layout = read_def(args.def_path)
        boxes, (low, high) = geometry(layout, config, lef)
        counts = count_placement(layout, config, lef, boxes)
        for key, box in boxes.items():
            mouth = high if key[1] == "top" else low
            tracks = usable_tracks(layout, config, box, mouth)
            use[key] = counts[key] / tracks if tracks else float("inf")
            width_now[key[0]] = box[2] - box[0]
        source = f"the placement {Path(args.def_path).name}"
    else:
        counts = count_netlist(args.netlist, config, lef)
        digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
        run = f"run {args.run}, " if args.run else ""
        source = f"{run}the netlist {Path(args.netlist).name} (sha256 {digest[:16]})"

    print(f"{'channel':8} {'half':7} {'nets':>6} {'width um':>9} {'use':>7} {'least um':>9}")
    least = {}
    failed = False
    for channel in order:
        need = least_width(config, channel)
        for corner in CORNERS:
            nets = counts[(channel, corner)]
            width = nets / (limit * tracks_per_micron(config, layers, channel))
            if port_rows(config, channel, corner):
                width += 2 * (float(config["strap_width"]) + 2 * WIRE_CLEARANCE)
            need = max(need, width)
            shown = use.get((channel, corner))
            flag = ""
            if shown is not None and shown > limit:
                failed = True
                flag = "  over"
            print(f"{channel:8} {corner:7} {nets:6d} {width_now.get(channel, 0):9.2f} "
                  f"{'' if shown is None else f'{100 * shown:6.1f}%':>7} {width:9.2f}{flag}")
        least[channel] = round(need + SPARE + 0.005, 2)

    if args.write:
        widths = " ".join(f"{channel} {least[channel]:.2f}" for channel in order)
        Path(args.write).write_text(
            f"# Generated by scripts/channels.py from {source}; each width keeps the crossing nets at or below "
            f"{100 * limit:.0f}% of the usable tracks.\nset channel_min {{{widths}}}\n")
    if failed:
        sys.exit(f"a channel mouth is above {100 * limit:.0f}% of its usable tracks")


if __name__ == "__main__":
    main()
