// ----------------------------------------------------------------------------
// mcr_recirc_queue.sv  Recirculation queue of packet descriptors
// ----------------------------------------------------------------------------

module mcr_recirc_queue #(
  parameter int DEPTH = 24
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pin_rst_n,  // core_rst_n at the pin, read by the checks alone

  input  logic       push,
  input  logic [7:0] push_entry,
  input  logic [7:0] push_cells,
  input  logic [5:0] push_bytes,
  input  logic [7:0] push_copies,
  input  logic [7:0] push_node,

  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_entry,
  output logic [7:0] head_cells,
  output logic [5:0] head_bytes,
  output logic [7:0] head_copies,
  output logic [7:0] head_node
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [7:0]         entry_q  [DEPTH];
  logic [7:0]         cells_q  [DEPTH];
  logic [5:0]         bytes_q  [DEPTH];
  logic [7:0]         copies_q [DEPTH];
  logic [7:0]         node_q   [DEPTH];
  logic [PTR_W-1:0]   write_q;
  logic [PTR_W-1:0]   read_q;
  logic [COUNT_W-1:0] count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q]  <= push_entry;
      cells_q[write_q]  <= push_cells;
      bytes_q[write_q]  <= push_bytes;
      copies_q[write_q] <= push_copies;
      node_q[write_q]   <= push_node;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= (write_q == PTR_W'(DEPTH - 1)) ? '0 : write_q + PTR_W'(1);
      end
      if (pop) begin
        read_q <= (read_q == PTR_W'(DEPTH - 1)) ? '0 : read_q + PTR_W'(1);
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_valid = count_q != '0;

  // Head select, written out so that no read falls past the last entry
  always_comb begin
    head_entry  = 8'd0;
    head_cells  = 8'd0;
    head_bytes  = 6'd0;
    head_copies = 8'd0;
    head_node   = 8'd0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_q == PTR_W'(slot)) begin
        head_entry  = entry_q[slot];
        head_cells  = cells_q[slot];
        head_bytes  = bytes_q[slot];
        head_copies = copies_q[slot];
        head_node   = node_q[slot];
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) push |-> count_q != COUNT_W'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) pop |-> head_valid);

endmodule
