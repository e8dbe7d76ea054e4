===================================================
r06: clock trunks at default width, routed to GDS
===================================================

Run r06 takes the frozen RTL (commit 8a50bd4, LANES = 4) from the clock tree
of run r05 (same build folder, stages before global route unchanged) through
global route, detailed route, the final stage and the whole sign-off run,
with the flow of commit fbeacfe: ``FLOW_THREADS=8 make droute``, then ``make
final``, ``make own-checks checks-final`` and the sign-off run. The later
commit that carries this record changes only a comment in
flow/detail_route.tcl.

Why the router did not converge
===============================

The detail route stage first ran as in r05 at 14 threads (commit bbf4660),
with the marker report after each pass. Iterations 0 and 1 gave exactly
r05's counts (65,468 and 17,408), so the thread count does not change the
result. scripts/marker_summary.py sorted the 17,408 markers after iteration 1
by the nets they touch: the 1,377 clock trunk nets (the nets that the global
route stage puts on its own rule), the other clock nets, the supply nets and
the rest::

    kind                          trunk       clock      supply      signal
    Lef58EolKeepOut                 132          18          99        2766
    Lef58SpacingEndOfLine             3           4          24         624
    Metal Spacing                  1318          24        1069         324
    NS Metal                         14           0           0           0
    Recheck                           0           0           0        1067
    Rect Only                      9105           0           0           0
    Short                            54           5         202         284

Every Rect Only marker (9,105 of them, on M2 to M6) was on a clock trunk. The
trunks had a rule of double width and double spacing. A wire of double width
is not among the widths that the technology LEF allows on M4 to M7, and where
it meets a cell pin, a port pin or a single-width via on M2 to M5 the outline
of the net is not a rectangle, which those layers forbid. The router cannot
clear such a marker without breaking the rule it was given, and in r05 the
Rect Only markers on M2, M4 and M5 were 2,719 of the 2,999 left after
iteration 6. Most of the other trunk markers are Metal Spacing (1,318). The
LEF asks 72 nm beside wires wider than 25 nm on M4 and M5, which the double
rule's 48 nm does not give. That was read from the LEF, not checked marker by
marker.

That run was stopped in iteration 2 (commit bbf4660 built no database). The
trunks now keep the default width with double spacing (flow/global_route.tcl),
and the router stops after pass 6, so that the stage ends within a working
session.

Global route
============

Global route and its repair rounds reran on the clock tree of r05 (12
minutes)::

    Total          7795218       1918608           24.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1351274 um
    worst slack max -181.2
    worst slack min -20.3
    tns max -28137.1

and after repair::

    worst slack max 0.0
    worst slack min 8.8
    tns max 0.0
    Design area 33257 um^2 56% utilization.

There is no overflow. The congestion map from the guides is the same picture
as r04's (equal SHA-256 sums), busiest tile 89%.

Detailed route
==============

The stage placed 197,015 fillers and decaps, which gives the router 343,800
components and 139,795 nets, with 1,382,388 guides. Pin access took 3 minutes
15 seconds at 14 threads. The passes, from the router's DRT-0199 and DRT-0267
lines:

=====  ===========  ============  =================
Pass   Violations   Elapsed       r05, same pass
=====  ===========  ============  =================
0      48,786       30 min 45 s   65,468
1      6,396        45 min 30 s   17,408
2      4,417        31 min 42 s   14,587
3      213          15 min 49 s   6,531
4      16           2 min 8 s     4,446
5      1            17 s          3,567
6      1            16 s          2,999
=====  ===========  ============  =================

The router ended after pass 6 (``-droute_end_iter 6`` runs passes 0 to 6),
2 hours 7 minutes into detailed routing (27 hours 36 minutes of CPU), with
its memory at 43 to 47.8 GB as before. One marker is left::

    violation type: Metal Spacing
    	srcs: net:VDD net:clock_delay_net_946
    	bbox = (218.5740, 95.2930) - (218.6070, 95.3270) on Layer M3

A clock delay buffer's net passes 33 nm from a supply via stack on M3. It
stands in the sign-off routing check below.

The flow's own timing on its extraction, after the router, reads::

    worst slack max 103.3
    worst slack min -63.3
    tns max 0.0

Hold is missed at FF. The clock report below shows why: the clock tree was
balanced on placement parasitics, and on the routed wires its spread grows.

Clock tree on the routed database
=================================

scripts/clock_report.tcl on the final database (extracted parasitics)::

    clock     corner   regs     min    mean     max   skew  ports port_skew port_offset
    core_clk  SS      20906   463.9   492.0   520.8   56.9   1910      32.4        27.2
    core_clk  FF      20906   266.5   287.4   311.1   44.6   1910      23.8        20.3
    reg_clk   SS         85    68.4    70.1    71.4    3.0     80       3.0         1.7
    reg_clk   FF         85    34.9    35.7    36.5    1.6     80       1.6         0.8

On placement parasitics the same tree gave 25.5 ps at SS and 26.6 ps at FF
(r05). The skew budget of 30 ps is now missed at both corners, by 27 ps at
SS. The RAM leads are 47.6 to 64.2 ps at FF (75.0 to 118.3 ps at SS), so all
ten RAMs keep the 45 ps lead.

.. image:: r06_routed.png

The routed block, drawn from the GDS by scripts/routed_picture.py: signal
metal M2 to M7 and the macro outlines from the DEF.

Final stage and own checks
==========================

``make final`` wrote the database, DEF, netlist (139,685 instances without
fill and taps), GDS and the picture above in a few minutes. On the final
netlist and database:

* scripts/scan_shift.sh traced all 16 chains (15 of 1,393 or 1,394 flops on
  core_clk, one of 85 on reg_clk, 20,991 scan flops) and shifted them::

      SCAN PASS: 16 chains, 1554 shifts

* scripts/four_state.sh: 20,552 output checks, 0 unknown, FOUR-STATE PASS;
  scripts/targets.sh: TARGETS PASS;
* scripts/utilization.tcl: 56.14% (56.49% with taps); scripts/slvt_share.tcl:
  SLVT 0 of 343,790 cells.

Sign-off
========

``signoff run signoff/rse.toml --record -j 12`` on the final database, GDS
and netlist, both modes at SS, TT and FF with extracted parasitics, took
29 minutes::

    PASS  lvs          7 of 7 items passed, 491 s
    PASS  parasitics   3 of 3 items passed, 502 s
    FAIL  electrical   8 of 13 items passed, 502 s
            fail slew/func/SS: 40 pins over; worst g_lane[2].u_lane.cell_11541/B 0.3586 ns (at most 0.32), g_lane[2].u_lane.cell_11686/B 0.343 ns (at most 0.32)
            fail slew/func/FF: 14 pins over; worst g_lane[3].u_lane.cell_7897/A1 0.329 ns (at most 0.32), g_lane[3].u_lane.cell_7938/C 0.329 ns (at most 0.32)
            fail port_buffers: 14 ports meet logic with no buffer or pad between: axi_rvalid, cmd_data[176], cmd_data[182], cmd_data[183], cmd_data[190] and 9 more
    FAIL  slack        35 of 36 items passed, 504 s
            fail setup/func/SS: -0.022177 ns (at least 0), g_lane[1].u_lane.rec_valid$_SDFF_PN0_/QN to u_merge.rec_tdata[164]$_DFFE_PP_/D; 42 of 43371 endpoints miss, by 0.1555 ns in all
    PASS  power        4 of 4 items passed, 556 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  rtl          7 of 7 items passed, 1461 s
    PASS  routing      6 of 6 items passed, 1486 s
    PASS  clocks       16 of 16 items passed, 1758 s
    SIGNOFF FAIL rse (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The slew items of shift mode fail on the same pins as func.) Every other
check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals. The
run wrote its figures to runs/signoff.csv. The failing items stand in
signoff/pending with their figures and causes. With those rows, a run
restricted to the two checks (``--only slack,electrical``) gave::

    OPEN  electrical   8 of 13 items passed, 451 s
    OPEN  slack        35 of 36 items passed, 453 s

The whole run was then repeated with the rows in place (``--record -j 8``,
34 minutes, beside a CI run) and gave the same figures and::

    SIGNOFF OPEN rse (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===================================
Figure                      r06, sign-off
==========================  ===================================
setup slack, func           -22.2 ps SS (42 endpoints), +141.4 TT, +208.4 FF
hold slack, both modes      +4.1 ps SS, +5.3 TT, +1.6 FF
shift mode setup            +5,829.8 ps at SS
port skew, core_clk         27.2 ps SS, 23.7 TT, 22.0 FF (limit 55.6)
clock slew                  20.8 ps at TT (limit 60)
router markers (fresh)      0, no open, no short
DRC deck                    0 violations
IR drop                     1.39% VDD, 1.33% VSS (9.7 mV, limit 3%)
power on the workload       104.2 mW at TT (macros 50.5, clock 22.3)
cell area                   19,006 um2 (139,675 cells), utilization 56.5%
wire length                 1,103,391 um, 1,510,190 vias
==========================  ===================================

The router's one marker (M3 spacing to VDD) is not among sign-off's routing
markers, and the DRC deck finds nothing at that place. That was read from
the two reports, not explained further.

The flow's own timing after the router (+103.3 ps setup, -63.3 ps hold)
disagrees with sign-off's (-22.2 and +1.6 ps). The flow extracts once, for
one process corner, and reports both corners from that in one session. Why
its figures differ this much was not looked into, and they are not used.

Review findings covered by this run:

* B3: hold at FF on the 1,380 RAM input pins is at least +32.9 ps (sep2's
  we_in), +109.2 ps at SS, from sign-off's timing tables.
* B4: the node-install paths from the fill unit into the cache's beat
  registers have +314.9 ps of setup slack at SS at worst.

What is open
============

* Setup at SS misses by 22.2 ps on 42 lane-to-merge endpoints, and 40 pins
  break the slew limit at SS (14 at FF). Both were met or repaired on
  global-route parasitics, and both need a repair pass on the routed
  database, as a scripted ECO stage.
* Fourteen input ports drive logic without a buffer. Input buffers belong in
  the flow before placement, which reruns every stage after it.
* The core_clk skew on extracted parasitics is 56.9 ps at SS and 44.6 ps at
  FF, against the budget of 30 ps, so ``make clock-report`` on the final
  database fails. Sign-off's port skew check passes with 27.2 ps.
