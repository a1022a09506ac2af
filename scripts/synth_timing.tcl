# ------------------------------------------------------------------
# synth_timing.tcl
# Setup timing of the synthesized netlist at SS
# ------------------------------------------------------------------

foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(TIMING_DONT_USE)

# Nets with hundreds of loads are left to placement by synthesis. They get
# buffers here, in this session only, so that the paths show logic depth
# rather than unbuffered fanout.
repair_design -pre_placement

set report $::env(TIMING_REPORT)

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set summary [open $report w]
puts $summary "Synthesized netlist at SS: ideal clocks, no wires, high fanout buffered"
puts $summary "Constraints: $::env(TIMING_SDC)"
puts $summary ""
puts $summary [format "WNS %10.1f ps" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
puts $summary [format "TNS %10.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary ""

# ------------------------------------------------------------------
# Worst paths by group
# ------------------------------------------------------------------

# One line for each of the worst endpoints of each group. Levels are the
# cells after the launching register or port.
puts $summary [format "%9s %6s  %-56s %s" slack_ps levels start end]
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
    set data_pins {}
    foreach pin [[$path_end path] pins] {
        if {![sta::is_clock $pin]} {
            lappend data_pins $pin
        }
    }
    set start [lindex $data_pins end]
    set drivers 0
    foreach pin $data_pins {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr drivers
        }
    }
    set levels [expr {[$start is_top_level_port] ? $drivers : $drivers - 1}]
    puts $summary [format "%9.1f %6d  %-56s %s" [expr {[$path_end slack] * 1e12}] $levels \
        [get_full_name $start] [get_full_name [lindex $data_pins 0]]]
}
puts $summary ""
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report
