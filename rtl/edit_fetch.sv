// ------------------------------------------------------------------
// edit_fetch.sv
// Edit row prefetch of one lane
// ------------------------------------------------------------------

module edit_fetch (
  input  logic                           clk,
  input  logic                           rst,

  // Advance of the ring of places
  input  logic                           advance,

  // Lane share of a group row
  input  logic                           land,
  input  logic [1:0]                     land_place,
  input  logic [5:0]                     land_copies,
  input  logic [7:0]                     land_row,

  // Edit bank
  output logic                           read,
  output logic [7:0]                     read_row,
  input  logic [127:0]                   read_data,

  // Next copy of the head and of the next packet in this lane
  output logic                           head_valid,
  output logic [3:0]                     head_queue,
  output logic [15:0]                    head_hit,
  output logic                           head_tunnel,
  output logic [mre_pkg::ENTRY_BITS-1:0] head_entry,
  input  logic                           head_take,
  output logic                           next_valid,
  output logic [3:0]                     next_queue,
  output logic [15:0]                    next_hit,
  output logic                           next_tunnel,
  output logic [mre_pkg::ENTRY_BITS-1:0] next_entry,
  input  logic                           next_take
);

  import mre_pkg::*;

  localparam int DEPTH = 3;

  function automatic logic [1:0] step(logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  logic [1:0]            head_place;
  logic [5:0]            left_q [4];
  logic [7:0]            row_q [4];
  logic [1:0]            own_high;
  logic [1:0]            ready;
  logic [1:0][1:0]       choice;
  logic                  bank;
  logic [1:0]            place;
  logic                  flight_q;
  logic                  flight_bank_q;
  logic                  flight_high_q;

  logic [1:0]            booked [2];
  logic [1:0]            take;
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
    assign ready[buffer]  = (booked[buffer] != 2'(DEPTH))
                            & ((left_q[front] != 6'd0) | (left_q[back] != 6'd0));
  end

  // The head packet's buffer reads first.
  assign bank     = ready[head_place[0]] ? head_place[0] : ~head_place[0];
  assign read     = |ready;
  assign place    = choice[bank];
  assign read_row = row_q[place];

  // ------------------------------------------------------------------
  // Row counters of each place
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 4; index++) begin
        left_q[index] <= 6'd0;
      end
    end else begin
      if (read) begin
        left_q[place] <= left_q[place] - 6'd1;
      end
      if (land) begin
        left_q[land_place] <= land_copies;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      row_q[place] <= row_q[place] + 8'd1;
    end
    if (land) begin
      row_q[land_place] <= land_row;
    end
  end

  // ------------------------------------------------------------------
  // Read in flight
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q <= 1'b0;
    end else begin
      flight_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    flight_bank_q <= bank;
    flight_high_q <= place[1];
  end

  // ------------------------------------------------------------------
  // Entry buffers
  // ------------------------------------------------------------------

  // A row is booked in its buffer when its read starts, so a full buffer
  // never receives read data.
  //
  // The front entry's fields are also kept in registers, and so is each
  // role's copy below, so the credit decision starts from flops. Their
  // next values are prepared for a take and for none, and the late take
  // and advance only pick one.
  typedef struct packed {
    logic        valid;
    logic        high;
    logic [3:0]  queue_id;
    logic [15:0] hit;
    logic        tunnel;
  } front_t;

  logic [3:0]  arrive_queue;
  logic        arrive_tunnel;
  front_t      kept [2];
  front_t      taken [2];
  logic [1:0]  use_landed;
  front_t      held [2];
  logic [20:0] landed_low;

  assign arrive_queue  = read_data[127:124];
  assign arrive_tunnel = read_data[121];
  assign landed_low    = {arrive_queue, 16'b1 << arrive_queue, arrive_tunnel};

  assign take[0] = head_place[0] ? next_take : head_take;
  assign take[1] = head_place[0] ? head_take : next_take;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic                  arrive;
    logic                  start;
    logic [ENTRY_BITS-1:0] entry_q [DEPTH];
    logic [DEPTH-1:0]      high_q;
    logic [1:0]            write_q;
    logic [1:0]            read_q;
    logic [1:0]            second;
    logic [1:0]            held_q;
    logic [1:0]            booked_q;
    logic                  from_buffer;
    logic [ENTRY_BITS-1:0] second_entry;
    logic                  second_high;
    logic [ENTRY_BITS-1:0] read_entry;
    front_t                landed;
    front_t                following;
    front_t                front_q;

    assign arrive = flight_q & (flight_bank_q == 1'(buffer));
    assign start  = read & (bank == 1'(buffer));
    assign second = step(read_q);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_q  <= 2'd0;
        read_q   <= 2'd0;
        held_q   <= 2'd0;
        booked_q <= 2'd0;
      end else begin
        if (arrive) begin
          write_q <= step(write_q);
        end
        if (take[buffer]) begin
          read_q <= second;
        end
        held_q   <= held_q + 2'(arrive) - 2'(take[buffer]);
        booked_q <= booked_q + 2'(start) - 2'(take[buffer]);
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        entry_q[write_q] <= read_data[127:ENTRY_LOW];
        high_q[write_q]  <= flight_high_q;
      end
    end

    // Pointers never reach 3, which selects entry 0 here rather than x
    always_comb begin
      case (second)
        2'd1:    second_entry = entry_q[1];
        2'd2:    second_entry = entry_q[2];
        default: second_entry = entry_q[0];
      endcase
      case (second)
        2'd1:    second_high = high_q[1];
        2'd2:    second_high = high_q[2];
        default: second_high = high_q[0];
      endcase
      case (read_q)
        2'd1:    read_entry = entry_q[1];
        2'd2:    read_entry = entry_q[2];
        default: read_entry = entry_q[0];
      endcase
    end

    // Front candidates
    assign from_buffer = held_q == 2'd2 | held_q == 2'd3;

    assign landed.valid    = arrive;
    assign landed.high     = flight_high_q;
    assign landed.queue_id = arrive_queue;
    assign landed.hit      = 16'b1 << arrive_queue;
    assign landed.tunnel   = arrive_tunnel;

    assign following.valid    = 1'b1;
    assign following.high     = second_high;
    assign following.queue_id = second_entry[ENTRY_QUEUE_HIGH -: 4];
    assign following.hit      = 16'b1 << second_entry[ENTRY_QUEUE_HIGH -: 4];
    assign following.tunnel   = second_entry[ENTRY_TUNNEL];

    assign kept[buffer]  = front_q.valid ? front_q : landed;
    assign taken[buffer] = from_buffer ? following : landed;

    // The edit bank's read data come late from the north edge, so the
    // choice between them and the buffered fields is made first and the
    // read data pass one mux.
    assign use_landed[buffer] = take[buffer] ? ~from_buffer : ~front_q.valid;
    assign held[buffer]       = take[buffer] ? following : front_q;

    always_ff @(posedge clk) begin
      front_q <= use_landed[buffer] ? landed : held[buffer];
      if (rst) begin
        front_q.valid <= 1'b0;
      end
    end

    assign booked[buffer]      = booked_q;
    assign front_entry[buffer] = read_entry;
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
  logic        stay_high;
  logic        moved_high;
  logic        later_high;
  logic        head_front_valid;
  logic        head_front_high;
  logic        next_front_valid;
  logic        next_front_high;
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

  assign head_buffer = head_place[0];
  assign next_buffer = ~head_place[0];
  assign stay_high   = head_place[1];
  assign moved_high  = head_place[1] ^ head_place[0];
  assign later_high  = ~head_place[1];

  assign head_front_valid = head_take ? taken[head_buffer].valid : kept[head_buffer].valid;
  assign head_front_high  = head_take ? taken[head_buffer].high : kept[head_buffer].high;
  assign next_front_valid = next_take ? taken[next_buffer].valid : kept[next_buffer].valid;
  assign next_front_high  = next_take ? taken[next_buffer].high : kept[next_buffer].high;

  // Queue fields, read data picked last
  logic head_landed;
  logic next_landed;

  assign head_landed = advance ? use_landed[next_buffer] : use_landed[head_buffer];
  assign next_landed = advance ? use_landed[head_buffer] : use_landed[next_buffer];
  assign head_after  = head_landed ? landed_low
                     : (advance ? held[next_buffer][20:0] : held[head_buffer][20:0]);
  assign next_after  = next_landed ? landed_low
                     : (advance ? held[head_buffer][20:0] : held[next_buffer][20:0]);

  always_comb begin
    if (advance) begin
      head_valid_after = next_front_valid & (next_front_high == moved_high);
      next_valid_after = head_front_valid & (head_front_high == later_high);
    end else begin
      head_valid_after = head_front_valid & (head_front_high == stay_high);
      next_valid_after = next_front_valid & (next_front_high == moved_high);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_after;
      next_valid_q <= next_valid_after;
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
  assign next_valid  = next_valid_q;
  assign next_queue  = next_queue_q;
  assign next_hit    = next_hit_q;
  assign next_tunnel = next_tunnel_q;
  assign next_entry  = front_entry[next_buffer];

endmodule
