// ============================================================================
// fct_deskew.sv : four-lane deskew buffers with marker pairing
// ============================================================================

module fct_deskew
  import fct_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  cfg_marker_spacing,
  input  logic [127:0] lane_data,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_marker,
  input  logic [19:0]  lane_offset,
  input  logic [3:0]   lane_checked,
  input  logic [3:0]   lane_locked,
  output logic [127:0] rd_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [3:0]   rd_marker,
  output logic [19:0]  rd_offset,
  output logic         stop_codeword,
  output logic         stop_marker,
  input  logic         realign,
  output logic         aligned,
  output logic         fault
);

  // Unread words a lane may hold. Storage is 256 words in the SRAM, 12 in
  // the read queue, 2 held at the SRAM output and 1 in the write register;
  // one word less is allowed because a read issued in the cycle of a write
  // keeps its entry busy for that write.
  localparam logic [8:0] CAPACITY     = 9'd270;
  localparam int         QUEUE_DEPTH  = 6;
  localparam logic [9:0] HALF_CW_BITS = 10'd660;

  // ==========================================================================
  // Cross-lane signals
  // ==========================================================================

  logic [3:0] lane_marked;
  logic [3:0] mark;
  logic [3:0] overflow_lane;
  logic [3:0] fault_lane;
  logic [3:0] lane_ready;
  logic [3:0] ready_next;

  logic       reading;
  logic       reading_next;
  logic       pop;
  logic       pop_half;
  logic       dequeue;
  logic       clear;

  // ==========================================================================
  // Marker pairing
  // ==========================================================================

  // A group of markers is measured on the lane that opened it and spans
  // less than half the marker spacing. A complete group that overflowed is
  // refused and cleared one cycle later, so that clear comes from registers.
  logic        group_open;
  logic        group_overflow;
  logic [1:0]  opener;
  logic [9:0]  span_bits;
  logic [15:0] span_left;
  logic        span_reached;
  logic [3:0]  marked_next;
  logic        complete;
  logic        expire;
  logic        lost;
  logic        dissolve;
  logic        overflowed;
  logic        refused;
  logic [1:0]  first_mark;

  always_comb begin
    first_mark = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (mark[lane]) begin
        first_mark = 2'(lane);
      end
    end
  end

  assign marked_next = lane_marked | mark;
  assign complete    = &marked_next;
  assign expire      = group_open && span_reached;
  assign lost        = |(lane_marked & ~lane_locked);
  assign overflowed  = group_overflow || (|overflow_lane);
  assign dissolve    = !reading && (expire || lost || refused);
  assign clear       = dissolve || (reading && realign);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      group_open     <= 1'b0;
      group_overflow <= 1'b0;
      refused        <= 1'b0;
      opener         <= '0;
      span_bits      <= '0;
      span_left      <= '0;
      span_reached   <= 1'b0;
      fault          <= 1'b0;
      stop_codeword  <= 1'b0;
      stop_marker    <= 1'b0;
    end else begin
      fault   <= (|fault_lane) || (!reading && !dissolve && complete && overflowed);
      refused <= !reading && !dissolve && complete && overflowed;
      if (clear) begin
        reading        <= 1'b0;
        group_open     <= 1'b0;
        group_overflow <= 1'b0;
        stop_codeword  <= 1'b0;
        stop_marker    <= 1'b0;
      end else if (reading) begin
        stop_codeword <= stop_codeword || (|fault_lane);
        stop_marker   <= stop_marker || !(&lane_locked);
      end else begin
        group_overflow <= overflowed;
        if (complete && !overflowed) begin
          reading    <= 1'b1;
          group_open <= 1'b0;
        end else if (!group_open && (|mark)) begin
          group_open   <= 1'b1;
          opener       <= first_mark;
          span_bits    <= '0;
          span_left    <= cfg_marker_spacing;
          span_reached <= 1'b0;
        end else if (group_open && lane_valid[opener]) begin
          if (span_bits >= HALF_CW_BITS - 10'd32) begin
            span_bits    <= span_bits + 10'd32 - HALF_CW_BITS;
            span_left    <= span_left - 16'd1;
            span_reached <= (span_left == 16'd1);
          end else begin
            span_bits    <= span_bits + 10'd32;
          end
        end
      end
    end
  end

  assign aligned      = reading;
  assign reading_next = !clear && (reading || (complete && !overflowed));

  // ==========================================================================
  // Lockstep read
  // ==========================================================================

  // rd_valid has its own register, from the next state of reading and of
  // each lane's read condition, because the read fans out to every lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= reading_next && (&ready_next);
    end
  end

  assign pop     = rd_valid && rd_ready;
  assign dequeue = pop && pop_half;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pop_half <= 1'b0;
    end else if (pop) begin
      pop_half <= !pop_half;
    end
  end

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [31:0] word;
    logic        word_in;
    logic        full;
    logic        stopped;
    logic        store;
    logic        write_half;
    logic        write_low;
    logic        write_high;
    logic [7:0]  write_entry;
    logic [7:0]  read_entry;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic        sram_wr_en;
    logic [6:0]  sram_wr_addr;
    logic [63:0] sram_wr_data;
    logic        sram_rd_en;
    logic [6:0]  sram_rd_addr;
    logic [63:0] sram_rd_data;
    logic        sram_out_full;
    logic [8:0]  unread;
    logic [8:0]  unread_up;
    logic [8:0]  unread_down;

    assign word                = lane_data[32*lane +: 32];
    assign word_in             = lane_valid[lane] && lane_locked[lane];
    assign mark[lane]          = !reading && word_in && lane_marker[lane] && !lane_marked[lane];
    assign overflow_lane[lane] = !reading && word_in && lane_marked[lane] && full;
    assign fault_lane[lane]    = reading && word_in && !stopped && full;
    assign store               = reading ? (word_in && !stopped && !full)
                                         : (mark[lane] || (word_in && lane_marked[lane] && !full));

    // ------------------------------------------------------------------------
    // Write side: two words per SRAM entry, a pairing marker always first
    // ------------------------------------------------------------------------

    assign write_low  = store && (mark[lane] || !write_half);
    assign write_high = store && !mark[lane] && write_half;

    fct_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_low),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    fct_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write_high),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_word <= word;
    end

    always_ff @(posedge high_clk) begin
      high_word <= word;
    end

    assign sram_wr_data = {high_word, low_word};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_half   <= 1'b0;
        write_entry  <= '0;
        sram_wr_en   <= 1'b0;
        sram_wr_addr <= '0;
      end else begin
        sram_wr_en <= write_high;
        if (write_low) begin
          write_half <= 1'b1;
        end
        if (write_high) begin
          write_half   <= 1'b0;
          sram_wr_addr <= write_entry[6:0];
          write_entry  <= write_entry + 8'd1;
        end
      end
    end

    fct_sram_tp_128x64 u_sram (
      .clk     (clk),
      .wr_en   (sram_wr_en),
      .wr_addr (sram_wr_addr),
      .wr_data (sram_wr_data),
      .rd_en   (sram_rd_en),
      .rd_addr (sram_rd_addr),
      .rd_data (sram_rd_data)
    );

    // ------------------------------------------------------------------------
    // Read side: queue, SRAM output and a read in flight share
    // QUEUE_DEPTH + 1 entries, refilled in the cycle an entry leaves
    // ------------------------------------------------------------------------

    logic [64*QUEUE_DEPTH-1:0] queue;
    logic [QUEUE_DEPTH-1:0] queue_head;
    logic [QUEUE_DEPTH-1:0] queue_tail;
    logic [2:0]  queue_count;
    logic [3:0]  occupancy;
    logic        pending;
    logic        issue;
    logic        move;
    logic [31:0] head_word;

    assign occupancy  = 4'(queue_count) + 4'(sram_out_full) + 4'(sram_rd_en);
    assign pending    = (write_entry != read_entry) && lane_marked[lane];
    assign issue      = pending && (dequeue ? (occupancy <= 4'(QUEUE_DEPTH + 1)) : (occupancy <= 4'(QUEUE_DEPTH)));
    assign move       = sram_out_full && ((queue_count != 3'(QUEUE_DEPTH)) || dequeue);

    // head and tail are one-hot, so the head word is an AND-OR of the entries
    always_comb begin
      head_word = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        head_word = head_word | ({32{queue_head[entry] && !pop_half}} & queue[64*entry +: 32])
                              | ({32{queue_head[entry] && pop_half}} & queue[64*entry+32 +: 32]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_entry    <= '0;
        sram_rd_en    <= 1'b0;
        sram_rd_addr  <= '0;
        sram_out_full <= 1'b0;
        queue_head    <= QUEUE_DEPTH'(1);
        queue_tail    <= QUEUE_DEPTH'(1);
        queue_count   <= '0;
      end else if (clear) begin
        sram_rd_en    <= 1'b0;
        sram_out_full <= 1'b0;
        queue_head    <= QUEUE_DEPTH'(1);
        queue_tail    <= QUEUE_DEPTH'(1);
        queue_count   <= '0;
      end else begin
        sram_rd_en    <= issue;
        sram_out_full <= sram_rd_en || (sram_out_full && !move);
        if (move && !dequeue) begin
          queue_count <= queue_count + 3'd1;
        end
        if (dequeue && !move) begin
          queue_count <= queue_count - 3'd1;
        end
        read_entry <= issue ? read_entry + 8'd1 : (mark[lane] ? write_entry : read_entry);
        if (issue) begin
          sram_rd_addr <= read_entry[6:0];
        end
        if (move) begin
          queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
        end
        if (dequeue) begin
          queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
        end
      end
    end

    // queue entries load straight from the SRAM output
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry_data;

      fct_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (move && queue_tail[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= sram_rd_data;
      end

      assign queue[64*entry +: 64] = entry_data;
    end

    // ------------------------------------------------------------------------
    // Unread words, pending marker and stop
    // ------------------------------------------------------------------------

    logic        marker_pending;
    logic [8:0]  marker_distance;
    logic [1:0]  marker_offset;
    logic        marker_confirmed;
    logic        marker_head;

    logic        nonempty_next;
    logic        head_next;
    logic        confirmed_next;
    logic        ready;

    assign unread_up   = unread + 9'd1;
    assign unread_down = unread - 9'd1;

    // A lane waits at its pending marker until lane lock has judged it.
    // The read condition is registered from next-state terms, which keeps
    // the lockstep read off the queue and marker logic.
    assign nonempty_next  = move || (queue_count > 3'd1) || (queue_count == 3'd1 && !dequeue);
    assign confirmed_next = !(store && lane_marker[lane]) && (marker_confirmed || lane_checked[lane]);

    always_comb begin
      if (store && lane_marker[lane]) begin
        head_next = pop ? (unread == 9'd1) : (unread == 9'd0);
      end else if (pop) begin
        head_next = !marker_head && marker_pending && (marker_distance == 9'd1);
      end else begin
        head_next = marker_head;
      end
    end

    assign ready_next[lane] = !clear && nonempty_next && !(head_next && !confirmed_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready <= 1'b0;
      end else begin
        ready <= ready_next[lane];
      end
    end

    assign lane_ready[lane] = ready;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        unread            <= '0;
        full              <= 1'b0;
        lane_marked[lane] <= 1'b0;
        stopped           <= 1'b0;
        marker_pending    <= 1'b0;
        marker_head       <= 1'b0;
        marker_distance   <= '0;
        marker_offset     <= '0;
        marker_confirmed  <= 1'b0;
      end else begin
        if (store && !pop) begin
          unread <= unread_up;
          full   <= (unread == CAPACITY - 9'd1);
        end
        if (pop && !store) begin
          unread <= unread_down;
          full   <= 1'b0;
        end
        lane_marked[lane] <= marked_next[lane];
        stopped           <= reading && (stopped || fault_lane[lane] || !lane_locked[lane]);
        if (lane_checked[lane]) begin
          marker_confirmed <= 1'b1;
        end
        if (store && lane_marker[lane]) begin
          marker_pending   <= 1'b1;
          marker_head      <= pop ? (unread == 9'd1) : (unread == 9'd0);
          marker_distance  <= pop ? unread_down : unread;
          marker_offset    <= lane_offset[5*lane+3 +: 2];
          marker_confirmed <= 1'b0;
        end else if (pop && marker_head) begin
          marker_pending <= 1'b0;
          marker_head    <= 1'b0;
        end else if (pop) begin
          marker_head     <= marker_pending && (marker_distance == 9'd1);
          marker_distance <= marker_distance - 9'd1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    assign rd_data[32*lane +: 32] = head_word;
    assign rd_marker[lane]        = marker_head;
    assign rd_offset[5*lane +: 5] = {marker_offset, 3'b000};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The checks start once the reset has been seen low (design review DR-27)
    logic checks_on;
    fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

    // a write never lands on an entry that has not been read
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(write_high && lane_marked[lane]) || (8'(write_entry - read_entry) < 8'd128));

    // one marker at most between the read point and the write point
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(store && lane_marker[lane] && reading) || !marker_pending);

    // the registered read condition follows the queue and marker state
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      ready == ((queue_count != 3'd0) && !(marker_head && !marker_confirmed)));

    // the read valid register follows reading and the lane read conditions
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      rd_valid == (reading && (&lane_ready)));

    // the full flag follows the unread count
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      full == (unread == CAPACITY));

    // the SRAM output moves to the queue before the next read replaces it
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(sram_rd_en && sram_out_full) || move || clear);

  end

endmodule
