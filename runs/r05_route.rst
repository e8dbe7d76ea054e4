===========================================================
r05: rebuild from an empty build folder, and detailed route
===========================================================

Run r05 builds the frozen RTL (commit 8a50bd4, LANES = 4) with the flow of
commit 13f984b from an empty build folder on a new machine: synthesis with
the RTL's vector ports, floorplan, scan, placement, clock tree and global
route at 8 threads, then the detailed route at 12 threads. It was made with
``FLOW_THREADS=8 make groute`` and then ``make droute``.

Through global route
====================

Synthesis through global route took 87 minutes (17:46 to 19:13 by the
make log). Every figure of the clock tree and global route stages equals run
r04's, so synthesis with vector ports changed nothing but the port names:

* after the tree, repair started from -62.054 ps at SS on 1,203 endpoints,
  as in r04;
* scripts/clock_report.tcl on the tree stage gives the table of r04 to the
  tenth of a picosecond (core_clk skew 25.5 ps at SS and 26.6 ps at FF, port
  registers 23.6 and 22.6 ps, RAM leads 51.5 to 57.6 ps at FF);
* global route: the same usage table (24.59%, overflow 0 / 0 / 0, total
  wirelength 1,350,007 um), and a congestion map byte for byte equal to
  r04_congestion.png (same SHA-256 sum), busiest tile 89%;
* after the global-route repair rounds::

    worst slack max 0.1
    worst slack min 8.0
    tns max 0.0
    Design area 33198 um^2 56% utilization.

Detailed route
==============

The detail route stage placed 197,141 fillers and decaps, which gives the
router 343,101 components and 138,970 nets, with 1,375,283 guides. Pin
access took 3 minutes 47 seconds at 12 threads. The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 50587 violations.
        elapsed time = 00:39:36, memory = 45482.50 (MB).
    [INFO DRT-0199]   Number of violations = 65468.
    [INFO DRT-0267] cpu time = 07:34:59, elapsed time = 00:39:43, memory = 45326.86 (MB), peak = 47824.22 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 17408.
    [INFO DRT-0267] cpu time = 10:06:33, elapsed time = 00:52:50, memory = 45554.23 (MB), peak = 47824.22 (MB)

The router's memory grows from 4.6 GB after data preparation to 45 GB over
iteration 0, and stays there. That is all of the machine's 47 GB: the
process used up to about 7.7 GB of a 24 GB swap file (added to this machine
by hand, not by the repository) from iteration 1 on, which may have slowed
it; that was not measured.

The iterations, from the router's DRT-0199 and DRT-0267 lines (elapsed time
of each):

=====  ===========  ============
Iter.  Violations   Elapsed
=====  ===========  ============
0      65,468       39 min 43 s
1      17,408       52 min 50 s
2      14,587       44 min 9 s
3      6,531        31 min 28 s
4      4,446        22 min 23 s
5      3,567        19 min 37 s
6      2,999        18 min 13 s
=====  ===========  ============

The count fell by 55% in iteration 3, then by 32%, 20% and 16% in
iterations 4 to 6, so the router was still far from a clean route 3 hours
54 minutes into the stage, when iteration 7 began (23:07). The run was
stopped in iteration 7 (23:11), unfinished, because
this version had to land before the time available for the run ran out; a stopped
process writes no database, so no routed database, GDS or final netlist of
r05 exists, and nothing of the full sign-off run was run on it.

The router writes its markers only at the end, so the kinds of the remaining
violations were not seen. The detail route stage now asks for its marker
report after every iteration (``-drc_report_iter_step 1``), so that the next run
shows which rules hold up convergence after its first iteration.

The build folder keeps the databases through global route. Since a stage
reruns only when the content of its inputs changes, ``make droute`` on the
same machine starts from this global route.

Trial sign-off items on the placed database
===========================================

``signoff run`` with files.odb pointed at the detailed placement's database
(``--only placement,macros,grid,power,ir``)::

    PASS  placement    4 of 4 items passed, 16 s
    FAIL  grid         6 of 7 items passed, 66 s
            fail pins: 18006 supply pins are on no net of their kind (global_connect ties cells that were added late): wire26736/VDD, wire26736/VSS, wire26737/VDD, wire26737/VSS, wire26746/VDD and 18001 more
    PASS  macros       7 of 7 items passed, 67 s
    ERROR power        0 of 1 items passed, 263 s
            error run: extraction found no routed net; see /var/cache/rse-build/signoff/preview_place/parasitics/SS.log
    ERROR ir           0 of 1 items passed, 263 s
            error run: extraction found no routed net; see /var/cache/rse-build/signoff/preview_place/parasitics/SS.log
    figures: die_area_um2=61512 core_area_um2=58872 cell_area_um2=17455

The supply pins without a net belong to buffers that the placement stage's
repair added after its last global_connect. The detail route stage runs
global_connect after it places the fill, so the routed database will have
them connected; that has not yet been checked by sign-off on a routed
database. Power and IR drop need a routed database.
