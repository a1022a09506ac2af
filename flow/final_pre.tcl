# ------------------------------------------------------------------
# final_pre.tcl
# Resistance of the supply-only layers before the final report
# ------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# ------------------------------------------------------------------
# Port buffers after every repair
# ------------------------------------------------------------------

set faults {}
source [file join [file dirname [info script]] port_check.tcl]
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "final check: $fault"
  }
  error "[llength $faults] port buffer check(s) failed"
}
puts "Final checks: every signal port keeps its lone buffer"
