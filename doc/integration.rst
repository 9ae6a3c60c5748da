=====================================
Annaba-MCR integration notes
=====================================

1 Hand-off
==========

1.1 Views
---------

Annaba-MCR is handed to chip integration as one hardened block, mcr_top,
which contains eight placements of the hardened slice mcr_slice. The
current release is 1.2, whose top is laid out from a patched copy of the
released RTL (section 1.3), and whose slice is release 1.0's. ``make
views`` builds every view of both levels from a clean checkout into
build/views/, which is not part of the repository, and writes
build/views/MANIFEST.txt with each file's level, corner or mode and the
step that made it. The views are listed in the following table. Files are
named relative to build/views/, and a step is named by its make target and
its script.

============== ================================ ========== ==================================
View           File                             Corner or  Step
                                                mode
============== ================================ ========== ==================================
Slice GDS      mcr_slice/mcr_slice.gds          All        final-slice, flow/mcr_slice/gds.py
Slice LEF      mcr_slice/mcr_slice.lef          All        abstract-slice,
                                                           flow/mcr_slice/abstract.tcl
Slice Liberty  mcr_slice/mcr_slice_ss.lib       SS         abstract-slice,
(estimate)                                                 flow/mcr_slice/abstract.tcl
Slice Liberty  mcr_slice/mcr_slice_tt.lib       TT         abstract-slice,
(estimate)                                                 flow/mcr_slice/abstract.tcl
Slice Liberty  mcr_slice/mcr_slice_ff.lib       FF         abstract-slice,
(estimate)                                                 flow/mcr_slice/abstract.tcl
Slice netlist, mcr_slice/mcr_slice.v            All        final-slice,
with scan                                                  flow/mcr_slice/final.tcl
Slice SPEF     mcr_slice/mcr_slice.spef         SS and FF  final-slice,
                                                           flow/mcr_slice/final.tcl
Slice SDC      mcr_slice/mcr_slice_func.sdc     func       views, flow/views/slice_sdc.tcl
Slice SDC      mcr_slice/mcr_slice_shift.sdc    shift      views, flow/views/slice_sdc.tcl
Slice SDC      mcr_slice/mcr_slice_capture.sdc  capture    views, flow/views/slice_sdc.tcl
Slice SDC      mcr_slice/mcr_slice_mbist.sdc    mbist      views, flow/views/slice_sdc.tcl
Top GDS, with  mcr_top/mcr_top.gds              All        final-top,
eight slices                                               flow/mcr_top/gds_merge.py
Top LEF        mcr_top/mcr_top.lef              All        views, flow/views/top_lef.tcl
Top netlist,   mcr_top/mcr_top.v                All        final-top,
with scan                                                  flow/mcr_top/final.tcl
Top SPEF       mcr_top/mcr_top.spef             SS and FF  views, flow/views/top_spef.tcl
Top SDC        mcr_top/mcr_top_func.sdc         func       views, flow/views/top_sdc.tcl
Top SDC        mcr_top/mcr_top_shift.sdc        shift      views, flow/views/top_sdc.tcl
Top SDC        mcr_top/mcr_top_capture.sdc      capture    views, flow/views/top_sdc.tcl
Top SDC        mcr_top/mcr_top_mbist.sdc        mbist      views, flow/views/top_sdc.tcl
Top SDC        mcr_top/mcr_top_jtag.sdc         jtag       views, flow/views/top_sdc.tcl
============== ================================ ========== ==================================

The views target depends on the final databases of both levels
(final-slice, abstract-slice and final-top), so it builds the layouts only
where they are missing or out of date. Two more sets of items belong to the
hand-off and are built or kept elsewhere, as the following table shows.

=================== ======================================== ==============================
Item                File                                     Step
=================== ======================================== ==============================
Scan views          build/mcr_top/scan/ (chain list,         views-scan, scripts/scan.mk
                    scan-cell map, STIL, the slice's DEF
                    scan chains)
Power-source points flow/mcr_top/power_sources.toml,         floorplan-top,
                    committed                                flow/mcr_top/power_sources.tcl
=================== ======================================== ==============================

The scan views and their formats are described in Annaba-MCR test
interface, section 3.

1.2 Notes on the views
----------------------

The kit has no layout for its memories. The three memory masters
(fakeram_256x128, fakeram_256x64 and fakeram7_256x32) therefore stand as
empty cells in the slice's GDS and in the top's GDS, which is merged from the
top's DEF, the kit's cell layouts and the slice's GDS.

Scan flops are swapped in and the chains stitched during layout, after the
floorplan, so only the final netlists carry scan. The top's netlist
instantiates mcr_slice, which the slice's netlist defines.

The slice's LEF is an abstract. It closes every routing layer from M1 to M6
over the slice's core, leaves the edge pins open, allows X and Y symmetry
for the mirrored south row, and gives the M6 straps as the supply pins. The
top's LEF closes M1 to M8 over the whole die and leaves its signal pins open
at the die edge. Its VDD and VSS pins are the 145 M9 straps of each net over
the full die height, and M9 carries nothing else, so it is left open for
the bump connection. The grid's own pins in the top's DEF are only the
straps' ends at the die edge.

Each Liberty view is written from the final slice database and its SPEF,
with the slice's functional constraints, in a session of its own, so that
the fast view does not take the slow corner's clock-to-output. The kit's
memories have a typical view only, so every arc that passes a memory is an
estimate at SS and FF, and the three views are marked as estimates.

Each level has one SPEF, which serves both sign-off corners. The kit's
extraction rules hold a single process model, and the layout tool extracts
only that model, so SS and FF are timed with the same wire resistance and
capacitance. The slice's SPEF is the final stage's own. The top's final
stage writes none, so the views stage extracts its final database with the
same rules as the top's ECO.

Each mode's constraints source the clocks, port budgets and, at the top,
the clock-crossing bounds from constraints/, and the port delays take the
mean clock arrival from a procedure of the installed sign-off command. The
SDC views are those constraints flattened. They are read with the tree
built and before any parasitics, as the timed stages read them, and
written by the timing engine, so they need neither the procedure nor the
helper files. The port delays refer to the register clock pin that the
procedure chose on this layout. Before a view is accepted, its flat copy is
read back and must give every scene (each mode at SS and FF) the same worst
and total negative slack as the sources, and must be written again
unchanged. After any change of layout the views must be built again.

1.3 Release 1.2
---------------

Release 1.2 keeps a consistent MBIST_STAT and STAT_READ across a core reset
(Annaba-MCR ports and registers, section 11.2) and identifies itself as
version 2, as release 1.1 did. The released RTL stays as it is. make copies
rtl/ and tb/ to build/eco/release/ and applies two patches in order:
eco/idcode.patch, the version of release 1.1, and eco/status.patch, the
TAP's copy of the pass bits and a statistics snapshot without reset that the
TAP captures only while its request is low.
designs/mcr_top.json names that copy, so the top's synthesis, bench and
sign-off read it, and the top is laid out again from it by the stages of
release 1.0. The slice's RTL is unchanged, and its layout is release 1.0's.

The top's floorplan, pins, pin order, outline and power grid come from the
same scripts and settings as release 1.0's. Placement, the clock tree and
routing are the new run's own, so every top view is release 1.2's, and the
ECO stage gives long test-mode nets and the slices' data inputs more
margin than before (slew and hold on the detailed routes).
Release 1.1's functional ECO (flow/mcr_top/eco_idcode.tcl and
flow/mcr_top_idcode.mk, with tools/eco_idcode.mk and its sign-off
configuration mcr_top-idcode) is not part of the build and runs at commit
8d7b66d.

2 Outline and pins
==================

2.1 Outline
-----------

The die is 911.952 x 328.32 um, as the top's floorplan stage builds it. The
slice is 218.592 x 115.56 um and the channels between slices are 11.664 um
wide. The horizontal spine between the two rows runs from y = 119.88 um to
y = 208.44 um (88.56 um). The top's own logic stands in the middle third of
the spine (x = 303.95 to 608.00 um), and the two header-vector stages stand
in columns at x = 218.94 to 229.74 um and x = 682.21 to 693.01 um. The slices
are placed as the following table shows.

=================== ========================= ============ ==================
Instances           Origin x (um)             Origin y     Orientation
                                              (um)
=================== ========================= ============ ==================
u_slice0 to 3       1.296, 231.552, 461.808,  208.44       R0, north row
                    692.064
u_slice4 to 7       1.296, 231.552, 461.808,  4.32         MX, south row
                    692.064
=================== ========================= ============ ==================

Each slice faces the nearest die edge with its ingress and copy ports and the
spine with its spine ports.

2.2 Slice pins
--------------

The slice has 1,196 signal pins, all on M5, 0.024 um wide and 0.384 um
deep, on M5 tracks clear of the M5 straps. Its outer (north) edge faces the
die edge and its inner (south) edge the spine. The edges carry the ports
listed in the following table, with x measured from the slice's origin.

====== ===== ============================================================
Edge   Pins  Ports, from west to east
====== ===== ============================================================
North  1,070 Byte b of ing_data (bits 8b to 8b + 7) followed by byte b
             of copy_data, for b = 0 to 63, spread evenly over the core
             width from x = 1.164 to 217.404 um. The control ports of
             both streams stand between bytes 31 and 32 (x = 105.084 to
             113.868 um) in name order, copy_* before ing_*.
South  126   Four groups, each in name order. scan_in[c] and scan_out[c]
             under the c-th eighth of the width, for c = 0 to 7. bist_*
             and stat_event* (27 pins, x = 45.804 to 51.468 um) in the
             channel between u_cellbuf0 and u_cellbuf1. cfg_wr_*,
             core_clk, core_rst_n, scan_en and test_mode (48 pins,
             x = 98.076 to 108.588 um) in the channel between u_edit_lo
             and u_edit_hi. cfgf_* (35 pins, x = 153.996 to 161.82 um) in
             the channel between u_cellbuf2 and u_cellbuf3.
====== ===== ============================================================

Byte b of a cell thus enters above the lane that stores and edits it, and
the spine ports reach the memories' registers through the channels.

2.3 Top pin sides
-----------------

The top has 9,899 signal pins and the supply pins VDD and VSS. The edges
carry the interfaces listed in the following table.

========== ===== ========================================================
Edge       Pins  Interfaces and layer
========== ===== ========================================================
North      4,282 ing<s> and copy<s> of slices 0 to 3, over their slice,
                 on M5. core_clk and core_rst_n on M5.
South      4,280 ing<s> and copy<s> of slices 4 to 7, over their slice,
                 on M5
West       672   hv_in, the TAP, scan_en, test_mode and the scan ports of
                 chains 0 to 15 and 32 to 47, at the spine, on M4 and M6
East       665   hv_out and the scan ports of chains 16 to 31 and 48 to
                 63, at the spine, on M4 and M6
========== ===== ========================================================

The header-vector bus therefore crosses the block from west to east. VDD and
VSS are M9 straps, fed from the bumps of section 5.3.

2.4 Top pin order
-----------------

Each slice's 1,070 ingress and copy pins stand on the die edge straight over
the slice's own pins, in the order of section 2.2. The south row keeps the
same order from west to east, because the MX orientation mirrors a slice
about the horizontal axis only. core_clk and core_rst_n stand 2 um apart at
x = 454.956 um and x = 456.972 um, over the channel between slices 1 and 2,
so that both drop straight to the middle of the spine.

The west and east edges share one column of 672 slots down the spine, from
y = 207.276 um to y = 121.04 um, on M4 and M6 alternately from M4 at the
north end. The slots are filled as the following table shows, counted from
the north.

========== ================================== ==================================
Slots      West                               East
========== ================================== ==================================
1 to 32    scan_in[c], scan_out[c] for c = 0  scan_in[c], scan_out[c] for
           to 15                              c = 16 to 31
33 to 39   tck, tms, tdi, tdo, trst_n,        Empty
           scan_en, test_mode
40         hv_in_valid                        hv_out_valid
41 to 640  hv_in_data[0] to hv_in_data[599]   hv_out_data[0] to hv_out_data[599]
641 to 672 scan_in[c], scan_out[c] for        scan_in[c], scan_out[c] for
           c = 32 to 47                       c = 48 to 63
========== ================================== ==================================

Each bit of the header-vector bus leaves at the height at which it enters.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other, as the
following table shows.

========= ======================================= ============================
Clock     Period                                  Domain
========= ======================================= ============================
core_clk  1.176 ns (850 MHz), 10.0 ns in shift    Everything but the TAP
tck       40 ns (25 MHz)                          TAP
========= ======================================= ============================

Both clocks are constrained with 35 ps of setup and 8 ps of hold uncertainty
and 5% derate on cells and nets. Setup is timed at the SS corner (0.63 V,
100 C) and hold at SS and FF (0.77 V, 0 C). The memories take a 10% derate,
since their views are typical only. Every path between tck and core_clk
passes a two-flop synchronizer or carries data held stable, and is bounded
to 1.176 ns without a hold check.

3.2 Clock latency
-----------------

The core_clk tree of the top enters under its pin at the north edge of the
spine. A trunk of repeaters runs along the middle of the spine to a leaf
buffer at each slice's clock pin, and a root buffer at the middle of the
spine drives the top's register tree. Each slice has its own tree below its
core_clk pin. The latencies measured at each level's pin are given in the
following table.

================================= ========= ========= ========= =============================
Latency                           SS (ps)   TT (ps)   FF (ps)   Run
================================= ========= ========= ========= =============================
Slice pin to the mean of the      227.6     170.9     139.2     Run 25, slice sign-off
slice's registers
Top pin to the mean of all        595.4     Not read  370.2     Run 29 layout, own clock
62,649 registers                                                report
Top pin to the top's own          603.7     Not read  374.7     Run 29 layout, own clock
registers (mean)                                                report
Top pin to each slice's           588.7 to  Not read  365.1 to  Run 29 layout, own clock
registers (mean)                  601.1               374.9     report
================================= ========= ========= ========= =============================

Each Liberty view gives the slice's insertion delay at its corner as the
clock-tree-path arcs of core_clk, which is how the top's timing sees the
slices. The top's port registers stand within 20.6 ps (SS) and 14.0 ps (FF)
of the block's mean (run 29 layout). The chip's clock tree must be balanced
to the block's mean register arrival, to which every port budget refers
(section 4).

3.3 Reset sequence
------------------

core_rst_n is active low and asynchronous at the pin. The top and each
slice have their own synchronizer (mcr_reset_sync) of two flops, and the
core logic of each level takes its reset from the last flop, so every
register of a level enters and leaves reset on the same clock edge. The
synchronizers are off the scan chains. The sequence depends on test_mode,
as the following table shows.

========== ============================== ===================================
test_mode  Path from the pin              Core in and out of reset
========== ============================== ===================================
0          Both flops of each             Two or three core_clk rising edges
           synchronizer                   after the pin changes. The slices
                                          and the top may leave reset one
                                          cycle apart.
1          The last flop of each          At the first core_clk rising edge
           synchronizer, past the first   after the pin changes, at every
                                          level alike
========== ============================== ===================================

In functional use core_rst_n must stay low for at least four core_clk
cycles with core_clk running. In test mode the tester drives the pin like a
data input, and a pattern sets core_rst_n one shift clock ahead of the
capture that is to see it. In every mode the pin's path ends at a
synchronizer flop inside each level, and the path from the pin to each such
flop is bounded to 1.176 ns with no hold check, so the tester must hold the
pin steady around every capture edge. With this synchronizer the
testbench passed all 24 runs, and the four-state reset simulation passed in
function and in test mode (run 22). The reset is described in Annaba-MCR
specification, section 4.2, and its effect on the ports in Annaba-MCR ports
and registers, section 10.1.

trst_n is active low and asynchronous, and resets the TAP to IDCODE with no
MBIST request, also with tck stopped. A core reset leaves the TAP running, and
a TAP reset leaves traffic running. The header-vector stages take neither
reset, so hv_out follows hv_in two cycles later in every cycle.

3.4 Modes
---------

The top is timed in five modes and the slice in the first four. The modes
differ in the core_clk period and the case values on the test pins, as the
following table shows. tck runs at 40 ns in every mode of the top.

======= ============= ========= ========= =========================================
Mode    core_clk (ns) test_mode scan_en   Use
======= ============= ========= ========= =========================================
func    1.176         0         0         Traffic
shift   10.0          1         Not set   Scan load and unload
capture 1.176         1         0         At-speed capture
mbist   1.176         0         0         Memory test at speed
jtag    1.176         0         0         TAP access to the BIST and the counters
======= ============= ========= ========= =========================================

scan_en is left free in shift, so that the shift paths and the functional
paths are both timed at the shift period. The mbist and jtag modes hold the
same case values as func.

4 Port budgets
==============

Every port delay counts from the mean arrival of its clock at the block's
registers, not from the clock pin. Every minimum delay is zero, so an input
must hold its value up to the clock edge. The budgets assume that each input
is driven by BUFx2_ASAP7_75t_R and that each output drives 4 fF. The following
table gives the delay outside the block that the constraints allow, and what
is left inside after 35 ps of setup uncertainty.

================ ==================================== ======== ======== ========
Interface        Ports                                Period   Outside  Inside
                                                      (ps)     (ps)     (ps)
================ ==================================== ======== ======== ========
Ingress stream   ing<s>_* inputs and ing<s>_ready     1,176    530      611
Copy output      copy<s>_* outputs and copy<s>_credit 1,176    470      671
Header vector    hv_in_* and hv_out_*, each way       1,176    590      551
Scan, in shift   scan_en, test_mode, scan_in and      10,000   4,000    5,965
                 scan_out
Scan, otherwise  scan_en, test_mode, scan_in and      1,176    10       1,131
                 scan_out
TAP inputs       tms and tdi                          40,000   16,000   23,965
TAP output       tdo, launched on the falling edge    20,000   16,000   3,965
                 of tck
================ ==================================== ======== ======== ========

For an input, the chip must deliver the new value at the pin within the
outside delay after the clock edge. For an output, the chip's path from the
pin to its register, with setup, must fit in the outside delay. The scan
pins get a nominal 10 ps outside the shift mode, because the tester drives
and samples them only while shifting. The nominal budget keeps them timed,
with their hold checked. core_rst_n and trst_n have no budget of their own.
Their paths are bounded to 1.176 ns and have no hold or removal check.

5 Power
=======

5.1 Supplies and grid
---------------------

The block has one supply domain, with VDD and VSS. The layers carry the grid
as the following table shows.

===== ================= ================ ===========================================
Layer Width (um)        Pitch (um)       Use
===== ================= ================ ===========================================
M1,   0.018             0.54             Followpin rails of the slices and of the
M2                                       spine rows
M5    0.120             2.7 slice,       Straps
                        10.8 top
M6    0.288             5.4 slice,       Straps. The slice's M6 straps are its
                        10.8 top         supply pins.
M7    0.544             10.964           Top straps in VDD and VSS pairs 0.16 um
                                         apart, half a pitch off each slice's
                                         centre line, and a cluster of five
                                         pairs 1.408 um apart on that line, all
                                         joined to the slices' M6 straps
M8    2.000             6.25             Mesh over the whole outline
M9    2.000             6.25             Mesh over the whole outline, bump feed,
                                         supply pins of the top's LEF
===== ================= ================ ===========================================

At the top, VDD and VSS straps alternate at half the pitch, but on M7. The
slices route signals on M1 to M6 and the top on M1 to M7, so M8 and M9
carry power only.

5.2 Supply current
------------------

VDD and VSS carry the same current. The currents in the following table
are the recorded power at the typical corner (0.70 V) divided by the
supply voltage. The power includes the memories' Liberty power, which comes
from their typical-only views, and their budgeted power, so every current
is an estimate.

=============================== ========== ============ =====================
Load                            Power (mW) Current per  Source
                                           rail (mA)
=============================== ========== ============ =====================
Block, workload                 533        761          Run 18, top sign-off
Block, 1.25 times full load     666        952          Run 18, scaled
One slice, workload             64.3       91.9         Run 17, slice
                                                        sign-off
One slice, per M6 supply pin    3.06       4.4          Run 17, over the 21
                                                        pins of run 21
Top's own cells, workload       19         27           Run 18 less eight
                                                        slices of run 17
One VDD bump, workload (mean)              12.9         Run 18, over 59 bumps
One VDD bump, 1.25 times full              16.1         Run 18, scaled
load (mean)
=============================== ========== ============ =====================

The workload run of the testbench is full multicast load, so 1.25 times the
workload is the load at which the requirement bounds the drop.

5.3 Bumps
---------

Power comes from bumps at a pitch of 50 um over the whole outline, in 17
columns and 7 rows. The rows are centred on the die. The columns stand at
the phase of the pitch that brings the slice centre line farthest from a
column nearest to one, 15.1 um, so the first bump stands at
(55.976, 14.160) um. The bump in column i and row j is VSS where i + j is
even and VDD elsewhere, which gives 60 bumps to VSS and 59 to VDD. Each
bump feeds the M9 straps of its own net that lie under its 20 um pad, at
points every 4 um along them up to 2 um short of the pad's edge. The 900
feed points of VSS and 885 of VDD, with their coordinates, are the
power-source points of the hand-off.

5.4 IR drop
-----------

The static drop of each rail may be 3% at 1.25 times full multicast load,
which is 2.4% at the workload's power. Because the drops of the two levels
add, the budget is split as the following table shows (Annaba-MCR
specification, section 10.7).

======= ===================================== ================================
Level   Part of the grid                      Static drop at the workload's
                                              power, per rail
======= ===================================== ================================
Top     Bumps to the slices' M6 straps, and   1.8%
        the top's cells
Slice   M6 straps to the slice's cells        0.6%
Both                                          2.4%
======= ===================================== ================================

Each active memory adds a budgeted power to its Liberty power: 6 mW for a
256x128 macro, 3.5 mW for a 256x64 and 2 mW for a 256x32. That is 33 mW a
slice and 264 mW for the block. The measured drops are given in the
following table. They rest on the power of section 5.2 and are estimates
for the same reason.

======= ======================== ===================================================
Level   Static drop              Run
======= ======================== ===================================================
Slice   0.21% VDD (1.45 mV),     Run 25, within its 0.6% (0.29% in run 17)
        0.20% VSS (1.43 mV)
Top     1.64% VDD (11.5 mV),     Run 29, within its 1.8%, with each slice at its own
        1.64% VSS (11.5 mV)      run's 64.04 mW
Both    2.31% at 1.25 times      Run 29, (0.21% + 1.64%) x 1.25 by the project's IR
        full load                budget check, within the 3% of the requirement
======= ======================== ===================================================

The top's figure is read with each slice's power drawn at the middle of
each of its M6 pins, which lie on the slice's centre line. The cluster of
five M7 pairs on each centre line (section 5.1) takes that current up to
M8, which carries it sideways to the bump columns.

6 Test
======

6.1 Scan
--------

The block has 64 scan chains on scan_in[63:0] and scan_out[63:0]. Chain
8s + c runs through a segment of the top's flops and then chain c of slice
s, with a lockup latch wherever it passes between the top's and a slice's
clock trees. Shift runs at 100 MHz (core_clk 10 ns) with test_mode and
scan_en high, and capture at speed (1.176 ns) with test_mode high and
scan_en low, as the modes of section 3.4 set them. core_rst_n is driven as
section 3.3 describes. The chain definition, the shift protocol with its
tester cycle and the scan-cell map are given in Annaba-MCR test interface,
sections 2.1, 2.2 and 4.

The gate-level shift simulation shifted all 64 chains (977 to 979 flops
each) on the final netlists of both levels with no wrong bit (run 21), so a
load of the longest chain takes 979 cycles, or about 9.8 us at 100 MHz.

6.2 TAP
-------

The TAP is an IEEE 1149.1 controller on tck, tms, tdi, tdo and trst_n. Its
instruction register is four bits long and resets to IDCODE, and tdo changes
on the falling edge of tck. The instructions and data registers (IDCODE,
MBIST_CTRL, MBIST_STAT, STAT_SEL, STAT_READ and BYPASS) are defined in
Annaba-MCR ports and registers, section 11, whose section 11.1 gives the
identification code of each release. Its manufacturer identity is 0 until
the integrator assigns one.

6.3 Memory BIST
---------------

MBIST tests all 56 memories at once and is started and read through the
TAP. An update of MBIST_CTRL with 1 starts it, and MBIST_STAT returns
{pass[55:0], done, running}. The TAP sequence and the pass bits are given
in Annaba-MCR test interface, section 5. After the test every word holds
all ones, so traffic resumes only after a core reset and a new
configuration of the lists and edit records.

The March test takes under 5,200 core_clk cycles from its start against a
limit of 50,000 (Annaba-MCR specification, section 10.8). The gate-level
BIST simulation through the TAP on the final netlists of both levels set
all 56 pass bits, with done seen within 6,871 core_clk cycles of the update
of MBIST_CTRL (run 21).

7 Copy output towards buffer admission
======================================

Each copy output has no ready. The slice holds an eight-bit credit counter,
sends a cell only while the counter is above zero, and spends one credit on
each cell. Buffer admission returns one credit for each cycle in which
copy<s>_credit is high, and must never hold more than 255 credits out.

copy<s>_up is low during a core reset and rises in the first cycle after it,
with the counter at zero. While it is low, buffer admission drops any
partial copy. After copy_up rises it returns one credit for each of its
slots that is free, and one for each remaining slot when the cell in it
leaves. The protocol is defined in Annaba-MCR ports and registers,
sections 6 and 10.1.

8 Integrator's part
===================

The chip must supply or take care of the following:

- The manufacturer identity of the IDCODE. It is 0 in the identification
  code of mcr_tap, which is part of the top, so assigning it needs a new
  synthesis and layout of the top but not of the slice.
- core_rst_n low for at least four core_clk cycles, with core_clk running.
- At most 255 credits outstanding on each copy output, and credits after
  copy_up rises only for free slots.
- At least four tck cycles between the update of STAT_SEL and the capture of
  STAT_READ, with the core out of reset. An MBIST start updated during a
  core reset is kept only when core_rst_n has been low for at least four
  tck cycles before the update.
- Input drivers no weaker and output loads no heavier than those assumed in
  section 4, and a clock tree balanced to the block's mean register arrival.
- Bumps at the sites of section 5.3, with VDD and VSS as given there, and
  the current of section 5.2.
- Layouts of the three memory masters, which are empty cells in the GDS.
- A tester that drives test_mode, scan_en and core_rst_n as sections 3.3
  and 6.1 describe, with the tester cycle of Annaba-MCR test interface,
  section 2.2.

The ingress pipes must accept that ing_ready may fall in any cycle, and the
traffic manager that hv_out lags hv_in by exactly two cycles, through every
reset.

9 Known limits
==============

The following limits apply to the hand-off:

- Both levels of release 1.2 are signed off (run 29: SIGNOFF PASS, each
  with its record, and both release runs). The top's static drop is 1.64%
  on both rails against its 1.8% share, and the block stands at 2.31% at
  1.25 times full load, within the requirement's 3%.
- The top's clock report (20.6 ps at SS and 14.0 ps at FF from the block's
  mean, against 30 ps) and flat timing (setup +62.3 ps at SS, hold +12.9 ps
  at SS and +5.8 ps at FF) pass on run 29's layouts. The top's setup at SS
  stands at +63.1 ps in the sign-off. Flat timing reads the slices' data
  inputs about 4 ps worse than the sign-off does through the slice's view.
- The top is extracted in OpenROAD; the slice still by the router, whose
  extraction read the top's long clock trunks up to 9.5 ps faster. The
  slice's sign-off, which extracts on its own, passes with +9 ps of hold.
- No target builds a Liberty view of the top.
- The memories have typical-only timing views. Every figure that rests on
  them is an estimate: the slice's Liberty views, the paths through the
  memories in the sign-offs of both levels (runs 17 and 21), the power and
  currents of section 5.2 and the drops of section 5.4.
- One SPEF serves both corners, because the kit's extraction rules hold a
  single process model, so the spread of wire resistance and capacitance
  between SS and FF is not modelled.
- The slice's timing views are written with its functional constraints, in
  which scan_en and test_mode are constant. These two pins have no timing
  arcs in the views, so timing at the top does not check them inside the
  slices.
- The SDC views hold the clock reference pin that the mean-arrival
  procedure chose on this layout, and are built again with the layout.
- The gate-level shift and BIST simulations run with delays off and check
  function only.
- Scan fault coverage has not been measured (Annaba-MCR design review,
  section 2).
- A copy whose encapsulation spills into an extra output cell lowers the
  slice's rate below one buffer access per clock. The worst case is 0.58
  accesses per clock, or 254 Gb/s a slice (Annaba-MCR specification,
  section 9).
