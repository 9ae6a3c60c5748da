// -----------------------------------------------------------------------------
// mcr_tb.sv  Self-checking top-level testbench of mcr_top
// -----------------------------------------------------------------------------

// =============================================================================
// Port bundle
// =============================================================================
interface mcr_tb_if;
  localparam int SLICES = 8;

  logic         core_clk;
  logic         core_rst_n;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en;
  logic         test_mode;
  logic [63:0]  scan_in;
  logic         hv_in_valid;
  logic [599:0] hv_in_data;
  logic         hv_out_valid;
  logic [599:0] hv_out_data;

  logic         ing_valid  [SLICES];
  logic         ing_ready  [SLICES];
  logic [511:0] ing_data   [SLICES];
  logic         ing_sop    [SLICES];
  logic         ing_eop    [SLICES];
  logic [5:0]   ing_bytes  [SLICES];
  logic         ing_cfg    [SLICES];
  logic [7:0]   ing_head   [SLICES];
  logic [7:0]   ing_copies [SLICES];
  logic         copy_valid [SLICES];
  logic [511:0] copy_data  [SLICES];
  logic         copy_sop   [SLICES];
  logic         copy_eop   [SLICES];
  logic [5:0]   copy_bytes [SLICES];
  logic [7:0]   copy_port  [SLICES];
  logic         copy_up    [SLICES];
  logic         copy_credit[SLICES];
endinterface

// =============================================================================
// Bench
// =============================================================================
package mcr_tb_pkg;

  import mcr_model_pkg::*;

  localparam int        SLOTS         = 32;
  localparam int        STALL_LIMIT   = 20000;
  localparam int        MBIST_LIMIT   = 50000;
  localparam int        MARCH_CYCLES  = 5120;
  localparam int        MAX_ERRORS    = 20;
  localparam int        SETTLE_CYCLES = 2000;
  localparam bit [31:0] IDCODE        = 32'h1A3C_5001;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE     = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STAT = 4'b1001;
  localparam bit [3:0] IR_STAT_SEL   = 4'b1010;
  localparam bit [3:0] IR_STAT_READ  = 4'b1011;
  localparam bit [3:0] IR_BYPASS     = 4'b1111;

  typedef struct {
    bit [511:0] data;
    bit         sop;
    bit         eop;
    bit [5:0]   count;
    bit         cfg;
    bit [7:0]   head;
    bit [7:0]   copies;
    bit         config_packet;
    int         gap;
    } cell_t;

  class mcr_bench;

    virtual mcr_tb_if bus;
    real              period_ns;

    // Inputs of the design, applied by the top module
    logic         drive_ing_valid  [SLICES];
    logic [511:0] drive_ing_data   [SLICES];
    logic         drive_ing_sop    [SLICES];
    logic         drive_ing_eop    [SLICES];
    logic [5:0]   drive_ing_bytes  [SLICES];
    logic         drive_ing_cfg    [SLICES];
    logic [7:0]   drive_ing_head   [SLICES];
    logic [7:0]   drive_ing_copies [SLICES];
    logic         drive_copy_credit[SLICES];
    logic         drive_hv_valid;
    logic [599:0] drive_hv_data;
    bit           pin_core_rst_n = 1'b0;
    bit           pin_trst_n     = 1'b0;
    bit           pin_tck_run    = 1'b0;
    bit           pin_tms        = 1'b1;
    bit           pin_tdi        = 1'b0;
    bit           pin_test_mode  = 1'b0;

    function new(virtual mcr_tb_if bus_handle, real period);
      bus       = bus_handle;
      period_ns = period;
    endfunction

    // =========================================================================
    // Bench state
    // =========================================================================

    mcr_model model;
    mcr_copy  copy_open [SLICES];

    longint   cycle = 0;
    int       errors = 0;
    bit       monitor_on = 0;
    bit       finished = 0;
    longint   last_progress = 0;

    // Ingress drivers
    cell_t    ing_queue      [SLICES][$];
    cell_t    ing_slot       [SLICES];
    bit       ing_full       [SLICES];
    bit       ing_drove      [SLICES];
    bit       ing_ready_seen [SLICES];
    bit       ing_hold       [SLICES];
    bit       hold_until_up  [SLICES];
    int       gap_left       [SLICES];
    int       ing_idle_pct   [SLICES];
    longint   ing_accepted   [SLICES];
    longint   ing_sops       [SLICES];
    int       serial = 0;

    // Traffic sources
    int       src_left        [SLICES];
    int       src_cells_min   [SLICES];
    int       src_cells_max   [SLICES];
    int       src_copies_min  [SLICES];
    int       src_copies_max  [SLICES];
    int       src_ring_first  [SLICES];
    int       src_ring_last   [SLICES];
    int       src_fixed_bytes [SLICES];
    bit       src_fit         [SLICES];

    // Rings of list nodes, by slice
    int       ring_base [SLICES][16];
    int       ring_len  [SLICES][16];
    int       ring_lmax [SLICES][16];

    // Buffer admission
    int       slots_used     [SLICES];
    int       credits_due    [SLICES];
    longint   credits_given  [SLICES];
    longint   cells_taken    [SLICES];
    bit       credit_last    [SLICES];
    bit       up_seen        [SLICES];
    bit       copy_is_open   [SLICES];
    bit       data_seen      [SLICES];
    bit [511:0] data_last    [SLICES];
    int       drain_pct      [SLICES];
    longint   copies_seen    [SLICES];
    longint   copy_cells     [SLICES];
    longint   first_delay    [SLICES];
    longint   single_copies  [SLICES];
    longint   multi_copies   [SLICES];
    longint   last_copy_cycle = 0;

    // Reset tracking
    int       pin_low_cycles  = 0;
    int       pin_high_cycles = 0;
    bit       reset_done      = 0;

    // Throughput windows
    bit       meas_on     [SLICES];
    longint   meas_from_id[SLICES];
    longint   meas_cycles [SLICES];
    longint   meas_writes [SLICES];
    longint   meas_reads  [SLICES];
    bit       counted_now [SLICES];

    // Header vectors
    bit           hv_valid_hist [3];
    bit [599:0]   hv_data_hist  [3];
    int           hv_known = 0;
    longint       hv_checked = 0;

    // Ingress holds beside a long replication
    bit       held_watch [SLICES];
    int       held_run   [SLICES];
    int       held_max   [SLICES];

    // Second workload phase, from the packet with this serial number
    int       phase_serial [SLICES];

    // Ingress trace of a window, one character a cycle
    bit       edge_watch = 0;
    string    edge_trace [SLICES];

    // MBIST
    bit       sop_blocked = 0;

    // Sops behind a configuration packet
    longint   cfg_eop_cycle [SLICES];
    int       cfg_eop_words [SLICES];
    int       cfg_after     [SLICES];

    // TAP loop beside a run
    bit       tap_busy = 0;
    bit       tap_looping = 0;

    // Configuration words under construction
    bit [31:0] cfg_build[$];

    // =========================================================================
    // Utilities
    // =========================================================================
    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    function bit [511:0] random_cell();
      bit [511:0] value;
      for (int w = 0; w < 16; w++) value[32*w +: 32] = $urandom;
      return value;
    endfunction

    function bit [599:0] random_vector();
      bit [599:0] value;
      for (int w = 0; w < 19; w++) value[32*w +: 32] = $urandom;
      return value;
    endfunction

    function int pick(int low, int high);
      if (high <= low) return low;
      return int'($urandom_range(high, low));
    endfunction

    function bit chance(int percent);
      return int'($urandom_range(99, 0)) < percent;
    endfunction

    // =========================================================================
    // Packet construction
    // =========================================================================
    function void push_cell(int s, bit [511:0] data, bit sop, bit eop, bit [5:0] count,
                            bit cfg, bit [7:0] head, bit [7:0] copies, bit config_packet);
      cell_t item;
      bit [511:0] noise = random_cell();
      item.data          = data;
      item.sop           = sop;
      item.eop           = eop;
      item.config_packet = config_packet;
      item.gap           = 0;

      // fields the slice must ignore carry noise
      item.count  = eop ? count : noise[5:0];
      item.cfg    = sop ? cfg : noise[8];
      item.head   = sop ? head : noise[23:16];
      item.copies = sop ? copies : noise[31:24];
      ing_queue[s].push_back(item);
    endfunction

    // Data packet of the given body size. The first two body bytes carry a
    // serial number so that pending bodies differ.
    function void send_data(int s, int body_bytes, int head, int copies);
      int         cells = (body_bytes + CELL_BYTES - 1) / CELL_BYTES;
      bit [511:0] data;
      for (int c = 0; c < cells; c++) begin
        data = random_cell();
        if (c == 0) begin
          data[7:0]  = serial[7:0];
          data[15:8] = serial[15:8];
        end
        push_cell(s, data, c == 0, c == cells - 1, 6'(body_bytes - 64 * c), 1'b0,
                  8'(head), 8'(copies), 1'b0);
      end
      serial++;
    endfunction

    // Cells outside any packet: no sop, the last with eop
    function void send_stray(int s, int cells);
      for (int c = 0; c < cells; c++)
        push_cell(s, random_cell(), 1'b0, c == cells - 1, 6'(pick(1, 63)), 1'b0, 8'd0, 8'd1, 1'b0);
    endfunction

    function void cfg_node(bit [7:0] mask, int index, int next_node, int port, int edit);
      cfg_build.push_back({mask, 2'b01, 14'($urandom), 8'(index)});
      cfg_build.push_back({8'($urandom), 8'(edit), 8'(port), 8'(next_node)});
    endfunction

    function void cfg_record(bit [7:0] mask, int index, int length, bit [111:0] encap);
      bit [127:0] record = {12'($urandom), 4'(length), encap};
      cfg_build.push_back({mask, 2'b10, 14'($urandom), 8'(index)});
      for (int w = 0; w < 4; w++) cfg_build.push_back(record[32*w +: 32]);
    endfunction

    function void cfg_noop(bit [7:0] mask);
      cfg_build.push_back({mask, ($urandom % 2) ? 2'b11 : 2'b00, 14'($urandom), 8'($urandom)});
    endfunction

    function bit [111:0] random_encap();
      bit [127:0] value;
      for (int w = 0; w < 4; w++) value[32*w +: 32] = $urandom;
      return value[111:0];
    endfunction

    // Sends cfg_build on stream s as one configuration packet. Each cell
    // after the first waits min_gap to max_gap idle cycles before it is
    // offered.
    function void send_cfg(int s, int max_gap = 0, int min_gap = 0);
      int         total = cfg_build.size();
      int         taken = 0;
      int         words;
      bit [511:0] data;
      while (taken < total) begin
        words = (total - taken > 16) ? 16 : total - taken;
        data  = random_cell();
        for (int w = 0; w < words; w++) data[32*w +: 32] = cfg_build[taken + w];
        push_cell(s, data, taken == 0, taken + words == total, 6'(4 * words - pick(0, 3)), 1'b1,
                  8'd0, 8'd0, 1'b1);
        if (taken != 0) ing_queue[s][$].gap = pick(min_gap, max_gap);
        taken += words;
      end
      cfg_build.delete();
    endfunction

    // A ring of list nodes, each with its own record. Every node is a valid
    // head, and any number of copies follows the ring.
    function void cfg_ring(bit [7:0] mask, int ring, int base, int length, int port,
                           int record_base, int lmin, int lmax);
      int encap_length;
      for (int k = 0; k < length; k++) begin
        encap_length = pick(lmin, lmax);
        cfg_record(mask, record_base + k, encap_length, random_encap());
        cfg_node(mask, base + k, base + (k + 1) % length, port + k, record_base + k);
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!mask[s]) continue;
        ring_base[s][ring] = base;
        ring_len[s][ring]  = length;
        ring_lmax[s][ring] = (lmax > 14) ? 14 : lmax;
      end
    endfunction

    // Next packet of a slice's traffic source
    function void source_packet(int s);
      int ring  = pick(src_ring_first[s], src_ring_last[s]);
      int cells = pick(src_cells_min[s], src_cells_max[s]);
      int last;
      int body;

      // skip rings that this slice does not have
      for (int tries = 0; tries < 16 && ring_len[s][ring] == 0; tries++)
        ring = pick(src_ring_first[s], src_ring_last[s]);
      if (ring_len[s][ring] == 0) ring = 0;
      if (phase_serial[s] == -1) phase_serial[s] = serial;
      if (src_fixed_bytes[s] > 0) begin
        body = src_fixed_bytes[s];
      end else begin
        // no copy gains an output cell: the last cell's bytes plus the
        // ring's longest encapsulation fit in 64, and a full last cell has none
        if (!src_fit[s]) last = pick(1, 64);
        else if (ring_lmax[s][ring] == 0) last = pick(1, 64);
        else last = pick(1, 64 - ring_lmax[s][ring]);
        body = 64 * (cells - 1) + last;
      end
      send_data(s, body, ring_base[s][ring] + pick(0, ring_len[s][ring] - 1),
                pick(src_copies_min[s], src_copies_max[s]));
      src_left[s]--;
    endfunction

    function void source(int s, int packets, int cells_min, int cells_max,
                         int copies_min, int copies_max, int ring_first, int ring_last, bit fit);
      src_left[s]        = packets;
      src_cells_min[s]   = cells_min;
      src_cells_max[s]   = cells_max;
      src_copies_min[s]  = copies_min;
      src_copies_max[s]  = copies_max;
      src_ring_first[s]  = ring_first;
      src_ring_last[s]   = ring_last;
      src_fit[s]         = fit;
      src_fixed_bytes[s] = 0;
    endfunction

    function void flush_stream(int s);
      ing_queue[s].delete();
      ing_full[s] = 0;
      src_left[s] = 0;
    endfunction

    // =========================================================================
    // Cycle processing
    // =========================================================================
    // Called at every falling edge of core_clk: outputs of the last rising
    // edge are stable, and inputs driven here meet the next one.
    function void step();
      cycle++;
      if (monitor_on && !finished) begin
        reset_checks();
        for (int s = 0; s < SLICES; s++) begin
          counted_now[s] = meas_on[s] && model.in_replication(s) >= 6 &&
                           model.stored[s][0].id >= meas_from_id[s];
          if (counted_now[s]) meas_cycles[s]++;
          ingress_accept(s);
          copy_monitor(s);
        end
        stall_check();
      end
      header_vectors();
      for (int s = 0; s < SLICES; s++) begin
        admission_drive(s);
        ingress_drive(s);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Ingress
    // -------------------------------------------------------------------------
    function void ingress_accept(int s);
      cell_t item;
      // the edge just passed: T cell taken, r ready and no cell offered,
      // w cell offered and ready low, . neither
      if (edge_watch)
        edge_trace[s] = {edge_trace[s], ing_ready_seen[s] ? (ing_drove[s] ? "T" : "r") : (ing_drove[s] ? "w" : ".")};
      if ($isunknown(bus.ing_ready[s])) fail($sformatf("ing%0d_ready unknown", s));
      if (bus.ing_ready[s] === 1'b1 && bus.copy_up[s] !== 1'b1)
        fail($sformatf("ing%0d_ready high while copy%0d_up is low", s, s));

      if (ing_drove[s] && ing_ready_seen[s]) begin
        item = ing_slot[s];
        ing_full[s] = 0;
        ing_accepted[s]++;
        last_progress = cycle;
        cfg_sop_check(s, item);
        if (item.sop) begin
          ing_sops[s]++;
          if (sop_blocked) fail($sformatf("slice %0d took a sop while MBIST was running", s));
          if (phase_serial[s] >= 0 && !item.config_packet && item.data[15:0] == 16'(phase_serial[s])) begin
            meas_from_id[s]   = model.next_id;
            phase_serial[s]   = -2;
          end
        end
        if (counted_now[s] && !item.config_packet) meas_writes[s]++;
        void'(model.ingress_cell(s, item.data, item.sop, item.eop, item.count, item.cfg,
                                 item.head, item.copies, cycle));
      end
      if (held_watch[s]) begin
        if (ing_drove[s] && !ing_ready_seen[s] && model.held_cells(s) < 200) held_run[s]++;
        else held_run[s] = 0;
        if (held_run[s] > held_max[s]) held_max[s] = held_run[s];
      end
      ing_ready_seen[s] = bus.ing_ready[s] === 1'b1;
    endfunction

    // A configuration packet's eop cell of w words is taken at edge H. Its
    // words leave one a cycle at most, so the top takes the last one at
    // H + w or later, and one further cell at most is taken until then
    // (Annaba-MCR ports and registers, sections 4.2 and 4.3). No sop is taken
    // for 8 cycles after that (Annaba-MCR specification, section 3.2), so a
    // sop taken second behind the eop cell comes at H + w + 9 or later. The
    // check allows H + w + 8.
    function void cfg_sop_check(int s, cell_t item);
      longint earliest;
      if (cfg_after[s] >= 0) begin
        cfg_after[s]++;
        earliest = cfg_eop_cycle[s] + cfg_eop_words[s] + 8;
        if (cfg_after[s] >= 2 && item.sop && cycle < earliest)
          fail($sformatf("slice %0d took a sop %0d cycles after the eop cell of a configuration packet of %0d words in that cell, under %0d",
                         s, cycle - cfg_eop_cycle[s], cfg_eop_words[s], cfg_eop_words[s] + 8));
        if (cycle >= earliest) cfg_after[s] = -1;
      end
      if (item.config_packet && item.eop) begin
        cfg_eop_cycle[s] = cycle;
        cfg_eop_words[s] = (item.count == 0) ? 16 : (int'(item.count) + 3) / 4;
        cfg_after[s]     = 0;
      end
    endfunction

    function void ingress_drive(int s);
      bit valid;
      if (!ing_full[s]) begin
        if (ing_queue[s].size() == 0 && src_left[s] > 0) source_packet(s);
        if (ing_queue[s].size() != 0) begin
          ing_slot[s] = ing_queue[s].pop_front();
          ing_full[s] = 1;
          gap_left[s] = ing_slot[s].gap;
        end
      end
      if (gap_left[s] > 0) gap_left[s]--;
      valid = ing_full[s] && gap_left[s] == 0 && (!ing_hold[s] || (hold_until_up[s] && up_seen[s])) &&
              !chance(ing_idle_pct[s]);
      ing_drove[s]        = valid;
      drive_ing_valid[s]  = valid;
      drive_ing_data[s]   = ing_slot[s].data;
      drive_ing_sop[s]    = ing_slot[s].sop;
      drive_ing_eop[s]    = ing_slot[s].eop;
      drive_ing_bytes[s]  = ing_slot[s].count;
      drive_ing_cfg[s]    = ing_slot[s].cfg;
      drive_ing_head[s]   = ing_slot[s].head;
      drive_ing_copies[s] = ing_slot[s].copies;
    endfunction

    // -------------------------------------------------------------------------
    // Copy output and buffer admission
    // -------------------------------------------------------------------------
    function void copy_monitor(int s);
      mcr_packet packet;
      int        available;
      int        spill;

      if ($isunknown({bus.copy_valid[s], bus.copy_up[s]})) begin
        fail($sformatf("copy%0d_valid or copy%0d_up unknown", s, s));
        return;
      end

      // copy_data holds between cells while the output is up
      if (data_seen[s] && bus.copy_up[s] && !bus.copy_valid[s] && bus.copy_data[s] !== data_last[s])
        fail($sformatf("copy%0d_data changed while copy%0d_valid was low", s, s));
      data_last[s] = bus.copy_data[s];
      if (bus.copy_valid[s]) data_seen[s] = 1;

      // output down: drop a partial copy and everything in replication
      if (!bus.copy_up[s]) begin
        if (bus.copy_valid[s]) fail($sformatf("copy%0d_valid high while copy%0d_up is low", s, s));
        if (up_seen[s]) begin
          if (copy_is_open[s]) begin
            slots_used[s] -= (copy_open[s].cells < slots_used[s]) ? copy_open[s].cells : slots_used[s];
            copy_is_open[s] = 0;
          end
          model.reset_slice(s);
        end
        up_seen[s]       = 0;
        credits_due[s]   = 0;
        credits_given[s] = 0;
        cells_taken[s]   = 0;
        credit_last[s]   = 0;
        return;
      end

      if (!up_seen[s]) begin
        up_seen[s]     = 1;
        credits_due[s] = SLOTS - slots_used[s];
      end

      if (!bus.copy_valid[s]) return;

      // the counter before the launching edge holds credits driven two
      // negedges ago or earlier
      available = int'(credits_given[s] - credit_last[s] - cells_taken[s]);
      if (available <= 0)
        fail($sformatf("copy%0d cell sent without a credit (%0d given, %0d cells)",
                       s, credits_given[s], cells_taken[s]));
      cells_taken[s]++;
      slots_used[s]++;
      copy_cells[s]++;
      last_progress   = cycle;
      last_copy_cycle = cycle;
      if (counted_now[s]) meas_reads[s]++;

      if (bus.copy_sop[s]) begin
        if (copy_is_open[s]) fail($sformatf("copy%0d sop inside an open copy", s));
        copy_open[s].start(s, bus.copy_port[s], cycle);
        copy_is_open[s] = 1;
      end else if (!copy_is_open[s]) begin
        fail($sformatf("copy%0d cell outside a copy", s));
        return;
      end else if (bus.copy_port[s] != copy_open[s].port) begin
        fail($sformatf("copy%0d port changed inside a copy (%0d to %0d)", s,
                       copy_open[s].port, bus.copy_port[s]));
      end
      if (!bus.copy_eop[s] && bus.copy_bytes[s] != 0)
        fail($sformatf("copy%0d_bytes is %0d on a cell that is not eop", s, bus.copy_bytes[s]));
      copy_open[s].add_cell(bus.copy_data[s], bus.copy_eop[s], bus.copy_bytes[s]);

      if (copy_open[s].cells > MAX_CELLS + 1 && !bus.copy_eop[s]) begin
        fail($sformatf("copy%0d longer than %0d cells", s, MAX_CELLS + 1));
        copy_is_open[s] = 0;
        return;
      end

      if (bus.copy_eop[s]) begin
        copy_is_open[s] = 0;
        copies_seen[s]++;
        packet = model.take_copy(copy_open[s]);
        if (packet == null) begin
          unmatched(copy_open[s]);
        end else begin
          // a cell seen here crosses the port at the next rising edge
          if (packet.copies_done == 1) first_delay[s] = copy_open[s].t_sop + 1 - packet.t_eop;
          if (packet.copies == 1) single_copies[s]++;
          else multi_copies[s]++;
          spill = copy_open[s].cells - packet.cells;
          if (counted_now[s]) meas_reads[s] -= spill;
        end
      end
    endfunction

    function void unmatched(mcr_copy c);
      string     text;
      mcr_packet p;
      text = $sformatf("copy%0d matches no stored packet: port %0d, %0d bytes in %0d cells, bytes",
                       c.slice, c.port, c.length, c.cells);
      for (int b = 0; b < 16 && b < c.length; b++) text = {text, $sformatf(" %02x", c.data[b])};
      fail(text);
      for (int k = 0; k < model.stored[c.slice].size() && k < 6; k++) begin
        p = model.stored[c.slice][k];
        $display("  stored packet %0d: head %0d, %0d bytes, copy %0d of %0d, next node %0d, eop cycle %0d, body %02x %02x",
                 p.id, p.head, p.body.size(), p.copies_done + 1, p.copies, p.nodes[0], p.t_eop,
                 p.body[0], (p.body.size() > 1) ? p.body[1] : 8'h00);
      end
    endfunction

    function void admission_drive(int s);
      bit give;

      // cells leave the admission buffer, each returning a credit
      if (monitor_on && up_seen[s] && slots_used[s] > 0) begin
        if (drain_pct[s] >= 100) begin
          credits_due[s] += slots_used[s];
          slots_used[s] = 0;
        end else if (chance(drain_pct[s])) begin
          credits_due[s]++;
          slots_used[s]--;
        end
      end

      give = monitor_on && up_seen[s] && credits_due[s] > 0;
      if (give) begin
        credits_due[s]--;
        credits_given[s]++;
      end
      credit_last[s]       = give;
      drive_copy_credit[s] = give;
    endfunction

    // -------------------------------------------------------------------------
    // Core reset behaviour at the ports
    // -------------------------------------------------------------------------
    function void reset_checks();
      if (bus.core_rst_n === 1'b0) begin
        pin_low_cycles++;
        pin_high_cycles = 0;
        for (int s = 0; s < SLICES; s++) cfg_after[s] = -1;
      end else begin
        pin_high_cycles++;
        if (pin_high_cycles == 1 && pin_low_cycles > 0) reset_done = 1;
        pin_low_cycles = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (pin_low_cycles >= 4 && (bus.copy_up[s] !== 1'b0 || bus.ing_ready[s] !== 1'b0 || bus.copy_valid[s] !== 1'b0))
          fail($sformatf("slice %0d not quiet %0d cycles into a core reset", s, pin_low_cycles));
        if (reset_done && pin_high_cycles == 6 && bus.copy_up[s] !== 1'b1)
          fail($sformatf("copy%0d_up still low 6 cycles after the core reset", s));
      end
    endfunction

    // Every slice with work must make progress
    function void stall_check();
      bit busy = 0;
      for (int s = 0; s < SLICES; s++)
        if (ing_full[s] || model.in_replication(s) != 0) busy = 1;
      if (!busy || bus.core_rst_n !== 1'b1) last_progress = cycle;
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
        last_progress = cycle;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Header-vector bus
    // -------------------------------------------------------------------------
    function void header_vectors();
      if (hv_known >= 2) begin
        hv_checked++;
        if (bus.hv_out_valid !== hv_valid_hist[1])
          fail($sformatf("hv_out_valid is %b, sent %b two cycles before", bus.hv_out_valid, hv_valid_hist[1]));
        else if (bus.hv_out_data !== hv_data_hist[1])
          fail("hv_out_data differs from hv_in_data two cycles before");
      end
      hv_valid_hist[1] = hv_valid_hist[0];
      hv_data_hist[1]  = hv_data_hist[0];
      hv_valid_hist[0] = chance(60);
      hv_data_hist[0]  = random_vector();
      drive_hv_valid   = hv_valid_hist[0];
      drive_hv_data    = hv_data_hist[0];
      if (hv_known < 2) hv_known++;
    endfunction

    // =========================================================================
    // TAP
    // =========================================================================
    task tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge bus.tck);
      pin_tms = tms_value;
      pin_tdi = tdi_value;
      @(posedge bus.tck);
      if ($isunknown(bus.tdo)) fail("tdo unknown");
      tdo_value = bus.tdo;
    endtask

    task tap_idle(input int count);
      bit unused;
      repeat (count) tap_step(1'b0, 1'b0, unused);
    endtask

    task tap_test_logic_reset();
      bit unused;
      repeat (5) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    endtask

    task tap_ir(input bit [3:0] instruction);
      bit       unused;
      bit [3:0] captured;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i], captured[i]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (captured !== 4'b0101) fail($sformatf("instruction register captured %b, not 0101", captured));
    endtask

    // The same, with a stop in Pause-IR after the first two bits
    task tap_ir_paused(input bit [3:0] instruction);
      bit       unused;
      bit [3:0] captured;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, instruction[0], captured[0]);
      tap_step(1'b1, instruction[1], captured[1]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, instruction[2], captured[2]);
      tap_step(1'b1, instruction[3], captured[3]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (captured !== 4'b0101) fail($sformatf("instruction register captured %b, not 0101", captured));
    endtask

    // Shifts a data register, leaving the TAP in Pause-DR
    task tap_dr_shift(input int length, input bit [63:0] value, output bit [63:0] captured);
      bit unused;
      captured = '0;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < length; i++) tap_step(i == length - 1, value[i], captured[i]);
      tap_step(1'b0, 1'b0, unused);
    endtask

    // From Pause-DR through Update-DR to Run-Test/Idle
    task tap_dr_update();
      bit unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    endtask

    task tap_dr(input int length, input bit [63:0] value, output bit [63:0] captured);
      tap_dr_shift(length, value, captured);
      tap_dr_update();
    endtask

    task check_idcode();
      bit [63:0] captured;
      tap_dr(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE read %08h", captured[31:0]));
      else $display("IDCODE %08h", captured[31:0]);
    endtask

    task read_counter(input int index, output bit [47:0] value);
      bit [63:0] captured;
      tap_ir(IR_STAT_SEL);
      tap_dr(6, 64'(index), captured);
      tap_idle(6);
      tap_ir(IR_STAT_READ);
      tap_dr(48, 64'h0, captured);
      value = captured[47:0];
    endtask

    task read_mbist(output bit [57:0] status);
      bit [63:0] captured;
      tap_dr(58, 64'h0, captured);
      status = captured[57:0];
    endtask

    // =========================================================================
    // Sequences
    // =========================================================================
    task cycles(input int count);
      repeat (count) @(posedge bus.core_clk);
    endtask

    // The top module moves a reset pin between clock edges, as a board
    // would, and these return once the pin has moved.
    task set_core_rst_n(input bit value);
      pin_core_rst_n = value;
      wait (bus.core_rst_n === value);
    endtask

    task set_trst_n(input bit value);
      pin_trst_n = value;
      wait (bus.trst_n === value);
    endtask

    task core_reset(input int length);
      set_core_rst_n(1'b0);
      model.clear_events();
      repeat (length) @(posedge bus.core_clk);
      set_core_rst_n(1'b1);
    endtask

    // Time zero: both resets low, tck stopped
    task bench_start(input bit release_tap);
      pin_core_rst_n = 1'b0;
      pin_trst_n     = 1'b0;
      pin_tms        = 1'b1;
      pin_tdi        = 1'b0;
      drive_hv_valid = 1'b0;
      drive_hv_data  = '0;
      for (int s = 0; s < SLICES; s++) begin
        drive_ing_valid[s]   = 1'b0;
        drive_ing_data[s]    = '0;
        drive_ing_sop[s]     = 1'b0;
        drive_ing_eop[s]     = 1'b0;
        drive_ing_bytes[s]   = '0;
        drive_ing_cfg[s]     = 1'b0;
        drive_ing_head[s]    = '0;
        drive_ing_copies[s]  = '0;
        drive_copy_credit[s] = 1'b0;
        ing_full[s]          = 0;
        ing_drove[s]         = 0;
        ing_ready_seen[s]    = 0;
        ing_hold[s]          = 0;
        hold_until_up[s]     = 0;
        gap_left[s]          = 0;
        held_watch[s]        = 0;
        held_run[s]          = 0;
        held_max[s]          = 0;
        phase_serial[s]      = -2;
        ing_idle_pct[s]      = 0;
        ing_accepted[s]      = 0;
        ing_sops[s]          = 0;
        cfg_after[s]         = -1;
        src_left[s]          = 0;
        src_fixed_bytes[s]   = 0;
        slots_used[s]        = 0;
        credits_due[s]       = 0;
        credits_given[s]     = 0;
        cells_taken[s]       = 0;
        credit_last[s]       = 0;
        up_seen[s]           = 0;
        copy_is_open[s]      = 0;
        data_seen[s]         = 0;
        drain_pct[s]         = 100;
        copies_seen[s]       = 0;
        copy_cells[s]        = 0;
        single_copies[s]     = 0;
        multi_copies[s]      = 0;
        meas_on[s]           = 0;
        meas_from_id[s]      = 0;
        meas_cycles[s]       = 0;
        meas_writes[s]       = 0;
        meas_reads[s]        = 0;
        counted_now[s]       = 0;
        copy_open[s]         = new;
        for (int r = 0; r < 16; r++) begin
          ring_base[s][r] = 0;
          ring_len[s][r]  = 0;
          ring_lmax[s][r] = 0;
        end
      end
      model = new(SETTLE_CYCLES);

      cycles(3);
      monitor_on = 1;
      cycles(5);
      set_core_rst_n(1'b1);
      if (release_tap) begin
        cycles(2);
        set_trst_n(1'b1);
        pin_tck_run = 1;
        tap_idle(2);
      end
      cycles(8);
    endtask

    // Rings used by most runs: ring r has nodes 8r to 8r+length-1
    task configure_rings(input bit [7:0] streams, input int rings, input int length);
      int lmin;
      int lmax;
      for (int s = 0; s < SLICES; s++) begin
        if (!streams[s]) continue;
        for (int r = 0; r < rings; r++) begin
          lmin = (r == 0) ? 0 : 1 + (r - 1) * 14 / rings;
          lmax = (r == 0) ? 0 : r * 14 / (rings - 1);
          cfg_ring(8'(1 << s), r, 8 * r, length, 16 * s + 4 * r, 8 * r, lmin, lmax);
        end
        send_cfg(s);
      end
    endtask

    // Waits until every queue is sent and every copy has left
    task drain(input int limit);
      bit busy;
      for (int waited = 0; waited < limit; waited++) begin
        busy = 0;
        for (int s = 0; s < SLICES; s++)
          if (ing_full[s] || ing_queue[s].size() != 0 || src_left[s] != 0 ||
              model.in_replication(s) != 0 || copy_is_open[s]) busy = 1;
        if (!busy) return;
        @(posedge bus.core_clk);
      end
      for (int s = 0; s < SLICES; s++)
        if (model.in_replication(s) != 0 || ing_full[s])
          fail($sformatf("slice %0d not drained: %0d packets in replication, %0d cells queued",
                         s, model.in_replication(s), ing_queue[s].size() + ing_full[s]));
    endtask

    task bench_end();
      cycles(4);
      finished = 1;
      for (int s = 0; s < SLICES; s++)
        $display("slice %0d: %0d cells in, %0d copies in %0d cells out", s, ing_accepted[s],
                 copies_seen[s], copy_cells[s]);
      $display("header vectors checked: %0d", hv_checked);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    function void set_drain(int percent);
      for (int s = 0; s < SLICES; s++) drain_pct[s] = percent;
    endfunction

    // =========================================================================
    // Runs
    // =========================================================================
    // Some changes that the sign-off's mutant runs draw have no port check,
    // and some are shown only by sequences built for them.
    //
    // The header editor whose output valid flag takes no reset differs only
    // inside a core reset. The flag then follows the slot valid, which the
    // reset clears on its first edge, so it is clear from the second edge of
    // the synchronized reset on. The copy output register, cleared on every
    // edge of that reset, never takes it, and the other flags of the editor
    // are cleared as before. Only a synchronized reset of one cycle would
    // send the stale cell as a copy cell without sop and without credit, and
    // that needs core_rst_n low for less than the four cycles that Annaba-MCR
    // ports and registers, section 10.1, requires. At power-up the flag is
    // unknown for two edges, inside the same reset. No sequence within the
    // documents shows it.
    //
    // The list walker whose idle flag ignores its read stage differs only in
    // the cycle after a pass is granted. The packet of that pass still holds
    // its cell buffer entries then, because only its last copy's read frees
    // them, so the slice's idle flag is low in any case, and the MBIST
    // controller waits for 32 idle cycles in a row as well. No sequence
    // shows it.
    //
    // A memory wrapper that never compares its read data, or that never
    // reads its macro in the March, differs only on a faulty macro, whose
    // pass bit must then read 0 (Annaba-MCR test interface, section 5.1).
    // With fault-free macros every pass bit reads 1 either way, and no input
    // of the block makes a macro miss: the March owns the macros' pins from
    // the rise of bist_mode to the end of the test. A stuck cell would have
    // to be planted in the macro model, which means reaching inside the
    // design. The sign-off's bench allows neither that nor plusargs of its
    // own, and its memory models, the kit's, have no fault hook. Only the
    // gate-level BIST runs plant faults, through the project's memory
    // models, and they run on the netlists.
    //
    // The configuration writer that loads its gather index from every word 0,
    // list words included, differs only when a list word reaches a slice
    // between word 0 and word 3 of one edit record. The decoder never sends
    // that: it parses one command at a time, its words leave one queue in
    // order, and a record's words leave only once its third data word has
    // come without the packet ending. In the top no input sequence shows it.
    //
    // The allocator that drops entry 224 from its next pick in group 14
    // differs only when a drop frees entry 224 in the cycle in which the
    // writer takes the last other free entry of 224 to 239 while 0 to 223 and
    // 240 to 255 are all held. The writer then waits one cycle with an entry
    // free, and ing_ready rises one cycle late. A credit cannot free the
    // entry in that cycle: a copy's read frees it, and the cell buffer takes
    // one read or one write a cycle. The alloc_edge sweep, which long_packets
    // ends with, builds that state with one-copy packets, withheld credit and
    // an open packet dropped by a sop, and compares ing_ready and the cells
    // taken with the same sequence in group 13, where this change makes no
    // difference. The sign-off's mutant run counts the change caught by
    // long_packets.
    // -------------------------------------------------------------------------
    // workload: throughput with and without encapsulation spill
    // -------------------------------------------------------------------------
    task run_workload();
      real   rate;
      real   least;
      real   least_spill;
      longint target;

      bench_start(1);

      // rings 0 to 3 by encapsulation band, ring 4 with L = 14 for the spill phase
      for (int s = 0; s < SLICES; s++) begin
        cfg_ring(8'(1 << s), 0, 0,  4, 16 * s,      0,  0,  0);
        cfg_ring(8'(1 << s), 1, 8,  4, 16 * s + 4,  8,  1,  4);
        cfg_ring(8'(1 << s), 2, 16, 4, 16 * s + 8,  16, 5,  9);
        cfg_ring(8'(1 << s), 3, 24, 4, 16 * s + 12, 24, 10, 14);
        cfg_ring(8'(1 << s), 4, 32, 6, 128 + 8 * s, 32, 14, 14);
        send_cfg(s);
        source(s, 1_000_000, 1, 3, 4, 8, 0, 3, 1);
        meas_on[s] = 1;
      end

      // TAP and configuration activity during the measurement
      cycles(2500);
      check_idcode();
      for (int s = 0; s < SLICES; s++) begin
        cfg_record(8'(1 << s), 9, pick(1, 4), random_encap());
        cfg_record(8'(1 << s), 26, pick(10, 14), random_encap());
        send_cfg(s);
      end

      target = 10_000;
      for (int waited = 0; waited < 40_000; waited += 100) begin
        if (least_cycles() >= target) break;
        cycles(100);
      end

      least = 1.0e9;
      for (int s = 0; s < SLICES; s++) begin
        meas_on[s] = 0;
        rate = real'(meas_writes[s] + meas_reads[s]) / real'(meas_cycles[s] > 0 ? meas_cycles[s] : 1);
        $display("slice %0d: %0d writes, %0d reads in %0d cycles, %.4f accesses a cycle",
                 s, meas_writes[s], meas_reads[s], meas_cycles[s], rate);
        if (meas_cycles[s] < target) fail($sformatf("slice %0d had only %0d cycles with six packets in replication", s, meas_cycles[s]));
        if (rate < least) least = rate;
      end
      $display("FIGURE slice_gbps %.1f", least * 512.0 / period_ns);

      // one-cell packets of 64 bytes, L = 14, six copies each
      for (int s = 0; s < SLICES; s++) begin
        meas_cycles[s] = 0;
        meas_writes[s] = 0;
        meas_reads[s]  = 0;
        source(s, 1_000_000, 1, 1, 6, 6, 4, 4, 0);
        src_fixed_bytes[s] = 64;
        phase_serial[s]    = -1;
        meas_from_id[s]    = 64'h7fff_ffff_ffff_ffff;
        meas_on[s]         = 1;
      end
      target = 3_000;
      for (int waited = 0; waited < 20_000; waited += 100) begin
        if (least_cycles() >= target) break;
        cycles(100);
      end

      least_spill = 1.0e9;
      for (int s = 0; s < SLICES; s++) begin
        meas_on[s]  = 0;
        src_left[s] = 0;
        rate = real'(meas_writes[s] + meas_reads[s]) / real'(meas_cycles[s] > 0 ? meas_cycles[s] : 1);
        $display("slice %0d spill: %0d writes, %0d reads in %0d cycles, %.4f accesses a cycle",
                 s, meas_writes[s], meas_reads[s], meas_cycles[s], rate);
        if (meas_cycles[s] < target) fail($sformatf("slice %0d had only %0d spill cycles with six packets in replication", s, meas_cycles[s]));
        if (rate < least_spill) least_spill = rate;
      end
      $display("FIGURE slice_spill_gbps %.1f", least_spill * 512.0 / period_ns);

      drain(20_000);
    endtask

    function longint least_cycles();
      longint least = meas_cycles[0];
      for (int s = 1; s < SLICES; s++) if (meas_cycles[s] < least) least = meas_cycles[s];
      return least;
    endfunction

    // -------------------------------------------------------------------------
    // core_reset: resets in mid-copy with credits outstanding
    // -------------------------------------------------------------------------
    task run_core_reset();
      longint copies_before [SLICES];

      bench_start(1);
      configure_rings(8'hFF, 4, 4);
      for (int s = 0; s < SLICES; s++) source(s, 1_000_000, 1, 6, 1, 5, 0, 3, 0);
      set_drain(40);

      // the TAP keeps working through core resets
      tap_busy = 1;
      fork
        begin
          tap_looping = 1;
          while (tap_busy) check_idcode();
          tap_looping = 0;
        end
      join_none

      for (int round = 0; round < 2; round++) begin
        cycles(1200);

        // wait for slice 0 in the middle of a copy with credits out
        for (int waited = 0; waited < 2000; waited++) begin
          @(posedge bus.core_clk);
          if (copy_is_open[0] && credits_given[0] > cells_taken[0] && slots_used[0] > 4) break;
        end
        if (!copy_is_open[0]) fail("slice 0 never seen in mid-copy before the core reset");
        if (round == 1) set_drain(0);

        set_core_rst_n(1'b0);
        model.clear_events();

        // streams 0 to 3 finish their open packet after the reset, so its
        // cells meet a writer that waits for a sop; streams 4 to 7 drop it and
        // offer a new packet right after the reset
        for (int s = 4; s < SLICES; s++) begin
          ing_queue[s].delete();
          ing_full[s] = 0;
          source_packet(s);
          src_left[s]++;
          ing_hold[s] = 1;
          hold_until_up[s] = s >= 6;
        end

        repeat (round == 0 ? 7 : 4) @(posedge bus.core_clk);
        set_core_rst_n(1'b1);
        ing_hold[4] = 0;
        ing_hold[5] = 0;
        for (int s = 0; s < SLICES; s++) copies_before[s] = copies_seen[s];

        cycles(300);
        set_drain(40);
        for (int s = 4; s < SLICES; s++) begin
          ing_hold[s] = 0;
          hold_until_up[s] = 0;
        end
        cycles(900);
        for (int s = 0; s < SLICES; s++)
          if (copies_seen[s] == copies_before[s]) fail($sformatf("slice %0d sent no copy after the core reset", s));
      end

      for (int s = 0; s < SLICES; s++) src_left[s] = 0;
      tap_busy = 0;
      drain(20_000);
      wait (!tap_looping);
    endtask

    // -------------------------------------------------------------------------
    // tap_reset: TAP reset with bus.tck stopped, during traffic
    // -------------------------------------------------------------------------
    task run_tap_reset();
      bit [63:0] captured;
      bit [15:0] first_half;
      bit        unused;
      bit [57:0] status;
      bit [15:0] pattern;
      longint    sops_before;

      bench_start(0);
      configure_rings(8'hFF, 3, 4);
      for (int s = 0; s < SLICES; s++) source(s, 1_000_000, 1, 4, 1, 4, 0, 2, 0);
      set_drain(80);
      cycles(800);

      // release with tck still stopped
      set_trst_n(1'b1);
      cycles(300);
      pin_tck_run = 1;
      tap_idle(1);
      check_idcode();

      // BYPASS, by its code and by an unused one
      tap_ir(IR_BYPASS);
      pattern = 16'($urandom);
      tap_dr(17, 64'(pattern), captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern)
        fail($sformatf("BYPASS returned %05h for %04h", captured[16:0], pattern));
      tap_ir_paused(4'b0110);
      pattern = 16'($urandom);
      tap_dr(17, 64'(pattern), captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern)
        fail($sformatf("code 0110 is not BYPASS: %05h for %04h", captured[16:0], pattern));

      // five tck cycles with tms high bring IDCODE back
      tap_test_logic_reset();
      check_idcode();

      // IDCODE shifted in two halves with a pause between, and an empty
      // scan of it, which changes nothing
      tap_dr_shift(16, 64'h0, captured);
      first_half = captured[15:0];
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 16; i++) tap_step(i == 15, 1'b0, captured[16 + i]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if ({captured[31:16], first_half} !== IDCODE)
        fail($sformatf("IDCODE read across a pause as %08h", {captured[31:16], first_half}));
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      check_idcode();

      // an instruction scan with no shift updates to the captured 0101,
      // which selects BYPASS
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      pattern = 16'($urandom);
      tap_dr(17, 64'(pattern), captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern)
        fail($sformatf("code 0101 is not BYPASS: %05h for %04h", captured[16:0], pattern));
      tap_ir(IR_IDCODE);

      // a start shifted in but never updated, then a reset with tck stopped
      tap_ir(IR_MBIST_CTRL);
      tap_dr_shift(1, 64'h1, captured);
      pin_tck_run = 0;
      wait (bus.tck === 1'b0);
      sops_before = total_sops();
      cycles(60);
      set_trst_n(1'b0);
      cycles(50);
      set_trst_n(1'b1);
      cycles(200);
      pin_tck_run = 1;
      tap_idle(1);
      check_idcode();

      tap_ir(IR_MBIST_STAT);
      read_mbist(status);
      if (status[1:0] !== 2'b00) fail($sformatf("MBIST running %b, done %b after the TAP reset", status[0], status[1]));
      cycles(1500);
      read_mbist(status);
      if (status[1:0] !== 2'b00) fail($sformatf("MBIST running %b, done %b well after the TAP reset", status[0], status[1]));
      if (total_sops() - sops_before < 40) fail("traffic slowed after the TAP reset");

      for (int s = 0; s < SLICES; s++) src_left[s] = 0;
      drain(20_000);
    endtask

    function longint total_sops();
      longint total = 0;
      for (int s = 0; s < SLICES; s++) total += ing_sops[s];
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // all_slices: every slice loaded, credits exhausted and returned
    // -------------------------------------------------------------------------
    task run_all_slices();
      longint cells_before [SLICES];

      bench_start(1);
      configure_rings(8'hFF, 4, 4);
      for (int s = 0; s < SLICES; s++) source(s, 1_000_000, 1, 8, 1, 8, 0, 3, 0);
      cycles(1500);

      // no credit returned: each output stops after its outstanding credits
      set_drain(0);
      cycles(200);
      for (int s = 0; s < SLICES; s++) cells_before[s] = copy_cells[s];
      cycles(300);
      for (int s = 0; s < SLICES; s++) begin
        if (slots_used[s] != SLOTS) fail($sformatf("slice %0d holds %0d of %0d credits after the stall", s, slots_used[s], SLOTS));
        if (copy_cells[s] != cells_before[s]) fail($sformatf("slice %0d sent cells with its credits spent", s));
      end

      set_drain(15);
      cycles(1000);
      set_drain(100);
      for (int s = 0; s < SLICES; s++) ing_idle_pct[s] = 30;
      cycles(800);
      for (int s = 0; s < SLICES; s++) src_left[s] = 0;
      drain(20_000);
    endtask

    // -------------------------------------------------------------------------
    // cfg_storm: multi-cell configuration packets on every stream at once
    // -------------------------------------------------------------------------
    task run_cfg_storm();
      bit [7:0] mask [SLICES];
      int       node;

      bench_start(1);
      configure_rings(8'hFF, 3, 4);
      for (int s = 0; s < 4; s++) source(s, 1_000_000, 1, 4, 1, 4, 0, 2, 0);
      cycles(600);

      for (int t = 0; t < SLICES; t++) mask[t] = 8'($urandom) | 8'(1 << ((t + 1) % 8)) | 8'(1 << ((t + 3) % 8));

      // gaps between cells, so that a slice's forwarding pauses mid-packet
      // while other slices wait with packets of their own
      for (int t = 0; t < SLICES; t++) ing_idle_pct[t] = 40;

      // two storms write rings 3 to 10 at nodes 128 + 16t, the second over the first
      for (int storm = 0; storm < 2; storm++) begin
        for (int t = 0; t < SLICES; t++) begin
          repeat (pick(0, 3)) cfg_noop(mask[t]);
          for (int k = 0; k < 4; k++) begin
            node = 128 + 16 * t + k;
            cfg_record(mask[t], node, pick(0, 15), random_encap());
            if (chance(50)) cfg_noop(8'($urandom));
            cfg_node(mask[t], node, 128 + 16 * t + (k + 1) % 4, 200 + t * 4 + k, node);
            if (chance(30)) cfg_noop(8'($urandom));
          end
          while (cfg_build.size() < 40) cfg_noop(mask[t]);

          // a record write cut short by the end of the packet
          cfg_build.push_back({mask[t], 2'b10, 14'($urandom), 8'(8 * (t % 3) + 1)});
          repeat (storm + 1) cfg_build.push_back($urandom);
          send_cfg(t, 400);

          for (int s = 0; s < SLICES; s++) begin
            if (!mask[t][s]) continue;
            ring_base[s][3 + t] = 128 + 16 * t;
            ring_len[s][3 + t]  = 4;
            ring_lmax[s][3 + t] = 14;
          end
        end
        cycles(400);
      end

      // traffic over the written rings once every write has surely landed
      cycles(SETTLE_CYCLES + 200);
      for (int t = 0; t < SLICES; t++) ing_idle_pct[t] = 0;
      for (int s = 0; s < SLICES; s++) source(s, 60, 1, 3, 1, 4, 3, 10, 0);
      cycles(1500);
      for (int s = 0; s < SLICES; s++) source(s, 30, 1, 3, 1, 4, 0, 2, 0);
      drain(20_000);
    endtask

    // -------------------------------------------------------------------------
    // edit_rewrite: records and nodes rewritten while copies use them
    // -------------------------------------------------------------------------
    task run_edit_rewrite();
      int stream;
      int target;
      int ring;
      int k;

      bench_start(1);
      configure_rings(8'hFF, 4, 4);
      for (int s = 0; s < SLICES; s++) begin
        source(s, 1_000_000, 1, 3, 2, 6, 0, 3, 0);
        ing_idle_pct[s] = 10;
      end
      cycles(800);

      for (int round = 0; round < 40; round++) begin
        stream = pick(0, SLICES - 1);
        target = chance(70) ? stream : pick(0, SLICES - 1);
        repeat (pick(1, 3)) begin
          ring = pick(0, 3);
          k = pick(0, 3);
          cfg_record(8'(1 << target), 8 * ring + k, pick(0, 15), random_encap());
        end
        if (chance(40)) begin
          ring = pick(0, 3);
          k = pick(0, 3);
          cfg_node(8'(1 << target), 8 * ring + k, 8 * ring + (k + 1) % 4, pick(0, 255), 8 * ring + k);
        end
        send_cfg(stream);
        cycles(pick(40, 160));
      end

      for (int s = 0; s < SLICES; s++) src_left[s] = 0;
      drain(20_000);
    endtask

    // -------------------------------------------------------------------------
    // long_packets: 144 cells, 145 cells, zero copies, exact buffer capacity,
    // and the sweeps of alloc_edge and group_edge
    // -------------------------------------------------------------------------
    task run_long_packets();
      longint accepted_before [SLICES];
      longint cells_before    [SLICES];

      bench_start(1);
      configure_rings(8'hFF, 3, 4);
      drain(5_000);
      cycles(50);

      // first copy on an idle slice: 12 cycles from the edge that takes the
      // eop cell to the edge that takes the first copy cell
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < SLICES; s++) begin
          first_delay[s] = -1;
          send_data(s, (round == 0) ? pick(1, 64) : pick(65, 400), ring_base[s][0], 1);
        end
        drain(2_000);
        for (int s = 0; s < SLICES; s++)
          if (first_delay[s] != 12)
            fail($sformatf("slice %0d sent its first copy %0d cycles after the eop cell, not 12", s, first_delay[s]));
        cycles(20);
      end

      for (int s = 4; s < SLICES; s++) source(s, 1_000_000, 1, 4, 1, 3, 0, 2, 0);

      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 4; s++) begin
          send_data(s, 144 * 64, ring_base[s][2] + pick(0, 3), 2);
          send_data(s, 144 * 64 - pick(1, 50), ring_base[s][0], 1);
          send_data(s, 145 * 64, ring_base[s][1], 3);
          send_data(s, 144 * 64, ring_base[s][1], 0);
          send_data(s, pick(1, 200), ring_base[s][1], 0);
          send_data(s, 145 * 64 - pick(1, 63), ring_base[s][0], 2);
          send_data(s, 64, ring_base[s][1] + 1, 2);
        end
        drain_streams(8'h0F, 20_000);
      end

      // With no credit returned, 300 cells are offered to a buffer of 256.
      // Every entry must fill, beside the cells that left on the credits
      // still out, and no cell may be taken without an entry.
      set_drain(0);
      for (int s = 0; s < 4; s++) begin
        accepted_before[s] = ing_accepted[s];
        cells_before[s]    = copy_cells[s];
        for (int p = 0; p < 3; p++) send_data(s, 100 * 64, ring_base[s][0] + p, 1);
      end
      cycles(2000);
      for (int s = 0; s < 4; s++) begin
        $display("slice %0d took %0d cells and sent %0d with its output stopped", s,
                 ing_accepted[s] - accepted_before[s], copy_cells[s] - cells_before[s]);
        if (ing_accepted[s] - accepted_before[s] < 250 + copy_cells[s] - cells_before[s])
          fail($sformatf("slice %0d took %0d cells and sent %0d with its output stopped: entries lost",
                         s, ing_accepted[s] - accepted_before[s], copy_cells[s] - cells_before[s]));
      end
      set_drain(100);
      for (int s = 4; s < SLICES; s++) src_left[s] = 0;
      drain(20_000);
      queue_full_restart();
      fill_exact();
      edge_sweep();
      group_sweep();
    endtask

    // The writer stalls only when no entry is free. With the output stopped,
    // three-cell packets fill the new-packet queue, and the sop cell taken
    // behind the eop that filled it must still be written, so the ingress
    // registers are empty while the slice waits. When credits return, the
    // slice takes its first three cells in consecutive cycles. A writer that
    // holds that sop until the queue has room spends a buffer cycle on it
    // after the restart, and the third cell comes a cycle late.
    task queue_full_restart();
      longint taken_at [SLICES][$];
      longint accepted [SLICES];
      bit     waiting;

      set_drain(0);
      do begin
        @(posedge bus.core_clk);
        waiting = 0;
        for (int s = 0; s < SLICES; s++) if (credits_due[s] != 0) waiting = 1;
      end while (waiting);
      for (int s = 0; s < SLICES; s++) repeat (40) send_data(s, 3 * 64, ring_base[s][0], 1);
      cycles(600);

      for (int s = 0; s < SLICES; s++) accepted[s] = ing_accepted[s];
      set_drain(100);
      repeat (60) begin
        @(posedge bus.core_clk);
        for (int s = 0; s < SLICES; s++) begin
          if (ing_accepted[s] != accepted[s]) taken_at[s].push_back(cycle);
          accepted[s] = ing_accepted[s];
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (taken_at[s].size() < 3)
          fail($sformatf("slice %0d took %0d cells in 60 cycles after its output restarted", s, taken_at[s].size()));
        else if (taken_at[s][2] - taken_at[s][0] != 2)
          fail($sformatf("slice %0d took its third cell %0d cycles after the first once its output restarted, not 2: a body cell waited for the new-packet queue",
                         s, taken_at[s][2] - taken_at[s][0]));
      end
      drain(20_000);
    endtask

    // With no credit to spend, no entry is read or freed. ing_ready is low
    // while no entry is free, so a slice holds its 256 entries and at most
    // the one cell taken in the cycle in which the last entry fills. Each
    // output first spends the credits it holds on one packet of as many
    // cells. A packet cut by a sop then frees its two entries while the
    // next packet is written beside 240 stored cells.
    task fill_exact();
      int credits;
      bit waiting;

      set_drain(0);
      do begin
        @(posedge bus.core_clk);
        waiting = 0;
        for (int s = 0; s < SLICES; s++) if (credits_due[s] != 0) waiting = 1;
      end while (waiting);
      cycles(4);
      for (int s = 0; s < SLICES; s++) begin
        credits = int'(credits_given[s] - cells_taken[s]);
        if (credits > 0) send_data(s, 64 * credits, ring_base[s][0], 1);
      end
      drain(5_000);

      for (int s = 0; s < SLICES; s++) begin
        send_data(s, 144 * 64, ring_base[s][0], 1);
        send_data(s, 96 * 64, ring_base[s][0] + 1, 1);
        send_data(s, 3 * 64, ring_base[s][0] + 2, 1);
        void'(ing_queue[s].pop_back());
        send_data(s, 3 * 64, ring_base[s][0] + 3, 1);
        repeat (2) send_data(s, 100 * 64, ring_base[s][0], 1);
      end
      cycles(1500);
      for (int s = 0; s < SLICES; s++) begin
        $display("slice %0d holds %0d cells with no credit", s, model.held_cells(s));
        if (model.held_cells(s) < 256)
          fail($sformatf("slice %0d stopped at %0d cells with no credit: entries lost", s, model.held_cells(s)));
        if (model.held_cells(s) > 257)
          fail($sformatf("slice %0d took %0d cells with no credit: ing_ready high with no entry free", s, model.held_cells(s)));
      end
      set_drain(100);
      drain(20_000);
    endtask

    // Waits for the given streams to send everything and finish their copies
    task drain_streams(input bit [7:0] streams, input int limit);
      bit busy;
      for (int waited = 0; waited < limit; waited++) begin
        busy = 0;
        for (int s = 0; s < SLICES; s++)
          if (streams[s] && (ing_full[s] || ing_queue[s].size() != 0 || model.in_replication(s) != 0))
            busy = 1;
        if (!busy) return;
        @(posedge bus.core_clk);
      end
      fail("streams not drained");
    endtask

    // -------------------------------------------------------------------------
    // many_copies: 255 copies among one-copy packets, buffer and pass turns
    // -------------------------------------------------------------------------
    task run_many_copies();
      longint sops_before [2];
      bit     present;

      bench_start(1);
      for (int s = 0; s < 2; s++) begin
        cfg_ring(8'(1 << s), 0, 0, 16, 0, 0, 0, 14);
        cfg_ring(8'(1 << s), 1, 32, 4, 100, 32, 0, 0);
        send_cfg(s);
      end
      configure_rings(8'hFC, 2, 4);
      for (int s = 2; s < SLICES; s++) source(s, 200, 1, 2, 1, 3, 0, 1, 0);

      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 2; s++) begin
          send_data(s, (round == 0) ? pick(1, 64) : pick(129, 192), pick(0, 15), 255);
          source(s, 400, 1, 1, 1, 1, 1, 1, 0);
        end

        // wait for the 255-copy packets to be stored, then watch the ingress
        // until their last copies leave
        for (int waited = 0; waited < 2000 && !(big_stored(0) && big_stored(1)); waited++) @(posedge bus.core_clk);
        for (int s = 0; s < 2; s++) begin
          held_watch[s] = 1;
          held_max[s]   = 0;
          held_run[s]   = 0;
          sops_before[s] = ing_sops[s];
        end
        for (int waited = 0; waited < 5000; waited++) begin
          present = big_stored(0) || big_stored(1);
          if (!present) break;
          if (!big_stored(0)) held_watch[0] = 0;
          if (!big_stored(1)) held_watch[1] = 0;
          @(posedge bus.core_clk);
        end
        for (int s = 0; s < 2; s++) begin
          held_watch[s] = 0;
          $display("slice %0d: %0d packets taken beside the 255 copies, longest hold %0d cycles",
                   s, ing_sops[s] - sops_before[s], held_max[s]);
          if (held_max[s] > 64) fail($sformatf("slice %0d held its ingress %0d cycles with entries free", s, held_max[s]));
          if (ing_sops[s] - sops_before[s] < 100)
            fail($sformatf("slice %0d took only %0d packets beside the 255 copies", s, ing_sops[s] - sops_before[s]));
        end
        drain_streams(8'h03, 20_000);
      end
      drain(20_000);
      alternation();
      paced_alternation();
      pass_alternation();
    endtask

    // A body write and a copy read that both wait take the cell buffer in
    // turn. Beside a stored packet with copies to send, an ingress stream at
    // full rate must leave the copy output about half of the cycles, and the
    // copies must leave the ingress the other half.
    task alternation();
      longint cells_before    [SLICES];
      longint accepted_before [SLICES];
      int     ring;

      for (int s = 0; s < SLICES; s++) begin
        ring = (ring_lmax[s][0] == 0) ? 0 : 1;
        send_data(s, 100 * 64, ring_base[s][ring], 4);
      end
      wait (all_stored(1));
      for (int s = 0; s < SLICES; s++) begin
        source(s, 3, 144, 144, 1, 1, 0, 0, 0);
        src_fixed_bytes[s] = 144 * 64;
      end
      cycles(20);
      for (int s = 0; s < SLICES; s++) begin
        cells_before[s]    = copy_cells[s];
        accepted_before[s] = ing_accepted[s];
      end
      cycles(200);
      for (int s = 0; s < SLICES; s++) begin
        $display("slice %0d: %0d cells taken and %0d sent in 200 cycles", s,
                 ing_accepted[s] - accepted_before[s], copy_cells[s] - cells_before[s]);
        if (ing_accepted[s] - accepted_before[s] < 90 || copy_cells[s] - cells_before[s] < 90)
          fail($sformatf("slice %0d took %0d cells and sent %0d in 200 cycles: body writes and copy reads do not alternate",
                         s, ing_accepted[s] - accepted_before[s], copy_cells[s] - cells_before[s]));
      end
      drain(20_000);
    endtask

    // The turn is kept while only one side waits. With one idle cycle between
    // ingress cells, each write meets the turn left with the reads by its own
    // last write and waits one cycle: the ingress takes one cell in three
    // cycles and the output sends two. An arbiter that gives the turn back to
    // the writes while they are idle takes one cell in two.
    task paced_alternation();
      longint cells_before    [SLICES];
      longint accepted_before [SLICES];
      longint taken;
      longint sent;
      int     ring;

      for (int s = 0; s < SLICES; s++) begin
        ring = (ring_lmax[s][0] == 0) ? 0 : 1;
        send_data(s, 100 * 64, ring_base[s][ring], 4);
      end
      wait (all_stored(1));
      for (int s = 0; s < SLICES; s++) begin
        repeat (3) send_data(s, 144 * 64, ring_base[s][0], 1);
        foreach (ing_queue[s][i]) ing_queue[s][i].gap = 2;
      end
      cycles(20);
      for (int s = 0; s < SLICES; s++) begin
        cells_before[s]    = copy_cells[s];
        accepted_before[s] = ing_accepted[s];
      end
      cycles(300);
      for (int s = 0; s < SLICES; s++) begin
        taken = ing_accepted[s] - accepted_before[s];
        sent  = copy_cells[s] - cells_before[s];
        $display("slice %0d: %0d cells taken and %0d sent in 300 cycles, one idle cycle between cells", s, taken, sent);
        if (taken < 95 || taken > 105 || sent < 195 || sent > 205)
          fail($sformatf("slice %0d took %0d cells and sent %0d in 300 cycles with one idle cycle between cells, not 100 and 200: the cell buffer's turn was lost",
                         s, taken, sent));
      end
      drain(20_000);
    endtask

    // Grants alternate between the new-packet and recirculation queues when
    // both wait. Eight packets of 40 copies keep descriptors waiting in the
    // recirculation queue and a stream of one-copy packets keeps the
    // new-packet queue full, so every other copy in the window belongs to a
    // one-copy packet.
    task pass_alternation();
      longint single_before [SLICES];
      longint multi_before  [SLICES];
      longint single;
      longint multi;
      int     ring [SLICES];

      for (int s = 0; s < SLICES; s++) begin
        ring[s] = (ring_lmax[s][0] == 0) ? 0 : 1;
        repeat (8) send_data(s, pick(1, 64), ring_base[s][ring[s]], 40);
      end
      wait (all_stored(8));
      for (int s = 0; s < SLICES; s++) source(s, 1000, 1, 1, 1, 1, ring[s], ring[s], 0);
      cycles(30);
      for (int s = 0; s < SLICES; s++) begin
        single_before[s] = single_copies[s];
        multi_before[s]  = multi_copies[s];
      end
      cycles(300);
      for (int s = 0; s < SLICES; s++) begin
        single = single_copies[s] - single_before[s];
        multi  = multi_copies[s] - multi_before[s];
        $display("slice %0d: %0d copies of one-copy packets and %0d of 40-copy packets in 300 cycles", s, single, multi);
        if (single < 90 || multi < 90 || single - multi > 4 || multi - single > 4)
          fail($sformatf("slice %0d sent %0d copies of one-copy packets and %0d of 40-copy packets in 300 cycles: new and recirculating passes do not alternate",
                         s, single, multi));
      end
      for (int s = 0; s < SLICES; s++) src_left[s] = 0;
      drain(20_000);
    endtask

    function bit big_stored(int s);
      for (int k = 0; k < model.stored[s].size(); k++) if (model.stored[s][k].copies == 255) return 1;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // hv_reset: header vectors every cycle across core resets
    // -------------------------------------------------------------------------
    task run_hv_reset();
      bench_start(1);
      configure_rings(8'hFF, 2, 4);
      for (int s = 0; s < SLICES; s++) source(s, 1_000_000, 1, 3, 1, 3, 0, 1, 0);
      cycles(500);
      core_reset(4);
      cycles(400);
      core_reset(40);
      cycles(300);
      core_reset(5);
      cycles(400);

      // in test mode the pin reaches each synchronizer's last flop directly
      pin_test_mode = 1'b1;
      cycles(20);
      core_reset(4);
      cycles(300);
      pin_test_mode = 1'b0;
      cycles(100);
      for (int s = 0; s < SLICES; s++) src_left[s] = 0;
      drain(20_000);
    endtask

    // -------------------------------------------------------------------------
    // mbist_traffic: MBIST during traffic and in mid-packet, memories after
    // -------------------------------------------------------------------------
    task run_mbist_traffic();
      bit [63:0] captured;
      longint    accepted_before;

      bench_start(1);
      configure_rings(8'hFF, 3, 4);
      for (int s = 0; s < SLICES; s++) source(s, 1_000_000, 1, 5, 1, 4, 0, 2, 0);
      set_drain(80);
      cycles(1000);

      // stream 0 is 30 cells into a 100-cell packet when the start lands
      tap_ir(IR_MBIST_CTRL);
      tap_dr_shift(1, 64'h1, captured);
      src_left[0] = 0;
      wait (!ing_full[0] && ing_queue[0].size() == 0);
      accepted_before = ing_accepted[0];
      send_data(0, 100 * 64, ring_base[0][1], 2);
      source(0, 1_000_000, 1, 5, 1, 4, 0, 2, 0);
      while (ing_accepted[0] - accepted_before < 30) @(posedge bus.core_clk);
      tap_dr_update();

      // stream 0 then pauses inside its packet until the other slices have
      // long been quiet, and the test must still wait for its last cell
      ing_hold[0] = 1;
      fork
        begin
          cycles(1500);
          ing_hold[0] = 0;
        end
      join_none
      mbist_wait(cycle);
      if (ing_accepted[0] - accepted_before < 100) fail("the packet open at the MBIST start was not finished");

      // memories lost: core reset and a new configuration
      mbist_recover();

      // every slice replicates one packet of 255 copies, so its editor and
      // output stand idle between passes while the packet is still stored
      tap_ir(IR_MBIST_CTRL);
      tap_dr_shift(1, 64'h1, captured);
      for (int s = 0; s < SLICES; s++) send_data(s, pick(1, 64), ring_base[s][pick(0, 2)], 255);
      wait (all_stored(1));
      cycles(100);
      tap_dr_update();
      mbist_wait(cycle);

      mbist_recover();

      // a node that no configuration rewrote keeps the March's all ones:
      // port 255, and record 255 with L = 14 and every byte FF
      for (int s = 0; s < SLICES; s++) send_data(s, pick(1, 100), 200, 2);
      drain(5_000);

      // A start updated well inside a core reset is kept and taken after it.
      // Its request crosses once the acknowledge has fallen, about four tck
      // cycles after the reset, and the March is timed from then.
      set_core_rst_n(1'b0);
      model.clear_events();
      tap_idle(4);
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 64'h1, captured);
      tap_idle(2);
      set_core_rst_n(1'b1);
      tap_idle(4);
      last_copy_cycle = cycle;
      mbist_wait(cycle);

      mbist_recover();
      for (int s = 0; s < SLICES; s++) source(s, 40, 1, 4, 1, 4, 0, 2, 0);
      drain(20_000);
    endtask

    function bit all_stored(int count);
      for (int s = 0; s < SLICES; s++) if (model.in_replication(s) < count) return 0;
      return 1;
    endfunction

    // Polls running and done with two-bit scans, about 250 cycles apart, and
    // checks the test's length and pass bits
    task mbist_wait(input longint start);
      bit [63:0] captured;
      bit [57:0] status;
      longint    done_cycle;
      bit        done = 0;
      bit        seen_running = 0;

      tap_ir(IR_MBIST_STAT);
      sop_blocked = 1;
      while (!done && cycle - start < MBIST_LIMIT) begin
        tap_dr(2, 64'h0, captured);
        if (captured[0]) seen_running = 1;
        done = captured[1];
      end
      done_cycle = cycle;

      // the March can start only once the last copy cell has left, and its
      // two passes take 5,120 cycles
      if (!done) fail($sformatf("MBIST not done within %0d core clocks", MBIST_LIMIT));
      else begin
        $display("MBIST done within %0d core clocks of the request, %0d after the last copy cell",
                 done_cycle - start, done_cycle - last_copy_cycle);
        if (!seen_running) fail("MBIST never seen running");
        if (done_cycle - last_copy_cycle < MARCH_CYCLES)
          fail($sformatf("MBIST done %0d cycles after the last copy cell, under the %0d of March C-",
                         done_cycle - last_copy_cycle, MARCH_CYCLES));
        if (done_cycle - last_copy_cycle > MARCH_CYCLES + 1000)
          fail($sformatf("MBIST done %0d cycles after the last copy cell, far over the %0d of March C-",
                         done_cycle - last_copy_cycle, MARCH_CYCLES));

        // the status no longer changes once done is seen, whenever it is read
        for (int read = 0; read < 4; read++) begin
          tap_idle(read);
          read_mbist(status);
          if (status[1:0] !== 2'b10)
            fail($sformatf("MBIST running %b, done %b after done was seen", status[0], status[1]));
          if (status[57:2] !== {56{1'b1}}) fail($sformatf("MBIST pass bits %014h", status[57:2]));
        end
        model.fill_memories(done_cycle);
      end
      for (int s = 0; s < SLICES; s++) begin
        if (model.in_replication(s) != 0)
          fail($sformatf("slice %0d still had %0d packets in replication when MBIST finished", s, model.in_replication(s)));
        flush_stream(s);
      end
    endtask

    task mbist_recover();
      cycles(100);
      sop_blocked = 0;
      core_reset(6);
      cycles(10);
      configure_rings(8'hFF, 3, 4);
      drain(5_000);
    endtask

    // -------------------------------------------------------------------------
    // cfg_order: a data packet right behind a configuration packet
    // -------------------------------------------------------------------------
    task run_cfg_order();
      int head;
      int second;
      int third;
      int sweep[$];

      bench_start(1);
      configure_rings(8'hFF, 2, 4);
      for (int i = 0; i < 24; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          head   = 64 + i % 8;
          second = 64 + (i + 1) % 8;
          third  = 64 + (i + 2) % 8;
          cfg_record(8'(1 << s), head, pick(0, 15), random_encap());
          cfg_record(8'(1 << s), second, pick(0, 15), random_encap());
          cfg_record(8'(1 << s), third, pick(0, 15), random_encap());
          cfg_node(8'(1 << s), head, second, pick(0, 255), head);
          cfg_node(8'(1 << s), second, third, pick(0, 255), second);
          cfg_node(8'(1 << s), third, head, pick(0, 255), third);
          if (chance(30)) repeat (pick(1, 30)) cfg_noop(8'(1 << s));
          send_cfg(s);
          send_data(s, pick(1, 200), head, pick(1, 3));
          if (chance(50)) send_data(s, pick(1, 100), pick(0, 3), pick(1, 2));
        end
      end
      drain(30_000);

      // A record's last data word ends a cell whose successor comes late, so
      // it waits and reaches the slice some cycles after the other three.
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < SLICES; s++) begin
          head = 80 + round;
          repeat (11) cfg_noop(8'(1 << s));
          cfg_record(8'(1 << s), head, pick(0, 15), random_encap());
          cfg_node(8'(1 << s), head, head, pick(0, 255), head);
          send_cfg(s, 40, 5);
          send_data(s, pick(1, 200), head, pick(1, 3));
        end
      end
      drain(10_000);

      // One slice at a time, after every other slice and after itself, so
      // that the decoder's round-robin pick starts from each place once
      sweep_order(sweep);
      foreach (sweep[i]) begin
        cfg_node(8'(1 << sweep[i]), 90, 90, pick(0, 255), 0);
        send_cfg(sweep[i]);
        send_data(sweep[i], pick(1, 64), 90, 1);
        drain_streams(8'(1 << sweep[i]), 3_000);
      end

      // Two one-cell packets behind a one-cell configuration packet, one
      // slice at a time. The first is taken and held while the words are
      // forwarded, and cfg_sop_check times the sop of the second.
      for (int s = 0; s < SLICES; s++) begin
        cfg_node(8'(1 << s), 91, 91, pick(0, 255), 0);
        send_cfg(s);
        repeat (2) send_data(s, pick(1, 64), 91, 1);
        drain_streams(8'(1 << s), 3_000);
      end
    endtask

    // Slices in an order in which every ordered pair follows once
    function void sweep_order(output int order[$]);
      bit used [SLICES][SLICES];
      bit found;
      foreach (used[a, b]) used[a][b] = 0;
      order.delete();
      order.push_back(0);
      do begin
        found = 0;
        for (int next = SLICES - 1; next >= 0 && !found; next--) begin
          if (!used[order[$]][next]) begin
            used[order[$]][next] = 1;
            order.push_back(next);
            found = 1;
          end
        end
      end while (found);
    endfunction

    // -------------------------------------------------------------------------
    // stats: event counters read through the TAP, across two wraps
    // -------------------------------------------------------------------------
    task run_stats();
      bit [47:0] value;
      bit [47:0] held;
      bit [63:0] captured;
      int        index;
      int        read_list[$];

      bench_start(1);
      configure_rings(8'hFF, 2, 4);
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < 3 + s; p++) send_data(s, pick(1, 150), pick(0, 3), pick(1, 3));
        for (int p = 0; p < s % 3 + 1; p++) send_data(s, pick(1, 150), pick(0, 3), 0);
        send_stray(s, s % 4);
        if (s % 2 == 0) begin
          // an open packet cut by a new sop
          send_data(s, 3 * 64, pick(0, 3), 2);
          void'(ing_queue[s].pop_back());
          send_data(s, pick(1, 64), pick(0, 3), 1);
        end
        if (s == 2 || s == 5) send_data(s, 145 * 64, 1, 1);

        // counts over 255 carry into the high part of a counter
        if (s == 3) for (int p = 0; p < 300; p++) send_data(s, pick(1, 64), pick(0, 3), 1);
        if (s == 6) send_stray(s, 270);
        if (s == 7) repeat (3) send_data(s, pick(1, 64), pick(0, 3), 255);
        repeat (s % 2) begin
          cfg_noop(8'h00);
          send_cfg(s);
        end
      end
      drain(20_000);
      cycles(50);

      // while the other counters are read, 513 packets over 144 cells take
      // counter 42 (slice 5 event 2) across two wraps of its low byte
      source(5, 513, 145, 145, 1, 1, 0, 0, 0);
      src_fixed_bytes[5] = 145 * 64;

      read_list = '{0, 1, 2, 3, 4, 5, 9, 16, 18, 20, 21, 24, 25, 27, 36, 43, 45, 50, 53, 57, 60};
      foreach (read_list[i]) begin
        index = read_list[i];
        read_counter(index, value);
        $display("counter %0d (slice %0d event %0d): %0d, expected %0d", index, index / 8, index % 8,
                 value, (index % 8 < EVENTS) ? model.events[index / 8][index % 8] : 0);
        if (value !== 48'((index % 8 < EVENTS) ? model.events[index / 8][index % 8] : 0))
          fail($sformatf("counter %0d read %0d", index, value));
      end

      // STAT_READ returns the value held at the last STAT_SEL update, however
      // the counter moves after it and however often it is read
      read_counter(9, value);
      held = value;
      for (int p = 0; p < 20; p++) send_data(1, pick(1, 64), pick(0, 3), 1);
      drain_streams(8'h02, 5_000);
      repeat (2) begin
        tap_dr(48, 64'h0, captured);
        if (captured[47:0] !== held) fail($sformatf("STAT_READ gave %0d, not the %0d held at STAT_SEL", captured[47:0], held));
      end
      read_counter(9, value);
      if (value !== 48'(model.events[1][1])) fail($sformatf("counter 9 read %0d, expected %0d", value, model.events[1][1]));

      drain(80_000);
      read_counter(42, value);
      $display("counter 42 (slice 5 event 2): %0d, expected %0d", value, model.events[5][2]);
      if (value !== 48'(model.events[5][2])) fail($sformatf("counter 42 read %0d, expected %0d", value, model.events[5][2]));
    endtask


    // -------------------------------------------------------------------------
    // alloc_edge: a drop that frees an entry in the cycle of a take
    // -------------------------------------------------------------------------
    // The sweep runs alone as alloc_edge, and at the end of long_packets,
    // which is how the sign-off's bench, limited to twelve runs, runs it.
    //
    // Each pass starts from a core reset with no credit, so the cell buffer is
    // empty and the writer takes entries from 0 up. One-copy packets of 144,
    // P - 144, 1, 1 and 254 - P cells fill it, so entries P and P + 1 hold a
    // packet each, and copies leave in that order. P credits send the first
    // two packets, a refill of 144 and P - 144 cells takes entries 0 to P - 1
    // again, and one more credit sends the packet in entry P. Entry P is then
    // the one free entry, and the packet in P + 1 is the next to leave.
    //
    // The window offers an open packet's sop cell, which takes entry P, then
    // at once a one-cell packet, whose sop drops the open packet and frees
    // entry P, then after one idle cycle a stream of one-cell packets. The
    // credit that sends the packet in P + 1, and so frees that entry, returns
    // OFFSET cycles after the open packet is first offered, OFFSET from -4 to
    // 4. Up to 0 the entry is freed before the cycle of the drop, and the
    // writer takes P + 1, the last other free entry of its group of 16, in
    // the cycle in which the drop frees P. From 1 on it is freed in that
    // cycle or later, and the sop takes entry P. A copy's read frees an
    // entry, and the cell buffer takes one read or one write a cycle, so a
    // credit never frees an entry in the cycle of a take: only a drop does.
    //
    // Each offset runs with P = 208 and with P = 224, the pair in group 13 or
    // group 14, and nothing else differs. The writer stalls only when no entry
    // is free, and a freed entry can be taken again at once whatever the other
    // entries hold (Annaba-MCR specification, section 2.3), so ing_ready and
    // the cells taken must match cycle for cycle between the two. Each time
    // the slices settle, the run checks that ing_ready is low with every
    // entry held and high with entries free (Annaba-MCR ports and registers,
    // section 4.2). Each window must end with every entry taken, at most one
    // cell more, taken in the cycle in which the last entry fills, and
    // ing_ready low, and every cell taken must leave in its copy once credits
    // return. The documents give no cycle count from a drop to ing_ready, so
    // a delay that is the same in every group is not caught here.
    //
    // Buffer admission frees count slots of slice s, one credit a cycle
    function void give_credits(int s, int count);
      slots_used[s]  -= count;
      credits_due[s] += count;
    endfunction

    // Waits until every slice holds the given packets and cells, with no cell
    // queued and no copy open, and checks ing_ready
    task edge_settle(input int packets, input int held, input bit ready, input string what);
      bit busy;
      int waited = 0;
      do begin
        @(posedge bus.core_clk);
        waited++;
        busy = 0;
        for (int s = 0; s < SLICES; s++)
          if (ing_full[s] || ing_queue[s].size() != 0 || copy_is_open[s] ||
              model.in_replication(s) != packets || model.held_cells(s) != held) busy = 1;
      end while (busy && waited < 2000);
      if (busy) fail($sformatf("alloc_edge: slices not settled %s", what));
      cycles(4);
      for (int s = 0; s < SLICES; s++)
        if (ing_ready_seen[s] != ready)
          fail($sformatf("alloc_edge: slice %0d has ing_ready %0b with %0d of 256 entries held and no cell waiting, %s",
                         s, ing_ready_seen[s], model.held_cells(s), what));
    endtask

    task edge_pass(input int pair, input int offset);
      int open_at   = (offset < 0) ? -offset : 0;
      int credit_at = (offset > 0) ? offset : 0;

      // empty buffer, and no credit after the reset
      set_drain(0);
      for (int s = 0; s < SLICES; s++) begin
        flush_stream(s);
        slots_used[s]  = SLOTS;
        credits_due[s] = 0;
      end
      cycles(2);
      core_reset(6);
      cycles(12);

      for (int s = 0; s < SLICES; s++) begin
        send_data(s, 144 * 64, ring_base[s][0], 1);
        send_data(s, (pair - 144) * 64, ring_base[s][0] + 1, 1);
        send_data(s, 64, ring_base[s][0] + 2, 1);
        send_data(s, 64, ring_base[s][0] + 3, 1);
        send_data(s, (254 - pair) * 64, ring_base[s][0], 1);
      end
      edge_settle(5, 256, 0, "after the fill");
      for (int s = 0; s < SLICES; s++) give_credits(s, pair);
      edge_settle(3, 256 - pair, 1, "once the first two packets have left");
      for (int s = 0; s < SLICES; s++) begin
        send_data(s, 144 * 64, ring_base[s][0] + 1, 1);
        send_data(s, (pair - 144) * 64, ring_base[s][0] + 2, 1);
      end
      edge_settle(5, 256, 0, "after the refill");
      for (int s = 0; s < SLICES; s++) give_credits(s, 1);
      edge_settle(4, 255, 1, "once the packet in the first entry of the pair has left");

      for (int s = 0; s < SLICES; s++) edge_trace[s] = "";
      edge_watch = 1;
      for (int t = 0; t < 24; t++) begin
        if (t == credit_at) for (int s = 0; s < SLICES; s++) give_credits(s, 1);
        if (t == open_at) begin
          for (int s = 0; s < SLICES; s++) begin
            send_data(s, 2 * 64, ring_base[s][0] + 1, 1);
            void'(ing_queue[s].pop_back());
            send_data(s, 64, ring_base[s][0] + 3, 1);
            send_data(s, 64, ring_base[s][0] + 2, 1);
            ing_queue[s][$].gap = 2;
            repeat (3) send_data(s, 64, ring_base[s][0] + 2, 1);
          end
        end
        @(posedge bus.core_clk);
      end
      edge_watch = 0;

      for (int s = 0; s < SLICES; s++) begin
        if (model.held_cells(s) < 256)
          fail($sformatf("alloc_edge offset %0d, pair %0d: slice %0d holds %0d cells with cells offered: entries lost",
                         offset, pair, s, model.held_cells(s)));
        if (model.held_cells(s) > 257 || ing_ready_seen[s])
          fail($sformatf("alloc_edge offset %0d, pair %0d: slice %0d holds %0d cells, ing_ready %0b: ing_ready high with no entry free",
                         offset, pair, s, model.held_cells(s), ing_ready_seen[s]));
      end

      // every cell taken leaves in its copy
      for (int s = 0; s < SLICES; s++) flush_stream(s);
      set_drain(100);
      drain(5_000);
    endtask

    // The passes of every offset. Ring 0 must have no encapsulation, so that
    // a copy takes one credit for each cell of its body.
    task edge_sweep();
      string group13 [SLICES];

      for (int offset = -4; offset <= 4; offset++) begin
        edge_pass(208, offset);
        for (int s = 0; s < SLICES; s++) group13[s] = edge_trace[s];
        edge_pass(224, offset);
        $display("alloc_edge offset %0d, slice 0: %s with the pair in group 13, %s in group 14",
                 offset, group13[0], edge_trace[0]);
        for (int s = 0; s < SLICES; s++)
          if (edge_trace[s] != group13[s])
            fail($sformatf("alloc_edge offset %0d: slice %0d took cells as %s with the free pair in group 14, as %s in group 13 (T taken, w offered with ing_ready low)",
                           offset, s, edge_trace[s], group13[s]));
      end
    endtask

    // -------------------------------------------------------------------------
    // group_edge: the last free entries in two groups
    // -------------------------------------------------------------------------
    // Each pass starts from a core reset with no credit and leaves SPARE free
    // entries at the top of group G - 1 and entry 16G free, every other entry
    // held, in the way of alloc_edge: packets fill entries 0 to 16G - 1, 16G
    // alone and the rest, the copies of the first 16G cells leave, a refill
    // takes entries 0 to 16G - SPARE - 1, and one credit sends the packet in
    // 16G. A packet of SPARE + 1 cells then takes the entries of group G - 1
    // and, in the cycle after the last of them, entry 16G. The writer stalls
    // only when no entry is free (Annaba-MCR specification, section 2.3), so
    // the cells taken and ing_ready must match cycle for cycle for every G
    // from 1 to 15. An allocator that clears a group's free flag when another
    // group's entry is taken lowers ing_ready a cycle early, and the cell
    // that the other passes take in the cycle in which the last entry fills
    // is left waiting. One that also moves that group's lowest entry clears
    // the flag at every other take only, which is why SPARE is even. Group 0
    // has no group below it and is not swept.
    localparam int SPARE = 4;

    // Packets of at most 144 cells holding the given cells
    function int send_cells(int s, int cells, int node);
      int packets = 0;
      int size;
      while (cells > 0) begin
        size = (cells > 144) ? 144 : cells;
        send_data(s, 64 * size, node, 1);
        cells -= size;
        packets++;
      end
      return packets;
    endfunction

    task group_pass(input int group);
      int first = 16 * group;
      int front;
      int rest;
      int refill;

      set_drain(0);
      for (int s = 0; s < SLICES; s++) begin
        flush_stream(s);
        slots_used[s]  = SLOTS;
        credits_due[s] = 0;
      end
      cycles(2);
      core_reset(6);
      cycles(12);

      for (int s = 0; s < SLICES; s++) begin
        front = send_cells(s, first, ring_base[s][0]);
        send_data(s, 64, ring_base[s][0] + 1, 1);
        rest = send_cells(s, 255 - first, ring_base[s][0] + 2);
      end
      edge_settle(front + 1 + rest, 256, 0, $sformatf("after the fill for group %0d", group));
      for (int s = 0; s < SLICES; s++) give_credits(s, first);
      edge_settle(1 + rest, 256 - first, 1, $sformatf("once the packets below group %0d have left", group));
      for (int s = 0; s < SLICES; s++) refill = send_cells(s, first - SPARE, ring_base[s][0] + 3);
      edge_settle(1 + rest + refill, 256 - SPARE, 1, $sformatf("after the refill for group %0d", group));
      for (int s = 0; s < SLICES; s++) give_credits(s, 1);
      edge_settle(rest + refill, 255 - SPARE, 1, $sformatf("with entry %0d free", first));

      for (int s = 0; s < SLICES; s++) edge_trace[s] = "";
      edge_watch = 1;
      for (int s = 0; s < SLICES; s++) begin
        send_data(s, 64 * (SPARE + 1), ring_base[s][0] + 1, 1);
        send_data(s, 64, ring_base[s][0] + 2, 1);
      end
      cycles(16);
      edge_watch = 0;

      for (int s = 0; s < SLICES; s++)
        if (model.held_cells(s) < 256 || model.held_cells(s) > 257 || ing_ready_seen[s])
          fail($sformatf("group_edge group %0d: slice %0d holds %0d cells, ing_ready %0b, with cells offered",
                         group, s, model.held_cells(s), ing_ready_seen[s]));

      for (int s = 0; s < SLICES; s++) flush_stream(s);
      set_drain(100);
      drain(5_000);
    endtask

    task group_sweep();
      string first_trace [SLICES];

      for (int group = 1; group < 16; group++) begin
        group_pass(group);
        if (group == 1) begin
          for (int s = 0; s < SLICES; s++) first_trace[s] = edge_trace[s];
          $display("group_edge slice 0: %s", edge_trace[0]);
        end
        for (int s = 0; s < SLICES; s++)
          if (edge_trace[s] != first_trace[s])
            fail($sformatf("group_edge: slice %0d took cells as %s with the last free entries in groups %0d and %0d, as %s in groups 0 and 1 (T taken, w offered with ing_ready low)",
                           s, edge_trace[s], group - 1, group, first_trace[s]));
      end
    endtask

    task run_alloc_edge();
      bench_start(1);
      configure_rings(8'hFF, 1, 4);
      // a packet behind the configuration shows that its writes have landed
      for (int s = 0; s < SLICES; s++) send_data(s, 64, ring_base[s][0], 1);
      drain(5_000);
      edge_sweep();
      group_sweep();
    endtask

    // -------------------------------------------------------------------------
    // Run selection
    // -------------------------------------------------------------------------
    task run(string test_name);
      $display("test %s, core_clk %.3f ns", test_name, period_ns);
      case (test_name)
        "workload":      run_workload();
        "core_reset":    run_core_reset();
        "tap_reset":     run_tap_reset();
        "all_slices":    run_all_slices();
        "cfg_storm":     run_cfg_storm();
        "edit_rewrite":  run_edit_rewrite();
        "long_packets":  run_long_packets();
        "many_copies":   run_many_copies();
        "hv_reset":      run_hv_reset();
        "mbist_traffic": run_mbist_traffic();
        "cfg_order":     run_cfg_order();
        "stats":         run_stats();
        "alloc_edge":    run_alloc_edge();
        default:         fail($sformatf("unknown test %s", test_name));
      endcase
      bench_end();
    endtask

  endclass

endpackage

// =============================================================================
// Top
// =============================================================================
module mcr_tb;

  import mcr_model_pkg::SLICES;
  import mcr_tb_pkg::*;

  localparam real TCK_HALF_NS = 20.0;

  mcr_tb_if  bus ();
  mcr_bench  bench;
  real       period_ns;
  string     test_name;
  logic [63:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    bus.core_clk = 1'b0;
    forever #(period_ns / 2.0) bus.core_clk = ~bus.core_clk;
  end

  // tck runs while the bench asks for it, and stops low
  initial begin
    bus.tck = 1'b0;
    forever begin
      #(TCK_HALF_NS);
      bus.tck = (bench != null && bench.pin_tck_run) ? ~bus.tck : 1'b0;
    end
  end

  // Inputs are known from time zero. trst_n starts high for a moment so
  // that an edge-triggered model of the TAP sees it fall.
  initial begin
    bus.core_rst_n  = 1'b0;
    bus.trst_n      = 1'b1;
    bus.tms         = 1'b1;
    bus.tdi         = 1'b0;
    bus.scan_en     = 1'b0;
    bus.test_mode   = 1'b0;
    bus.scan_in     = '0;
    bus.hv_in_valid = 1'b0;
    bus.hv_in_data  = '0;
    for (int s = 0; s < SLICES; s++) begin
      bus.ing_valid[s]   = 1'b0;
      bus.ing_data[s]    = '0;
      bus.ing_sop[s]     = 1'b0;
      bus.ing_eop[s]     = 1'b0;
      bus.ing_bytes[s]   = '0;
      bus.ing_cfg[s]     = 1'b0;
      bus.ing_head[s]    = '0;
      bus.ing_copies[s]  = '0;
      bus.copy_credit[s] = 1'b0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
`define MCR_SLICE_PORTS(s) \
    .ing``s``_valid   (bus.ing_valid[s]),   \
    .ing``s``_ready   (bus.ing_ready[s]),   \
    .ing``s``_data    (bus.ing_data[s]),    \
    .ing``s``_sop     (bus.ing_sop[s]),     \
    .ing``s``_eop     (bus.ing_eop[s]),     \
    .ing``s``_bytes   (bus.ing_bytes[s]),   \
    .ing``s``_cfg     (bus.ing_cfg[s]),     \
    .ing``s``_head    (bus.ing_head[s]),    \
    .ing``s``_copies  (bus.ing_copies[s]),  \
    .copy``s``_valid  (bus.copy_valid[s]),  \
    .copy``s``_data   (bus.copy_data[s]),   \
    .copy``s``_sop    (bus.copy_sop[s]),    \
    .copy``s``_eop    (bus.copy_eop[s]),    \
    .copy``s``_bytes  (bus.copy_bytes[s]),  \
    .copy``s``_port   (bus.copy_port[s]),   \
    .copy``s``_up     (bus.copy_up[s]),     \
    .copy``s``_credit (bus.copy_credit[s]),

  mcr_top dut (
    .core_clk     (bus.core_clk),
    .core_rst_n   (bus.core_rst_n),
    `MCR_SLICE_PORTS(0)
    `MCR_SLICE_PORTS(1)
    `MCR_SLICE_PORTS(2)
    `MCR_SLICE_PORTS(3)
    `MCR_SLICE_PORTS(4)
    `MCR_SLICE_PORTS(5)
    `MCR_SLICE_PORTS(6)
    `MCR_SLICE_PORTS(7)
    .hv_in_valid  (bus.hv_in_valid),
    .hv_in_data   (bus.hv_in_data),
    .hv_out_valid (bus.hv_out_valid),
    .hv_out_data  (bus.hv_out_data),
    .scan_en      (bus.scan_en),
    .test_mode    (bus.test_mode),
    .scan_in      (bus.scan_in),
    .scan_out     (scan_out),
    .tck          (bus.tck),
    .tms          (bus.tms),
    .tdi          (bus.tdi),
    .tdo          (bus.tdo),
    .trst_n       (bus.trst_n)
  );

`undef MCR_SLICE_PORTS

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    #0.1;
    bench = new(bus, period_ns);
    bench.run(test_name);
  end

  // Every input is written here, never through the class's interface
  // handle, so that the simulator sees each change.
  always @(negedge bus.core_clk) begin
    if (bench != null) begin
      bench.step();
      for (int s = 0; s < SLICES; s++) begin
        bus.ing_valid[s]   = bench.drive_ing_valid[s];
        bus.ing_data[s]    = bench.drive_ing_data[s];
        bus.ing_sop[s]     = bench.drive_ing_sop[s];
        bus.ing_eop[s]     = bench.drive_ing_eop[s];
        bus.ing_bytes[s]   = bench.drive_ing_bytes[s];
        bus.ing_cfg[s]     = bench.drive_ing_cfg[s];
        bus.ing_head[s]    = bench.drive_ing_head[s];
        bus.ing_copies[s]  = bench.drive_ing_copies[s];
        bus.copy_credit[s] = bench.drive_copy_credit[s];
      end
      bus.hv_in_valid = bench.drive_hv_valid;
      bus.hv_in_data  = bench.drive_hv_data;
    end
  end

  // Reset and test pins move 0.41 of a period after a rising edge
  always @(posedge bus.core_clk) begin
    #(period_ns * 0.41);
    if (bench != null) begin
      bus.core_rst_n = bench.pin_core_rst_n;
      bus.trst_n     = bench.pin_trst_n;
      bus.test_mode  = bench.pin_test_mode;
    end
  end

  // TAP inputs change after the falling edge of tck
  always @(negedge bus.tck) begin
    #2.0;
    if (bench != null) begin
      bus.tms = bench.pin_tms;
      bus.tdi = bench.pin_tdi;
    end
  end

  // Watchdog, about 2.5 times the longest run
  initial begin
    #250_000;
    $display("BENCH FAIL watchdog: run longer than 250 us");
    $finish;
  end

endmodule
