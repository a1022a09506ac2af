// ------------------------------------------------------------------
// barinas_mre.sv
// Barinas-MRE top level
// ------------------------------------------------------------------

module barinas_mre #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Header stream
  input  logic                 hdr_valid,
  output logic                 hdr_ready,
  input  logic [511:0]         hdr_data,
  input  logic [63:0]          hdr_desc,

  // Copy streams
  output logic [LANES-1:0]     cp_valid,
  input  logic [LANES-1:0]     cp_ready,
  output logic [512*LANES-1:0] cp_data,
  output logic [68*LANES-1:0]  cp_desc,

  // Credits
  input  logic [31:0]          cr_count,
  output logic                 cr_active,

  // Scan
  input  logic                 scan_en,
  input  logic [31:0]          scan_in,
  output logic [31:0]          scan_out
);

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  logic             rst;
  logic             rst_input_q;
  logic             rst_header_q;
  logic             rst_scheduler_q;
  logic             rst_config_q;
  logic             rst_credit_q;
  logic [LANES-1:0] rst_lane_q;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  always_ff @(posedge clk) begin
    rst_input_q     <= rst;
    rst_header_q    <= rst;
    rst_scheduler_q <= rst;
    rst_config_q    <= rst;
    rst_credit_q    <= rst;
    rst_lane_q      <= {LANES{rst}};
  end

  // ------------------------------------------------------------------
  // Arrival
  // ------------------------------------------------------------------

  logic         accept;
  logic [511:0] accept_data;
  logic [63:0]  accept_desc;
  logic         write_slot;
  logic [7:0]   write_row;
  logic [7:0]   head_row_next;
  logic [8:0]   waiting;
  logic         queue_empty;
  logic [63:0]  queue_desc;
  logic         pop;
  logic         header_read;
  logic [2:0]   unstarted;
  logic [511:0] header_data;

  input_stage u_input_stage (
    .clk         (clk),
    .rst         (rst_input_q),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_desc    (hdr_desc),
    .accept      (accept),
    .accept_data (accept_data),
    .accept_desc (accept_desc),
    .waiting     (waiting),
    .unstarted   (unstarted),
    .write_slot  (write_slot)
  );

  header_store u_header_store (
    .clk           (clk),
    .rst           (rst_header_q),
    .write         (accept),
    .write_data    (accept_data),
    .write_row     (write_row),
    .pop           (pop),
    .read          (header_read),
    .head_row_next (head_row_next),
    .waiting       (waiting),
    .empty         (queue_empty),
    .read_data     (header_data)
  );

  descriptor_store u_descriptor_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (accept),
    .write_row     (write_row),
    .write_desc    (accept_desc),
    .head_row_next (head_row_next),
    .head_desc     (queue_desc)
  );

  // ------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------

  logic                 group_read;
  logic [7:0]           group_addr;
  logic [63:0]          group_data;
  logic                 group_write;
  logic [7:0]           group_write_addr;
  logic [63:0]          group_write_data;

  logic [LANES-1:0]     edit_read;
  logic [8*LANES-1:0]   edit_row;
  logic [128*LANES-1:0] edit_data;
  logic [LANES-1:0]     edit_write;
  logic [7:0]           edit_write_row;
  logic [127:0]         edit_write_data;

  group_table u_group_table (
    .clk         (clk),
    .read        (group_read),
    .read_group  (group_addr),
    .read_data   (group_data),
    .write       (group_write),
    .write_group (group_write_addr),
    .write_data  (group_write_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_edit_bank
    edit_bank u_bank (
      .clk        (clk),
      .read       (edit_read[lane]),
      .read_row   (edit_row[8 * lane +: 8]),
      .read_data  (edit_data[128 * lane +: 128]),
      .write      (edit_write[lane]),
      .write_row  (edit_write_row),
      .write_data (edit_write_data)
    );
  end

  // ------------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------------

  logic [LANES-1:0]     slot_wr_en;
  logic [2*LANES-1:0]   slot_wr_index;
  logic [511:0]         slot_wr_data;
  logic [4*LANES-1:0]   slot_release;
  logic [LANES-1:0]     iss_ready;
  logic [LANES-1:0]     iss_valid;
  logic [2*LANES-1:0]   iss_slot;
  logic [LANES-1:0]     iss_last;
  logic [128*LANES-1:0] iss_entry;
  logic [40*LANES-1:0]  iss_pointer;
  logic [14*LANES-1:0]  iss_length;
  logic [6*LANES-1:0]   iss_seq;
  logic [47:0]          enough;
  logic [63:0]          take;
  logic [15:0]          touched;
  logic                 config_pending;
  logic [511:0]         config_header;
  logic                 config_done;
  logic [LANES-1:0]     lane_idle;
  logic [16*LANES-1:0]  lane_done;

  copy_scheduler #(
    .LANES (LANES)
  ) u_copy_scheduler (
    .clk            (clk),
    .rst            (rst_scheduler_q),
    .scan_en        (scan_en),
    .write_slot     (write_slot),
    .arrive         (accept),
    .arrive_desc    (accept_desc),
    .queue_empty    (queue_empty),
    .queue_desc     (queue_desc),
    .pop            (pop),
    .header_read    (header_read),
    .unstarted      (unstarted),
    .header_data    (header_data),
    .group_read     (group_read),
    .group_addr     (group_addr),
    .group_data     (group_data),
    .edit_read      (edit_read),
    .edit_row       (edit_row),
    .edit_data      (edit_data),
    .slot_wr_en     (slot_wr_en),
    .slot_wr_index  (slot_wr_index),
    .slot_wr_data   (slot_wr_data),
    .slot_release   (slot_release),
    .lane_idle      (lane_idle),
    .lane_done      (lane_done),
    .iss_ready      (iss_ready),
    .iss_valid      (iss_valid),
    .iss_slot       (iss_slot),
    .iss_last       (iss_last),
    .iss_entry      (iss_entry),
    .iss_pointer    (iss_pointer),
    .iss_length     (iss_length),
    .iss_seq        (iss_seq),
    .enough         (enough),
    .take           (take),
    .touched        (touched),
    .config_pending (config_pending),
    .config_header  (config_header),
    .config_done    (config_done)
  );

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  logic             tpl_wr_en;
  logic [5:0]       tpl_wr_addr;
  logic [255:0]     tpl_wr_data;
  logic [47:0]      src_mac;

  config_writer #(
    .LANES (LANES)
  ) u_config_writer (
    .clk         (clk),
    .rst         (rst_config_q),
    .pending     (config_pending),
    .header      (config_header),
    .done        (config_done),
    .iss_valid   (iss_valid),
    .lane_idle   (lane_idle),
    .group_write (group_write),
    .group_addr  (group_write_addr),
    .group_data  (group_write_data),
    .edit_write  (edit_write),
    .edit_row    (edit_write_row),
    .edit_data   (edit_write_data),
    .tpl_wr_en   (tpl_wr_en),
    .tpl_wr_addr (tpl_wr_addr),
    .tpl_wr_data (tpl_wr_data),
    .src_mac     (src_mac)
  );

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  credit_counters #(
    .LANES (LANES)
  ) u_credit_counters (
    .clk       (clk),
    .rst       (rst_credit_q),
    .cr_count  (cr_count),
    .cr_active (cr_active),
    .take      (take),
    .touched   (touched),
    .enough    (enough)
  );

  // ------------------------------------------------------------------
  // Copy lanes
  // ------------------------------------------------------------------

  // Every lane sees the registered last-beat pulses of all lanes and
  // counts those of the others in its own emit counters. The scheduler
  // counts them all against its issues.
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    copy_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_copy_lane (
      .clk             (clk),
      .rst             (rst_lane_q[lane]),
      .scan_en         (scan_en),
      .slot_wr_en      (slot_wr_en[lane]),
      .slot_wr_index   (slot_wr_index[2 * lane +: 2]),
      .slot_wr_data    (slot_wr_data),
      .slot_release    (slot_release[4 * lane +: 4]),
      .iss_ready       (iss_ready[lane]),
      .iss_valid       (iss_valid[lane]),
      .iss_slot        (iss_slot[2 * lane +: 2]),
      .iss_last        (iss_last[lane]),
      .iss_entry       (iss_entry[128 * lane +: 128]),
      .iss_pointer     (iss_pointer[40 * lane +: 40]),
      .iss_length      (iss_length[14 * lane +: 14]),
      .iss_seq         (iss_seq[6 * lane +: 6]),
      .done            (lane_done[16 * lane +: 16]),
      .peer_done       (lane_done),
      .tpl_wr_en       (tpl_wr_en),
      .tpl_wr_addr     (tpl_wr_addr),
      .tpl_wr_data     (tpl_wr_data),
      .src_mac         (src_mac),
      .idle            (lane_idle[lane]),
      .cp_valid        (cp_valid[lane]),
      .cp_ready        (cp_ready[lane]),
      .cp_data         (cp_data[512 * lane +: 512]),
      .cp_desc         (cp_desc[68 * lane +: 68])
    );
  end

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // The chains are stitched in the layout flow.
  assign scan_out = 32'd0;

endmodule
