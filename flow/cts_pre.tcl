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
