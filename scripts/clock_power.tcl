# ------------------------------------------------------------------
# clock_power.tcl
# Power of the clock network at TT, with a sign-off run's activities
# ------------------------------------------------------------------

# An estimate for comparing clock trees between layouts of the same netlist
# without a sign-off power run each. The sign-off power check prices every
# instance with the activities of the peak workload, in which most gated
# branches toggle a few percent of cycles; the same prices with default
# activities put R38's clock network below R19's, the other way round. Here
# the gated clocks get the sign-off run's activities at each gate's enable
# and output, taken from its activity file by the gate's name, and the tree
# carries them down. On R19 and R38 this reads 9.710 and 9.833 mW, 3.1% and
# 3.0% over their sign-off runs' 9.42 and 9.55 mW, in the same order
# (runs/layout_r41_r48.rst): a figure to compare layouts by, not to sign off.
#
# Settings from the environment:
#   LAYOUT_ODB   database of the routed layout
#   LAYOUT_SPEF  its parasitics
#   ACTIVITY     activity/activity.tcl of a sign-off run on the same netlist
#   LAYOUT_SDC   constraints (default constraints/flow.sdc)
#   REPORT       file for the figures
#
# Stops with an error when an input is missing, when a clock gate of the
# layout has no activity in the file, or when no clock cell is found.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set odb_file      [setting LAYOUT_ODB  ""]
set spef_file     [setting LAYOUT_SPEF ""]
set activity_file [setting ACTIVITY    ""]
set sdc_file      [setting LAYOUT_SDC  constraints/flow.sdc]
set report_file   [setting REPORT      ""]
set platform      [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
source [file join [file dirname [info script]] corner_liberty.tcl]
set libs [corner_liberty $platform TT $macro_masters]
foreach file [concat $libs [list $odb_file $spef_file $activity_file $sdc_file]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
read_spef $spef_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock cells: every buffer, inverter and gate on the way from clk
# ------------------------------------------------------------------

set clock_cells {}
set gates       {}
set pending     [list [$block findNet clk]]
if {[lindex $pending 0] eq "NULL"} {
  error "no net clk"
}
set seen [dict create]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match ICG* $master]} {
      if {$pin ne "CLK"} {
        continue
      }
      lappend gates $inst
    } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      continue
    }
    lappend clock_cells $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
}
if {[llength $clock_cells] == 0 || [llength $gates] == 0} {
  error "clock network not found: [llength $clock_cells] cells, [llength $gates] gates"
}

# ------------------------------------------------------------------
# Activities of the gated clocks
# ------------------------------------------------------------------

set period_ns [expr {[get_property [get_clocks core_clk] period] / 1000.0}]
set density [dict create]
set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\.(GCLK|ENA)\)" \{(\S+) (\S+)\}$} $line -> name pin rate duty]} {
    dict set density $name $pin [list $rate $duty]
  }
}
close $file

set_power_activity -input -activity 0.1
set missing {}
foreach inst $gates {
  set name [$inst getName]
  if {![dict exists $density $name]} {
    lappend missing $name
    continue
  }
  foreach pin {GCLK ENA} {
    if {![dict exists $density $name $pin]} {
      lappend missing $name/$pin
      continue
    }
    lassign [dict get $density $name $pin] rate duty
    # rate in transitions a second; activity in transitions a clock period
    set_power_activity -pins [get_pins $name/$pin] \
      -activity [expr {$rate * $period_ns * 1e-9}] -duty $duty
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] clock gates have no activity in $activity_file: [lrange $missing 0 4]"
}

# ------------------------------------------------------------------
# Power by cell
# ------------------------------------------------------------------

set names [lmap inst $clock_cells {$inst getName}]
sta::with_output_to_variable text {
  report_power -instances [get_cells $names] -digits 9
}
set by_master [dict create]
set counted 0
foreach line [split $text "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
    continue
  }
  set cell [get_cells [lindex $fields 4]]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  regsub {_ASAP7_75t_\w+$} $master {} family
  if {![dict exists $by_master $family]} {
    dict set by_master $family 0.0
  }
  dict set by_master $family [expr {[dict get $by_master $family] + [lindex $fields 3]}]
  incr counted
}
if {$counted != [llength $clock_cells]} {
  error "report_power gave $counted of [llength $clock_cells] clock cells"
}

set report [open $report_file w]
set total 0.0
foreach family [lsort [dict keys $by_master]] {
  set count 0
  foreach inst $clock_cells {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} name
    if {$name eq $family} {
      incr count
    }
  }
  set mw [expr {[dict get $by_master $family] * 1e3}]
  set total [expr {$total + $mw}]
  puts $report [format "%-12s %6d cells %8.3f mW" $family $count $mw]
}
puts $report [format "%-12s %6d cells %8.3f mW" "clock network" [llength $clock_cells] $total]
close $report
puts [format "clock_power: %d cells, %d gates, %.3f mW" [llength $clock_cells] [llength $gates] $total]
