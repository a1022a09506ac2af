# ------------------------------------------------------------------
# bad_layout_design.tcl
# Small layout that breaks the layout targets
# ------------------------------------------------------------------

set out      $::env(BAD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

foreach family {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
    SEQ_SLVT_SS_nldm_220123.lib SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$family
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

# Every cell is SLVT, and clk reaches the flops with no tree. The flop
# behind hdr_data[0] is clocked through six buffers, well after the other
# port registers.
set netlist [open $out/bad.v w]
puts $netlist {
module barinas_mre (clk, rst_n, scan_en, hdr_valid, hdr_data, hdr_desc, hdr_ready,
  cp_valid, cp_ready, cp_data, cp_desc, cr_count, cr_active, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input hdr_valid;
  input [1:0] hdr_data;
  input [0:0] hdr_desc;
  output hdr_ready;
  output [2:0] cp_valid;
  input [2:0] cp_ready;
  output [2:0] cp_data;
  output [2:0] cp_desc;
  input [0:0] cr_count;
  output cr_active;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire c1, c2, c3, c4, c5, c6;
  wire h0, h1, h2, h3, k0, r0, a0, s0, m0;
  wire [2:0] load, o, d, e;
  BUFx2_ASAP7_75t_SL b1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_SL b2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_SL b3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_SL b4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_SL b5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_SL b6 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_SL f_h0 (.CLK(c6), .D(hdr_data[0]), .QN(h0));
  DFFHQNx1_ASAP7_75t_SL f_h1 (.CLK(clk), .D(hdr_data[1]), .QN(h1));
  DFFHQNx1_ASAP7_75t_SL f_h2 (.CLK(clk), .D(hdr_valid), .QN(h2));
  DFFHQNx1_ASAP7_75t_SL f_h3 (.CLK(clk), .D(hdr_desc[0]), .QN(h3));
  DFFHQNx1_ASAP7_75t_SL f_k0 (.CLK(clk), .D(cr_count[0]), .QN(k0));
  DFFHQNx1_ASAP7_75t_SL f_m0 (.CLK(clk), .D(rst_n), .QN(m0));
  DFFHQNx1_ASAP7_75t_SL f_r0 (.CLK(clk), .D(k0), .QN(r0));
  DFFHQNx1_ASAP7_75t_SL f_a0 (.CLK(clk), .D(h3), .QN(a0));
  DFFHQNx1_ASAP7_75t_SL f_s0 (.CLK(clk), .D(scan_in[0]), .QN(s0));
  AND2x2_ASAP7_75t_SL g_load0 (.A(cp_ready[0]), .B(h1), .Y(load[0]));
  AND2x2_ASAP7_75t_SL g_load1 (.A(cp_ready[1]), .B(h1), .Y(load[1]));
  AND2x2_ASAP7_75t_SL g_load2 (.A(cp_ready[2]), .B(h1), .Y(load[2]));
  DFFHQNx1_ASAP7_75t_SL f_o0 (.CLK(clk), .D(load[0]), .QN(o[0]));
  DFFHQNx1_ASAP7_75t_SL f_o1 (.CLK(clk), .D(load[1]), .QN(o[1]));
  DFFHQNx1_ASAP7_75t_SL f_o2 (.CLK(clk), .D(load[2]), .QN(o[2]));
  DFFHQNx1_ASAP7_75t_SL f_d0 (.CLK(clk), .D(h2), .QN(d[0]));
  DFFHQNx1_ASAP7_75t_SL f_d1 (.CLK(clk), .D(h2), .QN(d[1]));
  DFFHQNx1_ASAP7_75t_SL f_d2 (.CLK(clk), .D(h2), .QN(d[2]));
  DFFHQNx1_ASAP7_75t_SL f_e0 (.CLK(clk), .D(h0), .QN(e[0]));
  DFFHQNx1_ASAP7_75t_SL f_e1 (.CLK(clk), .D(h0), .QN(e[1]));
  DFFHQNx1_ASAP7_75t_SL f_e2 (.CLK(clk), .D(h0), .QN(e[2]));
  INVx1_ASAP7_75t_SL i_v0 (.A(o[0]), .Y(cp_valid[0]));
  INVx1_ASAP7_75t_SL i_v1 (.A(o[1]), .Y(cp_valid[1]));
  INVx1_ASAP7_75t_SL i_v2 (.A(o[2]), .Y(cp_valid[2]));
  INVx1_ASAP7_75t_SL i_d0 (.A(d[0]), .Y(cp_data[0]));
  INVx1_ASAP7_75t_SL i_d1 (.A(d[1]), .Y(cp_data[1]));
  INVx1_ASAP7_75t_SL i_d2 (.A(d[2]), .Y(cp_data[2]));
  INVx1_ASAP7_75t_SL i_e0 (.A(e[0]), .Y(cp_desc[0]));
  INVx1_ASAP7_75t_SL i_e1 (.A(e[1]), .Y(cp_desc[1]));
  INVx1_ASAP7_75t_SL i_e2 (.A(e[2]), .Y(cp_desc[2]));
  INVx1_ASAP7_75t_SL i_r0 (.A(r0), .Y(hdr_ready));
  INVx1_ASAP7_75t_SL i_a0 (.A(a0), .Y(cr_active));
  INVx1_ASAP7_75t_SL i_s0 (.A(s0), .Y(scan_out[0]));
  fakeram_256x64 u_group_table (.clk(clk));
endmodule
}
close $netlist

read_verilog $out/bad.v
link_design barinas_mre

# ------------------------------------------------------------------
# Square outline, cells in one row
# ------------------------------------------------------------------

initialize_floorplan -die_area {0 0 120 120} -core_area {5 5 115 115} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_group_table -location {50 40} -orientation R0

set block  [ord::get_db_block]
set column 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set x [expr {10.0 + 2.16 * ($column % 40)}]
  set y [expr {10.0 + 2.7 * ($column / 40)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  incr column
}
place_pins -hor_layers M4 -ver_layers M5

# ------------------------------------------------------------------
# Parasitics and layout
# ------------------------------------------------------------------

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/layout.spef
write_def $out/layout.def

# A copy of the parasitics is cut after the first ten nets, as an
# extraction that lost part of the design would leave it.
set file [open $out/layout.spef]
set text [read $file]
close $file
set cut [lindex [regexp -all -inline -indices {\*D_NET} $text] 10 0]
set file [open $out/layout_cut.spef w]
puts -nonewline $file [string range $text 0 [expr {$cut - 1}]]
close $file
