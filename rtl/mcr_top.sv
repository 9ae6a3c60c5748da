// ----------------------------------------------------------------------------
// mcr_top.sv  Replication writer top with eight slices
// ----------------------------------------------------------------------------

module mcr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ingress and copy output of slice 0
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [511:0] ing0_data,
  input  logic         ing0_sop,
  input  logic         ing0_eop,
  input  logic [5:0]   ing0_bytes,
  input  logic         ing0_cfg,
  input  logic [7:0]   ing0_head,
  input  logic [7:0]   ing0_copies,
  output logic         copy0_valid,
  output logic [511:0] copy0_data,
  output logic         copy0_sop,
  output logic         copy0_eop,
  output logic [5:0]   copy0_bytes,
  output logic [7:0]   copy0_port,
  output logic         copy0_up,
  input  logic         copy0_credit,

  // ingress and copy output of slice 1
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [511:0] ing1_data,
  input  logic         ing1_sop,
  input  logic         ing1_eop,
  input  logic [5:0]   ing1_bytes,
  input  logic         ing1_cfg,
  input  logic [7:0]   ing1_head,
  input  logic [7:0]   ing1_copies,
  output logic         copy1_valid,
  output logic [511:0] copy1_data,
  output logic         copy1_sop,
  output logic         copy1_eop,
  output logic [5:0]   copy1_bytes,
  output logic [7:0]   copy1_port,
  output logic         copy1_up,
  input  logic         copy1_credit,

  // ingress and copy output of slice 2
  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [511:0] ing2_data,
  input  logic         ing2_sop,
  input  logic         ing2_eop,
  input  logic [5:0]   ing2_bytes,
  input  logic         ing2_cfg,
  input  logic [7:0]   ing2_head,
  input  logic [7:0]   ing2_copies,
  output logic         copy2_valid,
  output logic [511:0] copy2_data,
  output logic         copy2_sop,
  output logic         copy2_eop,
  output logic [5:0]   copy2_bytes,
  output logic [7:0]   copy2_port,
  output logic         copy2_up,
  input  logic         copy2_credit,

  // ingress and copy output of slice 3
  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [511:0] ing3_data,
  input  logic         ing3_sop,
  input  logic         ing3_eop,
  input  logic [5:0]   ing3_bytes,
  input  logic         ing3_cfg,
  input  logic [7:0]   ing3_head,
  input  logic [7:0]   ing3_copies,
  output logic         copy3_valid,
  output logic [511:0] copy3_data,
  output logic         copy3_sop,
  output logic         copy3_eop,
  output logic [5:0]   copy3_bytes,
  output logic [7:0]   copy3_port,
  output logic         copy3_up,
  input  logic         copy3_credit,

  // ingress and copy output of slice 4
  input  logic         ing4_valid,
  output logic         ing4_ready,
  input  logic [511:0] ing4_data,
  input  logic         ing4_sop,
  input  logic         ing4_eop,
  input  logic [5:0]   ing4_bytes,
  input  logic         ing4_cfg,
  input  logic [7:0]   ing4_head,
  input  logic [7:0]   ing4_copies,
  output logic         copy4_valid,
  output logic [511:0] copy4_data,
  output logic         copy4_sop,
  output logic         copy4_eop,
  output logic [5:0]   copy4_bytes,
  output logic [7:0]   copy4_port,
  output logic         copy4_up,
  input  logic         copy4_credit,

  // ingress and copy output of slice 5
  input  logic         ing5_valid,
  output logic         ing5_ready,
  input  logic [511:0] ing5_data,
  input  logic         ing5_sop,
  input  logic         ing5_eop,
  input  logic [5:0]   ing5_bytes,
  input  logic         ing5_cfg,
  input  logic [7:0]   ing5_head,
  input  logic [7:0]   ing5_copies,
  output logic         copy5_valid,
  output logic [511:0] copy5_data,
  output logic         copy5_sop,
  output logic         copy5_eop,
  output logic [5:0]   copy5_bytes,
  output logic [7:0]   copy5_port,
  output logic         copy5_up,
  input  logic         copy5_credit,

  // ingress and copy output of slice 6
  input  logic         ing6_valid,
  output logic         ing6_ready,
  input  logic [511:0] ing6_data,
  input  logic         ing6_sop,
  input  logic         ing6_eop,
  input  logic [5:0]   ing6_bytes,
  input  logic         ing6_cfg,
  input  logic [7:0]   ing6_head,
  input  logic [7:0]   ing6_copies,
  output logic         copy6_valid,
  output logic [511:0] copy6_data,
  output logic         copy6_sop,
  output logic         copy6_eop,
  output logic [5:0]   copy6_bytes,
  output logic [7:0]   copy6_port,
  output logic         copy6_up,
  input  logic         copy6_credit,

  // ingress and copy output of slice 7
  input  logic         ing7_valid,
  output logic         ing7_ready,
  input  logic [511:0] ing7_data,
  input  logic         ing7_sop,
  input  logic         ing7_eop,
  input  logic [5:0]   ing7_bytes,
  input  logic         ing7_cfg,
  input  logic [7:0]   ing7_head,
  input  logic [7:0]   ing7_copies,
  output logic         copy7_valid,
  output logic [511:0] copy7_data,
  output logic         copy7_sop,
  output logic         copy7_eop,
  output logic [5:0]   copy7_bytes,
  output logic [7:0]   copy7_port,
  output logic         copy7_up,
  input  logic         copy7_credit,

  // header-vector bus
  input  logic         hv_in_valid,
  input  logic [599:0] hv_in_data,
  output logic         hv_out_valid,
  output logic [599:0] hv_out_data,

  // scan and test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  // --------------------------------------------------------------------------
  // Spine between the slices and the shared units
  // --------------------------------------------------------------------------
  logic [7:0]       cfg_wr_valid;
  logic             cfg_wr_kind;
  logic [7:0]       cfg_wr_index;
  logic [1:0]       cfg_wr_word;
  logic [31:0]      cfg_wr_data;
  logic [7:0]       cfgf_valid;
  logic [7:0]       cfgf_ready;
  logic [7:0][31:0] cfgf_data;
  logic [7:0]       cfgf_last;
  logic [7:0][5:0]  stat_event;
  logic             bist_quiesce;
  logic             bist_mode;
  logic [1:0]       bist_op;
  logic [7:0]       bist_addr;
  logic             bist_background;
  logic [7:0]       bist_idle;
  logic [7:0][6:0]  bist_fail;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  mcr_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .ing_valid       (ing0_valid),
    .ing_ready       (ing0_ready),
    .ing_data        (ing0_data),
    .ing_sop         (ing0_sop),
    .ing_eop         (ing0_eop),
    .ing_bytes       (ing0_bytes),
    .ing_cfg         (ing0_cfg),
    .ing_head        (ing0_head),
    .ing_copies      (ing0_copies),
    .copy_valid      (copy0_valid),
    .copy_data       (copy0_data),
    .copy_sop        (copy0_sop),
    .copy_eop        (copy0_eop),
    .copy_bytes      (copy0_bytes),
    .copy_port       (copy0_port),
    .copy_up         (copy0_up),
    .copy_credit     (copy0_credit),
    .cfg_wr_valid    (cfg_wr_valid[0]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[0]),
    .cfgf_ready      (cfgf_ready[0]),
    .cfgf_data       (cfgf_data[0]),
    .cfgf_last       (cfgf_last[0]),
    .stat_event      (stat_event[0]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[0]),
    .bist_fail       (bist_fail[0])
  );

  mcr_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .ing_valid       (ing1_valid),
    .ing_ready       (ing1_ready),
    .ing_data        (ing1_data),
    .ing_sop         (ing1_sop),
    .ing_eop         (ing1_eop),
    .ing_bytes       (ing1_bytes),
    .ing_cfg         (ing1_cfg),
    .ing_head        (ing1_head),
    .ing_copies      (ing1_copies),
    .copy_valid      (copy1_valid),
    .copy_data       (copy1_data),
    .copy_sop        (copy1_sop),
    .copy_eop        (copy1_eop),
    .copy_bytes      (copy1_bytes),
    .copy_port       (copy1_port),
    .copy_up         (copy1_up),
    .copy_credit     (copy1_credit),
    .cfg_wr_valid    (cfg_wr_valid[1]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[1]),
    .cfgf_ready      (cfgf_ready[1]),
    .cfgf_data       (cfgf_data[1]),
    .cfgf_last       (cfgf_last[1]),
    .stat_event      (stat_event[1]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[1]),
    .bist_fail       (bist_fail[1])
  );

  mcr_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .ing_valid       (ing2_valid),
    .ing_ready       (ing2_ready),
    .ing_data        (ing2_data),
    .ing_sop         (ing2_sop),
    .ing_eop         (ing2_eop),
    .ing_bytes       (ing2_bytes),
    .ing_cfg         (ing2_cfg),
    .ing_head        (ing2_head),
    .ing_copies      (ing2_copies),
    .copy_valid      (copy2_valid),
    .copy_data       (copy2_data),
    .copy_sop        (copy2_sop),
    .copy_eop        (copy2_eop),
    .copy_bytes      (copy2_bytes),
    .copy_port       (copy2_port),
    .copy_up         (copy2_up),
    .copy_credit     (copy2_credit),
    .cfg_wr_valid    (cfg_wr_valid[2]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[2]),
    .cfgf_ready      (cfgf_ready[2]),
    .cfgf_data       (cfgf_data[2]),
    .cfgf_last       (cfgf_last[2]),
    .stat_event      (stat_event[2]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[2]),
    .bist_fail       (bist_fail[2])
  );

  mcr_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .ing_valid       (ing3_valid),
    .ing_ready       (ing3_ready),
    .ing_data        (ing3_data),
    .ing_sop         (ing3_sop),
    .ing_eop         (ing3_eop),
    .ing_bytes       (ing3_bytes),
    .ing_cfg         (ing3_cfg),
    .ing_head        (ing3_head),
    .ing_copies      (ing3_copies),
    .copy_valid      (copy3_valid),
    .copy_data       (copy3_data),
    .copy_sop        (copy3_sop),
    .copy_eop        (copy3_eop),
    .copy_bytes      (copy3_bytes),
    .copy_port       (copy3_port),
    .copy_up         (copy3_up),
    .copy_credit     (copy3_credit),
    .cfg_wr_valid    (cfg_wr_valid[3]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[3]),
    .cfgf_ready      (cfgf_ready[3]),
    .cfgf_data       (cfgf_data[3]),
    .cfgf_last       (cfgf_last[3]),
    .stat_event      (stat_event[3]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[3]),
    .bist_fail       (bist_fail[3])
  );

  mcr_slice u_slice4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .ing_valid       (ing4_valid),
    .ing_ready       (ing4_ready),
    .ing_data        (ing4_data),
    .ing_sop         (ing4_sop),
    .ing_eop         (ing4_eop),
    .ing_bytes       (ing4_bytes),
    .ing_cfg         (ing4_cfg),
    .ing_head        (ing4_head),
    .ing_copies      (ing4_copies),
    .copy_valid      (copy4_valid),
    .copy_data       (copy4_data),
    .copy_sop        (copy4_sop),
    .copy_eop        (copy4_eop),
    .copy_bytes      (copy4_bytes),
    .copy_port       (copy4_port),
    .copy_up         (copy4_up),
    .copy_credit     (copy4_credit),
    .cfg_wr_valid    (cfg_wr_valid[4]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[4]),
    .cfgf_ready      (cfgf_ready[4]),
    .cfgf_data       (cfgf_data[4]),
    .cfgf_last       (cfgf_last[4]),
    .stat_event      (stat_event[4]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[4]),
    .bist_fail       (bist_fail[4])
  );

  mcr_slice u_slice5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40]),
    .ing_valid       (ing5_valid),
    .ing_ready       (ing5_ready),
    .ing_data        (ing5_data),
    .ing_sop         (ing5_sop),
    .ing_eop         (ing5_eop),
    .ing_bytes       (ing5_bytes),
    .ing_cfg         (ing5_cfg),
    .ing_head        (ing5_head),
    .ing_copies      (ing5_copies),
    .copy_valid      (copy5_valid),
    .copy_data       (copy5_data),
    .copy_sop        (copy5_sop),
    .copy_eop        (copy5_eop),
    .copy_bytes      (copy5_bytes),
    .copy_port       (copy5_port),
    .copy_up         (copy5_up),
    .copy_credit     (copy5_credit),
    .cfg_wr_valid    (cfg_wr_valid[5]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[5]),
    .cfgf_ready      (cfgf_ready[5]),
    .cfgf_data       (cfgf_data[5]),
    .cfgf_last       (cfgf_last[5]),
    .stat_event      (stat_event[5]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[5]),
    .bist_fail       (bist_fail[5])
  );

  mcr_slice u_slice6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48]),
    .ing_valid       (ing6_valid),
    .ing_ready       (ing6_ready),
    .ing_data        (ing6_data),
    .ing_sop         (ing6_sop),
    .ing_eop         (ing6_eop),
    .ing_bytes       (ing6_bytes),
    .ing_cfg         (ing6_cfg),
    .ing_head        (ing6_head),
    .ing_copies      (ing6_copies),
    .copy_valid      (copy6_valid),
    .copy_data       (copy6_data),
    .copy_sop        (copy6_sop),
    .copy_eop        (copy6_eop),
    .copy_bytes      (copy6_bytes),
    .copy_port       (copy6_port),
    .copy_up         (copy6_up),
    .copy_credit     (copy6_credit),
    .cfg_wr_valid    (cfg_wr_valid[6]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[6]),
    .cfgf_ready      (cfgf_ready[6]),
    .cfgf_data       (cfgf_data[6]),
    .cfgf_last       (cfgf_last[6]),
    .stat_event      (stat_event[6]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[6]),
    .bist_fail       (bist_fail[6])
  );

  mcr_slice u_slice7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56]),
    .ing_valid       (ing7_valid),
    .ing_ready       (ing7_ready),
    .ing_data        (ing7_data),
    .ing_sop         (ing7_sop),
    .ing_eop         (ing7_eop),
    .ing_bytes       (ing7_bytes),
    .ing_cfg         (ing7_cfg),
    .ing_head        (ing7_head),
    .ing_copies      (ing7_copies),
    .copy_valid      (copy7_valid),
    .copy_data       (copy7_data),
    .copy_sop        (copy7_sop),
    .copy_eop        (copy7_eop),
    .copy_bytes      (copy7_bytes),
    .copy_port       (copy7_port),
    .copy_up         (copy7_up),
    .copy_credit     (copy7_credit),
    .cfg_wr_valid    (cfg_wr_valid[7]),
    .cfg_wr_kind     (cfg_wr_kind),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_word     (cfg_wr_word),
    .cfg_wr_data     (cfg_wr_data),
    .cfgf_valid      (cfgf_valid[7]),
    .cfgf_ready      (cfgf_ready[7]),
    .cfgf_data       (cfgf_data[7]),
    .cfgf_last       (cfgf_last[7]),
    .stat_event      (stat_event[7]),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_idle       (bist_idle[7]),
    .bist_fail       (bist_fail[7])
  );
  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic rst_n;

  mcr_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // --------------------------------------------------------------------------
  // Configuration decoder
  // --------------------------------------------------------------------------
  logic decoder_idle;

  mcr_cfg_decoder u_cfg_decoder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .pin_rst_n    (core_rst_n),
    .cfgf_valid   (cfgf_valid),
    .cfgf_data    (cfgf_data),
    .cfgf_last    (cfgf_last),
    .cfgf_ready   (cfgf_ready),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_kind  (cfg_wr_kind),
    .cfg_wr_index (cfg_wr_index),
    .cfg_wr_word  (cfg_wr_word),
    .cfg_wr_data  (cfg_wr_data),
    .idle         (decoder_idle)
  );

  // --------------------------------------------------------------------------
  // Crossings between tck and core_clk
  // --------------------------------------------------------------------------
  logic        mbist_req;
  logic        mbist_req_sync;
  logic        mbist_ack;
  logic        mbist_ack_sync;
  logic        mbist_running;
  logic        mbist_done;
  logic [1:0]  mbist_status_sync;
  logic [55:0] mbist_pass;
  logic        stat_req;
  logic        stat_req_sync;
  logic [5:0]  stat_index;
  logic        stat_ack;
  logic        stat_ack_sync;
  logic [47:0] stat_count;

  mcr_sync #(.WIDTH(1)) u_sync_mbist_req (
    .clk (core_clk),
    .d   (mbist_req),
    .q   (mbist_req_sync)
  );

  mcr_sync #(.WIDTH(1)) u_sync_stat_req (
    .clk (core_clk),
    .d   (stat_req),
    .q   (stat_req_sync)
  );

  mcr_sync #(.WIDTH(1)) u_sync_mbist_ack (
    .clk (tck),
    .d   (mbist_ack),
    .q   (mbist_ack_sync)
  );

  mcr_sync #(.WIDTH(1)) u_sync_stat_ack (
    .clk (tck),
    .d   (stat_ack),
    .q   (stat_ack_sync)
  );

  mcr_sync #(.WIDTH(2)) u_sync_mbist_status (
    .clk (tck),
    .d   ({mbist_done, mbist_running}),
    .q   (mbist_status_sync)
  );

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  mcr_stats u_stats (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pin_rst_n      (core_rst_n),
    .scan_en        (scan_en),
    .stat_event     (stat_event),
    .snapshot_req   (stat_req_sync),
    .snapshot_index (stat_index),
    .snapshot_ack   (stat_ack),
    .snapshot_count (stat_count)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  mcr_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .start_req       (mbist_req_sync),
    .start_ack       (mbist_ack),
    .running         (mbist_running),
    .done            (mbist_done),
    .pass            (mbist_pass),
    .decoder_idle    (decoder_idle),
    .bist_idle       (bist_idle),
    .bist_fail       (bist_fail),
    .bist_quiesce    (bist_quiesce),
    .bist_mode       (bist_mode),
    .bist_op         (bist_op),
    .bist_addr       (bist_addr),
    .bist_background (bist_background)
  );

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------
  mcr_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_req     (mbist_req),
    .mbist_ack     (mbist_ack_sync),
    .mbist_running (mbist_status_sync[0]),
    .mbist_done    (mbist_status_sync[1]),
    .mbist_pass    (mbist_pass),
    .stat_req      (stat_req),
    .stat_index    (stat_index),
    .stat_ack      (stat_ack_sync),
    .stat_count    (stat_count)
  );

  // --------------------------------------------------------------------------
  // Header-vector stages
  // --------------------------------------------------------------------------
  logic         hv_mid_valid;
  logic [599:0] hv_mid_data;

  mcr_hv_stage u_hv_stage0 (
    .clk       (core_clk),
    .in_valid  (hv_in_valid),
    .in_data   (hv_in_data),
    .out_valid (hv_mid_valid),
    .out_data  (hv_mid_data)
  );

  mcr_hv_stage u_hv_stage1 (
    .clk       (core_clk),
    .in_valid  (hv_mid_valid),
    .in_data   (hv_mid_data),
    .out_valid (hv_out_valid),
    .out_data  (hv_out_data)
  );

endmodule
