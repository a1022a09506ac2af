// ------------------------------------------------------------------
// byte_rotator.sv
// 64-byte rotator, three levels of 4:1 byte muxes
// ------------------------------------------------------------------

module byte_rotator (
  input  logic [511:0] data_in,
  input  logic [5:0]   amount,
  output logic [511:0] data_out
);

  // Output byte p is input byte (p - amount) mod 64. Byte 0 sits in the
  // top bits, so the word rotates towards bit 0.

  logic [511:0] level_1;
  logic [511:0] level_2;

  // Rotate by 0 to 3 bytes
  always_comb begin
    unique case (amount[1:0])
      2'd0:    level_1 = data_in;
      2'd1:    level_1 = {data_in[7:0],   data_in[511:8]};
      2'd2:    level_1 = {data_in[15:0],  data_in[511:16]};
      default: level_1 = {data_in[23:0],  data_in[511:24]};
    endcase
  end

  // Rotate by 0, 4, 8 or 12 bytes
  always_comb begin
    unique case (amount[3:2])
      2'd0:    level_2 = level_1;
      2'd1:    level_2 = {level_1[31:0],  level_1[511:32]};
      2'd2:    level_2 = {level_1[63:0],  level_1[511:64]};
      default: level_2 = {level_1[95:0],  level_1[511:96]};
    endcase
  end

  // Rotate by 0, 16, 32 or 48 bytes
  always_comb begin
    unique case (amount[5:4])
      2'd0:    data_out = level_2;
      2'd1:    data_out = {level_2[127:0], level_2[511:128]};
      2'd2:    data_out = {level_2[255:0], level_2[511:256]};
      default: data_out = {level_2[383:0], level_2[511:384]};
    endcase
  end

endmodule
