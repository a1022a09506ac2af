// ------------------------------------------------------------------
// edit_fetch.sv
// Edit row prefetch and issue order of one lane
// ------------------------------------------------------------------

module edit_fetch #(
  parameter int LANE  = 0,
  parameter int LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Advance of the ring of places
  input  logic                           advance,

  // Lane share of a group row
  input  logic                           land,
  input  logic [1:0]                     land_place,
  input  logic [5:0]                     land_copies,
  input  logic [7:0]                     land_row,

  // Sort keys: that of each queue's last copy as seen from this lane,
  // three bits a queue, and the head front of every lane
  input  logic [47:0]                    last_key,
  input  logic [LANES-1:0]               front_valid,
  input  logic [4*LANES-1:0]             front_queue,
  input  logic [2*LANES-1:0]             front_slot,

  // Places whose packet may issue in row order
  input  logic [3:0]                     free,

  // Edit bank
  output logic                           read,
  output logic [7:0]                     read_row,
  input  logic [127:0]                   read_data,

  // Next copy of the head and of the next packet in this lane, and the
  // copies of each packet already taken here
  output logic                           head_valid,
  output logic [3:0]                     head_queue,
  output logic [15:0]                    head_hit,
  output logic                           head_tunnel,
  output logic [mre_pkg::ENTRY_BITS-1:0] head_entry,
  output logic [1:0]                     head_slot,
  input  logic                           head_take,
  output logic                           next_valid,
  output logic [3:0]                     next_queue,
  output logic [15:0]                    next_hit,
  output logic                           next_tunnel,
  output logic [mre_pkg::ENTRY_BITS-1:0] next_entry,
  output logic [1:0]                     next_slot,
  input  logic                           next_take
);

  import mre_pkg::*;

  localparam int DEPTH = 4;

  logic [1:0]            head_place;
  logic [5:0]            left_q [4];
  logic [7:0]            row_q [4];
  logic [1:0]            rows_read_q [4];
  logic [3:0]            long_q;
  logic [1:0]            own_high;
  logic [1:0]            ready;
  logic [1:0][1:0]       choice;
  logic                  bank;
  logic [1:0]            place;
  logic                  flight_high_q;
  logic [1:0]            flight_index_q;

  logic [2:0]            booked [2];
  logic [1:0]            take;
  logic [1:0]            taken_next [2];
  logic [1:0]            slot_next [2];
  logic [1:0]            to_rows;
  logic [ENTRY_BITS-1:0] front_entry [2];

  // ------------------------------------------------------------------
  // Head place
  // ------------------------------------------------------------------

  // Each lane keeps its own copy of the head place, which moves with the
  // scheduler's, to spare the scheduler's register this lane's load.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_place <= 2'd0;
    end else begin
      head_place <= head_place + 2'(advance);
    end
  end

  // ------------------------------------------------------------------
  // Choice of the row to read
  // ------------------------------------------------------------------

  // Buffer b holds the entries of the places of parity b. Each buffer
  // serves the place of the head or next packet first, then the place
  // two behind it.
  assign own_high[0] = head_place[1] ^ head_place[0];
  assign own_high[1] = head_place[1];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_choice
    logic [1:0] front;
    logic [1:0] back;

    assign front = {own_high[buffer], 1'(buffer)};
    assign back  = {~own_high[buffer], 1'(buffer)};

    assign choice[buffer] = (left_q[front] != 6'd0) ? front : back;
    assign ready[buffer]  = (booked[buffer] != 3'(DEPTH))
                            & ((left_q[front] != 6'd0) | (left_q[back] != 6'd0));
  end

  // The older place reads first: the head packet's, the next packet's,
  // then the one two behind the head. Reading the place two behind the
  // head ahead of the next packet would hold back the next packet's first
  // issue, which waits for all of its rows.
  logic head_first_read;

  assign head_first_read = ready[head_place[0]]
                           & ~(ready[~head_place[0]] & (left_q[head_place + 2'd1] != 6'd0)
                               & (left_q[head_place] == 6'd0));

  assign bank     = head_first_read ? head_place[0] : ~head_place[0];
  assign read     = |ready;
  assign place    = choice[bank];
  assign read_row = row_q[place];

  // ------------------------------------------------------------------
  // Row counters of each place
  // ------------------------------------------------------------------

  // A place whose lane share exceeds the buffer depth is long. Its rows
  // stream through in row order, while the rows of any other place are
  // all read before the first of them issues, and issue sorted. A packet
  // that starts in row order in an empty block stays in row order.
  always_ff @(posedge clk) begin
    if (rst) begin
      long_q <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        left_q[index] <= 6'd0;
      end
    end else begin
      if (read) begin
        left_q[place] <= left_q[place] - 6'd1;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (to_rows[buffer]) begin
          long_q[{own_high[buffer], 1'(buffer)}] <= 1'b1;
        end
      end
      if (land) begin
        left_q[land_place] <= land_copies;
        long_q[land_place] <= land_copies > 6'(DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      row_q[place]       <= row_q[place] + 8'd1;
      rows_read_q[place] <= rows_read_q[place] + 2'd1;
    end
    if (land) begin
      row_q[land_place]       <= land_row;
      rows_read_q[land_place] <= 2'd0;
    end
  end

  // ------------------------------------------------------------------
  // Read in flight
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    flight_high_q  <= place[1];
    flight_index_q <= rows_read_q[place];
  end

  // ------------------------------------------------------------------
  // Sort keys
  // ------------------------------------------------------------------

  // A queue's key is the slot of its last copy, then 0 if that copy was
  // in this lane and 1 if not. A head front counts as taken, because the
  // next packet's order is settled in the cycle in which the head packet's
  // last copies are taken, and those are then every lane's head front. The
  // fronts are matched beside the table look-up rather than merged into
  // the table first, which keeps the look-up off the end of the path.
  function automatic logic [2:0] key_of(input logic [3:0]         queue,
                                        input logic [15:0]        queue_hit,
                                        input logic [47:0]        keys,
                                        input logic [LANES-1:0]   fronts,
                                        input logic [4*LANES-1:0] front_queues,
                                        input logic [2*LANES-1:0] front_slots);
    key_of = 3'd0;
    for (int index = 0; index < 16; index++) begin
      key_of = key_of | (keys[3 * index +: 3] & {3{queue_hit[index]}});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (fronts[lane] && front_queues[4 * lane +: 4] == queue) begin
        key_of = {front_slots[2 * lane +: 2], lane != LANE};
      end
    end
  endfunction

  logic [3:0]  arrive_queue;
  logic        arrive_tunnel;
  logic [20:0] landed_low;
  logic [2:0]  landed_key;

  assign arrive_queue  = read_data[127:124];
  assign arrive_tunnel = read_data[121];
  assign landed_low    = {arrive_queue, 16'b1 << arrive_queue, arrive_tunnel};
  assign landed_key    = key_of(arrive_queue, 16'b1 << arrive_queue, last_key, front_valid, front_queue,
                                front_slot);

  // ------------------------------------------------------------------
  // Entry buffers
  // ------------------------------------------------------------------

  // A row is booked in its buffer when its read starts, so a full buffer
  // never receives read data. Its entry is picked then too: the lowest one
  // that is neither held nor landing in that cycle. An entry freed by a
  // take in the same cycle is passed over, and the booking leaves another
  // one free. Each entry keeps its place, its index in row order and its
  // rank in issue order.
  //
  // The rank of a packet's rows is worked out again in every cycle until
  // its first copy here is taken, from the keys as they stand, and then
  // held. The front registers and the ranks are loaded at the same edge,
  // so the copy taken first is always rank 0 of the ranks kept.
  //
  // The next front of each buffer is prepared for a take and for none,
  // and for the advance of its place, so the late take and advance only
  // pick one. The fields of the front are also kept in the role registers
  // below, so the credit decision starts from flops.
  logic [1:0]  stay_valid;
  logic [1:0]  moved_valid;
  logic [20:0] stay_low [2];
  logic [20:0] moved_low [2];

  assign take[0] = head_place[0] ? next_take : head_take;
  assign take[1] = head_place[0] ? head_take : next_take;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic                  start;
    logic                  moving;
    logic [DEPTH-1:0]      valid_q;
    logic [DEPTH-1:0]      high_q;
    logic [1:0]            index_q [DEPTH];
    logic [1:0]            rank_q [DEPTH];
    logic [ENTRY_BITS-1:0] stored [DEPTH];
    logic [DEPTH-1:0]      front_q;
    logic                  rows_q;
    logic [1:0]            taken_q;
    logic                  beyond_q;
    logic [2:0]            booked_q;
    logic [DEPTH-1:0]      write_pick;
    logic [DEPTH-1:0]      landing_q;

    assign start  = read & (bank == 1'(buffer));
    assign moving = advance & (head_place[0] == 1'(buffer));

    always_comb begin
      write_pick = '0;
      for (int entry = DEPTH - 1; entry >= 0; entry--) begin
        if (!valid_q[entry] && !landing_q[entry]) begin
          write_pick = DEPTH'(1) << entry;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        landing_q <= '0;
      end else begin
        landing_q <= {DEPTH{start}} & write_pick;
      end
    end

    // Entries as they stand with this cycle's landing row
    logic [DEPTH-1:0] landing;
    logic [DEPTH-1:0] present;
    logic [DEPTH-1:0] entry_high;
    logic [1:0]       entry_index [DEPTH];
    logic [2:0]       entry_key [DEPTH];
    logic [20:0]      entry_low [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry_q;
      logic [15:0]           queue_hit_q;
      logic [3:0]            stored_queue;
      logic [20:0]           stored_low;

      // The queue is also kept decoded, so that the key look-up of the
      // sort starts with an AND at the flops instead of a decoder.
      assign stored[entry] = entry_q;
      assign stored_queue  = entry_q[ENTRY_QUEUE_HIGH -: 4];
      assign stored_low    = {stored_queue, queue_hit_q, entry_q[ENTRY_TUNNEL]};

      assign landing[entry]     = landing_q[entry];
      assign present[entry]     = valid_q[entry] | landing[entry];
      assign entry_high[entry]  = landing[entry] ? flight_high_q : high_q[entry];
      assign entry_index[entry] = landing[entry] ? flight_index_q : index_q[entry];
      assign entry_key[entry]   = landing[entry] ? landed_key
                                : key_of(stored_queue, queue_hit_q, last_key, front_valid, front_queue,
                                         front_slot);
      assign entry_low[entry]   = landing[entry] ? landed_low : stored_low;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (landing[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q     <= read_data[127:ENTRY_LOW];
        queue_hit_q <= 16'b1 << read_data[127:124];
      end
    end

    // Rank among the rows of the same place: key, then row order
    logic [DEPTH-1:0] ahead [DEPTH];
    logic [1:0]       live_rank [DEPTH];
    logic [DEPTH-1:0] live_first;

    always_comb begin
      for (int first = 0; first < DEPTH; first++) begin
        ahead[first][first] = 1'b0;
        for (int second = first + 1; second < DEPTH; second++) begin
          ahead[first][second] = {entry_key[first], entry_index[first]}
                                 < {entry_key[second], entry_index[second]};
          ahead[second][first] = !ahead[first][second];
        end
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        live_rank[entry]  = 2'd0;
        live_first[entry] = present[entry];
        for (int other = 0; other < DEPTH; other++) begin
          logic rival;
          rival             = present[other] & (entry_high[other] == entry_high[entry]);
          live_rank[entry]  = live_rank[entry] + 2'(rival & ahead[other][entry]);
          live_first[entry] = live_first[entry] & ~(rival & ahead[other][entry]);
        end
      end
    end

    // Front candidates
    logic [1:0]       own_place;
    logic [1:0]       other_place;
    logic             started;
    logic             own_long;
    logic             other_long;
    logic             own_rows;
    logic             other_rows;
    logic             own_complete;
    logic             other_complete;
    logic [DEPTH-1:0] in_own;
    logic [DEPTH-1:0] in_other;
    logic [DEPTH-1:0] kept;
    logic [DEPTH-1:0] following;
    logic [DEPTH-1:0] moved;
    logic [DEPTH-1:0] stay;

    assign own_place      = {own_high[buffer], 1'(buffer)};
    assign other_place    = {~own_high[buffer], 1'(buffer)};
    assign started        = taken_q != 2'd0;
    assign own_long       = long_q[own_place];
    assign other_long     = long_q[other_place];
    assign own_complete   = left_q[own_place] == 6'd0;
    assign other_complete = left_q[other_place] == 6'd0;

    // A free packet waits for no earlier copy, so one that has not
    // started here may go in row order without waiting for its last row,
    // which keeps the first-copy latency of groups of up to twelve
    // copies. rows_q tells how the front was chosen.
    assign own_rows   = own_long | (free[own_place] & ~started);
    assign other_rows = other_long | free[other_place];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_front
      logic kept_row;
      logic kept_rank;
      logic next_row;
      logic next_rank;
      logic live_own;
      logic first_row;
      logic live_other;
      logic held_own;

      assign in_own[entry]   = present[entry] & (entry_high[entry] == own_high[buffer]);
      assign in_other[entry] = present[entry] & (entry_high[entry] != own_high[buffer]);
      assign held_own        = valid_q[entry] & (high_q[entry] == own_high[buffer]);

      assign kept_row   = in_own[entry] & (entry_index[entry] == taken_q);
      assign next_row   = in_own[entry] & (entry_index[entry] == taken_q + 2'd1);
      assign kept_rank  = held_own & (rank_q[entry] == taken_q);
      assign next_rank  = held_own & (rank_q[entry] == taken_q + 2'd1);
      assign live_own   = live_first[entry] & (entry_high[entry] == own_high[buffer]);
      assign first_row  = in_other[entry] & (entry_index[entry] == 2'd0);
      assign live_other = live_first[entry] & (entry_high[entry] != own_high[buffer]);

      assign kept[entry]      = own_rows ? kept_row : (started ? kept_rank : live_own);
      assign following[entry] = (own_long | rows_q) ? next_row : next_rank;
      assign moved[entry]     = other_rows ? first_row : live_other;
    end

    // A sorted packet shows no front until its last row has landed
    logic [20:0] kept_low;
    logic [20:0] following_low;
    logic [20:0] moved_low_here;

    always_comb begin
      kept_low       = '0;
      following_low  = '0;
      moved_low_here = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        kept_low       = kept_low | ({21{kept[entry]}} & entry_low[entry]);
        following_low  = following_low | ({21{following[entry]}} & entry_low[entry]);
        moved_low_here = moved_low_here | ({21{moved[entry]}} & entry_low[entry]);
      end
    end

    assign stay                = take[buffer] ? following : kept;
    assign stay_valid[buffer]  = take[buffer] ? |following : (|kept & (own_rows | own_complete));
    assign stay_low[buffer]    = take[buffer] ? following_low : kept_low;
    assign moved_valid[buffer] = |moved & (other_rows | other_complete);
    assign to_rows[buffer]     = take[buffer] & rows_q;
    assign moved_low[buffer]   = moved_low_here;

    // State of the entries
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q  <= '0;
        front_q  <= '0;
        rows_q   <= 1'b0;
        taken_q  <= 2'd0;
        beyond_q <= 1'b0;
        booked_q <= 3'd0;
      end else begin
        valid_q  <= present & ~({DEPTH{take[buffer]}} & front_q);
        front_q  <= moving ? moved : stay;
        rows_q   <= moving ? other_rows : (take[buffer] ? (own_long | rows_q) : own_rows);
        taken_q  <= taken_next[buffer];
        beyond_q <= ~moving & (beyond_q | (take[buffer] & taken_q == 2'd3));
        booked_q <= booked_q + 3'(start) - 3'(take[buffer]);
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (landing[entry]) begin
          high_q[entry]  <= flight_high_q;
          index_q[entry] <= flight_index_q;
        end
        if (!(in_own[entry] & (started | take[buffer]))) begin
          rank_q[entry] <= live_rank[entry];
        end
      end
    end

    always_comb begin
      front_entry[buffer] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        front_entry[buffer] = front_entry[buffer] | ({ENTRY_BITS{front_q[entry]}} & stored[entry]);
      end
    end

    assign booked[buffer]     = booked_q;
    assign taken_next[buffer] = moving ? 2'd0 : taken_q + 2'(take[buffer]);

    // taken_q wraps with the row index of a long share, while the key
    // slot stops at 3
    assign slot_next[buffer] = (~moving & (beyond_q | taken_q == 2'd3)) ? 2'd3 : taken_next[buffer];

`ifndef SYNTHESIS
    // rst is unknown until the synchronizer has sampled rst_n, so the
    // checks wait for a known low.
    take_front: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        take[buffer] |-> $onehot(front_q & valid_q))
      else $error("edit fetch: take without a front entry in buffer %0d", buffer);
    read_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        start |-> |write_pick)
      else $error("edit fetch: read into a full buffer %0d", buffer);
    land_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(|(landing_q & valid_q)))
      else $error("edit fetch: row lands on a held entry in buffer %0d", buffer);
`endif
  end

  // ------------------------------------------------------------------
  // Roles
  // ------------------------------------------------------------------

  // The head packet's buffer is the parity of the head place. After an
  // advance the next packet's buffer holds the head packet, and the head
  // buffer the new next packet. The low 21 bits of a front are its queue,
  // queue decode and tunnel.
  logic        head_buffer;
  logic        next_buffer;
  logic [20:0] head_after;
  logic [20:0] next_after;
  logic        head_valid_after;
  logic        next_valid_after;
  logic        head_valid_q;
  logic        next_valid_q;
  logic [3:0]  head_queue_q;
  logic [3:0]  next_queue_q;
  logic [15:0] head_hit_q;
  logic [15:0] next_hit_q;
  logic        head_tunnel_q;
  logic        next_tunnel_q;
  logic [1:0]  head_slot_q;
  logic [1:0]  next_slot_q;

  assign head_buffer = head_place[0];
  assign next_buffer = ~head_place[0];

  assign head_valid_after = advance ? stay_valid[next_buffer] : stay_valid[head_buffer];
  assign next_valid_after = advance ? moved_valid[head_buffer] : stay_valid[next_buffer];
  assign head_after       = advance ? stay_low[next_buffer] : stay_low[head_buffer];
  assign next_after       = advance ? moved_low[head_buffer] : stay_low[next_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      head_slot_q  <= 2'd0;
      next_slot_q  <= 2'd0;
    end else begin
      head_valid_q <= head_valid_after;
      next_valid_q <= next_valid_after;
      head_slot_q  <= advance ? slot_next[next_buffer] : slot_next[head_buffer];
      next_slot_q  <= advance ? slot_next[head_buffer] : slot_next[next_buffer];
    end
  end

  always_ff @(posedge clk) begin
    {head_queue_q, head_hit_q, head_tunnel_q} <= head_after;
    {next_queue_q, next_hit_q, next_tunnel_q} <= next_after;
  end

  assign head_valid  = head_valid_q;
  assign head_queue  = head_queue_q;
  assign head_hit    = head_hit_q;
  assign head_tunnel = head_tunnel_q;
  assign head_entry  = front_entry[head_buffer];
  assign head_slot   = head_slot_q;
  assign next_valid  = next_valid_q;
  assign next_queue  = next_queue_q;
  assign next_hit    = next_hit_q;
  assign next_tunnel = next_tunnel_q;
  assign next_entry  = front_entry[next_buffer];
  assign next_slot   = next_slot_q;

endmodule
