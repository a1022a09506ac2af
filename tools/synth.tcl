# ------------------------------------------------------------------
# synth.tcl
# Synthesis of the flat block with gatesyn
# ------------------------------------------------------------------
#
# Run from the project's root by SYNTH_RUN (tools.mk), with:
#   SYNTH_TOP       top module
#   SYNTH_RTL       RTL files, package first
#   SYNTH_LIBS      Liberty files, SRAM views last
#   SYNTH_DONT_USE  cells barred from use
#   SYNTH_SDC       constraints
#   SYNTH_OUT       output folder
#   SYNTH_PARAMS    NAME=VALUE overrides of top parameters, may be empty
#   THREADS         thread count

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

set_dont_use $env(SYNTH_DONT_USE)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set parameters {}
foreach setting $env(SYNTH_PARAMS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)

# Registers keep their RTL names and are neither joined nor dropped when
# equal or constant, so that the RTL check at sign-off pairs every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, but cells keep the path of their
# module so that the report and the layout can find them by unit.
set_keep_hierarchy -all -across

# One tie cell for each constant output bit, which scan stitching replaces.
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Instantiated clock gates stay, also those whose enable is constant.
# Register bits, named with a $ tag, have no cell to match yet.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string first {$} [get_full_name $cell]] >= 0} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The constraints source the sign-off port budget helper.
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

report_results  > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# ------------------------------------------------------------------
# Report by unit
# ------------------------------------------------------------------

# Cells are counted by the top-level instance that holds them. Flops are
# also counted at the area of their scan twin (SDFHx1 or SDFLx1 of the same
# Vt), which is what the layout will hold after the swap.
set units {}
set macros {}
set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr macros $master
        continue
    }

    set name [get_full_name $cell]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]

    set vt ""
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
    if {$vt ne ""} {
        dict incr flavours $vt
    }

    set flop 0
    set scan_area $area
    if {[regexp {^DFF([HL])} $master -> edge]} {
        set flop 1
        set twin [get_lib_cells */SDF${edge}x1_ASAP7_75t_$vt]
        set scan_area [get_property $twin area]
    }

    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 flops 0 area 0.0 scan_area 0.0}
    }
    foreach {key value} [list cells 1 flops $flop area $area scan_area $scan_area] {
        dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
    }
}

set report [open $out_dir/report.txt w]
set settings [expr {[llength $env(SYNTH_PARAMS)] ? [join $env(SYNTH_PARAMS) {, }] : "RTL parameters"}]
puts $report "Synthesis of $top ($settings)"
puts $report ""
puts $report [format "%-40s %8s %8s %12s %12s" unit cells flops "area um2" "scan um2"]
set totals {cells 0 flops 0 area 0 scan_area 0}
foreach unit [lsort -dictionary [dict keys $units]] {
    set row [dict get $units $unit]
    puts $report [format "%-40s %8d %8d %12.1f %12.1f" $unit \
        [dict get $row cells] [dict get $row flops] [dict get $row area] [dict get $row scan_area]]
    foreach key [dict keys $totals] {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
    }
}
puts $report [format "%-40s %8d %8d %12.1f %12.1f" total \
    [dict get $totals cells] [dict get $totals flops] [dict get $totals area] [dict get $totals scan_area]]

puts $report ""
set cell_count [dict get $totals cells]
foreach vt {R L SL} {
    set count [dict get $flavours $vt]
    puts $report [format "%-4s cells %8d  %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $cell_count)}]]
}

puts $report ""
set macro_area 0.0
dict for {master count} $macros {
    set master_area [get_property [lindex [get_lib_cells */$master] 0] area]
    set macro_area [expr {$macro_area + $count * $master_area}]
    puts $report [format "%-20s %3d x %8.1f um2" $master $count $master_area]
}
puts $report [format "macros %.1f um2, cells with scan flops %.1f um2" $macro_area [dict get $totals scan_area]]
close $report
