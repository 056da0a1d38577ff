// ============================================================================
// tb_reset_xcheck.sv : four-state reset check of fct_top
// ============================================================================

`timescale 1ns/1ps

module tb_reset_xcheck;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam real REF_PERIOD   = 6.4;
  localparam real APB_PERIOD   = 10.0;
  localparam real TEST_PERIOD  = 10.0;
  localparam real RESET_NS     = 400.0;
  localparam real CHECK_FROM   = 200.0;
  localparam real RUN_NS       = 3000.0;
  localparam int  FRAME_CYCLES = 120;

  localparam logic [11:0] ID_ADDRESS     = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [31:0] ID_VALUE       = 32'h4643_5401;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic ref_clk  = 1'b0;
  logic pclk     = 1'b0;
  logic test_clk = 1'b0;

  initial forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  // APB and test clocks start off the reference edges
  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #1.7;
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic         presetn;
  logic         core_rst_n;
  logic [127:0] client_data [4];
  logic [3:0]   client_valid [4];
  logic         frm_fs     = 1'b0;
  logic         frm_pld    = 1'b0;
  logic [11:0]  paddr      = '0;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [31:0]  pwdata     = '0;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [7:0]   scan_in    = '0;

  logic [511:0] frm_data;
  logic [3:0]   frm_dv;
  logic [63:0]  frm_count;
  logic         frm_count_valid;
  logic         core_clk_out;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [7:0]   scan_out;

  // Clients idle: no lane word is valid
  initial begin
    for (int p = 0; p < 4; p++) begin
      client_data[p]  = '0;
      client_valid[p] = '0;
    end
  end

  fct_top dut (
    .ref_clk         (ref_clk),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_clk        (test_clk),
    .core_rst_n      (core_rst_n),
    .client0_data    (client_data[0]),
    .client0_valid   (client_valid[0]),
    .client1_data    (client_data[1]),
    .client1_valid   (client_valid[1]),
    .client2_data    (client_data[2]),
    .client2_valid   (client_valid[2]),
    .client3_data    (client_data[3]),
    .client3_valid   (client_valid[3]),
    .frm_fs          (frm_fs),
    .frm_pld         (frm_pld),
    .frm_data        (frm_data),
    .frm_dv          (frm_dv),
    .frm_count       (frm_count),
    .frm_count_valid (frm_count_valid),
    .core_clk_out    (core_clk_out),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Framer timing
  // ==========================================================================

  // Short frames of payload words, so that frame starts and count pulses
  // happen inside the window
  int frame_position = 0;

  always @(posedge core_clk_out) begin
    frm_fs         <= (frame_position == 0);
    frm_pld        <= 1'b1;
    frame_position <= (frame_position + 1) % FRAME_CYCLES;
  end

  // ==========================================================================
  // Faults for the self-test of the check
  // ==========================================================================

  // +no_reset never asserts either reset, +x_input=NAME holds one input at X
  string x_input;
  bit    no_reset;

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("x_input=%s", x_input)) begin
      x_input = "";
    end
    presetn    = no_reset;
    core_rst_n = no_reset;
    if (no_reset) begin
      $display("NOTE resets never asserted");
    end

    if (x_input == "psel") begin
      force psel = 1'bx;
    end else if (x_input == "frm_fs") begin
      force frm_fs = 1'bx;
    end else if (x_input == "scan_mode") begin
      force scan_mode = 1'bx;
    end else if (x_input != "") begin
      $display("ERROR unknown input name %s", x_input);
      $finish;
    end
    if (x_input != "") begin
      $display("NOTE input %s held at X", x_input);
    end
  end

  // ==========================================================================
  // Unknown value checks
  // ==========================================================================

  // Each checked signal has an entry: unknown samples, first and last time.
  // The committed copies are cleared only once their crossing leaves reset,
  // so they are checked from core ready on, like everything after reset.
  localparam int CHECKS      = 36;
  localparam bit IN_RESET    = 1'b0;
  localparam bit AFTER_READY = 1'b1;

  bit      checking      = 1'b0;
  bit      ready         = 1'b0;
  int      unknown_count = 0;
  string   check_name    [CHECKS];
  int      check_unknown [CHECKS];
  realtime check_first   [CHECKS];
  realtime check_last    [CHECKS];

  task automatic check(input int index, input string name, input bit from_ready, input bit unknown);
    check_name[index] = name;
    if (checking && (ready || !from_ready) && unknown) begin
      if (check_unknown[index] == 0) begin
        check_first[index] = $realtime;
        $display("ERROR %t: %s is unknown", $realtime, name);
      end
      check_unknown[index] = check_unknown[index] + 1;
      check_last[index]    = $realtime;
      unknown_count        = unknown_count + 1;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    for (int i = 0; i < CHECKS; i++) begin
      check_name[i]    = "";
      check_unknown[i] = 0;
    end
  end

  // Framer outputs, at the falling core clock edge. The data and count buses
  // are checked as well, since they must read zero while nothing is mapped.
  always @(negedge core_clk_out) begin
    check(0, "frm_dv",          IN_RESET, $isunknown(frm_dv));
    check(1, "frm_count_valid", IN_RESET, $isunknown(frm_count_valid));
    check(2, "frm_data",        IN_RESET, $isunknown(frm_data));
    check(3, "frm_count",       IN_RESET, $isunknown(frm_count));
  end

  // APB, clock and scan outputs, at the falling APB edge
  always @(negedge pclk) begin
    check(4, "core_clk_out", IN_RESET, $isunknown(core_clk_out));
    check(5, "pready",       IN_RESET, $isunknown(pready));
    check(6, "pslverr",      IN_RESET, $isunknown(pslverr));
    check(7, "prdata",       IN_RESET, $isunknown(prdata));
    check(8, "scan_out",     IN_RESET, $isunknown(scan_out));
  end

  // Spine control and the partitions' outputs, by hierarchical name
  always @(negedge core_clk_out) begin
    check(9,  "dut.pll_lock",           IN_RESET,    $isunknown(dut.pll_lock));
    check(10, "dut.fb_div, ref_div",    IN_RESET,    $isunknown({dut.fb_div, dut.ref_div}));
    check(11, "dut.core_domain_rst_n",  IN_RESET,    $isunknown(dut.core_domain_rst_n));
    check(12, "dut.ref_domain_rst_n",   IN_RESET,    $isunknown(dut.ref_domain_rst_n));
    check(13, "dut.apb_domain_rst_n",   IN_RESET,    $isunknown(dut.apb_domain_rst_n));
    check(14, "dut.apb_crossing_rst_n", IN_RESET,    $isunknown(dut.apb_crossing_rst_n));
    check(15, "dut.core_ready",         IN_RESET,    $isunknown(dut.core_ready));
    check(16, "dut.core_request",       IN_RESET,    $isunknown(dut.core_request));
    check(17, "dut.core_groups",        IN_RESET,    $isunknown(dut.core_groups));
    check(18, "dut.core_acknowledge",   IN_RESET,    $isunknown(dut.core_acknowledge));
    check(19, "dut.pll_request",        IN_RESET,    $isunknown(dut.pll_request));
    check(20, "dut.pll_acknowledge",    IN_RESET,    $isunknown(dut.pll_acknowledge));
    check(21, "dut.status_request",     IN_RESET,    $isunknown(dut.status_request));
    check(22, "dut.status_acknowledge", IN_RESET,    $isunknown(dut.status_acknowledge));
    check(23, "dut.committed_port",     AFTER_READY, $isunknown(dut.committed_port));
    check(24, "dut.committed_calendar", AFTER_READY, $isunknown(dut.committed_calendar));
    check(25, "dut.committed_divider",  AFTER_READY, $isunknown(dut.committed_divider));
    check(26, "dut.applied_port",       IN_RESET,    $isunknown(dut.applied_port));
    check(27, "dut.applied_calendar",   IN_RESET,    $isunknown(dut.applied_calendar));
    check(28, "dut.event_clear",        IN_RESET,    $isunknown(dut.event_clear));
    check(29, "dut.odu_fs",             IN_RESET,    $isunknown(dut.odu_fs));
    check(30, "dut.odu_req",            IN_RESET,    $isunknown(dut.odu_req));
    check(31, "dut.odu_valid",          IN_RESET,    $isunknown(dut.odu_valid));
    check(32, "dut.odu_count",          IN_RESET,    $isunknown(dut.odu_count));
    check(33, "dut.pipe_load",          IN_RESET,    $isunknown(dut.pipe_load));
    check(34, "dut.pipe_valid",         IN_RESET,    $isunknown(dut.pipe_valid));
    check(35, "dut.port_status",        IN_RESET,    $isunknown(dut.port_status));
  end

  // End of the reset sequence: every group reloaded after both resets
  int frame_pulses = 0;

  always @(posedge core_clk_out) begin
    if (!ready && presetn && core_rst_n && (dut.core_ready === 1'b1)) begin
      ready = 1'b1;
      $display("NOTE core ready at %t", $realtime);
    end
    if (ready && (frm_count_valid === 1'b1)) begin
      frame_pulses = frame_pulses + 1;
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================

  logic [31:0] read_data;
  bit          read_error;

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    paddr   <= address;
    pwrite  <= 1'b0;
    psel    <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    for (int wait_cycles = 0; (pready !== 1'b1) && (wait_cycles < 16); wait_cycles++) begin
      @(posedge pclk);
    end
    read_data  = (pready === 1'b1) ? prdata : 'x;
    read_error = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  int failures = 0;

  // Watchdog: a sequence that hangs has no result line, so it fails
  initial begin
    #(RESET_NS + RUN_NS + 2000.0);
    $display("ERROR watchdog at %t", $realtime);
    $finish;
  end

  initial begin
    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_NS - CHECK_FROM);
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    #(RUN_NS);

    // Reset must have completed: PLL locked and every group reloaded
    if (!ready) begin
      $display("ERROR core never ready after reset");
      failures = failures + 1;
    end
    if (frame_pulses == 0) begin
      $display("ERROR no frame count pulse after reset");
      failures = failures + 1;
    end
    apb_read(STATUS_ADDRESS);
    if ((read_data[1:0] !== 2'b11) || (read_error !== 1'b0)) begin
      $display("ERROR STATUS reads %h, pslverr %b: lock and core ready expected", read_data, read_error);
      failures = failures + 1;
    end
    apb_read(ID_ADDRESS);
    if ((read_data !== ID_VALUE) || (read_error !== 1'b0)) begin
      $display("ERROR ID reads %h, pslverr %b", read_data, read_error);
      failures = failures + 1;
    end
    repeat (4) @(posedge pclk);

    for (int i = 0; i < CHECKS; i++) begin
      if (check_unknown[i] != 0) begin
        $display("UNKNOWN %-26s %6d samples from %t to %t", check_name[i], check_unknown[i], check_first[i],
                 check_last[i]);
      end
    end
    $display("RESULT unknown=%0d failures=%0d frames=%0d checked_until=%t", unknown_count, failures, frame_pulses,
             $realtime);
    if ((unknown_count == 0) && (failures == 0)) begin
      $display("PASS tb_reset_xcheck");
    end else begin
      $display("FAIL tb_reset_xcheck");
    end
    $finish;
  end

endmodule
