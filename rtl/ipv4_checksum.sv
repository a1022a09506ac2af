// ------------------------------------------------------------------
// ipv4_checksum.sv
// Outer IPv4 header checksum, two-stage ones' complement sum
// ------------------------------------------------------------------

module ipv4_checksum (
  input  logic         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  total_length,
  output logic [15:0]  checksum
);

  // The sum is reduced to two words by carry-save adders in the cycle the
  // template leaves the macro, and the end-around add follows one cycle
  // later. Carries out of bit 15 wrap to bit 0 at every level, which keeps
  // each level a ones' complement sum.

  function automatic logic [31:0] compress(input logic [15:0] a,
                                           input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  // -- Operands -----------------------------------------------------
  // The total length replaces word 1 and the checksum field (word 5) is
  // taken as zero.

  logic [15:0] operand [9];

  assign operand[0] = header[159:144];
  assign operand[1] = total_length;
  assign operand[2] = header[127:112];
  assign operand[3] = header[111:96];
  assign operand[4] = header[95:80];
  assign operand[5] = header[63:48];
  assign operand[6] = header[47:32];
  assign operand[7] = header[31:16];
  assign operand[8] = header[15:0];

  // -- Carry-save tree, 9 to 2 --------------------------------------

  logic [31:0] level_1 [3];
  logic [31:0] level_2 [2];
  logic [31:0] level_3;
  logic [31:0] level_4;

  assign level_1[0] = compress(operand[0], operand[1], operand[2]);
  assign level_1[1] = compress(operand[3], operand[4], operand[5]);
  assign level_1[2] = compress(operand[6], operand[7], operand[8]);

  assign level_2[0] = compress(level_1[0][31:16], level_1[0][15:0], level_1[1][31:16]);
  assign level_2[1] = compress(level_1[1][15:0],  level_1[2][31:16], level_1[2][15:0]);

  assign level_3 = compress(level_2[0][31:16], level_2[0][15:0], level_2[1][31:16]);
  assign level_4 = compress(level_3[31:16], level_3[15:0], level_2[1][15:0]);

  // -- Stage register -----------------------------------------------

  logic [15:0] partial_sum;
  logic [15:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum   <= level_4[31:16];
    partial_carry <= level_4[15:0];
  end

  // -- End-around add -----------------------------------------------
  // Parallel prefix over generate and propagate. The carry out of bit 15
  // enters bit 0, so carry i is G[i-1:0] | P[i-1:0] & G[15:0].

  logic [15:0] generate_bit;
  logic [15:0] propagate_bit;
  logic [15:0] group_generate  [5];
  logic [15:0] group_propagate [5];
  logic [15:0] carry_in;

  assign generate_bit  = partial_sum & partial_carry;
  assign propagate_bit = partial_sum ^ partial_carry;

  assign group_generate[0]  = generate_bit;
  assign group_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 4; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < 16; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level + 1][i]  = group_generate[level][i]
                                            | (group_propagate[level][i] & group_generate[level][i - SPAN]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - SPAN];
      end else begin : g_pass
        assign group_generate[level + 1][i]  = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  logic carry_out;

  assign carry_out   = group_generate[4][15];
  assign carry_in[0] = carry_out;

  for (genvar i = 1; i < 16; i++) begin : g_carry
    assign carry_in[i] = group_generate[4][i - 1] | (group_propagate[4][i - 1] & carry_out);
  end

  assign checksum = ~(propagate_bit ^ carry_in);

endmodule
