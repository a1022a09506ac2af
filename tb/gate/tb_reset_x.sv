// ------------------------------------------------------------------
// tb_reset_x.sv
// Control outputs known after a reset from X
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_x;

  localparam int  LANES  = 3;
  localparam real PERIOD = 1.0;

  // Edges with rst_n low before the units act on the reset: two in the
  // synchronizer, one in the reset pipe, one in the unit registers
  localparam int ENTRY = 4;

  // ================================================================
  // Clock and ports
  // ================================================================

  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  logic                 rst_n     = 1'b0;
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

  // ================================================================
  // Phases
  // ================================================================

  typedef enum {READY_LOW, READY_HIGH, READY_TOGGLE} ready_mode_t;

  int failed = 0;
  bit sampled = 1'b0;
  bit started_unknown;

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // Inputs change at the falling edge, after the outputs are sampled.
  task automatic run_phase(string name, int cycles, bit in_reset, ready_mode_t ready);
    int    checked  = 0;
    int    unknown  = 0;
    int    active   = 0;
    int    ready_on = 0;
    int    first    = -1;
    string seen     = "";
    bit    outputs_unknown;
    bit    outputs_high;

    rst_n = !in_reset;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      case (ready)
        READY_LOW:    cp_ready = '0;
        READY_HIGH:   cp_ready = '1;
        READY_TOGGLE: cp_ready = LANES'($urandom);
      endcase
      @(posedge clk);
      @(negedge clk);
      outputs_unknown = $isunknown({hdr_ready, cp_valid, cr_active});
      outputs_high    = !outputs_unknown && (hdr_ready || cp_valid != '0 || cr_active);
      if (!sampled) begin
        started_unknown = outputs_unknown;
        sampled         = 1'b1;
      end
      if (in_reset && cycle < ENTRY)
        continue;

      checked++;
      unknown += outputs_unknown;
      if (in_reset)
        active += outputs_high;
      else if (!outputs_unknown)
        ready_on += hdr_ready;
      if (first < 0 && (outputs_unknown || (in_reset && outputs_high))) begin
        first = cycle;
        seen  = $sformatf("hdr_ready=%b cp_valid=%b cr_active=%b", hdr_ready, cp_valid, cr_active);
      end
    end

    if (unknown != 0 || active != 0) begin
      failed++;
      $display("FAIL  %s %4d cycles  %4d checked  %4d unknown  %4d high in reset  first at cycle %0d: %s",
               padded(name, 28), cycles, checked, unknown, active, first, seen);
    end else if (in_reset) begin
      $display("PASS  %s %4d cycles  %4d checked  known and low from cycle %0d",
               padded(name, 28), cycles, checked, ENTRY);
    end else begin
      $display("PASS  %s %4d cycles  %4d checked  known, hdr_ready high in %0d",
               padded(name, 28), cycles, checked, ready_on);
    end
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    string       start;
    ready_mode_t ready;
    int          reset_cycles;
    int          quiet_cycles;
    int          seed;

    if (!$value$plusargs("ready=%s", start))
      start = "low";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("quiet_cycles=%d", quiet_cycles))
      quiet_cycles = 300;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (start)
      "low":    ready = READY_LOW;
      "high":   ready = READY_HIGH;
      "toggle": ready = READY_TOGGLE;
      default:  $fatal(1, "+ready must be low, high or toggle, not %s", start);
    endcase
    if (reset_cycles < ENTRY)
      $fatal(1, "+reset_cycles below %0d", ENTRY);
    $display("reset from X, cp_ready %s in reset, %0d cycles of rst_n low", start, reset_cycles);

    // Power-up: every register starts unknown
    run_phase($sformatf("power-up reset, ready %s", start), reset_cycles, 1'b1, ready);
    run_phase($sformatf("after reset, ready %s", start), quiet_cycles, 1'b0, ready);
    run_phase("ready high", quiet_cycles, 1'b0, READY_HIGH);
    run_phase("ready toggling", quiet_cycles, 1'b0, READY_TOGGLE);

    // Reset again while the outputs run
    run_phase("second reset, toggling", reset_cycles, 1'b1, READY_TOGGLE);
    run_phase("after second reset", quiet_cycles, 1'b0, READY_TOGGLE);

    // A run whose registers did not start unknown proves nothing.
    if (!started_unknown) begin
      failed++;
      $display("FAIL  control outputs known before the reset acted, registers did not start unknown");
    end

    if (failed != 0) begin
      $display("RESET X FAIL  %0d phase(s)", failed);
      $error("reset simulation failed");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
