// ============================================================================
// fct_tb_if.sv : signals between the bench classes and fct_top
// ============================================================================

`timescale 1ns/1ps

interface fct_tb_if;

  // Clocks and resets
  logic         ref_clk;
  logic         pclk;
  logic         core_clk_out;
  logic         core_rst_n;
  logic         presetn;

  // Client lanes
  logic [127:0] client0_data;
  logic [127:0] client1_data;
  logic [127:0] client2_data;
  logic [127:0] client3_data;
  logic [3:0]   client0_valid;
  logic [3:0]   client1_valid;
  logic [3:0]   client2_valid;
  logic [3:0]   client3_valid;

  // Framer
  logic         frm_fs;
  logic         frm_pld;
  logic [511:0] frm_data;
  logic [3:0]   frm_dv;
  logic [63:0]  frm_count;
  logic         frm_count_valid;

  // APB
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // Shift mode
  logic         scan_mode;
  logic         ref_hold;

  // Fired after every change of the design's inputs
  event         drive;

endinterface
