// ============================================================================
// fct_tb_pkg.sv : bench classes for traffic, checks and runs
// ============================================================================

`timescale 1ns/1ps

package fct_tb_pkg;

  // ==========================================================================
  // Line format
  // ==========================================================================

  localparam int CODEWORD_SYMBOLS = 528;
  localparam int MESSAGE_SYMBOLS  = 514;
  localparam int PARITY_SYMBOLS   = 14;
  localparam int CORRECTABLE      = 7;
  localparam int LANE_BITS        = 1320;
  localparam int MESSAGE_BITS     = 5140;
  localparam int BLOCK_BITS       = 257;

  localparam logic [63:0] LANE_MARKER [4] = '{
    64'h00DE973E_002168C1,
    64'h00718E62_008E719D,
    64'h0017B4A6_00E84B59,
    64'h00846AB2_007B954D
  };

  // ==========================================================================
  // Control words
  // ==========================================================================

  localparam logic [7:0] TYPE_FILL  = 8'h1E;
  localparam logic [7:0] TYPE_SOF   = 8'h78;
  localparam logic [7:0] TYPE_EOF   = 8'h87;
  localparam logic [7:0] TYPE_OS    = 8'h4B;
  localparam logic [7:0] TYPE_ERROR = 8'h55;

  localparam logic [127:0] REPLACEMENT = {16{8'h55}};

  typedef struct packed {
    logic        control;
    logic [63:0] value;
  } word_t;

  localparam word_t FILL_WORD  = '{control: 1'b1, value: {56'h0, TYPE_FILL}};
  localparam word_t ERROR_WORD = '{control: 1'b1, value: {56'h0, TYPE_ERROR}};

  typedef word_t [3:0] block_words_t;

  function automatic logic [3:0] type_code(logic [7:0] type_byte);
    case (type_byte)
      TYPE_FILL  : return 4'h1;
      TYPE_SOF   : return 4'h2;
      TYPE_EOF   : return 4'h3;
      TYPE_OS    : return 4'h4;
      TYPE_ERROR : return 4'h5;
      default    : return 4'h0;
    endcase
  endfunction

  function automatic logic [7:0] code_type(logic [3:0] code);
    case (code)
      4'h1    : return TYPE_FILL;
      4'h2    : return TYPE_SOF;
      4'h3    : return TYPE_EOF;
      4'h4    : return TYPE_OS;
      4'h5    : return TYPE_ERROR;
      default : return 8'h00;
    endcase
  endfunction

  function automatic bit is_fill(word_t word);
    return word.control && word.value[7:0] == TYPE_FILL;
  endfunction

  function automatic bit is_error(word_t word);
    return word.control && word.value[7:0] == TYPE_ERROR;
  endfunction

  // ==========================================================================
  // 257b block code
  // ==========================================================================

  function automatic logic [256:0] block_encode(block_words_t words);
    logic [256:0] block;
    int           position;
    bit           first;

    block = '0;
    if (!words[0].control && !words[1].control && !words[2].control && !words[3].control) begin
      block[0] = 1'b1;
      for (int i = 0; i < 4; i++)
        block[1 + 64 * i +: 64] = words[i].value;
      return block;
    end

    for (int i = 0; i < 4; i++)
      block[1 + i] = words[i].control;
    position = 5;
    first    = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (!words[i].control) begin
        block[position +: 64] = words[i].value;
        position += 64;
      end else if (first) begin
        block[position +: 4]     = type_code(words[i].value[7:0]);
        block[position + 4 +: 56] = words[i].value[63:8];
        position += 60;
        first = 1'b0;
      end else begin
        block[position +: 64] = words[i].value;
        position += 64;
      end
    end
    return block;
  endfunction

  // Returns 0 for a block that no encoder produces (empty mask, unknown code)
  function automatic bit block_decode(logic [256:0] block, output block_words_t words);
    int position;
    bit first;

    words = '0;
    if (block[0]) begin
      for (int i = 0; i < 4; i++)
        words[i] = '{control: 1'b0, value: block[1 + 64 * i +: 64]};
      return 1'b1;
    end

    if (block[4:1] == 4'h0)
      return 1'b0;
    position = 5;
    first    = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (!block[1 + i]) begin
        words[i] = '{control: 1'b0, value: block[position +: 64]};
        position += 64;
      end else if (first) begin
        if (code_type(block[position +: 4]) == 8'h00)
          return 1'b0;
        words[i] = '{control: 1'b1, value: {block[position + 4 +: 56], code_type(block[position +: 4])}};
        position += 60;
        first = 1'b0;
      end else begin
        words[i] = '{control: 1'b1, value: block[position +: 64]};
        position += 64;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  localparam int ERROR_LIMIT = 25;

  class report;

    static int     errors = 0;
    static int     limit  = ERROR_LIMIT;
    static longint cycle  = 0;
    static string  figure = "";

    // A run stopped early still reports its figure, as nothing carried
    static function void fail(string message);
      errors++;
      if (errors <= limit)
        $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
      if (errors == limit) begin
        if (figure != "")
          $display("FIGURE %s 0.00", figure);
        $display("BENCH FAIL %0d errors (run stopped)", errors);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("NOTE  %.1f ns: %s", $realtime, message);
    endfunction

  endclass

  // ==========================================================================
  // RS(528,514) over GF(2^10), x^10 + x^3 + 1
  // ==========================================================================

  typedef logic [9:0] codeword_t [CODEWORD_SYMBOLS];

  class rs_code;

    logic [9:0] exp_table [0:2047];
    int         log_table [0:1023];
    logic [9:0] generator [0:14];

    function new();
      logic [10:0] element;
      logic [9:0]  product [0:14];

      element = 11'd1;
      for (int i = 0; i < 1023; i++) begin
        exp_table[i]            = element[9:0];
        exp_table[i + 1023]     = element[9:0];
        log_table[element[9:0]] = i;
        element = element << 1;
        if (element[10])
          element ^= 11'h409;
      end
      exp_table[2046] = exp_table[0];
      exp_table[2047] = exp_table[1];
      log_table[0]    = 0;

      // g(x) = (x + a^0)(x + a^1)...(x + a^13), coefficient i of x^i
      for (int i = 0; i <= 14; i++)
        generator[i] = (i == 0) ? 10'd1 : 10'd0;
      for (int root = 0; root < PARITY_SYMBOLS; root++) begin
        for (int i = 0; i <= 14; i++) begin
          product[i] = multiply(generator[i], alpha(root));
          if (i > 0)
            product[i] ^= generator[i - 1];
        end
        for (int i = 0; i <= 14; i++)
          generator[i] = product[i];
      end
    endfunction

    function logic [9:0] multiply(logic [9:0] a, logic [9:0] b);
      if (a == 0 || b == 0)
        return 10'd0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    function logic [9:0] divide(logic [9:0] a, logic [9:0] b);
      if (a == 0)
        return 10'd0;
      return exp_table[log_table[a] + 1023 - log_table[b]];
    endfunction

    function logic [9:0] alpha(int power);
      int reduced;
      reduced = power % 1023;
      if (reduced < 0)
        reduced += 1023;
      return exp_table[reduced];
    endfunction

    // Symbol j is the coefficient of x^(527-j); parity follows the message
    function void encode(ref codeword_t symbols);
      logic [9:0] remainder [PARITY_SYMBOLS];
      logic [9:0] feedback;

      for (int i = 0; i < PARITY_SYMBOLS; i++)
        remainder[i] = '0;
      for (int j = 0; j < MESSAGE_SYMBOLS; j++) begin
        feedback = symbols[j] ^ remainder[PARITY_SYMBOLS - 1];
        for (int i = PARITY_SYMBOLS - 1; i > 0; i--)
          remainder[i] = remainder[i - 1] ^ multiply(feedback, generator[i]);
        remainder[0] = multiply(feedback, generator[0]);
      end
      for (int t = 0; t < PARITY_SYMBOLS; t++)
        symbols[MESSAGE_SYMBOLS + t] = remainder[PARITY_SYMBOLS - 1 - t];
    endfunction

    function bit syndromes(const ref codeword_t symbols, output logic [9:0] syndrome [PARITY_SYMBOLS]);
      bit nonzero;

      nonzero = 1'b0;
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        syndrome[i] = '0;
        for (int j = 0; j < CODEWORD_SYMBOLS; j++)
          syndrome[i] = multiply(syndrome[i], alpha(i)) ^ symbols[j];
        if (syndrome[i] != 0)
          nonzero = 1'b1;
      end
      return nonzero;
    endfunction

    // Bounded-distance decode: corrects in place, returns the error count or -1
    function int decode(ref codeword_t symbols);
      logic [9:0] syndrome  [PARITY_SYMBOLS];
      logic [9:0] locator   [PARITY_SYMBOLS + 1];
      logic [9:0] previous  [PARITY_SYMBOLS + 1];
      logic [9:0] saved     [PARITY_SYMBOLS + 1];
      logic [9:0] evaluator [PARITY_SYMBOLS];
      logic [9:0] discrepancy;
      logic [9:0] last_discrepancy;
      logic [9:0] value;
      logic [9:0] derivative;
      logic [9:0] inverse;
      int         degree;
      int         shift;
      int         top;
      int         roots;
      int         positions  [CORRECTABLE];
      logic [9:0] magnitudes [CORRECTABLE];

      if (!syndromes(symbols, syndrome))
        return 0;

      // Berlekamp-Massey
      for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
        locator[i]  = (i == 0) ? 10'd1 : 10'd0;
        previous[i] = (i == 0) ? 10'd1 : 10'd0;
      end
      degree           = 0;
      shift            = 1;
      last_discrepancy = 10'd1;
      for (int n = 0; n < PARITY_SYMBOLS; n++) begin
        discrepancy = syndrome[n];
        for (int i = 1; i <= degree; i++)
          discrepancy ^= multiply(locator[i], syndrome[n - i]);
        if (discrepancy == 0) begin
          shift++;
        end else begin
          for (int i = 0; i <= PARITY_SYMBOLS; i++)
            saved[i] = locator[i];
          for (int i = shift; i <= PARITY_SYMBOLS; i++)
            locator[i] ^= multiply(divide(discrepancy, last_discrepancy), previous[i - shift]);
          if (2 * degree <= n) begin
            degree = n + 1 - degree;
            for (int i = 0; i <= PARITY_SYMBOLS; i++)
              previous[i] = saved[i];
            last_discrepancy = discrepancy;
            shift = 1;
          end else begin
            shift++;
          end
        end
      end

      top = 0;
      for (int i = 0; i <= PARITY_SYMBOLS; i++)
        if (locator[i] != 0)
          top = i;
      if (degree > CORRECTABLE || top != degree)
        return -1;

      // Chien search over the 528 transmitted positions
      roots = 0;
      for (int j = 0; j < CODEWORD_SYMBOLS; j++) begin
        inverse = alpha(-(CODEWORD_SYMBOLS - 1 - j));
        value   = '0;
        for (int i = degree; i >= 0; i--)
          value = multiply(value, inverse) ^ locator[i];
        if (value == 0) begin
          if (roots < CORRECTABLE)
            positions[roots] = j;
          roots++;
        end
      end
      if (roots != degree)
        return -1;

      // Forney with first root a^0: Y = X omega(1/X) / lambda'(1/X)
      for (int k = 0; k < PARITY_SYMBOLS; k++) begin
        evaluator[k] = '0;
        for (int i = 0; i <= k; i++)
          evaluator[k] ^= multiply(syndrome[k - i], locator[i]);
      end
      for (int r = 0; r < roots; r++) begin
        inverse = alpha(-(CODEWORD_SYMBOLS - 1 - positions[r]));
        value   = '0;
        for (int k = PARITY_SYMBOLS - 1; k >= 0; k--)
          value = multiply(value, inverse) ^ evaluator[k];
        derivative = '0;
        for (int i = degree; i >= 1; i--)
          if (i % 2 == 1)
            derivative ^= multiply(locator[i], alpha(-(CODEWORD_SYMBOLS - 1 - positions[r]) * (i - 1)));
        if (derivative == 0)
          return -1;
        magnitudes[r] = multiply(alpha(CODEWORD_SYMBOLS - 1 - positions[r]), divide(value, derivative));
      end
      for (int r = 0; r < roots; r++)
        symbols[positions[r]] ^= magnitudes[r];
      return roots;
    endfunction

  endclass

  // ==========================================================================
  // Client port: traffic generator, lanes and received stream
  // ==========================================================================

  localparam int MAXIMUM_DATA = 267;

  localparam int MODE_RANDOM  = 0;
  localparam int MODE_IDLE    = 1;
  localparam int MODE_MAXIMUM = 2;
  localparam int MODE_BUSY    = 3;

  localparam int KIND_MARKER        = 1;
  localparam int KIND_UNCORRECTABLE = 2;
  localparam int KIND_LOST          = 4;

  // Bits 21, 25 and 29 of a lane marker, all in the lane's third symbol
  localparam logic [9:0] MARKER_ERROR_BITS = 10'h222;

  // Bits 20 to 27 of a lane marker: a bad marker that the hunt cannot
  // match, and one symbol error that the decoder corrects
  localparam logic [9:0] MARKER_BAD_BITS = 10'h0FF;

  typedef struct {
    word_t  word;
    int     position;
    int     codeword;
    longint cycle;
    longint block;
    int     fills_before;
  } sent_t;

  // A client FILL word: its block, its rank among the FILL words sent, and
  // whether it is the last FILL word of its block
  typedef struct {
    longint block;
    longint rank;
    bit     last;
  } fill_t;

  // Fewest delivered blocks from one insertion's block to the next one's
  localparam int INSERT_SPACING = 21;

  class client_port;

    int           index;
    rs_code       code;

    // Traffic
    int           marker_spacing         = 13;
    int           traffic_mode           = MODE_RANDOM;
    int           maximum_gap            = 8;
    int           minimum_gap            = -1;
    int           gap_sets               = 0;
    bit           in_frame               = 1'b0;
    int           gap_left               = 20;
    int           body_left              = 0;
    int           tag_count              = 0;
    int           codeword_count         = 0;
    longint       cycle                  = 0;
    sent_t        sent [$];
    int           sent_lookup [longint unsigned];
    byte          codeword_kind [$];

    // Client FILL words carry a tag in their content, so that inserted
    // fill (content 0) can be told from them at the framer
    bit           fill_tags              = 1'b1;
    longint       block_count            = 0;
    longint       fill_count             = 0;
    int           fills_pending          = 0;
    fill_t        fill_sent [longint unsigned];

    // Lanes
    logic [31:0]  lane_fifo [4][$];
    logic [63:0]  lane_pending      [4];
    int           lane_pending_bits [4];
    int           lane_phase        [4];
    bit           lane_burst        [4];
    int           lane_prepend      [4];
    longint       lane_words        [4];

    // Symbol errors and signal loss
    codeword_t    case_marker [$];
    codeword_t    case_normal [$];
    bit           error_injection        = 1'b0;
    int           injected_corrected     = 0;
    int           injected_symbols       = 0;
    int           injected_uncorrectable = 0;
    int           injected_seven         = 0;
    int           injected_marker        = 0;
    int           garble_lane            = 0;
    int           garble_first           = 0;
    int           garble_count           = 0;
    logic [3:0]   stall_lanes            = 4'h0;
    longint       stall_first            = -1;
    longint       stall_end              = -1;
    logic [3:0]   drop_lanes             = 4'h0;
    longint       drop_first             = -1;
    longint       drop_end               = -1;
    longint       lane_popped       [4];
    longint       lane_resume_word  [4];
    int           marker_garble [$];
    logic [3:0]   marker_garble_lanes [$];
    int           marker_corrupt [$];
    logic [3:0]   marker_corrupt_lanes [$];
    bit           marker_bit_errors      = 1'b0;
    int           single_bit_sums        = 0;
    bit           uncorrectable_all      = 1'b0;

    // Received stream
    bit           strict                 = 1'b0;
    bit           loss_ok                = 1'b1;
    bit           measuring              = 1'b0;
    bit           restart_pending        = 1'b1;
    logic [511:0] receive_bits           = '0;
    int           receive_count          = 0;
    int           last_match             = -1;
    int           matched                = 0;
    int           matched_since_restart  = 0;
    int           lost_words             = 0;
    int           lost_after_steady      = 0;
    int           error_blocks           = 0;
    int           error_blocks_pending   = 0;
    longint       blocks_checked         = 0;
    int           restarts               = 0;
    int           replacement_seen       = 0;
    longint       received_blocks        = 0;
    longint       last_match_block       = -1;
    int           first_after_restart    = -1;
    bit           steady_after_restart   = 1'b0;

    // Losses inside a carried stream, after the first word of a start-up
    int           carried_lost_words     = 0;
    int           carried_lost_blocks    = 0;
    longint       last_lost_block        = -1;

    // Inserted and deleted fill seen at the framer
    longint       previous_fill_block    = -1;
    bit           previous_fill_last     = 1'b0;
    longint       last_fill_rank         = -1;
    int           fills_received         = 0;
    int           insert_run             = 0;
    longint       last_insert_block      = -1;
    int           insertions             = 0;
    int           closest_insertions     = -1;
    int           fill_groups_deleted    = 0;
    bit           stream_started         = 1'b0;

    // Whole-block scoreboard, for traffic without fill deletion or insertion
    bit           block_exact            = 1'b0;
    logic [256:0] sent_blocks [$];
    int           next_block_index       = 0;
    int           blocks_matched         = 0;
    int           blocks_missing         = 0;

    function new(int index, rs_code code);
      this.index = index;
      this.code  = code;
      for (int k = 0; k < 4; k++) begin
        lane_pending[k]      = '0;
        lane_pending_bits[k] = 0;
        lane_phase[k]        = $urandom_range(39);
        lane_burst[k]        = 1'b0;
        lane_prepend[k]      = $urandom_range(31) + 32 * $urandom_range(40);
        lane_words[k]        = 0;
        lane_popped[k]       = 0;
        lane_resume_word[k]  = 0;
      end
    endfunction

    function void fail(string message);
      report::fail($sformatf("port %0d: %s", index, message));
    endfunction

    // ------------------------------------------------------------------------
    // Client words and blocks
    // ------------------------------------------------------------------------

    function word_t data_word();
      return '{control: 1'b0, value: {$urandom, $urandom}};
    endfunction

    function word_t control_word(logic [7:0] type_byte);
      tag_count++;
      return '{control: 1'b1, value: {8'(index), 24'(tag_count), 24'($urandom), type_byte}};
    endfunction

    function word_t fill_word();
      return fill_tags ? control_word(TYPE_FILL) : FILL_WORD;
    endfunction

    // Busy traffic: frames of random length, gaps of minimum_gap to
    // maximum_gap FILL words and no ordered set
    function word_t next_word();
      if (in_frame) begin
        if (body_left > 0) begin
          body_left--;
          return data_word();
        end
        in_frame = 1'b0;
        if (traffic_mode == MODE_MAXIMUM && minimum_gap < 0)
          gap_left = maximum_gap;
        else if (traffic_mode == MODE_MAXIMUM || traffic_mode == MODE_BUSY)
          gap_left = $urandom_range(maximum_gap, minimum_gap);
        else
          gap_left = $urandom_range(40, 6);
        return control_word(TYPE_EOF);
      end

      if (traffic_mode == MODE_IDLE || gap_left > 0) begin
        if (gap_left > 0)
          gap_left--;
        if (traffic_mode == MODE_RANDOM && $urandom_range(30) == 0)
          return control_word(TYPE_OS);
        if (gap_sets > 0 && $urandom_range(gap_sets - 1) == 0)
          return control_word(TYPE_OS);
        return fill_word();
      end

      in_frame = 1'b1;
      if (traffic_mode == MODE_MAXIMUM)
        body_left = MAXIMUM_DATA;
      else if (traffic_mode == MODE_BUSY)
        body_left = $urandom_range(MAXIMUM_DATA, 4);
      else if ($urandom_range(3) == 0)
        body_left = $urandom_range(MAXIMUM_DATA, 200);
      else
        body_left = $urandom_range(60, 1);
      return control_word(TYPE_SOF);
    endfunction

    // The lookup keeps a value's first sending; a repeat is found by search.
    // Tagged FILL words go to their own table, untagged ones nowhere.
    function void record_words(block_words_t words, int codeword);
      bit last;

      for (int i = 0; i < 4; i++) begin
        if (is_fill(words[i])) begin
          fills_pending++;
          if (words[i].value[63:8] == 56'h0)
            continue;
          last = 1'b1;
          for (int j = i + 1; j < 4; j++)
            if (is_fill(words[j]))
              last = 1'b0;
          fill_sent[words[i].value] = '{block: block_count, rank: fill_count, last: last};
          fill_count++;
          continue;
        end
        if (!sent_lookup.exists(words[i].value))
          sent_lookup[words[i].value] = sent.size();
        sent.push_back('{word: words[i], position: i, codeword: codeword, cycle: cycle,
                         block: block_count, fills_before: fills_pending});
        fills_pending = 0;
      end
      block_count++;
    endfunction

    function logic [256:0] next_block(int codeword);
      block_words_t words;
      logic [256:0] block;

      for (int i = 0; i < 4; i++)
        words[i] = next_word();
      record_words(words, codeword);
      block = block_encode(words);
      if (block_exact && !(is_fill(words[0]) && is_fill(words[1]) && is_fill(words[2]) && is_fill(words[3])))
        sent_blocks.push_back(block);
      return block;
    endfunction

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    function void lane_push(int lane, logic [31:0] bits, int count);
      logic [63:0] chunk;

      chunk = {32'h0, bits};
      if (count < 32)
        chunk = chunk & ((64'd1 << count) - 64'd1);
      lane_pending[lane] |= chunk << lane_pending_bits[lane];
      lane_pending_bits[lane] += count;
      if (lane_pending_bits[lane] >= 32) begin
        lane_fifo[lane].push_back(lane_pending[lane][31:0]);
        lane_pending[lane] = lane_pending[lane] >> 32;
        lane_pending_bits[lane] -= 32;
      end
    endfunction

    function void lane_append(int lane, logic [LANE_BITS-1:0] bits);
      logic [LANE_BITS+31:0] padded;

      padded = {32'h0, bits};
      for (int b = 0; b < LANE_BITS; b += 32)
        lane_push(lane, padded[b +: 32], (LANE_BITS - b) < 32 ? LANE_BITS - b : 32);
    endfunction

    // Bit offset and skew: random bits ahead of the first codeword
    function void start_lanes();
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < lane_prepend[k]; b += 32)
          lane_push(k, $urandom, (lane_prepend[k] - b) < 32 ? lane_prepend[k] - b : 32);
    endfunction

    function bit lane_valid_at(int lane, longint at_cycle);
      if (stall_lanes[lane] && at_cycle >= stall_first && at_cycle < stall_end)
        return 1'b0;
      return pattern_valid(lane, at_cycle);
    endfunction

    function bit pattern_valid(int lane, longint at_cycle);
      int position;

      position = int'((at_cycle + lane_phase[lane]) % 40);
      if (lane_burst[lane])
        return position < 33;
      return ((position * 7) % 40) >= 7;
    endfunction

    // Cycle of a lane's word, counted from the first valid cycle at or
    // after the given one. Every 40 cycles hold 33 valid ones.
    function longint word_cycle(int lane, longint first, int word);
      longint at;
      int     seen;

      at   = first + 40 * (word / 33);
      seen = 33 * (word / 33);
      forever begin
        if (pattern_valid(lane, at)) begin
          if (seen == word)
            return at;
          seen++;
        end
        at++;
      end
    endfunction

    // A dropped word is taken from the lane and never sent, as on a lost
    // signal, and every codeword that it carries a bit of is lost
    function void drop_word(int lane);
      longint first_bit;

      first_bit = 32 * lane_popped[lane] - lane_prepend[lane];
      lane_resume_word[lane] = lane_popped[lane] + 1;
      if (first_bit >= 0)
        codeword_kind[first_bit / LANE_BITS] |= 8'(KIND_LOST);
      if (first_bit + 31 >= 0)
        codeword_kind[(first_bit + 31) / LANE_BITS] |= 8'(KIND_LOST);
    endfunction

    function void drive(longint at_cycle, output logic [127:0] data, output logic [3:0] valid);
      cycle = at_cycle;
      for (int k = 0; k < 4; k++) begin
        if (lane_valid_at(k, at_cycle)) begin
          while (lane_fifo[k].size() == 0)
            make_codeword();
          data[32 * k +: 32] = lane_fifo[k].pop_front();
          valid[k] = 1'b1;
          if (drop_lanes[k] && at_cycle >= drop_first && at_cycle < drop_end) begin
            drop_word(k);
            data[32 * k +: 32] = $urandom;
            valid[k] = 1'b0;
          end else begin
            lane_words[k]++;
          end
          lane_popped[k]++;
        end else begin
          data[32 * k +: 32] = $urandom;
          valid[k] = 1'b0;
        end
      end
    endfunction

    function longint valid_words();
      longint total;

      total = 0;
      for (int k = 0; k < 4; k++)
        total += lane_words[k];
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // Codewords and symbol errors
    // ------------------------------------------------------------------------

    function bit listed(int value, int list [$]);
      foreach (list[i])
        if (list[i] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // Up to seven correctable or eight detectable symbol errors. In a marker
    // codeword the first error is a single bit inside a lane marker and two
    // more fall in the marker padding; the other errors avoid the marker bits
    // so that the lane lock's three-bit match tolerance is never exceeded.
    function bit inject_errors(bit marker, ref codeword_t symbols);
      codeword_t  received;
      int         count;
      int         positions  [$];
      logic [9:0] magnitudes [$];
      int         position;
      int         result;
      logic [9:0] sum;
      bit         one_bit;

      case ($urandom_range(9))
        0, 1    : count = 0;
        2, 3    : count = $urandom_range(6, 1);
        4, 5, 6 : count = CORRECTABLE;
        default : count = CORRECTABLE + 1;
      endcase
      if (count == 0)
        return 1'b0;

      forever begin
        positions.delete();
        magnitudes.delete();
        for (int e = 0; e < count; e++) begin
          do begin
            if (marker && e == 0)
              position = 4 * $urandom_range(5) + $urandom_range(3);
            else if (marker && e < 3)
              position = 4 * $urandom_range(31, 7) + $urandom_range(3);
            else if (marker)
              position = $urandom_range(CODEWORD_SYMBOLS - 1, 28);
            else
              position = $urandom_range(CODEWORD_SYMBOLS - 1);
          end while (listed(position, positions));
          positions.push_back(position);
          if (marker && e == 0)
            magnitudes.push_back(10'(1 << $urandom_range(9)));
          else
            magnitudes.push_back(10'($urandom_range(1023, 1)));
        end

        // Every third correctable pattern sums to one bit, each bit in turn,
        // so that the key equation's first discrepancy (S_0) is a single bit
        one_bit = count <= CORRECTABLE && injected_corrected % 3 == 0 && !(marker && count == 1);
        if (one_bit) begin
          sum = 10'(1 << (single_bit_sums % 10));
          for (int e = 0; e < count - 1; e++)
            sum ^= magnitudes[e];
          if (sum == 0)
            continue;
          magnitudes[count - 1] = sum;
        end

        received = symbols;
        for (int e = 0; e < count; e++)
          received[positions[e]] ^= magnitudes[e];
        result = code.decode(received);
        if (count <= CORRECTABLE) begin
          if (result != count || received != symbols)
            fail("bench decoder did not correct an injected pattern");
          break;
        end
        // Redraw the rare eight-error pattern within seven of another codeword
        if (result < 0)
          break;
      end

      for (int e = 0; e < count; e++)
        symbols[positions[e]] ^= magnitudes[e];
      if (one_bit)
        single_bit_sums++;
      if (marker)
        injected_marker++;
      if (count > CORRECTABLE) begin
        injected_uncorrectable++;
        return 1'b1;
      end
      injected_corrected++;
      injected_symbols += count;
      if (count == CORRECTABLE)
        injected_seven++;
      return 1'b0;
    endfunction

    // Nine to twelve symbol errors that the bench decoder cannot correct. In
    // a marker codeword they stay clear of the lane markers' 64 bits
    // (symbols 0 to 27), so that every lane keeps its lock.
    function bit inject_uncorrectable(bit marker, ref codeword_t symbols);
      codeword_t received;
      int        count;
      int        positions [$];
      int        position;

      forever begin
        count    = $urandom_range(12, 9);
        received = symbols;
        positions.delete();
        for (int e = 0; e < count; e++) begin
          do
            position = $urandom_range(CODEWORD_SYMBOLS - 1, marker ? 28 : 0);
          while (listed(position, positions));
          positions.push_back(position);
          received[position] ^= 10'($urandom_range(1023, 1));
        end
        if (code.decode(received) < 0)
          break;
      end
      symbols = received;
      injected_uncorrectable++;
      if (marker)
        injected_marker++;
      return 1'b1;
    endfunction

    // A received codeword from the case file replaces the generated one; its
    // words, as the decoder must deliver them, go to the scoreboard
    function bit take_case(bit marker, ref codeword_t symbols);
      codeword_t               corrected;
      logic [MESSAGE_BITS-1:0] message;
      block_words_t            words;
      int                      result;

      symbols   = marker ? case_marker.pop_front() : case_normal.pop_front();
      corrected = symbols;
      result    = code.decode(corrected);
      if (marker && result != 0)
        injected_marker++;
      if (result < 0) begin
        injected_uncorrectable++;
        return 1'b1;
      end
      if (result > 0) begin
        injected_corrected++;
        injected_symbols += result;
        if (result == CORRECTABLE)
          injected_seven++;
      end
      for (int j = 0; j < MESSAGE_SYMBOLS; j++)
        message[10 * j +: 10] = corrected[j];
      for (int b = (marker ? 5 : 0); b < 20; b++) begin
        if (!block_decode(message[BLOCK_BITS * b +: BLOCK_BITS], words))
          fail($sformatf("case codeword %0d holds an invalid block", codeword_count));
        record_words(words, codeword_count);
      end
      return 1'b0;
    endfunction

    // Listed markers are replaced by random bits on the listed lanes
    function bit garbled_marker(int marker, int lane);
      foreach (marker_garble[i])
        if (marker_garble[i] == marker && marker_garble_lanes[i][lane])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit corrupted_marker(int marker, int lane);
      foreach (marker_corrupt[i])
        if (marker_corrupt[i] == marker && marker_corrupt_lanes[i][lane])
          return 1'b1;
      return 1'b0;
    endfunction

    function void make_codeword();
      logic [MESSAGE_BITS-1:0] message;
      logic [319:0]            marker_bits;
      logic [LANE_BITS-1:0]    lane_bits;
      codeword_t               symbols;
      logic [9:0]              syndrome [PARITY_SYMBOLS];
      bit                      marker;
      bit                      uncorrectable;
      byte                     kind;

      marker = (codeword_count % marker_spacing) == 0;
      if (marker ? case_marker.size() > 0 : case_normal.size() > 0) begin
        uncorrectable = take_case(marker, symbols);
      end else begin
        // Lane k's share of the marker group: its marker, then zeros
        message = '0;
        if (marker) begin
          for (int k = 0; k < 4; k++) begin
            marker_bits = {256'h0, LANE_MARKER[k]};
            for (int i = 0; i < 32; i++)
              message[10 * (4 * i + k) +: 10] = marker_bits[10 * i +: 10];
          end
        end
        for (int b = (marker ? 5 : 0); b < 20; b++)
          message[BLOCK_BITS * b +: BLOCK_BITS] = next_block(codeword_count);

        for (int j = 0; j < MESSAGE_SYMBOLS; j++)
          symbols[j] = message[10 * j +: 10];
        code.encode(symbols);
        if (codeword_count < 2 && code.syndromes(symbols, syndrome))
          fail("bench encoder gave a nonzero syndrome");
        uncorrectable = error_injection ? inject_errors(marker, symbols) : 1'b0;
        if (uncorrectable_all)
          uncorrectable = inject_uncorrectable(marker, symbols);

        // Three bit errors in one symbol of every lane marker: each marker
        // still matches, and the codeword holds four correctable errors
        if (marker && marker_bit_errors && !error_injection) begin
          for (int k = 0; k < 4; k++)
            symbols[8 + k] ^= MARKER_ERROR_BITS;
          injected_marker++;
          injected_corrected++;
          injected_symbols += 4;
        end

        // Eight bit errors in the third symbol of a listed lane's marker
        if (marker && !error_injection)
          for (int k = 0; k < 4; k++)
            if (corrupted_marker(codeword_count / marker_spacing, k))
              symbols[8 + k] ^= MARKER_BAD_BITS;
      end

      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < LANE_BITS / 10; i++)
          lane_bits[10 * i +: 10] = symbols[4 * i + k];
        if (garble_count > 0 && garble_lane == k &&
            codeword_count >= garble_first && codeword_count < garble_first + garble_count) begin
          for (int i = 0; i < LANE_BITS / 10; i++)
            lane_bits[10 * i +: 10] = 10'($urandom);
          uncorrectable = 1'b1;
        end
        if (marker && garbled_marker(codeword_count / marker_spacing, k)) begin
          for (int i = 0; i < LANE_BITS / 10; i++)
            lane_bits[10 * i +: 10] = 10'($urandom);
          uncorrectable = 1'b1;
        end
        lane_append(k, lane_bits);
      end

      kind = 8'(marker ? KIND_MARKER : 0);
      if (uncorrectable)
        kind |= 8'(KIND_UNCORRECTABLE);
      codeword_kind.push_back(kind);
      codeword_count++;
    endfunction

    // ------------------------------------------------------------------------
    // Received stream
    // ------------------------------------------------------------------------

    function int uncorrectable_blocks(int first, int last);
      int total;

      total = 0;
      for (int c = first; c <= last && c < codeword_kind.size(); c++)
        if (codeword_kind[c] & KIND_UNCORRECTABLE)
          total += (codeword_kind[c] & KIND_MARKER) ? 15 : 20;
      return total;
    endfunction

    function void match_word(word_t word, int position);
      int expected;
      int found;
      int first_codeword;

      if (!sent_lookup.exists(word.value) || sent[sent_lookup[word.value]].word != word) begin
        fail($sformatf("received %s word %016h was never sent", word.control ? "control" : "data", word.value));
        return;
      end

      found    = sent_lookup[word.value];
      expected = last_match + 1;
      if (found < expected) begin
        for (int e = expected; e < sent.size() && e < expected + 4096; e++)
          if (sent[e].word == word) begin
            found = e;
            break;
          end
      end
      if (found < expected) begin
        fail($sformatf("word %0d received again or out of order, %0d expected", found, expected));
        return;
      end

      if (found > expected && last_match >= 0 && last_match_block == received_blocks)
        fail($sformatf("words %0d to %0d lost inside a delivered block", expected, found - 1));

      // The words before the first one of a start-up are not carried
      if (found > expected && last_match >= 0 && matched_since_restart > 0)
        count_lost(expected, found);

      // Fill deleted from a whole gap goes in groups of four
      if (found == expected && matched_since_restart > 0 && error_blocks_pending == 0 && fill_tags) begin
        if (fills_received > sent[found].fills_before || (sent[found].fills_before - fills_received) % 4 != 0)
          fail($sformatf("%0d of the %0d FILL words before word %0d received, not a deletion of whole groups of four",
                         fills_received, sent[found].fills_before, found));
        else
          fill_groups_deleted += (sent[found].fills_before - fills_received) / 4;
      end

      if (sent[found].position != position)
        fail($sformatf("word %0d arrives at position %0d of its block, sent at %0d", found, position, sent[found].position));
      if (codeword_kind[sent[found].codeword] & KIND_UNCORRECTABLE)
        fail($sformatf("word %0d of uncorrectable codeword %0d delivered as data", found, sent[found].codeword));

      if (error_blocks_pending > 0 && last_match >= 0 && !loss_ok) begin
        first_codeword = sent[last_match].codeword;
        if (error_blocks_pending > uncorrectable_blocks(first_codeword, sent[found].codeword))
          fail($sformatf("%0d ERROR blocks between codewords %0d and %0d, more than their uncorrectable codewords hold",
                         error_blocks_pending, first_codeword, sent[found].codeword));
      end
      error_blocks_pending = 0;

      last_match       = found;
      last_match_block = received_blocks;
      matched++;
      matched_since_restart++;

      // The first word after a restart is the start of the carried stream
      if (matched_since_restart == 1) begin
        first_after_restart = found;
        if (steady_after_restart) begin
          steady_after_restart = 1'b0;
          set_steady();
        end
      end
    endfunction

    // Words sent between two received ones, other than those of lost or
    // uncorrectable codewords, and the client blocks that held them
    function void count_lost(int expected, int found);
      int lost;
      int blocks;

      lost   = 0;
      blocks = 0;
      for (int e = expected; e < found; e++) begin
        if (codeword_kind[sent[e].codeword] & (KIND_UNCORRECTABLE | KIND_LOST))
          continue;
        lost++;
        if (sent[e].block != last_lost_block)
          blocks++;
        last_lost_block = sent[e].block;
      end
      if (lost == 0)
        return;
      lost_words          += lost;
      carried_lost_words  += lost;
      carried_lost_blocks += blocks;
      if (measuring)
        lost_after_steady += lost;
      if (!loss_ok)
        fail($sformatf("%0d words of %0d blocks lost before word %0d, the first sent at cycle %0d in codeword %0d",
                       lost, blocks, found, sent[expected].cycle, sent[expected].codeword));
    endfunction

    // Inserted fill is four FILL words with content 0 right after the last
    // FILL word of a delivered block, and the next insertion comes
    // INSERT_SPACING delivered blocks after that block at the earliest.
    // Client FILL words arrive in order.
    function void receive_fill(word_t word);
      fill_t sent_fill;

      if (!fill_tags)
        return;

      // A stream can start inside an inserted group
      if (word.value[63:8] == 56'h0 && !stream_started)
        return;
      stream_started = 1'b1;

      if (word.value[63:8] == 56'h0) begin
        if (insert_run == 0) begin
          insertions++;
          if (previous_fill_block < 0) begin
            fail("inserted fill does not follow a client FILL word");
          end else if (!previous_fill_last) begin
            fail($sformatf("inserted fill follows a FILL word of block %0d that is not the block's last", previous_fill_block));
          end else begin
            if (last_insert_block >= 0) begin
              if (previous_fill_block - last_insert_block < INSERT_SPACING)
                fail($sformatf("fill inserted in block %0d, %0d blocks after the insertion in block %0d",
                               previous_fill_block, previous_fill_block - last_insert_block, last_insert_block));
              if (closest_insertions < 0 || previous_fill_block - last_insert_block < closest_insertions)
                closest_insertions = int'(previous_fill_block - last_insert_block);
            end
            last_insert_block = previous_fill_block;
          end
        end
        insert_run++;
        if (insert_run > 4)
          fail("more than four inserted FILL words in a row");
        return;
      end

      close_insertion();
      if (!fill_sent.exists(word.value)) begin
        fail($sformatf("received FILL word %016h was never sent", word.value));
        return;
      end
      sent_fill = fill_sent[word.value];
      if (sent_fill.rank <= last_fill_rank)
        fail($sformatf("FILL word %0d received again or out of order, after %0d", sent_fill.rank, last_fill_rank));
      last_fill_rank      = sent_fill.rank;
      previous_fill_block = sent_fill.block;
      previous_fill_last  = sent_fill.last;
      fills_received++;
    endfunction

    function void close_insertion();
      if (insert_run != 0 && insert_run != 4)
        fail($sformatf("%0d inserted FILL words in a row, four expected", insert_run));
      insert_run = 0;
    endfunction

    // Any word other than a FILL word ends a gap
    function void receive_other();
      close_insertion();
      previous_fill_block = -1;
      stream_started      = 1'b1;
    endfunction

    // Every delivered block other than fill is a whole client block, later
    // than the last one; blocks before the first delivered one are not
    // counted as missing
    function void match_block(logic [256:0] block);
      int found;

      found = -1;
      for (int j = next_block_index; j < sent_blocks.size(); j++)
        if (sent_blocks[j] == block) begin
          found = j;
          break;
        end
      if (found < 0) begin
        fail($sformatf("delivered block is not a whole client block sent after block %0d", next_block_index - 1));
        return;
      end
      if (found > next_block_index && blocks_matched > 0) begin
        blocks_missing += found - next_block_index;
        if (!loss_ok)
          fail($sformatf("client blocks %0d to %0d missing", next_block_index, found - 1));
      end
      next_block_index = found + 1;
      blocks_matched++;
    endfunction

    function void receive_block(logic [256:0] block);
      block_words_t words;
      int           errors;

      if (!block_decode(block, words)) begin
        fail($sformatf("received block is not a valid 257b block: %065h", block));
        return;
      end
      blocks_checked++;
      received_blocks++;

      errors = 0;
      for (int i = 0; i < 4; i++)
        if (is_error(words[i]))
          errors++;
      if (errors == 4) begin
        error_blocks++;
        error_blocks_pending++;
        receive_other();
        return;
      end
      if (errors != 0)
        fail("ERROR words do not fill their block");

      if (block_exact && !(is_fill(words[0]) && is_fill(words[1]) && is_fill(words[2]) && is_fill(words[3])))
        match_block(block);

      for (int i = 0; i < 4; i++) begin
        if (is_fill(words[i])) begin
          receive_fill(words[i]);
          continue;
        end
        receive_other();
        if (!is_error(words[i]))
          match_word(words[i], i);
        fills_received = 0;
      end
    endfunction

    // A restart begins at a block boundary, LSB first in each 128-bit word
    function void receive_word(logic [127:0] quarter);
      if (restart_pending) begin
        restart_pending       = 1'b0;
        receive_bits          = '0;
        receive_count         = 0;
        error_blocks_pending  = 0;
        matched_since_restart = 0;
        insert_run            = 0;
        last_insert_block     = -1;
        previous_fill_block   = -1;
        fills_received        = 0;
        stream_started        = 1'b0;
        restarts++;
      end

      receive_bits  |= {384'h0, quarter} << receive_count;
      receive_count += 128;
      while (receive_count >= BLOCK_BITS) begin
        receive_block(receive_bits[BLOCK_BITS-1:0]);
        receive_bits  = receive_bits >> BLOCK_BITS;
        receive_count -= BLOCK_BITS;
      end
    endfunction

    // The stream restarts at a block boundary with the next data quarter
    function void expect_restart();
      restart_pending       = 1'b1;
      matched_since_restart = 0;
    endfunction

    function void set_steady();
      strict  = 1'b1;
      loss_ok = 1'b0;
    endfunction

    function void set_disturbed();
      strict  = 1'b0;
      loss_ok = 1'b1;
    endfunction

    // Words sent before the limit must have been received
    function void check_tail(longint limit);
      int last;

      last = sent.size() - 1;
      while (last > 0 && sent[last].cycle > limit)
        last--;
      if (last_match < last)
        fail($sformatf("words up to %0d were sent before cycle %0d, received only up to %0d", last, limit, last_match));
    endfunction

    function void summary();
      $display("port %0d: codewords %0d, blocks checked %0d, words matched %0d, lost %0d, ERROR blocks %0d, restarts %0d, replacement quarters %0d%s%s",
               index, codeword_count, blocks_checked, matched, lost_words, error_blocks, restarts, replacement_seen,
               block_exact ? $sformatf(", whole blocks missing %0d", blocks_missing) : "",
               fill_tags ? $sformatf(", fill insertions %0d (closest %0d blocks apart), fill groups deleted %0d",
                                     insertions, closest_insertions, fill_groups_deleted) : "");
    endfunction

  endclass

  // ==========================================================================
  // Register map and bench constants
  // ==========================================================================

  localparam int  PORTS            = 4;
  localparam int  SLOTS            = 100;
  localparam int  FRAMER_DELAY     = 11;
  localparam int  HISTORY          = 256;
  localparam real LINE_BITS_PER_NS = 28.05;
  localparam real CORE_GHZ         = 1.0625;
  localparam int  STORE_ENTRIES    = 64;
  localparam int  STEERING_FRAME   = 650;
  localparam int  STEERING_BLOCKS  = 255;
  localparam int  ODUC5_TENTHS     = 12352;
  localparam int  ODUC5_PAYLOAD    = 1190;
  localparam int  TIMEOUT_NEVER    = 192;
  localparam int  TIMEOUT_ALWAYS   = 256;

  // Data count: tolerance of the first carried count in words, and cycles
  // from a frame start to the read of its count, which odu_count holds from
  // e + 131 until e + 131 of the next frame start
  localparam int  COUNT_TOLERANCE  = 12;
  localparam int  COUNT_READ       = 200;

  // Measured on the RTL. The client rises 3 cycles after the last lane's
  // second marker word, and its first block makes a frame start F1 when the
  // start comes 152 cycles or more after the rise. A snapshot shows the
  // store fill after the edge that follows the first core edge after its
  // write ends.
  localparam int  RISE_LATENCY     = 3;
  localparam int  BLOCK_LATENCY    = 152;
  localparam int  SNAPSHOT_LATENCY = 1;

  // Rise phases of the start-up run, the reference model's extremes mapped
  // to the RTL: highest fill at F3 on port 0, lowest at F3 on port 1,
  // lowest at F4 on port 2 and highest at F4 on port 3
  localparam int  STARTUP_PHASES [4] = '{30, 5, 11, 94};

  localparam logic [11:0] REG_APPLY       = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT    = 12'h010;
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_EVENTS      = 12'h00C;
  localparam logic [11:0] REG_PLL_DIV     = 12'h600;
  localparam logic [11:0] REG_PLL_APPLIED = 12'h604;

  localparam logic [31:0] ID_VALUE        = 32'h46435401;
  localparam logic [31:0] PLL_NOMINAL     = 32'h0000_0522;
  localparam logic [31:0] PLL_SLOW        = 32'h0000_0520;

  localparam int GROUP_CALENDAR = 4;
  localparam int GROUP_PLL      = 5;

  localparam int CTRL   = 'h0;
  localparam int MARKER = 'h4;
  localparam int LOCK   = 'h8;
  localparam int STORE  = 'hC;

  localparam int STATE         = 'h00;
  localparam int EVENTS        = 'h04;
  localparam int CORRECTED     = 'h08;
  localparam int UNCORRECTABLE = 'h0C;
  localparam int SYMBOLS       = 'h10;
  localparam int COUNT         = 'h14;

  localparam logic [11:0] UNMAPPED [10] = '{12'h014, 12'h0FC, 12'h110, 12'h150, 12'h210,
                                            12'h318, 12'h434, 12'h534, 12'h608, 12'hFFC};

  function automatic logic [11:0] port_reg(int port, int offset);
    return 12'(12'h100 + 12'h40 * port + offset);
  endfunction

  function automatic logic [11:0] applied_reg(int port, int offset);
    return 12'(12'h200 + 12'h40 * port + offset);
  endfunction

  function automatic logic [11:0] status_reg(int port, int offset);
    return 12'(12'h300 + 12'h40 * port + offset);
  endfunction

  function automatic logic [11:0] calendar_reg(int row);
    return 12'(12'h400 + 4 * row);
  endfunction

  function automatic logic [11:0] calendar_applied_reg(int row);
    return 12'(12'h500 + 4 * row);
  endfunction


  // ==========================================================================
  // APB master
  // ==========================================================================

  class apb_master;

    virtual fct_tb_if bus;
    real                  period;

    function new(virtual fct_tb_if bus, real period);
      this.bus    = bus;
      this.period = period;
    endfunction

    // Samples the completer just before the rising edge that ends the access;
    // an immediate transfer starts on the current falling edge
    task transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                  output logic [31:0] read_data, output bit error, input bit immediate = 1'b0);
      if (!immediate)
        @(negedge bus.pclk);
      bus.psel    = 1'b1;
      bus.penable = 1'b0;
      bus.pwrite  = write;
      bus.paddr   = address;
      bus.pwdata  = write_data;
      -> bus.drive;
      @(negedge bus.pclk);
      bus.penable = 1'b1;
      -> bus.drive;
      #(period * 0.4);
      while (bus.pready !== 1'b1) begin
        @(negedge bus.pclk);
        #(period * 0.4);
      end
      read_data = bus.prdata;
      error     = bus.pslverr;
      @(posedge bus.pclk);
      #0.1;
      bus.psel    = 1'b0;
      bus.penable = 1'b0;
      -> bus.drive;
    endtask

    // Access while the completer is in reset: no wait for pready
    task ignored_write(logic [11:0] address, logic [31:0] value);
      @(negedge bus.pclk);
      bus.psel    = 1'b1;
      bus.penable = 1'b0;
      bus.pwrite  = 1'b1;
      bus.paddr   = address;
      bus.pwdata  = value;
      -> bus.drive;
      @(negedge bus.pclk);
      bus.penable = 1'b1;
      -> bus.drive;
      @(negedge bus.pclk);
      bus.psel    = 1'b0;
      bus.penable = 1'b0;
      -> bus.drive;
    endtask

    task write(logic [11:0] address, logic [31:0] value, input bit immediate = 1'b0);
      logic [31:0] read_data;
      bit          error;

      transfer(1'b1, address, value, read_data, error, immediate);
      if (error)
        report::fail($sformatf("APB write %03h = %08h answered pslverr", address, value));
    endtask

    task read(logic [11:0] address, output logic [31:0] value);
      bit error;

      transfer(1'b0, address, '0, value, error);
      if (error)
        report::fail($sformatf("APB read %03h answered pslverr", address));
    endtask

    task check(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] value;

      read(address, value);
      if (value !== expected)
        report::fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    endtask

    task write_refused(logic [11:0] address, logic [31:0] value);
      logic [31:0] read_data;
      bit          error;

      transfer(1'b1, address, value, read_data, error);
      if (!error)
        report::fail($sformatf("APB write %03h did not answer pslverr", address));
    endtask

    task read_refused(logic [11:0] address);
      logic [31:0] value;
      bit          error;

      transfer(1'b0, address, '0, value, error);
      if (!error)
        report::fail($sformatf("APB read %03h did not answer pslverr", address));
      if (value !== '0)
        report::fail($sformatf("APB read %03h with pslverr returned %08h", address, value));
    endtask

    task wait_status(int bit_index, bit level, real timeout_ns, string what);
      logic [31:0] value;
      realtime     start;

      start = $realtime;
      forever begin
        read(REG_STATUS, value);
        if (value[bit_index] == level)
          return;
        if ($realtime - start > timeout_ns) begin
          report::fail($sformatf("timeout waiting for %s", what));
          return;
        end
      end
    endtask

    task apply(int group);
      write(REG_APPLY, 32'(1) << group);
      wait_status(2, 1'b0, 2000.0, "apply_busy to clear");
    endtask

    task snapshot();
      write(REG_SNAPSHOT, 32'h1);
      wait_status(3, 1'b0, 2000.0, "snapshot_busy to clear");
    endtask

  endclass

  // ==========================================================================
  // Bench: configuration, framer timing, output scoreboard and runs
  // ==========================================================================

  class bench;

    virtual fct_tb_if vif;
    real              ref_period;
    real              pclk_period;

    function new(virtual fct_tb_if vif, real ref_period, real pclk_period);
      this.vif         = vif;
      this.ref_period  = ref_period;
      this.pclk_period = pclk_period;
      apb = new(vif, pclk_period);
    endfunction

    // ========================================================================
    // Bench objects and run state
    // ========================================================================

    rs_code     code;
    client_port ports [PORTS];
    apb_master  apb;

    longint core_cycle  = 0;
    bit     traffic_on  = 1'b0;
    bit     core_down   = 1'b0;
    bit     core_active = 1'b0;
    int     gmp_skip    = 0;

    function void fail(string message);
      report::fail(message);
    endfunction

    // ========================================================================
    // Configuration that the bench expects in the core
    // ========================================================================

    int          marker_spacing [PORTS];
    logic [7:0]  lock_setting   [PORTS];
    logic [13:0] store_setting  [PORTS];
    bit          port_enabled   [PORTS];
    logic [2:0]  calendar_now   [SLOTS];
    logic [2:0]  calendar_next  [SLOTS];
    bit          calendar_transition = 1'b0;
    int          opportunities  [PORTS];

    int          frame_length = 600;
    bit          frame_overhead [];
    int          payload_words;

    function int slot_owner(int slot);
      if (calendar_now[slot][2])
        return int'(calendar_now[slot][1:0]);
      if (calendar_transition && calendar_next[slot][2])
        return int'(calendar_next[slot][1:0]);
      return -1;
    endfunction

    function void count_opportunities();
      for (int p = 0; p < PORTS; p++)
        opportunities[p] = 0;
      for (int k = 0; k < payload_words; k++)
        for (int q = 0; q < 4; q++)
          if (calendar_now[(4 * k + q) % SLOTS][2])
            opportunities[calendar_now[(4 * k + q) % SLOTS][1:0]]++;
    endfunction

    // Legal calendar: every group of four slots holds a permutation of the
    // ports, then slots are disabled until each port has its share
    function void make_calendar(int share [PORTS], output logic [2:0] calendar [SLOTS]);
      int order [4];
      int owned [$];
      int pick;
      int swap;

      for (int g = 0; g < SLOTS / 4; g++) begin
        for (int i = 0; i < 4; i++)
          order[i] = i;
        for (int i = 3; i > 0; i--) begin
          pick        = $urandom_range(i);
          swap        = order[i];
          order[i]    = order[pick];
          order[pick] = swap;
        end
        for (int i = 0; i < 4; i++)
          calendar[4 * g + i] = {1'b1, 2'(order[i])};
      end
      for (int p = 0; p < PORTS; p++) begin
        owned.delete();
        for (int s = 0; s < SLOTS; s++)
          if (calendar[s][1:0] == 2'(p))
            owned.push_back(s);
        owned.shuffle();
        for (int i = 0; i < 25 - share[p]; i++)
          calendar[owned[i]][2] = 1'b0;
      end
    endfunction

    function bit calendar_legal(logic [2:0] calendar [SLOTS]);
      for (int g = 0; g < SLOTS / 4; g++)
        for (int i = 0; i < 4; i++)
          for (int j = i + 1; j < 4; j++)
            if (calendar[4 * g + i][2] && calendar[4 * g + j][2] &&
                calendar[4 * g + i][1:0] == calendar[4 * g + j][1:0])
              return 1'b0;
      return 1'b1;
    endfunction

    // Overhead words spread evenly over the frame, the frame start word first
    function void set_frame_spread(int length, int payload);
      int overhead;

      overhead = length - payload;
      frame_length = length;
      frame_overhead = new[length];
      foreach (frame_overhead[i])
        frame_overhead[i] = 1'b0;
      for (int i = 0; i < overhead; i++)
        frame_overhead[(i * length) / overhead] = 1'b1;
      payload_words = payload;
    endfunction

    // Overhead words at the four row starts, the frame start word first, and
    // the first rows take one more where they do not divide evenly
    function void set_frame_rows(int length, int payload);
      int overhead;
      int row_start;

      overhead = length - payload;
      frame_length = length;
      frame_overhead = new[length];
      foreach (frame_overhead[i])
        frame_overhead[i] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        row_start = (r * length) / 4;
        for (int i = 0; i < overhead / 4 + (r < overhead % 4 ? 1 : 0); i++)
          frame_overhead[row_start + i] = 1'b1;
      end
      payload_words = payload;
    endfunction

    // ODUC5 frames of 1,235 and 1,236 cycles. The remainder carries the
    // tenths of a cycle from frame to frame, so one frame in five is the
    // longer one and the long frames never come together.
    bit oduc5_timing    = 1'b0;
    bit row_overhead    = 1'b0;
    int frame_remainder = 0;
    int oduc5_frames    = 0;
    int long_frames     = 0;
    bit last_long       = 1'b0;

    function int oduc5_length(ref int remainder);
      remainder += ODUC5_TENTHS % 10;
      if (remainder >= 10) begin
        remainder -= 10;
        return ODUC5_TENTHS / 10 + 1;
      end
      return ODUC5_TENTHS / 10;
    endfunction

    function void set_frame_oduc5(int remainder);
      oduc5_timing    = 1'b1;
      frame_remainder = remainder;
      next_oduc5_frame();
    endfunction

    // An ODUC5 frame holds 1,190 payload words whatever its length in cycles
    // (four rows of 3,808 payload columns of five OPUs, 64 bytes a word), so
    // the longer frame has one more word without payload
    function void next_oduc5_frame();
      bit longer;

      if (row_overhead)
        set_frame_rows(oduc5_length(frame_remainder), ODUC5_PAYLOAD);
      else
        set_frame_spread(oduc5_length(frame_remainder), ODUC5_PAYLOAD);
      longer = frame_length > ODUC5_TENTHS / 10;
      if (longer && last_long)
        fail("two long ODUC5 frames in a row");
      last_long = longer;
      oduc5_frames++;
      if (longer)
        long_frames++;
    endfunction

    // Start cycles and lengths of the coming frames
    function void next_frames(int count, ref longint starts [$], ref int lengths [$]);
      int     remainder;
      longint start;
      int     length;

      starts.delete();
      lengths.delete();
      remainder = frame_remainder;
      start     = core_cycle + (frame_position == 0 ? 0 : frame_length - frame_position);
      length    = frame_length;
      if (frame_position != 0)
        length = oduc5_timing ? oduc5_length(remainder) : frame_length;
      for (int i = 0; i < count; i++) begin
        starts.push_back(start);
        lengths.push_back(length);
        start += length;
        length = oduc5_timing ? oduc5_length(remainder) : frame_length;
      end
    endfunction

    // The frames driven hold the ODUC5 ratio to within one frame
    function void check_frame_timing();
      int expected;

      if (!oduc5_timing)
        return;
      expected = (oduc5_frames * (ODUC5_TENTHS % 10) + 5) / 10;
      $display("FRAMES %0d ODUC5 frames, %0d of them %0d cycles long", oduc5_frames, long_frames, ODUC5_TENTHS / 10 + 1);
      if (long_frames < expected - 1 || long_frames > expected + 1)
        fail($sformatf("%0d long frames in %0d, about %0d expected", long_frames, oduc5_frames, expected));
    endfunction

    // Four overhead words per frame; the frame start word may carry payload
    function void set_frame(int length, bit fs_payload);
      frame_length = length;
      frame_overhead = new[length];
      foreach (frame_overhead[i])
        frame_overhead[i] = 1'b0;
      frame_overhead[0]              = !fs_payload;
      frame_overhead[length / 4]     = 1'b1;
      frame_overhead[length / 4 + 1] = 1'b1;
      frame_overhead[length / 2]     = 1'b1;
      frame_overhead[3 * length / 4] = 1'b1;
      payload_words = 0;
      foreach (frame_overhead[i])
        if (!frame_overhead[i])
          payload_words++;
    endfunction

    // ========================================================================
    // Framer timing generator
    // ========================================================================

    int frame_position = 0;
    int payload_count  = 0;
    int frames_started = 0;
    longint frame_log [$];
    bit history_fs      [HISTORY];
    bit history_payload [HISTORY];
    int history_word    [HISTORY];

    function void drive_framer();
      int slot;

      slot    = int'(core_cycle % HISTORY);
      vif.frm_fs  = (frame_position == 0);
      vif.frm_pld = !frame_overhead[frame_position];
      if (vif.frm_fs) begin
        payload_count = 0;
        frames_started++;
        if (frame_log.size() == 0)
          frame_log.push_back(core_cycle);
      end
      history_fs[slot]      = vif.frm_fs;
      history_payload[slot] = vif.frm_pld;
      history_word[slot]    = payload_count;
      if (vif.frm_pld)
        payload_count++;
      frame_position = (frame_position + 1) % frame_length;
      if (frame_position == 0) begin
        if (payload_count != payload_words)
          fail($sformatf("bench framer gave %0d payload words in a frame, %0d intended", payload_count, payload_words));
        frame_log.push_back(core_cycle + 1);
        if (oduc5_timing)
          next_oduc5_frame();
      end
    endfunction

    // ========================================================================
    // Framer output scoreboard
    // ========================================================================

    bit frame_open  = 1'b0;
    bit frame_check = 1'b0;
    int frame_count_value [PORTS];
    int frame_accumulator [PORTS];
    int frame_seen        [PORTS];
    int frame_data        [PORTS];
    bit frame_strict      [PORTS];
    int frames_checked = 0;

    // After a replacement word a port carries no client data until the
    // first carried frame of its start-up, the first frame with a count
    // after one without
    bit     awaiting_carried [PORTS];
    bit     zero_count_seen  [PORTS];
    bit     first_carried    [PORTS];
    int     carried_frames   [PORTS];
    int     last_count       [PORTS];
    longint carried_third    [PORTS];
    int     carried_count    [PORTS];

    function void expect_startup(int port);
      awaiting_carried[port] = 1'b1;
      zero_count_seen[port]  = 1'b0;
    endfunction

    // Blocks per cycle at line rate, 15 in a marker codeword and 20 in the
    // others, one codeword per 50 cycles
    function real client_blocks_per_cycle(int port);
      return real'(20 * marker_spacing[port] - 5) / real'(50 * marker_spacing[port]);
    endfunction

    // The first carried count is floor(Wm + 1/2) of the frame from F1 to
    // F2, whose blocks are all discarded and count two words, or three for
    // every 128th, so 257 words in 128 blocks, clipped to the opportunities.
    // Even with each codeword's blocks at a single edge the mean over the
    // frame's ends stays within 10 words of the client's rate, so the
    // tolerance is 12 words.
    function void check_carried_count(int port, int count);
      int expected;

      expected = int'(real'(BLOCK_BITS) / 128.0 * client_blocks_per_cycle(port) * real'(frame_length));
      if (expected > opportunities[port])
        expected = opportunities[port];
      report::note($sformatf("port %0d: first carried frame, C = %0d, %0d expected at the client's rate", port, count, expected));
      if (count < expected - COUNT_TOLERANCE || count > expected + COUNT_TOLERANCE)
        fail($sformatf("port %0d: first carried frame has C = %0d, the client offers about %0d words a frame", port, count, expected));
    endfunction

    function void close_frame();
      if (frame_open && frame_check) begin
        frames_checked++;
        for (int p = 0; p < PORTS; p++) begin
          if (frame_seen[p] != opportunities[p])
            fail($sformatf("port %0d: %0d opportunities in a frame, the calendar gives %0d", p, frame_seen[p], opportunities[p]));
          if (frame_data[p] > frame_count_value[p])
            fail($sformatf("port %0d: %0d data quarters in a frame with C = %0d", p, frame_data[p], frame_count_value[p]));
          if (frame_strict[p] && frame_data[p] != frame_count_value[p])
            fail($sformatf("port %0d: %0d data quarters in a frame, frm_count announced %0d", p, frame_data[p], frame_count_value[p]));
        end
      end
      frame_open = 1'b0;
    endfunction

    function void open_frame();
      frame_open  = 1'b1;
      frame_check = core_active && vif.frm_count_valid && !calendar_transition && gmp_skip == 0;
      if (gmp_skip > 0 && core_active)
        gmp_skip--;
      for (int p = 0; p < PORTS; p++) begin
        frame_count_value[p] = int'(vif.frm_count[16 * p +: 14]);
        frame_accumulator[p] = 0;
        frame_seen[p]        = 0;
        frame_data[p]        = 0;
        frame_strict[p]      = ports[p].strict && frame_check;
        first_carried[p]     = 1'b0;
        if (vif.frm_count_valid) begin
          last_count[p] = frame_count_value[p];
          if (awaiting_carried[p] && frame_count_value[p] == 0)
            zero_count_seen[p] = 1'b1;
          if (awaiting_carried[p] && zero_count_seen[p] && frame_count_value[p] != 0 && !calendar_transition) begin
            awaiting_carried[p] = 1'b0;
            first_carried[p]    = 1'b1;
            carried_frames[p]++;
            carried_third[p] = core_cycle - FRAMER_DELAY;
            carried_count[p] = frame_count_value[p];
            check_carried_count(p, frame_count_value[p]);
            if (observed_third[p] < 0) begin
              observed_third[p] = core_cycle - FRAMER_DELAY;
              first_count[p]    = frame_count_value[p];
            end
          end
        end
        if (vif.frm_count_valid && vif.frm_count[16 * p + 14 +: 2] != 2'b00)
          fail($sformatf("frm_count bits %0d and %0d not zero", 16 * p + 15, 16 * p + 14));
        if (frame_check && frame_count_value[p] > opportunities[p])
          fail($sformatf("port %0d: C = %0d above its %0d opportunities", p, frame_count_value[p], opportunities[p]));
      end
    endfunction

    // Output seen at this falling edge belongs to the inputs driven eleven
    // falling edges before (sampled one edge later, plus ten cycles)
    function void score_output();
      int           slot;
      int           owner;
      int           word_number;
      bit           data_slot;
      logic [127:0] quarter;
      int           owners_in_word [PORTS];

      if (core_cycle < HISTORY)
        return;
      slot = int'((core_cycle - FRAMER_DELAY) % HISTORY);

      if (core_down) begin
        if (vif.frm_data != '0 || vif.frm_dv != '0 || vif.frm_count_valid)
          fail("framer outputs not idle during core reset");
        frame_open = 1'b0;
        return;
      end

      if (vif.frm_count_valid && !history_fs[slot])
        fail("frm_count_valid without frm_fs ten cycles before");
      if (history_fs[slot]) begin
        close_frame();
        if (core_active && !vif.frm_count_valid)
          fail("no frm_count_valid with the frame start word");
        open_frame();
      end

      if (!history_payload[slot]) begin
        if (vif.frm_data != '0 || vif.frm_dv != '0)
          fail("non-payload word carries data");
        return;
      end

      for (int p = 0; p < PORTS; p++)
        owners_in_word[p] = 0;
      word_number = history_word[slot];
      for (int q = 0; q < 4; q++) begin
        quarter = vif.frm_data[128 * q +: 128];
        owner   = slot_owner((4 * word_number + q) % SLOTS);
        if (owner < 0) begin
          if (vif.frm_dv[q])
            fail($sformatf("frm_dv[%0d] set on unowned slot %0d", q, (4 * word_number + q) % SLOTS));
          continue;
        end
        owners_in_word[owner]++;
        if (owners_in_word[owner] > 1)
          fail($sformatf("port %0d owns two quarters of one framer word", owner));

        // GMP: i-th opportunity is data when the accumulator reaches P
        if (frame_open) begin
          frame_seen[owner]++;
          frame_accumulator[owner] += frame_count_value[owner];
          data_slot = frame_accumulator[owner] >= opportunities[owner];
          if (data_slot)
            frame_accumulator[owner] -= opportunities[owner];
          if (frame_check) begin
            if (!data_slot && (vif.frm_dv[q] || quarter != '0))
              fail($sformatf("port %0d: quarter %0d of payload word %0d should be stuff", owner, q, word_number));
            if (data_slot && !vif.frm_dv[q] && quarter != REPLACEMENT)
              fail($sformatf("port %0d: data opportunity in payload word %0d carries neither data nor replacement", owner, word_number));
          end
        end

        if (vif.frm_dv[q]) begin
          frame_data[owner]++;
          if (!port_enabled[owner])
            fail($sformatf("port %0d: data while disabled", owner));
          if (awaiting_carried[owner])
            fail($sformatf("port %0d: client data before the first carried frame of a start-up", owner));
          ports[owner].receive_word(quarter);
        end else if (quarter == REPLACEMENT) begin
          ports[owner].replacement_seen++;
          ports[owner].restart_pending       = 1'b1;
          ports[owner].matched_since_restart = 0;
          if (ports[owner].strict) begin
            fail($sformatf("port %0d: replacement signal in steady state", owner));
            ports[owner].set_disturbed();
            frame_strict[owner] = 1'b0;
          end
          if (first_carried[owner]) begin
            fail($sformatf("port %0d: replacement signal in the first carried frame", owner));
            first_carried[owner] = 1'b0;
          end
          if (!awaiting_carried[owner])
            expect_startup(owner);
        end else if (quarter != '0) begin
          fail($sformatf("port %0d: quarter without frm_dv is neither stuff nor replacement", owner));
        end
      end
    endfunction

    // ========================================================================
    // Core clock process
    // ========================================================================

    realtime last_core_edge = 0;
    realtime core_period    = 0;

    // Inputs change on the falling edge, half a cycle from the design's edge
    task clock_process();
      logic [127:0] data;
      logic [3:0]   valid;

      forever begin
        @(negedge vif.core_clk_out);
        if (last_core_edge > 0)
          core_period = $realtime - last_core_edge;
        last_core_edge = $realtime;
        if (traffic_on) begin
          report::cycle = core_cycle;
          score_output();
          drive_framer();
          ports[0].drive(core_cycle, data, valid);
          vif.client0_data  = data;
          vif.client0_valid = valid;
          ports[1].drive(core_cycle, data, valid);
          vif.client1_data  = data;
          vif.client1_valid = valid;
          ports[2].drive(core_cycle, data, valid);
          vif.client2_data  = data;
          vif.client2_valid = valid;
          ports[3].drive(core_cycle, data, valid);
          vif.client3_data  = data;
          vif.client3_valid = valid;
          -> vif.drive;
          core_cycle++;
        end
      end
    endtask

    // ========================================================================
    // Configuration tasks
    // ========================================================================

    function logic [31:0] calendar_row(logic [2:0] calendar [SLOTS], int row);
      logic [31:0] value;

      value = '0;
      for (int i = 0; i < 8; i++)
        if (8 * row + i < SLOTS)
          value[4 * i +: 4] = {calendar[8 * row + i][2], 1'b0, calendar[8 * row + i][1:0]};
      return value;
    endfunction

    task write_calendar(logic [2:0] calendar [SLOTS]);
      for (int r = 0; r < 13; r++)
        apb.write(calendar_reg(r), calendar_row(calendar, r));
    endtask

    task check_calendar(logic [2:0] calendar [SLOTS], bit applied, string what);
      for (int r = 0; r < 13; r++)
        apb.check(applied ? calendar_applied_reg(r) : calendar_reg(r), calendar_row(calendar, r), what);
    endtask

    task write_port(int port);
      apb.write(port_reg(port, MARKER), 32'(marker_spacing[port]));
      apb.write(port_reg(port, LOCK), 32'(lock_setting[port]));
      apb.write(port_reg(port, STORE), 32'(store_setting[port]));
      apb.write(port_reg(port, CTRL), 32'(port_enabled[port]));
    endtask

    task check_port_applied(int port, string what);
      apb.check(applied_reg(port, CTRL), 32'(port_enabled[port]), what);
      apb.check(applied_reg(port, MARKER), 32'(marker_spacing[port]), what);
      apb.check(applied_reg(port, LOCK), 32'(lock_setting[port]), what);
      apb.check(applied_reg(port, STORE), 32'(store_setting[port]), what);
    endtask

    // Every port group and the calendar in one apply
    task configure();
      for (int p = 0; p < PORTS; p++)
        write_port(p);
      write_calendar(calendar_now);
      apb.write(REG_APPLY, 32'h1F);
      apb.wait_status(2, 1'b0, 2000.0, "apply_busy to clear");
    endtask

    task check_events(int port, logic [5:0] expected, logic [5:0] mask, string what);
      logic [31:0] value;

      apb.read(status_reg(port, EVENTS), value);
      if ((value[5:0] & mask) !== (expected & mask))
        fail($sformatf("%s: port %0d events %06b, expected %06b under mask %06b", what, port, value[5:0], expected, mask));
    endtask

    // Each clear crosses to the core like a snapshot, one at a time
    task clear_events(int mask, logic [5:0] events = 6'h3F);
      for (int p = 0; p < PORTS; p++)
        if (mask[p]) begin
          apb.write(status_reg(p, EVENTS), 32'(events));
          apb.wait_status(3, 1'b0, 2000.0, "event clear to finish");
        end
    endtask

    task check_running(int mask, string what);
      logic [31:0] value;

      apb.snapshot();
      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p])
          continue;
        apb.read(status_reg(p, STATE), value);
        if (value[5:0] !== 6'h3F)
          fail($sformatf("%s: port %0d state %08h, expected lanes locked, aligned and client ok", what, p, value));
      end
    endtask

    // ========================================================================
    // Run control
    // ========================================================================

    task wait_cycles(int cycles);
      longint target;

      target = core_cycle + cycles;
      while (core_cycle < target)
        #50;
    endtask

    task wait_frames(int frames);
      int target;

      target = frames_started + frames;
      while (frames_started < target)
        #50;
    endtask

    // Every listed port delivers the given number of words after its last restart
    task wait_traffic(int mask, int words, int timeout_cycles, string what);
      longint limit;
      bit     done;

      limit = core_cycle + timeout_cycles;
      forever begin
        done = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (mask[p] && ports[p].matched_since_restart < words)
            done = 1'b0;
        if (done)
          return;
        if (core_cycle > limit) begin
          for (int p = 0; p < PORTS; p++)
            if (mask[p] && ports[p].matched_since_restart < words)
              fail($sformatf("%s: port %0d delivered %0d words in time, %0d needed", what, p, ports[p].matched_since_restart, words));
          return;
        end
        #100;
      end
    endtask

    // A start-up sets no store event. Once traffic is back, the store events
    // left by a disturbance are cleared and must stay clear for a frame;
    // checks are strict from then on.
    task wait_settled(int mask, string what);
      wait_traffic(mask, 300, 12000, what);
      clear_events(mask, 6'h0C);
      wait_frames(1);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          check_events(p, 6'h00, 6'h0C, what);
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          ports[p].set_steady();
    endtask

    task set_disturbed(int mask);
      for (int p = 0; p < PORTS; p++)
        if (mask[p]) begin
          ports[p].set_disturbed();
          frame_strict[p] = 1'b0;
        end
    endtask

    task restart_all();
      for (int p = 0; p < PORTS; p++) begin
        ports[p].expect_restart();
        expect_startup(p);
      end
    endtask

    // The frame that a reset or a calendar change cuts is left unchecked
    function void stop_gmp_check();
      core_active = 1'b0;
      frame_check = 1'b0;
    endfunction

    task core_reset_assert();
      @(negedge vif.ref_clk);
      stop_gmp_check();
      vif.core_rst_n  = 1'b0;
      -> vif.drive;
      #15;
      core_down = 1'b1;
      restart_all();
    endtask

    task core_reset_release();
      #(10 * ref_period);
      @(negedge vif.ref_clk);
      core_down  = 1'b0;
      vif.core_rst_n = 1'b1;
      -> vif.drive;
    endtask

    task core_ready_then_active();
      apb.wait_status(1, 1'b1, 5000.0, "core_ready");
      core_active = 1'b1;
      gmp_skip    = 2;
    endtask

    task check_tail(int mask);
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          ports[p].check_tail(core_cycle - 3 * frame_length - 1500);
    endtask

    function void summary();
      for (int p = 0; p < PORTS; p++)
        if (ports[p] != null)
          ports[p].summary();
      $display("frames checked %0d, core cycles %0d", frames_checked, core_cycle);
    endfunction

    task finish_run();
      check_frame_timing();
      summary();
      if (report::errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", report::errors);
      $finish;
    endtask

    // ========================================================================
    // Set-up shared by every run
    // ========================================================================

    task default_setup();
      int share [PORTS];

      code = new();
      for (int p = 0; p < PORTS; p++) begin
        ports[p] = new(p, code);
        marker_spacing[p] = 13;
        lock_setting[p]   = 8'h41;
        store_setting[p]  = 14'h3010;
        port_enabled[p]   = 1'b1;
        share[p]          = 22;
      end
      make_calendar(share, calendar_now);
      calendar_next = calendar_now;
      set_frame(256 + 4 * $urandom_range(16), $urandom_range(1) == 1);
    endtask

    task start_traffic();
      for (int p = 0; p < PORTS; p++) begin
        ports[p].marker_spacing = marker_spacing[p];
        ports[p].start_lanes();
      end
      count_opportunities();
      if (!calendar_legal(calendar_now))
        fail("bench calendar is not legal");
      for (int p = 0; p < PORTS; p++)
        expect_startup(p);
      traffic_on = 1'b1;
    endtask

    task power_up();
      vif.core_rst_n = 1'b0;
      -> vif.drive;
      vif.presetn    = 1'b0;
      -> vif.drive;
      #200;
      @(negedge vif.ref_clk);
      vif.core_rst_n = 1'b1;
      -> vif.drive;
      @(negedge vif.pclk);
      vif.presetn = 1'b1;
      -> vif.drive;
      apb.wait_status(0, 1'b1, 5000.0, "PLL lock");
      apb.wait_status(1, 1'b1, 5000.0, "core_ready");
      apb.check(REG_ID, ID_VALUE, "ID");
    endtask

    // Every port in the mask carries every block from the first carried one
    // of its start-up, and a normal start-up sets no event
    task bring_up(int mask, int clear_mask);
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          ports[p].set_steady();
      power_up();
      configure();
      core_active = 1'b1;
      gmp_skip    = 2;
      for (int p = 0; p < PORTS; p++)
        if (rise_phase[p] >= 0)
          place_rise(p, core_cycle + 10);
      wait_traffic(mask, 100, 12000, "start-up");
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          check_events(p, 6'h00, 6'h3F, "start-up");
      clear_events(clear_mask & ~mask);
      report::note($sformatf("steady at cycle %0d", core_cycle));
    endtask

    // ========================================================================
    // Client rise against the frame
    // ========================================================================

    // A placed port's lanes stay silent until a start cycle chosen so that
    // its client rises the given number of cycles ahead of a frame start.
    // The start-up frame of 1,236 cycles can be chosen as well: 0 for none,
    // 1 for the frame from F1 to F2, 2 for the frame from F2 to F3 and -1
    // for the first frames that come.
    int     rise_phase     [PORTS] = '{-1, -1, -1, -1};
    int     long_frame     [PORTS] = '{-1, -1, -1, -1};
    int     placed_phase   [PORTS];
    longint planned_third  [PORTS];
    longint planned_fourth [PORTS];
    longint observed_third [PORTS] = '{-1, -1, -1, -1};
    int     first_count    [PORTS];
    int     third_fill     [PORTS] = '{-1, -1, -1, -1};
    int     fourth_fill    [PORTS] = '{-1, -1, -1, -1};
    int     third_offset   [PORTS];
    int     fourth_offset  [PORTS];

    localparam longint SILENT = 64'h7FFF_FFFF_FFFF;

    // With lock_good at 1 each lane locks on its first marker and is paired
    // on the second, and the client rises when the last lane has delivered
    // its second marker
    function longint predicted_rise(int port, longint start);
      longint latest;
      longint arrival;
      int     word;

      latest = 0;
      for (int k = 0; k < 4; k++) begin
        word    = (ports[port].lane_prepend[k] + marker_spacing[port] * LANE_BITS + 63) / 32;
        arrival = ports[port].word_cycle(k, start, word);
        if (arrival > latest)
          latest = arrival;
      end
      return latest + RISE_LATENCY;
    endfunction

    // The hunt needs a whole lane word ahead of the first marker
    function void hold_lanes(int port);
      int shortest;

      shortest = ports[port].lane_prepend[0];
      for (int k = 1; k < 4; k++)
        if (ports[port].lane_prepend[k] < shortest)
          shortest = ports[port].lane_prepend[k];
      if (shortest < 64)
        for (int k = 0; k < 4; k++)
          ports[port].lane_prepend[k] += 64;
      ports[port].stall_lanes = 4'hF;
      ports[port].stall_first = 0;
      ports[port].stall_end   = SILENT;
    endfunction

    function void place_rise(int port, longint earliest);
      longint starts [$];
      int     lengths [$];
      longint target;
      longint start;
      longint rise;
      int     first;

      next_frames(24, starts, lengths);
      for (int i = 0; i + 4 < starts.size(); i++) begin
        target = starts[i] - rise_phase[port];
        start  = target - (predicted_rise(port, earliest) - earliest);
        if (start < earliest)
          continue;
        while (start > earliest && predicted_rise(port, start) > target)
          start--;
        while (predicted_rise(port, start + 1) <= target)
          start++;
        rise  = predicted_rise(port, start);
        first = (rise + BLOCK_LATENCY <= starts[i]) ? i : i + 1;
        if (long_frame[port] == 0 && (lengths[first] != ODUC5_TENTHS / 10 || lengths[first + 1] != ODUC5_TENTHS / 10))
          continue;
        if (long_frame[port] == 1 && lengths[first] == ODUC5_TENTHS / 10)
          continue;
        if (long_frame[port] == 2 && lengths[first + 1] == ODUC5_TENTHS / 10)
          continue;
        ports[port].stall_end = start;
        placed_phase[port]    = int'(starts[i] - rise);
        planned_third[port]   = starts[first + 2];
        planned_fourth[port]  = starts[first + 3];
        report::note($sformatf("port %0d: lanes from cycle %0d, rise planned at cycle %0d, %0d ahead of the frame start at %0d, F3 at %0d",
                               port, start, rise, placed_phase[port], starts[i], planned_third[port]));
        return;
      end
      fail($sformatf("port %0d: no frame start for a rise %0d cycles ahead", port, rise_phase[port]));
    endfunction

    // The write starts on the pclk falling edge that puts the snapshot at
    // the given cycle or just after it
    task snapshot_after(longint cycle, output longint taken);
      realtime ending;
      longint  edge_cycle;

      do begin
        @(negedge vif.pclk);
        ending     = $realtime + 1.5 * pclk_period;
        edge_cycle = core_cycle - 1 + longint'($ceil((ending - last_core_edge - core_period / 2.0) / core_period));
      end while (edge_cycle + SNAPSHOT_LATENCY < cycle);
      taken = edge_cycle + SNAPSHOT_LATENCY;
      apb.write(REG_SNAPSHOT, 32'h1, 1'b1);
      apb.wait_status(3, 1'b0, 2000.0, "snapshot_busy to clear");
    endtask

    // Store fill of the placed ports at their F3 and F4
    task read_start_fills(int mask);
      longint times [$];
      longint taken;
      logic [31:0] value;

      for (int p = 0; p < PORTS; p++)
        if (mask[p]) begin
          times.push_back(planned_third[p]);
          times.push_back(planned_fourth[p]);
        end
      times.sort();
      times = times.unique();
      foreach (times[t]) begin
        snapshot_after(times[t], taken);
        for (int p = 0; p < PORTS; p++) begin
          if (!mask[p] || (times[t] != planned_third[p] && times[t] != planned_fourth[p]))
            continue;
          apb.read(status_reg(p, STATE), value);
          if (times[t] == planned_third[p]) begin
            third_fill[p]   = int'(value[14:8]);
            third_offset[p] = int'(taken - times[t]);
          end else begin
            fourth_fill[p]   = int'(value[14:8]);
            fourth_offset[p] = int'(taken - times[t]);
          end
        end
      end
    endtask

    // One line per placed port, read by the frame sweep
    task report_start(int mask, string kind);
      logic [31:0] value;
      int          third;
      int          f1;
      int          f2;
      string       fills;

      apb.snapshot();
      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p])
          continue;
        apb.read(status_reg(p, EVENTS), value);
        third = -1;
        foreach (frame_log[i])
          if (frame_log[i] == observed_third[p])
            third = i;
        f1 = (third >= 2) ? int'(frame_log[third - 1] - frame_log[third - 2]) : 0;
        f2 = (third >= 2) ? int'(frame_log[third] - frame_log[third - 1]) : 0;
        if (observed_third[p] == planned_third[p] && third_fill[p] >= 0)
          fills = $sformatf("fill %0d at F3+%0d and %0d at F4+%0d", third_fill[p], third_offset[p], fourth_fill[p], fourth_offset[p]);
        else
          fills = $sformatf("fill not seen, F3 at cycle %0d and %0d planned", observed_third[p], planned_third[p]);
        $display("%s port %0d: %0d slots, rise %0d cycles ahead of a frame start, frames of %0d and %0d, first carried C %0d, %s, events %06b",
                 kind, p, owned_slots(p), placed_phase[p], f1, f2, first_count[p], fills, value[5:0]);
      end
    endtask

    function int owned_slots(int port);
      int owned;

      owned = 0;
      for (int s = 0; s < SLOTS; s++)
        if (calendar_now[s][2] && calendar_now[s][1:0] == 2'(port))
          owned++;
      return owned;
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    task run_workload();
      int     share [PORTS];
      real    rate;
      real    lowest;
      longint start_cycle;
      longint end_cycle;
      longint start_words [PORTS];
      longint end_words [PORTS];

      report::figure = "client_gbps";
      default_setup();
      marker_spacing[1] = 16;
      marker_spacing[3] = 16;
      share = '{22, 21, 22, 21};
      make_calendar(share, calendar_now);
      calendar_next = calendar_now;
      set_frame_oduc5(2 * $urandom_range(4));

      // A rise 160 cycles ahead of a frame start makes that start F1, so
      // the start-up takes the fewest frames
      for (int p = 0; p < PORTS; p++) begin
        rise_phase[p] = 160;
        hold_lanes(p);
      end
      start_traffic();
      bring_up(4'hF, 4'hF);

      start_cycle = core_cycle;
      for (int p = 0; p < PORTS; p++) begin
        start_words[p] = ports[p].valid_words();
        ports[p].measuring = 1'b1;
      end
      wait_frames(3);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        check_events(p, 6'h00, 6'h3F, "workload");
      check_running(4'hF, "workload");
      check_tail(4'hF);

      // 4 lanes x 32 bits x valid fraction x 1.0625 GHz, as applied, over
      // whole periods of the lanes' 40-cycle valid pattern
      while ((core_cycle - start_cycle) % 40 != 0)
        @(vif.drive);
      for (int p = 0; p < PORTS; p++)
        end_words[p] = ports[p].valid_words();
      end_cycle = core_cycle;
      lowest = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        rate = real'(end_words[p] - start_words[p]) * 32.0 * CORE_GHZ / real'(end_cycle - start_cycle);
        if (ports[p].lost_after_steady != 0 || ports[p].error_blocks != 0)
          rate = 0.0;
        $display("port %0d line rate %.2f Gb/s, %0d words lost", p, rate, ports[p].lost_after_steady);
        if (rate < lowest)
          lowest = rate;
      end
      if (report::errors != 0)
        lowest = 0.0;
      $display("FIGURE client_gbps %.2f", lowest);
    endtask

    // ========================================================================
    // Decoder cases from the reference model
    // ========================================================================

    localparam string CASE_FILE = "tests/cases/rs_marker_errors.hex";

    function void split(string line, ref string tokens [$]);
      int start;

      tokens.delete();
      start = 0;
      for (int i = 0; i <= line.len(); i++) begin
        if (i == line.len() || line.getc(i) == " " || line.getc(i) == "\n" || line.getc(i) == "\r") begin
          if (i > start)
            tokens.push_back(line.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    // Each case is decoded here first and must give the file's result; the
    // received codewords then go to the ports, marker ones at marker positions
    function int load_cases();
      int          file;
      string       line;
      string       tokens [$];
      codeword_t   cases [$];
      codeword_t   received;
      codeword_t   corrected;
      bit          expected_section;
      int          rank;
      int          markers;
      int          normals;
      int          result;
      int          errors;
      bit          marker;
      logic [319:0] marker_bits;

      file = $fopen(CASE_FILE, "r");
      if (file == 0) begin
        report::note($sformatf("%s not found, generated codewords only", CASE_FILE));
        return 0;
      end
      expected_section = 1'b0;
      rank    = 0;
      markers = 0;
      normals = 0;
      while ($fgets(line, file) > 0) begin
        if (line.len() >= 11 && line.substr(0, 10) == "// expected") begin
          expected_section = 1'b1;
          continue;
        end
        if (line.len() < 2 || line.substr(0, 1) == "//")
          continue;
        split(line, tokens);
        if (!expected_section) begin
          if (tokens.size() != CODEWORD_SYMBOLS) begin
            fail($sformatf("%s: codeword line with %0d symbols", CASE_FILE, tokens.size()));
            continue;
          end
          foreach (tokens[j])
            received[j] = 10'(tokens[j].atohex());
          cases.push_back(received);
          continue;
        end

        // index marker uncorrectable errors sent m0 m1 m2 m3 {position magnitude}
        if (tokens.size() < 9 || rank >= cases.size() || tokens[0].atoi() != rank) begin
          fail($sformatf("%s: expected line %0d unreadable", CASE_FILE, rank));
          break;
        end
        marker    = tokens[1].atoi() == 1;
        errors    = tokens[3].atoi();
        corrected = cases[rank];
        result    = code.decode(corrected);
        if (tokens[2].atoi() == 1) begin
          if (result >= 0)
            fail($sformatf("%s case %0d: bench decoder corrects %0d symbols, file says uncorrectable", CASE_FILE, rank, result));
        end else if (result != errors || tokens.size() != 9 + 2 * errors) begin
          fail($sformatf("%s case %0d: bench decoder corrects %0d symbols, file says %0d", CASE_FILE, rank, result, errors));
        end else begin
          for (int e = 0; e < errors; e++)
            if ((cases[rank][tokens[9 + 2 * e].atoi()] ^ corrected[tokens[9 + 2 * e].atoi()]) != 10'(tokens[10 + 2 * e].atohex()))
              fail($sformatf("%s case %0d: correction at symbol %s differs", CASE_FILE, rank, tokens[9 + 2 * e]));
          if (marker)
            for (int l = 0; l < 4; l++) begin
              marker_bits = {256'h0, LANE_MARKER[l]};
              for (int i = 0; i < 32; i++)
                if (corrected[4 * i + l] != marker_bits[10 * i +: 10])
                  fail($sformatf("%s case %0d: marker group differs at symbol %0d", CASE_FILE, rank, 4 * i + l));
            end
        end

        if (marker) begin
          ports[markers % PORTS].case_marker.push_back(cases[rank]);
          markers++;
        end else begin
          ports[normals % PORTS].case_normal.push_back(cases[rank]);
          normals++;
        end
        rank++;
      end
      $fclose(file);
      if (rank != cases.size())
        fail($sformatf("%s: %0d codewords, %0d expected lines", CASE_FILE, cases.size(), rank));
      report::note($sformatf("%s: %0d marker and %0d other codewords checked and queued", CASE_FILE, markers, normals));
      return rank;
    endfunction

    function bit cases_pending();
      for (int p = 0; p < PORTS; p++)
        if (ports[p].case_marker.size() > 0 || ports[p].case_normal.size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    task run_errors();
      logic [31:0] corrected_before     [PORTS];
      logic [31:0] uncorrectable_before [PORTS];
      logic [31:0] symbols_before       [PORTS];
      logic [31:0] value;

      // The case codewords hold FILL words with content 0, like inserted ones
      default_setup();
      for (int p = 0; p < PORTS; p++)
        ports[p].fill_tags = 1'b0;
      start_traffic();
      bring_up(4'hF, 4'hF);
      for (int p = 0; p < PORTS; p++) begin
        apb.read(status_reg(p, CORRECTED), corrected_before[p]);
        apb.read(status_reg(p, UNCORRECTABLE), uncorrectable_before[p]);
        apb.read(status_reg(p, SYMBOLS), symbols_before[p]);
        if (corrected_before[p] != 0 || uncorrectable_before[p] != 0 || symbols_before[p] != 0)
          fail($sformatf("port %0d: counters %0d, %0d and %0d before any error was sent", p,
                         corrected_before[p], uncorrectable_before[p], symbols_before[p]));
      end

      // Only the blocks of uncorrectable codewords may go missing
      void'(load_cases());
      for (int p = 0; p < PORTS; p++)
        ports[p].error_injection = 1'b1;
      wait_cycles(1300);
      while (cases_pending() || fewest_uncorrectable() < 17)
        wait_cycles(100);
      for (int p = 0; p < PORTS; p++)
        ports[p].error_injection = 1'b0;
      wait_cycles(800);

      apb.snapshot();
      for (int p = 0; p < PORTS; p++) begin
        $display("port %0d injected: %0d corrected codewords (%0d with seven errors, %0d marker codewords), %0d symbols, %0d uncorrectable",
                 p, ports[p].injected_corrected, ports[p].injected_seven, ports[p].injected_marker,
                 ports[p].injected_symbols, ports[p].injected_uncorrectable);
        apb.read(status_reg(p, CORRECTED), value);
        if (value - corrected_before[p] != 32'(ports[p].injected_corrected))
          fail($sformatf("port %0d: corrected codeword count rose by %0d, %0d injected", p, value - corrected_before[p], ports[p].injected_corrected));
        apb.read(status_reg(p, UNCORRECTABLE), value);
        if (value - uncorrectable_before[p] != 32'(ports[p].injected_uncorrectable))
          fail($sformatf("port %0d: uncorrectable count rose by %0d, %0d injected", p, value - uncorrectable_before[p], ports[p].injected_uncorrectable));
        apb.read(status_reg(p, SYMBOLS), value);
        if (value - symbols_before[p] != 32'(ports[p].injected_symbols))
          fail($sformatf("port %0d: corrected symbol count rose by %0d, %0d injected", p, value - symbols_before[p], ports[p].injected_symbols));
        check_events(p, ports[p].injected_uncorrectable > 0 ? 6'h10 : 6'h00, 6'h3F, "errors");
        if (ports[p].injected_seven == 0 || ports[p].injected_uncorrectable == 0 || ports[p].injected_marker == 0)
          fail($sformatf("port %0d: too few seven-error, eight-error or marker codewords drawn", p));
      end
      check_running(4'hF, "errors");
      check_tail(4'hF);

      // Core reset returns counters, events and client state to zero
      set_disturbed(4'hF);
      core_reset_assert();
      core_reset_release();
      core_ready_then_active();
      apb.snapshot();
      for (int p = 0; p < PORTS; p++) begin
        apb.check(status_reg(p, CORRECTED), 32'h0, "corrected codewords after core reset");
        apb.check(status_reg(p, UNCORRECTABLE), 32'h0, "uncorrectable codewords after core reset");
        apb.check(status_reg(p, SYMBOLS), 32'h0, "corrected symbols after core reset");
        apb.check(status_reg(p, EVENTS), 32'h0, "events after core reset");
        apb.read(status_reg(p, STATE), value);
        if (value[31:4] != 0)
          fail($sformatf("port %0d: state %08h right after core reset", p, value));
      end
    endtask

    // Each counter must pass 16, so that every one of its bits has changed
    function int fewest_uncorrectable();
      int fewest;

      fewest = ports[0].injected_uncorrectable;
      for (int p = 1; p < PORTS; p++)
        if (ports[p].injected_uncorrectable < fewest)
          fewest = ports[p].injected_uncorrectable;
      return fewest;
    endfunction

    // Lane 1 of the port lags, in the worst gap phase, while the other lanes
    // run 20 cycles apart from it
    function void set_skew(int port, real skew_ns, bit must_lock);
      int skew_bits;
      int base;
      int lag_phase;
      int target;
      int count;
      int cycle;

      marker_spacing[port] = 16;
      skew_bits = must_lock ? int'($ceil(skew_ns * LINE_BITS_PER_NS)) : int'($floor(skew_ns * LINE_BITS_PER_NS));
      base = 31;
      for (int k = 0; k < 4; k++) begin
        ports[port].lane_burst[k] = 1'b1;
        if (k != 1) begin
          ports[port].lane_prepend[k] = $urandom_range(31);
          if (ports[port].lane_prepend[k] < base)
            base = ports[port].lane_prepend[k];
        end
      end
      ports[port].lane_prepend[1] = base + skew_bits;

      target    = ports[port].lane_prepend[1] / 32;
      lag_phase = 0;
      for (int phase = 0; phase < 40; phase++) begin
        count = 0;
        cycle = 0;
        while (!((cycle + phase) % 40 < 33 && count == target)) begin
          if ((cycle + phase) % 40 < 33)
            count++;
          cycle++;
        end
        if ((cycle + phase) % 40 == 32)
          lag_phase = phase;
      end
      // The worst gap phase is 25 cycles on from the one that ends the
      // lagging lane's burst with its marker word. Runs at 295 ns with lag
      // shifts of 0, 5, 10 and 20 to 35 cycles and other-lane offsets of 0
      // to 30 raised the deskew fault only for shifts of 20 to 30, and the
      // first choice, a shift of 0, aligned; 290 ns aligned at every shift
      // tried from 20 to 35.
      lag_phase = (lag_phase + 25) % 40;
      for (int k = 0; k < 4; k++)
        ports[port].lane_phase[k] = (k == 1) ? lag_phase : (lag_phase + 20) % 40;
      report::note($sformatf("port %0d lane 1 lags by %0d bits (%.1f ns), valid phase %0d",
                             port, skew_bits, skew_bits / LINE_BITS_PER_NS, lag_phase));
    endfunction

    // Port 2 lags by 290 ns and must align, port 3 by 295 ns and must raise
    // the deskew fault
    task run_skew();
      default_setup();
      set_skew(2, 290.0, 1'b1);
      set_skew(3, 295.0, 1'b0);

      // Port 0 lane 3 lags by 250 ns with the spread valid pattern
      for (int k = 0; k < 3; k++)
        ports[0].lane_prepend[k] = $urandom_range(31);
      ports[0].lane_prepend[3] = 32 + int'($ceil(250.0 * LINE_BITS_PER_NS));
      start_traffic();

      bring_up(4'h7, 4'h7);
      wait_frames(5);
      apb.snapshot();
      check_events(2, 6'h00, 6'h03, "skew 290 ns");
      check_events(3, 6'h02, 6'h02, "skew 295 ns");
      for (int p = 0; p < 2; p++)
        check_events(p, 6'h00, 6'h3F, "skew");
      check_running(4'h7, "skew");
      check_tail(4'h7);
      if (ports[3].matched != 0)
        fail($sformatf("port 3 delivered %0d words beyond the deskew capacity", ports[3].matched));
      lock_loss_in_lag();

      // The lagging lane of port 2 stops while the others go on, so their
      // buffers overflow while the lanes are read
      set_disturbed(4'h4);
      ports[2].stall_lanes = 4'h2;
      ports[2].stall_first = core_cycle + 10;
      ports[2].stall_end   = core_cycle + 110;
      wait_cycles(600);
      apb.snapshot();
      check_events(2, 6'h02, 6'h03, "lane stopped while read");
    endtask

    // Port 0 loses lock on its three leading lanes at one marker. Lane 3
    // still sends the codewords before that marker codeword, which are read
    // while the client is no longer ok.
    task lock_loss_in_lag();
      logic [31:0] value;
      int          marker;

      set_disturbed(4'h1);
      lock_setting[0] = 8'h11;
      apb.write(port_reg(0, LOCK), 32'(lock_setting[0]));
      apb.apply(0);
      marker = ports[0].codeword_count / marker_spacing[0] + 2;
      ports[0].marker_garble       = '{marker};
      ports[0].marker_garble_lanes = '{4'h7};
      report::note($sformatf("port 0 loses marker %0d on lanes 0 to 2", marker));
      while (ports[0].codeword_count < marker * marker_spacing[0] + 3)
        #50;
      apb.write(REG_SNAPSHOT, 32'h1);
      if (ports[0].codeword_count > marker * marker_spacing[0] + 5)
        fail("bench: snapshot after the bad marker came too late");
      apb.wait_status(3, 1'b0, 2000.0, "snapshot_busy to clear");
      apb.read(status_reg(0, STATE), value);
      if (value[5:0] !== 6'b011000)
        fail($sformatf("port 0 state %08h after lock loss on lanes 0 to 2, lane 3 alone locked, still aligned and client not ok expected", value));
      check_events(0, 6'h01, 6'h01, "lock loss on lanes 0 to 2");
      report::note($sformatf("port 0 state %08h after the lock loss", value));
    endtask

    // Port 3 has fewer slots than its busy rate needs, so fill is deleted there
    task run_load_step();
      int share [PORTS];

      default_setup();
      share = '{25, 25, 25, 19};
      make_calendar(share, calendar_now);
      calendar_next = calendar_now;
      for (int p = 0; p < PORTS; p++) begin
        ports[p].traffic_mode = MODE_MAXIMUM;
        ports[p].maximum_gap  = (p == 3) ? 28 : 8;
      end

      // Port 1 lanes in bursts, all in one phase
      for (int k = 0; k < 4; k++) begin
        ports[1].lane_burst[k] = 1'b1;
        ports[1].lane_phase[k] = ports[1].lane_phase[0];
      end
      start_traffic();
      bring_up(4'hF, 4'hF);

      for (int step = 0; step < 4; step++) begin
        for (int p = 0; p < PORTS; p++) begin
          ports[p].traffic_mode = (step % 2 == 0) ? MODE_IDLE : MODE_MAXIMUM;
          wait_cycles(frame_length / 3 + $urandom_range(50));
        end
        wait_cycles(1500);
      end
      wait_cycles(1000);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        check_events(p, 6'h00, 6'h3F, "load step");
      check_running(4'hF, "load step");
      check_tail(4'hF);
    endtask

    // ========================================================================
    // Lane loss and start-up
    // ========================================================================

    function longint next_valid(int port, int lane, longint from_cycle);
      longint at;

      at = from_cycle;
      while (!ports[port].lane_valid_at(lane, at))
        at++;
      return at;
    endfunction

    task wait_until(longint target);
      while (core_cycle < target)
        #50;
    endtask

    function void check_state(int port, logic [31:0] value, logic [5:0] expected, string what);
      if (value[5:0] !== expected)
        fail($sformatf("%s: port %0d state %08h, lanes %04b, aligned %0d and client ok %0d expected",
                       what, port, value, expected[3:0], expected[4], expected[5]));
    endfunction

    task read_state(int port, logic [5:0] expected, string what);
      logic [31:0] value;

      apb.read(status_reg(port, STATE), value);
      check_state(port, value, expected, what);
    endtask

    // Each carried stream restarts once more and is strict from its first
    // word; the ports must be carried again within the limit
    task wait_carried(int mask, int carried_before [PORTS], longint limit, string what);
      bit done;

      forever begin
        done = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (mask[p] && (carried_frames[p] <= carried_before[p] || ports[p].matched_since_restart == 0))
            done = 1'b0;
        if (done)
          return;
        if (core_cycle > limit) begin
          for (int p = 0; p < PORTS; p++)
            if (mask[p] && (carried_frames[p] <= carried_before[p] || ports[p].matched_since_restart == 0))
              fail($sformatf("%s: port %0d not carried again by cycle %0d", what, p, limit));
          return;
        end
        #100;
      end
    endtask

    // Port 3 lane 1 sends no word for 256 cycles and must lose lock, while
    // port 0 lane 3 pauses for a gap of 192 cycles and must keep it. Port 1
    // pauses all its lanes for 185 cycles at a frame start, so that its
    // store runs empty and it starts up again without a loss of lock. Port
    // 2 meets three bad markers in a row on lane 0. Every port recovers
    // without a restart and is carried again from the first carried block
    // of its start-up.
    task run_lane_stop();
      int          carried_before [PORTS];
      int          carried_mask;
      int          replacement_before;
      int          marker;
      int          first_codeword;
      longint      stop_last;
      longint      gap_last;
      longint      resume_bit;
      longint      recovered_by;
      bit          recovered;

      default_setup();

      // A frame start follows port 1's pause once its blocks flow again
      set_frame_spread(640, 616);
      for (int p = 0; p < PORTS; p++)
        lock_setting[p] = 8'h32;

      // Every lane leads the stopped one by less than 40 words, and the
      // stopped lane's lead is too short to keep the store supplied
      for (int k = 0; k < 4; k++) begin
        ports[0].lane_prepend[k] = $urandom_range(32 * 8);
        ports[3].lane_prepend[k] = $urandom_range(32 * 8);
      end
      start_traffic();
      bring_up(4'hF, 4'hF);
      for (int p = 0; p < PORTS; p++)
        carried_before[p] = carried_frames[p];

      // Port 1: every lane pauses for 185 cycles right after a frame start
      set_disturbed(4'h2);
      while (frame_position != 8)
        @(vif.drive);
      ports[1].stall_lanes = 4'hF;
      ports[1].stall_first = core_cycle + 1;
      ports[1].stall_end   = core_cycle + 186;
      ports[1].steady_after_restart = 1'b1;

      // Port 0: lane 3 has a gap of exactly 192 cycles between two words
      set_disturbed(4'h1);
      gap_last = next_valid(0, 3, core_cycle);
      while (!ports[0].lane_valid_at(3, gap_last + TIMEOUT_NEVER))
        gap_last = next_valid(0, 3, gap_last + 1);
      ports[0].stall_lanes = 4'h8;
      ports[0].stall_first = gap_last + 1;
      ports[0].stall_end   = gap_last + TIMEOUT_NEVER;
      ports[0].steady_after_restart = 1'b1;
      replacement_before = ports[0].replacement_seen;

      // Port 3: lane 1 loses its words for 256 cycles
      set_disturbed(4'h8);
      stop_last = next_valid(3, 1, core_cycle + 20);
      ports[3].drop_lanes = 4'h2;
      ports[3].drop_first = stop_last + 1;
      ports[3].drop_end   = stop_last + TIMEOUT_ALWAYS + 1;
      ports[3].steady_after_restart = 1'b1;
      report::note($sformatf("port 0 lane 3 gap after cycle %0d, port 1 pause at cycle %0d, port 3 lane 1 stop after cycle %0d",
                             gap_last, ports[1].stall_first, stop_last));

      // Port 2: markers m and m + 1 bad on lane 0, then m + 2, the third
      marker = ports[2].codeword_count / marker_spacing[2] + 1;
      ports[2].marker_corrupt       = '{marker, marker + 1, marker + 2};
      ports[2].marker_corrupt_lanes = '{4'h1, 4'h1, 4'h1};
      ports[2].steady_after_restart = 1'b1;
      report::note($sformatf("port 2 lane 0 has bad markers %0d to %0d", marker, marker + 2));

      // Lock lost within 256 cycles of the last word, kept over 192
      wait_until(stop_last + TIMEOUT_ALWAYS + 40);
      apb.snapshot();
      // Whether a store runs empty before the timeout is left free
      read_state(3, 6'b001101, "256 cycles without a word on lane 1");
      check_events(3, 6'h01, 6'h3B, "256 cycles without a word on lane 1");
      read_state(0, 6'b111111, "gap of 192 cycles on lane 3");
      check_events(0, 6'h00, 6'h3B, "gap of 192 cycles on lane 3");
      expect_startup(3);
      clear_events(4'h8);

      // Aligned again within max(lock_good, 1) + 1 marker periods of the
      // words' return, plus the skew
      resume_bit   = 32 * ports[3].lane_resume_word[1] - ports[3].lane_prepend[1];
      recovered_by = ports[3].drop_end + ((lock_setting[3][3:0] > 1 ? lock_setting[3][3:0] : 1) + 1) * marker_spacing[3] * 50 + 200;
      recovered    = 1'b0;

      // Bad markers on port 2: locked after two, lost on the third
      snapshot_between_markers(4'h4, marker + 1);
      read_state(2, 6'h3F, "two bad markers of three");
      check_events(2, 6'h00, 6'h01, "two bad markers of three");
      set_disturbed(4'h4);

      // A clear is one pulse, so it cannot mask the loss that follows
      clear_events(4'h4, 6'h01);
      for (int step = 2; step <= 5; step++) begin
        snapshot_between_markers(4'h4, marker + step);
        case (step)
          2 : read_state(2, 6'b001110, "third bad marker in a row");
          3 : read_state(2, 6'b001110, "hunt hit on the first good marker");
          4 : read_state(2, 6'b001111, "lane locked on its second good marker");
          5 : read_state(2, 6'b111111, "lanes paired on the marker after lock");
        endcase
        if (step == 2) begin
          check_events(2, 6'h01, 6'h3F, "third bad marker in a row");
          expect_startup(2);
          clear_events(4'h4);
        end
        if (!recovered && core_cycle >= recovered_by) begin
          read_state(3, 6'h3F, "lane 1 back for its lock, pairing and skew");
          recovered = 1'b1;
        end
      end
      if (!recovered) begin
        wait_until(recovered_by);
        apb.snapshot();
        read_state(3, 6'h3F, "lane 1 back for its lock, pairing and skew");
      end

      // Carried again within four frame starts of port 2's pairing; port 0
      // starts up only if its store ran empty over the gap
      carried_mask = 4'hE;
      if (ports[0].replacement_seen > replacement_before) begin
        carried_mask[0] = 1'b1;
      end else begin
        ports[0].steady_after_restart = 1'b0;
        ports[0].set_steady();
      end
      wait_carried(carried_mask, carried_before, core_cycle + 4 * frame_length, "recovery");
      first_codeword = ports[2].sent[ports[2].first_after_restart].codeword;
      if (first_codeword < (marker + 5) * marker_spacing[2])
        fail($sformatf("port 2 carried codeword %0d before the marker codeword %0d that its lanes paired on",
                       first_codeword, (marker + 5) * marker_spacing[2]));
      // The hunt can hit the first marker that starts after the words return
      first_codeword = ports[3].sent[ports[3].first_after_restart].codeword;
      if (first_codeword < ((resume_bit + LANE_BITS * marker_spacing[3] - 1) / (LANE_BITS * marker_spacing[3]) + 2) * marker_spacing[3])
        fail($sformatf("port 3 carried codeword %0d, before its lane could have paired again after bit %0d",
                       first_codeword, resume_bit));
      if (ports[1].replacement_seen == 0)
        fail("port 1: no replacement signal after its store ran empty");

      // Port 1 reports the empty store alone; the recovered ports report
      // nothing after the loss, so their start-ups set no event
      wait_frames(2);
      apb.snapshot();
      check_events(0, 6'h00, 6'h3B, "gap of 192 cycles on lane 3");
      check_events(1, 6'h04, 6'h3F, "store run empty");
      check_events(2, 6'h00, 6'h3F, "after bad marker recovery");
      check_events(3, 6'h00, 6'h3F, "after lane stop recovery");
      check_running(4'hF, "lane stop");
      check_tail(4'hF);
    endtask

    // ODUC5 frames. Ports 0, 2 and 3 start without any event and carry every
    // block from the first carried one, port 0 with 24 slots. Port 1 has 18
    // slots and no fill to delete, so it drops whole blocks with the
    // overflow event and never starts up again. Each port rises at a phase
    // of the frame that gave an extreme store fill in the reference model,
    // or every port at the phase of +phase, with the long frame of
    // +long_frame.
    task run_startup();
      int     share [PORTS];
      int     carried_before [PORTS];
      int     phase;
      longint limit;

      default_setup();
      share = '{24, 18, 21, 21};
      make_calendar(share, calendar_now);
      calendar_next = calendar_now;

      // The fifth frame is the first long one, so that the ports that ask
      // for a long F1 or F2 start up soon after the lanes can first rise
      set_frame_oduc5(0);
      rise_phase = STARTUP_PHASES;
      if ($value$plusargs("phase=%d", phase))
        for (int p = 0; p < PORTS; p++) begin
          rise_phase[p] = phase;
          long_frame[p] = 0;
          void'($value$plusargs("long_frame=%d", long_frame[p]));
        end

      // Gaps of three FILL words hold no group to delete, and a low mark of
      // 0 inserts none, so every block goes through unchanged
      ports[1].traffic_mode = MODE_MAXIMUM;
      ports[1].maximum_gap  = 3;
      ports[1].block_exact  = 1'b1;
      store_setting[1]      = 14'h3000;
      for (int p = 0; p < PORTS; p++) begin
        ports[p].strict = 1'b1;
        if (p != 1)
          ports[p].loss_ok = 1'b0;
        hold_lanes(p);
      end
      start_traffic();
      for (int p = 0; p < PORTS; p++)
        carried_before[p] = carried_frames[p];
      power_up();
      configure();
      core_active = 1'b1;
      gmp_skip    = 2;

      // Lanes released, then the fills at F3 and F4
      limit = 0;
      for (int p = 0; p < PORTS; p++) begin
        place_rise(p, core_cycle + 10);
        if (planned_third[p] > limit)
          limit = planned_third[p];
      end
      read_start_fills(4'hF);
      wait_carried(4'hF, carried_before, limit + 2 * frame_length, "start-up");
      wait_frames(1);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        if (p != 1)
          check_events(p, 6'h00, 6'h3F, "start-up with ODUC5 frames");
      check_events(1, 6'h08, 6'h3F, "18 slots");
      if (ports[1].blocks_missing == 0)
        fail("port 1: no block dropped with 18 slots");
      if (last_count[1] != opportunities[1])
        fail($sformatf("port 1: C = %0d, clipped to its %0d opportunities expected", last_count[1], opportunities[1]));
      if (ports[1].restarts != 1)
        fail($sformatf("port 1: stream restarted %0d times", ports[1].restarts));
      check_running(4'hF, "start-up");
      check_tail(4'hD);
      report_start(4'hF, "PHASE");
      timeout_every_lane();
    endtask

    // Store headroom at K = 13. Every client sends its longest frames with
    // gaps of one to three words, so no fill can be deleted, and the marks
    // are the reset ones. Overflow is reported and allowed. Any other
    // event, a restart, a word out of its block position or a lost word
    // without the overflow event is a failure. Insertion moves FILL words
    // across block borders, so blocks are not compared whole.
    task run_headroom();
      int          share [PORTS];
      int          phase;
      int          lost;
      int          lost_before [PORTS];
      logic [31:0] value;

      default_setup();
      share = '{24, 21, 24, 21};
      make_calendar(share, calendar_now);
      calendar_next = calendar_now;
      set_frame_oduc5(2 * $urandom_range(4));
      phase = 0;
      void'($value$plusargs("phase=%d", phase));
      for (int p = 0; p < PORTS; p++) begin
        rise_phase[p]           = phase;
        ports[p].traffic_mode   = MODE_MAXIMUM;
        ports[p].minimum_gap    = 1;
        ports[p].maximum_gap    = 3;
        ports[p].strict         = 1'b1;
        hold_lanes(p);
      end
      start_traffic();
      power_up();
      configure();
      core_active = 1'b1;
      gmp_skip    = 2;
      for (int p = 0; p < PORTS; p++)
        place_rise(p, core_cycle + 10);
      read_start_fills(4'hF);

      // A start-up sets no event; the carried frames are judged from F4 on
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        check_events(p, 6'h00, 6'h3F, "start-up at K = 13");
      clear_events(4'hF);
      for (int p = 0; p < PORTS; p++)
        lost_before[p] = ports[p].lost_words;

      // Ten carried frames after F4
      wait_frames(10);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++) begin
        apb.read(status_reg(p, EVENTS), value);
        lost = ports[p].lost_words - lost_before[p];
        if (value[5:0] & 6'h37)
          fail($sformatf("port %0d: events %06b, only the overflow event [3] may be set", p, value[5:0]));
        if (lost != 0 && !value[3])
          fail($sformatf("port %0d: %0d words lost without the overflow event", p, lost));
        if (ports[p].restarts != 1)
          fail($sformatf("port %0d: stream restarted %0d times", p, ports[p].restarts));
        $display("HEADROOM port %0d: %0d slots, rise %0d cycles ahead of a frame start, %0d words lost, event [3] %s",
                 p, owned_slots(p), placed_phase[p], lost, value[3] ? "set" : "clear");
      end
      check_running(4'hF, "headroom");
      report_start(4'hF, "HEADROOM");
    endtask

    // ========================================================================
    // Store headroom over repeated start-ups
    // ========================================================================

    // The port processes and the fill monitor share the APB master
    bit apb_held = 1'b0;

    task apb_take();
      while (apb_held)
        @(negedge vif.pclk);
      apb_held = 1'b1;
    endtask

    task apb_give();
      apb_held = 1'b0;
    endtask

    int  startup_total        = 4;
    int  carried_span         = 6;
    bit  expect_uncorrectable = 1'b0;
    bit  monitor_on           = 1'b0;
    int  fill_at [PORTS][longint];
    int  fill_lag [longint];
    int  startups_done        = 0;
    int  startups_failed      = 0;
    int  startups_overflow    = 0;
    int  startups_underflow   = 0;
    int  startups_lossy       = 0;
    int  blocks_lost          = 0;

    // Store fill of every port just after every frame start
    task monitor_fills();
      longint      starts [$];
      int          lengths [$];
      longint      target;
      longint      taken;
      logic [31:0] value;

      while (monitor_on) begin
        next_frames(2, starts, lengths);
        target = (starts[0] > core_cycle + 80) ? starts[0] : starts[1];
        wait_until(target - 80);
        apb_take();
        snapshot_after(target, taken);
        for (int p = 0; p < PORTS; p++) begin
          apb.read(status_reg(p, STATE), value);
          fill_at[p][target] = int'(value[14:8]);
        end
        fill_lag[target] = int'(taken - target);
        apb_give();
      end
    endtask

    function string fill_text(int port, longint start, string name);
      if (start < 0 || !fill_at[port].exists(start))
        return $sformatf("fill - at %s", name);
      return $sformatf("fill %0d at %s+%0d", fill_at[port][start], name, fill_lag[start]);
    endfunction

    function longint frame_after(longint start);
      foreach (frame_log[i])
        if (frame_log[i] == start && i + 1 < frame_log.size())
          return frame_log[i + 1];
      return -1;
    endfunction

    // Lanes and enable at a random phase, the carried frames, then the port
    // disabled and its lanes silent. The events of each start-up are read
    // while the port is disabled, so none is missed between read and clear.
    task cycle_port(int port);
      int          carried_before;
      int          lost_words_before;
      int          lost_blocks_before;
      int          insertions_before;
      int          deleted_before;
      int          lost_words;
      int          lost_blocks;
      longint      silence_start;
      longint      limit;
      longint      third;
      longint      fourth;
      logic [31:0] value;
      logic [5:0]  events;
      logic [5:0]  expected;
      bit          carried;
      string       problems;

      silence_start = core_cycle;
      for (int number = 1; number <= startup_total; number++) begin
        carried_before     = carried_frames[port];
        lost_words_before  = ports[port].carried_lost_words;
        lost_blocks_before = ports[port].carried_lost_blocks;
        insertions_before  = ports[port].insertions;
        deleted_before     = ports[port].fill_groups_deleted;

        // Lanes back after 200 to 1,400 silent cycles, then the enable
        wait_until(silence_start + $urandom_range(1400, 200));
        ports[port].stall_end = core_cycle + 1;
        if (number > 1) begin
          port_enabled[port] = 1'b1;
          apb_take();
          apb.write(port_reg(port, CTRL), 32'h1);
          apb.apply(port);
          apb_give();
        end

        // Lock within two marker periods, then up to four frame starts
        limit = core_cycle + 3 * 50 * marker_spacing[port] + 5 * frame_length;
        while (carried_frames[port] == carried_before && core_cycle < limit)
          #100;
        carried = carried_frames[port] > carried_before;
        third   = carried ? carried_third[port] : -1;
        if (carried) begin
          ports[port].set_steady();
          wait_frames(carried_span);
        end

        // Disabled, events read and cleared, lanes silent
        set_disturbed(4'(1 << port));
        apb_take();
        apb.write(port_reg(port, CTRL), 32'h0);
        apb.apply(port);
        port_enabled[port]      = 1'b0;
        silence_start           = core_cycle;
        ports[port].stall_lanes = 4'hF;
        ports[port].stall_first = core_cycle + 1;
        ports[port].stall_end   = SILENT;
        apb.snapshot();
        apb.read(status_reg(port, EVENTS), value);
        apb.write(status_reg(port, EVENTS), 32'h3F);
        apb.wait_status(3, 1'b0, 2000.0, "event clear to finish");
        apb_give();

        // Judgement of the start-up
        events      = value[5:0];
        expected    = expect_uncorrectable ? 6'h10 : 6'h00;
        lost_words  = ports[port].carried_lost_words - lost_words_before;
        lost_blocks = ports[port].carried_lost_blocks - lost_blocks_before;
        fourth      = carried ? frame_after(third) : -1;
        problems    = "";
        if (!carried)
          problems = {problems, ", not carried"};
        if (events[3])
          problems = {problems, ", event [3]"};
        if (events[2])
          problems = {problems, ", event [2]"};
        if ((events & ~6'h0C) != expected)
          problems = {problems, $sformatf(", events %06b where %06b expected", events, expected)};
        if (lost_words != 0)
          problems = {problems, ", words lost"};
        startups_done++;
        startups_failed    += (problems != "");
        startups_overflow  += events[3];
        startups_underflow += events[2];
        startups_lossy     += (lost_words != 0);
        blocks_lost        += lost_blocks;
        if (problems != "")
          fail($sformatf("port %0d start-up %0d: %s", port, number, problems.substr(2, problems.len() - 1)));
        $display("STARTUP port %0d number %0d: F3 at cycle %0d, C %0d, %s, %s, lost %0d words in %0d blocks, insertions %0d, deletions %0d, events %06b, %s",
                 port, number, third, carried ? carried_count[port] : 0, fill_text(port, third, "F3"), fill_text(port, fourth, "F4"),
                 lost_words, lost_blocks, ports[port].insertions - insertions_before,
                 ports[port].fill_groups_deleted - deleted_before, events,
                 problems == "" ? "PASS" : {"FAIL ", problems.substr(2, problems.len() - 1)});
      end
    endtask

    // Every port is started up startup_total times at line rate, each time
    // at a random phase of the ODUC5 frame, and carried for carried_span
    // frames from its first carried frame. The plusargs set the marker
    // spacing, the marks, the slots per port, the FILL words between frames
    // and uncorrectable codewords. The words without payload stand at the
    // row starts, where the store rises most, and +rows=0 spreads them over
    // the frame as in the other ODUC5 runs.
    task run_store_headroom();
      int  seed;
      int  spacing;
      int  store_low;
      int  store_high;
      int  slots;
      int  gap_minimum;
      int  gap_maximum;
      int  uncorrectable;
      int  offset;
      int  rows;
      string errors;

      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      spacing       = 13;
      store_low     = 16;
      store_high    = 48;
      slots         = 21;
      gap_minimum   = 1;
      gap_maximum   = 3;
      uncorrectable = 0;
      void'($value$plusargs("marker=%d", spacing));
      void'($value$plusargs("store_low=%d", store_low));
      void'($value$plusargs("store_high=%d", store_high));
      void'($value$plusargs("slots=%d", slots));
      void'($value$plusargs("gap_min=%d", gap_minimum));
      void'($value$plusargs("gap_max=%d", gap_maximum));
      void'($value$plusargs("uncorrectable=%d", uncorrectable));
      void'($value$plusargs("startups=%d", startup_total));
      void'($value$plusargs("carried_frames=%d", carried_span));
      expect_uncorrectable = uncorrectable != 0;

      // A failing start-up gives a few errors, and the run goes on to the end
      report::limit = 40 * PORTS * startup_total;

      // Port p owns slot 4g + p of the first groups
      default_setup();
      for (int s = 0; s < SLOTS; s++)
        calendar_now[s] = (s / 4 < slots) ? {1'b1, 2'(s % 4)} : 3'b000;
      calendar_next = calendar_now;
      row_overhead  = 1'b1;
      if ($value$plusargs("rows=%d", rows))
        row_overhead = rows != 0;
      set_frame_oduc5(2 * $urandom_range(4));

      // Bursty lanes at their own phases, every lane at one bit offset
      for (int p = 0; p < PORTS; p++) begin
        marker_spacing[p] = spacing;
        store_setting[p]  = {6'(store_high), 2'b00, 6'(store_low)};
        lock_setting[p]   = 8'h41;
        ports[p].traffic_mode      = MODE_BUSY;
        ports[p].minimum_gap       = gap_minimum;
        ports[p].maximum_gap       = gap_maximum;
        ports[p].uncorrectable_all = expect_uncorrectable;
        offset = 64 + $urandom_range(31);
        for (int k = 0; k < 4; k++) begin
          ports[p].lane_burst[k]   = 1'b1;
          ports[p].lane_prepend[k] = offset;
        end
        hold_lanes(p);
      end
      start_traffic();
      power_up();
      configure();
      core_active = 1'b1;
      gmp_skip    = 2;
      errors = "";
      if (expect_uncorrectable)
        errors = ", every codeword uncorrectable";
      report::note($sformatf("K = %0d, marks %0d and %0d, %0d slots, %0d opportunities a frame, gaps of %0d to %0d FILL words%s",
                             spacing, store_low, store_high, slots, opportunities[0], gap_minimum, gap_maximum, errors));

      monitor_on = 1'b1;
      fork
        monitor_fills();
      join_none
      fork
        cycle_port(0);
        cycle_port(1);
        cycle_port(2);
        cycle_port(3);
      join
      monitor_on = 1'b0;

      $display("STORE HEADROOM K %0d, marks %0d and %0d, %0d slots, gaps %0d to %0d%s: %0d start-ups, %0d failed, %0d with event [3], %0d with event [2], %0d with words lost, %0d blocks lost",
               spacing, store_low, store_high, slots, gap_minimum, gap_maximum, errors,
               startups_done, startups_failed, startups_overflow, startups_underflow, startups_lossy, blocks_lost);
    endtask

    // Every lane of every port keeps its lock over a gap of at most 188
    // cycles and has lost it 256 cycles into a silence. The silence outlasts
    // the snapshot, because a lane that locks on its hunt hit could lock
    // again on the first marker after its words return.
    task timeout_every_lane();
      longint start;

      set_disturbed(4'hF);
      start = core_cycle + 10;
      for (int p = 0; p < PORTS; p++) begin
        ports[p].stall_lanes = 4'hF;
        ports[p].stall_first = start;
        ports[p].stall_end   = start + 185;
      end
      wait_until(start + TIMEOUT_ALWAYS + 40);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++) begin
        read_state(p, 6'b111111, "every lane after a gap of 188 cycles at most");
        check_events(p, 6'h00, 6'h01, "every lane after a gap of 188 cycles at most");
      end

      start = core_cycle + 10;
      for (int p = 0; p < PORTS; p++) begin
        ports[p].drop_lanes = 4'hF;
        ports[p].drop_first = start;
        ports[p].drop_end   = start + 2 * TIMEOUT_ALWAYS;
      end
      wait_until(start + TIMEOUT_ALWAYS + 40);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++) begin
        read_state(p, 6'b000000, "every lane after 256 cycles without a word");
        check_events(p, 6'h01, 6'h01, "every lane after 256 cycles without a word");
      end
    endtask

    // Port 2 is short of slots, so its store stays near the high mark and
    // fill is deleted, while its gaps hold many ordered sets that split the
    // runs of FILL words. Port 3 owns no slot, and its gaps are too short
    // for a fill group, so its full store deletes nothing although it is
    // above 40 entries at both of its settings. Every marker after start-up
    // has three bit errors on each lane, and two bad markers in a row lose
    // lock.
    task run_steering();
      int share [PORTS];

      default_setup();
      share = '{25, 25, 19, 0};
      make_calendar(share, calendar_now);
      calendar_next = calendar_now;
      set_frame(STEERING_FRAME, $urandom_range(1) == 1);
      for (int p = 0; p < PORTS; p++)
        lock_setting[p] = 8'h22;
      ports[2].gap_sets = 4;
      store_setting[2]  = 14'h2810;
      ports[3].traffic_mode = MODE_MAXIMUM;
      ports[3].maximum_gap  = 3;
      start_traffic();
      bring_up(4'h7, 4'hF);
      for (int p = 0; p < PORTS; p++)
        ports[p].marker_bit_errors = 1'b1;

      // Port 3's store fills at the end of its start-up
      wait_frames(1);
      check_data_count(3, "marks 16 and 48");
      store_setting[3] = 14'h3428;
      apb.write(port_reg(3, STORE), 32'(store_setting[3]));
      apb.apply(3);
      check_data_count(3, "marks 40 and 52");

      apb.snapshot();
      for (int p = 0; p < PORTS - 1; p++)
        check_events(p, 6'h00, 6'h3F, "steering");
      check_events(3, 6'h08, 6'h3F, "port without slots");
      check_running(4'hF, "steering");
      check_tail(4'h7);
    endtask

    // A port without slots is never read, so its store stays full and each
    // block is refused and counts two words. At marker spacing 13 and line
    // rate the client sends 4 x 255 blocks in 2,600 cycles, so the mean
    // words Wm of four frames of 650 cycles sum to 2,040, give or take the
    // one block that the decoder can deliver on either side of the period's
    // ends. Each count is floor(Wm + (F - M)/4 + 1/2), so over four frames
    // the fill terms add F - M + 2 words and the floors take off less than
    // four. A count is read when odu_count holds it, after e + 131 of its
    // frame start.
    task check_data_count(int port, string what);
      longint      starts [$];
      int          lengths [$];
      longint      taken;
      logic [31:0] value;
      int          middle;
      int          lowest;
      int          highest;
      int          count;
      int          total;
      string       counts;

      apb.snapshot();
      apb.read(status_reg(port, STATE), value);
      if (value[5:0] !== 6'h3F || int'(value[14:8]) != STORE_ENTRIES)
        fail($sformatf("%s: port %0d state %08h, a full store of a running client expected", what, port, value));

      // The first frame counted begins after the snapshot
      next_frames(5, starts, lengths);
      total  = 0;
      counts = "";
      for (int f = 1; f <= 4; f++) begin
        snapshot_after(starts[f] + COUNT_READ, taken);
        apb.read(status_reg(port, STATE), value);
        if (value[5:0] !== 6'h3F || int'(value[14:8]) != STORE_ENTRIES)
          fail($sformatf("%s: port %0d state %08h after the frame start at cycle %0d, a full store expected",
                         what, port, value, starts[f]));
        apb.read(status_reg(port, COUNT), value);
        count  = int'(value[13:0]);
        total += count;
        counts = {counts, $sformatf(" %0d", count)};
      end

      middle  = (int'(store_setting[port][5:0]) + int'(store_setting[port][13:8])) / 2;
      highest = 8 * STEERING_BLOCKS + 2 + STORE_ENTRIES - middle + 2;
      lowest  = highest - 7;
      report::note($sformatf("%s: port %0d data counts%s sum to %0d over four frames at fill %0d, %0d to %0d expected",
                             what, port, counts, total, STORE_ENTRIES, lowest, highest));
      if (total < lowest || total > highest)
        fail($sformatf("%s: port %0d data counts sum to %0d over four frames, %0d to %0d expected at fill %0d and middle mark %0d",
                       what, port, total, lowest, highest, STORE_ENTRIES, middle));
    endtask

    task run_lock_loss();
      int replacement_list [PORTS];
      int restart_list     [PORTS];
      int base;

      default_setup();
      lock_setting[0] = 8'h22;
      lock_setting[1] = 8'h12;
      lock_setting[2] = 8'h22;
      lock_setting[3] = 8'h22;
      start_traffic();
      bring_up(4'hF, 4'hF);

      // Port 1 lane 2 loses its signal for one marker period while ports
      // 0, 2 and 3 lose chosen markers on all four lanes
      for (int p = 0; p < PORTS; p++) begin
        replacement_list[p] = ports[p].replacement_seen;
        restart_list[p]     = ports[p].restarts;
      end
      set_disturbed(4'hF);
      ports[1].garble_lane  = 2;
      ports[1].garble_first = ((ports[1].codeword_count + 2) / marker_spacing[1] + 1) * marker_spacing[1];
      ports[1].garble_count = marker_spacing[1];
      report::note($sformatf("port 1 lane 2 loses its signal for codewords %0d to %0d",
                             ports[1].garble_first, ports[1].garble_first + ports[1].garble_count - 1));
      base = 0;
      for (int p = 0; p < PORTS; p++)
        if (p != 1 && ports[p].codeword_count / marker_spacing[p] + 2 > base)
          base = ports[p].codeword_count / marker_spacing[p] + 2;
      for (int p = 0; p < PORTS; p++) begin
        if (p == 1)
          continue;
        ports[p].marker_garble       = '{base, base + 2, base + 3, base + 5, base + 8};
        ports[p].marker_garble_lanes = '{4'hF, 4'hF, 4'hF, 4'hF, 4'h1};
      end
      report::note($sformatf("ports 0, 2 and 3 lose markers %0d, %0d, %0d and %0d on every lane and %0d on lane 0",
                             base, base + 2, base + 3, base + 5, base + 8));

      // One bad marker, fewer than lock_bad, and one more after a good one
      snapshot_between_markers(4'hD, base);
      check_lanes(4'hD, 4'hF, 1'b0, "one bad marker");
      snapshot_between_markers(4'hD, base + 2);
      check_lanes(4'hD, 4'hF, 1'b0, "one bad marker after a good one");

      // The second in a row loses lock
      snapshot_between_markers(4'hD, base + 3);
      check_lanes(4'hD, 4'h0, 1'b1, "two bad markers in a row");

      // Hunt hit then a bad marker: the lane hunts again, so the lock needs
      // the next hit and one more good marker
      snapshot_between_markers(4'hD, base + 4);
      check_lanes(4'hD, 4'h0, 1'b1, "hunt hit");
      snapshot_between_markers(4'hD, base + 5);
      check_lanes(4'hD, 4'h0, 1'b1, "bad marker after a hunt hit");
      snapshot_between_markers(4'hD, base + 6);
      check_lanes(4'hD, 4'h0, 1'b1, "hunt hit after a bad marker");
      snapshot_between_markers(4'hD, base + 7);
      check_lanes(4'hD, 4'hF, 1'b1, "second good marker after the hunt");

      // The first marker paired after the lock is missing on lane 0, so the
      // other lanes' group is dropped and pairing starts again
      snapshot_between_markers(4'hD, base + 8);
      check_lanes(4'hD, 4'hF, 1'b1, "one lane misses the first marker to pair");

      // Port 1's lock loss is latched; a clear of other events leaves it,
      // its own clears it
      while (ports[1].codeword_count < ports[1].garble_first + ports[1].garble_count)
        #100;
      apb.snapshot();
      check_events(1, 6'h01, 6'h01, "lock loss latched");
      clear_events(4'h2, 6'h0C);
      apb.snapshot();
      check_events(1, 6'h01, 6'h01, "lock loss kept after a clear of the store events");
      clear_events(4'h2, 6'h01);
      apb.snapshot();
      check_events(1, 6'h00, 6'h01, "lock loss cleared by its own bit");

      wait_settled(4'hF, "lock loss recovery");
      apb.snapshot();
      check_events(1, 6'h00, 6'h23, "after lock loss recovery");
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].replacement_seen == replacement_list[p])
          fail($sformatf("port %0d: no replacement signal after lock loss", p));
        if (ports[p].restarts == restart_list[p])
          fail($sformatf("port %0d: stream did not restart after lock loss", p));
      end
      clear_events(4'hD);
      wait_frames(2);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        check_events(p, 6'h00, 6'h3F, "after lock loss recovery");
      check_running(4'hF, "lock loss");
      check_tail(4'hF);
    endtask

    // Every listed port has judged marker m on all its lanes, and none has
    // yet received marker m + 1, when the snapshot is taken
    task snapshot_between_markers(int mask, int marker);
      bit ready;

      forever begin
        ready = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (mask[p] && ports[p].codeword_count < marker * marker_spacing[p] + 3)
            ready = 1'b0;
        if (ready)
          break;
        #50;
      end
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        if (mask[p] && ports[p].codeword_count > (marker + 1) * marker_spacing[p] - 1)
          fail($sformatf("bench: snapshot after marker %0d of port %0d came too late", marker, p));
    endtask

    // Lane lock as expected; with a lane unlocked the client is not ok
    task check_lanes(int mask, logic [3:0] lanes, bit lost, string what);
      logic [31:0] value;

      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p])
          continue;
        apb.read(status_reg(p, STATE), value);
        if (value[3:0] !== lanes)
          fail($sformatf("%s: port %0d lane lock %04b, expected %04b", what, p, value[3:0], lanes));
        if (lanes != 4'hF && value[5] !== 1'b0)
          fail($sformatf("%s: port %0d client ok with lanes unlocked (state %08h)", what, p, value));
        check_events(p, 6'(lost), 6'h01, what);
      end
    endtask

    // The second calendar differs from the first only where one of them
    // leaves a slot unused, so every quarter has one owner during the change
    task run_calendar();
      logic [2:0] first_calendar   [SLOTS];
      logic [2:0] second_calendar  [SLOTS];
      logic [2:0] refused_calendar [SLOTS];
      int         share [PORTS];
      int         changed;
      int         group;
      bit         free [4];

      default_setup();
      share = '{21, 22, 20, 22};
      make_calendar(share, first_calendar);
      second_calendar = first_calendar;
      changed = 0;
      for (int g = 0; g < SLOTS / 4; g++) begin
        for (int p = 0; p < PORTS; p++)
          free[p] = 1'b1;
        for (int i = 0; i < 4; i++)
          if (first_calendar[4 * g + i][2])
            free[first_calendar[4 * g + i][1:0]] = 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (!first_calendar[4 * g + i][2]) begin
            for (int p = 3; p >= 0; p--)
              if (free[p]) begin
                second_calendar[4 * g + i] = {1'b1, 2'(p)};
                free[p] = 1'b0;
                changed++;
                break;
              end
          end else if (g % 3 == 1 && i == 0) begin
            second_calendar[4 * g + i][2] = 1'b0;
            changed++;
          end
        end
      end
      report::note($sformatf("second calendar changes %0d slots", changed));
      calendar_now  = first_calendar;
      calendar_next = first_calendar;
      start_traffic();
      bring_up(4'hF, 4'hF);

      // Legal change
      write_calendar(second_calendar);
      check_calendar(second_calendar, 1'b0, "calendar register file");
      check_calendar(first_calendar, 1'b1, "applied calendar before the change");
      set_disturbed(4'hF);
      calendar_next = second_calendar;
      calendar_transition = 1'b1;
      frame_check = 1'b0;
      apb.apply(GROUP_CALENDAR);
      apb.check(REG_EVENTS, 32'h0, "legal calendar accepted");
      check_calendar(second_calendar, 1'b1, "applied calendar after the change");
      wait_frames(3);
      calendar_now = second_calendar;
      calendar_transition = 1'b0;
      count_opportunities();
      for (int p = 0; p < PORTS; p++)
        ports[p].matched_since_restart = 0;
      wait_settled(4'hF, "after the calendar change");

      // Refused change: the owner of slot 4g+1 also takes slot 4g
      refused_calendar = second_calendar;
      group = 9;
      refused_calendar[4 * group]     = {1'b1, second_calendar[4 * group + 1][1:0]};
      refused_calendar[4 * group + 1] = {1'b1, second_calendar[4 * group + 1][1:0]};
      if (calendar_legal(refused_calendar))
        fail("bench: the refused calendar is legal");
      apb.write(calendar_reg(group / 2), calendar_row(refused_calendar, group / 2));
      apb.write(REG_APPLY, 32'(1) << GROUP_CALENDAR);
      apb.wait_status(2, 1'b0, 2000.0, "apply_busy to clear");
      apb.check(REG_EVENTS, 32'h1, "refused calendar flagged");
      apb.check(calendar_reg(group / 2), calendar_row(refused_calendar, group / 2), "refused calendar stays in the register file");
      check_calendar(second_calendar, 1'b1, "applied calendar after the refused change");
      apb.write(REG_EVENTS, 32'h1);
      apb.check(REG_EVENTS, 32'h0, "calendar refused event cleared");
      wait_frames(2);

      // Core reset: the last accepted calendar comes back
      set_disturbed(4'hF);
      core_reset_assert();
      apb.read_refused(calendar_applied_reg(0));
      core_reset_release();
      core_ready_then_active();
      check_calendar(second_calendar, 1'b1, "applied calendar after core reset");
      wait_traffic(4'hF, 300, 12000, "after core reset");
      check_running(4'hF, "calendar");
    endtask

    // APB reset alone in mid-traffic, then core reset alone
    task run_resets();
      default_setup();
      start_traffic();
      bring_up(4'hF, 4'hF);
      apb_reset_alone();

      // The APB reset cleared the committed copies that the core reloads
      configure();
      core_reset_alone();
    endtask

    task apb_reset_alone();
      logic [31:0] value;

      // APB reset alone, with a write during it that must have no effect
      @(negedge vif.pclk);
      vif.presetn = 1'b0;
      -> vif.drive;
      repeat (4) @(negedge vif.pclk);
      apb.ignored_write(port_reg(3, MARKER), 32'h0000_1234);
      repeat (10) @(negedge vif.pclk);

      // Write in the first cycle after vif.presetn rises, then apply one port
      @(negedge vif.pclk);
      vif.presetn = 1'b1;
      -> vif.drive;
      lock_setting[1] = 8'h63;
      apb.write(port_reg(1, LOCK), 32'(lock_setting[1]), 1'b1);
      apb.check(port_reg(1, LOCK), 32'(lock_setting[1]), "write in the first cycle after APB reset");
      apb.write(port_reg(1, CTRL), 32'h1);
      apb.write(port_reg(1, MARKER), 32'(marker_spacing[1]));
      apb.apply(1);
      check_port_applied(1, "port 1 applied after APB reset");
      for (int p = 0; p < PORTS; p++)
        if (p != 1)
          check_port_applied(p, "other ports keep their applied copy");
      check_calendar(calendar_now, 1'b1, "calendar keeps its applied copy");

      // Register file back at its reset values
      apb.check(port_reg(0, CTRL), 32'h0, "PORT_CTRL after APB reset");
      apb.check(port_reg(3, MARKER), 32'd4096, "PORT_MARKER after APB reset");
      apb.check(port_reg(2, LOCK), 32'h42, "PORT_LOCK after APB reset");
      apb.check(calendar_reg(0), 32'h0, "CAL_0 after APB reset");
      apb.check(REG_PLL_DIV, PLL_NOMINAL, "PLL_DIV after APB reset");

      // Read-modify-write of two fields of one register before the apply
      apb.read(port_reg(2, STORE), value);
      value[5:0] = 6'd12;
      apb.write(port_reg(2, STORE), value);
      apb.read(port_reg(2, STORE), value);
      value[13:8] = 6'd52;
      apb.write(port_reg(2, STORE), value);
      apb.check(port_reg(2, STORE), 32'h0000_340C, "PORT_STORE after two read-modify-writes");
      apb.read(port_reg(2, LOCK), value);
      value[3:0] = 4'd3;
      apb.write(port_reg(2, LOCK), value);
      apb.read(port_reg(2, LOCK), value);
      value[7:4] = 4'd5;
      apb.write(port_reg(2, LOCK), value);
      apb.check(port_reg(2, LOCK), 32'h0000_0053, "PORT_LOCK after two read-modify-writes");
      apb.check(applied_reg(2, STORE), 32'(store_setting[2]), "applied PORT_STORE before its apply");
      apb.write(port_reg(2, CTRL), 32'h1);
      apb.write(port_reg(2, MARKER), 32'(marker_spacing[2]));
      store_setting[2] = 14'h340C;
      lock_setting[2]  = 8'h53;
      apb.apply(2);
      check_port_applied(2, "port 2 after read-modify-write");

      wait_frames(4);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        check_events(p, 6'h00, 6'h3F, "APB reset");
      check_running(4'hF, "APB reset");
      check_tail(4'hF);
    endtask

    task core_reset_alone();
      logic [31:0] value;
      bit          error;

      set_disturbed(4'hF);
      core_reset_assert();
      apb.check(REG_ID, ID_VALUE, "ID during core reset");
      apb.read(REG_STATUS, value);
      if (value[1])
        fail("core_ready set during core reset");
      if (value[3:2] != 2'b11)
        fail($sformatf("STATUS %08h during core reset, apply_busy and snapshot_busy expected", value));
      apb.read_refused(applied_reg(0, MARKER));
      apb.read_refused(status_reg(1, STATE));
      apb.write_refused(status_reg(1, EVENTS), 32'h3F);
      core_reset_release();

      // The access right after the read that shows core_ready
      forever begin
        apb.transfer(1'b0, REG_STATUS, '0, value, error);
        if (error)
          fail("STATUS answered pslverr");
        if (value[1])
          break;
      end
      apb.check(applied_reg(0, MARKER), 32'(marker_spacing[0]), "first read after core_ready");
      core_active = 1'b1;
      gmp_skip    = 2;
      for (int p = 0; p < PORTS; p++)
        check_port_applied(p, "configuration reloaded after core reset");
      check_calendar(calendar_now, 1'b1, "calendar reloaded after core reset");

      wait_settled(4'hF, "after core reset");
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        check_events(p, 6'h00, 6'h03, "core reset");
      clear_events(4'hF);
      wait_frames(2);
      apb.snapshot();
      for (int p = 0; p < PORTS; p++)
        check_events(p, 6'h00, 6'h3F, "core reset");
      check_running(4'hF, "core reset");
      check_tail(4'hF);
    endtask

    task check_lock_cycle(string what);
      logic [31:0] value;
      bit          dropped;
      realtime     start;

      dropped = 1'b0;
      start   = $realtime;
      forever begin
        apb.read(REG_STATUS, value);
        if (!value[0])
          dropped = 1'b1;
        if (dropped && value[0])
          return;
        if ($realtime - start > 3000.0) begin
          fail($sformatf("%s: PLL lock did not drop and return (dropped %0d)", what, dropped));
          return;
        end
      end
    endtask

    task check_core_period(real expected_ns, string what);
      repeat (4) @(negedge vif.core_clk_out);
      if (core_period < expected_ns * 0.99 || core_period > expected_ns * 1.01)
        fail($sformatf("%s: core clock period %.4f ns, expected %.4f ns", what, core_period, expected_ns));
    endtask

    task run_pll();
      logic [31:0] value;

      default_setup();
      start_traffic();
      bring_up(4'hF, 4'hF);
      check_core_period(ref_period * 5.0 / 34.0, "nominal");

      // New divider: lock drops and returns, the core restarts at 1 ns
      apb.write(REG_PLL_DIV, PLL_SLOW);
      apb.check(REG_PLL_DIV, PLL_SLOW, "PLL_DIV register file");
      apb.check(REG_PLL_APPLIED, PLL_NOMINAL, "PLL divider before its apply");
      set_disturbed(4'hF);
      stop_gmp_check();
      apb.write(REG_APPLY, 32'(1) << GROUP_PLL);
      check_lock_cycle("divider apply");
      restart_all();
      apb.wait_status(2, 1'b0, 2000.0, "apply_busy to clear");
      apb.check(REG_PLL_APPLIED, PLL_SLOW, "PLL divider after its apply");
      core_ready_then_active();
      check_core_period(ref_period * 5.0 / 32.0, "divider 32/5");
      wait_frames(3);

      // APB reset alone: divider and lock untouched. A lock drop would reset
      // the core and stop the frame start pulses that are checked here.
      @(negedge vif.pclk);
      vif.presetn = 1'b0;
      -> vif.drive;
      repeat (15) @(negedge vif.pclk);
      vif.presetn = 1'b1;
      -> vif.drive;
      apb.check(REG_PLL_APPLIED, PLL_SLOW, "PLL divider after APB reset");
      apb.check(REG_PLL_DIV, PLL_NOMINAL, "PLL_DIV register file after APB reset");
      apb.read(REG_STATUS, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("STATUS %08h after APB reset, expected lock and core_ready", value));
      check_core_period(ref_period * 5.0 / 32.0, "after APB reset");
      wait_frames(2);

      // Commit the configuration again, then core reset alone: divider back to 34/5
      set_disturbed(4'hF);
      configure();
      core_reset_assert();
      core_reset_release();
      check_lock_cycle("core reset");
      apb.check(REG_PLL_APPLIED, PLL_NOMINAL, "PLL divider after core reset");
      core_ready_then_active();
      check_core_period(ref_period * 5.0 / 34.0, "after core reset");
      wait_settled(4'hF, "after core reset at the nominal period");
      wait_frames(1);
      check_running(4'hF, "pll");
      check_tail(4'hF);
      shift_mode();
    endtask

    // Shift mode runs every domain on test_clk, so a divider can be applied
    // with the reference stopped. A core reset then returns to functional mode.
    task shift_mode();
      set_disturbed(4'hF);
      stop_gmp_check();
      traffic_on = 1'b0;
      @(negedge vif.pclk);
      vif.scan_mode = 1'b1;
      -> vif.drive;
      vif.ref_hold = 1'b1;
      check_core_period(10.0, "shift mode");
      apb.write(REG_PLL_DIV, PLL_SLOW);
      apb.apply(GROUP_PLL);
      apb.check(REG_PLL_APPLIED, PLL_SLOW, "PLL divider applied in shift mode");

      vif.ref_hold = 1'b0;
      @(negedge vif.pclk);
      vif.scan_mode = 1'b0;
      -> vif.drive;
      core_reset_assert();
      core_reset_release();
      apb.wait_status(0, 1'b1, 5000.0, "PLL lock after shift mode");
      apb.wait_status(1, 1'b1, 5000.0, "core_ready after shift mode");
      apb.check(REG_PLL_APPLIED, PLL_NOMINAL, "PLL divider after shift mode and core reset");
      check_core_period(ref_period * 5.0 / 34.0, "after shift mode");
    endtask

    task run_registers();
      logic [31:0] value;

      default_setup();
      port_enabled[3] = 1'b0;
      start_traffic();
      power_up();

      // Reset values of the register file and of the applied copies
      apb.check(REG_APPLY, 32'h0, "APPLY reads zero");
      apb.check(REG_EVENTS, 32'h0, "EVENTS at reset");
      apb.check(REG_PLL_DIV, PLL_NOMINAL, "PLL_DIV at reset");
      apb.check(REG_PLL_APPLIED, PLL_NOMINAL, "PLL_DIV_APPLIED at reset");
      for (int p = 0; p < PORTS; p++) begin
        apb.check(port_reg(p, CTRL), 32'h0, "PORT_CTRL at reset");
        apb.check(port_reg(p, MARKER), 32'd4096, "PORT_MARKER at reset");
        apb.check(port_reg(p, LOCK), 32'h42, "PORT_LOCK at reset");
        apb.check(port_reg(p, STORE), 32'h3010, "PORT_STORE at reset");
        apb.check(applied_reg(p, CTRL), 32'h0, "PORT_CTRL_APPLIED at reset");
        apb.check(applied_reg(p, MARKER), 32'd4096, "PORT_MARKER_APPLIED at reset");
        apb.check(applied_reg(p, LOCK), 32'h42, "PORT_LOCK_APPLIED at reset");
        apb.check(applied_reg(p, STORE), 32'h3010, "PORT_STORE_APPLIED at reset");
      end
      for (int r = 0; r < 13; r++) begin
        apb.check(calendar_reg(r), 32'h0, "CAL at reset");
        apb.check(calendar_applied_reg(r), 32'h0, "CAL_APPLIED at reset");
      end

      // Field widths
      apb.write(port_reg(0, CTRL), 32'hFFFF_FFFF);
      apb.check(port_reg(0, CTRL), 32'h0000_0001, "PORT_CTRL width");
      apb.write(port_reg(1, MARKER), 32'hFFFF_FFFF);
      apb.check(port_reg(1, MARKER), 32'h0000_FFFF, "PORT_MARKER width");
      apb.write(port_reg(2, LOCK), 32'hFFFF_FFFF);
      apb.check(port_reg(2, LOCK), 32'h0000_00FF, "PORT_LOCK width");
      apb.write(port_reg(3, STORE), 32'hFFFF_FFFF);
      apb.check(port_reg(3, STORE), 32'h0000_3F3F, "PORT_STORE width");
      apb.write(calendar_reg(3), 32'hFFFF_FFFF);
      apb.check(calendar_reg(3), 32'hBBBB_BBBB, "CAL width");
      apb.write(calendar_reg(12), 32'hFFFF_FFFF);
      apb.check(calendar_reg(12), 32'h0000_BBBB, "CAL_12 width");
      apb.write(REG_PLL_DIV, 32'hFFFF_FFFF);
      apb.check(REG_PLL_DIV, 32'h0000_0FFF, "PLL_DIV width");
      apb.write(REG_PLL_DIV, PLL_NOMINAL);

      // Read-only and unmapped addresses
      apb.write_refused(REG_ID, 32'h0);
      apb.write_refused(REG_STATUS, 32'h0);
      apb.write_refused(applied_reg(0, MARKER), 32'h0);
      apb.write_refused(status_reg(1, STATE), 32'h0);
      apb.write_refused(status_reg(2, CORRECTED), 32'h0);
      apb.write_refused(calendar_applied_reg(5), 32'h0);
      apb.write_refused(REG_PLL_APPLIED, 32'h0);
      foreach (UNMAPPED[i]) begin
        apb.read_refused(UNMAPPED[i]);
        apb.write_refused(UNMAPPED[i], 32'hFFFF_FFFF);
      end
      apb.check(REG_ID, ID_VALUE, "ID after refused writes");

      // An apply while another is in flight is dropped
      configure();
      apb.write(REG_APPLY, 32'h1);
      apb.write(REG_APPLY, 32'h2);
      apb.wait_status(2, 1'b0, 2000.0, "apply_busy to clear");
      apb.check(REG_EVENTS, 32'h2, "apply dropped while busy");
      apb.write(REG_EVENTS, 32'h2);
      apb.check(REG_EVENTS, 32'h0, "apply dropped event cleared");

      // Copies in the core are not read while their crossing is busy
      apb.write(REG_APPLY, 32'h1);
      apb.read_refused(applied_reg(0, CTRL));
      apb.wait_status(2, 1'b0, 2000.0, "apply_busy to clear");
      check_port_applied(0, "port 0 applied again");
      apb.write(REG_APPLY, 32'(1) << GROUP_CALENDAR);
      apb.read_refused(calendar_applied_reg(0));
      apb.wait_status(2, 1'b0, 2000.0, "apply_busy to clear");
      check_calendar(calendar_now, 1'b1, "calendar applied again");
      apb.write(REG_SNAPSHOT, 32'h1);
      apb.read_refused(status_reg(0, STATE));
      apb.wait_status(3, 1'b0, 2000.0, "snapshot_busy to clear");
      apb.check(REG_EVENTS, 32'h0, "no event from the refused reads");

      // Three ports run, then the fourth is enabled
      core_active = 1'b1;
      gmp_skip    = 2;
      wait_settled(4'h7, "three ports");
      apb.snapshot();
      apb.read(status_reg(3, STATE), value);
      if (value[5] || value[14:8] != 0)
        fail($sformatf("disabled port 3 state %08h", value));
      port_enabled[3] = 1'b1;
      apb.write(port_reg(3, CTRL), 32'h1);
      apb.apply(3);
      wait_settled(4'h8, "port 3 enabled");

      // Port 1 disabled in mid-traffic, then enabled again
      set_disturbed(4'h2);
      apb.write(port_reg(1, CTRL), 32'h0);
      apb.apply(1);
      port_enabled[1] = 1'b0;
      wait_frames(2);
      apb.snapshot();
      apb.read(status_reg(1, STATE), value);
      if (value[5])
        fail("port 1 client ok while disabled");
      if (value[14:8] != 0)
        fail($sformatf("port 1 store fill %0d while disabled", value[14:8]));
      port_enabled[1] = 1'b1;
      ports[1].expect_restart();
      apb.write(port_reg(1, CTRL), 32'h1);
      apb.apply(1);
      wait_settled(4'h2, "port 1 enabled again");
      wait_frames(1);

      apb.snapshot();
      apb.read(status_reg(0, COUNT), value);
      if (value[13:0] == 0 || value[31:14] != 0)
        fail($sformatf("PORT_COUNT of port 0 reads %08h", value));
      for (int p = 0; p < PORTS; p++)
        if (p != 1)
          check_events(p, 6'h00, 6'h3F, "registers");
      clear_events(4'h2);
      apb.snapshot();
      check_events(1, 6'h00, 6'h3F, "events cleared");
      check_running(4'hF, "registers");
      check_tail(4'hF);
    endtask


    // ========================================================================
    // Run selection
    // ========================================================================

    task run(string test_name);
      fork
        clock_process();
      join_none
      $display("run %s", test_name);
      case (test_name)
        "workload"       : run_workload();
        "errors"         : run_errors();
        "skew"           : run_skew();
        "load_step"      : run_load_step();
        "steering"       : run_steering();
        "lock_loss"      : run_lock_loss();
        "calendar"       : run_calendar();
        "resets"         : run_resets();
        "pll"            : run_pll();
        "registers"      : run_registers();
        "lane_stop"      : run_lane_stop();
        "startup"        : run_startup();
        "headroom"       : run_headroom();
        "store_headroom" : run_store_headroom();
        default          : fail($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
