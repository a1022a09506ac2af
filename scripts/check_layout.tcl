# ------------------------------------------------------------------
# check_layout.tcl
# Outline, Vt mix and clock arrival of the routed design
# ------------------------------------------------------------------

# Targets, sizes in um and times in ps
set core_size         {611.280 122.040}
set die_size          {615.600 126.360}
set aspect_min        4.5
set aspect_max        5.5
set slvt_limit        32.0
set port_window       30.0

# Check lines and figures
set checks  {}
set figures [dict create]
set failed  0

proc result {status name value {limit ""}} {
  global checks failed
  if {$status eq "FAIL"} {
    incr failed
  }
  lappend checks [list $status $name $value $limit]
  set line [format "%-4s  %-34s %s" $status $name $value]
  if {$status eq "FAIL" && $limit ne ""} {
    append line "  (limit $limit)"
  }
  puts $line
}

proc check {ok name value limit} {
  result [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit
}

proc figure {key value} {
  global figures
  dict set figures $key $value
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results_dir [setting FLOW_RESULTS build/flow/results/asap7/barinas_mre/base]
set def_file    [setting LAYOUT_DEF  $results_dir/6_final.def]
set spef_file   [setting LAYOUT_SPEF $results_dir/6_final.spef]
set sdc_file    [setting LAYOUT_SDC  constraints/func.sdc]
set report_dir  [setting REPORT_DIR  build/layout_check]
set parasitics  [setting PARASITICS  spef]
set corner      [setting CORNER      ""]
set platform    [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  stop "CORNER is '$corner', not slow or fast"
}
set tag [dict get $corner_tags $corner]
if {$parasitics ni {spef placement}} {
  stop "PARASITICS is '$parasitics', not spef or placement"
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach master $macro_masters {
  lappend lefs $platform/lef/$master.lef
}

source [file join [file dirname [info script]] corner_liberty.tcl]
if {[catch {corner_liberty $platform $tag $macro_masters} libs]} {
  stop $libs
}

set inputs [concat $lefs $libs [list $def_file $sdc_file]]
if {$parasitics eq "spef"} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

file mkdir $report_dir
puts "Layout $def_file, corner $corner ($tag), parasitics [expr {$parasitics eq "spef" ? $spef_file : "estimated"}]"

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

proc outline {name box size} {
  global dbu grid
  lassign $size width height
  set width_off  [expr {abs([$box dx] - round($width * $dbu))}]
  set height_off [expr {abs([$box dy] - round($height * $dbu))}]
  check [expr {$width_off <= $grid && $height_off <= $grid}] $name \
    [format "%.3f x %.3f um" [microns [$box dx]] [microns [$box dy]]] \
    [format "%.3f x %.3f um +- %.3f" $width $height [microns $grid]]
}

outline "core outline" $core $core_size
outline "die outline"  $die  $die_size

set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] "core aspect" \
  [format "%.2f" $aspect] "$aspect_min to $aspect_max"

figure core_width_um  [microns [$core dx]]
figure core_height_um [microns [$core dy]]
figure die_width_um   [microns [$die dx]]
figure die_height_um  [microns [$die dy]]
figure core_aspect    $aspect

# ------------------------------------------------------------------
# Utilization and Vt mix
# ------------------------------------------------------------------

# Fill, decap and taps are physical only and count in neither figure.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

set cell_count 0
set cell_area  0.0
set macro_area 0.0
set vt_count   [dict create R 0 L 0 SL 0 other 0]
set vt_area    [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  set vt other
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
  incr cell_count
  set cell_area [expr {$cell_area + [area_of $master]}]
  dict incr vt_count $vt
  dict set vt_area $vt [expr {[dict get $vt_area $vt] + [area_of $master]}]
}

set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result INFO "utilization" [format "%.2f %% routed" $utilization]
figure utilization_pct  $utilization
figure standard_cells   $cell_count
figure cell_area_um2    $cell_area
figure macro_area_um2   $macro_area

check [expr {$cell_count > 0 && [dict get $vt_count other] == 0}] "cells of known Vt" \
  "$cell_count cells, [dict get $vt_count other] of no R, L or SL master" "all"

set slvt_share      [expr {100.0 * [dict get $vt_count SL] / max($cell_count, 1)}]
set slvt_area_share [expr {100.0 * [dict get $vt_area SL] / max($cell_area, 1e-9)}]
check [expr {$cell_count > 0 && $slvt_share <= $slvt_limit}] "SLVT share of cells" \
  [format "%.2f %% (%d of %d)" $slvt_share [dict get $vt_count SL] $cell_count] "$slvt_limit %"
check [expr {$cell_count > 0 && $slvt_area_share <= $slvt_limit}] "SLVT share of cell area" \
  [format "%.2f %% (%.1f of %.1f um2)" $slvt_area_share [dict get $vt_area SL] $cell_area] "$slvt_limit %"
foreach vt {R L SL} {
  figure cells_[string tolower $vt]vt [dict get $vt_count $vt]
}
figure slvt_share_pct      $slvt_share
figure slvt_area_share_pct $slvt_area_share

# ------------------------------------------------------------------
# Timing at one corner
# ------------------------------------------------------------------

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}

# The port budgets' reference pin enters no figure here, so the SDC is
# read while the clock is still ideal and takes the plain clock.
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  stop "the constraints define [llength $clocks] clocks, not one"
}
set clock [lindex $clocks 0]
set_propagated_clock $clock

if {$parasitics eq "spef"} {
  read_spef $spef_file
  set source "from [file tail $spef_file]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement"
}

# Drivers that the parasitics leave out. Outputs that drive nothing,
# such as unused SRAM read bits, are listed too and are not counted.
set annotation [file join $report_dir $corner.annotation]
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set section ""
set missing {}
set partial {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section ne ""} {
    lappend $section $name
  }
}
close $file

proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  return [expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1}]
}

set open_drivers [lmap name $missing {expr {[loaded $name] ? $name : [continue]}}]
check [expr {$parasitics eq "spef" && [llength $open_drivers] == 0 && [llength $partial] == 0}] \
  "parasitics" "$source, [llength $open_drivers] loaded nets unannotated, [llength $partial] in part" \
  "SPEF on every loaded net"
figure unannotated_nets [llength $open_drivers]
figure partial_nets     [llength $partial]

# ------------------------------------------------------------------
# Clock arrival at registers and SRAMs
# ------------------------------------------------------------------

set scale [expr {[sta::unit_scale time] / 1e-12}]

# Clock pin arrival in ps, midway between early and late
proc arrival {pin} {
  global scale
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {$scale * ($early + $late) / 2.0}]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Arrivals are read once the timer has updated the whole design. Its
# slack is not reported, because the port budgets here count from the
# clock edge rather than from the mean arrival.
report_worst_slack -max > /dev/null

# Register clock pins by kind
set flop_pins  [dict create]
set flop_cells [dict create]
set sram_pins  [dict create]
set blocks     [dict create]
set unclocked  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![dict exists $blocks $master]} {
    dict set blocks $master [[[ord::get_db] findMaster $master] isBlock]
  }
  set at [arrival $pin]
  if {$at eq ""} {
    lappend unclocked $name
  } elseif {[dict get $blocks $master]} {
    dict set sram_pins $name $at
  } else {
    dict set flop_pins $name $at
    dict set flop_cells [get_full_name $cell] $name
  }
}

check [expr {[dict size $flop_pins] > 0}] "registers found" \
  "[dict size $flop_pins] flops, [dict size $sram_pins] SRAMs" "at least one flop"
check [expr {[llength $unclocked] == 0}] "registers clocked" \
  "[llength $unclocked] without an arrival [lrange $unclocked 0 2]" 0
check [get_property $clock is_propagated] "clock propagated" \
  [expr {[get_property $clock is_propagated] ? "yes" : "ideal"}] "propagated"
if {[dict size $flop_pins] == 0} {
  stop "no register to measure"
}

# Buffers and inverters between the clock port and every clock pin.
# Clock gates pass the clock on without counting as a stage, and each
# keeps its clock pin and the registers below it.
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
set port_net   [get_nets [[[$block findBTerm $clock_port] getNet] getName]]
set stages     [dict create]
set gate_pins  [dict create]
set gated      [dict create]
set frontier   [list [list $port_net 0 {}]]
set seen       [dict create]
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net depth gates
  set frontier [lrange $frontier 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} {
    continue
  }
  dict set seen $net_name 1
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[dict exists $flop_pins $name] || [dict exists $sram_pins $name]} {
      dict set stages $name $depth
      foreach gate $gates {
        dict lappend gated $gate $name
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set next_depth $depth
    set next_gates $gates
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      incr next_depth
    } else {
      dict set gate_pins [get_full_name $cell] $name
      lappend next_gates [get_full_name $cell]
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ni {"" NULL}} {
        lappend frontier [list $output_net $next_depth $next_gates]
      }
    }
  }
}

set bare   0
set depths {}
dict for {name at} $flop_pins {
  if {![dict exists $stages $name] || [dict get $stages $name] == 0} {
    incr bare
  } else {
    lappend depths [dict get $stages $name]
  }
}
if {[llength $depths] > 0} {
  set depth_text "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] stages"
} else {
  set depth_text "no stage"
}
check [expr {$bare == 0}] "clock tree" "$depth_text, $bare flops with no buffer from clk" 0

lassign [spread [dict values $flop_pins]] flop_min flop_mean flop_max
set skew [expr {$flop_max - $flop_min}]
result INFO "insertion at flops" [format "%.1f / %.1f / %.1f ps min / mean / max" $flop_min $flop_mean $flop_max]
result INFO "skew at flops" [format "%.1f ps" $skew]
figure flops                   [dict size $flop_pins]
figure flop_insertion_min_ps   $flop_min
figure flop_insertion_mean_ps  $flop_mean
figure flop_insertion_max_ps   $flop_max
figure flop_skew_ps            $skew

if {[dict size $sram_pins] > 0} {
  lassign [spread [dict values $sram_pins]] sram_min sram_mean sram_max
  result INFO "insertion at SRAMs" [format "%.1f / %.1f / %.1f ps min / mean / max" $sram_min $sram_mean $sram_max]
  figure srams                  [dict size $sram_pins]
  figure sram_insertion_min_ps  $sram_min
  figure sram_insertion_mean_ps $sram_mean
  figure sram_insertion_max_ps  $sram_max
}
check [expr {[dict size $sram_pins] > 0}] "SRAMs clocked" "[dict size $sram_pins]" "at least one"

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Lanes and port widths
set lanes 0
while {[llength [get_ports -quiet "cp_valid\[$lanes\]"]] > 0} {
  incr lanes
}
set data_width [expr {[llength [get_ports -quiet {cp_data[*]}]] / max($lanes, 1)}]
set desc_width [expr {[llength [get_ports -quiet {cp_desc[*]}]] / max($lanes, 1)}]

proc bits {base first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$base\[$i\]"
  }
  return $names
}

# Groups of {name ports}. The reset synchronizer and scan_en have no
# budget against the clock. The scan ports are reported, but carry no
# function in this mode.
set groups [list \
  [list "header inputs" {hdr_valid hdr_data[*] hdr_desc[*]}] \
  [list "credit inputs" {cr_count[*]}]]
for {set l 0} {$l < $lanes} {incr l} {
  lappend groups [list "lane $l ready" [list "cp_ready\[$l\]"]]
  lappend groups [list "lane $l outputs" [concat [list "cp_valid\[$l\]"] \
    [bits cp_data [expr {$l * $data_width}] $data_width] \
    [bits cp_desc [expr {$l * $desc_width}] $desc_width]]]
}
lappend groups [list "header ready" {hdr_ready}]
lappend groups [list "credit active" {cr_active}]
set scan_group [list "scan ends" {scan_in[*] scan_out[*]}]
set unbudgeted {clk rst_n scan_en}

# Registers behind inputs and ahead of outputs, traced through logic,
# as {pin arrival}, and the other ends of those paths. An input that
# enables a clock gate reaches the registers below the gate.
proc port_registers {ports} {
  global flop_pins flop_cells gated
  set ends {}
  set input_ports [get_ports -quiet $ports -filter "direction == input"]
  if {[llength $input_ports] > 0} {
    foreach pin [get_fanout -from $input_ports -endpoints_only -flat] {
      if {![get_property $pin is_port]} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        lappend ends [expr {[dict exists $flop_cells $cell] ? [dict get $flop_cells $cell] : $cell}]
      }
    }
  }
  set output_ports [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $output_ports] > 0} {
    foreach pin [get_fanin -to $output_ports -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        lappend ends [get_full_name $pin]
      }
    }
  }
  set found [dict create]
  set others {}
  foreach name $ends {
    if {[dict exists $flop_pins $name]} {
      dict set found $name [dict get $flop_pins $name]
      continue
    }
    lappend others $name
    if {[dict exists $gated $name]} {
      foreach pin [dict get $gated $name] {
        if {[dict exists $flop_pins $pin]} {
          dict set found $pin [dict get $flop_pins $pin]
        }
      }
    }
  }
  return [list $found $others]
}

# Ports outside every group
set grouped $unbudgeted
foreach group [concat $groups [list $scan_group]] {
  foreach port [get_ports -quiet [lindex $group 1]] {
    lappend grouped [get_full_name $port]
  }
}
set loose {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped && [get_property $port direction] in {input output}} {
    lappend loose [get_full_name $port]
  }
}
check [expr {[llength $loose] == 0 && $lanes > 0}] "ports grouped" \
  "$lanes lanes, [llength $loose] ports in no group [lrange $loose 0 4]" 0

# Spread within each group
set port_pins [dict create]
set group_sets {}
set other_ends {}
foreach group $groups {
  lassign $group name ports
  lassign [port_registers $ports] found others
  lappend other_ends {*}$others
  lappend group_sets [list $name $found]
  set port_pins [dict merge $port_pins $found]
}

set port_mean 0.0
if {[dict size $port_pins] > 0} {
  set port_mean [lindex [spread [dict values $port_pins]] 1]
}

proc worst_off {pins mean} {
  set worst 0.0
  set where ""
  dict for {name at} $pins {
    if {abs($at - $mean) >= $worst} {
      set worst [expr {abs($at - $mean)}]
      set where $name
    }
  }
  return [list $worst $where]
}

foreach entry $group_sets {
  lassign $entry name found
  set key [string map {" " _} $name]
  if {[dict size $found] == 0} {
    check 0 "port registers, $name" "none found" "at least one"
    continue
  }
  lassign [spread [dict values $found]] low mean high
  set off [lindex [worst_off $found $port_mean] 0]
  check [expr {$off <= $port_window}] "port registers, $name" \
    [format "%d, %.1f to %.1f ps, %.1f ps off the mean" [dict size $found] $low $high $off] \
    "$port_window ps"
  figure ${key}_registers  [dict size $found]
  figure ${key}_mean_ps    $mean
  figure ${key}_offset_ps  $off
}

if {[dict size $port_pins] > 0} {
  lassign [worst_off $port_pins $port_mean] off where
  check [expr {$off <= $port_window}] "port register spread" \
    [format "%.1f ps off the mean of %.1f ps, at %s" $off $port_mean $where] "$port_window ps"
  figure port_registers        [dict size $port_pins]
  figure port_mean_ps          $port_mean
  figure port_offset_ps        $off
  set flop_off [lindex [worst_off $port_pins $flop_mean] 0]
  result INFO "port registers to flop mean" \
    [format "%.1f ps off the mean of all flops, %.1f ps" $flop_off $flop_mean]
  figure port_offset_flop_mean_ps $flop_off
} else {
  check 0 "port register spread" "no port register found" "at least one"
}
# The enable of a clock gate is timed against the gate's own clock pin,
# which lies above the registers in the tree.
set gate_times {}
set other_cells {}
foreach name [lsort -unique $other_ends] {
  if {[dict exists $gate_pins $name]} {
    set at [arrival [get_pins [dict get $gate_pins $name]]]
    if {$at ne ""} {
      lappend gate_times $at
      continue
    }
  }
  lappend other_cells $name
}
if {[llength $gate_times] > 0} {
  lassign [spread $gate_times] low mean high
  result INFO "clock gates on port paths" \
    [format "%d, %.1f to %.1f ps, down to %.1f ps before the port mean" \
      [llength $gate_times] $low $high [expr {$port_mean - $low}]]
  figure port_gates              [llength $gate_times]
  figure port_gate_min_ps        $low
}
result INFO "other ends of port paths" "[llength $other_cells] [lrange $other_cells 0 2]"

set found [lindex [port_registers [lindex $scan_group 1]] 0]
if {[dict size $found] > 0} {
  lassign [spread [dict values $found]] low mean high
  set off [lindex [worst_off $found $port_mean] 0]
  result INFO "port registers, scan ends" \
    [format "%d, %.1f to %.1f ps, %.1f ps off the port mean" [dict size $found] $low $high $off]
  figure scan_ends_offset_ps $off
}

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_value {value} {
  if {[string is wideinteger -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [format "%.4f" $value]
  }
  return [json_string $value]
}

# JSON record for each corner
set lines {}
foreach entry $checks {
  lassign $entry status name value limit
  lappend lines [format {    {"status": %s, "name": %s, "value": %s, "limit": %s}} \
    [json_string $status] [json_string $name] [json_string $value] [json_string $limit]]
}
set figure_lines {}
dict for {key value} $figures {
  lappend figure_lines "    [json_string $key]: [json_value $value]"
}

set record [file join $report_dir $corner.json]
set out [open $record w]
puts $out "\{"
puts $out "  \"corner\": [json_string $corner],"
puts $out "  \"layout\": [json_string $def_file],"
puts $out "  \"parasitics\": [json_string $source],"
puts $out "  \"failed\": $failed,"
puts $out "  \"checks\": \["
puts $out [join $lines ",\n"]
puts $out "  \],"
puts $out "  \"figures\": \{"
puts $out [join $figure_lines ",\n"]
puts $out "  \}"
puts $out "\}"
close $out

puts "[llength [lsearch -all -index 0 $checks PASS]] passed, $failed failed ($record)"
exit [expr {$failed > 0 ? 1 : 0}]
