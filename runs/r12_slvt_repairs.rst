===================================================================
r12: SLVT in the repairs, and a swap stage that mends hold and slew
===================================================================

Run r12 builds the frozen RTL (8a50bd4) from a clean build folder on a new
machine of the same kind (15 cores, 47 GiB, a 24 GiB swap file made by
hand). The flow is that of r11 with two changes (commit ce14a7d):

* the repairs before routing may take SLVT for logic, as in r09, but never
  for a flop (`DFF*_ASAP7_75t_SL` is dont-use); synthesis still maps to LVT
  and RVT, and the swap stage after routing stays;
* the port buffer pass leaves core_clk and reg_clk alone (r11 had put a
  BUFx2 ahead of core_clk's tree); repair_design still buffers the root
  wire, as the last section says.

The detailed route stage then stopped at once on DPL-0050 (no fillers for
SLVTN): the placer fills beside each cell with fillers of its implant, and
fill still took LVT and RVT only. Commit 7c16ffb lets fill take every
flavour. That fix changed flow/settings.tcl, whose content every stage
checks, and make began to rebuild from synthesis before it was stopped.
The stages up to global route read nothing of the fill, so their databases
were marked current by hand (touch), and the floorplan database, which the
restart had deleted, was made again by the stage's own command. Every
figure below up to global route is from the first build, on commit ce14a7d.

Every stage ran under `/usr/bin/time -v` (the Makefile's OPENROAD and YOSYS
variables given on the command line), which gives the wall time and the
largest resident set of each stage. Placement, the tree and the repairs ran
at 12 threads.

Stages before routing
=====================

==============  ==========  ==========  =============  ============  ===========
Stage           wall time   peak RSS    setup SS (ps)  hold FF (ps)  area (um2)
==============  ==========  ==========  =============  ============  ===========
synthesis       1 min 5 s   0.4 GiB     n/a            n/a           n/a
floorplan       1 min 39 s  2.6 GiB     n/a            n/a           n/a
scan            13 s        0.9 GiB     n/a            n/a           n/a
global place    6 min 31 s  1.9 GiB     n/a            n/a           n/a
placement       1 min 51 s  1.9 GiB     +29.6          +10.9         32,045
clock tree      9 min 58 s  3.0 GiB     -5.6           +7.9          33,445
global route    16 min 29s  4.1 GiB     +30.6          +10.0         33,546
==============  ==========  ==========  =============  ============  ===========

The area is the flow's design area, the ten RAMs included. The stages up to
global route took 38 minutes in all, against 2 hours 56 minutes in r11.
Part of that is the machine (r11's synthesis and floorplan, which do not
depend on the change, took 3 min 16 s and 4 min 55 s), but most is in the
repairs: the tree took 10 minutes against 41, and global route 16 minutes
against 1 hour 46 minutes.

The global placement stage buffered 776 input and 16 output ports (r11: 777
and 16, one of them core_clk). Placement came out as r09's, whose flow also
had SLVT in its repairs (+29.6 / +10.9 ps, 32,045 um2).

The tree stage began its repair at -20.5 ps, after the delay-buffer
balance (seven passes on core_clk, 1,222 delay buffers), and ended at
-5.6 ps (tns -6.1 ps). Global route had no overflow (25.53% of the tracks,
1,396,585 um, 1,289 clock trunks on the double-spacing rule) and began its
repair at -55.1 ps of setup and -10.5 ps of hold (tns -10,213.6 ps). Slew
took 237 buffers in 137 nets. The setup repair went from -52.0 to +28.6 ps
over 1,390 endpoints in one round (596 cells resized, 537 of them to
another threshold, 26 buffers, 2 clones), and hold took 746 buffers. The
second round had 2 endpoints and 10 hold buffers left to mend. The stage
ends at +30.6 ps of setup and +10.0 ps of hold with no slew, capacitance or
fan-out violation.

Detailed route
==============

The stage placed 195,979 fillers and decaps, which gives the router
342,799 components and 139,946 nets. It ran alone on the machine at 14
threads. Pin access took 2 min 17 s.

=====  ===========  ============  ===========================
Pass   Markers      Elapsed       r06, same pass (alone)
=====  ===========  ============  ===========================
0      49,856       27 min 48 s   48,786 in 30 min 45 s
1      6,806        46 min 6 s    6,396 in 45 min 30 s
2      4,934        34 min 26 s
3      102          18 min 40 s
4      5            2 min 3 s
5      2            48 s
6      2            48 s
=====  ===========  ============  ===========================

The router's own count peaked at 47,854 MB, as in r06 and r11, and
`time` gave a largest resident set of 46.7 GiB; the swap file held up to
8 GiB during the second pass. The stage took 2 h 16 min 44 s. Two markers
are left, both metal spacing on M2 between VDD and clock_delay_net_470 at
(305.1, 108.8) um.

The swap stage
==============

The swap stage of commit 7c16ffb extracted the routed block in a session of
its own and read -7.0 ps of hold (at SS, scan_in[11] to u_descent.hit's
scan input), +11.3 ps of setup and four pins over the slew limit at SS (the
worst 335.9 ps at place21972/A). Its setup round moved 3 cells to SLVT and
reached +20.8 ps; it had no means to mend hold or slew.

Sign-off of that database (first sign-off run, stopped after the slack
group to make room for the next one) passed lock, size, design, placement,
bench, structure, coverage, grid, crossings, equivalence, LVS, parasitics,
macros, corners and power. Setup passed at every corner and mode. It
failed on:

* hold: -7.8 ps at SS (scan_in[11] to u_descent.hit), -3.0 ps at TT and
  -3.8 ps at FF (u_merge.beat_data[701] to lane 2's x3_key[100] scan input,
  three endpoints at FF), in both modes;
* pending rows under which nothing failed any more (setup at SS, slew at
  FF, port buffers).

The hold misses are scan paths between neighbouring flops of a chain, with
a hold buffer already in RVT. Worst hold went from +10.0 ps on the
global-route estimate to -7.0 ps on the extraction.

Commit fec93c0 gave the swap stage two more steps, both of which change a
cell's threshold only (all 212 cells of the kit have the same LEF abstract
in each flavour, apart from the name and the implant layer, compared by
script):

* the driver of each pin over the slew limit goes to SLVT;
* hold rounds at SS and FF move the cells of each path under 3 ps of hold,
  the launching register included, one flavour slower, and back out any
  such swap on a path whose setup then falls under 10 ps.

It also finds the cells of a path by pin: the old lookup by name missed
every instance whose name holds brackets (escaped in the database, not in
the timer), so the setup round had skipped most of the lane cells. On the
same routed database and the flow's extraction:

=========================  ============  ===========  ==========  ========
Swap stage                 setup SS      hold (min    slew pins   cells
                           (ps)          corner, ps)  over limit  changed
=========================  ============  ===========  ==========  ========
routed, extracted          +11.3         -7.0         4           0
setup round (7c16ffb)      +20.8         -7.0         4           3
setup round (fec93c0)      +20.8         -7.0         4           22
slew step                  +20.8         -7.0         0           23
hold round 1               +12.9         +3.6         0           35
=========================  ============  ===========  ==========  ========

The hold round moved 11 merge registers (beat_data and ev_error_tag) and
the scan_in[11] port buffer from LVT to RVT, which cost setup 7.9 ps on the
paths those registers start.

The swap stage of fec93c0 on the same routed database gave the figures of
the last row again, and the final stage wrote the GDS, DEF and netlist
from it:

==================  ==========  ==========
Stage               wall time   peak RSS
==================  ==========  ==========
extraction          1 min 54 s  1.3 GiB
swap                4 min 8 s   5.0 GiB
final, netlist      38 s        1.4 GiB
clock figures       3 min 41 s  4.0 GiB
==================  ==========  ==========

From a clean folder to GDS the build took 38 minutes before routing,
2 h 17 min of detailed route and 11 minutes after it, about 3 h 6 min in
all, and sign-off 37 minutes more.

Sign-off
========

`signoff run signoff/rse.toml -j 11 --record` on that final database, with
signoff/pending of commit f4bc9cb (the clock skew row only), took 37
minutes and ended::

    SIGNOFF PASS rse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===============================================
Item                        Sign-off figure (run r12)
==========================  ===============================================
setup, func                 +11.9 ps at SS (rec_tready to u_merge.beat_data),
                            +129.9 ps at TT, +183.9 ps at FF
setup, shift                +5,821.9 ps at SS
hold, both modes            +5.1 ps at SS (scan_in[11] to u_descent.hit),
                            +9.0 ps at TT, +3.6 ps at FF
output setup and hold       +298.2 ps and +24.7 ps (worst corners)
slew                        0 pins over 320 ps; worst 312.2 ps at FF
port skew, core_clk         25.7 ps at SS against 55.6 ps
routing                     0 opens, 0 shorts, 0 rule violations;
                            1,139,767 um of wire, 1,535,483 vias
DRC, LVS                    pass (LVS traces metal to pins; the kit has no
                            device deck)
IR drop                     1.39% VDD, 1.33% VSS (9.7 mV)
power on the workload       104.1 mW at TT (macros 50.5, clock 21.9)
coverage                    99.0% of lines, 98.6% of branches
mutants                     30 of 30, and 19 of 20 control mutants
==========================  ===============================================

The router's two spacing markers against VDD are not among the routing
check's violations (0 rule violations); that was read from the check's
figures, not traced further.

The project's own checks on the same final database and netlist:

* scan shift through all 16 chains (1,554 shifts): pass; the chain trace
  passes with the fix of commit 6229971 (before it, the trace stopped at a
  depth of 64 cells and failed all 12,571 flops behind the 64 buffers in
  series that repair_design put on scan_en);
* four-state run (20,552 checks, 0 unknown) and the target checks: pass;
* utilization 56.63% (56.98% with taps);
* SLVT 772 of 139,710 logic cells (0.55%), no SLVT flop at a RAM input;
* clock report: fails. core_clk's skew is 61.6 ps at SS and 55.0 ps at FF
  on the extracted wires (port registers 31.4 and 31.1 ps) against the
  plan's 30 ps; every RAM leads its registers by 54.4 to 59.8 ps at FF
  (at least 45 required). The tree was balanced on placement parasitics.

A clean clone of commit f4bc9cb passed `.ci/run` with an empty environment
in 23 min 33 s, beside the sign-off run.

Hand-off views and the kit update, tried
========================================

`make views` and `make check-views` on the final database built the LEF
abstract, Liberty at SS, TT and FF (each corner in a session of its own),
SPEF and the SDC of each mode, and the check ended ``VIEWS PASS: 0
failures``. At FF the model gives core_clk an insertion delay of 203.6 to
320.1 ps.

`make kit` wrote the banned list (29 cells, among them the AO333, AOI333,
OA333 and OAI333 families and HB1xp67 to HB4xp67 and INVxp33 in SLVT as the
smallest-drive buffers and inverters) and the raised-capacitance rules. The
ECO stage (flow/eco.tcl, the commands of the eco_edit recipe run by hand
into a scratch folder) was then run on r12's final database and stopped by
hand when its route began, since the router needs the whole machine for
about two hours:

================================  ==========  =========  ===========
r12 final database, raised        setup SS    hold FF    slew pins
capacitance, flow extraction      (ps)        (ps)       over limit
================================  ==========  =========  ===========
as signed off                     -2.4        +2.1       5
after the ECO repair, unrouted    +15.8       +6.0       0
================================  ==========  =========  ===========

The database holds no banned instance, so the ECO report lists only the
repair: 86 cells added and 74 resized (160 rows). The repaired figures
time the new nets without wires, and the changed nets (394, with 1,009
crossing nets) were not routed.

What this run does not close
============================

* The plan's clock skew budget is missed as above. It stands in
  signoff/pending as an own row, and `make signoff` still fails on its
  clock report step.
* Setup at SS is +11.9 ps, short of the 40 ps aimed at for the kit update;
  under the raised capacitance the same database reads -2.4 ps on the
  flow's extraction (above). The swap stage's setup floor of 10 ps and its
  hold rounds, which slowed 11 merge registers, set this figure.
* The run is not one `make signoff` from a clean folder on one commit: the
  stages up to global route come from commit ce14a7d, the route from
  7c16ffb, the swap and final stages from fec93c0.
* 64 buffers in series on scan_en (repair_design's slew buffering on a net
  of 20,991 loads) cost insertion delay in shift mode; shift timing passes
  (+5.8 ns), but the tree on that net is poor.
* The clock root has three wire buffers in SLVT ahead of the tree
  (wire24071 to wire24073), put there by repair_design on the long wire
  from the pin before the tree was built.
