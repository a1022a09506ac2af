// ------------------------------------------------------------------
// order_counters.sv
// Emit counter of each egress queue
// ------------------------------------------------------------------

module order_counters #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LANES-1:0]      cp_valid,
  input  logic [LANES-1:0]      cp_ready,
  input  logic [68*LANES-1:0]   cp_desc,

  output logic [95:0]           emit_count
);

  import mre_pkg::*;

  logic [15:0] shown [LANES];

  // ------------------------------------------------------------------
  // Last beats on show
  // ------------------------------------------------------------------

  // Everything but cp_ready comes from the lanes' output registers, so
  // only the final AND and OR follow the late ready input.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] queue;

    assign queue = cp_desc[68 * lane + COPY_QUEUE_LOW +: 4];

    for (genvar index = 0; index < 16; index++) begin : g_match
      assign shown[lane][index] = cp_valid[lane] & cp_desc[68 * lane + COPY_LAST]
                                  & (queue == 4'(index));
    end
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    logic       done;
    logic [5:0] emit_q;

    always_comb begin
      done = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        done = done | (shown[lane][queue] & cp_ready[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        emit_q <= 6'd0;
      end else if (done) begin
        emit_q <= emit_q + 6'd1;
      end
    end

    assign emit_count[6 * queue +: 6] = emit_q;
  end

endmodule
