#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py
# IR feed points on the top straps under the bumps
# ------------------------------------------------------------------

import argparse
import os
import sys

POWER_USES = ("ROUTED", "FIXED", "COVER", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


class BumpError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write [power] sources for the bumps over the outline.")
    parser.add_argument("def_file", help="DEF that holds the power grid")
    parser.add_argument("--out", required=True, help="TOML fragment to write")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD", help="rail of the sites where i + j is even")
    parser.add_argument("--ground", default="VSS", help="rail of the sites where i + j is odd")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--first", type=float, nargs=2, default=[25.0, 25.0], metavar=("X", "Y"))
    parser.add_argument("--pad", type=float, default=20.0)
    parser.add_argument("--rows", type=float, nargs="*", metavar="Y",
                        help="row centres to keep; all rows over the outline if left out")
    parser.add_argument("--die", type=float, nargs=2, default=[615.5, 126.4], metavar=("W", "H"))
    parser.add_argument("--die-tolerance", type=float, default=0.2)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--bumps-per-rail", type=int, required=True)
    return parser.parse_args()


# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------

def read_def(path):
    units, die, section = None, None, None
    try:
        stream = open(path)
    except OSError as error:
        raise BumpError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[:2] == ["END", "SPECIALNETS"]:
                    break
                section.extend(words)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "SPECIALNETS":
                section = []
        else:
            if section is not None:
                raise BumpError(f"{path}: SPECIALNETS has no END")
    if units is None or die is None:
        raise BumpError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    if section is None:
        raise BumpError(f"{path}: no SPECIALNETS")
    return units, die, section


def read_point(tokens, index, last):
    """A point ( x y [ext] ), where * repeats the last value."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise BumpError(f"unreadable point {' '.join(tokens[index:end + 1])}")
    point = tuple(last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
    return point, end + 1


def straps_of(tokens, layer):
    """{net: [(axis, centre, low, high, width)]} of the layer's wires; axis x runs along x."""
    straps = {}
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    for statement in statements:
        if len(statement) < 2 or statement[0] != "-":
            continue
        net = statement[1]
        found = straps.setdefault(net, [])
        index = 2
        while index < len(statement):
            token = statement[index]
            follow = statement[index + 1] if index + 1 < len(statement) else ""
            if token == "+" and follow in POWER_USES:
                index += 3 if follow == "SHIELD" else 2
                index = read_wire(statement, index, layer, found)
            elif token == "NEW":
                index = read_wire(statement, index + 1, layer, found)
            elif token == "+" and follow == "RECT":
                on_layer = statement[index + 2]
                index += 3
                if statement[index] == "+":
                    index += 3
                low, index = read_point(statement, index, (0, 0))
                high, index = read_point(statement, index, low)
                if on_layer == layer:
                    found.append(box_strap(low, high))
            elif token == "+" and follow == "POLYGON" and statement[index + 2] == layer:
                raise BumpError(f"{net} has a polygon on {layer}, which is not handled")
            else:
                index += 1
    return straps


def read_wire(statement, index, layer, found):
    on_layer, width = statement[index], int(statement[index + 1])
    index += 2
    while index < len(statement) and statement[index] == "+" and statement[index + 1] in WIRE_OPTIONS:
        index += 3

    points, last, via = [], (0, 0), False
    while index < len(statement) and statement[index] not in ("NEW", "+"):
        if statement[index] == "(":
            if via and on_layer == layer and width:
                raise BumpError(f"a {layer} path goes on past a via; only straight straps are read")
            last, index = read_point(statement, index, last)
            points.append(last)
        elif statement[index] == "MASK":
            index += 2
        else:
            via = True
            index += 1

    if on_layer != layer or not width:
        return index
    for start, end in zip(points, points[1:]):
        if start[0] == end[0]:
            found.append(("y", start[0], min(start[1], end[1]), max(start[1], end[1]), width))
        elif start[1] == end[1]:
            found.append(("x", start[1], min(start[0], end[0]), max(start[0], end[0]), width))
        else:
            raise BumpError(f"a diagonal {layer} wire from {start} to {end}")
    return index


def box_strap(low, high):
    x0, x1 = sorted((low[0], high[0]))
    y0, y1 = sorted((low[1], high[1]))
    if y1 - y0 >= x1 - x0:
        return ("y", (x0 + x1) // 2, y0, y1, x1 - x0)
    return ("x", (y0 + y1) // 2, x0, x1, y1 - y0)


# ------------------------------------------------------------------
# Bump map
# ------------------------------------------------------------------

def sites_over(die_width, die_height, arguments):
    """(i, j, x, y) of every site whose whole pad lies over the outline, in um."""
    half = arguments.pad / 2
    sites = []
    j = 0
    while arguments.first[1] + j * arguments.pitch + half <= die_height:
        y = arguments.first[1] + j * arguments.pitch
        i = 0
        while arguments.first[0] + i * arguments.pitch + half <= die_width:
            x = arguments.first[0] + i * arguments.pitch
            if x - half >= 0 and y - half >= 0:
                sites.append((i, j, x, y))
            i += 1
        j += 1
    return sites


def kept_rows(sites, rows):
    centres = sorted({y for _, _, _, y in sites})
    if rows is None:
        return centres
    for row in rows:
        if not any(abs(row - centre) < 1e-6 for centre in centres):
            raise BumpError(f"no row of pads over the outline at y = {row:g} um (rows: {', '.join(f'{c:g}' for c in centres)})")
    return [centre for centre in centres if any(abs(row - centre) < 1e-6 for row in rows)]


def bumps_per_rail(sites, rows, rails):
    bumps = {rail: [] for rail in rails}
    for i, j, x, y in sites:
        if y in rows:
            bumps[rails[(i + j) % 2]].append((x, y))
    return bumps


# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# A bump feeds the straps under its whole pad, and a single point per bump
# crowds its current into one node of the thin top layer. Each strap whose
# centreline lies under the pad therefore gets a point at the middle of
# every step of about 2 um along the pad. The solver widens each point to a
# square as wide as the strap, so the squares fill the strap under the pad
# with small gaps and stay inside the pad's edges.
def feed_points(straps, bump, origin, arguments, units):
    half = round(arguments.pad * units / 2)
    centre = {"x": origin[0] + round(bump[0] * units), "y": origin[1] + round(bump[1] * units)}
    count = max(1, round(arguments.pad / arguments.step))
    points, covered = [], 0
    for axis, middle, low, high, _ in sorted(straps, key=lambda strap: (strap[1], strap[2])):
        across = "y" if axis == "x" else "x"
        if abs(middle - centre[across]) > half:
            continue
        along = [centre[axis] - half + (2 * k + 1) * half // count for k in range(count)]
        along = [value for value in along if low <= value <= high]
        if along:
            covered += 1
        for value in along:
            point = (value, middle) if axis == "x" else (middle, value)
            if point not in points:
                points.append(point)
    return points, covered


def describe_straps(name, straps, units):
    axes = sorted({axis for axis, *_ in straps})
    centres = sorted({middle for _, middle, *_ in straps})
    runs = " and ".join({"x": "along x", "y": "along y"}[axis] for axis in axes)
    steps = sorted({b - a for a, b in zip(centres, centres[1:])})
    pitch = f", pitch {steps[0] / units:g} um" if len(steps) == 1 else ""
    return f"{name}: {len(centres)} straps running {runs}, centres {centres[0] / units:g} to {centres[-1] / units:g} um{pitch}"


def number(value, units):
    text = f"{value / units:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    rails = (arguments.power, arguments.ground)
    units, die, tokens = read_def(arguments.def_file)
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units

    # Die against the specification
    # The outline is derived again from each netlist and snapped to the
    # rows, so the die is taken within a small tolerance of the figure in
    # the specification. A die change that moves a pad across the outline
    # still fails on the bump counts below.
    print(f"die {die_width:g} x {die_height:g} um, specification {arguments.die[0]:g} x {arguments.die[1]:g} um")
    if abs(die_width - arguments.die[0]) > arguments.die_tolerance or abs(die_height - arguments.die[1]) > arguments.die_tolerance:
        raise BumpError(f"the die is {die_width:g} x {die_height:g} um, not the specification's "
                        f"{arguments.die[0]:g} x {arguments.die[1]:g} um (within {arguments.die_tolerance:g} um)")

    # Straps of each rail
    straps = straps_of(tokens, arguments.layer)
    for rail in rails:
        if not straps.get(rail):
            raise BumpError(f"{arguments.def_file} has no {arguments.layer} strap of {rail}")
        print(describe_straps(rail, straps[rail], units))

    # Bumps over the outline, from the layout and from the specification
    sites = sites_over(die_width, die_height, arguments)
    rows = kept_rows(sites, arguments.rows)
    bumps = bumps_per_rail(sites, rows, rails)
    planned = bumps_per_rail(sites_over(*arguments.die, arguments), rows, rails)
    for rail in rails:
        print(f"{rail}: {len(bumps[rail])} bumps in rows at y = {', '.join(f'{row:g}' for row in rows)} um, "
              f"{len(planned[rail])} by the specification's die, {arguments.bumps_per_rail} expected")
        if not len(bumps[rail]) == len(planned[rail]) == arguments.bumps_per_rail:
            raise BumpError(f"{rail} has {len(bumps[rail])} bumps over the outline, the map gives "
                            f"{len(planned[rail])} and {arguments.bumps_per_rail} are expected")

    # Points under each pad
    lines = ["[power]"]
    for rail in rails:
        lines.append(f"sources.{rail} = [")
        total = 0
        for bump in bumps[rail]:
            points, covered = feed_points(straps[rail], bump, die[:2], arguments, units)
            if not points:
                raise BumpError(f"the {rail} pad at ({bump[0]:g}, {bump[1]:g}) um covers no {arguments.layer} strap of {rail}")
            lines.append(f"    # bump at ({bump[0]:g}, {bump[1]:g}), {covered} straps")
            lines += [f'    ["{arguments.layer}", {number(x, units)}, {number(y, units)}],' for x, y in points]
            total += len(points)
        lines.append("]")
        print(f"{rail}: {total} points")

    # Fragment with its own origin
    name = os.path.basename(arguments.out)
    words = sys.argv[1:]
    for index, word in enumerate(words):
        if word == "--out" and index + 1 < len(words):
            words[index + 1] = f"signoff/{name}"
        elif word.startswith("--out="):
            words[index] = f"--out=signoff/{name}"
    command = " ".join(["scripts/bump_sources.py"] + words)
    header = [
        "# ------------------------------------------------------------------",
        f"# {name}",
        f"# Generated IR feed points, bump rows at y = {', '.join(f'{row:g}' for row in rows)} um",
        "# ------------------------------------------------------------------",
        "# Generated by the command below, do not edit. make bump-sources checks it.",
        f"#   {command}",
        f"# Inputs: the floorplan DEF (die {die_width:g} x {die_height:g} um) and the bump map of the",
        f"# specification: sites at ({arguments.first[0]:g} + {arguments.pitch:g}i, {arguments.first[1]:g} + {arguments.pitch:g}j) um, "
        f"{arguments.pad:g} um pads, {arguments.power} where i + j is even.",
    ]
    header += [f"# {describe_straps(rail, straps[rail], units)} on {arguments.layer}" for rail in rails]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(header + [""] + lines) + "\n")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except BumpError as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        sys.exit(1)
    except (ValueError, IndexError) as error:
        print(f"bump_sources: unreadable DEF ({error})", file=sys.stderr)
        sys.exit(1)
