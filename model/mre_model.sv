// ------------------------------------------------------------------
// mre_model.sv
// Reference model of tables, edits and copies
// ------------------------------------------------------------------

package mre_model_pkg;

  localparam int LANES      = 3;
  localparam int QUEUES     = 16;
  localparam int GROUPS     = 256;
  localparam int EDIT_ROWS  = 256;
  localparam int TEMPLATES  = 64;

  typedef logic [7:0]   byte_t;
  typedef logic [511:0] beat_t;
  typedef logic [67:0]  copy_desc_t;

  // ================================================================
  // Field access
  // ================================================================

  function automatic byte_t get_byte(beat_t word, int index);
    return word[511 - 8 * index -: 8];
  endfunction

  function automatic beat_t put_byte(beat_t word, int index, byte_t value);
    beat_t result;
    result = word;
    result[511 - 8 * index -: 8] = value;
    return result;
  endfunction

  function automatic byte_t template_byte(logic [255:0] row, int index);
    return row[255 - 8 * index -: 8];
  endfunction

  function automatic byte_t mac_byte(logic [47:0] mac, int index);
    return mac[47 - 8 * index -: 8];
  endfunction

  // ================================================================
  // Descriptors and table rows
  // ================================================================

  function automatic logic [63:0] header_desc(logic [1:0] kind, logic [7:0] group,
                                              logic [13:0] length, logic [39:0] pointer);
    return {kind, group, length, pointer};
  endfunction

  function automatic copy_desc_t copy_desc(logic [39:0] pointer, logic [13:0] length,
                                           logic [3:0] queue, logic [6:0] bytes,
                                           bit first, bit last, bit tunneled);
    return {pointer, length, queue, bytes, first, last, tunneled};
  endfunction

  function automatic logic [63:0] group_row(logic [7:0] first_row, logic [5:0] copies,
                                            logic [1:0] start_lane, logic [15:0] queue_mask,
                                            logic [31:0] unused);
    return {first_row, copies, start_lane, queue_mask, unused};
  endfunction

  function automatic logic [127:0] edit_entry(logic [3:0] queue, logic [1:0] vlan_op,
                                              bit tunnel, bit route, logic [15:0] vlan_tci,
                                              logic [47:0] next_hop_mac, logic [5:0] tunnel_index,
                                              logic [23:0] vni, logic [25:0] unused);
    return {queue, vlan_op, tunnel, route, vlan_tci, next_hop_mac, tunnel_index, vni, unused};
  endfunction

  function automatic int group_copies(logic [63:0] row);
    return int'(row[55:50]);
  endfunction

  function automatic int group_first_row(logic [63:0] row);
    return int'(row[63:56]);
  endfunction

  function automatic int group_start_lane(logic [63:0] row);
    return int'(row[49:48]) % LANES;
  endfunction

  function automatic int copy_lane(logic [63:0] row, int index);
    return (index + group_start_lane(row)) % LANES;
  endfunction

  function automatic int copy_row(logic [63:0] row, int index);
    return (group_first_row(row) + (index + group_start_lane(row)) / LANES) % EDIT_ROWS;
  endfunction

  function automatic int entry_queue(logic [127:0] entry);
    return int'(entry[127:124]);
  endfunction

  // ================================================================
  // Configuration packets
  // ================================================================

  localparam logic [7:0] OPCODE_GROUP    = 8'd1;
  localparam logic [7:0] OPCODE_EDIT     = 8'd2;
  localparam logic [7:0] OPCODE_TEMPLATE = 8'd3;
  localparam logic [7:0] OPCODE_MAC      = 8'd4;

  function automatic beat_t config_data(logic [7:0] opcode, logic [7:0] address,
                                        logic [3:0] lane_mask, logic [255:0] value,
                                        beat_t filler);
    beat_t data;
    data = filler;
    data[511:504] = opcode;
    data[503:496] = address;
    data[495:492] = lane_mask;
    data[255:0]   = value;
    return data;
  endfunction

  // ================================================================
  // IPv4 header checksum
  // ================================================================

  function automatic logic [15:0] ipv4_checksum(byte_t header [20]);
    int unsigned sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {16'h0, header[i], header[i + 1]};
    while (sum > 32'hffff)
      sum = (sum & 32'hffff) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  // ================================================================
  // Expected copy
  // ================================================================

  class mre_copy;
    int          packet;
    int          index;
    int          lane;
    int          row;
    int          queue;
    bit          tunneled;
    int          beats;
    int          bytes [2];
    beat_t       data  [2];
    copy_desc_t  desc  [2];
    int          barrier;
    int          first_cycle;
    int          beats_taken;

    function new();
      first_cycle = -1;
      beats_taken = 0;
      barrier     = -1;
    endfunction

    function string name();
      string kind;
      if (tunneled)
        kind = "tunneled";
      else
        kind = "untunneled";
      return $sformatf("packet %0d copy %0d (lane %0d row %0d queue %0d %s)", packet, index, lane,
                       row, queue, kind);
    endfunction

    // Differences of a seen beat from this copy's beat, empty if exact.
    // Only the valid bytes are compared.
    function string compare(int beat, beat_t seen_data, copy_desc_t seen_desc);
      string      text;
      copy_desc_t want;
      int         wrong_bytes;
      int         first_wrong;
      want = desc[beat];
      text = "";
      if (seen_desc[67:28] !== want[67:28])
        text = {text, $sformatf(" pointer %h/%h", seen_desc[67:28], want[67:28])};
      if (seen_desc[27:14] !== want[27:14])
        text = {text, $sformatf(" length %0d/%0d", seen_desc[27:14], want[27:14])};
      if (seen_desc[13:10] !== want[13:10])
        text = {text, $sformatf(" queue %0d/%0d", seen_desc[13:10], want[13:10])};
      if (seen_desc[9:3] !== want[9:3])
        text = {text, $sformatf(" bytes %0d/%0d", seen_desc[9:3], want[9:3])};
      if (seen_desc[2:0] !== want[2:0])
        text = {text, $sformatf(" first,last,tunneled %b/%b", seen_desc[2:0], want[2:0])};
      wrong_bytes = 0;
      first_wrong = -1;
      for (int i = 0; i < bytes[beat]; i++) begin
        if (get_byte(seen_data, i) !== get_byte(data[beat], i)) begin
          wrong_bytes++;
          if (first_wrong < 0)
            first_wrong = i;
        end
      end
      if (wrong_bytes > 0)
        text = {text, $sformatf(" %0d data bytes differ, first byte %0d %h/%h", wrong_bytes,
                                first_wrong, get_byte(seen_data, first_wrong),
                                get_byte(data[beat], first_wrong))};
      return text;
    endfunction
  endclass

  // ================================================================
  // Tables
  // ================================================================

  class mre_tables;
    logic [63:0]  group_table    [GROUPS];
    logic [127:0] edit_bank      [LANES][EDIT_ROWS];
    logic [255:0] tunnel_bank    [TEMPLATES];
    logic [47:0]  source_mac;
    bit           group_written  [GROUPS];
    bit           edit_written   [LANES][EDIT_ROWS];
    bit           tunnel_written [TEMPLATES];
    bit           mac_written;
    string        unwritten_use;

    function new();
      for (int g = 0; g < GROUPS; g++) begin
        group_table[g]   = '0;
        group_written[g] = 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        for (int r = 0; r < EDIT_ROWS; r++) begin
          edit_bank[l][r]    = '0;
          edit_written[l][r] = 1'b0;
        end
      end
      for (int t = 0; t < TEMPLATES; t++) begin
        tunnel_bank[t]    = '0;
        tunnel_written[t] = 1'b0;
      end
      source_mac    = '0;
      mac_written   = 1'b0;
      unwritten_use = "";
    endfunction

    // Apply a configuration packet. Returns 1 when some table changed.
    function bit apply_config(beat_t data);
      logic [7:0] opcode;
      logic [7:0] address;
      logic [3:0] lane_mask;
      bit         written;
      opcode    = data[511:504];
      address   = data[503:496];
      lane_mask = data[495:492];
      written   = 1'b0;
      case (opcode)
        OPCODE_GROUP: begin
          group_table[address]   = data[63:0];
          group_written[address] = 1'b1;
          written                = 1'b1;
        end
        OPCODE_EDIT: begin
          for (int l = 0; l < LANES; l++) begin
            if (lane_mask[l]) begin
              edit_bank[l][address]    = data[127:0];
              edit_written[l][address] = 1'b1;
              written                  = 1'b1;
            end
          end
        end
        OPCODE_TEMPLATE: begin
          tunnel_bank[address[5:0]]    = data[255:0];
          tunnel_written[address[5:0]] = 1'b1;
          written                      = 1'b1;
        end
        OPCODE_MAC: begin
          source_mac  = data[47:0];
          mac_written = 1'b1;
          written     = 1'b1;
        end
        default: ;
      endcase
      return written;
    endfunction

    function void note_unwritten(string what);
      if (unwritten_use == "")
        unwritten_use = what;
    endfunction

    // Expected copies of one accepted header, in copy order
    function void build_copies(beat_t header, logic [63:0] desc, int packet, ref mre_copy copies[$]);
      logic [63:0] group;
      int          count;
      copies.delete();
      if (desc[63:62] != 2'd0)
        return;
      if (!group_written[desc[61:54]])
        note_unwritten($sformatf("group %0d", desc[61:54]));
      group = group_table[desc[61:54]];
      count = group_copies(group);
      for (int k = 0; k < count; k++) begin
        mre_copy copy;
        int      lane;
        int      row;
        lane = copy_lane(group, k);
        row  = copy_row(group, k);
        if (!edit_written[lane][row])
          note_unwritten($sformatf("edit row %0d lane %0d", row, lane));
        copy        = build_copy(header, desc, edit_bank[lane][row]);
        copy.packet = packet;
        copy.index  = k;
        copy.lane   = lane;
        copy.row    = row;
        copies.push_back(copy);
      end
    endfunction

    function mre_copy build_copy(beat_t header, logic [63:0] desc, logic [127:0] entry);
      mre_copy     copy;
      byte_t       frame [$];
      byte_t       outer [$];
      byte_t       ip_header [20];
      logic [3:0]  queue;
      logic [1:0]  vlan_op;
      bit          tunnel;
      bit          route;
      logic [15:0] tci;
      logic [47:0] next_hop;
      logic [5:0]  tunnel_index;
      logic [23:0] vni;
      logic [13:0] length;
      logic [39:0] pointer;
      int          inner_length;
      logic [15:0] ip_length;
      logic [15:0] udp_length;
      logic [15:0] checksum;
      logic [255:0] template;

      queue        = entry[127:124];
      vlan_op      = entry[123:122];
      tunnel       = entry[121];
      route        = entry[120];
      tci          = entry[119:104];
      next_hop     = entry[103:56];
      tunnel_index = entry[55:50];
      vni          = entry[49:26];
      length       = desc[53:40];
      pointer      = desc[39:0];

      if ((route || tunnel) && !mac_written)
        note_unwritten("source MAC");

      // inner frame
      for (int i = 0; i < 64; i++)
        frame.push_back(get_byte(header, i));
      if (route && !tunnel) begin
        for (int i = 0; i < 6; i++) begin
          frame[i]     = mac_byte(next_hop, i);
          frame[6 + i] = mac_byte(source_mac, i);
        end
      end
      case (vlan_op)
        2'd1: begin
          frame.insert(12, 8'h81);
          frame.insert(13, 8'h00);
          frame.insert(14, tci[15:8]);
          frame.insert(15, tci[7:0]);
        end
        2'd2: begin
          for (int i = 0; i < 4; i++)
            frame.delete(12);
        end
        2'd3: begin
          frame[14] = tci[15:8];
          frame[15] = tci[7:0];
        end
        default: ;
      endcase
      inner_length = int'(length) + frame.size() - 64;

      copy          = new();
      copy.queue    = int'(queue);
      copy.tunneled = tunnel;

      if (!tunnel) begin
        copy.beats    = 1;
        copy.bytes[0] = frame.size() < 64 ? frame.size() : 64;
        copy.data[0]  = '0;
        for (int i = 0; i < copy.bytes[0]; i++)
          copy.data[0] = put_byte(copy.data[0], i, frame[i]);
        copy.desc[0] = copy_desc(pointer + (vlan_op == 2'd1 ? 40'd60 : 40'd64),
                                 inner_length[13:0], queue, 7'(copy.bytes[0]), 1'b1, 1'b1, 1'b0);
        copy.bytes[1] = 0;
        copy.data[1]  = '0;
        copy.desc[1]  = '0;
        return copy;
      end

      // outer headers
      if (!tunnel_written[tunnel_index])
        note_unwritten($sformatf("template %0d", tunnel_index));
      template   = tunnel_bank[tunnel_index];
      ip_length  = 16'(inner_length + 36);
      udp_length = 16'(inner_length + 16);
      for (int i = 0; i < 20; i++)
        ip_header[i] = template_byte(template, i);
      ip_header[2]  = ip_length[15:8];
      ip_header[3]  = ip_length[7:0];
      ip_header[10] = 8'h00;
      ip_header[11] = 8'h00;
      checksum      = ipv4_checksum(ip_header);
      ip_header[10] = checksum[15:8];
      ip_header[11] = checksum[7:0];

      for (int i = 0; i < 6; i++)
        outer.push_back(mac_byte(next_hop, i));
      for (int i = 0; i < 6; i++)
        outer.push_back(mac_byte(source_mac, i));
      outer.push_back(8'h08);
      outer.push_back(8'h00);
      for (int i = 0; i < 20; i++)
        outer.push_back(ip_header[i]);
      for (int i = 20; i < 24; i++)
        outer.push_back(template_byte(template, i));
      outer.push_back(udp_length[15:8]);
      outer.push_back(udp_length[7:0]);
      outer.push_back(8'h00);
      outer.push_back(8'h00);
      outer.push_back(8'h08);
      outer.push_back(8'h00);
      outer.push_back(8'h00);
      outer.push_back(8'h00);
      outer.push_back(vni[23:16]);
      outer.push_back(vni[15:8]);
      outer.push_back(vni[7:0]);
      outer.push_back(8'h00);

      foreach (frame[i])
        outer.push_back(frame[i]);

      copy.beats    = 2;
      copy.bytes[0] = 64;
      copy.bytes[1] = outer.size() - 64;
      copy.data[0]  = '0;
      copy.data[1]  = '0;
      for (int i = 0; i < 64; i++)
        copy.data[0] = put_byte(copy.data[0], i, outer[i]);
      for (int i = 64; i < outer.size(); i++)
        copy.data[1] = put_byte(copy.data[1], i - 64, outer[i]);
      for (int b = 0; b < 2; b++)
        copy.desc[b] = copy_desc(pointer + 40'd64, 14'(inner_length + 50), queue,
                                 7'(copy.bytes[b]), b == 0, b == 1, 1'b1);
      return copy;
    endfunction
  endclass

  // ================================================================
  // Model self-test on hand-worked vectors
  // ================================================================

  function automatic int check_bytes(string what, beat_t data, byte_t want [$], int from);
    int errors;
    errors = 0;
    foreach (want[i]) begin
      if (get_byte(data, from + i) !== want[i]) begin
        if (errors == 0)
          $display("BENCH FAIL model self-test %s: byte %0d is %h, expected %h", what, from + i,
                   get_byte(data, from + i), want[i]);
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int check_value(string what, longint seen, longint want);
    if (seen != want) begin
      $display("BENCH FAIL model self-test %s: %0d, expected %0d", what, seen, want);
      return 1;
    end
    return 0;
  endfunction

  function automatic int model_self_test();
    mre_tables   tables;
    mre_copy     copies [$];
    mre_copy     copy;
    beat_t       header;
    byte_t       want [$];
    byte_t       ip_example [20];
    logic [63:0] desc;
    logic [255:0] template;
    int          errors;
    int          lanes [7];
    int          rows [7];

    errors = 0;
    tables = new();

    // Checksum of a textbook IPv4 header (45 00 00 73 ... c0 a8 00 c7 gives b8 61)
    ip_example = '{8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                   8'h00, 8'h00, 8'hc0, 8'ha8, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h00, 8'hc7};
    errors += check_value("checksum", ipv4_checksum(ip_example), 16'hb861);

    for (int i = 0; i < 64; i++)
      header = put_byte(header, i, byte_t'(i));
    void'(tables.apply_config(config_data(OPCODE_MAC, 8'd0, 4'd0, 256'h0a0b0c0d0e0f, '0)));

    // Row and lane of each copy: 7 copies from row 254, start lane 2
    void'(tables.apply_config(config_data(OPCODE_GROUP, 8'd9, 4'd0,
                                          256'(group_row(8'd254, 6'd7, 2'd2, 16'h0001, '0)), '0)));
    for (int r = 254; r < 259; r++)
      void'(tables.apply_config(config_data(OPCODE_EDIT, 8'(r), 4'b0111,
                                            256'(edit_entry(4'd0, 2'd0, 1'b0, 1'b0, '0, '0, '0, '0, '0)),
                                            '0)));
    tables.build_copies(header, header_desc(2'd0, 8'd9, 14'd100, 40'd0), 1, copies);
    lanes = '{2, 0, 1, 2, 0, 1, 2};
    rows  = '{254, 255, 255, 255, 0, 0, 0};
    errors += check_value("copy count", copies.size(), 7);
    foreach (copies[k]) begin
      errors += check_value($sformatf("lane of copy %0d", k), copies[k].lane, lanes[k]);
      errors += check_value($sformatf("row of copy %0d", k), copies[k].row, rows[k]);
    end

    // Start lane 3 wraps to lane 0, lane mask bit 3 and opcode 5 change nothing
    void'(tables.apply_config(config_data(OPCODE_GROUP, 8'd10, 4'd0,
                                          256'(group_row(8'd0, 6'd1, 2'd3, 16'h0001, '0)), '0)));
    void'(tables.apply_config(config_data(8'd5, 8'd0, 4'b1111, '1, '0)));
    tables.build_copies(header, header_desc(2'd0, 8'd10, 14'd100, 40'd0), 2, copies);
    errors += check_value("lane of start lane 3", copies[0].lane, 0);
    errors += check_value("opcode 5", tables.edit_bank[0][0][127:124], 0);
    tables.build_copies(header, header_desc(2'd2, 8'd10, 14'd100, 40'd0), 3, copies);
    errors += check_value("kind 2 copies", copies.size(), 0);

    // Push, routed, untunneled
    copy = tables.build_copy(header, header_desc(2'd0, 8'd0, 14'd200, 40'hff_ffff_ffe0),
                             edit_entry(4'd5, 2'd1, 1'b0, 1'b1, 16'habcd, 48'h111213141516, '0, '0, '0));
    want = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f,
             8'h81, 8'h00, 8'hab, 8'hcd, 8'h0c, 8'h0d};
    errors += check_bytes("push", copy.data[0], want, 0);
    want = '{8'h3a, 8'h3b};
    errors += check_bytes("push tail", copy.data[0], want, 62);
    errors += check_value("push bytes", copy.bytes[0], 64);
    errors += check_value("push pointer", copy.desc[0][67:28], 40'h1c);
    errors += check_value("push length", copy.desc[0][27:14], 204);
    errors += check_value("push flags", copy.desc[0][13:0], {4'd5, 7'd64, 3'b110});

    // Pop and rewrite
    copy = tables.build_copy(header, header_desc(2'd0, 8'd0, 14'd64, 40'd0),
                             edit_entry(4'd1, 2'd2, 1'b0, 1'b0, '0, '0, '0, '0, '0));
    want = '{8'h0a, 8'h0b, 8'h10, 8'h11};
    errors += check_bytes("pop", copy.data[0], want, 10);
    want = '{8'h3f};
    errors += check_bytes("pop tail", copy.data[0], want, 59);
    errors += check_value("pop bytes", copy.bytes[0], 60);
    errors += check_value("pop length", copy.desc[0][27:14], 60);
    errors += check_value("pop pointer", copy.desc[0][67:28], 64);
    copy = tables.build_copy(header, header_desc(2'd0, 8'd0, 14'd64, 40'd0),
                             edit_entry(4'd1, 2'd3, 1'b0, 1'b0, 16'h1234, '0, '0, '0, '0));
    want = '{8'h0c, 8'h0d, 8'h12, 8'h34, 8'h10};
    errors += check_bytes("rewrite", copy.data[0], want, 12);

    // Tunneled keep: outer header around the textbook IPv4 header, L = 79
    template = '0;
    foreach (ip_example[i])
      template[255 - 8 * i -: 8] = ip_example[i];
    template[255 - 8 * 2 -: 16]  = 16'hffff;
    template[255 - 8 * 10 -: 16] = 16'h5555;
    template[255 - 8 * 20 -: 32] = 32'h12b5_12b5;
    template[255 - 8 * 24 -: 32] = 32'hdead_beef;
    void'(tables.apply_config(config_data(OPCODE_TEMPLATE, 8'hc7, 4'd0, template, '0)));
    copy = tables.build_copy(header, header_desc(2'd0, 8'd0, 14'd79, 40'd0),
                             edit_entry(4'd2, 2'd0, 1'b1, 1'b1, '0, 48'h212223242526, 6'd7,
                                        24'hc0ffee, '0));
    want = '{8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f,
             8'h08, 8'h00, 8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
             8'hb8, 8'h61, 8'hc0, 8'ha8, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h00, 8'hc7, 8'h12, 8'hb5,
             8'h12, 8'hb5, 8'h00, 8'h5f, 8'h00, 8'h00, 8'h08, 8'h00, 8'h00, 8'h00, 8'hc0, 8'hff,
             8'hee, 8'h00, 8'h00, 8'h01};
    errors += check_bytes("tunnel outer", copy.data[0], want, 0);
    want = '{8'h0e, 8'h0f, 8'h10};
    errors += check_bytes("tunnel second beat", copy.data[1], want, 0);
    errors += check_value("tunnel beats", copy.beats, 2);
    errors += check_value("tunnel bytes", copy.bytes[1], 50);
    errors += check_value("tunnel length", copy.desc[1][27:14], 129);
    errors += check_value("tunnel flags", {copy.desc[0][2:0], copy.desc[1][2:0]}, 6'b101_011);

    // Tunneled push and pop set the second beat to 54 and 46 bytes
    copy = tables.build_copy(header, header_desc(2'd0, 8'd0, 14'd16380, 40'd0),
                             edit_entry(4'd2, 2'd1, 1'b1, 1'b0, 16'habcd, '0, 6'd7, '0, '0));
    want = '{8'hab, 8'hcd, 8'h0c};
    errors += check_bytes("tunnel push", copy.data[1], want, 0);
    errors += check_value("tunnel push bytes", copy.bytes[1], 54);
    errors += check_value("tunnel push length", copy.desc[0][27:14], (16380 + 4 + 50) % 16384);
    errors += check_value("tunnel push pointer", copy.desc[0][67:28], 64);
    copy = tables.build_copy(header, header_desc(2'd0, 8'd0, 14'd100, 40'd0),
                             edit_entry(4'd2, 2'd2, 1'b1, 1'b0, '0, '0, 6'd7, '0, '0));
    errors += check_value("tunnel pop bytes", copy.bytes[1], 46);
    want = '{8'h12};
    errors += check_bytes("tunnel pop", copy.data[1], want, 0);

    if (tables.unwritten_use != "")
      errors += check_value({"unwritten use of ", tables.unwritten_use}, 1, 0);
    return errors;
  endfunction

endpackage
