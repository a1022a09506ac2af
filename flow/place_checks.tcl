# ------------------------------------------------------------------
# place_checks.tcl
# Constraint, macro and supply checks ending placement
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set faults {}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The flow reads a rewritten SDC in which an object that matched nothing
# is already gone, so the source SDC is read again here and every warning
# it gives counts.
sta::redirect_string_begin
read_sdc $::env(SOURCE_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend faults "constraint: $line"
  }
}

sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -loops]
set messages [sta::redirect_string_end]
if {!$clean} {
  lappend faults "timing setup: [string trim $messages]"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin]
        && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
      }
    }
  }
}
if {$loose > 0} {
  lappend faults "$loose supply pins are on no supply net"
}

# The cells are not yet on their rows, so the grid is checked as at the
# floorplan, with the macros and taps that it feeds.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
    lappend faults "grid $net is not connected"
  }
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] port_check.tcl]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "place check: $fault"
  }
  error "[llength $faults] placement check(s) failed"
}
puts "Place checks: constraints, [llength $macros] macros, port buffers and both supplies clean"
