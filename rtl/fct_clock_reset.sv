// ============================================================================
// fct_clock_reset.sv : spine clock selection and reset synchronizers
// ============================================================================

module fct_clock_reset (
  input  logic ref_clk,
  input  logic pclk,
  input  logic test_clk,
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic presetn,
  output logic core_clk,
  output logic ref_domain_clk,
  output logic apb_clk,
  output logic core_clk_out,
  output logic core_domain_rst_n,
  output logic ref_domain_rst_n,
  output logic apb_domain_rst_n,
  output logic apb_crossing_rst_n
);

  logic core_raw_rst_n;

  // ==========================================================================
  // Clock selection
  // ==========================================================================

  // Core clock root, at the centre of the spine
  fct_clock_mux u_core_mux (
    .functional_clk (pll_clk),
    .test_clk       (test_clk),
    .select_test    (scan_mode),
    .clk_out        (core_clk)
  );

  fct_clock_mux u_ref_mux (
    .functional_clk (ref_clk),
    .test_clk       (test_clk),
    .select_test    (scan_mode),
    .clk_out        (ref_domain_clk)
  );

  fct_clock_mux u_apb_mux (
    .functional_clk (pclk),
    .test_clk       (test_clk),
    .select_test    (scan_mode),
    .clk_out        (apb_clk)
  );

  assign core_clk_out = core_clk;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // The core waits for lock; in scan the reset pin alone controls it, so that
  // capture does not depend on an unlocked PLL
  assign core_raw_rst_n = core_rst_n & (pll_lock | scan_mode);

  fct_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_raw_rst_n),
    .rst_n     (core_domain_rst_n)
  );

  fct_reset_sync u_ref_reset (
    .clk       (ref_domain_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (ref_domain_rst_n)
  );

  fct_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .raw_rst_n (presetn),
    .rst_n     (apb_domain_rst_n)
  );

  // Sending side of the apply and snapshot crossings resets with the receiving
  // side (core_rst_n), never with presetn: a request toggle cleared by an APB
  // reset alone would look like a new request to the core
  fct_reset_sync u_apb_crossing_reset (
    .clk       (apb_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (apb_crossing_rst_n)
  );

endmodule
