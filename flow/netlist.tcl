# ------------------------------------------------------------------
# netlist.tcl
# Netlist walks shared by the scan and clock hooks
# ------------------------------------------------------------------

# A cell with one input and one output is a buffer or an inverter. Repair
# puts both kinds, inverters in pairs, between a flop and its successor.
proc passes_through {master} {
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# The reset synchronizer's first stage: the flops whose D pin rst_n reaches
# through buffers and inverters
proc first_stage_flops {block} {
  set found   [dict create]
  set pending [list [[$block findBTerm rst_n] getNet]]
  set seen    [dict create]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
      } elseif {[passes_through $master]} {
        set output [single_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no flop samples rst_n"
  }
  return $found
}

# Clock pins of the flops behind the data inputs and ahead of the data
# outputs, through any logic: {input PINS output PINS}. A flop on both
# sides counts as neither.
proc port_register_clock_pins {} {
  set side  [dict create]
  set clock [dict create]
  set inputs  [get_ports {hdr_valid hdr_data[*] hdr_desc[*] cp_ready[*] cr_count[*]}]
  set outputs [get_ports {hdr_ready cp_valid[*] cp_data[*] cp_desc[*] cr_active}]
  foreach port $inputs {
    foreach pin [get_fanout -flat -endpoints_only -from $port] {
      if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
        set cell [get_cells -of_objects $pin]
        dict lappend side [get_full_name $cell] input
        dict set clock [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      }
    }
  }
  foreach port $outputs {
    foreach pin [get_fanin -flat -startpoints_only -to $port] {
      if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "CLK"} {
        dict lappend side [get_full_name [get_cells -of_objects $pin]] output
        dict set clock [get_full_name [get_cells -of_objects $pin]] $pin
      }
    }
  }
  set found [dict create input {} output {}]
  dict for {cell sides} $side {
    set sides [lsort -unique $sides]
    if {[llength $sides] == 1} {
      dict lappend found [lindex $sides 0] {*}[dict get $clock $cell]
    }
  }
  return $found
}
