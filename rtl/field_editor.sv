// ------------------------------------------------------------------
// field_editor.sv
// Beat assembly from the rotated header and edit fields
// ------------------------------------------------------------------

module field_editor (
  input  logic [511:0] header,
  input  logic [511:0] rotated,
  input  logic         plain,
  input  logic         outer,
  input  logic         inner,
  input  logic [1:0]   vlan_op,
  input  logic         route,
  input  logic [15:0]  vlan_tci,
  input  logic [47:0]  next_hop_mac,
  input  logic [47:0]  src_mac,
  input  logic [23:0]  vni,
  input  logic [223:0] template_bytes,
  input  logic [15:0]  total_length,
  input  logic [15:0]  udp_length,
  output logic [511:0] beat
);

  // A plain beat is an untunneled copy. An outer beat is the first beat of
  // a tunneled copy and an inner beat its second.

  localparam logic [1:0] VLAN_PUSH    = 2'd1;
  localparam logic [1:0] VLAN_POP     = 2'd2;
  localparam logic [1:0] VLAN_REWRITE = 2'd3;

  logic [7:0] header_byte   [64];
  logic [7:0] rotated_byte  [64];
  logic [7:0] template_byte [28];
  logic [7:0] beat_byte     [64];

  for (genvar p = 0; p < 64; p++) begin : g_unpack
    assign header_byte[p]  = header[511 - 8 * p -: 8];
    assign rotated_byte[p] = rotated[511 - 8 * p -: 8];
    assign beat[511 - 8 * p -: 8] = beat_byte[p];
  end

  for (genvar t = 0; t < 28; t++) begin : g_template
    assign template_byte[t] = template_bytes[223 - 8 * t -: 8];
  end

  logic push;
  logic pop;
  logic tag_field;

  assign push      = vlan_op == VLAN_PUSH;
  assign pop       = vlan_op == VLAN_POP;
  assign tag_field = push || vlan_op == VLAN_REWRITE;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      beat_byte[p] = rotated_byte[p];
    end

    // Frame head kept in place
    if (plain) begin
      for (int p = 0; p < 12; p++) begin
        beat_byte[p] = header_byte[p];
      end
    end
    if (outer && pop) begin
      beat_byte[62] = header_byte[16];
      beat_byte[63] = header_byte[17];
    end

    // MAC addresses
    if (outer || (plain && route)) begin
      for (int k = 0; k < 6; k++) begin
        beat_byte[k]     = next_hop_mac[47 - 8 * k -: 8];
        beat_byte[6 + k] = src_mac[47 - 8 * k -: 8];
      end
    end

    // VLAN tag
    if (plain && push) begin
      beat_byte[12] = 8'h81;
      beat_byte[13] = 8'h00;
    end
    if (plain && tag_field) begin
      beat_byte[14] = vlan_tci[15:8];
      beat_byte[15] = vlan_tci[7:0];
    end
    if (inner && tag_field) begin
      beat_byte[0] = vlan_tci[15:8];
      beat_byte[1] = vlan_tci[7:0];
    end

    // Outer header
    if (outer) begin
      beat_byte[12] = 8'h08;
      beat_byte[13] = 8'h00;
      for (int t = 0; t < 28; t++) begin
        beat_byte[14 + t] = template_byte[t];
      end
      beat_byte[16] = total_length[15:8];
      beat_byte[17] = total_length[7:0];
      beat_byte[24] = 8'h00;
      beat_byte[25] = 8'h00;
      beat_byte[38] = udp_length[15:8];
      beat_byte[39] = udp_length[7:0];
      beat_byte[40] = 8'h00;
      beat_byte[41] = 8'h00;
      beat_byte[42] = 8'h08;
      beat_byte[43] = 8'h00;
      beat_byte[44] = 8'h00;
      beat_byte[45] = 8'h00;
      beat_byte[46] = vni[23:16];
      beat_byte[47] = vni[15:8];
      beat_byte[48] = vni[7:0];
      beat_byte[49] = 8'h00;
      if (push) begin
        beat_byte[62] = 8'h81;
        beat_byte[63] = 8'h00;
      end
    end
  end

endmodule
