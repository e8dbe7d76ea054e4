==========================================================================
r13: a clock balance on the routed wires, tried and left out; a swap-only ECO
==========================================================================

Run r13 builds the frozen RTL (8a50bd4) from an empty build folder. The
stages from synthesis to detailed route have the same inputs as in run r12
(their content sums are unchanged since commit 7c16ffb); they ran first, on
commit 2f9cda4, while the swap stage was being changed. The swap stage then
ran five times on the same routed database, on the commits named below.
Every stage ran under ``/usr/bin/time -v`` (the Makefile's OPENROAD and
YOSYS variables given on the command line), at the flow's 12 threads and the
router's 14.

Stages up to detailed route
===========================

The global route database of r13 is byte for byte that of r12, and so is the
detailed route database (``cmp``): the flow repeats exactly at a fixed thread
count. The router's passes left the same 49,856, 6,806, 4,934, 102, 5, 2 and
2 markers.

==============  ==========  ==========  =============  ============
Stage           wall time   peak RSS    setup SS (ps)  hold FF (ps)
==============  ==========  ==========  =============  ============
synthesis       1 min 9 s   0.4 GiB     n/a            n/a
floorplan       1 min 41 s  2.6 GiB     n/a            n/a
scan            13 s        0.9 GiB     n/a            n/a
global place    6 min 9 s   1.9 GiB     n/a            n/a
placement       1 min 59 s  1.9 GiB     +29.6          +10.9
clock tree      11 min 24s  3.0 GiB     -5.6           +7.9
global route    18 min 5 s  4.1 GiB     +30.6          +10.0
detailed route  2 h 20 min  46.7 GiB    n/a            n/a
extraction      1 min 12 s  1.3 GiB     n/a            n/a
swap (try 3)    9 min 30 s  7.1 GiB     +20.4          see below
final, netlist  32 s        1.4 GiB     n/a            n/a
==============  ==========  ==========  =============  ============

The tree and global route took one to two minutes longer than in r12 because
scratch analyses of r12's databases ran beside them. The router's own count
peaked at 47,789 MB; its resident set at 46.7 GiB (48,936,144 kB), with part
of the rest in the swap file.

Where the skew came from
========================

Scratch runs on r12's final database (not committed) compared each
register's clock arrival on the flow's estimates with the extraction:

* On placement parasitics (the tree stage's view) the core_clk registers
  spread over 25.9 ps at SS; extracted, over 61.6 ps. The difference between
  the two per register had a standard deviation of 10.3 ps and a range of
  50 ps. No single wire resistance and capacitance for the clock estimate
  narrowed it: four settings (M4's values, and 0.03, 0.04 and 0.0193
  kOhm/um at 0.19 to 0.22 fF/um) left a standard deviation of 7.0 to 9.3 ps
  and a range of 50 to 62 ps.
* Traced through the tree, most of the difference lies in the stage that
  drives the seven clock gates (standard deviation 8.4 ps there): the gates
  of lanes 1 to 3 and of the descent hang on one level-1 buffer by wires of
  33 to 92 um, routed on M4 and M5 in steps, whose delays the estimate
  misses by different amounts. Grouped by clock gate, the extracted means
  were 458.6 ps (descent) to 489.5 ps (lane 2) at SS.
* On global-route parasitics the difference had a standard deviation of
  3.2 ps and a range of 24 ps, so a rebalance at global route would come
  nearer. A simulation of padding at the leaves on those estimates with
  BUFx2 delay steps (about 21 ps at SS) left 34 to 47 ps on the extraction,
  because a step is as wide as the budget.

The fix: balance on the extracted wires
=======================================

Every clock buffer and clock gate of the kit has the same layout in LVT, RVT
and SLVT, so a tree cell can change flavour on the routed database without a
new wire. flow/clock_balance.tcl does this at the start of the swap stage:
each pass reads every register's arrival and each tree cell's delay at SS
and FF on the extracted wires, walks the tree from the root, and gives each
cell the flavour that brings the arrivals below it nearest the middle of all
arrivals. No swap may take a hold path within 40 ps of its limit under a
floor (a port's end moving with the mean arrival, from which the budgets
count), nor a RAM's lead at FF under 48 ps; tree cells that also clock a RAM
keep their flavour.

Three tries of the swap stage ran on r13's routed database (flow extraction,
figures from the stage logs):

====================  ==============  ===========  =========
Swap stage            balance's own   setup at     hold at
                      skew SS / FF    the end      the end
====================  ==============  ===========  =========
r12's, no balance     61.6 / 55.0     +12.9        +3.6
try 1, fc16e87        22.5 / 40.9     +20.2        -0.7
try 2, fc865f7        22.2 / 40.8     +13.5        +0.5
try 3, 54ffa18        22.4 / 40.9     +20.4        -0.3
====================  ==============  ===========  =========

Try 1 held every hold path within 40 ps 3 ps above its limit, with a port's
end fixed; try 2 moved a port's end with the mean arrival, from which the
port budgets count; try 3 raised the floor to 6 ps. The setup and hold
figures are the swap stage's own, at its end.

A first scratch trial with no hold limit reached 27.0 / 32.3 ps, but left
scan paths at -39 ps of hold at SS. With the limit, SS balances and FF does
not: a flavour moves a cell's delay at SS and at FF in nearly the same
proportion (RVT 1.29 and 1.23 of LVT, SLVT 0.82 and 0.87), while the spread
that is left at FF comes from wire delay, which is the same at both corners.
The earliest registers at both corners (u_descent.resp_leaf) stay where they
are, held by the hold of their input ports.

The clock report (scripts/clock_report.tcl, which extracts the final
database afresh) reads more than the balance's own timing did:

==========  ======================  =========================  ============
Corner      skew, r12 (port regs)   skew, r13 try 3 (port      least RAM
                                    regs)                      lead at FF
==========  ======================  =========================  ============
SS          61.6 (31.4)             30.3 (25.7)                n/a
FF          55.0 (31.1)             40.9 (29.8)                48.9 ps
==========  ======================  =========================  ============

Sign-off of try 3 (commit 54ffa18, ``make signoff-frozen``, build/signoff/rse)
ended ``SIGNOFF FAIL``: 26 checks passed, and slack failed on one endpoint,
hold at SS in both modes, -1.3 ps from scan_in[11] to u_descent.hit's SI
pin, where the swap stage had read +1.3 ps. Setup was +20.4 ps at SS (r12:
+11.9), power 104.4 mW, and routing, DRC, LVS, IR drop, clocks, gate-level
simulation and the rest passed. scan_in[11]'s path is its port buffer (already
RVT, so the hold round has nothing left to slow) into a descent register
that the balance had made about 20 ps later.

Why the balance misjudged it: a new OpenROAD session on try 3's swap
database, reading the same SPEF, reads core_clk at 452.6 to 482.9 ps at SS,
as the clock report does, where the balance's last pass in its own session
had read 455.0 to 477.3 ps. So after flavour swaps the timer's arrivals in
the session that made them differ from a new session's by up to 8 ps. A
fourth try read the SPEF again before every timing of the balance and the
swap rounds; its balance passes read the same figures as try 3's (455.0 to
478.3 ps at pass 4), so parasitics dropped at swapped cells are not the
cause. The cause was not found, and try 4 was stopped.

The swap stage therefore leaves the balance out unless SWAP_CLOCK_BALANCE=1
(commit 6586c08), and the tree stays as the tree stage built it, as in
r12. The skew target stays open at r12's figures; the balance's best
figures are those of try 3.

Sign-off of the flow as committed
=================================

With the balance left out (commit 6586c08), the swap stage ran a fifth time
on r13's routed database and did what r12's did: 22 cells to SLVT for setup,
one slew driver, 12 cells one flavour slower for hold, 35 cells changed in
all, ending at +12.9 ps of setup and +3.6 ps of hold on the flow's timing.
The whole sign-off of that final database (``signoff run signoff/rse.toml
-j 13 --record``, build/signoff/rse, about 29 minutes) ended
``SIGNOFF PASS rse: 27 passed``, with hold at +5.1 ps at SS, +9.0 ps at TT and +3.6 ps at
FF in both modes, as in r12; setup +11.9 ps at SS, power 104.1 mW, routing, DRC, LVS, IR drop, clocks and gate-level simulation passed. runs/signoff.csv holds the figures
that this run recorded. The clock report on that database reads 61.6 ps at
SS and 55.0 ps at FF (port registers 31.4 and 31.1 ps) and fails, as in r12;
scan shift through the 16 chains of its netlist, utilization and SLVT share
pass (utilization 56.63%, SLVT 772 of 139,710 logic cells, 0.55%).

The kit-update ECO, tried on try 3's database
=============================================

``make eco-views`` ran on try 3's final database (commit dd5471f and
later; the edit and swap stages at 6 threads beside the sign-off run):

* The banned list has 29 cells (scripts/banned_cells.py on the installed
  Liberty: the AO333, AOI333, OA333 and OAI333 families and the smallest
  SLVT buffers and inverters), 23 of them in the loaded Liberty. The
  database holds no banned instance, so the edit stage changed nothing and
  routed no net, and the cleanup stage took the database over unchanged.
* Extracted with the raised capacitance, the database read +1.5 ps of setup
  at SS, +3.4 ps of hold at FF and 5 slew violations.
* The ECO's swap stage (flow/vt_swap.tcl, clock balance off) moved 506 cells
  to SLVT for setup and one slew driver to SLVT, and left no slew violation.
  Setup stayed at +1.4 ps: 19 endpoints under the 20 ps margin have no cell
  left to swap on their worst path. ECO report: 507 instances, all resized.
* The views of the ECO database were being built when the frozen design's
  swap stage was run again, and were stopped; no ECO sign-off ran.

Each stage changed no wire: the ECO of this flow, with no banned instance,
is a change of threshold flavours only.
