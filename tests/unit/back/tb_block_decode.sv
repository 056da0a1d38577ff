// ============================================================================
// tb_block_decode.sv : block decoder testbench against a word-level model
// ============================================================================

module tb_block_decode;

  import fct_pkg::*;

  // Word: bit 64 marks a control word, bits 63:0 hold its value
  typedef logic [64:0] word_t;

  // Store marks, reset values unless given on the command line
  int store_low  = 16;
  int store_high = 48;

  // Fill above which deletion is made whatever the high mark
  localparam int CEILING = 40;
  localparam int FLOOR   = 24;

  // Delivered blocks after an insertion that take none
  localparam int INSERT_SPACING = 20;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [119:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         in_marker = 1'b0;
  logic         in_uncorrectable = 1'b0;
  logic [6:0]   store_fill = 7'd32;
  logic [256:0] blk_data;
  logic         blk_valid;

  always #5 clk = !clk;

  fct_block_decode u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_marker        (in_marker),
    .in_uncorrectable (in_uncorrectable),
    .store_fill       (store_fill),
    .cfg_store_low    (6'(store_low)),
    .cfg_store_high   (6'(store_high)),
    .blk_data         (blk_data),
    .blk_valid        (blk_valid)
  );

  // ==========================================================================
  // Block format functions
  // ==========================================================================

  function automatic bit known_type(logic [7:0] t);
    return t == TYPE_FILL || t == TYPE_SOF || t == TYPE_EOF || t == TYPE_OS || t == TYPE_ERROR;
  endfunction

  function automatic logic [3:0] type_code(logic [7:0] t);
    case (t)
      TYPE_FILL:  return CODE_FILL;
      TYPE_SOF:   return CODE_SOF;
      TYPE_EOF:   return CODE_EOF;
      TYPE_OS:    return CODE_OS;
      TYPE_ERROR: return CODE_ERROR;
      default:    return 4'h0;
    endcase
  endfunction

  // Block from four words, written from the block format directly. A first
  // control word of unknown type gets one of the unused codes.
  function automatic logic [256:0] encode(logic [259:0] words, logic [3:0] unknown_code);
    logic [256:0] b;
    word_t        w;
    logic [3:0]   control;
    int           position;
    bit           first_seen;
    b = '0;
    for (int i = 0; i < 4; i++) begin
      w          = words[65*i +: 65];
      control[i] = w[64];
    end
    if (control == 4'd0) begin
      b[0] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        w                 = words[65*i +: 65];
        b[1 + 64*i +: 64] = w[63:0];
      end
      return b;
    end
    b[0]   = 1'b0;
    b[4:1] = control;
    position   = 5;
    first_seen = 0;
    for (int i = 0; i < 4; i++) begin
      w = words[65*i +: 65];
      if (w[64] && !first_seen) begin
        b[position +: 4]      = known_type(w[7:0]) ? type_code(w[7:0]) : unknown_code;
        b[position + 4 +: 56] = w[63:8];
        position   = position + 60;
        first_seen = 1;
      end else begin
        b[position +: 64] = w[63:0];
        position = position + 64;
      end
    end
    return b;
  endfunction

  // Word as the receiver must deliver it
  function automatic word_t received(word_t w);
    word_t r;
    r = w;
    if (w[64] && !known_type(w[7:0])) r[7:0] = TYPE_ERROR;
    return r;
  endfunction

  function automatic word_t control_word(logic [7:0] t, logic [55:0] content);
    word_t w;
    w = {1'b1, content, t};
    return w;
  endfunction

  function automatic logic [55:0] random_content();
    return {$urandom(), $urandom()} & 56'hFF_FFFF_FFFF_FFFF;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Framed traffic (fill and ordered sets between frames) mixed with runs of
  // arbitrary words, which reach every control mask and also put FILL words
  // inside frames
  int   frame_left = 0;
  bit   framing = 0;
  int   random_left = 0;

  function automatic word_t next_word();
    word_t w;
    logic [7:0] t;
    if (random_left > 0) begin
      random_left--;
      if ($urandom_range(99) < 45) begin
        case ($urandom_range(9))
          0, 1, 2: t = TYPE_FILL;
          3:       t = TYPE_SOF;
          4:       t = TYPE_EOF;
          5:       t = TYPE_OS;
          6:       t = TYPE_ERROR;
          7:       t = 8'h33;
          default: t = TYPE_FILL;
        endcase
        return control_word(t, random_content());
      end
      w = {1'b0, $urandom(), $urandom()};
      return w;
    end
    if ($urandom_range(999) < 4) begin
      random_left = $urandom_range(40, 4);
    end
    if (framing) begin
      if (frame_left == 0) begin
        framing = 0;
        return control_word(TYPE_EOF, random_content());
      end
      frame_left--;
      w = {1'b0, $urandom(), $urandom()};
      return w;
    end
    case ($urandom_range(99))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11: begin
        framing    = 1;
        frame_left = $urandom_range(60);
        return control_word(TYPE_SOF, random_content());
      end
      12, 13, 14: return control_word(TYPE_OS, random_content());
      15:         return control_word(8'hC3, random_content());
      16:         return control_word(TYPE_ERROR, random_content());
      default:    return control_word(TYPE_FILL, random_content());
    endcase
  endfunction

  // ==========================================================================
  // Codewords and expected words
  // ==========================================================================

  int    codewords;
  word_t delivered[$];
  int    delivered_codeword[$];
  int    codeword_fill[$];
  int    mask_seen[18];
  int    codewords_sent = 0;
  int    marker_codewords = 0;
  int    error_codewords = 0;
  int    unknown_words = 0;

  logic [119:0] beats[$];

  task automatic build_codeword(bit marker, bit uncorrectable, int fill, int index);
    logic [5279:0] bits;
    word_t         w[4];
    logic [259:0]  words;
    logic [256:0]  block;
    int            first_block;
    bits = '0;
    for (int k = 0; k < 165; k++) bits[32*k +: 32] = $urandom();
    first_block = marker ? MARKER_BLOCKS : 0;
    for (int n = first_block; n < BLOCKS_PER_CW; n++) begin
      if ($urandom_range(99) < 2) begin
        block = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                 $urandom(), $urandom(), 1'b0};
        block[4:1] = 4'd0;
        block[0]   = 1'b0;
        mask_seen[17]++;
        for (int i = 0; i < 4; i++) begin
          delivered.push_back(control_word(TYPE_ERROR, 56'd0));
          delivered_codeword.push_back(index);
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          w[i]              = next_word();
          words[65*i +: 65] = w[i];
        end
        block = encode(words, ($urandom_range(1) == 0) ? 4'h0 : 4'($urandom_range(15, 6)));
        if (block[0]) mask_seen[16]++;
        else mask_seen[block[4:1]]++;
        for (int i = 0; i < 4; i++) begin
          if (w[i][64] && !known_type(w[i][7:0])) unknown_words++;
          delivered.push_back(uncorrectable ? control_word(TYPE_ERROR, 56'd0) : received(w[i]));
          delivered_codeword.push_back(index);
        end
      end
      bits[257*n +: 257] = block;
    end
    for (int b = 0; b < 44; b++) beats.push_back(bits[120*b +: 120]);
    codeword_fill.push_back(fill);
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================

  int corrupt_word = -1;

  task automatic send_codeword(int index, bit marker, bit uncorrectable, bit gaps);
    for (int b = 0; b < 44; b++) begin
      while (gaps && $urandom_range(99) < 25) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid         = 1'b1;
      in_first         = (b == 0);
      in_last          = (b == 43);
      in_marker        = marker;
      in_uncorrectable = uncorrectable;
      in_data          = beats[44 * index + b];
      if (corrupt_word >= 0 && index == 3 && b == 20) begin
        in_data = beats[44 * index + b] ^ 120'h1000;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last  = 1'b0;
  endtask

  logic [256:0] outputs[$];

  int unknown_outputs = 0;

  always @(posedge clk) begin
    if (rst_n && blk_valid) outputs.push_back(blk_data);
    if (rst_n && ($isunknown(blk_valid) || (blk_valid && $isunknown(blk_data)))) unknown_outputs++;
  end

  // ==========================================================================
  // Model
  // ==========================================================================

  word_t expected[$];
  int    deletions = 0;
  int    insertions = 0;
  int    deletion_lane[4];
  int    insertion_lane[4];
  int    spacing_held = 0;
  int    spacing_first = 0;
  int    framed_fill_kept = 0;
  int    threshold_deleted = 0;
  int    threshold_kept = 0;
  int    insert_threshold_made = 0;
  int    insert_threshold_kept = 0;
  int    floor_kept = 0;
  int    ceiling_deletions = 0;
  int    mark_deletions = 0;
  int    errors = 0;

  // Deletion above the high mark or above the ceiling, whichever is lower
  function automatic bit delete_due(int fill);
    return fill > ((store_high < CEILING) ? store_high : CEILING);
  endfunction

  // Insertion below the low mark or the floor, whichever is lower
  function automatic bit insert_due(int fill);
    return fill < ((store_low < FLOOR) ? store_low : FLOOR);
  endfunction

  task automatic run_model();
    int    total;
    int    decided;
    bit    between[$];
    bit    deleted[$];
    bit    insert_after[$];
    bit    framed;
    bit    token[$];
    int    p;
    int    n;
    int    last;
    int    last_inserted;
    int    fill;
    bit    group;
    bit    candidate;
    word_t fill_word;
    word_t word;
    int    out_index;
    for (int c = 0; c <= codewords; c++) token.push_back(1);
    total   = delivered.size() / 4;
    decided = total - 1;
    framed  = 0;
    for (int q = 0; q < delivered.size(); q++) begin
      word = delivered[q];
      between.push_back(word[64] && word[7:0] == TYPE_FILL && !framed);
      if (word[64] && word[7:0] == TYPE_SOF) framed = 1;
      if (word[64] && word[7:0] == TYPE_EOF) framed = 0;
      deleted.push_back(0);
      insert_after.push_back(0);
    end

    // Greedy scan for groups of four, decided at the fill seen by the block
    // where the group starts (the fill of the next delivered block's codeword)
    p = 0;
    while (p < 4 * decided) begin
      n     = p / 4;
      fill  = codeword_fill[delivered_codeword[4 * (n + 1)]];
      candidate = 1;
      for (int k = 0; k < 4; k++) candidate = candidate && between[p + k];
      group = candidate && delete_due(fill);

      // Groups on each side of the deletion threshold
      if (candidate && delete_due(fill) && !delete_due(fill - 1)) threshold_deleted++;
      if (candidate && !delete_due(fill) && delete_due(fill + 1)) threshold_kept++;

      if (group) begin
        for (int k = 0; k < 4; k++) deleted[p + k] = 1;
        deletions++;
        deletion_lane[p % 4]++;
        if (fill <= store_high) ceiling_deletions++;
        if (fill <= CEILING) mark_deletions++;
        p = p + 4;
      end else begin
        word = delivered[p];
        if (word[64] && word[7:0] == TYPE_FILL && !between[p] && delete_due(fill)) begin
          framed_fill_kept++;
        end
        p = p + 1;
      end
    end

    // One insertion per codeword, after the last FILL between frames of the
    // first block of that codeword that has one and loses no word, and none
    // in the 20 delivered blocks after the block that holds the last one
    last_inserted = -INSERT_SPACING - 1;
    for (n = 0; n < decided; n++) begin
      bit any_deleted;
      int codeword;
      codeword = delivered_codeword[4 * n];
      fill     = codeword_fill[delivered_codeword[4 * (n + 1)]];
      any_deleted = 0;
      last        = -1;
      for (int k = 0; k < 4; k++) begin
        any_deleted = any_deleted || deleted[4 * n + k];
        if (between[4 * n + k]) last = k;
      end
      // Insertions on each side of the insertion threshold, and none between
      // the floor and a low mark above it
      if (token[codeword] && !any_deleted && last >= 0 && n - last_inserted > INSERT_SPACING) begin
        if (insert_due(fill) && !insert_due(fill + 1)) insert_threshold_made++;
        if (!insert_due(fill) && insert_due(fill - 1)) insert_threshold_kept++;
        if (fill < store_low && !insert_due(fill)) floor_kept++;
      end
      if (insert_due(fill) && token[codeword] && !any_deleted && last >= 0) begin
        if (n - last_inserted <= INSERT_SPACING) begin
          spacing_held++;
        end else begin
          if (n - last_inserted == INSERT_SPACING + 1) spacing_first++;
          insert_after[4 * n + last] = 1;
          token[codeword] = 0;
          last_inserted   = n;
          insertions++;
          insertion_lane[last]++;
        end
      end
    end

    fill_word = control_word(TYPE_FILL, 56'd0);
    for (int q = 0; q < 4 * decided; q++) begin
      if (!deleted[q]) begin
        if (expected.size() % 4 != q % 4) begin
          $display("ERROR: word %0d would leave its position modulo four", q);
          errors++;
        end
        expected.push_back(delivered[q]);
      end
      if (insert_after[q]) begin
        for (int k = 0; k < 4; k++) expected.push_back(fill_word);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int fills[$];
  bit codeword_uncorrectable[$];
  int seed;

  initial begin
    bit    marker;
    bit    uncorrectable;
    int    previous_fill;
    int    choice;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("codewords=%d", codewords)) codewords = 400;
    if ($test$plusargs("corrupt")) corrupt_word = 1;
    void'($value$plusargs("store_low=%d", store_low));
    void'($value$plusargs("store_high=%d", store_high));
    if (DELETE_CEILING != CEILING) begin
      $display("ERROR: DELETE_CEILING is %0d, not %0d", DELETE_CEILING, CEILING);
      errors++;
    end
    if (INSERT_FLOOR != FLOOR) begin
      $display("ERROR: INSERT_FLOOR is %0d, not %0d", INSERT_FLOOR, FLOOR);
      errors++;
    end

    // Each side of both marks must be a fill from 0 to 64
    if (store_low < 1 || store_low >= store_high || store_high > 63) begin
      $display("ERROR: marks %0d and %0d out of range", store_low, store_high);
      $display("FAIL tb_block_decode: 1 errors");
      $finish;
    end

    // Fill phases per run of codewords, including each side of both marks and
    // of the ceiling, and the range between the high mark and the ceiling
    previous_fill = 32;
    for (int c = 0; c < codewords; c++) begin
      if (c % 6 == 0) begin
        choice = $urandom_range(15);
        case (choice)
          0:       previous_fill = store_high + 1;
          1:       previous_fill = store_high;
          2:       previous_fill = store_low - 1;
          3:       previous_fill = store_low;
          4:       previous_fill = 64;
          5:       previous_fill = 0;
          6:       previous_fill = $urandom_range(store_high - 1, store_low + 1);
          7:       previous_fill = $urandom_range(64, store_high + 1);
          8:       previous_fill = CEILING + 1;
          9:       previous_fill = CEILING;
          10:      previous_fill = (store_high > CEILING) ? $urandom_range(store_high, CEILING + 1)
                                                          : $urandom_range(CEILING, store_high + 1);
          11:      previous_fill = FLOOR - 1;
          12:      previous_fill = FLOOR;
          13:      previous_fill = (store_low > FLOOR) ? $urandom_range(store_low - 1, FLOOR)
                                                       : $urandom_range(store_low - 1, 0);
          default: previous_fill = $urandom_range(store_low - 1, 0);
        endcase
      end
      fills.push_back(previous_fill);
    end
    fills.push_back(32);

    for (int c = 0; c <= codewords; c++) begin
      marker        = (c % 7 == 0);
      uncorrectable = (c != codewords) && (c != 3) && ($urandom_range(99) < 4);
      codeword_uncorrectable.push_back(uncorrectable);
      marker_codewords += marker;
      error_codewords  += uncorrectable;
      build_codeword(marker, uncorrectable, fills[c], c);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Beats joined mid-codeword are ignored up to the next first beat
    for (int b = 0; b < 10; b++) begin
      in_valid = 1'b1;
      in_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
      @(negedge clk);
    end
    in_valid = 1'b0;

    for (int c = 0; c <= codewords; c++) begin
      marker = (c % 7 == 0);
      if (c == 0 || fills[c] != fills[c - 1]) begin
        repeat (6) @(negedge clk);
        store_fill = 7'(fills[c]);
        repeat (6) @(negedge clk);
      end else begin
        repeat ($urandom_range(3)) @(negedge clk);
      end
      send_codeword(c, marker, codeword_uncorrectable[c], (c % 5) == 2);
    end
    repeat (40) @(negedge clk);

    run_model();
    check();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check();
    int expected_blocks;
    logic [259:0] block_words;
    logic [256:0] want;
    expected_blocks = expected.size() / 4;
    if (outputs.size() != expected_blocks) begin
      $display("ERROR: %0d blocks out, model expects %0d", outputs.size(), expected_blocks);
      errors++;
    end
    for (int k = 0; k < outputs.size() && k < expected_blocks; k++) begin
      for (int i = 0; i < 4; i++) block_words[65*i +: 65] = expected[4 * k + i];
      want = encode(block_words, 4'h0);
      if (outputs[k] !== want) begin
        if (errors < 10) $display("ERROR: block %0d is %h, model %h", k, outputs[k], want);
        errors++;
      end
    end

    if (unknown_outputs != 0) begin
      $display("ERROR: unknown output in %0d cycles after reset", unknown_outputs);
      errors++;
    end

    // Coverage of the cases the run must reach
    for (int m = 1; m < 18; m++) begin
      if (mask_seen[m] == 0) begin
        $display("ERROR: block kind %0d never sent", m);
        errors++;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (deletion_lane[j] == 0 || insertion_lane[j] == 0) begin
        $display("ERROR: lane %0d lacks a deletion or an insertion", j);
        errors++;
      end
    end
    if (threshold_deleted == 0 || threshold_kept == 0 || framed_fill_kept == 0 || error_codewords == 0
        || unknown_words == 0 || spacing_held == 0 || spacing_first == 0) begin
      $display("ERROR: a mark, framing, error or spacing case was not reached");
      errors++;
    end
    if (insert_threshold_made == 0 || insert_threshold_kept == 0 || (store_low > FLOOR && floor_kept == 0)) begin
      $display("ERROR: an insertion threshold case was not reached");
      errors++;
    end
    if ((store_high > CEILING && ceiling_deletions == 0)
        || (store_high < CEILING && mark_deletions == 0)) begin
      $display("ERROR: no deletion between the high mark and the ceiling");
      errors++;
    end

    $display("marks %0d and %0d, ceiling %0d, floor %0d", store_low, store_high, CEILING, FLOOR);
    $display("blocks out %0d, deletions %0d, insertions %0d, marker codewords %0d, uncorrectable %0d",
             outputs.size(), deletions, insertions, marker_codewords, error_codewords);
    $display("deletions above the ceiling alone %0d, above the high mark alone %0d",
             ceiling_deletions, mark_deletions);
    $display("groups just above the threshold %0d, at it %0d, FILL inside frames kept %0d, unknown types %0d",
             threshold_deleted, threshold_kept, framed_fill_kept, unknown_words);
    $display("insertions held by the spacing %0d, made at the first block after it %0d",
             spacing_held, spacing_first);
    $display("insertions just below the threshold %0d, none at it %0d, none between the floor and the low mark %0d",
             insert_threshold_made, insert_threshold_kept, floor_kept);
    if (errors == 0) $display("PASS tb_block_decode");
    else             $display("FAIL tb_block_decode: %0d errors", errors);
  endtask

endmodule
