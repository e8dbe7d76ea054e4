=====================
Ports and registers
=====================

This is what a user of the range scan engine sees at its ports and registers.
Formats of commands, records, nodes and leaves, and the scan rules, are in the
specification.

Ports
=====

Every input lands in a flip-flop and every output leaves from one.

=================  =====  =====  ==========================================
Port               Dir    Clock  Use
=================  =====  =====  ==========================================
core_clk           in            engine clock, 900 MHz
reg_clk            in            register port clock, 100 MHz, asynchronous
core_rst_n         in            core reset, asynchronous, active low
reg_rst_n          in            register port reset, asynchronous, active low
cmd_valid          in     core   command valid
cmd_ready          out    core   command ready
cmd_data[511:0]    in     core   command
rec_tvalid         out    core   record stream valid
rec_tready         in     core   record stream ready
rec_tdata[255:0]   out    core   record or status
rec_tid[1:0]       out    core   lane that ran the scan
rec_tuser[1:0]     out    core   bit 0 status beat, bit 1 error
rec_tlast          out    core   set on the status beat
axi_ar*            out    core   AXI4 read address (valid, id, addr[43:0],
                                 len, size, burst, cache, prot); arready in
axi_r*             in     core   AXI4 read data (valid, id, data[255:0],
                                 resp, last); rready out
csr_req            in     reg    register request
csr_ack            out    reg    register acknowledge
csr_write          in     reg    1 for a write
csr_addr[7:0]      in     reg    byte address
csr_wdata[31:0]    in     reg    write data
csr_rdata[31:0]    out    reg    read data
csr_error          out    reg    request refused
scan_en            in            scan shift enable, 0 in function
scan_mode          in            scan mode, 0 in function
scan_in[15:0]      in            scan chain inputs
scan_out[15:0]     out           scan chain outputs
=================  =====  =====  ==========================================

Command port
------------

A command transfers on each core_clk edge where cmd_valid and cmd_ready are
both high. The user holds cmd_data stable while cmd_valid is high and may not
drop cmd_valid before the transfer. cmd_ready is low while CTRL.ENABLE is 0
and while the core is in reset. Commands are taken in order, and every accepted
command ends with one status beat on the record port unless a core reset comes
first.

Record port
-----------

AXI4-Stream. A beat transfers on each edge where rec_tvalid and rec_tready are
both high. The engine holds a beat stable until it transfers. The record and
status beat formats are in the specification.

Several scans can be active at once, one on each lane. Their packets
interleave beat by beat in an order that the user cannot rely on, but the
beats of one scan all carry the lane number in rec_tid, come in key order, and
end with that scan's status beat (rec_tlast high). A scan's records never
appear under another rec_tid, and no beat of another scan appears on that
rec_tid before the status beat. Status beats of different scans can come in
any order relative to their commands. A lane takes its next scan once its status beat
has left it for the merge's buffer, so that beat may still wait for rec_tready
when the next scan starts. The merge sends the beats of one rec_tid in order,
so the new scan's beats always follow the old status beat.

AXI4 read master
----------------

The engine issues only reads. Leaf data uses ARID 0 in bursts of two beats
(ARLEN 1); inner nodes use ARID 1, a burst of six beats (ARLEN 5) followed by a
one-beat header re-read (ARLEN 0) of the same page. ARSIZE is 5 (32 bytes),
ARBURST 1 (INCR), ARCACHE 4'b0011 and ARPROT 3'b000. ARADDR is
``{page, offset}`` with the offset a multiple of 64 for leaf bursts and 0 for
node reads. Up to 128 leaf bursts and one node read are outstanding. Read data
of one ID must return in issue order; data of the two IDs may interleave at
any beat. RRESP of 2'b10 or 2'b11 is an error, 2'b00 and 2'b01 are good.
axi_rready is low in reset and until the first read after it, and while a
lane's write staging is full. A slave must not rely on axi_rready staying high.

Register port
-------------

A four-phase handshake on reg_clk. The host raises csr_req with csr_write,
csr_addr and csr_wdata, and holds them stable until csr_ack rises. The engine
raises csr_ack when the request has been served on core_clk; csr_rdata (for a
read) and csr_error are valid while csr_ack is high. The host then drops
csr_req, and the engine drops csr_ack. The host raises the next request only
after csr_ack is low. Outside a core or register reset, csr_ack rises on the
fourth reg_clk edge after the one that first samples csr_req high.

A request to an address that is not in the map, or that is not a multiple of
four, or a write to a read-only register, gives csr_error = 1 and changes
nothing; a read of it gives csr_rdata = 0.

Registers
=========

============  =================  ====  ==========  ===========================
Address       Name               Kind  Reset       Contents
============  =================  ====  ==========  ===========================
0x00          ID                 RO    0x52534501  block identifier
0x04          CTRL               RW    0           bit 0 ENABLE; bit 1
                                                   INVALIDATE, write 1 to
                                                   invalidate the node cache,
                                                   reads 0
0x08          STATUS             RO    see text    bit 0 BUSY, bits 11:8 LANES
0x0C          ROOT_LEVEL_STAGE   RW    0           bits 3:0, the level that the
                                                   next ROOT_PAGE write takes
0x10 + 4t     ROOT_PAGE t        RW    0           tree t's root page,
                                                   t = 0 to 3
0x20 + 4t     ROOT_LEVEL t       RO    0           bits 3:0, tree t's root
                                                   level
0x30          SCANS_DONE         RO    0           status beats sent
0x34          RECORDS_SENT       RO    0           record beats sent
0x38          SCAN_ERRORS        RO    0           status beats with an error
0x3C          LAST_ERROR         RO    0           bits 7:0 code, bits 31:16
                                                   tag, of the last status
                                                   beat with an error
0x40          NODE_FETCHES       RO    0           node reads, counting
                                                   re-reads and re-fetches
0x44          LEAF_PAGES         RO    0           leaf pages whose first
                                                   burst was queued for a
                                                   lane
============  =================  ====  ==========  ===========================

The counters wrap at 2^32. SCANS_DONE, RECORDS_SENT and SCAN_ERRORS count at
the record port handshake. NODE_FETCHES and LEAF_PAGES count a read when it is
queued for the AR channel, which can be before its handshake. BUSY is 1 while
any accepted command has not sent its status beat. Unused bits read 0 and are
ignored on writes.

Where requests meet
===================

==================================  ========================================
Case                                Outcome
==================================  ========================================
Several scans on the record port    beats interleave in any order; each
                                    rec_tid carries one scan's packet at a
                                    time, in key order, closed by its status
                                    beat
Invalidate during a node fetch      the fetch completes and its scan goes on
                                    with the data fetched, but the node is
                                    not marked valid; scans that start their
                                    descent after the invalidate read it from
                                    memory again
Invalidate during a cached descent  the running descent finishes with the
                                    data it reads; later lookups miss
ROOT_PAGE write during a descent    the running descent keeps the root it
                                    sampled; descents that start later use
                                    the new pair. Which queued command is the
                                    first to see the new root is free, so a
                                    user that needs a given scan to see it
                                    waits for BUSY = 0 first
ROOT_LEVEL_STAGE write alone        no scan sees it until a ROOT_PAGE write
CTRL.ENABLE cleared during scans    no further command is accepted; accepted
                                    commands run to their status beats
Register write during a scan        takes effect in one core_clk cycle;
                                    counters keep counting
Register read during a scan         a counter's value at some cycle between
                                    csr_req and csr_ack
Core reset during traffic           scans, queue, cache valid bits and all
                                    registers are cleared, accepted tags get
                                    no status beat; see the specification
Core reset during a register        the request is not acknowledged while the
request                             core is in reset and is served after it;
                                    a write acknowledged just before or
                                    during the reset may be lost, and every
                                    register is rewritten afterwards
Register reset during a request     the request is dropped with csr_ack low;
                                    the core side keeps its state
Both resets                         both of the above
==================================  ========================================

Reset timing
============

Each reset is held low for at least 40 ns. The command, record and AXI
partners are reset with core_rst_n, and the register partner with reg_rst_n.
The first access after a reset may come in the first cycle after the pin
rises. It is served once the internal reset ends, three clock edges later: a
command waits for cmd_ready, which also needs ENABLE, and a register request
waits for csr_ack.
