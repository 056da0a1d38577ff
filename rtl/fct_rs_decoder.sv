// ============================================================================
// fct_rs_decoder.sv : RS(528,514) decoder with in-flight codeword buffer
// ============================================================================

module fct_rs_decoder #(
  parameter int SYMBOLS = fct_pkg::SYMBOLS_PER_CYCLE
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [119:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_marker,

  output logic [119:0] out_data,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic         out_marker,
  output logic         out_uncorrectable,
  output logic         cw_done,
  output logic [3:0]   cw_symbols_corrected,
  output logic         cw_uncorrectable,
  output logic         buffer_overflow
);

  // ==========================================================================
  // Input handshake
  // ==========================================================================

  logic buffer_full;
  logic gearbox_valid;
  logic gearbox_ready;
  logic accept;

  assign gearbox_valid = in_valid && !buffer_full;
  assign in_ready      = gearbox_ready && !buffer_full;
  assign accept        = in_valid && in_ready;

  // A beat offered while the buffer is full is held off, never lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_overflow <= 1'b0;
    end else begin
      buffer_overflow <= in_valid && buffer_full;
    end
  end

  // ==========================================================================
  // Syndromes
  // ==========================================================================

  logic [10*SYMBOLS-1:0] sym_data;
  logic                  sym_valid;
  logic                  sym_first;
  logic                  sym_last;

  fct_symbol_gearbox #(
    .SYMBOLS (SYMBOLS)
  ) u_gearbox (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (in_data),
    .in_valid  (gearbox_valid),
    .in_ready  (gearbox_ready),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_first (sym_first),
    .sym_last  (sym_last)
  );

  logic [139:0] syndrome;
  logic         syn_valid;

  fct_rs_syndrome #(
    .SYMBOLS (SYMBOLS)
  ) u_syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_first (sym_first),
    .sym_last  (sym_last),
    .syndrome  (syndrome),
    .syn_valid (syn_valid)
  );

  // ==========================================================================
  // Key equation
  // ==========================================================================

  logic [79:0] lambda;
  logic [3:0]  degree;
  logic        lambda_valid;
  logic [69:0] omega;
  logic        omega_valid;

  fct_rs_keyeq u_keyeq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .syndrome     (syndrome),
    .syn_valid    (syn_valid),
    .lambda       (lambda),
    .degree       (degree),
    .lambda_valid (lambda_valid),
    .omega        (omega),
    .omega_valid  (omega_valid)
  );

  // ==========================================================================
  // Error search
  // ==========================================================================

  logic       err_valid;
  logic       err_bank;
  logic [2:0] err_slot;
  logic [5:0] err_beat;
  logic [3:0] err_index;
  logic [9:0] err_magnitude;
  logic       status_valid;
  logic       status_bank;
  logic [2:0] status_count;
  logic       status_uncorrectable;

  fct_rs_chien #(
    .SYMBOLS (SYMBOLS)
  ) u_chien (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .lambda               (lambda),
    .degree               (degree),
    .lambda_valid         (lambda_valid),
    .omega                (omega),
    .omega_valid          (omega_valid),
    .err_valid            (err_valid),
    .err_bank             (err_bank),
    .err_slot             (err_slot),
    .err_beat             (err_beat),
    .err_index            (err_index),
    .err_magnitude        (err_magnitude),
    .status_valid         (status_valid),
    .status_bank          (status_bank),
    .status_count         (status_count),
    .status_uncorrectable (status_uncorrectable)
  );

  // ==========================================================================
  // Correction
  // ==========================================================================

  fct_rs_correct u_correct (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_data              (in_data),
    .in_marker            (in_marker),
    .in_write             (accept),
    .full                 (buffer_full),
    .err_valid            (err_valid),
    .err_bank             (err_bank),
    .err_slot             (err_slot),
    .err_beat             (err_beat),
    .err_index            (err_index),
    .err_magnitude        (err_magnitude),
    .status_valid         (status_valid),
    .status_bank          (status_bank),
    .status_count         (status_count),
    .status_uncorrectable (status_uncorrectable),
    .out_data             (out_data),
    .out_valid            (out_valid),
    .out_first            (out_first),
    .out_last             (out_last),
    .out_marker           (out_marker),
    .out_uncorrectable    (out_uncorrectable),
    .cw_done              (cw_done),
    .cw_symbols_corrected (cw_symbols_corrected),
    .cw_uncorrectable     (cw_uncorrectable)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Codeword framing: exactly 44 beats from each first beat
  logic [5:0] input_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_beat <= '0;
    end else if (accept) begin
      input_beat <= (input_beat == 6'd43) ? '0 : input_beat + 1'b1;
    end
  end

  // The checks start once the reset has been seen low (design review DR-27)
  logic checks_on;
  fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !accept || ((in_first == (input_beat == 6'd0)) && (in_last == (input_beat == 6'd43))));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !buffer_overflow);

endmodule
