=======================================
Range scan engine (rse): specification
=======================================

The range scan engine answers range scans over a B+-tree index that the SSD
controller keeps in place on flash. A client sends a scan request with a start
key, an end key, a snapshot version and a tag. The engine descends the tree
through its node cache, or through memory when a node is not cached, and then
walks the leaf chain. Each decode lane rebuilds the prefix-compressed keys of
one leaf at a time and sends every visible record in range to the record port.

The block is built in ASAP7 with core_clk at 900 MHz and is signed off as one
flat level. The ports and registers as seen by a user are given in the
description "Ports and registers". This document gives the formats,
the behaviour behind the ports, the units, clocking and the floorplan.

Keys
====

A key is a normalized byte string of 1 to 24 bytes that never ends in a zero
byte. Inside the engine and on every port a key is a 192-bit value, left
aligned and zero padded: key byte 0 is bits 191:184, key byte 23 is bits 7:0.
Two keys compare as unsigned 192-bit numbers, which is the byte-wise
lexicographic order of the strings.

A key's prefix is its first 8 bytes, bits 191:128, read as an unsigned 64-bit
number. Separators in inner nodes are prefixes.

Memory formats
==============

Pages are 4 KiB. Page P lives at byte address P x 4096, so the AXI address is
``{P[31:0], 12'h000}`` plus the offset inside the page. Multi-byte integers are
little endian in memory: byte 0 of a field is its bits 7:0. Key bytes are
stored in key order (key byte 0 at the lowest address). On the 256-bit read
bus, byte i of a beat is ``axi_rdata[8i+7:8i]``.

Inner node
----------

Only the first 192 bytes of an inner node page are read, as six beats of 32
bytes.

=========  =====  ===========================================================
Bytes      Beat   Field
=========  =====  ===========================================================
0-3        0      page number of this node (u32)
4          0      level (u8), 1 to 15; the node's children are at level - 1
5          0      separator count n (u8), 0 to 15; the node has n + 1 children
6-7        0      update version (u16); odd while a writer is changing the node
8+8j       0-3    separator j, j = 0 to 14, 8 bytes in key order
128+4i     4-5    child pointer i, i = 0 to 15, a page number (u32)
=========  =====  ===========================================================

Separators and pointers beyond n are not read; writers fill them with all
ones. A node whose level is 0 or above 15, or whose count is above 15, is
malformed.

Child select. For a start-key prefix p, the child taken is the smallest j below
n with separator j at or above p, or n if there is none. A prefix equal to a
separator goes to the left child. Because only prefixes are compared, the leaf
reached can lie left of the start key, and the lane then moves right along the
sibling links.

Update version. A writer increments the update version before it changes a
node and again when it has finished, so the version is odd during an update.
The engine reads the header beat again after the last of the six beats has
arrived. The fetch is good when both reads gave the same even version. Any
other outcome is a torn read (new separators with old pointers, for example),
and the engine fetches the node again. After four fetches that all failed this
test the scan ends with error NODE_UNSTABLE.

Leaf
----

A leaf is one whole 4 KiB page. Its first 64 bytes are the header.

=========  ================================================================
Bytes      Field
=========  ================================================================
0-3        page number of this leaf (u32)
4          level (u8), must be 0
5          flags (u8), where bit 0 is set when the leaf has a right
           sibling and bits 7:1 are ignored
6-7        entry count (u16)
8-9        used bytes (u16), length of the entry area, at most 4032
10-15      split version (u48)
16-19      right-sibling page (u32), read only when flag bit 0 is set
20-23      reserved
24-47      high key, 24 bytes in key order
48-63      reserved
=========  ================================================================

Entries start at byte 64 and follow each other without gaps up to byte
64 + used. Each entry is:

=========  ================================================================
Offset     Field
=========  ================================================================
0          total length L (u8), 20 to 44
1          shared-prefix length S (u8)
2-7        begin version (u48)
8-13       end version (u48)
14-19      locator (u48)
20..L-1    key suffix, L - 20 bytes
=========  ================================================================

The entry's key is the first S bytes of the previous entry's key followed by
the suffix, zero padded to 24 bytes. The first entry of every leaf has S = 0.
An entry is at least 20 bytes long, so at most one entry starts in each
16-byte word of the page.

An entry is malformed when L is below 20 or above 44, when S + L - 20 is above
24, when the first entry of a leaf has S other than 0, or when it ends beyond
byte 64 + used. A leaf is malformed when its used bytes are above 4032, or when
the number of entries that fill exactly the used bytes differs from the entry
count. Writers keep the entries of a leaf in ascending key order. The engine
does not check this order, and sends records in entry order.

A leaf with no right sibling has no upper bound, and its high key is not read.
In this document such a high key is written as infinity.

Scan semantics
==============

A scan with start key A, end key B, snapshot V and tag T returns, in key order,
each visible record whose key K satisfies A <= K <= B. An entry is visible when
its begin version is at or below V and its end version is above V. A live
entry has an end version of all ones.

The descent gives the first leaf. Each lane then treats the leaves of its scan
in chain order as follows, and the reference model in model/ does exactly the
same.

1. The header is checked: the page number must be the page requested, the
   level 0 and the used bytes at most 4032. From the second leaf on, a leaf
   with a right sibling must have a high key above the previous leaf's high
   key, or the scan ends with error SIBLING_ORDER. This check ends a sibling
   loop.
2. When the leaf has a right sibling, its split version is at or below V, and
   A is at or above the high key, the leaf is skipped and the scan goes on at
   the right sibling.
3. Otherwise the entries are parsed in order. For each entry with key K:

   a. when the leaf has a right sibling, the split version is at or below V,
      and K is at or above the high key, the entry is ignored;
   b. otherwise, when K is above B, the scan ends with success;
   c. otherwise, when K is at or above A and the entry is visible, a record
      is sent.

4. When the entries are done, the scan goes on at the right sibling if the
   leaf has one and B is at or above the high key. Otherwise it ends with
   success.

The split version rule. A writer that splits a leaf at version W copies the
upper entries into a new right sibling with begin version W, ends the copies
left behind at W, lowers the high key and sets the split version to W. A
snapshot older than the split must therefore read the old copies in the left
leaf and cannot see the new ones, while a newer snapshot must ignore the
entries left above the high key. Rules 2 and 3a give both without duplicates.
The writer adds the new sibling's separator to the parent only once no
snapshot older than W is in use, because a descent through the new separator
would pass the old copies by. Before a leaf is split again, the writer removes
the copies that its previous split left behind, which it may do once no
snapshot older than that split is in use.

Each change to a leaf page becomes visible to reads at once, so that a read
sees the old page or the new one. A new right sibling is written before the
leaf that links to it.

Checks that find an error end the scan at once with that error. Records sent
before the error stay sent. Entry checks apply to the entries that the lane
parses, so a malformed entry after the one that ended the scan is not seen.
The entry-count check of a leaf is made only when all its entries were parsed.

Every scan ends with exactly one status beat, which carries the tag, the
number of records sent and the error code.

Error codes
-----------

====  ===============  =====================================================
Code  Name             Cause
====  ===============  =====================================================
0x00  OK               none
0x01  NODE_PAGE        an inner node's page number is not the page fetched
0x02  NODE_LEVEL       an inner node's level is not the parent's level less
                       one (for the root, not the root level register)
0x03  NODE_RESP        a beat of a node fetch or header re-read had an error
                       response (SLVERR or DECERR)
0x04  NODE_UNSTABLE    four fetches of one node all failed the update
                       version test
0x05  NODE_FORMAT      an inner node's level is 0 or above 15, or its count
                       is above 15
0x10  LEAF_PAGE        a leaf's page number is not the page fetched
0x11  LEAF_LEVEL       a leaf's level is not 0
0x12  LEAF_RESP        a beat of a leaf had an error response
0x13  LEAF_FORMAT      used bytes above 4032, or an entry count that differs
                       from the entries in the used bytes
0x14  ENTRY_FORMAT     a malformed entry
0x15  SIBLING_ORDER    a right sibling whose high key is not above the
                       previous leaf's high key
====  ===============  =====================================================

Checks of one node apply in the order page, format, level. A response error
on any beat of a fetch wins over the other node checks, and the update version
test comes next, so a torn fetch is fetched again before its page, format and
level are judged. In a leaf, an error response on either header beat wins
over every header check, and the header checks apply in the order page, level,
used bytes, sibling order. In the entries, a response error on a beat that the
lane reads wins over the checks of the data in it. An error on a beat after the
point where the scan ends is ignored.

Command and record formats
==========================

Command (cmd_data, 512 bits)

=========  =================================================
Bits       Field
=========  =================================================
191:0      start key A
383:192    end key B
431:384    snapshot V
447:432    tag T
449:448    tree number, 0 to 3
511:450    reserved, written as zero, ignored
=========  =================================================

A start key above the end key is legal and gives a scan with no records.

Record beat (rec_tuser = 2'b00, rec_tlast = 0)

=========  =================================================
Bits       Field
=========  =================================================
191:0      key
239:192    locator
255:240    tag
=========  =================================================

Status beat (rec_tuser[0] = 1, rec_tuser[1] = error code not zero,
rec_tlast = 1)

=========  =================================================
Bits       Field
=========  =================================================
31:0       records sent in this scan
39:32      error code
239:40     zero
255:240    tag
=========  =================================================

rec_tid gives the lane that ran the scan. A lane keeps one scan from its first
record to its status beat, so the beats of one tag on one rec_tid form one
packet, closed by rec_tlast. Packets of different lanes interleave beat by
beat.

Descent
=======

The descent takes one request at a time from the dispatcher: the start key's
prefix and the tree number. It samples the tree's root page and root level
in the cycle it starts. A root at level 0 is a leaf, and is returned at once as
the first leaf. Otherwise the descent walks one inner level at a time until the
child pointer it selects is at level 0, and returns that page.

Node cache
----------

The cache holds 128 inner nodes, direct mapped. Node page P goes to slot
s = P[6:0] xor P[13:7]. The slot's tag is the page number in its stored header
word, its valid bit is a flip-flop, and a hit also needs the stored level to
be the level expected. Six fakeram_256x128 macros hold the nodes:

==========  ===============================================================
Macro       Contents of word 2s + r, for row r = 0, 1
==========  ===============================================================
u_sep0      8-byte slots 0 and 1 of separator row r
u_sep1      8-byte slots 2 and 3 of separator row r
u_sep2      8-byte slots 4 and 5 of separator row r
u_sep3      8-byte slots 6 and 7 of separator row r
u_ptr0      child pointers 8r to 8r + 3
u_ptr1      child pointers 8r + 4 to 8r + 7
==========  ===============================================================

Row 0 is node bytes 0 to 63: the header word in slot 0 and separators 0 to 6
in slots 1 to 7. Row 1 is bytes 64 to 127, separators 7 to 14 in slots 0 to 7.
Within a macro word, the lower-numbered slot is bits 63:0. Fetch beats map
straight onto the macros: beats 0 and 1 are row 0 (beat 0 into u_sep0 and
u_sep1, beat 1 into u_sep2 and u_sep3), beats 2 and 3 are row 1 in the same
way, and beats 4 and 5 are the two pointer rows (low half into u_ptr0, high
half into u_ptr1).

Cached level, cycle by cycle
----------------------------

======  ==================================================================
Cycle   Work
======  ==================================================================
0       slot address (row 0) registered into the separator macros
1       row 0 out; tag, level and valid check; seven compares; child
        select registered; row 1 read issued
2       only when row 0 did not decide: row 1 out, eight compares, child
        select registered; pointer row address registered
3       pointer row out, 8 to 1 select, next slot hash, registered as the
        next level's cycle 0
======  ==================================================================

A register may be added after a macro output where placement needs it. The
bound is 7 cycles per cached level without contention.

Miss and install
----------------

A miss clears the slot's valid bit and fetches the node on AXI ID 1 (one burst
of six beats), writing each beat into the macros as it arrives. When the last
beat is in, the header beat is read again (one beat, ID 1) and the update
version test is made. The fetch is installed when the page, format and level
checks pass, no beat had an error response, and the version test passed. The
valid bit is then set, unless an invalidate arrived after the fetch was
issued. Either way the descent goes on from the slot as a cached level. A
failed check leaves the slot invalid and ends the scan with the error.

Invalidate clears all 128 valid bits in one cycle and marks the fetch in
flight, if any, so that it never sets its valid bit.

Lanes and fill
==============

The dispatcher holds each accepted command in a two-entry queue behind the
command port's skid buffer, passes its prefix and tree to the descent, and
gives the scan context (keys, snapshot, tag, first leaf, and a descent error
if there was one) to a free lane, the lowest numbered. Scans start on lanes
in the order their commands were accepted. A descent error goes to a lane too,
which sends the status beat at once, so every status beat has a rec_tid.

Each lane owns one fakeram_256x128 leaf buffer, used as a ring of 256 words of
16 bytes. A lane holds one scan from its first leaf to its status beat. The
fill unit streams each leaf page that a lane asks for into its ring in 64-byte
bursts (two beats, AXI ID 0) in page order, and a lane asks for a page only as
long as its scan needs it. The lane parses the header as soon as words 0 to 3
have landed, and asks for the right sibling at once when rule 4 will need it,
so the next leaf streams in behind the one being decoded. When a lane leaves a
page early (rule 2, rule 3b, an error, or the end of the entries), the fill
unit issues no more bursts for that page. Bursts already in the two-entry AR
queue are still presented, and the lane drops their beats along with the
others still owed to that page.

The fill unit issues bursts in round-robin order over the lanes that ask for
one. Read data with one ID return in issue order, so beats for several lanes
interleave and the bus stays full. A lane asks for a burst only while the
words that it has asked for and not yet decoded, the new burst included, fit
in its request window and in its 256 ring words. The ring thus serves as a
latency buffer, and beats land about when the lane needs them.

The window is what the lane could decode in one round trip of the read bus,
plus eight words. The lane times one burst at a time, from the cycle in which
it asks for the burst to its first beat, and counts the cycles in which it
could have decoded a word: it was streaming a scan, no entry waited on a full
record queue, and its page still had words to fetch. When the beat lands,
that count plus eight becomes the window. While a burst is timed, the count
so far can only widen the window, so a lane that has run dry asks again at
once. For example, a lane that decodes a word in every cycle at read latency
100 keeps about 110 words asked for, and a lane that the record port holds
for half of the cycles keeps about half as many. The window starts at 256
words after reset.

The macro has a single port and a beat is two words. Each lane keeps its last
eight arrived words in a write staging of flops, which writes them to the
macro one per cycle. A lane that has caught up decodes each word from the
staging in the cycle after it lands (cut through). A lane that has fallen
further behind reads its words back from the macro, and then every word costs
the port a write and a read. The fill unit counts each lane's staged words
from the beats that it sent and from the drained words that the lane reports
a cycle later, and it sends a beat only when the staging has room.

Read data return in one stream, so a beat that its lane cannot take holds up
every beat behind it. How a lane behind its staging shares its port therefore
depends on whether that costs anyone else throughput. A lane has run dry when
it streams a scan, its next word has not arrived, no entry waits on its record
queue, and the queue is empty. The fill unit tells each lane when the descent
has a node read requested or open, or another lane with leaf bursts open has
run dry. While it does, the lane's staging writes ahead of its reads once it
holds three words, so that a whole burst always fits, and the lane reads in
the other cycles. Otherwise the lane reads in every cycle and its writes wait
in the staging, so that the beats queued for it stay at the read port and its
backlog drains at one word per cycle. A lane whose records still wait for the
record port loses nothing while the read bus waits. A lane that is 64 or more
words behind gets at most one burst in 16 cycles, so that a lane held by the
record port leaves the bus to the others.

A word that lands from the macro while the lane's pipeline is held is kept in
a register rather than read again, and a held lane reads one word ahead, so
that no port cycle is spent twice.

Each lane has a four-record output queue. An entry that finds the queue full,
with no record leaving in that cycle, holds the lane's decode pipeline until
one leaves. When the record port lets a held lane go, the beats that were in
flight still land while it reads its ring, and while another lane has run dry
each of their words takes a port cycle from the reads. Nothing else stops a
lane while the next word of its page has arrived, so a lane decodes one buffer
word per cycle.

The merge is round robin over the lanes with a record ready, one beat per
cycle.

Throughput
----------

With two or more lanes streaming, the read bus carries one beat in every
cycle, which is one leaf per 128 cycles, for read latencies up to 250 cycles.
That needs 125 bursts in flight, so the fill unit allows 128 outstanding leaf
bursts. With enough matching entries, the record port carries one record per
cycle. The testbench measures these as FIGURE leaf_cycles, FIGURE record_pct
and FIGURE level_cycles (see Verification).

Units
=====

=================  ========================================================
Unit               Function
=================  ========================================================
rse_dispatch       command port registers and skid buffer, two-entry queue,
                   descent requests, scan start on lanes
rse_descent        inner-level walk, node fetch and install checks; holds
                   rse_node_cache (six macros, valid bits)
rse_fill           AXI4 read master, burst credits and round robin, node
                   beat path
rse_lane           leaf buffer ring, header and entry parse, key rebuild,
                   range, version, high-key and split rules, record queue
rse_record_merge   round robin of lane records onto the record port
rse_csr            register port on reg_clk, register file on core_clk, the
                   handshake crossing
rse_sram           wrapper of fakeram_256x128
rse_clock_gate     wrapper of ICGx1_ASAP7_75t_R
rse_sync           two-flop synchronizer
rse_reset_sync     reset synchronizer with scan bypass
=================  ========================================================

LANES is the top's parameter, 3 or 4, and the block is built at 4. The first
synthesis gave 95,974 cells at four lanes and 78,454 at three, so both counts
lie far above the 50,000 placed instances that the plan estimated, and three
lanes come nearer. The block was laid out at four lanes when three lanes
still missed the record-bound phase (run r01). Both counts now meet every
throughput bound in the testbench (`make three-lanes` runs its throughput runs
at three lanes), and the block stays at four lanes with its outline and all
ten macros.

Signals between units
---------------------

All units run on core_clk (the lanes, the descent, the fill unit and the
dispatcher behind their own clock gates) and use a synchronous active-low
reset ``rst_n``. Every signal between units leaves a flip-flop, except a
unit's ``clk_req`` output, which is its clock gate's enable. A valid and ready
pair where both are registered transfers on each edge where both are high.

Dispatcher to descent: ``desc_req_valid``, ``desc_req_ready``,
``desc_req_prefix[63:0]``, ``desc_req_tree[1:0]``. Descent to dispatcher:
``desc_resp_valid`` (a one-cycle pulse, one for each request, in order),
``desc_resp_leaf[31:0]``, ``desc_resp_error[7:0]``.

Dispatcher to lanes: ``lane_start[LANES-1:0]`` (a one-cycle pulse) with the
shared context ``ctx_start_key[191:0]``, ``ctx_end_key[191:0]``,
``ctx_snapshot[47:0]``, ``ctx_tag[15:0]``, ``ctx_leaf[31:0]`` and
``ctx_error[7:0]``. Lanes to dispatcher: ``lane_idle[LANES-1:0]``, which falls
in the cycle after the start pulse and rises when the lane's status beat has
left it.

Descent to fill unit: ``node_ar_valid``, ``node_ar_ready``,
``node_ar_page[31:0]``, ``node_ar_len[7:0]`` (5 for a fetch, 0 for the header
re-read). Fill unit to descent: ``node_r_valid``, ``node_r_data[255:0]``,
``node_r_resp[1:0]``, ``node_r_last``, with no ready: the descent takes every
node beat.

Register file to units: ``cfg_enable``, ``cache_invalidate`` (one-cycle
pulse), ``root_page[4][32]`` and ``root_level[4][4]``, where a page and its
level change in the same cycle. Units to the register file, one-cycle pulses:
``ev_record`` and ``ev_scan_done`` from the merge (at the port handshake of a
record or status beat), with ``ev_error_code[7:0]`` and ``ev_error_tag[15:0]``
on a status beat, ``ev_node_fetch`` from the descent and ``ev_leaf_page`` from
the fill unit (a page taken on for a lane).

The lane and fill unit exchange burst requests, beats, staging drains, the
flags for a lane that is behind or has run dry, and the shared-port flag, and
the lanes hand records to the merge. These interfaces lie inside the
leaf data path and are described in the RTL.

Register file
=============

The registers are 32 bits wide, at byte addresses that are multiples of four.
The register file lives on core_clk. Registers, their reset values and the
crossing are given in the interface description.

A write to ROOT_LEVEL_STAGE only stages a level. A write to ROOT_PAGE t then
sets tree t's root page and its level (the staged value) in one core_clk
cycle, so a descent never sees a new page with an old level. A descent samples
both when it starts, so a root change during a descent affects the scans that
start after it.

Clocks, resets and modes
========================

==========  ===========  ==================================  ========
Clock       Port         func                                shift
==========  ===========  ==================================  ========
core_clk    core_clk     1.111 ns                            10 ns
reg_clk     reg_clk      10 ns, asynchronous to core_clk     10 ns
==========  ===========  ==================================  ========

The modes are func (scan_en and scan_mode at 0) and shift (both at 1). Setup
uncertainty is 33 ps and hold uncertainty 8 ps in both. Every functional
flip-flop is a scan flip-flop (SDFHx1, with only QN and no asynchronous reset),
so the logic uses synchronous resets.

core_rst_n and reg_rst_n are asynchronous and active low. Each is taken into
its own clock domain by rse_reset_sync, two flip-flops in series whose first
input is the raw reset; in scan_mode the raw reset is passed through instead.
An internal reset therefore starts at the second edge of its clock after the
pin falls and ends at the second edge after it rises.

Each reset must be held low for at least 40 ns (four reg_clk periods). A reg
side reset needs three reg_clk edges (two through the synchronizer, one to act),
30 ns, and 40 ns leaves one period for phase. A core reset needs three core_clk
edges, 3.3 ns. The core side sees the request drop within a further three
core_clk edges.

Clock gates are ICGx1 behind rse_clock_gate, one for each lane, one for the
descent with its cache, one for the fill unit and one for the dispatcher, with
SE on scan_en. A gate's enable is forced on while its domain's reset is
asserted, because a synchronous reset acts only on a clock edge, and the
descent's enable includes an invalidate.

There are 16 scan chains, 15 on core_clk and one on reg_clk, inserted after
global placement and stitched by location. No chain ends on the first stage of
a synchronizer.

What each reset alone does
--------------------------

Core reset (core_rst_n) clears every scan, the command queue, the descent, the
fill unit's bursts and credits, the lanes, the merge, the cache valid bits and
the whole register file, roots and ENABLE included. Accepted tags are dropped
without a status beat. While the core logic is in reset, cmd_ready, rec_tvalid,
axi_arvalid and axi_rready are low, and no register request is acknowledged; a
request that is still raised when the core reset ends is served then. A write
that was acknowledged just before or during a core reset may have been lost,
so after a core reset the user rewrites every register and then sets ENABLE.
The partners of the command, record and read ports must be reset with
core_rst_n or be idle, because a record packet or read data still owed across a
core reset would otherwise be joined to a later one.

Register-side reset (reg_rst_n) clears the reg_clk half of the handshake:
csr_ack, csr_rdata and csr_error go low and a request in progress is dropped.
The core side sees the request fall and finishes its half of the handshake, so
no core state is lost. A write that the core had already served stays done.
The register partner must be reset with reg_rst_n.

Floorplan
=========

The outline is 4:1 with the long edges north and south, between the host
interface block to the north and the DRAM fabric to the south. The flow sizes
the core from the synthesized netlist: standard cells (each flip-flop counted
at the size of its scan twin, which is what the scan stage puts in) plus
macros, at 52% utilization. The frozen RTL at LANES = 4 gives 16,568 um2 of
cells and 14,045 um2 of macros, so the core is 485.622 by 121.230 um inside a
die of 489.942 by 125.550 um, with a margin of 2.16 um (eight rows) on every
side. This outline is fixed with the RTL freeze, and the floorplan check in
CI fails when a build gives another. A later RTL keeps it, and keeps the
widths of the logic bands between the macro columns (control 533 sites,
lane pair A 1,795, centre 662, lane pair B the rest), so that the macros and
pins stay where they were placed. The repaired lane RTL fills the frozen
core to 52.2%.

All ten macros stand upright (84 um tall) and flush with the south core edge.
None is rotated by 90 degrees, because the kit is a FinFET process in which
the fins and gates of the bit cells run in one direction across the die. A
macro in R0 has its pins on its west edge, and its mirror (MY) on its east
edge, so a pair in MY and R0 faces a shared channel. The strip of rows above
the macros (about 37 um at LANES = 4) runs the whole length of the block and
carries the east-west buses.

From west to east:

=================  ==========================================================
Band               Contents
=================  ==========================================================
cache pairs        u_sep0 and u_sep1, u_sep2 and u_sep3, u_ptr0 and u_ptr1,
                   each pair facing a 20 um channel that holds its compare
                   slice or the pointer select and slot hash
control            descent control, dispatcher and register file
lane pair A        lane 0 and lane 1 buffers facing the lanes' channel
centre             fill unit and merge
lane pair B        lane 2 and lane 3 buffers (at LANES = 3 the third buffer
                   stands alone at the east edge, facing the centre)
=================  ==========================================================

The width left after the cache pairs goes to the four logic bands in
proportion to their cell area (at LANES = 4: control 28.8 um, each lane pair
96.8 um, centre 35.8 um). Channels are at least 20 um wide, so their rows are
long enough for taps, and macros keep a 2 um halo.

The command and record pins are on the north edge, above the dispatcher and
the merge. The AXI4 pins are on the south edge under the fill unit, between
macros. The register port, clocks, resets and scan pins are on the west edge.
Signals route on M1 to M7.

Power grid
----------

Rails run on M1 and M2 at the row pitch. Straps on M5 and M6 (pitch 5.4 um)
cover the core and the macros, whose supply pins are on M4. Wide straps on
M8 (0.6 um) and M9 (1.6 um) carry the current across the block, and the M9
straps are the block's supply pins. The via cut pitches between M5 and M8 and
between M8 and M9 follow the kit's spacing rules. The static drop must stay
within 3% on each rail at the typical corner with 4 mW for each macro. It has
not been analysed yet.

RTL freeze
==========

The RTL is frozen as of the change that made the descent test the update
version before the page, format and level checks. The first run through
routing is built from it. A later RTL change needs a reason from a sign-off
report, a review finding or a failing test, and is recorded with that reason.

Verification
============

The reference model (model/) implements the scan semantics and formats above,
builds tree images and computes the expected record streams. The self-checking
testbench (tb/) runs the design against those images with an AXI4 memory model
of set read latency. Its workload run prints:

* ``FIGURE leaf_cycles N``: cycles per 4 KiB leaf over the steady-state window
  of a fill-bound phase with at least three scans active (bound 132);
* ``FIGURE record_pct N``: records per 100 cycles over a record-bound phase
  with 24-byte entries that all match (bound at least 95);
* ``FIGURE lane_record_pct N`` (run lane_rate): records per 100 cycles over
  the middle half of one scan alone across 24 full leaves of 24-byte entries
  that all match, at read latency 60. One word per cycle gives 168 records per
  256 cycles, and the bound is 63.6, with the slack of the leaf bound (132
  cycles for 128);
* ``FIGURE lane_share_cycles N`` (run lane_share): cycles per 128 leaf beats
  at the read port while one scan's lane is held by a record port that is
  ready in 30% of the cycles at random and three scans that match nothing are
  bound by the fill port, at read latency 100 (``lane_share_cycles_latency250``
  at 250). The window runs from the beat that is a fifth of those seen up to
  the first status beat, to that beat (bound 132);
* ``FIGURE lane_catchup_record_pct N`` and ``FIGURE lane_catchup_cycles N``
  (run lane_catchup): a scan over 24 full leaves of 24-byte entries that all
  match runs beside one over 64 leaves that matches nothing. Once 1,008
  records of the first scan have left, rec_tready is held low for 100, 300
  or 1,000 cycles. From the 256th record after that stop to the first scan's
  last record, the run measures the scan's records per 100 cycles (bound
  63.6, as in run lane_rate) and the cycles per 128 leaf beats at the read
  port (bound 132). Each stop is run at read latencies 20, 60, 100, 150, 200
  and 250, and the figures are the worst of the 18 combinations;
* ``FIGURE lane_three_record_pct N`` and
  ``FIGURE lane_three_record_pct_second N`` (run lane_three): records per 100
  cycles while three scans over 31 full leaves each of matching 24-byte
  entries run at once at read latency 100, from the record that is a fifth of
  the three scans' records to the one at three fifths (bound at least 95).
  The first set of scans starts at leaves 4, 8 and 15. Once it has finished,
  a second set starts at leaves 5, 5 and 8 and is measured on its own;
* ``FIGURE level_cycles N``: the most cycles that any cached inner level took
  without contention, measured at the ports as the growth of the time from
  command acceptance to the first leaf burst request from one root level to
  the next, with every node cached (bound 7).

The descent's clock request (``clk_req`` of rse_descent, the enable of its
gate) must be low from the third consecutive cycle in which the descent is
idle, that is with the core reset released, scan off, no accepted request
awaiting its response, and the request, response, invalidate and node read
valids all low. No port shows a gate left open, so mutant 99 of the sign-off
mutation run (that request stuck at 1) survives there and costs only power.
The project's own target check (``scripts/targets.sh``) reads the request
inside the design, holds it to this rule, and was seen to fail on that mutant.
