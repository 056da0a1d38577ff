// ============================================================================
// tb_gmp_mapper.sv : GMP mapper testbench, packing, latency and data count
// ============================================================================

module tb_gmp_mapper;

  import fct_pkg::*;

  localparam int SETTLE     = 12;
  localparam int WINDOW     = 128;
  localparam int COUNT_EDGE = 131;
  localparam int MIN_FRAME  = 160;
  localparam int MAX_FRAME  = 16383;
  localparam int COUNT_MAX  = (1 << COUNT_WIDTH) - 1;
  localparam int LONG_FRAME = 8192;

  // Marks of the run, of which the mapper uses the mid point only
  int low_mark  = 16;
  int high_mark = 48;
  int middle    = 32;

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
    .cfg_store_low  (6'(low_mark)),
    .cfg_store_high (6'(high_mark)),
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
    end
    blocks_packed++;
  endtask

  function automatic logic [256:0] random_block();
    logic [256:0] b;
    for (int k = 0; k < 9; k++) b[32*k +: 32] = $urandom();
    return b;
  endfunction

  function automatic int model_fill();
    return model_words.size() - words_read;
  endfunction

  // ==========================================================================
  // Start-up model
  // ==========================================================================

  // Phases of a start-up: no block yet, a block before F1, F1 to F2, F2 to
  // S, and carrying from S on
  localparam int WAIT_BLOCK = 0;
  localparam int WAIT_FIRST = 1;
  localparam int MEASURE    = 2;
  localparam int LEAD       = 3;
  localparam int CARRY      = 4;

  int     phase = WAIT_BLOCK;
  longint first_frame = -1;
  longint carry_edge = -1;
  longint restart_edge = -1;
  int     discard_index = 0;

  // Port state for a block or request sampled at the given edge
  function automatic bit starting_at(longint at_edge);
    if (restart_edge >= 0 && at_edge >= restart_edge) return 1'b1;
    return !(phase == CARRY || (phase == LEAD && at_edge >= carry_edge));
  endfunction

  // ==========================================================================
  // Requests and frame starts
  // ==========================================================================

  // Request sampled at edge e is answered by the registers updated at edge
  // e + ODU_LATENCY, checked after that edge
  bit           answer_valid_line[$];
  logic [127:0] answer_data_line[$];
  int           underflows_expected = 0;
  int           underflows_seen = 0;
  int           overflows_seen = 0;
  int           answers = 0;
  int           issued = 0;

  // Frame starts every frame_length edges once frames_on is set
  bit     frames_on = 1'b0;
  int     frame_length = 200;
  longint fs_last = 0;

  // Every cycle of the stimulus calls this once, for the edge that follows
  task automatic issue(bit request, bit expect_data);
    odu_fs = frames_on && (cycle + 1 - fs_last >= frame_length);
    if (odu_fs) fs_last = cycle + 1;
    odu_req = request;
    answer_valid_line.push_back(request && expect_data);
    if (request && expect_data) begin
      answer_data_line.push_back(model_words[words_read]);
      words_read++;
    end else begin
      answer_data_line.push_back(REPLACEMENT_WORD);
    end

    // A request that finds the store empty while the port carries begins a
    // start-up at the next edge, so the unwritten rest of the stream is dropped
    if (request && !expect_data && client_ok && !starting_at(cycle + 1)) begin
      underflows_expected++;
      restart_model();
      restart_edge = cycle + 2;
    end
    issued++;
  endtask

  // Every edge, including edges without a request, has one expectation
  int           edges_checked = 0;
  bit           expect_valid[$];
  logic [127:0] expect_data[$];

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
  // Offered words and data count
  // ==========================================================================

  localparam int COUNT_ZERO   = 0;
  localparam int COUNT_SECOND = 1;
  localparam int COUNT_NORMAL = 2;

  localparam byte SEEN_DISCARD = 8'h01;
  localparam byte SEEN_LONG    = 8'h02;
  localparam byte SEEN_REFUSED = 8'h04;
  localparam byte SEEN_GROUP   = 8'h08;

  // Per edge x since reset: A(x), the words of the groups inserted up to x,
  // the fill after edge x, whether the request sampled at x takes a word,
  // and what was offered at x
  longint offered[$];
  longint inserted_words[$];
  int     fill_after[$];
  bit     request_taken[$];
  byte    seen_at[$];

  // Edges whose writes the fill cannot show, at a fall of client_ok
  longint uncertain[$];
  longint writes_seen = 0;
  bit     client_before = 1'b0;
  bit     discard_intent = 1'b0;
  bit     drop_intent = 1'b0;

  longint frame_edge = -1;
  bit     frame_client;
  longint count_frame = -1;
  longint count_previous;
  int     count_kind;
  longint count_change = -1;
  int     count_next;
  int     count_now = 0;
  bit     count_failed = 1'b0;
  string  count_terms = "reset value";
  string  next_terms;

  int     count_checked = 0;
  int     kinds_seen[4];
  int     clamp_low_seen = 0;
  int     clamp_formula_seen = 0;
  int     clamp_rule_seen = 0;
  int     clamp_gross_seen = 0;
  int     adjust_seen[3];
  int     busy_windows = 0;
  int     refused_in_window = 0;
  int     groups_in_window = 0;
  int     discards_in_window = 0;
  int     long_discards_counted = 0;
  int     long_discards = 0;
  int     start_drops = 0;
  longint first_block_edge = -1;

  function automatic longint tail_sum(longint x);
    longint sum;
    sum = 0;
    for (int j = 0; j < WINDOW; j++) sum += offered[x + j] - offered[x];
    return sum;
  endfunction

  function automatic bit seen_between(longint first, longint last, byte what);
    for (longint x = first; x <= last; x++) begin
      if ((seen_at[x] & what) != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Cn of the frame start at count_frame, once the fill after its 128th
  // edge is known. In integers Cn = floor((512 W + 4 (T(e) - T(e')) + S -
  // 128 M + 256) / 512), without the fill term at F2.
  task automatic compute_count();
    longint words;
    longint gross_words;
    longint tails;
    longint fills;
    longint numerator;
    longint value;
    longint last_edge;

    last_edge = count_frame + WINDOW - 1;
    count_checked++;
    if (count_kind == COUNT_ZERO || count_previous < 0) begin
      count_next = 0;
      next_terms = $sformatf("frame start at %0d, count 0 by the start-up or client state", count_frame);
      return;
    end
    foreach (uncertain[k]) begin
      if (uncertain[k] > count_previous && uncertain[k] <= last_edge) begin
        $display("ERROR: bench: count of the frame start at %0d spans a client loss at %0d",
                 count_frame, uncertain[k]);
        errors++;
      end
    end

    words       = offered[count_frame] - offered[count_previous];
    gross_words = words + inserted_words[count_frame] - inserted_words[count_previous];
    tails = tail_sum(count_frame) - tail_sum(count_previous);
    fills = 0;
    for (int j = 0; j < WINDOW; j++) fills += fill_after[count_frame + j];
    numerator = 512 * words + 4 * tails + 256;
    if (count_kind == COUNT_NORMAL) begin
      numerator += fills - 128 * middle;
      adjust_seen[(fills > 128 * middle) - (fills < 128 * middle) + 1]++;
    end

    if (numerator < 0) begin
      value = 0;
    end else begin
      value = numerator / 512;
    end
    // Words of 16384 or more before the inserted groups are taken off
    if (gross_words > COUNT_MAX) begin
      if (value <= COUNT_MAX) clamp_rule_seen++;
      if (value < COUNT_MAX && words <= COUNT_MAX) clamp_gross_seen++;
      value = COUNT_MAX;
    end else if (value > COUNT_MAX) begin
      clamp_formula_seen++;
      value = COUNT_MAX;
    end else if (numerator < 0) begin
      clamp_low_seen++;
    end
    count_next = int'(value);
    next_terms = $sformatf("frame start at %0d after %0d, W %0d (%0d before insertions), T(e) - T(e') %0d, S %0d, M %0d",
                           count_frame, count_previous, words, gross_words, tails, fills, middle);
    if (count_kind == COUNT_SECOND) next_terms = {next_terms, ", F2 without the fill term"};

    // Coverage of what the windows and the frame hold
    if (offered[last_edge] != offered[count_frame]
        && offered[count_previous + WINDOW - 1] != offered[count_previous]) begin
      busy_windows++;
    end
    if (seen_between(count_frame + 1, last_edge, SEEN_REFUSED)
        || seen_between(count_previous + 1, count_previous + WINDOW - 1, SEEN_REFUSED)) begin
      refused_in_window++;
    end
    if (seen_between(count_frame + 1, last_edge, SEEN_GROUP)) groups_in_window++;
    if (seen_between(count_frame + 1, last_edge, SEEN_DISCARD)) discards_in_window++;
    if (seen_between(count_previous + 1, last_edge, SEEN_LONG)) long_discards_counted++;
  endtask

  // Edge monitor: inputs sampled at the edge, then outputs after it
  always @(posedge clk) begin
    bit  taken;
    bit  restart;
    bit  discard;
    int  words;
    int  writes;
    int  fill;
    int  kind;
    byte seen;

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
      if (issued != 1) begin
        $display("ERROR: bench: %0d issues for edge %0d", issued, cycle);
        errors++;
      end
      issued = 0;
      taken = 1'b0;
      if (answer_valid_line.size() > 0) begin
        taken = answer_valid_line.pop_front();
        expect_valid.push_back(taken);
        expect_data.push_back(answer_data_line.pop_front());
      end else begin
        expect_valid.push_back(1'b0);
        expect_data.push_back(REPLACEMENT_WORD);
      end

      // Start-up phase at this edge
      words   = 0;
      seen    = 0;
      restart = 1'b0;
      if (!client_ok || cycle == restart_edge) begin
        phase         = WAIT_BLOCK;
        discard_index = 0;
        restart_edge  = -1;
        restart       = 1'b1;
      end
      if (phase == LEAD && cycle >= carry_edge) phase = CARRY;

      // A block at the edge at which a start-up begins is dropped without
      // being counted, and the next block is the start-up's first. At a rise
      // of client_ok that edge still samples it low.
      if (blk_valid && client_ok && restart) begin
        if (!drop_intent) begin
          $display("ERROR: bench: block at edge %0d meant to be %s", cycle,
                   discard_intent ? "discarded" : "carried");
          errors++;
        end
        start_drops++;
      end

      // Discarded blocks, the 128th of a start-up as three words
      if (blk_valid && client_ok && !restart) begin
        discard = (phase != CARRY);
        if (drop_intent || discard != discard_intent) begin
          $display("ERROR: bench: block at edge %0d meant to be %s", cycle,
                   drop_intent ? "dropped" : discard_intent ? "discarded" : "carried");
          errors++;
        end
        if (discard) begin
          seen |= SEEN_DISCARD;
          if (discard_index % 128 == 127) begin
            words += 3;
            seen  |= SEEN_LONG;
            long_discards++;
          end else begin
            words += 2;
          end
          discard_index++;
          if (phase == WAIT_BLOCK) begin
            phase            = WAIT_FIRST;
            first_block_edge = cycle;
          end
        end
      end

      if (fill_deleted)  words += 2;
      if (fill_inserted) words -= 2;
      if (fill_deleted || fill_inserted) seen |= SEEN_GROUP;

      // Frame start: the kind of its count
      if (odu_fs) begin
        if (!client_ok) begin
          kind = COUNT_ZERO;
          kinds_seen[3]++;
        end else if (phase == WAIT_BLOCK) begin
          kind = COUNT_ZERO;
          kinds_seen[0]++;
        end else if (phase == WAIT_FIRST) begin
          kind        = COUNT_ZERO;
          first_frame = cycle;
          phase       = MEASURE;
          kinds_seen[0]++;
        end else if (phase == MEASURE) begin
          kind       = COUNT_SECOND;
          carry_edge = 2 * cycle - first_frame - START_LEAD;
          phase      = LEAD;
          kinds_seen[1]++;
        end else begin
          kind = COUNT_NORMAL;
          kinds_seen[2]++;
          if (phase == LEAD) begin
            $display("ERROR: bench: frame start at %0d before the carry edge %0d", cycle, carry_edge);
            errors++;
          end
        end
        if (frame_edge >= 0 && (cycle - frame_edge < MIN_FRAME || cycle - frame_edge > MAX_FRAME)) begin
          $display("ERROR: bench: frame of %0d edges", cycle - frame_edge);
          errors++;
        end
        if (frame_edge < 0 && kind != COUNT_ZERO) begin
          $display("ERROR: bench: first frame start at %0d is carrying", cycle);
          errors++;
        end
        count_frame    = cycle;
        count_previous = frame_edge;
        count_kind     = kind;
        frame_edge     = cycle;
        frame_client   = client_ok;
      end else if (cycle == frame_edge + 1 && client_ok != frame_client) begin
        $display("ERROR: bench: client_ok changes at the frame start %0d", frame_edge);
        errors++;
      end

      #1;

      // Writes show only in the fill: its step at this edge plus the read
      // of the request sampled two edges before, which takes its entry here.
      // A restart empties the store, and at a fall of client_ok a write can
      // be lost with it.
      fill = int'(store_fill);
      if (restart) begin
        writes = 0;
        if (client_ok && fill != 0) begin
          $display("ERROR: cycle %0d store holds %0d entries after an empty request", cycle, fill);
          errors++;
        end
        if (!client_ok && (fill != 0 || (client_before && writes_seen != model_words.size()))) begin
          uncertain.push_back(cycle);
        end
        writes_seen = 0;
      end else begin
        writes = fill - fill_after[cycle - 1] + ((cycle >= 2 && request_taken[cycle - 2]) ? 1 : 0);
        if (writes < 0 || writes > 1) begin
          if (errors < 10) $display("ERROR: cycle %0d fill %0d after %0d gives %0d writes", cycle, fill,
                                    fill_after[cycle - 1], writes);
          errors++;
        end
        writes_seen += writes;
      end
      if (overflow) begin
        words += 2;
        seen  |= SEEN_REFUSED;
      end
      words += writes;
      offered.push_back(offered[cycle - 1] + words);
      inserted_words.push_back(inserted_words[cycle - 1] + (fill_inserted ? 2 : 0));
      fill_after.push_back(fill);
      request_taken.push_back(taken);
      seen_at.push_back(seen);
      client_before = client_ok;

      // Cn at edge e + 127 of its frame start, shown from edge e + 131
      if (count_frame >= 0 && cycle == count_frame + WINDOW - 1) begin
        compute_count();
        count_change = count_frame + COUNT_EDGE;
      end
      // One error per count held, with the terms it was computed from
      if (cycle == count_change) begin
        count_now    = count_next;
        count_terms  = next_terms;
        count_failed = 1'b0;
      end
      if (odu_count !== COUNT_WIDTH'(count_now) && !count_failed) begin
        if (errors < 10) begin
          $display("ERROR: cycle %0d odu_count %0d, expected %0d (%s)", cycle, odu_count, count_now,
                   count_terms);
        end
        count_failed = 1'b1;
        errors++;
      end
    end
  end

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
    blk_valid = block && (model_fill() + 3 <= STORE_ENTRIES - 4);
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
    if (writes_seen != model_words.size() || store_fill != 7'd0) begin
      $display("ERROR: cycle %0d %0d words written since the restart, %0d packed, fill %0d", cycle,
               writes_seen, model_words.size(), store_fill);
      errors++;
    end
  endtask

  // Idle through the next frame start and its window
  task automatic quiet_window();
    longint last;
    last = fs_last;
    while (fs_last == last || cycle < fs_last + WINDOW) idle();
  endtask

  // client_ok changes away from frame starts, so that both edges that judge
  // a frame start see one value
  task automatic set_client(bit ok);
    while (cycle + 4 >= fs_last + frame_length || cycle <= fs_last + 2) idle();
    client_ok = ok;
  endtask

  // One cycle of a start-up: a block is discarded, fill groups come, and a
  // request gets the replacement word without an event
  task automatic discard_step(bit block);
    fill_deleted  = ($urandom_range(29) == 0);
    fill_inserted = ($urandom_range(29) == 0);
    blk_valid      = block;
    discard_intent = block;
    if (block) blk_data = random_block();
    issue($urandom_range(3) == 0, 1'b0);
    @(negedge clk);
    blk_valid      = 1'b0;
    discard_intent = 1'b0;
    fill_deleted   = 1'b0;
    fill_inserted  = 1'b0;
  endtask

  // A block at the edge at which a start-up begins, dropped uncounted
  task automatic drop_step();
    blk_valid   = 1'b1;
    blk_data    = random_block();
    drop_intent = 1'b1;
    issue($urandom_range(1), 1'b0);
    @(negedge clk);
    blk_valid   = 1'b0;
    drop_intent = 1'b0;
  endtask

  // Start-up after a rise of client_ok or an empty-store request, with
  // frames of the given length. The first block comes anywhere (first = 0),
  // at a frame start edge (1) or at the edge after one (2), and F1 is the
  // next frame start from it. Blocks come at random edges up to shortly before
  // edge S = F2 + length - START_LEAD, from which they are stored again.
  // Blocks every other edge around that edge, from an odd or even offset,
  // show which one is the first stored.
  int start_ups = 0;

  task automatic start_up(int length, bit odd, int first = 0);
    longint write_edge;
    int     underflows_before;
    int     overflows_before;

    underflows_before = underflows_seen;
    overflows_before  = overflows_seen;
    frame_length      = length;
    repeat (3) discard_step(1'b0);
    if (first == 1) begin
      while (cycle + 1 - fs_last < frame_length) discard_step(1'b0);
    end else if (first == 2) begin
      while (cycle != fs_last) discard_step(1'b0);
    end
    discard_step(1'b1);
    while (phase != LEAD) discard_step($urandom_range(1));
    if (frame_edge - first_frame != length) begin
      $display("ERROR: bench frame of %0d edges for %0d", frame_edge - first_frame, length);
      errors++;
    end
    write_edge = carry_edge;
    while (cycle + 1 < write_edge - 6 + odd) discard_step($urandom_range(1));
    for (int k = 0; k < 6; k++) begin
      if (cycle + 1 >= write_edge) begin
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

  // One edge of a long frame: a deleted fill group, a block and an inserted
  // fill group, no request
  task automatic group_step(bit group, bit block, bit insert = 1'b0);
    fill_deleted  = group;
    fill_inserted = insert;
    blk_valid     = block;
    if (block) begin
      blk_data = random_block();
      pack_block(blk_data);
    end
    issue(1'b0, 1'b0);
    @(negedge clk);
    fill_deleted  = 1'b0;
    fill_inserted = 1'b0;
    blk_valid     = 1'b0;
  endtask

  function automatic int short_frame();
    return $urandom_range(400, MIN_FRAME);
  endfunction

  int seed;

  initial begin
    int     drops;
    int     accepted;
    int     fill_words;
    int     overflow_before;
    int     added;
    int     gap;
    int     loss;
    longint loss_edge;
    longint request_edge;
    longint long_start;
    longint frame_before;
    longint drop_edge;
    longint window_frame;
    longint quiet_frame;
    int     offset;
    bit     reset_marks;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reset_marks = (seed == 1);
    void'($urandom(seed));

    // Reset marks in the first run, others with M from 24 to 36 after it
    if (!reset_marks) begin
      middle    = $urandom_range(36, 24);
      low_mark  = $urandom_range(middle - 1, middle - 16);
      high_mark = 2 * middle - low_mark + $urandom_range(1);
    end
    middle = (low_mark + high_mark) / 2;
    $display("marks %0d and %0d, mid point %0d", low_mark, high_mark, middle);

    restart_model();
    offered.push_back(0);
    inserted_words.push_back(0);
    fill_after.push_back(0);
    request_taken.push_back(1'b0);
    seen_at.push_back(0);

    repeat (3) @(negedge clk);
    rst_n     = 1'b1;
    client_ok = 1'b1;
    idle();

    // Packing, latency and data count in ordinary traffic, with frame
    // starts and windows inside the traffic
    frames_on = 1'b1;
    start_up(short_frame(), 1'b0);
    for (int f = 0; f < 12; f++) begin
      frame_length = $urandom_range(600, MIN_FRAME);
      traffic($urandom_range(300, 20), $urandom_range(100, 30));
    end
    drain();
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
    start_up(short_frame(), 1'b1);

    // Store held to each side of the middle over a window, then a frame
    // without words, whose count is clamped at 0
    for (int target = middle - 2; target <= middle + 2; target++) begin
      while (model_fill() < target) begin
        step(1, 0);
        step(0, 0);
      end
      while (model_fill() > target) step(0, 1);
      repeat (SETTLE) idle();
      quiet_window();
    end
    drain();
    quiet_window();
    quiet_window();

    // Saturated data count. Frames of 8192 edges with a fill group deleted
    // at every edge give W = 16384, which counts 16383 although the empty
    // store's fill term takes the formula below it. In the next frame a gap
    // in the groups and the blocks that raise the fill to M + 8 or more give
    // W = 16382 or 16383, which the fill term takes past the clamp.
    frame_length = LONG_FRAME;
    long_start   = fs_last;
    while (fs_last == long_start) group_step(1'b1, 1'b0);
    long_start = fs_last;
    while (cycle < long_start + LONG_FRAME + WINDOW) group_step(1'b1, 1'b0);
    added = model_words.size();
    for (int k = 0; k < middle / 2 + 5; k++) begin
      group_step(1'b1, 1'b1);
      group_step(1'b1, 1'b0);
    end
    added = model_words.size() - added;
    gap   = (added + 2 - added % 2) / 2;
    repeat (gap) group_step(1'b0, 1'b0);
    while (cycle < long_start + 2 * LONG_FRAME + WINDOW) group_step(1'b1, 1'b0);

    // A frame of 8192 + 64 edges with groups deleted at 8192 edges and
    // inserted at 32 offers 16384 words before the insertions are taken off,
    // so it counts 16383, against about 16190 by the formula
    frame_length = LONG_FRAME + 64;
    long_start   = fs_last;
    while (fs_last == long_start) begin
      offset = int'(cycle + 1 - long_start);
      group_step(offset <= LONG_FRAME, 1'b0, offset > LONG_FRAME && offset <= LONG_FRAME + 32);
    end
    frame_length = short_frame();
    drain();

    // Store overflow: blocks with no reads until blocks are refused, from
    // the edge after a frame start, so that refusals fall in its window
    while (cycle != fs_last) idle();
    overflow_before = overflows_seen;
    accepted = 0;
    drops    = 0;
    fill_words = model_fill();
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
    set_client(1'b0);
    repeat (3) idle();
    set_client(1'b1);
    restart_model();
    repeat (SETTLE) idle();
    start_up(short_frame(), 1'b0);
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
    // word at bit 0 (section 6.4 of the interface). The start-up's first
    // block then comes at a frame start edge or at the edge after one.
    for (int lead = 1; lead <= 2; lead++) begin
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
      start_up(short_frame(), 1'(lead), lead);
      traffic(60, 60);
      drain();
    end

    // Client lost while blocks are queued, after the window of a frame start:
    // store emptied, replacement sent without underflow events, a frame start
    // counted 0 while the client is lost, packing restarted at a block
    // boundary, and a start-up long enough for the three-word discards
    frame_length = 300;
    while (!(cycle > fs_last + WINDOW + 2 && cycle + 16 < fs_last + frame_length)) idle();
    step(1, 0);
    step(0, 0);
    step(1, 0);
    step(1, 0);
    step(0, 0);
    client_ok = 1'b0;
    loss_edge = cycle + 1;
    underflows_expected = underflows_seen;
    overflow_before     = overflows_seen;
    loss = 0;
    while (loss < 30 || fs_last <= loss_edge || cycle < fs_last + 3) begin
      blk_valid = loss < 5;
      blk_data  = random_block();
      issue($urandom_range(1), 1'b0);
      @(negedge clk);
      if (store_fill != 7'd0 && loss > 2) begin
        $display("ERROR: store not emptied while the client is lost");
        errors++;
      end
      loss++;
    end
    blk_valid = 1'b0;
    if (underflows_seen != underflows_expected || overflows_seen != overflow_before) begin
      $display("ERROR: events raised while the client is lost");
      errors++;
    end
    restart_model();
    set_client(1'b1);
    repeat (SETTLE) idle();
    start_up($urandom_range(2000, 400), 1'b1);
    traffic(200, 60);
    drain();

    // A start-up begins at the edge after an empty request, and a block at
    // that edge is dropped without being counted. The edge lies 2 to 40
    // edges into the window of the frame start before it, whose count would
    // be 1.4 to 2 words higher with the block counted. No block follows until
    // after the next frame start, so F1 is the frame start after the next
    // block and not that one.
    if ($test$plusargs("restart_block")) begin
      // Frame of fill groups
      frame_length = short_frame();
      frame_before = fs_last;
      while (fs_last == frame_before) idle();
      frame_before = fs_last;
      while (fs_last == frame_before) group_step(1'($urandom_range(1)), 1'b0);

      // Empty request, then a block at the start edge
      window_frame = fs_last;
      offset       = $urandom_range(40, 2);
      while (cycle + 2 < window_frame + offset) idle();
      underflows_expected = underflows_seen;
      request_edge = cycle + 1;
      issue(1'b1, 1'b0);
      @(negedge clk);
      drop_edge = cycle + 1;
      drop_step();

      // No block through the next frame start
      quiet_frame = fs_last + frame_length;
      while (cycle < quiet_frame + SETTLE) idle();
      if (underflows_seen != underflows_expected || fs_last != quiet_frame) begin
        $display("ERROR: empty request at edge %0d: %0d underflow events for %0d, frame start at %0d for %0d",
                 request_edge, underflows_seen, underflows_expected, fs_last, quiet_frame);
        errors++;
      end

      // Start-up from the next block
      start_up(frame_length, 1'b0);
      $display("frame start at %0d, empty request at %0d, block dropped at %0d, frame start at %0d, next block at %0d, F1 at %0d",
               window_frame, request_edge, drop_edge, quiet_frame, first_block_edge, first_frame);
      if (start_drops != 1 || first_block_edge <= quiet_frame || first_frame < first_block_edge) begin
        $display("ERROR: bench: %0d blocks dropped at a start-up edge, first block at %0d, F1 at %0d",
                 start_drops, first_block_edge, first_frame);
        errors++;
      end
      traffic(60, 60);
      drain();
    end
    quiet_window();
    repeat (8) idle();

    $display("answers %0d, edges checked %0d, frames counted %0d", answers, edges_checked, count_checked);
    $display("counts 0 in start-ups %0d, 0 with the client lost %0d, at F2 %0d, carrying %0d",
             kinds_seen[0], kinds_seen[3], kinds_seen[1], kinds_seen[2]);
    $display("clamps at 0 %0d, by the formula %0d, by W %0d, by W before insertions alone %0d",
             clamp_low_seen, clamp_formula_seen, clamp_rule_seen, clamp_gross_seen);
    $display("fill term below/at/above zero %0d/%0d/%0d", adjust_seen[0], adjust_seen[1], adjust_seen[2]);
    $display("windows busy at both frame starts %0d, with refusals %0d, fill groups %0d, discards %0d",
             busy_windows, refused_in_window, groups_in_window, discards_in_window);
    $display("three-word discards %0d, in counted frames %0d", long_discards, long_discards_counted);
    $display("underflow events %0d, overflow events %0d, start-ups %0d", underflows_seen, overflows_seen, start_ups);
    if (clamp_low_seen == 0 || clamp_formula_seen == 0 || clamp_rule_seen == 0 || clamp_gross_seen == 0
        || adjust_seen[0] == 0 || adjust_seen[1] == 0 || adjust_seen[2] == 0 || underflows_seen == 0
        || overflows_seen == 0
        || kinds_seen[0] == 0 || kinds_seen[1] == 0 || kinds_seen[2] == 0 || kinds_seen[3] == 0
        || busy_windows == 0 || refused_in_window == 0 || groups_in_window == 0
        || discards_in_window == 0 || long_discards_counted == 0) begin
      $display("ERROR: a data count or event case was not reached");
      errors++;
    end
    if (errors == 0) $display("PASS tb_gmp_mapper");
    else             $display("FAIL tb_gmp_mapper: %0d errors", errors);
    $finish;
  end

endmodule
