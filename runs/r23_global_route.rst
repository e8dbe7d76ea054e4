============================================================
r23 and r24: the global route stage after the slew mend
============================================================

Runs r21 and r22 (r21_slew_repair.rst) did not get through the global
route stage with the repair limits of commit 6d4a5b7. This record follows
run r23, which got further and shows why that stage took so long, the
scratch runs on its placement that compare the repair limits at the
stage's first route, and the change of commit 9fd9d93, with which run r24
was started. Figures are from the stage logs and reports of r23 and r24
and from scratch sessions on r23's databases (OpenROAD, 3 to 6 threads;
scripts not committed).

Run r23
=======

``make cts`` from a clean checkout of b13a9b6 (the flow of 9a0a69a) and an
empty build folder, on a machine of 15 cores and 47 GiB with no swap; the
checkout then moved to 3f5fdb9, whose stages up to the tree have the same
inputs, and ``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` went
on from the global route stage at 15:20. 3f5fdb9 routes again only the
nets that the repairs and the legalising touch (the router's incremental
mode, with at most 30 rounds of congestion repair and congestion allowed),
leaves the wire limit out of the stage's slew repair, and writes the time
of each step and the hold endpoints under the margin to the log.

Up to the tree r23 gave r21's figures again: setup +4.9 ps and hold
+9.0 ps after the tree. In the global route stage (times from its log):

=====================================  ==========  =======================================
Step                                   Start       Result
=====================================  ==========  =======================================
first route                            15:20       overflow 0, 28.18% of tracks, 7 min 28 s
figures on its parasitics                          setup -161.7 ps (TNS -47,343.7), hold
                                                   -43.5 ps, 1,338 endpoints under the
                                                   10 ps margin, none at a RAM pin
slew repair                            15:29:46    8 minutes
setup repair                           15:37:50    2,632 endpoints; 49 buffers, 1,356 cells
                                                   resized
hold repair                            15:43:15    1,330 endpoints, -60.0 ps; 1,046 buffers
legalising and incremental route       16:14:33    done 16:44:04
setup repair                           16:44:20    198 endpoints
hold repair                            16:48:17    297 endpoints, -46.3 ps; 87 buffers
legalising and incremental route       17:47:09    stopped
=====================================  ==========  =======================================

The worst hold paths before the first hold repair were scan paths, from
lane 0's registers into u_dispatch's scan inputs, whose capture clock came
about 100 ps after the launch clock on the route's parasitics (launch
294.7 ps, capture 396.6 ps at FF), where the tree stage had balanced them
on the placement estimate. A scratch session on r23's tree database
compared, for every clock net, the wire delay from its driver to each
load on the two estimates (FF): the level-1 net clknet_1_0_0_core_clk took
52.3 ps more on the route than on the placement estimate to the descent
clock gate and 51.8 ps more to the dispatch branch, and
clknet_1_1_0_core_clk 33.6 ps more to the clock gates of lanes 2 and 3.
Nineteen of 28,169 clock loads were more than 10 ps later. The route of
clknet_1_0_0_core_clk (its guides) runs from its buffer at x 180 um up to
y 98 um and back down to the dispatch branch at x 142 um, through a strip
above the node cache's pointer RAM u_ptr1 (x 146 to 162 um).

After the first incremental route the overflow report held 72 gcells with
a total overflow of 444, all between x 148 and 165 um and y 53 and 125
um, in that strip, nearly all horizontal. With congestion allowed, the
route ended there; from then on every cell that a repair added set the
router's overflow rounds going again: stack samples of the second hold
repair, taken with gdb, showed RepairHold::makeHoldDelay under
EstimateParasitics::updateParasitics, GlobalRouter::updateDirtyRoutes and
FastRouteCore::run, in its congestion history and overflow counts. That
hold repair took 59 minutes for 87 buffers. The run was stopped at 17:48
in the second incremental route, with the last slew repair not reached and
no database of the stage written.

The repair limits at the first route
====================================

Two scratch copies of r23's checkout ran the placement and tree stages
again from r23's global placement database (6 threads each), with the
placement repair's limits changed, and then the global route stage's
first route and its figures (no repair):

========================  =========  ============  =============  ========  =========  =========  =====
Placement repair          Buffers    Setup, tree   Setup, route   TNS       Hold       Endpoints  Slew
========================  =========  ============  =============  ========  =========  =========  =====
no limit (as r20)         69         +20.7 ps      -193.1 ps      -7,063    -18.4 ps   610        158
fanout 24                 3,271      +3.5 ps       -251.6 ps      -36,912   -25.0 ps   770        211
fanout 24, wire 100 um    4,601      +4.9 ps       -161.7 ps      -47,344   -43.5 ps   1,338      n/a
(r23)
========================  =========  ============  =============  ========  =========  =========  =====

(Buffers: added by the placement repair. Setup, tree: at the end of the
tree stage, placement estimate. The rest on the first route's parasitics:
worst setup at SS, its total negative slack in ps, worst hold at FF, hold
endpoints under the 10 ps margin, and pins over the slew limit.) Without
the wire limit the level-1 clock nets came 17.8 to 22.2 ps later than the
placement estimate at the lane clock gates, and clknet_1_0_0_core_clk was
not among the ten worst loads. Of the nets of the placement without a
limit, 1,691 have more than 24 loads, 1,187 more than 32, 808 more than
40 and 498 more than 48.

The change
==========

Commit 9fd9d93:

- flow/settings.tcl: the fanout limit of the repairs before routing is 40
  (was 24), which still splits nets like the three of run r20 that broke
  the slew limit after routing (42, 94 and 96 loads); the wire limit is
  removed.
- flow/place.tcl: the placement repair takes no wire limit.
- flow/global_route.tcl: the incremental routes no longer allow
  congestion, so a route that leaves overflow stops the stage.

Run r20's fourth net over the limit, a port buffer's net of 109 um (330.5
ps after routing, 179.2 ps on a new global route), is split by no limit
now; only the global route stage's last slew repair, with its 30% margin,
stands against such a net.

Run r24
=======

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` from a clean
checkout of 9fd9d93 and an empty build folder, same machine, started at
17:52.

Up to the tree (times from the make output and stage logs): the placement
repair found 35 slew and 808 fanout violations and added 1,186 buffers;
setup +23.5 ps and hold +11.4 ps after placement, +7.0 ps and +8.9 ps
after the tree. The global route stage (from 18:22):

=====================================  ==========  =======================================
Step                                   Start       Result
=====================================  ==========  =======================================
first route                                        overflow 0, 27.61% of tracks, 4 min 24 s
figures on its parasitics                          setup -161.8 ps (TNS -11,073.9), hold
                                                   -24.3 ps, 548 endpoints under the
                                                   margin, none at a RAM pin
slew repair                            18:25:59    14 minutes
setup repair                           18:40:21    1,626 endpoints; final WNS +30.2 ps
hold repair                            18:43:16    554 endpoints; 723 buffers
legalising and incremental route       18:51:05    38 s
setup repair                           18:51:58    75 endpoints; final WNS +30.1 ps
hold repair                            18:53:09    58 endpoints, -17.0 ps; 70 buffers
legalising and incremental route       18:54:07    16 s
last slew repair, round 1              18:54:43    1 pin over the limit; 49 buffers
legalising and incremental route       18:56:32    23 s
last slew repair, round 2                          0 pins over the limit
=====================================  ==========  =======================================

The stage ended with no pin over the slew limit, capacitance or fanout
limit on its parasitics (its electrical report lists none), hold +8.6 ps,
and setup -61.5 ps (TNS -2,153.3) at SS. The worst path runs from lane
0's fetch_ptr[0] through its buffer tree, in which the last slew repair
had put two BUFx16f (load_slew35425 and load_slew35426, 107 ps between
them), and no setup repair came after that repair. The detailed route
stage started at about 18:59 and was stopped at 19:10, a route that would
not have ended before the session's stop, so that the global route stage
could run again with the timing repairs after each last slew repair
(commit f283278). The checkout was moved to f283278, whose inputs up to
the tree are those of 9fd9d93, and ``make signoff`` with the same settings
went on in the same build folder from the global route stage at 19:12.

At f283278 the global route stage gave the same figures up to its last
slew repair (first slew repair 19:19:06 to 19:35:52, 723 and 70 hold
buffers). Its last slew repair's first round again found 1 pin over the
limit and added 49 buffers; the setup repair after it found 248
endpoints under the margin and added 4 buffers, the hold repair 3, and
the second round found no pin over the limit. The stage ended at 19:57
with no overflow in any of its routes (an incremental route that left
overflow would have stopped it), setup +30.1 ps and hold +10.0 ps on its
parasitics, TNS 0, no pin over the slew, capacitance or fanout limit (its
electrical report lists none), and 34,442 um2 of design area (59%). The
whole stage took 45 minutes. The detailed route stage then started; the
session's stop ended it, so r24 has no routed block, and the slew of the
routed wires is not yet known. ``make signoff`` with the same settings in
the same checkout and build folder (under /var/cache on this machine,
outside the repository) goes on from the detailed route stage.
