==========================================================
Run 29: release 1.2, MBIST_STAT and STAT_READ across reset
==========================================================

Release 1.2 keeps what MBIST_STAT and STAT_READ capture consistent when a
core reset comes near a status read or a counter select. The released RTL
is locked, so the change is a second patch (eco/status.patch) that make
applies after eco/idcode.patch to a copy of the RTL and the bench under
build/eco/release/. The top is synthesized from that copy and laid out
again by the stages of release 1.0. The slice is unchanged.

1 Cause and fix
===============

The memory test's pass bits are the complement of its fail flags, which a
core reset clears at once. done reaches the TAP through a two-flop
synchronizer, but the pass bits cross unsynchronized, so for two tck edges
after a core reset the TAP still saw done 1 beside cleared fail flags. A
capture of MBIST_STAT in that window read a finished test with every memory
passing, also with a faulty memory. The TAP now copies the pass bits at the
first tck edge at which the synchronized done reads 1, and shows done three
edges later, once done has still read 1 a full tck cycle after the copy.

The counter snapshot for STAT_READ was cleared by the core reset in the
same way. It now takes no reset. A first version of the patch (commit
ca6800b) also made the snapshot's acknowledge leave reset high, so that a
request still high after a reset was not copied again. A select whose
request met a core reset was then acknowledged without a copy, and
STAT_READ gave the counter selected before. In the final patch (commit
40424a4) the acknowledge leaves reset low, as in release 1.1, so such a
request is copied once the core is out of reset. That copy can start after
the TAP has seen the first acknowledge, until the request's fall reaches the
core, so the TAP now captures the snapshot only while its request is low.
Every copy then ends a few core_clk cycles after that fall, a tck cycle
ahead of any capture. The sign-off's crossing reasons for the pass bits,
the snapshot and the counter index say this.

2 Tests that fail before the fix
================================

Two simulator runs of the top's RTL with the memory models check the
reads, and both are part of make ci. make mbist-reset plants a stuck bit
in u_slice3's list memory, runs the test, and pulls core_rst_n at offsets
from the tck edge that enters Select-DR to after the capture of an
MBIST_STAT read, and near the end of a test. Every read that shows done
must show the planted bit clear. make stat-reset reads counter 3 (5
zero-copy packets on slice 0), then selects counter 35 (1 packet on slice
4) with core_rst_n falling at each core cycle from 12 before to 12 after
the tck edge that leaves Update-DR, held 4 to 10 cycles, at three tck
phases. STAT_READ must give 1 or 0. The following table gives their
results on each RTL.

========================= ============================ ==========================
RTL                       make mbist-reset             make stat-reset
========================= ============================ ==========================
Release 1.1 (idcode       FAIL, 61 errors: done 1      pass, every case reads 0
patch alone)              with pass ffffffffffffff
Patch of ca6800b          pass                         FAIL, 24 of 75 cases read
                                                       5 (offsets -10 to 0)
Patch of 40424a4          pass: 26 read offsets, 205   pass: 75 cases read 0, 150
                          end-of-test cases, 459       plain reads right
                          reads after a reset
========================= ============================ ==========================

make mbist-reset-gates repeats the MBIST reads on the routed netlists of
this run (with the memory models and the slices' netlists). The STAT_READ
side is shown only by the stat-reset run on the RTL and by the sign-off's
crossing check, which judges the reasons given for the unsynchronized
paths but not their truth.

3 Layout
========

The top's floorplan, pins, pin order, outline and power grid come from the
scripts of release 1.0. Placement, the clock tree, routing and the ECO
stage's hold repair are this run's own. The following table compares the
top with release 1.1 (run 28), from the sign-offs and the own checks.

============================== ========================== ==========================
Figure                         Release 1.1 (run 28)       Release 1.2 (run 29)
============================== ========================== ==========================
Top synthesized cells          11,354                     11,522
Top placed cells               38,112                     31,852
Top setup, SS (sign-off)       +39.4 ps                   +63.1 ps
Top hold (sign-off)            +5.1 ps                    +10.1 ps FF, +17.6 ps SS
Flat setup, SS                 +39.0 ps                   +62.3 ps
Flat hold, SS and FF           +5.0 ps, +9.6 ps           +12.9 ps, +5.8 ps
Top port registers from the    18.9 ps SS, 16.1 ps FF     20.6 ps SS, 14.0 ps FF
block's mean clock arrival
SLVT share of the block        1.36%                      1.39%
Top power (TT, workload)       533.6 mW                   532.3 mW
Static drop, top, VDD and VSS  1.64%, 1.64%               1.64%, 1.64%
Static drop, block at 1.25x    2.31%                      2.31%
Top mutants, all and control   100%, 95%                  100%, 95%
Top coverage, lines and        99.2%, 99.2%               99.2%, 99.3%
branches
============================== ========================== ==========================

The first two layouts of the run were mended before the third, which is
release 1.2.

- Layout of commit 40424a4: the top's sign-off failed its electrical check
  on one pin in every mode, the far load of the test-mode net into slices
  0 and 4 (load_slew79359/A, 397.9 ps at SS against 320 ps). The ECO's slew
  repair had cut that net midway, but the legalizer placed the repeater
  (split_wire83426) 70 um from the middle where the spine is full. The
  flow reads no slew on the test pins in its timed modes, where they stand
  under case analysis. The ECO stage's routed round now reads every load
  pin's slew on the detailed routes with the held pins free and gives each
  pin over 272 ps a repeater of its own midway from its driver, and reports
  the pins over 320 ps after its last extraction. On the next layout it
  found two pins (398.0 and 292.3 ps) and left none over the limit; the
  top's electrical check then passed (31 of 31).
- Layout of commit a51cb29: the own flat-timing check failed hold at FF in
  every mode on three ingress data inputs of slices 1 and 5 (-1.1 ps at
  u_slice5/u_ingress.s_data_q[227]), which the top's sign-off read at
  +3.2 ps through the slice's view and the ECO's routed round at 8 ps or
  more. The routed round now gives the slices' data inputs a margin of
  15 ps of their own. It buffered 551 of them, and flat hold at FF read
  +5.8 ps.

The top's sign-off of the second layout was stopped after 21 checks had
passed, once the flat-timing miss was found.

4 Whole run
===========

The run was made in a clean clone with the locked limits beside it, an
empty build folder and an empty HOME, at four threads for the layout and
with ``SIGNOFF_ARGS=--record``. It was made target by target rather than as
one ``make signoff``, so that the top's layout could be mended in place.
The slice was laid out and signed off on commit a468cdc, whose slice inputs
equal those of every later commit. The clone was then brought to each
commit named in section 3 and ``make layout-top`` redid only the stages
whose inputs had changed; ``make signoff-top`` followed on the third layout
(commit 8efb36e), with the own checks beside it and the IR budget after
it. A first attempt of this run, on the first version of the patch, was
lost with the machine's cache before its results were read, and none of
its figures is used.

========================== ===================================================
Check                      Result
========================== ===================================================
Slice sign-off             SIGNOFF PASS, 28 checks, record written
Top sign-off               SIGNOFF PASS, 29 checks, record written
xprop                      pass in func and test_mode
mbist-reset, stat-reset    pass on the patched RTL
check-floorplan-slice      all passed
scan-shift                 pass, 64 chains of 977 to 979 flops, 62,575 scan
                           flops, no wrong bit
scan-def-check             8 chains with 7,275 elements read back unchanged
scan-place                 12 of 12 rounds pass
scan-place-swapped         fails on chain 42 at the swapped cycles alone, as
                           it must
mbist-gates                all 56 pass bits, done at 6,871 core clocks
mbist-fault                pass bits fffeffffffffff, exactly u_slice5's
                           u_edit_hi
mbist-reset-gates          pass on the routed netlists
flat-timing                setup +62.3 ps SS, hold +12.9 ps SS and +5.8 ps FF
clock-report               top port registers 20.6 ps (SS) and 14.0 ps (FF)
                           from the block's mean, every part within 30 ps
vt-share                   1.39% SLVT in the block (slice 1.54%, top 0%)
top-floorplan              channels 11.664 um, no cell in them
ir-budget                  (0.207 + 1.641) x 1.25 = 2.310% against 3%
========================== ===================================================

The verdict lines of the runs read as follows (excerpts of their logs).

::

    SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  electrical   31 of 31 items passed, 400 s
    PASS  crossings    18 of 18 items passed, 344 s
    PASS  ir/block       (0.207 + 1.641) x 1.25 = 2.310% at 1.25 times full load, limit 3.0%
    release: PASS  record       17 of 17 items passed, 0 s
    release: SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs of ``signoff run --release`` ran in the same clone, each
with its own --out: the slice's on commit a468cdc's layout and the top's on
commit 8efb36e's, both in SIGNOFF PASS with their records matched (17 of
17).

5 Not done
==========

- The runs on the RTL model no metastability and use fixed tck phases. In
  make stat-reset every case reads 0, because the TAP holds its request for
  about three tck after the update and each reset offset falls inside that
  time, so a read of the counter's value from before a reset is never
  reached. Only two counters with small counts are used.
- A STAT_SEL updated during a long core reset, and a STAT_READ captured
  while a select waits (which reads 0), are not simulated.
- The identification code keeps version 2, so release 1.1 and release 1.2
  cannot be told apart through the TAP.
- The other seeds of the sign-off's DRC and mutant draws were not run on
  this layout.
- make signoff has no guard against the machine's memory. In this run the
  top's recorded sign-off ran beside the own checks, and its release run
  beside one CI run, and none was stopped.
- make views was not run for release 1.2, so the hand-off views were not
  built from this layout.
