// ============================================================================
// fct_reinterleave.sv : lane words to 12-symbol codeword beats
// ============================================================================

module fct_reinterleave
  import fct_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  cfg_marker_spacing,
  input  logic [127:0] rd_data,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [3:0]   rd_marker,
  input  logic [19:0]  rd_offset,
  input  logic         stop_codeword,
  input  logic         stop_marker,
  output logic         realign,
  output logic [119:0] cw_data,
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic         cw_first,
  output logic         cw_last,
  output logic         cw_marker
);

  localparam int         WINDOW_WORDS = 4;
  localparam logic [5:0] LAST_BEAT    = 6'(CODEWORD_BEATS - 1);

  // Index of the window word that holds the last bit of a beat starting
  // 2 x position + 8 x shift bits into the oldest word.
  function automatic logic [1:0] last_word(input logic [3:0] position, input logic [1:0] shift);
    logic [6:0] last_bit;
    last_bit = {2'b00, position, 1'b0} + {2'b00, shift, 3'b000} + 7'd29;
    return last_bit[6:5];
  endfunction

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  // position is where the next beat starts in the oldest window word, in
  // 2-bit steps and common to all lanes; each lane adds its marker offset
  logic        running;
  logic [2:0]  fill;
  logic [3:0]  position;
  logic [3:0]  position_step;
  logic [1:0]  max_shift;
  logic [1:0]  start_max;
  logic [1:0]  need_index;
  logic [5:0]  beat;
  logic [15:0] codewords_left;
  logic        marker_codeword;
  logic        checked;
  logic        marker_ok;
  logic        marker_match;
  logic [3:0]  marker_seen;
  logic        boundary;
  logic        last_beat;
  logic        marker_due;
  logic        stop_here;
  logic        data_ready;
  logic        emit_ok;
  logic        emit;
  logic        beat_valid;
  logic        load;
  logic        consume;
  logic [2:0]  load_slot;
  logic [2:0]  fill_next;

  assign marker_due    = boundary && marker_codeword;
  assign data_ready    = (fill > {1'b0, need_index});
  assign position_step = position - 4'd1;

  // A fault stops the stream at the next codeword boundary, a lost lane at
  // the marker codeword where it lost lock.
  assign stop_here = stop_codeword || (stop_marker && marker_codeword);
  assign realign   = running && boundary && (stop_here || (marker_due && checked && !marker_ok));

  // The marker check of a marker codeword is registered, so its first beat
  // leaves one cycle after the data is there. Loads only add younger words
  // meanwhile, which keeps the checked words in place.
  assign emit_ok  = running && data_ready && !(boundary && stop_here) && !(marker_due && !(checked && marker_ok));
  assign emit     = emit_ok && (!beat_valid || cw_ready);
  assign consume  = emit && (position != 4'd0);

  // The fourth window word only buffers, so rd_ready comes from a register
  // and the deskew read does not wait for cw_ready.
  assign load      = rd_valid && rd_ready && !realign;
  assign load_slot = fill - 3'(consume);
  assign fill_next = fill + 3'(load) - 3'(consume);

  // largest marker offset of the first words
  always_comb begin
    start_max = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_offset[5*lane+3 +: 2] > start_max) begin
        start_max = rd_offset[5*lane+3 +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || realign) begin
      running         <= 1'b0;
      fill            <= '0;
      rd_ready        <= 1'b1;
      position        <= '0;
      beat            <= '0;
      boundary        <= 1'b1;
      last_beat       <= 1'b0;
      codewords_left  <= 16'd1;
      marker_codeword <= 1'b1;
      checked         <= 1'b0;
      marker_ok       <= 1'b0;
      need_index      <= '0;
    end else begin
      fill     <= fill_next;
      rd_ready <= (fill_next != 3'd4);
      if (!running && load) begin
        running    <= 1'b1;
        need_index <= last_word(4'd0, start_max);
      end
      if (running) begin
        need_index <= emit ? last_word(position_step, max_shift) : last_word(position, max_shift);
      end
      if (marker_due && data_ready && !checked) begin
        checked   <= 1'b1;
        marker_ok <= marker_match;
      end
      if (emit) begin
        checked   <= 1'b0;
        position  <= position_step;
        beat      <= last_beat ? 6'd0 : beat + 6'd1;
        boundary  <= last_beat;
        last_beat <= (beat == LAST_BEAT - 6'd1);
      end
      // codewords up to the next marker codeword, 1 meaning the next one
      if (emit && last_beat) begin
        codewords_left  <= marker_codeword ? cfg_marker_spacing : codewords_left - 16'd1;
        marker_codeword <= marker_codeword ? (cfg_marker_spacing == 16'd1) : (codewords_left == 16'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running && load) begin
      max_shift <= start_max;
    end
  end

  assign marker_match = &marker_seen;

  // ==========================================================================
  // Window: four words per lane, consumed 30 bits per beat
  // ==========================================================================

  // Each window slot holds a word with its marker flag and offset. A
  // clocked slot below the last filled one takes the next slot's entry and
  // any other clocked slot takes the loaded word. The data select therefore
  // depends on fill alone, and the late load and consume reach only the
  // clock gates.
  localparam int ENTRY_BITS = 35;

  wire  [WINDOW_WORDS-1:0] slot_clk;
  logic [WINDOW_WORDS-1:0] take_next;

  for (genvar slot = 0; slot < WINDOW_WORDS; slot++) begin : g_slot
    wire gated_clk;

    assign take_next[slot] = (fill > 3'(slot + 1));
    assign slot_clk[slot]  = gated_clk;

    fct_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((load && load_slot == 3'(slot)) || (consume && slot < WINDOW_WORDS - 1)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );
  end

  logic [119:0] beat_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [WINDOW_WORDS-1:0][ENTRY_BITS-1:0] entries;
    logic [ENTRY_BITS-1:0] in_entry;
    logic [95:0] words;
    logic [1:0]  shift;
    logic [5:0]  start_bit;
    logic        start_flag;
    logic [1:0]  start_offset;
    logic [4:0]  step;
    logic [29:0] lane_bits;

    assign in_entry = {rd_offset[5*lane+3 +: 2], rd_marker[lane], rd_data[32*lane +: 32]};

    for (genvar slot = 0; slot < WINDOW_WORDS; slot++) begin : g_entry
      logic [ENTRY_BITS-1:0] entry;

      if (slot < WINDOW_WORDS - 1) begin : g_shift
        always_ff @(posedge slot_clk[slot]) begin
          entry <= take_next[slot] ? entries[slot+1] : in_entry;
        end
      end else begin : g_top
        always_ff @(posedge slot_clk[slot]) begin
          entry <= in_entry;
        end
      end

      assign entries[slot] = entry;
    end

    assign words = {entries[2][31:0], entries[1][31:0], entries[0][31:0]};

    // step is position plus four times shift, in 2-bit units, kept in a
    // register so that the shifter selects come straight from flops
    always_ff @(posedge clk) begin
      if (!running && load) begin
        shift <= in_entry[34:33];
        step  <= {1'b0, in_entry[34:33], 2'b00};
      end else if (emit) begin
        step  <= {1'b0, position_step} + {1'b0, shift, 2'b00};
      end
    end

    // marker start where the marker codeword begins
    assign start_bit         = {step, 1'b0};
    assign start_flag        = start_bit[5] ? entries[1][32] : entries[0][32];
    assign start_offset      = start_bit[5] ? entries[1][34:33] : entries[0][34:33];
    assign marker_seen[lane] = start_flag && (start_offset == start_bit[4:3]);

    // 30 bits of this lane, three symbols of the beat; the shift by twice
    // step runs from its largest stage, which keeps every stage narrow
    logic [59:0] by_32;
    logic [43:0] by_16;
    logic [35:0] by_8;
    logic [31:0] by_4;

    assign by_32     = step[4] ? words[91:32] : words[59:0];
    assign by_16     = step[3] ? by_32[59:16] : by_32[43:0];
    assign by_8      = step[2] ? by_16[43:8] : by_16[35:0];
    assign by_4      = step[1] ? by_8[35:4] : by_8[31:0];
    assign lane_bits = step[0] ? by_4[31:2] : by_4[29:0];

    for (genvar symbol = 0; symbol < 3; symbol++) begin : g_symbol
      assign beat_data[10*(4*symbol+lane) +: 10] = lane_bits[10*symbol +: 10];
    end

  end

  // ==========================================================================
  // Beat output
  // ==========================================================================

  logic out_clk;

  fct_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cw_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      cw_first   <= 1'b0;
      cw_last    <= 1'b0;
      cw_marker  <= 1'b0;
    end else if (emit) begin
      beat_valid <= 1'b1;
      cw_first   <= boundary;
      cw_last    <= last_beat;
      cw_marker  <= marker_codeword;
    end else if (cw_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // no beat is offered in the cycle that the reset takes effect
  assign cw_valid = beat_valid && rst_n;

endmodule
