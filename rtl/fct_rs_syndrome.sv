// ============================================================================
// fct_rs_syndrome.sv : RS(528,514) syndrome array, N symbols per cycle
// ============================================================================

module fct_rs_syndrome
  import fct_gf_pkg::*;
#(
  parameter int SYMBOLS = fct_pkg::SYMBOLS_PER_CYCLE
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [10*SYMBOLS-1:0] sym_data,
  input  logic                  sym_valid,
  input  logic                  sym_first,
  input  logic                  sym_last,

  output logic [139:0]          syndrome,
  output logic                  syn_valid
);

  localparam int PARITY = 14;
  localparam int HEAD   = (SYMBOLS + 1) / 2;
  localparam int TAIL   = SYMBOLS - HEAD;

  // ==========================================================================
  // Horner sums over the beat, split in two pipeline stages
  // ==========================================================================

  gf_t [PARITY-1:0] head_sum;
  gf_t [PARITY-1:0] head_sum_q;
  gf_t [TAIL-1:0]   tail_q;
  logic             head_valid;
  logic             head_first;
  logic             head_last;
  logic             head_clk;

  gf_t [PARITY-1:0] beat_sum;
  gf_t [PARITY-1:0] beat_sum_q;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic             beat_clk;

  // Horner's rule two symbols at a time: each pair c_a x + c_b is formed
  // beside the chain, which then steps by x^2 and halves its depth.
  for (genvar i = 0; i < PARITY; i++) begin : g_horner
    localparam gf_t ROOT   = gf_alpha_pow(i);
    localparam gf_t SQUARE = gf_alpha_pow(2 * i);

    // Written as always @*: Icarus made the always_comb form of this block
    // sensitive to the field functions' own variables, and several such
    // blocks then retriggered each other without end.
    always @* begin
      if (HEAD % 2 == 1) begin
        head_sum[i] = sym_data[9:0];
      end else begin
        head_sum[i] = gf_mul_const_add(sym_data[9:0], ROOT, sym_data[19:10]);
      end
      for (int m = 2 - HEAD % 2; m < HEAD; m += 2) begin
        head_sum[i] = gf_mul_const_add(head_sum[i], SQUARE,
                                       gf_mul_const_add(sym_data[10*m +: 10], ROOT, sym_data[10*(m+1) +: 10]));
      end
    end

    always @* begin
      if (TAIL % 2 == 1) begin
        beat_sum[i] = gf_mul_const_add(head_sum_q[i], ROOT, tail_q[0]);
      end else begin
        beat_sum[i] = head_sum_q[i];
      end
      for (int m = TAIL % 2; m < TAIL; m += 2) begin
        beat_sum[i] = gf_mul_const_add(beat_sum[i], SQUARE, gf_mul_const_add(tail_q[m], ROOT, tail_q[m+1]));
      end
    end
  end

  fct_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  fct_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge head_clk) begin
    head_sum_q <= head_sum;
    for (int m = 0; m < TAIL; m++) begin
      tail_q[m] <= sym_data[10*(HEAD + m) +: 10];
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_sum_q <= beat_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last  <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      head_valid <= sym_valid;
      head_first <= sym_first;
      head_last  <= sym_last;
      beat_valid <= head_valid;
      beat_first <= head_first;
      beat_last  <= head_last;
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic accumulate_clk;

  fct_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // One-cycle loop: constant multiply, first-beat clear and one XOR. The
  // syndromes leave as the loop's next value with the codeword's last beat,
  // which saves the key equation one cycle.
  gf_t [PARITY-1:0] accumulator;

  for (genvar i = 0; i < PARITY; i++) begin : g_accumulate
    localparam gf_t STEP = gf_alpha_pow(i * SYMBOLS);

    gf_t feedback;

    assign feedback = beat_first ? '0 : gf_mul_const(accumulator[i], STEP);
    assign syndrome[10*i +: 10] = feedback ^ beat_sum_q[i];

    always_ff @(posedge accumulate_clk) begin
      accumulator[i] <= syndrome[10*i +: 10];
    end
  end

  assign syn_valid = beat_valid && beat_last;

endmodule
