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

# ------------------------------------------------------------------
# Clock gates on port paths
# ------------------------------------------------------------------

# A clock gate whose enable an input port reaches is checked against its own
# clock pin, which lies a whole branch above the registers that the port
# budgets count from. In R38 lane 0's gate was clocked 201 ps before the
# port registers' mean, and its enable from cp_ready[0] held the block's
# worst setup path at SS (+20.1 ps, against the margin of 24.7 ps). These
# gates take a faster flavour of the cell: at SS the enable's setup time is
# 57 to 67 ps for ICGx1 in RVT, 41 to 54 in LVT and 34 to 49 in SLVT over
# the same slew tables, so either gains at least 15 ps there.
#
# A faster gate also clocks the branch below it earlier than the tree built
# it, and the registers there are those of the lanes' ports, whose hold
# margins are a few picoseconds. Trials on R38's tree: the SLVT gate alone
# (R45) clocked the branches 11 to 17 ps early and gave the output-port
# paths 1,051 hold buffers; with a BUFx2 ahead of each gate's clock pin
# (R48) they came 5 to 8 ps late, and the flop-data paths into them took
# 1,785 hold buffers against R38's 874. Matched at SS alone (R49), the
# faster gate gained less at FF than the buffer added there, and the lanes'
# output registers came 3 to 4 ps late at FF. So each gate takes, of the LVT
# and SLVT gates of sizes 1 and 2, with no buffer or a BUFx2 ahead of its
# clock pin, and with the first buffer below it kept or resized, the choice
# that brings a register below it nearest to its arrivals as built, late at
# SS and early at FF, by the larger of the two shifts (R52: within 3.8 ps).
# A buffer ahead of the gate also clocks the gate later, which its enable's
# check gains as well.
#
# This comes after the repair, which then works on the tree as built: done
# ahead of it (trial R46), the repair took other paths, and the routed tree
# came out with 57.4 ps of skew at SS and 1,850 hold buffers on flop data.
# Done before the tree (trial R41), the swap moved the whole tree: 61.2 ps.
set port_gate_masters {
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
}
set port_gate_delays {none BUFx2_ASAP7_75t_SL}
set port_gate_roots  {
  BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
}

# Arrivals at a pin: late at SS and early at FF, in ps
proc clock_arrivals {iterm} {
  estimate_parasitics -placement
  set pin [sta::db_to_sta_pin $iterm]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# The larger of the two shifts against the arrivals as built
proc clock_shift {iterm built} {
  lassign [clock_arrivals $iterm] late early
  lassign $built built_late built_early
  set off_late  [expr {$late - $built_late}]
  set off_early [expr {$early - $built_early}]
  return [expr {abs($off_late) > abs($off_early) ? $off_late : $off_early}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# A register clock pin below a gate, down the first buffer of each level,
# and that first buffer: {clock-pin root-buffer}
proc gated_sink {inst} {
  set net  [[$inst findITerm GCLK] getNet]
  set root NULL
  for {set level 0} {$level < 20} {incr level} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        return [list $iterm $root]
      }
      if {$next eq "NULL" && [string match BUF* $master]} {
        set next $load
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {$root eq "NULL"} {
      set root $next
    }
    set net [[$next findITerm Y] getNet]
  }
  error "no register found below [$inst getName]"
}

set port_gates {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "ENA"} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx\w+_ASAP7_75t_R$} $name]} {
    error "port path ends on the enable of [$inst getName], a gate $name, not an RVT clock gate"
  }
  if {[lsearch -exact $port_gates $inst] < 0} {
    lappend port_gates $inst
  }
}
if {[llength $port_gates] == 0} {
  error "no clock gate found on a port path"
}

foreach inst $port_gates {
  set name  [[$inst getMaster] getName]
  lassign [gated_sink $inst] sink root
  if {$root eq "NULL"} {
    error "no buffer between [$inst getName] and its registers"
  }
  set root_name [[$root getMaster] getName]
  set built [clock_arrivals $sink]
  set clock [$inst findITerm CLK]
  set net   [$clock getNet]

  # The delay cell sits by the gate, on a clock net of its own. Cell and net
  # take different names, which the netlist would otherwise hold twice.
  set buffer [odb::dbInst_create $block [find_master [lindex $port_gate_delays 1]] \
    "[$inst getName]_clkdly"]
  set output [odb::dbNet_create $block "[$inst getName]_dlyclk"]
  $output setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  set best {}
  foreach gate $port_gate_masters {
    $inst swapMaster [find_master $gate]
    foreach cell $port_gate_delays {
      $clock disconnect
      if {$cell eq "none"} {
        $clock connect $net
      } else {
        $buffer swapMaster [find_master $cell]
        $clock connect $output
      }
      foreach size [concat [list $root_name] $port_gate_roots] {
        $root swapMaster [find_master $size]
        set off [clock_shift $sink $built]
        if {$best eq {} || abs($off) < abs([lindex $best 0])} {
          set best [list $off $gate $cell $size]
        }
      }
    }
  }

  lassign $best off gate cell size
  $inst swapMaster [find_master $gate]
  $root swapMaster [find_master $size]
  $clock disconnect
  if {$cell eq "none"} {
    $clock connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  } else {
    $buffer swapMaster [find_master $cell]
    $clock connect $output
  }
  lassign $built built_late built_early
  lassign [clock_arrivals $sink] late early
  puts [format "cts_post: %-56s %s to %s with %s ahead, %s to %s below, registers %.1f and %.1f ps at SS and FF as built, %+.1f and %+.1f ps" \
    [$inst getName] $name $gate $cell $root_name $size $built_late $built_early \
    [expr {$late - $built_late}] [expr {$early - $built_early}]]
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
