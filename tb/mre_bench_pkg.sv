// ------------------------------------------------------------------
// mre_bench_pkg.sv
// Bench scoreboard, queue manager model and stimulus
// ------------------------------------------------------------------

package mre_bench_pkg;

  import mre_model_pkg::*;

  // ================================================================
  // Error count and cycle count
  // ================================================================

  int unsigned bench_errors = 0;
  int          bench_cycle  = 0;

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, text);
  endfunction

  // ================================================================
  // Random source
  // ================================================================

  // A counter-based generator, so that a seed gives the same stimulus in
  // every simulator and $urandom reseeding leaves it unchanged.
  class mre_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h243f_6a88_85a3_08d3;
    endfunction

    function logic [63:0] next();
      logic [63:0] z;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      z     = state;
      z     = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z     = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // One draw a statement, so that every simulator draws in the same order
    function logic [255:0] bits256();
      logic [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction

    function beat_t bits512();
      beat_t value;
      value[255:0]   = bits256();
      value[511:256] = bits256();
      return value;
    endfunction
  endclass

  // ================================================================
  // Queue manager model
  // ================================================================

  class mre_queue_manager;
    int capacity      [QUEUES];
    int stored        [QUEUES];
    int owed          [QUEUES];
    int held          [QUEUES];
    int drain_percent [QUEUES];
    int drain_burst   [QUEUES];
    int partial_queue [LANES];
    int partial_beats [LANES];
    bit hold_credits;
    bit seen_low;
    int most_stored   [QUEUES];
    int beats_received;
    int beats_dropped;

    function new();
      for (int q = 0; q < QUEUES; q++) begin
        capacity[q]      = 64;
        stored[q]        = 0;
        owed[q]          = 0;
        held[q]          = 0;
        drain_percent[q] = 100;
        drain_burst[q]   = 64;
        most_stored[q]   = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        partial_queue[l] = -1;
        partial_beats[l] = 0;
      end
      hold_credits   = 1'b0;
      seen_low       = 1'b1;
      beats_received = 0;
      beats_dropped  = 0;
    endfunction

    // A capacity takes effect at the next rise of cr_active
    function void set_capacity(int queue, int places);
      if (places < 2 || places > 255)
        bench_fail($sformatf("queue %0d capacity %0d out of range", queue, places));
      capacity[queue] = places;
    endfunction

    function void set_drain(int queue, int percent, int burst);
      drain_percent[queue] = percent;
      drain_burst[queue]   = burst;
    endfunction

    function int occupancy(int queue);
      int beats;
      beats = stored[queue];
      for (int l = 0; l < LANES; l++)
        if (partial_queue[l] == queue)
          beats += partial_beats[l];
      return beats;
    endfunction

    function int credits_outside();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++)
        total += held[q];
      return total;
    endfunction

    // Sampled cr_active low: drop every copy without its last beat
    function void block_in_reset();
      for (int l = 0; l < LANES; l++) begin
        if (partial_queue[l] >= 0)
          beats_dropped += partial_beats[l];
        partial_queue[l] = -1;
        partial_beats[l] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        held[q] = 0;
        owed[q] = 0;
      end
      seen_low = 1'b1;
    endfunction

    function void receive(int lane, int queue, bit first, bit last);
      beats_received++;
      if (held[queue] <= 0)
        bench_fail($sformatf("queue %0d overflow: lane %0d handed off a beat with no credit", queue,
                             lane));
      else
        held[queue]--;
      if (first) begin
        partial_queue[lane] = queue;
        partial_beats[lane] = 0;
      end
      if (partial_queue[lane] != queue) begin
        bench_fail($sformatf("lane %0d beat to queue %0d inside a copy to queue %0d", lane, queue,
                             partial_queue[lane]));
        return;
      end
      partial_beats[lane]++;
      if (occupancy(queue) > capacity[queue])
        bench_fail($sformatf("queue %0d holds %0d beats, capacity %0d", queue, occupancy(queue),
                             capacity[queue]));
      if (occupancy(queue) > most_stored[queue])
        most_stored[queue] = occupancy(queue);
      if (last) begin
        stored[queue]       += partial_beats[lane];
        partial_queue[lane] = -1;
        partial_beats[lane] = 0;
      end
    endfunction

    // Once a cycle: drain stored beats and return credits on cr_count
    function logic [31:0] step(bit active, mre_random rng);
      logic [31:0] credits;
      credits = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (stored[q] > 0 && rng.chance(drain_percent[q])) begin
          int beats;
          beats = stored[q] < drain_burst[q] ? stored[q] : drain_burst[q];
          stored[q] -= beats;
          owed[q]   += beats;
        end
      end
      if (!active)
        return credits;
      if (seen_low) begin
        for (int q = 0; q < QUEUES; q++)
          owed[q] = capacity[q] > occupancy(q) ? capacity[q] - occupancy(q) : 0;
        seen_low = 1'b0;
      end
      if (hold_credits)
        return credits;
      for (int q = 0; q < QUEUES; q++) begin
        int give;
        give                 = owed[q] < 3 ? owed[q] : 3;
        owed[q]             -= give;
        held[q]             += give;
        credits[2 * q +: 2]  = 2'(give);
      end
      return credits;
    endfunction
  endclass

  // ================================================================
  // Scoreboard
  // ================================================================

  // Lists of copies are kept in objects and changed only through their
  // methods, because Verilator 5.046 loses queue updates made through a
  // variable index into an array of queues.
  class mre_copy_list;
    mre_copy items [$];

    function void push(mre_copy copy);
      items.push_back(copy);
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void remove_copy(mre_copy copy);
      for (int i = 0; i < items.size(); i++) begin
        if (items[i] == copy) begin
          items.delete(i);
          return;
        end
      end
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class mre_scoreboard;
    mre_tables tables;
    mre_copy_list pending  [LANES];
    mre_copy   open_copy [LANES];
    mre_copy_list by_queue [QUEUES];
    mre_copy   lost      [$];
    int        remaining     [int];
    int        packet_copies [int];
    int        packet_first  [int];
    int        packet_accept [int];
    int        last_barrier;
    int        packets;
    int        data_packets;
    int        config_packets;
    int        config_writes;
    int        copies_expected;
    int        copies_done;
    int        copies_lost;
    int        copies_dropped;
    int        beats_done;
    int        tunneled_done;
    bit        keep_handed;
    mre_copy   handed [$];

    function new();
      tables          = new();
      last_barrier    = -1;
      packets         = 0;
      data_packets    = 0;
      config_packets  = 0;
      config_writes   = 0;
      copies_expected = 0;
      copies_done     = 0;
      copies_lost     = 0;
      copies_dropped  = 0;
      beats_done      = 0;
      tunneled_done   = 0;
      keep_handed     = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        pending[l]   = new();
        open_copy[l] = null;
      end
      for (int q = 0; q < QUEUES; q++)
        by_queue[q] = new();
    endfunction

    // Header accepted: configuration applies at once, data is expanded
    // into its copies with the tables as they are now.
    function int accept(beat_t data, logic [63:0] desc, int cycle);
      int      packet;
      mre_copy copies [$];
      packet                = packets;
      packets++;
      packet_accept[packet] = cycle;
      packet_copies[packet] = 0;
      if (desc[63:62] == 2'd1) begin
        config_packets++;
        if (tables.apply_config(data)) begin
          config_writes++;
          last_barrier = packet;
        end
        return packet;
      end
      if (desc[63:62] != 2'd0)
        return packet;
      data_packets++;
      tables.build_copies(data, desc, packet, copies);
      if (tables.unwritten_use != "") begin
        bench_fail($sformatf("packet %0d reads the unwritten %s", packet, tables.unwritten_use));
        tables.unwritten_use = "";
      end
      packet_copies[packet] = copies.size();
      if (copies.size() > 0)
        remaining[packet] = copies.size();
      foreach (copies[i]) begin
        copies[i].barrier = last_barrier;
        pending[copies[i].lane].push(copies[i]);
        by_queue[copies[i].queue].push(copies[i]);
        copies_expected++;
      end
      return packet;
    endfunction

    function bit equals(mre_copy copy, int beat, beat_t data, copy_desc_t desc);
      beat_t mask;
      if (desc !== copy.desc[beat])
        return 1'b0;
      mask = '1;
      mask = mask << (512 - 8 * copy.bytes[beat]);
      return ((data ^ copy.data[beat]) & mask) === '0;
    endfunction

    function void complete(mre_copy copy, int lane);
      by_queue[copy.queue].remove_copy(copy);
      if (remaining.exists(copy.packet)) begin
        remaining[copy.packet]--;
        if (remaining[copy.packet] == 0)
          remaining.delete(copy.packet);
      end
      copies_done++;
      if (copy.tunneled)
        tunneled_done++;
    endfunction

    function string describe(beat_t data, copy_desc_t desc);
      return $sformatf("pointer %h length %0d queue %0d bytes %0d first %b last %b tunneled %b",
                       desc[67:28], desc[27:14], desc[13:10], desc[9:3], desc[2], desc[1], desc[0]);
    endfunction

    // Beat handed off on a lane
    function void beat(int lane, beat_t data, copy_desc_t desc, int cycle);
      mre_copy copy;
      int      found;
      int      oldest;
      beats_done++;

      // second beat of a tunneled copy
      if (open_copy[lane] != null) begin
        copy = open_copy[lane];
        if (!equals(copy, 1, data, desc))
          bench_fail($sformatf("lane %0d second beat of %s differs (seen/expected):%s", lane,
                               copy.name(), copy.compare(1, data, desc)));
        open_copy[lane] = null;
        complete(copy, lane);
        return;
      end

      // first beat: the oldest expected copy in this lane that it equals
      found = -1;
      for (int i = 0; i < pending[lane].size(); i++) begin
        if (equals(pending[lane].items[i], 0, data, desc)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        report_unmatched(lane, data, desc);
        return;
      end
      copy = pending[lane].items[found];
      pending[lane].remove(found);

      // order against earlier packets to the same queue
      if (by_queue[copy.queue].size() > 0 && by_queue[copy.queue].items[0].packet < copy.packet)
        bench_fail($sformatf("queue %0d order: %s leaves lane %0d before %s has completed",
                             copy.queue, copy.name(), lane, by_queue[copy.queue].items[0].name()));
      for (int l = 0; l < LANES; l++)
        if (open_copy[l] != null && open_copy[l].queue == copy.queue)
          bench_fail($sformatf("queue %0d: %s starts on lane %0d inside %s on lane %0d",
                               copy.queue, copy.name(), lane, open_copy[l].name(), l));

      // configuration barrier
      if (remaining.first(oldest) && oldest < copy.barrier)
        bench_fail($sformatf("%s leaves before packet %0d has completed, across the write of packet %0d",
                             copy.name(), oldest, copy.barrier));

      copy.first_cycle = cycle;
      if (keep_handed)
        handed.push_back(copy);
      if (!packet_first.exists(copy.packet) || packet_first[copy.packet] > cycle)
        packet_first[copy.packet] = cycle;
      if (copy.beats == 2)
        open_copy[lane] = copy;
      else
        complete(copy, lane);
    endfunction

    function void report_unmatched(int lane, beat_t data, copy_desc_t desc);
      mre_copy near;
      foreach (lost[i]) begin
        if (lost[i].lane == lane && equals(lost[i], 0, data, desc)) begin
          bench_fail($sformatf("lane %0d delivers %s after the reset that discarded it", lane,
                               lost[i].name()));
          return;
        end
      end
      near = null;
      for (int i = 0; i < pending[lane].size(); i++) begin
        if (pending[lane].items[i].queue == int'(desc[13:10]) &&
            pending[lane].items[i].desc[0][67:28] == desc[67:28]) begin
          near = pending[lane].items[i];
          break;
        end
      end
      if (near == null) begin
        for (int i = 0; i < pending[lane].size(); i++) begin
          if (pending[lane].items[i].desc[0][67:28] == desc[67:28]) begin
            near = pending[lane].items[i];
            break;
          end
        end
      end
      if (near == null && pending[lane].size() > 0)
        near = pending[lane].items[0];
      if (near == null)
        bench_fail($sformatf("lane %0d beat with no expected copy: %s", lane, describe(data, desc)));
      else
        bench_fail($sformatf("lane %0d beat matches no expected copy: %s; nearest %s differs (seen/expected):%s",
                             lane, describe(data, desc), near.name(), near.compare(0, data, desc)));
    endfunction

    // cr_active low: copies not completed are lost, open ones dropped
    function void block_in_reset();
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < pending[l].size(); i++) begin
          if (lost.size() >= 4096)
            void'(lost.pop_front());
          lost.push_back(pending[l].items[i]);
        end
        copies_lost += pending[l].size();
        pending[l].clear();
        if (open_copy[l] != null) begin
          copies_dropped++;
          open_copy[l] = null;
        end
      end
      for (int q = 0; q < QUEUES; q++)
        by_queue[q].clear();
      remaining.delete();
      last_barrier = -1;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int l = 0; l < LANES; l++) begin
        total += pending[l].size();
        if (open_copy[l] != null)
          total++;
      end
      return total;
    endfunction

    function void report_outstanding(int limit);
      int shown;
      shown = 0;
      for (int l = 0; l < LANES; l++) begin
        if (open_copy[l] != null)
          $display("  lane %0d waits for the second beat of %s", l, open_copy[l].name());
        for (int i = 0; i < pending[l].size(); i++) begin
          if (shown < limit)
            $display("  lane %0d never delivered %s", l, pending[l].items[i].name());
          shown++;
        end
      end
    endfunction

    // Copies a cycle over a run of packets, from the first beat of the
    // first packet to the first beat of the packet after the last one
    function real rate(int first_packet, int count);
      int copies;
      int start;
      int stop;
      copies = 0;
      for (int p = first_packet; p < first_packet + count; p++)
        copies += packet_copies[p];
      if (!packet_first.exists(first_packet) || !packet_first.exists(first_packet + count)) begin
        bench_fail($sformatf("rate window of packets %0d to %0d has no first beat", first_packet,
                             first_packet + count));
        return 0.0;
      end
      start = packet_first[first_packet];
      stop  = packet_first[first_packet + count];
      if (stop <= start) begin
        bench_fail($sformatf("rate window of packets %0d to %0d is empty", first_packet,
                             first_packet + count));
        return 0.0;
      end
      return real'(copies) / real'(stop - start);
    endfunction
  endclass

  // ================================================================
  // Stimulus
  // ================================================================

  typedef struct {
    beat_t       data;
    logic [63:0] desc;
  } header_t;

  // Packets waiting for the header driver, with the tables as they will
  // be once every queued packet has been accepted
  class mre_stimulus;
    mre_random random;
    mre_tables shadow;
    header_t   headers       [$];
    int        used_groups   [$];
    int        template_list [$];

    function new(mre_random source);
      random = source;
      shadow = new();
    endfunction

    function void send(beat_t data, logic [63:0] desc);
      header_t entry;
      entry.data = data;
      entry.desc = desc;
      headers.push_back(entry);
      if (desc[63:62] == 2'd1)
        void'(shadow.apply_config(data));
    endfunction

    // Bits outside the written field carry random filler
    function void send_config(logic [7:0] opcode, logic [7:0] address, logic [3:0] lane_mask,
                              logic [255:0] value, int value_bits);
      logic [255:0] keep;
      logic [255:0] filled;
      beat_t        filler;
      logic [63:0]  desc;
      keep      = '1;
      keep      = keep >> (256 - value_bits);
      filled    = (value & keep) | (random.bits256() & ~keep);
      filler    = random.bits512();
      desc      = random.next();
      desc[63:62] = 2'd1;
      send(config_data(opcode, address, lane_mask, filled, filler), desc);
    endfunction

    function void send_group(int group, logic [63:0] row);
      send_config(OPCODE_GROUP, 8'(group), 4'(random.next()), 256'(row), 64);
    endfunction

    function void send_template(int index, logic [255:0] value);
      logic [11:0] unused;
      unused = 12'(random.next());
      send_config(OPCODE_TEMPLATE, {unused[7:6], 6'(index)}, unused[11:8], value, 256);
      template_list.push_back(index);
    endfunction

    function void send_mac(logic [47:0] mac);
      logic [11:0] unused;
      unused = 12'(random.next());
      send_config(OPCODE_MAC, unused[7:0], unused[11:8], 256'(mac), 48);
    endfunction

    // An edit write first widens the queue mask of every group that the
    // new queue would break, so that the ordering rule keeps holding.
    function void send_edit(int row, logic [3:0] lane_mask, logic [127:0] entry);
      int queue;
      queue = entry_queue(entry);
      foreach (used_groups[i]) begin
        logic [63:0] group;
        group = shadow.group_table[used_groups[i]];
        if (!group[32 + queue]) begin
          for (int k = 0; k < group_copies(group); k++) begin
            if (lane_mask[copy_lane(group, k)] && copy_row(group, k) == row) begin
              group[32 + queue] = 1'b1;
              send_group(used_groups[i], group);
              break;
            end
          end
        end
      end
      send_config(OPCODE_EDIT, 8'(row), lane_mask, 256'(entry), 128);
    endfunction

    function void define_group(int group, int first_row, int copies, int start_lane,
                               logic [127:0] entries [$]);
      logic [63:0] row;
      logic [15:0] mask;
      row = group_row(8'(first_row), 6'(copies), 2'(start_lane), '0, '0);
      for (int k = 0; k < copies; k++)
        send_edit(copy_row(row, k), 4'(1 << copy_lane(row, k)), entries[k]);
      mask = '0;
      for (int k = 0; k < copies; k++)
        mask[entry_queue(shadow.edit_bank[copy_lane(row, k)][copy_row(row, k)])] = 1'b1;
      send_group(group, group_row(8'(first_row), 6'(copies), 2'(start_lane), mask,
                                  32'(random.next())));
      foreach (used_groups[i])
        if (used_groups[i] == group)
          return;
      used_groups.push_back(group);
    endfunction

    function void send_data(int group, beat_t header, int length, logic [39:0] pointer);
      send(header, header_desc(2'd0, 8'(group), 14'(length), pointer));
    endfunction

    function int random_length();
      case (random.below(8))
        0:       return 64;
        1:       return 16383;
        2:       return random.range(16300, 16383);
        default: return random.range(64, 1600);
      endcase
    endfunction

    function logic [39:0] random_pointer();
      if (random.chance(10))
        return 40'hff_ffff_ffff - 40'(random.below(128));
      return 40'(random.next());
    endfunction

    function void send_random_data(int group);
      beat_t       header;
      int          length;
      logic [39:0] pointer;
      header  = random.bits512();
      length  = random_length();
      pointer = random_pointer();
      send_data(group, header, length, pointer);
    endfunction

    function logic [127:0] random_entry(int queue, int tunnel_percent);
      logic [127:0] entry;
      entry[63:0]    = random.next();
      entry[127:64]  = random.next();
      entry[127:124] = 4'(queue);
      entry[121]     = random.chance(tunnel_percent);
      entry[55:50]   = 6'(template_list[random.below(template_list.size())]);
      return entry;
    endfunction

    // Queue q only ever in lane q mod 3, so rate runs see no cross-lane order wait
    function int lane_queue(int lane);
      return lane + 3 * random.below(lane == 0 ? 6 : 5);
    endfunction

    function int shared_queue();
      return random.chance(60) ? random.below(5) : random.below(QUEUES);
    endfunction

    function void define_lane_group(int group, int first_row, int copies, int tunnel_percent);
      logic [127:0] entries [$];
      for (int k = 0; k < copies; k++)
        entries.push_back(random_entry(lane_queue(k % LANES), tunnel_percent));
      define_group(group, first_row, copies, 0, entries);
    endfunction

    function void define_random_group(int group, int first_row, int copies, int start_lane,
                                      int tunnel_percent);
      logic [127:0] entries [$];
      for (int k = 0; k < copies; k++)
        entries.push_back(random_entry(shared_queue(), tunnel_percent));
      define_group(group, first_row, copies, start_lane, entries);
    endfunction

    function void define_any_group(int group);
      int copies;
      int first_row;
      int start_lane;
      if (random.chance(8))
        copies = 0;
      else if (random.chance(8))
        copies = random.range(13, 63);
      else
        copies = random.range(1, 12);
      first_row  = random.below(EDIT_ROWS);
      start_lane = random.below(4);
      define_random_group(group, first_row, copies, start_lane, 40);
    endfunction

    function void write_tables_base(int templates);
      send_mac(48'(random.next()));
      for (int t = 0; t < templates; t++) begin
        int index;
        index = templates == TEMPLATES ? t : random.below(TEMPLATES);
        send_template(index, random.bits256());
      end
    endfunction

    function void send_to_any_group();
      send_random_data(used_groups[random.below(used_groups.size())]);
    endfunction

    // One step of the random mix: mostly data, with every kind of write,
    // no-effect configuration and reserved kinds in between
    function void random_operation();
      int          group;
      int          pick;
      logic [63:0] row;
      group = used_groups[random.below(used_groups.size())];
      row   = shadow.group_table[group];
      pick  = random.below(100);
      if (pick < 6 && group_copies(row) > 0) begin
        int           k;
        logic [3:0]   lane_mask;
        logic [127:0] entry;
        k         = random.below(group_copies(row));
        lane_mask = 4'(1 << copy_lane(row, k)) | 4'(random.next() & 64'b1010);
        entry     = random_entry(shared_queue(), 40);
        send_edit(copy_row(row, k), lane_mask, entry);
      end
      else if (pick < 8) begin
        define_any_group(random.chance(70) ? group : random.below(GROUPS));
      end
      else if (pick < 10) begin
        send_template(random.below(TEMPLATES), random.bits256());
      end
      else if (pick < 11) begin
        send_mac(48'(random.next()));
      end
      else if (pick < 12) begin
        logic [7:0]   opcode;
        logic [63:0]  fields;
        logic [255:0] value;
        opcode = random.chance(50) ? 8'd0 : 8'(random.range(5, 255));
        fields = random.next();
        value  = random.bits256();
        send_config(opcode, fields[7:0], fields[11:8], value, 256);
        value  = random.bits256();
        send_config(OPCODE_EDIT, fields[19:12], 4'b1000, value, 128);
      end
      else if (pick < 13) begin
        beat_t       header;
        logic [63:0] desc;
        header      = random.bits512();
        desc        = random.next();
        desc[63:62] = 2'(random.range(2, 3));
        send(header, desc);
      end
      else if (pick < 14 && group_copies(row) > 0) begin
        int k;
        k = random.below(group_copies(row));
        send_edit(copy_row(row, k), 4'b0111, random_entry(shared_queue(), 40));
        send_edit(copy_row(row, k), 4'b0111, random_entry(shared_queue(), 40));
      end
      else begin
        send_random_data(group);
      end
    endfunction
  endclass

endpackage
