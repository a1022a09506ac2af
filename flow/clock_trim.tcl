# ------------------------------------------------------------------
# clock_trim.tcl
# Routed clock tree: early leaves delayed, late leaves taken up a level
# ------------------------------------------------------------------

# The tree builder balances the tree on estimated wires, and the routed
# tree comes out with whole branches early or late (R19: the west 25 ps
# after the east, from one top net, and gated branches up to 45 ps late).
# After detailed routing, on extracted wires, each leaf net's flops are
# read against the mean late arrival of all flops at the slow corner:
# - a leaf whose flops lie more than CLOCK_TRIM_EARLY ps before the mean
#   gets a clock buffer after its driver, which then drives that buffer
#   alone;
# - a leaf whose flops lie more than CLOCK_TRIM_LATE ps after the mean, and
#   whose driver is a buffer fed by another buffer, is fed from that
#   buffer's input net instead, one level up;
# and the touched nets are routed again. Proc clock_trim returns the count
# of each. Only buffers of the tree are added or bypassed: no clock gate is
# moved, and every flop keeps its leaf.

set ::clock_trim_buffer BUFx12f_ASAP7_75t_L

proc clock_trim_is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc clock_trim_is_buffer {inst} {
  expr {[$inst getMaster] ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}
}

# The late arrival at the slow corner ("slow" among the flow's corners)
proc clock_trim_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock_trim: no clock arrival at [[$iterm getInst] getName]"
  }
  return $late
}

# {leaf net name} -> list of flop arrivals, and the mean over all flops
proc clock_trim_leaves {block} {
  set leaves [dict create]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![clock_trim_is_flop $inst]} {
      continue
    }
    set clk [$inst findITerm CLK]
    set net [$clk getNet]
    if {$net eq "NULL"} {
      error "clock_trim: flop [$inst getName] has no clock net"
    }
    set at [clock_trim_arrival $clk]
    dict lappend leaves [$net getName] $at
    set sum [expr {$sum + $at}]
    incr count
  }
  if {$count == 0} {
    error "clock_trim: no flops found"
  }
  return [list $leaves [expr {$sum / $count}]]
}

proc clock_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_trim_edit {early_limit late_limit} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trim_buffer]
  lassign [clock_trim_leaves $block] leaves mean
  set delayed {}
  set raised  {}
  set touched {}
  dict for {name times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set net    [$block findNet $name]
    set driver [clock_trim_driver $net]
    if {$driver eq "NULL"} {
      error "clock_trim: leaf net $name has no driver"
    }
    set inst [$driver getInst]
    if {$leaf_mean < $mean - $early_limit} {
      # A buffer after the driver takes over all its loads.
      lassign [$inst getLocation] x y
      set buffer [odb::dbInst_create $block $master "clock_trim_[llength $delayed]"]
      set new [odb::dbNet_create $block "clock_trim_net_[llength $delayed]"]
      $new setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $new
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend delayed $name
      lappend touched $net $new
    } elseif {$late_limit ne "" && $leaf_mean > $mean + $late_limit && [clock_trim_is_buffer $inst]} {
      set input  [$inst findITerm A]
      set parent [$input getNet]
      set feeder [clock_trim_driver $parent]
      if {$feeder eq "NULL" || ![clock_trim_is_buffer [$feeder getInst]]} {
        continue
      }
      set above [[[$feeder getInst] findITerm A] getNet]
      if {$above eq "NULL"} {
        continue
      }
      $input disconnect
      $input connect $above
      lappend raised $name
      lappend touched $parent $above
    }
  }
  puts [format "clock_trim: mean %.1f ps at SS, %d leaves delayed (under %.1f), %d leaves raised (over %s)" \
    $mean [llength $delayed] [expr {$mean - $early_limit}] [llength $raised] \
    [expr {$late_limit eq "" ? "none asked" : $mean + $late_limit}]]
  return [list [llength $delayed] [llength $raised] [lsort -unique $touched]]
}

# The whole step on a routed design, with extracted parasitics loaded:
# the edits inside an incremental global route, the new buffers placed with
# every other cell held, the touched nets' wires removed, and the detailed
# router run again with the arguments given. Returns the counts of delayed
# and raised leaves.
proc clock_trim {early_limit late_limit route_args} {
  set block [ord::get_db_block]
  global_route -start_incremental
  lassign [clock_trim_edit $early_limit $late_limit] delayed raised touched
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_trim_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  return [list $delayed $raised]
}
