// ============================================================================
// fct_lane_lock.sv : FEC lane bit alignment and marker lock
// ============================================================================

module fct_lane_lock
  import fct_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic [15:0] cfg_marker_spacing,
  input  logic [3:0]  cfg_lock_good,
  input  logic [3:0]  cfg_lock_bad,
  input  logic        timeout_tick,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_marker,
  output logic [4:0]  out_offset,
  output logic        marker_checked,
  output logic        locked,
  output logic        lock_lost,
  output logic        timed_out
);

  localparam logic [63:0] MARKER       = LANE_MARKERS[64*LANE +: 64];
  localparam logic [95:0] MARKER_BITS  = {32'h0, MARKER};
  localparam logic [95:0] MARKER_CARE  = {32'h0, {64{1'b1}}};

  // Bytes from a marker word to the codeword start 32 bits later
  localparam logic [7:0]  LANE_CW_BYTES = 8'd165;
  localparam logic [7:0]  AFTER_HUNT    = LANE_CW_BYTES - 8'd4;

  // ==========================================================================
  // Input word and hunt window
  // ==========================================================================

  logic [31:0] word_data;
  logic        word_valid;
  logic [31:0] prev_data;
  logic        prev_valid;
  logic        word_clk;
  logic [63:0] window;

  always_ff @(posedge clk) begin
    word_data  <= in_data;
    word_valid <= rst_n & in_valid;
  end

  fct_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    prev_data <= word_data;
  end

  // prev_data has no reset, so the hunt waits until it holds a word of the
  // stream received since the reset or the last timeout
  logic timeout;

  always_ff @(posedge clk) begin
    if (!rst_n || timeout) begin
      prev_valid <= 1'b0;
    end else if (word_valid) begin
      prev_valid <= 1'b1;
    end
  end

  assign window = {word_data, prev_data};

  // ==========================================================================
  // Hunt: first 32 marker bits at every offset
  // ==========================================================================

  logic [31:0] hunt_hits;
  logic        hunt_hit;
  logic [4:0]  hunt_offset;

  always_comb begin
    for (int offset = 0; offset < 32; offset++) begin
      hunt_hits[offset] = (window[offset +: 32] == MARKER[31:0]);
    end
  end

  // The marker's first 32 bits have no self-overlap, so at most one offset
  // hits and the offset is the OR of the hitting indices.
  always_comb begin
    hunt_offset = '0;
    for (int offset = 0; offset < 32; offset++) begin
      hunt_offset = hunt_offset | (hunt_hits[offset] ? 5'(offset) : 5'd0);
    end
  end

  assign hunt_hit = prev_valid && (|hunt_hits);

  // ==========================================================================
  // Timeout: four shared ticks without a word
  // ==========================================================================

  // Marker positions are counted in received words, so a lane whose words
  // stop is never judged again and would keep its lock without this.
  logic [1:0] silent_ticks;
  logic       hunting;

  assign timeout = !hunting && !word_valid && timeout_tick && (silent_ticks == 2'(TIMEOUT_TICKS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || hunting || word_valid) begin
      silent_ticks <= '0;
    end else if (timeout_tick) begin
      silent_ticks <= silent_ticks + 2'd1;
    end
  end

  // ==========================================================================
  // Lock state
  // ==========================================================================

  logic [4:0]  rotation;
  logic [7:0]  bytes_left;
  logic [15:0] markers_left;
  logic        marker_next;
  logic [3:0]  good_count;
  logic [3:0]  bad_count;
  logic        boundary;
  logic        marker_here;
  logic [1:0]  check_step;
  logic [1:0]  check_offset;
  logic        decide;
  logic        marker_good;
  logic        hit;
  logic [4:0]  hit_offset;
  logic [4:0]  rotation_now;

  // markers_left counts codeword boundaries up to the next marker, 1 meaning
  // the next one, which marker_next flags
  assign boundary    = (bytes_left[7:2] == 6'd0);
  assign marker_here = !hunting && boundary && marker_next;

  // The hit is registered and acts one cycle later, when the window may
  // already hold the marker's second word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= word_valid && hunting && !hit && hunt_hit;
    end
  end

  always_ff @(posedge clk) begin
    hit_offset <= hunt_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting        <= 1'b1;
      locked         <= 1'b0;
      lock_lost      <= 1'b0;
      rotation       <= '0;
      bytes_left     <= '0;
      markers_left   <= '0;
      marker_next    <= 1'b0;
      good_count     <= '0;
      bad_count      <= '0;
      timed_out      <= 1'b0;
    end else begin
      lock_lost      <= 1'b0;
      timed_out      <= 1'b0;

      // position of the next output word in the lane codeword
      if (hit) begin
        rotation     <= hit_offset;
        bytes_left   <= word_valid ? AFTER_HUNT - 8'd4 : AFTER_HUNT;
        markers_left <= cfg_marker_spacing;
        marker_next  <= (cfg_marker_spacing == 16'd1);
      end else if (word_valid && boundary) begin
        bytes_left   <= bytes_left + AFTER_HUNT;
        markers_left <= marker_next ? cfg_marker_spacing : markers_left - 16'd1;
        marker_next  <= marker_next ? (cfg_marker_spacing == 16'd1) : (markers_left == 16'd2);
      end else if (word_valid) begin
        bytes_left   <= bytes_left - 8'd4;
      end

      // hunt hit counts as the first good marker
      if (hit) begin
        hunting    <= 1'b0;
        locked     <= (cfg_lock_good <= 4'd1);
        good_count <= 4'd1;
        bad_count  <= '0;
      end

      // confirmation and loss
      if (decide && marker_good && !locked) begin
        good_count <= good_count + 4'd1;
        locked     <= (good_count + 4'd1 >= cfg_lock_good);
      end
      if (decide && marker_good && locked) begin
        bad_count <= '0;
      end
      if (decide && !marker_good && !locked) begin
        hunting <= 1'b1;
      end
      if (decide && !marker_good && locked) begin
        bad_count <= bad_count + 4'd1;
        if (bad_count + 4'd1 >= cfg_lock_bad) begin
          hunting   <= 1'b1;
          locked    <= 1'b0;
          lock_lost <= 1'b1;
        end
      end

      // a timeout comes long after the last word, so no marker is in flight
      if (timeout) begin
        hunting   <= 1'b1;
        locked    <= 1'b0;
        lock_lost <= locked;
        timed_out <= locked;
      end
    end
  end

  // ==========================================================================
  // Rotated output word and marker tags
  // ==========================================================================

  // Tag 0 marks the word holding the marker start, tags 1 and 2 the words
  // that hold its remaining bits, tag 3 any other word.
  logic [1:0] out_tag;
  logic [1:0] out_tag_offset;

  assign rotation_now = hit ? hit_offset : rotation;

  // rotation from its largest stage, which keeps every stage narrow
  logic [46:0] by_16;
  logic [38:0] by_8;
  logic [34:0] by_4;
  logic [32:0] by_2;

  assign by_16 = rotation_now[4] ? window[62:16] : window[46:0];
  assign by_8  = rotation_now[3] ? by_16[46:8] : by_16[38:0];
  assign by_4  = rotation_now[2] ? by_8[38:4] : by_8[34:0];
  assign by_2  = rotation_now[1] ? by_4[34:2] : by_4[32:0];

  always_ff @(posedge word_clk) begin
    out_data <= rotation_now[0] ? by_2[32:1] : by_2[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_marker     <= 1'b0;
      out_offset     <= '0;
      out_tag        <= 2'd3;
      out_tag_offset <= '0;
      check_step     <= 2'd3;
      check_offset   <= '0;
    end else begin
      out_valid <= word_valid;
      if (word_valid) begin
        out_marker <= marker_here;
        out_offset <= {bytes_left[1:0], 3'b000};
        if (marker_here) begin
          out_tag        <= 2'd0;
          out_tag_offset <= bytes_left[1:0];
          check_step     <= 2'd1;
          check_offset   <= bytes_left[1:0];
        end else if (!hunting && check_step == 2'd1) begin
          out_tag        <= 2'd1;
          out_tag_offset <= check_offset;
          check_step     <= (check_offset == 2'd0) ? 2'd3 : 2'd2;
        end else if (!hunting && check_step == 2'd2) begin
          out_tag        <= 2'd2;
          out_tag_offset <= check_offset;
          check_step     <= 2'd3;
        end else begin
          out_tag    <= 2'd3;
          check_step <= 2'd3;
        end
      end
    end
  end

  // ==========================================================================
  // Tolerant match: at most three of 64 bits wrong
  // ==========================================================================

  // Errors are counted per byte, per word and per marker in three register
  // stages. Counts are thermometer codes (bit i set: more than i errors)
  // saturating at four, which keeps the sums shallow.
  logic [95:0] expected_window;
  logic [95:0] care_window;
  logic [31:0] expected_word;
  logic [31:0] care_word;
  logic [31:0] mismatch;
  logic [3:0][3:0] byte_errors;
  logic        count_valid;
  logic        count_first;
  logic        count_last;
  logic [3:0]  word_errors;
  logic [3:0]  marker_errors;
  logic        marker_done;

  function automatic logic [3:0] nibble_errors(input logic [3:0] bits);
    logic [3:0] count;
    count[0] = |bits;
    count[1] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
             | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    count[2] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
             | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    count[3] = &bits;
    return count;
  endfunction

  function automatic logic [3:0] error_sum(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] sum;
    sum[0] = left[0] | right[0];
    sum[1] = left[1] | right[1] | (left[0] & right[0]);
    sum[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
    sum[3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1]) | (left[0] & right[2]);
    return sum;
  endfunction

  assign expected_window = MARKER_BITS << {out_tag_offset, 3'b000};
  assign care_window     = MARKER_CARE << {out_tag_offset, 3'b000};

  always_comb begin
    case (out_tag)
      2'd0:    expected_word = expected_window[31:0];
      2'd1:    expected_word = expected_window[63:32];
      default: expected_word = expected_window[95:64];
    endcase
    case (out_tag)
      2'd0:    care_word = care_window[31:0];
      2'd1:    care_word = care_window[63:32];
      default: care_word = care_window[95:64];
    endcase
  end

  assign mismatch = (out_data ^ expected_word) & care_word;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      byte_errors[index] <= error_sum(nibble_errors(mismatch[8*index +: 4]), nibble_errors(mismatch[8*index+4 +: 4]));
    end
  end

  assign word_errors = error_sum(error_sum(byte_errors[0], byte_errors[1]), error_sum(byte_errors[2], byte_errors[3]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last  <= 1'b0;
      marker_done <= 1'b0;
    end else begin
      count_valid <= out_valid && (out_tag != 2'd3) && !hunting;
      count_first <= (out_tag == 2'd0);
      count_last  <= (out_tag == 2'd2) || (out_tag == 2'd1 && out_tag_offset == 2'd0);
      marker_done <= count_valid && count_last;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      marker_errors <= error_sum(count_first ? 4'd0 : marker_errors, word_errors);
    end
  end

  // The decision is announced in the cycle before locked follows it, which
  // the deskew allows for.
  assign decide         = marker_done;
  assign marker_checked = marker_done;
  assign marker_good    = !marker_errors[MARKER_MATCH_ERRORS];

endmodule
