=====================================================
r08: routing a change on the routed database
=====================================================

Run r08 starts again from the detailed route database of run r06 (frozen RTL
8a50bd4, flow fbeacfe). The repair stage (flow/route_repair.tcl) extracts
the block, buffers the ports that switch, repairs slew, setup at SS and hold
at FF on the extracted parasitics, and then routes only the nets whose pins
changed or moved (flow/eco_route.tcl). The final stage now takes the repair
stage's database. Every figure here is from the log of the stage or of the
tests named.

Where the router's memory goes
==============================

The detailed router grows from about 4.7 GB to 45 GB within the first quarter
of its first pass, and stays there. The first pass was started on r06's
global route database, each time at 14 threads, and stopped at 20% of the
pass:

===========================================  ==================  ==========
Variant                                      memory at 20%       at 10%
===========================================  ==================  ==========
r06 as routed (fill placed, glibc malloc)    30.8 GB             15.1 GB
no fill (146,785 instances instead of        28.2 GB             13.5 GB
343,800)
no fill, jemalloc instead of glibc malloc    25.9 GB             12.8 GB
===========================================  ==================  ==========

A fourth variant with glibc limited to two arenas spent over eight minutes in
pin access (3 minutes 15 seconds normally) and was stopped. Fill thus accounts
for about a tenth of the router's memory, and the allocator for little more;
the thread count did not matter in run r05 (37 GB at 8 threads and at 6).
The router holds the workers of a whole batch of the die at once, and that
memory does not depend on how many nets it routes: with 728 nets to route
and every other net fixed (below), the first pass still peaked at 43.7 GB.
The route therefore needs about 48 GB on this block. The stages that run the
router first check for 50 GiB of free memory and swap
(scripts/check_memory.sh, seen to fail when asked for 500 GiB), and the
README gives the swap file that this 48 GiB machine needs.

Routing only what changed
=========================

The repair itself is as in r07: 9 input and 6 output ports buffered, slew
repaired with a 10% margin, setup at SS with a 40 ps margin and hold at FF
with 6 ps. The setup repair stopped at +25.2 ps (RSZ-0062, unable to repair
all setup violations), as it had with a 25 ps margin::

    == routed, extracted
    worst slack max -22.2
    worst slack min -6.7
    == repaired, before legalizing
    worst slack max 25.2
    worst slack min 6.2
    ECO route: 728 changed nets, 608 of them had wires

Routing those 728 nets took four tries.

1. Incremental global route, the wires of the changed nets destroyed, and
   the guides of every other net cleared, so that the router would see only
   the changed nets. The router read 29,903 guides, but its first pass
   reported 1,830,052 markers at 30% (18 minutes, 44.4 GB, the machine in
   swap) and was stopped. The router checks and rips up every wire in each
   worker, whether or not the net has a guide, as r07's in-session try
   had shown (1,873,618 markers at 30%).

2. Every unchanged net held as special wiring: its wire is copied shape by
   shape into special wires, detached from the net, and the net is marked
   special, so that the router takes it as fixed metal, like the supply
   grid. After the router the special wires go and each wire is attached
   again. The first pass took 7 minutes 42 seconds and left 3,412 markers,
   and the passes went on to 381, 161, 13, 11 and 5. The stage then stopped
   on a mistake of its own (the marker file's name was not substituted,
   ODB-0269).

3. The same, corrected, routed the same way and then crashed while writing
   its access points back to the database (signal 11 in
   odb::dbITerm::setAccessPoint, called from
   drt::io::Writer::updateDbAccessPoints). The database still held the
   pin access of r06's route, which the router replaces for the masters it
   sees again and then refers to.

4. The same, with the stored pin access cleared before the router (every
   iterm's preferred access points and every master's pin access, which the
   router then computes again). This route ran to its end in 17 minutes
   (passes 3,412, 381, 161, 13, 11, 11, 5 markers) and extracted at -18.1 ps
   of setup and +4.8 ps of hold, with five markers left: two M2 shorts and
   three end-of-line keep-outs, each between a routed net and a held one
   that the router could not move. The setup loss came from a cloned buffer
   (clone36631 on axi_arready's path to u_fill.axi_araddr) whose new net the
   repair had timed without parasitics (EST-0027) and which cost 97 ps once
   routed. That path also showed that the stage counted the port budgets
   from a reference register picked before the SPEF was read (arrival
   528 ps against a mean of 495 ps).

5. Setup repaired by sizing, threshold and pin swaps only (no cloning,
   buffering or buffer removal, so that no net goes without parasitics), the
   constraints read again after the SPEF, and a second router round for the
   nets of the markers that the first round leaves. The repair again reached
   +25.2 ps, and hold read +1.3 ps before it (sign-off's r06 figure is
   +1.6 ps). The first round left the same five markers on six nets; the
   second round, with those nets released, stopped at once with DRT-0053
   (updateGCWorker cannot find frNet in DRWorker). One of the six names,
   a clock net with brackets, was looked up without its escapes and so
   stayed held.

6. Instead of a second round, every net whose wires on M1 to M3, or whose
   V1 and V2 vias, cross a new, resized or moved cell is routed with the
   changed nets (on a trial with 700 moved cells: 2,494 changed and 5,246
   crossing nets, found in 19 seconds).

   The stage found 736 changed nets and 2,405 crossing nets and routed all
   3,141 with 136,692 nets held. The router's passes left 10,802, 1,507,
   868, 38, 12, 12 and 7 markers (about 30 minutes). On extracted
   parasitics::

       == routed again, extracted
       worst slack max 7.9
       worst slack min 3.8
       tns max 0.0

   One pin is over the slew limit at SS (g_lane[0].u_lane.cell_13801/B,
   325.6 ps), and the seven markers are one M2 spacing against a held clock
   net and two end-of-line keep-outs.

What the held nets lose
=======================

Sign-off on the final database of try 6 fails LVS on gds/wires: 22 wires,
vias or pins of the database missing from the GDS, all on M2 at segment
ends. The DEF written from that database holds 21,319 RECT entries, against
229,913 in r06's. The router's patch shapes (the small rectangles that it
adds for minimum area and end of line, written as RECT in a net's route) are
gone from the held nets: among the first 20,000 nets, r06's database has
20,557 of them on 11,496 nets and the repaired one 284 on 99. The copy into
special wiring reads the wire with a path iterator, which does not return
them, and they are not in the wire that is attached again either. Where in
the detach, the router and the attach they are lost was not traced. Until
the held nets keep them, the repair stage's database is not valid, so the
final stage keeps taking the detailed route database and r06 stays the
routed result of record.

============================  ==========  ========  ==========  ===========
Database                      setup SS    hold FF   slew pins   markers
============================  ==========  ========  ==========  ===========
r06, routed (extracted)       -22.2       -6.7      40          1
try 4, all moves in repair    -18.1       +4.8      not read    5
try 6, sizing only, crossing  +7.9        +3.8      1           7
nets routed
============================  ==========  ========  ==========  ===========

These are the flow's figures on its own extraction. Try 6's clock skew on
extracted parasitics is 62.2 ps at SS and 49.6 ps at FF (r06: 56.9 and
47.7 ps).

The whole sign-off run on try 6's final database (build/signoff/r08, not
recorded in runs/signoff.csv) ends SIGNOFF FAIL. Setup at SS is met
(+7.9 ps, as the flow read it), hold is +3.8 ps at FF and +10.1 ps at SS, the
port-buffer, FF slew and SS setup rows of signoff/pending have nothing left
under them, and one pin at SS is over the slew limit (325.6 ps). Routing,
DRC and LVS fail on the lost patches: 1,392, 8,831 and 1,395 corner-spacing
violations on M2, M3 and M4 in the routing check, 459 and 2,575 of the deck's
M2.S.6 and M3.S.6, and the 22 shapes of gds/wires.

Not done: the held nets' patch shapes, the DRC deck on try 6's GDS, and the
kit-update ECO with the new routing, which uses the same procedures and so
has the same fault.
