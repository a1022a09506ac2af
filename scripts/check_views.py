#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py
# Hand-off views against the final layout
# ------------------------------------------------------------------

import argparse
import gzip
import re
import sys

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
# DEF: design name, die and pins
# ------------------------------------------------------------------

def read_def(path):
    design = None
    units = None
    die = None
    pins = {}
    with open_text(path) as stream:
        in_pins = False
        record = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    if len(points) >= 2:
                        die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-" and record:
                add_def_pin(pins, record)
                record = []
            record.extend(words)
        else:
            raise Unreadable(f"{path}: no END PINS")
        if record:
            add_def_pin(pins, record)
    if design is None or units is None or die is None:
        raise Unreadable(f"{path}: DESIGN, UNITS or DIEAREA missing")
    return design, units, die, pins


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


# ------------------------------------------------------------------
# LEF: size and pins of the abstract
# ------------------------------------------------------------------

def read_lef(path):
    macros = {}
    macro = None
    pin = None
    with open_text(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "", "use": "signal", "rects": []}
                macro["pins"][plain_name(words[1])] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and key == "USE":
                pin["use"] = words[1].lower()
            elif pin is not None and key == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif pin is not None and key == "END" and len(words) > 1:
                if plain_name(words[1]) in macro["pins"]:
                    pin = None
    return macros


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


def check_lef(report, path, design, die_um, expected):
    macros = read_lef(path)
    report.result(design in macros, "lef macro", design, f"found {' '.join(macros) or 'none'}")
    if design not in macros:
        return
    macro = macros[design]
    width, height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    size = macro["size"]
    ok = size is not None and abs(size[0] - width) < 0.0015 and abs(size[1] - height) < 0.0015
    report.result(ok, "lef size equals die", f"{size} um", f"die {width:.3f} x {height:.3f} um")
    signals = {name: pin["direction"] for name, pin in macro["pins"].items()
               if pin["use"] not in ("power", "ground")}
    compare_ports(report, "lef", signals, expected)
    bare = sorted(name for name, pin in macro["pins"].items() if not pin["rects"])
    report.result(not bare, "lef pins have shapes", f"{len(bare)} without", " ".join(bare[:8]))
    if size:
        outside = sorted(name for name, pin in macro["pins"].items() for rect in pin["rects"]
                         if min(rect) < -0.0005 or max(rect[0], rect[2]) > size[0] + 0.0005
                         or max(rect[1], rect[3]) > size[1] + 0.0005)
        report.result(not outside, "lef pins inside outline", f"{len(outside)} outside",
                      " ".join(outside[:8]))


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


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, metavar="LIB")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--no-arcs", nargs="*", default=[], metavar="PORT",
                        help="inputs held constant in the views' mode")
    parser.add_argument("--setup-only", nargs="*", default=[], metavar="PORT",
                        help="inputs without a hold check")
    parser.add_argument("--figures", nargs="*", default=[], metavar="PORT",
                        help="ports whose figures are printed at each corner")
    options = parser.parse_args()

    report = Report()
    try:
        design, units, die, expected = read_def(options.def_file)
        die_um = tuple(value / units for value in die)
        report.result(bool(expected), "def signal ports", f"{len(expected)} in {design}")
        for name in [options.clock] + options.no_arcs + options.setup_only:
            report.result(expected.get(name) == "input", f"def input {name}", expected.get(name, "missing"))

        check_lef(report, options.lef, design, die_um, expected)
        if options.verilog:
            compare_ports(report, "verilog", read_verilog_ports(options.verilog, design), expected)

        views = {}
        for corner in CORNERS:
            view = check_liberty(report, corner, getattr(options, corner), design, expected,
                                 options.clock, set(options.no_arcs), set(options.setup_only))
            if view:
                views[corner] = view
        if len(views) == len(CORNERS):
            check_order(report, views, options.clock)
            print_figures(views, options.clock, options.figures)
        else:
            report.result(False, "corners ordered FF < TT < SS", "not every view read")
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        report.result(False, "views readable", type(error).__name__, str(error))

    if report.failed:
        print(f"check_views: {report.failed} checks failed")
        return 1
    print("check_views: views match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
