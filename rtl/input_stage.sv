// ------------------------------------------------------------------
// input_stage.sv
// Header stream registers and ready
// ------------------------------------------------------------------

module input_stage (
  input  logic         clk,
  input  logic         rst,

  // Header stream
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [511:0] hdr_data,
  input  logic [63:0]  hdr_desc,

  // Accepted header, one cycle after the transfer
  output logic         accept,
  output logic [511:0] accept_data,
  output logic [63:0]  accept_desc,

  // Headers waiting in the store and in preparation
  input  logic [8:0]   waiting,
  input  logic [2:0]   unstarted,
  output logic         write_slot
);

  logic         valid_q;
  logic [511:0] data_q;
  logic [63:0]  desc_q;
  logic         ready_q;
  logic         offered_q;
  logic         read_slot_q;
  logic [9:0]   occupied;
  logic         room;

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    valid_q <= hdr_valid;
    data_q  <= hdr_data;
    desc_q  <= hdr_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
    end
  end

  assign accept      = valid_q & offered_q;
  assign accept_data = data_q;
  assign accept_desc = desc_q;

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // Ready is offered in every second cycle, the read slot of the header
  // store, so that the transfer needs no logic before the port registers
  // and the write always falls in the other slot.
  assign occupied = {1'b0, waiting} + {7'd0, unstarted} + {9'd0, accept};
  assign room     = occupied < 10'd256;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_q <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      read_slot_q <= ~read_slot_q;
      ready_q     <= ~read_slot_q & room;
    end
  end

  assign hdr_ready  = ready_q;
  assign write_slot = ~read_slot_q;

endmodule
