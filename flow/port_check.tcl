# ------------------------------------------------------------------
# port_check.tcl
# Lone buffer on every signal port
# ------------------------------------------------------------------

# Appends to the caller's faults each input port, clk aside, whose net has
# any load but one buffer, and each output port driven by anything but one
# buffer or tie cell. Hold repair may turn a port buffer into a hold buffer
# (HB), which is a buffer too.
set port_faults 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set ok [expr {[llength $cells] == 1 && [regexp {^(BUF|HB)} [lindex $cells 0]]}]
  } else {
    set ok [expr {[llength $cells] == 1 && [regexp {^(BUF|HB|TIE)} [lindex $cells 0]]}]
  }
  if {!$ok && [$bterm getName] ne "clk"} {
    incr port_faults
    if {$port_faults <= 10} {
      lappend faults "port [$bterm getName] has cells $cells on its net, not one buffer"
    }
  }
}
if {$port_faults > 10} {
  lappend faults "[expr {$port_faults - 10}] more ports without a lone buffer"
}
