// ============================================================================
// fct_symbol_gearbox.sv : 12-symbol beats to N-symbol codeword-aligned beats
// ============================================================================

module fct_symbol_gearbox #(
  parameter int SYMBOLS = fct_pkg::SYMBOLS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [119:0]            in_data,
  input  logic                    in_valid,
  output logic                    in_ready,

  output logic [10*SYMBOLS-1:0]   sym_data,
  output logic                    sym_valid,
  output logic                    sym_first,
  output logic                    sym_last
);

  // ==========================================================================
  // Beat plan
  // ==========================================================================

  // The short beat of a codeword is its first one, right-aligned, so the
  // syndrome accumulator always steps by alpha^(iN).
  localparam int CW_SYMBOLS    = 528;
  localparam int BEAT_SYMBOLS  = 12;
  localparam int WINDOW_BEATS  = 3;
  localparam int WINDOW_SYMS   = WINDOW_BEATS * BEAT_SYMBOLS;
  localparam int OUT_BEATS     = (CW_SYMBOLS + SYMBOLS - 1) / SYMBOLS;
  localparam int FIRST_SYMBOLS = CW_SYMBOLS - (OUT_BEATS - 1) * SYMBOLS;
  localparam int FIRST_PAD     = SYMBOLS - FIRST_SYMBOLS;
  localparam int BEAT_BITS     = $clog2(OUT_BEATS);

  // Per output beat: 4-bit offset into the window, beats needed, beats freed
  function automatic logic [8*OUT_BEATS-1:0] beat_plan();
    logic [8*OUT_BEATS-1:0] plan;
    int start;
    int width;
    int offset;
    plan = '0;
    for (int k = 0; k < OUT_BEATS; k++) begin
      start  = (k == 0) ? 0 : FIRST_SYMBOLS + (k - 1) * SYMBOLS;
      width  = (k == 0) ? FIRST_SYMBOLS : SYMBOLS;
      offset = start % BEAT_SYMBOLS;
      plan[8*k +: 4]     = 4'(offset);
      plan[8*k + 4 +: 2] = 2'((offset + width + BEAT_SYMBOLS - 1) / BEAT_SYMBOLS);
      plan[8*k + 6 +: 2] = 2'((offset + width) / BEAT_SYMBOLS);
    end
    return plan;
  endfunction

  localparam logic [8*OUT_BEATS-1:0] PLAN = beat_plan();

  // ==========================================================================
  // Twelve symbols per cycle
  // ==========================================================================

  // The beats pass straight through, so the syndrome stage registers them.
  if (SYMBOLS == BEAT_SYMBOLS) begin : g_direct
    logic [BEAT_BITS-1:0] out_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_beat <= '0;
      end else if (in_valid) begin
        out_beat <= (out_beat == BEAT_BITS'(OUT_BEATS - 1)) ? '0 : out_beat + 1'b1;
      end
    end

    assign in_ready  = 1'b1;
    assign sym_data  = in_data;
    assign sym_valid = in_valid;
    assign sym_first = in_valid && (out_beat == '0);
    assign sym_last  = in_valid && (out_beat == BEAT_BITS'(OUT_BEATS - 1));

  end else begin : g_window

    // ==========================================================================
    // State
    // ==========================================================================

    logic [WINDOW_BEATS-1:0][119:0] window;
    logic [1:0]           held;
    logic [BEAT_BITS-1:0] out_beat;

    logic [3:0]           offset;
    logic [1:0]           needed;
    logic [1:0]           freed;
    logic                 fire;
    logic [1:0]           held_after;
    logic                 accept;

    assign offset     = PLAN[8*out_beat +: 4];
    assign needed     = PLAN[8*out_beat + 4 +: 2];
    assign freed      = PLAN[8*out_beat + 6 +: 2];
    assign fire       = (held >= needed);
    assign held_after = fire ? (held - freed) : held;
    assign in_ready   = (held_after != 2'(WINDOW_BEATS));
    assign accept     = in_valid && in_ready;

    // ==========================================================================
    // Window
    // ==========================================================================

    // A slot is clocked only to take the input beat or to move down
    for (genvar slot = 0; slot < WINDOW_BEATS; slot++) begin : g_slot
      logic take;
      logic slot_clk;

      assign take = accept && (held_after == 2'(slot));

      fct_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (take || (fire && (freed != 2'd0))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (take) begin
          window[slot] <= in_data;
        end else begin
          for (int source = slot + 1; source < WINDOW_BEATS; source++) begin
            if (2'(source - slot) == freed) begin
              window[slot] <= window[source];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held     <= '0;
        out_beat <= '0;
      end else begin
        held <= held_after + 2'(accept);
        if (fire) begin
          out_beat <= (out_beat == BEAT_BITS'(OUT_BEATS - 1)) ? '0 : out_beat + 1'b1;
        end
      end
    end

    // ==========================================================================
    // Output shifter
    // ==========================================================================

    logic [9:0] stage [5][WINDOW_SYMS];
    logic [9:0] first_layout [SYMBOLS];

    always_comb begin
      for (int s = 0; s < WINDOW_SYMS; s++) begin
        stage[0][s] = window[s / BEAT_SYMBOLS][10*(s % BEAT_SYMBOLS) +: 10];
      end
      for (int level = 0; level < 4; level++) begin
        for (int s = 0; s < WINDOW_SYMS; s++) begin
          if (s + (1 << level) < WINDOW_SYMS) begin
            stage[level+1][s] = offset[level] ? stage[level][s + (1 << level)] : stage[level][s];
          end else begin
            stage[level+1][s] = stage[level][s];
          end
        end
      end
      for (int s = 0; s < SYMBOLS; s++) begin
        if (s >= FIRST_PAD) begin
          first_layout[s] = stage[0][s - FIRST_PAD];
        end else begin
          first_layout[s] = '0;
        end
      end
    end

    // ==========================================================================
    // Output register
    // ==========================================================================

    logic output_clk;

    fct_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (fire),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        sym_data[10*s +: 10] <= (out_beat == '0) ? first_layout[s] : stage[4][s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sym_valid <= 1'b0;
        sym_first <= 1'b0;
        sym_last  <= 1'b0;
      end else begin
        sym_valid <= fire;
        sym_first <= fire && (out_beat == '0);
        sym_last  <= fire && (out_beat == BEAT_BITS'(OUT_BEATS - 1));
      end
    end

  end

endmodule
