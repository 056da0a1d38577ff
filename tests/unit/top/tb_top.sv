// ============================================================================
// tb_top.sv : spine unit testbench with partition stand-ins
// ============================================================================

`timescale 1ns/1ps

module tb_top;

  import fct_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         ref_clk;
  logic         pclk;
  logic         test_clk;
  logic         presetn;
  logic         core_rst_n;
  logic [127:0] client_data  [4];
  logic [3:0]   client_valid [4];
  logic         frm_fs;
  logic         frm_pld;
  logic [511:0] frm_data;
  logic [3:0]   frm_dv;
  logic [63:0]  frm_count;
  logic         frm_count_valid;
  logic         core_clk_out;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fct_top u_top (
    .ref_clk         (ref_clk),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_clk        (test_clk),
    .core_rst_n      (core_rst_n),
    .client0_data    (client_data[0]),
    .client0_valid   (client_valid[0]),
    .client1_data    (client_data[1]),
    .client1_valid   (client_valid[1]),
    .client2_data    (client_data[2]),
    .client2_valid   (client_valid[2]),
    .client3_data    (client_data[3]),
    .client3_valid   (client_valid[3]),
    .frm_fs          (frm_fs),
    .frm_pld         (frm_pld),
    .frm_data        (frm_data),
    .frm_dv          (frm_dv),
    .frm_count       (frm_count),
    .frm_count_valid (frm_count_valid),
    .core_clk_out    (core_clk_out),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    ref_clk  = 1'b0;
    pclk     = 1'b0;
    test_clk = 1'b0;
  end

  always #3.2 ref_clk = ~ref_clk;
  always #5.0 pclk    = ~pclk;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int    errors;
  int    phase_errors;
  string phase_name;

  task automatic fail(input string message);
    errors       = errors + 1;
    phase_errors = phase_errors + 1;
    if (errors <= 40) begin
      $display("FAIL [%s] t=%0t: %s", phase_name, $time, message);
    end
  endtask

  task automatic phase_begin(input string name);
    $display("  t=%0t start %s", $time, name);
    phase_name   = name;
    phase_errors = 0;
  endtask

  task automatic phase_end();
    if (phase_errors == 0) begin
      $display("PASS %s", phase_name);
    end else begin
      $display("FAIL %s (%0d errors)", phase_name, phase_errors);
    end
  endtask

  // ==========================================================================
  // Clients (read back by the partition stand-ins)
  // ==========================================================================

  logic [31:0] client_tag   [4];
  logic [13:0] client_count [4];
  logic [5:0]  client_event [4];
  logic [6:0]  client_fill  [4];
  logic [31:0] client_extra [4];

  task automatic drive_clients();
    for (int p = 0; p < 4; p++) begin
      client_data[p] = {client_tag[p], 26'd0, client_event[p], client_extra[p],
                        9'd0, client_fill[p], 2'd0, client_count[p]};
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input logic [11:0] address, input logic write,
                              input logic [31:0] value, output logic [31:0] data,
                              output logic error);
    @(posedge pclk);
    #1;
    paddr   = address;
    pwrite  = write;
    pwdata  = value;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(negedge pclk);
    while (!pready) begin
      @(negedge pclk);
    end
    data  = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    apb_transfer(address, 1'b0, 32'd0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                           output logic error);
    logic [31:0] unused;
    apb_transfer(address, 1'b1, value, unused, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error, input string what);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== expected_error) begin
      fail($sformatf("%s: read 0x%03h pslverr %b, expected %b", what, address, error,
                     expected_error));
    end else if (data !== expected) begin
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, address, data,
                     expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value,
                              input logic expected_error, input string what);
    logic error;
    apb_write(address, value, error);
    if (error !== expected_error) begin
      fail($sformatf("%s: write 0x%03h pslverr %b, expected %b", what, address, error,
                     expected_error));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(12'h008, status, error);
    if (error) begin
      fail("STATUS answered pslverr");
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while ((status[3:2] != 2'b00) && (polls < 400)) begin
      read_status(status);
      polls = polls + 1;
    end
    if (status[3:2] != 2'b00) begin
      fail($sformatf("%s: crossings still busy, STATUS 0x%08h", what, status));
    end
  endtask

  task automatic wait_ready(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while ((status[1:0] != 2'b11 || status[2]) && (polls < 2000)) begin
      read_status(status);
      polls = polls + 1;
    end
    if (status[1:0] != 2'b11 || status[2]) begin
      fail($sformatf("%s: core not ready, STATUS 0x%08h", what, status));
    end
  endtask

  // Lock loss reaches STATUS through the core reset and two synchronizers
  task automatic wait_not_ready(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while (status[1] && (polls < 20)) begin
      read_status(status);
      polls = polls + 1;
    end
    if (status[1]) begin
      fail($sformatf("%s: core_ready never dropped", what));
    end
  endtask

  // ==========================================================================
  // Configuration model
  // ==========================================================================

  logic [36:0]        port_written [4];
  logic [36:0]        port_applied [4];
  logic [3*SLOTS-1:0] calendar_applied;

  function automatic logic [31:0] port_word(input logic [36:0] value, input int word);
    case (word)
      0:       return {31'd0, value[0]};
      1:       return {16'd0, value[16:1]};
      2:       return {24'd0, value[24:17]};
      default: return {18'd0, value[36:31], 2'd0, value[30:25]};
    endcase
  endfunction

  function automatic logic [31:0] calendar_word(input logic [3*SLOTS-1:0] slots, input int word);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      if (8 * word + i < SLOTS) begin
        value[4*i +: 4] = {slots[3*(8*word+i)+2], 1'b0, slots[3*(8*word+i) +: 2]};
      end
    end
    return value;
  endfunction

  localparam logic [36:0] PORT_RESET = {6'd48, 6'd16, 4'd4, 4'd2, 16'd4096, 1'b0};

  task automatic write_port(input int p, input logic [36:0] value);
    logic error;
    for (int word = 0; word < 4; word++) begin
      apb_write(12'h100 + 12'(64 * p) + 12'(4 * word), port_word(value, word), error);
      if (error) begin
        fail($sformatf("port %0d word %0d write refused", p, word));
      end
    end
    port_written[p] = value;
  endtask

  task automatic write_calendar(input logic [3*SLOTS-1:0] slots);
    logic error;
    for (int word = 0; word < 13; word++) begin
      apb_write(12'h400 + 12'(4 * word), calendar_word(slots, word), error);
      if (error) begin
        fail($sformatf("calendar word %0d write refused", word));
      end
    end
  endtask

  task automatic apply(input logic [5:0] groups);
    logic error;
    apb_write(12'h004, {26'd0, groups}, error);
    if (error) begin
      fail("APPLY answered pslverr");
    end
  endtask

  // Applied copies through the register map and at the partition pins
  task automatic check_port_applied(input int p, input logic [36:0] expected, input string what);
    logic [36:0] pins;
    for (int word = 0; word < 4; word++) begin
      expect_read(12'h200 + 12'(64 * p) + 12'(4 * word), port_word(expected, word), 1'b0, what);
    end
    case (p)
      0: pins = {u_top.u_port0.cfg_store_high, u_top.u_port0.cfg_store_low,
                 u_top.u_port0.cfg_lock_bad, u_top.u_port0.cfg_lock_good,
                 u_top.u_port0.cfg_marker_spacing, u_top.u_port0.cfg_enable};
      1: pins = {u_top.u_port1.cfg_store_high, u_top.u_port1.cfg_store_low,
                 u_top.u_port1.cfg_lock_bad, u_top.u_port1.cfg_lock_good,
                 u_top.u_port1.cfg_marker_spacing, u_top.u_port1.cfg_enable};
      2: pins = {u_top.u_port2.cfg_store_high, u_top.u_port2.cfg_store_low,
                 u_top.u_port2.cfg_lock_bad, u_top.u_port2.cfg_lock_good,
                 u_top.u_port2.cfg_marker_spacing, u_top.u_port2.cfg_enable};
      default: pins = {u_top.u_port3.cfg_store_high, u_top.u_port3.cfg_store_low,
                       u_top.u_port3.cfg_lock_bad, u_top.u_port3.cfg_lock_good,
                       u_top.u_port3.cfg_marker_spacing, u_top.u_port3.cfg_enable};
    endcase
    if (pins !== expected) begin
      fail($sformatf("%s: port %0d pins 0x%010h, expected 0x%010h", what, p, pins, expected));
    end
  endtask

  task automatic check_calendar_applied(input logic [3*SLOTS-1:0] expected, input string what);
    for (int word = 0; word < 13; word++) begin
      expect_read(12'h500 + 12'(4 * word), calendar_word(expected, word), 1'b0, what);
    end
  endtask

  task automatic check_all_applied(input string what);
    for (int p = 0; p < 4; p++) begin
      check_port_applied(p, port_applied[p], what);
    end
    check_calendar_applied(calendar_applied, what);
  endtask

  // ==========================================================================
  // Framer timing and mapping model
  // ==========================================================================

  localparam int HISTORY = 64;

  int          edge_count;
  bit          framer_on;
  int          frame_length;
  int          overhead_words;
  bit          fs_payload;
  int          word_in_frame;
  bit          history_fs    [HISTORY];
  bit          history_pld   [HISTORY];
  int          history_count [4][HISTORY];
  logic [3*SLOTS-1:0] history_calendar [HISTORY];
  bit          vary_counts;

  bit          model_on;
  bit          model_on_ready;
  bit          model_from_reset;
  int          model_start;
  int          model_frames;
  bit          model_checked;
  logic [3*SLOTS-1:0] model_calendar;
  bit          model_known         [4];
  int          model_carried       [4];
  int          stuff_frames        [4];
  int          zero_count_frames   [4];
  int          model_payload;
  int          model_opportunities [4];
  int          model_p             [4];
  int          model_c             [4];
  int          model_accumulator   [4];
  int          model_data          [4];
  int          model_c_next        [4];
  bit          model_enable        [4];
  longint      model_next_seq      [4];
  int          checked_frames;
  int          checked_data;
  int          zero_watch;
  int          seen_edge [4][1024];
  logic [127:0] last_odu [4];
  int          stage_checks;

  // from_reset: the first frame start follows a reset, so that frame is known
  // to be all stuff and is checked as well
  function automatic void model_init(input bit from_reset);
    model_start      = edge_count + 1;
    model_frames     = 0;
    model_checked    = 1'b0;
    model_from_reset = from_reset;
    for (int p = 0; p < 4; p++) begin
      model_next_seq[p]      = -1;
      model_enable[p]        = port_applied[p][0];
      model_opportunities[p] = 0;
      model_known[p]         = 1'b0;
      model_carried[p]       = 0;
    end
    model_on = 1'b1;
  endfunction

  task automatic model_restart();
    model_on = 1'b0;
    @(negedge core_clk_out);
    model_init(1'b0);
  endtask

  function automatic bit slots_differ(input logic [3*SLOTS-1:0] old_calendar,
                                      input logic [3*SLOTS-1:0] new_calendar, input int p);
    for (int s = 0; s < SLOTS; s++) begin
      if ((old_calendar[3*s+2] && old_calendar[3*s +: 2] == 2'(p))
          != (new_calendar[3*s+2] && new_calendar[3*s +: 2] == 2'(p))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk_out) begin
    edge_count <= edge_count + 1;
  end

  function automatic logic [127:0] stub_odu(input int p);
    case (p)
      0:       return u_top.u_port0.odu_data;
      1:       return u_top.u_port1.odu_data;
      2:       return u_top.u_port2.odu_data;
      default: return u_top.u_port3.odu_data;
    endcase
  endfunction

  // Inputs for the next edge and checks of the last one, half a cycle away
  // from both
  always @(negedge core_clk_out) begin
    int next_edge;
    next_edge = edge_count + 1;

    // New counts in mid-frame, after the partitions took the last ones
    if (vary_counts && word_in_frame == 10) begin
      for (int p = 0; p < 4; p++) begin
        client_count[p] = 14'($urandom_range(0, 60));
      end
      drive_clients();
    end

    if (framer_on) begin
      frm_fs  = (word_in_frame == 0);
      frm_pld = (word_in_frame >= overhead_words) || (fs_payload && word_in_frame == 0);
      word_in_frame = (word_in_frame + 1 >= frame_length) ? 0 : word_in_frame + 1;
    end else begin
      frm_fs  = 1'b0;
      frm_pld = 1'b0;
    end
    history_fs[next_edge % HISTORY]  = frm_fs;
    history_pld[next_edge % HISTORY] = frm_pld;
    for (int p = 0; p < 4; p++) begin
      history_count[p][next_edge % HISTORY] = int'(client_count[p]);
    end

    // Applied calendar seen by the word sampled at the last edge
    history_calendar[edge_count % HISTORY] = u_top.applied_calendar;

    if (model_on_ready && u_top.core_ready === 1'b1) begin
      model_on_ready = 1'b0;
      model_init(1'b1);
    end

    for (int p = 0; p < 4; p++) begin
      logic [127:0] word;
      word = stub_odu(p);
      if (word !== last_odu[p]) begin
        seen_edge[p][word[9:0]] = edge_count;
        last_odu[p] = word;
      end
    end

    check_output_word();
    check_idle_outputs();
  end

  task automatic check_idle_outputs();
    if (zero_watch > 0) begin
      if (frm_data !== '0 || frm_dv !== '0 || frm_count_valid !== 1'b0) begin
        fail("framer outputs not idle during core reset");
      end
      if (u_top.u_port0.core_rst_n !== 1'b0 || u_top.u_port3.core_rst_n !== 1'b0) begin
        fail("partitions not held in reset during core reset");
      end
    end
  endtask

  task automatic check_output_word();
    int          word;
    bit          fs;
    bit          pld;
    int          expected_port [4];
    bit          expected_data [4];

    if (!model_on) begin
      return;
    end

    // No port twice in one framer word, at any time
    for (int q = 0; q < 4; q++) begin
      for (int r = q + 1; r < 4; r++) begin
        if (frm_data[128*q+96 +: 32] != 32'd0
            && frm_data[128*q+96 +: 32] == frm_data[128*r+96 +: 32]) begin
          fail($sformatf("quarters %0d and %0d carry the same port", q, r));
        end
      end
    end

    word = edge_count - FRAMER_LATENCY;
    if (word < model_start) begin
      return;
    end
    fs  = history_fs[word % HISTORY];
    pld = history_pld[word % HISTORY];

    if (frm_count_valid !== fs) begin
      fail($sformatf("frm_count_valid %b for a word with frm_fs %b", frm_count_valid, fs));
    end

    // Frame start: close the last frame, take the calendar, P and C for the
    // new one. C is what the partition showed after the last frame start. P
    // is known only to a port that owned the same slots in the last frame.
    if (fs) begin
      if (model_checked) begin
        for (int p = 0; p < 4; p++) begin
          if (model_data[p] != model_c[p]) begin
            fail($sformatf("port %0d carried %0d words in a frame, C = %0d, P = %0d",
                           p, model_data[p], model_c[p], model_p[p]));
          end
          if (model_known[p] && model_opportunities[p] != model_p[p]) begin
            fail($sformatf("port %0d had %0d opportunities, P = %0d", p,
                           model_opportunities[p], model_p[p]));
          end
          if (model_opportunities[p] > 0 && model_carried[p] == 0) begin
            stuff_frames[p] = stuff_frames[p] + 1;
          end
        end
        checked_frames = checked_frames + 1;
      end
      model_checked = (model_frames >= 1) || model_from_reset;
      for (int p = 0; p < 4; p++) begin
        model_known[p]         = (model_frames >= 1)
                               && !slots_differ(model_calendar, history_calendar[word % HISTORY], p);
        model_p[p]             = model_opportunities[p];
        model_c[p]             = !model_known[p]               ? 0
                               : (model_c_next[p] < model_p[p]) ? model_c_next[p]
                               :                                  model_p[p];
        model_c_next[p]        = history_count[p][word % HISTORY];
        model_accumulator[p]   = 0;
        model_data[p]          = 0;
        model_carried[p]       = 0;
        model_opportunities[p] = 0;
      end
      model_calendar = history_calendar[word % HISTORY];
      model_frames   = model_frames + 1;
      model_payload  = 0;
      if (model_checked) begin
        for (int p = 0; p < 4; p++) begin
          if (frm_count[16*p +: 16] !== 16'(model_c[p])) begin
            fail($sformatf("frm_count port %0d = %0d, expected %0d", p, frm_count[16*p +: 16],
                           model_c[p]));
          end
          if (frm_count[16*p +: 16] === 16'd0) begin
            zero_count_frames[p] = zero_count_frames[p] + 1;
          end
        end
      end
    end

    if (model_frames == 0) begin
      return;
    end

    // Expected owner and decision of each quarter
    for (int q = 0; q < 4; q++) begin
      expected_port[q] = -1;
      expected_data[q] = 1'b0;
      if (pld) begin
        int slot;
        slot = (4 * model_payload + q) % SLOTS;
        if (model_calendar[3*slot+2]) begin
          int p;
          p = int'(model_calendar[3*slot +: 2]);
          expected_port[q] = p;
          model_opportunities[p] = model_opportunities[p] + 1;
          if (model_checked && model_known[p] && model_p[p] > 0) begin
            model_accumulator[p] = model_accumulator[p] + model_c[p];
            if (model_accumulator[p] >= model_p[p]) begin
              model_accumulator[p] = model_accumulator[p] - model_p[p];
              expected_data[q]     = 1'b1;
              model_data[p]        = model_data[p] + 1;
            end
          end
        end
      end
    end
    if (pld) begin
      model_payload = model_payload + 1;
    end

    if (!model_checked) begin
      return;
    end

    for (int q = 0; q < 4; q++) begin
      logic [127:0] quarter;
      quarter = frm_data[128*q +: 128];
      if (expected_port[q] >= 0 && quarter[127:96] === client_tag[expected_port[q]]) begin
        model_carried[expected_port[q]] = model_carried[expected_port[q]] + 1;
      end
      if (!expected_data[q]) begin
        if (quarter !== '0 || frm_dv[q] !== 1'b0) begin
          fail($sformatf("word %0d quarter %0d: expected stuff or overhead, got dv %b data %h",
                         word, q, frm_dv[q], quarter));
        end
      end else begin
        int     p;
        longint sequence_number;
        p = expected_port[q];
        sequence_number = longint'(quarter[63:0]);
        if (quarter[127:96] !== client_tag[p]) begin
          fail($sformatf("word %0d quarter %0d: tag %h, expected port %0d", word, q,
                         quarter[127:96], p));
        end else begin
          if (model_next_seq[p] >= 0 && sequence_number != model_next_seq[p]) begin
            fail($sformatf("port %0d: word %0d out of order, expected %0d", p,
                           sequence_number, model_next_seq[p]));
          end
          model_next_seq[p] = sequence_number + 1;
          if (edge_count - seen_edge[p][quarter[9:0]] != 3) begin
            fail($sformatf("port %0d: %0d edges from partition register to frm_data", p,
                           edge_count - seen_edge[p][quarter[9:0]]));
          end
          stage_checks = stage_checks + 1;
        end
        if (frm_dv[q] !== model_enable[p]) begin
          fail($sformatf("word %0d quarter %0d: dv %b, port %0d enable %b", word, q,
                         frm_dv[q], p, model_enable[p]));
        end
        checked_data = checked_data + 1;
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  logic [3*SLOTS-1:0] legal_calendar;
  logic [3*SLOTS-1:0] illegal_calendar;
  logic [3*SLOTS-1:0] second_calendar;
  logic [3*SLOTS-1:0] third_calendar;
  logic [36:0] port_setting     [4];

  task automatic clear_frame_counters();
    for (int p = 0; p < 4; p++) begin
      stuff_frames[p]      = 0;
      zero_count_frames[p] = 0;
    end
  endtask

  // All-stuff frames and frames with frm_count = 0, expected per port with
  // port 3 in the top byte
  task automatic expect_frame_counters(input logic [3:0][7:0] stuff, input string what);
    for (int p = 0; p < 4; p++) begin
      if (stuff_frames[p] != int'(stuff[p]) || zero_count_frames[p] != int'(stuff[p])) begin
        fail($sformatf("%s: port %0d had %0d all-stuff frames and %0d with frm_count 0, expected %0d",
                       what, p, stuff_frames[p], zero_count_frames[p], stuff[p]));
      end
    end
  endtask

  task automatic run_frames(input int frames);
    repeat (frames * frame_length) begin
      @(posedge core_clk_out);
    end
  endtask

  task automatic wait_lock_state(input logic state, input int ref_cycles, input string what);
    int cycles;
    cycles = 0;
    while (u_top.pll_lock !== state && cycles < ref_cycles) begin
      @(posedge ref_clk);
      cycles = cycles + 1;
    end
    if (u_top.pll_lock !== state) begin
      fail($sformatf("%s: lock not %b", what, state));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          checked_before;
    int          lock_drops;

    errors         = 0;
    phase_errors   = 0;
    phase_name     = "reset";
    edge_count     = 0;
    framer_on      = 1'b0;
    vary_counts    = 1'b0;
    model_on       = 1'b0;
    model_on_ready = 1'b0;
    model_from_reset = 1'b0;
    model_calendar = '0;
    zero_watch     = 0;
    checked_frames = 0;
    checked_data   = 0;
    stage_checks   = 0;
    frame_length   = 200;
    overhead_words = 4;
    fs_payload     = 1'b0;
    word_in_frame  = 0;
    model_checked  = 1'b0;
    model_frames   = 0;
    model_payload  = 0;
    presetn        = 1'b0;
    core_rst_n     = 1'b0;
    paddr          = '0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    pwdata         = '0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    frm_fs         = 1'b0;
    frm_pld        = 1'b0;
    for (int p = 0; p < 4; p++) begin
      client_tag[p]   = 32'hC1A0_0000 + 32'(p * 32'h1111);
      client_count[p] = '0;
      client_event[p] = '0;
      client_fill[p]  = 7'(10 + p);
      client_extra[p] = 32'hE000_0000 + 32'(p);
      client_valid[p] = 4'b1111;
      port_written[p] = PORT_RESET;
      port_applied[p] = PORT_RESET;
      last_odu[p]     = '0;
      stuff_frames[p]      = 0;
      zero_count_frames[p] = 0;
      for (int s = 0; s < 1024; s++) begin
        seen_edge[p][s] = 0;
      end
    end
    calendar_applied = '0;
    for (int s = 0; s < SLOTS; s++) begin
      legal_calendar[3*s +: 3]  = {((s * 7) % 10) < 8, 2'((s % 4 + s / 4) % 4)};
      second_calendar[3*s +: 3] = {((s * 3) % 10) < 9, 2'((3 * (s % 4) + s / 4) % 4)};
    end
    // Port 1 loses its slot in every third group and moves to a free slot in
    // the next group; a free slot of the group after that gets another port
    // field and stays disabled. No other port's slots change.
    third_calendar = second_calendar;
    for (int g = 0; g < SLOTS / 4; g++) begin
      int own;
      int free;
      own  = -1;
      free = -1;
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        if (second_calendar[3*i+2] && second_calendar[3*i +: 2] == 2'd1) begin
          own = i;
        end else if (!second_calendar[3*i+2] && free < 0) begin
          free = i;
        end
      end
      if (g % 3 == 0 && own >= 0) begin
        third_calendar[3*own+2] = 1'b0;
      end else if (g % 3 == 1 && own >= 0 && free >= 0) begin
        third_calendar[3*own+2]    = 1'b0;
        third_calendar[3*free +: 3] = 3'b101;
      end else if (g % 3 == 2 && free >= 0) begin
        third_calendar[3*free +: 2] = ~second_calendar[3*free +: 2];
      end
    end

    // Port of slot 13 given slot 12 as well: two slots of group 3
    illegal_calendar        = legal_calendar;
    illegal_calendar[36 +: 3] = {1'b1, legal_calendar[39 +: 2]};
    illegal_calendar[39 +: 3] = {1'b1, legal_calendar[39 +: 2]};
    drive_clients();

    // ------------------------------------------------------------------------
    phase_begin("power-on reset, four-state");
    repeat (30) @(posedge pclk);
    if ($isunknown({frm_data, frm_dv, frm_count, frm_count_valid, pready, pslverr, prdata,
                    scan_out, core_clk_out})) begin
      fail("control or data output unknown while in reset");
    end
    if ($isunknown({u_top.odu_req, u_top.odu_fs, u_top.core_ready})) begin
      fail("partition controls unknown while in reset");
    end
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    wait_ready("power-on");
    if ($isunknown({frm_data, frm_dv, frm_count, frm_count_valid, pready, pslverr, prdata})) begin
      fail("output unknown after reset");
    end
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("register map and pslverr rules");
    expect_read(12'h000, 32'h4643_5401, 1'b0, "ID");
    expect_read(12'h008, 32'h0000_0003, 1'b0, "STATUS ready");
    expect_read(12'h00C, 32'h0, 1'b0, "EVENTS");
    expect_read(12'h004, 32'h0, 1'b0, "APPLY reads 0");
    expect_read(12'h010, 32'h0, 1'b0, "SNAPSHOT reads 0");
    for (int p = 0; p < 4; p++) begin
      for (int word = 0; word < 4; word++) begin
        expect_read(12'h100 + 12'(64 * p) + 12'(4 * word), port_word(PORT_RESET, word), 1'b0,
                    "port reset value");
        expect_read(12'h200 + 12'(64 * p) + 12'(4 * word), port_word(PORT_RESET, word), 1'b0,
                    "applied reset value");
      end
    end
    for (int word = 0; word < 13; word++) begin
      expect_read(12'h400 + 12'(4 * word), 32'h0, 1'b0, "calendar reset value");
      expect_read(12'h500 + 12'(4 * word), 32'h0, 1'b0, "applied calendar reset value");
    end
    expect_read(12'h600, 32'h0000_0522, 1'b0, "PLL_DIV reset value");
    expect_read(12'h604, 32'h0000_0522, 1'b0, "PLL_DIV_APPLIED reset value");

    // Unmapped addresses
    begin
      logic [11:0] unmapped [11];
      unmapped = '{12'h014, 12'h0FC, 12'h110, 12'h13C, 12'h218, 12'h318, 12'h434,
                   12'h534, 12'h608, 12'h700, 12'hFFC};
      for (int i = 0; i < 11; i++) begin
        expect_read(unmapped[i], 32'h0, 1'b1, "unmapped read");
        expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
      end
    end

    // Read-only addresses
    begin
      logic [11:0] read_only [9];
      read_only = '{12'h000, 12'h008, 12'h200, 12'h2CC, 12'h300, 12'h308, 12'h314,
                    12'h500, 12'h604};
      for (int i = 0; i < 9; i++) begin
        expect_write(read_only[i], 32'hFFFF_FFFF, 1'b1, "read-only write");
      end
    end
    expect_read(12'h000, 32'h4643_5401, 1'b0, "ID after write");
    expect_read(12'h604, 32'h0000_0522, 1'b0, "PLL_DIV_APPLIED after write");

    // Every writable bit and no other
    begin
      logic [11:0] address [8];
      logic [31:0] mask    [8];
      address = '{12'h100, 12'h104, 12'h108, 12'h10C, 12'h1C4, 12'h400, 12'h430, 12'h600};
      mask    = '{32'h1, 32'hFFFF, 32'hFF, 32'h3F3F, 32'hFFFF, 32'hBBBB_BBBB, 32'h0000_BBBB,
                  32'hFFF};
      for (int i = 0; i < 8; i++) begin
        expect_write(address[i], 32'hFFFF_FFFF, 1'b0, "RW write");
        expect_read(address[i], mask[i], 1'b0, "RW read back");
        expect_write(address[i], 32'h0, 1'b0, "RW clear");
        expect_read(address[i], 32'h0, 1'b0, "RW read back clear");
      end
      write_port(0, PORT_RESET);
      write_port(3, PORT_RESET);
      expect_write(12'h600, 32'h522, 1'b0, "PLL_DIV restore");
    end
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("apply of each group");
    port_setting[0] = {6'd50, 6'd12, 4'd5, 4'd3, 16'd13,   1'b1};
    port_setting[1] = {6'd44, 6'd20, 4'd6, 4'd1, 16'd4000, 1'b1};
    port_setting[2] = {6'd63, 6'd1,  4'd7, 4'd4, 16'd777,  1'b1};
    port_setting[3] = {6'd40, 6'd24, 4'd3, 4'd2, 16'd65535, 1'b0};
    for (int p = 0; p < 4; p++) begin
      write_port(p, port_setting[p]);
      // Written but not applied: the register file and the core differ
      expect_read(12'h104 + 12'(64 * p), port_word(port_setting[p], 1), 1'b0, "written value");
      check_port_applied(p, port_applied[p], "before apply");
      apply(6'(1 << p));
      wait_idle("port apply");
      port_applied[p] = port_setting[p];
      for (int r = 0; r < 4; r++) begin
        check_port_applied(r, port_applied[r], $sformatf("after port %0d apply", p));
      end
      check_calendar_applied(calendar_applied, "calendar untouched by a port apply");
    end
    write_calendar(legal_calendar);
    check_calendar_applied(calendar_applied, "calendar written, not applied");
    apply(6'b010000);
    wait_idle("calendar apply");
    calendar_applied = legal_calendar;
    check_all_applied("after calendar apply");
    expect_read(12'h00C, 32'h0, 1'b0, "no events after legal applies");
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("framer latency, spine stages and GMP");
    client_count[0] = 14'd7;
    client_count[1] = 14'd1000;
    client_count[2] = 14'd0;
    client_count[3] = 14'd30;
    drive_clients();
    framer_on = 1'b1;
    run_frames(3);
    model_restart();
    run_frames(6);
    if (checked_frames < 4 || checked_data < 100 || stage_checks < 100) begin
      fail($sformatf("too little checked: %0d frames, %0d data quarters", checked_frames,
                     checked_data));
    end

    // Frame start on a payload word, another calendar, other counts
    checked_before  = checked_frames;
    frame_length    = 193;
    overhead_words  = 3;
    fs_payload      = 1'b1;
    client_count[0] = 14'd12;
    client_count[1] = 14'd1;
    client_count[2] = 14'd25;
    client_count[3] = 14'd16383;
    drive_clients();
    model_on = 1'b0;
    write_calendar(second_calendar);
    apply(6'b010000);
    wait_idle("second calendar");
    calendar_applied = second_calendar;
    run_frames(2);
    model_restart();
    run_frames(6);
    if (checked_frames - checked_before < 4) begin
      fail("too few frames checked with the second calendar");
    end
    // A new count in every frame
    checked_before = checked_frames;
    vary_counts    = 1'b1;
    run_frames(12);
    vary_counts    = 1'b0;
    if (checked_frames - checked_before < 10) begin
      fail("too few frames checked with changing counts");
    end
    $display("  checked %0d frames, %0d data quarters, %0d stage counts", checked_frames,
             checked_data, stage_checks);
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("calendar change of one port");
    // Port 1 full, so frm_count shows its new P once data resumes
    client_count[0] = 14'd12;
    client_count[1] = 14'd16383;
    client_count[2] = 14'd25;
    client_count[3] = 14'd30;
    drive_clients();
    run_frames(2);
    clear_frame_counters();
    checked_before = checked_frames;

    // Change port 1, then change it back
    for (int change = 1; change <= 2; change++) begin
      write_calendar(change == 1 ? third_calendar : second_calendar);
      apply(6'b010000);
      wait_idle("one-port calendar");
      calendar_applied = (change == 1) ? third_calendar : second_calendar;
      check_calendar_applied(calendar_applied, "one-port calendar applied");
      run_frames(3 + change);
      $display("  change %0d: all-stuff frames %0d %0d %0d %0d, port 1 count %0d", change,
               stuff_frames[0], stuff_frames[1], stuff_frames[2], stuff_frames[3],
               frm_count[29:16]);
      expect_frame_counters({8'd0, 8'd0, 8'(change), 8'd0}, $sformatf("after change %0d", change));
    end
    if (checked_frames - checked_before < 8) begin
      fail("too few frames checked across the one-port changes");
    end
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("snapshot and event clear");
    for (int p = 0; p < 4; p++) begin
      client_event[p] = 6'(1 << p) | 6'b100000;
    end
    drive_clients();
    repeat (10) @(posedge core_clk_out);
    expect_write(12'h010, 32'h1, 1'b0, "SNAPSHOT");
    wait_idle("snapshot");
    for (int p = 0; p < 4; p++) begin
      expect_read(12'h300 + 12'(64 * p),
                  {17'd0, client_fill[p], 2'd0, 1'b1, port_applied[p][0], 4'b1111}, 1'b0,
                  "PORT_STATE");
      expect_read(12'h304 + 12'(64 * p), {26'd0, 6'(1 << p) | 6'b100000}, 1'b0, "PORT_EVENTS");
      expect_read(12'h30C + 12'(64 * p), client_extra[p], 1'b0, "PORT_CW_UNCORR");
    end
    for (int p = 0; p < 4; p++) begin
      client_event[p] = '0;
    end
    drive_clients();
    repeat (10) @(posedge core_clk_out);
    expect_write(12'h344, 32'h2, 1'b0, "PORT_EVENTS clear port 1, bit 1 only");
    wait_idle("event clear");
    expect_write(12'h010, 32'h1, 1'b0, "SNAPSHOT");
    wait_idle("snapshot");
    expect_read(12'h304, 32'h21, 1'b0, "port 0 events kept");
    expect_read(12'h344, 32'h20, 1'b0, "port 1 bit 1 cleared, bit 5 kept");
    expect_read(12'h384, 32'h24, 1'b0, "port 2 events kept");
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("calendar refusal, then core reset");
    write_calendar(illegal_calendar);
    apply(6'b010000);
    wait_idle("refused apply");
    expect_read(12'h00C, 32'h1, 1'b0, "EVENTS calendar refused");
    check_calendar_applied(calendar_applied, "refused calendar not applied");
    expect_read(12'h404, calendar_word(illegal_calendar, 1), 1'b0, "register file keeps it");
    expect_write(12'h00C, 32'h1, 1'b0, "EVENTS clear");
    expect_read(12'h00C, 32'h0, 1'b0, "EVENTS cleared");

    // Core reset alone in mid-traffic, read in the first cycle after it ends.
    // The model starts with core_ready, so the first frame is checked as well.
    model_on   = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk_out);
    zero_watch = 1;

    // An apply while the core is in reset is dropped and flagged
    port_written[0][16:1] = 16'h1234;
    expect_write(12'h104, 32'h1234, 1'b0, "marker written during core reset");
    apply(6'b000001);
    expect_read(12'h00C, 32'h2, 1'b0, "EVENTS apply dropped");
    expect_write(12'h00C, 32'h2, 1'b0, "EVENTS clear");
    clear_frame_counters();
    checked_before = checked_frames;
    model_on_ready = 1'b1;
    core_rst_n = 1'b1;
    zero_watch = 0;
    apb_read(12'h204, data, error);
    if (!error || data !== 32'd0) begin
      fail($sformatf("first read after core reset: 0x%08h pslverr %b", data, error));
    end
    apb_read(12'h104, data, error);
    if (error || data !== port_word(port_written[0], 1)) begin
      fail($sformatf("register file read after core reset: 0x%08h pslverr %b", data, error));
    end
    wait_ready("after core reset");
    check_all_applied("reload after core reset");
    run_frames(4);
    expect_frame_counters({8'd1, 8'd1, 8'd1, 8'd1}, "after core reset");
    if (checked_frames - checked_before < 5) begin
      fail("too few frames checked after core reset");
    end
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("APB reset alone, then one-port write and apply");
    checked_before = checked_frames;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1'b1;
    // Setup phase in the first cycle after presetn rises
    @(negedge pclk);
    paddr   = 12'h180;
    pwrite  = 1'b1;
    pwdata  = 32'h1;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(negedge pclk);
    while (!pready) begin
      @(negedge pclk);
    end
    if (pslverr) begin
      fail("first write after APB reset answered pslverr");
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    for (int p = 0; p < 4; p++) begin
      port_written[p] = PORT_RESET;
    end
    port_written[2] = {PORT_RESET[36:1], 1'b1};
    apply(6'b000100);
    wait_idle("one-port apply");
    port_applied[2] = port_written[2];
    check_all_applied("after APB reset and one-port apply");
    expect_read(12'h104, port_word(PORT_RESET, 1), 1'b0, "register file back to reset");
    expect_read(12'h400, 32'h0, 1'b0, "calendar register back to reset");
    expect_read(12'h00C, 32'h0, 1'b0, "EVENTS back to reset");
    expect_read(12'h008, 32'h3, 1'b0, "core still ready");
    run_frames(3);
    if (checked_frames - checked_before < 3) begin
      fail("traffic checks stopped across the APB reset");
    end
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("read-modify-write of two fields");
    write_port(1, port_setting[1]);
    apb_read(12'h148, data, error);
    expect_write(12'h148, {data[31:4], 4'd9}, 1'b0, "lock_good");
    apb_read(12'h148, data, error);
    expect_write(12'h148, {data[31:8], 4'd11, data[3:0]}, 1'b0, "lock_bad");
    expect_read(12'h148, 32'h0000_00B9, 1'b0, "both LOCK fields");
    apb_read(12'h14C, data, error);
    expect_write(12'h14C, {data[31:6], 6'd5}, 1'b0, "store_low");
    apb_read(12'h14C, data, error);
    expect_write(12'h14C, {data[31:14], 6'd60, data[7:0]}, 1'b0, "store_high");
    expect_read(12'h14C, {18'd0, 6'd60, 2'd0, 6'd5}, 1'b0, "both STORE fields");
    check_port_applied(1, port_applied[1], "read-modify-write not applied yet");
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("PLL divider apply, APB reset alone, core reset alone");
    model_on = 1'b0;
    write_calendar(legal_calendar);
    for (int p = 0; p < 4; p++) begin
      write_port(p, port_setting[p]);
    end
    apply(6'b011111);
    wait_idle("reapply");
    for (int p = 0; p < 4; p++) begin
      port_applied[p] = port_setting[p];
    end
    calendar_applied = legal_calendar;
    expect_write(12'h600, {20'd0, 4'd5, 8'd32}, 1'b0, "PLL_DIV 32/5");
    apply(6'b100000);
    wait_lock_state(1'b0, 20, "ratio change");
    wait_not_ready("lock loss");
    wait_ready("after relock");
    expect_read(12'h604, 32'h0000_0520, 1'b0, "divider applied");
    if ({u_top.u_pll.fb_div, u_top.u_pll.ref_div} !== {8'd32, 4'd5}) begin
      fail("PLL pins not at 32/5");
    end
    check_all_applied("reload after relock");
    run_frames(2);
    model_restart();
    run_frames(4);

    // APB reset alone: divider and lock untouched
    lock_drops = 0;
    fork
      begin
        presetn = 1'b0;
        repeat (6) @(posedge pclk);
        presetn = 1'b1;
        repeat (40) @(posedge pclk);
      end
      begin
        repeat (46) begin
          @(posedge pclk);
          if (u_top.pll_lock !== 1'b1) begin
            lock_drops = lock_drops + 1;
          end
        end
      end
    join
    if (lock_drops != 0) begin
      fail("lock dropped across an APB reset");
    end
    expect_read(12'h604, 32'h0000_0520, 1'b0, "divider kept across APB reset");
    expect_read(12'h600, 32'h0000_0522, 1'b0, "PLL_DIV register back to reset");
    expect_read(12'h008, 32'h3, 1'b0, "core ready across APB reset");

    // Core reset alone: divider back to 34/5
    model_on   = 1'b0;
    core_rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    core_rst_n = 1'b1;
    wait_ready("after core reset with relock");
    expect_read(12'h604, 32'h0000_0522, 1'b0, "divider back to 34/5");
    if ({u_top.u_pll.fb_div, u_top.u_pll.ref_div} !== {8'd34, 4'd5}) begin
      fail("PLL pins not back at 34/5");
    end

    // The APB reset cleared the committed copies, so the reload brings reset values
    for (int p = 0; p < 4; p++) begin
      port_applied[p] = PORT_RESET;
    end
    calendar_applied = '0;
    check_all_applied("reload of cleared committed copies");
    phase_end();

    // ------------------------------------------------------------------------
    phase_begin("scan mode clock selection");
    scan_mode = 1'b1;
    repeat (20) begin
      #2.5;
      test_clk = ~test_clk;
      #0.1;
      if (core_clk_out !== test_clk || u_top.ref_domain_clk !== test_clk
          || u_top.apb_clk !== test_clk) begin
        fail("a domain clock does not follow test_clk in scan mode");
      end
    end
    scan_mode = 1'b0;
    phase_end();

    // ------------------------------------------------------------------------
    $display("SUMMARY tb_top: %0d errors, %0d frames, %0d data quarters, %0d stage counts",
             errors, checked_frames, checked_data, stage_checks);
    if (errors == 0) begin
      $display("PASS tb_top");
    end else begin
      $display("FAIL tb_top");
    end
    $finish;
  end

  // Run time limit
  initial begin
    #2ms;
    $display("FAIL tb_top: time limit");
    $finish;
  end

endmodule
