// ============================================================================
// fct_port_stub.sv : partition stand-in for spine unit tests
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
  input  logic                   scan_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // Edges from odu_fs to the spine's sample of odu_count
  localparam int COUNT_SAMPLED = 144;

  logic [ODU_LATENCY-1:0] request_line;
  logic [63:0]            sequence_number;
  logic [7:0]             count_timer;
  logic [COUNT_WIDTH-1:0] count_pending;

  // Answer after ODU_LATENCY edges: client tag (lane_data[127:96]) and a
  // sequence number, so that a testbench can follow every word
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_line    <= '0;
      sequence_number <= '0;
      odu_data        <= '0;
      odu_valid       <= 1'b0;
    end else begin
      request_line <= {request_line[ODU_LATENCY-2:0], odu_req};
      if (request_line[ODU_LATENCY-1]) begin
        odu_data        <= {lane_data[127:96], 32'd0, sequence_number};
        odu_valid       <= cfg_enable;
        sequence_number <= sequence_number + 64'd1;
      end
    end
  end

  // Count from lane_data[13:0] at odu_fs, sampled at edge e. The partition
  // shows Cn from edge e + 131 and holds it. The stand-in shows the count
  // only in the cycle before edge e + 144, at which the spine samples it,
  // and its complement otherwise, so a sample at any other edge takes a
  // wrong count.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_timer   <= '0;
      count_pending <= '0;
      odu_count     <= '0;
    end else begin
      if (odu_fs) begin
        count_timer   <= 8'd1;
        count_pending <= lane_data[COUNT_WIDTH-1:0];
      end else if (count_timer == 8'(COUNT_SAMPLED)) begin
        count_timer <= '0;
      end else if (count_timer != '0) begin
        count_timer <= count_timer + 8'd1;
      end
      if (count_timer == 8'(COUNT_SAMPLED - 1)) begin
        odu_count <= count_pending;
      end else if (count_timer == 8'(COUNT_SAMPLED)) begin
        odu_count <= ~count_pending;
      end
    end
  end

  // Status from the lanes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_events       <= '0;
      sts_cw_corrected <= '0;
    end else begin
      sts_cw_corrected <= sts_cw_corrected + 32'd1;
      if (cfg_event_clear != '0) begin
        sts_events <= sts_events & ~cfg_event_clear;
      end else if (lane_valid[1]) begin
        sts_events <= sts_events | lane_data[69:64];
      end
    end
  end

  assign sts_lane_lock         = core_rst_n ? lane_valid : 4'b0000;
  assign sts_aligned           = core_rst_n & cfg_enable;
  assign sts_client_ok         = core_rst_n & (&lane_valid);
  assign sts_cw_uncorrectable  = lane_data[63:32];
  assign sts_symbols_corrected = sequence_number[31:0];
  assign sts_store_fill        = lane_data[22:16];
  assign scan_out              = 8'h00;

endmodule
