# ------------------------------------------------------------------
# port_buffers.tcl
# Port buffers that every later repair keeps
# ------------------------------------------------------------------

# Each signal port gets one buffer, and the port's net is marked
# dont_touch, so that no repair takes the buffer out or hangs a gate on the
# port. The buffer itself may still be resized or given another threshold
# voltage, which repairs hold at the output ports without hold buffers. In run R13 the timing-driven placement removed the
# buffer of cp_ready[0] and the repair after the tree put an OR gate and a
# rebuffer on its port net.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set block  [ord::get_db_block]
set marked 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr marked
}
puts "Port buffers: $marked port nets with a lone buffer marked dont_touch"
