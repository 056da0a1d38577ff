// ============================================================================
// fct_port_regs.sv : port configuration inputs, counters and status
// ============================================================================

module fct_port_regs
  import fct_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic [15:0] cfg_marker_spacing,
  input  logic [3:0]  cfg_lock_good,
  input  logic [3:0]  cfg_lock_bad,
  input  logic [5:0]  cfg_store_low,
  input  logic [5:0]  cfg_store_high,
  input  logic [5:0]  cfg_event_clear,

  output logic        enable,
  output logic [15:0] marker_spacing,
  output logic [3:0]  lock_good,
  output logic [3:0]  lock_bad,
  output logic [5:0]  store_low,
  output logic [5:0]  store_high,
  output logic        client_ok,

  input  logic [3:0]  lane_locked,
  input  logic        aligned,
  input  logic        deskew_fault,
  input  logic        lock_lost,
  input  logic        cw_done,
  input  logic [3:0]  cw_symbols_corrected,
  input  logic        cw_uncorrectable,
  input  logic        buffer_overflow,
  input  logic [6:0]  store_fill,
  input  logic        store_underflow,
  input  logic        store_overflow,

  output logic [3:0]  sts_lane_lock,
  output logic        sts_aligned,
  output logic        sts_client_ok,
  output logic [5:0]  sts_events,
  output logic [31:0] sts_cw_corrected,
  output logic [31:0] sts_cw_uncorrectable,
  output logic [31:0] sts_symbols_corrected,
  output logic [6:0]  sts_store_fill
);

  // ==========================================================================
  // Configuration inputs
  // ==========================================================================

  logic [5:0] event_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      marker_spacing <= RESET_MARKER_SPACING;
      lock_good      <= RESET_LOCK_GOOD;
      lock_bad       <= RESET_LOCK_BAD;
      store_low      <= RESET_STORE_LOW;
      store_high     <= RESET_STORE_HIGH;
      event_clear    <= '0;
    end else begin
      enable         <= cfg_enable;
      marker_spacing <= cfg_marker_spacing;
      lock_good      <= cfg_lock_good;
      lock_bad       <= cfg_lock_bad;
      store_low      <= cfg_store_low;
      store_high     <= cfg_store_high;
      event_clear    <= cfg_event_clear;
    end
  end

  // ==========================================================================
  // Client state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_ok     <= 1'b0;
      sts_lane_lock <= 4'd0;
      sts_aligned   <= 1'b0;
    end else begin
      client_ok     <= enable & (&lane_locked) & aligned & !deskew_fault;
      sts_lane_lock <= lane_locked;
      sts_aligned   <= aligned;
    end
  end

  assign sts_client_ok  = client_ok;
  assign sts_store_fill = store_fill;

  // ==========================================================================
  // Codeword counters
  // ==========================================================================

  logic       done;
  logic [3:0] done_symbols;
  logic       done_uncorrectable;
  logic       apply;

  logic [2:0][31:0] count;
  logic [2:0][3:0]  count_step;
  logic [2:0][8:0]  low_sum;
  logic [2:0][7:0]  low_value;
  logic [2:0]       low_carry;
  logic [2:0][1:0]  upper_ones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done               <= 1'b0;
      done_symbols       <= 4'd0;
      done_uncorrectable <= 1'b0;
      apply              <= 1'b0;
    end else begin
      done               <= cw_done;
      done_symbols       <= cw_symbols_corrected;
      done_uncorrectable <= cw_uncorrectable;
      apply              <= done;
    end
  end

  assign count_step[0] = {3'd0, done_uncorrectable};
  assign count_step[1] = {3'd0, !done_uncorrectable & (done_symbols != 4'd0)};
  assign count_step[2] = done_uncorrectable ? 4'd0 : done_symbols;

  // A codeword adds into the low byte first and records which upper bytes are
  // all ones. The next cycle writes the low byte and carries into the upper
  // bytes, so no add spans more than a byte and every counter changes in
  // one step.
  for (genvar k = 0; k < 3; k++) begin : g_count
    assign low_sum[k] = {1'b0, count[k][7:0]} + {5'd0, count_step[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k]      <= 32'd0;
        low_value[k]  <= 8'd0;
        low_carry[k]  <= 1'b0;
        upper_ones[k] <= 2'd0;
      end else if (done) begin
        low_value[k]  <= low_sum[k][7:0];
        low_carry[k]  <= low_sum[k][8];
        upper_ones[k] <= {&count[k][23:8], &count[k][15:8]};
      end else if (apply) begin
        count[k][7:0]   <= low_value[k];
        count[k][15:8]  <= count[k][15:8] + {7'd0, low_carry[k]};
        count[k][23:16] <= count[k][23:16] + {7'd0, low_carry[k] & upper_ones[k][0]};
        count[k][31:24] <= count[k][31:24] + {7'd0, low_carry[k] & upper_ones[k][1]};
      end
    end
  end

  assign sts_cw_uncorrectable  = count[0];
  assign sts_cw_corrected      = count[1];
  assign sts_symbols_corrected = count[2];

  // The checks start once the reset has been seen low (design review DR-27)
  logic checks_on;
  fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // Codewords end at least 44 cycles apart
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(done && apply));

  // ==========================================================================
  // Sticky events
  // ==========================================================================

  // An event in the cycle of a clear is kept, so that none is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_events <= 6'd0;
    end else begin
      sts_events <= (sts_events & ~event_clear)
                  | {buffer_overflow,
                     done & done_uncorrectable,
                     store_overflow,
                     store_underflow,
                     deskew_fault,
                     lock_lost};
    end
  end

endmodule
