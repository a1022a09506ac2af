// ------------------------------------------------------------------
// reset_sync.sv
// Two-stage synchronizer of the block reset
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    sync_q <= meta_q;
  end

  assign rst = sync_q;

endmodule
