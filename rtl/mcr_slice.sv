// ----------------------------------------------------------------------------
// mcr_slice.sv  Multicast replication slice
// ----------------------------------------------------------------------------

module mcr_slice #(
  parameter int RECIRC_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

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

  // copy output
  output logic         copy_valid,
  output logic [511:0] copy_data,
  output logic         copy_sop,
  output logic         copy_eop,
  output logic [5:0]   copy_bytes,
  output logic [7:0]   copy_port,
  output logic         copy_up,
  input  logic         copy_credit,

  // configuration write
  input  logic         cfg_wr_valid,
  input  logic         cfg_wr_kind,
  input  logic [7:0]   cfg_wr_index,
  input  logic [1:0]   cfg_wr_word,
  input  logic [31:0]  cfg_wr_data,

  // configuration forward
  output logic         cfgf_valid,
  input  logic         cfgf_ready,
  output logic [31:0]  cfgf_data,
  output logic         cfgf_last,

  output logic [5:0]   stat_event,

  // memory BIST
  input  logic         bist_quiesce,
  input  logic         bist_mode,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_background,
  output logic         bist_idle,
  output logic [6:0]   bist_fail
);

  localparam int JOB_DEPTH = 8;

  logic rst_n;

  mcr_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Quiesce input register
  // The memories register the rest of the BIST command themselves.
  logic quiesce_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quiesce_q <= 1'b0;
    end else begin
      quiesce_q <= bist_quiesce;
    end
  end

  // ==========================================================================
  // Ingress writer and cell allocator
  // ==========================================================================
  logic         write_req;
  logic         write_grant;
  logic [511:0] write_data;
  logic [7:0]   free_entry;
  logic         free_valid;
  logic         free_after_request;
  logic         alloc_link;
  logic [7:0]   alloc_prev;
  logic         commit;
  logic         drop;
  logic         all_free;

  logic         new_valid;
  logic [7:0]   new_entry;
  logic [7:0]   new_cells;
  logic [5:0]   new_bytes;
  logic [7:0]   new_copies;
  logic [7:0]   new_node;
  logic         new_pop;

  logic         event_stored;
  logic         event_long;
  logic         event_zero;
  logic         event_config;
  logic         event_stray;
  logic         event_sent;
  logic         ingress_idle;

  logic         read_req;
  logic [7:0]   read_entry;
  logic         read_grant;
  logic [7:0]   link_next;
  logic         release_valid;
  logic [7:0]   release_entry;

  mcr_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .pin_rst_n          (core_rst_n),
    .scan_en            (scan_en),
    .ing_valid          (ing_valid),
    .ing_ready          (ing_ready),
    .ing_data           (ing_data),
    .ing_sop            (ing_sop),
    .ing_eop            (ing_eop),
    .ing_bytes          (ing_bytes),
    .ing_cfg            (ing_cfg),
    .ing_head           (ing_head),
    .ing_copies         (ing_copies),
    .quiesce            (quiesce_q),
    .write_req          (write_req),
    .write_grant        (write_grant),
    .write_data         (write_data),
    .free_entry         (free_entry),
    .free_valid         (free_valid),
    .free_after_request (free_after_request),
    .alloc_link         (alloc_link),
    .alloc_prev         (alloc_prev),
    .commit             (commit),
    .drop               (drop),
    .new_valid          (new_valid),
    .new_entry          (new_entry),
    .new_cells          (new_cells),
    .new_bytes          (new_bytes),
    .new_copies         (new_copies),
    .new_node           (new_node),
    .new_pop            (new_pop),
    .cfgf_valid         (cfgf_valid),
    .cfgf_ready         (cfgf_ready),
    .cfgf_data          (cfgf_data),
    .cfgf_last          (cfgf_last),
    .event_stored       (event_stored),
    .event_long         (event_long),
    .event_zero         (event_zero),
    .event_config       (event_config),
    .event_stray        (event_stray),
    .idle               (ingress_idle)
  );

  mcr_cell_alloc u_cell_alloc (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .pin_rst_n          (core_rst_n),
    .alloc_request      (write_req),
    .alloc              (write_grant),
    .alloc_link         (alloc_link),
    .alloc_prev         (alloc_prev),
    .commit             (commit),
    .drop               (drop),
    .free_entry         (free_entry),
    .free_valid         (free_valid),
    .free_after_request (free_after_request),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .link_entry         (read_entry),
    .link_next          (link_next),
    .all_free           (all_free)
  );

  // ==========================================================================
  // Descriptor pass
  // ==========================================================================
  logic       recirc_valid;
  logic [7:0] recirc_entry;
  logic [7:0] recirc_cells;
  logic [5:0] recirc_bytes;
  logic [7:0] recirc_copies;
  logic [7:0] recirc_node;
  logic       recirc_pop;

  logic       grant;
  logic [7:0] grant_entry;
  logic [7:0] grant_cells;
  logic [5:0] grant_bytes;
  logic [7:0] grant_copies;
  logic       grant_last;
  logic [7:0] grant_node;

  logic       push;
  logic [7:0] push_entry;
  logic [7:0] push_cells;
  logic [5:0] push_bytes;
  logic [7:0] push_copies;
  logic [7:0] push_node;
  logic       retire;

  logic       job_valid;
  logic [7:0] job_entry;
  logic [7:0] job_cells;
  logic [5:0] job_bytes;
  logic [7:0] job_port;
  logic [7:0] job_edit;
  logic       job_last;
  logic       job_pop;

  logic        list_busy;
  logic [31:0] list_rd;
  logic        arb_idle;
  logic        walker_idle;

  mcr_recirc_arb #(
    .RECIRC_DEPTH (RECIRC_DEPTH),
    .JOB_DEPTH    (JOB_DEPTH)
  ) u_recirc_arb (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .pin_rst_n     (core_rst_n),
    .new_valid     (new_valid),
    .new_entry     (new_entry),
    .new_cells     (new_cells),
    .new_bytes     (new_bytes),
    .new_copies    (new_copies),
    .new_node      (new_node),
    .new_pop       (new_pop),
    .recirc_valid  (recirc_valid),
    .recirc_entry  (recirc_entry),
    .recirc_cells  (recirc_cells),
    .recirc_bytes  (recirc_bytes),
    .recirc_copies (recirc_copies),
    .recirc_node   (recirc_node),
    .recirc_pop    (recirc_pop),
    .list_busy     (list_busy),
    .retire        (retire),
    .job_pop       (job_pop),
    .grant         (grant),
    .grant_entry   (grant_entry),
    .grant_cells   (grant_cells),
    .grant_bytes   (grant_bytes),
    .grant_copies  (grant_copies),
    .grant_last    (grant_last),
    .grant_node    (grant_node),
    .idle          (arb_idle)
  );

  mcr_recirc_queue #(
    .DEPTH (RECIRC_DEPTH)
  ) u_recirc_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .pin_rst_n   (core_rst_n),
    .push        (push),
    .push_entry  (push_entry),
    .push_cells  (push_cells),
    .push_bytes  (push_bytes),
    .push_copies (push_copies),
    .push_node   (push_node),
    .pop         (recirc_pop),
    .head_valid  (recirc_valid),
    .head_entry  (recirc_entry),
    .head_cells  (recirc_cells),
    .head_bytes  (recirc_bytes),
    .head_copies (recirc_copies),
    .head_node   (recirc_node)
  );

  mcr_list_walker u_list_walker (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .grant        (grant),
    .grant_entry  (grant_entry),
    .grant_cells  (grant_cells),
    .grant_bytes  (grant_bytes),
    .grant_copies (grant_copies),
    .grant_last   (grant_last),
    .node_data    (list_rd),
    .push         (push),
    .push_entry   (push_entry),
    .push_cells   (push_cells),
    .push_bytes   (push_bytes),
    .push_copies  (push_copies),
    .push_node    (push_node),
    .retire       (retire),
    .job_valid    (job_valid),
    .job_entry    (job_entry),
    .job_cells    (job_cells),
    .job_bytes    (job_bytes),
    .job_port     (job_port),
    .job_edit     (job_edit),
    .job_last     (job_last),
    .idle         (walker_idle)
  );

  // The pass returns its descriptor to the queue three cycles after the
  // grant, so it can be granted again four cycles after it. The bound is six.
  // A reset inside those three cycles clears the pass, so it is left out.
  // Like every check of the slice, it waits for the pin's reset too: in
  // gate-level runs every register starts at random, and the synchronizer's
  // output can read high before the reset has acted.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1)
    $past(grant && !grant_last && rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)
    |-> push && push_entry == $past(grant_entry, 3));

  // ==========================================================================
  // Copy reader, header editor and copy output
  // ==========================================================================
  logic         edit_busy;
  logic         edit_read;
  logic [7:0]   edit_read_addr;
  logic [127:0] edit_rd;
  logic         credit_ok;
  logic         credit_take;

  logic         slot_valid;
  logic         slot_body;
  logic         slot_first;
  logic         slot_eop;
  logic [5:0]   slot_bytes;
  logic [7:0]   slot_port;
  logic [3:0]   slot_offset;
  logic [111:0] slot_encap;

  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic [5:0]   out_bytes;
  logic [7:0]   out_port;
  logic [511:0] out_data;
  logic [511:0] cell_rd;

  logic         reader_idle;
  logic         editor_idle;
  logic         output_idle;

  mcr_copy_reader #(
    .JOB_DEPTH (JOB_DEPTH)
  ) u_copy_reader (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .pin_rst_n     (core_rst_n),
    .scan_en       (scan_en),
    .job_push      (job_valid),
    .job_entry     (job_entry),
    .job_cells     (job_cells),
    .job_bytes     (job_bytes),
    .job_port      (job_port),
    .job_edit      (job_edit),
    .job_last      (job_last),
    .job_pop       (job_pop),
    .edit_busy     (edit_busy),
    .edit_read     (edit_read),
    .edit_addr     (edit_read_addr),
    .edit_data     (edit_rd),
    .read_req      (read_req),
    .read_entry    (read_entry),
    .read_grant    (read_grant),
    .link_next     (link_next),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .credit_ok     (credit_ok),
    .credit_take   (credit_take),
    .slot_valid    (slot_valid),
    .slot_body     (slot_body),
    .slot_first    (slot_first),
    .slot_eop      (slot_eop),
    .slot_bytes    (slot_bytes),
    .slot_port     (slot_port),
    .slot_offset   (slot_offset),
    .slot_encap    (slot_encap),
    .idle          (reader_idle)
  );

  mcr_header_editor u_header_editor (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_valid  (slot_valid),
    .slot_body   (slot_body),
    .slot_first  (slot_first),
    .slot_eop    (slot_eop),
    .slot_bytes  (slot_bytes),
    .slot_port   (slot_port),
    .slot_offset (slot_offset),
    .slot_encap  (slot_encap),
    .cell_data   (cell_rd),
    .out_valid   (out_valid),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_port    (out_port),
    .out_data    (out_data),
    .idle        (editor_idle)
  );

  mcr_copy_out u_copy_out (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .pin_rst_n   (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_port    (out_port),
    .out_data    (out_data),
    .copy_valid  (copy_valid),
    .copy_data   (copy_data),
    .copy_sop    (copy_sop),
    .copy_eop    (copy_eop),
    .copy_bytes  (copy_bytes),
    .copy_port   (copy_port),
    .copy_up     (copy_up),
    .copy_credit (copy_credit),
    .credit_take (credit_take),
    .credit_ok   (credit_ok),
    .event_sent  (event_sent),
    .idle        (output_idle)
  );

  // ==========================================================================
  // Cell buffer
  // ==========================================================================
  logic       cell_ce;
  logic       cell_we;
  logic [7:0] cell_addr;

  mcr_buffer_arb u_buffer_arb (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .write_req   (write_req),
    .write_entry (free_entry),
    .write_grant (write_grant),
    .read_req    (read_req),
    .read_entry  (read_entry),
    .read_grant  (read_grant),
    .mem_ce      (cell_ce),
    .mem_we      (cell_we),
    .mem_addr    (cell_addr)
  );

  mcr_ram_256x128 u_cellbuf0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ce              (cell_ce),
    .we              (cell_we),
    .addr            (cell_addr),
    .wd              (write_data[127:0]),
    .rd              (cell_rd[127:0]),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .fail            (bist_fail[0])
  );

  mcr_ram_256x128 u_cellbuf1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ce              (cell_ce),
    .we              (cell_we),
    .addr            (cell_addr),
    .wd              (write_data[255:128]),
    .rd              (cell_rd[255:128]),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .fail            (bist_fail[1])
  );

  mcr_ram_256x128 u_cellbuf2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ce              (cell_ce),
    .we              (cell_we),
    .addr            (cell_addr),
    .wd              (write_data[383:256]),
    .rd              (cell_rd[383:256]),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .fail            (bist_fail[2])
  );

  mcr_ram_256x128 u_cellbuf3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ce              (cell_ce),
    .we              (cell_we),
    .addr            (cell_addr),
    .wd              (write_data[511:384]),
    .rd              (cell_rd[511:384]),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .fail            (bist_fail[3])
  );

  // ==========================================================================
  // List and edit memories
  // ==========================================================================
  logic         list_ce;
  logic         list_we;
  logic [7:0]   list_addr;
  logic [31:0]  list_wd;
  logic         edit_ce;
  logic         edit_we;
  logic [7:0]   edit_addr;
  logic [127:0] edit_wd;
  logic         cfg_idle;

  mcr_cfg_writer u_cfg_writer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pin_rst_n      (core_rst_n),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_kind    (cfg_wr_kind),
    .cfg_wr_index   (cfg_wr_index),
    .cfg_wr_word    (cfg_wr_word),
    .cfg_wr_data    (cfg_wr_data),
    .list_read      (grant),
    .list_read_addr (grant_node),
    .list_busy      (list_busy),
    .edit_read      (edit_read),
    .edit_read_addr (edit_read_addr),
    .edit_busy      (edit_busy),
    .list_ce        (list_ce),
    .list_we        (list_we),
    .list_addr      (list_addr),
    .list_wd        (list_wd),
    .edit_ce        (edit_ce),
    .edit_we        (edit_we),
    .edit_addr      (edit_addr),
    .edit_wd        (edit_wd),
    .idle           (cfg_idle)
  );

  mcr_ram_256x64 u_edit_lo (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ce              (edit_ce),
    .we              (edit_we),
    .addr            (edit_addr),
    .wd              (edit_wd[63:0]),
    .rd              (edit_rd[63:0]),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .fail            (bist_fail[4])
  );

  mcr_ram_256x64 u_edit_hi (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ce              (edit_ce),
    .we              (edit_we),
    .addr            (edit_addr),
    .wd              (edit_wd[127:64]),
    .rd              (edit_rd[127:64]),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .fail            (bist_fail[5])
  );

  mcr_ram_256x32 u_list (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .ce              (list_ce),
    .we              (list_we),
    .addr            (list_addr),
    .wd              (list_wd),
    .rd              (list_rd),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .fail            (bist_fail[6])
  );

  // ==========================================================================
  // Events and idle
  // ==========================================================================
  logic [5:0] stat_event_q;
  logic       bist_idle_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_event_q <= 6'd0;
      bist_idle_q  <= 1'b0;
    end else begin
      stat_event_q <= {event_stray, event_config, event_zero, event_long, event_sent, event_stored};
      bist_idle_q  <= quiesce_q
                    & ingress_idle
                    & all_free
                    & arb_idle
                    & walker_idle
                    & reader_idle
                    & editor_idle
                    & output_idle
                    & cfg_idle;
    end
  end

  assign stat_event = stat_event_q;
  assign bist_idle  = bist_idle_q;

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
