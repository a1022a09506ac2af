// ------------------------------------------------------------------
// tb_scan_shift.sv
// Scan shift through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int  CHAINS     = 32;
  localparam int  MAX_LENGTH = 4096;
  localparam real PERIOD     = 10.0;

  // ================================================================
  // Clock and ports
  // ================================================================

  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  logic              rst_n     = 1'b1;
  logic              hdr_valid = 1'b0;
  logic              hdr_ready;
  logic [511:0]      hdr_data  = '0;
  logic [63:0]       hdr_desc  = '0;
  logic [2:0]        cp_valid;
  logic [2:0]        cp_ready  = '0;
  logic [1535:0]     cp_data;
  logic [203:0]      cp_desc;
  logic [31:0]       cr_count  = '0;
  logic              cr_active;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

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

  // ================================================================
  // Chain table from the netlist
  // ================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  bit traced [CHAINS];
  int longest = 0;

  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_invert;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain table %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "bad chain table line: %0d %0d %0d", chain, chain_length, chain_invert);
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      traced[chain] = 1'b1;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
  endtask

  // ================================================================
  // Shift
  // ================================================================

  logic [CHAINS-1:0] pattern [];
  int                checked    [CHAINS];
  int                mismatches [CHAINS];
  int                unknown    [CHAINS];
  int                first_bad  [CHAINS];

  initial begin
    string path;
    int    margin;
    int    cycles;
    int    failed;
    int    seed;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    if (!$value$plusargs("margin=%d", margin))
      margin = 64;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(path);
    cycles = longest + margin;

    // Each bit of a word is the next bit of that chain's own stream.
    pattern = new[cycles + 1];
    void'($urandom(seed));
    foreach (pattern[cycle])
      pattern[cycle] = $urandom;

    foreach (first_bad[chain])
      first_bad[chain] = -1;

    // The input for the first edge is set before it, and each later one
    // at the falling edge after the output has been checked.
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (traced[chain] && cycle >= length[chain]) begin
          logic expected;
          expected = pattern[cycle - length[chain]][chain] ^ invert[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            mismatches[chain]++;
          if (scan_out[chain] !== expected && first_bad[chain] < 0)
            first_bad[chain] = cycle;
        end
      end
      scan_in = pattern[cycle];
    end

    // ================================================================
    // Report
    // ================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!traced[chain]) begin
        $display("FAIL  chain %2d  not traced", chain);
        failed++;
      end else if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] < margin) begin
        $display("FAIL  chain %2d  %4d flops  %s  %4d checked  %4d wrong  %4d unknown  first at cycle %0d",
                 chain, length[chain], invert[chain] ? "inverting" : "true     ",
                 checked[chain], mismatches[chain], unknown[chain], first_bad[chain]);
        failed++;
      end else begin
        $display("PASS  chain %2d  %4d flops  %s  %4d checked",
                 chain, length[chain], invert[chain] ? "inverting" : "true     ", checked[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains, %0d cycles", failed, CHAINS, cycles);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS  %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
