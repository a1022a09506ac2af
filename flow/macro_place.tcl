# ------------------------------------------------------------------
# macro_place.tcl
# SRAM placement and lane columns along the strip
# ------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set core        [$block getCoreArea]
set core_x0     [ord::dbu_to_microns [$core xMin]]
set core_y0     [ord::dbu_to_microns [$core yMin]]
set core_x1     [ord::dbu_to_microns [$core xMax]]
set core_y1     [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]
set site_width  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set halo        $::env(MACRO_ROWS_HALO_X)

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ------------------------------------------------------------------
# Macros by master and instance name
# ------------------------------------------------------------------

proc index_after {name key} {
  if {![regexp "${key}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
    error "no lane index in $name"
  }
  return $index
}

set header_banks {}
set edit_banks   [dict create]
set tunnel_banks [dict create]
set group_tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch -glob -- "$master $name" {
    "fakeram_256x128 *header_store*" { lappend header_banks $inst }
    "fakeram_256x128 *edit_bank*"    { dict set edit_banks [index_after $name edit_bank] $inst }
    "fakeram7_64x256 *lane*"         { dict set tunnel_banks [index_after $name lane] $inst }
    "fakeram_256x64 *group_table*"   { lappend group_tables $inst }
    default {
      if {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
      }
    }
  }
}
set header_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  $header_banks]
set lanes [dict size $tunnel_banks]
if {[llength $header_banks] != 4 || [llength $group_tables] != 1 || $lanes < 2
    || [dict size $edit_banks] != $lanes} {
  error "expected 4 header banks, one group table, and one edit and one tunnel bank a lane"
}
set group_table [lindex $group_tables 0]
set macros [concat $header_banks [dict values $edit_banks] $group_table [dict values $tunnel_banks]]

# ------------------------------------------------------------------
# Channel in front of a pin edge
# ------------------------------------------------------------------

# The pins leave the edge on M4 and the wires turn onto the vertical
# layers. Half of the M3, M5 and M7 tracks are counted free of straps and
# cells, and a facing pair shares one channel for both banks' pins.
set free_tracks 0.0
foreach layer_name {M3 M5 M7} {
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]]
  set free_tracks [expr {$free_tracks + 0.5 / $pitch}]
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

set channel [dict create]
foreach inst $macros {
  set width [expr {[signal_pins $inst] / $free_tracks + 2 * $halo}]
  dict set channel [$inst getName] [snap $width $site_width]
}
set pair_channel [snap [expr {2 * [signal_pins [lindex $header_banks 0]] / $free_tracks + 2 * $halo}] \
  $site_width]

# ------------------------------------------------------------------
# Lane membership
# ------------------------------------------------------------------

# Lane l owns u_lane[l] and its copy-stream ports. A cell outside the
# units, such as the inverter in front of a copy-stream port, belongs to a
# lane when everything it connects to does. All else is the center's.
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set data_width [expr {[llength [lsearch -all $ports cp_data*]] / $lanes}]
set desc_width [expr {[llength [lsearch -all $ports cp_desc*]] / $lanes}]

proc owner {name data_width desc_width} {
  if {[regexp {^u_lane\\?\[([0-9]+)} $name -> lane]} {
    return $lane
  }
  if {[regexp {^cp_data\[([0-9]+)\]$} $name -> bit]} {
    return [expr {$bit / $data_width}]
  }
  if {[regexp {^cp_desc\[([0-9]+)\]$} $name -> bit]} {
    return [expr {$bit / $desc_width}]
  }
  if {[regexp {^cp_(valid|ready)\[([0-9]+)\]$} $name -> kind lane]} {
    return $lane
  }
  return center
}

set member [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set lane [owner $name $data_width $desc_width]
  if {$lane eq "center" && ![string match u_* $name]} {
    set owners {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend owners [owner [$bterm getName] $data_width $desc_width]
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend owners [owner [[$other getInst] getName] $data_width $desc_width]
        }
      }
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] == 1} {
      set lane [lindex $owners 0]
    }
  }
  dict lappend member $lane $inst
}

# ------------------------------------------------------------------
# Column widths
# ------------------------------------------------------------------

# Each column gets the width its macros and cells need at the common cell
# density of the strip.
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * \
      [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

set cell_total 0.0
dict for {key insts} $member {
  set cell_total [expr {$cell_total + [area_of $insts]}]
}
set density [expr {$cell_total / (($core_x1 - $core_x0) * $core_height - [area_of $macros])}]

# A lane column is never narrower than its tunnel bank and the channel in
# front of the bank's pins.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tunnel [dict get $tunnel_banks $lane]
  set cells  [expr {[dict exists $member $lane] ? [area_of [dict get $member $lane]] : 0.0}]
  set area   [expr {[area_of $tunnel] + $cells / $density}]
  set width  [expr {max($area / $core_height, [width_of $tunnel] + [dict get $channel [$tunnel getName]])}]
  dict set column_width $lane [snap $width $site_width]
}

# Lane 0 lies west of the center, the other lanes east of it in order.
set edges [list $core_x0 [expr {$core_x0 + [dict get $column_width 0]}]]
set center_x1 $core_x1
for {set lane 1} {$lane < $lanes} {incr lane} {
  set center_x1 [expr {$center_x1 - [dict get $column_width $lane]}]
}
lappend edges $center_x1
for {set lane 1} {$lane < $lanes} {incr lane} {
  lappend edges [expr {[lindex $edges end] + [dict get $column_width $lane]}]
}
set edges     [lmap edge $edges {format %.3f $edge}]
set center_x0 [lindex $edges 1]
set center_x1 [lindex $edges 2]
set center_middle [snap [expr {($center_x0 + $center_x1) / 2.0}] $site_width]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# place_macro moves the pins onto the M4 tracks, which can push a macro
# past the core edge it should touch by part of a track. It is then
# placed again one track further in.
proc put {inst x y orient} {
  set core  [[ord::get_db_block] getCoreArea]
  set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set dx [expr {[$box xMax] > [$core xMax] ? -$track : ([$box xMin] < [$core xMin] ? $track : 0)}]
  set dy [expr {[$box yMax] > [$core yMax] ? -$track : ([$box yMin] < [$core yMin] ? $track : 0)}]
  if {$dx != 0 || $dy != 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $dx}] [expr {$y + $dy}]] \
      -orientation $orient
  }
}

set bank_width  [width_of [lindex $header_banks 0]]
set bank_height [height_of [lindex $header_banks 0]]
set pair_width  [expr {2 * $bank_width + $pair_channel}]
set pair_channels {}

# Every center macro stands flush north, so that a corridor along the
# south edge stays open between the lanes' output logic and the center.
set north_y [expr {$core_y1 - $bank_height}]

# Lane 0's edit bank at the west end of the center, pins east
set west_bank [dict get $edit_banks 0]
put $west_bank $center_x0 $north_y MY

# The other edit banks in facing pairs at the east end, and the group
# table against their backs with its pins west toward the scheduler
set bank_x [expr {$center_x1 - $pair_width}]
for {set lane 1} {$lane < $lanes} {incr lane 2} {
  set east_x [expr {$bank_x + $bank_width + $pair_channel}]
  if {$lane + 1 < $lanes} {
    put [dict get $edit_banks $lane] $bank_x $north_y MY
    put [dict get $edit_banks [expr {$lane + 1}]] $east_x $north_y R0
    lappend pair_channels [list [expr {$bank_x + $bank_width}] $north_y $east_x $core_y1]
  } else {
    put [dict get $edit_banks $lane] $east_x $north_y R0
  }
  set bank_x [expr {$bank_x - $pair_width - 2 * $halo}]
}
set table_x [expr {$bank_x + $pair_width - [width_of $group_table]}]
put $group_table $table_x [expr {$core_y1 - [height_of $group_table]}] R0

# Header store: two facing pairs under the header pins, with a pair
# channel between the pairs for the header bits coming down
set store_width [expr {2 * $pair_width + $pair_channel}]
set store_x0    [snap [expr {$center_middle - $store_width / 2.0}] $site_width]
set west_limit  [expr {$center_x0 + $bank_width + [dict get $channel [$west_bank getName]]}]
set east_limit  [expr {$table_x - [dict get $channel [$group_table getName]]}]
if {$store_x0 < $west_limit} {
  set store_x0 $west_limit
}
if {$store_x0 + $store_width > $east_limit} {
  error [format "center too narrow: the header store needs %.1f um between x = %.1f and %.1f" \
    $store_width $west_limit $east_limit]
}
set pair_x $store_x0
foreach {west east} $header_banks {
  set east_x [expr {$pair_x + $bank_width + $pair_channel}]
  put $west $pair_x $north_y MY
  put $east $east_x $north_y R0
  lappend pair_channels [list [expr {$pair_x + $bank_width}] $north_y $east_x $core_y1]
  set pair_x [expr {$pair_x + $pair_width + $pair_channel}]
}

# Tunnel banks: flush north at the outer end of each lane column, pins
# toward the lane's own logic
set tunnel [dict get $tunnel_banks 0]
put $tunnel $core_x0 [expr {$core_y1 - [height_of $tunnel]}] MY
for {set lane 1} {$lane < $lanes} {incr lane} {
  set tunnel [dict get $tunnel_banks $lane]
  set x [expr {[lindex $edges [expr {$lane + 2}]] - [width_of $tunnel]}]
  put $tunnel $x [expr {$core_y1 - [height_of $tunnel]}] R0
}

# ------------------------------------------------------------------
# Soft blockages in the pair channels
# ------------------------------------------------------------------

# The placer would fill the channels between facing banks with logic and
# choke their mouths, so they are kept for the pin wires and buffers.
foreach pair $pair_channels {
  lassign $pair x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x0 + $halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 - $halo) * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# ------------------------------------------------------------------
# Lane columns
# ------------------------------------------------------------------

# The column edges are kept with the design for the grid and pin steps.
odb::dbStringProperty_create $block column_edges $edges

# For the first global placement each lane's cells are held to its
# column. Without this the descriptor store, which is larger than a lane,
# takes the west end of the strip and pushes lane 0 into the center, far
# from its pins. The pin step removes the regions again.
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lrange $edges [expr {$lane == 0 ? 0 : $lane + 1}] end] x0 x1
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [$core yMin] \
    [expr {round($x1 * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $member $lane] {
    $group addInst $inst
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts "Macro placement"
puts [format "  channels   pair %.2f um, tunnel bank %.2f um" $pair_channel \
  [dict get $channel [[dict get $tunnel_banks 0] getName]]]
puts [format "  density    %.3f of the free core" $density]
puts "  columns    lane 0 | center | lanes 1 to [expr {$lanes - 1}], edges at x = $edges um"
for {set lane 0} {$lane < $lanes} {incr lane} {
  puts [format "  lane %d     %d cells, %.1f um2" $lane [llength [dict get $member $lane]] \
    [area_of [dict get $member $lane]]]
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "  %-48s %-3s %9.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
