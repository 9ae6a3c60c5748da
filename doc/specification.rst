=====================================
Annaba-MCR specification
=====================================

1 Design
========

1.1 Function
------------

Annaba-MCR is the ingress multicast replication writer of a 25.6 Tb/s switch,
built in ASAP7 for a core clock of 850 MHz (core_clk, 1.176 ns). Each of its
eight ingress streams carries the packets of one ingress pipe as 64-byte cells
on a 512-bit valid/ready interface. The body of a multicast packet is written
once into the cell buffer of the slice that serves its stream. The slice then
makes one pass for each copy. A pass reads one node of the packet's
replication list, which names the copy's destination port and edit record, and
sends the packet's descriptor round again until its copy count reaches zero.
Each copy leaves on the slice's 512-bit copy output with up to 14 bytes of
encapsulation ahead of the body, under credits from buffer admission.

The replication lists and edit records are written by configuration packets,
which arrive on the ingress streams in band. The block also carries the
parser's 600-bit header-vector bus across its outline in two register stages,
counts events in 48 statistics counters, and tests its 56 memories with a
March test started from the TAP.

Ports, registers and the behaviour seen at the ports are defined in
Annaba-MCR ports and registers. That document is binding where this
specification summarizes it.

1.2 Data flow
-------------

A data packet passes through its slice in the following steps:

1. The ingress writer takes each cell, writes it into the lowest free entry of
   the cell buffer, and links it behind the packet's previous cell.
2. At the packet's last cell the writer queues a descriptor, which holds the
   first entry, the cell count, the byte count of the last cell, the head node
   and the copy count.
3. Each cycle the recirculation arbiter grants one descriptor, from the
   new-packet queue or from the recirculation queue. The grant decrements the
   copy count and selects the node pointer.
4. The list walker reads the node, writes a copy job (destination port, edit
   index and the body's place in the buffer) into the copy-job queue, and
   returns the descriptor to the recirculation queue unless this was its last
   copy.
5. The copy reader reads the job's body cells by their links. The header
   editor puts the encapsulation ahead of the realigned body, and the copy
   output sends each cell when it holds a credit.
6. The last copy's read of an entry frees it.

A configuration packet is not stored. The slice forwards its words to the top,
whose decoder writes the list and edit memories of the slices that each
command selects.

1.3 Levels
----------

The block is built in two levels, as the following table shows. The slice is
hardened once and placed eight times, without parameter overrides.

========= ========= ==================== ============= ============= ==============
Level     Module    Instances            Planned cells Synthesized   Macros
========= ========= ==================== ============= ============= ==============
Slice     mcr_slice u_slice0 to u_slice7 26,000 each   29,818 each   7 each
Top       mcr_top   1                    14,000 own    11,813 own    56, in slices
========= ========= ==================== ============= ============= ==============

The plan counted about 8 x 26,000 + 14,000 = 222,000 cells, of which 40,000
are unique. The first full synthesis (run 00 of the run records, at
RECIRC_DEPTH 16) gives 8 x 29,818 + 11,813 = 250,357 cells, of which 41,631
are unique. The slice's planned size is therefore corrected to about 30,000
cells, because its cell allocator (free bitmap, links and the open packet's
entry mask) takes about 10,000 cells that the plan did not count apart. Both
levels stay well within their cell ceilings of 52,000 and 28,000.

2 Slice
=======

2.1 Units
---------

The slice contains the following units, in the order of the data flow.

===================== ================== =====================================
Unit                  Module             Function
===================== ================== =====================================
Ingress writer        mcr_ingress        Takes cells, writes bodies into free
                                         entries, queues a descriptor at the
                                         end of a packet, and forwards
                                         configuration packets to the top
Cell allocator        mcr_cell_alloc     Free bitmap and next-cell links of
                                         the 256 entries
Recirculation arbiter mcr_recirc_arb     Grants one descriptor a cycle,
                                         decrements its copy count and
                                         selects its node pointer
Recirculation queue   mcr_recirc_queue   FIFO of RECIRC_DEPTH descriptors,
                                         one for each packet in replication
List walker           mcr_list_walker    Registers the node, writes the copy
                                         job, and requeues or retires the
                                         descriptor
Copy reader           mcr_copy_reader    Reads each copy's body cells by
                                         their links, in job order
Buffer arbiter        mcr_buffer_arb     Gives the cell buffer to one body
                                         write or one copy read a cycle
Header editor         mcr_header_editor  Reads the edit record and puts the
                                         encapsulation ahead of the body
Copy output           mcr_copy_out       Output register, credit counter and
                                         copy_up
Configuration writer  mcr_cfg_writer     Gathers configuration words and
                                         writes a whole node or record in one
                                         cycle
Memory wrappers       mcr_ram_256x128,   Macro, BIST multiplexer, comparator,
                      mcr_ram_256x64,    sticky fail flag and scan
                      mcr_ram_256x32     observation flops
===================== ================== =====================================

The reset synchronizer, the two-flop synchronizer and the clock gate are
shared with the top (mcr_reset_sync, mcr_sync and mcr_clock_gate).

2.2 Descriptor pass
-------------------

The pass is the loop that limits replication. It must take at most six cycles
from a grant to the next request of the same descriptor, with the list read
and its registered data included. The grant, the copy-count decrement and the
node-pointer select must happen in one cycle. The pass is built in four
cycles, as the following table shows, and an assertion in the RTL must check
the six-cycle bound.

===== ========================================================================
Cycle Step
===== ========================================================================
C0    Grant, copy-count decrement and node-pointer select. The list memory's
      address and enable are driven from this cycle's logic.
C1    List memory read.
C2    Node registered (next pointer, destination port, edit index).
C3    Descriptor written back into the recirculation queue, or retired after
      its last copy. Copy job written into the copy-job queue.
C4    Descriptor eligible for its next grant.
===== ========================================================================

A new packet is granted only while the recirculation queue has room for it,
counting the descriptors in flight, so that a returning descriptor always
finds a place. A grant is held back while the copy-job queue could not take
its job, and in a cycle in which the configuration writer writes the list
memory. With six packets in replication and a pass of at most six cycles, a
grant is possible in every cycle, so the copy reader does not wait for jobs.

2.3 Cell buffer
---------------

The cell buffer holds 256 cells of 64 bytes in four 256x128 macros, one
16-byte lane each. The cell allocator keeps a free bit and an 8-bit next-cell
link for each entry, in flops. The writer takes the lowest free entry for each
cell and links it behind the packet's previous cell, so it stalls only when no
entry is free. The last copy's read of an entry frees it, and the entry can be
taken again at once, whatever the other entries hold. A packet is stored whole
before its first pass.

The buffer takes one access a cycle, a body write or a copy read. When both
wait they alternate. The longest stored packet is 144 cells (9,216 bytes).

2.4 Header editor
-----------------

An edit record of 128 bits holds up to 14 encapsulation bytes and their count
L (Annaba-MCR ports and registers, section 5.2). The header editor reads the
record when a copy starts. It shifts the body towards the end of the copy by L
bytes, carries the last L bytes of each cell into the next, and puts the
encapsulation into the first L bytes. A copy of B body bytes takes
ceil((B + L) / 64) output cells. The editor reads the next copy's record while
the current copy is still being read, so that copies follow each other without
an idle cycle.

The shift is a 15-way byte select over 512 bits. It is split into two
registered stages, in steps of four bytes and then of one byte, if the first
placement shows that one stage does not close in RVT and LVT cells within the
SLVT limit of section 4.1.

2.5 Memories
------------

Each memory is a single-port macro of the kit, as listed in the following
table. The index is the memory's bit in bist_fail.

====== =============== ================ ============ ============= ======================
Index  Instance        Macro            Words x bits Size (um)     Contents
====== =============== ================ ============ ============= ======================
0 to 3 u_cellbuf0 to 3 fakeram_256x128  256 x 128    16.72 x 84.00 Cell buffer lane k,
                                                                   bytes 16k to 16k + 15
4      u_edit_lo       fakeram_256x64   256 x 64     16.72 x 42.00 Edit record bits 63:0
5      u_edit_hi       fakeram_256x64   256 x 64     16.72 x 42.00 Edit record bits 127:64
6      u_list          fakeram7_256x32  256 x 32     8.36 x 42.00  List nodes
====== =============== ================ ============ ============= ======================

The macros have no write mask, and their pins lie on their left edge in M4.
Their Liberty is typical only, with 218 ps from clock to output and 50 ps of
setup and of hold. Timing derates them by 10%, and each figure that rests on
them is an estimate.

Because no macro has a write mask, the configuration writer gathers the words
of a list node or an edit record and writes the whole of it in one cycle. A
record is written into both edit macros at once, so a copy never uses a record
that is half old and half new. The write takes the memory for that cycle from
the pass or from the header editor, which waits one cycle (Annaba-MCR ports
and registers, section 5.3).

Each wrapper holds its macro with a BIST multiplexer, the data background, a
comparator that checks read data after the macro's fixed latency, a sticky
fail flag, and the scan observation flops of section 7.2.

2.6 Packets out of the ordinary
-------------------------------

ing_copies is the number of copies. A list holds 256 nodes, but ing_copies has
eight bits, so a packet has at most 255 copies.

A packet with zero copies is accepted and discarded. It takes no entry and
queues no descriptor, because a descriptor without a copy would not reach
the last copy that frees its entries.

A packet of more than 144 cells is dropped whole. Cells past the 144th are
accepted and discarded, and at its last cell every entry that the packet holds
is freed at once. The writer keeps a mask of the open packet's entries for
this, and uses it too when a new sop arrives inside an open packet. The
outcomes and event strobes of these cases are listed in Annaba-MCR ports and
registers, section 4.1.

3 Top
=====

3.1 Units
---------

The top contains the following units besides the eight slices.

===================== ================== ============== =======================
Unit                  Module             Instance       Function
===================== ================== ============== =======================
Configuration decoder mcr_cfg_decoder    u_cfg_decoder  Takes forwarded
                                                        configuration packets
                                                        and writes the slices'
                                                        lists and records
Statistics            mcr_stats          u_stats        48 counters of 48
                                                        bits, read through the
                                                        TAP
MBIST controller      mcr_mbist          u_mbist        March test of all 56
                                                        macros at once, with a
                                                        pass bit for each
TAP                   mcr_tap            u_tap          IEEE 1149.1 controller
                                                        in the tck domain
Header-vector stages  mcr_hv_stage       u_hv_stage0,   Two register stages of
                                         u_hv_stage1    the bus and its valid,
                                                        without reset
Reset synchronizer    mcr_reset_sync     u_reset_sync   Synchronizes
                                                        core_rst_n
===================== ================== ============== =======================

Each signal that the top sends along the spine to the slices leaves from a
register of the top, and each signal from the slices enters one, so a spine
path runs from register to register (section 10.6).

3.2 Configuration path
----------------------

The ingress writer forwards a configuration packet to the top as 32-bit words.
The decoder takes words from one slice at a time in round-robin order, and
keeps its grant on that slice from the first word of a packet to the word
marked cfgf_last, so that the commands of two packets do not mix. It sends the
data words of each command to the slices that the command's mask selects, one
word a cycle on the cfg_wr bus. The configuration writer of each selected
slice writes the node or record in the cycle after its last word.

A data packet that follows a configuration packet on the same ingress stream
is replicated with the new nodes and records. To ensure this, the slice holds
back the next sop for 8 cycles after the top takes the configuration packet's
last word.
The decoder puts the packet's last data word on cfg_wr at most 3 cycles after
it takes that word, the slice registers cfg_wr in one more cycle, and the
writer writes in the next, so the last write lands within 5 of the 8 cycles.
Between different ingress streams the order of configuration writes and
passes is free.

3.3 Header-vector stages
------------------------

The two stages of the 600-bit bus and its valid have no reset, because the bus
has no handshake and a core reset of this block must not drop the vectors that
the parser sends. hv_out follows hv_in two cycles later in all cycles and
modes. The stages stand in the spine about a quarter of the die width in from
each end (section 10.5).

3.4 TAP and crossings
---------------------

The TAP holds the IDCODE, BYPASS, MBIST and statistics registers of
Annaba-MCR ports and registers, section 11. Each action that passes from tck
to core_clk (MBIST start and counter select) is a request and acknowledge pair
through two-flop synchronizers, with its data held steady while the request
is high. running and done reach tck through two-flop synchronizers. The TAP
copies the pass bits when the synchronized done first reads 1 and shows done
only after it has read 1 a full tck cycle past the copy, because a core reset
clears the pass bits two tck edges before the synchronized done falls. The
counter snapshot takes no reset, for the same reason, and the TAP captures it
only while its request is low, because a request still high when the core
leaves a reset is copied again.

4 Clocks, resets and modes
==========================

4.1 Clocks and corners
----------------------

The block has two clocks, which are asynchronous to each other, as the
following table shows.

========= ======== ============================== ===========================
Clock     Port     Period                         Domain
========= ======== ============================== ===========================
core_clk  core_clk 1.176 ns (850 MHz), 10.0 ns    Everything but the TAP
                   in shift
tck       tck      40 ns (25 MHz)                 TAP
========= ======== ============================== ===========================

Each clock has 35 ps of setup and 8 ps of hold uncertainty. Setup is timed at
the SS corner (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5%
on-chip variation on cells and nets. At most 25% of the cells may be SLVT.

4.2 Resets
----------

The core logic has no asynchronous reset. core_rst_n is synchronized on both
edges by a plain two-flop synchronizer (mcr_reset_sync), one in the top and
one in each slice, and each control register takes a synchronous reset from
it. Wide datapath registers take no reset. The core logic therefore enters
and leaves reset on a clock edge, and core_clk must run while core_rst_n is
low. If the pin's assertion reached synchronous-reset registers directly, some
of them would take it a cycle before others, and a copy cell could leave with
part of its state cleared. With the synchronizer all registers of one level
take the reset on the same edge, so a copy cell is either sent intact or not
sent. The slices may leave reset one cycle apart. In test_mode the pin
bypasses each synchronizer's first stage and reaches its last flop directly,
so that the tester controls the reset and the core takes it one clock after
the pin. A pattern therefore sets core_rst_n one shift clock ahead of the
capture that is to see it. The pin's path ends at a synchronizer flop inside
each level in every mode, and the path from core_rst_n to each synchronizer
flop is bounded to 1.176 ns. The timing of the reset at the ports is given in
Annaba-MCR ports and registers, section 10.1.

After a core reset the credit counter of each copy output is zero, and copy_up
rises in the first cycle after the reset. While copy_up is low, buffer
admission drops any partial copy. After copy_up rises, buffer admission
returns one credit for each of its slots that is free, and one for each
remaining slot when the old cell in it leaves. Returning the full credit count
at once would let the slice send cells into slots that still hold cells from
before the reset.

trst_n resets the TAP asynchronously, also with tck stopped, as IEEE 1149.1
requires. The TAP's registers are therefore non-scan flops with an
asynchronous reset (DFFASRHQNx1), off the scan chains. The TAP's start
request towards core_clk resets to zero, so a TAP reset never starts MBIST. A
core reset alone leaves the TAP running, and a TAP reset alone leaves traffic
running. The header-vector stages take neither reset.

4.3 Modes
---------

The block is timed in the modes of the following table. The slice has func,
shift, capture and mbist, with core_clk alone, and the top has all five.

======= ========= ======== ========= ======== ========= ======================
Mode    core_clk  tck (ns) test_mode scan_en  bist_mode Purpose
        (ns)
======= ========= ======== ========= ======== ========= ======================
func    1.176     40       0         0        live      Traffic
shift   10.0      40       1         not set  live      Scan load and unload
capture 1.176     40       1         0        live      At-speed capture
mbist   1.176     40       0         0        live      Memory test at speed
jtag    1.176     40       0         0        live      TAP access to BIST
                                                        and counters
======= ========= ======== ========= ======== ========= ======================

The values are set by case analysis in each mode's constraints. scan_en is
left unset in shift so that both the shift paths and the functional paths are
timed at the shift period. bist_mode is a register of the MBIST controller,
not a port, and no mode holds it constant, so every mode times both inputs
of each memory's BIST multiplexer. The mbist mode therefore times the same
paths as func, and the BIST command paths are checked in every mode.

5 Floorplan
===========

5.1 Outline
-----------

The die is a rectangle about 2.8 times as wide as it is high. Slices 0 to 3
form the north row and slices 4 to 7 the south row, each row in pipe order
from west to east. North slices are placed R0 and south slices MX, so that
each slice's ingress and copy ports face the die edge and its spine ports face
the spine. A horizontal spine between the rows holds the top's logic and the
header-vector bus. The channels between slices are plain and at most 12 um
wide. The planning sizes are listed in the following table and derived in
section 10.

=================== ============================= ================================
Item                Size                          Derived in
=================== ============================= ================================
Slice               218.592 x 115.56 um           Section 10.1
Die                 911.952 x 328.32 um           Section 10.2
Spine               88.56 um high, 328 rows       Section 10.3
=================== ============================= ================================

The slice's height and the spine's are whole numbers of row pairs, so that a
slice placed MX keeps the orientation of the top's rows. The slice's outline
is derived again from its first placement.

Both outlines are frozen at RTL freeze and are limits of the sign-off: the
slice's die area is at most 25,300 um2 (218.592 x 115.56 um, 25,261 um2) and
the top's at most 300,000 um2 (911.952 x 328.32 um, 299,412 um2). A later
change may move cells, pins and straps inside an outline but not the outline.

5.2 Slice
---------

The seven macros stand in a row along the spine edge in facing pairs, one
placed R0 and the other MY, so that the pins of each pair face one vertical
channel. The pairs are u_cellbuf0 with u_cellbuf1, u_cellbuf2 with
u_cellbuf3, and u_edit_lo with u_edit_hi, and u_list stands alone. Each
channel holds its macros' write and read registers and their BIST logic, and
the spine signals enter the slice through the channels. Macros are placed R0
or MY only, on the placement grid, with room at their pins for hold buffers.
The datapath (ingress registers, header editor and output registers) fills the
strip between the macros and the outer edge.

5.3 Spine
---------

The top's logic stands in the middle third of the spine, and the
header-vector stages about a quarter of the die width in from each end. The
horizontal tracks of the spine on M4 and M6 carry the 601 wires of the
header-vector bus and about 900 wires between the slices and the top's logic,
and these set the spine's height (section 10.3).

5.4 Pins
--------

The slice has its ingress and copy ports on its outer edge, in byte-lane
order, so that bit k of a cell enters above the lane and datapath that handle
it. Its spine ports lie on its inner edge. The top's pins are placed as the
following table shows.

========================================= ===============================================
Edge                                      Pins
========================================= ===============================================
North and south                           Each slice's ingress and copy ports, over that
                                          slice, at the positions of the slice's pins
North, in the channel of slices 1 and 2   core_clk and core_rst_n
West, at the spine                        hv_in_valid, hv_in_data, tck, tms, tdi, tdo,
                                          trst_n, scan_en, test_mode, and the scan ports
                                          of the chains of slices 0, 1, 4 and 5
East, at the spine                        hv_out_valid, hv_out_data, and the scan ports
                                          of the chains of slices 2, 3, 6 and 7
========================================= ===============================================

The channel between slices 1 and 2 lies on the die's centre line, so the clock
and reset wires drop straight to the middle of the spine. The pin pitches are
derived in section 10.4.

5.5 Layers
----------

The layers are used as the following table shows. The pitches are those of
the ASAP7 technology LEF. Slices route signals on M1 to M6, the top on M1 to
M7, and M8 and M9 carry power only.

===== ========== ========== ==================================================
Layer Direction  Pitch (um) Use
===== ========== ========== ==================================================
M1    Vertical   0.036      Cells, followpin rails
M2    Horizontal 0.036      Cells, followpin rails
M3    Vertical   0.036      Signals
M4    Horizontal 0.048      Signals, macro pins, spine bus
M5    Vertical   0.048      Signals, slice pins, slice straps
M6    Horizontal 0.064      Signals, spine bus, slice straps and supply pins
M7    Vertical   0.064      Top signals and straps
M8    Horizontal 0.080      Power mesh
M9    Vertical   0.080      Power mesh and bump feed points
===== ========== ========== ==================================================

5.6 Clock tree
--------------

The core_clk tree enters under its pin at the north edge of the spine. From
the entry buffer a trunk of BUFx24 repeaters, at most 100 um apart, runs along
the middle of the spine to a leaf buffer at each slice's clock pin, and a root
buffer at the middle of the spine drives the top's register tree. Each slice
has its own tree below its clock pin.

The slices' registers and the top's must meet within 30 ps of the block's mean
arrival at both SS and FF. The trunk's delay lies mostly in its long wires,
which scale less from FF to SS than cells do, so the top's tree is built from
the same buffer as the slices' trees (BUFx12f), and its early leaves and the
balance between the two sides are padded with that buffer too. The top is
balanced against the slices' registers, each slice's insertion delay taken
from its timing view at each corner, with the mean of the two corners' gaps.
On the routed top the gap is read again after each round of delay cells,
because a cell ahead of the trunk drives the trunk's long first wires and
moves the slices two to three times as far as one ahead of the root (run
27). Hold at the ingress and copy ports, which run from the die's edge straight
into the slices, is padded in the data path.

6 Power grid and IR drop
========================

6.1 Grid
--------

The slice's grid has followpin rails on M1 and M2 and straps on M5 and M6,
and its supply pins are its M6 straps. The top's rows in the spine have
followpin rails too. The top adds M7 straps and an M8 and M9 mesh over the
whole outline, which joins the slices' M6 straps. Sign-off draws each
slice's current at the middle of each of its M6 pins, which lie on the
slice's centre line, so each centre line carries a cluster of five VDD and
VSS pairs of M7 straps, which abut at the pair gap (1.408 um apart). The
other M7 pairs stand at 10.964 um, 21 to a slice pitch, half a pitch off
the centre lines. M7 straps may be at most 0.64 um wide, so the cluster
stands in for one wide pair. The M8 and M9 straps are 2 um wide, the
widest that the layers allow, at 6.25 um a net, which divides the bump
pitch and keeps the 1 um that the kit's rules ask between straps of that
width (M8.S.8, M9.S.8). M8 carries each slice's current sideways from its
centre line to the bump columns.

Power comes from bumps at a 50 um pitch over the whole outline, VDD and
VSS interleaved. The rows are centred on the die. The slices' centre lines
stand 230.256 um apart, which is no multiple of the pitch, so the columns
take the phase that brings the farthest centre line nearest to a column:
the outer slices' lines then stand 4.6 um from a column and the middle
ones 15.1 um, where centred columns left the outer ones 20.4 um away. On
the 911.952 x 328.32 um die that is 17 columns by 7 rows, or 119 bump
sites. The bump in the first column and row is VSS, which reads the two
rails' drops alike (run 27), and gives 60 bumps to VSS and 59 to VDD.
Sign-off takes each bump as feed points along the M9 straps under its
20 um pad.

Each active macro draws a budgeted power on top of its Liberty power, as the
following table shows.

================= ========= ============= ============
Macro             Per slice Budget (mW)   Slice (mW)
================= ========= ============= ============
fakeram_256x128   4         6.0           24.0
fakeram_256x64    2         3.5           7.0
fakeram7_256x32   1         2.0           2.0
Total                                     33.0
================= ========= ============= ============

The eight slices' macros add 264 mW. The activity for the rest of the power
comes from the workload run of the testbench.

6.2 IR budget
-------------

The static drop of each rail may be 3% at 1.25 times full multicast load. The
drops of the two levels add, so the budget is shared as the following table
shows (section 10.7).

======= ===================================== ================================
Level   Part of the grid                      Static drop at the workload's
                                              power, per rail
======= ===================================== ================================
Top     Bumps to the slices' M6 straps, and   1.8%
        the top's cells
Slice   M6 straps to the slice's cells        0.6%
Both                                          2.4%
======= ===================================== ================================

7 Test
======

7.1 Scan
--------

Scan uses the kit's SDFH flops, which replace the synthesized flops after the
floorplan. Their QN output inverts the data along the chain. Each slice has
eight chains, ordered by placement and balanced within 2% in length.
Chip-level chain 8s + c is a segment of the top's registers followed by chain
c of slice s, which gives 64 chains on scan_in and scan_out. Each top segment
and each slice chain ends in a lockup latch (DLLx1), because the chain there
passes between two clock trees. The TAP and the reset synchronizers are not
on chains, and no chain ends on a synchronizer's first stage. Shift runs at
100 MHz. The chain lengths are derived in section 10.9.

7.2 Clock gates and memory inputs
---------------------------------

Clock gates are ICGx1 cells behind mcr_clock_gate. Their test enable is
scan_en, not test_mode. In shift every gate is open, so the chains shift, and
in capture each gate follows its functional enable, so that the enable logic
is tested as well. A gate held open by test_mode in capture would leave its
enable logic untested.

A macro is not a scan element, and MBIST drives it through its own
multiplexer, so neither scan nor MBIST would see a fault in the functional
logic that drives the macro's inputs. Each memory wrapper therefore has scan
observation flops (obs_q), which capture the macro's address, enables and
write data after the BIST multiplexer, folded by XOR to about 16 bits. They
drive nothing functional and must be kept through synthesis.

7.3 Memory BIST
---------------

The MBIST controller sends one command stream (operation, address and data
background) along the spine to the slices, and each wrapper applies it to its
macro. All 56 macros are tested at once, since all are 256 words deep. A
wrapper compares its read data after the macro's fixed latency and sets its
sticky fail flag on a miss, and the flags return to the top on bist_fail. The
controller runs March C- with two data backgrounds (Annaba-MCR ports and
registers, section 8.2) in under 5,200 cycles (section 10.8), against a limit
of 50,000 core clocks.

The test starts only on a quiet block, in the following steps:

1. An update of MBIST_CTRL with 1 raises bist_quiesce to the slices.
2. Each slice finishes the data or configuration packet that it is receiving
   and then takes no new sop outside a packet. It does not stop inside a
   packet, because a half-taken packet would stall the ingress pipe and keep
   the slice from becoming idle.
3. The decoder keeps running until every slice has stopped and every
   forwarded configuration packet is written.
4. Each slice replicates its stored packets, sends their copies, and raises
   bist_idle when it holds no packet, descriptor, copy or configuration word.
5. When every slice and the decoder are idle, the controller raises bist_mode
   and runs the test.

The latency from a start to the last new sop is given in Annaba-MCR ports
and registers, section 8.1.

The limit of 50,000 clocks counts from the rise of bist_mode. The drain before
it is not counted. It lasts as long as the stored copies take to leave, at
most one cell a cycle for each slice, and longer when buffer admission holds
back credits. After the test the list and edit contents are lost, and traffic
resumes after a core reset and a new configuration.

8 Sizing
========

RECIRC_DEPTH, the depth of the recirculation queue, bounds the number of
packets in replication at once, and moves the slice's size more than any other
parameter. It is planned at 24 and may lie between 16 and 48. Any value in
that range keeps the six packets in replication that section 9 needs. It is
set once, from the first full synthesis, to the value that brings the slice
nearest 26,000 cells, and it is written as the parameter's default, because a
hardened block is placed without parameter overrides. Every size that depends
on it must be derived from the parameter in the RTL.

The first full synthesis gave 29,818 cells at 16, 30,681 at 24, 31,809 at 32
and 34,160 at 48, so RECIRC_DEPTH is 16. Sixteen descriptors still allow
more than the six packets in replication that section 9 needs.

9 Throughput
============

One cell-buffer access per clock, a body write or a copy read, is 435.4 Gb/s
per slice and 3.48 Tb/s for the block (section 10.10). The slice reaches it
whenever six or more of its packets are in replication and no copy gains an
output cell over its body. For a body of B bytes this holds when L = 0, or
when B is not a whole number of cells and (B mod 64) + L is at most 64.

The copy output carries one cell a cycle. A copy whose encapsulation spills
into an extra output cell takes one output cycle with no read behind it, and
no slice with one 512-bit output can then reach one access per clock. The
worst case is one-cell packets of 64 bytes with L = 14 and six copies each,
for which the slice makes at most 0.58 accesses per clock (254 Gb/s). This
bound is stated beside the target, and is not a fault.

The workload run of the testbench (+test=workload) measures both. With
ingress offered at full rate and credits returned at once, it counts each
slice's body cells written and read for copies over at least 10,000 cycles in
which six or more of that slice's packets are in replication. It prints the
least slice's rate as FIGURE slice_gbps, which must reach 435, and the rate of
a second phase of spill traffic as FIGURE slice_spill_gbps, which is reported
beside the bound.

10 Derivations
==============

10.1 Slice outline
------------------

The first outline follows from the planning cell count and the macros' LEF
sizes, as the following table shows. Utilization is 52%, counting cells, taps
and macros over the slice's core after the clock tree and repair. The
planning outline is derived first, and the placed one below it.

=================== ============================================ ==================
Item                Arithmetic                                   Result
=================== ============================================ ==================
Standard cells      26,000 x 0.15 um2                            3,900 um2
Macros              4 x 16.72 x 84.00 + 2 x 16.72 x 42.00        7,374 um2
                    + 8.36 x 42.00
Core                (3,900 + 7,374) / 0.52                       21,680 um2
Shape for the die   4w + 36 = 2.8 (2h + 90) with w h = 21,680    h = 106.6 um,
                                                                 w = 203.3 um
Height              396 rows of 0.27 um (198 row pairs)          106.92 um
Width               21,680 / 106.92, rounded up                  203 um
=================== ============================================ ==================

The macros stand side by side along the spine edge and take 108.7 um of the
203 um width, which leaves about 94 um for the channels at their pins. The
datapath strip is 106.92 - 84.00 = 22.9 um high over the cell-buffer macros
and 64.9 um over the edit and list macros. The outline is derived again from
the first placement, with its taps, clock tree and hold buffers, and that
placement's figure replaces these.

The first full placement held 12,309 um2 of cells, taps and macros. Hold
buffers (five for each of the 742 memory inputs), one buffer for every four
registers for repair and one tree buffer for every twenty registers add
about 458 um2. At 52% this needs (12,309 + 458) / 0.52 = 24,552 um2. The
outline is 218.592 x 115.56 um with a core of 216.432 x 113.4 um (24,543 um2),
214 row pairs high, with width and height grown alike so that the die keeps
its aspect.

10.2 Die
--------

The die is four slices and three channels wide and two slices and the spine
high:

- Width: 4 x 203 + 3 x 12 = 848 um, about 850 um.
- Height: 2 x 106.92 + 90.18 = 304.02 um, or 1,126 rows.
- Aspect: 848 / 304.02 = 2.79.

With the placed slice outline and the spine of section 10.3, the die is
911.952 um wide (four slices, three channels of 11.664 um and the margins)
and 2 x 115.56 + 88.56 + margins + two port strips of 3.24 um = 328.32 um
high, an aspect of 2.78. Each port strip holds eight rows beyond the slice's
halo for the buffers of its ingress and copy ports.

The channel between slices 1 and 2 spans 450.144 to 461.808 um, around the
die's centre line at 455.976 um.

10.3 Spine height
-----------------

The spine must carry 601 header-vector wires and about 900 wires between the
slices and the top's logic, 1,501 in all, on its horizontal tracks of M4 and
M6. M2 is left to the local wiring of the cells. The routing utilization
assumed for these wires is 50% of the M4 and M6 tracks, which leaves the rest
for M6 straps, the top's local wiring and the wires that turn out of the
spine. The arithmetic is shown in the following table.

=========================== ============================== ==========
Item                        Arithmetic                     Result
=========================== ============================== ==========
M4 tracks per um            1 / 0.048                      20.83
M6 tracks per um            1 / 0.064                      15.63
Tracks per um of height     20.83 + 15.63                  36.46
Height at 50% use           1,501 / (0.5 x 36.46)          82.3 um
Chosen height               334 rows of 0.27 um            90.18 um
Use at the chosen height    1,501 / (90.18 x 36.46)        45.7%
=========================== ============================== ==========

The height is rounded up to 90 um to leave room for the estimate of 900
wires, which is counted again from the top's first global route. The slices
have 126 spine ports each, so the spine carries 601 + 8 x 126 = 1,609 wires.
At 50% use that needs 1,609 / (0.5 x 36.46) = 88.26 um, and the spine is
88.56 um (328 rows). The first global route of the top crossed the spine's
middle with 1,442 nets, which holds to that assumption. The top's
logic, about 14,000 cells or 2,100 um2, needs less than a tenth of the middle
third of the spine (283 x 90 = 25,500 um2), so the wires and not the cells set
the spine's height.

10.4 Pin pitches
----------------

The slice's outer edge carries 539 ingress pins and 531 copy pins, 1,070 in
all, over its 203 um width. The average pitch is 203 / 1,070 = 0.190 um. A
horizontal edge takes its pins on a vertical layer, here M5, whose pitch of
0.048 um gives 4,229 tracks over the edge. The pins use 3.95 tracks each, or a
quarter of the tracks, so neighbouring pins stand three or four tracks apart
with at least two free tracks between them. The top's pins over each slice
take the same positions.

The top's west edge carries 601 header-vector pins, 5 TAP pins, scan_en,
test_mode and 64 scan pins of four slices, 672 in all, within the spine's
90.18 um. On M4 and M6 together (3,287 tracks) this is one track in five, at
an average pitch of 0.134 um. The east edge carries 601 + 64 = 665 pins in the
same way.

10.5 Port budgets
-----------------

Port delays count from the mean clock arrival at the block's registers.
Minimum delays are zero, each input is driven by BUFx2_ASAP7_75t_R, and each
output drives 4 fF. What is left inside is the period less the outside delay
and 35 ps of setup uncertainty, as the following table shows. It must hold the
register's clock-to-output or setup time, the logic and the wire, with 5% OCV.

================ ==================================== ======== ======== ========
Interface        Ports                                Period   Outside  Inside
                                                      (ps)     (ps)     (ps)
================ ==================================== ======== ======== ========
Ingress stream   ing<s>_* inputs and ing<s>_ready     1,176    530      611
Copy output      copy<s>_* outputs and copy<s>_credit 1,176    470      671
Header vector    hv_in_* and hv_out_*, each way       1,176    590      551
Scan             scan_en, test_mode, scan_in and      10,000   4,000    5,965
                 scan_out, in shift
TAP inputs       tms and tdi                          40,000   16,000   23,965
TAP output       tdo, launched on the falling edge    20,000   16,000   3,965
                 of tck
================ ==================================== ======== ======== ========

The header-vector stages are placed so that their three wires have about the
same time for each um. With each stage d from its end of the die, the wires
are d, 850 - 2d and d long and have 551, 1,141 and 551 ps. Equal time per um
gives 551 (850 - 2d) = 1,141 d, so d = 209 um, about a quarter of the width.

The memories' typical-only figures give two paths in each cycle, both
estimates. Read data arrives 218 x 1.1 = 240 ps after the clock edge, which
leaves 1,176 - 35 - 240 = 901 ps to the register that takes it. An address,
enable or write data input must arrive 50 ps before the edge, which leaves
1,176 - 35 - 50 = 1,091 ps from the launching register's clock. The pass's C0
cycle uses the second path for its grant, decrement and node-pointer select.

10.6 Spine signal budgets
-------------------------

Each spine signal runs from a register in one level to a register in the
other, in one cycle of 1,176 - 35 = 1,141 ps. The longest route runs from the
top's logic to the far end of an outer slice, 283 um along the spine from the
edge of its middle third and up to 45 um across it. That wire and its
repeaters lie in the top, and the slice's part is the short path between its
edge pin and the register behind it. The slice's own constraints give its
spine ports 40% of the period outside the slice (470 ps), and the slice keeps
1,176 - 470 - 35 = 671 ps inside. cfgf_ready, the one spine input that the
slice does not register first, must fit in those 671 ps. The top is timed
against the slice's own timing view, not against this budget, so the long
wire is checked where it lies, and the 40% only bounds the slice alone.

10.7 IR split
-------------

Static drop scales with current. The limit is 3% at 1.25 times full load, and
the workload is full load, so the drop at the workload's power may be
3% / 1.25 = 2.4%. A slice's drop is measured from its M6 straps, which are
the end of the top's grid, so the two drops add. The top's grid carries the
whole block's current from the bumps down to M6, while a slice's grid spreads
its current from straps above its cells. The top therefore takes 1.8% and
the slice 0.6%.

10.8 MBIST cycle count
----------------------

March C- has ten operations a word: w0, then r0 w1, r1 w0, r0 w1, r1 w0 and
r0. At one operation a cycle over 256 words and two backgrounds the test
takes 10 x 256 x 2 = 5,120 cycles. The pipeline from the controller through
the spine registers, the macro read, the wrapper's compare and the fail
flags' way back adds some tens of cycles, so the test ends in under 5,200
cycles. That is about a tenth of the 50,000-cycle limit, or about 6 us.

10.9 Scan chain lengths
-----------------------

A slice chain holds N / 8 flops and its lockup latch, where N is the slice's
scan flop count. N comes from synthesis, and is planned at about 7,700 from
the slice's registers, as the following table shows.

=================================================================== =========
Registers                                                           Flops
=================================================================== =========
Next-cell links and free bitmap (256 x 9)                           2,304
Open packet's entry mask                                            256
Ingress and copy output registers                                   1,070
Header editor stages                                                1,140
Recirculation, new-packet and copy-job queues at RECIRC_DEPTH 24    1,600
Memory read registers (4 x 128 + 128 + 32)                          672
Observation flops (7 x 16)                                          112
Spine, BIST, configuration and control registers                    550
Total                                                               7,704
=================================================================== =========

A slice chain is then about 7,700 / 8 = 963 flops long, and the 2% balance
allows its chains to differ by at most 19 flops. The top's scan flops,
about 4,300 (the 2,304 counter bits, the 1,202 header-vector flops and the
spine and control registers), give segments of about 67 flops. A chip-level
chain is then about 67 + 963 + 2 = 1,032 elements long, and one load takes
about 10.3 us at 100 MHz. These figures are derived again from the first
synthesis.

The first layout of both levels, at RECIRC_DEPTH 16, has slice chains of 908
and 909 flops and top segments of 69 and 70 flops, so a chip-level chain holds
977 to 979 flops and its two lockup latches, and one load takes about 9.8 us
at 100 MHz.

10.10 Throughput figures
------------------------

One 512-bit access per clock at 1.176 ns is 512 / 1.176 = 435.4 Gb/s per
slice, and 8 x 435.4 = 3,483 Gb/s, or 3.48 Tb/s, for the block.

In the spill case each copy of a 64-byte body with L = 14 takes
ceil(78 / 64) = 2 output cells for one body read, so reads reach at most 0.5
per clock. Once the buffer is full, writes only follow frees, and an entry is
freed by the sixth of its reads, so writes reach 0.5 / 6 = 0.083 per clock.
The slice then makes 0.5 + 0.083 = 0.58 accesses per clock, or
0.583 x 435.4 = 254 Gb/s.
10.11 Top placed size
---------------------

The top's placed cells are planned from its structure, as the following
table shows. The sign-off's size check judges the synthesized netlist
against its ceiling of 28,000 cells; the placed count is compared against
this plan. Hold and electrical repair cannot be derived ahead of a layout,
so their figures are those of the layout of run 26.

=========================== ======================================= ========
Part                        Basis                                   Cells
=========================== ======================================= ========
Logic                       Synthesized cells and registers, placed 11,355
Port buffers                One at each port that switches, as the  9,296
                            sign-off requires
Header-vector repeaters     Three on each of the 601 bus wires      1,803
Scan buffers and lockups    One behind each chained bus flop, one   1,248
                            latch at each of the 64 segment ends
Clock tree                  Tree buffers, leaf pads and the trunk   2,463
Hold repair                 Ports into the slices and scan paths    9,626
                            of the statistics unit
Hold guards                 Scan and bus inputs under their guard,  1,934
                            register inputs under 3 ps and slice
                            inputs under 15 ps once routed
Electrical repair           Slew, capacitance and long wires        2,862
Total                                                               40,587
=========================== ======================================= ========

The bus flops' outputs are kept from repair with their repeated spans, so
each flop that feeds another on a chain drives it through a scan buffer of
its own, where hold repair can add delay. Without them shift hold between
neighbours in the bus columns missed by 25 ps. The hold guards are one
buffer on each scan or bus input whose hold stands under 15 ps after repair
(1,178 in run 26), a first guard set when the flow's extraction read such
inputs up to 12.6 ps better than the sign-off (run 16). The first
header-vector stage's inputs come straight from the bus ports, whose budget
the sign-off times without the clock's reconvergence credit, and take a
guard of 30 ps (run 25). On the detailed routes, 280 guarded inputs under 5
ps (22 ps from the ports) and the slices' data inputs under 15 ps (551 in
run 29, where flat timing read them 4.3 ps worse than the sign-off) take
one more buffer each, and five scan inputs named by the sign-off of run 16
take one. The statistics unit's 2,304 counter flops sit
behind 56 clock gates and leaf pads, so that neighbours on a chain see
different clock arrivals. Of the 9,626 repair buffers, about 6,190 pad
inputs of the slices, 2,295 the statistics unit's scan inputs and 831 the
paths to output port buffers (counted on the final netlist by each
buffer's last load). The ECO's hold repair, timed on the routed top's
extraction since run 26, stopped at its buffer limit (7,556 buffers, 7.2
ps still missed on global routes); the guards and the routed round took
the rest.

