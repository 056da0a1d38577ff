// ============================================================================
// fct_ts_mapper.sv : tributary slot mapper and framer output registers
// ============================================================================

module fct_ts_mapper
  import fct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        frm_fs,
  input  logic                        frm_pld,

  input  logic [3*SLOTS-1:0]          calendar,

  output logic                        odu_fs,
  output logic [3:0]                  odu_req,
  input  logic [3:0][COUNT_WIDTH-1:0] odu_count,

  output logic [3:0]                  pipe_load,
  input  logic [3:0][127:0]           pipe_data,
  input  logic [3:0]                  pipe_valid,

  output logic [511:0]                frm_data,
  output logic [3:0]                  frm_dv,
  output logic [63:0]                 frm_count,
  output logic                        frm_count_valid
);

  // Request at edge e+2 of a word sampled at e, answer from the partition at
  // e+3+ODU_LATENCY, pipeline, slot mux and output register: FRAMER_LATENCY
  localparam int GROUPS      = SLOTS / 4;
  localparam int LINE_STAGES = ODU_LATENCY + 2;

  // ==========================================================================
  // Framer timing inputs
  // ==========================================================================

  logic in_fs;
  logic in_pld;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fs  <= 1'b0;
      in_pld <= 1'b0;
    end else begin
      in_fs  <= frm_fs;
      in_pld <= frm_pld;
    end
  end

  // ==========================================================================
  // Frame calendar
  // ==========================================================================

  // The applied calendar is taken only at the frame start word, so that the
  // opportunities counted in a frame all come from one calendar
  logic               frame_calendar_clk;
  logic [3*SLOTS-1:0] frame_calendar;

  fct_clock_gate u_frame_calendar_gate (
    .clk         (clk),
    .enable      (in_fs | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_calendar_clk)
  );

  always_ff @(posedge frame_calendar_clk) begin
    if (!rst_n) begin
      frame_calendar <= '0;
    end else begin
      frame_calendar <= calendar;
    end
  end

  // Ports whose owned slots differ between the two calendars
  logic [3:0] slots_differ;

  always_comb begin
    slots_differ = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 4; p++) begin
        if ((frame_calendar[3*s+2] && (frame_calendar[3*s +: 2] == 2'(p)))
            != (calendar[3*s+2] && (calendar[3*s +: 2] == 2'(p)))) begin
          slots_differ[p] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Calendar walk
  // ==========================================================================

  // Payload word k carries slots 4k..4k+3 mod 100, which is always one group
  // of four, so the walk is a one-hot group pointer. The frame start word is
  // group 0 of the calendar being loaded.
  logic [GROUPS-1:0] group_pointer;
  logic [GROUPS-1:0] word_group;
  logic [11:0]       walk_entries;
  logic [11:0]       group_entries;

  assign word_group = in_fs ? GROUPS'(1) : group_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pointer <= GROUPS'(1);
    end else if (in_pld) begin
      group_pointer <= {word_group[GROUPS-2:0], word_group[GROUPS-1]};
    end else begin
      group_pointer <= word_group;
    end
  end

  always_comb begin
    walk_entries = '0;
    for (int g = 0; g < GROUPS; g++) begin
      walk_entries = walk_entries | (frame_calendar[12*g +: 12] & {12{group_pointer[g]}});
    end
  end

  assign group_entries = in_fs ? calendar[11:0] : walk_entries;

  // ==========================================================================
  // Stage A: slot owners and opportunities
  // ==========================================================================

  logic       a_fs;
  logic [3:0] a_slots_changed;
  logic [3:0] a_owned;
  logic [1:0] a_owner [4];
  logic [3:0] a_opportunity;
  logic [3:0] owned;
  logic [3:0] opportunity;

  always_comb begin
    opportunity = '0;
    for (int q = 0; q < 4; q++) begin
      owned[q] = in_pld & group_entries[3*q+2];
      for (int p = 0; p < 4; p++) begin
        if (owned[q] && (group_entries[3*q +: 2] == 2'(p))) begin
          opportunity[p] = 1'b1;
        end
      end
    end
  end

  // Opportunities of the frame up to the word in stage A
  logic [COUNT_WIDTH-1:0] ahead_count [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        ahead_count[p] <= '0;
      end else if (in_fs) begin
        ahead_count[p] <= COUNT_WIDTH'(opportunity[p]);
      end else begin
        ahead_count[p] <= ahead_count[p] + COUNT_WIDTH'(opportunity[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_fs            <= 1'b0;
      a_slots_changed <= '0;
      a_owned         <= '0;
      a_opportunity   <= '0;
      for (int q = 0; q < 4; q++) begin
        a_owner[q] <= '0;
      end
    end else begin
      a_fs            <= in_fs;
      a_slots_changed <= slots_differ;
      a_owned         <= owned;
      a_opportunity   <= opportunity;
      for (int q = 0; q < 4; q++) begin
        a_owner[q] <= group_entries[3*q +: 2];
      end
    end
  end

  // ==========================================================================
  // Stage B: GMP decisions and requests
  // ==========================================================================

  // Frame parameters load once per frame
  logic parameter_clk;
  logic sample_clk;
  logic sample_now;

  fct_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (a_fs | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  fct_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_now | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Sigma-delta per port: acc += C; data when acc >= P, then acc -= P. C is
  // clipped to P, so a full port takes data at every opportunity. Both
  // outcomes of the next step are kept (stuff_next = acc + C, data_next =
  // acc + C - P), so the decision is the sign of a register and the loop holds
  // one adder.
  logic [COUNT_WIDTH-1:0] opportunity_count [4];
  logic [COUNT_WIDTH-1:0] count_sample      [4];
  logic [COUNT_WIDTH-1:0] data_count        [4];
  logic [COUNT_WIDTH:0]   data_margin       [4];
  logic [COUNT_WIDTH:0]   stuff_next        [4];
  logic [COUNT_WIDTH:0]   data_next         [4];
  logic [COUNT_WIDTH:0]   margin_ahead      [4];
  logic [COUNT_WIDTH:0]   second_ahead      [4];
  logic [3:0]             frame_active;

  logic [3:0]             new_full;
  logic [3:0]             new_active;
  logic [COUNT_WIDTH-1:0] new_count         [4];
  logic [COUNT_WIDTH:0]   new_data_margin   [4];
  logic [COUNT_WIDTH:0]   first_stuff       [4];
  logic [COUNT_WIDTH:0]   first_data        [4];
  logic [COUNT_WIDTH:0]   step_stuff        [4];
  logic [COUNT_WIDTH:0]   step_data         [4];
  logic [COUNT_WIDTH+1:0] margin_sum        [4];
  logic [COUNT_WIDTH+1:0] second_sum        [4];
  logic [COUNT_WIDTH+1:0] stuff_after_data  [4];
  logic [COUNT_WIDTH+1:0] data_after_data   [4];
  logic [COUNT_WIDTH+1:0] stuff_after_stuff [4];
  logic [COUNT_WIDTH+1:0] data_after_stuff  [4];
  logic [3:0]             take_data;
  logic [3:0]             request;

  // Kogge-Stone adder, because a ripple carry over 16 bits does not fit the
  // cycle at the slow corner
  function automatic logic [COUNT_WIDTH+1:0] fast_add(input logic [COUNT_WIDTH+1:0] a,
                                                      input logic [COUNT_WIDTH+1:0] b,
                                                      input logic               carry);
    logic [COUNT_WIDTH+1:0] generate_bits;
    logic [COUNT_WIDTH+1:0] propagate_bits;
    logic [COUNT_WIDTH+1:0] half_sum;
    logic [COUNT_WIDTH+1:0] carries;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int d = 1; d < COUNT_WIDTH + 2; d = 2 * d) begin
      for (int i = COUNT_WIDTH + 1; i >= d; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-d]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-d];
      end
    end
    carries  = {generate_bits[COUNT_WIDTH:0]
                | (propagate_bits[COUNT_WIDTH:0] & {(COUNT_WIDTH+1){carry}}), carry};
    fast_add = half_sum ^ carries;
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      // C - P and 2C - P one word ahead, from the count that already holds
      // this word, so that they are registers when the next frame starts
      margin_sum[p]      = fast_add({2'b00, count_sample[p]}, ~{2'b00, ahead_count[p]}, 1'b1);
      second_sum[p]      = fast_add({1'b0, count_sample[p], 1'b0}, ~{2'b00, ahead_count[p]},
                                    1'b1);

      // Frame start; an inactive frame carries no data and reports C = 0. A
      // port whose slots changed has no valid P. The frame calendar resets
      // empty, so every port with slots is inactive in the first frame.
      new_full[p]        = !margin_ahead[p][COUNT_WIDTH];
      new_active[p]      = !a_slots_changed[p] & (opportunity_count[p] != '0);
      new_count[p]       = !new_active[p] ? '0
                         : new_full[p]    ? opportunity_count[p]
                         :                  count_sample[p];
      new_data_margin[p] = new_full[p] ? '0 : margin_ahead[p];

      // State after the frame start word, with or without its opportunity
      if (a_opportunity[p] && !new_full[p]) begin
        first_stuff[p] = {count_sample[p], 1'b0};
        first_data[p]  = second_ahead[p];
      end else if (a_opportunity[p]) begin
        first_stuff[p] = {1'b0, opportunity_count[p]};
        first_data[p]  = '0;
      end else begin
        first_stuff[p] = {1'b0, new_count[p]};
        first_data[p]  = new_data_margin[p];
      end

      // Step at any other opportunity. The sums are formed from both
      // outcomes and the decision selects after them, so that the loop is one
      // adder and one mux.
      take_data[p]         = !data_next[p][COUNT_WIDTH];
      stuff_after_data[p]  = fast_add({2'b00, data_next[p][COUNT_WIDTH-1:0]},
                                      {2'b00, data_count[p]}, 1'b0);
      data_after_data[p]   = fast_add({2'b00, data_next[p][COUNT_WIDTH-1:0]},
                                      {data_margin[p][COUNT_WIDTH], data_margin[p]}, 1'b0);
      stuff_after_stuff[p] = fast_add({2'b00, stuff_next[p][COUNT_WIDTH-1:0]},
                                      {2'b00, data_count[p]}, 1'b0);
      data_after_stuff[p]  = fast_add({2'b00, stuff_next[p][COUNT_WIDTH-1:0]},
                                      {data_margin[p][COUNT_WIDTH], data_margin[p]}, 1'b0);
      step_stuff[p]        = take_data[p] ? stuff_after_data[p][COUNT_WIDTH:0]
                                          : stuff_after_stuff[p][COUNT_WIDTH:0];
      step_data[p]         = take_data[p] ? data_after_data[p][COUNT_WIDTH:0]
                                          : data_after_stuff[p][COUNT_WIDTH:0];

      if (a_fs) begin
        request[p] = a_opportunity[p] & new_active[p] & new_full[p];
      end else begin
        request[p] = a_opportunity[p] & frame_active[p] & take_data[p];
      end
    end
  end

  always_ff @(posedge parameter_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        data_count[p]  <= '0;
        data_margin[p] <= '0;
      end else begin
        data_count[p]  <= new_count[p];
        data_margin[p] <= new_data_margin[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        frame_active[p]      <= 1'b0;
        opportunity_count[p] <= '0;
        stuff_next[p]        <= '0;
        data_next[p]         <= '0;
        margin_ahead[p]      <= '0;
        second_ahead[p]      <= '0;
      end else begin
        margin_ahead[p] <= margin_sum[p][COUNT_WIDTH:0];
        second_ahead[p] <= second_sum[p][COUNT_WIDTH:0];

        if (a_fs) begin
          frame_active[p] <= new_active[p];
        end

        opportunity_count[p] <= ahead_count[p];

        if (a_fs) begin
          stuff_next[p] <= first_stuff[p];
          data_next[p]  <= first_data[p];
        end else if (a_opportunity[p]) begin
          stuff_next[p] <= step_stuff[p];
          data_next[p]  <= step_data[p];
        end
      end
    end
  end

  logic       b_fs;
  logic [3:0] b_owned;
  logic [1:0] b_owner [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_fs    <= 1'b0;
      b_owned <= '0;
      odu_req <= '0;
      for (int q = 0; q < 4; q++) begin
        b_owner[q] <= '0;
      end
    end else begin
      b_fs    <= a_fs;
      b_owned <= a_owned;
      odu_req <= request;
      for (int q = 0; q < 4; q++) begin
        b_owner[q] <= a_owner[q];
      end
    end
  end

  assign odu_fs = b_fs;

  // ==========================================================================
  // Data count sampling
  // ==========================================================================

  // The ports sample odu_fs one edge after b_fs and average the count over
  // the 128 edges that follow, so Cn is taken 144 edges after b_fs
  logic [7:0] sample_timer;

  assign sample_now = (sample_timer == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_timer <= '0;
    end else if (b_fs) begin
      sample_timer <= 8'(COUNT_SAMPLE);
    end else if (sample_timer != '0) begin
      sample_timer <= sample_timer - 8'd1;
    end
  end

  always_ff @(posedge sample_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        count_sample[p] <= '0;
      end else begin
        count_sample[p] <= odu_count[p];
      end
    end
  end

  // ==========================================================================
  // Select delay line
  // ==========================================================================

  // Holds each quarter's port and data flag until the answer to its request
  // has passed the partition (4 edges) and the stream pipeline register
  logic [2:0] select_line [LINE_STAGES][4];
  logic       fs_line     [LINE_STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LINE_STAGES; s++) begin
        for (int q = 0; q < 4; q++) begin
          select_line[s][q] <= '0;
        end
      end
      for (int s = 0; s <= LINE_STAGES; s++) begin
        fs_line[s] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        select_line[0][q] <= {b_owned[q] & odu_req[b_owner[q]], b_owner[q]};
      end
      for (int s = 1; s < LINE_STAGES; s++) begin
        for (int q = 0; q < 4; q++) begin
          select_line[s][q] <= select_line[s-1][q];
        end
      end
      fs_line[0] <= b_fs;
      for (int s = 1; s <= LINE_STAGES; s++) begin
        fs_line[s] <= fs_line[s-1];
      end
    end
  end

  always_comb begin
    pipe_load = '0;
    for (int q = 0; q < 4; q++) begin
      if (select_line[LINE_STAGES-2][q][2]) begin
        pipe_load[select_line[LINE_STAGES-2][q][1:0]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slot mux and output registers
  // ==========================================================================

  logic [127:0] mux_data  [4];
  logic [3:0]   mux_dv;
  logic [127:0] slot_data [4];
  logic [3:0]   slot_dv;

  // A 4:1 AND-OR per quarter; stuff, unowned and overhead quarters select none
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      slot_data[q] = '0;
      slot_dv[q]   = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (select_line[LINE_STAGES-1][q] == {1'b1, 2'(p)}) begin
          slot_data[q] = slot_data[q] | pipe_data[p];
          slot_dv[q]   = slot_dv[q] | pipe_valid[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_dv <= '0;
      for (int q = 0; q < 4; q++) begin
        mux_data[q] <= '0;
      end
    end else begin
      mux_dv <= slot_dv;
      for (int q = 0; q < 4; q++) begin
        mux_data[q] <= slot_data[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_data        <= '0;
      frm_dv          <= '0;
      frm_count       <= '0;
      frm_count_valid <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        frm_data[128*q +: 128] <= mux_data[q];
      end
      frm_dv          <= mux_dv;
      frm_count_valid <= fs_line[LINE_STAGES];
      if (fs_line[LINE_STAGES]) begin
        for (int p = 0; p < 4; p++) begin
          frm_count[16*p +: 16] <= {2'b00, data_count[p]};
        end
      end
    end
  end

endmodule
