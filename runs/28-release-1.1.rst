=====================================================
Run 28: release 1.1, the IDCODE's version 2 by ECO
=====================================================

Release 1.1 is the next revision of the block: its identification code reads
0x2A3C5001 (version 2) where release 1.0 read 0x1A3C5001, and nothing else
of the function changes. The released RTL is locked, so the change is made
as a functional ECO on release 1.0's final routed top. A patch
(eco/idcode.patch) changes the IDCODE constant in a copy of the RTL and the
bench's expected code in a copy of the bench, under build/eco/idcode/. make
builds release 1.0 from the same committed files as before, then
synthesizes the patched copy and runs the ECO stage
(flow/mcr_top/eco_idcode.tcl) on 1.0's final database.

This run is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
with an empty build folder and an empty HOME. Its figures are given in
section 5.

1 The change
============

Synthesis of the patched copy was compared with that of release 1.0, register
by register, by random simulation of each register's next state on 8,192
patterns (scripts/eco_logic.py diff, with scan_en and test_mode held low).
Of 4,536 registers exactly two differ: bits 28 and 29 of the TAP's data
shift register, whose capture of the IDCODE register exchange values (bit
28 from 1 to 0, bit 29 from 0 to 1).

In release 1.0 bit 28 takes its IDCODE term X (the AND of Capture-DR and
the IDCODE instruction, net _06908_) through input C of an AO221 (_13733_),
and bit 29 has no such term. The new next states are therefore bit 28's old
one with X taken out, and bit 29's old one with X added.

2 Metal alone
=============

A change on metal alone was looked for first, by rewiring cells that the
1.0 layout already holds. Release 1.0 carries no spare cells.

- No net of the 1.0 layout carries either new next state or its complement
  (eco_logic.py find, over every net of the final netlist).
- The two bits' own capture cells are an AO221 pair with two inverters for
  bit 28 and an OA332 and OAI21 with one inverter for bit 29, and each form
  fits the other bit's new value. Swapped between the bits by rewiring,
  they still lack two inversions: the true output of dr_shift_q[30], which
  bits 30 and 31 read only as its complement, and that of
  u_stats.snapshot_count[29]. No cell of the layout drives either.
- The inverter of snapshot_count[28] that bit 28's form holds also feeds
  u_stats, so it is not free to move.

The change is therefore made on all layers, with two new cells beside the
TAP's logic and none removed.

====================== =================== ===================================
Pin or cell            Release 1.0         Release 1.1
====================== =================== ===================================
_13733_/C              X (_06908_)         eco_idcode_zero, from the new
                                           TIELOx1 eco_idcode_tielo
dr_shift_q[29]/D       _06975_             eco_idcode_d29, from the new
                                           OR2x2 eco_idcode_or (A _06975_,
                                           B X)
====================== =================== ===================================

Each new cell takes the site of the nearest fill cell wide enough for it (a
DECAPx1 and a DECAPx6), in that cell's row and orientation, 1.8 um from the
AO221 and 5.3 um from the register. Every start cell is locked while the
legalizer runs, which moved nothing (displacement 0). The wires of the four
nets whose pins changed (_06908_, _06975_ and the two new nets) were removed,
and the router routed them again incrementally with no violation; the fill
was placed again in the two gaps (3 cells). The stage then writes the
database, DEF, netlist and SPEF, and the GDS is merged as for 1.0. The
stage checks its own netlist against the synthesized patched copy
(eco_logic.py check: 0 of 4,536 registers differ) and fails otherwise.

3 Paths through the changed cells
=================================

The ECO stage reads the paths to both changed registers at SS and FF on the
extracted layout, before and after. The following table gives the worst
of each kind, in ps. The crossing paths from core_clk are bounded by the
1.176 ns qualified-crossing bound, and the tck paths by the 40 ns period.

============================== ========= ========= ========= =========
Path                           SS before SS after  FF before FF after
============================== ========= ========= ========= =========
Setup, crossing into bit 29    955.1     911.9     1073.8    1052.5
Setup, crossing into bit 28    967.1     967.1     1079.1    1079.1
Setup, tck into bit 29         39090.8   39047.6   39532.9   39511.7
Hold, into bit 29              94.1      133.1     39.1      56.8
Hold, into bit 28              128.0     128.0     54.5      54.5
============================== ========= ========= ========= =========

The OR2 costs bit 29 about 43 ps of its crossing margin at SS and adds as
much to its hold. Bit 28's paths do not change, because its AO221 is as it
was and only its input C is held low.

4 Checks of the ECO
===================

The ECO's own sign-off configuration (signoff/mcr_top-idcode.toml) includes
the top's locked limits unchanged and keeps pins, pin order, outline, clock
tree and placement frozen from release 1.0's final DEF. Its goals are the
ECO's targets. The sign-off's figures are the following.

============== ====== =====
Figure         Result Goal
============== ====== =====
cells_added    2      <= 20
cells_removed  0      <= 20
cells_moved    0      <= 0
cells_resized  0
nets_rerouted  5      recorded
============== ====== =====

The sign-off counts five nets rerouted where the stage routed four again.
Its count was not traced further.

Equivalence (``make equiv-eco``) proved the ECO's netlist equal to the
patched RTL in about three minutes, with scan_en held low. The same job on
release 1.0's routed netlist against the patched RTL failed at tdo, which
shifts the IDCODE bits out. The bench's IDCODE check read 2a3c5001 in every
tap_reset run of the sign-off, on the RTL and on the ECO's netlist from four
start states, and ``make idcode-versions`` showed that the patched bench
fails on release 1.0's RTL ("IDCODE read 1a3c5001").

5 Whole run
===========

``make signoff SIGNOFF_ARGS=--record THREADS=4 SIGNOFF_JOBS_SLICE=4
SIGNOFF_JOBS_TOP=8`` ran in a clean clone of commit e3b6971, with the
locked limits beside it, an empty build folder and an empty HOME. It built release 1.0 at
both levels, which gave the same databases as before (the ECO's start DEF
and the ECO's own DEF and netlist carry the same checksums as in the
project's working build), and then the ECO. The slice's sign-off ended in
SIGNOFF PASS (28 checks; its record written). The ECO configuration's
sign-off was stopped by the machine's out-of-memory killer after 21 of its
checks had passed, while a CI run, two review runs of the DRC and the
slice's release run shared the machine. make -k went on to the own checks,
which ran on commit ff29845 (the clone was brought to it before they
began: it adds bench checks and lets the IR budget take the ECO's report).
Every own check passed but the IR budget, which found no top report. The
ECO configuration's sign-off was then run again in the same clone with
``make signoff-idcode SIGNOFF_ARGS=--record``, once more stopped by the
same killer beside the release runs, and a third time at four cores, and
the IR budget after it. The recorded figures of the ECO's configuration
equal those of an earlier recorded run of the same layout in the project's
working build.

========================== ===================================================
Check                      Result
========================== ===================================================
Slice sign-off             SIGNOFF PASS, 28 checks, record written
Top sign-off               SIGNOFF PASS, 30 checks, record written (third
(mcr_top-idcode)           attempt)
xprop                      pass in func and test_mode
check-floorplan-slice      all passed
scan-shift                 SCAN PASS, 64 chains of 977 to 979 flops, 62,575
                           scan flops, no wrong bit
scan-def-check             8 chains with 7,275 elements read back unchanged
scan-place                 12 of 12 rounds pass
scan-place-swapped         fails on chain 42 at the swapped cycles alone, as
                           it must
mbist-gates                all 56 pass bits, done at 6,871 core clocks
mbist-fault                pass bits fffeffffffffff, exactly u_slice5's
                           u_edit_hi
flat-timing                setup +39.0 ps SS, hold +5.0 ps SS and +9.6 ps FF
clock-report               top port registers 18.9 ps (SS) and 16.1 ps (FF)
                           from the block's mean
vt-share                   1.36% SLVT in the block
top-floorplan              channels 11.664 um, no cell in them
ir-budget                  (0.207 + 1.641) x 1.25 = 2.310% against 3%, run
                           after the top's sign-off
idcode-versions            the patched RTL reads 2a3c5001; release 1.0's RTL
                           fails with 1a3c5001
equiv-eco                  EQUIVALENT
========================== ===================================================

The verdict lines of the runs read as follows (excerpts of their logs).

::

    SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed, 116 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mcr_top-idcode: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  ir/block       (0.207 + 1.641) x 1.25 = 2.310% at 1.25 times full load, limit 3.0%
    release: PASS  record       17 of 17 items passed, 0 s
    release: SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: SIGNOFF PASS mcr_top-idcode: 31 passed; not applicable: antenna, rebuilt, faults

The release runs of ``signoff run --release`` ran on commit ff29845, each
with its own --out: the slice's ended in SIGNOFF PASS with 29 checks, its
record matched (17 of 17), and the ECO configuration's in SIGNOFF PASS with
31 checks, its record matched (17 of 17) against the figures of an earlier
recorded run of the same layout in the project's working build.

6 Other draws of the sampled checks
===================================

The sign-off samples its DRC windows and its mutants. The drc and mutants
checks of both levels were run again with --seed 2 and --seed 3, each with
its own --out, on the layouts of this release. The mutant runs used the
bench of commit 3db67c1 (the top's through the patched copy). The
following table gives their verdicts and what each covered.

========= ====== ============================ =================================
Level     Seed   DRC                          Mutants caught, all / control
========= ====== ============================ =================================
Slice     2      PASS, 53 of 264 windows, 0   93.3% (28 of 30) / 100%, PASS
                 markers
Slice     3      PASS, 53 of 264 windows, 0   96.7% (29 of 30) / 95%, PASS
                 markers
Top       2      PASS, 608 of 3,036 windows,  86.7% (26 of 30) / 80%, PASS
                 0 markers
Top       3      PASS, 608 of 3,036 windows,  90.0% (27 of 30) / 95%, PASS
                 0 markers
========= ====== ============================ =================================

The first draws of seed 2 and seed 3 on the slice, with the bench of
commit 4ea4a5d, left six survivors. Two of them (the ingress hold-off after
a configuration packet and the allocator's group flag) are now caught at
the ports: every run checks the eight cycles without a sop after a
configuration packet, and long_packets sweeps a drop against the last take
of each group of 16 entries. A draw of seed 2 on the top, with an
unfinished copy of the bench, read 83.3% and is not counted. The survivors
that stay are listed in the following table with their cause where one was
found.

====== ===== ================= ================================== ========================================
Level  Seed  Survivor          Change                             Cause
====== ===== ================= ================================== ========================================
Slice  2     1                 Header editor's output valid flag  Differs only inside a core reset shorter
                               takes no reset                     than the four cycles that the interface
                                                                  requires
Slice  2     8                 u_edit_hi op_q[1] stuck at 0       Memory compare: shows only on a faulty
                                                                  macro, which the sign-off's bench cannot
                                                                  plant
Slice  3     0                 u_list compare disabled            The same
Slice  3     107               Walker's idle ignores its read     Equivalent at the ports: the packet
                               stage (control)                    still holds its entries
Top    2     1                 u_slice7 edit memory address bit 0 Writes and reads use the same address,
                               inverted in functional mode        so the memory is only permuted
Top    2     4                 u_stats high counter bit 14 stuck  Needs a counter past 2^14 in its high
                               at 0                               part, which no run reaches
Top    2     8                 TAP's stat_select_q[1] inverted    Not analysed
Top    2     16                u_slice0 reset bypass enable       Moves the reset release by a cycle,
                               inverted                           which the bench does not time
Top    2     98, 107, 109, 110 Control mutants of the ingress and Not analysed
                               the MBIST controller
Top    3     9                 Statistics load valid inverted in  Not analysed
                               its pending term
Top    3     22                Walker's idle ignores back_valid_q As the slice's survivor 107 of seed 3
Top    3     31                Ingress zero-copy event term       Not analysed
                               inverted
Top    3     102               Header editor's cell gate enable   Not analysed
                               (control)
====== ===== ================= ================================== ========================================

7 Not done
==========

- The top's DRC of seed 3 was stopped once to leave memory to the
  sign-off runs and run again from the start; the table gives the second
  run.
- The survivors of the other draws marked "not analysed" were not traced to
  a cause, and none of the survivors of section 6 has a port-level test.
- The sign-off counts five nets rerouted where the ECO stage routed four
  again; the fifth was not identified.
- The memory wrappers' compare logic is shown only by a faulty macro,
  which the sign-off's bench cannot plant; the gate-level planted-fault run
  (mbist-fault) covers one wrapper.
