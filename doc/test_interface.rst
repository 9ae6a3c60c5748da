=====================================
Annaba-MCR test interface
=====================================

1 Design
========

1.1 Test access
---------------

Annaba-MCR is tested through 64 scan chains and a memory BIST. The chains
hold every register of the block except the TAP and the reset
synchronizers, and they shift at 100 MHz on core_clk with test_mode and
scan_en high. The memory BIST runs March C- on all 56 memories at once at
the functional clock, and it is started and read through the TAP. Both
follow the Annaba-MCR specification, section 7, and the TAP registers are
those of Annaba-MCR ports and registers, section 11.

The test pins of the top are listed in the following table. Every other
input is held at 0 during shift, and no other output is compared.

=========== ===== ====== ===================================================
Pin         Dir   Width  Use in test
=========== ===== ====== ===================================================
core_clk    in    1      Shift clock at 10 ns, BIST clock at 1.176 ns
test_mode   in    1      1 through shift, reset synchronizer bypass
scan_en     in    1      1 through shift, opens every clock gate
scan_in     in    64     Chain inputs, chain c on scan_in[c]
scan_out    out   64     Chain outputs, chain c on scan_out[c]
core_rst_n  in    1      1 through shift
tck         in    1      TAP clock at 40 ns, 0 through shift
tms         in    1      TAP mode select, 1 through shift
tdi         in    1      TAP data in, 0 through shift
tdo         out   1      TAP data out, changes on the falling edge of tck
trst_n      in    1      TAP reset, 0 through shift
=========== ===== ====== ===================================================

2 Scan
======

2.1 Chains
----------

The chains are built from the kit's SDFH scan flops, which have a QN output
only, so the data inverts at every flop. Chip chain 8s + c runs from
scan_in[8s + c] through a segment of the top's registers, a lockup latch
(scan_lockup_top_<8s + c>), chain c of slice u_slice<s> and the slice's
lockup latch (scan_lockup_<c>) to scan_out[8s + c]. Both latches are DLL
cells (DLLx1 as stitched, up to DLLx3 after the router's sizing), open while
core_clk is low. They hold no bit of their own. Each passes the bit of the
flop ahead of it across the boundary between two clock trees.

The eight chains of the slice are listed in the following table. Slice
chain c runs from the slice's scan_in[c] to its scan_out[c], and every
slice instance holds the same chains.

=========== ====== ========= =============== =================
Slice chain Flops  Inversion Last element    Cell
=========== ====== ========= =============== =================
0           908    No        scan_lockup_0   DLLx1_ASAP7_75t_R
1           908    No        scan_lockup_1   DLLx1_ASAP7_75t_R
2           909    Yes       scan_lockup_2   DLLx1_ASAP7_75t_R
3           908    No        scan_lockup_3   DLLx1_ASAP7_75t_R
4           908    No        scan_lockup_4   DLLx1_ASAP7_75t_R
5           909    Yes       scan_lockup_5   DLLx1_ASAP7_75t_R
6           908    No        scan_lockup_6   DLLx1_ASAP7_75t_R
7           909    Yes       scan_lockup_7   DLLx1_ASAP7_75t_R
=========== ====== ========= =============== =================

The 64 chip chains are listed in the following table. A chain's inversion
is that of scan_out against scan_in, which is set when its length is odd.
The chains hold 62,575 flops, 4,439 in the top and 7,267 in each slice.
Each slice keeps two more SDFH flops off its chains, the two stages of its
reset synchronizer, whose SI is tied to the net of D.

===== ======== =========== ========= =========== ====== =========
Chain Slice    Slice chain Top flops Slice flops Length Inversion
===== ======== =========== ========= =========== ====== =========
0     u_slice0 0           69        908         977    Yes
1     u_slice0 1           70        908         978    No
2     u_slice0 2           69        909         978    No
3     u_slice0 3           69        908         977    Yes
4     u_slice0 4           70        908         978    No
5     u_slice0 5           69        909         978    No
6     u_slice0 6           69        908         977    Yes
7     u_slice0 7           69        909         978    No
8     u_slice1 0           70        908         978    No
9     u_slice1 1           69        908         977    Yes
10    u_slice1 2           69        909         978    No
11    u_slice1 3           70        908         978    No
12    u_slice1 4           69        908         977    Yes
13    u_slice1 5           69        909         978    No
14    u_slice1 6           69        908         977    Yes
15    u_slice1 7           70        909         979    Yes
16    u_slice2 0           69        908         977    Yes
17    u_slice2 1           69        908         977    Yes
18    u_slice2 2           70        909         979    Yes
19    u_slice2 3           70        908         978    No
20    u_slice2 4           69        908         977    Yes
21    u_slice2 5           69        909         978    No
22    u_slice2 6           70        908         978    No
23    u_slice2 7           69        909         978    No
24    u_slice3 0           69        908         977    Yes
25    u_slice3 1           70        908         978    No
26    u_slice3 2           70        909         979    Yes
27    u_slice3 3           69        908         977    Yes
28    u_slice3 4           69        908         977    Yes
29    u_slice3 5           70        909         979    Yes
30    u_slice3 6           69        908         977    Yes
31    u_slice3 7           69        909         978    No
32    u_slice4 0           69        908         977    Yes
33    u_slice4 1           69        908         977    Yes
34    u_slice4 2           70        909         979    Yes
35    u_slice4 3           69        908         977    Yes
36    u_slice4 4           69        908         977    Yes
37    u_slice4 5           70        909         979    Yes
38    u_slice4 6           70        908         978    No
39    u_slice4 7           69        909         978    No
40    u_slice5 0           69        908         977    Yes
41    u_slice5 1           70        908         978    No
42    u_slice5 2           69        909         978    No
43    u_slice5 3           69        908         977    Yes
44    u_slice5 4           70        908         978    No
45    u_slice5 5           70        909         979    Yes
46    u_slice5 6           69        908         977    Yes
47    u_slice5 7           69        909         978    No
48    u_slice6 0           70        908         978    No
49    u_slice6 1           69        908         977    Yes
50    u_slice6 2           69        909         978    No
51    u_slice6 3           69        908         977    Yes
52    u_slice6 4           70        908         978    No
53    u_slice6 5           69        909         978    No
54    u_slice6 6           69        908         977    Yes
55    u_slice6 7           70        909         979    Yes
56    u_slice7 0           69        908         977    Yes
57    u_slice7 1           69        908         977    Yes
58    u_slice7 2           69        909         978    No
59    u_slice7 3           70        908         978    No
60    u_slice7 4           69        908         977    Yes
61    u_slice7 5           69        909         978    No
62    u_slice7 6           70        908         978    No
63    u_slice7 7           70        909         979    Yes
===== ======== =========== ========= =========== ====== =========

2.2 Shift protocol
------------------

A load and unload runs as one vector that sets the shift pins with the
clock low, followed by one shift vector for each flop of the longest chain
(979). Every shift vector applies one bit to each scan_in, strobes each
scan_out, and pulses core_clk once. The pin values during shift are those
of the table in section 1.1. test_mode is held at 1 as the shift
constraints set it, and scan_en at 1 for the whole load and unload. No
capture procedure is defined here.

The tester cycle is given in the following table. Times count from the
start of each 10 ns cycle.

=================== ======= ===================================================
Event               Time    Waveform
=================== ======= ===================================================
Inputs applied      0 ns    scan_in, scan_en, test_mode and every held pin
core_clk falls      0 ns    Low for 6 ns, in every vector
scan_out strobed    5 ns    L, H or X (no compare)
core_clk rises      6 ns    High for 4 ns, in shift vectors only
=================== ======= ===================================================

The times follow the shift constraints, which give the inputs a budget of
4 ns after the rise (0.4 of the period) and require scan_out 4 ns before the
next rise. The inputs change at 0 ns, 4 ns after the previous rise. scan_out
changes when the lockup latch at the chain's end opens on the falling edge
at 0 ns, and it then holds the bit of the chain's last flop until the next
fall. The strobe at 5 ns comes 9 ns after the rise that launched the bit and
1 ns ahead of the rise that shifts the chain. The clock is high for 4 ns,
where the constraints draw 5 ns. The lockup latches and the clock gates'
latches therefore open 1 ns earlier than timed, which adds time to the paths
that leave them and takes none from the paths into them. This follows from
the waveform and was not timed.

Chains shorter than the longest are padded at the start of each load, so
that all 64 shift together. The first 979 - L bits applied to a chain of
length L leave through scan_out during the load. On unload, a chain of
length L shows its L bits in the first L shift vectors, followed by the
padding of the next load.

2.3 Flush pattern
-----------------

The STIL file carries one pattern, flush, which checks chain integrity. It
sets the shift pins (test_setup) and runs three loads and unloads. The first
loads 0011 repeated, the second loads its complement and unloads the first,
and the third loads zeros and unloads the second. Every bit of both
unloads is compared, 125,150 in all, over 2,941 vectors.

3 Files
=======

3.1 Outputs
-----------

``make views`` writes the scan views of release 1.1 into
build/mcr_top_idcode/scan/, from the ECO's top netlist and the slice's final
netlist, and those of release 1.0 into build/mcr_top/scan/, and compares
the two sets. The ECO moved and changed no scan cell, so they differ only in
the netlist that they name. ``make scan-views`` writes release 1.0's alone.
The files are listed in the following table. They are build products and
are not committed, and they must be made again after any change of either
netlist. ``make scan-map-top`` writes the first three of release 1.0
alone.

===================== ========================================================
File                  Contents
===================== ========================================================
chains.json           Chains, their elements and parities, and the top's ports
cells.tsv             Scan-cell map (section 4)
chains.txt            One line a chain with pins, length, top segment, slice,
                      slice chain and inversion
mcr_top.stil          Signals, groups, timing, scan structures, the
                      load_unload procedure and the flush pattern
flush.vec             The flush pattern as one line a tester cycle, for the
                      shift testbench
mcr_slice_scan.def    The slice's chains as a DEF SCANCHAINS section
===================== ========================================================

The scripts that write them are scripts/scan_map.py (chains.json,
cells.tsv and chains.txt), scripts/scan_stil.py, scripts/stil_vectors.py
and scripts/scan_def.py.

3.2 STIL file
-------------

mcr_top.stil is STIL 1.0 (IEEE 1450). Every bit of every top port is
declared as a signal of its own, such as "scan_in[5]". The groups are "_si"
and "_so" (the 64 scan pins, in chain order), "_held" (the inputs held at 0)
and "_out" (the outputs not compared). One waveform table, "_shift_", holds
the timing of section 2.2. Each chain is a ScanChain "chain<c>" with
ScanLength, ScanIn, ScanOut, ScanInversion, ScanMasterClock "core_clk" and
ScanCells, the flops from scan_in to scan_out by full instance path. A "!"
ahead of a cell marks an inversion between it and the element before it,
which with QN flops and no inverter in the chains is every cell but the
first. Lockup latches are not listed as cells. Long runs of one value use
the repeat form (``\r4913 0``). Every load gives each chain exactly 979
bits, padded as section 2.2 says, and every unload gives 979 expected
values.

3.3 DEF scan chains
-------------------

mcr_slice_scan.def is a DEF 5.8 file for design mcr_slice that holds
only a SCANCHAINS section of eight chains. Each chain starts at PIN
scan_in[c], stops at PIN scan_out[c], is a PARTITION of its own and lists
every element in one ORDERED group, flops as ( IN SI ) ( OUT QN ) and the
lockup latch as ( IN D ) ( OUT Q ). Instance names are written as the
slice's DEF writes them, with their brackets escaped. A router that reads
the section keeps the stitched order, which the STIL file and the map
describe. A router that reorders the chains makes both out of date. The
router's DEF reader stops on a chain without a PARTITION, which is why each
chain carries one.

4 Cell map
==========

4.1 Columns
-----------

cells.tsv is a tab-separated table with one row for each flop and each
lockup latch of every chain, in unload order. Lines that start with # are
comments, and the first other line names the columns, as the following
table shows.

========== ===================================================================
Column     Contents
========== ===================================================================
chain      Chip chain, 0 to 63
position   Unload position, counted from scan_out. Position p is the bit
           strobed in shift vector p of an unload (0 is the first). '-' for
           a lockup latch
load       Load position, counted from scan_in (0 is the flop next to
           scan_in). '-' for a lockup latch
kind       flop or lockup
out_inv    1 when scan_out shows the complement of the value the element
           holds
in_inv     1 when the element takes the complement of the bit applied to
           scan_in
cell       Library cell
instance   Full instance path. Top instances carry their flat name, slice
           instances u_slice<s>/ ahead of the slice's flat name
========== ===================================================================

The value a flop holds is the one it samples, on SI in shift and on D in
capture. The flat names keep the RTL's register names, such as
u_slice0/u_cellbuf0.background_q$_SDFF_PP0_, which in the netlists is the
escaped instance ``\u_cellbuf0.background_q$_SDFF_PP0_`` inside u_slice0. The
lockup latch rows stand between the rows of the flops on either side of
it.

4.2 Failing cycles
------------------

A miss on scan_out[c] in shift vector p of an unload maps to the flop of
row (chain c, position p). The vector counts from the first shift vector of
the load_unload procedure, after its setup vector, and a vector p of L or
more on a chain of length L falls in the padding. The value that the flop
held is the strobed value exclusive-or out_inv. In the first rows of chain
0, for example, a strobe of 0 in vector 0 means that
u_slice0/u_cellbuf0.background_q$_SDFF_PP0_ held 1 (out_inv 1), and a
strobe of 0 in vector 908 means that the top's u_hv_stage0.out_data[1]$_DFF_P_
held 1. To load a value v into the flop at position p of a chain of length
L, the bit v exclusive-or in_inv is applied in shift vector p + 979 - L of
the load.

5 Memory BIST
=============

5.1 Sequence
------------

The controller waits for the slices to drain, runs March C- with two
backgrounds on all 56 memories, and then sets done and the pass bits
(Annaba-MCR specification, section 7.3). It is started and read with the
TAP instructions MBIST_CTRL (1000) and MBIST_STAT (1001), in the steps
given in the following table. The TAP is clocked by tck at 40 ns and
core_clk runs at 1.176 ns, with test_mode and scan_en at 0. Each step
lists the tms values from Run-Test/Idle back to Run-Test/Idle, and tdi is
shifted least significant bit first.

==== ============================== ============================================
Step Action                         tms and tdi
==== ============================== ============================================
1    Release core_rst_n and trst_n  trst_n low, then five tck with tms 1 and one
                                    with tms 0 (Run-Test/Idle)
2    Instruction MBIST_CTRL         tms 1, 1, 0, 0, then 0, 0, 0, 1 with tdi 0,
                                    0, 0, 1, then tms 1, 0. The instruction
                                    register shifts out 0101
3    Start                          tms 1, 0, 0, then tms 1 with tdi 1, then
                                    tms 1, 0. Update-DR with 1 starts the test
4    Instruction MBIST_STAT         tms 1, 1, 0, 0, then 0, 0, 0, 1 with tdi 1,
                                    0, 0, 1, then tms 1, 0
5    Read the status                tms 1, 0, 0, then 58 steps with tms 0 (1 on
                                    the last), then tms 1, 0. Repeat until done
==== ============================== ============================================

The design takes one start after each core reset, and a later start is
acknowledged and ignored, with MBIST_STAT keeping the first test's result. A
further test therefore repeats step 1, the core reset, before its start.

The MBIST_STAT data register holds 58 bits, which leave on tdo from bit 0
on, as the following table shows. The pass bits read 0 until done is set,
and they no longer change once it is. A capture that shows done 1 shows the
pass bits of the test that set it.

========= ============= ======================================================
DR bit    Name          Meaning
========= ============= ======================================================
0         running       The controller is between the start and done
1         done          The test is over and the pass bits are valid
2 to 57   pass[0..55]   DR bit 2 + i is pass[i], 1 when memory i had no miss
========= ============= ======================================================

A core reset stops a running test and clears its result. A capture at the
fourth rising edge of tck after the core enters reset, or later, reads
running 0, done 0 and pass 0, and an earlier one can still read the state
from before the reset (Annaba-MCR ports and registers, section 11.2). After
the test the list and edit memories have lost their contents, and traffic
resumes only after a core reset and a new configuration. On the
netlists of section 6
done was first captured 6,871 core clocks after the start and was not yet
set at 4,728, against the specification's limit of 50,000.

5.2 Pass bits
-------------

Memory m of slice s has pass bit 7s + m. The memories of a slice are
listed in the following table with their macro instances, and the second
table gives each pass bit by slice and memory. The MBIST_STAT bit is the
pass bit plus 2.

== ========== ================= ============================== =================
m  Memory     Macro             Instance                       Contents
== ========== ================= ============================== =================
0  u_cellbuf0 fakeram_256x128   u_slice<s>/u_cellbuf0.u_macro  Cell bytes 0-15
1  u_cellbuf1 fakeram_256x128   u_slice<s>/u_cellbuf1.u_macro  Cell bytes 16-31
2  u_cellbuf2 fakeram_256x128   u_slice<s>/u_cellbuf2.u_macro  Cell bytes 32-47
3  u_cellbuf3 fakeram_256x128   u_slice<s>/u_cellbuf3.u_macro  Cell bytes 48-63
4  u_edit_lo  fakeram_256x64    u_slice<s>/u_edit_lo.u_macro   Edit bits 63:0
5  u_edit_hi  fakeram_256x64    u_slice<s>/u_edit_hi.u_macro   Edit bits 127:64
6  u_list     fakeram7_256x32   u_slice<s>/u_list.u_macro      List nodes
== ========== ================= ============================== =================

========== ==== ==== ==== ==== ==== ==== ==== ====
Memory     s=0  s=1  s=2  s=3  s=4  s=5  s=6  s=7
========== ==== ==== ==== ==== ==== ==== ==== ====
u_cellbuf0 0    7    14   21   28   35   42   49
u_cellbuf1 1    8    15   22   29   36   43   50
u_cellbuf2 2    9    16   23   30   37   44   51
u_cellbuf3 3    10   17   24   31   38   45   52
u_edit_lo  4    11   18   25   32   39   46   53
u_edit_hi  5    12   19   26   33   40   47   54
u_list     6    13   20   27   34   41   48   55
========== ==== ==== ==== ==== ==== ==== ==== ====

6 Verification
==============

6.1 Runs
--------

The views and the hand-off were checked by the gate-level runs of the
following table, in the simulator with the kit's cell models and the
project's memory models and with delays off, so they check function and
not timing. They ran on the final netlists whose SHA-256 sums begin
a9c52e6c (top) and f5503166 (slice), and every target passed.

===================== ====================================================== ====================
Target                Check                                                  Result
===================== ====================================================== ====================
scan-shift            The flush pattern read from the STIL file, every       125,150 bits as
                      compared bit, then a shift in which the bench learns   expected, 62,575
                      each chain's length and inversion, which must match    flops, as in the
                      the STIL file and add up to the netlists' scan flops   netlists
scan-place            Twelve rounds, each forcing a 1 into one flop of       768 ones at their
                      every chain through its SI pin by the map's instance   positions, 751,872
                      name, over a load that leaves every other flop at 0    bits as expected
                      by the map's in_inv. The unload must show the 1 at
                      the map's position and every bit with the map's
                      out_inv
scan-place-swapped    The same on a copy of the map with the instances of    Failed at chain 42,
                      chain 42 positions 1 and 600 swapped, which must fail  cycles 1 and 600,
                      on chain 42 at cycles 1 and 600 and nowhere else       alone
scan-def-check        The DEF section spliced into the slice's final DEF,    8 chains, 7,275
                      read by the router's database and written back, must   elements unchanged
                      come back unchanged
mbist-gates           BIST through the TAP, every pass bit 1                 Pass bits
                                                                             ffffffffffffff
mbist-fault           BIST with bit 13 of word 77 of                         Pass bits
                      u_slice5/u_edit_hi.u_macro reading 1. Exactly pass     fffeffffffffff
                      bit 40 must be 0
===================== ====================================================== ====================

The memory fault is planted in the project's own memory models by
plusargs, which change nothing when absent. +fakeram_stuck=PATH selects
the model whose instance path ends in PATH (u_slice5.u_edit_hi.u_macro),
and +fakeram_stuck_word, +fakeram_stuck_bit and +fakeram_stuck_value give
the word, the data bit and the value that it reads. ``make mbist-fault``
takes MBIST_FAULT_MACRO and MBIST_FAULT_BIT for another macro.

6.2 Limits of the checks
------------------------

The flush and the placement runs check the map's positions and inversions
for every flop, but its instance names only for the 768 flops that the
placement rounds sample (both ends of each chain, both sides of the lockup
latch between the top and the slice, and six positions drawn with a fixed
seed). A swap between two flops that no round samples passes, and the same run
with chain 42 positions 900 and 901 swapped passed. The flush compare was
seen to fail on a STIL file whose unloads were written in reverse order,
and the DEF check on a section with one instance renamed. The STIL file has
been read only by the project's own reader (scripts/stil_vectors.py), which
takes the subset that the writer uses and stops on anything else. No
other STIL reader was available to check it, and the tester's own
conversion has not been tried. The shift timing of section 2.2 was not
simulated, since the runs have no delays.
