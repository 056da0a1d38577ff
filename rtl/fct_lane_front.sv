// ============================================================================
// fct_lane_front.sv : lane lock, deskew and reinterleave of one port
// ============================================================================

module fct_lane_front
  import fct_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] lane_data,
  input  logic [3:0]   lane_valid,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_marker_spacing,
  input  logic [3:0]   cfg_lock_good,
  input  logic [3:0]   cfg_lock_bad,
  input  logic         cw_ready,
  output logic [119:0] cw_data,
  output logic         cw_valid,
  output logic         cw_first,
  output logic         cw_last,
  output logic         cw_marker,
  output logic [3:0]   lane_locked,
  output logic         lock_lost,
  output logic         lock_timed_out,
  output logic         aligned,
  output logic         deskew_fault
);

  // A disabled port holds every unit in reset. A lane timeout leaves the
  // lockstep read inside a codeword that the stopped lane cannot finish, so
  // the deskew and the reinterleave restart as well.
  logic       front_rst_n;
  logic       read_rst_n;
  logic [3:0] lane_timed_out;

  always_ff @(posedge clk) begin
    front_rst_n <= rst_n & cfg_enable;
    read_rst_n  <= rst_n & cfg_enable & !(|lane_timed_out);
  end

  assign lock_timed_out = |lane_timed_out;

  // ==========================================================================
  // Timeout tick shared by the lanes
  // ==========================================================================

  logic [5:0] tick_count;
  logic       timeout_tick;

  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 6'd1;
    end
  end

  assign timeout_tick = (tick_count == 6'(TIMEOUT_TICK - 1));

  // ==========================================================================
  // Lane lock
  // ==========================================================================

  logic [127:0] locked_data;
  logic [3:0]   locked_valid;
  logic [3:0]   locked_marker;
  logic [19:0]  locked_offset;
  logic [3:0]   marker_checked;
  logic [3:0]   lane_lock_lost;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fct_lane_lock #(
      .LANE (lane)
    ) u_lane_lock (
      .clk                (clk),
      .rst_n              (front_rst_n),
      .scan_en            (scan_en),
      .in_data            (lane_data[32*lane +: 32]),
      .in_valid           (lane_valid[lane]),
      .cfg_marker_spacing (cfg_marker_spacing),
      .cfg_lock_good      (cfg_lock_good),
      .cfg_lock_bad       (cfg_lock_bad),
      .timeout_tick       (timeout_tick),
      .out_data           (locked_data[32*lane +: 32]),
      .out_valid          (locked_valid[lane]),
      .out_marker         (locked_marker[lane]),
      .out_offset         (locked_offset[5*lane +: 5]),
      .marker_checked     (marker_checked[lane]),
      .locked             (lane_locked[lane]),
      .lock_lost          (lane_lock_lost[lane]),
      .timed_out          (lane_timed_out[lane])
    );
  end

  assign lock_lost = |lane_lock_lost;

  // ==========================================================================
  // Deskew
  // ==========================================================================

  logic [127:0] read_data;
  logic         read_valid;
  logic         read_ready;
  logic [3:0]   read_marker;
  logic [19:0]  read_offset;
  logic         stop_codeword;
  logic         stop_marker;
  logic         realign;

  fct_deskew u_deskew (
    .clk                (clk),
    .rst_n              (read_rst_n),
    .scan_en            (scan_en),
    .cfg_marker_spacing (cfg_marker_spacing),
    .lane_data          (locked_data),
    .lane_valid         (locked_valid),
    .lane_marker        (locked_marker),
    .lane_offset        (locked_offset),
    .lane_checked       (marker_checked),
    .lane_locked        (lane_locked),
    .rd_data            (read_data),
    .rd_valid           (read_valid),
    .rd_ready           (read_ready),
    .rd_marker          (read_marker),
    .rd_offset          (read_offset),
    .stop_codeword      (stop_codeword),
    .stop_marker        (stop_marker),
    .realign            (realign),
    .aligned            (aligned),
    .fault              (deskew_fault)
  );

  // ==========================================================================
  // Reinterleave
  // ==========================================================================

  fct_reinterleave u_reinterleave (
    .clk                (clk),
    .rst_n              (read_rst_n),
    .scan_en            (scan_en),
    .cfg_marker_spacing (cfg_marker_spacing),
    .rd_data            (read_data),
    .rd_valid           (read_valid),
    .rd_ready           (read_ready),
    .rd_marker          (read_marker),
    .rd_offset          (read_offset),
    .stop_codeword      (stop_codeword),
    .stop_marker        (stop_marker),
    .realign            (realign),
    .cw_data            (cw_data),
    .cw_valid           (cw_valid),
    .cw_ready           (cw_ready),
    .cw_first           (cw_first),
    .cw_last            (cw_last),
    .cw_marker          (cw_marker)
  );

endmodule
