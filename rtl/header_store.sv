// ------------------------------------------------------------------
// header_store.sv
// Waiting headers in four SRAMs, row allocation
// ------------------------------------------------------------------

module header_store (
  input  logic         clk,
  input  logic         rst,

  // Write slot
  input  logic         write,
  input  logic [511:0] write_data,
  output logic [7:0]   write_row,

  // Oldest waiting header
  input  logic         pop,
  input  logic         read,
  output logic [7:0]   head_row_next,
  output logic [8:0]   waiting,
  output logic         empty,
  output logic [511:0] read_data
);

  logic [8:0]   write_pointer_q;
  logic [8:0]   read_pointer_q;
  logic         read_q;
  logic [7:0]   read_row_q;
  logic         ce;
  logic [7:0]   address;

  // ------------------------------------------------------------------
  // Row pointers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 9'd0;
      read_pointer_q  <= 9'd0;
      read_q          <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 9'(write);
      read_pointer_q  <= read_pointer_q + 9'(pop);
      read_q          <= read;
    end
  end

  // The popped row is read in the next cycle, the read slot.
  always_ff @(posedge clk) begin
    read_row_q <= read_pointer_q[7:0];
  end

  assign write_row     = write_pointer_q[7:0];
  assign head_row_next = read_pointer_q[7:0] + 8'(pop);
  assign waiting       = write_pointer_q - read_pointer_q;
  assign empty         = write_pointer_q == read_pointer_q;

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------

  assign ce      = write | read_q;
  assign address = write ? write_pointer_q[7:0] : read_row_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (write),
      .addr  (address),
      .wdata (write_data[511 - 128 * bank -: 128]),
      .rdata (read_data[511 - 128 * bank -: 128])
    );
  end

endmodule
