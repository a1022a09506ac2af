# ------------------------------------------------------------------
# cts_post.tcl
# SRAM clock pins, propagated budgets and repair after the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Register tree leaves
# ------------------------------------------------------------------

# Walk the tree from each clock root through buffers and inverters, and keep
# the nets that clock registers directly.
proc clock_leaves {root_net} {
  set leaves  {}
  set pending [list $root_net]
  set seen    [dict create]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name   [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $name]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Distance from a point to the nearest register clock pin on a net
proc sink_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set dist [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best < 0 || $dist < $best} {
      set best $dist
    }
  }
  return $best
}

# ------------------------------------------------------------------
# Hang the SRAM clock pins on the nearest leaf
# ------------------------------------------------------------------

set property [odb::dbStringProperty_find $block sram_clock_pins]
if {$property eq "NULL"} {
  error "no SRAM clock pins were taken off before the tree"
}
set leaves_of [dict create]
foreach entry [$property getValue] {
  lassign $entry inst_name net_name
  if {![dict exists $leaves_of $net_name]} {
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      error "clock net $net_name is gone"
    }
    dict set leaves_of $net_name [clock_leaves $root]
  }
  set leaves [dict get $leaves_of $net_name]
  if {[llength $leaves] == 0} {
    error "no register leaf found below $net_name"
  }

  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best      {}
  set best_dist 0
  foreach leaf $leaves {
    set dist [sink_distance $leaf $pin_x $pin_y]
    if {$dist < 0} {
      continue
    }
    if {$best eq {} || $dist < $best_dist} {
      set best      $leaf
      set best_dist $dist
    }
  }
  $iterm connect $best
  puts [format "cts_post: %-48s on %-32s %.1f um" $inst_name [$best getName] \
    [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------

# The flow has dropped SDC_FILE by now, so the source SDC is read again under
# the name given by the flow settings, after the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
