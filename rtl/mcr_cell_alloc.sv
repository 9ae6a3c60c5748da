// ----------------------------------------------------------------------------
// mcr_cell_alloc.sv  Cell buffer free map and link table
// ----------------------------------------------------------------------------

module mcr_cell_alloc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pin_rst_n,  // core_rst_n at the pin, read by the checks alone

  // allocation by the ingress writer
  input  logic       alloc_request,
  input  logic       alloc,
  input  logic       alloc_link,
  input  logic [7:0] alloc_prev,
  input  logic       commit,
  input  logic       drop,
  output logic [7:0] free_entry,
  output logic       free_valid,
  output logic       free_after_request,

  // release and link lookup by the copy reader
  input  logic       release_valid,
  input  logic [7:0] release_entry,
  input  logic [7:0] link_entry,
  output logic [7:0] link_next,

  output logic       all_free
);

  logic [255:0] free_map_q;
  logic [255:0] open_map_q;
  logic         drop_q;
  logic [7:0]   link_q [256];
  logic [15:0]  group_free_q;
  logic [3:0]   group_low_q [16];

  logic [255:0] base_map;
  logic [255:0] free_map_next;
  logic [15:0]  group_free_next;
  logic [3:0]   group_low_next [16];
  logic [15:0]  keep_bits [16];
  logic [15:0]  take_bits [16];
  logic [255:0] entry_onehot;
  logic [255:0] alloc_onehot;
  logic [255:0] release_onehot;
  logic [3:0]   free_group;
  logic [15:0]  group_more;
  logic         other_group_free;

  function automatic logic [1:0] lowest_of_4(input logic [3:0] bits);
    if (bits[0]) begin
      lowest_of_4 = 2'd0;
    end else if (bits[1]) begin
      lowest_of_4 = 2'd1;
    end else if (bits[2]) begin
      lowest_of_4 = 2'd2;
    end else begin
      lowest_of_4 = 2'd3;
    end
  endfunction

  // Two levels of four, so that the search stays shallow
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] quad_low [4];
    logic [1:0] quad_select;
    for (int quad = 0; quad < 4; quad++) begin
      quad_any[quad] = |bits[4*quad +: 4];
      quad_low[quad] = lowest_of_4(bits[4*quad +: 4]);
    end
    quad_select  = lowest_of_4(quad_any);
    lowest_of_16 = {quad_select, quad_low[quad_select]};
  endfunction

  // Lowest free entry
  // Each group of 16 entries keeps its free flag and its lowest free entry
  // in registers, taken from the next free map, so the search in the cycle
  // of use is only a 16-way select and includes the last cycle's changes.
  assign free_group = lowest_of_16(group_free_q);
  assign free_entry = {free_group, group_low_q[free_group]};
  assign free_valid = |group_free_q;

  assign entry_onehot   = 256'd1 << free_entry;
  assign alloc_onehot   = alloc ? entry_onehot : 256'd0;
  assign release_onehot = release_valid ? (256'd1 << release_entry) : 256'd0;

  // Free map and open packet map
  // The open map holds the entries of the packet being written, so that a
  // dropped packet is freed at once, one cycle after the drop. No entry is
  // taken in the cycle of a drop, so the open map is still whole then.
  assign base_map      = free_map_q | release_onehot | (drop_q ? open_map_q : 256'd0);
  assign free_map_next = base_map & ~alloc_onehot;

  // Each group's next flag and lowest entry are found both with and without
  // its present lowest entry, and the allocation picks one only at the end.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      keep_bits[group] = base_map[16*group +: 16];
      take_bits[group] = keep_bits[group] & ~(16'd1 << group_low_q[group]);
      if (alloc && free_group == 4'(group)) begin
        group_free_next[group] = |take_bits[group];
        group_low_next[group]  = lowest_of_16(take_bits[group]);
      end else begin
        group_free_next[group] = |keep_bits[group];
        group_low_next[group]  = lowest_of_16(keep_bits[group]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map_q   <= '1;
      group_free_q <= '1;
      open_map_q   <= '0;
      drop_q       <= 1'b0;
      for (int group = 0; group < 16; group++) begin
        group_low_q[group] <= 4'd0;
      end
    end else begin
      free_map_q   <= free_map_next;
      group_free_q <= group_free_next;
      drop_q       <= drop;
      for (int group = 0; group < 16; group++) begin
        group_low_q[group] <= group_low_next[group];
      end
      if (commit) begin
        open_map_q <= '0;
      end else if (drop_q) begin
        open_map_q <= alloc_onehot;
      end else begin
        open_map_q <= open_map_q | alloc_onehot;
      end
    end
  end

  // Free entry after this cycle even if the request is granted, without
  // waiting for the grant and without counting this cycle's releases
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_more[group] = |(free_map_q[16*group +: 16] & ~(16'd1 << group_low_q[group]));
    end
  end

  assign other_group_free   = |(group_free_q & ~(16'd1 << free_group));
  assign free_after_request = alloc_request ? (other_group_free | group_more[free_group]) : free_valid;

  // Link table
  always_ff @(posedge clk) begin
    if (alloc && alloc_link) begin
      link_q[alloc_prev] <= free_entry;
    end
  end

  assign link_next = link_q[link_entry];
  assign all_free  = &free_map_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) alloc |-> free_valid && free_map_q[free_entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) release_valid |-> !free_map_q[release_entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) drop |-> !alloc);

endmodule
