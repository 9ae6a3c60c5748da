// ----------------------------------------------------------------------------
// mcr_recirc_arb.sv  Pass grant, copy count and node select
// ----------------------------------------------------------------------------

module mcr_recirc_arb #(
  parameter int RECIRC_DEPTH = 16,
  parameter int JOB_DEPTH    = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pin_rst_n,  // core_rst_n at the pin, read by the checks alone

  // new packets
  input  logic       new_valid,
  input  logic [7:0] new_entry,
  input  logic [7:0] new_cells,
  input  logic [5:0] new_bytes,
  input  logic [7:0] new_copies,
  input  logic [7:0] new_node,
  output logic       new_pop,

  // recirculating descriptors
  input  logic       recirc_valid,
  input  logic [7:0] recirc_entry,
  input  logic [7:0] recirc_cells,
  input  logic [5:0] recirc_bytes,
  input  logic [7:0] recirc_copies,
  input  logic [7:0] recirc_node,
  output logic       recirc_pop,

  input  logic       list_busy,
  input  logic       retire,
  input  logic       job_pop,

  // granted pass, cycle C0
  output logic       grant,
  output logic [7:0] grant_entry,
  output logic [7:0] grant_cells,
  output logic [5:0] grant_bytes,
  output logic [7:0] grant_copies,
  output logic       grant_last,
  output logic [7:0] grant_node,

  output logic       idle
);

  localparam int OWNED_W = $clog2(RECIRC_DEPTH + 1);
  localparam int JOBS_W  = $clog2(JOB_DEPTH + 1);

  logic [OWNED_W-1:0] owned_q;
  logic [JOBS_W-1:0]  jobs_q;
  logic               prefer_new_q;
  logic               new_ok;
  logic               open;
  logic               pick_new;
  logic [7:0]         copies;

  // A new packet enters only while the queue holds a place for every
  // descriptor in the loop, and no grant is made without room for its job.
  assign new_ok = new_valid & (owned_q != OWNED_W'(RECIRC_DEPTH));
  assign open   = ~list_busy & (jobs_q != JOBS_W'(JOB_DEPTH));

  assign pick_new   = new_ok & (~recirc_valid | prefer_new_q);
  assign new_pop    = open & pick_new;
  assign recirc_pop = open & recirc_valid & ~pick_new;
  assign grant      = new_pop | recirc_pop;

  // Decrement and node select
  assign grant_entry  = pick_new ? new_entry : recirc_entry;
  assign grant_cells  = pick_new ? new_cells : recirc_cells;
  assign grant_bytes  = pick_new ? new_bytes : recirc_bytes;
  assign copies       = pick_new ? new_copies : recirc_copies;
  assign grant_node   = pick_new ? new_node : recirc_node;
  assign grant_copies = copies - 8'd1;
  assign grant_last   = copies == 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_q      <= '0;
      jobs_q       <= '0;
      prefer_new_q <= 1'b0;
    end else begin
      owned_q <= owned_q + OWNED_W'(new_pop) - OWNED_W'(retire);
      jobs_q  <= jobs_q + JOBS_W'(grant) - JOBS_W'(job_pop);
      if (grant && new_ok && recirc_valid) begin
        prefer_new_q <= ~prefer_new_q;
      end
    end
  end

  assign idle = (owned_q == '0) & (jobs_q == '0);

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) grant |-> copies != 8'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) retire |-> owned_q != '0);

endmodule
