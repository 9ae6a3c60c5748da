=====================================================
Run 26: the top's extraction, and its drop under load
=====================================================

Run 25 left the top with hold missed at FF by 6.4 ps on 338 data inputs of
the statistics unit, where the flow's own timing read +5.6 ps on the same
endpoint. This run found the cause in the extraction, rebuilt the top, and
judged it twice with the whole sign-off.

1 The extraction
================

The same routed top of commit 7ace308 was timed in the router's timer at FF
on two SPEFs: the router's own extraction and OpenROAD's (the kit's rules,
the kit's via resistances, as the sign-off extracts). The worst hold path
(u_stats.g_bank[2].low_q[45] to u_stats.pending_q[17]) read +5.6 ps on the
first and -6.4 ps, the sign-off's figure, on the second. Both SPEFs hold
the same total resistance and capacitance on the clock trunk net that
parts the two branches (clock_root_net, about 4.0 kohm and 40 fF), but the
router's own network is cut into more segments, and its delay on the
capturing branch came 9.5 ps shorter (65.0 ps against 74.5 ps from
clock_root to clkbuf_1_0_0_clock_root_net). OpenROAD's SPEF of that layout
is byte for byte the sign-off's, but for its header.

The route and ECO stages now write their DEF, extract it in OpenROAD
(flow/mcr_top/rcx.tcl) and read the SPEF back (commit 2d5ac0f). The ECO's
routed round also pads every register and slice data input whose hold on
the detailed routes stands under 3 ps, where setup keeps 40 ps in hand.
The top was rebuilt from its floorplan with THREADS=4; its ECO read hold
-0.5 ps at FF on a slice input from a bus port before that round took in
the slices' inputs, and +3.0 ps after it (471 inputs padded). The slice is
unchanged.

The ECO's hold repair, now reading the extracted clock, stopped at its
buffer limit (7,556 buffers, 7.2 ps still missed on global routes); the
guards and the routed round took the rest. The top holds 40,587 placed
cells (37,786 in run 25): 9,626 hold repair buffers (7,339) and 1,934
guards (1,503). The specification's section 10.11 gives the parts.

``signoff run signoff/mcr_top.toml --only slack,clocks,electrical``
(stopped after slack and electrical) then read::

  PASS  slack        105 of 105 items passed, 402 s
  PASS  electrical   31 of 31 items passed, 403 s

2 Whole runs
============

The first whole run, ``make signoff-top SIGNOFF_ARGS=--record
SIGNOFF_JOBS_TOP=14`` on commit 75ae17b, passed 28 checks and failed
levels: the build folder held no report of the slice's own run on this
slice's GDS (only one of an older slice). Without it the sign-off counted
no power for the slices (21.29 mW for the whole top), and its IR item read
1.445% on VDD and 1.587% on VSS, both at the spine's middle. The figures it
recorded were taken back.

The slice's own whole run, the recorded one on the clean checkout of commit
a0172f9 (run 25, SIGNOFF PASS with 27 checks), judged inputs that are
identical to this build folder's: all 33 files that its report lists (GDS,
DEF, netlists, constraints, RTL) have the same SHA-256 here. That report
was copied into build/signoff/mcr_slice, where the top's sign-off reads it,
and the second whole run, ``make signoff-top SIGNOFF_ARGS=--record
SIGNOFF_JOBS_TOP=15`` on commit 4e12b65, judged the same layout::

  PASS  power        4 of 4 items passed, 720 s
          note: each mcr_slice counts with the 64.04 mW of its own run
  PASS  slack        105 of 105 items passed, 725 s
  PASS  lvs          7 of 7 items passed, 1517 s
  FAIL  ir           0 of 2 items passed, 1904 s
          fail drop/VDD: 1.8089 % (at most 1.8), 12.7 mV at u_slice3 (801.36, 264.417)
          fail drop/VSS: 1.9099 % (at most 1.8), 13.4 mV at u_slice4 (110.592, 64.287)
  PASS  routing      6 of 6 items passed, 2572 s
  PASS  clocks       40 of 40 items passed, 4837 s
  PASS  drc          3 of 3 items passed, 5048 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in runs/signoff.csv (commit 545ffe0): setup +63.2
ps, hold +4.5 ps, 533.6 mW, 904,135 um of wire. Every other check passed,
the drop is listed in signoff/pending since (commit e12da1e), after the run
had started, so the run's verdict is FAIL rather than OPEN.

A third whole run, ``make signoff-top SIGNOFF_JOBS_TOP=15`` on commit
545ffe0 with the drop listed as pending, judged the same layout against
the record::

  OPEN  ir           0 of 2 items passed, 2513 s
  PASS  drc          3 of 3 items passed, 4870 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN mcr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

With the slices' load counted, the top's drop stands over its 1.8% share.
Run 25's figures (1.39% and 1.55%) had no slice load either: its whole run
started the top's sign-off beside the slice's, so the top's power check
came before the slice's report existed, and its second top run had only
the older slice's report. make signoff now runs the top's sign-off after
the slice's (commit 70695a1). The block stands at (0.21% + 1.91%) x 1.25 =
2.65% at 1.25 times full load, within the requirement's 3%.

3 The drop: what the grid allows
================================

The grid estimate (``make ir-estimate-top``: the slices' load alone, fed at
the bump points) reads 1.68% on VDD and 1.76% on VSS on this floorplan, and
the slices farthest from a bump column (0, 3, 4 and 7, whose centre lines
stand 20.4 um from the nearest column) drop most: 11.6 to 12.3 mV on VSS,
against 9.2 to 9.9 mV for slices 1, 2, 5 and 6 (9.9 um). Each variant below
was estimated on a scratch floorplan or a copy of this one and is not in
the repository.

============================================== ======= ======= ===========
Variant                                        VDD     VSS     Allowed
============================================== ======= ======= ===========
This grid                                      1.68%   1.76%   yes
V6 taken as ideal                              1.60%   1.68%   (probe)
V7 taken as ideal                              1.59%   1.66%   (probe)
V8 taken as ideal                              1.47%   1.54%   (probe)
M8 and M9 straps of 2 um at a 5 um pitch       1.37%   not run no: M8.S.8
Bump grid moved 25 um in x (17 columns,        1.53%   1.68%   yes
centred)
============================================== ======= ======= ===========

M8 and M9 are at the kit's largest width (2 um, M8.W.5) and the closest
pitch that keeps 1 um between straps of 1 um or wider (M8.S.8 and
M9.S.8), so that the lateral path on M8 cannot be widened. Moving the bump
grid by half a pitch brings the outer slices' centre lines to 4.6 um of a
column and the middle ones to 15.1 um; the drop then moves to the middle
slices (11.2 to 11.8 mV on VSS) and falls by 5% on VSS, short of what the
sign-off's 1.91% needs. The item stays open after two attempts (runs 19
and 23) with this analysis toward a third.

4 Own checks
============

On the same layouts: four-state reset in function and test mode, the
slice's floorplan, the STIL flush through all 64 chains, the DEF chain
read-back, single ones through the scan-cell map in 12 rounds (and the
swapped map failing at exactly its swapped cycles), memory BIST (done 6,871
clocks after the start, all 56 pass) and the planted fault (exactly
u_slice5.u_edit_hi's bit), SLVT share 1.35% of the block, the top's
floorplan, the clock report (26.9 ps at SS and 24.2 ps at FF from the
block's mean), flat timing (setup +62.8 ps at SS, hold +5.2 ps at SS and
+9.4 ps at FF) and the IR budget (the slice's 0.207% and the top's 1.910% from the two
reports, 2.646% for the block at 1.25 times full load, against 3%) all
pass.

5 Before and after
==================

================================= ============== ==============
Figure                            Run 25         Run 26
================================= ============== ==============
Top setup, every mode (ns)        +0.059         +0.063
Top hold, every mode (ns)         -0.0064 (FF)   +0.0045
Top IR drop, VDD and VSS          1.39%, 1.55%   1.81%, 1.91%
                                  (no slice      (slices at
                                  load)          64.04 mW)
Block IR at 1.25 times full load  2.20%          2.65%
Own clock report, SS and FF (ps)  26.6, 23.6     26.9, 24.2
Own flat timing, hold at FF (ps)  +5.6           +9.4
Top placed cells                  37,786         40,587
================================= ============== ==============
