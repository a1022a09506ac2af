# ------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------------

# Targets
set target_utilization 46.0
set aspect_min         4.5
set aspect_max         5.5
set chain_count        32
set top_signal_layer   M7
set macro_orients      {R0 MY}

set passed 0
set failed 0
proc result {ok name value limit} {
  upvar passed passed failed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-30s %s" $name $value]
  } else {
    incr failed
    puts [format "FAIL  %-30s %s  (limit %s)" $name $value $limit]
  }
}

foreach name {FLOORPLAN_DEF PLACED_DEF FLOW_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name is not given or does not exist"
    exit 1
  }
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {settings key} {
  if {[dict exists $settings $key]} {
    return [dict get $settings $key]
  }
  return "(unset)"
}

proc layer_number {name} {
  if {[regexp {^M([0-9]+)$} $name -> number]} {
    return $number
  }
  return 99
}
set top_number [layer_number $top_signal_layer]

set value [setting $settings TARGET_UTILIZATION]
result [expr {[string is double -strict $value] && $value == $target_utilization}] \
  "setting TARGET_UTILIZATION" $value $target_utilization
set value [setting $settings TARGET_ASPECT]
result [expr {[string is double -strict $value] && $value >= $aspect_min && $value <= $aspect_max}] \
  "setting TARGET_ASPECT" $value "$aspect_min to $aspect_max"
set value [setting $settings SCAN_CHAINS]
result [expr {$value eq $chain_count}] "setting SCAN_CHAINS" $value $chain_count
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set value [setting $settings $key]
  result [expr {[layer_number $value] <= $top_number}] "setting $key" $value "M1 to $top_signal_layer"
}
foreach key {IO_PLACER_H IO_PLACER_V} {
  set value [setting $settings $key]
  set ok [expr {$value ne "(unset)"}]
  foreach layer $value {
    if {[layer_number $layer] > $top_number} {
      set ok 0
    }
  }
  result $ok "setting $key" $value "M1 to $top_signal_layer"
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Outline at the start
# ------------------------------------------------------------------

read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match {*FILL*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set used [expr {$used + [area_of $master]}]
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]

# The outline was frozen with the RTL (commit 907935c), whose netlist
# started at the target utilization. A later netlist is placed in that
# outline, so its starting utilization is a result, reported beside the
# target, and the core must keep the frozen size exactly.
set frozen [setting $settings FROZEN_CORE_SIZE]
set grid_um [microns [[[ord::get_db] getTech] getManufacturingGrid]]
set same_size [expr {[llength $frozen] == 2
  && [string is double -strict [lindex $frozen 0]] && [string is double -strict [lindex $frozen 1]]
  && abs($core_width - [lindex $frozen 0]) < $grid_um / 2
  && abs($core_height - [lindex $frozen 1]) < $grid_um / 2}]
result $same_size "core size" [format "%.3f x %.3f um" $core_width $core_height] "$frozen um (frozen)"
puts [format "INFO  %-30s %s" "utilization at start" \
  [format "%.2f %% (%.1f %% for the netlist at the freeze)" $utilization $target_utilization]]
result [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
  "core aspect" [format "%.2f (%.1f x %.1f um)" $aspect $core_width $core_height] \
  "$aspect_min to $aspect_max"

# ------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set grid  [$tech getManufacturingGrid]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "cells placed" "$unplaced unplaced" 0

# ------------------------------------------------------------------
# Macros: orientation, grid, edges, halos and channels
# ------------------------------------------------------------------

set halo_x [setting $settings MACRO_ROWS_HALO_X]
set halo_y [setting $settings MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  result 0 "setting MACRO_ROWS_HALO" "$halo_x $halo_y" "numbers"
  set halo_x 0.0
  set halo_y 0.0
}

# Free vertical tracks per um in front of a pin edge, as the macro step
# counts them
set free_tracks 0.0
foreach layer_name {M3 M5 M7} {
  set free_tracks [expr {$free_tracks + 0.5 / [microns [[$tech findLayer $layer_name] getPitch]]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] > 0}] "macros found" [llength $macros] "at least one"

foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]

  result [expr {[lsearch -exact $macro_orients $orient] >= 0}] "orientation $name" $orient $macro_orients

  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set inside  [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result [expr {$on_grid && $inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "fixed in core $name" "[$inst getPlacementStatus] at [microns [$box xMin]] [microns [$box yMin]]" \
    "fixed, inside the core, on the grid"

  # Rows under 14 um beside a macro get no taps, so it touches an edge.
  set track [microns [[$tech findLayer M4] getPitch]]
  set gap [expr {min([microns [expr {[$box yMin] - [$core yMin]}]], \
    [microns [expr {[$core yMax] - [$box yMax]}]])}]
  result [expr {$gap <= $track}] "flush with edge $name" [format "%.3f um" $gap] "one M4 track"

  # Halo: no row reaches into the macro grown by the row halo, so no cell
  # can be legalized there.
  set x0 [expr {[$box xMin] - round($halo_x * [$block getDbUnitsPerMicron])}]
  set x1 [expr {[$box xMax] + round($halo_x * [$block getDbUnitsPerMicron])}]
  set y0 [expr {[$box yMin] - round($halo_y * [$block getDbUnitsPerMicron])}]
  set y1 [expr {[$box yMax] + round($halo_y * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb xMin] < $x1 && [$rb xMax] > $x0 && [$rb yMin] < $y1 && [$rb yMax] > $y0} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "halo $name" "$intruders rows inside" 0

  # Channel in front of the pin edge: R0 has its pins west, MY east.
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  set needed [expr {$pins / $free_tracks}]
  set room   [microns [expr {[$core xMax] - [$core xMin]}]]
  foreach other $macros {
    set ob [$other getBBox]
    if {$other eq $inst || [$ob yMin] >= [$box yMax] || [$ob yMax] <= [$box yMin]} {
      continue
    }
    if {$orient eq "MY" && [$ob xMin] >= [$box xMax]} {
      set room [expr {min($room, [microns [expr {[$ob xMin] - [$box xMax]}]])}]
    } elseif {$orient ne "MY" && [$ob xMax] <= [$box xMin]} {
      set room [expr {min($room, [microns [expr {[$box xMin] - [$ob xMax]}]])}]
    }
  }
  result [expr {$room >= $needed}] "pin channel $name" [format "%.2f um" $room] \
    [format "%.2f um for %d pins" $needed $pins]
}

# ------------------------------------------------------------------
# Pin sides by interface, lanes under their columns
# ------------------------------------------------------------------

set die_y0 [$die yMin]
set die_y1 [$die yMax]
proc pin_position {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]]
}

set north {clk rst_n scan_en hdr_valid hdr_ready hdr_data* hdr_desc* scan_in*}
set south {cp_valid* cp_ready* cp_data* cp_desc* cr_count* cr_active scan_out*}
set wrong_side {}
set high_pins  {}
set unplaced_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced_pins $name
    continue
  }
  lassign [pin_position $bterm] x y layer
  if {[layer_number [$layer getName]] > $top_number} {
    lappend high_pins $name
  }
  set side ""
  foreach pattern $north {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  foreach pattern $south {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  if {($side eq "north" && $y < $die_y1 - 1000) || ($side eq "south" && $y > $die_y0 + 1000)
      || $side eq ""} {
    lappend wrong_side $name
  }
}
result [expr {[llength $unplaced_pins] == 0}] "pins placed" "[llength $unplaced_pins] unplaced" 0
result [expr {[llength $wrong_side] == 0}] "pin sides" \
  "[llength $wrong_side] on the wrong side [lrange $wrong_side 0 4]" 0
result [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] above $top_signal_layer" 0

set clk_x  [lindex [pin_position [$block findBTerm clk]] 0]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
result [expr {abs($clk_x - $middle) <= 2000}] "clk at middle of north edge" \
  [format "%.2f um from the middle" [microns [expr {abs($clk_x - $middle)}]]] "2 um"

# Center macros are the header store, edit banks and group table.
set center_x0 [$die xMax]
set center_x1 [$die xMin]
foreach inst $macros {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
    set center_x0 [expr {min($center_x0, [[$inst getBBox] xMin])}]
    set center_x1 [expr {max($center_x1, [[$inst getBBox] xMax])}]
  }
}

proc pin_span {block patterns} {
  set x0 ""
  set x1 ""
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]] > 0} {
        set x [lindex [pin_position $bterm] 0]
        set x0 [expr {$x0 eq "" ? $x : min($x0, $x)}]
        set x1 [expr {$x1 eq "" ? $x : max($x1, $x)}]
      }
    }
  }
  return [list $x0 $x1]
}

lassign [pin_span $block {hdr_*}] x0 x1
result [expr {$x0 ne "" && $x0 >= $center_x0 && $x1 <= $center_x1}] "header pins over the center" \
  "[microns $x0] to [microns $x1] um" "[microns $center_x0] to [microns $center_x1] um"

set lanes 0
while {[$block findBTerm "cp_valid\[$lanes\]"] ne "NULL"} {
  incr lanes
}
set data_width [expr {[llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {cp_data*}]] / max($lanes, 1)}]
set desc_width [expr {[llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {cp_desc*}]] / max($lanes, 1)}]
result [expr {$lanes > 1}] "lanes" $lanes "two or more"

set previous_x1 [$die xMin]
for {set l 0} {$l < $lanes} {incr l} {
  set x0 ""
  set x1 ""
  set names [list "cp_valid\[$l\]" "cp_ready\[$l\]"]
  for {set i 0} {$i < $data_width} {incr i} {
    lappend names "cp_data\[[expr {$l * $data_width + $i}]\]"
  }
  for {set i 0} {$i < $desc_width} {incr i} {
    lappend names "cp_desc\[[expr {$l * $desc_width + $i}]\]"
  }
  foreach name $names {
    set x [lindex [pin_position [$block findBTerm $name]] 0]
    set x0 [expr {$x0 eq "" ? $x : min($x0, $x)}]
    set x1 [expr {$x1 eq "" ? $x : max($x1, $x)}]
  }
  set ordered [expr {$x0 >= $previous_x1}]
  set beside  [expr {$l == 0 ? $x1 <= $center_x0 : $x0 >= $center_x1}]
  result [expr {$ordered && $beside}] "lane $l copy pins" \
    "[microns $x0] to [microns $x1] um" "own column, west to east, clear of the center"
  set previous_x1 $x1
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# A cell with one input and one output is a buffer or an inverter.
proc passes_through {master} {
  set inputs 0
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

# Loads of a net, looking through buffers and inverters
proc loads_through {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set first_stage [dict create]
set reset [$block findBTerm rst_n]
if {$reset ne "NULL"} {
  foreach load [loads_through [$reset getNet]] {
    if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "D"} {
      dict set first_stage [[$load getInst] getName] 1
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set lengths {}
set on_chain 0
set broken {}
set end_on_first_stage 0
for {set c 0} {$c < $chain_count} {incr c} {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  if {$scan_in eq "NULL"} {
    lappend broken "scan_in\[$c\] missing"
    continue
  }
  set net    [$scan_in getNet]
  set length 0
  set last   ""
  while {1} {
    set shifts {}
    set ends {}
    foreach load [loads_through $net] {
      if {[string match *dbBTerm $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend ends [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend shifts $load
      }
    }
    if {[llength $shifts] == 1 && [llength $ends] == 0} {
      set last [[lindex $shifts 0] getInst]
      set net  [[$last findITerm QN] getNet]
      incr length
      if {$length > $scan_flops} {
        lappend broken "chain $c loops"
        break
      }
    } elseif {[llength $shifts] == 0 && $ends eq [list "scan_out\[$c\]"]} {
      break
    } else {
      lappend broken "chain $c after $length flops reaches [llength $shifts] SI and ends {$ends}"
      break
    }
  }
  lappend lengths $length
  incr on_chain $length
  if {$last ne "" && [dict exists $first_stage [$last getName]]} {
    incr end_on_first_stage
  }
}

result [expr {[llength $broken] == 0}] "chains traced" "[llength $broken] broken [lrange $broken 0 2]" 0
result [expr {$scan_flops > 0 && $on_chain == $scan_flops}] "flops on chains" \
  "$on_chain of $scan_flops" "all"
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  result [expr {[llength $lengths] == $chain_count && $longest - $shortest <= 1}] "chain balance" \
    "[llength $lengths] chains of $shortest to $longest" "$chain_count chains within one flop"
}
result [expr {[dict size $first_stage] > 0 && $end_on_first_stage == 0}] "chain ends" \
  "[dict size $first_stage] synchronizer first stage(s), $end_on_first_stage at a chain end" \
  "none at an end"

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [layer_number [[$shape getTechLayer] getName]] > $top_number} {
        incr high_wires
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL"
            && [layer_number [[$sbox getTechLayer] getName]] > $top_number} {
          incr high_wires
        }
      }
    }
  }
}
result [expr {$high_wires == 0}] "signal wires above $top_signal_layer" $high_wires 0

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
