// ============================================================================
// fct_top.sv : Toucan-FCT spine, four client ports into the framer
// ============================================================================

module fct_top
  import fct_pkg::*;
(
  input  logic         ref_clk,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_clk,
  input  logic         core_rst_n,

  input  logic [127:0] client0_data,
  input  logic [3:0]   client0_valid,
  input  logic [127:0] client1_data,
  input  logic [3:0]   client1_valid,
  input  logic [127:0] client2_data,
  input  logic [3:0]   client2_valid,
  input  logic [127:0] client3_data,
  input  logic [3:0]   client3_valid,

  input  logic         frm_fs,
  input  logic         frm_pld,
  output logic [511:0] frm_data,
  output logic [3:0]   frm_dv,
  output logic [63:0]  frm_count,
  output logic         frm_count_valid,
  output logic         core_clk_out,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks, resets and PLL
  // ==========================================================================

  logic        core_clk;
  logic        ref_domain_clk;
  logic        apb_clk;
  logic        core_domain_rst_n;
  logic        ref_domain_rst_n;
  logic        apb_domain_rst_n;
  logic        apb_crossing_rst_n;
  logic        pll_clk;
  logic        pll_lock;
  logic [7:0]  fb_div;
  logic [3:0]  ref_div;

  fct_clock_reset u_clock_reset (
    .ref_clk            (ref_clk),
    .pclk               (pclk),
    .test_clk           (test_clk),
    .pll_clk            (pll_clk),
    .pll_lock           (pll_lock),
    .scan_mode          (scan_mode),
    .core_rst_n         (core_rst_n),
    .presetn            (presetn),
    .core_clk           (core_clk),
    .ref_domain_clk     (ref_domain_clk),
    .apb_clk            (apb_clk),
    .core_clk_out       (core_clk_out),
    .core_domain_rst_n  (core_domain_rst_n),
    .ref_domain_rst_n   (ref_domain_rst_n),
    .apb_domain_rst_n   (apb_domain_rst_n),
    .apb_crossing_rst_n (apb_crossing_rst_n)
  );

  fct_pll u_pll (
    .ref_clk (ref_clk),
    .fb_div  (fb_div),
    .ref_div (ref_div),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  logic        pll_request;
  logic        pll_acknowledge;
  logic [11:0] committed_divider;

  fct_pll_ctrl u_pll_ctrl (
    .clk               (ref_domain_clk),
    .rst_n             (ref_domain_rst_n),
    .apply_request     (pll_request),
    .committed_divider (committed_divider),
    .apply_acknowledge (pll_acknowledge),
    .fb_div            (fb_div),
    .ref_div           (ref_div)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                  core_request;
  logic [4:0]            core_groups;
  logic                  core_acknowledge;
  logic                  core_ready;
  logic [3:0][36:0]      committed_port;
  logic [3*SLOTS-1:0]    committed_calendar;
  logic [3:0][36:0]      applied_port;
  logic [3*SLOTS-1:0]    applied_calendar;
  logic                  status_request;
  logic                  status_snapshot;
  logic [23:0]           status_clear;
  logic                  status_acknowledge;
  logic [23:0]           event_clear;
  logic [3:0][128:0]     port_status;
  logic [3:0][128:0]     snapshot;

  fct_apb_regs u_apb_regs (
    .clk                (apb_clk),
    .rst_n              (apb_domain_rst_n),
    .crossing_rst_n     (apb_crossing_rst_n),
    .scan_en            (scan_en),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .pll_lock           (pll_lock),
    .core_request       (core_request),
    .core_groups        (core_groups),
    .committed_port     (committed_port),
    .committed_calendar (committed_calendar),
    .core_acknowledge   (core_acknowledge),
    .core_ready         (core_ready),
    .pll_request        (pll_request),
    .committed_divider  (committed_divider),
    .pll_acknowledge    (pll_acknowledge),
    .status_request     (status_request),
    .status_snapshot    (status_snapshot),
    .status_clear       (status_clear),
    .status_acknowledge (status_acknowledge),
    .applied_port       (applied_port),
    .applied_calendar   (applied_calendar),
    .snapshot           (snapshot),
    .pll_divider        ({fb_div, ref_div})
  );

  fct_core_config u_core_config (
    .clk                (core_clk),
    .rst_n              (core_domain_rst_n),
    .scan_en            (scan_en),
    .apply_request      (core_request),
    .apply_groups       (core_groups),
    .committed_port     (committed_port),
    .committed_calendar (committed_calendar),
    .apply_acknowledge  (core_acknowledge),
    .status_request     (status_request),
    .status_snapshot    (status_snapshot),
    .status_clear       (status_clear),
    .status_acknowledge (status_acknowledge),
    .applied_port       (applied_port),
    .applied_calendar   (applied_calendar),
    .event_clear        (event_clear),
    .core_ready         (core_ready),
    .port_status        (port_status),
    .snapshot           (snapshot)
  );

  // ==========================================================================
  // Client ports
  // ==========================================================================

  logic [3:0][127:0]             lane_data;
  logic [3:0][3:0]               lane_valid;
  logic                          odu_fs;
  logic [3:0]                    odu_req;
  logic [3:0][127:0]             odu_data;
  logic [3:0]                    odu_valid;
  logic [3:0][COUNT_WIDTH-1:0]   odu_count;
  logic [3:0][3:0]               sts_lane_lock;
  logic [3:0]                    sts_aligned;
  logic [3:0]                    sts_client_ok;
  logic [3:0][5:0]               sts_events;
  logic [3:0][31:0]              sts_cw_corrected;
  logic [3:0][31:0]              sts_cw_uncorrectable;
  logic [3:0][31:0]              sts_symbols_corrected;
  logic [3:0][6:0]               sts_store_fill;
  logic [3:0][7:0]               partition_scan_out;
  logic [4:0][7:0]               scan_chain;

  assign lane_data  = {client3_data, client2_data, client1_data, client0_data};
  assign lane_valid = {client3_valid, client2_valid, client1_valid, client0_valid};

  // Chain k runs through chain k of every partition, each followed by its
  // lockup latch. The spine's own segment is stitched after placement,
  // between the last lockup and scan_out.
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  for (genvar p = 0; p < 4; p++) begin : g_lockup
    fct_scan_lockup u_lockup (
      .clk      (core_clk),
      .scan_in  (partition_scan_out[p]),
      .scan_out (scan_chain[p+1])
    );
  end

  // Held in reset until the core has reloaded every group, so lanes are
  // ignored and no port runs on a configuration it was not given
  fct_port u_port0 (
    .core_clk              (core_clk),
    .core_rst_n            (core_ready),
    .lane_data             (lane_data[0]),
    .lane_valid            (lane_valid[0]),
    .odu_fs                (odu_fs),
    .odu_req               (odu_req[0]),
    .odu_data              (odu_data[0]),
    .odu_valid             (odu_valid[0]),
    .odu_count             (odu_count[0]),
    .cfg_enable            (applied_port[0][0]),
    .cfg_marker_spacing    (applied_port[0][16:1]),
    .cfg_lock_good         (applied_port[0][20:17]),
    .cfg_lock_bad          (applied_port[0][24:21]),
    .cfg_store_low         (applied_port[0][30:25]),
    .cfg_store_high        (applied_port[0][36:31]),
    .cfg_event_clear       (event_clear[5:0]),
    .sts_lane_lock         (sts_lane_lock[0]),
    .sts_aligned           (sts_aligned[0]),
    .sts_client_ok         (sts_client_ok[0]),
    .sts_events            (sts_events[0]),
    .sts_cw_corrected      (sts_cw_corrected[0]),
    .sts_cw_uncorrectable  (sts_cw_uncorrectable[0]),
    .sts_symbols_corrected (sts_symbols_corrected[0]),
    .sts_store_fill        (sts_store_fill[0]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_chain[0]),
    .scan_out              (partition_scan_out[0])
  );

  fct_port u_port1 (
    .core_clk              (core_clk),
    .core_rst_n            (core_ready),
    .lane_data             (lane_data[1]),
    .lane_valid            (lane_valid[1]),
    .odu_fs                (odu_fs),
    .odu_req               (odu_req[1]),
    .odu_data              (odu_data[1]),
    .odu_valid             (odu_valid[1]),
    .odu_count             (odu_count[1]),
    .cfg_enable            (applied_port[1][0]),
    .cfg_marker_spacing    (applied_port[1][16:1]),
    .cfg_lock_good         (applied_port[1][20:17]),
    .cfg_lock_bad          (applied_port[1][24:21]),
    .cfg_store_low         (applied_port[1][30:25]),
    .cfg_store_high        (applied_port[1][36:31]),
    .cfg_event_clear       (event_clear[11:6]),
    .sts_lane_lock         (sts_lane_lock[1]),
    .sts_aligned           (sts_aligned[1]),
    .sts_client_ok         (sts_client_ok[1]),
    .sts_events            (sts_events[1]),
    .sts_cw_corrected      (sts_cw_corrected[1]),
    .sts_cw_uncorrectable  (sts_cw_uncorrectable[1]),
    .sts_symbols_corrected (sts_symbols_corrected[1]),
    .sts_store_fill        (sts_store_fill[1]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_chain[1]),
    .scan_out              (partition_scan_out[1])
  );

  fct_port u_port2 (
    .core_clk              (core_clk),
    .core_rst_n            (core_ready),
    .lane_data             (lane_data[2]),
    .lane_valid            (lane_valid[2]),
    .odu_fs                (odu_fs),
    .odu_req               (odu_req[2]),
    .odu_data              (odu_data[2]),
    .odu_valid             (odu_valid[2]),
    .odu_count             (odu_count[2]),
    .cfg_enable            (applied_port[2][0]),
    .cfg_marker_spacing    (applied_port[2][16:1]),
    .cfg_lock_good         (applied_port[2][20:17]),
    .cfg_lock_bad          (applied_port[2][24:21]),
    .cfg_store_low         (applied_port[2][30:25]),
    .cfg_store_high        (applied_port[2][36:31]),
    .cfg_event_clear       (event_clear[17:12]),
    .sts_lane_lock         (sts_lane_lock[2]),
    .sts_aligned           (sts_aligned[2]),
    .sts_client_ok         (sts_client_ok[2]),
    .sts_events            (sts_events[2]),
    .sts_cw_corrected      (sts_cw_corrected[2]),
    .sts_cw_uncorrectable  (sts_cw_uncorrectable[2]),
    .sts_symbols_corrected (sts_symbols_corrected[2]),
    .sts_store_fill        (sts_store_fill[2]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_chain[2]),
    .scan_out              (partition_scan_out[2])
  );

  fct_port u_port3 (
    .core_clk              (core_clk),
    .core_rst_n            (core_ready),
    .lane_data             (lane_data[3]),
    .lane_valid            (lane_valid[3]),
    .odu_fs                (odu_fs),
    .odu_req               (odu_req[3]),
    .odu_data              (odu_data[3]),
    .odu_valid             (odu_valid[3]),
    .odu_count             (odu_count[3]),
    .cfg_enable            (applied_port[3][0]),
    .cfg_marker_spacing    (applied_port[3][16:1]),
    .cfg_lock_good         (applied_port[3][20:17]),
    .cfg_lock_bad          (applied_port[3][24:21]),
    .cfg_store_low         (applied_port[3][30:25]),
    .cfg_store_high        (applied_port[3][36:31]),
    .cfg_event_clear       (event_clear[23:18]),
    .sts_lane_lock         (sts_lane_lock[3]),
    .sts_aligned           (sts_aligned[3]),
    .sts_client_ok         (sts_client_ok[3]),
    .sts_events            (sts_events[3]),
    .sts_cw_corrected      (sts_cw_corrected[3]),
    .sts_cw_uncorrectable  (sts_cw_uncorrectable[3]),
    .sts_symbols_corrected (sts_symbols_corrected[3]),
    .sts_store_fill        (sts_store_fill[3]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_chain[3]),
    .scan_out              (partition_scan_out[3])
  );

  // Status of each port, snapshot as one vector
  for (genvar p = 0; p < 4; p++) begin : g_status
    assign port_status[p] = {odu_count[p],
                             sts_symbols_corrected[p],
                             sts_cw_uncorrectable[p],
                             sts_cw_corrected[p],
                             sts_events[p],
                             sts_store_fill[p],
                             sts_client_ok[p],
                             sts_aligned[p],
                             sts_lane_lock[p]};
  end

  // ==========================================================================
  // Streams and slot mapper
  // ==========================================================================

  logic [3:0]        pipe_load;
  logic [3:0][127:0] pipe_data;
  logic [3:0]        pipe_valid;

  for (genvar p = 0; p < 4; p++) begin : g_pipe
    fct_stream_pipe u_pipe (
      .clk       (core_clk),
      .rst_n     (core_ready),
      .scan_en   (scan_en),
      .load      (pipe_load[p]),
      .in_data   (odu_data[p]),
      .in_valid  (odu_valid[p]),
      .out_data  (pipe_data[p]),
      .out_valid (pipe_valid[p])
    );
  end

  fct_ts_mapper u_mapper (
    .clk             (core_clk),
    .rst_n           (core_ready),
    .scan_en         (scan_en),
    .frm_fs          (frm_fs),
    .frm_pld         (frm_pld),
    .calendar        (applied_calendar),
    .odu_fs          (odu_fs),
    .odu_req         (odu_req),
    .odu_count       (odu_count),
    .pipe_load       (pipe_load),
    .pipe_data       (pipe_data),
    .pipe_valid      (pipe_valid),
    .frm_data        (frm_data),
    .frm_dv          (frm_dv),
    .frm_count       (frm_count),
    .frm_count_valid (frm_count_valid)
  );

endmodule
