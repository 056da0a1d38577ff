// ============================================================================
// fct_block_decode.sv : 257b block decode with fill deletion and insertion
// ============================================================================

module fct_block_decode
  import fct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [119:0]          in_data,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_marker,
  input  logic                  in_uncorrectable,

  input  logic [6:0]            store_fill,
  input  logic [5:0]            cfg_store_low,
  input  logic [5:0]            cfg_store_high,

  output logic [BLOCK_BITS-1:0] blk_data,
  output logic                  blk_valid,
  output logic                  fill_deleted,
  output logic                  fill_inserted
);

  localparam int BEAT_BITS    = BEAT_SYMBOLS * SYMBOL_WIDTH;
  localparam int BUFFER_BITS  = BLOCK_BITS + BEAT_BITS;

  localparam logic [63:0] FILL_VALUE  = {56'd0, TYPE_FILL};
  localparam logic [63:0] ERROR_VALUE = {56'd0, TYPE_ERROR};

  // ==========================================================================
  // Beat capture
  // ==========================================================================

  logic                 codeword_open;
  logic                 input_accept;

  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_marker;
  logic                 beat_uncorrectable;

  // Beats are taken from a first beat to a last beat, so a stream joined in
  // the middle of a codeword is ignored up to the next codeword
  assign input_accept = in_valid & (in_first | codeword_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_open <= 1'b0;
      beat_valid    <= 1'b0;
      beat_first    <= 1'b0;
    end else begin
      if (input_accept) begin
        codeword_open <= !in_last;
      end
      beat_valid <= input_accept;
      beat_first <= input_accept & in_first;
    end
  end

  always_ff @(posedge clk) begin
    beat_data          <= in_data & {BEAT_BITS{input_accept}};
    beat_marker        <= in_marker;
    beat_uncorrectable <= in_uncorrectable;
  end

  // ==========================================================================
  // Block extraction
  // ==========================================================================

  logic [BUFFER_BITS-1:0] buffer;
  logic [8:0]             buffer_count;
  logic [6:0]             spare_count;
  logic                   block_ready;
  logic [4:0]             block_index;
  logic                   codeword_marker;
  logic                   codeword_error;

  logic [BUFFER_BITS-1:0] buffer_base;
  logic [BUFFER_BITS-1:0] beat_placed;
  logic [8:0]             count_base;
  logic [8:0]             count_plus;
  // Bits 8:7 of the difference are zero whenever a block is ready
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]             count_minus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   buffer_gated_clk;

  logic                   block_drop;
  logic                   block_deliver;
  logic                   block_starts_codeword;

  // A block leaves as soon as the buffer holds one, so the buffer never
  // holds more than one block plus one beat and blocks leave at most every
  // other cycle. The 140 parity bits end up behind block 19, never make a
  // block and are cleared by the next first beat.
  always_comb begin
    if (beat_first) begin
      count_base  = 9'd0;
      buffer_base = '0;
    end else if (block_ready) begin
      count_base  = {2'd0, spare_count};
      buffer_base = {{BLOCK_BITS{1'b0}}, buffer[BUFFER_BITS-1:BLOCK_BITS]};
    end else begin
      count_base  = buffer_count;
      buffer_base = buffer;
    end
  end

  assign beat_placed = {{BLOCK_BITS{1'b0}}, beat_data} << count_base;
  assign count_plus  = count_base + (beat_valid ? 9'(BEAT_BITS) : 9'd0);
  assign count_minus = {1'b0, count_base} + (beat_valid ? 10'(BEAT_BITS - BLOCK_BITS)
                                                        : -10'(BLOCK_BITS));

  fct_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (beat_valid | block_ready),
    .test_enable (scan_en),
    .gated_clk   (buffer_gated_clk)
  );

  always_ff @(posedge buffer_gated_clk) begin
    buffer <= buffer_base | beat_placed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count    <= '0;
      spare_count     <= '0;
      block_ready     <= 1'b0;
      block_index     <= '0;
      codeword_marker <= 1'b0;
      codeword_error  <= 1'b0;
    end else begin
      buffer_count <= count_plus;
      spare_count  <= count_minus[6:0];
      block_ready  <= !count_minus[9];
      if (beat_first) begin
        block_index     <= '0;
        codeword_marker <= beat_marker;
        codeword_error  <= beat_uncorrectable;
      end else if (block_ready) begin
        block_index <= block_index + 5'd1;
      end
    end
  end

  assign block_drop            = codeword_marker & (block_index < 5'(MARKER_BLOCKS));
  assign block_deliver         = block_ready & !block_drop;
  assign block_starts_codeword = block_ready & (block_index == 5'd0);

  // ==========================================================================
  // Block to words
  // ==========================================================================

  logic [3:0][63:0] decode_value;
  logic [3:0]       decode_control;
  logic [3:0]       decode_fill;
  logic [3:0]       decode_sof;
  logic [3:0]       decode_eof;

  logic [3:0][63:0] word_value;
  logic [3:0]       word_control;
  logic [3:0]       word_fill;
  logic [3:0]       word_sof;
  logic [3:0]       word_eof;
  logic             word_valid;
  logic             word_start;
  logic             start_pending;
  logic             word_gated_clk;

  // Word i sits at bit 5+64i while no control word precedes it (the mask
  // field and the 60-bit first control word shift it) and at 1+64i after
  always_comb begin
    logic        header;
    logic [3:0]  mask;
    logic        invalid;
    logic        after_first;
    logic        first_control;
    logic [63:0] slot_after;
    logic [63:0] slot_before;
    logic [7:0]  code_type;
    logic        byte_known;

    header  = buffer[0];
    mask    = buffer[4:1];
    invalid = !header & (mask == 4'd0);

    after_first = header;
    for (int i = 0; i < 4; i++) begin
      first_control = !after_first & mask[i];
      slot_after    = buffer[1 + 64*i +: 64];
      if (i < 3) begin
        slot_before = buffer[5 + 64*i +: 64];
      end else begin
        slot_before = {4'd0, buffer[5 + 64*i +: 60]};
      end

      case (slot_before[3:0])
        CODE_FILL:  code_type = TYPE_FILL;
        CODE_SOF:   code_type = TYPE_SOF;
        CODE_EOF:   code_type = TYPE_EOF;
        CODE_OS:    code_type = TYPE_OS;
        CODE_ERROR: code_type = TYPE_ERROR;
        default:    code_type = TYPE_ERROR;
      endcase
      byte_known = (slot_after[7:0] == TYPE_FILL) | (slot_after[7:0] == TYPE_SOF)
                 | (slot_after[7:0] == TYPE_EOF)  | (slot_after[7:0] == TYPE_OS)
                 | (slot_after[7:0] == TYPE_ERROR);

      decode_control[i] = !header & mask[i];
      if (first_control) begin
        decode_value[i] = {slot_before[59:4], code_type};
        decode_fill[i]  = slot_before[3:0] == CODE_FILL;
        decode_sof[i]   = slot_before[3:0] == CODE_SOF;
        decode_eof[i]   = slot_before[3:0] == CODE_EOF;
      end else if (after_first) begin
        if (decode_control[i] & !byte_known) begin
          decode_value[i] = {slot_after[63:8], TYPE_ERROR};
        end else begin
          decode_value[i] = slot_after;
        end
        decode_fill[i]  = decode_control[i] & (slot_after[7:0] == TYPE_FILL);
        decode_sof[i]   = decode_control[i] & (slot_after[7:0] == TYPE_SOF);
        decode_eof[i]   = decode_control[i] & (slot_after[7:0] == TYPE_EOF);
      end else begin
        decode_value[i] = slot_before;
        decode_fill[i]  = 1'b0;
        decode_sof[i]   = 1'b0;
        decode_eof[i]   = 1'b0;
      end

      // Uncorrectable codeword or a control header without a control word
      if (codeword_error | invalid) begin
        decode_control[i] = 1'b1;
        decode_value[i]   = ERROR_VALUE;
        decode_fill[i]    = 1'b0;
        decode_sof[i]     = 1'b0;
        decode_eof[i]     = 1'b0;
      end

      after_first = after_first | mask[i];
    end
  end

  fct_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (block_deliver),
    .test_enable (scan_en),
    .gated_clk   (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    word_value   <= decode_value;
    word_control <= decode_control;
    word_fill    <= decode_fill;
    word_sof     <= decode_sof;
    word_eof     <= decode_eof;
    word_start   <= block_starts_codeword | start_pending;
  end

  // The insertion allowance is renewed by the first delivered block of each
  // codeword, which is block 5 of a marker codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      word_valid    <= block_deliver;
      start_pending <= (block_starts_codeword | start_pending) & !block_deliver;
    end
  end

  // ==========================================================================
  // Frame state and fill decisions
  // ==========================================================================

  logic             above_high;
  logic             below_low;
  logic             in_frame;
  logic             frame_after;
  logic [3:0]       word_between;

  logic [3:0][63:0] hold_value;
  logic [3:0]       hold_control;
  logic [3:0]       hold_between;
  logic             hold_start;
  logic             hold_valid;
  logic [3:0]       hold_carried;
  logic             insert_token;
  logic             hold_gated_clk;

  logic [3:0]       group_fits;
  logic             group_found;
  logic [3:0]       group_upper;
  logic [3:0]       group_lower;
  logic             token_now;
  logic             insert_found;
  logic [1:0]       insert_lane;
  logic             decide;

  logic [4:0]       insert_spacing;

  // Insertions stay a codeword of delivered blocks apart. Two in a row, at
  // the end of one codeword and the start of the next, give the mapper
  // more blocks on consecutive edges than its queue holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_spacing <= 5'd0;
    end else if (fill_inserted) begin
      insert_spacing <= 5'(BLOCKS_PER_CW);
    end else if (word_valid & (insert_spacing != 5'd0)) begin
      insert_spacing <= insert_spacing - 5'd1;
    end
  end

  // Deletion starts above the high mark or DELETE_CEILING, and insertion
  // below the low mark or INSERT_FLOOR, whichever is lower. The fill dips by
  // a row's overhead and by a marker codeword's missing words within each
  // frame, and the data count repays such dips two frames later; insertion
  // at a low mark near the mid point filled them in as well, which held the
  // dips at the low mark and lifted the whole store by their depth.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_high <= 1'b0;
      below_low  <= 1'b0;
    end else begin
      above_high <= (store_fill > {1'b0, cfg_store_high}) | (store_fill > 7'(DELETE_CEILING));
      below_low  <= (store_fill < {1'b0, cfg_store_low}) & (store_fill < 7'(INSERT_FLOOR))
                  & !fill_inserted & (insert_spacing == 5'd0);
    end
  end

  // FILL words between frames, in stream order
  always_comb begin
    frame_after = in_frame;
    for (int j = 0; j < 4; j++) begin
      word_between[j] = word_fill[j] & !frame_after;
      if (word_sof[j]) begin
        frame_after = 1'b1;
      end else if (word_eof[j]) begin
        frame_after = 1'b0;
      end
    end
  end

  // A group of four starts at lane s of the held block when lanes s..3 and
  // lanes 0..s-1 of the next block are FILL words between frames; the
  // lowest such lane past any group still open is taken
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      group_fits[s] = above_high & !hold_carried[s];
      for (int j = 0; j < 4; j++) begin
        if (j >= s) begin
          group_fits[s] = group_fits[s] & hold_between[j];
        end else begin
          group_fits[s] = group_fits[s] & word_between[j];
        end
      end
    end

    group_found = |group_fits;
    group_upper = 4'b0000;
    group_lower = 4'b0000;
    for (int s = 3; s >= 0; s--) begin
      if (group_fits[s]) begin
        group_upper = 4'b1111 << s;
        group_lower = ~(4'b1111 << s);
      end
    end

    insert_lane = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (hold_between[j]) begin
        insert_lane = 2'(j);
      end
    end
  end

  assign decide       = word_valid & hold_valid;
  assign token_now    = insert_token | hold_start;
  assign insert_found = below_low & token_now & (hold_carried == 4'd0) & !group_found
                      & (|hold_between);

  fct_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_gated_clk)
  );

  always_ff @(posedge hold_gated_clk) begin
    hold_value   <= word_value;
    hold_control <= word_control;
    hold_between <= word_between;
    hold_start   <= word_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      hold_valid   <= 1'b0;
      hold_carried <= 4'd0;
      insert_token <= 1'b0;
    end else if (word_valid) begin
      in_frame   <= frame_after;
      hold_valid <= 1'b1;
      if (hold_valid) begin
        hold_carried <= group_found ? group_lower : 4'd0;
        insert_token <= token_now & !insert_found;
      end
    end
  end

  // ==========================================================================
  // Compaction into output blocks
  // ==========================================================================

  logic [3:0][63:0] lane_value;
  logic [3:0]       lane_control;
  logic [3:0]       lane_deleted;
  logic             lane_insert;
  logic [3:1]       lane_fill_first;
  logic             lane_valid;
  logic             lane_gated_clk;

  logic [3:0][63:0] carry_value;
  logic [3:0]       carry_control;
  logic [3:0]       carry_valid;
  logic [3:0]       carry_load;
  logic [3:0]       carry_gated_clk;

  logic [3:0][63:0] first_value;
  logic [3:0]       first_control;
  logic [3:0][63:0] second_value;
  logic [3:0]       second_control;
  logic [3:0]       lane_kept;
  logic [3:0]       lane_ready;
  logic             out_ready;

  logic [3:0][63:0] out_value;
  logic [3:0]       out_control;

  fct_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (lane_gated_clk)
  );

  always_ff @(posedge lane_gated_clk) begin
    lane_value       <= hold_value;
    lane_control     <= hold_control;
    lane_deleted     <= hold_carried | (group_found ? group_upper : 4'd0);
    lane_insert      <= insert_found;
    for (int j = 1; j < 4; j++) begin
      lane_fill_first[j] <= insert_found & (2'(j) > insert_lane);
    end
  end

  // Each group is four words, two store words, which the data count adds
  // back so that it follows the client and not its own steering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_deleted  <= 1'b0;
      fill_inserted <= 1'b0;
    end else begin
      fill_deleted  <= decide & group_found;
      fill_inserted <= decide & insert_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= decide;
    end
  end

  // Each lane keeps its own word order, so a word never changes its
  // position modulo four. An insertion puts FILL after the word in lanes up
  // to the insertion lane and before it in the lanes above.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_kept[j] = lane_valid & !lane_deleted[j];
      if ((j > 0) && lane_fill_first[j]) begin
        first_value[j]    = FILL_VALUE;
        first_control[j]  = 1'b1;
        second_value[j]   = lane_value[j];
        second_control[j] = lane_control[j];
      end else if (lane_insert) begin
        first_value[j]    = lane_value[j];
        first_control[j]  = lane_control[j];
        second_value[j]   = FILL_VALUE;
        second_control[j] = 1'b1;
      end else begin
        first_value[j]    = lane_value[j];
        first_control[j]  = lane_control[j];
        second_value[j]   = lane_value[j];
        second_control[j] = lane_control[j];
      end
      lane_ready[j] = carry_valid[j] | lane_kept[j];
    end
    out_ready = &lane_ready;
    for (int j = 0; j < 4; j++) begin
      if (out_ready) begin
        carry_load[j] = (carry_valid[j] & lane_kept[j]) | (lane_valid & lane_insert);
      end else begin
        carry_load[j] = !carry_valid[j] & lane_kept[j];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_carry
    fct_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_load[j]),
      .test_enable (scan_en),
      .gated_clk   (carry_gated_clk[j])
    );

    logic [63:0] held_value;
    logic        held_control;

    always_ff @(posedge carry_gated_clk[j]) begin
      if (out_ready) begin
        held_value   <= second_value[j];
        held_control <= second_control[j];
      end else begin
        held_value   <= first_value[j];
        held_control <= first_control[j];
      end
    end

    assign carry_value[j]   = held_value;
    assign carry_control[j] = held_control;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 4'd0;
    end else if (out_ready) begin
      carry_valid <= (carry_valid & lane_kept) | {4{lane_valid & lane_insert}};
    end else begin
      carry_valid <= carry_valid | lane_kept;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      out_value[j]   = carry_valid[j] ? carry_value[j] : first_value[j];
      out_control[j] = carry_valid[j] ? carry_control[j] : first_control[j];
    end
  end

  // ==========================================================================
  // Words to block
  // ==========================================================================

  logic [BLOCK_BITS-1:0] encode_block;
  logic                  block_gated_clk;

  always_comb begin
    logic                  header;
    logic                  seen;
    logic [3:0]            before_first;
    logic [3:0]            first_word;
    logic [3:0]            code;
    logic [63:0]           value;
    logic [3:0][63:0]      slot_value;
    logic [BLOCK_BITS-1:0] layout_after;
    logic [BLOCK_BITS-1:0] layout_before;

    header = !(|out_control);
    seen   = header;
    for (int i = 0; i < 4; i++) begin
      before_first[i] = !seen;
      first_word[i]   = before_first[i] & out_control[i];
      seen            = seen | out_control[i];

      value = out_value[i];
      case (value[7:0])
        TYPE_FILL: code = CODE_FILL;
        TYPE_SOF:  code = CODE_SOF;
        TYPE_EOF:  code = CODE_EOF;
        TYPE_OS:   code = CODE_OS;
        default:   code = CODE_ERROR;
      endcase
      slot_value[i] = first_word[i] ? {4'd0, value[63:8], code} : value;
    end

    layout_after  = {out_value[3], out_value[2], out_value[1], out_value[0], 1'b1};
    layout_before = {slot_value[3][59:0], slot_value[2], slot_value[1], slot_value[0],
                     out_control, 1'b0};

    encode_block    = layout_after;
    encode_block[0] = header;
    encode_block[4:1] = header ? out_value[0][3:0] : out_control;
    for (int i = 0; i < 3; i++) begin
      if (before_first[i]) begin
        encode_block[5 + 64*i +: 60] = layout_before[5 + 64*i +: 60];
      end
      if (before_first[i] & !first_word[i]) begin
        encode_block[65 + 64*i +: 4] = layout_before[65 + 64*i +: 4];
      end
    end
    if (before_first[3]) begin
      encode_block[197 +: 60] = layout_before[197 +: 60];
    end
  end

  fct_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (out_ready),
    .test_enable (scan_en),
    .gated_clk   (block_gated_clk)
  );

  always_ff @(posedge block_gated_clk) begin
    blk_data <= encode_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= out_ready;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the reset has been seen low (design review DR-27)
  logic checks_on;
  fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // Blocks leave the extraction at most every other cycle, which leaves room
  // for the second block of an insertion
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(word_valid && block_deliver));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   !(lane_valid && lane_insert && (carry_valid != 4'd0)));

endmodule
