// ------------------------------------------------------------------
// lane_output.sv
// Copy port register, skid buffer, emit counters, order check
// ------------------------------------------------------------------

module lane_output #(
  parameter int LANE  = 0,
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                push,
  input  logic [511:0]        beat_data,
  input  logic [67:0]         beat_desc,
  input  logic [5:0]          beat_seq,
  input  logic [5:0]          beat_seq_before,
  input  logic [15:0]         beat_select,
  input  logic                cp_ready,
  output logic                cp_valid,
  output logic [511:0]        cp_data,
  output logic [67:0]         cp_desc,
  output logic [15:0]         done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16*LANES-1:0] peer_done,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          occupancy
);

  import mre_pkg::COPY_LAST;

  localparam int COPY_FIRST = 2;

  // Order fields of a beat, all known before its turn at the port. The
  // queue comes one-hot, so that a count is picked by an AND-OR.
  typedef struct packed {
    logic        first;
    logic [15:0] select;
    logic [5:0]  seq;
    logic [5:0]  seq_before;
  } order_t;

  localparam int WIDTH = 512 + 68 + $bits(order_t);

  logic [15:0][5:0] counts;
  logic [15:0]      incoming;

  // A first beat may be shown once its sequence number is the emit count
  // of its queue as it stands after this cycle's hand-offs. Those add at
  // most one to a queue, so the number before the beat's own is compared
  // when one is due.
  function automatic logic in_order(input order_t           order,
                                    input logic [15:0][5:0] queue_counts,
                                    input logic [15:0]      queue_bumps);
    logic [5:0] count;
    logic       bump;
    count = '0;
    for (int queue = 0; queue < 16; queue++) begin
      count |= queue_counts[queue] & {6{order.select[queue]}};
    end
    bump = |(order.select & queue_bumps);
    return !order.first || (bump ? order.seq_before == count : order.seq == count);
  endfunction

  order_t beat_order;

  assign beat_order = '{
    first:      beat_desc[COPY_FIRST],
    select:     beat_select,
    seq:        beat_seq,
    seq_before: beat_seq_before
  };

  // -- Skid buffer --------------------------------------------------
  // Every pushed beat is written at the write pointer, also when the port
  // register takes it directly. The entries then never depend on cp_ready,
  // and a direct load simply moves the read pointer past the new entry.

  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       stored;
  logic [511:0]     skid_data [2];
  logic [67:0]      skid_desc [2];
  order_t           skid_order [2];
  logic [1:0]       skid_shown;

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
      held <= {beat_data, beat_desc, beat_order};
    end

    assign {skid_data[k], skid_desc[k], skid_order[k]} = held;
    assign skid_shown[k] = in_order(skid_order[k], counts, incoming);
  end

  // -- Next beat for the port ---------------------------------------

  logic         from_skid;
  logic [511:0] next_data;
  logic [67:0]  next_desc;
  order_t       next_order;
  logic         next_present;
  logic         next_shown;
  logic         fresh_shown;

  assign from_skid    = stored != 2'd0;
  assign next_data    = from_skid ? skid_data[read_pointer] : beat_data;
  assign next_desc    = from_skid ? skid_desc[read_pointer] : beat_desc;
  assign next_order   = from_skid ? skid_order[read_pointer] : beat_order;
  assign next_present = from_skid || push;

  // Each candidate is checked on its own and the result picked last
  assign fresh_shown = in_order(beat_order, counts, incoming);
  assign next_shown  = from_skid ? skid_shown[read_pointer] : fresh_shown;

  // -- Port register ------------------------------------------------

  logic        full;
  order_t      held_order;
  logic [15:0] held_last;
  logic        held_shown;
  logic        load;
  logic        take;

  assign held_shown = cp_valid || in_order(held_order, counts, incoming);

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

  // held_last is the queue of a last beat, empty for a first beat of two
  always_ff @(posedge port_clk) begin
    cp_data    <= next_data;
    cp_desc    <= next_desc;
    held_order <= next_order;
    held_last  <= next_desc[COPY_LAST] ? next_order.select : '0;
  end

  assign occupancy = 2'(full) + stored;

  // -- Hand-offs ----------------------------------------------------
  // A last beat handed off here counts at once in this lane and reaches
  // the other lanes one cycle later on done, one bit a queue. The other
  // lanes take it straight from the flops, with no decode after the long
  // wire across the block.

  // cp_ready meets one AND a queue, behind which the done flop and the
  // select of that queue's counter sit. Reset is folded into the other
  // input, so that no gate follows it.
  logic [15:0] own_last;
  logic [15:0] live_last;
  logic [15:0] handoff_last;
  logic [15:0] peer_last;

  assign own_last     = {16{cp_valid}} & held_last;
  assign live_last    = own_last & {16{!rst}};
  assign handoff_last = live_last & {16{cp_ready}};

  always_ff @(posedge clk) begin
    done <= handoff_last;
  end

  always_comb begin
    peer_last = '0;
    for (int peer = 0; peer < LANES; peer++) begin
      if (peer != LANE) begin
        peer_last |= peer_done[16 * peer +: 16];
      end
    end
  end

  // -- Emit counters ------------------------------------------------
  // Every lane keeps the 16 counters. A lane's own last beat and a peer's
  // pulse never fall on one queue in one cycle, because the order check
  // lets at most one copy to a queue be shown across the block.
  //
  // incoming takes a shown last beat as gone. That is true on a load of
  // the port register, and a held beat that is already shown needs no
  // check, so cp_ready can stay out of the check.

  assign incoming = peer_last | own_last;

  // Both next values of a counter are ready before cp_ready, which only
  // picks one.
  for (genvar queue = 0; queue < 16; queue++) begin : g_count
    logic [5:0] advanced;
    logic [5:0] kept;

    assign advanced = rst ? 6'd0 : counts[queue] + 6'd1;
    assign kept     = rst ? 6'd0 : peer_last[queue] ? counts[queue] + 6'd1 : counts[queue];

    always_ff @(posedge clk) begin
      counts[queue] <= handoff_last[queue] ? advanced : kept;
    end
  end

endmodule
