// ----------------------------------------------------------------------------
// mcr_ingress.sv  Ingress writer and configuration forwarder
// ----------------------------------------------------------------------------

module mcr_ingress #(
  parameter int MAX_CELLS = 144,
  parameter int NEW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,  // core_rst_n at the pin, read by the checks alone
  input  logic         scan_en,

  // ingress stream
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [511:0] ing_data,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [5:0]   ing_bytes,
  input  logic         ing_cfg,
  input  logic [7:0]   ing_head,
  input  logic [7:0]   ing_copies,

  input  logic         quiesce,

  // cell buffer write
  output logic         write_req,
  input  logic         write_grant,
  output logic [511:0] write_data,

  // cell allocator
  input  logic [7:0]   free_entry,
  input  logic         free_valid,
  input  logic         free_after_request,
  output logic         alloc_link,
  output logic [7:0]   alloc_prev,
  output logic         commit,
  output logic         drop,

  // new-packet queue
  output logic         new_valid,
  output logic [7:0]   new_entry,
  output logic [7:0]   new_cells,
  output logic [5:0]   new_bytes,
  output logic [7:0]   new_copies,
  output logic [7:0]   new_node,
  input  logic         new_pop,

  // configuration forward
  output logic         cfgf_valid,
  input  logic         cfgf_ready,
  output logic [31:0]  cfgf_data,
  output logic         cfgf_last,

  output logic         event_stored,
  output logic         event_long,
  output logic         event_zero,
  output logic         event_config,
  output logic         event_stray,
  output logic         idle
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_DATA   = 2'd1;
  localparam logic [1:0] STATE_CONFIG = 2'd2;
  localparam logic [1:0] STATE_SKIP   = 2'd3;

  // Cycles after the last configuration word is taken before a sop is
  // taken. The top sends a word's writes within three cycles, and they reach
  // the memories two cycles later.
  localparam logic [3:0] HOLDOFF = 4'd8;

  localparam int NEW_PTR_W   = $clog2(NEW_DEPTH);
  localparam int NEW_COUNT_W = $clog2(NEW_DEPTH + 1);

  // ==========================================================================
  // Input and skid registers
  // ==========================================================================
  logic         ready_q;
  logic         in_open_q;

  logic         a_valid_q;
  logic [511:0] a_data_q;
  logic         a_sop_q;
  logic         a_eop_q;
  logic [5:0]   a_bytes_q;
  logic         a_cfg_q;
  logic [7:0]   a_head_q;
  logic [7:0]   a_copies_q;
  logic         a_zero_q;

  logic         s_valid_q;
  logic [511:0] s_data_q;
  logic         s_sop_q;
  logic         s_eop_q;
  logic [5:0]   s_bytes_q;
  logic         s_cfg_q;
  logic [7:0]   s_head_q;
  logic [7:0]   s_copies_q;
  logic         s_zero_q;

  logic         accept;
  logic         a_consume;
  logic         a_free;
  logic         a_clk;
  logic         s_clk;
  logic         a_data_enable;
  logic         s_data_enable;
  logic         s_valid_worst;
  logic         in_open_next;

  assign accept = ing_valid & ready_q;
  assign a_free = ~a_valid_q | a_consume;

  // The data registers load whenever a cell may arrive, so that their gates
  // never wait on ing_valid. The skid register is empty whenever ing_ready
  // is high, so it may load then even when the cell goes straight on.
  assign a_data_enable = a_free & (s_valid_q | ready_q);
  assign s_data_enable = ready_q;

  mcr_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_data_enable),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  mcr_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (s_data_enable),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data_q <= s_valid_q ? s_data_q : ing_data;
  end

  always_ff @(posedge s_clk) begin
    s_data_q <= ing_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q  <= 1'b0;
      a_sop_q    <= 1'b0;
      a_eop_q    <= 1'b0;
      a_bytes_q  <= 6'd0;
      a_cfg_q    <= 1'b0;
      a_head_q   <= 8'd0;
      a_copies_q <= 8'd0;
      a_zero_q   <= 1'b0;
    end else if (a_free) begin
      a_valid_q  <= s_valid_q | accept;
      a_sop_q    <= s_valid_q ? s_sop_q : ing_sop;
      a_eop_q    <= s_valid_q ? s_eop_q : ing_eop;
      a_bytes_q  <= s_valid_q ? s_bytes_q : ing_bytes;
      a_cfg_q    <= s_valid_q ? s_cfg_q : ing_cfg;
      a_head_q   <= s_valid_q ? s_head_q : ing_head;
      a_copies_q <= s_valid_q ? s_copies_q : ing_copies;
      a_zero_q   <= s_valid_q ? s_zero_q : ing_copies == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid_q  <= 1'b0;
      s_sop_q    <= 1'b0;
      s_eop_q    <= 1'b0;
      s_bytes_q  <= 6'd0;
      s_cfg_q    <= 1'b0;
      s_head_q   <= 8'd0;
      s_copies_q <= 8'd0;
      s_zero_q   <= 1'b0;
    end else begin
      s_valid_q <= ~a_free & (s_valid_q | accept);
      if (s_data_enable) begin
        s_sop_q    <= ing_sop;
        s_eop_q    <= ing_eop;
        s_bytes_q  <= ing_bytes;
        s_cfg_q    <= ing_cfg;
        s_head_q   <= ing_head;
        s_copies_q <= ing_copies;
        s_zero_q   <= ing_copies == 8'd0;
      end
    end
  end

  assign write_data = a_data_q;

  // Packet open at the port, for quiesce
  assign in_open_next = accept ? (ing_sop ? ~ing_eop : in_open_q & ~ing_eop) : in_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_open_q <= 1'b0;
    end else begin
      in_open_q <= in_open_next;
    end
  end

  // ==========================================================================
  // Cell classification
  // ==========================================================================
  logic [1:0]  state_q;
  logic [7:0]  cells_q;
  logic        cells_full_q;
  logic [7:0]  head_q;
  logic [7:0]  prev_q;
  logic [7:0]  copies_q;
  logic [7:0]  node_q;
  logic [3:0]  holdoff_q;
  logic [3:0]  holdoff_next;
  logic        sop_hold;
  logic        a_go;
  logic        act_write;
  logic        act_config;
  logic        act_drop;
  logic        packet_ends;
  logic        abort;
  logic        long_drop;
  logic [1:0]  start_state;
  logic [NEW_COUNT_W-1:0] new_count_q;
  logic        new_room_q;

  logic        cfgf_valid_q;
  logic [31:0] cfgf_data_q;
  logic        cfgf_last_q;
  logic        spare_valid_q;
  logic [31:0] spare_data_q;
  logic        spare_last_q;
  logic        cfgf_take;
  logic        cfgf_done_last;
  logic        last_pending;
  logic        last_pending_next;
  logic [3:0]  word_q;
  logic [3:0]  word_final_index;
  logic        word_final;
  logic        word_wait;
  logic        word_load;
  logic        word_last;

  // A sop waits while the last configuration word is unsent or its writes
  // may still be on their way to the memories.
  assign last_pending = (cfgf_valid_q & cfgf_last_q) | (spare_valid_q & spare_last_q);
  assign sop_hold     = (holdoff_q != 4'd0) | last_pending;
  assign a_go         = a_valid_q & ~(a_sop_q & sop_hold);

  always_comb begin
    act_write  = 1'b0;
    act_config = 1'b0;
    act_drop   = 1'b0;
    if (a_sop_q) begin
      if (a_cfg_q) begin
        act_config = 1'b1;
      end else if (a_zero_q) begin
        act_drop = 1'b1;
      end else begin
        act_write = 1'b1;
      end
    end else begin
      case (state_q)
        STATE_DATA: begin
          if (cells_full_q) begin
            act_drop = 1'b1;
          end else begin
            act_write = 1'b1;
          end
        end
        STATE_CONFIG: begin
          act_config = 1'b1;
        end
        default: begin
          act_drop = 1'b1;
        end
      endcase
    end
  end

  // A sop that ends an open packet is written a cycle later, so that no
  // entry is taken in the cycle of the drop.
  assign write_req = a_go & act_write & ~abort & free_valid & (~a_eop_q | new_room_q);

  // ==========================================================================
  // Configuration forward
  // ==========================================================================
  // The last word of a cell without eop waits for the next cell, because
  // only a sop there makes it the last word of the packet.
  assign word_final_index = (a_eop_q && a_bytes_q != 6'd0) ? 4'((a_bytes_q - 6'd1) >> 2) : 4'd15;
  assign word_final       = word_q == word_final_index;
  assign word_wait        = word_final & ~a_eop_q & ~s_valid_q;
  assign word_load        = a_go & act_config & ~spare_valid_q & ~word_wait;
  assign word_last        = word_final & (a_eop_q | s_sop_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= 4'd0;
    end else if (word_load) begin
      word_q <= word_final ? 4'd0 : word_q + 4'd1;
    end
  end

  // Two-word output queue
  // Words are loaded while the second place is free, so cfgf_ready reaches
  // only this queue and not the ingress logic.
  assign cfgf_take      = cfgf_valid_q & cfgf_ready;
  assign cfgf_done_last = cfgf_take & cfgf_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfgf_valid_q  <= 1'b0;
      cfgf_last_q   <= 1'b0;
      spare_valid_q <= 1'b0;
      spare_last_q  <= 1'b0;
    end else if (!cfgf_valid_q || cfgf_take) begin
      cfgf_valid_q  <= spare_valid_q | word_load;
      cfgf_last_q   <= spare_valid_q ? spare_last_q : word_load & word_last;
      spare_valid_q <= 1'b0;
      spare_last_q  <= 1'b0;
    end else if (word_load) begin
      spare_valid_q <= 1'b1;
      spare_last_q  <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfgf_valid_q || cfgf_take) begin
      cfgf_data_q <= spare_valid_q ? spare_data_q : a_data_q[32*word_q +: 32];
    end
    if (word_load) begin
      spare_data_q <= a_data_q[32*word_q +: 32];
    end
  end

  assign cfgf_valid = cfgf_valid_q;
  assign cfgf_data  = cfgf_data_q;
  assign cfgf_last  = cfgf_last_q;

  assign last_pending_next = last_pending & ~cfgf_done_last | (word_load & word_last);

  // Hold-off after a configuration packet
  always_comb begin
    if (cfgf_done_last) begin
      holdoff_next = HOLDOFF;
    end else if (holdoff_q != 4'd0) begin
      holdoff_next = holdoff_q - 4'd1;
    end else begin
      holdoff_next = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= 4'd0;
    end else begin
      holdoff_q <= holdoff_next;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================
  assign a_consume = (act_write & write_grant)
                   | (act_drop & a_go)
                   | (act_config & word_load & word_final);

  assign packet_ends = act_config ? word_last : a_eop_q;

  always_comb begin
    if (a_cfg_q) begin
      start_state = STATE_CONFIG;
    end else if (a_zero_q) begin
      start_state = STATE_SKIP;
    end else begin
      start_state = STATE_DATA;
    end
  end

  // A sop ends the open packet as soon as it reaches the input register,
  // whether or not it can be taken in that cycle.
  assign abort     = a_valid_q & a_sop_q & (state_q != STATE_IDLE);
  assign long_drop = a_valid_q & ~a_sop_q & a_eop_q & (state_q == STATE_DATA) & cells_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else if (a_consume) begin
      if (packet_ends) begin
        state_q <= STATE_IDLE;
      end else if (a_sop_q) begin
        state_q <= start_state;
      end
    end else if (abort) begin
      state_q <= STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_q      <= 8'd0;
      cells_full_q <= 1'b0;
      head_q       <= 8'd0;
      prev_q       <= 8'd0;
      copies_q     <= 8'd0;
      node_q       <= 8'd0;
    end else if (write_grant) begin
      prev_q <= free_entry;
      if (a_sop_q) begin
        cells_q      <= 8'd1;
        cells_full_q <= MAX_CELLS == 1;
        head_q       <= free_entry;
        copies_q     <= a_copies_q;
        node_q       <= a_head_q;
      end else begin
        cells_q      <= cells_q + 8'd1;
        cells_full_q <= cells_q == 8'(MAX_CELLS - 1);
      end
    end
  end

  assign alloc_link = ~a_sop_q;
  assign alloc_prev = prev_q;
  assign commit     = write_grant & a_eop_q;
  assign drop       = (abort & (state_q == STATE_DATA)) | long_drop;

  // Events
  assign event_stored = commit;
  assign event_long   = long_drop;
  assign event_zero   = a_consume & a_sop_q & ~a_cfg_q & a_zero_q;
  assign event_config = cfgf_done_last;
  assign event_stray  = abort
                      | (a_consume & ~a_sop_q & (state_q == STATE_IDLE))
                      | (a_consume & act_config & ~a_eop_q & word_last);

  // ==========================================================================
  // New-packet queue
  // ==========================================================================
  logic [7:0]             queue_entry  [NEW_DEPTH];
  logic [7:0]             queue_cells  [NEW_DEPTH];
  logic [5:0]             queue_bytes  [NEW_DEPTH];
  logic [7:0]             queue_copies [NEW_DEPTH];
  logic [7:0]             queue_node   [NEW_DEPTH];
  logic [NEW_PTR_W-1:0]   queue_write_q;
  logic [NEW_PTR_W-1:0]   queue_read_q;
  logic [NEW_COUNT_W-1:0] new_count_next;

  logic                   push_q;
  logic [7:0]             push_entry_q;
  logic [7:0]             push_cells_q;
  logic [5:0]             push_bytes_q;
  logic [7:0]             push_copies_q;
  logic [7:0]             push_node_q;

  // The descriptor is registered before it enters the queue, a cycle after
  // the packet's last cell is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      push_entry_q  <= a_sop_q ? free_entry : head_q;
      push_cells_q  <= a_sop_q ? 8'd1 : cells_q + 8'd1;
      push_bytes_q  <= a_bytes_q;
      push_copies_q <= a_sop_q ? a_copies_q : copies_q;
      push_node_q   <= a_sop_q ? a_head_q : node_q;
    end
  end

  always_ff @(posedge clk) begin
    if (push_q) begin
      queue_entry[queue_write_q]  <= push_entry_q;
      queue_cells[queue_write_q]  <= push_cells_q;
      queue_bytes[queue_write_q]  <= push_bytes_q;
      queue_copies[queue_write_q] <= push_copies_q;
      queue_node[queue_write_q]   <= push_node_q;
    end
  end

  assign new_count_next = new_count_q + NEW_COUNT_W'(push_q) - NEW_COUNT_W'(new_pop);

  // Room for one more descriptor, counting the one registered for the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_room_q <= 1'b0;
    end else if (commit) begin
      new_room_q <= (new_count_next + NEW_COUNT_W'(1)) < NEW_COUNT_W'(NEW_DEPTH);
    end else begin
      new_room_q <= new_count_next < NEW_COUNT_W'(NEW_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      new_count_q   <= '0;
    end else begin
      if (push_q) begin
        queue_write_q <= queue_write_q + NEW_PTR_W'(1);
      end
      if (new_pop) begin
        queue_read_q <= queue_read_q + NEW_PTR_W'(1);
      end
      new_count_q <= new_count_next;
    end
  end

  assign new_valid  = new_count_q != '0;
  assign new_entry  = queue_entry[queue_read_q];
  assign new_cells  = queue_cells[queue_read_q];
  assign new_bytes  = queue_bytes[queue_read_q];
  assign new_copies = queue_copies[queue_read_q];
  assign new_node   = queue_node[queue_read_q];

  // ==========================================================================
  // Ready
  // ==========================================================================
  // ing_ready is registered and assumes that a cell arrives whenever it is
  // high, so it never waits on ing_valid.
  assign s_valid_worst = ~a_free & (s_valid_q | ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~s_valid_worst
               & free_after_request
               & ((new_count_next + NEW_COUNT_W'(a_valid_q & a_eop_q)) < NEW_COUNT_W'(NEW_DEPTH))
               & ~(quiesce & ~in_open_next)
               & (holdoff_next == 4'd0)
               & ~last_pending_next;
    end
  end

  assign ing_ready = ready_q;

  assign idle = ~a_valid_q
              & ~s_valid_q
              & ~in_open_q
              & (state_q == STATE_IDLE)
              & ~cfgf_valid_q
              & ~spare_valid_q
              & (holdoff_q == 4'd0)
              & ~push_q
              & (new_count_q == '0);

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) accept && !a_free |-> !s_valid_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) commit |-> new_room_q);

endmodule
