# ------------------------------------------------------------------
# cts_post.tcl
# SRAM clock pins, propagated budgets and repair after the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] netlist.tcl]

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
# Scan order by clock leaf
# ------------------------------------------------------------------

# Chains were stitched by location before the tree existed, so most links
# joined flops on different leaves and needed hold buffers for the skew and
# the derate on the unshared clock path. Each chain keeps its flops and its
# last flop, and takes its flops leaf by leaf in the order the leaves first
# appear along it.

# The reset synchronizer's first stage never ends a chain.
set first_stage [first_stage_flops $block]

proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[passes_through $master]} {
        set out [single_output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return {}
}

# Clock arrival at a leaf net's driver, midway between early and late, on
# wires estimated from placement
estimate_parasitics -placement
proc leaf_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "leaf net [$net getName] has no driver"
  }
  set pin   [sta::db_to_sta_pin $driver]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "-INF"} {
    error "leaf net [$net getName] has no clock arrival"
  }
  return [expr {($late + $early) / 2.0}]
}

set links_before 0
set links_after  0
set stitched     0
for {set c 0} {[$block findBTerm "scan_in\[$c\]"] ne "NULL"} {incr c} {
  set found [scan_successor [[$block findBTerm "scan_in\[$c\]"] getNet]]
  if {$found eq {}} {
    error "scan_in\[$c\] reaches no scan flop"
  }
  set head_net [lindex $found 1]
  set chain {}
  while {$found ne {}} {
    set flop [lindex $found 0]
    lappend chain $flop
    set found [scan_successor [[$flop findITerm QN] getNet]]
  }

  set last [lindex $chain end]
  set tail [[$last findITerm QN] getNet]
  set ends 0
  set pending [list $tail]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$c\]"} {
        set ends 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [passes_through [[$iterm getInst] getMaster]]} {
        lappend pending [[single_output [$iterm getInst]] getNet]
      }
    }
  }
  if {!$ends} {
    error "scan chain $c was traced to [$last getName], which does not drive scan_out\[$c\]"
  }

  # The port follows a last flop whose output carries the fewest loads, so
  # that the functional mode's budget on scan_out is not spent on a heavily
  # loaded net. A synchronizer's first stage never ends a chain.
  set light $last
  foreach flop $chain {
    if {[dict exists $first_stage [$flop getName]]} {
      continue
    }
    if {[load_count [[$flop findITerm QN] getNet]] < [load_count [[$light findITerm QN] getNet]]} {
      set light $flop
    }
  }
  if {$light ne $last} {
    set port_buffer [[[$block findBTerm "scan_out\[$c\]"] getNet] getFirstOutput]
    if {$port_buffer eq "NULL" || ![passes_through [[$port_buffer getInst] getMaster]]} {
      error "scan_out\[$c\] is not driven by a port buffer"
    }
    set port_input [single_input [$port_buffer getInst]]
    $port_input disconnect
    $port_input connect [[$light findITerm QN] getNet]
    set chain [concat [lsearch -all -inline -not -exact $chain $light] [list $light]]
    set last  $light
  }

  # Leaves are taken latest first by their estimated clock arrival, so that
  # a link between two leaves launches from the later one and captures on
  # the earlier one, and the skew it crosses adds to its hold margin.
  set groups [dict create]
  foreach flop [lrange $chain 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
  }
  set ranked {}
  foreach leaf [dict keys $groups] {
    lappend ranked [list [leaf_arrival [$block findNet $leaf]] $leaf]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lappend ordered {*}[dict get $groups [lindex $entry 1]]
  }
  lappend ordered $last
  if {[llength $ordered] != [llength $chain]} {
    error "scan chain $c lost flops while ordering by leaf"
  }

  foreach list [list $chain $ordered] counter {links_before links_after} {
    set leaf ""
    foreach flop $list {
      set this [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne "" && $this ne $leaf} {
        incr $counter
      }
      set leaf $this
    }
  }

  set previous $head_net
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr stitched
    }
    set previous [[$flop findITerm QN] getNet]
  }
}

# Buffers and inverters that served only the old links now drive nothing.
set removed 1
set dead    0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![passes_through [$inst getMaster]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set net [[single_output $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr dead
  }
}
puts "cts_post: $c chains, links across leaves $links_before before and $links_after after,\
  $stitched scan inputs moved, $dead idle buffers removed"

# ------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------

# The flow has dropped SDC_FILE by now, so the source SDC is read again under
# the name given by the flow settings, after the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# SRAM clock arrival from slack
# ------------------------------------------------------------------

# An SRAM input needs about 50 ps of hold, which the nearest leaf leaves to
# hold buffers on every address and data bit, and the tunnel banks lie far
# from any leaf. Each macro gets a clock buffer of its own, fed from the
# branch of its nearest leaf at the level that its input and output slacks
# favour. Times in ps.
set sram_hold_goal   12
set sram_setup_floor 60
set sram_margin_cap  25
set sram_buffer      BUFx12f_ASAP7_75t_L

proc sram_slacks {inst} {
  set setup_in  1e9
  set hold_in   1e9
  set setup_out 1e9
  set hold_out  1e9
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {[get_property $pin direction] eq "input"} {
      set setup_in [expr {min($setup_in, $setup)}]
      set hold_in  [expr {min($hold_in, $hold)}]
    } else {
      set setup_out [expr {min($setup_out, $setup)}]
      set hold_out  [expr {min($hold_out, $hold)}]
    }
  }
  return [list $setup_in $hold_in $setup_out $hold_out]
}

proc clock_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# The net ahead of a tree buffer. A walk up the tree stops at anything else,
# so that no register is taken past a clock gate or an inverter.
proc parent_net {driver} {
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster $sram_buffer]
foreach entry [[odb::dbStringProperty_find $block sram_clock_pins] getValue] {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set leaf  [$iterm getNet]
  set now   [clock_arrival $iterm]
  lassign [sram_slacks $inst] setup_in hold_in setup_out hold_out

  # Each net up the leaf's branch is tried, with the buffer by its driver.
  # The chosen one leaves the most of the least of four margins: input and
  # output hold over their goal, and input and output setup over their
  # floor. Margins count up to a cap, so that of nets that meet them all the
  # one nearest the leaf is kept, which shares the most of the flops' clock
  # path.
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clkbuf"]
  set output [odb::dbNet_create $block "[$inst getName]_clk"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  set chosen {}
  set net    $leaf
  while {[set driver [net_driver $net]] ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    lassign [sram_slacks $inst] try_setup_in try_hold_in try_setup_out try_hold_out
    set margin [expr {min($try_hold_in - $sram_hold_goal, $try_hold_out - $sram_hold_goal,
      $try_setup_in - $sram_setup_floor, $try_setup_out - $sram_setup_floor, $sram_margin_cap)}]
    if {$chosen eq {} || $margin > [lindex $chosen 0] + 1} {
      set chosen [list $margin $net $x $y]
    }
    set net [parent_net $driver]
    if {$net eq "NULL"} {
      break
    }
  }
  lassign $chosen margin net x y
  $buffer setLocation $x $y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  lassign [sram_slacks $inst] new_setup_in new_hold_in new_setup_out new_hold_out
  puts [format "cts_post: %-48s from %-24s arrival %.0f to %.0f, input setup %.0f to %.0f, hold %.0f to %.0f, output setup %.0f to %.0f, hold %.0f to %.0f" \
    $inst_name [$net getName] $now [clock_arrival $iterm] \
    $setup_in $new_setup_in $hold_in $new_hold_in $setup_out $new_setup_out $hold_out $new_hold_out]
}
global_connect

# ------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------

# The port nets keep the dont_touch marks of placement (port_buffers.tcl),
# so repair leaves each port its lone buffer.
#
# Setup only: hold is repaired once, after detailed routing, on extracted
# wires (tools/route_repair.tcl). On wires estimated from placement the
# input-port registers read up to 69 ps late where the routed tree clocks
# them 16 ps late, and a hold repair here gave their sample paths 5 or 6
# buffers and 30 to 46 ps of routed hold slack where 8 ps would do (trial
# R24). Trial R37 against
# R24: 4,215 hold buffers against 6,332, 1,613 on input-port paths against
# 2,697, and the port registers within 13.8 ps of their mean against
# 18.6 ps.

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
