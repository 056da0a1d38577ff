// ============================================================================
// fct_port.sv : client port partition, lanes to ODUflex words
// ============================================================================

module fct_port
  import fct_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [127:0]           lane_data,
  input  logic [3:0]             lane_valid,
  input  logic                   odu_fs,
  input  logic                   odu_req,
  output logic [127:0]           odu_data,
  output logic                   odu_valid,
  output logic [COUNT_WIDTH-1:0] odu_count,
  input  logic                   cfg_enable,
  input  logic [15:0]            cfg_marker_spacing,
  input  logic [3:0]             cfg_lock_good,
  input  logic [3:0]             cfg_lock_bad,
  input  logic [5:0]             cfg_store_low,
  input  logic [5:0]             cfg_store_high,
  input  logic [5:0]             cfg_event_clear,
  output logic [3:0]             sts_lane_lock,
  output logic                   sts_aligned,
  output logic                   sts_client_ok,
  output logic [5:0]             sts_events,
  output logic [31:0]            sts_cw_corrected,
  output logic [31:0]            sts_cw_uncorrectable,
  output logic [31:0]            sts_symbols_corrected,
  output logic [6:0]             sts_store_fill,
  input  logic                   scan_en,
  // Scan mode and chain inputs reach the stitched chains only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic rst_n;
  logic fec_rst_n;
  logic decode_rst_n;
  logic enable;
  logic client_ok;

  // The port reset is sampled like any other input. The block decoder also
  // restarts whenever the client is lost, so that no block from before the
  // loss follows the restart of the store. Lane words are captured by the
  // first register of each lane lock, the requests by the mapper and the
  // configuration by the port registers. Disabling the port and a lane
  // timeout cut the lane stream inside a codeword, so the RS decoder
  // restarts with them.
  logic lock_timed_out;

  always_ff @(posedge core_clk) begin
    rst_n        <= core_rst_n;
    fec_rst_n    <= rst_n & enable & !lock_timed_out;
    decode_rst_n <= rst_n & client_ok;
  end

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic [15:0] marker_spacing;
  logic [3:0]  lock_good;
  logic [3:0]  lock_bad;
  logic [5:0]  store_low;
  logic [5:0]  store_high;

  logic [3:0]  lane_locked;
  logic        lock_lost;
  logic        aligned;
  logic        deskew_fault;

  logic        cw_done;
  logic [3:0]  cw_symbols_corrected;
  logic        cw_uncorrectable;
  logic        buffer_overflow;

  logic [6:0]  store_fill;
  logic        store_underflow;
  logic        store_overflow;

  fct_port_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .cfg_enable            (cfg_enable),
    .cfg_marker_spacing    (cfg_marker_spacing),
    .cfg_lock_good         (cfg_lock_good),
    .cfg_lock_bad          (cfg_lock_bad),
    .cfg_store_low         (cfg_store_low),
    .cfg_store_high        (cfg_store_high),
    .cfg_event_clear       (cfg_event_clear),
    .enable                (enable),
    .marker_spacing        (marker_spacing),
    .lock_good             (lock_good),
    .lock_bad              (lock_bad),
    .store_low             (store_low),
    .store_high            (store_high),
    .client_ok             (client_ok),
    .lane_locked           (lane_locked),
    .aligned               (aligned),
    .deskew_fault          (deskew_fault),
    .lock_lost             (lock_lost),
    .cw_done               (cw_done),
    .cw_symbols_corrected  (cw_symbols_corrected),
    .cw_uncorrectable      (cw_uncorrectable),
    .buffer_overflow       (buffer_overflow),
    .store_fill            (store_fill),
    .store_underflow       (store_underflow),
    .store_overflow        (store_overflow),
    .sts_lane_lock         (sts_lane_lock),
    .sts_aligned           (sts_aligned),
    .sts_client_ok         (sts_client_ok),
    .sts_events            (sts_events),
    .sts_cw_corrected      (sts_cw_corrected),
    .sts_cw_uncorrectable  (sts_cw_uncorrectable),
    .sts_symbols_corrected (sts_symbols_corrected),
    .sts_store_fill        (sts_store_fill)
  );

  // ==========================================================================
  // Lane lock, deskew and codeword assembly
  // ==========================================================================

  logic [119:0] cw_data;
  logic         cw_valid;
  logic         cw_first;
  logic         cw_last;
  logic         cw_marker;
  logic         cw_ready;

  fct_lane_front u_front (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lane_data          (lane_data),
    .lane_valid         (lane_valid),
    .cfg_enable         (enable),
    .cfg_marker_spacing (marker_spacing),
    .cfg_lock_good      (lock_good),
    .cfg_lock_bad       (lock_bad),
    .cw_ready           (cw_ready),
    .cw_data            (cw_data),
    .cw_valid           (cw_valid),
    .cw_first           (cw_first),
    .cw_last            (cw_last),
    .cw_marker          (cw_marker),
    .lane_locked        (lane_locked),
    .lock_lost          (lock_lost),
    .lock_timed_out     (lock_timed_out),
    .aligned            (aligned),
    .deskew_fault       (deskew_fault)
  );

  // ==========================================================================
  // RS(528,514) decoder
  // ==========================================================================

  logic [119:0] fec_data;
  logic         fec_valid;
  logic         fec_first;
  logic         fec_last;
  logic         fec_marker;
  logic         fec_uncorrectable;

  fct_rs_decoder u_decoder (
    .clk                  (core_clk),
    .rst_n                (fec_rst_n),
    .scan_en              (scan_en),
    .in_data              (cw_data),
    .in_valid             (cw_valid),
    .in_first             (cw_first),
    .in_last              (cw_last),
    .in_marker            (cw_marker),
    .in_ready             (cw_ready),
    .out_data             (fec_data),
    .out_valid            (fec_valid),
    .out_first            (fec_first),
    .out_last             (fec_last),
    .out_marker           (fec_marker),
    .out_uncorrectable    (fec_uncorrectable),
    .cw_done              (cw_done),
    .cw_symbols_corrected (cw_symbols_corrected),
    .cw_uncorrectable     (cw_uncorrectable),
    .buffer_overflow      (buffer_overflow)
  );

  // ==========================================================================
  // Block decode and mapping
  // ==========================================================================

  logic [BLOCK_BITS-1:0] blk_data;
  logic                  blk_valid;
  logic                  fill_deleted;
  logic                  fill_inserted;

  fct_block_decode u_block_decode (
    .clk              (core_clk),
    .rst_n            (decode_rst_n),
    .scan_en          (scan_en),
    .in_data          (fec_data),
    .in_valid         (fec_valid),
    .in_first         (fec_first),
    .in_last          (fec_last),
    .in_marker        (fec_marker),
    .in_uncorrectable (fec_uncorrectable),
    .store_fill       (store_fill),
    .cfg_store_low    (store_low),
    .cfg_store_high   (store_high),
    .blk_data         (blk_data),
    .blk_valid        (blk_valid),
    .fill_deleted     (fill_deleted),
    .fill_inserted    (fill_inserted)
  );

  fct_gmp_mapper u_mapper (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .blk_data       (blk_data),
    .blk_valid      (blk_valid),
    .fill_deleted   (fill_deleted),
    .fill_inserted  (fill_inserted),
    .client_ok      (client_ok),
    .cfg_store_low  (store_low),
    .cfg_store_high (store_high),
    .odu_fs         (odu_fs),
    .odu_req        (odu_req),
    .odu_data       (odu_data),
    .odu_valid      (odu_valid),
    .odu_count      (odu_count),
    .store_fill     (store_fill),
    .underflow      (store_underflow),
    .overflow       (store_overflow)
  );

endmodule
