// ----------------------------------------------------------------------------
// mcr_cfg_decoder.sv  Configuration packet decoder and write issue
// ----------------------------------------------------------------------------

module mcr_cfg_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,  // core_rst_n at the pin, read by the checks alone

  input  logic [7:0]       cfgf_valid,
  input  logic [7:0][31:0] cfgf_data,
  input  logic [7:0]       cfgf_last,
  output logic [7:0]       cfgf_ready,

  output logic [7:0]       cfg_wr_valid,
  output logic             cfg_wr_kind,
  output logic [7:0]       cfg_wr_index,
  output logic [1:0]       cfg_wr_word,
  output logic [31:0]      cfg_wr_data,

  output logic             idle
);

  localparam logic [1:0] OP_LIST = 2'b01;
  localparam logic [1:0] OP_EDIT = 2'b10;
  localparam int         DEPTH   = 4;

  // --------------------------------------------------------------------------
  // Spine input registers
  // --------------------------------------------------------------------------
  logic [7:0]       offer_q;
  logic [7:0]       taken_q;
  logic [7:0][31:0] data_q;
  logic             word_valid_q;
  logic             word_last_q;

  // The handshake is decided at the slice pins, so the word taken at an edge
  // is known here one cycle later, from the ready that was driven then. Its
  // valid and last flags get flops of their own, off the wide word select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q      <= '0;
      taken_q      <= '0;
      word_valid_q <= 1'b0;
      word_last_q  <= 1'b0;
    end else begin
      offer_q      <= cfgf_valid;
      taken_q      <= cfgf_valid & cfgf_ready;
      word_valid_q <= |(cfgf_valid & cfgf_ready);
      word_last_q  <= |(cfgf_valid & cfgf_ready & cfgf_last);
    end
  end

  always_ff @(posedge clk) begin
    data_q <= cfgf_data;
  end

  // --------------------------------------------------------------------------
  // Word taken this cycle
  // --------------------------------------------------------------------------
  logic        word_valid;
  logic [2:0]  word_slice;
  logic [31:0] word_data;
  logic        word_last;

  assign word_valid = word_valid_q;
  assign word_last  = word_last_q;

  always_comb begin
    word_slice = '0;
    word_data  = '0;
    for (int s = 0; s < 8; s++) begin
      if (taken_q[s]) begin
        word_slice = 3'(s);
      end
      word_data = word_data | (data_q[s] & {32{taken_q[s]}});
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant, held for a whole packet
  // --------------------------------------------------------------------------
  logic       granted_q;
  logic [2:0] next_q;
  logic [7:0] ready_q;
  logic       pick_valid;
  logic [2:0] pick_slice;

  always_comb begin
    pick_valid = 1'b0;
    pick_slice = next_q;
    for (int k = 7; k >= 0; k--) begin
      if (offer_q[next_q + 3'(k)]) begin
        pick_valid = 1'b1;
        pick_slice = next_q + 3'(k);
      end
    end
  end

  // Ready stays high in the cycle after a last word, so one more word of the
  // same slice can arrive then. It opens that slice's next packet and keeps
  // the grant, and a new slice is picked only after a cycle with ready low.
  // A slice holds its valid until the word is taken, so a grant given before
  // the first word is simply held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
      next_q    <= '0;
      ready_q   <= '0;
    end else if (word_valid) begin
      if (word_last) begin
        granted_q <= 1'b0;
        next_q    <= word_slice + 3'd1;
        ready_q   <= '0;
      end else begin
        granted_q <= 1'b1;
        ready_q   <= 8'b1 << word_slice;
      end
    end else if (!granted_q && pick_valid) begin
      granted_q <= 1'b1;
      ready_q   <= 8'b1 << pick_slice;
    end
  end

  assign cfgf_ready = ready_q;

  // --------------------------------------------------------------------------
  // Command parser
  // --------------------------------------------------------------------------
  logic       cmd_active_q;
  logic [7:0] cmd_mask_q;
  logic       cmd_kind_q;
  logic [7:0] cmd_index_q;
  logic [1:0] cmd_count_q;
  logic       cmd_commit_q;

  logic [1:0] word_op;
  logic       word_is_write;
  logic       data_final;
  logic       push;
  logic       cut;
  logic       commit_now;

  assign word_op       = word_data[23:22];
  assign word_is_write = (word_op == OP_LIST) || (word_op == OP_EDIT);
  assign data_final    = cmd_kind_q ? (cmd_count_q == 2'd3) : 1'b1;
  assign push          = word_valid && cmd_active_q && (data_final || !word_last);
  assign cut           = word_valid && cmd_active_q && !data_final && word_last;

  // An edit record is certain to complete once its third data word arrives
  // without the packet ending, so its words can leave before the fourth
  // arrives. Waiting for the fourth would miss the slice's ordering window.
  assign commit_now = push && cmd_kind_q && (cmd_count_q == 2'd2) && !word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_active_q <= 1'b0;
      cmd_commit_q <= 1'b0;
      cmd_count_q  <= '0;
    end else if (word_valid) begin
      if (!cmd_active_q) begin
        cmd_active_q <= word_is_write && !word_last;
        cmd_commit_q <= (word_op == OP_LIST);
        cmd_count_q  <= '0;
      end else begin
        cmd_count_q <= cmd_count_q + 2'd1;
        if (data_final || word_last) begin
          cmd_active_q <= 1'b0;
        end
        if (commit_now) begin
          cmd_commit_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && !cmd_active_q) begin
      cmd_mask_q  <= word_data[31:24];
      cmd_kind_q  <= (word_op == OP_EDIT);
      cmd_index_q <= word_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  // Entries before commit_ptr belong to commands that will complete. A cut
  // command's entries lie between commit_ptr and write_ptr and are dropped.
  logic [DEPTH-1:0][7:0]  entry_mask;
  logic [DEPTH-1:0]       entry_kind;
  logic [DEPTH-1:0][7:0]  entry_index;
  logic [DEPTH-1:0][1:0]  entry_word;
  logic [DEPTH-1:0][31:0] entry_data;

  logic [2:0] write_ptr_q;
  logic [2:0] commit_ptr_q;
  logic [2:0] read_ptr_q;
  logic       pop;

  assign pop = (read_ptr_q != commit_ptr_q) || (commit_now && (read_ptr_q != write_ptr_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      commit_ptr_q <= '0;
      read_ptr_q   <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end else if (cut) begin
        write_ptr_q <= commit_ptr_q;
      end
      if (push && (cmd_commit_q || commit_now)) begin
        commit_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_mask[write_ptr_q[1:0]]  <= cmd_mask_q;
      entry_kind[write_ptr_q[1:0]]  <= cmd_kind_q;
      entry_index[write_ptr_q[1:0]] <= cmd_index_q;
      entry_word[write_ptr_q[1:0]]  <= cmd_count_q;
      entry_data[write_ptr_q[1:0]]  <= word_data;
    end
  end

  // --------------------------------------------------------------------------
  // Spine output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_valid <= '0;
    end else if (pop) begin
      cfg_wr_valid <= entry_mask[read_ptr_q[1:0]];
    end else begin
      cfg_wr_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cfg_wr_kind  <= entry_kind[read_ptr_q[1:0]];
      cfg_wr_index <= entry_index[read_ptr_q[1:0]];
      cfg_wr_word  <= entry_word[read_ptr_q[1:0]];
      cfg_wr_data  <= entry_data[read_ptr_q[1:0]];
    end
  end

  assign idle = !granted_q && !cmd_active_q && !word_valid && (write_ptr_q == read_ptr_q) && (cfg_wr_valid == '0);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  logic [2:0] fill;

  assign fill = write_ptr_q - read_ptr_q;

  queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) push |-> (fill != 3'(DEPTH)));

  ready_is_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) (ready_q & (ready_q - 8'd1)) == '0);

endmodule
