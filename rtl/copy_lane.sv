// ------------------------------------------------------------------
// copy_lane.sv
// Copy lane: rotator, field editor, outer header
// ------------------------------------------------------------------

module copy_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                slot_wr_en,
  input  logic [1:0]          slot_wr_index,
  input  logic [511:0]        slot_wr_data,
  output logic [3:0]          slot_release,

  output logic                iss_ready,
  input  logic                iss_valid,
  input  logic [1:0]          iss_slot,
  input  logic                iss_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        iss_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [39:0]         iss_pointer,
  input  logic [13:0]         iss_length,
  input  logic [5:0]          iss_seq,

  output logic [15:0]         done,
  input  logic [16*LANES-1:0] peer_done,

  input  logic                tpl_wr_en,
  input  logic [5:0]          tpl_wr_addr,
  input  logic [255:0]        tpl_wr_data,
  input  logic [47:0]         src_mac,
  output logic                idle,

  output logic                cp_valid,
  input  logic                cp_ready,
  output logic [511:0]        cp_data,
  output logic [67:0]         cp_desc
);

  localparam logic [1:0] VLAN_PUSH = 2'd1;
  localparam logic [1:0] VLAN_POP  = 2'd2;

  // Copy as issued, edit entry bits [127:26] first
  typedef struct packed {
    logic [3:0]  egress_queue;
    logic [1:0]  vlan_op;
    logic        tunnel;
    logic        route;
    logic [15:0] vlan_tci;
    logic [47:0] next_hop_mac;
    logic [5:0]  tunnel_index;
    logic [23:0] vni;
    logic [39:0] pointer;
    logic [13:0] length;
    logic [5:0]  seq;
    logic [1:0]  slot;
    logic        last;
  } copy_t;

  // Port descriptor, cp_desc layout
  typedef struct packed {
    logic [39:0] pointer;
    logic [13:0] length;
    logic [3:0]  egress_queue;
    logic [6:0]  bytes;
    logic        first;
    logic        last;
    logic        tunneled;
  } desc_t;

  // One beat in the rotate stage
  typedef struct packed {
    logic [1:0]  slot;
    logic [5:0]  amount;
    logic        plain;
    logic        outer;
    logic        inner;
    logic [1:0]  vlan_op;
    logic        route;
    logic [15:0] vlan_tci;
    logic [47:0] next_hop_mac;
    logic [23:0] vni;
    logic [5:0]  tunnel_index;
    logic [15:0] total_length;
    logic [15:0] udp_length;
    logic        release_slot;
    logic [5:0]  seq;
    desc_t       desc;
  } beat_t;

  // -- Stage control ------------------------------------------------
  // All stages move on run, a register that only allows a push into the
  // output when the output register and skid buffer can hold it without
  // a hand-off. An empty stage takes its predecessor's beat regardless.

  logic  run;
  logic  push;
  logic  take_finish;
  logic  take_rotate;

  logic  waiting_valid;
  copy_t waiting;
  logic  spare0_valid;
  copy_t spare0;
  logic  spare1_valid;
  copy_t spare1;
  logic  issue_valid;
  logic  issue_beat;
  copy_t issue;
  logic  rotate_valid;
  beat_t rotate;
  logic  finish_valid;

  logic [1:0] occupancy;

  assign push        = run && finish_valid;
  assign take_finish = run || !finish_valid;
  assign take_rotate = take_finish || !rotate_valid;

  // -- Issue front --------------------------------------------------
  // A tunneled copy stays in the issue stage for its two beats. A copy
  // that arrives while the stage cannot move waits in the waiting register,
  // then in spare0 and spare1, and copies leave them in arrival order. The
  // spares let a lane run two cycles behind the others after hand-overs
  // between lanes. A full front would drop iss_ready and so stop issue to
  // every lane.

  copy_t arriving;
  logic  issue_last_beat;
  logic  issue_free;
  logic  issue_load;
  logic  waiting_load;
  logic  spare0_load;
  logic  spare1_load;

  assign arriving        = {iss_entry[127:26], iss_pointer, iss_length, iss_seq, iss_slot, iss_last};
  assign issue_last_beat = !issue.tunnel || issue_beat;
  assign issue_free      = !issue_valid || (issue_last_beat && take_rotate);
  assign issue_load      = issue_free && (waiting_valid || iss_valid);
  assign waiting_load    = spare0_valid ? issue_free
                         : iss_valid && (waiting_valid ? issue_free : !issue_free);

  // No issue comes while spare1 is full, so the terms under spare1_valid
  // leave out iss_valid.
  assign spare0_load     = spare1_valid ? issue_free
                         : iss_valid && (spare0_valid ? issue_free : waiting_valid && !issue_free);
  assign spare1_load     = iss_valid && spare0_valid && !issue_free;

  logic waiting_clk;
  logic spare0_clk;
  logic spare1_clk;
  logic issue_clk;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  clock_gate u_spare0_gate (
    .clk         (clk),
    .enable      (spare0_load),
    .test_enable (scan_en),
    .gated_clk   (spare0_clk)
  );

  clock_gate u_spare1_gate (
    .clk         (clk),
    .enable      (spare1_load),
    .test_enable (scan_en),
    .gated_clk   (spare1_clk)
  );

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting <= spare0_valid ? spare0 : arriving;
  end

  always_ff @(posedge spare0_clk) begin
    spare0 <= spare1_valid ? spare1 : arriving;
  end

  always_ff @(posedge spare1_clk) begin
    spare1 <= arriving;
  end

  always_ff @(posedge issue_clk) begin
    issue <= waiting_valid ? waiting : arriving;
  end

  // -- Next state of the stage valids -------------------------------

  logic waiting_valid_next;
  logic spare0_valid_next;
  logic spare1_valid_next;
  logic issue_valid_next;
  logic issue_beat_next;
  logic issue_tunnel_next;
  logic rotate_valid_next;
  logic finish_valid_next;
  logic run_next;

  assign waiting_valid_next = spare0_valid
                            || (waiting_valid ? (!issue_free || iss_valid) : (iss_valid && !issue_free));
  assign spare0_valid_next  = spare1_valid
                            || (spare0_valid ? (!issue_free || iss_valid)
                                             : (iss_valid && waiting_valid && !issue_free));
  assign spare1_valid_next  = spare1_valid ? !issue_free : (iss_valid && spare0_valid && !issue_free);
  assign issue_valid_next   = issue_free ? (waiting_valid || iss_valid) : 1'b1;
  assign issue_beat_next    = !issue_free && (issue_beat || take_rotate);
  assign issue_tunnel_next  = !issue_free ? issue.tunnel
                            : waiting_valid ? waiting.tunnel
                            : iss_entry[121];
  assign rotate_valid_next  = take_rotate ? issue_valid : rotate_valid;
  assign finish_valid_next  = take_finish ? rotate_valid : finish_valid;
  assign run_next           = {1'b0, occupancy} + 3'(push) <= 3'd2;

  // -- Issue ready --------------------------------------------------
  // iss_ready in cycle t admits a copy captured at the end of t+1. It is
  // raised when the front holds at most three copies at that capture even
  // if the issue stage does not move then. The copy that may arrive in t is
  // counted, except right after a tunneled copy, when none can come.

  logic       take_rotate_next;
  logic       issue_leave_next;
  logic       arrival_next;
  logic [2:0] front_next;
  logic       iss_ready_next;

  assign take_rotate_next = run_next || !finish_valid_next || !rotate_valid_next;
  assign issue_leave_next = issue_valid_next && (!issue_tunnel_next || issue_beat_next) && take_rotate_next;
  assign arrival_next     = iss_ready && !(iss_valid && iss_entry[121]);
  assign front_next       = 3'(issue_valid_next) + 3'(waiting_valid_next)
                          + 3'(spare0_valid_next) + 3'(spare1_valid_next);
  assign iss_ready_next   = front_next + 3'(arrival_next) <= 3'd3 + 3'(issue_leave_next);

  // -- Control registers --------------------------------------------

  logic [3:0] release_next;

  for (genvar s = 0; s < 4; s++) begin : g_release
    assign release_next[s] = rotate_valid && rotate.release_slot && take_finish && rotate.slot == 2'(s);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      spare0_valid  <= 1'b0;
      spare1_valid  <= 1'b0;
      issue_valid   <= 1'b0;
      issue_beat    <= 1'b0;
      rotate_valid  <= 1'b0;
      finish_valid  <= 1'b0;
      run           <= 1'b0;
      iss_ready     <= 1'b0;
      idle          <= 1'b1;
      slot_release  <= 4'b0000;
    end else begin
      waiting_valid <= waiting_valid_next;
      spare0_valid  <= spare0_valid_next;
      spare1_valid  <= spare1_valid_next;
      issue_valid   <= issue_valid_next;
      issue_beat    <= issue_beat_next;
      rotate_valid  <= rotate_valid_next;
      finish_valid  <= finish_valid_next;
      run           <= run_next;
      iss_ready     <= iss_ready_next;
      idle          <= !waiting_valid_next && !issue_valid_next && !rotate_valid_next
                    && !finish_valid_next && occupancy == 2'd0 && !push;
      slot_release  <= release_next;
    end
  end

`ifndef SYNTHESIS
  // rst is unknown until the synchronizer has sampled rst_n, so the check
  // waits for a known low.
  front_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(iss_valid && issue_valid && waiting_valid && spare0_valid && spare1_valid))
    else $error("lane %0d: issue into a full front", LANE);
`endif

  // -- Tunnel bank --------------------------------------------------
  // The template is read in the cycle before a first tunneled beat enters
  // the rotate stage, and read again in every cycle that beat stays there,
  // because the macro output is only valid after a read.

  logic         read_enable;
  logic [5:0]   read_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] tunnel_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_enable = take_rotate ? issue_valid && issue.tunnel && !issue_beat
                                   : rotate.outer;
  assign read_index  = take_rotate ? issue.tunnel_index : rotate.tunnel_index;

  sram_64x256 u_tunnel_bank (
    .clk   (clk),
    .ce    (tpl_wr_en || read_enable),
    .we    (tpl_wr_en),
    .addr  (tpl_wr_en ? tpl_wr_addr : read_index),
    .wdata (tpl_wr_data),
    .rdata (tunnel_data)
  );

  // -- Issue stage decode -------------------------------------------

  beat_t       decoded;
  logic        push_op;
  logic        pop_op;
  logic        plain;
  logic        outer;
  logic        inner;
  logic [15:0] frame_delta;
  logic [13:0] length_offset;

  assign push_op       = issue.vlan_op == VLAN_PUSH;
  assign pop_op        = issue.vlan_op == VLAN_POP;
  assign plain         = !issue.tunnel;
  assign outer         = issue.tunnel && !issue_beat;
  assign inner         = issue.tunnel && issue_beat;
  assign frame_delta   = push_op ? 16'd4 : pop_op ? 16'hfffc : 16'd0;
  assign length_offset = frame_delta[13:0] + (plain ? 14'd0 : 14'd50);

  always_comb begin
    decoded.slot         = issue.slot;
    decoded.plain        = plain;
    decoded.outer        = outer;
    decoded.inner        = inner;
    decoded.vlan_op      = issue.vlan_op;
    decoded.route        = issue.route;
    decoded.vlan_tci     = issue.vlan_tci;
    decoded.next_hop_mac = issue.next_hop_mac;
    decoded.vni          = issue.vni;
    decoded.tunnel_index = issue.tunnel_index;
    decoded.total_length = {2'b00, issue.length} + (frame_delta + 16'd36);
    decoded.udp_length   = {2'b00, issue.length} + (frame_delta + 16'd16);
    decoded.release_slot = issue.last && !outer;
    decoded.seq          = issue.seq;

    // Output byte p takes header byte p - amount
    if (plain) begin
      decoded.amount = push_op ? 6'd4 : pop_op ? 6'd60 : 6'd0;
    end else if (outer) begin
      decoded.amount = 6'd50;
    end else begin
      decoded.amount = push_op ? 6'd54 : pop_op ? 6'd46 : 6'd50;
    end

    decoded.desc.pointer      = issue.pointer;
    decoded.desc.length       = issue.length + length_offset;
    decoded.desc.egress_queue = issue.egress_queue;
    decoded.desc.first        = !inner;
    decoded.desc.last         = !outer;
    decoded.desc.tunneled     = issue.tunnel;
    if (plain) begin
      decoded.desc.bytes = pop_op ? 7'd60 : 7'd64;
    end else if (outer) begin
      decoded.desc.bytes = 7'd64;
    end else begin
      decoded.desc.bytes = push_op ? 7'd54 : pop_op ? 7'd46 : 7'd50;
    end
  end

  // -- Rotate stage -------------------------------------------------

  logic rotate_clk;
  logic rotate_load;

  assign rotate_load = take_rotate && issue_valid;

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_load),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate <= decoded;
  end

  logic [511:0] header;
  logic [511:0] rotated;
  logic [511:0] edited;

  header_slots u_slots (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (slot_wr_en),
    .write_index  (slot_wr_index),
    .write_data   (slot_wr_data),
    .read_index   (rotate.slot),
    .read_data    (header)
  );

  byte_rotator u_rotator (
    .data_in  (header),
    .amount   (rotate.amount),
    .data_out (rotated)
  );

  field_editor u_editor (
    .header         (header),
    .rotated        (rotated),
    .plain          (rotate.plain),
    .outer          (rotate.outer),
    .inner          (rotate.inner),
    .vlan_op        (rotate.vlan_op),
    .route          (rotate.route),
    .vlan_tci       (rotate.vlan_tci),
    .next_hop_mac   (rotate.next_hop_mac),
    .src_mac        (src_mac),
    .vni            (rotate.vni),
    .template_bytes (tunnel_data[255:32]),
    .total_length   (rotate.total_length),
    .udp_length     (rotate.udp_length),
    .beat           (edited)
  );

  // -- Finish stage -------------------------------------------------

  logic         finish_clk;
  logic         finish_load;
  logic [511:0] finish_data;
  logic         finish_outer;
  logic [5:0]   finish_seq;
  logic [5:0]   finish_seq_before;
  logic [15:0]  finish_select;
  desc_t        finish_desc;
  logic [15:0]  checksum;
  logic [511:0] finished;

  assign finish_load = take_finish && rotate_valid;

  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish_load),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  // The frame pointer is moved past the bytes sent here rather than in the
  // issue stage, where the decode already fills the cycle.
  desc_t rotate_desc;
  logic  short_frame;

  assign short_frame = rotate.plain && rotate.vlan_op == VLAN_PUSH;

  always_comb begin
    rotate_desc         = rotate.desc;
    rotate_desc.pointer = rotate.desc.pointer + (short_frame ? 40'd60 : 40'd64);
  end

  always_ff @(posedge finish_clk) begin
    finish_data  <= edited;
    finish_outer <= rotate.outer;
    finish_seq   <= rotate.seq;
    finish_desc  <= rotate_desc;

    // Order check inputs, ready before the beat reaches the port
    finish_seq_before <= rotate.seq - 6'd1;
    finish_select     <= 16'd1 << rotate.desc.egress_queue;
  end

  ipv4_checksum u_checksum (
    .clk          (finish_clk),
    .header       (tunnel_data[255:96]),
    .total_length (rotate.total_length),
    .checksum     (checksum)
  );

  // Checksum goes to beat bytes 24 and 25
  always_comb begin
    finished = finish_data;
    if (finish_outer) begin
      finished[319:304] = checksum;
    end
  end

  // -- Output -------------------------------------------------------

  lane_output #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_output (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push            (push),
    .beat_data       (finished),
    .beat_desc       (finish_desc),
    .beat_seq        (finish_seq),
    .beat_seq_before (finish_seq_before),
    .beat_select     (finish_select),
    .cp_ready        (cp_ready),
    .cp_valid        (cp_valid),
    .cp_data         (cp_data),
    .cp_desc         (cp_desc),
    .done            (done),
    .peer_done       (peer_done),
    .occupancy       (occupancy)
  );

endmodule
