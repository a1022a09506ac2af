// ------------------------------------------------------------------
// mre_port_checks.sv
// Handshake and reset assertions on the block's ports
// ------------------------------------------------------------------

`timescale 1ns/1ps

module mre_port_checks #(
  parameter int LANES = 3
) (
  input logic                   clk,
  input logic                   enable,
  input logic                   rst_n,
  input logic                   hdr_valid,
  input logic                   hdr_ready,
  input logic [LANES-1:0]       cp_valid,
  input logic [LANES-1:0]       cp_ready,
  input logic [512*LANES-1:0]   cp_data,
  input logic [68*LANES-1:0]    cp_desc,
  input logic                   cr_active
);

  // ================================================================
  // Reset timing
  // ================================================================

  // Consecutive samples of rst_n low or high before this edge
  int low_run  = 0;
  int high_run = 0;

  always @(posedge clk) begin
    low_run  <= rst_n ? 0 : (low_run < 1000 ? low_run + 1 : low_run);
    high_run <= rst_n ? (high_run < 1000 ? high_run + 1 : high_run) : 0;
  end

  // The block is in reset by the fifth low sample and out of it by the
  // fifth high sample.
  enter_reset: assert property (@(posedge clk) disable iff (!enable)
      !rst_n && low_run >= 4 |-> !cr_active && !hdr_ready && cp_valid == '0)
    else $error("block not in reset 5 cycles after rst_n fell");

  leave_reset: assert property (@(posedge clk) disable iff (!enable)
      rst_n && high_run >= 4 |-> cr_active)
    else $error("cr_active still low 5 cycles after rst_n rose");

  quiet_in_reset: assert property (@(posedge clk) disable iff (!enable)
      !cr_active |-> !hdr_ready && cp_valid == '0)
    else $error("hdr_ready or cp_valid high while cr_active is low");

  known_controls: assert property (@(posedge clk) disable iff (!enable)
      !$isunknown({hdr_ready, cr_active, cp_valid}))
    else $error("unknown value on hdr_ready, cr_active or cp_valid");

  // ================================================================
  // Header stream
  // ================================================================

  ready_after_transfer: assert property (@(posedge clk) disable iff (!enable)
      hdr_valid && hdr_ready |=> !hdr_ready)
    else $error("hdr_ready high in the cycle after a transfer");

  ready_every_other_cycle: assert property (@(posedge clk) disable iff (!enable)
      hdr_ready |=> !hdr_ready)
    else $error("hdr_ready high in two cycles in a row");

  // ================================================================
  // Copy streams
  // ================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [511:0] data;
    logic [67:0]  desc;
    logic         handoff;
    logic         inside_copy = 1'b0;

    assign data    = cp_data[512 * l +: 512];
    assign desc    = cp_desc[68 * l +: 68];
    assign handoff = cp_valid[l] && cp_ready[l];

    always @(posedge clk) begin
      if (!cr_active)
        inside_copy <= 1'b0;
      else if (handoff)
        inside_copy <= desc[2] && !desc[1];
    end

    // Last cycle's beat is registered here because $stable on these
    // slices gave false failures in Verilator 5.046
    logic [511:0] data_before = '0;
    logic [67:0]  desc_before = '0;
    logic         held_before = 1'b0;

    always @(posedge clk) begin
      data_before <= data;
      desc_before <= desc;
      held_before <= cp_valid[l] && !cp_ready[l] && cr_active;
    end

    beat_held: assert property (@(posedge clk) disable iff (!enable)
        held_before |-> !cr_active || (cp_valid[l] && data === data_before && desc === desc_before))
      else $error("lane %0d beat changed or withdrawn before its handoff", l);

    known_desc: assert property (@(posedge clk) disable iff (!enable)
        cp_valid[l] |-> !$isunknown(desc))
      else $error("lane %0d unknown descriptor bits while valid", l);

    second_beat_next: assert property (@(posedge clk) disable iff (!enable)
        handoff && inside_copy |-> !desc[2] && desc[1])
      else $error("lane %0d beat between the two beats of a tunneled copy", l);

    copy_starts_first: assert property (@(posedge clk) disable iff (!enable)
        handoff && !inside_copy |-> desc[2])
      else $error("lane %0d beat without the first flag outside a copy", l);
  end

endmodule
