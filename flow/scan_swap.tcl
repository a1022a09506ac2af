# ------------------------------------------------------------------
# scan_swap.tcl
# Replace every flop by its scan twin
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# The kit has no DFFHQN with a scan input, and SDFH has the same D, CLK
# and QN pins, so each flop is rebuilt under its own name on its own nets.
set swapped 0
set sequential {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin_name]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]
        && ![string match SDFH* $name]} {
      lappend sequential "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  set inst_name [$inst getName]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Registers of any other kind would be left out of the chains.
if {[llength $sequential] > 0} {
  error "flops without a scan twin: [join [lrange $sequential 0 9] {, }]"
}

puts "Scan swap: $swapped flops replaced by SDFH, SE on scan_en"
