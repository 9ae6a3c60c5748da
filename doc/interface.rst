=====================================
Annaba-MCR ports and registers
=====================================

1 Conventions
=============

Every port of the block is synchronous to the rising edge of core_clk,
except the TAP pins (tck), trst_n and core_rst_n. A transfer on a
valid/ready pair takes place on a rising edge at which both are high. Bytes
of a 512-bit cell are numbered little-endian: byte k of a cell is
``data[8k+7:8k]``. A byte count field of six bits gives 1 to 63 directly and
64 as 0.

In the port tables, s is the slice index 0 to 7. The top port ``ing3_data``
is the port ``ing_data`` of slice 3. All outputs that the tables mark as
registered come straight from a flip-flop.

2 Top ports
===========

The top's ports are listed in the following table.

===================== ===== ====== ===========================================
Port                  Dir   Width  Function
===================== ===== ====== ===========================================
core_clk              in    1      Core clock, 1.176 ns
core_rst_n            in    1      Core reset, active low, asynchronous
ing<s>_valid          in    1      Ingress cell valid
ing<s>_ready          out   1      Ingress cell accepted (registered)
ing<s>_data           in    512    Cell data
ing<s>_sop            in    1      First cell of a packet
ing<s>_eop            in    1      Last cell of a packet
ing<s>_bytes          in    6      Valid bytes of an eop cell (0 means 64)
ing<s>_cfg            in    1      Configuration packet (read with sop)
ing<s>_head           in    8      First list node of the packet (read with sop)
ing<s>_copies         in    8      Number of copies, 0 to 255 (read with sop)
copy<s>_valid         out   1      Copy cell valid (registered)
copy<s>_data          out   512    Copy cell data (registered)
copy<s>_sop           out   1      First cell of a copy (registered)
copy<s>_eop           out   1      Last cell of a copy (registered)
copy<s>_bytes         out   6      Valid bytes of an eop cell (registered)
copy<s>_port          out   8      Destination port of the copy (registered)
copy<s>_up            out   1      Copy output out of reset (registered)
copy<s>_credit        in    1      One credit returned per cycle high
hv_in_valid           in    1      Header-vector bus valid
hv_in_data            in    600    Header vector
hv_out_valid          out   1      hv_in_valid two cycles later
hv_out_data           out   600    hv_in_data two cycles later
scan_en               in    1      Scan shift enable
test_mode             in    1      Test mode (reset bypass)
scan_in               in    64     Scan chain inputs
scan_out              out   64     Scan chain outputs
tck                   in    1      Test clock, 40 ns, asynchronous
tms                   in    1      Test mode select
tdi                   in    1      Test data in
tdo                   out   1      Test data out, changes on the falling edge of tck
trst_n                in    1      TAP reset, active low, asynchronous
===================== ===== ====== ===========================================

3 Slice ports
=============

The slice (mcr_slice) has the ingress and copy ports of section 2 without the
index, and the following ports towards the spine. Every slice input from the
spine is registered inside the slice before use, except cfgf_ready, and every
output to the spine is registered.

===================== ===== ====== ===========================================
Port                  Dir   Width  Function
===================== ===== ====== ===========================================
core_clk              in    1      Core clock
core_rst_n            in    1      Core reset, synchronized inside the slice
test_mode             in    1      Test mode
scan_en               in    1      Scan shift enable
scan_in               in    8      Scan chain inputs
scan_out              out   8      Scan chain outputs
cfg_wr_valid          in    1      Configuration word for this slice
cfg_wr_kind           in    1      0 list node, 1 edit record
cfg_wr_index          in    8      Node or record index
cfg_wr_word           in    2      Word of the record (list nodes use word 0)
cfg_wr_data           in    32     Word data
cfgf_valid            out   1      Forwarded configuration word valid
cfgf_ready            in    1      Top takes the forwarded word
cfgf_data             out   32     Forwarded configuration word
cfgf_last             out   1      Last word of the configuration packet
stat_event            out   6      Event strobes, one cycle each (section 9)
bist_quiesce          in    1      Stop traffic at packet boundaries
bist_mode             in    1      Memories under BIST control
bist_op               in    2      00 none, 01 write, 10 read and compare
bist_addr             in    8      BIST word address
bist_background       in    1      BIST data background (every bit equal)
bist_idle             out   1      Slice quiet (section 8)
bist_fail             out   7      Sticky fail flag of each memory
===================== ===== ====== ===========================================

The memories of a slice are numbered as follows for bist_fail and for the
pass bits of the TAP.

====== ================== ==================================================
Index  Instance           Contents
====== ================== ==================================================
0 to 3 u_cellbuf0 to 3    Cell buffer lane k, bytes 16k to 16k+15 of a cell
4      u_edit_lo          Edit record bits 63:0
5      u_edit_hi          Edit record bits 127:64
6      u_list             List nodes
====== ================== ==================================================

4 Ingress stream
================

4.1 Cells and packets
---------------------

A packet is a run of cells from a cell with ing_sop to a cell with ing_eop. A
one-cell packet has both. Every cell but the last carries 64 bytes. ing_cfg,
ing_head and ing_copies are read only with ing_sop and ignored on other
cells. ing_bytes is read only with ing_eop.

A data packet (ing_cfg = 0) is stored whole in the slice's cell buffer and
then replicated ing_copies times. The copies follow the replication list
from node ing_head (section 5). The following special cases apply.

================================== ==========================================
Case                               Outcome
================================== ==========================================
ing_copies = 0                     Every cell is accepted and dropped. No
                                   entry is taken and no copy is sent.
                                   stat_event[3].
More than 144 cells (data packet)  Cells past the 144th are accepted and
                                   dropped, and at eop the whole packet is
                                   dropped and its entries are freed at once.
                                   stat_event[2].
Cell without sop outside a packet  Accepted and dropped. stat_event[5].
sop inside an open packet          The open packet is dropped as if it had
                                   ended, its entries are freed, and the new
                                   packet starts. stat_event[5].
================================== ==========================================

Where two rows apply, a packet with ing_copies = 0 gets stat_event[3] at its
sop, also when it has more than 144 cells, and stat_event[5] as well if a sop
cuts it. A packet of more than 144 cells that a sop cuts gets stat_event[5]
only.

4.2 Flow control
----------------

ing_ready may be low in any cycle. It comes from a register behind a
one-cell skid buffer, so it falls a cycle ahead of the condition that stops
the writer. It is low while the slice is in reset (section 10), while no cell
buffer entry is free, while the new-packet queue is full, and while
bist_quiesce is high and no packet is open. While a configuration cell is
forwarded to the top, at most two further cells are taken and held. ing_ready
never depends on ing_valid in the same cycle. A slice can take a new sop at
the edge after the one at which it first samples bist_quiesce high, and none
later outside an open packet while bist_quiesce stays high. A sop inside an
open packet is still taken, cuts that packet (section 4.1), and starts one
that the slice then finishes.

An eop cell taken at edge H is written at H + 1, and on an idle slice the
first cell of its first copy leaves 12 cycles after H.

4.3 Configuration packets
-------------------------

A packet with ing_cfg = 1 is not stored. Its cells are forwarded to the top
as 32-bit words, word w of a cell being ``data[32w+31:32w]``, at most one word
a cycle. A cell carries 16 words, and the eop cell ceil(ing_bytes / 4)
words. cfgf_last marks the last word of the packet. A configuration packet cut
by a sop ends with the words it has forwarded, its last forwarded word marked
cfgf_last. A configuration packet of any length is forwarded whole.

The words form commands, as the following table shows. A command cut short
by the end of its packet is dropped without a write.

============ ========================= ======================================
Word         Field                     Meaning
============ ========================= ======================================
Command      [31:24] slice mask        Bit s selects slice s
             [23:22] opcode            00 and 11 no operation, with no data
                                       word, 01 list node write, 10 edit
                                       record write
             [21:8]                    Reserved, ignored
             [7:0] index               Node or record index
List data    [7:0] next                Next node index
             [15:8] port               Destination port
             [23:16] edit              Edit record index
             [31:24]                   Reserved, stored
Edit data    4 words                   Word j holds record bits 32j+31:32j
============ ========================= ======================================

A data packet that follows a configuration packet on the same ingress stream
is replicated with every node and record that the configuration packet
wrote: the slice may take and hold the next sop (section 4.2) but starts no
packet until the writes of its forwarded configuration packet have reached
its memories. Between different ingress
streams the order of configuration writes and passes is free.

5 Replication
=============

5.1 Lists and copies
--------------------

A list node (256 x 32 bits) holds the next node index, the destination port
and the edit record index, as in the list data word of section 4.3. Copy k
(k = 1 to C) of a packet with head H uses node N(k), where N(1) = H and
N(k+1) is the next field of node N(k). Copy k goes to the port of node N(k)
and is edited by the record that node names. Each copy's record is read
ahead of the copy, at least four cycles after its pass is granted, and for
copy k of the slice's output no earlier than two cycles before the first cell
of copy k - 3 of the slice leaves.

The copies of one packet leave in list order. Copies of different packets of
one slice may interleave in any order, but the cells of one copy are
contiguous on the copy output. Nodes and records are read at the pass and at
the start of the copy, so a write that lands while a packet is in
replication may affect its later copies only.

5.2 Edit records and the header editor
--------------------------------------

An edit record is 128 bits, as the following table shows.

============ ===============================================================
Bits         Field
============ ===============================================================
[111:0]      Encapsulation bytes E0 to E13, Ej at bits 8j+7:8j
[115:112]    Length L; a value over 14 is taken as 14
[127:116]    Reserved
============ ===============================================================

A copy of a body of B bytes is the L bytes E0 to E(L-1) followed by the B
body bytes, in ceil((B + L) / 64) cells. copy_bytes of its eop cell is
(B + L) mod 64, with 0 for 64. Bytes past that count in the eop cell are
undefined.

5.3 Memory access order
-----------------------

Where two requests meet on one memory, the outcome is as follows.

=============================== ==============================================
Requests                        Outcome
=============================== ==============================================
Body write and copy read, cell  One access a cycle. When both wait they
buffer                          alternate. A body is never read before it is
                                whole, so the order does not change data.
Configuration write and a       The write takes the cycle and the read waits
pass's list read, same cycle    one cycle. On the same node the read returns
                                the new node.
Configuration write and the     The write takes the cycle and the read waits
header editor's record read     one cycle. On the same record the read returns
                                the new record. A copy never uses a record
                                that is half old and half new.
=============================== ==============================================

6 Copy output
=============

One cell a cycle at most leaves on copy_valid. copy_sop, copy_eop,
copy_bytes and copy_port are valid with copy_valid, and copy_port is the same
on every cell of a copy. copy_bytes is 0 on cells that are not eop.
copy_data holds its value while copy_valid is low and copy_up is high.
There is no ready. The slice holds a credit counter of eight bits. A cell is
sent only when the counter is above zero, and each cell takes one credit.
Each cycle with copy_credit high returns one credit. Buffer admission must
never hold more than 255 credits out.

copy_up is low during a core reset and rises in the first cycle after it,
with the counter at zero. While copy_up is low, buffer admission drops any
partial copy. After copy_up rises it returns one credit for each of its slots
that is free, and one more for each remaining slot when its cell leaves.

7 Configuration path
====================

The configuration decoder of the top takes forwarded words from one slice
at a time, in round-robin order, and keeps its grant on that slice from the
first word of a packet to the word marked cfgf_last. For each command it
sends the command's data words to every slice that the mask selects, on the
cfg_wr bus, one word a cycle, with cfg_wr_word counting from 0. The slice's
configuration writer gathers the words and writes a list node or a whole edit
record in one cycle after its last word. A list node is written from word 0.
An edit record is written only when its words 0 to 3 arrive in order for one
index. A word out of order abandons the record without a write.

8 Memory BIST
=============

8.1 Sequence
------------

A start from the TAP (section 11) raises bist_quiesce to every slice. Each
slice then finishes the packet it is receiving, takes no new sop outside a
packet, finishes forwarding any configuration packet, replicates every
stored packet and sends every copy. The last new sop that a slice takes
after it samples bist_quiesce is given in section 4.2. No slice takes a new
sop outside a packet from the eighth core_clk cycle after the rising edge of
tck that leaves the Update-DR of a start. The decoder
keeps working until every forwarded configuration packet is written. While
bist_quiesce is high, a slice raises bist_idle when it holds no packet,
descriptor, copy or configuration word. When every slice is idle and
the decoder is idle, the controller raises bist_mode and runs its March test
on all 56 memories at once.

8.2 Test
--------

The controller runs March C- over the 256 words, first with background 0 and
then with background 1:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0),
where 0 is the background and 1 its complement. One operation takes one
cycle, so the two passes take 5,120 cycles and some tens of cycles of
pipeline. Each wrapper registers the BIST command, and a read is compared
after the memory's fixed latency. A miss sets that memory's sticky fail flag,
which shows on bist_fail three cycles after the read command reaches the
slice's port. The controller then sets done
and a pass bit for each memory (pass = not fail). Memory m of slice s has pass
bit 7s + m.

bist_mode stays high after the test, and the list and edit contents are
lost. Every word of every memory then holds all ones, the background of the
second pass, until it is written again. Traffic resumes after a core reset
and a new configuration.

A core reset stops a running test and clears its result. The memories keep
what the test wrote, and MBIST_STAT then reads running 0 and done 0
(section 11.2).

9 Statistics
============

Each slice strobes its events for one cycle each, as listed in the following
table. The top counts each strobe in a 48-bit counter that wraps, cleared by
core reset. Counter 8s + e counts event e of slice s.

===== ==============================================================
Event Meaning
===== ==============================================================
0     Data packet stored (descriptor queued)
1     Copy sent (eop cell of a copy)
2     Packet dropped for length over 144 cells
3     Packet dropped for zero copies
4     Configuration packet forwarded (last word taken by the top)
5     Cell dropped outside a packet, or packet dropped by a new sop
===== ==============================================================

10 Resets
=========

10.1 Core reset
---------------

core_rst_n is synchronized on both edges by a two-flop synchronizer in the
top and in each slice, so the core logic enters and leaves reset on a clock
edge, two or three cycles after the pin changes. core_rst_n must stay low
for at least four cycles. While the synchronized reset is active, ing_ready,
copy_valid, copy_up, cfgf_valid, bist_idle, bist_fail and stat_event are low,
and no input is taken. Slices may leave reset one cycle apart. In test_mode each
synchronizer's first stage is bypassed: the pin reaches its last flop
directly, and the core enters and leaves reset one clock after the pin.

After a core reset the cell buffer is empty, the list and edit memories keep
their contents (unless MBIST has run), the credit counter is zero, and the
ingress writer drops cells until the next sop (stat_event[5]). An ingress
cell offered in the first cycle after the reset ends is taken as soon as
ing_ready rises.

The header-vector stages have no reset: hv_out follows hv_in two cycles later
in every cycle, through a core reset too.

10.2 TAP reset
--------------

trst_n resets the TAP asynchronously, also with tck stopped. The TAP then
holds IDCODE in its instruction register and no MBIST request. A TAP reset
alone leaves traffic running, and a core reset alone leaves the TAP running.
A TAP reset does not stop a test that has started.

11 TAP
======

11.1 Instructions
-----------------

The instruction register is four bits long, captures 0101, and resets to
IDCODE. The instructions are listed in the following table. Every other code
selects BYPASS.

======== =========== ======== =================================================
Code     Name        DR bits  Data register
======== =========== ======== =================================================
0001     IDCODE      32       Captures the identification code
1000     MBIST_CTRL  1        Update with 1 starts MBIST, once after each
                                  core reset
1001     MBIST_STAT  58       Captures {pass[55:0], done, running}
1010     STAT_SEL    6        Update selects counter 8s + e
1011     STAT_READ   48       Captures the selected counter
1111     BYPASS      1        Captures 0
======== =========== ======== =================================================

Bit 0 of each data register is the bit nearest tdo. The identification code
holds the version in bits 31:28, the part number 0xA3C5 in bits 27:12, the
manufacturer identity in bits 11:1 (0 until the integrator assigns one), and
bit 0 set. The version of each release is given in the following table.

======== ============ ============================================
Version  Release      Identification code
======== ============ ============================================
1        1.0          0x1A3C5001
2        1.1, 1.2     0x2A3C5001
======== ============ ============================================

Release 1.1 has the same function, ports and timing as release 1.0 and
differs only in the version. Release 1.2 differs from release 1.1 only in
what MBIST_STAT and STAT_READ read around a core reset (section 11.2), and
keeps version 2. A tester or driver tells release 1.0 from the later ones by
the identification code: after a TAP reset it shifts 32 bits out of the
IDCODE register (Capture-DR, then Shift-DR), and bits 31:28 give the
version.

11.2 Crossings
--------------

Each TAP action that reaches core_clk (MBIST start and counter select) is a
request and acknowledge pair through two-flop synchronizers, with its data
held stable while the request is high. The MBIST acknowledge is high while
the core is in reset, so an MBIST start updated while core_rst_n has been low
for at least four tck cycles is kept, and served once the core has left
reset. A counter select is always served, once the core is out of reset.

An update of STAT_SEL copies the selected counter into a holding register of
the core, and STAT_READ captures that register. The TAP must spend at least
four tck cycles (in Run-Test/Idle, for example) between the update of
STAT_SEL and the capture of STAT_READ. A selection that is updated during a
core reset, or whose copy meets one, is copied again once the core has left
reset, so STAT_READ gives the selected counter as it was before the reset or
as the reset left it (0). While a selection waits for the core, STAT_READ
reads 0. The holding register takes no reset, and a core reset never changes
it under a capture. After power-up STAT_READ is undefined until the first
selection has been copied. The counters are cleared by the core reset, so a
counter is selected again after one.

running and done reach the tck domain through two-flop synchronizers. The
TAP copies the pass bits at the first rising edge of tck at which the
synchronized done reads 1, and MBIST_STAT shows done three tck cycles later,
so a capture that shows done 1 shows the pass bits of the test that set it.
After a core reset, a capture of MBIST_STAT at the fourth rising edge of tck
after the core enters reset, or later, reads running 0, done 0 and pass 0.
An earlier capture can still read the state from before the reset.
