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

  input  logic [7:0]  head_row_next,
  output logic [63:0] head_desc
);

  logic [63:0] entry [256];
  logic [15:0] low_q [16];
  logic [15:0] high_q;
  logic [63:0] head_q;
  logic [63:0] head_next;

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

  // The head row is held as two one-hot halves, decoded a cycle ahead, so
  // the read is an AND-OR tree driven from flops. The head row changes
  // only in write slots, and the registered read is ready again by the
  // next write slot. Each group of 16 rows has its own copy of the low
  // half, because one copy drove 1,024 loads and its buffer tree took half
  // the cycle.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      low_q[group] <= 16'b1 << head_row_next[3:0];
    end
    high_q <= 16'b1 << head_row_next[7:4];
  end

  always_comb begin
    logic [63:0] group_value;
    head_next = '0;
    for (int group = 0; group < 16; group++) begin
      group_value = '0;
      for (int row = 0; row < 16; row++) begin
        group_value = group_value | (entry[16 * group + row] & {64{low_q[group][row]}});
      end
      head_next = head_next | (group_value & {64{high_q[group]}});
    end
  end

  always_ff @(posedge clk) begin
    head_q <= head_next;
  end

  assign head_desc = head_q;

endmodule
