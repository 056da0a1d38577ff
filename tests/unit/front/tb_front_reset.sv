// ============================================================================
// tb_front_reset.sv : four-state reset check of the lane front end
// ============================================================================

`timescale 1ps / 1ps

module tb_front_reset;

  localparam int CLOCK_PS = 941;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_enable = 1'b1;
  logic [127:0] lane_data = 'x;
  logic [3:0]   lane_valid = 'x;
  logic         cw_ready = 'x;
  logic [119:0] cw_data;
  logic         cw_valid;
  logic         cw_first;
  logic         cw_last;
  logic         cw_marker;
  logic [3:0]   lane_locked;
  logic         lock_lost;
  logic         aligned;
  logic         deskew_fault;
  int           errors = 0;
  int           cycle = 0;

  always #(CLOCK_PS / 2) clk = !clk;

  fct_lane_front dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .lane_data          (lane_data),
    .lane_valid         (lane_valid),
    .cfg_enable         (cfg_enable),
    .cfg_marker_spacing (16'd13),
    .cfg_lock_good      (4'd2),
    .cfg_lock_bad       (4'd4),
    .cw_ready           (cw_ready),
    .cw_data            (cw_data),
    .cw_valid           (cw_valid),
    .cw_first           (cw_first),
    .cw_last            (cw_last),
    .cw_marker          (cw_marker),
    .lane_locked        (lane_locked),
    .lock_lost          (lock_lost),
    .aligned            (aligned),
    .deskew_fault       (deskew_fault)
  );

  // control outputs known from the third cycle of reset on
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 3) begin
      if ((^{cw_valid, cw_first, cw_last, cw_marker, lane_locked, lock_lost, aligned, deskew_fault}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("ERROR cycle %0d: unknown control output %b %b %b %b %b %b %b %b", cycle, cw_valid, cw_first,
                   cw_last, cw_marker, lane_locked, lock_lost, aligned, deskew_fault);
        end
      end
    end
  end

  initial begin
    repeat (6) @(negedge clk);

    // random lanes and ready after reset, one disabled stretch
    rst_n = 1'b1;
    repeat (400) begin
      @(negedge clk);
      lane_data  = {$random, $random, $random, $random};
      lane_valid = $random;
      cw_ready   = $random;
    end
    cfg_enable = 1'b0;
    repeat (20) @(negedge clk);
    cfg_enable = 1'b1;
    repeat (100) @(negedge clk);

    // unknown lanes while the port is disabled
    cfg_enable = 1'b0;
    lane_data  = 'x;
    lane_valid = 'x;
    repeat (50) @(negedge clk);

    if (errors != 0) begin
      $display("FAIL (%0d errors)", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
