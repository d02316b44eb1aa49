#!/usr/bin/env python3
import fnmatch
import re
import sys
from pathlib import Path

from layout_files import placed_size, read_def, read_lef, settings, tcl_dict, tcl_list, transform

GRID = 0.005  # manufacturing grid, um
SUPPLY_LAYERS = {"met1", "met2", "met3", "met4"}


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            print(f"PASS {name}: {summary}")


def on_grid(value, step, origin=0.0):
    units = (value - origin) / step
    return abs(units - round(units)) < 1e-6


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    layout_dir = Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout")
    config = settings()
    sram = config["sram_master"]
    sram_lef = layout_dir / "sram" / f"{sram}.lef"
    lef, _ = read_lef([config["tech_lef"], config["cell_lef"], sram_lef])
    layout = read_def(layout_dir / "place.def")
    checks = Checks()

    die = layout["die"]
    margin_x, margin_y = float(config["core_margin_x"]), float(config["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    lef_text = Path(config["tech_lef"]).read_text() + Path(config["cell_lef"]).read_text()
    site = re.search(rf"^SITE {config['site_name']}\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S | re.M)
    site_width, row_height = float(site.group(1)), float(site.group(2))

    macros, cells = {}, {}
    for name, component in layout["components"].items():
        master = lef[component["master"]]
        width, height = placed_size(component["orient"], master["width"], master["height"])
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if component["master"] == sram:
            macros[name.replace("\\", "").replace("/", ".").rsplit(".u_macro", 1)[0]] = (component, box)
        else:
            cells[name] = (component, box)

    # UTILIZATION
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells.values())
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in macros.values())
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free
    target = float(config["utilization"])
    checks.report("utilization", [] if abs(utilization - target) <= 0.01 else [f"{100 * utilization:.2f} %"],
                  f"{100 * utilization:.2f} % of the core less the macros, target {100 * target:.0f} +- 1 points")

    # MACROS
    slots = tcl_dict(config["sram_slots"])
    master = lef[sram]
    faults = []
    if set(macros) != set(slots):
        faults.append(f"macros {sorted(macros)} against slots {sorted(slots)}")
    spine_low, spine_high = core[1], core[3]
    for slot, (component, box) in macros.items():
        if slot not in slots:
            continue
        row, column, facing = tcl_list(slots[slot])
        width, height = box[2] - box[0], box[3] - box[1]
        sides = []
        for pin in (config["sram_data_pin"], config["sram_control_pin"]):
            x1, y1, x2, y2 = transform(component["orient"], master["width"], master["height"], master["pins"][pin][0][1])
            sides.append("west" if x1 == 0 else "east" if abs(x2 - width) < 1e-6 else "south" if y1 == 0 else "north")
        spine_side = "south" if row == "top" else "north"
        if sides != [facing, spine_side]:
            faults.append(f"{slot} {component['orient']}: pins face {sides[0]}, control pins {sides[1]}")
        if height < width:
            faults.append(f"{slot}: the pin edge is not upright")
        if not (on_grid(box[0], GRID) and on_grid(box[1], GRID)):
            faults.append(f"{slot}: off the manufacturing grid")
        if not (on_grid(box[0], site_width, core[0]) and on_grid(box[1], row_height, core[1])):
            faults.append(f"{slot}: off the placement grid")
        if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
            faults.append(f"{slot}: outside the core")
        if row == "bottom" and abs(box[1] - core[1]) > 1e-6:
            faults.append(f"{slot}: not flush with the core's south edge")
        if row == "top" and core[3] - box[3] >= row_height:
            faults.append(f"{slot}: a row fits between it and the core's north edge")
        if column == "1" and abs(box[0] - core[0]) > 1e-6:
            faults.append(f"{slot}: not flush with the core's west edge")
        if row == "top":
            spine_high = min(spine_high, box[1])
        else:
            spine_low = max(spine_low, box[3])
    for (a, (_, box_a)), (b, (_, box_b)) in [(p, q) for p in macros.items() for q in macros.items() if p[0] < q[0]]:
        if overlaps(box_a, box_b):
            faults.append(f"{a} overlaps {b}")
    checks.report("macros", faults, f"{len(macros)} macros, orientation, grid and flush edges")

    # KEEP-OUTS
    halo_x, halo_y = float(config["row_halo_x"]), float(config["row_halo_y"])
    order = tcl_list(config["channel_order"])
    columns = {}
    for slot, (component, box) in macros.items():
        columns[int(tcl_list(slots[slot])[1])] = (box[0], box[2])
    gaps = {}
    for index, channel in enumerate(order, start=1):
        if channel in tcl_list(config["feedthrough_channels"]) and index < len(order):
            gaps[channel] = (columns[index][1], columns[index + 1][0])
    # A feedthrough keeps rows only at an end with pins, port_row_depth from the core edge, for the
    # input registers and the buffers of the port wires.
    groups = tcl_list(config["pin_groups"])
    depth = float(config["port_row_depth"])
    port_rows = {channel: [] for channel in gaps}
    for edge, anchor in zip(groups[0::3], groups[1::3]):
        if anchor in gaps and edge == "south":
            port_rows[anchor].append((core[1], core[1] + depth))
        elif anchor in gaps and edge == "north":
            port_rows[anchor].append((core[3] - depth, core[3]))
    faults = []
    for site_name, x, y, length in layout["rows"]:
        row_box = (x, y, x + length, y + row_height)
        for slot, (_, box) in macros.items():
            if overlaps(row_box, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                faults.append(f"row at ({x:.2f}, {y:.2f}) inside the keep-out of {slot}")
        for channel, (left, right) in gaps.items():
            in_port_rows = any(low - 1e-6 <= y and y + row_height <= high + 1e-6 for low, high in port_rows[channel])
            if x >= left - 1e-6 and x + length <= right + 1e-6 and not in_port_rows:
                faults.append(f"row at ({x:.2f}, {y:.2f}) in the feedthrough {channel}")
    for name, (_, box) in cells.items():
        for slot, (_, macro_box) in macros.items():
            if overlaps(box, (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)):
                faults.append(f"{name} inside the keep-out of {slot}")
    checks.report("keep-outs", faults, f"rows and cells {halo_x} um from the macros' sides and {halo_y} um from their ends, "
                  f"no rows in {', '.join(gaps)} beyond {depth:.0f} um from a pinned end")

    # PINS
    groups = tcl_list(config["pin_groups"])
    expected = {}
    for edge, anchor, names in zip(groups[0::3], groups[1::3], groups[2::3]):
        for name in tcl_list(names):
            expected[name] = (edge, anchor)
    faults = []
    signal_pins = 0
    for port, pin in layout["pins"].items():
        if pin["special"]:
            if pin["layer"] != config["strap_layer"]:
                faults.append(f"supply pin {port} on {pin['layer']}")
            continue
        signal_pins += 1
        base = port.split("[")[0]
        if base not in expected:
            faults.append(f"{port} belongs to no pin group")
            continue
        edge, anchor = expected[base]
        x, y = pin["x"], pin["y"]
        distance = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}[edge]
        if distance > 1.0:
            faults.append(f"{port} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        if edge in ("north", "south"):
            left, right = gaps.get(anchor, (None, None))
            if left is None or not left <= x <= right:
                faults.append(f"{port} at x {x:.2f} is not above or below {anchor}")
            layer = config["pin_layer_vertical"]
        else:
            if not spine_low <= y <= spine_high:
                faults.append(f"{port} at y {y:.2f} is not beside the spine")
            layer = config["pin_layer_horizontal"]
        if pin["layer"] != layer:
            faults.append(f"{port} on {pin['layer']}, not {layer}")
    checks.report("pins", faults, f"{signal_pins} signal pins on their edges, anchors and layers")

    # SCAN CHAINS
    faults = []
    flops = {name for name, (component, _) in cells.items() if "SCD" in lef[component["master"]]["pins"]}
    users = {}
    driver = {}
    for net, terminals in layout["nets"].items():
        for component, pin in terminals:
            users.setdefault(net, []).append((component, pin))
            if component != "PIN" and lef[layout["components"][component]["master"]]["directions"].get(pin) == "OUTPUT":
                driver[net] = (component, pin)
            if component == "PIN" and pin in layout["pins"] and not layout["pins"][pin]["special"]:
                driver.setdefault(net, ("PIN", pin))
    pin_net = {}
    for net, terminals in layout["nets"].items():
        for component, pin in terminals:
            if component != "PIN":
                pin_net[(component, pin)] = net
            else:
                pin_net[("PIN", pin)] = net

    def clock_port(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 50:
            return None
        if source[0] == "PIN":
            return source[1]
        for pin in ("CLK", "A"):
            upstream = pin_net.get((source[0], pin))
            if upstream:
                return clock_port(upstream, depth + 1)
        return None

    core_chains = int(config["scan_core_chains"])
    no_end = tcl_list(config["scan_no_end"])
    seen = set()
    lengths = {}
    for chain in range(core_chains + 1):
        clock = config["scan_core_clock"] if chain < core_chains else config["scan_ring_clock"]
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            if ("PIN", f"scan_out[{chain}]") in users.get(net, []):
                break
            loads = [component for component, pin in users.get(net, []) if pin == "SCD"]
            if len(loads) != 1:
                faults.append(f"chain {chain} breaks after {len(members)} flops ({len(loads)} scan inputs on {net})")
                break
            flop = loads[0]
            if flop in seen:
                faults.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            members.append(flop)
            clock_pin = "CLK" if ("CLK" in lef[layout["components"][flop]["master"]]["pins"]) else "CLK_N"
            if clock_port(pin_net.get((flop, clock_pin), "")) != clock:
                faults.append(f"chain {chain}: {flop} is not clocked by {clock}")
            net = pin_net.get((flop, "Q"))
        else:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if members and any(fnmatch.fnmatchcase(members[-1].replace("\\", ""), pattern) for pattern in no_end):
            faults.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        lengths[chain] = len(members)
    if flops - seen:
        faults.append(f"{len(flops - seen)} scan flops on no chain, such as {sorted(flops - seen)[0]}")
    core_lengths = [lengths[chain] for chain in range(core_chains)]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(1, 0.01 * max(core_lengths)):
        faults.append(f"core chains of {min(core_lengths)} to {max(core_lengths)} flops")
    checks.report("scan chains", faults, f"{core_chains + 1} chains of {', '.join(str(lengths[c]) for c in sorted(lengths))} flops")

    # ROUTING LAYERS
    faults = []
    if (config["min_routing_layer"], config["max_routing_layer"]) != ("met1", "met4"):
        faults.append(f"signal layers {config['min_routing_layer']} to {config['max_routing_layer']}")
    for net, layer, shape, rect in layout["special"]:
        if layer not in SUPPLY_LAYERS:
            faults.append(f"{net} wire on {layer}")
    for port, pin in layout["pins"].items():
        if pin["layer"] not in SUPPLY_LAYERS:
            faults.append(f"pin {port} on {pin['layer']}")
    checks.report("routing layers", faults, "signals on met1 to met4, supply wires and pins no higher than met4")

    if checks.failed:
        sys.exit(f"{checks.failed} floorplan checks failed")


if __name__ == "__main__":
    main()
