# ------------------------------------------------------------------
# cts_pre.tcl
# Clock wires and SRAM clock pins before the tree
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Clock tree wires are priced on M5. With CTS_EXTRACTION_RULES = 1 the
# estimates follow the extraction rules instead, as routed wires will be
# extracted.
set_wire_rc -clock -layer M5
if {[info exists ::env(CTS_EXTRACTION_RULES)] && $::env(CTS_EXTRACTION_RULES)} {
  set_extraction_rules_file $::env(RCX_RULES)
}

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
# Port registers clocked apart from the mean
# ------------------------------------------------------------------

# The port budgets count from the flops' mean arrival. An input path has
# hundreds of ps of setup slack at SS and little hold margin at FF, where
# the early derate of the reference register and the late derate of the
# capture register both count against it; an output path likewise. With
# PORT_REGISTER_OFFSETS = "IN OUT" (ps), the registers that an input port
# reaches are asked for IN ps of latency and those that reach an output port
# OUT ps, and the tree builder builds these as skew (-latency_as_skew in the
# tree's options). cts_post.tcl removes the latencies once the tree stands.
if {[info exists ::env(PORT_REGISTER_OFFSETS)] && $::env(PORT_REGISTER_OFFSETS) ne ""} {
  source [file join [file dirname [info script]] netlist.tcl]
  lassign $::env(PORT_REGISTER_OFFSETS) input_offset output_offset
  set port_pins [port_register_clock_pins]
  set input_pins  [dict get $port_pins input]
  set output_pins [dict get $port_pins output]
  if {[llength $input_pins] == 0 || [llength $output_pins] == 0} {
    error "no port registers found"
  }
  set_clock_latency $input_offset  $input_pins
  set_clock_latency $output_offset $output_pins
  puts "cts_pre: [llength $input_pins] input-port registers asked $input_offset ps,\
    [llength $output_pins] output-port registers asked $output_offset ps"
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
