import json
import re
import subprocess
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent / "flow"

# SETTINGS
SETTINGS_DUMP = r"""
source {settings}
package require json::write
set out {{}}
foreach name [info vars] {{
    if {{[array exists $name] || $name in {{argv argv0 argc env auto_path tcl_interactive errorInfo errorCode}}}} {{
        continue
    }}
    lappend out $name [json::write string [set $name]]
}}
puts [json::write object {{*}}$out]
"""


def settings():
    """The flow's settings as strings, read by Tcl itself."""
    script = SETTINGS_DUMP.format(settings=FLOW / "settings.tcl")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return json.loads(result.stdout)


def tcl_list(text):
    """Splits a Tcl list of words and braced groups, one level deep."""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def tcl_dict(text):
    words = tcl_list(text)
    return dict(zip(words[0::2], words[1::2]))


# LEF
def read_lef(paths):
    """Macros of the LEF files: size, site class, pin directions and pin shapes {pin: [(layer, rect)]}."""
    macros = {}
    layers = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*TYPE\s+(\S+)", body, re.M)
            if kind and kind.group(1) == "ROUTING":
                layers[name] = float(pitch.group(1)) if pitch else None
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\S+)(?:\s+(\S+))?\s*;", body)
            pins = {}
            directions = {}
            for pin, pin_body in re.findall(r"PIN (\S+)\s*\n(.*?)END\s+\1\s*\n", body, re.S):
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
                directions[pin] = direction.group(1) if direction else "INOUT"
                shapes, layer = [], None
                for line in pin_body.splitlines():
                    match = re.match(r"\s*LAYER\s+(\S+)", line)
                    if match:
                        layer = match.group(1)
                    match = re.match(r"\s*RECT\s+([-\d.\s]+);", line)
                    if match:
                        shapes.append((layer, tuple(float(v) for v in match.group(1).split())))
                pins[pin] = shapes
            macros[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part) if kind else "",
                "pins": pins, "directions": directions,
            }
    return macros, layers


def transform(orient, width, height, rect):
    """A rectangle of a master (width x height) placed at the origin in DEF orientation."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    table = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    points = [table[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def placed_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    rows = []
    for site, x, y, orient, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((site, float(x) / scale, float(y) / scale, int(count) * float(step) / scale))

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[(layer, axis)] = [(int(start) + i * int(step)) / scale for i in range(int(count))]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}

    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[match.group(1)] = {
            "net": match.group(2), "special": "+ SPECIAL" in statement,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None, "y": int(place.group(2)) / scale if place else None,
        }

    special = []
    for statement in section(text, "SPECIALNETS").split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        for layer, width, shape, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))?((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)(?! \S*via)", statement):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coords) < 2 or int(width) == 0:
                continue
            x1, y1 = (int(v) for v in coords[0])
            x2 = x1 if coords[1][0] == "*" else int(coords[1][0])
            y2 = y1 if coords[1][1] == "*" else int(coords[1][1])
            half = int(width) / 2
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            special.append((net.group(1), layer, shape or "", tuple(v / scale for v in rect)))

    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    return {"scale": scale, "die": die, "rows": rows, "tracks": tracks, "components": components,
            "pins": pins, "special": special, "nets": nets}


# NETLIST
def read_ports(path):
    """Port bits of a flat netlist by port name: {name: [bit, ...]}."""
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", Path(path).read_text(), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                ports[name] = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            else:
                ports[name] = [name]
    return ports


def read_netlist(path, lef):
    """Instances of a flat netlist: {name: (master, {pin: net})}; constants are left out."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master not in lef:
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", connections):
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} ").split(",")]
                named = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                named = [(pin, value.strip())]
            for bit_pin, net in named:
                if not re.match(r"^\d+'[bh]", net):
                    pins[bit_pin] = net.lstrip("\\")
        instances[name.strip().lstrip("\\")] = (master, pins)
    return instances
