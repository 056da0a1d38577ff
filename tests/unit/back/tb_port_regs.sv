// ============================================================================
// tb_port_regs.sv : port register testbench, counters and sticky events
// ============================================================================

module tb_port_regs;

  import fct_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [15:0] cfg_marker_spacing = 16'd0;
  logic [3:0]  cfg_lock_good = 4'd0;
  logic [3:0]  cfg_lock_bad = 4'd0;
  logic [5:0]  cfg_store_low = 6'd0;
  logic [5:0]  cfg_store_high = 6'd0;
  logic [5:0]  cfg_event_clear = '0;
  logic [3:0]  lane_locked = 4'd0;
  logic        aligned = 1'b0;
  logic        deskew_fault = 1'b0;
  logic        lock_lost = 1'b0;
  logic        cw_done = 1'b0;
  logic [3:0]  cw_symbols_corrected = 4'd0;
  logic        cw_uncorrectable = 1'b0;
  logic        buffer_overflow = 1'b0;
  logic [6:0]  store_fill = 7'd0;
  logic        store_underflow = 1'b0;
  logic        store_overflow = 1'b0;

  logic        enable;
  logic [15:0] marker_spacing;
  logic [3:0]  lock_good;
  logic [3:0]  lock_bad;
  logic [5:0]  store_low;
  logic [5:0]  store_high;
  logic        client_ok;
  logic [3:0]  sts_lane_lock;
  logic        sts_aligned;
  logic        sts_client_ok;
  logic [5:0]  sts_events;
  logic [31:0] sts_cw_corrected;
  logic [31:0] sts_cw_uncorrectable;
  logic [31:0] sts_symbols_corrected;
  logic [6:0]  sts_store_fill;

  always #5 clk = !clk;

  fct_port_regs u_dut (.*);

  int errors = 0;

  task automatic expect_equal(string name, longint got, longint want);
    if (got != want) begin
      if (errors < 10) $display("ERROR: %s is %0h, expected %0h", name, got, want);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && $isunknown({enable, marker_spacing, lock_good, lock_bad, store_low, store_high,
                             client_ok, sts_lane_lock, sts_aligned, sts_events, sts_cw_corrected,
                             sts_cw_uncorrectable, sts_symbols_corrected, sts_store_fill})) begin
      $display("ERROR: unknown output after reset");
      errors++;
    end
  end

  longint corrected;
  longint uncorrectable;
  longint symbols;
  int     events;

  initial begin
    int long_run;
    if (!$value$plusargs("events=%d", long_run)) long_run = 1700000;

    // Reset values, then configuration one cycle behind its inputs
    repeat (2) @(negedge clk);
    expect_equal("marker spacing at reset", marker_spacing, RESET_MARKER_SPACING);
    expect_equal("lock good at reset", lock_good, RESET_LOCK_GOOD);
    expect_equal("lock bad at reset", lock_bad, RESET_LOCK_BAD);
    expect_equal("store low at reset", store_low, RESET_STORE_LOW);
    expect_equal("store high at reset", store_high, RESET_STORE_HIGH);
    expect_equal("enable at reset", enable, 0);
    rst_n = 1'b1;
    for (int k = 0; k < 50; k++) begin
      logic [36:0] value;
      value = {$urandom(), $urandom()};
      {cfg_enable, cfg_marker_spacing, cfg_lock_good, cfg_lock_bad, cfg_store_low, cfg_store_high} = value;
      lane_locked  = $urandom_range(15) | ($urandom_range(1) ? 4'hF : 4'h0);
      aligned      = $urandom_range(3) != 0;
      deskew_fault = $urandom_range(3) == 0;
      store_fill   = $urandom_range(64);
      @(negedge clk);
      expect_equal("configuration", {enable, marker_spacing, lock_good, lock_bad, store_low, store_high}, value);
      expect_equal("lane lock", sts_lane_lock, lane_locked);
      expect_equal("aligned", sts_aligned, aligned);
      expect_equal("store fill", sts_store_fill, store_fill);
      @(negedge clk);
      expect_equal("client ok", sts_client_ok, enable & (&lane_locked) & aligned & !deskew_fault);
      expect_equal("client ok out", client_ok, sts_client_ok);
    end
    deskew_fault = 1'b0;

    // Sticky events: set by a pulse, cleared one cycle after the clear
    // input, and kept when an event meets the clear
    cfg_event_clear = '1;
    @(negedge clk);
    cfg_event_clear = '0;
    @(negedge clk);
    expect_equal("events after clear", sts_events, 0);
    for (int k = 0; k < 6; k++) begin
      {buffer_overflow, store_overflow, store_underflow, deskew_fault, lock_lost} = '0;
      case (k)
        0: lock_lost       = 1'b1;
        1: deskew_fault    = 1'b1;
        2: store_underflow = 1'b1;
        3: store_overflow  = 1'b1;
        4: begin cw_done = 1'b1; cw_uncorrectable = 1'b1; end
        5: buffer_overflow = 1'b1;
      endcase
      @(negedge clk);
      {buffer_overflow, store_overflow, store_underflow, deskew_fault, lock_lost, cw_done} = '0;
      repeat (3) @(negedge clk);
      expect_equal("event bit", sts_events, 6'(1) << k);
      cfg_event_clear = '1;
      @(negedge clk);
      cfg_event_clear = '0;
      lock_lost = (k == 5);
      @(negedge clk);
      lock_lost = 1'b0;
      @(negedge clk);
      expect_equal("event kept through clear", sts_events, (k == 5) ? 6'd1 : 6'd0);
      cfg_event_clear = '1;
      @(negedge clk);
      cfg_event_clear = '0;
      repeat (2) @(negedge clk);
    end
    // Clear of one event leaves the others set
    lock_lost      = 1'b1;
    store_overflow = 1'b1;
    @(negedge clk);
    {lock_lost, store_overflow} = '0;
    repeat (3) @(negedge clk);
    expect_equal("two events", sts_events, 6'b001001);
    cfg_event_clear = 6'b000001;
    @(negedge clk);
    cfg_event_clear = '0;
    repeat (2) @(negedge clk);
    expect_equal("one event cleared", sts_events, 6'b001000);
    cfg_event_clear = '1;
    @(negedge clk);
    cfg_event_clear = '0;
    repeat (2) @(negedge clk);
    uncorrectable = 1;

    // Counters, with enough codewords to carry into the top byte of the
    // symbol count and the third byte of the codeword counts
    for (int k = 0; k < long_run; k++) begin
      cw_done              = 1'b1;
      cw_uncorrectable     = $urandom_range(63) == 0;
      cw_symbols_corrected = ($urandom_range(7) == 0) ? 4'd0 : 4'($urandom_range(15, 10));
      if (cw_uncorrectable) begin
        uncorrectable++;
      end else if (cw_symbols_corrected != 0) begin
        corrected++;
        symbols += cw_symbols_corrected;
      end
      @(negedge clk);
      cw_done = 1'b0;
      @(negedge clk);
      if ((k % 4099) == 0 || k == long_run - 1) begin
        @(negedge clk);
        @(negedge clk);
        expect_equal("codewords corrected", sts_cw_corrected, corrected & 32'hFFFF_FFFF);
        expect_equal("codewords uncorrectable", sts_cw_uncorrectable, uncorrectable & 32'hFFFF_FFFF);
        expect_equal("symbols corrected", sts_symbols_corrected, symbols & 32'hFFFF_FFFF);
      end
    end
    $display("counted %0d corrected, %0d uncorrectable, %0d symbols", corrected, uncorrectable, symbols);
    if (long_run > 1000000 && (symbols < (1 << 24) || corrected < (1 << 16))) begin
      $display("ERROR: counters did not reach their upper bytes");
      errors++;
    end
    if (errors == 0) $display("PASS tb_port_regs");
    else             $display("FAIL tb_port_regs: %0d errors", errors);
    $finish;
  end

endmodule
