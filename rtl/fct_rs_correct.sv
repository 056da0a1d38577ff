// ============================================================================
// fct_rs_correct.sv : codeword buffer and error correction on read
// ============================================================================

module fct_rs_correct (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [119:0] in_data,
  input  logic         in_marker,
  input  logic         in_write,
  output logic         full,

  input  logic         err_valid,
  input  logic         err_bank,
  input  logic [2:0]   err_slot,
  input  logic [5:0]   err_beat,
  input  logic [3:0]   err_index,
  input  logic [9:0]   err_magnitude,

  input  logic         status_valid,
  input  logic         status_bank,
  input  logic [2:0]   status_count,
  input  logic         status_uncorrectable,

  output logic [119:0] out_data,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic         out_marker,
  output logic         out_uncorrectable,
  output logic         cw_done,
  output logic [3:0]   cw_symbols_corrected,
  output logic         cw_uncorrectable
);

  localparam int ENTRIES       = 128;
  localparam int CW_BEATS      = 44;
  localparam int BEAT_SYMBOLS  = 12;
  localparam int SLOTS         = 7;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [6:0]   write_pointer;
  logic         write_enable_q;
  logic [6:0]   write_address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= in_write;
      if (in_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_pointer;
    write_data_q    <= {7'd0, in_marker, in_data};
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // An entry counts from its acceptance until its read address is issued.
  // Below 128 the entry under the write pointer was read at least one edge
  // before it is written again. A codeword's reads start a fixed 76 cycles
  // after its last beat (84 at N = 11, whose input is throttled to 44 beats
  // in 48 cycles) and run 44 cycles, and the next codeword's reads start 44
  // cycles later at the earliest. At most 44 + 76 = 120 entries are in use,
  // 121 at N = 11, whatever the gaps in the input.
  logic [7:0] occupancy;
  logic       read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 8'(in_write) - 8'(read_issue);
    end
  end

  assign full = (occupancy == 8'(ENTRIES));

  // ==========================================================================
  // Codeword status
  // ==========================================================================

  logic [1:0]      status_ready;
  logic [1:0][2:0] codeword_count;
  logic [1:0]      codeword_uncorrectable;

  // ==========================================================================
  // Read sequencing
  // ==========================================================================

  // A codeword is read from the cycle its status arrives, 44 beats in a row.
  logic       reading;
  logic       read_bank;
  logic [5:0] read_beat;
  logic [6:0] read_pointer;
  logic [1:0] ready_now;
  logic       start;
  logic       finish;
  logic       follow;
  logic       begin_codeword;
  logic       begin_bank;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ready_now[p] = status_ready[p] || (status_valid && (status_bank == 1'(p)));
    end
  end

  assign start          = !reading && ready_now[read_bank];
  assign read_issue     = reading || start;
  assign finish         = read_issue && (read_beat == 6'(CW_BEATS - 1));
  assign follow         = finish && ready_now[!read_bank];
  assign begin_codeword = start || follow;
  assign begin_bank     = read_bank ^ follow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_bank    <= 1'b0;
      read_beat    <= '0;
      read_pointer <= '0;
    end else begin
      if (finish) begin
        reading   <= follow;
        read_bank <= !read_bank;
      end else if (start) begin
        reading <= 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
        read_beat    <= finish ? '0 : read_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ready <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (begin_codeword && (begin_bank == 1'(p))) begin
          status_ready[p] <= 1'b0;
        end else if (status_valid && (status_bank == 1'(p))) begin
          status_ready[p] <= 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_status
    logic       status_clk;
    logic [2:0] count_entry;
    logic       uncorrectable_entry;

    fct_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (status_valid && (status_bank == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      count_entry         <= status_count;
      uncorrectable_entry <= status_uncorrectable;
    end

    assign codeword_count[p]         = count_entry;
    assign codeword_uncorrectable[p] = uncorrectable_entry;
  end

  // ==========================================================================
  // Error lists
  // ==========================================================================

  logic [1:0][SLOTS-1:0]      error_present;
  logic [1:0][SLOTS-1:0][5:0] error_beat;
  logic [1:0][SLOTS-1:0][3:0] error_index;
  logic [1:0][SLOTS-1:0][9:0] error_magnitude;

  logic clear_list;
  logic clear_bank;

  for (genvar p = 0; p < 2; p++) begin : g_list
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic       entry_clk;
      logic [5:0] entry_beat;
      logic [3:0] entry_index;
      logic [9:0] entry_magnitude;

      fct_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (err_valid && (err_bank == 1'(p)) && (err_slot == 3'(s))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_beat      <= err_beat;
        entry_index     <= err_index;
        entry_magnitude <= err_magnitude;
      end

      assign error_beat[p][s]      = entry_beat;
      assign error_index[p][s]     = entry_index;
      assign error_magnitude[p][s] = entry_magnitude;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_present[p] <= '0;
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (err_valid && (err_bank == 1'(p)) && (err_slot == 3'(s))) begin
            error_present[p][s] <= 1'b1;
          end else if (clear_list && (clear_bank == 1'(p))) begin
            error_present[p][s] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Buffer memories
  // ==========================================================================

  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic [63:0] read_low;
  logic [63:0] read_high;

  always_ff @(posedge clk) begin
    read_address_q <= read_pointer;
  end

  fct_sram_tp_128x64 u_buffer_low (
    .clk     (clk),
    .wr_en   (write_enable_q),
    .wr_addr (write_address_q),
    .wr_data (write_data_q[63:0]),
    .rd_en   (read_enable_q),
    .rd_addr (read_address_q),
    .rd_data (read_low)
  );

  fct_sram_tp_128x64 u_buffer_high (
    .clk     (clk),
    .wr_en   (write_enable_q),
    .wr_addr (write_address_q),
    .wr_data (write_data_q[127:64]),
    .rd_en   (read_enable_q),
    .rd_addr (read_address_q),
    .rd_data (read_high)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Stage 1 drives the memory pins, stage 2 is the memory cycle, stage 3
  // holds the read data and the correction mask, stage 4 the output.
  logic [3:1]      valid_p;
  logic [3:1]      bank_p;
  logic [3:1][5:0] beat_p;

  // The memories' read enable is stage 1's valid bit; one register, so that
  // synthesis has no duplicate to merge
  assign read_enable_q = valid_p[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p <= '0;
    end else begin
      valid_p <= {valid_p[2:1], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    bank_p[1] <= read_bank;
    beat_p[1] <= read_beat;
    for (int i = 2; i <= 3; i++) begin
      bank_p[i] <= bank_p[i-1];
      beat_p[i] <= beat_p[i-1];
    end
  end

  assign clear_list = valid_p[2] && (beat_p[2] == 6'(CW_BEATS - 1));
  assign clear_bank = bank_p[2];

  // Correction mask: slots of the beat found at the pins, the mask itself
  // formed in the memory cycle
  logic [SLOTS-1:0] slot_hit;
  logic [119:0]     mask;
  logic             uncorrectable_p2;

  // Error lists of the banks in stages 1 and 2
  logic [SLOTS-1:0]      present_p1;
  logic [SLOTS-1:0][5:0] beat_list_p1;
  logic [SLOTS-1:0][3:0] index_list_p2;
  logic [SLOTS-1:0][9:0] magnitude_list_p2;

  assign present_p1        = error_present[bank_p[1]];
  assign beat_list_p1      = error_beat[bank_p[1]];
  assign index_list_p2     = error_index[bank_p[2]];
  assign magnitude_list_p2 = error_magnitude[bank_p[2]];
  assign uncorrectable_p2  = codeword_uncorrectable[bank_p[2]];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] <= present_p1[s] && (beat_list_p1[s] == beat_p[1]);
    end
  end

  always_comb begin
    for (int i = 0; i < BEAT_SYMBOLS; i++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        logic [SLOTS-1:0] column;
        for (int s = 0; s < SLOTS; s++) begin
          logic [9:0] magnitude;
          magnitude = magnitude_list_p2[s];
          column[s] = slot_hit[s] && !uncorrectable_p2 && (index_list_p2[s] == 4'(i))
                      && magnitude[bit_index];
        end
        mask[10*i + bit_index] = ^column;
      end
    end
  end

  logic [120:0] read_data_q;
  logic [119:0] mask_q;
  logic         uncorrectable_q;
  logic [2:0]   count_q;

  always_ff @(posedge clk) begin
    read_data_q     <= {read_high[56:0], read_low};
    mask_q          <= mask;
    uncorrectable_q <= uncorrectable_p2;
    count_q         <= codeword_count[bank_p[2]];
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clk) begin
    out_data <= read_data_q[119:0] ^ mask_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid            <= 1'b0;
      out_first            <= 1'b0;
      out_last             <= 1'b0;
      out_marker           <= 1'b0;
      out_uncorrectable    <= 1'b0;
      cw_symbols_corrected <= '0;
      cw_uncorrectable     <= 1'b0;
    end else begin
      out_valid            <= valid_p[3];
      out_first            <= valid_p[3] && (beat_p[3] == '0);
      out_last             <= valid_p[3] && (beat_p[3] == 6'(CW_BEATS - 1));
      out_marker           <= read_data_q[120];
      out_uncorrectable    <= uncorrectable_q;
      cw_symbols_corrected <= uncorrectable_q ? 4'd0 : 4'(count_q);
      cw_uncorrectable     <= uncorrectable_q;
    end
  end

  assign cw_done = out_last;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the reset has been seen low (design review DR-27)
  logic checks_on;
  fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  // A magnitude must arrive before its beat reaches the mask stage
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(err_valid && valid_p[1] && (bank_p[1] == err_bank)) || (err_beat > beat_p[1]));

  // Every listed error of a correctable codeword has its magnitude in time
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(clear_list && !uncorrectable_p2)
    || ($countones(error_present[clear_bank]) == int'(codeword_count[clear_bank])));

  // The lists of the other codeword in flight are never overwritten
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(err_valid && error_present[err_bank][err_slot]));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(status_valid && status_ready[status_bank]));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(in_write && full));

endmodule
