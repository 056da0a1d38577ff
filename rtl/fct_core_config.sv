// ============================================================================
// fct_core_config.sv : applied configuration and status snapshots, core domain
// ============================================================================

module fct_core_config
  import fct_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   apply_request,
  input  logic [4:0]             apply_groups,
  input  logic [3:0][36:0]       committed_port,
  input  logic [3*SLOTS-1:0]     committed_calendar,
  output logic                   apply_acknowledge,

  input  logic                   status_request,
  input  logic                   status_snapshot,
  input  logic [23:0]            status_clear,
  output logic                   status_acknowledge,

  output logic [3:0][36:0]       applied_port,
  output logic [3*SLOTS-1:0]     applied_calendar,
  output logic [23:0]            event_clear,
  output logic                   core_ready,

  input  logic [3:0][128:0]      port_status,
  output logic [3:0][128:0]      snapshot
);

  localparam logic [36:0] PORT_RESET = {RESET_STORE_HIGH, RESET_STORE_LOW, RESET_LOCK_BAD,
                                        RESET_LOCK_GOOD, RESET_MARKER_SPACING, 1'b0};

  // ==========================================================================
  // Request synchronizers
  // ==========================================================================

  logic apply_seen;
  logic status_seen;
  logic apply_event;
  logic status_event;

  fct_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({status_request, apply_request}),
    .sync_out ({status_seen, apply_seen})
  );

  assign apply_event  = apply_seen != apply_acknowledge;
  assign status_event = status_seen != status_acknowledge;

  // ==========================================================================
  // Handshake and readiness
  // ==========================================================================

  // The core is ready once every port and calendar group has been loaded
  // since its reset, which is what the reload after a reset delivers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_acknowledge  <= 1'b0;
      status_acknowledge <= 1'b0;
      event_clear        <= '0;
      core_ready         <= 1'b0;
    end else begin
      apply_acknowledge  <= apply_seen;
      status_acknowledge <= status_seen;
      event_clear        <= status_event ? status_clear : 24'd0;
      if (apply_event && (&apply_groups)) begin
        core_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Applied copies
  // ==========================================================================

  logic [3:0] port_clk;
  logic       calendar_clk;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [36:0] value;

    assign applied_port[p] = value;

    fct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((apply_event & apply_groups[p]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk[p])
    );

    always_ff @(posedge port_clk[p]) begin
      if (!rst_n) begin
        value <= PORT_RESET;
      end else begin
        value <= committed_port[p];
      end
    end
  end

  fct_clock_gate u_calendar_gate (
    .clk         (clk),
    .enable      ((apply_event & apply_groups[4]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (calendar_clk)
  );

  always_ff @(posedge calendar_clk) begin
    if (!rst_n) begin
      applied_calendar <= '0;
    end else begin
      applied_calendar <= committed_calendar;
    end
  end

  // ==========================================================================
  // Status snapshots
  // ==========================================================================

  logic [3:0] snapshot_clk;

  for (genvar p = 0; p < 4; p++) begin : g_snapshot
    logic [128:0] value;

    assign snapshot[p] = value;

    fct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((status_event & status_snapshot) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk[p])
    );

    always_ff @(posedge snapshot_clk[p]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= port_status[p];
      end
    end
  end

endmodule
