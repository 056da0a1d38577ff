// ============================================================================
// tb_rs_decoder.sv : self-checking testbench of fct_rs_decoder
// ============================================================================

`timescale 1ns / 1ps

module tb_rs_decoder;

  parameter int SYMBOLS = 13;

  localparam int CW       = 528;
  localparam int BEATS    = 44;
  localparam int MAX_CW   = 2048;
  localparam int MAX_LIST = 600;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic [119:0] in_data;
  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic         in_last;
  logic         in_marker;
  logic [119:0] out_data;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic         out_marker;
  logic         out_uncorrectable;
  logic         cw_done;
  logic [3:0]   cw_symbols_corrected;
  logic         cw_uncorrectable;
  logic         buffer_overflow;

  fct_rs_decoder #(
    .SYMBOLS (SYMBOLS)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .in_data              (in_data),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_marker            (in_marker),
    .out_data             (out_data),
    .out_valid            (out_valid),
    .out_first            (out_first),
    .out_last             (out_last),
    .out_marker           (out_marker),
    .out_uncorrectable    (out_uncorrectable),
    .cw_done              (cw_done),
    .cw_symbols_corrected (cw_symbols_corrected),
    .cw_uncorrectable     (cw_uncorrectable),
    .buffer_overflow      (buffer_overflow)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [15:0] words [0:262143];
  logic [9:0]  received [MAX_CW][CW];
  logic [9:0]  expected [MAX_CW][CW];
  logic        marker [MAX_CW];
  logic        uncorrectable [MAX_CW];
  int          corrections [MAX_CW];
  int          codewords;

  task automatic load(input string path);
    int bases;
    int cursor;
    int base_index;
    int count;
    int position;
    logic [9:0] base [8][CW];
    for (int i = 0; i < 262144; i++) begin
      words[i] = 16'hFFFF;
    end
    $readmemh(path, words);
    bases = int'(words[0]);
    cursor = 1;
    for (int b = 0; b < bases; b++) begin
      for (int j = 0; j < CW; j++) begin
        base[b][j] = words[cursor][9:0];
        cursor++;
      end
    end
    codewords = int'(words[cursor]);
    cursor++;
    for (int c = 0; c < codewords; c++) begin
      base_index = int'(words[cursor]);
      marker[c] = words[cursor+1][0];
      uncorrectable[c] = words[cursor+1][1];
      cursor += 2;
      for (int j = 0; j < CW; j++) begin
        received[c][j] = base[base_index][j];
      end
      count = int'(words[cursor]);
      cursor++;
      for (int e = 0; e < count; e++) begin
        position = int'(words[cursor]);
        received[c][position] = received[c][position] ^ words[cursor+1][9:0];
        cursor += 2;
      end
      for (int j = 0; j < CW; j++) begin
        expected[c][j] = received[c][j];
      end
      count = int'(words[cursor]);
      cursor++;
      corrections[c] = uncorrectable[c] ? 0 : count;
      for (int e = 0; e < count; e++) begin
        position = int'(words[cursor]);
        expected[c][position] = expected[c][position] ^ words[cursor+1][9:0];
        cursor += 2;
      end
    end
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================

  string vectors;
  int    flow;
  int    repeats;
  int    seed;
  int    total;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "missing +vectors=<file>");
    end
    if (!$value$plusargs("flow=%d", flow)) begin
      flow = 0;
    end
    if (!$value$plusargs("repeat=%d", repeats)) begin
      repeats = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    load(vectors);
    total = codewords * repeats;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  // flow 0: every cycle, 1: 70% random, 2: 35 of 40 cycles,
  // 3: 25% random, 4: random bursts of 20 to 45 beats with gaps of 1 to 12
  int sent_cw;
  int sent_beat;
  int cycle;
  int burst_left;
  int gap_left;
  int accept_cycle [MAX_CW * 8];

  function automatic logic offer();
    case (flow)
      0:       return 1'b1;
      1:       return ($urandom_range(99) < 70);
      2:       return ((cycle % 40) < 35);
      3:       return ($urandom_range(99) < 25);
      default: return (gap_left == 0);
    endcase
  endfunction

  function automatic logic [119:0] beat_data(int c, int b);
    logic [119:0] data;
    for (int i = 0; i < 12; i++) begin
      data[10*i +: 10] = received[c % codewords][12*b + i];
    end
    return data;
  endfunction

  initial begin
    in_valid   = 1'b0;
    in_data    = '0;
    in_first   = 1'b0;
    in_last    = 1'b0;
    in_marker  = 1'b0;
    sent_cw    = 0;
    sent_beat  = 0;
    cycle      = 0;
    burst_left = 30;
    gap_left   = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (flow == 4) begin
        if (gap_left > 0) begin
          gap_left <= gap_left - 1;
        end else if (burst_left > 0) begin
          burst_left <= burst_left - 1;
        end else begin
          burst_left <= $urandom_range(45, 20);
          gap_left   <= $urandom_range(12, 1);
        end
      end
      if (in_valid && in_ready) begin
        if (sent_beat == BEATS - 1) begin
          accept_cycle[sent_cw] <= cycle;
          sent_cw   <= sent_cw + 1;
          sent_beat <= 0;
        end else begin
          sent_beat <= sent_beat + 1;
        end
      end
      if (!(in_valid && !in_ready)) begin
        automatic int next_cw   = sent_cw;
        automatic int next_beat = sent_beat;
        if (in_valid && in_ready) begin
          next_beat = (sent_beat == BEATS - 1) ? 0 : sent_beat + 1;
          next_cw   = (sent_beat == BEATS - 1) ? sent_cw + 1 : sent_cw;
        end
        if ((next_cw < total) && offer()) begin
          in_valid  <= 1'b1;
          in_data   <= beat_data(next_cw, next_beat);
          in_first  <= (next_beat == 0);
          in_last   <= (next_beat == BEATS - 1);
          in_marker <= marker[next_cw % codewords];
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int got_cw;
  int got_beat;
  int errors;
  int checked_beats;
  int flagged;
  int corrected_symbols;
  int max_occupancy;
  int min_latency;
  int max_latency;
  int phase_count [4];

  initial begin
    got_cw            = 0;
    got_beat          = 0;
    errors            = 0;
    checked_beats     = 0;
    flagged           = 0;
    corrected_symbols = 0;
    max_occupancy     = 0;
    min_latency       = 1 << 30;
    max_latency       = 0;
    for (int i = 0; i < 4; i++) begin
      phase_count[i] = 0;
    end
  end

  // Start case of each codeword: beats held in the gearbox window, before
  // this cycle's output, when its first beat is taken
  if (SYMBOLS != 12) begin : g_phase
    always @(posedge clk) begin
      if (rst_n && dut.u_gearbox.g_window.accept && in_first) begin
        phase_count[dut.u_gearbox.g_window.held] <= phase_count[dut.u_gearbox.g_window.held] + 1;
      end
    end
  end

  // Margin of each magnitude: cycles between its arrival and the cycle its
  // beat enters the correction mask
  int write_cycle [2][7];
  int margin_min;

  initial begin
    margin_min = 1 << 30;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.err_valid) begin
        write_cycle[dut.err_bank][dut.err_slot] <= cycle;
      end
      if (dut.u_correct.valid_p[1]) begin
        for (int s = 0; s < 7; s++) begin
          if (dut.u_correct.error_present[dut.u_correct.bank_p[1]][s]
              && (dut.u_correct.error_beat[dut.u_correct.bank_p[1]][s] == dut.u_correct.beat_p[1])
              && (cycle - write_cycle[dut.u_correct.bank_p[1]][s] < margin_min)) begin
            margin_min <= cycle - write_cycle[dut.u_correct.bank_p[1]][s];
          end
        end
      end
    end
  end

  // Pipeline timeline of the first codeword, in cycles from its last beat
  int t_syndrome;
  int t_locator;
  int t_status;
  int t_read;

  initial begin
    t_syndrome = -1;
    t_locator  = -1;
    t_status   = -1;
    t_read     = -1;
  end

  always @(posedge clk) begin
    if (rst_n && (sent_cw >= 1)) begin
      if (dut.syn_valid && (t_syndrome < 0)) begin
        t_syndrome <= cycle - accept_cycle[0];
      end
      if (dut.lambda_valid && (t_locator < 0)) begin
        t_locator <= cycle - accept_cycle[0];
      end
      if (dut.status_valid && (t_status < 0)) begin
        t_status <= cycle - accept_cycle[0];
      end
      if (dut.u_correct.read_issue && (t_read < 0)) begin
        t_read <= cycle - accept_cycle[0];
      end
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d codeword %0d beat %0d: %s", cycle, got_cw, got_beat, what);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.u_correct.occupancy) > max_occupancy) begin
        max_occupancy <= int'(dut.u_correct.occupancy);
      end
      if (buffer_overflow) begin
        fail("buffer overflow");
      end
      if (out_valid) begin
        automatic int c = got_cw % codewords;
        automatic logic [119:0] want;
        for (int i = 0; i < 12; i++) begin
          want[10*i +: 10] = expected[c][12*got_beat + i];
        end
        checked_beats++;
        if (got_cw >= total) begin
          fail("output beyond the input");
        end
        if (out_data !== want) begin
          fail($sformatf("data %h expected %h", out_data, want));
        end
        if (out_first !== (got_beat == 0) || out_last !== (got_beat == BEATS - 1)) begin
          fail("first or last");
        end
        if (out_marker !== marker[c]) begin
          fail("marker");
        end
        if (out_uncorrectable !== uncorrectable[c]) begin
          fail($sformatf("uncorrectable %b expected %b", out_uncorrectable, uncorrectable[c]));
        end
        if (cw_done !== (got_beat == BEATS - 1)) begin
          fail("cw_done");
        end
        if (got_beat == 0) begin
          automatic int latency = cycle - accept_cycle[got_cw];
          if (latency < min_latency) begin
            min_latency = latency;
          end
          if (latency > max_latency) begin
            max_latency = latency;
          end
        end
        if (cw_done) begin
          if (cw_uncorrectable !== uncorrectable[c]) begin
            fail("cw_uncorrectable");
          end
          if (int'(cw_symbols_corrected) != corrections[c]) begin
            fail($sformatf("symbols corrected %0d expected %0d", cw_symbols_corrected, corrections[c]));
          end
          flagged += int'(cw_uncorrectable);
          corrected_symbols += int'(cw_symbols_corrected);
        end
        if (got_beat == BEATS - 1) begin
          got_cw   <= got_cw + 1;
          got_beat <= 0;
        end else begin
          got_beat <= got_beat + 1;
        end
      end else if (cw_done) begin
        fail("cw_done without a beat");
      end
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    automatic int limit;
    wait (rst_n);
    limit = 0;
    while ((got_cw < total) && (limit < total * 200 + 2000)) begin
      @(posedge clk);
      limit++;
    end
    repeat (300) @(posedge clk);
    if (got_cw != total) begin
      fail($sformatf("received %0d of %0d codewords", got_cw, total));
    end
    $display("RESULT N=%0d flow=%0d vectors=%s codewords=%0d beats=%0d uncorrectable=%0d corrected=%0d",
             SYMBOLS, flow, vectors, got_cw, checked_beats, flagged, corrected_symbols);
    $display("RESULT cycles=%0d cycles_per_codeword=%0.2f max_occupancy=%0d latency_min=%0d latency_max=%0d",
             cycle, real'(cycle) / real'(total), max_occupancy, min_latency, max_latency);
    $display("RESULT beats held in the gearbox when a first beat is taken: 0:%0d 1:%0d 2:%0d 3:%0d",
             phase_count[0], phase_count[1], phase_count[2], phase_count[3]);
    $display("RESULT magnitude margin min=%0d cycles", margin_min);
    $display("RESULT first codeword after its last beat: syndromes %0d, locator %0d, status %0d, first read %0d",
             t_syndrome, t_locator, t_status, t_read);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d mismatches)", errors);
    end
    $finish;
  end

endmodule
