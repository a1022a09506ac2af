# ------------------------------------------------------------------
# floorplan.tcl
# Die and core sized from the scan-mapped netlist
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ------------------------------------------------------------------
# Scan-mapped cell area and macro area
# ------------------------------------------------------------------

# The flow removes logic without a load only after this hook, so it is
# removed here first to keep it out of the area.
eliminate_dead_logic

# Flops are counted at the area of the scan twin that replaces them
# after the floorplan, so the outline does not shrink by the scan muxes.
set cell_area  0.0
set macro_area 0.0
set macro_rows 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin]} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin for [$inst getName]"
    }
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_rows [expr {$macro_rows + [$master getHeight] / double([$site getHeight])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------
# Core at the target utilization and aspect
# ------------------------------------------------------------------

set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect      $::env(TARGET_ASPECT)

# Tap cells of the platform's tap step, which spaces them 25 um apart
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_pitch  25.0

# Taps depend on the outline, so the size is iterated. Every row segment
# gets an end cap at both ends, and each macro splits the rows it spans.
# Inside a row the taps alternate, one every two pitches on average.
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set rows      [expr {2 * round(sqrt($core_area / $aspect) / $row_height / 2.0)}]
  set height    [expr {$rows * $row_height}]
  set sites     [expr {round($core_area / $height / $site_width)}]
  set width     [expr {$sites * $site_width}]
  set free      [expr {1.0 - $macro_area / $core_area}]
  set taps      [expr {2 * $rows + 2 * $macro_rows + $rows * $width * $free / $tap_pitch / 2.0}]
  set tap_total [expr {$taps * $tap_area}]
}
# From RTL freeze on, the outline is fixed and the sizing above only
# reports the utilization that the netlist gives in it.
if {[info exists ::env(FROZEN_CORE_SIZE)] && $::env(FROZEN_CORE_SIZE) ne ""} {
  lassign $::env(FROZEN_CORE_SIZE) width height
  set rows  [expr {round($height / $row_height)}]
  set sites [expr {round($width / $site_width)}]
  if {abs($rows * $row_height - $height) > 1e-6 || abs($sites * $site_width - $width) > 1e-6} {
    error "frozen core $width x $height um is not a whole number of rows and sites"
  }
}
set core_area [expr {$width * $height}]
set used      [expr {$cell_area + $macro_area + $tap_total}]

# ------------------------------------------------------------------
# Die
# ------------------------------------------------------------------

# Eight rows of margin keep the pin wires of both long edges off the
# first row, and the side margin is the same length in sites.
set margin_y [expr {8 * $row_height}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]

set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts "Floorplan sizing"
puts [format "  cells (scan-mapped)  %10.1f um2  (%d flops as scan twins)" $cell_area $flops]
puts [format "  macros               %10.1f um2" $macro_area]
puts [format "  taps (estimate)      %10.1f um2  (%d cells)" $tap_total [expr {round($taps)}]]
puts [format "  core                 %10.3f x %.3f um = %.1f um2  (%d rows)" \
  $width $height $core_area $rows]
puts [format "  die                  %10.3f x %.3f um" $die_width $die_height]
puts [format "  utilization          %10.2f %%" [expr {100.0 * $used / $core_area}]]
puts [format "  aspect               %10.2f" [expr {$width / $height}]]
