=====================================================
Run r14: the kit-update ECO, its views and sign-off
=====================================================

Run r14 takes run r13's routed database (build folder of r13; the stages up
to detailed route are byte for byte r12's) and runs again every stage after
detailed routing, from a working tree that was then committed unchanged as
a27270e (the sign-off on a38eab5, which adds the committed views): the swap
stage and the final stage of the frozen design, then the kit-update ECO (kit, edit, cleanup,
swap, final, GDS), its views, and ``make signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record``, which runs the frozen design's and the ECO's own
checks and sign-off side by side with seven cores each.

The port reference after swaps
==============================

Run r13 found that after the clock balance's swaps the flow's timing and a
new session's disagreed, and blamed the timer's arrivals. Two probes on
r13's final database, each against a new session on the database that it
wrote, with the same SPEF, found the clock arrivals equal:

* 1,380 tree cells swapped at once (every third tree cell two or more
  levels below the root): the
  arrivals at all 20,906 core_clk registers equal to 0.01 ps at SS and FF,
  before and after ``sta::delays_invalid`` and a second read of the SPEF;
* tree cells swapped in four rounds and the last round undone, with the
  constraints and the SPEF read again after each: equal to 0.00 ps, and
  setup equal (-22.41 ps in both).

What did differ was slack on port paths. After the first batch the session
read setup +12.24 ps and a new session +6.57 ps, and after the session read
the constraints again it read +6.57 ps too (hold -27.64 ps before, -19.50 ps
after and in the new session). The port budgets count from the register
whose clock arrival is nearest the mean (at_mean_arrival in the SDC), and
that register is picked when the SDC is read: after swaps in the tree the
session kept counting from the old register, which no longer sat at the
mean. The swap stage already read the constraints again after the balance,
but the balance's own passes and each swap and hold round did not. Since
commit a27270e, balance_refresh and swap_refresh read the constraints and
the SPEF again before each timing.

Without the balance this changes nothing that the stage does: on r13's
routed database the swap stage made the same 35 changes as in r12 and r13
(22 cells to SLVT for setup, one slew driver, 12 cells one flavour slower
for hold) and ended at +12.9 ps of setup and +3.6 ps of hold on its timing.

The clock balance tried again
=============================

A trial copy of the build (not the flow of record) ran the swap stage on
r13's routed database with SWAP_CLOCK_BALANCE=1 and the fix:

==============================  =================  ===================
Figure                          r13 try 3          r14 trial
==============================  =================  ===================
balance's own last reading, SS  455.0 to 477.3 ps  455.0 to 477.3 ps
balance's own, FF skew          40.9 ps            40.9 ps
clock report, SS skew           30.3 ps            27.0 ps
clock report, FF skew           40.9 ps            40.9 ps
port registers, SS / FF         25.7 / 29.8 ps     27.0 / 29.8 ps
tree cells swapped, kept        not recorded       2,455
setup at the stage's end        +20.4 ps           +19.0 ps
hold at the stage's end         -0.3 ps            +1.65 ps
==============================  =================  ===================

The stage's final reading now equals a new session's (+18.99 ps and
+1.65 ps in a new session on the stage's database). Its hold is still under
the stage's 3 ps floor: scan_in[11]'s port buffer is already slowed to RVT
and no further swap is left. A partial sign-off of the trial's final
database (``signoff run signoff/rse.toml --only slack,clocks,electrical``,
after the run of record) passed all three groups: setup +19.0 ps at SS,
hold +0.5 ps at SS on scan_in[11] to u_descent.hit's SI pin (r13's try 3:
-1.3 ps), clock and electrical checks clean. That is no whole sign-off, and
0.5 ps of hold leaves no margin, so the balance stays out of the flow of
record for now.

A third probe ran the balance alone on r13's routed database (flow/clock_balance.tcl's
procedures in a scratch session), wrote the
database and read it in a new session with the same SPEF: the balance's own
last reading (455.0 to 477.2 ps at SS, 272.9 to 313.8 ps at FF), the
reading after ``sta::delays_invalid``, the reading after the constraints and
SPEF were read again, and the new session's all agree to 0.00 ps at every
register. So the balance times its own database correctly. On the trial's
final database, though, a new session reads 452.7 to 479.7 ps at SS, with or
without the stage's 109 later swaps (setup, slew and hold, undone by hand
from swaps.rpt), where the trial's balance had read 455.0 to 477.3 ps. The
two balance runs did not swap the same cells (pass 1: 1,498 and 1,469
cells), so their end states differ, and the trial's gap of about 2.3 ps at
both ends is not explained. The balance therefore stays out of the flow,
and the skew target stays open with the flow's figures (61.6 ps at SS,
55.0 ps at FF). At FF the balance cannot close it in any case (40.9 ps): a
flavour scales a cell's delay alike at both corners, while the spread left
at FF is wire delay.

The kit-update ECO
==================

``make kit`` wrote the banned list from the installed Liberty (29 cells: the
AO333, AOI333, OA333 and OAI333 families in all four flavours of the
installed Liberty, 24 cells; HB1xp67 to HB4xp67 and INVxp33 in SLVT as the
smallest-drive buffers and inverter) and the raised-capacitance rules (3,050 rule
capacitances scaled, M1 to M3 by 1.10 and M4 to M7 by 1.06, and the flow's 9
layer values; nothing else differs from the kit).

The frozen design holds no banned instance, as in r07, so the edit stage
replaced nothing and routed nothing (``Banned instances before: none``,
``Nets whose pins changed or moved, routed again: 0``), and the cleanup
stage passed the database on. The replacement of banned cells by equal logic
was last exercised in r07, on a copy with 16 planted banned instances, by
the ECO script of that time, and not routed; the present script's
replacement and routing path has not run on this design, since nothing
calls it.

The swap stage then timed the routed database on the raised capacitance and
changed flavours only, so no wire moved:

=========================  ======================  ======================  =====================
Figure (flow's timing)     frozen final, kit       frozen final, raised    ECO after its swaps
                           rules                   capacitance
=========================  ======================  ======================  =====================
setup, SS                  +12.9 ps                -2.4 ps (tns -4.1)      +5.1 ps (tns 0)
hold, worst corner         +3.6 ps                 +2.1 ps                 +3.0 ps
slew violations            0                       5                       0
=========================  ======================  ======================  =====================

Round 1 moved 520 cells on the 146 endpoints under the 20 ps margin to
SLVT; round 2 found 9 endpoints still under it with every cell on their
worst paths already SLVT, clock cells and registers excepted. One slew
driver (place20611, BUFx5) moved to SLVT and 4 cells one flavour slower for
hold. The ECO report (build/rse/eco_swap/eco_report.csv) lists 525 changed
instances, all resized in place:

::

    Instances changed: 525
      resized (repair (setup)): 520
      resized (repair (hold)): 4
      resized (repair (slew)): 1

    kind,cause,instance,old_master,new_master,old_x_um,old_y_um,old_orient,new_x_um,new_y_um,new_orient
    resized,repair (setup),g_lane\[0\].u_lane.cell_18786,AO21x1_ASAP7_75t_L,AO21x1_ASAP7_75t_SL,179.010,3.510,MX,179.010,3.510,MX
    resized,repair (setup),g_lane\[0\].u_lane.cell_18788,OA21x2_ASAP7_75t_L,OA21x2_ASAP7_75t_SL,177.822,3.780,R0,177.822,3.780,R0
    resized,repair (setup),g_lane\[0\].u_lane.cell_18790,AO221x1_ASAP7_75t_L,AO221x1_ASAP7_75t_SL,179.334,3.780,R0,179.334,3.780,R0
    resized,repair (setup),g_lane\[0\].u_lane.cell_18791,OAI21x1_ASAP7_75t_L,OAI21x1_ASAP7_75t_SL,179.334,3.510,MX,179.334,3.510,MX

``make eco-check`` (scripts/eco_check.py) found 525 instances changed
between the frozen and the ECO's DEF and 525 in the report, no banned cell
in the ECO's netlist, and the ten macros where they were, and passed. It
then ran on a copy of the report without its first row and failed, as it
must (``FAIL g_lane[0].u_lane.cell_18786 resized, reported as nothing``);
the target now makes that second run every time and fails if the check
passes it.

Times and memory (one make, the r13 run's droute database as input; the
trial ran beside it until the ECO's swap stage):

======================================  ============  ===========
Stage                                   Wall time     Peak memory
======================================  ============  ===========
swap (extraction and swap rounds)       20 min        19.7 GiB
final, netlist, GDS                     1 min
ECO edit (extraction, edit)             4.5 min
ECO cleanup                             12 s
ECO swap (extraction and swap rounds)   20 min        19.7 GiB
ECO final, netlist, GDS                 1 min
ECO views, three sessions side by side  6 min
whole make                              52 min        19.7 GiB
======================================  ============  ===========

The peak is the swap stages'. With the constraints and the SPEF read before
every round the swap session grows (r13's stage with the balance peaked at
7.1 GiB; r14's trial with the balance at 33.9 GiB); repeated reads of the
SPEF are the likely cause, not measured.

Views
=====

``make eco-views`` wrote the LEF abstract, the SPEF with the raised
capacitance, the Liberty models at SS, TT and FF (each in a session with
only its corner loaded, from the SDC without set_driving_cell) and the SDC
of each mode from the ECO's database, and ``make check-views`` ended ``VIEWS
PASS: 0 failures``: 1,224 pins (777 north, 331 south, 114 west), core_clk
insertion 323.7 to 503.7 ps at SS and 207.7 to 327.0 ps at FF. ``make
eco-views-commit`` copied the LEF and the three models to views/ (commit
a38eab5), and the ECO's sign-off holds them equal to the built ones.

The routed picture of the ECO's GDS (scripts/routed_picture.py) is byte for
byte runs/r12_routed.png, since the ECO moved no wire.

Sign-off
========

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` on commit a38eab5
(the stages up to date, so it ran the checks only) took 45 min 14 s, with
17.8 GiB at its peak, and ended with a failure from the two clock reports.
Both sign-off runs, with seven cores each, passed:

* ``SIGNOFF PASS rse: 28 passed`` (build/signoff/rse), the frozen design;
* ``SIGNOFF PASS rse_eco: 30 passed`` (build/signoff/rse_eco), the ECO,
  extracted with the raised rules at every corner; its frozen check found
  outline, pins, pin order, ports and clock tree unchanged (0 cells added,
  removed or moved, 525 resized, no net rerouted), and its rebuilt check
  found the LEF and the three models under views/ equal to the built ones.

==========================  ===================  ===================
Sign-off figure             frozen (rse)         ECO (rse_eco)
==========================  ===================  ===================
setup, SS / TT / FF (func)  +11.9 / +129.9 /     +5.1 / +143.9 /
                            +183.9 ps            +193.3 ps
setup, shift, SS            +5.82 ns             +5.82 ns
hold, SS / TT / FF          +5.1 / +9.0 / +3.6   +10.4 / +8.2 / +3.0
                            ps                   ps
worst setup path, SS        rec_tready to        u_merge.lane_ready[0]
                            u_merge.beat_data    to g_lane[0].u_lane.
                            [429]                previous_word[127]
worst hold path, FF         u_merge.beat_data    u_fill.beat_data[74]
                            [752] to lane 3's    to lane 2's
                            queue_data[315]/SI   previous_word[88]/SI
slew, worst at SS           306.1 ps (320)       316.3 ps (320)
capacitance, worst          17.5 fF (23.04)      18.7 fF (23.04)
IR drop VDD / VSS           1.39% / 1.33%        1.39% / 1.33%
power at TT, workload       104.1 mW             104.7 mW
port skew, core_clk, SS     25.7 ps (55.6)       27.1 ps (55.6)
==========================  ===================  ===================

The raised capacitance alone cost the frozen database 15.3 ps of setup on
the flow's timing (+12.9 to -2.4 ps); the ECO's swaps won 7.5 ps back, and
sign-off read the ECO's setup at +5.1 ps, as the flow did. runs/signoff.csv
holds both runs' recorded figures.

The project's own checks on the two databases: scan shift through all 16
chains of each netlist (SCAN PASS; in make signoff the two simulations
shared one folder and ran at the same time, so the Makefile now gives the
ECO's its own, SCAN_OUT, and both were run again apart afterwards),
four-state run and target checks (PASS), utilization 56.63% on both, SLVT
772 cells (0.55%) frozen and 1,293 (0.93%) ECO, eco-check as above, and the
clock report, which fails on both:

==========  ========================  ========================
Corner      frozen: skew (port regs)  ECO: skew (port regs)
==========  ========================  ========================
SS          61.6 (31.4) ps            65.0 (32.1) ps
FF          55.0 (31.1) ps            58.0 (32.6) ps
least RAM   50.1 ps                   50.4 ps
lead at FF
==========  ========================  ========================

The least lead is g_lane[1]'s RAM in both. The README had given 54.4 to
59.8 ps for r12; r14's report on the same routed wires reads 50.1 ps at
that RAM, and the README now gives r14's figures.

Not done
========

* The clock skew target (own pending row), as above.
* No ``make signoff`` from an empty build folder on one commit: the stages
  up to detailed route were r13's (about 3 hours with the router's
  2 h 20 min).
* The trial's balance had a partial sign-off only (slack, clocks,
  electrical: pass, hold +0.5 ps), and the cause of the balance's own
  in-session difference was not found.
* The replacement of banned cells did not run (none in the design).
