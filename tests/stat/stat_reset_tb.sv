// ----------------------------------------------------------------------------
// stat_reset_tb.sv  Counter select reads across a core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module stat_reset_tb;

  `include "mcr_top_pins.svh"

  mcr_top dut (.*);

  localparam real    CORE_PERIOD_NS = 1.176;
  localparam real    TCK_PERIOD_NS  = 40.0;
  localparam longint CORE_PERIOD_PS = 1176;
  localparam longint TCK_PERIOD_PS  = 40000;
  localparam real    WATCHDOG_NS    = 5.0e6;

  localparam bit [3:0] IR_STAT_SEL  = 4'b1010;
  localparam bit [3:0] IR_STAT_READ = 4'b1011;

  // Zero-copy data packets, each counted once by event 3 of its slice
  localparam int SLICE_A   = 4;
  localparam int SLICE_B   = 0;
  localparam int EVENT     = 3;
  localparam int COUNTER_A = 8 * SLICE_A + EVENT;
  localparam int COUNTER_B = 8 * SLICE_B + EVENT;
  localparam int PACKETS_A = 1;
  localparam int PACKETS_B = 5;

  localparam int OFFSET_FIRST = -12;
  localparam int OFFSET_LAST  = 12;
  localparam int HOLD_SHORT   = 4;
  localparam int HOLD_LONG    = 10;
  localparam int SELECT_IDLE  = 4;
  localparam int RELEASE_IDLE = 6;
  localparam int READY_LIMIT  = 200;

  // The tck edge that leaves Update-DR lands this far after a core_clk
  // rising edge, one sweep for each
  localparam int     PHASES = 3;
  localparam longint PHASE_PS [PHASES] = '{196, 588, 980};

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // The low half of one tck cycle can be stretched, to set the phase of the
  // tck edges that follow against core_clk.
  longint tck_stretch_ps = 0;

  initial begin
    forever begin
      #(TCK_PERIOD_NS / 2) tck = 1'b1;
      #(TCK_PERIOD_NS / 2) tck = 1'b0;
      if (tck_stretch_ps > 0) begin
        #(tck_stretch_ps / 1000.0);
        tck_stretch_ps = 0;
      end
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Rising edges of core_clk fall at CORE_PERIOD_PS / 2 + m * CORE_PERIOD_PS
  function automatic longint core_phase_ps(input longint time_ps);
    return (time_ps - CORE_PERIOD_PS / 2) % CORE_PERIOD_PS;
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("STAT FAIL %s", message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("STAT FAIL no verdict within %0.0f ns", WATCHDOG_NS);
    $error("counter select reset check failed");
    $finish;
  end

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

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_data(input int length, input bit [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++)
      tap_step(index == length - 1, value[index], captured[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic read_counter(input int index, output logic [47:0] value);
    logic [63:0] captured;
    tap_instruction(IR_STAT_SEL);
    tap_data(6, 64'(index), captured);
    tap_idle(SELECT_IDLE);
    tap_instruction(IR_STAT_READ);
    tap_data(48, 64'h0, captured);
    value = captured[47:0];
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // The pin moves a quarter core clock after a rising edge, clear of the
  // synchronizer's sampling edge.
  bit reset_released;

  task automatic pulse_reset(input int hold);
    @(posedge core_clk);
    #(CORE_PERIOD_NS / 4) core_rst_n = 1'b0;
    repeat (hold) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4) core_rst_n = 1'b1;
    reset_released = 1'b1;
  endtask

  // ==========================================================================
  // Ingress
  // ==========================================================================
  // One-cell packets with sop and eop, ing_copies 0 and ing_cfg 0
  task automatic drive_cell(input int slice, input logic value);
    case (slice)
      0: begin ing0_valid = value; ing0_sop = value; ing0_eop = value; end
      1: begin ing1_valid = value; ing1_sop = value; ing1_eop = value; end
      2: begin ing2_valid = value; ing2_sop = value; ing2_eop = value; end
      3: begin ing3_valid = value; ing3_sop = value; ing3_eop = value; end
      4: begin ing4_valid = value; ing4_sop = value; ing4_eop = value; end
      5: begin ing5_valid = value; ing5_sop = value; ing5_eop = value; end
      6: begin ing6_valid = value; ing6_sop = value; ing6_eop = value; end
      7: begin ing7_valid = value; ing7_sop = value; ing7_eop = value; end
    endcase
  endtask

  function automatic logic slice_ready(input int slice);
    case (slice)
      0: return ing0_ready;
      1: return ing1_ready;
      2: return ing2_ready;
      3: return ing3_ready;
      4: return ing4_ready;
      5: return ing5_ready;
      6: return ing6_ready;
      7: return ing7_ready;
    endcase
    return 1'b0;
  endfunction

  // ready is read at the falling edge, where it shows what the next rising
  // edge takes
  task automatic send_packets(input int slice, input int packets);
    int   taken  = 0;
    int   waited = 0;
    logic ready;
    while (taken < packets && waited < READY_LIMIT) begin
      @(negedge core_clk);
      drive_cell(slice, 1'b1);
      ready = slice_ready(slice);
      @(posedge core_clk);
      if (ready === 1'b1) taken++;
      else waited++;
    end
    @(negedge core_clk);
    drive_cell(slice, 1'b0);
    if (taken < packets) fail($sformatf("slice %0d took %0d of %0d packets", slice, taken, packets));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    logic [63:0] captured;
    logic [47:0] value;
    logic        unused;
    longint      select_edge_ps;
    longint      wanted_ps;
    int          hold;
    int          cases;
    int          case_count;
    int          read_before;
    int          read_zero;
    int          read_other;
    int          plain_misses;
    string       label;

    test_mode = 1'b0;
    scan_en   = 1'b0;

    case_count   = 0;
    plain_misses = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      cases       = 0;
      read_before = 0;
      read_zero   = 0;
      read_other  = 0;

      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        hold = HOLD_SHORT + (case_count * 3) % (HOLD_LONG - HOLD_SHORT + 1);
        case_count++;
        cases++;
        label = $sformatf("phase %4d ps offset %3d hold %2d", PHASE_PS[phase], offset, hold);

        // Both resets
        tap_reset();
        pulse_reset(6);
        repeat (16) @(posedge core_clk);

        // Counters A and B
        fork
          send_packets(SLICE_A, PACKETS_A);
          send_packets(SLICE_B, PACKETS_B);
        join
        repeat (64) @(posedge core_clk);

        // Plain reads, B last so that the holding register keeps B
        read_counter(COUNTER_A, value);
        if (value !== 48'(PACKETS_A)) begin
          plain_misses++;
          fail($sformatf("%s: plain read of counter %0d gave %0d, expected %0d",
                         label, COUNTER_A, value, PACKETS_A));
        end
        read_counter(COUNTER_B, value);
        if (value !== 48'(PACKETS_B)) begin
          plain_misses++;
          fail($sformatf("%s: plain read of counter %0d gave %0d, expected %0d",
                         label, COUNTER_B, value, PACKETS_B));
        end

        // Select of A with the tck edge that leaves Update-DR set to this
        // sweep's phase. That edge is the eleventh after the next falling
        // edge, whose low half is stretched to place it.
        tap_instruction(IR_STAT_SEL);
        select_edge_ps = now_ps() + 11 * TCK_PERIOD_PS;
        tck_stretch_ps = (PHASE_PS[phase] - core_phase_ps(select_edge_ps) + CORE_PERIOD_PS) % CORE_PERIOD_PS;
        select_edge_ps += tck_stretch_ps;

        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int index = 0; index < 6; index++)
          tap_step(index == 5, COUNTER_A[index], unused);
        tap_step(1'b1, 1'b0, unused);

        // Update-DR. The reset is pulled at the core_clk rising edge offset
        // edges from the last one at or before the edge that leaves it.
        if (now_ps() + TCK_PERIOD_PS != select_edge_ps)
          fail($sformatf("%s: Update-DR at %0d ps, expected %0d ps", label, now_ps(), select_edge_ps - TCK_PERIOD_PS));
        wanted_ps = select_edge_ps - core_phase_ps(select_edge_ps) + offset * CORE_PERIOD_PS;
        reset_released = 1'b0;
        fork
          begin
            #((wanted_ps - now_ps() - CORE_PERIOD_PS / 2) / 1000.0);
            pulse_reset(hold);
          end
        join_none
        tap_step(1'b0, 1'b0, unused);
        if (core_phase_ps(now_ps()) != PHASE_PS[phase])
          fail($sformatf("%s: Update-DR left %0d ps after core_clk", label, core_phase_ps(now_ps())));

        // Read of A
        while (!reset_released) tap_idle(1);
        tap_idle(RELEASE_IDLE);
        tap_instruction(IR_STAT_READ);
        tap_data(48, 64'h0, captured);
        value = captured[47:0];

        $display("%s  read %0d", label, value);
        if (value === 48'(PACKETS_A)) begin
          read_before++;
        end else if (value === 48'h0) begin
          read_zero++;
        end else begin
          read_other++;
          fail($sformatf("%s: STAT_READ gave %0d%s, expected %0d or 0", label, value,
                         value === 48'(PACKETS_B) ? $sformatf(" (counter %0d)", COUNTER_B) : "",
                         PACKETS_A));
        end
      end

      $display("sweep phase %4d ps: %0d cases, %0d read %0d (before the reset), %0d read 0, %0d read another value",
               PHASE_PS[phase], cases, read_before, PACKETS_A, read_zero, read_other);
    end
    $display("plain reads: %0d of %0d gave the expected count", 2 * case_count - plain_misses, 2 * case_count);

    // ========================================================================
    // Verdict
    // ========================================================================
    if (errors == 0) begin
      $display("STAT PASS");
    end else begin
      $display("STAT FAIL %0d errors", errors);
      $error("counter select reset check failed");
    end
    $finish;
  end

endmodule
