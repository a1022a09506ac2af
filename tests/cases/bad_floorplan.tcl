# ------------------------------------------------------------------
# bad_floorplan.tcl
# Small layout that breaks every floorplan target
# ------------------------------------------------------------------

set out      $::env(BAD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Two chains of three and one flop, the longer one ending on the flop
# that samples rst_n
set netlist [open $out/bad.v w]
puts $netlist {
module barinas_mre (clk, rst_n, hdr_data, cp_valid, cp_ready, cp_data, cp_desc, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [0:0] hdr_data;
  output [0:0] cp_valid;
  input [0:0] cp_ready;
  output [0:0] cp_data;
  output [0:0] cp_desc;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, q3;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(hdr_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(cp_ready[0]), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  fakeram_256x64 u_group_table (.clk(clk));
  assign scan_out[0] = q2;
  assign scan_out[1] = q3;
  assign cp_valid[0] = q1;
  assign cp_data[0] = q3;
  assign cp_desc[0] = q0;
endmodule
}
close $netlist

read_verilog $out/bad.v
link_design barinas_mre

# A square outline, far below the target utilization
initialize_floorplan -die_area {0 0 120 120} -core_area {5 5 115 115} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The macro turned upside down in the middle of the core
place_macro -macro_name u_group_table -location {50 40} -orientation R180

set block [ord::get_db_block]
set column 20
foreach name {f0 f1 f2 f3} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $column] [ord::microns_to_dbu 10.0]
  $inst setPlacementStatus PLACED
  incr column 5
}

# Header input on the south edge, clock in a corner
place_pin -pin_name clk -layer M5 -location {5 120} -pin_size {0.024 0.1}
place_pin -pin_name rst_n -layer M5 -location {40 120} -pin_size {0.024 0.1}
place_pin -pin_name scan_en -layer M5 -location {42 120} -pin_size {0.024 0.1}
place_pin -pin_name {scan_in[0]} -layer M5 -location {44 120} -pin_size {0.024 0.1}
place_pin -pin_name {scan_in[1]} -layer M5 -location {46 120} -pin_size {0.024 0.1}
place_pin -pin_name {hdr_data[0]} -layer M5 -location {60 0} -pin_size {0.024 0.1}
place_pin -pin_name {cp_valid[0]} -layer M5 -location {70 0} -pin_size {0.024 0.1}
place_pin -pin_name {cp_ready[0]} -layer M5 -location {72 0} -pin_size {0.024 0.1}
place_pin -pin_name {cp_data[0]} -layer M5 -location {74 0} -pin_size {0.024 0.1}
place_pin -pin_name {cp_desc[0]} -layer M9 -location {76 0} -pin_size {0.04 0.1}
place_pin -pin_name {scan_out[0]} -layer M5 -location {80 0} -pin_size {0.024 0.1}
place_pin -pin_name {scan_out[1]} -layer M5 -location {82 0} -pin_size {0.024 0.1}

write_def $out/floorplan.def
write_def $out/placed.def
