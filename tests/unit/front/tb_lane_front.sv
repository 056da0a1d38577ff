// ============================================================================
// tb_lane_front.sv : self-checking testbench of the lane front end
// ============================================================================

`timescale 1ps / 1ps

module tb_lane_front;
  import fct_pkg::*;

  localparam int  CLOCK_PS       = 941;
  localparam int  MAX_WORDS      = 1 << 18;

  // ==========================================================================
  // Scenario settings
  // ==========================================================================

  int    spacing        = 13;
  int    seed           = 1;
  int    cycles         = 30000;
  int    lag_bits       = 0;
  int    lag_lane       = 2;
  int    lag_phase      = -1;
  string pattern        = "burst";
  int    marker_errors  = 0;
  int    loss_lane      = -1;
  int    loss_marker    = 10;
  int    lock_good      = 2;
  int    lock_bad       = 4;
  int    stall          = 0;
  int    expect_fault   = 0;
  int    allow_fault    = 0;
  int    disable_at     = -1;
  int    disable_for    = 200;
  int    cfg_change_at  = -1;
  int    cfg_spacing    = 0;
  int    expect_loss    = 0;
  int    min_codewords  = 20;
  int    wrong          = 0;
  int    verbose        = 0;
  int    loss_forever   = 0;
  int    stop_lane      = -1;
  int    stop_at        = 0;
  int    stop_for       = 0;
  int    stop_lose      = 1;
  int    expect_timeout = 0;

  int    phase [LANES];
  longint start_bit [LANES];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] lane_data = '0;
  logic [3:0]   lane_valid = '0;
  logic         cw_ready = 1'b1;
  logic         cfg_enable = 1'b1;
  logic [15:0]  dut_spacing;
  logic [119:0] cw_data;
  logic         cw_valid;
  logic         cw_first;
  logic         cw_last;
  logic         cw_marker;
  logic [3:0]   lane_locked;
  logic         lock_lost;
  logic         lock_timed_out;
  logic         aligned;
  logic         deskew_fault;

  always #(CLOCK_PS / 2) clk = !clk;

  fct_lane_front dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .lane_data          (lane_data),
    .lane_valid         (lane_valid),
    .cfg_enable         (cfg_enable),
    .cfg_marker_spacing (dut_spacing),
    .cfg_lock_good      (4'(lock_good)),
    .cfg_lock_bad       (4'(lock_bad)),
    .cw_ready           (cw_ready),
    .cw_data            (cw_data),
    .cw_valid           (cw_valid),
    .cw_first           (cw_first),
    .cw_last            (cw_last),
    .cw_marker          (cw_marker),
    .lane_locked        (lane_locked),
    .lock_lost          (lock_lost),
    .lock_timed_out     (lock_timed_out),
    .aligned            (aligned),
    .deskew_fault       (deskew_fault)
  );

  // ==========================================================================
  // Line content
  // ==========================================================================

  // Transmitted symbol errors, keyed by codeword x 528 + symbol
  bit [9:0] error_mask [longint];

  function automatic logic [9:0] clean_symbol(longint codeword, int symbol);
    logic [63:0] mix;
    if (codeword % spacing == 0 && symbol < 128) begin
      logic [319:0] marker_lane;
      marker_lane = {256'h0, LANE_MARKERS[64*(symbol % 4) +: 64]};
      return marker_lane[10 * (symbol / 4) +: 10];
    end
    mix = 64'(codeword) * 64'h9E3779B97F4A7C15 ^ 64'(symbol) * 64'hC2B2AE3D27D4EB4F ^ 64'(seed);
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    return mix[9:0];
  endfunction

  function automatic logic [9:0] line_symbol(longint codeword, int symbol);
    longint key;
    key = codeword * 528 + symbol;
    if (error_mask.exists(key)) begin
      return clean_symbol(codeword, symbol) ^ error_mask[key];
    end
    return clean_symbol(codeword, symbol);
  endfunction

  function automatic logic lane_bit(int lane, longint position);
    longint codeword;
    int     lane_bit_index;
    logic [9:0] value;
    codeword       = position / LANE_CW_BITS;
    lane_bit_index = int'(position % LANE_CW_BITS);
    value          = line_symbol(codeword, 4 * (lane_bit_index / 10) + lane);
    return value[lane_bit_index % 10];
  endfunction

  function automatic logic [31:0] lane_word(int lane, longint index);
    logic [31:0] word;
    for (int b = 0; b < 32; b++) begin
      word[b] = lane_bit(lane, start_bit[lane] + 32 * index + b);
    end
    return word;
  endfunction

  // flip lane bits of a marker codeword's 64-bit marker
  function automatic void flip_marker_bit(longint codeword, int lane, int marker_bit);
    longint key;
    key = codeword * 528 + 4 * (marker_bit / 10) + lane;
    if (!error_mask.exists(key)) begin
      error_mask[key] = '0;
    end
    error_mask[key] = error_mask[key] ^ (10'd1 << (marker_bit % 10));
  endfunction

  function automatic logic valid_at(int lane, int cycle);
    if (pattern == "burst") begin
      return ((cycle + phase[lane]) % 40) < 33;
    end
    if (pattern == "line") begin
      return (((cycle + phase[lane]) * 33) % 40) < 33;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int     cycle = 0;
  longint next_word [LANES];
  int     sent_cycle [LANES][MAX_WORDS];
  int     stall_left = 0;
  int     wrong_done = 0;
  int     change_countdown = -1;
  int     aligned_cycle = -1;
  int     stop_last_word = -1;
  bit     stop_silent = 1'b0;

  // The stopped lane sends its first word at or after stop_at and then
  // exactly stop_for cycles without a word. Its words are lost meanwhile
  // when stop_lose is set, as in a signal loss, and held back otherwise, as
  // in a pause. The word that ends the silence is sent whatever the pattern.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == stop_lane && stop_silent && cycle <= stop_last_word + stop_for) begin
          if (stop_lose != 0 && valid_at(lane, cycle)) next_word[lane] = next_word[lane] + 1;
          lane_data[32*lane +: 32] <= $urandom;
          lane_valid[lane]         <= 1'b0;
        end else if (valid_at(lane, cycle) || (lane == stop_lane && stop_silent)) begin
          logic [31:0] word;
          if (lane == stop_lane && stop_silent) begin
            stop_silent = 1'b0;
          end else if (lane == stop_lane && cycle >= stop_at && stop_last_word < 0) begin
            stop_last_word = cycle;
            stop_silent    = 1'b1;
          end
          word = lane_word(lane, next_word[lane]);
          if (wrong != 0 && wrong_done == 0 && lane == 1 && aligned_cycle >= 0 && cycle > aligned_cycle + 600) begin
            word[5]    = !word[5];
            wrong_done = 1;
            $display("note: bit flipped on lane 1 word %0d without telling the checker", next_word[lane]);
          end
          lane_data[32*lane +: 32] <= word;
          lane_valid[lane]         <= 1'b1;
          sent_cycle[lane][int'(next_word[lane])] = cycle;
          next_word[lane] = next_word[lane] + 1;
        end else begin
          lane_data[32*lane +: 32] <= $urandom;
          lane_valid[lane]         <= 1'b0;
        end
      end
    end
    // the new spacing lands just after lane lock has passed a marker on the
    // lagging lane, before the reinterleave reloads its codeword count
    if (cfg_change_at >= 0 && cycle >= cfg_change_at && change_countdown < 0 && dut.locked_marker[lag_lane] && dut.locked_valid[lag_lane]) begin
      change_countdown = 4;
    end
    if (change_countdown == 0) begin
      dut_spacing <= 16'(cfg_spacing);
      if (verbose != 0) $display("cycle %0d: marker spacing set to %0d", cycle, cfg_spacing);
    end
    if (change_countdown >= 0) begin
      change_countdown = change_countdown - 1;
    end
    if (disable_at >= 0) begin
      cfg_enable <= !(cycle >= disable_at && cycle < disable_at + disable_for);
    end
    if (stall != 0 && stall_left == 0 && $urandom_range(0, 299) == 0) begin
      stall_left = $urandom_range(1, stall);
    end
    if (stall_left != 0) begin
      stall_left = stall_left - 1;
      cw_ready <= 1'b0;
    end else begin
      cw_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int     errors = 0;
  int     delivered = 0;
  int     gaps = 0;
  int     faults = 0;
  int     losses = 0;
  int     realigns = 0;
  int     first_loss_after = -1;
  int     first_realign_after = -1;
  int     first_codeword = -1;
  longint last_codeword = -1;
  longint stop_codeword = -1;
  bit     realign_seen = 1'b0;
  bit     realign_next = 1'b0;
  bit     was_aligned = 1'b0;
  logic [9:0] rx [528];
  int     rx_cycle [44];
  int     rx_beats = 0;
  bit     in_codeword = 1'b0;
  bit     rx_marker = 1'b0;
  int     max_unread = 0;
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  int     timeouts = 0;
  int     timeout_delay = -1;

  function automatic int max(int left, int right);
    return (left > right) ? left : right;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int mismatch_at(longint codeword);
    for (int symbol = 0; symbol < 528; symbol++) begin
      if (rx[symbol] !== line_symbol(codeword, symbol)) begin
        return symbol;
      end
    end
    return -1;
  endfunction

  task automatic record_latency(longint codeword);
    for (int beat = 0; beat < 44; beat++) begin
      int newest;
      newest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        longint position;
        longint word;
        position = codeword * LANE_CW_BITS + 30 * beat + 29;
        word     = (position - start_bit[lane]) / 32;
        if (sent_cycle[lane][int'(word)] > newest) begin
          newest = sent_cycle[lane][int'(word)];
        end
      end
      if (rx_cycle[beat] - newest < latency_min) latency_min = rx_cycle[beat] - newest;
      if (rx_cycle[beat] - newest > latency_max) latency_max = rx_cycle[beat] - newest;
    end
  endtask

  task automatic check_codeword();
    longint codeword;
    int     where;
    codeword = -1;
    if (last_codeword >= 0 && !realign_seen) begin
      where = mismatch_at(last_codeword + 1);
      codeword = last_codeword + 1;
      if (where >= 0) begin
        fail($sformatf("codeword %0d symbol %0d: got %03h, sent %03h", codeword, where,
                       rx[where], line_symbol(codeword, where)));
      end
    end else begin
      longint first_marker;
      first_marker = (last_codeword < 0) ? 0 : (last_codeword / spacing + 1);
      for (longint m = first_marker; m < first_marker + 200 && codeword < 0; m++) begin
        if (mismatch_at(m * spacing) < 0) begin
          codeword = m * spacing;
        end
      end
      // with a wrong marker spacing lane lock flags plain codeword starts
      if (codeword < 0 && cfg_change_at >= 0) begin
        for (longint c = last_codeword + 1; c < last_codeword + 400 && codeword < 0; c++) begin
          if (mismatch_at(c) < 0) begin
            codeword = c;
          end
        end
        if (codeword >= 0 && last_codeword >= 0) begin
          gaps++;
        end
      end
      if (codeword < 0) begin
        fail("delivered codeword matches no marker codeword sent");
        if (verbose != 0) begin
          for (int symbol = 0; symbol < 24; symbol++) begin
            $display("  symbol %0d: got %03h, marker codeword %0d sent %03h", symbol, rx[symbol],
                     first_marker * spacing, line_symbol(first_marker * spacing, symbol));
          end
        end
      end else if (last_codeword >= 0) begin
        gaps++;
        if (verbose != 0) begin
          $display("cycle %0d: stream resumed at codeword %0d after %0d", cycle, codeword, last_codeword);
        end
      end
    end
    if (codeword >= 0) begin
      if (rx_marker != (codeword % spacing == 0) && !(cfg_change_at >= 0 && cycle > cfg_change_at)) begin
        fail($sformatf("codeword %0d: cw_marker %0d", codeword, rx_marker));
      end
      if (first_codeword < 0) begin
        first_codeword = int'(codeword);
      end
      record_latency(codeword);
      last_codeword = codeword;
      delivered++;
    end
    realign_seen = realign_next;
    realign_next = 1'b0;
    if (realign_seen && stop_codeword < 0) begin
      stop_codeword = last_codeword;
    end
  endtask

  int disabled_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (aligned) begin
        max_unread = max(max_unread, int'(dut.u_deskew.g_lane[0].unread));
        max_unread = max(max_unread, int'(dut.u_deskew.g_lane[1].unread));
        max_unread = max(max_unread, int'(dut.u_deskew.g_lane[2].unread));
        max_unread = max(max_unread, int'(dut.u_deskew.g_lane[3].unread));
      end
      if (deskew_fault) begin
        faults++;
        if (verbose != 0) $display("cycle %0d: deskew fault", cycle);
      end
      // a timeout cuts the codeword in progress, as a disable does
      if (lock_timed_out) begin
        timeouts++;
        if (timeout_delay < 0 && stop_last_word >= 0) timeout_delay = cycle - stop_last_word;
        if (in_codeword) begin
          realign_seen = 1'b1;
          in_codeword  = 1'b0;
        end
        if (verbose != 0) $display("cycle %0d: lane timeout, locked %b", cycle, lane_locked);
      end
      if (lock_lost) begin
        losses++;
        if (cfg_change_at >= 0 && cycle > cfg_change_at && first_loss_after < 0) first_loss_after = cycle;
        if (verbose != 0) $display("cycle %0d: lock lost, locked %b", cycle, lane_locked);
      end
      if (aligned && !was_aligned) begin
        if (aligned_cycle < 0) aligned_cycle = cycle;
        if (verbose != 0) $display("cycle %0d: aligned", cycle);
      end
      // a codeword still in progress belongs to the alignment that ended
      if (!aligned && was_aligned) begin
        realigns++;
        if (cfg_change_at >= 0 && cycle > cfg_change_at && first_realign_after < 0) first_realign_after = cycle;
        if (in_codeword) begin
          realign_next = 1'b1;
        end else begin
          realign_seen = 1'b1;
          if (stop_codeword < 0) stop_codeword = last_codeword;
        end
        if (verbose != 0) $display("cycle %0d: realign after codeword %0d", cycle, last_codeword);
      end
      was_aligned = aligned;

      if (cw_valid && cw_ready) begin
        if (cw_first) begin
          if (in_codeword) fail("cw_first inside a codeword");
          in_codeword = 1'b1;
          rx_beats    = 0;
          rx_marker   = cw_marker;
        end else if (!in_codeword) begin
          fail("beat outside a codeword");
        end
        if (in_codeword) begin
          if (cw_marker != rx_marker) fail("cw_marker changed inside a codeword");
          if (rx_beats < 44) begin
            for (int symbol = 0; symbol < 12; symbol++) begin
              rx[12 * rx_beats + symbol] = cw_data[10*symbol +: 10];
            end
            rx_cycle[rx_beats] = cycle;
          end
          rx_beats++;
          if (cw_last) begin
            if (rx_beats != 44) fail($sformatf("codeword of %0d beats", rx_beats));
            else check_codeword();
            in_codeword = 1'b0;
          end else if (rx_beats >= 44) begin
            fail("beat 43 without cw_last");
          end
        end
      end
    end

    // a disabled port drops the codeword in progress and stays idle
    if (rst_n && !cfg_enable) begin
      disabled_cycles++;
      if (in_codeword) begin
        realign_seen = 1'b1;
        in_codeword  = 1'b0;
        if (verbose != 0) $display("cycle %0d: port disabled inside a codeword", cycle);
      end
      if (disabled_cycles > 1 && cw_valid) begin
        fail("beat offered while the port is disabled");
      end
      if (disabled_cycles > 2 && (aligned || lane_locked != 4'd0)) begin
        fail("status active while the port is disabled");
      end
    end else begin
      disabled_cycles = 0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    longint base;
    longint leading_start;
    longint lagging_codeword;
    int     bit_errors [LANES];

    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("lag_bits=%d", lag_bits));
    void'($value$plusargs("lag_lane=%d", lag_lane));
    void'($value$plusargs("lag_phase=%d", lag_phase));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("marker_errors=%d", marker_errors));
    void'($value$plusargs("loss_lane=%d", loss_lane));
    void'($value$plusargs("loss_marker=%d", loss_marker));
    void'($value$plusargs("lock_good=%d", lock_good));
    void'($value$plusargs("lock_bad=%d", lock_bad));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("expect_fault=%d", expect_fault));
    void'($value$plusargs("allow_fault=%d", allow_fault));
    void'($value$plusargs("disable_at=%d", disable_at));
    void'($value$plusargs("disable_for=%d", disable_for));
    void'($value$plusargs("cfg_change_at=%d", cfg_change_at));
    void'($value$plusargs("cfg_spacing=%d", cfg_spacing));
    dut_spacing = 16'(spacing);
    void'($value$plusargs("expect_loss=%d", expect_loss));
    void'($value$plusargs("min_codewords=%d", min_codewords));
    void'($value$plusargs("wrong=%d", wrong));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("loss_forever=%d", loss_forever));
    void'($value$plusargs("stop_lane=%d", stop_lane));
    void'($value$plusargs("stop_at=%d", stop_at));
    void'($value$plusargs("stop_for=%d", stop_for));
    void'($value$plusargs("stop_lose=%d", stop_lose));
    void'($value$plusargs("expect_timeout=%d", expect_timeout));
    void'($urandom(seed));

    // random bit offsets, then the lagging lane behind the leading one
    base = 40 * LANE_CW_BITS + $urandom_range(0, LANE_CW_BITS - 1);
    leading_start = base;
    for (int lane = 0; lane < LANES; lane++) begin
      start_bit[lane] = base - $urandom_range(0, 31);
      phase[lane]     = $urandom_range(0, 39);
      next_word[lane] = 0;
      if (lane != lag_lane && start_bit[lane] < leading_start) leading_start = start_bit[lane];
    end
    if (lag_bits != 0) begin
      start_bit[lag_lane] = leading_start - lag_bits;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != lag_lane) start_bit[lane] = leading_start + (start_bit[lane] - leading_start) % 32;
      end
    end
    if (lag_phase >= 0) begin
      for (int lane = 0; lane < LANES; lane++) phase[lane] = 0;
      phase[lag_lane] = lag_phase;
    end

    // marker bit errors, up to marker_errors per lane and marker
    for (longint m = 1; m < 400; m++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        count = (marker_errors == 0) ? 0 : $urandom_range(0, marker_errors);
        if (m % 3 == 0) count = marker_errors;
        for (int e = 0; e < count; e++) begin
          flip_marker_bit(m * spacing, lane, $urandom_range(0, 63));
        end
      end
    end

    // lock_bad bad markers in a row on one lane (four bits each), or every
    // marker from loss_marker on
    if (loss_lane >= 0) begin
      for (int m = loss_marker; m < ((loss_forever != 0) ? 399 : loss_marker + lock_bad); m++) begin
        for (int e = 0; e < 4; e++) begin
          flip_marker_bit(longint'(m) * spacing, loss_lane, 16 * e + 3);
        end
      end
    end

    $display("scenario: spacing %0d seed %0d pattern %s lag %0d bits on lane %0d, phases %0d %0d %0d %0d, starts %0d %0d %0d %0d",
             spacing, seed, pattern, lag_bits, lag_lane, phase[0], phase[1], phase[2], phase[3],
             start_bit[0], start_bit[1], start_bit[2], start_bit[3]);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (cycles) @(negedge clk);

    // every codeword fully sent on the lagging lane has to be out by now
    lagging_codeword = (start_bit[lag_lane] + 32 * next_word[lag_lane]) / LANE_CW_BITS - 3;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((start_bit[lane] + 32 * next_word[lane]) / LANE_CW_BITS - 3 < lagging_codeword) begin
        lagging_codeword = (start_bit[lane] + 32 * next_word[lane]) / LANE_CW_BITS - 3;
      end
    end
    if (expect_fault == 0 && allow_fault == 0 && cfg_change_at < 0 && loss_forever == 0 && last_codeword < lagging_codeword) begin
      fail($sformatf("delivery behind: last codeword %0d, sent up to %0d", last_codeword, lagging_codeword));
    end
    if (delivered < min_codewords) fail($sformatf("only %0d codewords delivered", delivered));
    if (expect_fault != 0 && faults == 0) fail("no deskew fault");
    if (expect_fault == 0 && allow_fault == 0 && faults != 0) fail($sformatf("%0d deskew faults", faults));
    if (expect_loss != 0 && losses == 0) fail("no lock loss");
    if (expect_loss == 0 && cfg_change_at < 0 && losses != 0) fail($sformatf("%0d lock losses", losses));
    if (expect_timeout != 0 && timeouts != 1) fail($sformatf("%0d lane timeouts, one expected", timeouts));
    if (expect_timeout == 0 && timeouts != 0) fail($sformatf("%0d lane timeouts", timeouts));
    // 193 to 256 cycles after the edge that samples the last word, seen
    // here three cycles later
    if (expect_timeout != 0 && (timeout_delay < 196 || timeout_delay > 259)) begin
      fail($sformatf("timeout %0d cycles after the last word sent", timeout_delay));
    end
    if (expect_timeout != 0 && gaps == 0) fail("stream did not resume after the timeout");
    if (expect_fault == 0 && allow_fault == 0 && expect_loss == 0 && disable_at < 0 && cfg_change_at < 0 && gaps != 0) begin
      fail($sformatf("%0d gaps in delivery", gaps));
    end
    if (disable_at >= 0 && gaps != 1) fail("stream did not resume once after the port was enabled again");

    // a marker missing where the marker spacing puts it realigns before any lane loses lock
    if (cfg_change_at >= 0 && (first_realign_after < 0 || (first_loss_after >= 0 && first_loss_after < first_realign_after))) begin
      fail($sformatf("no realign on a missing marker (realign at %0d, lock loss at %0d)", first_realign_after, first_loss_after));
    end
    if (loss_lane >= 0 && stop_codeword != longint'(loss_marker + lock_bad - 1) * spacing - 1) begin
      fail($sformatf("stream stopped after codeword %0d, expected %0d", stop_codeword,
                     longint'(loss_marker + lock_bad - 1) * spacing - 1));
    end
    if (loss_lane >= 0 && loss_forever == 0 && gaps == 0) fail("stream did not resume");
    if (loss_forever != 0 && (losses != 1 || lane_locked[loss_lane])) fail("lane locked again on bad markers");

    $display("result: delivered %0d codewords (%0d..%0d), gaps %0d, realigns %0d, faults %0d, losses %0d, max unread %0d, latency %0d..%0d cycles, timeouts %0d after %0d cycles",
             delivered, first_codeword, last_codeword, gaps, realigns, faults, losses, max_unread,
             (delivered == 0) ? 0 : latency_min, latency_max, timeouts, timeout_delay);
    if (errors != 0) begin
      $fatal(1, "FAIL (%0d errors)", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
