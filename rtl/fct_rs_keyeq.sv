// ============================================================================
// fct_rs_keyeq.sv : inversionless Berlekamp-Massey key equation solver
// ============================================================================

module fct_rs_keyeq
  import fct_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [139:0] syndrome,
  input  logic         syn_valid,

  output logic [79:0]  lambda,
  output logic [3:0]   degree,
  output logic         lambda_valid,
  output logic [69:0]  omega,
  output logic         omega_valid
);

  localparam int PARITY     = 14;
  localparam int TERMS      = 8;
  localparam int EVALUATOR  = 7;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // Each iteration takes two cycles: the discrepancy is formed and registered
  // first, the locator is updated second on the same multipliers. The first
  // discrepancy is S_0 and is loaded with the syndromes, so counting starts
  // at cycle 1. Then seven cycles form one evaluator coefficient each.
  localparam int LOCATOR_CYCLES = 2 * PARITY;
  localparam int LAST_CYCLE     = LOCATOR_CYCLES + EVALUATOR - 1;

  logic       active;
  logic [5:0] cycle;
  logic [5:0] cycle_next;
  logic [3:0] iteration;
  logic       locator_phase;
  logic       evaluator_phase;
  logic       use_scale;

  assign cycle_next      = syn_valid ? 6'd1 : cycle + 1'b1;
  assign iteration       = cycle[4:1];
  assign locator_phase   = active && (cycle < 6'(LOCATOR_CYCLES));
  assign evaluator_phase = active && (cycle >= 6'(LOCATOR_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      cycle        <= '0;
      omega_valid  <= 1'b0;
      lambda_valid <= 1'b0;
      use_scale    <= 1'b0;
    end else begin
      if (syn_valid) begin
        active <= 1'b1;
        cycle  <= cycle_next;
      end else if (active) begin
        active <= (cycle != 6'(LAST_CYCLE));
        cycle  <= cycle_next;
      end
      omega_valid  <= active && (cycle == 6'(LAST_CYCLE));
      lambda_valid <= use_scale && (iteration == 4'(PARITY - 1));
      use_scale    <= (syn_valid || (active && (cycle != 6'(LAST_CYCLE))))
                      && cycle_next[0] && (cycle_next < 6'(LOCATOR_CYCLES));
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic window_clk;
  logic locator_clk;
  logic discrepancy_clk;
  logic evaluator_clk;

  fct_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (syn_valid || use_scale || evaluator_phase),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  fct_clock_gate u_locator_gate (
    .clk         (clk),
    .enable      (syn_valid || use_scale),
    .test_enable (scan_en),
    .gated_clk   (locator_clk)
  );

  fct_clock_gate u_discrepancy_gate (
    .clk         (clk),
    .enable      (syn_valid || (locator_phase && !use_scale)),
    .test_enable (scan_en),
    .gated_clk   (discrepancy_clk)
  );

  fct_clock_gate u_evaluator_gate (
    .clk         (clk),
    .enable      (evaluator_phase),
    .test_enable (scan_en),
    .gated_clk   (evaluator_clk)
  );

  // ==========================================================================
  // Syndrome ring and window
  // ==========================================================================

  // The ring rotates once per iteration and once per evaluator cycle, so it
  // shows S_0 again when the evaluator starts. window[i] holds S_(r-i) in
  // iteration r and S_(k-i) for evaluator coefficient k.
  gf_t [PARITY-1:0] ring;
  gf_t [TERMS-1:0]  window;

  always_ff @(posedge window_clk) begin
    if (syn_valid) begin
      ring      <= syndrome;
      window[0] <= syndrome[9:0];
      for (int i = 1; i < TERMS; i++) begin
        window[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PARITY; i++) begin
        ring[i] <= ring[(i + 1) % PARITY];
      end
      window[0] <= ring[1];
      for (int i = 1; i < TERMS; i++) begin
        window[i] <= (cycle == 6'(LOCATOR_CYCLES - 1)) ? '0 : window[i-1];
      end
    end
  end

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  gf_t [TERMS-1:0] locator;
  gf_t [TERMS-1:0] auxiliary;
  gf_t             scale;
  gf_t [TERMS-1:0] product;
  gf_t             sum;

  // Written as always @*: Icarus made the always_comb form of this block
  // sensitive to the field functions' own variables, and several such
  // blocks then retriggered each other without end.
  always @* begin
    for (int i = 0; i < TERMS; i++) begin
      product[i] = gf_mul(locator[i], use_scale ? scale : window[i]);
    end
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      logic [TERMS-1:0] column;
      for (int i = 0; i < TERMS; i++) begin
        gf_t term;
        term      = product[i];
        column[i] = term[bit_index];
      end
      sum[bit_index] = ^column;
    end
  end

  // ==========================================================================
  // Discrepancy
  // ==========================================================================

  logic [3:0] length;
  gf_t        discrepancy;
  logic       lengthen;

  always_ff @(posedge discrepancy_clk) begin
    discrepancy <= syn_valid ? syndrome[9:0] : sum;
  end

  assign lengthen = (discrepancy != '0) && ({length, 1'b0} <= 5'(iteration));

  // ==========================================================================
  // Locator update
  // ==========================================================================

  gf_t [TERMS-1:0] locator_next;
  logic [3:0]      length_next;

  always @* begin
    locator_next[0] = product[0];
    for (int i = 1; i < TERMS; i++) begin
      locator_next[i] = product[i] ^ gf_mul(auxiliary[i-1], discrepancy);
    end
    length_next = lengthen ? 4'(iteration + 1'b1) - length : length;
  end

  always_ff @(posedge locator_clk) begin
    if (syn_valid) begin
      locator[0]   <= 10'h001;
      auxiliary[0] <= 10'h001;
      for (int i = 1; i < TERMS; i++) begin
        locator[i]   <= '0;
        auxiliary[i] <= '0;
      end
      scale  <= 10'h001;
      length <= '0;
    end else begin
      locator <= locator_next;
      length  <= length_next;
      if (lengthen) begin
        auxiliary <= locator;
        scale     <= discrepancy;
      end else begin
        auxiliary <= {auxiliary[TERMS-2:0], 10'h000};
      end
    end
  end

  // ==========================================================================
  // Evaluator, lowest coefficient first
  // ==========================================================================

  gf_t [EVALUATOR-1:0] evaluator;

  always_ff @(posedge evaluator_clk) begin
    evaluator <= {sum, evaluator[EVALUATOR-1:1]};
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign lambda = locator;
  assign degree = length;
  assign omega  = evaluator;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the reset has been seen low (design review DR-27)
  logic checks_on;
  fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // A syndrome set arrives at most every 44 cycles, the solver needs 35
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(syn_valid && active));

endmodule
