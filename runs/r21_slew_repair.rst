============================================================
r21 and r22: pins over the slew limit after routing
============================================================

Run r20's frozen design failed sign-off's electrical check: 80 pins over
the 320 ps slew limit at SS and TT and 104 at FF (worst
g_lane[2].u_lane.cell_12715/B, 407.5 ps at SS). This record finds why the
swap stage's slew repair left them, gives the change to the flow, and
follows the runs that lay the present RTL out with it. Figures are from
the stage logs and reports of r20, r21 and r22 and from scratch sessions
on r20's databases (OpenROAD, 8 to 14 threads; scripts not committed).

Why the swap stage left them
============================

The swap stage's slew repair (flow/vt_swap.tcl) moves the driver of each
pin over the limit to its SLVT twin. On r20 it found 109 pins, swapped 4
drivers and left 105. The 105 pins lie on four nets (r20's hold stage
database and its extraction):

=================  =========  =====  ========  ==============  ============
Net                Driver     Loads  Pin box   Driver's edge   Worst pin
=================  =========  =====  ========  ==============  ============
net18473           BUFx5      42     45.3 um   101 ps          425.1 ps
net18041           BUFx10     96     37.4 um   80 ps           370.8 ps
net18552           BUFx24     94     26.2 um   29 ps           337.5 ps
cmd_data_166       BUFx2      1      109.3 um  205 ps          330.5 ps
_inside            (port)
=================  =========  =====  ========  ==============  ============

(The slews are the largest of SS and FF as the flow extracts them; the
driver's edge is its own output pin's.) On the first three the driver's
own edge is short and the slope comes from the wire: net18473's route
holds 113 um of wire, 24 um on M2 and 59 um on M3, with 43 VIA12 and 106
VIA23 for its 42 loads, and its extracted resistance sums to 6.3 kOhm. A
stronger driver, which is all the swap stage can give without moving a
wire, cannot sharpen that slope. The placement stage's repair had put
net18473's buffer at one corner of its loads (its database, r20).

The estimates before routing had missed these pins:

========================  ===========  ===================  ===========
Pin                       Placement    Global route (new)   Routed
========================  ===========  ===================  ===========
cell_12715/B (lane 2)     168.6 ps     189.3 ps             425.1 ps
cell_8842/A1 (lane 1)     154.8 ps     223.8 ps             370.8 ps
cell_2119/A2 (u_fill)     86.9 ps      121.4 ps             337.5 ps
cell_4133/A2 (u_dispatch) 162.0 ps     179.2 ps             330.5 ps
========================  ===========  ===================  ===========

(SS; the placement column on r20's tree database, the global route column
on a new global route of r20's global route database.) No slew margin at
those stages would have caught them. The global route stage's own final
report had 40 pins of net18473 over the limit (372.6 ps at worst): its
slew repair ran before its timing repairs and legalising, and nothing
after it adds a buffer. Those 40 pins came out of routing 9% to 14% above
that report.

The change
==========

Commit 6d4a5b7:

- flow/settings.tcl: two limits for the repairs before routing only (the
  constraints are unchanged): at most 24 loads a net (repair_max_fanout)
  and at most 100 um of wire (repair_max_wire_um).
- flow/place.tcl: the placement stage's repair takes both.
- flow/global_route.tcl: the slew repair takes both, with a 30% margin
  (was 20%), and runs again last, after the timing repairs and the
  legalising, up to three rounds while pins stay over the limit.
- flow/vt_swap.tcl: the comment says what the driver swap cannot mend.

A trial repair with fanout 24 and wires of 80 um on r20's tree database
(placement parasitics) split the three nets and the port net and left
92.5 to 140.7 ps at the three nets' pins above and 37.0 ps at the port
net's, adding 5,666 buffers (+2% area)
before any timing repair. The resizer warns that a wire limit under
151 um adds delay on a long wire.

Commits 624b88f and 9a0a69a: after each legalising the global route
stage routes every net again, in place of the router's incremental mode,
with the parasitics estimated from the placement while it routes (runs
r21 and r22 below).

Run r21
=======

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` from a clean
checkout of 6d4a5b7 and an empty build folder, on the machine of r20
(15 cores, 47 GiB, no swap). Placement: the repair found 35 slew, 1,691
fanout and 1,354 long-wire violations and added 4,601 buffers; setup
+23.3 ps and hold +11.4 ps at the stage's end (r20: +28.1 and +11.4). Tree: setup +4.9 ps,
hold +9.0 ps (r20: +20.7 and +8.6). Global route: the first slew repair
added 1,184 buffers (297 slew, 5 fanout and 721 long-wire violations, 17
minutes), the timing repair reached +11.8 ps of setup with 166 endpoints
under the 30 ps margin, and the hold repair added 2,690 buffers (1,346
endpoints, -60.2 ps at first; r20: 699). The incremental global route
after the legalising then ran for more than 50 minutes in the router's
maze stage without finishing, and the run was stopped at 19:05 (gdb:
FastRouteCore::mazeRouteMSMD under GlobalRouter::updateDirtyRoutes).

Run r22
=======

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` from a clean
checkout of 624b88f and an empty build folder, same machine, started at
19:20. Every stage up to and including the global route stage's hold
repair gave r21's figures again. The new route of every net after the
legalising was still running 16 minutes later, and gdb found the router
asking the timer for net slacks (FastRouteCore::CalculatePartialSlack
under mazeRouteMSMD), each answer a new search, after 1,000 warnings of
pins with no route (EST-0026): the timer's parasitics came from the global
route that the legalising had broken. r21's incremental route had stalled
in the same maze stage. In a scratch session the same new route of r20's
global route database, with no global-route estimate active, took 241 s.
The run was stopped at 21:03.

Commit 9a0a69a estimates the parasitics from the placement before each
new route. The checkout of r22 was moved to 9a0a69a, whose inputs to the
stages up to the tree are byte for byte those of 624b88f, and ``make
signoff`` with the same settings was started again at 21:04 in the same
build folder: it kept the databases up to the tree stage and ran again
from the global route stage.

At 9a0a69a the global route stage gave the same repairs again (the
first slew repair, the setup repair to +11.8 ps, 2,690 hold buffers, done
at about 22:20). The new route of every net after the legalising then ran
in the router's maze stage; stack samples with gdb no longer showed the
timer, but the route had not finished after about 18 minutes (the stage's
first route of the same block took 6 min 46 s), and the session's stop
ended the run there. So 9a0a69a removes the stall in the timer, but a new
route after these repairs was not seen to finish, and the global route
stage has not completed on this flow. No database of r22 after the tree
stage exists: whether the slew repair at global route leaves pins over the
limit, and what the routed wires give, are open. ``make signoff`` with the
same settings in the same checkout and build folder (kept under /var/cache
on this machine, outside the repository) goes on from the global route
stage.

From the start to the global route stage r21 took about 25 minutes and
r22 about 35 (read from the make output while the runs went). The global
route stage's repairs take much longer than r20's: the first slew repair
17 minutes, the setup repair about 10 and the hold repair about 20 to 30.
