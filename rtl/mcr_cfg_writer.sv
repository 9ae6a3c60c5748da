// ----------------------------------------------------------------------------
// mcr_cfg_writer.sv  List node and edit record writer
// ----------------------------------------------------------------------------

module mcr_cfg_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,  // core_rst_n at the pin, read by the checks alone

  // configuration words from the top
  input  logic         cfg_wr_valid,
  input  logic         cfg_wr_kind,
  input  logic [7:0]   cfg_wr_index,
  input  logic [1:0]   cfg_wr_word,
  input  logic [31:0]  cfg_wr_data,

  // reads that the writes pre-empt
  input  logic         list_read,
  input  logic [7:0]   list_read_addr,
  output logic         list_busy,
  input  logic         edit_read,
  input  logic [7:0]   edit_read_addr,
  output logic         edit_busy,

  // list memory port
  output logic         list_ce,
  output logic         list_we,
  output logic [7:0]   list_addr,
  output logic [31:0]  list_wd,

  // edit memory port, both halves
  output logic         edit_ce,
  output logic         edit_we,
  output logic [7:0]   edit_addr,
  output logic [127:0] edit_wd,

  output logic         idle
);

  logic        valid_q;
  logic        kind_q;
  logic [7:0]  index_q;
  logic [1:0]  word_q;
  logic [31:0] data_q;

  logic [1:0]  gather_count_q;
  logic [7:0]  gather_index_q;
  logic [95:0] gather_data_q;
  logic        edit_word;
  logic        in_order;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_wr_valid) begin
      kind_q  <= cfg_wr_kind;
      index_q <= cfg_wr_index;
      word_q  <= cfg_wr_word;
      data_q  <= cfg_wr_data;
    end
  end

  // Record gather
  // Words 0 to 2 of an edit record wait here, and word 3 writes all four in
  // one cycle. A word out of order abandons the record.
  assign edit_word = valid_q & kind_q;
  assign in_order  = (word_q == gather_count_q) & (index_q == gather_index_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count_q <= 2'd0;
    end else if (edit_word) begin
      if (word_q == 2'd0) begin
        gather_count_q <= 2'd1;
      end else if (in_order && word_q != 2'd3) begin
        gather_count_q <= gather_count_q + 2'd1;
      end else begin
        gather_count_q <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edit_word) begin
      if (word_q == 2'd0) begin
        gather_index_q      <= index_q;
        gather_data_q[31:0] <= data_q;
      end
      if (word_q == 2'd1) begin
        gather_data_q[63:32] <= data_q;
      end
      if (word_q == 2'd2) begin
        gather_data_q[95:64] <= data_q;
      end
    end
  end

  // Writes take the memory from the reads
  assign list_busy = valid_q & ~kind_q & (word_q == 2'd0);
  assign edit_busy = edit_word & (word_q == 2'd3) & in_order;

  assign list_ce   = list_busy | list_read;
  assign list_we   = list_busy;
  assign list_addr = list_busy ? index_q : list_read_addr;
  assign list_wd   = data_q;

  assign edit_ce   = edit_busy | edit_read;
  assign edit_we   = edit_busy;
  assign edit_addr = edit_busy ? index_q : edit_read_addr;
  assign edit_wd   = {data_q, gather_data_q};

  assign idle = ~valid_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) !(list_busy && list_read));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) !(edit_busy && edit_read));

endmodule
