// ------------------------------------------------------------------
// copy_scheduler.sv
// Packet preparation, credit and order decision, issue
// ------------------------------------------------------------------

module copy_scheduler #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Arrival order
  input  logic                  write_slot,
  input  logic                  arrive,
  input  logic [63:0]           arrive_desc,
  input  logic                  queue_empty,
  input  logic [63:0]           queue_desc,
  output logic                  pop,
  output logic                  header_read,
  output logic [2:0]            unstarted,
  input  logic [511:0]          header_data,

  // Group table
  output logic                  group_read,
  output logic [7:0]            group_addr,
  input  logic [63:0]           group_data,

  // Edit banks
  output logic [LANES-1:0]      edit_read,
  output logic [8*LANES-1:0]    edit_row,
  input  logic [128*LANES-1:0]  edit_data,

  // Header slots of the lanes
  output logic [LANES-1:0]      slot_wr_en,
  output logic [2*LANES-1:0]    slot_wr_index,
  output logic [511:0]          slot_wr_data,
  input  logic [4*LANES-1:0]    slot_release,
  input  logic [LANES-1:0]      lane_idle,

  // Last-beat hand-offs of the lanes, one bit a queue
  input  logic [16*LANES-1:0]   lane_done,

  // Copy issue
  input  logic [LANES-1:0]      iss_ready,
  output logic [LANES-1:0]      iss_valid,
  output logic [2*LANES-1:0]    iss_slot,
  output logic [LANES-1:0]      iss_last,
  output logic [128*LANES-1:0]  iss_entry,
  output logic [40*LANES-1:0]   iss_pointer,
  output logic [14*LANES-1:0]   iss_length,
  output logic [6*LANES-1:0]    iss_seq,

  // Credits: three flags a queue, room for a copy of one beat, of two
  // beats, and for every copy of a cycle. Credits taken are those of the
  // last cycle's issues.
  input  logic [47:0]           enough,
  output logic [63:0]           take,
  output logic [15:0]           touched,

  // Configuration packet at the head
  output logic                  config_pending,
  output logic [511:0]          config_header,
  input  logic                  config_done
);

  import mre_pkg::*;

  // ------------------------------------------------------------------
  // Places
  // ------------------------------------------------------------------

  // Four places form a ring in arrival order. The place at head_q holds
  // the head packet, the one after it the next packet, and the other two
  // hold prepared packets.
  logic [1:0]             head_q;
  logic [1:0]             tail_q;
  logic [3:0]             used_q;
  logic [3:0]             config_q;
  logic [3:0]             grouped_q;
  logic [3:0]             staged_q;
  logic [3:0]             started_q;
  logic [39:0]            place_pointer_q [4];
  logic [13:0]            place_length_q [4];
  logic [15:0]            mask_q [4];
  logic [5:0]             remaining_q [4][LANES];
  logic [LANES-1:0]       copies_q [4];
  logic [LANES-1:0]       written_q [4];
  logic [1:0]             place_slot_q [4][LANES];
  logic [3:0]             used_next;
  logic [3:0]             config_next;
  logic [3:0]             grouped_next;
  logic [3:0]             staged_next;
  logic [3:0]             started_next;
  logic [LANES-1:0]       written_next [4];
  logic [LANES-1:0]       written_kept [4];
  logic [LANES-1:0]       copies_next [4];
  logic [5:0]             remaining_next [4][LANES];
  logic [15:0]            mask_next [4];

  logic [1:0]             next_place;

  assign next_place = head_q + 2'd1;

  // ------------------------------------------------------------------
  // Entry into preparation
  // ------------------------------------------------------------------

  // A packet enters in a write slot, straight from the input registers
  // when nothing waits, so its group row is read in the same cycle as
  // the header is written. A data packet waits while a configuration
  // packet is prepared, because it must read the tables after the write.
  // Whether the tail place is free and whether a configuration packet
  // waits are kept in registers of their own, because the entry decision
  // drives the header store's read row and the place registers.
  desc_t       source;
  logic        offered;
  logic        discard;
  logic        stage_room;
  logic        place_room;
  logic        tail_free_q;
  logic        config_waiting_q;
  logic        allocate;
  logic        stage_release;

  assign source         = desc_t'(queue_empty ? arrive_desc : queue_desc);
  assign offered        = write_slot & (~queue_empty | arrive);
  assign discard        = source.kind[1];
  assign place_room     = tail_free_q & (source.kind == KIND_CONFIG | ~config_waiting_q);
  assign allocate       = offered & ~discard & place_room & stage_room;

  assign pop         = offered & (discard | (place_room & stage_room));
  assign header_read = allocate;
  assign group_read  = allocate & (source.kind == KIND_DATA);
  assign group_addr  = source.group;

  logic       group_land_q;
  logic [1:0] group_place_q;
  logic       header_read_q;
  logic       header_land_q;
  logic [1:0] header_read_place_q;
  logic [1:0] header_place_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_land_q  <= 1'b0;
      header_read_q <= 1'b0;
      header_land_q <= 1'b0;
    end else begin
      group_land_q  <= group_read;
      header_read_q <= allocate;
      header_land_q <= header_read_q;
    end
  end

  always_ff @(posedge clk) begin
    group_place_q       <= tail_q;
    header_read_place_q <= tail_q;
    header_place_q      <= header_read_place_q;
  end

  // ------------------------------------------------------------------
  // Group row into lane shares
  // ------------------------------------------------------------------

  group_row_t             group_row;
  logic [5:0]             land_copies [LANES];
  logic [7:0]             land_row [LANES];

  assign group_row = group_row_t'(group_data);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_share
    assign land_copies[lane] = lane_copies(group_row.copies, group_row.start_lane, 3'(lane), 3'(LANES));
    assign land_row[lane]    = lane_first_row(group_row.first_row, group_row.start_lane, 3'(lane), 3'(LANES));
  end

  // ------------------------------------------------------------------
  // Header staging
  // ------------------------------------------------------------------

  // Headers wait here, oldest first, until every lane with a copy has
  // taken one into a header slot. The oldest drives the slot write bus.
  logic [511:0]           stage_q [2];
  logic [1:0]             stage_place_q [2];
  logic [1:0]             stage_count_q;
  logic [1:0]             stage_booked_q;
  logic [1:0]             stage_kept;
  logic [1:0]             oldest;
  logic                   oldest_valid;
  logic                   oldest_config;
  logic                   oldest_ready;

  assign oldest        = stage_place_q[0];
  assign oldest_valid  = stage_count_q != 2'd0;
  assign oldest_config = config_q[oldest];
  assign oldest_ready  = oldest_valid & ~oldest_config & grouped_q[oldest];

  // The header leaves the stage one cycle after its last slot write was
  // decided, so it is still on the bus in the write cycle. Whether a data
  // packet's header leaves is found a cycle ahead from the next state,
  // because its release drives the select of the 1024 staging flops.
  // A header in the stage belongs to a used place whose group row has
  // landed, so the entry of a packet and the landing of a group row never
  // change the flags read here, and the registered flags stand in for them.
  logic       written_out_q;
  logic [1:0] stage_count_next;
  logic [1:0] oldest_next;
  logic       written_out_next;

  assign stage_release = written_out_q | (oldest_valid & oldest_config & config_done);
  assign stage_kept    = stage_count_q - 2'(stage_release);
  assign stage_room    = (stage_booked_q != 2'd2) | stage_release;

  assign stage_count_next = stage_kept + 2'(header_land_q);
  assign oldest_next      = (header_land_q & stage_kept == 2'd0) ? header_place_q
                          : (stage_release ? stage_place_q[1] : stage_place_q[0]);

  always_comb begin
    written_out_next = (stage_count_next != 2'd0) & ~config_q[oldest_next] & grouped_q[oldest_next];
    for (int lane = 0; lane < LANES; lane++) begin
      written_out_next = written_out_next
                         & (~copies_q[oldest_next][lane] | written_kept[oldest_next][lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count_q  <= 2'd0;
      stage_booked_q <= 2'd0;
      stage_place_q  <= '{default: 2'd0};
      written_out_q  <= 1'b0;
    end else begin
      stage_count_q  <= stage_count_next;
      stage_booked_q <= stage_booked_q + 2'(allocate) - 2'(stage_release);
      written_out_q  <= written_out_next;
      if (stage_release) begin
        stage_place_q[0] <= stage_place_q[1];
      end
      if (header_land_q) begin
        stage_place_q[stage_kept[0]] <= header_place_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_release) begin
      stage_q[0] <= stage_q[1];
    end
    if (header_land_q) begin
      stage_q[stage_kept[0]] <= header_data;
    end
  end

  assign slot_wr_data   = stage_q[0];
  assign config_header  = stage_q[0];
  assign config_pending = used_q[head_q] & config_q[head_q] & oldest_valid & (oldest == head_q);

  // ------------------------------------------------------------------
  // Header slot writes
  // ------------------------------------------------------------------

  logic [LANES-1:0]       slot_write;
  logic [1:0]             slot_pick [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic [3:0] release_now;
    logic [3:0] free;
    logic [3:0] busy_q;
    logic       write_q;
    logic [1:0] index_q;

    assign release_now = slot_release[4 * lane +: 4];
    assign free        = ~busy_q | release_now;

    // A slot freed by this cycle's release pulse is written in the next
    // cycle at the earliest.
    assign slot_write[lane] = oldest_ready & copies_q[oldest][lane] & ~written_q[oldest][lane] & |free;
    assign slot_pick[lane]  = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;

    always_ff @(posedge clk) begin
      if (rst) begin
        busy_q  <= 4'b0000;
        write_q <= 1'b0;
      end else begin
        busy_q  <= (busy_q & ~release_now) | ({4{slot_write[lane]}} & (4'b0001 << slot_pick[lane]));
        write_q <= slot_write[lane];
      end
    end

    always_ff @(posedge clk) begin
      index_q <= slot_pick[lane];
    end

    assign slot_wr_en[lane]             = write_q;
    assign slot_wr_index[2 * lane +: 2] = index_q;
  end

  // ------------------------------------------------------------------
  // Edit row prefetch
  // ------------------------------------------------------------------

  logic [LANES-1:0]       head_present;
  logic [LANES-1:0]       next_present;
  logic [3:0]             head_queue [LANES];
  logic [3:0]             next_queue [LANES];
  logic [15:0]            head_hit [LANES];
  logic [15:0]            next_hit [LANES];
  logic [LANES-1:0]       head_tunnel;
  logic [LANES-1:0]       next_tunnel;
  logic [ENTRY_BITS-1:0]  head_entry [LANES];
  logic [ENTRY_BITS-1:0]  next_entry [LANES];
  logic [1:0]             head_slot [LANES];
  logic [1:0]             next_slot [LANES];
  logic [47:0]            last_key [LANES];
  logic [3:0]             free_q;
  logic [4*LANES-1:0]     front_queue;
  logic [2*LANES-1:0]     front_slot;
  logic [LANES-1:0]       head_grant;
  logic [LANES-1:0]       next_grant;
  logic                   advance;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fetch
    edit_fetch #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_edit_fetch (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .advance     (advance),
      .land        (group_land_q),
      .land_place  (group_place_q),
      .land_copies (land_copies[lane]),
      .land_row    (land_row[lane]),
      .last_key    (last_key[lane]),
      .front_valid (head_present),
      .front_queue (front_queue),
      .front_slot  (front_slot),
      .free        (free_q),
      .read        (edit_read[lane]),
      .read_row    (edit_row[8 * lane +: 8]),
      .read_data   (edit_data[128 * lane +: 128]),
      .head_valid  (head_present[lane]),
      .head_queue  (head_queue[lane]),
      .head_hit    (head_hit[lane]),
      .head_tunnel (head_tunnel[lane]),
      .head_entry  (head_entry[lane]),
      .head_slot   (head_slot[lane]),
      .head_take   (head_grant[lane]),
      .next_valid  (next_present[lane]),
      .next_queue  (next_queue[lane]),
      .next_hit    (next_hit[lane]),
      .next_tunnel (next_tunnel[lane]),
      .next_entry  (next_entry[lane]),
      .next_slot   (next_slot[lane]),
      .next_take   (next_grant[lane])
    );
  end

  // ------------------------------------------------------------------
  // Row order keys
  // ------------------------------------------------------------------

  // Each queue keeps the lane and the slot of its last copy, the slot
  // being the number of copies of its packet taken before it in its lane.
  // A lane issues a packet's rows by the slot of each queue's last copy,
  // then on its own lane before another, then in row order. The lanes
  // also see every head front, which they count as taken.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_front
    assign front_queue[4 * lane +: 4] = head_queue[lane];
    assign front_slot[2 * lane +: 2]  = head_slot[lane];
  end

  // Each lane's keys are registers of their own, so that the sort starts
  // at a flop next to it instead of behind a select of the last lane and
  // a reset flag. A queue with no copy since reset has key 0.
  for (genvar queue = 0; queue < 16; queue++) begin : g_last
    logic [1:0] copy_lane;
    logic [1:0] copy_slot;

    // Copies issued in one cycle are numbered in lane order, so the
    // highest lane holds the last copy.
    always_comb begin
      copy_lane = 2'd0;
      copy_slot = 2'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_grant[lane] && head_hit[lane][queue]) begin
          copy_lane = 2'(lane);
          copy_slot = head_slot[lane];
        end
        if (next_grant[lane] && next_hit[lane][queue]) begin
          copy_lane = 2'(lane);
          copy_slot = next_slot[lane];
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_key
      logic [2:0] key_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          key_q <= 3'd0;
        end else if (touched[queue]) begin
          key_q <= {copy_slot, copy_lane != 2'(lane)};
        end
      end

      assign last_key[lane][3 * queue +: 3] = key_q;
    end
  end

  // ------------------------------------------------------------------
  // Candidates
  // ------------------------------------------------------------------

  // Lane l may take the head packet's next copy there, or else the next
  // packet's, whose queue must then be outside the head packet's mask
  // while the head packet still has copies to issue. The head and next
  // places' flags are copied into registers of their own, chosen ahead
  // by the advance of the ring.
  logic [LANES-1:0]       blocked;
  logic [LANES-1:0]       head_written_q;
  logic [LANES-1:0]       next_written_q;
  logic                   head_open_q;
  logic [15:0]            head_mask_q;
  logic [LANES-1:0]       head_can;
  logic [LANES-1:0]       next_can;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    logic lane_open;

    assign lane_open      = iss_ready[lane] & ~blocked[lane];
    assign head_can[lane] = head_present[lane] & head_written_q[lane] & lane_open;
    assign next_can[lane] = next_present[lane] & next_written_q[lane] & lane_open
                            & ~(head_open_q & head_mask_q[next_queue[lane]]);
  end

  // ------------------------------------------------------------------
  // Credit decision
  // ------------------------------------------------------------------

  // A queue whose high flag is set covers every copy that one cycle can
  // issue to it. Otherwise it takes at most one copy a cycle: the first
  // candidate to it, in priority order, whose own beats its flags cover.
  // The head packet's candidates rank before the next packet's, and lower
  // lanes first. Every input is a register, so the grants are a few
  // gates behind the credit flags.
  logic [LANES-1:0]       head_own;
  logic [LANES-1:0]       head_high;
  logic [LANES-1:0]       next_own;
  logic [LANES-1:0]       next_high;
  logic [LANES-1:0]       head_first;
  logic [LANES-1:0]       next_first;
  logic [LANES-1:0]       next_fit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_enough
    logic [2:0] head_flags;
    logic [2:0] next_flags;

    always_comb begin
      head_flags = 3'd0;
      next_flags = 3'd0;
      for (int queue = 0; queue < 16; queue++) begin
        head_flags = head_flags | ({3{head_hit[lane][queue]}} & enough[3 * queue +: 3]);
        next_flags = next_flags | ({3{next_hit[lane][queue]}} & enough[3 * queue +: 3]);
      end
    end

    assign head_own[lane]  = head_tunnel[lane] ? head_flags[1] : head_flags[0];
    assign next_own[lane]  = next_tunnel[lane] ? next_flags[1] : next_flags[0];
    assign head_high[lane] = head_flags[2];
    assign next_high[lane] = next_flags[2];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_first[lane] = 1'b1;
      next_first[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (head_can[other] && head_own[other] && head_queue[other] == next_queue[lane]) begin
          next_first[lane] = 1'b0;
        end
        if (other < lane) begin
          if (head_can[other] && head_own[other] && head_queue[other] == head_queue[lane]) begin
            head_first[lane] = 1'b0;
          end
          if (next_can[other] && next_own[other] && next_queue[other] == next_queue[lane]) begin
            next_first[lane] = 1'b0;
          end
        end
      end
    end
  end

  assign head_grant = head_can & (head_high | (head_own & head_first));
  assign next_fit   = next_can & (next_high | (next_own & next_first));
  assign next_grant = next_fit & ~head_grant;

  // Issue data of a lane are don't-care without a grant, so they are
  // picked by the head grant as it would be with the lane open. That
  // keeps the lane's own iss_ready off the select of its issue registers.
  logic [LANES-1:0] head_pick;

  assign head_pick = head_present & head_written_q & (head_high | (head_own & head_first));

  // ------------------------------------------------------------------
  // Credits taken and sequence numbers
  // ------------------------------------------------------------------

  logic [LANES-1:0]       grant;
  logic [LANES-1:0]       grant_tunnel;
  logic [5:0]             seq_number [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    assign grant[lane]        = head_grant[lane] | next_grant[lane];
    assign grant_tunnel[lane] = head_pick[lane] ? head_tunnel[lane] : next_tunnel[lane];
  end

  // Copies issued in one cycle are numbered in lane order. Each issue
  // counter adds the last cycle's copies one cycle late, so the number a
  // lane can get is prepared from registers and the grants of the lanes
  // before it only pick one.
  localparam int EARLIER_BITS = $clog2(LANES);

  logic [5:0] issued_plus [16][LANES];

  // An index past the last lane never occurs and selects the first entry,
  // so the RTL reads no x there
  function automatic logic [5:0] pick_plus(input logic [5:0]              plus [LANES],
                                           input logic [EARLIER_BITS-1:0] earlier);
    pick_plus = plus[0];
    for (int count = 1; count < LANES; count++) begin
      if (earlier == EARLIER_BITS'(count)) begin
        pick_plus = plus[count];
      end
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_number
    logic [5:0]              head_base [LANES];
    logic [5:0]              next_base [LANES];
    logic [LANES-1:0]        head_match_head;
    logic [LANES-1:0]        head_match_next;
    logic [LANES-1:0]        next_match_head;
    logic [LANES-1:0]        next_match_next;
    logic [LANES-1:0]        head_same;
    logic [LANES-1:0]        next_same;
    logic [EARLIER_BITS-1:0] head_earlier;
    logic [EARLIER_BITS-1:0] next_earlier;

    // From registers: the candidates' numbers and the queue matches
    always_comb begin
      for (int count = 0; count < LANES; count++) begin
        head_base[count] = issued_plus[head_queue[lane]][count];
        next_base[count] = issued_plus[next_queue[lane]][count];
      end
      for (int other = 0; other < LANES; other++) begin
        head_match_head[other] = head_hit[other][head_queue[lane]];
        head_match_next[other] = next_hit[other][head_queue[lane]];
        next_match_head[other] = head_hit[other][next_queue[lane]];
        next_match_next[other] = next_hit[other][next_queue[lane]];
      end
    end

    // Grants of the lanes before this one
    assign head_same = (head_grant & head_match_head) | (next_grant & head_match_next);
    assign next_same = (head_grant & next_match_head) | (next_grant & next_match_next);

    always_comb begin
      head_earlier = '0;
      next_earlier = '0;
      for (int other = 0; other < lane; other++) begin
        head_earlier = head_earlier + EARLIER_BITS'(head_same[other]);
        next_earlier = next_earlier + EARLIER_BITS'(next_same[other]);
      end
    end

    assign seq_number[lane] = head_pick[lane] ? pick_plus(head_base, head_earlier)
                                              : pick_plus(next_base, next_earlier);
  end

  logic [LANES-1:0] issue_valid;
  logic [3:0]       issue_queue [LANES];
  logic [LANES-1:0] issue_tunnel;
  logic [15:0]      busy;

  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    logic [3:0] beats;
    logic [2:0] copies;
    logic [5:0] issued_q;
    logic [2:0] counted_q;
    logic [5:0] issued_now;

    always_comb begin
      copies = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_grant[lane] && head_hit[lane][queue]) begin
          copies = copies + 3'd1;
        end
        if (next_grant[lane] && next_hit[lane][queue]) begin
          copies = copies + 3'd1;
        end
      end
    end

    // Beats are counted from the issue registers, so the late grants
    // reach no adder here.
    always_comb begin
      beats = 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_valid[lane] && issue_queue[lane] == 4'(queue)) begin
          beats = beats + 4'd1 + 4'(issue_tunnel[lane]);
        end
      end
    end

    assign issued_now = issued_q + 6'(counted_q);

    always_ff @(posedge clk) begin
      if (rst) begin
        issued_q  <= 6'd0;
        counted_q <= 3'd0;
      end else begin
        issued_q  <= issued_now;
        counted_q <= copies;
      end
    end

    for (genvar count = 0; count < LANES; count++) begin : g_plus
      assign issued_plus[queue][count] = issued_now + 6'(count);
    end

    assign take[4 * queue +: 4] = beats;

    // Copies in the lanes, from issue to the hand-off of the last beat
    logic [2:0] handed;
    logic [5:0] in_lanes_q;

    always_comb begin
      handed = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        handed = handed + 3'(lane_done[16 * lane + queue]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        in_lanes_q <= 6'd0;
      end else begin
        in_lanes_q <= in_lanes_q + 6'(counted_q) - 6'(handed);
      end
    end

    // A copy granted in this cycle counts at once
    assign busy[queue] = (in_lanes_q != 6'd0) | (counted_q != 3'd0) | touched[queue];

`ifndef SYNTHESIS
    logic drained;

    assign drained = &lane_idle & ~|issue_valid;

    // rst is unknown until the synchronizer has sampled rst_n, so the
    // checks wait for a known low.
    in_lanes_under: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        7'(in_lanes_q) + 7'(counted_q) >= 7'(handed))
      else $error("copy scheduler: more hand-offs than copies in the lanes for queue %0d", queue);
    in_lanes_over: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        7'(in_lanes_q) + 7'(counted_q) - 7'(handed) < 7'd64)
      else $error("copy scheduler: copies in the lanes overflow for queue %0d", queue);
    in_lanes_drain: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        drained |-> in_lanes_q == 6'd0)
      else $error("copy scheduler: %0d copies left for queue %0d in idle lanes", in_lanes_q, queue);
`endif
  end

  // Queues granted a copy this cycle, found without the beat count
  always_comb begin
    touched = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      touched = touched | ({16{head_grant[lane]}} & head_hit[lane])
                        | ({16{next_grant[lane]}} & next_hit[lane]);
    end
  end

  // ------------------------------------------------------------------
  // Issue registers
  // ------------------------------------------------------------------

  logic [39:0] head_pointer;
  logic [39:0] next_pointer;
  logic [13:0] head_length;
  logic [13:0] next_length;

  assign head_pointer = place_pointer_q[head_q];
  assign next_pointer = place_pointer_q[next_place];
  assign head_length  = place_length_q[head_q];
  assign next_length  = place_length_q[next_place];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    logic                  valid_q;
    logic                  blocked_q;
    logic                  last_q;
    logic [1:0]            slot_q;
    logic [ENTRY_BITS-1:0] entry_q;
    logic [39:0]           pointer_q;
    logic [13:0]           length_q;
    logic [5:0]            seq_q;
    logic                  head_last;
    logic                  next_last;

    assign head_last = remaining_q[head_q][lane] == 6'd1;
    assign next_last = remaining_q[next_place][lane] == 6'd1;

    // No issue follows a tunneled copy in the next cycle, so the lane
    // takes at most one beat a cycle.
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q   <= 1'b0;
        blocked_q <= 1'b0;
      end else begin
        valid_q   <= grant[lane];
        blocked_q <= grant[lane] & grant_tunnel[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (head_pick[lane]) begin
        entry_q   <= head_entry[lane];
        slot_q    <= place_slot_q[head_q][lane];
        last_q    <= head_last;
        pointer_q <= head_pointer;
        length_q  <= head_length;
      end else begin
        entry_q   <= next_entry[lane];
        slot_q    <= place_slot_q[next_place][lane];
        last_q    <= next_last;
        pointer_q <= next_pointer;
        length_q  <= next_length;
      end
      seq_q <= seq_number[lane];
    end

    assign issue_valid[lane]            = valid_q;
    assign issue_queue[lane]            = entry_q[ENTRY_QUEUE_HIGH -: 4];
    assign issue_tunnel[lane]           = entry_q[ENTRY_TUNNEL];
    assign blocked[lane]                = blocked_q;
    assign iss_valid[lane]              = valid_q;
    assign iss_slot[2 * lane +: 2]      = slot_q;
    assign iss_last[lane]               = last_q;
    assign iss_entry[128 * lane +: 128] = {entry_q, ENTRY_LOW'(0)};
    assign iss_pointer[40 * lane +: 40] = pointer_q;
    assign iss_length[14 * lane +: 14]  = length_q;
    assign iss_seq[6 * lane +: 6]       = seq_q;
  end


  // ------------------------------------------------------------------
  // Head packet done
  // ------------------------------------------------------------------

  // The head place frees once every lane has issued its copies and the
  // header has left the stage, or once a configuration write is done.
  logic head_done;

  always_comb begin
    head_done = used_q[head_q] & ~config_q[head_q] & grouped_q[head_q] & staged_q[head_q];
    for (int lane = 0; lane < LANES; lane++) begin
      head_done = head_done & ((remaining_q[head_q][lane] == 6'd0)
                               | (remaining_q[head_q][lane] == 6'd1 & head_grant[lane]));
    end
  end

  assign advance = head_done | (used_q[head_q] & config_q[head_q] & config_done);

  // ------------------------------------------------------------------
  // Place state
  // ------------------------------------------------------------------

  // The written flags of a place are cleared when it frees rather than
  // when it is taken, so the late entry decision does not reach them.
  always_comb begin
    written_kept = written_q;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_write[lane]) begin
        written_kept[oldest][lane] = 1'b1;
      end
    end
  end

  always_comb begin
    used_next      = used_q;
    config_next    = config_q;
    grouped_next   = grouped_q;
    staged_next    = staged_q;
    started_next   = started_q;
    written_next   = written_kept;
    copies_next    = copies_q;
    remaining_next = remaining_q;
    mask_next      = mask_q;

    if (advance) begin
      used_next[head_q]    = 1'b0;
      written_next[head_q] = '0;
    end
    if (allocate) begin
      used_next[tail_q]    = 1'b1;
      config_next[tail_q]  = source.kind == KIND_CONFIG;
      grouped_next[tail_q] = 1'b0;
      staged_next[tail_q]  = 1'b0;
      started_next[tail_q] = 1'b0;
    end
    if (|head_grant) begin
      started_next[head_q] = 1'b1;
    end
    if (|next_grant) begin
      started_next[next_place] = 1'b1;
    end
    if (group_land_q) begin
      grouped_next[group_place_q] = 1'b1;
      mask_next[group_place_q]    = group_row.queue_mask;
    end
    if (stage_release) begin
      staged_next[oldest] = 1'b1;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (head_grant[lane]) begin
        remaining_next[head_q][lane] = remaining_q[head_q][lane] - 6'd1;
      end
      if (next_grant[lane]) begin
        remaining_next[next_place][lane] = remaining_q[next_place][lane] - 6'd1;
      end
      if (group_land_q) begin
        remaining_next[group_place_q][lane] = land_copies[lane];
        copies_next[group_place_q][lane]    = land_copies[lane] != 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q    <= 2'd0;
      tail_q    <= 2'd0;
      used_q    <= 4'd0;
      config_q  <= 4'd0;
      grouped_q <= 4'd0;
      staged_q  <= 4'd0;
      started_q <= 4'd0;
      for (int place = 0; place < 4; place++) begin
        written_q[place] <= '0;
        copies_q[place]  <= '0;
        for (int lane = 0; lane < LANES; lane++) begin
          remaining_q[place][lane] <= 6'd0;
        end
      end
    end else begin
      head_q         <= head_q + 2'(advance);
      tail_q         <= tail_q + 2'(allocate);
      used_q         <= used_next;
      config_q       <= config_next;
      grouped_q      <= grouped_next;
      staged_q       <= staged_next;
      started_q      <= started_next;
      written_q      <= written_next;
      copies_q       <= copies_next;
      remaining_q    <= remaining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_free_q      <= 1'b1;
      config_waiting_q <= 1'b0;
    end else begin
      tail_free_q      <= ~used_next[tail_q + 2'(allocate)];
      config_waiting_q <= |(used_next & config_next);
    end
  end

  // A free tail place takes every offered descriptor, and keeps the one
  // of the cycle in which it is taken.
  always_ff @(posedge clk) begin
    mask_q <= mask_next;
    if (offered & tail_free_q) begin
      place_pointer_q[tail_q] <= source.pointer;
      place_length_q[tail_q]  <= source.length;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_write[lane]) begin
        place_slot_q[oldest][lane] <= slot_pick[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Row order
  // ------------------------------------------------------------------

  // A packet none of whose queues has a copy in the lanes or in an
  // earlier packet waits for no earlier copy, so it may issue in row
  // order. The flag of a place is held from the packet's first grant in
  // any lane, so every lane of the packet goes the same way. Until its
  // group row lands the place has no rows to read, and the flag follows
  // the new mask by the cycle in which the first row lands.
  logic [3:0]  packet_held;
  logic [15:0] earlier_mask [4];

  assign packet_held = used_q & grouped_q & ~config_q;

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      earlier_mask[place] = '0;
      for (int other = 0; other < 4; other++) begin
        if (packet_held[other] && 2'(other - head_q) < 2'(place - head_q)) begin
          earlier_mask[place] = earlier_mask[place] | mask_q[other];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 4'd0;
    end else begin
      for (int place = 0; place < 4; place++) begin
        if (!started_next[place]) begin
          free_q[place] <= ~|(mask_q[place] & (busy | earlier_mask[place]));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Head and next places
  // ------------------------------------------------------------------

  logic [1:0] head_after;
  logic [1:0] later_place;
  logic       head_left;
  logic       next_left;
  logic       land_some;
  logic       head_counted;
  logic       next_counted;
  logic       head_open_stay;
  logic       head_open_moved;
  logic       head_open_next;

  assign head_after  = head_q + 2'(advance);
  assign later_place = head_q + 2'd2;

  // Both outcomes of the advance are prepared, the remaining counts of
  // the head and next places being compared before the late grants. A
  // packet taken into the next place in this cycle is seen as closed
  // for one cycle, which is harmless because no packet can follow it
  // yet, and keeps the entry decision out of this path.
  always_comb begin
    head_left = 1'b0;
    next_left = 1'b0;
    land_some = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_left = head_left | ~(remaining_q[head_q][lane] == 6'd0
                                | (remaining_q[head_q][lane] == 6'd1 & head_grant[lane]));
      next_left = next_left | ~(remaining_q[next_place][lane] == 6'd0
                                | (remaining_q[next_place][lane] == 6'd1 & next_grant[lane]));
      land_some = land_some | (land_copies[lane] != 6'd0);
    end
  end

  assign head_counted    = group_land_q & (group_place_q == head_q);
  assign next_counted    = group_land_q & (group_place_q == next_place);
  assign head_open_stay  = used_q[head_q]
                           & (head_counted ? land_some : ~grouped_q[head_q] | head_left);
  assign head_open_moved = used_q[next_place]
                           & (next_counted ? land_some : ~grouped_q[next_place] | next_left);
  assign head_open_next  = advance ? head_open_moved : head_open_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_written_q <= '0;
      next_written_q <= '0;
      head_open_q    <= 1'b0;
    end else begin
      head_written_q <= advance ? written_kept[next_place] : written_kept[head_q];
      next_written_q <= advance ? written_kept[later_place] : written_kept[next_place];
      head_open_q    <= head_open_next;
    end
  end

  always_ff @(posedge clk) begin
    head_mask_q <= mask_next[head_after];
  end

  // Packets in places that have not issued a copy still count against
  // the 256 headers that may wait.
  always_comb begin
    unstarted = 3'd0;
    for (int place = 0; place < 4; place++) begin
      unstarted = unstarted + {2'd0, used_q[place] & ~started_q[place]};
    end
  end

endmodule
