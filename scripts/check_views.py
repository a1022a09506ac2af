#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py
# Hand-off views against the final layout
# ------------------------------------------------------------------

import argparse
import collections
import fnmatch
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources

CORNERS = ("ff", "tt", "ss")


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def plain_name(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# DEF: die, ports, cells, grid and routed layers
# ------------------------------------------------------------------

ROUTE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON|SHIELD\s+\S+)|\bNEW)\s+(\S+)")


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.masters = collections.Counter()
        self.routed_nets = 0
        self.signal_layers = set()
        self.grid_layers = set()
        self.special_tokens = []
        self.straps = {}


def read_def(path):
    layout = Layout()
    section = None
    record = []
    routed = False
    with open_text(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    if len(points) >= 2:
                        layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue

            if line.startswith("END "):
                if line.split()[:2] == ["END", section]:
                    if section == "PINS" and record:
                        add_def_pin(layout.pins, record)
                    if section == "NETS":
                        break
                    section = None
                    continue

            if section == "COMPONENTS":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    layout.masters[words[2]] += 1
            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-" and record:
                    add_def_pin(layout.pins, record)
                    record = []
                record.extend(words)
            elif section == "SPECIALNETS":
                layout.special_tokens.extend(line.split())
                layout.grid_layers.update(ROUTE_LAYER.findall(line))
            else:
                words = line.split(None, 3)
                if not words:
                    continue
                if words[0] == "-":
                    routed = False
                if words[0] == "NEW":
                    layout.signal_layers.add(words[1])
                elif "+" in words and ROUTE_LAYER.search(line):
                    layout.signal_layers.update(ROUTE_LAYER.findall(line))
                    if not routed:
                        layout.routed_nets += 1
                        routed = True
        else:
            raise Unreadable(f"{path}: no END NETS")
    if layout.design is None or layout.units is None or layout.die is None:
        raise Unreadable(f"{path}: DESIGN, UNITS or DIEAREA missing")
    layout.grid_layers -= layout.signal_layers
    return layout


def add_def_pin(pins, words):
    name = plain_name(words[1])
    direction = ""
    use = "SIGNAL"
    for position, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            direction = words[position + 1]
        elif word == "USE":
            use = words[position + 1]
    if use in ("POWER", "GROUND"):
        return
    pins[name] = direction.lower()


def grid_straps(layout, layer):
    """{net: [box]} of the special wires on the layer, in nm."""
    if layer in layout.straps:
        return layout.straps[layer]
    try:
        straps = bump_sources.straps_of(layout.special_tokens, layer)
    except bump_sources.BumpError as error:
        raise Unreadable(f"DEF special wires: {error}")
    scale = 1000 / layout.units
    boxes = {}
    for net, found in straps.items():
        for axis, centre, low, high, width in found:
            if axis == "y":
                box = (centre - width / 2, low, centre + width / 2, high)
            else:
                box = (low, centre - width / 2, high, centre + width / 2)
            boxes.setdefault(net, []).append(tuple(round(value * scale) for value in box))
    layout.straps[layer] = boxes
    return boxes


# ------------------------------------------------------------------
# LEF: size, pins and obstructions of the abstract, in nm
# ------------------------------------------------------------------

def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    obstructions = None
    layer = None
    with open_text(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obs": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "", "use": "signal", "rects": []}
                macro["pins"][plain_name(words[1])] = pin
                layer = None
            elif key == "OBS":
                obstructions = macro["obs"]
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "POLYGON" and (pin is not None or obstructions is not None):
                raise Unreadable(f"{path}: polygons are not read")
            elif key == "RECT" and (pin is not None or obstructions is not None):
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"{path}: unreadable RECT: {line.strip()}")
                rect = tuple(nm(value) for value in values)
                if pin is not None:
                    pin["rects"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and key == "USE":
                pin["use"] = words[1].lower()
            elif key == "END" and len(words) > 1 and words[1] != ";":
                if pin is not None and plain_name(words[1]) in macro["pins"]:
                    pin = None
                elif pin is None and words[1] == macro["name"]:
                    macro = None
            elif key == "END" and obstructions is not None:
                obstructions = None
    return macros


# ------------------------------------------------------------------
# Rectangles in nm
# ------------------------------------------------------------------

def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def uncovered(area, cover):
    """Parts of the area that no rectangle of cover reaches, in slabs of y."""
    x0, y0, x1, y1 = area
    cuts = sorted({y0, y1} | {y for box in cover for y in (box[1], box[3]) if y0 < y < y1})
    parts = []
    for low, high in zip(cuts, cuts[1:]):
        x = x0
        for left, right in sorted((box[0], box[2]) for box in cover if box[1] < high and box[3] > low):
            if left > x:
                parts.append((x, low, min(left, x1), high))
            x = max(x, right)
            if x >= x1:
                break
        if x < x1:
            parts.append((x, low, x1, high))
    return parts


def grown(box, margin, limit):
    return (max(box[0] - margin, limit[0]), max(box[1] - margin, limit[1]),
            min(box[2] + margin, limit[2]), min(box[3] + margin, limit[3]))


def microns(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


# ------------------------------------------------------------------
# Bump feed points, grid script, SPEF, GDS and netlist cells
# ------------------------------------------------------------------

def read_bumps(path):
    """[(net, (x, y), [(layer, point)])] of the feed point file, in nm."""
    sites = []
    net = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            site = re.match(r"#\s*bump at \(([-\d.]+),\s*([-\d.]+)\)", text)
            point = re.match(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\],?$', text)
            rail = re.match(r"sources\.(\w+)\s*=\s*\[$", text)
            if site and net:
                sites.append((net, (nm(site.group(1)), nm(site.group(2))), []))
            elif point and sites and net:
                sites[-1][2].append((point.group(1), (nm(point.group(2)), nm(point.group(3)))))
            elif rail:
                net = rail.group(1)
            elif text == "]" and net:
                net = None
            elif not (text == "" or text == "[power]" or (text.startswith("#") and net is None)):
                raise Unreadable(f"{path}:{number}: unreadable line '{text}'")
    if net is not None:
        raise Unreadable(f"{path}: sources.{net} is not closed")
    return sites


def read_stripes(path):
    """{layer: [(width, pitch)]} of the add_pdn_stripe commands of a grid script, in nm."""
    stripes = {}
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] != "add_pdn_stripe":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" not in options:
                raise Unreadable(f"{path}: add_pdn_stripe without -layer: {line.strip()}")
            width = options.get("-width")
            pitch = options.get("-pitch")
            stripes.setdefault(options["-layer"], []).append(
                (nm(width) if width and width[0].isdigit() else None,
                 nm(pitch) if pitch and pitch[0].isdigit() else None))
    return stripes


def read_spef(path):
    """Ports, net count and digest of a SPEF file."""
    ports = {}
    names = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                section = None
                continue
            if words[0] == "*D_NET":
                break
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in directions:
                ports[plain_name(names.get(words[0], words[0]))] = directions[words[1]]
            elif section == "*PORTS":
                raise Unreadable(f"{path}: unreadable port line '{line.strip()}'")
    digest = hashlib.sha256()
    nets = 0
    tail = b""
    with open(path, "rb") as stream:
        while True:
            chunk = stream.read(1 << 24)
            if not chunk:
                break
            digest.update(chunk)
            nets += (tail + chunk).count(b"\n*D_NET ") - tail.count(b"\n*D_NET ")
            tail = chunk[-8:]
    return ports, nets, digest.hexdigest()


def read_gds(path):
    """Top cells and the cells that hold no shape and no instance."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unreadable("the klayout Python module is not installed")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.child_cells() == 0
                   and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()))
    return tops, empty


def read_verilog_masters(path):
    masters = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open_text(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters[match.group(1)] += 1
    return masters


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def read_liberty(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("", [])
    stack = [root]

    def fail(message):
        raise Unreadable(f"{path}: {message} at token {position}")

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced }")
            stack.pop()
            position += 1
            continue
        if token in "{}();:,":
            fail(f"unexpected '{token}'")
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                # A value may end at the line without its semicolon.
                if end > position + 2 and end + 1 < len(tokens) and tokens[end + 1] in (":", "("):
                    break
                end += 1
            value = " ".join(unquote(word) for word in tokens[position + 2:end])
            stack[-1].attributes[name] = value
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            end = position + 2
            args = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end >= len(tokens):
                fail("unclosed (")
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        else:
            fail(f"statement '{name}' without ':' or '('")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unclosed group {stack[-1].kind}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[plain_name(pin.args[0])] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[plain_name(pin.args[0])] = pin
    return pins


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def table_at(library, table, x, y):
    """Value of a table at input transition x and load y, held to its index range."""
    template = table.args[0] if table.args else "scalar"
    indices = {}
    variables = {}
    if template != "scalar":
        if not hasattr(library, "templates"):
            library.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        if template not in library.templates:
            raise Unreadable(f"template {template} missing")
        found = library.templates[template]
        for number in (1, 2):
            variables[number] = found.attributes.get(f"variable_{number}")
            indices[number] = numbers(found.attributes.get(f"index_{number}", [""])[0])
    for number in (1, 2):
        if f"index_{number}" in table.attributes:
            indices[number] = numbers(table.attributes[f"index_{number}"][0])
    rows = [numbers(row) for row in table.attributes["values"]]
    if template == "scalar":
        return rows[0][0]
    point = {"input_net_transition": x, "total_output_net_capacitance": y}
    axes = [(indices[number], point.get(variables[number], 0.0)) for number in (1, 2) if indices.get(number)]
    if len(axes) == 1:
        return interpolate(axes[0][0], [row[0] for row in rows] if len(rows) > 1 else rows[0], axes[0][1])
    first, second = axes
    column = [interpolate(second[0], row, second[1]) for row in rows]
    return interpolate(first[0], column, first[1])


def interpolate(index, values, at):
    if len(index) != len(values):
        raise Unreadable("table size does not match its index")
    if len(index) == 1:
        return values[0]
    at = min(max(at, index[0]), index[-1])
    low = 0
    while low < len(index) - 2 and at > index[low + 1]:
        low += 1
    span = index[low + 1] - index[low]
    share = (at - index[low]) / span if span else 0.0
    return values[low] + share * (values[low + 1] - values[low])


# ------------------------------------------------------------------
# Verilog: ports of the top module
# ------------------------------------------------------------------

def read_verilog_ports(path, top):
    ports = {}
    header = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?);")
    with open_text(path) as stream:
        inside = False
        for line in stream:
            if not inside:
                inside = bool(header.match(line))
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = declaration.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = plain_name(name.strip())
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|assign|\w+\s+\w+\s*\()", line):
                break
        if not inside:
            raise Unreadable(f"{path}: no module {top}")
    return ports


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, name, value, detail=""):
        if ok:
            print(f"PASS  {name:<38} {value}")
        else:
            self.failed += 1
            print(f"FAIL  {name:<38} {value}{'  (' + detail + ')' if detail else ''}")


def compare_ports(report, label, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    report.result(not missing, f"{label} ports present", f"{len(expected) - len(missing)} of {len(expected)}",
                  "missing " + " ".join(missing[:8]))
    report.result(not extra, f"{label} no extra ports", f"{len(extra)} extra", " ".join(extra[:8]))
    report.result(not turned, f"{label} port directions", f"{len(turned)} differ",
                  " ".join(f"{name}:{found[name]}" for name in turned[:8]))


def check_lef(report, path, layout, expected, bumps, power_layer, clearance):
    macros = read_lef(path)
    design = layout.design
    report.result(design in macros, "lef macro", design, f"found {' '.join(macros) or 'none'}")
    if design not in macros:
        return
    macro = macros[design]
    scale = 1000 / layout.units
    die = tuple(round(value * scale) for value in layout.die)
    outline = (0, 0, die[2] - die[0], die[3] - die[1])
    size = macro["size"]
    ok = size is not None and abs(nm(size[0]) - outline[2]) <= 1 and abs(nm(size[1]) - outline[3]) <= 1
    report.result(ok, "lef size equals die", f"{size[0]:g} x {size[1]:g} um" if size else "none",
                  f"die {outline[2] / 1000:g} x {outline[3] / 1000:g} um")

    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    compare_ports(report, "lef", {name: pin["direction"] for name, pin in signals.items()}, expected)
    bare = sorted(name for name, pin in pins.items() if not pin["rects"])
    report.result(not bare, "lef pins have shapes", f"{len(bare)} without", " ".join(bare[:8]))
    outside = sorted(name for name, pin in pins.items() for _, rect in pin["rects"] if not within(rect, outline))
    report.result(not outside, "lef pins inside outline", f"{len(outside)} outside", " ".join(outside[:8]))

    check_pin_edges(report, signals, outline)
    check_power_pins(report, pins, layout, die, bumps, power_layer)
    check_obstructions(report, macro, layout, die, outline, clearance)


def check_pin_edges(report, signals, outline):
    sides = collections.Counter()
    layers = collections.Counter()
    astray = []
    for name, pin in sorted(signals.items()):
        found = set()
        for layer, rect in pin["rects"]:
            layers[layer] += 1
            if rect[1] == outline[1]:
                found.add("south")
            elif rect[3] == outline[3]:
                found.add("north")
            else:
                found.add("elsewhere")
        if found and found <= {"north", "south"}:
            sides.update(found)
        else:
            astray.append(name)
    on_layers = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    report.result(not astray and bool(signals), "lef signal pins north or south",
                  f"{sides['north']} north, {sides['south']} south ({on_layers})",
                  f"{len(astray)} elsewhere: " + " ".join(astray[:8]))


def check_power_pins(report, pins, layout, die, bumps, power_layer):
    nets = sorted({net for net, _, _ in bumps} | {name for name, pin in pins.items()
                                                   if pin["use"] in ("power", "ground")})
    straps = grid_straps(layout, power_layer) if power_layer in layout.grid_layers else {}
    shift = (die[0], die[1], die[0], die[1])
    counts = []
    astray = []
    for net in nets:
        rects = pins[net]["rects"] if net in pins else []
        boxes = [tuple(value - offset for value, offset in zip(box, shift)) for box in straps.get(net, [])]
        counts.append(f"{net} {len(rects)} shapes, {len(boxes)} straps")
        if not rects:
            astray.append(f"{net}: no pin")
        for layer, rect in rects:
            if layer != power_layer or not any(within(rect, box) for box in boxes):
                astray.append(f"{net} {layer} {microns(rect)}")
    report.result(bool(nets) and not astray, f"lef power pins on {power_layer} straps", ", ".join(counts),
                  "; ".join(astray[:6]))

    fed = 0
    unfed = []
    points = 0
    for net, site, feed in bumps:
        rects = pins[net]["rects"] if net in pins else []
        points += len(feed)
        missing = [point for layer, point in feed
                   if not any(on_layer == layer and inside((point[0] - die[0], point[1] - die[1]), rect)
                              for on_layer, rect in rects)]
        if feed and not missing:
            fed += 1
        else:
            unfed.append(f"{net} at ({site[0] / 1000:g}, {site[1] / 1000:g}) um, "
                         f"{len(missing)} of {len(feed)} points off its pins")
    report.result(bool(bumps) and not unfed, "lef power pins under bumps",
                  f"{fed} of {len(bumps)} bump sites, {points} feed points", "; ".join(unfed[:4]))


def check_obstructions(report, macro, layout, die, outline, clearance):
    obstructions = macro["obs"]
    pin_rects = collections.defaultdict(list)
    for name, pin in macro["pins"].items():
        for layer, rect in pin["rects"]:
            pin_rects[layer].append((name, rect))

    covered = sorted({f"{name} on {layer}" for layer, rects in obstructions.items()
                      for name, rect in pin_rects.get(layer, []) if any(overlap(rect, box) for box in rects)})
    report.result(not covered, "lef obstructions clear of pins", f"{len(covered)} pins covered",
                  ", ".join(covered[:6]))

    # Signal layers: blocked everywhere but within the clearance of a pin
    open_layers = []
    for layer in sorted(layout.signal_layers):
        cover = obstructions.get(layer, []) + [grown(rect, clearance, outline) for _, rect in pin_rects.get(layer, [])]
        gaps = uncovered(outline, cover)
        if not obstructions.get(layer) or gaps:
            open_layers.append(f"{layer} " + (microns(gaps[0]) if gaps else "not blocked"))
    report.result(bool(layout.signal_layers) and not open_layers, "lef obstructions on signal layers",
                  " ".join(sorted(layout.signal_layers)), "open at " + ", ".join(open_layers[:6]))

    # Grid layers: exactly the straps that are not pins
    shift = (die[0], die[1], die[0], die[1])
    found = []
    wrong = []
    for layer in sorted(layout.grid_layers):
        straps = {tuple(value - offset for value, offset in zip(box, shift))
                  for boxes in grid_straps(layout, layer).values() for box in boxes}
        expected = straps - {rect for _, rect in pin_rects.get(layer, [])}
        blocked = set(obstructions.get(layer, []))
        found.append(f"{layer} {len(blocked)} of {len(expected)}")
        if blocked != expected:
            wrong.append(f"{layer}: {len(blocked - expected)} not straps, {len(expected - blocked)} straps open")
    report.result(not wrong, "lef obstructions on grid layers", ", ".join(found) or "no grid layer",
                  "; ".join(wrong))


def check_grid_script(report, path, layout):
    stripes = read_stripes(path)
    for layer in sorted(layout.grid_layers):
        widths = set()
        steps = set()
        for boxes in grid_straps(layout, layer).values():
            centres = []
            for x0, y0, x1, y1 in boxes:
                upright = y1 - y0 > x1 - x0
                widths.add(x1 - x0 if upright else y1 - y0)
                centres.append((x0 + x1) // 2 if upright else (y0 + y1) // 2)
            centres.sort()
            steps.update(b - a for a, b in zip(centres, centres[1:]))
        found = stripes.get(layer, [])
        ok = len(widths) == 1 and len(steps) == 1 and found == [(min(widths), min(steps))]
        script = "; ".join("unreadable" if None in stripe else f"{stripe[0] / 1000:g} um wide, pitch {stripe[1] / 1000:g} um"
                           for stripe in found)
        report.result(ok, f"grid script {layer} straps",
                      f"layout {'/'.join(f'{width / 1000:g}' for width in sorted(widths))} um wide, "
                      f"pitch {'/'.join(f'{step / 1000:g}' for step in sorted(steps))} um",
                      f"script: {script or 'no stripe'}")
    if not layout.grid_layers:
        report.result(False, "grid script straps", "the DEF has no layer that holds only the grid")


def check_gds(report, path, layout, empty_cells):
    tops, empty = read_gds(path)
    report.result(tops == [layout.design], "gds top cell", " ".join(tops) or "none", f"expected {layout.design}")
    unplaced = [cell for cell in empty_cells if layout.masters[cell] == 0]
    placed = ", ".join(f"{cell} x{layout.masters[cell]}" for cell in empty_cells)
    report.result(empty == sorted(empty_cells) and not unplaced, "gds empty cells are the SRAMs", placed,
                  f"empty in the GDS: {' '.join(empty[:8]) or 'none'}"
                  + (f"; not in the DEF: {' '.join(unplaced)}" if unplaced else ""))


def check_readme(report, path, empty_cells):
    with open_text(path) as stream:
        text = stream.read()
    missing = [cell for cell in empty_cells if not re.search(rf"\b{re.escape(cell)}\b", text)]
    report.result(bool(empty_cells) and not missing and "empty" in text, "readme notes the empty cells",
                  f"{len(empty_cells) - len(missing)} of {len(empty_cells)} named", "missing " + " ".join(missing))


def check_scan(report, path, scan_pattern, plain_pattern):
    masters = read_verilog_masters(path)
    scan = sum(count for master, count in masters.items() if fnmatch.fnmatchcase(master, scan_pattern))
    plain = {master: count for master, count in masters.items() if fnmatch.fnmatchcase(master, plain_pattern)}
    report.result(scan > 0 and not plain, "verilog flops all scan", f"{scan} scan, {sum(plain.values())} plain",
                  " ".join(f"{master} x{count}" for master, count in sorted(plain.items())[:6]))


def check_spef(report, paths, layout, expected):
    digests = {}
    for corner in CORNERS:
        ports, nets, digests[corner] = read_spef(paths[corner])
        compare_ports(report, f"{corner} spef", ports, expected)
        report.result(nets == layout.routed_nets, f"{corner} spef nets", f"{nets} of {layout.routed_nets} routed nets")
    report.result(len(set(digests.values())) == 1, "spef one extraction at every corner",
                  "identical" if len(set(digests.values())) == 1 else "differ",
                  " ".join(f"{corner} {digest[:12]}" for corner, digest in digests.items()))


def check_copies(report, paths):
    missing = [os.path.basename(path) for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report.result(bool(paths) and not missing, "hand-off copies present",
                  f"{len(paths) - len(missing)} of {len(paths)}", "missing " + " ".join(missing))


# ------------------------------------------------------------------
# SDC: read without the sign-off helper, port delays as on the layout
# ------------------------------------------------------------------

# The session reads the SDC between the two markers, and then reports the
# arrival at each input and the required time at each output without the
# pessimism removal, as the layout session did. An output that no path
# reaches in the mode has no required time here, though the router gives it
# one, and an input held by case analysis has no arrival there, though it
# has here. Both are marked unreached and left out of the comparison.
SDC_SESSION = r"""
set hidden $::env(HIDDEN)
if {[llength [glob -nocomplain -directory $hidden *]] > 0} {
  puts "Error: $hidden is reachable"
  exit 1
}
suppress_msg 1212
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

puts "sdc: begin"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "Error: $message"
}
puts "sdc: end"

set sta_crpr_enabled 0
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set stream [open $::env(REPORT) w]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clocks} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
  puts $stream "input $port [join [split [string trim $text] \n] { | }]"
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
  if {![regexp {[rf] -?[0-9]} $text]} {
    puts $stream "output $port unreached"
    continue
  }
  with_output_to_variable text [list report_required -digits 3 [get_ports $port]]
  puts $stream "output $port [join [split [string trim $text] \n] { | }]"
}
close $stream
"""

PORT_TIMES = re.compile(r"\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)")


def read_port_times(path):
    """{port: {(kind, clock, edge): (rise min, rise max, fall min, fall max)}} of the clocked entries"""
    ports = {}
    with open_text(path) as stream:
        for line in stream:
            words = line.strip().split(None, 2)
            if len(words) < 2:
                continue
            kind, port = words[:2]
            if words[2:] == ["unreached"]:
                ports[port] = None
                continue
            times = {}
            for clock, edge, *values in PORT_TIMES.findall(words[2] if len(words) > 2 else ""):
                if "---" not in values:
                    times[(kind, clock, edge)] = tuple(float(value) for value in values)
            ports[port] = times
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports


def sdc_session(sdc, netlist, libraries, design, hidden, cache):
    """Log and port report of a timer session that reads the SDC with the hidden folder out of reach"""
    digest = hashlib.sha256(SDC_SESSION.encode())
    for path in (sdc, netlist):
        with open(path, "rb") as stream:
            digest.update(hashlib.sha256(stream.read()).digest())
    digest.update(" ".join([design, hidden, *libraries]).encode())
    key = digest.hexdigest()[:20]
    if cache:
        log_path = os.path.join(cache, f"{key}.log")
        report_path = os.path.join(cache, f"{key}.txt")
        if os.path.isfile(log_path) and os.path.isfile(report_path):
            with open(log_path) as stream:
                return stream.read(), report_path

    if not shutil.which("sta") or not shutil.which("unshare"):
        raise Unreadable("sta or unshare is not on PATH")
    work = tempfile.mkdtemp(prefix="check_sdc.")
    script = os.path.join(work, "read.tcl")
    report_path = os.path.join(work, "ports.txt")
    with open(script, "w") as stream:
        stream.write(SDC_SESSION)
    environment = dict(os.environ, HIDDEN=hidden, LIBERTY=" ".join(libraries), NETLIST=os.path.abspath(netlist),
                       DESIGN=design, SDC=os.path.abspath(sdc), REPORT=report_path)
    # A private mount namespace lays an empty folder over the helper's.
    command = ["unshare", "-rm", "sh", "-c", 'mount -t tmpfs none "$0" && exec sta -no_init -no_splash -exit "$1"',
               hidden, script]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    if result.returncode != 0 or not os.path.isfile(report_path):
        shutil.rmtree(work, ignore_errors=True)
        raise Unreadable(f"timer session on {sdc} ended with {result.returncode}: "
                         + " ".join(log.strip().splitlines()[-3:]))
    if cache:
        os.makedirs(cache, exist_ok=True)
        shutil.copy(report_path, os.path.join(cache, f"{key}.txt"))
        with open(os.path.join(cache, f"{key}.log"), "w") as stream:
            stream.write(log)
        report_path = os.path.join(cache, f"{key}.txt")
    return log, report_path


def sdc_mode_corner(path):
    match = re.fullmatch(r"(\w+)_(" + "|".join(CORNERS) + r")\.sdc", os.path.basename(path))
    if not match:
        raise Unreadable(f"{path}: not named MODE_CORNER.sdc")
    return match.group(1), match.group(2)


def check_sdc(report, path, layout_times, netlist, liberty, design, hidden, cache):
    mode, corner = sdc_mode_corner(path)
    libraries = liberty[corner]
    mode = f"{mode} {corner}"
    with open_text(path) as stream:
        text = stream.read()
    commands = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    sourced = [line.strip() for line in commands if re.search(r"(^|[\s;\[{])source\s", line)]
    report.result(not sourced, f"{mode} sdc sources nothing", f"{len(sourced)} source lines", " | ".join(sourced[:2]))
    named = [line.strip() for line in text.splitlines() if hidden.rstrip("/") in line]
    report.result(not named, f"{mode} sdc names no helper folder", f"{len(named)} lines name {hidden}",
                  " | ".join(named[:2]))

    log, report_path = sdc_session(path, netlist, libraries, design, hidden, cache)
    inside = log.split("sdc: begin", 1)[-1].split("sdc: end", 1)[0] if "sdc: end" in log else log
    messages = [line.strip() for line in inside.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    report.result("sdc: end" in log and not messages, f"{mode} sdc reads cleanly", f"{len(messages)} messages",
                  " | ".join(messages[:3]))

    expected = read_port_times(layout_times)
    found = read_port_times(report_path)
    differ = []
    unreached = 0
    for port, times in sorted(expected.items()):
        if times is None or (port in found and found[port] is None):
            unreached += 1
            continue
        seen = found.get(port)
        if seen is None or times is None or set(seen) != set(times) or any(
                abs(first - second) > 0.01 for key in times for first, second in zip(times[key], seen[key])):
            differ.append(port)
    timed = sum(1 for times in expected.values() if times)
    report.result(timed > 0 and not differ and len(found) == len(expected), f"{mode} sdc port delays",
                  f"{len(expected) - len(differ) - unreached} of {len(expected)} ports as on the layout"
                  f" ({unreached} unreached)", " ".join(differ[:6]))


def check_sdc_inputs(report, options):
    """Every mode needs an SDC at every corner, and every corner its kit Liberty."""
    found = {}
    for path in options.sdc:
        match = re.fullmatch(r"(\w+)_(\w+)\.sdc", os.path.basename(path))
        if match:
            corners = found.setdefault(match.group(1), set())
            if os.path.isfile(path):
                corners.add(match.group(2))
    missing = [f"{mode}_{corner}.sdc" for mode in sorted(found) for corner in CORNERS if corner not in found[mode]]
    report.result(found and not missing and len(options.sdc) == len(options.sdc_times), "sdc every mode and corner",
                  f"{len(options.sdc)} SDCs of {len(found)} modes, {len(options.sdc_times)} port reports",
                  " ".join(missing[:6]))
    for corner in CORNERS:
        libraries = getattr(options, f"{corner}_kit")
        absent = [path for path in libraries if not os.path.isfile(path)]
        report.result(libraries and not absent, f"{corner} sdc kit liberty", f"{len(libraries)} files",
                      " ".join(absent[:3]))


def arcs(pin, clock, kinds):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("related_pin") == clock
            and timing.attributes.get("timing_type") in kinds]


def check_liberty(report, corner, path, design, expected, clock, no_arcs, setup_only):
    library = read_liberty(path)
    for unit, value in (("time_unit", "1ps"), ("capacitive_load_unit", "1 fF")):
        found = library.attributes.get(unit)
        if isinstance(found, list):
            found = " ".join(found)
        report.result(found == value, f"{corner} {unit}", found, f"expected {value}")
    cells = library.find("cell")
    names = [cell.args[0] for cell in cells]
    report.result(names == [design], f"{corner} cell", " ".join(names) or "none", f"expected {design}")
    if names != [design]:
        return None
    pins = liberty_pins(cells[0])
    found = {name: pin.attributes.get("direction", "") for name, pin in pins.items()}
    compare_ports(report, corner, found, expected)

    is_clock = clock in pins and pins[clock].attributes.get("clock") == "true"
    report.result(is_clock, f"{corner} clock pin", clock)

    outputs = sorted(name for name, direction in expected.items() if direction == "output" and name in pins)
    bare = [name for name in outputs if not arcs(pins[name], clock, ("rising_edge",))]
    report.result(not bare, f"{corner} clock-to-output arcs", f"{len(outputs) - len(bare)} of {len(outputs)}",
                  "none on " + " ".join(bare[:8]))

    inputs = sorted(name for name, direction in expected.items()
                    if direction == "input" and name in pins and name != clock and name not in no_arcs)
    for check in ("setup", "hold"):
        wanted = [name for name in inputs if check == "setup" or name not in setup_only]
        bare = [name for name in wanted if not arcs(pins[name], clock, (f"{check}_rising",))]
        report.result(not bare, f"{corner} {check} arcs", f"{len(wanted) - len(bare)} of {len(wanted)}",
                      "none on " + " ".join(bare[:8]))
    return library, pins


def clock_to_output(library, pin, clock):
    """Earliest and latest clock-to-output of the pin over its arcs and edges."""
    values = []
    for timing in arcs(pin, clock, ("rising_edge",)):
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                values.append(table_at(library, table, 0.0, 0.0))
    if not values:
        return None
    return min(values), max(values)


def constraint(library, pin, clock, check):
    """Worst setup or hold of the pin at zero transitions."""
    values = [table_at(library, table, 0.0, 0.0)
              for timing in arcs(pin, clock, (f"{check}_rising",))
              for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
    return max(values) if values else None


def check_order(report, views, clock):
    """Fast below typical below slow, for every output's early and late clock-to-output."""
    outputs = sorted(set.intersection(*(set(name for name, pin in pins.items()
                                            if pin.attributes.get("direction") == "output")
                                        for _, pins in views.values())))
    reversed_outputs = []
    for name in outputs:
        times = {corner: clock_to_output(views[corner][0], views[corner][1][name], clock) for corner in CORNERS}
        if None in times.values():
            continue
        for side in (0, 1):
            if not times["ff"][side] < times["tt"][side] < times["ss"][side]:
                reversed_outputs.append(name)
                break
    report.result(bool(outputs) and not reversed_outputs, "corners ordered FF < TT < SS",
                  f"{len(outputs) - len(reversed_outputs)} of {len(outputs)} outputs",
                  "out of order on " + " ".join(reversed_outputs[:8]))


def figure(library, pin, clock):
    """Early/late clock-to-output of an output, setup/hold of an input, insertion of the clock."""
    def pair(values):
        return "/".join("-" if value is None else f"{value:.1f}" for value in values)

    direction = pin.attributes.get("direction")
    if direction == "output":
        times = clock_to_output(library, pin, clock)
        return "-" if times is None else pair(times)
    if pin.attributes.get("clock") == "true":
        paths = {timing.attributes.get("timing_type"): timing for timing in pin.find("timing")}
        return pair(max((table_at(library, table, 0.0, 0.0) for table in paths[kind].groups), default=None)
                    if kind in paths else None
                    for kind in ("min_clock_tree_path", "max_clock_tree_path"))
    return pair((constraint(library, pin, clock, "setup"), constraint(library, pin, clock, "hold")))


def print_figures(views, clock, names):
    print()
    print(f"{'figure (ps)':<44}" + "".join(f"{corner.upper():>16}" for corner in CORNERS))
    for name in names:
        pins = views["ss"][1]
        if name not in pins:
            print(f"{name:<44} not in the views")
            continue
        if pins[name].attributes.get("direction") == "output":
            kind = "clock-to-output early/late"
        elif pins[name].attributes.get("clock") == "true":
            kind = "insertion early/late"
        else:
            kind = "setup/hold"
        row = [figure(views[corner][0], views[corner][1][name], clock) if name in views[corner][1] else "-"
               for corner in CORNERS]
        print(f"{name + ' ' + kind:<44}" + "".join(f"{value:>16}" for value in row))
    print()


def guarded(report, step, *args):
    """Run one group of checks; a view that cannot be read fails, and the rest go on."""
    try:
        return step(report, *args)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        report.result(False, "views readable", type(error).__name__, str(error))
        return None


def check_timing(report, options, layout):
    views = {}
    for corner in CORNERS:
        view = guarded(report, check_liberty, corner, getattr(options, corner), layout.design, layout.pins,
                       options.clock, set(options.no_arcs), set(options.setup_only))
        if view:
            views[corner] = view
    if len(views) == len(CORNERS):
        check_order(report, views, options.clock)
        print_figures(views, options.clock, options.figures)
    else:
        report.result(False, "corners ordered FF < TT < SS", "not every view read")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--readme", required=True)
    parser.add_argument("--bumps", required=True, help="feed points under the bump sites (TOML)")
    parser.add_argument("--grid-script", required=True, help="power grid script of the layout")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="LIB")
        parser.add_argument(f"--{corner}-spef", required=True, metavar="SPEF")
    parser.add_argument("--copies", nargs="*", default=[], metavar="FILE",
                        help="files copied into the hand-off folder")
    parser.add_argument("--sdc", nargs="*", default=[], metavar="FILE",
                        help="written SDC of each mode and corner, named MODE_CORNER.sdc")
    parser.add_argument("--sdc-times", nargs="*", default=[], metavar="FILE",
                        help="port times of each SDC from the layout session, in the order of --sdc")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-kit", nargs="*", default=[], metavar="LIB",
                            help=f"kit Liberty files that the {corner} SDCs are read with")
    parser.add_argument("--sdc-hidden", default="/opt/signoff", metavar="DIR",
                        help="folder out of reach while an SDC is read")
    parser.add_argument("--sdc-cache", metavar="DIR", help="timer sessions kept by their inputs")
    parser.add_argument("--empty-cells", nargs="+", required=True, metavar="CELL",
                        help="masters that stand as empty cells in the GDS")
    parser.add_argument("--power-layer", default="M9")
    parser.add_argument("--pin-clearance", type=float, default=0.1, metavar="UM",
                        help="largest opening of a signal layer's obstruction around a pin")
    parser.add_argument("--scan-flops", default="SDF*", metavar="PATTERN")
    parser.add_argument("--plain-flops", default="DFF*", metavar="PATTERN")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--no-arcs", nargs="*", default=[], metavar="PORT",
                        help="inputs held constant in the views' mode")
    parser.add_argument("--setup-only", nargs="*", default=[], metavar="PORT",
                        help="inputs without a hold check")
    parser.add_argument("--figures", nargs="*", default=[], metavar="PORT",
                        help="ports whose figures are printed at each corner")
    options = parser.parse_args()

    report = Report()
    layout = guarded(report, lambda _, path: read_def(path), options.def_file)
    if layout:
        expected = layout.pins
        report.result(bool(expected), "def signal ports", f"{len(expected)} in {layout.design}")
        for name in [options.clock] + options.no_arcs + options.setup_only:
            report.result(expected.get(name) == "input", f"def input {name}", expected.get(name, "missing"))

        bumps = guarded(report, lambda _, path: read_bumps(path), options.bumps)
        if bumps is not None:
            guarded(report, check_lef, options.lef, layout, expected, bumps, options.power_layer,
                    nm(options.pin_clearance))
        guarded(report, check_grid_script, options.grid_script, layout)
        guarded(report, check_gds, options.gds, layout, options.empty_cells)
        guarded(report, check_readme, options.readme, options.empty_cells)
        guarded(report, lambda report, path: compare_ports(report, "verilog",
                                                           read_verilog_ports(path, layout.design), expected),
                options.verilog)
        guarded(report, check_scan, options.verilog, options.scan_flops, options.plain_flops)
        guarded(report, check_spef, {corner: getattr(options, f"{corner}_spef") for corner in CORNERS},
                layout, expected)
        check_copies(report, options.copies)
        check_sdc_inputs(report, options)
        kit = {corner: getattr(options, f"{corner}_kit") for corner in CORNERS}
        for path, times in zip(options.sdc, options.sdc_times):
            guarded(report, check_sdc, path, times, options.verilog, kit, layout.design,
                    options.sdc_hidden, options.sdc_cache)
        check_timing(report, options, layout)

    if report.failed:
        print(f"check_views: {report.failed} checks failed")
        return 1
    print("check_views: views match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
