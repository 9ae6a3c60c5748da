=====================================
Annaba-MCR design review
=====================================

1 Review
========

The architecture plan was reviewed before design work began. The review was a
reading of the plan with worked cases. Each case was taken step by step
through the plan, and only faults that a case could show were kept. A first
reading found R1 to R8 and N1, and left open the case of a configuration
packet followed by a data packet (O1). A second reading found C1 to C6, each
of which held for the plan as it stood. The Annaba-MCR specification carries
every fix, and the decisions that settle O1 and C1 to C6. Later work that
changes the architecture gets the same review.

2 Findings
==========

The findings are listed in the following table. Section numbers refer to the
Annaba-MCR specification, and a run named +test=NAME is a run of the
top-level testbench.

==== ==================================== ========= ==================================== ========================
Case Failing case                         Severity  Fix, or reason for none              Covered by
==== ==================================== ========= ==================================== ========================
R1   Six one-cell packets of 64 bytes,    High      None is possible with one 512-bit    +test=workload, FIGURE
     six copies each, all with L = 14.              output per slice. One access per     slice_gbps and FIGURE
     Each copy needs two output cells for           clock is claimed for traffic in      slice_spill_gbps
     one body read, so the slice makes              which no copy gains an output cell,
     0.58 accesses per clock (254 Gb/s)             and the spill bound is stated beside
     against 435 Gb/s.                              it (section 9).
R2   trst_n is held low at power-up with  High      The TAP's registers are non-scan     +test=tap_reset, and the
     tck stopped. TAP flops with                    flops with an asynchronous reset on  four-state reset
     synchronous resets see no edge, and            trst_n, off the scan chains (section simulation
     a start request that powers up at 1            4.2).
     starts MBIST in traffic.
R3   A one-cell packet in entry 0 has 255 Medium    A free bitmap and a next-cell link   +test=many_copies
     copies, and one-copy packets behind            for each entry, so the writer takes
     it fill and free entries 1 to 255. A           any free entry (section 2.3).
     ring allocator waits over 500 cycles
     for entry 0 while 255 entries are
     free.
R4   Slices 0 and 1 forward two-cell      Medium    The decoder keeps its grant on one   +test=cfg_storm
     configuration packets at once. With            slice from a packet's first word to
     a round robin between cells, a                 the word marked cfgf_last (section
     command that crosses a cell boundary           3.2).
     of slice 0's packet is completed
     with slice 1's words.
R5   An edit record is written as four    Medium    The configuration writer gathers a   +test=edit_rewrite
     32-bit words into macros without a             whole node or record and writes it
     write mask. Each write overwrites              in one cycle, into both edit macros
     the other half of its 64-bit word,             (section 2.5).
     and only two of the four words end
     correct.
R6   Buffer admission holds eight credits Medium    copy_up is low during a reset, and   +test=core_reset
     and five are used when core_rst_n              the counter starts at zero. Buffer
     falls. Credits returned during the             admission drops a partial copy and
     reset are lost, and a counter that             then returns credits by its slots
     resets to eight overruns buffer                (section 4.2).
     admission by three cells.
R7   The header-vector stages take the    Medium    The stages have no reset, and hv_out +test=hv_reset
     core's synchronous reset. Each                 follows hv_in two cycles later in
     vector in flight or sent during a              all modes (section 3.3).
     core reset is lost, though neither
     the parser nor the traffic manager
     was reset.
R8   MBIST starts with six packets in     Medium    The test starts only when the slices +test=mbist_traffic
     replication. Copy and list reads               and the decoder are idle. Lists and
     return March data, which leaves as             records are lost, and traffic
     copies and next pointers, and                  resumes after a core reset and a new
     configuration writes during the test           configuration (section 7.3).
     are lost or cause false fails.
N1   As reported, a zero minimum input    Medium as Not taken. Port delays count from    Hold report of the first
     delay needs hold padding of the      reported  the mean clock arrival at the        routed slice at the FF
     whole clock insertion delay at each            registers, so insertion delay does   corner, and the slice's
     input register, about 85 ps a bit,             not enter the hold check at a port,  utilization figure
     or 1,600 to 3,200 cells a slice.               and the zero minimum delay stays.
                                                    The slice's outline is derived again
                                                    from the first placement, with taps,
                                                    tree and hold buffers (section
                                                    10.1).
O1   A configuration packet is followed   Medium    The slice holds back the next sop    +test=cfg_order
     by a data packet on the same ingress           for 8 cycles after the top takes the
     stream. The list write races the               configuration packet's last word,
     data packet's first pass, and the              which covers the decoder's 3 cycles
     plan left the outcome open.                    and the writer's cycle (section
                                                    3.2).
C1   core_rst_n falls just before a clock High      A plain two-flop synchronizer on     +test=core_reset, the
     edge while a copy cell leaves. The             both edges of core_rst_n in the top  four-state reset
     asynchronous assertion reaches some            and in each slice, so the logic      simulation, and the
                                                                                         sign-off's reset
                                                                                         crossing check
     synchronous-reset registers of the             enters reset on a clock edge and a
     copy output in that cycle and others           copy cell is sent whole or not at
     a cycle later, so a cell leaves with           all. In test_mode the pin bypasses
     part of its state cleared.                     it (section 4.2).
C2   MBIST is requested in the middle of  High      Each slice stops only at a packet    +test=mbist_traffic
     an ingress packet. With ing_ready              boundary, and the decoder runs until
     dropped at once, the slice holds a             every forwarded configuration packet
     half-taken packet, does not become             is written. The controller then
     idle, and the controller waits with            waits for the slices to be idle
     the ingress pipe stalled.                      (section 7.3).
C3   After a core reset, 20 of buffer     Medium    After copy_up rises, buffer          +test=core_reset
     admission's 32 slots still hold                admission returns one credit for
     cells from before it. Returning all            each free slot, and one for each
     32 credits lets the slice send 32              remaining slot when its old cell
     cells into 12 free slots.                      leaves. The counter starts at zero
                                                    (section 4.2).
C4   A stuck-at fault on a cell-buffer    Medium    Observation flops in each wrapper    The floorplan check's
     address bit driven by the buffer               capture the macro's address, enables observation item on the
     arbiter. The macro is not a scan               and write data after the BIST        placed slice. Fault
     element and MBIST reaches it through           multiplexer, folded by XOR (section  coverage is not yet
     its own multiplexer, so neither test           7.2).                                measured.
     sees the fault.
C5   test_mode is the clock gates' test   Medium    The gates' test enable is scan_en,   The floorplan check's
     enable, so every gate is held open             so in capture they follow their      clock-gates item on the
     in capture. A stuck enable of a gate           functional enables (section 7.2).    placed slice. Fault
     on the header editor's registers is                                                 coverage is not yet
     then never seen.                                                                    measured.
C6   A one-cell packet with ing_copies =  Medium    A zero-copy packet is accepted and   +test=long_packets,
     0. The plan gives it no outcome, no            discarded, with no entry taken and   which also sends packets
     last copy frees its entry, and 256             no descriptor queued (section 2.6).  of 144 and 145 cells
     such packets fill the buffer for
     good.
C7   Test mode after RTL freeze. The      Medium    The bypass selects the pin into the  +test=hv_reset, the
     pin bypassed the synchronizers and             synchronizer's last flop, so the     four-state reset
     reached every synchronous-reset                path ends at one flop a level and    simulation in function
     register of both levels in one                 the core takes the reset one clock   and test mode, the
     cycle, about 1.33 ns against 1.176             later (section 4.2). Held in shift   sign-off's crossing
     ns in the flat timing at SS. Cases:            and capture, the core stays in       check, and flat timing
     the reset held low through shift               reset from the first edge on, and
     and capture, released between the              scan flops shift through it. A
     last shift edge and the capture                release after the last shift edge
     edge, and a start-up in test mode              is seen one capture later, so
     with every flop unknown.                       patterns lead the pin by one clock.
                                                    At start-up one edge with the pin
                                                    low clears each last flop.
C8   A core reset near a capture of       High      The TAP copies the pass bits at the  make mbist-reset on the
     MBIST_STAT after a test. The reset             first tck edge at which the          RTL and the netlists,
     clears the fail flags at once, and             synchronized done reads 1 and shows  make stat-reset on the
     the synchronized done falls two tck            done three edges later. The counter  RTL, the sign-off's
     edges later, so the capture reads              snapshot takes no reset, a select    crossing check
     done 1 with every pass bit set, also           still requested when the core leaves
     with a faulty memory. The statistics           reset is copied again, and the TAP
     snapshot is cleared under a capture            captures the snapshot only while its
     of STAT_READ in the same way.                  request is low (Annaba-MCR ports and
                                                    registers, section 11.2).
==== ==================================== ========= ==================================== ========================

3 Coverage
==========

All twelve runs of the top-level testbench pass on the RTL in both
simulators, and the sign-off's bench check passes at both levels. The
workload run gives FIGURE slice_gbps 435.2 and FIGURE slice_spill_gbps 248.6
against the spill bound of 254 Gb/s. The floorplan check's observation and
clock-gates items pass on the placed slice, and were seen to fail on a placed
layout with one gate's test enable moved to test_mode and the list memory's
observation flops renamed.

The first whole sign-off of the routed slice failed its reset crossing check
for C1. Synthesis had mapped the test-mode bypass of the reset synchronizer
into one OA222 gate whose consensus term kept a path from core_rst_n to 972
registers that holding test_mode at 0 does not cut. The bypass is now built
from an inverter and an AO22 of the kit, kept through synthesis. C7 followed
from the flat timing of the first whole top sign-off's layouts (run 21), and
moved the same kit cells in front of the last flop. The fault
coverage of scan, on which C4 and C5 rest, is not measured, because the
project has no ATPG. The results are kept with the records of the runs.

4 RTL freeze
============

The RTL is frozen at commit eb12b71: the files under rtl/ that the design
descriptions of both levels list, as they stand there. rtl/ stays as it was
released in 1.0, and later releases change the top's RTL only by patches in
eco/, which make applies in order to a copy. The last changes
before the freeze made every assertion wait for the pin's reset as well as
the synchronized one, and restored the decoder's one-hot grant and the
statistics unit's carry assertions (run 17). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message and in the record of the run that shows it. The changes
made since are listed in the following table.

======= ============================================= ==========================
Commit  Change                                        Reason
======= ============================================= ==========================
72d0512 The test-mode reset bypass selects the pin    Flat timing of run 21:
        into each synchronizer's last flop instead    setup -156 ps at SS in
        of driving the core (case C7)                 shift and capture (run 22)
57c3c1e eco/idcode.patch: IDCODE version 2            Release 1.1 (run 28)
        (0x2A3C5001)
ca6800b eco/status.patch: the TAP's copy of the pass  Case C8, a failing read
        bits and the snapshot without reset (case     in make mbist-reset on
        C8)                                           release 1.1 (run 29)
40424a4 eco/status.patch: a select that meets a core  Case C8, a failing read
        reset is copied again, and the TAP captures   in make stat-reset on
        the snapshot only while its request is low    ca6800b (run 29)
======= ============================================= ==========================
