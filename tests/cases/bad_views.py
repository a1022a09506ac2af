#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_views.py
# Damaged copies of the hand-off views
# ------------------------------------------------------------------
#
# Usage: tests/cases/bad_views.py VIEWS_DIR OUT_DIR
# Each case folder holds the views with one fault, and a file named fault
# with the label of the check that must fail on it.

import os
import re
import sys

TOP = "barinas_mre"
FILES = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}_ss.lib", f"{TOP}_tt.lib", f"{TOP}_ff.lib"]


def block(text, header):
    """Start and end of the group that opens with header, braces included."""
    start = text.find(header)
    if start < 0:
        raise SystemExit(f"bad_views: '{header}' not found")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise SystemExit(f"bad_views: '{header}' is not closed")


def edit_pin(text, pin, change):
    start, end = block(text, f'pin("{pin}")')
    changed = change(text[start:end])
    if changed == text[start:end]:
        raise SystemExit(f"bad_views: nothing changed in pin {pin}")
    return text[:start] + changed + text[end:]


# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

def fast_as_slow(views):
    # The fast view carries the slow corner's numbers throughout.
    views[f"{TOP}_ff.lib"] = views[f"{TOP}_ss.lib"].replace(f"library ({TOP}_ss)", f"library ({TOP}_ff)")
    return "corners ordered"


def fast_slow_output(views):
    # One output of the fast view leaves later than at the slow corner.
    def slower(pin):
        def scale(match):
            rows = re.sub(r"[\d.]+", lambda number: f"{float(number.group()) * 2:.2f}", match.group(2))
            return match.group(1) + rows
        return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values)(\([^)]*\))", scale, pin)
    views[f"{TOP}_ff.lib"] = edit_pin(views[f"{TOP}_ff.lib"], "cp_valid[0]", slower)
    return "corners ordered"


def lef_missing_pin(views):
    text = views[f"{TOP}.lef"]
    start = text.index("  PIN hdr_valid\n")
    end = text.index("  END hdr_valid\n", start) + len("  END hdr_valid\n")
    views[f"{TOP}.lef"] = text[:start] + text[end:]
    return "lef ports present"


def lef_core_size(views):
    # The outline of the core instead of the die
    views[f"{TOP}.lef"] = re.sub(r"SIZE ([\d.]+) BY ([\d.]+)",
                                 lambda match: f"SIZE {float(match.group(1)) - 2.16:.3f} BY "
                                               f"{float(match.group(2)) - 2.16:.3f}",
                                 views[f"{TOP}.lef"], count=1)
    return "lef size equals die"


def lib_turned_pin(views):
    views[f"{TOP}_tt.lib"] = edit_pin(views[f"{TOP}_tt.lib"], "cr_active",
                                      lambda pin: pin.replace("direction : output;", "direction : input;", 1))
    return "tt port directions"


def lib_no_setup(views):
    def drop_setup(pin):
        while "timing_type : setup_rising;" in pin:
            at = pin.index("timing_type : setup_rising;")
            start = pin.rindex("timing()", 0, at)
            _, end = block(pin[start:], "timing()")
            pin = pin[:start] + pin[start + end:]
        return pin
    views[f"{TOP}_ss.lib"] = edit_pin(views[f"{TOP}_ss.lib"], "hdr_valid", drop_setup)
    return "ss setup arcs"


def lib_cut_short(views):
    text = views[f"{TOP}_ss.lib"]
    views[f"{TOP}_ss.lib"] = text[:len(text) // 2]
    return "views readable"


def netlist_missing_port(views):
    views[f"{TOP}.v"] = re.sub(r"^(\s*)output cr_active;\n", "", views[f"{TOP}.v"], count=1, flags=re.M)
    return "verilog ports present"


CASES = [fast_as_slow, fast_slow_output, lef_missing_pin, lef_core_size,
         lib_turned_pin, lib_no_setup, lib_cut_short, netlist_missing_port]


def main():
    if len(sys.argv) != 3:
        print("usage: bad_views.py VIEWS_DIR OUT_DIR", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    originals = {}
    for name in FILES:
        with open(os.path.join(source, name)) as stream:
            originals[name] = stream.read()

    for case in CASES:
        views = dict(originals)
        fault = case(views)
        folder = os.path.join(target, case.__name__)
        os.makedirs(folder)
        for name in FILES:
            path = os.path.join(folder, name)
            if views[name] is originals[name]:
                os.symlink(os.path.abspath(os.path.join(source, name)), path)
            else:
                with open(path, "w") as stream:
                    stream.write(views[name])
        with open(os.path.join(folder, "fault"), "w") as stream:
            stream.write(fault + "\n")
        print(f"bad_views: {case.__name__}: {fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
