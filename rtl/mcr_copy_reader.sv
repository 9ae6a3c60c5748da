// ----------------------------------------------------------------------------
// mcr_copy_reader.sv  Copy job queue, edit prefetch and body reads
// ----------------------------------------------------------------------------

module mcr_copy_reader #(
  parameter int JOB_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,  // core_rst_n at the pin, read by the checks alone
  input  logic         scan_en,

  // copy jobs
  input  logic         job_push,
  input  logic [7:0]   job_entry,
  input  logic [7:0]   job_cells,
  input  logic [5:0]   job_bytes,
  input  logic [7:0]   job_port,
  input  logic [7:0]   job_edit,
  input  logic         job_last,
  output logic         job_pop,

  // edit record read
  input  logic         edit_busy,
  output logic         edit_read,
  output logic [7:0]   edit_addr,
  input  logic [127:0] edit_data,

  // cell buffer read
  output logic         read_req,
  output logic [7:0]   read_entry,
  input  logic         read_grant,
  input  logic [7:0]   link_next,
  output logic         release_valid,
  output logic [7:0]   release_entry,

  // output credits
  input  logic         credit_ok,
  output logic         credit_take,

  // issued slot, one cycle before the cell data
  output logic         slot_valid,
  output logic         slot_body,
  output logic         slot_first,
  output logic         slot_eop,
  output logic [5:0]   slot_bytes,
  output logic [7:0]   slot_port,
  output logic [3:0]   slot_offset,
  output logic [111:0] slot_encap,

  output logic         idle
);

  localparam int JOB_PTR_W   = $clog2(JOB_DEPTH);
  localparam int JOB_COUNT_W = $clog2(JOB_DEPTH + 1);
  localparam logic [3:0] MAX_LENGTH = 4'd14;

  // ==========================================================================
  // Copy job queue
  // ==========================================================================
  logic [7:0]             queue_entry [JOB_DEPTH];
  logic [7:0]             queue_cells [JOB_DEPTH];
  logic [5:0]             queue_bytes [JOB_DEPTH];
  logic [7:0]             queue_port  [JOB_DEPTH];
  logic [7:0]             queue_edit  [JOB_DEPTH];
  logic                   queue_last  [JOB_DEPTH];
  logic [JOB_PTR_W-1:0]   queue_write_q;
  logic [JOB_PTR_W-1:0]   queue_read_q;
  logic [JOB_COUNT_W-1:0] queue_count_q;

  always_ff @(posedge clk) begin
    if (job_push) begin
      queue_entry[queue_write_q] <= job_entry;
      queue_cells[queue_write_q] <= job_cells;
      queue_bytes[queue_write_q] <= job_bytes;
      queue_port[queue_write_q]  <= job_port;
      queue_edit[queue_write_q]  <= job_edit;
      queue_last[queue_write_q]  <= job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (job_push) begin
        queue_write_q <= (queue_write_q == JOB_PTR_W'(JOB_DEPTH - 1)) ? '0 : queue_write_q + JOB_PTR_W'(1);
      end
      if (job_pop) begin
        queue_read_q <= (queue_read_q == JOB_PTR_W'(JOB_DEPTH - 1)) ? '0 : queue_read_q + JOB_PTR_W'(1);
      end
      if (job_push && !job_pop) begin
        queue_count_q <= queue_count_q + JOB_COUNT_W'(1);
      end else if (!job_push && job_pop) begin
        queue_count_q <= queue_count_q - JOB_COUNT_W'(1);
      end
    end
  end

  // ==========================================================================
  // Edit record prefetch
  // ==========================================================================
  // A job leaves the queue with its record read, and the record lands in the
  // next-copy slots in the cycle it arrives. Two slots let one copy start
  // every cycle while the read of a third is in flight.
  logic         fetch_valid_q;
  logic [7:0]   fetch_entry_q;
  logic [7:0]   fetch_cells_q;
  logic [5:0]   fetch_bytes_q;
  logic [7:0]   fetch_port_q;
  logic         fetch_last_q;

  logic         next_valid_q;
  logic [7:0]   next_entry_q;
  logic [7:0]   next_cells_q;
  logic [5:0]   next_bytes_q;
  logic [7:0]   next_port_q;
  logic         next_last_q;
  logic [3:0]   next_length_q;
  logic [111:0] next_encap_q;

  logic         later_valid_q;
  logic [7:0]   later_entry_q;
  logic [7:0]   later_cells_q;
  logic [5:0]   later_bytes_q;
  logic [7:0]   later_port_q;
  logic         later_last_q;
  logic [3:0]   later_length_q;
  logic [111:0] later_encap_q;

  logic         next_pop;
  logic         next_take;
  logic [2:0]   next_demand;

  assign next_demand = 3'(next_valid_q) + 3'(later_valid_q) + 3'(fetch_valid_q) + 3'd1 - 3'(next_pop);
  assign job_pop     = (queue_count_q != '0) & ~edit_busy & (next_demand <= 3'd2);
  assign edit_read   = job_pop;
  assign edit_addr   = queue_edit[queue_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= job_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      fetch_entry_q <= queue_entry[queue_read_q];
      fetch_cells_q <= queue_cells[queue_read_q];
      fetch_bytes_q <= queue_bytes[queue_read_q];
      fetch_port_q  <= queue_port[queue_read_q];
      fetch_last_q  <= queue_last[queue_read_q];
    end
  end

  // Next-copy slots
  // The first slot is loaded from the second, or from the arriving record
  // when the second is empty.
  assign next_take = ~next_valid_q | next_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q  <= 1'b0;
      later_valid_q <= 1'b0;
    end else if (next_take) begin
      next_valid_q  <= later_valid_q | fetch_valid_q;
      later_valid_q <= later_valid_q & fetch_valid_q;
    end else begin
      later_valid_q <= later_valid_q | fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      if (later_valid_q) begin
        next_entry_q  <= later_entry_q;
        next_cells_q  <= later_cells_q;
        next_bytes_q  <= later_bytes_q;
        next_port_q   <= later_port_q;
        next_last_q   <= later_last_q;
        next_length_q <= later_length_q;
        next_encap_q  <= later_encap_q;
      end else if (fetch_valid_q) begin
        next_entry_q  <= fetch_entry_q;
        next_cells_q  <= fetch_cells_q;
        next_bytes_q  <= fetch_bytes_q;
        next_port_q   <= fetch_port_q;
        next_last_q   <= fetch_last_q;
        next_length_q <= edit_data[115:112];
        next_encap_q  <= edit_data[111:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid_q && (!next_take || later_valid_q)) begin
      later_entry_q  <= fetch_entry_q;
      later_cells_q  <= fetch_cells_q;
      later_bytes_q  <= fetch_bytes_q;
      later_port_q   <= fetch_port_q;
      later_last_q   <= fetch_last_q;
      later_length_q <= edit_data[115:112];
      later_encap_q  <= edit_data[111:0];
    end
  end

  // Record fields of the next copy
  // The encapsulation is placed at the top of the 14-byte carry, where the
  // header editor expects the previous cell's last bytes.
  logic [3:0]   next_length;
  logic [3:0]   next_offset;
  logic [111:0] next_encap;
  logic [6:0]   body_bytes;
  logic [6:0]   copy_bytes;
  logic [5:0]   next_copy_bytes;
  logic         next_extra;

  assign next_length     = (next_length_q > MAX_LENGTH) ? MAX_LENGTH : next_length_q;
  assign next_offset     = MAX_LENGTH - next_length;
  assign next_encap      = next_encap_q << (8 * next_offset);
  assign body_bytes      = (next_bytes_q == 6'd0) ? 7'd64 : {1'b0, next_bytes_q};
  assign copy_bytes      = body_bytes + {3'd0, next_length};
  assign next_copy_bytes = copy_bytes[5:0];
  assign next_extra      = copy_bytes > 7'd64;

  // ==========================================================================
  // Body reads
  // ==========================================================================
  // The first read of a copy issues from the next-copy slot, the rest from
  // the current copy, which follows the links. The address of the coming
  // read is kept in a register of its own, so that the link lookup starts
  // from a flop.
  logic       copy_valid_q;
  logic [7:0] copy_left_q;
  logic       copy_extra_q;
  logic [7:0] copy_port_q;
  logic [3:0] copy_offset_q;
  logic [5:0] copy_bytes_q;
  logic       copy_last_q;
  logic [7:0] issue_entry_q;

  logic       reads_left;
  logic       extra_issue;
  logic       from_next;
  logic       more_reads;
  logic [7:0] head_entry_next;

  assign reads_left  = copy_left_q != 8'd0;
  assign from_next   = ~copy_valid_q;

  assign read_req    = credit_ok & (copy_valid_q ? reads_left : next_valid_q);
  assign read_entry  = issue_entry_q;
  assign extra_issue = credit_ok & copy_valid_q & ~reads_left;
  assign credit_take = read_grant | extra_issue;
  assign next_pop    = read_grant & from_next;

  // The last copy's read of a cell frees it.
  assign release_valid = read_grant & (from_next ? next_last_q : copy_last_q);
  assign release_entry = issue_entry_q;

  // Whether the copy has reads after this cycle
  always_comb begin
    if (!read_grant) begin
      more_reads = copy_valid_q & reads_left;
    end else if (from_next) begin
      more_reads = next_cells_q != 8'd1;
    end else begin
      more_reads = copy_left_q != 8'd1;
    end
  end

  always_comb begin
    if (!next_take) begin
      head_entry_next = next_entry_q;
    end else if (later_valid_q) begin
      head_entry_next = later_entry_q;
    end else begin
      head_entry_next = fetch_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_entry_q <= 8'd0;
    end else if (!more_reads) begin
      issue_entry_q <= head_entry_next;
    end else if (read_grant) begin
      issue_entry_q <= link_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_q <= 1'b0;
    end else if (read_grant) begin
      if (from_next) begin
        copy_valid_q <= (next_cells_q != 8'd1) | next_extra;
      end else if (copy_left_q == 8'd1 && !copy_extra_q) begin
        copy_valid_q <= 1'b0;
      end
    end else if (extra_issue) begin
      copy_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_left_q   <= 8'd0;
      copy_extra_q  <= 1'b0;
      copy_port_q   <= 8'd0;
      copy_offset_q <= 4'd0;
      copy_bytes_q  <= 6'd0;
      copy_last_q   <= 1'b0;
    end else if (read_grant) begin
      if (from_next) begin
        copy_left_q   <= next_cells_q - 8'd1;
        copy_extra_q  <= next_extra;
        copy_port_q   <= next_port_q;
        copy_offset_q <= next_offset;
        copy_bytes_q  <= next_copy_bytes;
        copy_last_q   <= next_last_q;
      end else begin
        copy_left_q <= copy_left_q - 8'd1;
      end
    end
  end

  // ==========================================================================
  // Issued slot
  // ==========================================================================
  logic         slot_valid_q;
  logic         slot_body_q;
  logic         slot_first_q;
  logic         slot_eop_q;
  logic [5:0]   slot_bytes_q;
  logic [7:0]   slot_port_q;
  logic [3:0]   slot_offset_q;
  logic [111:0] slot_encap_q;
  logic         encap_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q  <= 1'b0;
      slot_body_q   <= 1'b0;
      slot_first_q  <= 1'b0;
      slot_eop_q    <= 1'b0;
      slot_bytes_q  <= 6'd0;
      slot_port_q   <= 8'd0;
      slot_offset_q <= 4'd0;
    end else begin
      slot_valid_q <= credit_take;
      slot_body_q  <= read_grant;
      slot_first_q <= next_pop;
      if (credit_take) begin
        if (from_next) begin
          slot_eop_q    <= (next_cells_q == 8'd1) & ~next_extra;
          slot_bytes_q  <= next_copy_bytes;
          slot_port_q   <= next_port_q;
          slot_offset_q <= next_offset;
        end else begin
          slot_eop_q    <= ~reads_left | ((copy_left_q == 8'd1) & ~copy_extra_q);
          slot_bytes_q  <= copy_bytes_q;
          slot_port_q   <= copy_port_q;
          slot_offset_q <= copy_offset_q;
        end
      end
    end
  end

  mcr_clock_gate u_encap_gate (
    .clk         (clk),
    .enable      (next_pop),
    .test_enable (scan_en),
    .gated_clk   (encap_clk)
  );

  always_ff @(posedge encap_clk) begin
    slot_encap_q <= next_encap;
  end

  assign slot_valid  = slot_valid_q;
  assign slot_body   = slot_body_q;
  assign slot_first  = slot_first_q;
  assign slot_eop    = slot_eop_q;
  assign slot_bytes  = slot_bytes_q;
  assign slot_port   = slot_port_q;
  assign slot_offset = slot_offset_q;
  assign slot_encap  = slot_encap_q;

  assign idle = (queue_count_q == '0)
              & ~fetch_valid_q
              & ~next_valid_q
              & ~later_valid_q
              & ~copy_valid_q
              & ~slot_valid_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) job_push |-> queue_count_q != JOB_COUNT_W'(JOB_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) fetch_valid_q |-> !later_valid_q || next_pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) read_grant |-> read_req);

endmodule
