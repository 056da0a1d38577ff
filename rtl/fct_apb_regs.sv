// ============================================================================
// fct_apb_regs.sv : APB register file, committed copies and crossings
// ============================================================================

module fct_apb_regs
  import fct_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   crossing_rst_n,
  input  logic                   scan_en,

  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   pll_lock,

  output logic                   core_request,
  output logic [4:0]             core_groups,
  output logic [3:0][36:0]       committed_port,
  output logic [3*SLOTS-1:0]     committed_calendar,
  input  logic                   core_acknowledge,
  input  logic                   core_ready,

  output logic                   pll_request,
  output logic [11:0]            committed_divider,
  input  logic                   pll_acknowledge,

  output logic                   status_request,
  output logic                   status_snapshot,
  output logic [23:0]            status_clear,
  input  logic                   status_acknowledge,

  input  logic [3:0][36:0]       applied_port,
  input  logic [3*SLOTS-1:0]     applied_calendar,
  input  logic [3:0][128:0]      snapshot,
  input  logic [11:0]            pll_divider
);

  localparam logic [31:0] DEVICE_ID   = 32'h4643_5401;
  localparam int          CAL_WORDS   = (SLOTS + 7) / 8;
  localparam int          GROUPS      = SLOTS / 4;

  localparam logic [36:0] PORT_RESET  = {RESET_STORE_HIGH, RESET_STORE_LOW, RESET_LOCK_BAD,
                                         RESET_LOCK_GOOD, RESET_MARKER_SPACING, 1'b0};
  localparam logic [11:0] PLL_RESET   = {RESET_FB_DIV, RESET_REF_DIV};

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic lock_seen;
  logic core_acknowledge_seen;
  logic core_ready_seen;
  logic pll_acknowledge_seen;
  logic status_acknowledge_seen;

  fct_sync #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pll_lock),
    .sync_out (lock_seen)
  );

  fct_sync #(
    .WIDTH (4)
  ) u_crossing_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .async_in ({status_acknowledge, pll_acknowledge, core_ready, core_acknowledge}),
    .sync_out ({status_acknowledge_seen, pll_acknowledge_seen, core_ready_seen,
                core_acknowledge_seen})
  );

  // A crossing is busy from its request toggle until the acknowledgement is
  // back, and while core_rst_n holds its sending side in reset
  logic core_busy;
  logic pll_busy;
  logic status_busy;

  assign core_busy   = !crossing_rst_n | (core_request != core_acknowledge_seen);
  assign pll_busy    = !crossing_rst_n | (pll_request != pll_acknowledge_seen);
  assign status_busy = !crossing_rst_n | (status_request != status_acknowledge_seen);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [1:0] port_index;
  logic [3:0] port_word;
  logic [5:0] low_word;
  logic       is_id;
  logic       is_apply;
  logic       is_status;
  logic       is_events;
  logic       is_snapshot_command;
  logic       is_port;
  logic       is_port_applied;
  logic       is_port_snapshot;
  logic       is_port_events;
  logic       is_calendar;
  logic       is_calendar_applied;
  logic       is_divider;
  logic       is_divider_applied;
  logic       is_mapped;
  logic       is_read_only;
  logic       is_core;

  assign port_index = paddr[7:6];
  assign port_word  = paddr[5:2];
  assign low_word   = paddr[7:2];

  assign is_id               = (paddr[11:8] == 4'h0) && (low_word == 6'd0);
  assign is_apply            = (paddr[11:8] == 4'h0) && (low_word == 6'd1);
  assign is_status           = (paddr[11:8] == 4'h0) && (low_word == 6'd2);
  assign is_events           = (paddr[11:8] == 4'h0) && (low_word == 6'd3);
  assign is_snapshot_command     = (paddr[11:8] == 4'h0) && (low_word == 6'd4);
  assign is_port             = (paddr[11:8] == 4'h1) && (port_word < 4'd4);
  assign is_port_applied     = (paddr[11:8] == 4'h2) && (port_word < 4'd4);
  assign is_port_snapshot    = (paddr[11:8] == 4'h3) && (port_word < 4'd6);
  assign is_port_events      = is_port_snapshot && (port_word == 4'd1);
  assign is_calendar         = (paddr[11:8] == 4'h4) && (low_word < 6'(CAL_WORDS));
  assign is_calendar_applied = (paddr[11:8] == 4'h5) && (low_word < 6'(CAL_WORDS));
  assign is_divider          = (paddr[11:8] == 4'h6) && (low_word == 6'd0);
  assign is_divider_applied  = (paddr[11:8] == 4'h6) && (low_word == 6'd1);

  assign is_mapped    = is_id | is_apply | is_status | is_events | is_snapshot_command | is_port
                      | is_port_applied | is_port_snapshot | is_calendar | is_calendar_applied
                      | is_divider | is_divider_applied;
  assign is_read_only = is_id | is_status | is_port_applied | (is_port_snapshot & !is_port_events)
                      | is_calendar_applied | is_divider_applied;
  assign is_core      = is_port_applied | is_port_snapshot | is_calendar_applied;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [3:0][36:0]      port_config;
  logic [3*SLOTS-1:0]    calendar;
  logic [11:0]           divider;
  logic [1:0]            events;
  logic                  access;
  logic                  write_access;
  logic [3:0]            port_write;
  logic                  calendar_write;
  logic [3:0]            port_clk;
  logic                  calendar_clk;

  // A transfer's outcome is decided once, in its setup phase, and held in
  // prdata and pslverr; the access completes in the following cycle
  logic decided;

  assign access       = rst_n & psel & penable & decided;
  assign write_access = access & pwrite & !pslverr;

  for (genvar p = 0; p < 4; p++) begin : g_port_file
    logic [36:0] value;

    assign port_write[p]  = write_access & is_port & (port_index == 2'(p));
    assign port_config[p] = value;

    fct_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_write[p] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk[p])
    );

    always_ff @(posedge port_clk[p]) begin
      if (!rst_n) begin
        value <= PORT_RESET;
      end else begin
        case (port_word[1:0])
          2'd0: value[0]     <= pwdata[0];
          2'd1: value[16:1]  <= pwdata[15:0];
          2'd2: value[24:17] <= pwdata[7:0];
          2'd3: value[36:25] <= {pwdata[13:8], pwdata[5:0]};
        endcase
      end
    end
  end

  assign calendar_write = write_access & is_calendar;

  fct_clock_gate u_calendar_gate (
    .clk         (clk),
    .enable      (calendar_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (calendar_clk)
  );

  always_ff @(posedge calendar_clk) begin
    if (!rst_n) begin
      calendar <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int r = 0; r < CAL_WORDS; r++) begin
          if ((8*r + i < SLOTS) && (low_word == 6'(r))) begin
            calendar[3*(8*r+i) +: 3] <= {pwdata[4*i+3], pwdata[4*i +: 2]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider <= PLL_RESET;
    end else if (write_access && is_divider) begin
      divider <= {pwdata[7:0], pwdata[11:8]};
    end
  end

  // ==========================================================================
  // Calendar rule
  // ==========================================================================

  // No port may own two enabled slots of one group of four, because a port
  // delivers one word per framer word
  logic calendar_legal;

  always_comb begin
    calendar_legal = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if ((i < j) && calendar[3*(4*g+i)+2] && calendar[3*(4*g+j)+2]
              && (calendar[3*(4*g+i) +: 2] == calendar[3*(4*g+j) +: 2])) begin
            calendar_legal = 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Apply
  // ==========================================================================

  logic       apply_write;
  logic       wants_core;
  logic       wants_pll;
  logic       refused;
  logic       dropped;
  logic       core_commit;
  logic       pll_commit;
  logic       reload;
  logic       core_idle_before;
  logic       core_clear_pending;
  logic       pll_clear_pending;
  logic       core_clear;
  logic       pll_clear;

  assign apply_write = write_access & is_apply;
  assign wants_core  = |pwdata[4:0];
  assign wants_pll   = pwdata[5];
  assign refused     = apply_write & pwdata[4] & !calendar_legal;
  assign dropped     = apply_write & ((wants_core & core_busy) | (wants_pll & pll_busy));
  assign core_commit = apply_write & !refused & !dropped & wants_core;
  assign pll_commit  = apply_write & !refused & !dropped & wants_pll;

  // After a core reset the core asks for every group again; the launch waits
  // one idle cycle so that a ready flag still in its synchronizer is not
  // mistaken for a second request
  assign reload = !core_ready_seen & !core_busy & core_idle_before & !core_commit;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      core_request     <= 1'b0;
      core_groups      <= '0;
      core_idle_before <= 1'b0;
      pll_request      <= 1'b0;
    end else begin
      core_idle_before <= !core_busy;
      if (core_commit) begin
        core_request <= !core_request;
        core_groups  <= pwdata[4:0];
      end else if (reload) begin
        core_request <= !core_request;
        core_groups  <= '1;
      end
      if (pll_commit) begin
        pll_request <= !pll_request;
      end
    end
  end

  // An APB reset clears the committed copies only while their crossing is
  // idle, so a group being loaded in another domain never changes under it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_clear_pending <= 1'b1;
      pll_clear_pending  <= 1'b1;
    end else begin
      if (!core_busy) begin
        core_clear_pending <= 1'b0;
      end
      if (!pll_busy) begin
        pll_clear_pending <= 1'b0;
      end
    end
  end

  assign core_clear = (!rst_n | core_clear_pending) & !core_busy;
  assign pll_clear  = (!rst_n | pll_clear_pending) & !pll_busy;

  logic [3:0] committed_port_clk;
  logic       committed_calendar_clk;

  for (genvar p = 0; p < 4; p++) begin : g_port_commit
    logic        commit;
    logic [36:0] value;

    assign commit            = core_commit & pwdata[p];
    assign committed_port[p] = value;

    fct_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit | core_clear),
      .test_enable (scan_en),
      .gated_clk   (committed_port_clk[p])
    );

    always_ff @(posedge committed_port_clk[p]) begin
      if (commit) begin
        value <= port_config[p];
      end else if (core_clear) begin
        value <= PORT_RESET;
      end
    end
  end

  fct_clock_gate u_committed_calendar_gate (
    .clk         (clk),
    .enable      ((core_commit & pwdata[4]) | core_clear),
    .test_enable (scan_en),
    .gated_clk   (committed_calendar_clk)
  );

  always_ff @(posedge committed_calendar_clk) begin
    if (core_commit && pwdata[4]) begin
      committed_calendar <= calendar;
    end else if (core_clear) begin
      committed_calendar <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pll_commit) begin
      committed_divider <= divider;
    end else if (pll_clear) begin
      committed_divider <= PLL_RESET;
    end
  end

  // ==========================================================================
  // Snapshot and event clear requests
  // ==========================================================================

  logic snapshot_write;
  logic clear_write;

  assign snapshot_write = write_access & is_snapshot_command & pwdata[0];
  assign clear_write    = write_access & is_port_events & (|pwdata[5:0]);

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      status_request  <= 1'b0;
      status_snapshot <= 1'b0;
      status_clear    <= '0;
    end else if (snapshot_write || clear_write) begin
      status_request  <= !status_request;
      status_snapshot <= snapshot_write;
      status_clear    <= clear_write ? (24'(pwdata[5:0]) << (6 * port_index)) : 24'd0;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      if (write_access && is_events) begin
        events <= events & ~pwdata[1:0];
      end
      if (refused) begin
        events[0] <= 1'b1;
      end
      if (dropped) begin
        events[1] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data and errors
  // ==========================================================================

  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;

  function automatic logic [31:0] port_image(input logic [36:0] value, input logic [1:0] word);
    case (word)
      2'd0:    port_image = {31'd0, value[0]};
      2'd1:    port_image = {16'd0, value[16:1]};
      2'd2:    port_image = {24'd0, value[24:17]};
      default: port_image = {18'd0, value[36:31], 2'd0, value[30:25]};
    endcase
  endfunction

  function automatic logic [31:0] snapshot_image(input logic [128:0] value, input logic [2:0] word);
    case (word)
      3'd0:    snapshot_image = {17'd0, value[12:6], 2'd0, value[5:0]};
      3'd1:    snapshot_image = {26'd0, value[18:13]};
      3'd2:    snapshot_image = value[50:19];
      3'd3:    snapshot_image = value[82:51];
      3'd4:    snapshot_image = value[114:83];
      default: snapshot_image = {18'd0, value[128:115]};
    endcase
  endfunction

  function automatic logic [31:0] calendar_image(input logic [3*SLOTS-1:0] value,
                                                 input logic [5:0]         word);
    calendar_image = '0;
    for (int r = 0; r < CAL_WORDS; r++) begin
      for (int i = 0; i < 8; i++) begin
        if ((8*r + i < SLOTS) && (word == 6'(r))) begin
          calendar_image[4*i +: 4] = {value[3*(8*r+i)+2], 1'b0, value[3*(8*r+i) +: 2]};
        end
      end
    end
  endfunction

  logic [36:0]  selected_config;
  logic [36:0]  selected_applied;
  logic [128:0] selected_snapshot;

  always_comb begin
    selected_config   = port_config[0];
    selected_applied  = applied_port[0];
    selected_snapshot = snapshot[0];
    for (int p = 1; p < 4; p++) begin
      if (port_index == 2'(p)) begin
        selected_config   = port_config[p];
        selected_applied  = applied_port[p];
        selected_snapshot = snapshot[p];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = DEVICE_ID;
    end else if (is_status) begin
      read_value = {28'd0, status_busy, core_busy | pll_busy, core_ready_seen, lock_seen};
    end else if (is_events) begin
      read_value = {30'd0, events};
    end else if (is_port) begin
      read_value = port_image(selected_config, port_word[1:0]);
    end else if (is_port_applied) begin
      read_value = port_image(selected_applied, port_word[1:0]);
    end else if (is_port_snapshot) begin
      read_value = snapshot_image(selected_snapshot, port_word[2:0]);
    end else if (is_calendar) begin
      read_value = calendar_image(calendar, low_word);
    end else if (is_calendar_applied) begin
      read_value = calendar_image(applied_calendar, low_word);
    end else if (is_divider) begin
      read_value = {20'd0, divider[3:0], divider[11:4]};
    end else if (is_divider_applied) begin
      read_value = {20'd0, pll_divider[3:0], pll_divider[11:4]};
    end
  end

  // Copies in other domains are read only while their crossing is idle, so a
  // read never returns a half-loaded register
  assign read_error  = !is_mapped
                     | (is_core & !core_ready_seen)
                     | ((is_port_applied | is_calendar_applied) & core_busy)
                     | (is_port_snapshot & status_busy)
                     | (is_divider_applied & pll_busy);
  assign write_error = !is_mapped
                     | is_read_only
                     | (is_core & !core_ready_seen)
                     | ((is_port_events | is_snapshot_command) & (status_busy | !core_ready_seen));

  // A transfer that starts while the register file is still in reset waits
  // in its access phase until the first cycle out of reset decides it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
      decided <= 1'b0;
    end else if (psel && !decided) begin
      prdata  <= (pwrite || read_error) ? 32'd0 : read_value;
      pslverr <= pwrite ? write_error : read_error;
      decided <= 1'b1;
    end else if (psel && penable) begin
      decided <= 1'b0;
    end
  end

  assign pready = decided;

endmodule
