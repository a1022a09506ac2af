# ------------------------------------------------------------------
# pins.tcl
# Pin sides and ranges by interface and lane
# ------------------------------------------------------------------

set block [ord::get_db_block]

set property [odb::dbStringProperty_find $block column_edges]
if {$property eq "NULL"} {
  error "the macro step left no column edges"
}
set edges     [$property getValue]
set lanes     [expr {[llength $edges] - 2}]
set center_x0 [lindex $edges 1]
set center_x1 [lindex $edges 2]
set die_x1    [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc ports {pattern} {
  set found [get_ports $pattern]
  if {[llength $found] == 0} {
    error "no port matches $pattern"
  }
  return $found
}

proc bits {bus lsb width} {
  set found {}
  for {set i $lsb} {$i < $lsb + $width} {incr i} {
    lappend found [get_ports "${bus}\[$i\]"]
  }
  return $found
}

# The die starts at 0, so core x coordinates serve as die edge ranges.
proc edge_range {edge x0 x1} {
  return [format "%s:%.3f-%.3f" $edge $x0 $x1]
}

# ------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------

# Clock in the middle of the north edge, where the trunk starts with legs
# of equal length to both ends of the strip
set middle [expr {$die_x1 / 2.0}]
set_io_pin_constraint -region [edge_range top [expr {$middle - 1.0}] [expr {$middle + 1.0}]] \
  -pin_names [ports clk]

# Header stream, reset and scan enable over the center
set_io_pin_constraint -region [edge_range top $center_x0 $center_x1] \
  -pin_names [concat [ports hdr_valid] [ports hdr_ready] [ports hdr_data*] [ports hdr_desc*] \
    [ports rst_n] [ports scan_en]]

# Chains start all along the strip.
set_io_pin_constraint -region [edge_range top 0 $die_x1] -pin_names [ports scan_in*]

# ------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------

# Each lane's copy stream directly below its column
set data_width [expr {[llength [ports cp_data*]] / $lanes}]
set desc_width [expr {[llength [ports cp_desc*]] / $lanes}]
for {set l 0} {$l < $lanes} {incr l} {
  lassign [lrange $edges [expr {$l == 0 ? 0 : $l + 1}] end] x0 x1
  set_io_pin_constraint -region [edge_range bottom $x0 $x1] -pin_names [concat \
    [bits cp_data [expr {$l * $data_width}] $data_width] \
    [bits cp_desc [expr {$l * $desc_width}] $desc_width] \
    [get_ports "cp_valid\[$l\]"] [get_ports "cp_ready\[$l\]"]]
}

# Credits under the center, chain ends all along the strip
set_io_pin_constraint -region [edge_range bottom $center_x0 $center_x1] \
  -pin_names [concat [ports cr_count*] [ports cr_active]]
set_io_pin_constraint -region [edge_range bottom 0 $die_x1] -pin_names [ports scan_out*]

# ------------------------------------------------------------------
# Lane regions
# ------------------------------------------------------------------

# The lane regions have served the first placement, from which the pins
# take their places. They are removed here, because the placer and the
# legalizer keep every other cell out of them, port and repair buffers
# included.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
