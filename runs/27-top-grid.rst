=====================================================
Run 27: the top's grid under the slices' load
=====================================================

Run 26 left the top's static drop at 1.81% on VDD and 1.91% on VSS against
its 1.8% share, with each slice counted at the 64.04 mW of its own run. Two
grids had been tried on this item (runs 19 and 23). This run found where
the drop arises, changed the bump grid and the M7 straps on the slices'
centre lines, and judged the result with the whole sign-off. The new
layout then missed the project's clock report by 0.5 ps, whose cause lay in
the ECO's count of the slices' clock delay cells, and that was fixed too.

The build folder was empty at the start of this run (a new machine). The
slice was built again from commit 248367c, whose slice inputs equal those
of a0172f9, and its sign-off
(``make signoff-slice SIGNOFF_JOBS_SLICE=4``) ended in SIGNOFF PASS with
29 checks, its record among them (17 of 17 figures).

1 Where the drop arises
=======================

The grid estimate (``make ir-estimate-top``, the slices' load alone fed at
the bump points) read 1.68% on VDD and 1.76% on VSS on run 26's floorplan.
Taking one layer at a time as ideal, it read the following on VSS.

========== ========
Ideal      VSS
========== ========
none       1.76%
M6         0.17%
M7         1.09%
M8         0.54%
M9         1.05%
========== ========

With M6 ideal each slice's M6 pins spread its current over the whole
slice, and the drop all but goes. The drop thus comes from the current
entering on the slices' centre lines (the sign-off draws it at the middle
of each M6 pin) and spreading sideways on M8 to the bump columns, and up
and down the M7 straps on each line to the M8 straps. The centre lines
stand 230.256 um apart, no multiple of the 50 um bump pitch, and with the
columns centred on the die the outer slices' lines stood 20.4 um from the
nearest column and the middle ones 9.9 um.

2 The third grid
================

Each variant below was built on a scratch copy of the floorplan and judged
with the grid estimate. None of them was routed.

=========================================================== ======= =======
Variant                                                     VDD     VSS
=========================================================== ======= =======
Run 26's grid (18 columns centred, 3 M7 pairs 2.2 um apart) 1.68%   1.76%
17 columns at the phase nearest the centre lines            1.53%   1.68%
The same, VSS at the first bump                             1.61%   1.60%
The same, 6 rows in place of 7                              1.68%   1.72%
18 columns centred, 6 rows                                  1.75%   1.85%
M8 at 1.7 um and 5.4 um a net over the slices' pin pairs    1.65%   1.76%
17 columns, VSS first, M8 over the pin pairs                1.57%   1.61%
17 columns, VSS first, 5 abutting M7 pairs                  1.52%   1.52%
The same, M8 over the pin pairs                             1.51%   1.52%
17 columns, VSS first, 7 or 9 abutting M7 pairs             1.51%   1.52%
=========================================================== ======= =======

The grid adopted (commit cd8f641) places the bump columns at the phase of
the pitch that brings the farthest centre line nearest to a column, the
middle of the shortest arc of the pitch that holds every centre line: 17
columns from x = 55.976 um, the outer slices' lines 4.6 um from a column
and the middle ones 15.1 um. The bump in the first column and row is VSS,
which reads both rails alike. Each centre line carries five VDD and VSS
pairs of M7 straps that abut at the pair gap (1.408 um apart) in place of
three pairs 2.2 um apart. M8 and M9 stay as they were. M8 over the slices'
pin pairs gained under 0.05% and was not kept.

3 The slices' clock in the ECO
==============================

The top rebuilt on that grid (commit 510ac14) passed the sign-off's slack,
IR and LVS checks, but the project's clock report read the top's port
registers 30.5 ps from the block's mean at SS, against 30 ps. The ECO had
read the slices' registers 23.7 ps early at SS after the leaf pads and put
one delay cell ahead of the slice trunk, counting 12.5 ps for it, while on
the detailed routes the slices stood 13.9 ps late. A scratch ECO that read
the gap again with the cell in place found that the cell, which drives the
trunk's long first wires, moved the slices 37 ps at SS and 19 ps at FF.

The ECO now reads the gap after the pads and after each round of delay
cells, and stops when the gap asks for none (commit b498dc9). On a scratch
ECO of the same routed top it added the trunk cell, then one cell ahead of
the root, and stopped::

  slice clock after the pads, round 0: slices' registers -22.2 and -0.1 ps from the mean at SS and FF, -1 delay cells
  slice clock after the pads, round 1: slices' registers +14.9 and +19.2 ps from the mean at SS and FF, +1 delay cells
  slice clock after the pads, round 2: slices' registers -0.3 and +10.2 ps from the mean at SS and FF, +0 delay cells
  slice clock on detailed routes: slices' registers -3.9 and +7.1 ps from the mean at SS and FF, +0 delay cells

The top was then rebuilt from its routed stage with that ECO.

4 Whole runs
============

The first whole run of the top, ``make signoff-top SIGNOFF_ARGS=--record
SIGNOFF_JOBS_TOP=11`` on commit 510ac14 with the drop off the pending
list, read the drop of the new grid::

  PASS  power        4 of 4 items passed, 606 s
          note: each mcr_slice counts with the 64.04 mW of its own run
  PASS  slack        105 of 105 items passed, 400 s
  PASS  lvs          7 of 7 items passed, 859 s
  PASS  ir           2 of 2 items passed, 1422 s

It read 1.64% on both rails, and was stopped before its routing, clock and
DRC checks once the clock report had failed on its layout (section 3), so
it has no verdict and recorded nothing.

The second, the same command on the layout of commit b498dc9, ended in
SIGNOFF PASS, and its figures are recorded in runs/signoff.csv (commit
16afae3)::

  PASS  slack        105 of 105 items passed, 412 s
  PASS  power        4 of 4 items passed, 603 s
          note: each mcr_slice counts with the 64.04 mW of its own run
  PASS  lvs          7 of 7 items passed, 871 s
  PASS  ir           2 of 2 items passed, 1432 s
  PASS  routing      6 of 6 items passed, 1761 s
  PASS  drc          3 of 3 items passed, 3654 s
          note: the deck ran on 608 of the die's 3036 windows; --seed draws others
  PASS  clocks       40 of 40 items passed, 4265 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its drop analysis read 11.4 mV on VDD at u_slice6 (571.104, 63.903) and
11.5 mV on VSS at u_slice5 (340.848, 64.287), now at the middle slices,
whose centre lines stand farthest from a column. The grid estimate of the
same floorplan reads 1.52%, so the sign-off stands 8% above it, as in run
26. Setup at SS is +39.4 ps, against +63.2 ps in run 26, at the statistics
unit's snapshot counter (u_stats.snapshot_count[38]), near the 40 ps that
the routed ECO keeps in hand where it pads hold. The path from the
snapshot carry flop runs through four hold buffers of the ECO's repair
(122 ps), which another input of the same flop's logic asks for. Run 26's
path was not read again, so the 24 ps lost against it is not traced.

The slice's own whole run on this build, ``make signoff-slice
SIGNOFF_JOBS_SLICE=4``, ended in SIGNOFF PASS with 29 checks, its record
among them. The whole run was made stage by stage in one build folder, not
as one ``make signoff`` from a clean checkout.

5 Own checks
============

On the layouts of the second run: four-state reset in function and test
mode, the slice's floorplan, the STIL flush through all 64 chains, the DEF
chain read-back, single ones through the scan-cell map in 12 rounds (and
the swapped map failing on chain 42 at exactly its swapped cycles), memory
BIST (done 6,871 clocks after the start, all 56 pass) and the planted
fault (exactly u_slice5.u_edit_hi's bit), SLVT share 1.36% of the block,
the top's floorplan, the clock report (18.9 ps at SS and 16.1 ps at FF
from the block's mean), flat timing (setup +39.0 ps at SS, hold +5.0 ps at
SS and +9.6 ps at FF) and the IR budget (the slice's 0.207% and the top's
1.641%, 2.310% for the block at 1.25 times full load, against 3%) all
pass.

6 Release runs
==============

``signoff run signoff/mcr_slice.toml --release -j 4 --out
build/signoff-release/mcr_slice`` on this build ended in SIGNOFF PASS with
29 checks, and ``signoff run signoff/mcr_top.toml --release -j 10 --out
build/signoff-release/mcr_top``, after the top's record had been committed
and its release row taken off the pending list, ended in SIGNOFF PASS with
30 checks, its record among them (17 of 17 figures)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

7 Before and after
==================

================================= ============== ==============
Figure                            Run 26         Run 27
================================= ============== ==============
Grid estimate, VDD and VSS        1.68%, 1.76%   1.52%, 1.52%
Top IR drop, VDD and VSS          1.81%, 1.91%   1.64%, 1.64%
Block IR at 1.25 times full load  2.65%          2.31%
Top setup, every mode (ns)        +0.063         +0.039
Top hold, every mode (ns)         +0.0045        +0.0051
Own clock report, SS and FF (ps)  26.9, 24.2     18.9, 16.1
Own flat timing, hold at FF (ps)  +9.4           +9.6
Top placed cells                  40,587         38,110
Top power (mW)                    533.6          533.6
Top verdict                       SIGNOFF OPEN   SIGNOFF PASS
================================= ============== ==============
