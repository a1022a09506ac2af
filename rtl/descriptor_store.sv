// ------------------------------------------------------------------
// descriptor_store.sv
// Waiting descriptors in gated flip-flops
// ------------------------------------------------------------------

module descriptor_store (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_desc,

  input  logic [7:0]  head_row,
  output logic [63:0] head_desc
);

  logic [63:0] entry [256];
  logic [63:0] head_q;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  for (genvar row = 0; row < 256; row++) begin : g_entry
    logic        gated_clk;
    logic [63:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_row == 8'(row)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= write_desc;
    end

    assign entry[row] = value_q;
  end

  // ------------------------------------------------------------------
  // Head read
  // ------------------------------------------------------------------

  // The head row changes only in write slots, so the registered read is
  // ready again by the next write slot.
  always_ff @(posedge clk) begin
    head_q <= entry[head_row];
  end

  assign head_desc = head_q;

endmodule
