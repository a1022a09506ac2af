# ------------------------------------------------------------------
# handoff_sdc.tcl
# One mode's SDC with plain port delays
# ------------------------------------------------------------------

foreach name {FLOW_HOME DESIGN_DB VIEW_LIBS VIEW_CORNER SPEF_FILE MODE_SDC SDC_FILE DELAY_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: $name is not given"
    exit 1
  }
}
foreach name {FLOW_HOME DESIGN_DB SPEF_FILE MODE_SDC} {
  if {![file exists $::env($name)]} {
    puts "handoff_sdc: $name $::env($name) does not exist"
    exit 1
  }
}
set mode    [file rootname [file tail $::env(MODE_SDC)]]

# ------------------------------------------------------------------
# Layout at one corner
# ------------------------------------------------------------------

# The corner's cell views come with RVT first, so that its units (ps, fF)
# hold for the session.
set corner [string toupper $::env(VIEW_CORNER)]
if {$corner ni {SS TT FF}} {
  puts "handoff_sdc: VIEW_CORNER must be SS, TT or FF, not '$corner'"
  exit 1
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

read_db $::env(DESIGN_DB)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------

# The port budgets take their reference pin only with the tree marked as
# built. The SPEF is read again after the SDC, because the nets' reduced
# models kept from the budgets' arrival queries miss the later loads.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------
# Port delays as the timer sees them
# ------------------------------------------------------------------

# Arrival at each input and required time at each output, without the
# pessimism removal, which a reference pin adds and a plain delay can't.
# An input held by case analysis, or without an input delay, gets no
# arrival here, and is marked.
set sta_crpr_enabled 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set stream [open $::env(DELAY_FILE) w]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
  if {![regexp {[rf] -?[0-9]} $text]} {
    puts $stream "input $port unreached"
    continue
  }
  puts $stream "input $port [join [split [string trim $text] \n] { | }]"
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  with_output_to_variable text [list report_required -digits 3 [get_ports $port]]
  puts $stream "output $port [join [split [string trim $text] \n] { | }]"
}
close $stream
set sta_crpr_enabled 1

# ------------------------------------------------------------------
# Plain delays
# ------------------------------------------------------------------

# Early and late arrival of the rising clock at a pin
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts "handoff_sdc: no arrival of $clock at $pin"
    exit 1
  }
  return [list $early $late]
}

set raw $::env(SDC_FILE).raw
write_sdc -no_timestamp -digits 4 $raw
set stream [open $raw]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $raw

# A delay against a reference pin counts from the clock's arrival there.
# Input delays take the late arrival for setup and the early for hold, and
# output delays the other way round, because the pin then clocks the
# capture.
set delay_line {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (-min|-max) (-add_delay )?-reference_pin \[get_pins \{(.+)\}\] (\[get_ports .+\])$}
set written {}
set plain 0
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {![regexp $delay_line $line -> command value clock side add pin ports]} {
    if {[string first -reference_pin $line] >= 0} {
      puts "handoff_sdc: unexpected delay line: $line"
      exit 1
    }
    lappend written $line
    continue
  }
  lassign [clock_arrival $pin $clock] early late
  if {$command eq "set_input_delay"} {
    set offset [expr {$side eq "-max" ? $late : $early}]
    set delay  [expr {$value + $offset}]
  } else {
    set offset [expr {$side eq "-max" ? $early : $late}]
    set delay  [expr {$value - $offset}]
  }
  lappend written [format "%s %.4f -clock \[get_clocks {%s}\] %s %s%s" $command $delay $clock $side $add $ports]
  incr plain
}

set stream [open $::env(SDC_FILE) w]
puts $stream "# $mode mode of [current_design] at the $corner corner, written from the routed layout."
puts $stream "# Port delays count from the clock edge at the clk port. Each is the project"
puts $stream "# budget plus the clock arrival at $corner at the register nearest the mean"
puts $stream "# arrival, so this file holds at the $corner corner only."
puts $stream [join $written \n]
close $stream
puts "handoff_sdc: $plain port delays at $corner written to $::env(SDC_FILE)"
