// ============================================================================
// tb_port_case.sv : partition run on a recorded lane case
// ============================================================================

module tb_port_case;

  import fct_pkg::*;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [127:0]           lane_data = '0;
  logic [3:0]             lane_valid = '0;
  logic                   odu_fs = 1'b0;
  logic                   odu_req = 1'b0;
  logic [127:0]           odu_data;
  logic                   odu_valid;
  logic [COUNT_WIDTH-1:0] odu_count;
  logic                   cfg_enable = 1'b0;
  logic [15:0]            cfg_marker_spacing = 16'd13;
  logic [3:0]             cfg_lock_good = 4'd2;
  logic [3:0]             cfg_lock_bad = 4'd4;
  logic [5:0]             cfg_store_low = 6'd0;
  logic [5:0]             cfg_store_high = 6'd63;
  logic [5:0]             cfg_event_clear = '0;
  logic [3:0]             sts_lane_lock;
  logic                   sts_aligned;
  logic                   sts_client_ok;
  logic [5:0]             sts_events;
  logic [31:0]            sts_cw_corrected;
  logic [31:0]            sts_cw_uncorrectable;
  logic [31:0]            sts_symbols_corrected;
  logic [6:0]             sts_store_fill;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [7:0]             scan_in = '0;
  logic [7:0]             scan_out;

  always #5 core_clk = !core_clk;

  fct_port u_dut (.*);

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [3:0]   case_valid[$];
  logic [127:0] case_data[$];
  logic [256:0] case_blocks[$];
  int           case_counters[3];

  task automatic read_case(string path);
    int    file;
    int    section;
    string line;
    logic [3:0]   valid;
    logic [127:0] data;
    logic [256:0] block;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL tb_port_case: cannot open %s", path);
      $finish;
    end
    section = 0;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") begin
        if (line.substr(0, 8) == "// cycles") section = 1;
        if (line.substr(0, 11) == "// codewords") section = 2;
        if (line.substr(0, 8) == "// blocks") section = 3;
        if (line.substr(0, 10) == "// counters") section = 4;
      end else if (section == 1) begin
        void'($sscanf(line, "%h %h", valid, data));
        case_valid.push_back(valid);
        case_data.push_back(data);
      end else if (section == 3) begin
        void'($sscanf(line, "%h", block));
        case_blocks.push_back(block);
      end else if (section == 4) begin
        void'($sscanf(line, "%d %d %d", case_counters[0], case_counters[1], case_counters[2]));
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Lanes cannot be aligned before all of them lock, so requests until then
  // meet a client that is not ok. From then on only stored words are asked
  // for, because a request that finds the store empty begins a start-up
  // and drops the block being packed. The fill shows a request at the
  // latest when it is answered. Frames of 160 cycles, the shortest allowed,
  // let the start-up reach its first carried block within the case.
  localparam int REQUEST_WINDOW = ODU_LATENCY + 2;
  localparam int FRAME_CYCLES   = 160;

  int frame_position = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      frame_position = 0;
      odu_fs = 1'b0;
    end else begin
      odu_fs = (frame_position == 0);
      frame_position = (frame_position + 1) % FRAME_CYCLES;
    end
  end

  logic [REQUEST_WINDOW-1:0] recent_requests = '0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      odu_req = 1'b0;
    end else if (sts_lane_lock != 4'hf) begin
      odu_req = 1'b1;
    end else begin
      odu_req = int'(sts_store_fill) > $countones(recent_requests);
    end
    recent_requests = {recent_requests[REQUEST_WINDOW-2:0], odu_req};
  end

  logic [127:0] words[$];

  int cycle = 0;
  int aligned_cycle = -1;
  int client_ok_cycle = -1;
  int first_word_cycle = -1;

  always @(posedge core_clk) begin
    cycle++;
    if (odu_valid) words.push_back(odu_data);
    if (sts_aligned && aligned_cycle < 0) aligned_cycle = cycle;
    if (sts_client_ok && client_ok_cycle < 0) client_ok_cycle = cycle;
    if (odu_valid && first_word_cycle < 0) first_word_cycle = cycle;
  end

  int errors = 0;

  initial begin
    string        path;
    logic [511:0] bits;
    int           bit_count;
    logic [256:0] blocks[$];
    int           start;

    if (!$value$plusargs("case=%s", path)) path = "tests/cases/lanes_skew_errors.hex";
    read_case(path);

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_enable = 1'b1;
    for (int c = 0; c < case_valid.size(); c++) begin
      lane_valid = case_valid[c];
      lane_data  = case_data[c];
      @(negedge core_clk);
    end
    lane_valid = 4'd0;
    repeat (600) @(negedge core_clk);

    // Words back into blocks
    bits      = '0;
    bit_count = 0;
    foreach (words[k]) begin
      bits      = bits | ({384'd0, words[k]} << bit_count);
      bit_count = bit_count + 128;
      if (bit_count >= 257) begin
        blocks.push_back(bits[256:0]);
        bits      = bits >> 257;
        bit_count = bit_count - 257;
      end
    end

    // ERROR blocks repeat, so the start is where the first eight blocks match
    start = -1;
    foreach (case_blocks[k]) begin
      if (start < 0 && blocks.size() > 0) begin
        bit same;
        same = 1'b1;
        for (int j = 0; j < 8 && j < blocks.size(); j++) begin
          if (k + j >= case_blocks.size() || case_blocks[k + j] != blocks[j]) same = 1'b0;
        end
        if (same) start = k;
      end
    end
    if (start < 0) begin
      $display("ERROR: first delivered block not found in the case (%0d blocks out)", blocks.size());
      errors++;
    end else begin
      for (int k = 0; k < blocks.size() && start + k < case_blocks.size(); k++) begin
        if (blocks[k] !== case_blocks[start + k]) begin
          if (errors < 5) $display("ERROR: block %0d differs from case block %0d", k, start + k);
          errors++;
        end
      end
    end
    $display("blocks out %0d from case block %0d of %0d, counters %0d %0d %0d (case %0d %0d %0d), events %b",
             blocks.size(), start, case_blocks.size(), sts_cw_corrected, sts_cw_uncorrectable,
             sts_symbols_corrected, case_counters[0], case_counters[1], case_counters[2], sts_events);
    $display("aligned at cycle %0d, client ok at %0d, first word at %0d, case has %0d cycles",
             aligned_cycle, client_ok_cycle, first_word_cycle, case_valid.size());
    if (sts_cw_corrected != case_counters[0] || sts_cw_uncorrectable != case_counters[1]
        || sts_symbols_corrected != case_counters[2]) begin
      $display("ERROR: counters differ from the case");
      errors++;
    end
    // the lanes stop at the end of the case, so every lane times out
    if (sts_lane_lock != 4'd0 || sts_aligned || sts_client_ok || !sts_events[0]) begin
      $display("ERROR: lanes stopped for 600 cycles: lock %b, aligned %b, client ok %b, events %b",
               sts_lane_lock, sts_aligned, sts_client_ok, sts_events);
      errors++;
    end
    if (blocks.size() < 100) begin
      $display("ERROR: %0d blocks delivered, at least 100 expected", blocks.size());
      errors++;
    end
    if (sts_events[3:2] != 2'b00) begin
      $display("ERROR: store events %b, expected no underflow and no overflow", sts_events[3:2]);
      errors++;
    end
    if (errors == 0) $display("PASS tb_port_case");
    else             $display("FAIL tb_port_case: %0d errors", errors);
    $finish;
  end

endmodule
