// ------------------------------------------------------------------
// config_writer.sv
// Configuration barrier, table writes, source MAC
// ------------------------------------------------------------------

module config_writer #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst,

  // Configuration packet at the head, header staged
  input  logic             pending,
  input  logic [511:0]     header,
  output logic             done,

  // Barrier
  input  logic [LANES-1:0] iss_valid,
  input  logic [LANES-1:0] lane_idle,

  // Group table
  output logic             group_write,
  output logic [7:0]       group_addr,
  output logic [63:0]      group_data,

  // Edit banks
  output logic [LANES-1:0] edit_write,
  output logic [7:0]       edit_row,
  output logic [127:0]     edit_data,

  // Tunnel banks and source MAC
  output logic             tpl_wr_en,
  output logic [5:0]       tpl_wr_addr,
  output logic [255:0]     tpl_wr_data,
  output logic [47:0]      src_mac
);

  import mre_pkg::*;

  logic [7:0]       opcode;
  logic [7:0]       address;
  logic [3:0]       lane_mask;
  logic             quiet;
  logic             start;
  logic             busy_q;
  logic             group_q;
  logic [LANES-1:0] edit_q;
  logic             template_q;
  logic             mac_q;
  logic [47:0]      mac_value_q;

  assign opcode    = header[CONFIG_OPCODE_HIGH -: 8];
  assign address   = header[CONFIG_ADDRESS_HIGH -: 8];
  assign lane_mask = header[CONFIG_MASK_HIGH -: 4];

  // ------------------------------------------------------------------
  // Barrier
  // ------------------------------------------------------------------

  // Every earlier copy has left its lane once no issue is on its way and
  // every lane reports idle.
  assign quiet = ~|iss_valid & &lane_idle;
  assign start = pending & quiet & ~busy_q;

  // ------------------------------------------------------------------
  // Write strobes
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q     <= 1'b0;
      group_q    <= 1'b0;
      edit_q     <= '0;
      template_q <= 1'b0;
      mac_q      <= 1'b0;
    end else begin
      busy_q     <= start;
      group_q    <= start & (opcode == OPCODE_GROUP);
      template_q <= start & (opcode == OPCODE_TEMPLATE);
      mac_q      <= start & (opcode == OPCODE_MAC);
      for (int lane = 0; lane < LANES; lane++) begin
        edit_q[lane] <= start & (opcode == OPCODE_EDIT) & lane_mask[lane];
      end
    end
  end

  assign done = busy_q;

  // The header stays staged through the write cycle, so address and
  // value come straight from its register.
  assign group_write = group_q;
  assign group_addr  = address;
  assign group_data  = header[63:0];

  assign edit_write  = edit_q;
  assign edit_row    = address;
  assign edit_data   = header[127:0];

  assign tpl_wr_en   = template_q;
  assign tpl_wr_addr = address[5:0];
  assign tpl_wr_data = header[255:0];

  // ------------------------------------------------------------------
  // Source MAC
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (mac_q) begin
      mac_value_q <= header[47:0];
    end
  end

  assign src_mac = mac_value_q;

endmodule
