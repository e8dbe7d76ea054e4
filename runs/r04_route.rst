===================================================
r04: balanced clock tree and routing of the frozen RTL
===================================================

Run r04 reuses the synthesis, floorplan, scan and placement databases of run
r03 (frozen RTL of commit 8a50bd4, LANES = 4) and reruns the clock tree and
global route with the scripts of commit 3efe272 at 8 threads, then detailed
routing at 6 threads. The core is 485.622 x 121.230 um inside a die of
489.942 x 125.550 um.

The synthesized netlist of r03 was deleted by a stray rebuild during this
run. It was written again by flow/synth.tcl of the same commit, and the new
netlist was compared with the floorplan database cell by cell (names, cells
and every signal connection). Both hold the same 115,753 cells and the
reports are byte-identical, so the later stages were kept.

Clock tree
==========

r03 raised its balance target with every pass, because the latest register
moved as delay buffers went in, and its two bounded passes left 38.3 ps of
skew at SS. The target is now taken once, from the latest register when a
clock is first balanced, and a sink may pass it by 2 ps at SS and 5 ps at FF.
Seven passes converged (383, 481, 391, 169, 45, 5 and 0 delay buffers), and
the pass after legalization added none. The RAM clock drivers and their feeds
are now BUFx12f, which gives every RAM its lead.

From scripts/clock_report.tcl on the tree stage's database (placement
parasitics)::

    clock     corner   regs     min    mean     max   skew  ports port_skew port_offset
    core_clk  SS      20906   510.2   523.0   535.7   25.5   1910      23.6        12.7
    core_clk  FF      20906   296.3   308.7   322.9   26.6   1910      22.6        14.2
    reg_clk   SS         85    72.6    74.0    75.0    2.4     80       2.4         1.5
    reg_clk   FF         85    40.2    41.3    42.1    1.9     80       1.9         1.1

RAM leads at FF are 53.8 to 55.6 ps on the four lane buffers and 51.5 to
57.6 ps on the six cache RAMs (84.5 to 110.1 ps at SS).

=========================  ==========  ==========
Figure                     r03         r04
=========================  ==========  ==========
core_clk skew at SS (ps)   38.3        25.5
core_clk skew at FF (ps)   20.6        26.6
port register skew SS/FF   38.3/17.2   23.6/22.6
smallest RAM lead at FF    27.0        51.5
delay buffers              1,419       1,474
=========================  ==========  ==========

Repair after the tree took setup from -62.1 to -49.5 ps at SS (worst path
from u_merge.lane_ready[0] into lane 0's fill_valid, about 20 logic levels)
and inserted 7,269 hold buffers (worst hold +9.7 ps at FF). The setup repair
ran for about 45 minutes on 1,203 endpoints.

Global route
============

Layers and rules are those of r03. A trial with more capacity kept back on
the lower layers (M2 0.60, M3 0.50, M4 0.30 in place of 0.30, 0.30 and 0.25),
meant to move wires off M2 and M3 for the detailed router, still had
overflow after 12 extra iterations and was stopped. The router's report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1107478        430721           38.89%             0 /  0 /  0
    M3             1503673        585547           38.94%             0 /  0 /  0
    M4             1260656        417345           33.11%             0 /  0 /  0
    M5             1358419        146489           10.78%             0 /  0 /  0
    M6             1268181        331608           26.15%             0 /  0 /  0
    M7             1296811          5303            0.41%             0 /  0 /  0
    Total          7795218       1917013           24.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1350007 um

The busiest 4 x 4 gcell tile of the congestion map reaches 89% of its tracks
(scripts/congestion_map.py, x 161.9 um, y 123.1 um, along the north edge).

.. image:: r04_congestion.png

On global-route parasitics setup first read -175.4 ps (TNS -40.7 ns) and hold
-6.4 ps. The first repair round reached -4.4 ps, and legalization and
rerouting then cost a few picoseconds, so a second round follows::

    worst slack max 0.1
    worst slack min 8.0
    tns max 0.0
    Design area 33198 um^2 56% utilization.

======================  ==========  ============
Figure (SS setup,       clock tree  global route
FF hold)                            and repair
======================  ==========  ============
worst setup slack (ps)  -49.5       +0.1
total neg. slack (ps)   -1,986.7    0.0
worst hold slack (ps)   +9.7        +8.0
cell area (um2)         19,113      19,153
======================  ==========  ============

Cell area is the flow's design area less the macros (14,045 um2).

Detailed route
==============

Fillers and decaps are now placed before the detailed router, so that its
wires keep clear of the decaps' M1 shapes, which raises the database to
343,101 components (138,970 nets). Pin access took 16 minutes. The first pass
then reported::

    Completing 20% with 0 violations.
    elapsed time = 00:14:12, memory = 29359.96 (MB).
    Completing 40% with 16275 violations.
    elapsed time = 00:35:26, memory = 35592.64 (MB).
    Completing 60% with 31311 violations.
    elapsed time = 00:58:48, memory = 39527.89 (MB).

At 6 threads the router took as much memory as r03's at 8 (37 GB halfway
through the first pass), so the thread count does not bound it. The process
reached 40.6 GB of the machine's 47 GB, and a 24 GB swap file was added to
the machine to keep it from being killed. The flow now gives the router 12
threads, to be used alone.

Trial sign-off runs
===================

With files.odb pointed at the tree stage's database (``--only
gatesim,size,equiv,rtl,structure,crossings``), size, structure, equiv,
crossings and rtl passed (rtl took 25 minutes), and gatesim failed on both
netlists::

    ERROR gatesim      0 of 2 items passed, 97 s
            error synth/build: the synth netlist lacks the RTL's ports cmd_data, rec_tdata, rec_tid, rec_tuser, axi_arid and 14 more

Synthesis had split every vector port into escaped scalar ports
(``\cmd_data[0]``), which OpenROAD keeps with escaped brackets, so neither
netlist had the RTL's vector ports. The final stage now renames those port
bits to bus bits, and synthesis keeps vector ports from commit 26823c5. After
the final stage's steps on the same database, gatesim passed the final
netlist in all twelve runs and still failed the synthesized netlist of r04::

    ERROR gatesim      12 of 13 items passed, 1076 s
