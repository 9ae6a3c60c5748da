// ----------------------------------------------------------------------------
// mcr_stats.sv  Event counters and TAP snapshot register
// ----------------------------------------------------------------------------

module mcr_stats (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pin_rst_n,  // core_rst_n at the pin, read by the checks alone
  input  logic            scan_en,

  input  logic [7:0][5:0] stat_event,

  input  logic            snapshot_req,
  input  logic [5:0]      snapshot_index,
  output logic            snapshot_ack,
  output logic [47:0]     snapshot_count
);

  // Each counter is an 8-bit low part, counted at once, and a 40-bit high
  // part. A wrap of the low part leaves a pending carry, which one shared
  // incrementer adds to the high part. The carry pointer visits every
  // counter once in 48 cycles, far sooner than a low part can wrap again,
  // and at every cycle boundary a counter holds {high + pending, low}.
  localparam int LOW  = 8;
  localparam int HIGH = 48 - LOW;

  // --------------------------------------------------------------------------
  // Spine input registers
  // --------------------------------------------------------------------------
  logic [7:0][5:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= stat_event;
    end
  end

  // --------------------------------------------------------------------------
  // Carry pointer and shared incrementer
  // --------------------------------------------------------------------------
  // A carry takes four stages: the pointer finds it pending, the high part
  // is selected, then incremented, and the sum is loaded as the pending flag
  // clears. Each stage is registered because the counters spread along the
  // spine towards their slices.
  logic [2:0]            point_slice_q;
  logic [2:0]            point_event_q;
  logic                  carry_valid_q;
  logic [2:0]            carry_slice_q;
  logic [2:0]            carry_event_q;
  logic                  add_valid_q;
  logic [2:0]            add_slice_q;
  logic [2:0]            add_event_q;
  logic [HIGH-1:0]       add_high_q;
  logic                  load_valid_q;
  logic [2:0]            load_slice_q;
  logic [2:0]            load_event_q;
  logic [HIGH-1:0]       carry_sum_q;
  logic [7:0][5:0]       pending_q;
  logic [7:0][5:0]       wrap;
  logic [7:0][HIGH-1:0]  slice_high;
  logic [HIGH-1:0]       carry_high;
  logic                  point_pending;

  always_comb begin
    point_pending = 1'b0;
    for (int e = 0; e < 6; e++) begin
      if (point_event_q == 3'(e)) begin
        point_pending = pending_q[point_slice_q][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_slice_q <= '0;
      point_event_q <= '0;
      carry_valid_q <= 1'b0;
      carry_slice_q <= '0;
      carry_event_q <= '0;
      add_valid_q   <= 1'b0;
      add_slice_q   <= '0;
      add_event_q   <= '0;
      load_valid_q  <= 1'b0;
      load_slice_q  <= '0;
      load_event_q  <= '0;
    end else begin
      if (point_event_q == 3'd5) begin
        point_event_q <= '0;
        point_slice_q <= point_slice_q + 3'd1;
      end else begin
        point_event_q <= point_event_q + 3'd1;
      end
      carry_valid_q <= point_pending;
      carry_slice_q <= point_slice_q;
      carry_event_q <= point_event_q;
      add_valid_q   <= carry_valid_q;
      add_slice_q   <= carry_slice_q;
      add_event_q   <= carry_event_q;
      load_valid_q  <= add_valid_q;
      load_slice_q  <= add_slice_q;
      load_event_q  <= add_event_q;
    end
  end

  assign carry_high = slice_high[carry_slice_q];

  always_ff @(posedge clk) begin
    add_high_q <= carry_high;
  end

  // The high parts load this register through their own clock gates, so it
  // holds zero in reset to clear them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_sum_q <= '0;
    end else begin
      carry_sum_q <= add_high_q + HIGH'(1);
    end
  end

  // Pending carries, on the free-running clock
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 6; e++) begin
        if (!rst_n) begin
          pending_q[s][e] <= 1'b0;
        end else if (wrap[s][e]) begin
          pending_q[s][e] <= 1'b1;
        end else if (load_valid_q && (load_slice_q == 3'(s)) && (load_event_q == 3'(e))) begin
          pending_q[s][e] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter banks, one gated clock per slice
  // --------------------------------------------------------------------------
  logic [7:0]                bank_enable;
  logic [7:0]                bank_clk;
  logic [7:0][LOW+HIGH:0]    bank_selected;
  logic [5:0]                select_q;

  for (genvar s = 0; s < 8; s++) begin : g_bank
    logic [5:0][LOW-1:0]  low_q;
    logic [5:0][HIGH-1:0] high_part;
    logic [5:0]           high_enable;
    logic [5:0]           high_clk;

    // The clock also runs in reset, so that the clear takes effect
    assign bank_enable[s] = (|event_q[s]) || !rst_n;

    mcr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[s])
    );

    always_ff @(posedge bank_clk[s]) begin
      for (int e = 0; e < 6; e++) begin
        if (!rst_n) begin
          low_q[e] <= '0;
        end else if (event_q[s][e]) begin
          low_q[e] <= low_q[e] + LOW'(1);
        end
      end
    end

    for (genvar e = 0; e < 6; e++) begin : g_high
      logic [HIGH-1:0] high_q;

      assign wrap[s][e]     = event_q[s][e] && (&low_q[e]);
      assign high_enable[e] = (load_valid_q && (load_slice_q == 3'(s)) && (load_event_q == 3'(e))) || !rst_n;

      mcr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (high_enable[e]),
        .test_enable (scan_en),
        .gated_clk   (high_clk[e])
      );

      always_ff @(posedge high_clk[e]) begin
        high_q <= carry_sum_q;
      end

      assign high_part[e] = high_q;
    end

    always_comb begin
      slice_high[s] = '0;
      for (int e = 0; e < 6; e++) begin
        if (carry_event_q == 3'(e)) begin
          slice_high[s] = high_part[e];
        end
      end
    end

    // Codes 8s + 6 and 8s + 7 name no counter and read as zero
    always_comb begin
      bank_selected[s] = '0;
      for (int e = 0; e < 6; e++) begin
        if (select_q[2:0] == 3'(e)) begin
          bank_selected[s] = {pending_q[s][e], high_part[e], low_q[e]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot for the TAP
  // --------------------------------------------------------------------------
  // The index comes from the tck domain and is held while the request is
  // high, so it is copied once a synchronized request has arrived. The
  // counter is sampled in the next cycle and its pending carry added in the
  // one after, before the acknowledge.
  logic              select_valid_q;
  logic              sample_valid_q;
  logic              snapshot_carry_q;
  logic [LOW+HIGH:0] selected;
  logic              select;

  assign selected = bank_selected[select_q[5:3]];
  assign select   = snapshot_req && !snapshot_ack && !select_valid_q && !sample_valid_q;

  always_ff @(posedge clk) begin
    if (select) begin
      select_q <= snapshot_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q   <= 1'b0;
      sample_valid_q   <= 1'b0;
      snapshot_ack     <= 1'b0;
      snapshot_carry_q <= 1'b0;
      snapshot_count   <= '0;
    end else begin
      select_valid_q <= select;
      sample_valid_q <= select_valid_q;
      if (select_valid_q) begin
        {snapshot_carry_q, snapshot_count} <= selected;
      end else if (sample_valid_q) begin
        snapshot_ack           <= 1'b1;
        snapshot_count[47:LOW] <= snapshot_count[47:LOW] + HIGH'(snapshot_carry_q);
      end else if (!snapshot_req) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  carry_never_doubles: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) (wrap & pending_q) == '0);

endmodule
