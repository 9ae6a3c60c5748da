=========================================
Run 18: whole sign-off of the top
=========================================

The top's first whole sign-off, ``signoff run signoff/mcr_top.toml -j 8
--record``, was started three times. Each of the first two attempts found
what no partial run had judged, and was stopped once the fix was ready, so
that the next attempt read the mended layout or configuration.

The first attempt read the top of commit a497638. It passed slack and
electrical, and failed parasitics:

::

  FAIL  parasitics   0 of 3 items passed, 812 s
          fail SS: 28529 of 38580 loaded nets have no or partial parasitics (unrouted or open?): copy0_bytes[0], ...

The sign-off's SPEF held every net, but its reader matched no pin of cells
whose names held bare brackets (the scan flops, rebuilt under the timer's
name, and the port buffers, named after their ports), and took the nodes of
nets named like a cell (scan buffers, clock pads, trunk repeaters) for that
cell's pins. With three quarters of the nets part-annotated, that
attempt's slack, slews and the partial sign-offs of runs 15 and 16 rested
on too little capacitance, which is why they and the flow had parted by up
to 26 ps at FF. The top's scripts now keep the database's escaped names,
name port buffers without brackets and give those nets names of their own
(commit ec2ae3e); the top was built again from the floorplan.

That build placed 26,611 cells, put 972 hold buffers in at the tree
stage and, after the ECO, read +58 ps of setup at SS and -1.9 ps of hold at
FF on three header-vector inputs in the flow's own timing; the sign-off
read hold as met (+0.5 ps). Its clock tree put the top's registers 70 ps
after the slices' at SS (see the pending clock row).

The second attempt read that top. Parasitics, slack, electrical but one
item, gate-level runs and power passed; it failed three checks that had
never run on the top:

::

  FAIL  crossings    6 of 12 items passed
          fail unlisted/func: 203 crossings with no [[crossing]] entry: trst_n (asynchronous) to u_tap.tdo (tck), u_mbist.done (core_clk) to u_sync_mbist_status.meta_q[1] (tck), ...
          fail reset/core_rst_n: core_rst_n reaches u_slice0.core_rst_n, which is no flip-flop, ...
  FAIL  electrical   16 of 31 items passed
          fail slew/func/SS: 1 pins over; worst load_slew88145/A 0.3463 ns (at most 0.32)
  FAIL  equiv        5 of 6 items passed
          fail macros: 64 of 4872 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], ...

The crossings are the TAP's handshakes with the memory test and the
statistics unit, its test reset, and the slices' reset pins; they are now
listed with their schemes (commit 3ba45b8), and a run of that check alone
passed 18 of 18 items. The 64 slice scan inputs, which the top's segments
drive after stitching, are held at 0 in the functional comparison. The slew
was at the end of a 304 um M5 net from a BUFx10, which the flow read at
245 ps; the ECO now puts a midway repeater on the nets that its slew repair
cannot mend (8 nets, commit ae2c18a).

The third attempt read the top of commit ae2c18a with eight jobs. In
57 minutes it passed every check it finished but one:

::

  PASS  equiv        6 of 6 items passed, 422 s
  PASS  crossings    18 of 18 items passed, 438 s
  PASS  rtl          6 of 6 items passed, 597 s
  PASS  parasitics   3 of 3 items passed, 1525 s
  PASS  gatesim      24 of 24 items passed, 1532 s
  PASS  electrical   31 of 31 items passed, 1542 s
  PASS  slack        105 of 105 items passed, 1543 s
  PASS  power        4 of 4 items passed, 1680 s
  PASS  lvs          7 of 7 items passed, 1856 s
  PASS  routing      6 of 6 items passed, 2065 s
  FAIL  ir           0 of 2 items passed, 2448 s
          fail drop/VDD: 7.1727 % (at most 1.8), 50.2 mV at u_slice6 (571.104, 63.903)
          fail drop/VSS: 5.8014 % (at most 1.8), 40.6 mV at u_slice4 (110.592, 64.287)

Its DRC had cut the top into 608 windows and finished 84 of them in
26 minutes, which at that pace would have run past three hours, so the
attempt was stopped and started again with fourteen jobs. The drop was
read with 126 feed points a net, one for each M9 strap under a bump; the
feed points now run along the strap under each pad (630 a net, commit
49e6058). The top's own cells read down to 0.6686 V on VDD (4.5%) at the
die's lower edge, and 1.9% on average, so the grid itself is short of the
top's share. Each slice appears in the drop report as one node on M1
(u_slice6 at 571.1, 63.9 um), where the worst drop stands; whether the
drop analysis puts a slice's whole current on that one node was not
examined further.

The fourth attempt, with fourteen jobs, read the same layout with the new
feed points and ran to its end in 96 minutes (5,730 s for the last check):

::

  PASS  equiv        6 of 6 items passed, 219 s
  PASS  gatesim      24 of 24 items passed, 676 s
  PASS  parasitics   3 of 3 items passed, 767 s
  PASS  electrical   31 of 31 items passed, 795 s
  PASS  slack        105 of 105 items passed, 799 s
  PASS  crossings    18 of 18 items passed, 835 s
  ERROR placement    3 of 4 items passed, 785 s
          error legal: check_placement gave no verdict; see .../placement/legal.log
  PASS  mutants      2 of 2 items passed, 1464 s
  PASS  lvs          7 of 7 items passed, 1649 s
  FAIL  ir           0 of 2 items passed, 1971 s
          fail drop/VDD: 4.6614 % (at most 1.8), 32.6 mV at u_slice2 (571.104, 264.417)
          fail drop/VSS: 4.7103 % (at most 1.8), 33 mV at u_slice4 (110.592, 64.287)
  PASS  clocks       40 of 40 items passed, 5515 s
  PASS  sdc          53 of 53 items passed, 5578 s
  PASS  drc          3 of 3 items passed, 5730 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL mcr_top (not signed off): 27 passed; failed: placement, ir; not applicable: frozen, antenna, rebuilt, faults, record

The legality item's check_placement stopped with ``vector::_M_range_check:
__n (which is 746) >= this->size() (which is 339)`` and gave no verdict; the
flow's own check_placement on the same database had reported no error. The
cause was not examined in this run. The drop fell from 7.17% to 4.66% with
the feed points along the straps, and stays well over the top's share: the
grid needs wider M8 and M9 straps.

=================================== ==================
Figure                              Value
=================================== ==================
Setup WNS, every mode (ns)          +0.056
Hold WNS, every mode (ns)           +0.0005
Clock latency, SS (ns)              0.681
Port register skew (ns)             0.026
Power at TT, workload (mW)          533 (eight slices and the top)
Static IR drop, VDD / VSS           4.66% / 4.71%
Synthesized / placed cells          11,402 / 29,688
Lines / branches covered            99.2% / 99.2%
Mutants caught, all / control       96.7% / 85%
DRC violations / LVS                0 / 7 of 7
=================================== ==================
