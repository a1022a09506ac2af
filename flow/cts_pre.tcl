# ------------------------------------------------------------------
# cts_pre.tcl
# Clock wires and SRAM clock pins before the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Clock tree wires are priced on M5
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are taken off
# the clock net here and hung on the register tree after it is built.
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  lappend hung [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $hung] != 11} {
  error "[llength $hung] SRAM clock pins found, 11 expected"
}
odb::dbStringProperty_create $block sram_clock_pins $hung
puts "cts_pre: [llength $hung] SRAM clock pins taken off the clock net"

# ------------------------------------------------------------------
# Port clock gates copied down to groups of their registers
# ------------------------------------------------------------------

# Each lane's port clock gate takes its enable from cp_ready in the same
# cycle, and that enable is checked against the gate's own clock. With all
# of a lane's output registers behind one gate, the gate sits five levels
# from the root, about 200 ps before the registers' mean at SS. With
# PORT_GATE_GROUP set, each port gate is copied so that every copy drives at
# most that many registers, grouped by place; each copy shares the enable
# and test enable, and sits at its group's centre.
if {[info exists ::env(PORT_GATE_GROUP)] && $::env(PORT_GATE_GROUP) ne ""} {
  set group_size $::env(PORT_GATE_GROUP)
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match "*.u_port_gate.u_icg" [$inst getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {([llength $sinks] + $group_size - 1) / $group_size}]
    for {set g 1} {$g < $groups} {incr g} {
      set members [lrange $sinks [expr {$g * $group_size}] [expr {($g + 1) * $group_size - 1}]]
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$g"]
      set net  [odb::dbNet_create $block "[$gclk getName]_copy$g"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts "cts_pre: [$inst getName] drives [llength $sinks] sinks in $groups groups"
  }
  if {$copies == 0} {
    error "no port clock gate was copied"
  }
  detailed_placement
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# With CLOCK_TRUNK set, the top of the tree is the balanced trunk of
# clock_trunk.tcl, and the tree builder works only below its taps and the
# clock gates. The flow's own tree step then keeps that tree.
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend gated [$net getName]
      }
    }
  }
  clock_tree_synthesis -clk_nets [concat $::clock_tap_nets $gated] {*}$::env(TRUNK_CTS_ARGS)
}
