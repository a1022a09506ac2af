# ------------------------------------------------------------------
# clock_balance.tcl
# Routed clock arrivals brought together by the flavour of the tree's cells
# ------------------------------------------------------------------
#
# Sourced after detailed routing, on extracted wires with both corners
# loaded, ahead of the routed timing repair, which then repairs hold and
# setup against the arrivals that this step leaves.
#
# The tree builder balances its tree on wires estimated on M5. Routed, the
# gated branches drift from that estimate: in R52 the tree read 24.0 ps of
# spread at SS after the tree step and 51.4 ps routed, the branches of
# descriptor entries 0 to 127 (64 flops each, spread over up to 126 um)
# came 10 to 21 ps later than estimated, and the branches of lane 0's port
# and skid gates 9 to 12 ps earlier. The tree's cells come in three
# flavours of one footprint (RVT, LVT and SLVT), so a cell of the tree can
# be made slower or faster without any new placement or routing.
#
# Greedy, a step at a time: the flops latest and earliest at SS and at FF,
# and the port register farthest from the port registers' mean, each have
# the cells on their path from the leaf up made faster or slower, the
# lowest cell first that is not yet tried that way. Of these proposals the
# one that lowers the cost most is kept; the cost is the spread at SS, half
# the spread at FF, and four times any port register's distance from its
# mean past the aim. A proposal that does not lower it is undone and that
# cell is not tried that way again. Clock gates are only made faster, which
# their enables' setup gains as well, and the delay buffers ahead of the
# port clock gates keep their flavour. Arrivals are the late one at SS and
# the early one at FF, whose spreads run about 5% over the midway
# arrivals that the layout check reads.
#
# Then the power recovery: an RVT buffer has about 4% less internal power
# and input capacitance than the LVT one that the tree builder takes, so
# each LVT buffer of the tree, the deepest first, is tried in RVT and kept
# where the cost stays within 0.05 of the balanced tree's. On R53's flow
# (trial T10) it kept 1,506 of 2,434 buffers in RVT: the clock network drew
# 9.47 mW at TT against 9.60 mW, with the skew at 32.1 ps at SS. The whole
# tree in RVT before the balance (trial T9) drew 9.21 mW but left 48.3 ps
# of skew and lost setup.
#
# Settings from the environment:
#   CLOCK_BALANCE_STEPS     most steps tried (default 400, 0 for none)
#   CLOCK_BALANCE_PORT_AIM  port registers' distance from their mean above
#                           which the cost rises (default 13 ps)
#   CLOCK_BALANCE_EXTRACT   1 (default) to extract the routed wires first,
#                           0 where the caller has read parasitics
#   CLOCK_BALANCE_RECOVER   1 (default) for the power recovery, 0 for none

proc cb_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

namespace eval cb {
  variable flavours {R L SL}
}

# Base name and flavour of a master: {BUFx12f L}, or {} for a cell of no
# flavour
proc cb::split_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc cb::master {base vt} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "clock_balance: no master ${base}_ASAP7_75t_$vt"
  }
  return $master
}

# Walk the clock network from a net: fills cb::parent (cell -> cell above),
# cb::flops (flop clock pins) and cb::leaf (flop pin -> cell driving it).
proc cb::walk {net above} {
  variable parent
  variable flops
  variable leaf
  variable cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      set pin [sta::db_to_sta_pin $iterm]
      lappend flops $pin
      set leaf($pin) $above
      continue
    }
    if {[regexp {^(BUF|ICG)} $master]} {
      set out [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set next [[$inst findITerm $out] getNet]
      if {$next eq "NULL" || [info exists parent($inst)]} {
        continue
      }
      set parent($inst) $above
      lappend cells $inst
      cb::walk $next $inst
    }
  }
}

# Late arrival at SS and early at FF of every flop, in ps
proc cb::arrivals {} {
  variable flops
  set late  {}
  set early {}
  foreach pin $flops {
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc cb::spread {values} {
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Largest distance of a port register from the port registers' mean, and
# the index of that register
proc cb::port_off {values} {
  variable ports
  set sum 0.0
  foreach index $ports {
    set sum [expr {$sum + [lindex $values $index]}]
  }
  set mean [expr {$sum / [llength $ports]}]
  set worst -1.0
  set where {}
  foreach index $ports {
    set off [expr {abs([lindex $values $index] - $mean)}]
    if {$off > $worst} {
      set worst $off
      set where [list $index [expr {[lindex $values $index] > $mean ? -1 : 1}]]
    }
  }
  return [list $worst {*}$where]
}

# The spread at SS, half the spread at FF, and a price on port registers
# past the aim (CLOCK_BALANCE_PORT_AIM, in ps of late arrival at SS and
# early at FF, about 5% over the midway arrivals that the layout check
# reads)
proc cb::cost {late early} {
  variable port_aim
  set cost [expr {[cb::spread $late] + 0.5 * [cb::spread $early]}]
  foreach values [list $late $early] {
    set off [lindex [cb::port_off $values] 0]
    if {$off > $port_aim} {
      set cost [expr {$cost + 4.0 * ($off - $port_aim)}]
    }
  }
  return $cost
}

# Cells on the path from a flop up to the root, the leaf's driver first
proc cb::path {pin} {
  variable parent
  variable leaf
  set cells {}
  set cell $leaf($pin)
  while {$cell ne "NULL" && $cell ne ""} {
    lappend cells $cell
    set cell $parent($cell)
  }
  return $cells
}

# One flavour faster (-1) or slower (+1), or {} where there is none
proc cb::next_flavour {inst direction} {
  variable flavours
  set parts [cb::split_master [[$inst getMaster] getName]]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts base vt
  # R is slowest: the list runs R, L, SL, so faster is a step right
  set index [expr {[lsearch -exact $flavours $vt] - $direction}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return {}
  }
  return [list $base [lindex $flavours $index] $vt]
}

# Port registers as the layout check finds them: registers behind inputs
# and ahead of outputs, traced through logic, and the registers below a
# clock gate whose enable an input reaches. Indices into cb::flops.
proc cb::find_ports {} {
  variable flops
  variable ports
  variable leaf
  variable parent
  set index 0
  array unset position
  foreach pin $flops {
    set position([get_full_name $pin]) $index
    incr index
  }
  set found {}
  set skip {clk rst_n scan_en scan_in* scan_out*}
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set free 1
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    switch [get_property $port direction] {
      input  { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  set gates {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      continue
    }
    set clock_pin [get_full_name $cell]/CLK
    if {[info exists position($clock_pin)]} {
      lappend found $position($clock_pin)
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[info exists position($name)]} {
      lappend found $position($name)
    }
  }
  if {[llength $gates] > 0} {
    set index 0
    foreach pin $flops {
      foreach cell [cb::path $pin] {
        if {[lsearch -exact $gates $cell] >= 0} {
          lappend found $index
          break
        }
      }
      incr index
    }
  }
  set ports [lsort -integer -unique $found]
}

proc clock_balance {} {
  set steps [cb_setting CLOCK_BALANCE_STEPS 400]
  if {$steps == 0} {
    puts "clock_balance: off"
    return
  }
  # Extracted wires; the routed repair that follows extracts again
  if {[cb_setting CLOCK_BALANCE_EXTRACT 1]} {
    if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
      error "clock_balance: no extraction rules (RCX_RULES)"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # Extracted in a session of two corners, the wires don't reach both
    # alike: on R52 the spread read 68.4 ps at SS and 37.2 ps at FF, against
    # 56.8 and 40.7 ps from the same extraction written out and read for
    # each corner, which is how the layout check and sign-off read it.
    set spef [file join $::env(RESULTS_DIR) clock_balance.spef]
    write_spef $spef
    foreach corner [sta::corners] {
      read_spef -corner [$corner name] $spef
    }
  }
  set_propagated_clock [all_clocks]
  set cb::cells {}
  set cb::flops {}
  array unset cb::parent
  array unset cb::leaf
  foreach clock_port {clk} {
    set bterm [[ord::get_db_block] findBTerm $clock_port]
    if {$bterm eq "NULL"} {
      error "clock_balance: no port $clock_port"
    }
    cb::walk [$bterm getNet] NULL
  }
  if {[llength $cb::flops] == 0} {
    error "clock_balance: no flop found below the clock port"
  }
  set cb::port_aim [cb_setting CLOCK_BALANCE_PORT_AIM 13.0]
  cb::find_ports
  if {[llength $cb::ports] == 0} {
    error "clock_balance: no port register found"
  }

  lassign [cb::arrivals] late early
  set start_late  [cb::spread $late]
  set start_early [cb::spread $early]
  set start_port_late  [lindex [cb::port_off $late] 0]
  set start_port_early [lindex [cb::port_off $early] 0]
  set cost [cb::cost $late $early]
  array unset tried
  set kept 0
  set undone 0
  for {set step 0} {$step < $steps} {incr step} {
    # The latest and the earliest flop at SS
    set order_late  [lsort -real -indices $late]
    set order_early [lsort -real -indices $early]
    set ends [list [lindex $order_late end] -1 [lindex $order_late 0] 1 \
      [lindex $order_early end] -1 [lindex $order_early 0] 1]
    foreach values [list $late $early] {
      lassign [cb::port_off $values] off index direction
      if {$off > $cb::port_aim} {
        lappend ends $index $direction
      }
    }
    set proposal {}
    foreach {end direction} $ends {
      set pin [lindex $cb::flops $end]
      foreach inst [cb::path $pin] {
        set name [$inst getName]
        if {[info exists tried($name,$direction)]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {$direction > 0 && [string match ICG* $master]} {
          continue
        }
        if {[string match *_clkdly $name]} {
          continue
        }
        set next [cb::next_flavour $inst $direction]
        if {$next eq {}} {
          continue
        }
        if {[lsearch -exact $proposal [list $inst $direction $next]] < 0} {
          lappend proposal [list $inst $direction $next]
        }
        break
      }
    }
    if {$proposal eq {}} {
      break
    }
    # Try each proposal on its own and keep the better, if either helps
    set best {}
    foreach item $proposal {
      lassign $item inst direction next
      lassign $next base vt old
      $inst swapMaster [cb::master $base $vt]
      lassign [cb::arrivals] try_late try_early
      set try_cost [cb::cost $try_late $try_early]
      $inst swapMaster [cb::master $base $old]
      if {$try_cost < $cost - 0.05 && ($best eq {} || $try_cost < [lindex $best 0])} {
        set best [list $try_cost $item $try_late $try_early]
      }
      if {$try_cost >= $cost - 0.05} {
        set tried([$inst getName],$direction) 1
        incr undone
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best cost item late early
    lassign $item inst direction next
    lassign $next base vt old
    $inst swapMaster [cb::master $base $vt]
    incr kept
  }
  # Power recovery: each LVT tree buffer, the deepest first, is tried in
  # RVT and kept where the cost does not rise above the balanced tree's.
  if {[cb_setting CLOCK_BALANCE_RECOVER 1]} {
    set depth_of {}
    foreach inst $cb::cells {
      set depth 0
      set up $cb::parent($inst)
      while {$up ne "NULL" && $up ne ""} {
        incr depth
        set up $cb::parent($up)
      }
      lappend depth_of [list $inst $depth]
    }
    set recovered 0
    set ceiling [expr {$cost + 0.05}]
    foreach entry [lsort -integer -decreasing -index 1 $depth_of] {
      set inst [lindex $entry 0]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [string match *_clkdly [$inst getName]]} {
        continue
      }
      set parts [cb::split_master $master]
      if {$parts eq {} || [lindex $parts 1] ne "L"} {
        continue
      }
      $inst swapMaster [cb::master [lindex $parts 0] R]
      lassign [cb::arrivals] try_late try_early
      set try_cost [cb::cost $try_late $try_early]
      if {$try_cost <= $ceiling} {
        set cost $try_cost
        set late $try_late
        set early $try_early
        incr recovered
      } else {
        $inst swapMaster [cb::master [lindex $parts 0] L]
      }
    }
    puts "clock_balance: $recovered tree buffers recovered to RVT"
  }

  lassign [cb::arrivals] late early
  puts [format "clock_balance: %d flops, %d port registers, %d tree cells; %d swaps kept, %d undone" \
    [llength $cb::flops] [llength $cb::ports] [llength $cb::cells] $kept $undone]
  puts [format "clock_balance: spread at SS %.1f to %.1f ps, at FF %.1f to %.1f ps; port registers off their mean at SS %.1f to %.1f ps, at FF %.1f to %.1f ps" \
    $start_late [cb::spread $late] $start_early [cb::spread $early] \
    $start_port_late [lindex [cb::port_off $late] 0] $start_port_early [lindex [cb::port_off $early] 0]]
}

clock_balance
