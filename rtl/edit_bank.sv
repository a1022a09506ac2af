// ------------------------------------------------------------------
// edit_bank.sv
// Edit entries of one lane
// ------------------------------------------------------------------

module edit_bank (
  input  logic         clk,

  input  logic         read,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data,

  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data
);

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (write ? write_row : read_row),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
