// ------------------------------------------------------------------
// tb_barinas_mre.sv
// Self-checking top-level testbench of Barinas-MRE
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tb_barinas_mre;

  import mre_model_pkg::*;
  import mre_bench_pkg::*;

  // ================================================================
  // Clock and reset
  // ================================================================

  real  period_ns = 0.909;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // ================================================================
  // Design under test
  // ================================================================

  logic                 hdr_valid = 1'b0;
  logic                 hdr_ready;
  logic [511:0]         hdr_data  = '0;
  logic [63:0]          hdr_desc  = '0;
  logic [LANES-1:0]     cp_valid;
  logic [LANES-1:0]     cp_ready  = '0;
  logic [512*LANES-1:0] cp_data;
  logic [68*LANES-1:0]  cp_desc;
  logic [31:0]          cr_count  = '0;
  logic                 cr_active;
  logic                 scan_en   = 1'b0;
  logic [31:0]          scan_in   = '0;
  logic [31:0]          scan_out;

  barinas_mre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_desc  (hdr_desc),
    .cp_valid  (cp_valid),
    .cp_ready  (cp_ready),
    .cp_data   (cp_data),
    .cp_desc   (cp_desc),
    .cr_count  (cr_count),
    .cr_active (cr_active),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit checks_on = 1'b0;

  mre_port_checks #(.LANES(LANES)) u_port_checks (
    .clk       (clk),
    .enable    (checks_on),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .cp_valid  (cp_valid),
    .cp_ready  (cp_ready),
    .cp_data   (cp_data),
    .cp_desc   (cp_desc),
    .cr_active (cr_active)
  );

  // ================================================================
  // Bench state
  // ================================================================

  mre_random        stimulus;
  mre_random        port_random;
  mre_stimulus      gen;
  mre_scoreboard    board;
  mre_queue_manager manager;

  string   test_name       = "";
  int      seed            = 1;
  int      watchdog_cycles = 60000;

  int      header_gap_percent = 0;
  bit      header_taken       = 1'b0;
  int      ready_low_run      = 0;

  int      ready_percent [LANES];
  int      drop_percent  [LANES];
  int      stall_left    [LANES];
  bit      ready_last    [LANES];
  int      handoffs      [LANES];

  int      first_valid_cycle  = -1;
  int      lane_first_valid   [LANES];
  logic [QUEUES-1:0] watched_queues = '1;
  bit      in_reset_seen      = 1'b0;
  int      resets_seen        = 0;
  int      reset_accepts      = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      ready_percent[l]    = 100;
      drop_percent[l]     = 0;
      stall_left[l]       = 0;
      ready_last[l]       = 1'b1;
      handoffs[l]         = 0;
      lane_first_valid[l] = -1;
    end
  end

  // ================================================================
  // Monitor
  // ================================================================

  always @(posedge clk) begin
    bench_cycle++;
    if (checks_on) begin

      // header handshake
      if (hdr_valid && hdr_ready === 1'b1) begin
        void'(board.accept(hdr_data, hdr_desc, bench_cycle));
        header_taken = 1'b1;
      end
      if (cr_active === 1'b1 && in_reset_seen && hdr_valid) begin
        if (hdr_ready === 1'b1)
          reset_accepts++;
        else
          bench_fail("header offered across reset not accepted in the first cycle out of reset");
      end
      ready_low_run = (hdr_ready === 1'b1) ? 0 : ready_low_run + 1;

      // copy handoffs
      for (int l = 0; l < LANES; l++) begin
        copy_desc_t desc;
        beat_t      data;
        desc = cp_desc[68 * l +: 68];
        data = cp_data[512 * l +: 512];
        if (cp_valid[l] === 1'b1 && desc[2] === 1'b1 && watched_queues[desc[13:10]] === 1'b1) begin
          if (first_valid_cycle < 0)
            first_valid_cycle = bench_cycle;
          if (lane_first_valid[l] < 0)
            lane_first_valid[l] = bench_cycle;
        end
        if (cp_valid[l] === 1'b1 && cp_ready[l]) begin
          handoffs[l]++;
          if ($isunknown(desc)) begin
            bench_fail($sformatf("lane %0d handed off a beat with unknown descriptor bits", l));
          end
          else begin
            board.beat(l, data, desc, bench_cycle);
            manager.receive(l, int'(desc[13:10]), desc[2], desc[1]);
          end
        end
      end

      // reset of the block
      if (cr_active !== 1'b1) begin
        if (!in_reset_seen) begin
          board.block_in_reset();
          manager.block_in_reset();
          resets_seen++;
        end
        in_reset_seen = 1'b1;
      end
      else begin
        in_reset_seen = 1'b0;
      end
    end

    if (bench_cycle >= watchdog_cycles) begin
      bench_fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      end_run();
    end
    if (bench_errors >= 20)
      end_run();
  end

  // ================================================================
  // Drivers: header stream, copy ready, credits
  // ================================================================

  function automatic bit next_ready(int lane);
    bit ready;
    if (stall_left[lane] > 0) begin
      stall_left[lane]--;
      ready = 1'b0;
    end
    else if (drop_percent[lane] > 0) begin
      ready = !ready_last[lane] ? 1'b1 : !port_random.chance(drop_percent[lane]);
    end
    else begin
      ready = port_random.chance(ready_percent[lane]);
    end
    ready_last[lane] = ready;
    return ready;
  endfunction

  always @(negedge clk) begin
    if (hdr_valid && header_taken)
      hdr_valid = 1'b0;
    header_taken = 1'b0;
    if (!hdr_valid && gen.headers.size() > 0 && !port_random.chance(header_gap_percent)) begin
      header_t next;
      next      = gen.headers.pop_front();
      hdr_data  = next.data;
      hdr_desc  = next.desc;
      hdr_valid = 1'b1;
    end

    for (int l = 0; l < LANES; l++)
      cp_ready[l] = next_ready(l);

    cr_count = checks_on ? manager.step(cr_active === 1'b1, port_random) : '0;
  end

  // ================================================================
  // Run control
  // ================================================================

  // Tests act a quarter cycle after the edge, between monitor and drivers
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic void figure_real(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic void figure_int(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // The last line printed is the verdict, so a second call, or any
  // code still running in the same time step, prints nothing more
  bit run_over = 1'b0;

  function automatic void end_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("bench: %0d copies outstanding", board.outstanding());
      board.report_outstanding(8);
      $display("BENCH FAIL %0d errors in test %s", bench_errors, test_name);
    end
    $finish;
  endfunction

  task automatic bring_up();
    rst_n = 1'b0;
    tick(5);
    checks_on = 1'b1;
    tick(5);
    rst_n = 1'b1;
    for (int c = 0; c < 10 && cr_active !== 1'b1; c++)
      tick();
  endtask

  task automatic reset_block(int cycles);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
    for (int c = 0; c < 10 && cr_active !== 1'b1; c++)
      tick();
    if (cr_active !== 1'b1)
      bench_fail("cr_active did not rise after reset");
  endtask

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit; c++) begin
      tick();
      if (gen.headers.size() == 0 && !hdr_valid && board.outstanding() == 0 && cp_valid === '0)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 4)
        return;
    end
    bench_fail($sformatf("%0d copies and %0d headers outstanding after %0d cycles",
                         board.outstanding(), gen.headers.size() + hdr_valid, limit));
    board.report_outstanding(8);
  endtask

  task automatic wait_accepted(int packets, int limit);
    for (int c = 0; c < limit && board.packets < packets; c++)
      tick();
    if (board.packets < packets)
      bench_fail($sformatf("header %0d not accepted within %0d cycles", packets, limit));
  endtask

  function automatic void ample_credits();
    for (int q = 0; q < QUEUES; q++) begin
      manager.set_capacity(q, 200);
      manager.set_drain(q, 100, 64);
    end
  endfunction

  function automatic void all_ready();
    for (int l = 0; l < LANES; l++) begin
      ready_percent[l] = 100;
      drop_percent[l]  = 0;
      stall_left[l]    = 0;
    end
  endfunction

  // ================================================================
  // Throughput
  // ================================================================

  // Back-to-back packets to the given groups in turn, copies a cycle
  // measured over the packets after a warm-up
  task automatic measure_rate(int groups [$], int packets, int warm_up, int measured,
                              output real rate);
    int base;
    wait_idle(3000);
    base = board.packets;
    for (int p = 0; p < packets; p++)
      gen.send_random_data(groups[p % groups.size()]);
    wait_idle(packets * 12 + 500);
    rate = board.rate(base + warm_up, measured);
  endtask

  task automatic test_workload();
    int  groups [$];
    int  base;
    real rate;
    ample_credits();
    bring_up();
    gen.write_tables_base(TEMPLATES);
    for (int i = 0; i < 12; i++) begin
      gen.define_lane_group(16 + i, 20 * i, 3 * stimulus.range(1, 3), 100);
      groups.push_back(16 + i);
    end
    wait_idle(3000);
    tick(100);
    base = board.packets;
    for (int p = 0; p < 400; p++)
      gen.send_random_data(groups[stimulus.below(groups.size())]);
    wait_idle(6000);
    rate = board.rate(base + 40, 320);
    figure_real("tunneled_copies_per_cycle", rate);
    figure_real("workload_start_ns", real'(board.packet_first[base + 40]) * period_ns);
    figure_real("workload_end_ns", real'(board.packet_first[base + 360]) * period_ns);
  endtask

  task automatic test_untunneled();
    int  picks [$];
    real rate;
    ample_credits();
    bring_up();
    gen.write_tables_base(8);
    for (int i = 0; i < 8; i++)
      gen.define_lane_group(40 + i, 8 * i, 6, 0);
    for (int p = 0; p < 400; p++)
      picks.push_back(40 + stimulus.below(8));
    tick(100);
    measure_rate(picks, 400, 40, 320, rate);
    figure_real("untunneled_copies_per_cycle", rate);
  endtask

  localparam int FIRST_COPY_LIMIT = 12;
  localparam int LAST_GAP         = 5;
  localparam int HELD_QUEUE       = 12;

  task automatic test_latency();
    logic [127:0] entries [$];
    int           groups  [$];
    int           worst;
    ample_credits();
    bring_up();
    gen.write_tables_base(8);
    gen.define_random_group(70, 0, 1, 0, 0);
    gen.define_random_group(71, 10, 1, 2, 100);
    gen.define_random_group(72, 20, 3, 1, 50);
    gen.define_random_group(73, 30, 6, 0, 100);
    gen.define_random_group(74, 40, 6, 0, 0);
    groups = '{70, 71, 72, 73, 74};
    wait_idle(3000);
    tick(100);
    worst = 0;
    for (int i = 0; i < 15; i++) begin
      int base;
      int latency;
      base              = board.packets;
      first_valid_cycle = -1;
      gen.send_random_data(groups[i % groups.size()]);
      wait_accepted(base + 1, 50);
      wait_idle(300);
      latency = first_valid_cycle - board.packet_accept[base];
      if (first_valid_cycle < 0)
        bench_fail($sformatf("packet %0d shows no first beat", base));
      else if (latency > worst)
        worst = latency;
      tick(20);
    end
    figure_int("first_copy_latency_cycles", worst);

    // Groups for the cases below, defined after the single packets so that
    // those draw the same stimulus as before
    entries = '{gen.random_entry(HELD_QUEUE, 0)};
    gen.define_group(75, 50, 1, 0, entries);
    for (int lane = 0; lane < LANES; lane++) begin
      entries.delete();
      for (int k = 0; k < 3; k++)
        entries.push_back(gen.random_entry(13 + k, 0));
      gen.define_group(76 + lane, 60 + 5 * lane, 3, lane, entries);
      entries.delete();
      for (int k = 0; k < 12; k++)
        entries.push_back(gen.random_entry(k, 0));
      gen.define_group(79 + lane, 80 + 10 * lane, 12, lane, entries);
      entries.delete();
      for (int k = 0; k < 12; k++)
        entries.push_back(gen.random_entry(k == lane ? HELD_QUEUE : k, 0));
      gen.define_group(82 + lane, 120 + 10 * lane, 12, 0, entries);
    end
    wait_idle(3000);
    tick(50);

    latency_behind_packet();
    latency_held_queue();
  endtask

  // A group of three to queues 13 to 15, one copy a lane, then a group of
  // twelve to queues 0 to 11 with the same start lane. The second header is
  // offered 0 to LAST_GAP cycles after the first handshake. The packets
  // share no queue and every lane is ready, so the bound applies.
  task automatic latency_behind_packet();
    int worst;
    int over;
    worst          = 0;
    over           = 0;
    watched_queues = 16'h0fff;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int gap = 0; gap <= LAST_GAP; gap++) begin
        int base;
        int latency;
        base              = board.packets;
        first_valid_cycle = -1;
        gen.send_random_data(76 + lane);
        wait_accepted(base + 1, 50);
        tick(gap);
        gen.send_random_data(79 + lane);
        wait_accepted(base + 2, 50);
        wait_idle(300);
        if (first_valid_cycle < 0) begin
          bench_fail($sformatf("packet %0d shows no first beat", base + 1));
          continue;
        end
        latency = first_valid_cycle - board.packet_accept[base + 1];
        $display("bench: start lane %0d, gap %0d, handshakes %0d cycles apart: first copy after %0d cycles",
                 lane, gap, board.packet_accept[base + 1] - board.packet_accept[base], latency);
        if (latency > worst)
          worst = latency;
        if (latency > FIRST_COPY_LIMIT)
          over++;
        tick(20);
      end
    end
    watched_queues = '1;
    figure_int("loaded_first_copy_latency_cycles", worst);
    if (over > 0)
      bench_fail($sformatf("%0d of %0d packets behind a three-copy packet show their first copy after more than %0d cycles, the latest after %0d",
                           over, LANES * (LAST_GAP + 1), FIRST_COPY_LIMIT, worst));
  endtask

  // Into an empty block, a group of twelve whose row-0 copy on one lane
  // goes to a queue with no credit. That lane waits, but the other two
  // must show their first beats within the bound. The queue's capacity
  // of two takes effect at a reset of the block.
  task automatic latency_held_queue();
    int worst;
    worst = 0;
    manager.set_capacity(HELD_QUEUE, 2);
    reset_block(10);
    for (int held = 0; held < LANES; held++) begin
      int    base;
      string shown;

      // Queue 12 full, no credit left
      manager.set_drain(HELD_QUEUE, 0, 1);
      gen.send_random_data(75);
      gen.send_random_data(75);
      wait_idle(300);
      tick(20);

      base = board.packets;
      for (int l = 0; l < LANES; l++)
        lane_first_valid[l] = -1;
      gen.send_random_data(82 + held);
      wait_accepted(base + 1, 50);
      tick(3 * FIRST_COPY_LIMIT);
      shown = "";
      for (int l = 0; l < LANES; l++) begin
        int latency;
        latency = lane_first_valid[l] < 0 ? -1 : lane_first_valid[l] - board.packet_accept[base];
        shown   = {shown, $sformatf(" %0d", latency)};
        if (l == held)
          continue;
        if (latency < 0)
          bench_fail($sformatf("lane %0d shows no first copy within %0d cycles while queue %0d on lane %0d has no credit",
                               l, 3 * FIRST_COPY_LIMIT, HELD_QUEUE, held));
        else if (latency > FIRST_COPY_LIMIT)
          bench_fail($sformatf("lane %0d shows its first copy after %0d cycles while queue %0d on lane %0d has no credit",
                               l, latency, HELD_QUEUE, held));
        if (latency > worst)
          worst = latency;
      end
      $display("bench: queue %0d held on lane %0d: first copy of each lane after%s cycles",
               HELD_QUEUE, held, shown);

      manager.set_drain(HELD_QUEUE, 100, 64);
      wait_idle(300);
    end
    figure_int("held_first_copy_latency_cycles", worst);
  endtask

  task automatic test_sweep();
    int  groups [$];
    real rate;
    ample_credits();
    bring_up();
    gen.write_tables_base(8);
    for (int n = 6; n <= 12; n++)
      gen.define_lane_group(80 + n, 5 * n, n, 0);
    for (int n = 3; n <= 6; n++)
      gen.define_lane_group(100 + n, 100 + 5 * n, n, 100);
    tick(100);
    for (int n = 6; n <= 12; n++) begin
      groups = '{80 + n};
      measure_rate(groups, 48, 8, 32, rate);
      figure_real($sformatf("rate_untunneled_%0d", n), rate);
      figure_real($sformatf("bound_untunneled_%0d", n), real'(n) / real'((n + 2) / 3));
    end
    for (int n = 3; n <= 6; n++) begin
      groups = '{100 + n};
      measure_rate(groups, 48, 8, 32, rate);
      figure_real($sformatf("rate_tunneled_%0d", n), rate);
      figure_real($sformatf("bound_tunneled_%0d", n), real'(n) / real'(2 * ((n + 2) / 3)));
    end
  endtask

  // Two groups of n untunneled copies over the same n queues, alternating.
  // Copy k of the second group goes to the queue of copy k + 1 of the
  // first, so every queue changes lane from one packet to the next. Sizes
  // run from 6 to 15, the largest group that has a queue of its own for
  // every copy (five rows a lane).
  task automatic test_alternate();
    int  sizes [4];
    int  groups [$];
    real rate;
    real lowest;
    ample_credits();
    bring_up();
    gen.write_tables_base(8);
    sizes = '{6, 9, 12, 15};
    foreach (sizes[i]) begin
      logic [127:0] entries_a [$];
      logic [127:0] entries_b [$];
      for (int k = 0; k < sizes[i]; k++) begin
        entries_a.push_back(gen.random_entry(k, 0));
        entries_b.push_back(gen.random_entry((k + 1) % sizes[i], 0));
      end
      gen.define_group(2 * i + 1, 40 * i + 10, sizes[i], 0, entries_a);
      gen.define_group(2 * i + 2, 40 * i + 20, sizes[i], 0, entries_b);
    end
    tick(100);

    // The requirement asks three copies a cycle of every group of six or
    // more, and the run fails below it at any size. The hand-over bound of
    // lanes that take their rows in row order, 3r / (r + 1) for groups of
    // 3r, is printed beside each rate for comparison only.
    lowest = 0.0;
    foreach (sizes[i]) begin
      real bound;
      groups = '{2 * i + 1, 2 * i + 2};
      measure_rate(groups, 300, 40, 220, rate);
      bound = real'(sizes[i]) / real'(sizes[i] / 3 + 1);
      figure_real($sformatf("alternate_copies_per_cycle_%0d", sizes[i]), rate);
      figure_real($sformatf("bound_alternate_%0d", sizes[i]), bound);
      if (rate < 3.0 - 0.001)
        bench_fail($sformatf("alternating groups of %0d reach %0.3f copies a cycle, below the required 3.000",
                             sizes[i], rate));
      if (i == 0 || rate < lowest)
        lowest = rate;
    end
    figure_real("alternate_copies_per_cycle", lowest);
  endtask

  // ================================================================
  // Issue order
  // ================================================================

  // One case for each lane l, with lanes counted mod 3. The first packet
  // puts queue 1 in row 0 and queue 2 in row 1 of lane l, and a copy to
  // queue 4 on lane l + 2, which waits there for credits. The second has
  // no copy on lane l. The third puts queue 2 in row 0 and queue 1 in
  // row 1 of lane l, so by the keys of its queues lane l must hand off its
  // copy to queue 1 first.
  //
  // Queue 4 is held for ORDER_HOLD cycles, so that the third packet has
  // read both rows while it is still two behind the head. Lane l + 1 is
  // stopped with a copy of the first packet, because a packet that starts
  // in an idle block may issue in row order.
  //
  // The cases run four times. Each case takes five places of the ring of
  // four, so every lane sees its third packet in every place and both
  // entry buffers.
  localparam int ORDER_HOLD  = 60;
  localparam int ORDER_QUEUE = 4;

  task automatic test_order();
    logic [127:0] entries [$];
    int           sorted;
    ample_credits();
    manager.set_capacity(ORDER_QUEUE, 2);
    bring_up();
    gen.write_tables_base(8);
    for (int l = 0; l < LANES; l++) begin
      entries = '{gen.random_entry(1, 0), gen.random_entry(3, 0),
                  gen.random_entry(ORDER_QUEUE, 0), gen.random_entry(2, 0)};
      gen.define_group(3 * l + 1, 30 * l, 4, l, entries);
      entries = '{gen.random_entry(5, 0), gen.random_entry(6, 0)};
      gen.define_group(3 * l + 2, 30 * l + 10, 2, (l + 1) % LANES, entries);
      entries = '{gen.random_entry(2, 0), gen.random_entry(7, 0),
                  gen.random_entry(8, 0), gen.random_entry(1, 0)};
      gen.define_group(3 * l + 3, 30 * l + 20, 4, l, entries);
    end
    entries = '{gen.random_entry(ORDER_QUEUE, 0)};
    gen.define_group(10, 100, 1, 0, entries);
    wait_idle(3000);
    tick(50);

    sorted = 0;
    for (int c = 0; c < 4 * LANES; c++) begin
      int    l;
      int    base;
      int    queues [$];
      string order;
      l = c % LANES;

      // Queue 4 filled, no credit left
      manager.set_drain(ORDER_QUEUE, 0, 1);
      gen.send_random_data(10);
      gen.send_random_data(10);
      wait_idle(300);

      // Three packets, the head held on queue 4
      board.handed.delete();
      board.keep_handed = 1'b1;
      stall_left[(l + 1) % LANES] = 1000;
      base = board.packets;
      for (int p = 1; p <= 3; p++)
        gen.send_random_data(3 * l + p);
      tick(ORDER_HOLD);
      if (cp_valid[(l + 1) % LANES] !== 1'b1)
        bench_fail($sformatf("no copy held on lane %0d for the order case of lane %0d",
                             (l + 1) % LANES, l));
      foreach (board.handed[i])
        if (board.handed[i].queue == ORDER_QUEUE || board.handed[i].packet == base + 2)
          bench_fail($sformatf("%s left during the hold of the order case of lane %0d",
                               board.handed[i].name(), l));
      manager.set_drain(ORDER_QUEUE, 100, 64);
      tick(30);
      stall_left[(l + 1) % LANES] = 0;
      wait_idle(300);
      board.keep_handed = 1'b0;

      // Third packet on lane l, queue 1 first
      order = "";
      foreach (board.handed[i]) begin
        if (board.handed[i].packet == base + 2 && board.handed[i].lane == l) begin
          queues.push_back(board.handed[i].queue);
          order = {order, $sformatf(" %0d", board.handed[i].queue)};
        end
      end
      if (queues.size() == 2 && queues[0] == 1 && queues[1] == 2)
        sorted++;
      else
        bench_fail($sformatf("case %0d: lane %0d hands off the third packet's copies to queues%s, expected 1 2 by key",
                             c, l, order));
    end
    figure_int("key_order_cases", sorted);
  endtask

  // A copy to queue 1 from lane l + d, then back to back a packet that puts
  // queue 1 in row 0 and queue 5 in row 1 of lane l. Queue 5 has had no
  // copy since the reset, so its key is 0. The key of queue 1 is 0 for
  // d = 0, a tie that row order breaks, and 1 otherwise. The second packet
  // shares queue 1 with the first, so it is sorted.
  task automatic test_key();
    logic [127:0] entries [$];
    int           sorted;
    ample_credits();
    bring_up();
    gen.write_tables_base(8);
    for (int l = 0; l < LANES; l++) begin
      entries = '{gen.random_entry(1, 0)};
      gen.define_group(l + 1, 10 + l, 1, l, entries);
      entries = '{gen.random_entry(1, 0), gen.random_entry(6, 0),
                  gen.random_entry(7, 0), gen.random_entry(5, 0)};
      gen.define_group(l + 4, 20 + 4 * l, 4, l, entries);
    end
    wait_idle(3000);

    sorted = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < LANES; d++) begin
        int    base;
        int    queues [$];
        string order;

        // Keys of every queue back to 0
        reset_block(10);
        tick(10);

        board.handed.delete();
        board.keep_handed = 1'b1;
        base = board.packets;
        gen.send_random_data((l + d) % LANES + 1);
        gen.send_random_data(l + 4);
        wait_idle(300);
        board.keep_handed = 1'b0;

        order = "";
        foreach (board.handed[i]) begin
          if (board.handed[i].packet == base + 1 && board.handed[i].lane == l) begin
            queues.push_back(board.handed[i].queue);
            order = {order, $sformatf(" %0d", board.handed[i].queue)};
          end
        end
        if (queues.size() == 2 && queues[0] == (d == 0 ? 1 : 5) && queues[1] == (d == 0 ? 5 : 1))
          sorted++;
        else
          bench_fail($sformatf("lane %0d, queue 1 last on lane %0d: second packet's copies to queues%s, expected %s by key",
                               l, (l + d) % LANES, order, d == 0 ? "1 5" : "5 1"));
      end
    end
    figure_int("last_copy_key_cases", sorted);
  endtask

  // A free packet issues in row order in every lane, also in a lane that
  // has not started when another lane takes the packet's first copy. In
  // lane h, row 0 goes to queue 12, which has no credit, and row 1 to
  // queue 13, whose key is lower. The earlier group leaves queue 13 in
  // slot 0 and queue 12 in slot 1 of lane h.
  //
  // One to four single copies to queue 14 before the free packet move it
  // through every place of the ring.
  localparam int FREE_QUEUE = 12;

  task automatic test_free();
    logic [127:0] entries [$];
    int           in_order;
    ample_credits();
    manager.set_capacity(FREE_QUEUE, 2);
    bring_up();
    gen.write_tables_base(8);
    entries = '{gen.random_entry(FREE_QUEUE, 0)};
    gen.define_group(1, 10, 1, 0, entries);
    entries = '{gen.random_entry(14, 0)};
    gen.define_group(2, 11, 1, 0, entries);
    for (int h = 0; h < LANES; h++) begin
      entries = '{gen.random_entry(13, 0), gen.random_entry(14, 0),
                  gen.random_entry(15, 0), gen.random_entry(FREE_QUEUE, 0)};
      gen.define_group(h + 3, 20 + 2 * h, 4, h, entries);
      entries.delete();
      for (int k = 0; k < 12; k++)
        entries.push_back(gen.random_entry(k == h ? FREE_QUEUE : (k == h + 3 ? 13 : k), 0));
      gen.define_group(h + 6, 30 + 4 * h, 12, 0, entries);
    end
    wait_idle(3000);

    in_order = 0;
    for (int h = 0; h < LANES; h++) begin
      for (int pad = 1; pad <= 4; pad++) begin
        int    base;
        bit    kept;
        int    last_row [LANES];
        string rows;

        // Keys back to 0, then queue 12 filled with no credit left
        reset_block(10);
        tick(10);
        manager.set_drain(FREE_QUEUE, 0, 1);
        gen.send_random_data(h + 3);
        repeat (pad)
          gen.send_random_data(2);
        gen.send_random_data(1);
        wait_idle(300);

        board.handed.delete();
        board.keep_handed = 1'b1;
        base = board.packets;
        gen.send_random_data(h + 6);
        wait_accepted(base + 1, 50);
        tick(3 * FIRST_COPY_LIMIT);
        manager.set_drain(FREE_QUEUE, 100, 64);
        wait_idle(300);
        board.keep_handed = 1'b0;

        kept = 1'b1;
        rows = "";
        for (int l = 0; l < LANES; l++)
          last_row[l] = -1;
        foreach (board.handed[i]) begin
          if (board.handed[i].packet != base)
            continue;
          if (board.handed[i].lane == h)
            rows = {rows, $sformatf(" %0d", board.handed[i].row)};
          if (board.handed[i].row <= last_row[board.handed[i].lane])
            kept = 1'b0;
          last_row[board.handed[i].lane] = board.handed[i].row;
        end
        if (kept)
          in_order++;
        else
          bench_fail($sformatf("free packet with queue %0d held on lane %0d, %0d packets before it since the reset: lane %0d hands off edit rows%s, expected row order",
                               FREE_QUEUE, h, pad + 2, h, rows));
      end
    end
    figure_int("free_row_order_cases", in_order);
  endtask

  // ================================================================
  // Random traffic
  // ================================================================

  function automatic void random_phase();
    for (int l = 0; l < LANES; l++) begin
      drop_percent[l]  = 0;
      ready_percent[l] = 100;
      case (stimulus.below(5))
        0: ready_percent[l] = 100;
        1: ready_percent[l] = 90;
        2: ready_percent[l] = 60;
        3: drop_percent[l]  = 30;
        4: stall_left[l]    = stimulus.range(20, 80);
      endcase
    end
    case (stimulus.below(4))
      0: for (int q = 0; q < QUEUES; q++) manager.set_drain(q, 100, 4);
      1: for (int q = 0; q < QUEUES; q++) manager.set_drain(q, 50, 1);
      2: for (int q = 0; q < QUEUES; q++) manager.set_drain(q, stimulus.chance(50) ? 0 : 60, 2);
      3: for (int q = 0; q < QUEUES; q++) manager.set_drain(q, 20, 2);
    endcase
    header_gap_percent = stimulus.below(40);
  endfunction

  task automatic test_random();
    int group;
    int first_row;
    int start_lane;
    for (int q = 0; q < QUEUES; q++)
      manager.set_capacity(q, stimulus.range(2, 48));
    bring_up();
    gen.write_tables_base(16);
    group      = stimulus.below(GROUPS);
    first_row  = stimulus.below(EDIT_ROWS);
    start_lane = stimulus.below(4);
    gen.define_random_group(group, first_row, 63, start_lane, 40);
    for (int i = 0; i < 23; i++)
      gen.define_any_group(stimulus.below(GROUPS));
    for (int phase = 0; phase < 12; phase++) begin
      random_phase();
      for (int c = 0; c < 400; c++) begin
        tick();
        if (gen.headers.size() < 4)
          gen.random_operation();
      end
    end
  endtask

  // ================================================================
  // Header store full
  // ================================================================

  task automatic test_backlog();
    int base;
    int waiting;
    for (int q = 0; q < QUEUES; q++) begin
      manager.set_capacity(q, 64);
      manager.set_drain(q, 100, 8);
    end
    manager.hold_credits = 1'b1;
    bring_up();
    gen.write_tables_base(8);
    for (int i = 0; i < 16; i++)
      gen.define_random_group(130 + i, 16 * i, 12, 0, 30);
    wait_idle(3000);
    tick(100);
    base = board.packets;
    for (int p = 0; p < 300; p++)
      gen.send_random_data(130 + p % 16);
    for (int c = 0; c < 3000 && ready_low_run < 200; c++)
      tick();
    waiting = board.packets - base;
    figure_int("backlog_headers", waiting);
    if (ready_low_run < 200)
      bench_fail("hdr_ready did not stay low with credits withheld");
    if (waiting != 256)
      bench_fail($sformatf("%0d headers accepted with no copy started, expected 256", waiting));
    if (board.beats_done != 0)
      bench_fail($sformatf("%0d beats left with every credit withheld", board.beats_done));
    manager.hold_credits = 1'b0;
    wait_idle(8000);
  endtask

  // ================================================================
  // Configuration barrier
  // ================================================================

  task automatic test_config();
    logic [63:0]  long_row;
    logic [127:0] entries [$];
    int           base;
    for (int q = 0; q < QUEUES; q++) begin
      manager.set_capacity(q, q < 8 ? 6 : 64);
      manager.set_drain(q, 100, 8);
    end
    bring_up();
    gen.write_tables_base(8);
    for (int k = 0; k < 60; k++)
      entries.push_back(gen.random_entry(stimulus.below(8), 50));
    gen.define_group(50, 100, 60, 1, entries);
    entries.delete();
    entries.push_back(gen.random_entry(9, 100));
    gen.define_group(52, 200, 1, 1, entries);
    entries.delete();
    for (int k = 0; k < 3; k++)
      entries.push_back(gen.random_entry(10 + k, 100));
    gen.define_group(53, 210, 3, 0, entries);
    entries.delete();
    entries.push_back(edit_entry(4'd13, 2'd0, 1'b0, 1'b1, '0, 48'(stimulus.next()), '0, '0, '0));
    gen.define_group(54, 220, 1, 2, entries);
    wait_idle(3000);
    tick(50);

    // Data, configuration, data behind a long group with credits withheld
    for (int variant = 0; variant < 7; variant++) begin
      int k;
      int template_index;
      manager.hold_credits = 1'b1;
      tick(20);
      long_row = gen.shadow.group_table[50];
      gen.send_random_data(50);
      k = stimulus.below(group_copies(long_row));
      template_index = int'(gen.shadow.edit_bank[copy_lane(long_row, k)][copy_row(long_row, k)][55:50]);
      case (variant)
        0: gen.define_random_group(50, 180, 45, 2, 50);
        1: gen.send_edit(copy_row(long_row, k), 4'b0111, gen.random_entry(stimulus.below(8), 50));
        2: gen.send_template(template_index, stimulus.bits256());
        3: gen.send_mac(48'(stimulus.next()));
        4: begin
          gen.send_edit(copy_row(long_row, k), 4'(1 << copy_lane(long_row, k)),
                    gen.random_entry(stimulus.below(8), 100));
          gen.send_template(template_index, stimulus.bits256());
          gen.send_mac(48'(stimulus.next()));
          gen.define_random_group(50, 100, 60, 1, 50);
        end
        5: begin
          gen.send_edit(copy_row(long_row, k), 4'b0111, gen.random_entry(stimulus.below(8), 50));
          gen.send_edit(copy_row(long_row, k), 4'b0111, gen.random_entry(stimulus.below(8), 50));
        end
        6: begin
          gen.send_config(8'd0, 8'd50, 4'b1111, stimulus.bits256(), 256);
          gen.send_config(OPCODE_EDIT, 8'(copy_row(long_row, k)), 4'b1000, stimulus.bits256(), 128);
        end
      endcase
      gen.send_random_data(50);
      tick(150);
      manager.hold_credits = 1'b0;
      wait_idle(4000);
    end

    // Source MAC write behind a copy held at the port
    for (int i = 0; i < 2; i++) begin
      int lane;
      lane = i == 0 ? 1 : 2;
      ready_percent[lane] = 0;
      base = board.packets;
      gen.send_random_data(i == 0 ? 52 : 54);
      wait_accepted(base + 1, 50);
      for (int c = 0; c < 100 && cp_valid[lane] !== 1'b1; c++)
        tick();
      tick(20);
      if (cp_valid[lane] !== 1'b1)
        bench_fail($sformatf("no copy held on lane %0d for the source MAC case", lane));
      gen.send_mac(48'(stimulus.next()));
      gen.send_random_data(53);
      tick(80);
      if (board.outstanding() != 4)
        bench_fail("a copy left behind the source MAC write before the held copy");
      ready_percent[lane] = 100;
      wait_idle(1000);
    end
  endtask

  // ================================================================
  // Reset in mid-traffic
  // ================================================================

  function automatic void top_up();
    if (gen.headers.size() < 3)
      gen.send_to_any_group();
  endfunction

  task automatic traffic(int cycles);
    for (int c = 0; c < cycles; c++) begin
      tick();
      top_up();
    end
  endtask

  task automatic test_reset();
    logic [127:0] entries [$];
    int lane;
    int full;
    int dropped;
    for (int q = 0; q < QUEUES; q++) begin
      manager.set_capacity(q, q < 4 ? 2 + q % 2 : (q < 10 ? 8 : 24));
      manager.set_drain(q, 100, 2);
    end
    bring_up();
    gen.write_tables_base(8);
    for (int i = 0; i < 6; i++) begin
      int copies;
      copies = stimulus.range(3, 9);
      gen.define_random_group(150 + i, 12 * i, copies, stimulus.below(3), 70);
    end
    for (int k = 0; k < 6; k++)
      entries.push_back(gen.random_entry(4 + k, 0));
    gen.define_group(157, 100, 6, 0, entries);
    wait_idle(3000);
    for (int l = 0; l < LANES; l++)
      ready_percent[l] = 85;

    // During the second beat of a tunneled copy, credits outstanding
    traffic(100);
    lane = -1;
    for (int c = 0; c < 2000 && lane < 0; c++) begin
      tick();
      top_up();
      for (int l = 0; l < LANES; l++)
        if (lane < 0 && board.open_copy[l] != null)
          lane = l;
    end
    if (lane < 0) begin
      bench_fail("no tunneled copy seen between its beats");
      return;
    end
    stall_left[lane] = 40;
    tick(2);
    top_up();
    if (cp_valid[lane] !== 1'b1 || board.open_copy[lane] == null)
      bench_fail($sformatf("lane %0d second beat not waiting when reset falls", lane));
    $display("bench: reset with lane %0d inside a copy, %0d credits held by the block", lane,
             manager.credits_outside());
    dropped = board.copies_dropped;
    reset_block(stimulus.range(8, 12));
    if (board.copies_dropped <= dropped)
      bench_fail("the copy cut by reset was not dropped");
    stall_left[lane] = 0;
    traffic(400);

    // With full queues, filled through a group that covers queues 4 to 9.
    // The block is emptied first, because a tunneled copy left waiting
    // for its second credit would keep the queue one place short.
    wait_idle(3000);
    for (int q = 4; q < 10; q++)
      manager.set_drain(q, 0, 1);
    for (int c = 0; c < 300; c++) begin
      tick();
      if (gen.headers.size() < 3)
        gen.send_random_data(157);
    end
    full = 0;
    for (int q = 4; q < 10; q++)
      if (manager.occupancy(q) == manager.capacity[q])
        full++;
    $display("bench: reset with %0d full queues", full);
    if (full == 0)
      bench_fail("no queue was full before reset");
    reset_block(8);
    traffic(50);
    for (int q = 4; q < 10; q++)
      manager.set_drain(q, 100, 2);
    traffic(300);

    // With a backlog of headers and capacities changed across reset
    manager.hold_credits = 1'b1;
    traffic(300);
    rst_n = 1'b0;
    tick(5);
    for (int q = 10; q < QUEUES; q++)
      manager.set_capacity(q, stimulus.range(2, 40));
    manager.hold_credits = 1'b0;
    tick(5);
    rst_n = 1'b1;
    traffic(400);

    // Random points, ready drops on every lane
    for (int i = 0; i < 3; i++) begin
      for (int l = 0; l < LANES; l++)
        drop_percent[l] = 30;
      traffic(stimulus.range(50, 300));
      reset_block(stimulus.range(8, 12));
    end
    traffic(200);
    all_ready();
    if (reset_accepts < 6)
      bench_fail($sformatf("only %0d of 6 resets ended with a header taken in the first cycle",
                           reset_accepts));
    figure_int("copies_lost_to_reset", board.copies_lost + board.copies_dropped);
  endtask

  // ================================================================
  // Copy port stalls
  // ================================================================

  // The output register and skid buffer hold three beats, which a stopped
  // lane hands off back to back once its first beat has waited this long
  localparam int RESUME_WAIT  = 12;
  localparam int RESUME_BEATS = 3;

  task automatic test_stall();
    logic [127:0] entries [$];
    int           shorts  [3];
    ample_credits();
    bring_up();
    gen.write_tables_base(8);
    gen.define_random_group(60, 0, 1, 0, 0);
    gen.define_random_group(61, 10, 1, 0, 100);
    gen.define_random_group(62, 20, 2, 0, 50);
    gen.define_random_group(63, 30, 3, 0, 50);
    gen.define_random_group(64, 40, 6, 0, 50);
    gen.define_random_group(65, 50, 12, 0, 30);
    for (int k = 0; k < 12; k++)
      entries.push_back(gen.random_entry(k, 0));
    gen.define_group(66, 70, 12, 0, entries);
    shorts = '{60, 61, 62};
    wait_idle(3000);
    tick(100);

    // Lane 0 stops for eight cycles around a short group's last issue
    for (int offset = 0; offset < 16; offset++) begin
      for (int s = 0; s < 3; s++) begin
        beat_t       header;
        logic [39:0] pointer;
        int          base;
        header  = stimulus.bits512();
        pointer = gen.random_pointer();
        base    = board.packets;
        gen.send_data(shorts[s], header, gen.random_length(), pointer);
        gen.send_data(offset % 2 ? 63 : 64, ~header, gen.random_length(), ~pointer);
        wait_accepted(base + 1, 50);
        tick(offset);
        stall_left[0] = 8;
        wait_idle(300);
      end
    end

    // Each lane stopped with four copies due, then released
    for (int l = 0; l < LANES; l++) begin
      int base;
      int shown;
      int counted;
      base          = board.packets;
      stall_left[l] = 1000;
      gen.send_random_data(66);
      wait_accepted(base + 1, 50);
      shown = 0;
      for (int c = 0; c < 100 && shown < RESUME_WAIT; c++) begin
        tick();
        shown = cp_valid[l] === 1'b1 ? shown + 1 : 0;
      end
      if (shown < RESUME_WAIT)
        bench_fail($sformatf("lane %0d shows no waiting beat for the resume case", l));
      stall_left[l] = 0;
      counted       = handoffs[l];
      for (int c = 1; c <= RESUME_BEATS; c++) begin
        tick();
        if (handoffs[l] != counted + c) begin
          bench_fail($sformatf("lane %0d resumes with an idle cycle: %0d beats in the first %0d cycles of cp_ready high, expected %0d",
                               l, handoffs[l] - counted, c, c));
          break;
        end
      end
      wait_idle(300);
    end

    // Single-cycle ready drops, one lane at a time, then all, then every other cycle
    for (int phase = 0; phase < 5; phase++) begin
      for (int l = 0; l < LANES; l++)
        drop_percent[l] = (phase == l || phase == 3) ? 30 : (phase == 4 ? 100 : 0);
      for (int p = 0; p < 120; p++)
        gen.send_random_data(60 + stimulus.below(6));
      wait_idle(3000);
    end
    all_ready();

    model_cases();
  endtask

  // Counterexamples of the protocol models under model/protocol, with the
  // rule that each broke when it was removed
  localparam int HELD_WAIT = 30;

  task automatic model_cases();
    logic [127:0] entries [$];

    // Output hold: a copy on lane 1 waits for the copy before it to its
    // queue, which waits on lane 0 with cp_ready low
    entries = '{gen.random_entry(14, 100)};
    gen.define_group(67, 100, 1, 0, entries);
    entries = '{gen.random_entry(14, 0), gen.random_entry(14, 100)};
    gen.define_group(68, 110, 2, 0, entries);
    wait_idle(3000);
    stall_left[0] = 1000;
    gen.send_random_data(67);
    gen.send_random_data(68);
    for (int c = 0; c < HELD_WAIT; c++) begin
      tick();
      if (cp_valid[1] === 1'b1)
        bench_fail("lane 1 shows a copy while the copy before it to its queue waits on lane 0");
    end
    stall_left[0] = 0;
    wait_idle(300);

    // Issue rule: the head packet's tunneled copy waits for its second
    // credit, and the next packet's copy to the same queue on the same
    // lane must not pass it. Queue 15 gets two places, which a reset of
    // the block applies.
    manager.set_capacity(15, 2);
    reset_block(10);
    entries = '{gen.random_entry(15, 0)};
    gen.define_group(69, 120, 1, 1, entries);
    entries = '{gen.random_entry(15, 100)};
    gen.define_group(70, 130, 1, 0, entries);
    entries = '{gen.random_entry(15, 0)};
    gen.define_group(71, 140, 1, 0, entries);
    wait_idle(3000);
    stall_left[1] = 1000;
    gen.send_random_data(69);
    gen.send_random_data(70);
    gen.send_random_data(71);
    for (int c = 0; c < HELD_WAIT; c++) begin
      tick();
      if (cp_valid[0] === 1'b1)
        bench_fail("lane 0 shows a copy while its head packet waits for credits");
    end
    if (cp_valid[1] !== 1'b1)
      bench_fail("no copy to queue 15 waits on lane 1 for the credit case");
    stall_left[1] = 0;
    wait_idle(300);
  endtask

  // ================================================================
  // Main
  // ================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    stimulus    = new(longint'(seed) * 1000 + 1);
    port_random = new(longint'(seed) * 1000 + 2);
    board       = new();
    manager     = new();
    gen         = new(stimulus);

    if (model_self_test() != 0)
      bench_fail("reference model self-test");

    case (test_name)
      "workload":   test_workload();
      "untunneled": test_untunneled();
      "latency":    test_latency();
      "sweep":      test_sweep();
      "alternate":  test_alternate();
      "order": begin
        test_order();
        test_key();
        test_free();
      end
      "key":        test_key();
      "free":       test_free();
      "random":     test_random();
      "backlog":    test_backlog();
      "config":     test_config();
      "reset":      test_reset();
      "stall":      test_stall();
      default:      bench_fail($sformatf("unknown test '%s'", test_name));
    endcase

    // Drain and close
    all_ready();
    manager.hold_credits = 1'b0;
    header_gap_percent   = 0;
    for (int q = 0; q < QUEUES; q++)
      manager.set_drain(q, 100, 64);
    wait_idle(5000);
    if (board.copies_done == 0)
      bench_fail("no copy was delivered");

    $display("bench: %0d packets (%0d data, %0d configuration, %0d writes), %0d copies, %0d tunneled, %0d beats",
             board.packets, board.data_packets, board.config_packets, board.config_writes,
             board.copies_done, board.tunneled_done, board.beats_done);
    $display("bench: %0d copies lost and %0d dropped at %0d resets", board.copies_lost,
             board.copies_dropped, resets_seen - 1);
    figure_int("cycles", bench_cycle);
    end_run();
  end

endmodule
