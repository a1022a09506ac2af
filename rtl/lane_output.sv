// ------------------------------------------------------------------
// lane_output.sv
// Copy port register, two-entry skid buffer, order check
// ------------------------------------------------------------------

module lane_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [511:0] beat_data,
  input  logic [67:0]  beat_desc,
  input  logic [5:0]   beat_seq,
  input  logic [95:0]  emit_count,
  input  logic         cp_ready,
  output logic         cp_valid,
  output logic [511:0] cp_data,
  output logic [67:0]  cp_desc,
  output logic [1:0]   occupancy
);

  localparam int WIDTH = 512 + 68 + 6;

  function automatic logic [5:0] queue_count(input logic [95:0] counts,
                                             input logic [3:0]  queue);
    return counts[6 * queue +: 6];
  endfunction

  // The next count is compared beside the current one and chosen last
  function automatic logic in_order(input logic [95:0] counts,
                                    input logic [3:0]  queue,
                                    input logic        first,
                                    input logic [5:0]  seq,
                                    input logic        bump);
    logic [5:0] count;
    count = queue_count(counts, queue);
    return !first || (bump ? seq == count + 6'd1 : seq == count);
  endfunction

  // -- Skid buffer --------------------------------------------------
  // Every pushed beat is written at the write pointer, also when the port
  // register takes it directly. The entries then never depend on cp_ready,
  // and a direct load simply moves the read pointer past the new entry.

  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       stored;
  logic [WIDTH-1:0] skid [2];

  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic             skid_clk;
    logic [WIDTH-1:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      held <= {beat_data, beat_desc, beat_seq};
    end

    assign skid[k] = held;
  end

  // -- Next beat for the port ---------------------------------------

  logic [511:0] skid_data;
  logic [67:0]  skid_desc;
  logic [5:0]   skid_seq;
  logic         from_skid;
  logic [511:0] next_data;
  logic [67:0]  next_desc;
  logic [5:0]   next_seq;
  logic         next_present;

  assign {skid_data, skid_desc, skid_seq} = skid[read_pointer];

  assign from_skid    = stored != 2'd0;
  assign next_data    = from_skid ? skid_data : beat_data;
  assign next_desc    = from_skid ? skid_desc : beat_desc;
  assign next_seq     = from_skid ? skid_seq : beat_seq;
  assign next_present = from_skid || push;

  // -- Order check --------------------------------------------------
  // A first beat may be shown once its sequence number is the queue's
  // emit count. When the beat leaving the port in this cycle ends a copy
  // to the same queue, the count seen here is one behind, so one is added.
  // Both candidates are checked in parallel and selected with the beat.

  logic       full;
  logic [5:0] held_seq;
  logic       skid_shown;
  logic       fresh_shown;
  logic       next_shown;
  logic       held_shown;

  assign skid_shown  = in_order(emit_count, skid_desc[13:10], skid_desc[2], skid_seq,
                                full && cp_desc[1] && cp_desc[13:10] == skid_desc[13:10]);
  assign fresh_shown = in_order(emit_count, beat_desc[13:10], beat_desc[2], beat_seq,
                                full && cp_desc[1] && cp_desc[13:10] == beat_desc[13:10]);
  assign next_shown  = from_skid ? skid_shown : fresh_shown;
  assign held_shown  = cp_valid || held_seq == queue_count(emit_count, cp_desc[13:10]);

  // -- Port register ------------------------------------------------

  logic load;
  logic take;

  assign load = !full || (cp_valid && cp_ready);
  assign take = load && next_present;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      stored        <= 2'd0;
      full          <= 1'b0;
      cp_valid      <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ take;
      stored        <= stored + 2'(push) - 2'(take);
      if (load) begin
        full     <= next_present;
        cp_valid <= next_present && next_shown;
      end else begin
        cp_valid <= held_shown;
      end
    end
  end

  // cp_ready reaches the port data through the clock gate's enable, two
  // gates from the pin. A load select on every data bit would spend most
  // of the input budget on its buffer tree.

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    cp_data  <= next_data;
    cp_desc  <= next_desc;
    held_seq <= next_seq;
  end

  assign occupancy = 2'(full) + stored;

endmodule
