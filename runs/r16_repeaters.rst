=======================================================================
Run r16: repeaters on the clock tree's long wires; banned cells planted
=======================================================================

Run r16 has two parts. The first is a fourth attempt at the clock skew
target, on the cause that run r15 found: long, route-dependent wires into
the lane clock gates. Five variants were tried on run r15's databases
(the tree builder's buffer distance, repeaters on the routed tree,
repeaters in the tree stage, padding at global route with every route held,
and the last two together), each judged at the tree stage, at global route
or on the routed wires, and stopped; none was routed through to sign-off
and none is part of the flow, whose databases stay r15's. The second
runs the kit-update ECO's replacement of banned cells, with its route, on a
copy of the frozen final database with 16 banned cells planted in it
(``make eco-planted``, new), since the design holds none.

Every figure below is from the logs of these runs (scratch folders, not
committed) unless a committed file is named.

Where the FF spread comes from
==============================

A scratch session read r15's swap-stage database with the swap stage's
extraction (build/rse/swap/routed.spef) and, for each of the 20,906 core_clk
registers, the delay of every wire and cell on its clock path at SS and FF
(rising edge, midway between early and late):

* Summed over all paths, a tree cell's delay at FF is 0.542 of its delay at
  SS, a wire's 0.814 of it. Wires are 21% of the clock path at SS (64 to
  132 ps of wire per register).
* If the tree's cells were balanced at SS, the FF spread left would be the
  spread of FF - 0.542 x SS over the registers: 22.6 ps (its wire part
  alone 27.0 ps, its cell part 11.1 ps). That is why run r14's balance by
  flavour, which scales cells alike at both corners, reached 27.0 ps at SS
  but 40.9 ps at FF.
* The largest single source is the wire from clkbuf_1_1_0_core_clk into the
  clock gates of lanes 2 and 3: 46.4 and 47.2 ps at SS, 43.5 and 44.2 ps at
  FF, above 8,162 registers (lane 1's gate 23.9 ps, the fill gate's delay
  chain 20.1 ps on the same net). Next come net24074 (a repair buffer's net
  on the ungated branch, 36.2 ps, 88 registers) and the level-3 nets of the
  ungated branch (16 to 29 ps).
* A model that takes 80% of the wire part off the two worst nets brings
  that spread to 12.7 ps; off every wire, to 12.5 ps. So repeaters on a few
  nets would remove most of what the balance cannot, and about 12 ps would
  stay from cells.

Variant 1: the tree builder's buffer distance
=============================================

The tree stage ran on r15's placement database (scratch, 6 threads) with
``-distance_between_buffers 30 -branching_point_buffers_distance 15``, and
once with 20 and 10, added to its clock_tree_synthesis call. The builder then
puts buffers along every wire of the tree, and the trees came out far
deeper: the balance's target was 657.0 ps at SS (704.6 ps with 20 um)
against the flow's 503.7 ps. Below each clock gate the tree grew, so the
gates' enable paths, which are clocked at the gate, lost that much: setup
before the stage's repair was -82.3 ps (-119.2 ps) at
g_lane[3].u_gate.u_icg/ENA, against the flow's -20.5 ps. The 20 um run was
stopped; the 30 um run's repair ended at +13.9 ps (the flow's +30.0 ps).
With 150 ps more insertion delay and the enable paths at risk, this variant
went no further.

Variant 2: repeaters on the routed tree
=======================================

runs/r16_clock_repeat_trial.tcl ran once on r15's detailed-route database:
every load of a core_clk tree net whose extracted wire delay exceeded 12 ps
at SS moved to a BUFx12f placed among its neighbours (within 20 um), fed
over repeaters at most 40 um apart; the changed nets were routed again with
every other net held (flow/eco_route.tcl).

* 15 nets, 68 repeaters, 137 loads moved. The route took 83 changed nets
  and 777 nets crossing changed cells, with 139,091 nets held, in 23 min
  34 s at a peak of 45.7 GB, and left 23 markers on 17 nets (these rounds
  need the whole-block cleanup route before sign-off, as in run r10).
* The clock report (scripts/clock_report.tcl, extracting the result) read
  176.2 ps at SS and 137.2 ps at FF, against 61.6 and 55.0 ps before. The
  latest register, g_lane[2].u_lane.start_key[25], came at 637.7 ps at SS:
  its leaf net (clkbuf_leaf_136) was routed again with 66.1 ps of wire at
  SS where the buffer had moved one register off it. On the ungated branch,
  the repeaters of clknet_3_3_0_core_clk_regs and of net24074 below it
  stacked six new buffers on one path.
* The swap stage with the balance started on it and was stopped: a balance
  by flavour cannot take back 176 ps.

The repeaters add cell delay to the far loads, which the routed tree cannot
take back except by flavour, and the held-net route is as costly as a new
route once its cleanup is counted. The next variant therefore went into the
tree stage, ahead of the padding.

Variant 3: repeaters in the tree stage, judged at global route
==============================================================

The tree stage moved each load of a tree net that lies more than a set
distance from the net's driver to a BUFx12f among its neighbours (within
20 or 25 um), fed over repeaters, before the RAM clocks are hung on and the
tree is padded; the swap stage was to balance by flavour after the route
(runs/r16_tree_repeat.patch holds the second version's change as it ran, on
a trial branch that is not merged). Both ran at the flow's 12 threads.

* Beyond 40 um, a repeater every 60 um: 104 repeaters, 212 loads; the
  H-tree nets of the lane trees at 40.5 um got a repeater on one branch
  and not the other, and the padding's target rose to 662.3 ps at SS.
  Stopped in the tree stage.
* Beyond 60 um, a repeater every 120 um: 26 repeaters, 85
  loads, among them three on the root's wires ahead of the tree (net24071
  to net24073), one at lanes 2 and 3's gates 94 um from
  clkbuf_1_1_0_core_clk, and five on the ungated branch's level-3 nets.
  ``make signoff`` on the trial branch, from r15's placement database
  (stages before it unchanged):

  ====================================  ==================  ==================
  Figure                                flow (r13 = r15)    variant 3
  ====================================  ==================  ==================
  tree stage, wall time / peak          10 min 37 s / 3.0   9 min 35 s / 3.1
                                        GiB                 GiB
  padding target, SS / FF               503.7 / 315.8 ps    569.8 / 358.5 ps
  skew on placement parasitics, SS/FF   25.9 / 26.5 ps      27.1 / 25.7 ps
  setup at the tree stage's end         -5.6 ps             -16.6 ps
  global route's end, setup / hold      +30.6 / +10.0 ps    +27.2 / +10.0 ps
  skew on global-route parasitics,      59.0 / 55.6 ps      73.5 / 69.2 ps
  SS / FF
  ====================================  ==================  ==================

  Judged at global route, the variant was worse, and the detailed route was
  stopped five minutes in. On global-route parasitics lanes 2 and 3 came
  at 631.4 and 627.9 ps at SS on average, the ungated registers at
  596.9 ps (at FF 395.9, 396.0 and 360.2 ps).

Why: per register, the global route's wire delays exceeded the placement
estimate's by 33.2 ps on average with a standard deviation of 9.9 ps (15.5
to 60.8 ps), as large as r13's 10.3 ps between the estimate and the
extraction, so the padding still balanced on figures that the route does
not keep. Lanes 2 and 3's repeater stood at the far end of the 94 um wire,
which kept its length: 24.6 ps at global route against 14.6 ps estimated,
and the repeater itself took 36.4 ps (28.2 ps estimated) on the slow edge
that the wire hands it. A repeater at the end of a long wire does not
shorten it; one at every 40 to 60 um adds cells that the other branches
must match.

Variant 4: padding at global route with every route held
========================================================

Run r15's padding at global route failed because each round routed the
whole block again, which moved the long wires. A scratch global route stage
on r13's tree database (r15's; 8 threads) padded instead with every route
held: each round opened an incremental route, padded on global-route
parasitics (flow/clock_pad.tcl's procedures), legalized the new buffers
with every other cell locked, and closed the incremental route with
congestion allowed, so that only the new buffers' nets and the nets whose
pins moved were routed. No overflow was reported. The scratch script is
not committed; its padding loop is the one in runs/r16_midpoint_gr_pad.patch
(flow/global_route.tcl there).

=====  ===============  ================================================
Round  buffers added    core_clk arrivals after the round, SS / FF
=====  ===============  ================================================
none                    508.5 to 567.7 (59.2) / 303.2 to 358.8 (55.6) ps
1      681              529.0 to 572.6 (43.6) / 317.9 to 360.6 (42.7) ps
2      580              545.5 to 578.1 (32.6) / 324.5 to 360.6 (36.1) ps
3      138              548.0 to 578.1 (30.1) / 326.2 to 360.6 (34.4) ps
4      13               547.7 to 578.1 (30.4) / 326.2 to 360.6 (34.4) ps
5      1                548.7 to 578.1 (29.4) / 326.2 to 360.6 (34.4) ps
6      0                the same
=====  ===============  ================================================

So with the routes held the padding converges, in five rounds and 1,413
buffers (15 min 10 s, 4.5 GiB, before the stage's repairs; setup before
them -85.5 ps). FF stays at 34.4 ps. On the padded database's global-route
parasitics the spread of FF - 0.544 x SS is 28.0 ps (its wire part 30.8 ps):
however well SS is balanced, FF cannot come under about 28 ps while the
same wires carry it: clknet_1_1_0_core_clk (46.1 ps at SS into lanes 2 and
3's gates), net24074 (41.0 ps), clknet_3_7_0_core_clk_regs (39.2 ps),
clknet_3_7__leaf_descent_clk (35.7 ps) and the other level-3 nets of the
ungated branch (21 to 28 ps).

Variant 5: midpoint repeaters, then padding with routes held
============================================================

The two findings together made the last variant (runs/r16_midpoint_gr_pad.patch,
on the trial branch, 12 threads, from r15's placement database): in the
tree stage, a tree net with two or more loads whose far loads lie beyond
60 um gets repeaters only on the way, at most 50 um apart (one at the
midpoint up to 100 um), the far loads hanging on the last one; and the
global route stage pads the tree again with every route held, as above,
before its repairs. The swap stage would balance by flavour after the
route.

* Tree stage: 26 repeaters, 83 loads moved (the root's net24071, five
  level-3 nets of the ungated branch, net24074, the gate feeds of lane 2
  and 3 and of the descent, and leaf nets of the fill, dispatch, descent and
  lane 3 trees); padding target 524.4 ps at SS and 326.8 ps at FF (the
  flow's 503.7 and 315.8); setup -4.3 ps and hold +6.9 ps at its end
  (the flow's -5.6 and +7.9); 10 min 13 s, 3.0 GiB.
* Global route, core_clk on its parasitics:

  =====  ===============  ================================================
  Round  buffers added    arrivals after the round, SS / FF
  =====  ===============  ================================================
  none                    529.6 to 596.5 (66.9) / 315.1 to 372.8 (57.7) ps
  1      437              541.3 to 599.8 (58.4) / 323.6 to 371.5 (47.9) ps
  2      474              562.5 to 601.0 (38.5) / 339.9 to 373.4 (33.4) ps
  3      235              574.3 to 604.0 (29.7) / 339.8 to 373.4 (33.5) ps
  4      59               576.8 to 604.0 (27.2) / 341.3 to 373.4 (32.1) ps
  5      33               577.5 to 604.0 (26.5) / 341.3 to 373.4 (32.1) ps
  6      0                the same
  =====  ===============  ================================================

* The stage then stopped in its first repair (repair_design) on
  ``[ERROR EST-0104] inconsistent parasitics state``, after 15 min 50 s at
  4.5 GiB; setup before the repairs read -73.9 ps and hold -8.8 ps. The
  database was not written. Two scratch probes on r13's tree database
  (one round of held-route padding, then repair_design, 7 threads each):
  with ``estimate_parasitics -global_routing`` alone before the repair, as
  in the trial, EST-0104 again, also with no cell locked during the round;
  with ``estimate_parasitics -placement`` and then ``-global_routing``, the
  repair ran (138 slew violations, 237 buffers, as in the flow's stage).
  So the estimate on placement parasitics clears whatever the incremental
  rounds left marked invalid; the probe did not go on to the timing
  repairs.

The variant then ran again with that estimate after the padding rounds
(a further trial commit; ``make final`` on the trial branch, 12 threads,
the tree stage's database reused as its inputs were unchanged). The
global route stage now ran to its end: 37 min 21 s at 4.7 GiB, the same
six rounds and arrivals as above, then setup +29.9 ps and hold +8.5 ps
after its repairs (the flow's +30.6 and +10.0), no overflow. On its
database's global-route parasitics (scratch session):

==========================  =====================  =====================
Registers                   SS: range, mean (ps)   FF: range, mean (ps)
==========================  =====================  =====================
all core_clk                577.0 to 605.1 (28.1)  341.3 to 373.9 (32.6)
lane 0 / lane 1 gate        mean 588.8 / 587.3     mean 350.7 / 350.9
lane 2 / lane 3 gate        mean 586.3 / 587.2     mean 362.1 / 363.6
ungated, descent, dispatch  mean 586.3, 589.6,     mean 351.4, 351.1,
and fill                    586.2 and 587.1        347.9 and 350.7
==========================  =====================  =====================

SS is balanced to within 3.4 ps between groups; at FF lanes 2 and 3 come
12 ps after the rest, the wire into their gates (one midpoint repeater on
94 um) still carrying more delay than the padding's cells can match at FF.
This is the nearest of all the variants, and FF is still over the budget
before the route adds its own error (between r12's global route and
extraction, up to 24 ps from register to register, standard deviation
2.4 ps at FF).

A detailed route of this database started at 08:42 on the trial branch
(``make final``: route, swap stage with the balance by flavour, final
stage, clock report); it had not ended when this record was written.

What this leaves
================

The skew target stays open after four attempts: the tree padded on
placement estimates (r12, r13), the balance by flavour on the extracted
wires (r13, r14), padding again on global-route parasitics (r15), and
repeaters on the tree's long wires (r16). signoff/pending keeps the flow's
figures (r15). What the data of r16 points to: the padding converges on
global-route parasitics once the routes are held, so SS can be brought
within the budget there; FF cannot while a few long tree wires carry 20 to
46 ps each, since a wire keeps its delay at FF and the padding's cells do
not. Not tried: the clock gates placed beside the level-1 buffers that feed
them, so that the long wires lie inside each gate's own, symmetric tree,
with more repeaters on the remaining long nets; the stage's timing repairs
after held-route padding; and the route of such a tree.

The banned cells, planted
=========================

The design holds no banned cell, so the kit-update ECO's replacement had
last run in r07, with that time's script and no route. ``make eco-planted``
(flow/eco.mk) now runs the present script on a copy of the frozen final
database: scripts/plant_banned.tcl puts banned cells of equal logic in the
place and under the name of the first instances (by name) of five cells
that drive a signal net, and writes the copy's database, DEF and list.

The planted cells (build/rse/eco_planted/copy/planted.csv):

===================  ==================  =====================================
Cell in the design   planted as          instances
===================  ==================  =====================================
AO33x2, LVT          AO333x2, LVT        4 (g_lane[0].u_lane.cell_18105,
                                         cell_18150, cell_18230, cell_18347)
OA33x2, LVT          OA333x2, LVT        2 (g_lane[0].u_lane.cell_8208,
                                         g_lane[1].u_lane.cell_8113)
BUFx2, LVT           HB1xp67, SLVT       4 (_111593_, place17027, place17033,
                                         place17034)
BUFx2, RVT           HB2xp67, SLVT       3 (hold24069, hold24070, hold24084)
INVx1, LVT           INVxp33, SLVT       3 (cell_16, cell_17,
                                         g_lane[0].u_lane.cell_0)
===================  ==================  =====================================

The C inputs of each AO333 and OA333 take the A inputs' nets, so each keeps
its AO33 or OA33 function. ``make eco-planted`` then ran the ECO's edit stage
(flow/eco.tcl, the kit's raised capacitance) on the copy, the final stage's
scripts for its DEF and netlist, and scripts/eco_check.py against the
copy's DEF (build/rse/eco_planted/edit/eco_summary.txt and
eco_check.log):

* Banned instances before: HB1xp67_SL 4, INVxp33_SL 3, AO333x2_L 4,
  OA333x2_L 2, HB2xp67_SL 3; after: none.
* 34 instances changed: 10 resized (the buffers to BUFx2 and the
  inverters to INVx1, LVT), 6 removed and 18 added (each AO333 split into
  AO33x2, AND3x1 and OR2x2, each OA333 into OA33x2, OR3x1 and AND2x2, side
  by side and then legalized with every other cell locked). First rows of
  the report::

    kind,cause,instance,old_master,new_master,old_x_um,old_y_um,old_orient,new_x_um,new_y_um,new_orient
    resized,banned cell,_111593_,HB1xp67_ASAP7_75t_SL,BUFx2_ASAP7_75t_L,349.650,122.580,R0,349.650,122.580,R0
    removed,banned cell,g_lane\[0\].u_lane.cell_18105,AO333x2_ASAP7_75t_L,,164.808,107.730,MX,,,
    added,banned cell,g_lane\[0\].u_lane.cell_18105_split_ab,,AO33x2_ASAP7_75t_L,,,,164.808,107.730,MX
    added,banned cell,g_lane\[0\].u_lane.cell_18105_split_c,,AND3x1_ASAP7_75t_L,,,,165.402,108.000,R0
    added,banned cell,g_lane\[0\].u_lane.cell_18105_split_y,,OR2x2_ASAP7_75t_L,,,,165.672,107.730,MX

* The route: 74 changed nets and 132 nets crossing changed cells, 139,689
  nets held; the router's passes left 248, 18, 7, 4, 4 and 0 markers. The
  edit stage took 14 min 20 s at a peak of 30.7 GB.
* Timing on the raised capacitance (the stage's own readings): the copy
  as planted, setup -52.8 ps at SS (the planted cells are slow), hold
  +2.1 ps at FF, 5 slew violations; after the replacement, before
  legalizing, -2.5 ps; routed again, -12.0 ps setup, +2.2 ps hold, 5 slew
  violations. The copy then had no swap stage, which repairs these in the
  ECO's flow.
* eco_check: 139,732 instances, none of a banned cell; 10 macros where the
  copy has them; 34 instances changed between the copy's DEF and the
  result's, the same 34 in the report: ``eco_check: PASS``.

The hold buffers hold24069, hold24070 and hold24084 were RVT before they
were planted, and came back as LVT: the replacement of a banned buffer
takes the flow's first flavour, and the swap stage would then slow a short
hold path again.

Not run on the copy: the cleanup route (so the corner spacing between the
routed and held nets, which the router does not check, run r10, is not
known), the swap stage, the whole-block extraction and sign-off, and any
equivalence check of the result against the copy. The split table of
flow/eco.tcl is held to the kit's Liberty functions by a check of its own
(scripts/check_eco_split.py, ``make check-eco-split``, in ``make ci``): each
of AO333x1, AO333x2, AOI333xp33, OA333x1, OA333x2 and OAI333xp33 equals its
split on all 512 input values, and a copy of the table with the AOI333
join changed from NOR2 to OR2 fails on all 512. That check models the
wiring as flow/eco.tcl codes it (A1 to B3 on the two-group cell, C1 to C3
on the three-input cell's A to C, their outputs on the join's A and B); it
reads the table, not the wiring code.
