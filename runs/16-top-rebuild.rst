===================================================
Run 16: the top rebuilt, its ECO and two sign-offs
===================================================

The machine was new, so every layout was built again from committed files,
the slice's first; its sign-off in run 17 read the same setup and hold
slack as run 06 (+0.185 ns at SS, +0.009 ns at FF).
The top's first rebuild, with the scripts of commit f0f132b, took a path of
the ECO that no earlier run had taken: its slice-clock step asked for one
delay cell ahead of the trunk, and the stage stopped with ODB-0370 because
the trunk's first repeaters were kept from repair. The step now lets them
go while it adds the cells.

On that rebuild the ECO ended at -37.4 ps of setup at SS in shift and
capture, from core_rst_n to the enables of the statistics unit's clock
gates, and -10.7 ps of hold at FF into the header-vector stages:

::

  core_rst_n (in)                               774.1  input external delay
  ...u_stats.g_bank[4].g_high[0].u_clock_gate.u_icg/ENA  1126.4
  max_delay 1176.0, library setup -87.0        slack -37.4

The reset's input delay counted from the registers' mean arrival, so its
one-cycle bound from the pin also held 774 ps of clock latency. The top's
constraints now time the pin from the clock's source (commit 201d911), and
the ECO pads scan inputs and the stages' data inputs whose hold stands
under 15 ps (commit 27e10dc). With those, synthesis gave 11,410 cells, and
placement and the tree came out as in runs 10 and 11 (26,623 cells; SS
insertion 662 to 713 ps).

=================================== ============ ============ ============
Stage (flow's own timing)           Setup SS     Hold FF      Cells
=================================== ============ ============ ============
Tree                                -9.8 ps      +5.2 ps      not kept
Route (extracted)                   +84.0 ps     -6.9 ps      not kept
ECO, 1,001 guarded pins             +106.8 ps    +7.5 ps      28,889
ECO with the sign-off's five pins   +107.5 ps    +7.4 ps      28,899
=================================== ============ ============ ============

The sign-off's slack and electrical checks (``--only slack,electrical``)
read the ECO's first result as:

::

  fail hold/func/FF: -0.006114 ns (at least 0), u_stats.g_bank[5].g_high[2].high_q[39]$_DFF_P_/QN to u_cfg_decoder.data_q[151]$_DFF_P_/SI; 3 of 13928 endpoints miss
  fail slew/func/SS: 3 pins over; worst load_slew88655/A 0.3464 ns (at most 0.32), u_reset_sync.u_bypass/A1 0.3225 ns (at most 0.32)
  figures: period_ns=1.176 setup_slack_ns=0.10713 hold_slack_ns=-0.006114

The flow's own timing read the worst of those scan paths at +20.4 ps, in
its multi-corner session and in a session with the FF corner alone. The
sign-off's parasitics put far less capacitance on the same nets (4.8 fF on
the clock entry's output where the flow reads 35 fF), so its FF clocks and
clock-to-output come earlier, and the launching flop behind a statistics
clock gate came out 6 ps late against its neighbour. The slews are on the
test-mode net, which switches in no timed mode of the flow (test_mode is
held by case analysis in all three), so the flow never repaired it.

The ECO now gives the five scan inputs that the sign-off read under 5 ps
one more scan buffer each, and runs its last slew repair with the held pins
let go and 35% of the limit in hand (commit a497638). A repeat of the two
checks on an intermediate script (the five pins and the margin, the held
pins still held) passed slack in every mode and corner (hold +2.9 ps) and
still failed slew on the same three pins (0.345 ns); the committed script's
repair then put five buffers on those nets. The top of commit a497638 is the
one that the whole sign-off of run 18 reads. It holds 28,899 cells besides
taps, decaps and filler, over the planned ceiling of 28,000: 9,296 port
buffers, 1,184 scan buffers after the bus flops and 1,006 hold guards.
