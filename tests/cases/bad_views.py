#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_views.py
# Damaged copies of the hand-off views
# ------------------------------------------------------------------
#
# Usage: tests/cases/bad_views.py VIEWS_DIR OUT_DIR
# Each case folder holds the views with one fault, and a file named fault
# with the label of the check that must fail on it. Files that a case
# leaves alone are links to the originals.

import os
import re
import sys

TOP = "barinas_mre"
CORNERS = ("ss", "tt", "ff")
FILES = ([f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", "README.txt"]
         + [f"{TOP}_{corner}.lib" for corner in CORNERS]
         + [f"{TOP}_{corner}.spef" for corner in CORNERS]
         + [f"{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS]
         + ["pdn.tcl", "bumps_two_rows.toml", "bumps_one_row.toml", "bump_sources.py"])


class Views:
    """The files of one case, read when a fault needs them."""

    def __init__(self, source):
        self.source = source
        self.texts = {}
        self.changed = set()
        self.writers = {}
        self.removed = set()

    def __getitem__(self, name):
        if name not in self.texts:
            with open(os.path.join(self.source, name)) as stream:
                self.texts[name] = stream.read()
        return self.texts[name]

    def __setitem__(self, name, text):
        if text == self[name]:
            raise SystemExit(f"bad_views: nothing changed in {name}")
        self.texts[name] = text
        self.changed.add(name)

    def stream(self, name, writer):
        """A large file, copied by writer(source, target) with its fault."""
        self.writers[name] = writer

    def remove(self, name):
        self.removed.add(name)

    def write(self, folder):
        for name in FILES:
            source = os.path.join(self.source, name)
            target = os.path.join(folder, name)
            if name in self.removed:
                continue
            if name in self.writers:
                self.writers[name](source, target)
            elif name in self.changed:
                with open(target, "w") as stream:
                    stream.write(self.texts[name])
            else:
                os.symlink(os.path.abspath(source), target)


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


def lef_section(text, start_line, end_line):
    start = text.index(start_line)
    end = text.index(end_line, start) + len(end_line)
    return start, end


def obstruction_group(text, layer):
    """Start and end of one layer's rectangles in the OBS section."""
    obs = text.index("\n  OBS\n")
    start = text.index(f"\n    LAYER {layer} ;\n", obs) + 1
    following = re.compile(r"\n    LAYER |\n  END\n").search(text, start + 1)
    return start, following.start() + 1


# ------------------------------------------------------------------
# Liberty and netlist faults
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


def lib_turned_pin(views):
    views[f"{TOP}_tt.lib"] = edit_pin(views[f"{TOP}_tt.lib"], "cr_active",
                                      lambda pin: pin.replace("direction : output;", "direction : input;", 1))
    return "tt port directions"


def without_arcs(kind):
    def drop(pin):
        while f"timing_type : {kind};" in pin:
            at = pin.index(f"timing_type : {kind};")
            start = pin.rindex("timing()", 0, at)
            _, end = block(pin[start:], "timing()")
            pin = pin[:start] + pin[start + end:]
        return pin
    return drop


def lib_no_setup(views):
    views[f"{TOP}_ss.lib"] = edit_pin(views[f"{TOP}_ss.lib"], "hdr_valid", without_arcs("setup_rising"))
    return "ss setup arcs"


def lib_no_hold(views):
    views[f"{TOP}_ff.lib"] = edit_pin(views[f"{TOP}_ff.lib"], "cr_count[0]", without_arcs("hold_rising"))
    return "ff hold arcs"


def lib_no_clock_to_output(views):
    views[f"{TOP}_tt.lib"] = edit_pin(views[f"{TOP}_tt.lib"], "hdr_ready", without_arcs("rising_edge"))
    return "tt clock-to-output arcs"


def lib_clock_not_clock(views):
    views[f"{TOP}_ss.lib"] = edit_pin(views[f"{TOP}_ss.lib"], "clk",
                                      lambda pin: pin.replace("clock : true;", "clock : false;", 1))
    return "ss clock pin"


def lib_cut_short(views):
    text = views[f"{TOP}_ss.lib"]
    views[f"{TOP}_ss.lib"] = text[:len(text) // 2]
    return "views readable"


def netlist_missing_port(views):
    views[f"{TOP}.v"] = re.sub(r"^(\s*)output cr_active;\n", "", views[f"{TOP}.v"], count=1, flags=re.M)
    return "verilog ports present"


def netlist_plain_flop(views):
    # One flop without its scan mux, as if it had missed the swap
    views[f"{TOP}.v"] = re.sub(r"^(\s*)SDFH\w+", r"\1DFFHQNx1_ASAP7_75t_R", views[f"{TOP}.v"],
                               count=1, flags=re.M)
    return "verilog flops all scan"


# ------------------------------------------------------------------
# LEF faults
# ------------------------------------------------------------------

def lef_missing_pin(views):
    text = views[f"{TOP}.lef"]
    start, end = lef_section(text, "  PIN hdr_valid\n", "  END hdr_valid\n")
    views[f"{TOP}.lef"] = text[:start] + text[end:]
    return "lef ports present"


def lef_core_size(views):
    # The outline of the core instead of the die
    views[f"{TOP}.lef"] = re.sub(r"SIZE ([\d.]+) BY ([\d.]+)",
                                 lambda match: f"SIZE {float(match.group(1)) - 2.16:.3f} BY "
                                               f"{float(match.group(2)) - 2.16:.3f}",
                                 views[f"{TOP}.lef"], count=1)
    return "lef size equals die"


def lef_pin_outside(views):
    # One south pin reaching below the die
    text = views[f"{TOP}.lef"]
    start, end = lef_section(text, "  PIN cr_active\n", "  END cr_active\n")
    pin = re.sub(r"RECT\s+([\d.]+) 0 ([\d.]+) ([\d.]+) ;", r"RECT  \1 -0.05 \2 \3 ;", text[start:end], count=1)
    views[f"{TOP}.lef"] = text[:start] + pin + text[end:]
    return "lef pins inside outline"


def lef_pin_without_shape(views):
    text = views[f"{TOP}.lef"]
    start, end = lef_section(text, "  PIN cr_active\n", "  END cr_active\n")
    pin = re.sub(r" *RECT\s+[^;]*;\n", "", text[start:end])
    views[f"{TOP}.lef"] = text[:start] + pin + text[end:]
    return "lef pins have shapes"


def lef_pin_on_west_edge(views):
    text = views[f"{TOP}.lef"]
    start, end = lef_section(text, "  PIN hdr_ready\n", "  END hdr_ready\n")
    pin = re.sub(r"RECT\s+[\d.]+ [\d.]+ [\d.]+ [\d.]+ ;", "RECT  0 60 0.084 60.024 ;", text[start:end], count=1)
    views[f"{TOP}.lef"] = text[:start] + pin + text[end:]
    return "lef signal pins north or south"


def lef_ground_on_power_strap(views):
    # The first VSS shape moved half a pitch, onto a VDD strap
    text = views[f"{TOP}.lef"]
    start, end = lef_section(text, "  PIN VSS\n", "  END VSS\n")
    pin = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
                 lambda match: f"RECT  {float(match.group(1)) - 3.2:.3f} {match.group(2)} "
                               f"{float(match.group(3)) - 3.2:.3f} {match.group(4)} ;",
                 text[start:end], count=1)
    views[f"{TOP}.lef"] = text[:start] + pin + text[end:]
    return "lef power pins on M9 straps"


def lef_bare_bump_site(views):
    # No VDD pin under the bump at (125, 25) um
    text = views[f"{TOP}.lef"]
    start, end = lef_section(text, "  PIN VDD\n", "  END VDD\n")

    def under_pad(match):
        return "" if 115 <= float(match.group(1)) and float(match.group(2)) <= 135 else match.group(0)
    pin = re.sub(r" *RECT\s+([\d.]+) [\d.]+ ([\d.]+) [\d.]+ ;\n", under_pad, text[start:end])
    views[f"{TOP}.lef"] = text[:start] + pin + text[end:]
    return "lef power pins under bumps"


def lef_whole_die_obstruction(views):
    # M9 blocked over the whole die, straps included, as the tool writes it
    text = views[f"{TOP}.lef"]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    obs = text.index("\n  OBS\n") + len("\n  OBS\n")
    views[f"{TOP}.lef"] = (text[:obs] + f"    LAYER M9 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
                           + text[obs:])
    return "lef obstructions clear of pins"


def lef_open_signal_layer(views):
    text = views[f"{TOP}.lef"]
    start, end = obstruction_group(text, "M6")
    views[f"{TOP}.lef"] = text[:start] + text[end:]
    return "lef obstructions on signal layers"


def lef_blocked_grid_layer(views):
    # M8 blocked whole, gaps between its straps included
    text = views[f"{TOP}.lef"]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    start, end = obstruction_group(text, "M8")
    views[f"{TOP}.lef"] = (text[:start] + f"    LAYER M8 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
                           + text[end:])
    return "lef obstructions on grid layers"


# ------------------------------------------------------------------
# GDS and note faults
# ------------------------------------------------------------------

def rewrite_gds(change):
    def writer(source, target):
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(source)
        change(layout)
        layout.write(target)
    return writer


def gds_renamed_top(views):
    def rename(layout):
        layout.top_cell().name = f"{TOP}_top"
    views.stream(f"{TOP}.gds", rewrite_gds(rename))
    return "gds top cell"


def gds_emptied_cell(views):
    # One standard cell without its layout, as before the merge
    def empty(layout):
        top = layout.top_cell()
        cells = sorted((cell for cell in layout.each_cell()
                        if cell.cell_index() != top.cell_index()
                        and any(not cell.shapes(index).is_empty() for index in layout.layer_indexes())),
                       key=lambda cell: cell.name)
        cells[0].clear_shapes()
    views.stream(f"{TOP}.gds", rewrite_gds(empty))
    return "gds empty cells are the SRAMs"


def readme_without_sram_note(views):
    text = views["README.txt"]
    start = text.index(f"{TOP}.gds holds")
    end = text.index("\n\n", start) + 2
    views["README.txt"] = text[:start] + text[end:]
    return "readme notes the empty cells"


# ------------------------------------------------------------------
# SPEF faults
# ------------------------------------------------------------------

def copy_lines(change):
    """Writer that passes each line of the file through change(line, state)."""
    def writer(source, target):
        state = {}
        with open(source) as reading, open(target, "w") as writing:
            for line in reading:
                line = change(line, state)
                if line is None:
                    break
                writing.write(line)
        if not state.get("done"):
            raise SystemExit(f"bad_views: the fault was not made in {target}")
    return writer


def spef_missing_port(views):
    def drop(line, state):
        if line.startswith("*PORTS"):
            state["ports"] = True
        elif state.get("ports") and not state.get("done") and line.startswith("hdr_valid "):
            state["done"] = True
            return ""
        return line
    views.stream(f"{TOP}_ff.spef", copy_lines(drop))
    return "ff spef ports present"


def spef_cut_short(views):
    def head(line, state):
        if line.startswith("*D_NET"):
            state["nets"] = state.get("nets", 0) + 1
            if state["nets"] > 1000:
                state["done"] = True
                return None
        return line
    views.stream(f"{TOP}_tt.spef", copy_lines(head))
    return "tt spef nets"


def spef_other_extraction(views):
    # The first net's load changed, as by another set of RC rules
    def heavier(line, state):
        if line.startswith("*D_NET") and not state.get("done"):
            name, load = line.split()[1:3]
            state["done"] = True
            return f"*D_NET {name} {float(load) * 1.1:.6g}\n"
        return line
    views.stream(f"{TOP}_ss.spef", copy_lines(heavier))
    return "spef one extraction at every corner"


# ------------------------------------------------------------------
# Faults of the copied files
# ------------------------------------------------------------------

def grid_script_not_the_layout(views):
    # M9 straps of another width than the layout's
    views["pdn.tcl"] = re.sub(r"(add_pdn_stripe .*-layer M9 -width )([\d.]+)",
                              lambda match: f"{match.group(1)}{float(match.group(2)) + 0.4:g}",
                              views["pdn.tcl"], count=1)
    return "grid script M9 straps"


# ------------------------------------------------------------------
# SDC faults
# ------------------------------------------------------------------

def sdc_sources_helper(views):
    # The port budgets of the project's own SDC, back in the written one
    views["func_tt.sdc"] = views["func_tt.sdc"] + "source /opt/signoff/sdc.tcl\n"
    return "func tt sdc sources nothing"


def sdc_delay_changed(views):
    # One input 10 ps later than the layout gives
    views["shift_ff.sdc"] = re.sub(r"^(set_input_delay )([-\d.]+)( .* -max .*\[get_ports \{hdr_valid\}\])$",
                                   lambda match: f"{match.group(1)}{float(match.group(2)) + 10:.4f}{match.group(3)}",
                                   views["shift_ff.sdc"], count=1, flags=re.M)
    return "shift ff sdc port delays"


def sdc_slow_delays_at_fast(views):
    # The SS delays under the FF name, as when one file served every corner
    views["func_ff.sdc"] = views["func_ss.sdc"]
    return "func ff sdc port delays"


def sdc_unknown_port(views):
    views["func_ss.sdc"] = views["func_ss.sdc"] + "set_load 4 [get_ports hdr_spare]\n"
    return "func ss sdc reads cleanly"


def sdc_corner_missing(views):
    views.remove("shift_tt.sdc")
    return "sdc every mode and corner"


def copy_missing(views):
    views.remove("bumps_one_row.toml")
    return "hand-off copies present"


CASES = [fast_as_slow, fast_slow_output, lib_turned_pin, lib_no_setup, lib_no_hold, lib_no_clock_to_output,
         lib_clock_not_clock, lib_cut_short, netlist_missing_port, netlist_plain_flop,
         lef_missing_pin, lef_core_size, lef_pin_outside, lef_pin_without_shape, lef_pin_on_west_edge,
         lef_ground_on_power_strap, lef_bare_bump_site,
         lef_whole_die_obstruction, lef_open_signal_layer, lef_blocked_grid_layer,
         gds_renamed_top, gds_emptied_cell, readme_without_sram_note,
         spef_missing_port, spef_cut_short, spef_other_extraction,
         grid_script_not_the_layout, copy_missing,
         sdc_sources_helper, sdc_delay_changed, sdc_slow_delays_at_fast, sdc_unknown_port, sdc_corner_missing]


def main():
    if len(sys.argv) != 3:
        print("usage: bad_views.py VIEWS_DIR OUT_DIR", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    for name in FILES:
        if not os.path.isfile(os.path.join(source, name)):
            print(f"bad_views: {name} is missing in {source}", file=sys.stderr)
            return 1

    for case in CASES:
        views = Views(source)
        fault = case(views)
        folder = os.path.join(target, case.__name__)
        os.makedirs(folder)
        views.write(folder)
        with open(os.path.join(folder, "fault"), "w") as stream:
            stream.write(fault + "\n")
        print(f"bad_views: {case.__name__}: {fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
