// ------------------------------------------------------------------
// credit_counters.sv
// Beat credit counter of each egress queue
// ------------------------------------------------------------------

module credit_counters #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst,

  // Queue manager
  input  logic [31:0]  cr_count,
  output logic         cr_active,

  // Scheduler: credits taken by the last cycle's issues, and flags for
  // one copy of one beat, one copy of two beats, and every copy of the
  // cycle
  input  logic [63:0]  take,
  input  logic [15:0]  touched,
  output logic [47:0]  enough
);

  localparam int MOST = 2 * LANES;

  logic [31:0] count_q;
  logic        active_q;
  logic        counting_q;

  // ------------------------------------------------------------------
  // Returned credits
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    count_q <= cr_count;
  end

  // Credits returned in a cycle with cr_active high are counted one
  // cycle later, from the port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q   <= 1'b0;
      counting_q <= 1'b0;
    end else begin
      active_q   <= 1'b1;
      counting_q <= active_q;
    end
  end

  assign cr_active = active_q;

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  // The flags lag the counter by one cycle, so no credit arithmetic
  // follows the late grants, and the scheduler counts the beats taken
  // from its issue registers. A queue that took credits in the last
  // cycle is therefore refused a copy unless it has enough credits for
  // two cycles of copies, which keeps every grant covered.
  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    logic [1:0] returned;
    logic [7:0] credit_q;
    logic       busy_q;
    logic [2:0] above_q;
    logic [7:0] total;

    assign returned = counting_q ? count_q[2 * queue +: 2] : 2'd0;
    assign total    = credit_q - 8'(take[4 * queue +: 4]) + 8'(returned);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q <= 8'd0;
        busy_q   <= 1'b0;
        above_q  <= 3'd0;
      end else begin
        credit_q <= total;
        busy_q   <= touched[queue];
        above_q  <= {total >= 8'(2 * MOST), total >= 8'd2, total >= 8'd1};
      end
    end

    assign enough[3 * queue +: 3] = {above_q[2], above_q[1:0] & {2{~busy_q}}};
  end

endmodule
