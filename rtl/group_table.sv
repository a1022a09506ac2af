// ------------------------------------------------------------------
// group_table.sv
// Group table SRAM with its write port
// ------------------------------------------------------------------

module group_table (
  input  logic        clk,

  input  logic        read,
  input  logic [7:0]  read_group,
  output logic [63:0] read_data,

  input  logic        write,
  input  logic [7:0]  write_group,
  input  logic [63:0] write_data
);

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (write ? write_group : read_group),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
