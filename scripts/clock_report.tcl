# ------------------------------------------------------------------
# clock_report.tcl
# Clock arrivals at the flops, the tree's leaves and sample hold paths
# of a layout at one corner
# ------------------------------------------------------------------

# Settings from the environment:
#   LAYOUT_ODB   database of the layout (routed or after the tree)
#   LAYOUT_SPEF  parasitics; empty for wires estimated from placement
#   CORNER       slow or fast
#   LAYOUT_SDC   constraints (default constraints/flow.sdc, in which the
#                scan enable is free, as the repair saw it)
#   REPORT_DIR   folder of the reports
#   HOLD_SAMPLES hold buffers reported per class (default 3, 0 for none)
#
# Writes REPORT_DIR/CORNER.flops.tsv (one line a flop: name, x, y in um,
# clock arrival in ps, leaf net, buffers from the root, port side),
# CORNER.leaves.tsv (one line a leaf net), CORNER.summary.txt and, when
# HOLD_SAMPLES > 0, CORNER.hold_paths.rpt. Stops with an error when an
# input is missing or a flop has no clock arrival.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file    [setting LAYOUT_ODB  build/flow/results/asap7/barinas_mre/base/6_final.odb]
set spef_file   [setting LAYOUT_SPEF ""]
set sdc_file    [setting LAYOUT_SDC  constraints/flow.sdc]
set report_dir  [setting REPORT_DIR  build/clock_report]
set corner      [setting CORNER      ""]
set samples     [setting HOLD_SAMPLES 3]
set platform    [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "CORNER is '$corner', not slow or fast"
}
set tag [dict get $corner_tags $corner]

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
source [file join [file dirname [info script]] corner_liberty.tcl]
set libs [corner_liberty $platform $tag $macro_masters]
foreach file [concat $libs [list $odb_file $sdc_file] [expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
file mkdir $report_dir

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "extracted ([file tail $spef_file])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# The budgets count from the built tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# mean_clock_arrival answers in seconds, the reports in the SDC's ps.
set mean_raw [mean_clock_arrival core_clk]
set mean [expr {$mean_raw < 1e-6 ? $mean_raw * 1e12 : $mean_raw}]

# ------------------------------------------------------------------
# Clock tree walk: buffers from the root and the leaf of each flop
# ------------------------------------------------------------------

proc passes {master} {
  regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]
}

set depth_of [dict create]
set leaf_of  [dict create]
set leaf_nets {}
set root [[$block findBTerm clk] getNet]
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  set drives_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set leaf_of [$inst getName] [$net getName]
      dict set depth_of [$inst getName] $depth
      set drives_flop 1
    } elseif {[passes $master] && [[$iterm getMTerm] getSigType] eq "CLOCK" || \
              [passes $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_of [$inst getName] [$net getName]
      dict set depth_of [$inst getName] $depth
      set drives_flop 1
    }
  }
  if {$drives_flop} {
    lappend leaf_nets $net
  }
}

# ------------------------------------------------------------------
# Port registers: flops that an input port reaches or that reach an
# output port, through logic
# ------------------------------------------------------------------

# The flow's own definition (flow/netlist.tcl): flops that only input ports
# reach, and flops that only reach output ports, through any logic.
source [file join [file dirname [info script]] .. flow netlist.tcl]
set port_side [dict create]
set port_pins [port_register_clock_pins]
foreach side {input output} {
  if {[llength [dict get $port_pins $side]] == 0} {
    error "no $side-port registers found"
  }
  foreach pin [dict get $port_pins $side] {
    dict set port_side [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $side
  }
}

# ------------------------------------------------------------------
# Flop arrivals
# ------------------------------------------------------------------

# Midway between the early and the late arrival, as sign-off's mean
proc arrival_ps {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      return ""
    }
  }
  return [expr {($late + $early) / 2.0}]
}

set flops   [open $report_dir/$corner.flops.tsv w]
puts $flops "flop\tx_um\ty_um\tarrival_ps\tleaf\tdepth\tport"
set arrivals {}
set by_side [dict create]
set by_bin  [dict create]
set core    [$block getCoreArea]
set bins    10
set bin_w   [expr {double([$core dx]) / $bins}]
set missing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set at [expr {$pin eq "" ? "" : [arrival_ps $pin]}]
  if {$at eq ""} {
    incr missing
    continue
  }
  # Arrivals are reported in the SDC's unit, ps.
  lassign [$inst getLocation] x y
  set side [expr {[dict exists $port_side $name] ? [dict get $port_side $name] : "-"}]
  set leaf [expr {[dict exists $leaf_of $name] ? [dict get $leaf_of $name] : "?"}]
  set depth [expr {[dict exists $depth_of $name] ? [dict get $depth_of $name] : -1}]
  puts $flops [format "%s\t%.2f\t%.2f\t%.1f\t%s\t%d\t%s" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $at $leaf $depth $side]
  lappend arrivals $at
  dict lappend by_side $side $at
  set bin [expr {min($bins - 1, int(($x - [$core xMin]) / $bin_w))}]
  dict lappend by_bin $bin $at
}
close $flops
if {$missing > 0} {
  error "$missing flops have no clock arrival"
}

proc stats {values} {
  set values [lsort -real $values]
  set n [llength $values]
  set sum [tcl::mathop::+ {*}$values]
  return [format "%6d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" $n \
    [lindex $values 0] [expr {$sum / $n}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# ------------------------------------------------------------------
# Leaves: sinks, spread of the sinks' places and arrival at the driver
# ------------------------------------------------------------------

set leaves [open $report_dir/$corner.leaves.tsv w]
puts $leaves "leaf\tdriver\tdriver_x_um\tdriver_y_um\tsinks\tsink_box_um\tarrival_ps\tmin_sink_ps\tmax_sink_ps"
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  set dname "-"
  set dx 0
  set dy 0
  set dat ""
  if {$driver ne "NULL"} {
    set dname [[$driver getInst] getName]
    lassign [[$driver getInst] getLocation] dx dy
    set dpin [sta::db_to_sta_pin $driver]
    set dat [arrival_ps $dpin]
  }
  set xs {}
  set ys {}
  set sink_at {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    set pin [sta::db_to_sta_pin $iterm]
    set at [arrival_ps $pin]
    if {$at ne ""} {
      lappend sink_at $at
    }
  }
  set box [format "%.1fx%.1f" [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
  set lo [expr {[llength $sink_at] ? [format %.1f [tcl::mathfunc::min {*}$sink_at]] : "-"}]
  set hi [expr {[llength $sink_at] ? [format %.1f [tcl::mathfunc::max {*}$sink_at]] : "-"}]
  puts $leaves [format "%s\t%s\t%.1f\t%.1f\t%d\t%s\t%s\t%s\t%s" [$net getName] $dname \
    [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [llength $xs] $box \
    [expr {$dat eq "" ? "-" : [format %.1f $dat]}] $lo $hi]
}
close $leaves

# ------------------------------------------------------------------
# Clock buffers: place, level and arrivals at input and output
# ------------------------------------------------------------------

set buffers [open $report_dir/$corner.buffers.tsv w]
puts $buffers "buffer\tmaster\tx_um\ty_um\tinput_ps\toutput_ps\tfanout"
set pending [list $root]
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![passes [$inst getMaster]] || [dict exists $seen [$inst getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set onet [$out getNet]
        lappend pending $onet
        lassign [$inst getLocation] x y
        set in_at  [arrival_ps [sta::db_to_sta_pin $iterm]]
        set out_at [arrival_ps [sta::db_to_sta_pin $out]]
        puts $buffers [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%d" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $in_at $out_at \
          [expr {[llength [$onet getITerms]] - 1}]]
      }
    }
  }
}
close $buffers

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# Tree buffers, the SRAM clock buffers (*_clkbuf) and the delay cells ahead
# of the port clock gates (*_clkdly)
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]] \
      || [string match *_clkbuf [$inst getName]] || [string match *_clkdly [$inst getName]]} {
    incr clock_buffers
  }
}

set summary [open $report_dir/$corner.summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "Layout $odb_file, corner $corner ($tag), wires $wires, constraints [file tail $sdc_file]"
  puts $channel [format "mean arrival at the flops (sign-off's reference) %.1f ps" $mean]
  puts $channel "clock buffers and leaves: $clock_buffers buffers, [llength $leaf_nets] leaf nets"
  puts $channel "flops                   [stats $arrivals]"
  foreach side {input output -} {
    if {[dict exists $by_side $side]} {
      set label [dict get {input "input-port regs" output "output-port regs" - "other flops"} $side]
      puts $channel [format "%-23s %s" $label [stats [dict get $by_side $side]]]
      set off [lmap at [dict get $by_side $side] { expr {abs($at - $mean)} }]
      if {$side ne "-"} {
        puts $channel [format "%-23s largest distance from the mean %.1f ps" "" [tcl::mathfunc::max {*}$off]]
      }
    }
  }
  puts $channel "by tenth of the strip, west to east:"
  for {set bin 0} {$bin < $bins} {incr bin} {
    if {[dict exists $by_bin $bin]} {
      puts $channel [format "  x %5.0f-%5.0f um  %s" [expr {$bin * $bin_w / $dbu}] \
        [expr {($bin + 1) * $bin_w / $dbu}] [stats [dict get $by_bin $bin]]]
    }
  }
  set depths [dict create]
  foreach {inst depth} $depth_of {
    dict incr depths $depth
  }
  puts $channel "sinks by buffers from the root: [lsort -integer -stride 2 -index 0 $depths]"
}
close $summary

# ------------------------------------------------------------------
# Sample hold paths through the hold buffers, by the class of path
# ------------------------------------------------------------------

if {$samples > 0} {
  set classes [dict create]
  set holds {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend holds $inst
    }
  }
  # A buffer's class from its fan-out's end and its source, as in the
  # census: output port, SRAM input, scan link, flop data; input port.
  proc ends_of {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
      lappend found port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found sram
      } elseif {[regexp {^(BUF|HB)} [$master getName]] && $depth < 60} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[ends_of [$out getNet] [expr {$depth + 1}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found scan
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend found data
      }
    }
    return $found
  }
  proc source_of {net} {
    for {set i 0} {$i < 60} {incr i} {
      if {[llength [$net getBTerms]] > 0} {
        return port
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return none
      }
      set master [[$driver getInst] getMaster]
      if {[$master isBlock]} {
        return sram
      }
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        return logic
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
  }
  foreach inst $holds {
    set out [[$inst findITerm Y] getNet]
    set in  [[$inst findITerm A] getNet]
    set ends [ends_of $out]
    set from [source_of $in]
    if {"sram" in $ends} {
      set class "SRAM input"
    } elseif {$from eq "sram"} {
      set class "SRAM output"
    } elseif {$from eq "port"} {
      set class "input port"
    } elseif {"port" in $ends} {
      set class "output port"
    } elseif {"scan" in $ends} {
      set class "scan link"
    } elseif {"data" in $ends} {
      set class "flop data"
    } else {
      set class other
    }
    dict lappend classes $class $inst
  }
  set rpt [open $report_dir/$corner.hold_paths.rpt w]
  foreach class {"output port" "input port" "scan link" "flop data" "SRAM input" "SRAM output" other} {
    if {![dict exists $classes $class]} {
      continue
    }
    set members [lsort -dictionary [lmap inst [dict get $classes $class] { $inst getName }]]
    set count   [llength $members]
    puts $rpt "### class $class: $count hold buffers"
    # Evenly spaced samples over the sorted names
    for {set i 0} {$i < min($samples, $count)} {incr i} {
      set name [lindex $members [expr {int(($i + 0.5) * $count / min($samples, $count))}]]
      puts $rpt "### sample $class: $name"
      set through [sta::db_to_sta_pin [[$block findInst $name] findITerm Y]]
      with_output_to_variable text [list report_checks -path_delay min -through $through \
        -format full_clock_expanded -digits 1]
      puts $rpt $text
    }
  }
  close $rpt
}
