// ============================================================================
// tb_scan_shift.sv : scan shift flush through every chain
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift #(
  parameter string LEVEL      = "fct_port",
  parameter int    CHAINS     = 8,
  parameter int    MAX_LENGTH = 8192,
  parameter int    WINDOW     = 256
);

  localparam realtime HALF_PERIOD  = 5.0;
  localparam realtime INPUT_OFFSET = 2.5;
  localparam int      DEPTH        = MAX_LENGTH + WINDOW;

  logic              shift_clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                length   [CHAINS];
  logic [31:0]       state    [CHAINS];
  logic [CHAINS-1:0] sent     [DEPTH];
  logic [CHAINS-1:0] received [DEPTH];
  int                cycles;
  int                seed;
  int                failed;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Functional clocks idle and resets asserted
  if (LEVEL == "fct_top") begin : g_top
    fct_top u_dut (
      .ref_clk       (1'b0),
      .pclk          (1'b0),
      .presetn       (1'b0),
      .test_clk      (shift_clk),
      .core_rst_n    (1'b0),
      .client0_data  ('0),
      .client0_valid ('0),
      .client1_data  ('0),
      .client1_valid ('0),
      .client2_data  ('0),
      .client2_valid ('0),
      .client3_data  ('0),
      .client3_valid ('0),
      .frm_fs        (1'b0),
      .frm_pld       (1'b0),
      .paddr         ('0),
      .psel          (1'b0),
      .penable       (1'b0),
      .pwrite        (1'b0),
      .pwdata        ('0),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_port
    fct_port u_dut (
      .core_clk           (shift_clk),
      .core_rst_n         (1'b0),
      .lane_data          ('0),
      .lane_valid         ('0),
      .odu_fs             (1'b0),
      .odu_req            (1'b0),
      .cfg_enable         (1'b0),
      .cfg_marker_spacing ('0),
      .cfg_lock_good      ('0),
      .cfg_lock_bad       ('0),
      .cfg_store_low      ('0),
      .cfg_store_high     ('0),
      .cfg_event_clear    ('0),
      .scan_en            (scan_en),
      .scan_mode          (scan_mode),
      .scan_in            (scan_in),
      .scan_out           (scan_out)
    );
  end

  // ==========================================================================
  // Pattern source
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ==========================================================================
  // Chain lengths and flush
  // ==========================================================================

  // Each cycle the output is sampled and the next input bit driven while the
  // clock is low, so scan_out in cycle t holds what entered in t - length
  initial begin
    shift_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if ((length[chain] < 1) || (length[chain] > MAX_LENGTH)) begin
        $fatal(1, "chain %0d: length %0d outside 1 to %0d", chain, length[chain], MAX_LENGTH);
      end
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles = cycles + WINDOW;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9) ^ 32'(seed);
      if (state[chain] == '0) begin
        state[chain] = 32'h1;
      end
    end
    #(HALF_PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_OFFSET);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]   = xorshift(state[chain]);
        scan_in[chain] = state[chain][31];
      end
      sent[cycle] = scan_in;
      #(HALF_PERIOD - INPUT_OFFSET);
      shift_clk = 1'b1;
      #(HALF_PERIOD);
      shift_clk = 1'b0;
    end

    check_chains();
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic string polarity_name(input logic known, input logic inverted);
    if (!known) begin
      return "-        ";
    end
    return inverted ? "inverting" : "direct   ";
  endfunction

  // Every scan flip-flop inverts and a lockup latch does not, so the chain
  // inverts when its length is odd
  task automatic check_chains();
    int    errors;
    int    first_error;
    int    measured;
    logic  measured_inverted;
    logic  inverted;
    logic  expected;
    logic  match;
    string result;

    failed = 0;
    $display("chain  length  polarity   measured  polarity   errors  first  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted    = length[chain][0];
      errors      = 0;
      first_error = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        expected = sent[cycle - length[chain]][chain] ^ inverted;
        if (received[cycle][chain] !== expected) begin
          if (errors == 0) begin
            first_error = cycle;
          end
          errors++;
        end
      end

      // Delay and polarity that the last window actually shows
      measured          = -1;
      measured_inverted = 1'b0;
      for (int delay = 1; (delay <= cycles - WINDOW) && (measured < 0); delay++) begin
        for (int polarity = 0; (polarity < 2) && (measured < 0); polarity++) begin
          match = 1'b1;
          for (int cycle = cycles - WINDOW; (cycle < cycles) && match; cycle++) begin
            if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ 1'(polarity))) begin
              match = 1'b0;
            end
          end
          if (match) begin
            measured          = delay;
            measured_inverted = 1'(polarity);
          end
        end
      end

      if (errors == 0) begin
        result = "PASS";
      end else begin
        result = "FAIL";
        failed++;
      end
      $display("%5d  %6d  %s  %8s  %s  %6d  %5d  %s", chain, length[chain],
               polarity_name(1'b1, inverted),
               (measured < 0) ? "none" : $sformatf("%0d", measured),
               polarity_name(measured >= 0, measured_inverted),
               errors, first_error, result);
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %s, %0d shift cycles", CHAINS, LEVEL, cycles);
      $finish;
    end else begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains of %s", failed, CHAINS, LEVEL);
    end
  endtask

endmodule
