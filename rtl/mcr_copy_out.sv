// ----------------------------------------------------------------------------
// mcr_copy_out.sv  Copy output register and credit counter
// ----------------------------------------------------------------------------

module mcr_copy_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,  // core_rst_n at the pin, read by the checks alone
  input  logic         scan_en,

  // edited cell
  input  logic         out_valid,
  input  logic         out_sop,
  input  logic         out_eop,
  input  logic [5:0]   out_bytes,
  input  logic [7:0]   out_port,
  input  logic [511:0] out_data,

  // copy output
  output logic         copy_valid,
  output logic [511:0] copy_data,
  output logic         copy_sop,
  output logic         copy_eop,
  output logic [5:0]   copy_bytes,
  output logic [7:0]   copy_port,
  output logic         copy_up,
  input  logic         copy_credit,

  // credits for the copy reader
  input  logic         credit_take,
  output logic         credit_ok,

  output logic         event_sent,
  output logic         idle
);

  logic         valid_q;
  logic         sop_q;
  logic         eop_q;
  logic [5:0]   bytes_q;
  logic [7:0]   port_q;
  logic [511:0] data_q;
  logic         data_clk;
  logic         up_q;
  logic         credit_q;
  logic [7:0]   count_q;
  logic         credit_ok_q;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sop_q   <= 1'b0;
      eop_q   <= 1'b0;
      bytes_q <= 6'd0;
      port_q  <= 8'd0;
    end else begin
      valid_q <= out_valid;
      sop_q   <= out_valid & out_sop;
      eop_q   <= out_valid & out_eop;
      if (out_valid) begin
        bytes_q <= out_bytes;
        port_q  <= out_port;
      end
    end
  end

  mcr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= out_data;
  end

  // Credits
  // A credit is taken when a cell is issued to the read pipeline, three
  // cycles before it leaves, so the output never waits.
  // The counter's nonzero flag is a register of its own, so that the read
  // request starts from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q        <= 1'b0;
      credit_q    <= 1'b0;
      count_q     <= 8'd0;
      credit_ok_q <= 1'b0;
    end else begin
      up_q     <= 1'b1;
      credit_q <= copy_credit;
      if (credit_q && !credit_take) begin
        count_q <= count_q + 8'd1;
      end else if (!credit_q && credit_take) begin
        count_q <= count_q - 8'd1;
      end
      if (credit_take) begin
        credit_ok_q <= credit_q | (count_q > 8'd1);
      end else begin
        credit_ok_q <= credit_q | (count_q != 8'd0);
      end
    end
  end

  assign credit_ok = credit_ok_q;

  assign copy_valid = valid_q;
  assign copy_data  = data_q;
  assign copy_sop   = sop_q;
  assign copy_eop   = eop_q;
  assign copy_bytes = bytes_q;
  assign copy_port  = port_q;
  assign copy_up    = up_q;

  assign event_sent = out_valid & out_eop;
  assign idle       = ~valid_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) credit_take |-> credit_ok);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) credit_ok_q == (count_q != 8'd0));

endmodule
