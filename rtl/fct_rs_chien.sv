// ============================================================================
// fct_rs_chien.sv : Chien search, N positions per cycle, and Forney
// ============================================================================

module fct_rs_chien
  import fct_gf_pkg::*;
#(
  parameter int SYMBOLS = fct_pkg::SYMBOLS_PER_CYCLE
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [79:0] lambda,
  input  logic [3:0]  degree,
  input  logic        lambda_valid,
  input  logic [69:0] omega,
  input  logic        omega_valid,

  output logic        err_valid,
  output logic        err_bank,
  output logic [2:0]  err_slot,
  output logic [5:0]  err_beat,
  output logic [3:0]  err_index,
  output logic [9:0]  err_magnitude,

  output logic        status_valid,
  output logic        status_bank,
  output logic [2:0]  status_count,
  output logic        status_uncorrectable
);

  localparam int CW_SYMBOLS     = 528;
  localparam int BEAT_SYMBOLS   = 12;
  localparam int TERMS          = 8;
  localparam int SLOTS          = 7;
  localparam int CYCLES         = (CW_SYMBOLS + SYMBOLS - 1) / SYMBOLS;
  localparam int LAST_POSITIONS = CW_SYMBOLS - (CYCLES - 1) * SYMBOLS;
  localparam int CYCLE_BITS     = $clog2(CYCLES);
  localparam int SEGMENT        = 5;

  // Position j is a root when lambda(alpha^(j + 496)) = 0, since
  // X_j = alpha^(527 - j) and alpha^1023 = 1.
  localparam int FIRST_POWER    = 1023 - 527;

  // ==========================================================================
  // Codeword banks
  // ==========================================================================

  logic load_bank;
  logic run_bank;
  logic omega_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_bank  <= 1'b0;
      run_bank   <= 1'b0;
      omega_bank <= 1'b0;
    end else begin
      if (lambda_valid) begin
        load_bank <= !load_bank;
        run_bank  <= load_bank;
      end
      if (omega_valid) begin
        omega_bank <= !omega_bank;
      end
    end
  end

  // ==========================================================================
  // Search registers
  // ==========================================================================

  logic                  running;
  logic [CYCLE_BITS-1:0] cycle;
  logic                  search_clk;
  logic                  valid_e;
  logic                  valid_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle   <= '0;
    end else if (lambda_valid) begin
      running <= 1'b1;
      cycle   <= '0;
    end else if (running) begin
      running <= (cycle != CYCLE_BITS'(CYCLES - 1));
      cycle   <= cycle + 1'b1;
    end
  end

  // Open two cycles past the search so the rank and slot stages register
  // the last evaluation.
  fct_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (lambda_valid || running || valid_e || valid_c),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  gf_t [TERMS-1:1] term_base;
  gf_t             constant_term;
  logic [3:0]      length;
  gf_t             position_base;
  logic [5:0]      beat_base;
  logic [3:0]      index_base;
  logic [4:0]      index_sum;

  assign index_sum = index_base + 5'(SYMBOLS);

  for (genvar k = 1; k < TERMS; k++) begin : g_term
    localparam gf_t START = gf_alpha_pow(k * FIRST_POWER);
    localparam gf_t STEP  = gf_alpha_pow(k * SYMBOLS);

    always_ff @(posedge search_clk) begin
      if (lambda_valid) begin
        term_base[k] <= gf_mul_const(lambda[10*k +: 10], START);
      end else begin
        term_base[k] <= gf_mul_const(term_base[k], STEP);
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (lambda_valid) begin
      constant_term <= lambda[9:0];
      length        <= degree;
      position_base <= gf_alpha_pow(FIRST_POWER);
      beat_base     <= '0;
      index_base    <= '0;
    end else begin
      position_base <= gf_mul_const(position_base, gf_alpha_pow(SYMBOLS));
      if (index_sum >= 5'(2 * BEAT_SYMBOLS)) begin
        beat_base  <= beat_base + 6'd2;
        index_base <= 4'(index_sum - 5'(2 * BEAT_SYMBOLS));
      end else if (index_sum >= 5'(BEAT_SYMBOLS)) begin
        beat_base  <= beat_base + 6'd1;
        index_base <= 4'(index_sum - 5'(BEAT_SYMBOLS));
      end else begin
        index_base <= 4'(index_sum);
      end
    end
  end

  // ==========================================================================
  // Locator evaluation
  // ==========================================================================

  // Every SEGMENT-th position takes a full constant multiply of the term
  // register, the positions around it step by alpha^k or alpha^-k from it,
  // at most two steps, which bounds the depth.
  function automatic int anchor(int m);
    int nearest;
    nearest = SEGMENT * ((m + SEGMENT / 2) / SEGMENT);
    return (nearest >= SYMBOLS) ? nearest - SEGMENT : nearest;
  endfunction

  gf_t                term [1:TERMS-1][SYMBOLS];
  gf_t                value [SYMBOLS];
  logic [SYMBOLS-1:0] root;

  for (genvar k = 1; k < TERMS; k++) begin : g_step
    for (genvar m = 0; m < SYMBOLS; m++) begin : g_position
      if (m == 0) begin : g_first
        assign term[k][m] = term_base[k];
      end else if (anchor(m) == m) begin : g_anchor
        assign term[k][m] = gf_mul_const(term_base[k], gf_alpha_pow(k * m));
      end else if (anchor(m) > m) begin : g_down
        assign term[k][m] = gf_mul_const(term[k][m+1], gf_alpha_pow(-k));
      end else begin : g_up
        assign term[k][m] = gf_mul_const(term[k][m-1], gf_alpha_pow(k));
      end
    end
  end

  always_comb begin
    for (int m = 0; m < SYMBOLS; m++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        logic [TERMS-1:0] column;
        column[0] = constant_term[bit_index];
        for (int k = 1; k < TERMS; k++) begin
          column[k] = term[k][m][bit_index];
        end
        value[m][bit_index] = ^column;
      end
      root[m] = (value[m] == '0) && ((cycle != CYCLE_BITS'(CYCLES - 1)) || (m < LAST_POSITIONS));
    end
  end

  // ==========================================================================
  // Evaluation register
  // ==========================================================================

  logic [SYMBOLS-1:0] root_e;
  logic               first_e;
  logic               last_e;
  logic               bank_e;
  logic [3:0]         length_e;
  gf_t                position_e;
  logic [5:0]         beat_e;
  logic [3:0]         index_e;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e <= 1'b0;
    end else begin
      valid_e <= running;
    end
  end

  always_ff @(posedge search_clk) begin
    root_e     <= root;
    first_e    <= (cycle == '0);
    last_e     <= (cycle == CYCLE_BITS'(CYCLES - 1));
    bank_e     <= run_bank;
    length_e   <= length;
    position_e <= position_base;
    beat_e     <= beat_base;
    index_e    <= index_base;
  end

  // ==========================================================================
  // Root ranks
  // ==========================================================================

  // Counts are one-hot, bit 8 meaning eight or more roots. The rank of each
  // position within its cycle is registered first, the running count of
  // the codeword is added in the next stage, which keeps that loop short.
  function automatic logic [8:0] add_counts(logic [8:0] a, logic [8:0] b);
    logic [8:0] sum;
    sum = '0;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        if (a[i] && b[j]) begin
          sum[(i + j > 8) ? 8 : i + j] = 1'b1;
        end
      end
    end
    return sum;
  endfunction

  logic [8:0] local_rank [SYMBOLS+1];

  always_comb begin
    local_rank[0] = 9'h001;
    for (int m = 0; m < SYMBOLS; m++) begin
      local_rank[m+1] = root_e[m] ? ({local_rank[m][7:0], 1'b0} | {local_rank[m][8], 8'h00})
                                  : local_rank[m];
    end
  end

  logic                    last_c;
  logic                    first_c;
  logic [SYMBOLS-1:0]      root_c;
  logic [SYMBOLS-1:0][6:0] rank_c;
  logic [8:0]              local_total_c;
  logic                    bank_c;
  logic [3:0]              length_c;
  gf_t                     position_c;
  logic [5:0]              beat_c;
  logic [3:0]              index_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      last_c  <= 1'b0;
    end else begin
      valid_c <= valid_e;
      last_c  <= valid_e && last_e;
    end
  end

  always_ff @(posedge search_clk) begin
    first_c <= first_e;
    root_c  <= root_e;
    for (int m = 0; m < SYMBOLS; m++) begin
      rank_c[m] <= local_rank[m][6:0];
    end
    local_total_c <= local_rank[SYMBOLS];
    bank_c        <= bank_e;
    length_c      <= length_e;
    position_c    <= position_e;
    beat_c        <= beat_e;
    index_c       <= index_e;
  end

  logic [8:0] found;
  logic [8:0] found_before;
  logic [8:0] found_after;

  assign found_before = first_c ? 9'h001 : found;
  assign found_after  = add_counts(found_before, local_total_c);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 9'h001;
    end else if (valid_c) begin
      found <= found_after;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [3:0] total_count;

  always_comb begin
    total_count = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (found_after[i]) begin
        total_count = 4'(i);
      end
    end
  end

  // Reading starts with the status. A short search is followed by a wait,
  // so that every codeword gets 42 cycles or more from the start of its
  // search: the magnitudes of its first beats then arrive in time even when
  // the previous codeword's last roots still occupy the Forney pipeline.
  localparam int STATUS_DELAY = (CYCLES < 42) ? 42 - CYCLES : 0;

  logic [STATUS_DELAY:0] status_pipe;
  logic                  status_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pipe <= '0;
    end else begin
      status_pipe <= (STATUS_DELAY + 1)'({status_pipe, last_c});
    end
  end

  assign status_valid = status_pipe[STATUS_DELAY];

  fct_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (last_c),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_bank          <= bank_c;
    status_count         <= 3'(total_count);
    status_uncorrectable <= (length_c > 4'd7) || (total_count != length_c);
  end

  // ==========================================================================
  // Compaction into list slots
  // ==========================================================================

  logic [SLOTS-1:0]      slot_write;
  logic [SLOTS-1:0][3:0] slot_position;
  logic [8:0]            rank [SYMBOLS];

  always_comb begin
    for (int m = 0; m < SYMBOLS; m++) begin
      rank[m] = add_counts(found_before, {2'b00, rank_c[m]});
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s]    = 1'b0;
      slot_position[s] = '0;
      for (int m = 0; m < SYMBOLS; m++) begin
        if (root_c[m] && rank[m][s]) begin
          slot_write[s]    = 1'b1;
          slot_position[s] = slot_position[s] | 4'(m);
        end
      end
    end
  end

  logic [SLOTS-1:0]      write_q;
  logic [SLOTS-1:0][3:0] position_q;
  logic                  bank_q;
  logic                  last_q;
  logic [2:0]            written_q;
  gf_t                   base_q;
  logic [5:0]            beat_q;
  logic [3:0]            index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      last_q  <= 1'b0;
    end else begin
      write_q <= valid_c ? slot_write : '0;
      last_q  <= last_c;
    end
  end

  always_ff @(posedge search_clk) begin
    position_q <= slot_position;
    bank_q     <= bank_c;
    written_q  <= (total_count > 4'd7) ? 3'd7 : 3'(total_count);
    base_q     <= position_c;
    beat_q     <= beat_c;
    index_q    <= index_c;
  end

  // ==========================================================================
  // Root lists
  // ==========================================================================

  gf_t  [1:0][SLOTS-1:0]      list_base;
  logic [1:0][SLOTS-1:0][3:0] list_position;
  logic [1:0][SLOTS-1:0][5:0] list_beat;
  logic [1:0][SLOTS-1:0][3:0] list_index;
  logic [SLOTS-1:0][5:0]      slot_beat;
  logic [SLOTS-1:0][3:0]      slot_index;

  // Position as beat and symbol within the beat
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [5:0] index_total;
      index_total = 6'(index_q) + 6'(position_q[s]);
      if (index_total >= 6'(2 * BEAT_SYMBOLS)) begin
        slot_beat[s]  = beat_q + 6'd2;
        slot_index[s] = 4'(index_total - 6'(2 * BEAT_SYMBOLS));
      end else if (index_total >= 6'(BEAT_SYMBOLS)) begin
        slot_beat[s]  = beat_q + 6'd1;
        slot_index[s] = 4'(index_total - 6'(BEAT_SYMBOLS));
      end else begin
        slot_beat[s]  = beat_q;
        slot_index[s] = 4'(index_total);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic       entry_clk;
      gf_t        entry_base;
      logic [3:0] entry_position;
      logic [5:0] entry_beat;
      logic [3:0] entry_index;

      fct_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_q[s] && (bank_q == 1'(p))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_base     <= base_q;
        entry_position <= position_q[s];
        entry_beat     <= slot_beat[s];
        entry_index    <= slot_index[s];
      end

      assign list_base[p][s]     = entry_base;
      assign list_position[p][s] = entry_position;
      assign list_beat[p][s]     = entry_beat;
      assign list_index[p][s]    = entry_index;
    end
  end

  // ==========================================================================
  // Forney sequencing
  // ==========================================================================

  logic [1:0][2:0] written;
  logic [1:0]      search_done;
  logic [1:0]      evaluator_ready;
  logic            forney_bank;
  logic [2:0]      forney_slot;
  logic            issue;
  logic            advance;

  assign advance = search_done[forney_bank] && evaluator_ready[forney_bank]
                   && (forney_slot == written[forney_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written         <= '0;
      search_done     <= '0;
      evaluator_ready <= '0;
      forney_bank     <= 1'b0;
      forney_slot     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (advance && (forney_bank == 1'(p))) begin
          written[p]         <= '0;
          search_done[p]     <= 1'b0;
          evaluator_ready[p] <= 1'b0;
        end else begin
          if ((write_q != '0) && (bank_q == 1'(p))) begin
            written[p] <= written_q;
          end
          if (last_q && (bank_q == 1'(p))) begin
            search_done[p] <= 1'b1;
          end
          if (omega_valid && (omega_bank == 1'(p))) begin
            evaluator_ready[p] <= 1'b1;
          end
        end
      end
      if (advance) begin
        forney_bank <= !forney_bank;
        forney_slot <= '0;
      end else if (issue) begin
        forney_slot <= forney_slot + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Coefficient banks
  // ==========================================================================

  gf_t [1:0][3:0] odd_bank;
  gf_t [1:0][6:0] omega_coef;

  for (genvar p = 0; p < 2; p++) begin : g_coefficients
    logic           odd_clk;
    logic           omega_clk;
    gf_t [3:0]      odd_entry;
    gf_t [6:0]      omega_entry;

    fct_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (lambda_valid && (load_bank == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    fct_clock_gate u_omega_gate (
      .clk         (clk),
      .enable      (omega_valid && (omega_bank == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (omega_clk)
    );

    always_ff @(posedge odd_clk) begin
      for (int j = 0; j < 4; j++) begin
        odd_entry[j] <= lambda[10*(2*j+1) +: 10];
      end
    end

    always_ff @(posedge omega_clk) begin
      omega_entry <= omega;
    end

    assign odd_bank[p]   = odd_entry;
    assign omega_coef[p] = omega_entry;
  end

  // ==========================================================================
  // Forney pipeline
  // ==========================================================================

  // Six stages of two cycles each with one multiplier per chain, a root
  // entering every second cycle. Omega(x) is evaluated by Horner, d is
  // lambda_odd(x) = x (l1 + l3 y + l5 y^2 + l7 y^3) with y = x^2, and
  // 1 / d = (d^511)^2:
  //   stage 0   x = X^-1                   first Horner step
  //   stage 1   two Horner steps           two steps in y
  //   stage 2   two Horner steps           last step in y, d
  //   stage 3   d^3, d^15
  //   stage 4   d^255, d^511
  //   stage 5   last Horner step, omega(x)   e = omega(x) (d^511)^2
  localparam int STAGES = 6;

  function automatic logic [159:0] offset_table();
    logic [159:0] table_bits;
    for (int m = 0; m < 16; m++) begin
      table_bits[10*m +: 10] = gf_alpha_pow(m);
    end
    return table_bits;
  endfunction

  localparam logic [159:0] OFFSET_POWER = offset_table();

  logic              phase;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0]      stage_bank;
  logic [STAGES-1:0][2:0] stage_slot;
  logic [STAGES-1:0][5:0] stage_beat;
  logic [STAGES-1:0][3:0] stage_index;
  gf_t               read_base;
  gf_t               offset_power;
  logic              middle_clk;
  logic              advance_clk;

  // Stages move at the end of phase 1, so a root is issued only then
  assign issue = phase && (forney_slot < written[forney_bank]) && evaluator_ready[forney_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      stage_valid <= '0;
      err_valid   <= 1'b0;
    end else begin
      phase     <= !phase;
      err_valid <= phase && stage_valid[STAGES-1];
      if (phase) begin
        stage_valid <= {stage_valid[STAGES-2:0], issue};
      end
    end
  end

  fct_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (!phase && (stage_valid != '0)),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  fct_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (phase && (issue || (stage_valid != '0))),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // Root list of the bank in service
  gf_t  [SLOTS-1:0]      forney_base;
  logic [SLOTS-1:0][3:0] forney_position;
  logic [SLOTS-1:0][5:0] forney_beat;
  logic [SLOTS-1:0][3:0] forney_index;

  assign forney_base     = list_base[forney_bank];
  assign forney_position = list_position[forney_bank];
  assign forney_beat     = list_beat[forney_bank];
  assign forney_index    = list_index[forney_bank];

  always_ff @(posedge advance_clk) begin
    stage_bank[0]  <= forney_bank;
    stage_slot[0]  <= forney_slot;
    stage_beat[0]  <= forney_beat[forney_slot];
    stage_index[0] <= forney_index[forney_slot];
    read_base      <= forney_base[forney_slot];
    offset_power   <= OFFSET_POWER[10*forney_position[forney_slot] +: 10];
    for (int i = 1; i < STAGES; i++) begin
      stage_bank[i]  <= stage_bank[i-1];
      stage_slot[i]  <= stage_slot[i-1];
      stage_beat[i]  <= stage_beat[i-1];
      stage_index[i] <= stage_index[i-1];
    end
    err_bank  <= stage_bank[STAGES-1];
    err_slot  <= stage_slot[STAGES-1];
    err_beat  <= stage_beat[STAGES-1];
    err_index <= stage_index[STAGES-1];
  end

  // Coefficients for the codeword in each stage, omega_k and lambda_k
  gf_t omega_6;
  gf_t omega_5;
  gf_t omega_4;
  gf_t omega_3;
  gf_t omega_2;
  gf_t omega_1;
  gf_t omega_0;
  gf_t lambda_7;
  gf_t lambda_5;
  gf_t lambda_3;
  gf_t lambda_1;

  assign omega_6  = stage_bank[0] ? omega_coef[1][6] : omega_coef[0][6];
  assign omega_5  = stage_bank[0] ? omega_coef[1][5] : omega_coef[0][5];
  assign omega_4  = stage_bank[1] ? omega_coef[1][4] : omega_coef[0][4];
  assign omega_3  = stage_bank[1] ? omega_coef[1][3] : omega_coef[0][3];
  assign omega_2  = stage_bank[2] ? omega_coef[1][2] : omega_coef[0][2];
  assign omega_1  = stage_bank[2] ? omega_coef[1][1] : omega_coef[0][1];
  assign omega_0  = stage_bank[5] ? omega_coef[1][0] : omega_coef[0][0];
  assign lambda_7 = stage_bank[1] ? odd_bank[1][3] : odd_bank[0][3];
  assign lambda_5 = stage_bank[1] ? odd_bank[1][2] : odd_bank[0][2];
  assign lambda_3 = stage_bank[1] ? odd_bank[1][1] : odd_bank[0][1];
  assign lambda_1 = stage_bank[2] ? odd_bank[1][0] : odd_bank[0][0];

  // Multiplier operands by phase
  gf_t [7:0] left;
  gf_t [7:0] right;
  gf_t [7:0] addend;
  gf_t [7:0] result;

  // Stage 0
  gf_t x_mid;

  // Stage inputs and mid-stage results
  gf_t x1, w1, w_mid1, v_mid1;
  gf_t x2, w3, v3, w_mid2, v_mid2;
  gf_t x3, w5_3, d3, p_mid3;
  gf_t x4, w5_4, d4, p15, p_mid4;
  gf_t x5, w5_5, p511, w_mid5;
  gf_t y1, y2;

  assign y1 = gf_frobenius(x1, 1);
  assign y2 = gf_frobenius(x2, 1);

  // Written as always @*: Icarus made the always_comb form of this block
  // sensitive to the field functions' own variables, and several such
  // blocks then retriggered each other without end.
  always @* begin
    left[0]   = phase ? x_mid : read_base;
    right[0]  = phase ? omega_6 : offset_power;
    addend[0] = phase ? omega_5 : '0;

    left[1]   = x1;
    right[1]  = phase ? w_mid1 : w1;
    addend[1] = phase ? omega_3 : omega_4;

    left[2]   = y1;
    right[2]  = phase ? v_mid1 : lambda_7;
    addend[2] = phase ? lambda_3 : lambda_5;

    left[3]   = x2;
    right[3]  = phase ? w_mid2 : w3;
    addend[3] = phase ? omega_1 : omega_2;

    left[4]   = phase ? x2 : y2;
    right[4]  = phase ? v_mid2 : v3;
    addend[4] = phase ? '0 : lambda_1;

    left[5]   = phase ? p_mid3 : d3;
    right[5]  = phase ? gf_frobenius(p_mid3, 2) : gf_frobenius(d3, 1);
    addend[5] = '0;

    left[6]   = phase ? d4 : p15;
    right[6]  = phase ? gf_frobenius(p_mid4, 1) : gf_frobenius(p15, 4);
    addend[6] = '0;

    left[7]   = phase ? w_mid5 : x5;
    right[7]  = phase ? gf_frobenius(p511, 1) : w5_5;
    addend[7] = phase ? '0 : omega_0;

    for (int i = 0; i < 8; i++) begin
      result[i] = gf_mul(left[i], right[i]) ^ addend[i];
    end
  end

  // Mid-stage registers at the end of phase 0
  always_ff @(posedge middle_clk) begin
    x_mid  <= result[0];
    w_mid1 <= result[1];
    v_mid1 <= result[2];
    w_mid2 <= result[3];
    v_mid2 <= result[4];
    p_mid3 <= result[5];
    p_mid4 <= result[6];
    w_mid5 <= result[7];
  end

  // Stage registers at the end of phase 1
  always_ff @(posedge advance_clk) begin
    x1 <= x_mid;
    w1 <= result[0];

    x2 <= x1;
    w3 <= result[1];
    v3 <= result[2];

    x3   <= x2;
    w5_3 <= result[3];
    d3   <= result[4];

    x4   <= x3;
    w5_4 <= w5_3;
    d4   <= d3;
    p15  <= result[5];

    x5   <= x4;
    w5_5 <= w5_4;
    p511 <= result[6];

    err_magnitude <= result[7];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the reset has been seen low (design review DR-27)
  logic checks_on;
  fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // A new locator may only arrive in the last cycle of the previous search
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(lambda_valid && running && (cycle != CYCLE_BITS'(CYCLES - 1))));

  // The Forney pipeline is done with a root list before the search refills it
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !((write_q != '0) && (bank_q == forney_bank) && search_done[forney_bank]));

endmodule
