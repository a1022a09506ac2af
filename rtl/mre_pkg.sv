// ------------------------------------------------------------------
// mre_pkg.sv
// Field layouts and helpers shared by the RTL
// ------------------------------------------------------------------

package mre_pkg;

  // ------------------------------------------------------------------
  // Header descriptor
  // ------------------------------------------------------------------

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  group;
    logic [13:0] length;
    logic [39:0] pointer;
  } desc_t;

  // ------------------------------------------------------------------
  // Group row
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  first_row;
    logic [5:0]  copies;
    logic [1:0]  start_lane;
    logic [15:0] queue_mask;
    logic [31:0] unused;
  } group_row_t;

  // ------------------------------------------------------------------
  // Edit entry
  // ------------------------------------------------------------------

  // The scheduler keeps entry bits ENTRY_LOW and up. The bits below are
  // stored in the edit bank but never used.
  localparam int ENTRY_LOW        = 26;
  localparam int ENTRY_BITS       = 128 - ENTRY_LOW;
  localparam int ENTRY_QUEUE_HIGH = 127 - ENTRY_LOW;
  localparam int ENTRY_TUNNEL     = 121 - ENTRY_LOW;

  // ------------------------------------------------------------------
  // Configuration packet
  // ------------------------------------------------------------------

  localparam logic [7:0] OPCODE_GROUP    = 8'd1;
  localparam logic [7:0] OPCODE_EDIT     = 8'd2;
  localparam logic [7:0] OPCODE_TEMPLATE = 8'd3;
  localparam logic [7:0] OPCODE_MAC      = 8'd4;

  localparam int CONFIG_OPCODE_HIGH  = 511;
  localparam int CONFIG_ADDRESS_HIGH = 503;
  localparam int CONFIG_MASK_HIGH    = 495;

  // ------------------------------------------------------------------
  // Copy descriptor
  // ------------------------------------------------------------------

  localparam int COPY_LAST      = 1;

  // ------------------------------------------------------------------
  // Group row to lanes
  // ------------------------------------------------------------------

  function automatic logic [1:0] start_modulo(logic [1:0] start_lane, logic [2:0] lanes);
    logic [2:0] wide;
    wide = {1'b0, start_lane};
    if (wide >= lanes) begin
      wide = wide - lanes;
    end
    return wide[1:0];
  endfunction

  // Copies of a group that land in a lane, the lane being counted from
  // the start lane.
  function automatic logic [5:0] lane_copies(logic [5:0] copies, logic [1:0] start_lane,
                                             logic [2:0] lane, logic [2:0] lanes);
    logic [5:0] per_row;
    logic [5:0] partial;
    logic [2:0] start;
    logic [2:0] distance;
    per_row = copies / 6'(lanes);
    partial = copies % 6'(lanes);
    start   = {1'b0, start_modulo(start_lane, lanes)};
    if (lane >= start) begin
      distance = lane - start;
    end else begin
      distance = lane + lanes - start;
    end
    return per_row + 6'(partial > 6'(distance));
  endfunction

  // Lanes before the start lane begin one row further down.
  function automatic logic [7:0] lane_first_row(logic [7:0] first_row, logic [1:0] start_lane,
                                                logic [2:0] lane, logic [2:0] lanes);
    logic [2:0] start;
    start = {1'b0, start_modulo(start_lane, lanes)};
    return first_row + 8'(lane < start);
  endfunction

endpackage
