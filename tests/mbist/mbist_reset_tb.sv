// ----------------------------------------------------------------------------
// mbist_reset_tb.sv  MBIST status reads across a core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_reset_tb;

  `include "mcr_top_pins.svh"

  mcr_top dut (.*);

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real TCK_PERIOD_NS  = 40.0;
  localparam int  TCK_CYCLES     = 34;
  localparam int  DONE_LIMIT     = 50000;
  localparam int  FOLLOW_TCK     = 4;

  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STAT = 4'b1001;

  // Reset during a read, at offsets in core clocks from the edge that
  // enters Select-DR. The capture edge comes two tck (68 core clocks) after
  // that edge, so the last offsets pull the reset after the capture.
  localparam int SELECT_LAST = 75;

  // Reset near the end of a test, at leads in core clocks before the first
  // capture that showed done in the undisturbed test, each followed by a
  // read whose capture lands 0 to end_tck_last tck cycles after the reset.
  // The leads reach back over the poll interval and the synchronizers'
  // delay, so that the earliest resets fall before done rises.
  localparam int END_LAST = 480;

  // A capture this long after the reset pin sees running as the reset left it
  localparam real RUNNING_SETTLE_NS = 3 * TCK_PERIOD_NS;
  // The core enters reset at most three core clocks after the pin falls,
  // and a capture from the fourth tck edge after that must read all 0.
  localparam real CLEARED_NS        = 3 * CORE_PERIOD_NS + 4 * TCK_PERIOD_NS;

  // ==========================================================================
  // Clocks and core clock count
  // ==========================================================================
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(TCK_PERIOD_NS / 2) tck = ~tck;

  longint core_cycles = 0;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("MBIST FAIL %s", message);
  endfunction

  // ==========================================================================
  // TAP
  // ==========================================================================
  // tms and tdi change on the falling edge of tck and tdo is read on the
  // rising one, when the TAP takes the step.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if ($isunknown(tdo)) fail("tdo is unknown");
  endtask

  task automatic tap_idle(input int steps);
    logic unused;
    repeat (steps) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_instruction(input bit [3:0] instruction);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, instruction[index], captured[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101) fail($sformatf("instruction register captured %b, not 0101", captured));
  endtask

  // The rest of a data scan after the edge that enters Select-DR, back to
  // Run-Test/Idle. capture_cycle is the core clock count just after the
  // capture, update_cycle just after Update-DR.
  realtime capture_time;

  task automatic tap_data_from_select(input int length, input bit [63:0] value,
                                      output logic [63:0] captured,
                                      output longint capture_cycle, output longint update_cycle);
    logic unused;
    captured = '0;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_cycle = core_cycles;
    capture_time  = $realtime;
    for (int index = 0; index < length; index++)
      tap_step(index == length - 1, value[index], captured[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_cycle = core_cycles;
  endtask

  task automatic tap_data(input int length, input bit [63:0] value, output logic [63:0] captured,
                          output longint capture_cycle, output longint update_cycle);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_data_from_select(length, value, captured, capture_cycle, update_cycle);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  bit      reset_seen = 1'b0;
  realtime reset_time;

  task automatic pulse_reset(input int delay, input int hold);
    repeat (delay) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4) core_rst_n = 1'b0;
    reset_seen = 1'b1;
    reset_time = $realtime;
    repeat (hold) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4) core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Test and reads
  // ==========================================================================
  bit [55:0] expect_pass;
  int        reads_after_reset = 0;
  int        done_after_reset  = 0;

  // Core reset, start, and MBIST_STAT loaded. The start is taken once after
  // each core reset, so every test needs its own.
  task automatic start_test(input int hold, output longint start_cycle);
    logic [63:0] status;
    longint      capture_cycle;
    pulse_reset(0, hold);
    repeat (16) @(posedge core_clk);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h1, status, capture_cycle, start_cycle);
    tap_instruction(IR_MBIST_STAT);
    reset_seen = 1'b0;
  endtask

  // Two-bit scans of running and done until done, seven tck each. The first
  // comes long before the test can end, so a done left over from the test
  // before the reset shows there.
  task automatic wait_done(input longint start_cycle, output longint first_done,
                           output longint last_not_done);
    logic [63:0] status;
    longint      capture_cycle;
    longint      update_cycle;
    bit          running_seen = 1'b0;
    first_done    = -1;
    last_not_done = -1;
    while (first_done < 0) begin
      tap_data(2, 64'h0, status, capture_cycle, update_cycle);
      if ($isunknown(status[1:0])) begin
        fail($sformatf("status unknown %0d core clocks after the start", capture_cycle - start_cycle));
        break;
      end
      if (status[0]) running_seen = 1'b1;
      if (status[1] && last_not_done < 0) begin
        fail($sformatf("done already set %0d core clocks after the start", capture_cycle - start_cycle));
        break;
      end
      if (status[1]) begin
        first_done = capture_cycle - start_cycle;
      end else begin
        last_not_done = capture_cycle - start_cycle;
        if (last_not_done > DONE_LIMIT) begin
          fail($sformatf("done not seen within %0d core clocks of the start", DONE_LIMIT));
          break;
        end
      end
    end
    if (!running_seen) fail("running was never seen during the test");
  endtask

  // Capture time from the reset pin's fall, in ns
  function automatic void show_read(input string label, input logic [63:0] status);
    string from_reset = "                         ";
    if (reset_seen) from_reset = $sformatf("  capture %7.1f ns after", capture_time - reset_time);
    $display("%s%s  running %b done %b pass %014h", label, from_reset, status[0], status[1], status[57:2]);
  endfunction

  // A read with no reset since the test ended
  task automatic check_result(input string label, input logic [63:0] status);
    if ($isunknown(status[57:0])) fail($sformatf("%s: status unknown: %b", label, status[57:0]));
    else if (status[1:0] !== 2'b10)
      fail($sformatf("%s: running %b done %b, expected 0 and 1", label, status[0], status[1]));
    else if (status[57:2] !== expect_pass)
      fail($sformatf("%s: pass %014h, expected %014h", label, status[57:2], expect_pass));
  endtask

  // A read near a reset. Done may still be seen, but then only with the
  // test's own pass bits. running_known is clear where the test may still
  // have been running when the reset came and the synchronizer may still
  // show it.
  task automatic check_near_reset(input string label, input logic [63:0] status, input bit running_known);
    if ($isunknown(status[57:0])) begin
      fail($sformatf("%s: status unknown: %b", label, status[57:0]));
    end else begin
      if (running_known && status[0] !== 1'b0) fail($sformatf("%s: running 1 after the reset", label));
      if (status[1]) begin
        if (status[57:2] !== expect_pass)
          fail($sformatf("%s: done 1 with pass %014h, expected %014h", label, status[57:2], expect_pass));
      end else if (status[57:2] !== '0) begin
        fail($sformatf("%s: done 0 with pass %014h, expected 0", label, status[57:2]));
      end
    end
  endtask

  // test_over is set where the test was seen done before the read. A read
  // of a test that may still be running gets the same rules as a read after
  // the reset, because the end reset can come before done rises.
  task automatic check_read(input string label, input logic [63:0] status, input bit test_over);
    bit after_reset;
    bit settled;
    show_read(label, status);
    after_reset = reset_seen && capture_time > reset_time;
    settled     = after_reset && capture_time - reset_time >= RUNNING_SETTLE_NS;
    if (after_reset) begin
      reads_after_reset++;
      if (status[1] === 1'b1) done_after_reset++;
    end
    if (after_reset && capture_time - reset_time >= CLEARED_NS) begin
      if ($isunknown(status[57:0]) || status[57:0] !== '0)
        fail($sformatf("%s: running %b done %b pass %014h, expected all 0 this long after the reset",
                       label, status[0], status[1], status[57:2]));
    end else if (after_reset || !test_over) begin
      check_near_reset(label, status, test_over || settled);
    end else begin
      check_result(label, status);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    logic [63:0] status;
    longint      start_cycle;
    longint      capture_cycle;
    longint      update_cycle;
    longint      first_done;
    longint      last_not_done;
    longint      learned_done;
    longint      end_reset;
    longint      select_target;
    int          select_step;
    int          end_step;
    int          end_tck_last;
    int          group_reads;
    int          group_done;
    int          hold;
    int          cases;
    logic        unused;
    string       label;

    // The check needs a fault: with every pass bit set, a result cleared by
    // the reset reads the same as a good one.
    if (!$value$plusargs("expect_pass=%h", expect_pass)) begin
      $display("MBIST FAIL no +expect_pass=HEX given");
      $error("memory BIST reset check failed");
      $finish;
    end
    if (&expect_pass) fail("+expect_pass has no clear bit, so a cleared result cannot be told apart");
    $display("expected pass bits %014h", expect_pass);

    // Sweep steps, coarser for the slower netlist runs
    if (!$value$plusargs("select_step=%d", select_step)) select_step = 3;
    if (!$value$plusargs("end_step=%d", end_step)) end_step = 12;
    if (!$value$plusargs("end_tck_last=%d", end_tck_last)) end_tck_last = 4;
    if (select_step < 1 || end_step < 1 || end_tck_last < 0) begin
      $display("MBIST FAIL bad sweep steps");
      $error("memory BIST reset check failed");
      $finish;
    end

    // Both resets, functional mode
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    tap_reset();
    #(CORE_PERIOD_NS / 4) core_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);

    // ========================================================================
    // Undisturbed test
    // ========================================================================
    start_test(6, start_cycle);
    wait_done(start_cycle, first_done, last_not_done);
    learned_done = first_done;
    $display("done first read %0d core clocks after the start's Update-DR, not yet at %0d",
             first_done, last_not_done);
    tap_data(58, 64'h0, status, capture_cycle, update_cycle);
    check_read("undisturbed result", status, 1'b1);
    if (first_done < 0) begin
      $display("MBIST FAIL %0d errors", errors);
      $error("memory BIST reset check failed");
      $finish;
    end

    // ========================================================================
    // Reset during a read
    // ========================================================================
    cases       = 0;
    group_reads = reads_after_reset;
    group_done  = done_after_reset;
    for (int offset = 0; offset <= SELECT_LAST; offset += select_step) begin
      hold = 6 + (cases * 5) % 7;
      cases++;
      label = $sformatf("select offset %3d hold %2d", offset, hold);
      start_test(hold, start_cycle);
      wait_done(start_cycle, first_done, last_not_done);
      tap_data(58, 64'h0, status, capture_cycle, update_cycle);
      check_read({label, " result"}, status, 1'b1);

      tap_step(1'b1, 1'b0, unused);
      fork
        pulse_reset(offset, hold);
      join_none
      tap_data_from_select(58, 64'h0, status, capture_cycle, update_cycle);
      wait fork;
      check_read({label, " read 1"}, status, 1'b1);

      tap_idle(FOLLOW_TCK);
      tap_data(58, 64'h0, status, capture_cycle, update_cycle);
      check_read({label, " read 2"}, status, 1'b1);
    end
    $display("reset during a read: %0d cases, %0d reads after the reset, %0d of them with done 1",
             cases, reads_after_reset - group_reads, done_after_reset - group_done);

    // ========================================================================
    // Reset at the end of a test
    // ========================================================================
    // The read's Select-DR edge is the first tck edge at least two tck less
    // one core clock before the wanted capture. The core clock keeps the
    // capture behind the reset pin, which falls a quarter clock after an edge.
    cases       = 0;
    group_reads = reads_after_reset;
    group_done  = done_after_reset;
    for (int lead = 0; lead <= END_LAST; lead += end_step) begin
      for (int capture_tck = 0; capture_tck <= end_tck_last; capture_tck++) begin
        hold = 6 + (cases * 3) % 7;
        cases++;
        label = $sformatf("end lead %3d tck %0d hold %2d", lead, capture_tck, hold);
        start_test(hold, start_cycle);
        end_reset     = start_cycle + learned_done - lead;
        select_target = end_reset + 1 + (capture_tck - 2) * TCK_CYCLES;
        if (core_cycles + TCK_CYCLES >= select_target) begin
          fail($sformatf("%s: the TAP was not ready before the reset", label));
          continue;
        end
        fork
          pulse_reset(int'(end_reset - core_cycles), hold);
        join_none
        while (core_cycles + TCK_CYCLES < select_target) tap_step(1'b0, 1'b0, unused);
        tap_data(58, 64'h0, status, capture_cycle, update_cycle);
        wait fork;
        check_read({label, " read 1"}, status, 1'b0);

        tap_idle(FOLLOW_TCK);
        tap_data(58, 64'h0, status, capture_cycle, update_cycle);
        check_read({label, " read 2"}, status, 1'b0);
      end
    end
    $display("reset at the end of a test: %0d cases, %0d reads after the reset, %0d of them with done 1",
             cases, reads_after_reset - group_reads, done_after_reset - group_done);

    // ========================================================================
    // Verdict
    // ========================================================================
    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL %0d errors", errors);
      $error("memory BIST reset check failed");
    end
    $finish;
  end

endmodule
