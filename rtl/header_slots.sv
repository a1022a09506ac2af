// ------------------------------------------------------------------
// header_slots.sv
// Four 512-bit header slots of a copy lane
// ------------------------------------------------------------------

module header_slots (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [1:0]   write_index,
  input  logic [511:0] write_data,
  input  logic [1:0]   read_index,
  output logic [511:0] read_data
);

  localparam int SLOTS = 4;

  logic [511:0] slot [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic [511:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= write_data;
    end

    assign slot[s] = held;
  end

  always_comb begin
    unique case (read_index)
      2'd0:    read_data = slot[0];
      2'd1:    read_data = slot[1];
      2'd2:    read_data = slot[2];
      default: read_data = slot[3];
    endcase
  end

endmodule
