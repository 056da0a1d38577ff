// ============================================================================
// tb_gmp_mapper.sv : GMP mapper testbench, packing, latency and data count
// ============================================================================

module tb_gmp_mapper;

  import fct_pkg::*;

  localparam int LOW    = 16;
  localparam int HIGH   = 48;
  localparam int MIDDLE = (LOW + HIGH) / 2;
  localparam int SETTLE = 12;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [256:0]           blk_data = '0;
  logic                   blk_valid = 1'b0;
  logic                   client_ok = 1'b0;
  logic                   odu_fs = 1'b0;
  logic                   odu_req = 1'b0;
  logic [127:0]           odu_data;
  logic                   odu_valid;
  logic [COUNT_WIDTH-1:0] odu_count;
  logic [6:0]             store_fill;
  logic                   underflow;
  logic                   fill_deleted  = 1'b0;
  logic                   fill_inserted = 1'b0;
  logic                   overflow;

  always #5 clk = !clk;

  fct_gmp_mapper u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .blk_data       (blk_data),
    .blk_valid      (blk_valid),
    .fill_deleted   (fill_deleted),
    .fill_inserted  (fill_inserted),
    .client_ok      (client_ok),
    .cfg_store_low  (6'(LOW)),
    .cfg_store_high (6'(HIGH)),
    .odu_fs         (odu_fs),
    .odu_req        (odu_req),
    .odu_data       (odu_data),
    .odu_valid      (odu_valid),
    .odu_count      (odu_count),
    .store_fill     (store_fill),
    .underflow      (underflow),
    .overflow       (overflow)
  );

  // ==========================================================================
  // Store model
  // ==========================================================================

  // Words of the packed block stream since the last restart, with the cycle
  // in which the block completing each word was presented
  logic [127:0] model_words[$];
  longint       word_ready[$];
  logic [383:0] partial_bits;
  int           partial_count;
  int           blocks_packed;
  int           words_read;
  longint       total_written;
  longint       discarded;
  bit           starting;
  longint       cycle = 0;
  int           errors = 0;

  task automatic restart_model();
    model_words.delete();
    word_ready.delete();
    partial_bits  = '0;
    partial_count = 0;
    blocks_packed = 0;
    words_read    = 0;
  endtask

  function automatic int block_words(int index);
    return ((index % 128) == 127) ? 3 : 2;
  endfunction

  task automatic pack_block(logic [256:0] block);
    partial_bits  = partial_bits | ({127'd0, block} << partial_count);
    partial_count = partial_count + 257;
    while (partial_count >= 128) begin
      model_words.push_back(partial_bits[127:0]);
      word_ready.push_back(cycle);
      partial_bits  = partial_bits >> 128;
      partial_count = partial_count - 128;
      total_written++;
    end
    blocks_packed++;
  endtask

  function automatic logic [256:0] random_block();
    logic [256:0] b;
    for (int k = 0; k < 9; k++) b[32*k +: 32] = $urandom();
    return b;
  endfunction

  // ==========================================================================
  // Answer checks at the port
  // ==========================================================================

  // Request sampled at edge e is answered by the registers updated at edge
  // e + ODU_LATENCY, checked after that edge
  bit           request_line[$];
  bit           answer_valid_line[$];
  logic [127:0] answer_data_line[$];
  int           underflows_expected = 0;
  int           underflows_seen = 0;
  int           overflows_seen = 0;
  int           answers = 0;

  task automatic issue(bit request, bit expect_data);
    odu_req = request;
    answer_valid_line.push_back(request && expect_data);
    if (request && expect_data) begin
      answer_data_line.push_back(model_words[words_read]);
      words_read++;
    end else begin
      answer_data_line.push_back(REPLACEMENT_WORD);
    end

    // A request that finds the store empty while the port carries begins a
    // start-up, so the unwritten rest of the last block is dropped
    if (request && !expect_data && client_ok && !starting) begin
      underflows_expected++;
      restart_model();
      starting = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && $test$plusargs("debug") && (overflow || underflow || blk_valid)) begin
      $display("cycle %0d block %b overflow %b underflow %b fill %0d", cycle, blk_valid, overflow, underflow, store_fill);
    end
    if (rst_n && (^{odu_valid, odu_count, store_fill, underflow, overflow}) === 1'bx) begin
      $display("ERROR: cycle %0d unknown control output %b %b %b %b %b", cycle, odu_valid, odu_count,
               store_fill, underflow, overflow);
      errors++;
    end
    if (rst_n) begin
      cycle++;
      underflows_seen += underflow;
      overflows_seen  += overflow;
    end
  end

  // Every edge, including edges without a request, has one expectation
  int  edges_checked = 0;
  bit  expect_valid[$];
  logic [127:0] expect_data[$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (answer_valid_line.size() > 0) begin
        expect_valid.push_back(answer_valid_line.pop_front());
        expect_data.push_back(answer_data_line.pop_front());
      end else begin
        expect_valid.push_back(1'b0);
        expect_data.push_back(REPLACEMENT_WORD);
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && expect_valid.size() > ODU_LATENCY) begin
      bit           want_valid;
      logic [127:0] want_data;
      want_valid = expect_valid.pop_front();
      want_data  = expect_data.pop_front();
      edges_checked++;
      if (odu_valid !== want_valid || odu_data !== want_data) begin
        if (errors < 10) begin
          $display("ERROR: cycle %0d answer valid %b data %h, expected %b %h",
                   cycle, odu_valid, odu_data, want_valid, want_data);
        end
        errors++;
      end
      answers += want_valid;
    end
  end

  // ==========================================================================
  // Data count checks
  // ==========================================================================

  // Fill groups that the block decoder reports, two store words each
  longint groups_deleted  = 0;
  longint groups_inserted = 0;

  longint written_at_frame = 0;
  int     count_expected = -1;
  int     count_checked = 0;
  int     count_wait = 0;
  int     clamp_high_seen = 0;
  int     clamp_low_seen = 0;
  int     adjust_seen[3];

  always @(negedge clk) begin
    if (count_wait > 0) begin
      count_wait--;
    end else if (count_expected >= 0) begin
      count_checked++;
      if (odu_count !== COUNT_WIDTH'(count_expected)) begin
        if (errors < 10) $display("ERROR: cycle %0d odu_count %0d, expected %0d", cycle, odu_count, count_expected);
        errors++;
      end
    end
  end

  // Words offered to the store: written, two per refused or discarded
  // block and per deleted fill group, less two per inserted group
  function automatic longint offered_total();
    return total_written + 2 * (overflows_seen + discarded + groups_deleted - groups_inserted);
  endfunction

  // Frame start at a quiet time, so that the words of the frame are known.
  // The count of F1 of a start-up is 0, and that of F2 has no fill term.
  localparam int COUNT_NORMAL = 0;
  localparam int COUNT_FIRST  = 1;
  localparam int COUNT_SECOND = 2;

  longint fs_edge = 0;

  task automatic frame_start(bit check = 1, int kind = COUNT_NORMAL);
    longint words;
    int     fill;
    int     adjust;
    repeat (SETTLE) idle();
    words            = offered_total() - written_at_frame;
    written_at_frame = offered_total();
    fill             = model_words.size() - words_read;
    adjust           = (kind == COUNT_SECOND) ? 0 : (fill - MIDDLE) >>> 2;
    if (kind == COUNT_NORMAL) adjust_seen[(adjust > 0) - (adjust < 0) + 1]++;
    odu_fs  = 1'b1;
    fs_edge = cycle + 1;
    issue(1'b0, 1'b0);
    @(negedge clk);
    odu_fs = 1'b0;
    if (kind == COUNT_FIRST) begin
      count_expected = 0;
    end else if (words + adjust > (1 << COUNT_WIDTH) - 1) begin
      count_expected = (1 << COUNT_WIDTH) - 1;
      clamp_high_seen++;
    end else if (words + adjust < 0) begin
      count_expected = 0;
      clamp_low_seen++;
    end else begin
      count_expected = int'(words) + adjust;
    end
    count_wait = 7;
    if (!check) count_expected = -1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle();
    blk_valid = 1'b0;
    issue(1'b0, 1'b0);
    @(negedge clk);
  endtask

  // One cycle with an optional block and a request whenever a word is
  // certainly in the store
  // A block that could find the store full is left out, as the decoder's
  // fill deletion would; overflow has its own test
  task automatic step(bit block, bit want_request);
    bit ready;
    fill_deleted  = client_ok && ($urandom_range(29) == 0);
    fill_inserted = client_ok && ($urandom_range(29) == 0);
    groups_deleted  += fill_deleted;
    groups_inserted += fill_inserted;
    blk_valid = block && (model_words.size() - words_read + 3 <= STORE_ENTRIES - 4);
    if (blk_valid) begin
      blk_data = random_block();
      pack_block(blk_data);
    end
    ready = (words_read < model_words.size()) && (cycle - word_ready[words_read] >= SETTLE);
    issue(want_request && ready, 1'b1);
    @(negedge clk);
    blk_valid     = 1'b0;
    fill_deleted  = 1'b0;
    fill_inserted = 1'b0;
  endtask

  // Blocks as the block decoder sends them at its fastest: codewords of 44
  // beats back to back, block k leaving after the beat that completes it,
  // at most one inserted block per codeword right behind a regular one, and
  // marker codewords without their first five blocks
  task automatic traffic(int blocks, int request_percent);
    int sent;
    int codeword;
    int inserted;
    int beat;
    int last_beat;
    sent     = 0;
    codeword = 0;
    while (sent < blocks) begin
      inserted  = ($urandom_range(1) == 0) ? $urandom_range(19) : -1;
      last_beat = 0;
      for (int k = 0; k < 20; k++) begin
        beat = (257 * (k + 1) + 119) / 120;
        while (last_beat < beat) begin
          step(0, $urandom_range(99) < request_percent);
          last_beat++;
        end
        if (codeword % 13 == 0 && k < 5) continue;
        step(1, $urandom_range(99) < request_percent);
        last_beat++;
        sent++;
        if (k == inserted) begin
          step(1, $urandom_range(99) < request_percent);
          last_beat++;
          sent++;
        end
      end
      while (last_beat < 44 + $urandom_range(8)) begin
        step(0, $urandom_range(99) < request_percent);
        last_beat++;
      end
      codeword++;
    end
  endtask

  task automatic drain();
    while (words_read < model_words.size()) begin
      step(0, 1);
    end
    repeat (SETTLE) idle();
  endtask

  // One cycle of a start-up: a block is discarded and counted, fill groups
  // are counted, and a request gets the replacement word without an event
  task automatic discard_step(bit block);
    fill_deleted  = ($urandom_range(29) == 0);
    fill_inserted = ($urandom_range(29) == 0);
    groups_deleted  += fill_deleted;
    groups_inserted += fill_inserted;
    blk_valid = block;
    if (block) begin
      blk_data = random_block();
      discarded++;
    end
    issue($urandom_range(3) == 0, 1'b0);
    @(negedge clk);
    blk_valid     = 1'b0;
    fill_deleted  = 1'b0;
    fill_inserted = 1'b0;
  endtask

  // Start-up after a rise of client_ok or an empty-store request, with
  // frames of the given length. F1 waits for a block, F1 counts 0 and F2
  // the words offered from F1, and blocks are stored again from edge
  // F2 + length - START_LEAD. Blocks every other edge around that edge,
  // from an odd or even offset, show which one is the first stored.
  int start_ups = 0;

  task automatic start_up(int length, bit odd);
    longint first_edge;
    longint write_edge;
    int     underflows_before;
    int     overflows_before;

    underflows_before = underflows_seen;
    overflows_before  = overflows_seen;
    repeat (3) discard_step(1'b0);
    discard_step(1'b1);
    frame_start(1, COUNT_FIRST);
    first_edge = fs_edge;
    while (cycle + 1 < first_edge + length - SETTLE) discard_step($urandom_range(1));
    frame_start(1, COUNT_SECOND);
    if (fs_edge - first_edge != length) begin
      $display("ERROR: bench frame of %0d edges for %0d", fs_edge - first_edge, length);
      errors++;
    end
    write_edge = fs_edge + length - START_LEAD;
    while (cycle + 1 < write_edge - 6 + odd) discard_step(1'b0);
    for (int k = 0; k < 6; k++) begin
      if (cycle + 1 >= write_edge) begin
        starting = 1'b0;
        step(1, 0);
      end else begin
        discard_step(1'b1);
      end
      idle();
    end
    if (underflows_seen != underflows_before || overflows_seen != overflows_before) begin
      $display("ERROR: events in start-up %0d: underflow %0d, overflow %0d", start_ups, underflows_seen - underflows_before, overflows_seen - overflows_before);
      errors++;
    end
    start_ups++;
  endtask

  int seed;

  initial begin
    int drops;
    int accepted;
    int fill_words;
    int overflow_before;
    bit dropped[$];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    restart_model();
    total_written = 0;
    discarded     = 0;
    starting      = 1'b1;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    client_ok = 1'b1;
    @(negedge clk);

    // Packing, latency and data count in ordinary traffic
    start_up($urandom_range(300, 64), 1'b0);
    frame_start();
    for (int f = 0; f < 12; f++) begin
      traffic($urandom_range(300, 20), $urandom_range(100, 30));
      frame_start();
    end
    drain();
    frame_start();
    frame_start();
    if (errors == 0) $display("packing and latency: %0d answers, %0d frames counted", answers, count_checked);

    // Requests running past the last word, so that the reads already taken
    // count, then requests with the store empty
    step(1, 0);
    repeat (SETTLE) idle();
    for (int k = 0; k < 4; k++) begin
      issue(1'b1, k < 2);
      @(negedge clk);
    end
    for (int k = 0; k < 20; k++) begin
      issue($urandom_range(1), 1'b0);
      @(negedge clk);
    end
    repeat (SETTLE) idle();
    if (underflows_seen != underflows_expected) begin
      $display("ERROR: %0d underflow events, expected %0d", underflows_seen, underflows_expected);
      errors++;
    end
    start_up($urandom_range(300, 64), 1'b1);
    frame_start();

    // Store filled to each side of the middle before a frame start
    for (int target = MIDDLE - 2; target <= MIDDLE + 2; target++) begin
      while (model_words.size() - words_read < target) begin
        step(1, 0);
        step(0, 0);
      end
      while (model_words.size() - words_read > target) step(0, 1);
      frame_start();
    end
    drain();

    // Saturated data count: more words in one frame than the count holds
    traffic(8300, 100);
    drain();
    frame_start();
    frame_start();

    // Store overflow: blocks with no reads until blocks are refused
    overflow_before = overflows_seen;
    accepted = 0;
    drops    = 0;
    fill_words = model_words.size() - words_read;
    for (int k = 0; k < 40; k++) begin
      blk_valid = 1'b1;
      blk_data  = random_block();
      if (fill_words + block_words(blocks_packed) <= STORE_ENTRIES) begin
        fill_words += block_words(blocks_packed);
        pack_block(blk_data);
        accepted++;
      end else begin
        drops++;
      end
      issue(1'b0, 1'b0);
      @(negedge clk);
      blk_valid = 1'b0;
      idle();
      idle();
    end
    repeat (SETTLE) idle();
    if (overflows_seen - overflow_before != drops || store_fill != 7'(fill_words)) begin
      $display("ERROR: overflow events %0d for %0d refused blocks, fill %0d against %0d",
               overflows_seen - overflow_before, drops, store_fill, fill_words);
      errors++;
    end
    drain();

    // Three blocks in three cycles are all taken
    overflow_before = overflows_seen;
    if (model_words.size() != words_read) errors++;
    for (int k = 0; k < 3; k++) step(1, 0);
    repeat (SETTLE) idle();
    if (overflows_seen != overflow_before) begin
      $display("ERROR: three blocks in three cycles overflowed");
      errors++;
    end
    drain();

    // After a restart block 127 starts at bit 127 and completes three words.
    // It follows block 126 directly, whose last word is still being written,
    // so with 62 words stored it is refused, and taken once a word is read.
    client_ok = 1'b0;
    starting  = 1'b1;
    repeat (3) idle();
    client_ok = 1'b1;
    restart_model();
    repeat (SETTLE) idle();
    start_up($urandom_range(300, 64), 1'b0);
    overflow_before = overflows_seen;
    for (int k = blocks_packed; k < 126; k++) begin
      blk_valid = 1'b1;
      blk_data  = random_block();
      pack_block(blk_data);
      issue(words_read < 192 && cycle - word_ready[words_read] >= SETTLE, 1'b1);
      @(negedge clk);
      blk_valid = 1'b0;
      issue(words_read < 192 && cycle - word_ready[words_read] >= SETTLE, 1'b1);
      @(negedge clk);
    end
    while (words_read < 192) step(0, 1);
    repeat (SETTLE) idle();
    blk_valid = 1'b1;
    blk_data  = random_block();
    pack_block(blk_data);
    issue(1'b0, 1'b0);
    @(negedge clk);
    blk_data  = random_block();
    issue(1'b0, 1'b0);
    @(negedge clk);
    blk_valid = 1'b0;
    repeat (SETTLE) idle();
    if (store_fill != 7'd62 || overflows_seen != overflow_before + 1) begin
      $display("ERROR: three-word block at fill %0d gave %0d overflow events", store_fill,
               overflows_seen - overflow_before);
      errors++;
    end
    step(0, 1);
    repeat (SETTLE) idle();
    blk_valid = 1'b1;
    blk_data  = random_block();
    pack_block(blk_data);
    issue(1'b0, 1'b0);
    @(negedge clk);
    blk_valid = 1'b0;
    repeat (SETTLE) idle();
    if (store_fill != 7'd64 || overflows_seen != overflow_before + 1) begin
      $display("ERROR: three-word block not taken at fill 61 (fill now %0d)", store_fill);
      errors++;
    end
    drain();

    // Request with the store empty while blocks are on their way in: one or
    // two blocks presented up to the request's own cycle are queued or being
    // packed when the request is taken, so they are dropped with the rest of
    // the stream, and the next block presented after the restart begins a
    // word at bit 0 (section 6.4 of the interface)
    for (int lead = 1; lead <= 2; lead++) begin
      frame_start();
      underflows_expected = underflows_seen;
      for (int k = 0; k < lead; k++) begin
        blk_valid = 1'b1;
        blk_data  = random_block();
        pack_block(blk_data);
        issue(k == lead - 1, 1'b0);
        @(negedge clk);
      end
      blk_valid = 1'b0;
      repeat (SETTLE) idle();
      if (underflows_seen != underflows_expected || store_fill != 7'd0) begin
        $display("ERROR: empty request with %0d blocks in flight: %0d underflow events for %0d, fill %0d",
                 lead, underflows_seen, underflows_expected, store_fill);
        errors++;
      end
      // The dropped blocks' words were never written, so the frame's count
      // is left out and the start-up's counts are checked
      frame_start(0);
      start_up($urandom_range(300, 64), 1'(lead));
      traffic(60, 60);
      drain();
    end
    frame_start();

    // Client lost while blocks are queued: store emptied, replacement sent
    // without underflow events, packing restarted at a block boundary
    frame_start();
    step(1, 0);
    step(0, 0);
    step(1, 0);
    step(1, 0);
    step(0, 0);
    client_ok = 1'b0;
    starting  = 1'b1;
    underflows_expected = underflows_seen;
    overflow_before     = overflows_seen;
    for (int k = 0; k < 30; k++) begin
      blk_valid = k < 5;
      blk_data  = random_block();
      issue($urandom_range(1), 1'b0);
      @(negedge clk);
      if (store_fill != 7'd0 && k > 2) begin
        $display("ERROR: store not emptied while the client is lost");
        errors++;
      end
    end
    blk_valid = 1'b0;
    if (underflows_seen != underflows_expected || overflows_seen != overflow_before) begin
      $display("ERROR: events raised while the client is lost");
      errors++;
    end
    restart_model();
    written_at_frame = offered_total();
    client_ok = 1'b1;
    repeat (SETTLE) idle();
    start_up($urandom_range(2000, 64), 1'b1);
    traffic(200, 60);
    drain();
    frame_start();

    repeat (SETTLE) idle();
    $display("answers %0d, edges checked %0d, frames counted %0d, clamps %0d/%0d, adjust below/at/above zero %0d/%0d/%0d",
             answers, edges_checked, count_checked, clamp_low_seen, clamp_high_seen,
             adjust_seen[0], adjust_seen[1], adjust_seen[2]);
    $display("underflow events %0d, overflow events %0d, start-ups %0d", underflows_seen, overflows_seen, start_ups);
    if (clamp_low_seen == 0 || clamp_high_seen == 0 || adjust_seen[0] == 0 || adjust_seen[1] == 0
        || adjust_seen[2] == 0 || underflows_seen == 0 || overflows_seen == 0) begin
      $display("ERROR: a data count or event case was not reached");
      errors++;
    end
    if (errors == 0) $display("PASS tb_gmp_mapper");
    else             $display("FAIL tb_gmp_mapper: %0d errors", errors);
    $finish;
  end

endmodule
