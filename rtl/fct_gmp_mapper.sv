// ============================================================================
// fct_gmp_mapper.sv : elastic store, data count and ODUflex word requests
// ============================================================================

module fct_gmp_mapper
  import fct_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [BLOCK_BITS-1:0]  blk_data,
  input  logic                   blk_valid,
  input  logic                   fill_deleted,
  input  logic                   fill_inserted,
  input  logic                   client_ok,
  input  logic [5:0]             cfg_store_low,
  input  logic [5:0]             cfg_store_high,

  input  logic                   odu_fs,
  input  logic                   odu_req,
  output logic [127:0]           odu_data,
  output logic                   odu_valid,
  output logic [COUNT_WIDTH-1:0] odu_count,

  output logic [6:0]             store_fill,
  output logic                   underflow,
  output logic                   overflow
);

  localparam int WORD_BITS  = 128;
  localparam int CHUNK_BITS = BLOCK_BITS - WORD_BITS;
  localparam int LAST_SHIFT = WORD_BITS - 1;

  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic restart;
  logic starting;
  logic request_starting;

  // ==========================================================================
  // Block queue
  // ==========================================================================

  logic [1:0][BLOCK_BITS-1:0] queue_data;
  logic [1:0]                 queue_valid;
  logic                       queue_write;
  logic                       queue_read;
  logic [1:0]                 queue_load;
  logic [1:0]                 queue_gated_clk;
  logic                       queue_full;
  logic                       queue_drop;
  logic                       queue_write_slot;
  logic                       queue_read_slot;

  logic [BLOCK_BITS-1:0]      current;
  logic                       current_valid;
  logic [1:0]                 current_step;
  logic                       current_done;
  logic                       current_gated_clk;

  // Two queued blocks and the one being packed cover an insertion's extra
  // block arriving between two regular blocks (three blocks in three cycles)
  assign queue_read  = queue_valid[queue_read_slot] & (!current_valid | current_done);
  assign queue_full  = queue_valid[queue_write_slot]
                     & !(queue_read & (queue_read_slot == queue_write_slot));
  assign queue_write = blk_valid & client_ok & !starting & !queue_full;
  assign queue_drop  = blk_valid & client_ok & !starting & queue_full;

  for (genvar k = 0; k < 2; k++) begin : g_queue
    assign queue_load[k] = queue_write & (queue_write_slot == 1'(k));

    fct_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[k]),
      .test_enable (scan_en),
      .gated_clk   (queue_gated_clk[k])
    );

    logic [BLOCK_BITS-1:0] entry;

    always_ff @(posedge queue_gated_clk[k]) begin
      entry <= blk_data;
    end

    assign queue_data[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      queue_valid      <= 2'b00;
      queue_write_slot <= 1'b0;
      queue_read_slot  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (queue_load[k]) begin
          queue_valid[k] <= 1'b1;
        end else if (queue_read & (queue_read_slot == 1'(k))) begin
          queue_valid[k] <= 1'b0;
        end
      end
      if (queue_write) begin
        queue_write_slot <= !queue_write_slot;
      end
      if (queue_read) begin
        queue_read_slot <= !queue_read_slot;
      end
    end
  end

  fct_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (queue_read),
    .test_enable (scan_en),
    .gated_clk   (current_gated_clk)
  );

  always_ff @(posedge current_gated_clk) begin
    current <= queue_data[queue_read_slot];
  end

  // ==========================================================================
  // Packing into store words
  // ==========================================================================

  logic [6:0]              bit_offset;
  logic                    last_offset;
  logic [WORD_BITS-1:0]    pending;
  logic [CHUNK_BITS-1:0]   chunk;
  logic [2*WORD_BITS-1:0]  chunk_placed;
  logic                    room;
  logic                    block_drop;
  logic                    pack_write;
  logic [WORD_BITS-1:0]    pack_word;
  logic                    pending_gated_clk;

  logic [6:0]              fill;
  logic                    stored_any;
  logic                    write_enable;
  logic                    read_enable;
  logic [5:0]              write_pointer;
  logic [5:0]              read_pointer;

  // The fill counts entries at the store pins. The decisions add the write
  // and the read already registered at the pins, which keeps the count off
  // their paths. With a read registered the fill is at least one.
  assign stored_any = write_enable | (read_enable ? (|fill[6:1]) : (|fill));

  // Block n after a restart starts at bit n mod 128 of a word, so it
  // completes two words, or three when it starts at bit 127. It is taken
  // when the fill, plus the write and less the read at the pins, leaves
  // room for all of them.
  always_comb begin
    case ({last_offset, write_enable, read_enable})
      3'b001:  room = fill <= 7'(STORE_ENTRIES - 1);
      3'b000,
      3'b011,
      3'b101:  room = fill <= 7'(STORE_ENTRIES - 2);
      3'b110:  room = fill <= 7'(STORE_ENTRIES - 4);
      default: room = fill <= 7'(STORE_ENTRIES - 3);
    endcase
  end

  assign chunk        = (current_step == 2'd0) ? {1'b0, current[WORD_BITS-1:0]}
                                               : current[BLOCK_BITS-1:WORD_BITS];
  assign chunk_placed = {{(2*WORD_BITS-CHUNK_BITS){1'b0}}, chunk} << bit_offset;

  assign block_drop   = current_valid & (current_step == 2'd0) & !room;
  assign pack_write   = current_valid & !block_drop;
  assign pack_word    = (current_step == 2'd2) ? pending
                                               : chunk_placed[WORD_BITS-1:0] | pending;
  // A refused block still takes its cycle, which keeps the store decisions
  // off the queue path
  assign current_done = (current_valid & (current_step == 2'd1) & !last_offset)
                      | (current_valid & (current_step == 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      current_valid <= 1'b0;
      current_step  <= 2'd0;
      bit_offset    <= 7'd0;
      last_offset   <= 1'b0;
    end else begin
      if (queue_read) begin
        current_valid <= 1'b1;
        current_step  <= 2'd0;
      end else if (current_done | block_drop) begin
        current_valid <= 1'b0;
      end else if (current_valid) begin
        current_step <= current_step + 2'd1;
      end
      if (current_valid & (current_step == 2'd1) & !last_offset) begin
        bit_offset  <= bit_offset + 7'd1;
        last_offset <= bit_offset == 7'(LAST_SHIFT - 1);
      end else if (current_valid & (current_step == 2'd2)) begin
        bit_offset  <= 7'd0;
        last_offset <= 1'b0;
      end
    end
  end

  fct_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pack_write | !rst_n | restart),
    .test_enable (scan_en),
    .gated_clk   (pending_gated_clk)
  );

  always_ff @(posedge pending_gated_clk) begin
    if (!rst_n | restart | (current_step == 2'd2)) begin
      pending <= '0;
    end else begin
      pending <= chunk_placed[2*WORD_BITS-1:WORD_BITS];
    end
  end

  // ==========================================================================
  // Elastic store
  // ==========================================================================

  logic [5:0]           write_address;
  logic [WORD_BITS-1:0] write_data;
  logic                 write_gated_clk;

  logic                 request;
  logic                 frame_start;
  logic                 read;
  logic [5:0]           read_address;
  logic [WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] store_data;
  logic                 read_gated_clk;
  logic [2:0]           answer;
  logic                 empty_request;

  // The store's read enable is the newest bit of the answer pipeline; one
  // register, so that synthesis has no duplicate to merge
  assign read_enable = answer[0];

  // Pin registers of the store
  fct_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pack_write),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_data    <= pack_word;
    write_address <= write_pointer;
  end

  // Both store halves take the same addresses, so one word is one entry
  fct_sram_tp_64x64 u_store_low (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data[63:0]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (store_data[63:0])
  );

  fct_sram_tp_64x64 u_store_high (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data[127:64]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (store_data[127:64])
  );

  // Requests are taken one cycle after the port samples them. A read and a
  // write in the same cycle never meet on one entry, because the store is
  // then neither empty nor full.
  assign read          = request & client_ok & !request_starting & stored_any;
  assign empty_request = request & client_ok & !request_starting & !stored_any;

  // A request that finds the store empty empties it and begins a start-up,
  // as a rise of client_ok does, so the stream starts again at a block
  // boundary once the data count has caught up with the client.
  assign restart = !client_ok | empty_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request     <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      request     <= odu_req;
      frame_start <= odu_fs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      write_enable  <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      fill          <= 7'd0;
    end else begin
      write_enable  <= pack_write;
      write_pointer <= write_pointer + {5'd0, pack_write};
      read_pointer  <= read_pointer + {5'd0, read};
      fill          <= fill + {6'd0, write_enable} - {6'd0, read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 6'd0;
      answer       <= 3'd0;
      underflow    <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      read_address <= read_pointer;
      answer       <= {answer[1:0], read};
      underflow    <= empty_request;
      overflow     <= block_drop | queue_drop;
    end
  end

  fct_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer[1]),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data <= store_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odu_data  <= REPLACEMENT_WORD;
      odu_valid <= 1'b0;
    end else begin
      odu_data  <= answer[2] ? read_data : REPLACEMENT_WORD;
      odu_valid <= answer[2];
    end
  end

  assign store_fill = fill;

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // F1 waits for a block, because the decoder's first blocks come about 120
  // cycles after client_ok rises and a frame without them would count low.
  // Requests are taken a cycle after they are sampled, so their copy of
  // starting falls one edge later, at the edge that queues the first block.
  localparam logic [1:0] WAIT_FIRST = 2'd0;
  localparam logic [1:0] MEASURE    = 2'd1;
  localparam logic [1:0] LEAD       = 2'd2;

  localparam logic [COUNT_WIDTH-1:0] TIMER_MAX   = '1;
  localparam logic [COUNT_WIDTH-1:0] LEAD_CYCLES = COUNT_WIDTH'(START_LEAD + 3);

  logic [1:0]             start_step;
  logic                   block_seen;
  logic [COUNT_WIDTH-1:0] frame_timer;
  logic                   discard;
  logic                   first_start;
  logic                   second_start;

  assign discard      = blk_valid & client_ok & starting;
  assign first_start  = frame_start & client_ok & starting & (start_step == WAIT_FIRST) & block_seen;
  assign second_start = frame_start & client_ok & starting & (start_step == MEASURE);

  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      request_starting <= 1'b1;
    end else begin
      request_starting <= starting;
    end
  end

  // The timer counts up from F1 and from F2 down to the edge before the
  // first carried block
  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      starting    <= 1'b1;
      start_step  <= WAIT_FIRST;
      block_seen  <= 1'b0;
      frame_timer <= '0;
    end else begin
      if (discard) begin
        block_seen <= 1'b1;
      end
      if (first_start) begin
        start_step  <= MEASURE;
        frame_timer <= COUNT_WIDTH'(1);
      end else if (second_start) begin
        start_step  <= LEAD;
        frame_timer <= (frame_timer > LEAD_CYCLES) ? frame_timer - LEAD_CYCLES : '0;
      end else if (start_step == MEASURE) begin
        if (frame_timer != TIMER_MAX) begin
          frame_timer <= frame_timer + COUNT_WIDTH'(1);
        end
      end else if (start_step == LEAD) begin
        if (frame_timer != '0) begin
          frame_timer <= frame_timer - COUNT_WIDTH'(1);
        end else begin
          starting   <= 1'b0;
          start_step <= WAIT_FIRST;
        end
      end
    end
  end

  // ==========================================================================
  // Data count
  // ==========================================================================

  localparam int WINDOW_EDGES = 128;
  localparam int WINDOW_SHIFT = 7;
  localparam int SUM_WIDTH    = COUNT_WIDTH + 12;

  logic [5:0]              fill_middle;
  logic [6:0]              discard_phase;
  logic                    discard_long;
  logic [2:0]              offered;
  logic signed [3:0]       offered_net;
  logic [COUNT_WIDTH:0]    frame_words;
  logic [COUNT_WIDTH:0]    frame_inserted;
  logic [COUNT_WIDTH:0]    frame_total;
  logic [COUNT_WIDTH:0]    inserted_total;
  logic                    frame_zero;
  logic                    frame_second;

  logic [7:0]              window_edge;
  logic                    window_open;
  logic                    window_done;
  logic signed [10:0]      window_words;
  logic signed [17:0]      window_sum;
  logic signed [17:0]      window_sum_previous;
  logic signed [17:0]      window_total;
  logic [13:0]             fill_sum;
  logic [13:0]             fill_total;

  logic signed [18:0]      tail_difference;
  logic signed [15:0]      fill_offset;
  logic signed [SUM_WIDTH-1:0] rate_part;
  logic signed [SUM_WIDTH-1:0] adjusted;
  logic signed [SUM_WIDTH-WINDOW_SHIFT-3:0] rounded;
  logic [2:0]              count_step;
  logic                    count_zero;
  logic                    count_saturated;

  // A block discarded while starting counts as the words it would have
  // completed, two or three as in the packing, so the first carried count
  // follows the client and not the start-up
  always_ff @(posedge clk) begin
    if (!rst_n | restart) begin
      discard_phase <= 7'd0;
    end else if (discard) begin
      discard_phase <= discard_phase + 7'd1;
    end
  end

  assign discard_long = discard & (discard_phase == 7'(LAST_SHIFT));

  // Words the client offered: the one written at the pins, two or three for
  // a block discarded and two for a block refused this cycle, and two for a
  // fill group deleted ahead of the store; inserted groups are taken off.
  // The count then follows the client's rate. Counting stored words alone
  // made it follow its own output while the store was full, and counting
  // them after deletion held the store at the high mark, where one codeword
  // burst overflows it. A discarded block never meets a refused one,
  // because nothing is packed while the port is starting.
  assign offered     = {1'b0, block_drop | discard, write_enable | discard_long}
                     + {1'b0, fill_deleted, 1'b0};
  assign offered_net = $signed({1'b0, offered}) - $signed({1'b0, fill_inserted, 1'b0});

  // Frame totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_middle    <= 6'd0;
      frame_words    <= '0;
      frame_inserted <= '0;
      frame_total    <= '0;
      inserted_total <= '0;
      frame_zero     <= 1'b1;
      frame_second   <= 1'b0;
    end else begin
      fill_middle <= 6'(({1'b0, cfg_store_low} + {1'b0, cfg_store_high}) >> 1);

      if (frame_start) begin
        frame_total    <= frame_words;
        inserted_total <= frame_inserted;
        frame_words    <= (COUNT_WIDTH+1)'(offered);
        frame_inserted <= {(COUNT_WIDTH-1)'(0), fill_inserted, 1'b0};
        frame_zero     <= !client_ok | (starting & (start_step == WAIT_FIRST));
        frame_second   <= second_start;
      end else begin
        if (!frame_words[COUNT_WIDTH]) begin
          frame_words <= frame_words + (COUNT_WIDTH+1)'(offered);
        end
        if (!frame_inserted[COUNT_WIDTH] && fill_inserted) begin
          frame_inserted <= frame_inserted + (COUNT_WIDTH+1)'(2);
        end
      end
    end
  end

  // Window of 128 edges from the frame start. The sum of the words offered
  // since the frame start, taken at each edge of the window, averages the
  // frame's words over 128 positions of its ends, which takes the codeword
  // bursts and the lanes' gaps out of the count. The fill is averaged over
  // the same edges.
  assign window_done  = window_open & (window_edge == 8'(WINDOW_EDGES - 1));
  assign window_total = window_sum + 18'(window_words);
  assign fill_total   = fill_sum + 14'(fill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_edge         <= '0;
      window_open         <= 1'b0;
      window_words        <= '0;
      window_sum          <= '0;
      window_sum_previous <= '0;
      fill_sum            <= '0;
    end else if (frame_start) begin
      window_edge  <= 8'd1;
      window_open  <= 1'b1;
      window_words <= 11'(offered_net);
      window_sum   <= '0;
      fill_sum     <= 14'(fill);
    end else if (window_open) begin
      window_edge  <= window_edge + 8'd1;
      window_words <= window_words + 11'(offered_net);
      window_sum   <= window_sum + 18'(window_words);
      fill_sum     <= fill_total;
      if (window_done) begin
        window_open         <= 1'b0;
        window_sum_previous <= window_total;
      end
    end
  end

  // Cn = W + (tail - previous tail)/128 + (fill sum/128 - M)/4, rounded to
  // nearest, in four steps after the window closes. The counts saturate at
  // their top bit, which the clamp reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_step      <= '0;
      tail_difference <= '0;
      fill_offset     <= '0;
      rate_part       <= '0;
      adjusted        <= '0;
      count_zero      <= 1'b1;
      count_saturated <= 1'b0;
      odu_count       <= '0;
    end else begin
      count_step <= {count_step[1:0], window_done};

      if (window_done) begin
        tail_difference <= 19'(window_total) - 19'(window_sum_previous);
        fill_offset     <= $signed({2'b00, fill_total}) - $signed({3'b000, fill_middle, 7'd0});
        count_zero      <= frame_zero;
        count_saturated <= frame_total[COUNT_WIDTH];
      end

      if (count_step[0]) begin
        rate_part <= ($signed({2'b00, frame_total, 9'd0}) - $signed({2'b00, inserted_total, 9'd0}))
                   + (SUM_WIDTH'(tail_difference) <<< 2);
        if (frame_second) begin
          fill_offset <= '0;
        end
      end

      if (count_step[1]) begin
        adjusted <= rate_part + SUM_WIDTH'(fill_offset) + SUM_WIDTH'(256);
      end

      // Up to F1 of a start-up the count covers part of a frame at most
      if (count_step[2]) begin
        if (count_zero) begin
          odu_count <= '0;
        end else if (count_saturated) begin
          odu_count <= COUNT_MAX;
        end else if (rounded < 0) begin
          odu_count <= '0;
        end else if (rounded > $signed((SUM_WIDTH-WINDOW_SHIFT-2)'(COUNT_MAX))) begin
          odu_count <= COUNT_MAX;
        end else begin
          odu_count <= rounded[COUNT_WIDTH-1:0];
        end
      end
    end
  end

  assign rounded = (SUM_WIDTH-WINDOW_SHIFT-2)'(adjusted >>> (WINDOW_SHIFT + 2));

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the reset has been seen low (design review DR-27)
  logic checks_on;
  fct_checks_arm u_checks_arm (.clk(clk), .rst_n(rst_n), .armed(checks_on));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   !(write_enable && read_enable && (write_address == read_address)));

endmodule
