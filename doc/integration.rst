=================
Integration notes
=================

These notes are for whoever places the range scan engine (block ``rse``) in
the chip. They describe the block after the kit-update ECO: the views that
it hands over, how to join its supplies and clocks, what its ports expect,
and the rules that the chip must keep. Figures are from run r18: the views
that ``make eco-views`` built from the ECO's database (build/rse/eco/rse.odb),
extracted with the kit update's raised wire capacitance, and the ECO's
sign-off run (the README names the commit). The ECO changed only threshold
flavours of cells in place, so outline, pins, supplies, layers, scan chains
and resets are those of the frozen design.

What is handed over
===================

=========================  ===========================  ===================
File                       Contents                     Made by, into
=========================  ===========================  ===================
rse.gds                    layout; the RAMs are empty   ``make eco``,
                           cells, as in the kit         build/rse/eco/
rse.def                    placed and routed block      ``make eco``
rse.v                      gate-level netlist, without  ``make eco``
                           fill and taps
rse.lef                    abstract: outline, pins,     ``make eco-views``,
                           obstructions                 build/rse/views_eco/;
                                                        committed in views/
rse_SS.lib, rse_TT.lib,    timing model of the          ``make eco-views``;
rse_FF.lib                 functional mode, one a       committed in views/
                           corner
rse.spef                   extracted parasitics with    ``make eco-views``
                           the raised capacitance, the
                           same for every corner
rse_func.sdc,              the constraints of each      ``make eco-views``
rse_shift.sdc              mode as the block was timed
=========================  ===========================  ===================

The corners are those of the kit's Liberty: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The kit's extraction rules hold one
model, so one rse.spef serves all three corners; it is extracted with the
raised rules that scripts/scale_rc.py writes (+10% capacitance on M1 to M3,
+6% on M4 to M7), the same rules that the ECO's sign-off extracts with at
every corner. Each timing model was written in an OpenROAD session that held only
its own corner's Liberty, because with several corners loaded every model
gets the slow corner's clock-to-output, which would hide hold misses at the
top.

Outline and pins
================

The die is 489.942 by 125.550 um. The abstract declares no symmetry, so
place the block as drawn (R0). All signal pins are on the die's edges, each
0.024 um wide and 0.084 um deep:

========  =====  =====  ====================================================
Edge      Layer  Bits   Ports
========  =====  =====  ====================================================
north     M5     777    cmd_valid, cmd_ready, cmd_data[511:0], rec_*
south     M5     331    axi_*
west      M4     114    core_clk, reg_clk, core_rst_n, reg_rst_n, csr_*,
                        scan_en, scan_mode, scan_in[15:0], scan_out[15:0]
========  =====  =====  ====================================================

The obstructions cover M1 to M7 over the whole die, over the pins too, as the
kit's RAM abstract does. On M8 they are the block's 45 supply straps (0.6 um
wide, 5.4 um pitch, running east-west). The top may route over the block only
on M8 between those straps and on M9 between the supply pins.

Supplies
========

The supply pins are the block's M9 straps, which run north-south over the
core rows:

======  ======  ===========  =======  ============  =====================
Pin     Straps  Width (um)   Pitch    First x (um)  y (um)
======  ======  ===========  =======  ============  =====================
VDD     48      1.6          10 um    10.56         2.151 to 123.399
VSS     48      1.6          10 um    7.36          2.151 to 123.399
======  ======  ===========  =======  ============  =====================

The chip's grid joins them on M9 (or from the pad layer), at enough points
along each strap that its own drop stays small: the IR-drop limit of 3% of
the supply is shared between the chip and the block, since their drops add.
The block's own static drop was 1.39% on VDD and 1.33% on VSS (9.7 mV, at
a lane RAM) at 105.3 mW at TT in run r18's sign-off of the ECO's block, fed
over all its M9 pins; the chip's grid up to the block's pins therefore has
about 1.6% of the supply left.

Routing layers
==============

Signals inside the block route on M1 to M7 (the router's wires on M2 to M7,
the clock tree's on M4 to M7). M8 and M9 carry only the power grid. The chip
reaches the pins on M4 (west) and M5 (north and south) from outside the die.

Clocks
======

core_clk runs at 900 MHz (1.111 ns) in function and 10 ns in scan shift;
reg_clk at 10 ns, asynchronous to core_clk. Both trees are inside the block,
so the chip brings each clock to its pin and balances its own registers
against the block's insertion. The models give that insertion as clock tree
path arcs, from the clock pin to the register and RAM clock pins, on a rising
edge, without derates. The least core_clk insertion is at the RAMs, which the
tree clocks ahead of the flops, and the most at a flop:

==========  ======  ==============  ==============  ======================
Clock       Corner  Insertion min   Insertion max   Mean at the registers,
                    (ps)            (ps)            as sign-off counts (ps)
==========  ======  ==============  ==============  ======================
core_clk    SS      336.2           474.0           473.9
core_clk    TT      252.5           362.6           356.0
core_clk    FF      205.1           301.9           289.9
reg_clk     SS      45.4            53.1            73.0
reg_clk     TT      34.4            40.5            52.3
reg_clk     FF      28.2            33.6            41.0
==========  ======  ==============  ==============  ======================

The mean in the last column is measured from an ideal clock source through the
BUFx2 driver that the SDC puts on each input, which adds about 20 ps at SS;
the models count from the pin itself. On the extracted wires the core_clk
registers spread over 41.5 ps at SS and 33.2 ps at FF (run r18's
clock report on the ECO's database), more than the 30 ps that the tree was
built for; the block's own hold and setup are met with that spread.

The models' own arcs, from the clock pin, at the smallest load of their
tables:

==========  ======  =================  ============  ============
Clock       Corner  Clock to output    Input setup   Input hold
                    (ps)               at most (ps)  at most (ps)
==========  ======  =================  ============  ============
core_clk    SS      547.8 to 707.5     63.4          359.3
core_clk    TT      406.4 to 525.1     47.8          275.9
core_clk    FF      321.4 to 420.3     48.4          232.1
reg_clk     SS      150.6 to 181.5     76.9          3.6
reg_clk     TT      106.4 to 129.0     48.4          5.2
reg_clk     FF      81.6 to 99.2       34.8          9.1
==========  ======  =================  ============  ============

The large hold figures on core_clk inputs are the block's clock insertion: a
partner register clocked as late as the block's own registers meets them.

Port budgets
============

Every input lands in a flip-flop and every output leaves from one. The
constraints give the chip a share of each path, counted from the mean clock
arrival at the block's registers (the last column above), with 33 ps of setup
and 8 ps of hold uncertainty:

========================  =========  ==============  ===============  =====
Ports                     Clock      Input delay     Output delay     Load
                                     max / min (ps)  max / min (ps)   (fF)
========================  =========  ==============  ===============  =====
cmd_valid, cmd_data,      core_clk   450 / 0         450 / 0          4
cmd_ready
rec_tready, rec_*         core_clk   450 / 0         450 / 0          4
axi_*                     core_clk   600 / 0         600 / 0          8
csr_*                     reg_clk    4000 / 0        4000 / 0         4
scan_in, scan_out [14:0]  core_clk   222.2 / 0       222.2 / 0        4
scan_in, scan_out [15]    reg_clk    2000 / 0        2000 / 0         4
========================  =========  ==============  ===============  =====

The loads are on the outputs, and each input is driven by a
BUFx2_ASAP7_75t_R in the block's timing. In shift mode the functional ports
keep these budgets against 10 ns clocks, and the scan budgets become 2000 ps.
The resets core_rst_n and reg_rst_n are asynchronous: each reaches only the
first flop of its own synchronizer, within 1.111 ns, with no hold check.
scan_en and scan_mode are held at 0 in function.

rse_func.sdc and rse_shift.sdc hold these constraints written out flat, as
the block was timed (clocks propagated). Their budgets name a register clock
pin inside the block as reference (g_lane[1].u_lane.queue_data[303]$_DFFE_PP_/CLK
for core_clk, u_csr.csr_rdata[4]$_SDFFE_PN0P_/CLK for reg_clk), the one
nearest the mean at SS, TT and FF together, so they serve flat timing with
rse.v and rse.spef. The sources are constraints/rse_func.sdc and
rse_shift.sdc.

What the timing models hold
===========================

* Functional mode only: scan_en and scan_mode have no arcs, and the scan
  ports have their functional arcs. Shift is timed with rse_shift.sdc.
* For each input, setup and hold against its own clock; for each output,
  clock-to-output as a table over the load. The resets have setup arcs only.
  The constant outputs (axi_arsize, axi_arburst, axi_arcache, axi_arprot,
  axi_arid[1], axi_araddr[5:0]) and the unread inputs (axi_rresp[0],
  cmd_data[511:450]) have none.
* No on-chip-variation derates, no uncertainty and no port driver:
  write_timing_model does not apply the SDC's derates, so the chip applies
  its own 5% (0.95 early and 1.05 late on cells and wires, as the block
  itself was signed off) to the models' arcs, and its own uncertainty. The
  block's paths inside are not in the models.
* The RAMs (fakeram_256x128) have a typical view only, read at every corner.
  Sign-off derates them by 10%, but the models carry no derate, so any figure
  that rests on a RAM, such as the least core_clk insertion, is an estimate.

Scan chains and shift
=====================

The block has 16 scan chains, scan_in[n] to scan_out[n]. Chains 0 to 14 run
on core_clk, the even ones with 1,433 flops and the odd ones with 1,434,
chain 15 on reg_clk with 85 flops (21,587 scan flops in all). The scan flop
(SDFHx1) has only an inverted output, so chains 0, 2, 4, 6, 8, 10, 12, 14
and 15 invert from input to output and the others do not. To shift, hold scan_mode and scan_en at 1 and clock
both clocks at 10 ns (100 MHz); a chain's output is known after as many
shifts as it has flops, 1,434 at most. scan_mode also passes each raw reset
pin through its synchronizer, and scan_en enables every clock gate.

In shift mode the scan ports have 2000 ps of input and output delay against
the 10 ns clocks (rse_shift.sdc), and the functional ports keep their
functional budgets. scan_en changes only between shift bursts: the block
bounds it by one shift period and checks no hold on it, so the tester must
hold it steady for a period before and after a burst. Run r18's sign-off of
the ECO's block met shift-mode setup with +5.81 ns at SS and hold with
+3.2 ps at FF (+6.6 ps at SS), and a shift simulation of the ECO's netlist
(scripts/scan_shift.sh) passed all 16 chains.

Resets
======

core_rst_n and reg_rst_n are active low and are each held low for at least
40 ns. The partners of the command, record and AXI read ports must be reset
with core_rst_n or be idle while it is low, because a record packet or read
data still owed across a core reset would otherwise be joined to a later one.
The register partner must be reset with reg_rst_n. The first access after a
reset may come in the first cycle after the pin rises; it is served three
clock edges later. The specification (Clocks, resets and modes) and the
interface description (Reset timing) say what each reset clears.

Rebuilding the views
====================

``make eco`` runs the kit-update ECO on the frozen design's final database
and writes the ECO's GDS, DEF and netlist into build/rse/eco/. ``make
eco-views`` then writes the other views from build/rse/eco/rse.odb into
build/rse/views_eco/, each in a short OpenROAD session with its own log there
(lef.log, spef.log, lib_SS.log and so on), extracting with the raised rules,
and checks them (scripts/check_views.py): every port of the DEF in each
model with its direction and bus width, arcs on each port against its own
clock, the FF model faster than TT and TT than SS, and the LEF's pins on the
DEF's edges and layers. ``make eco-views-commit`` copies the LEF and the
three models to views/, where the ECO's sign-off holds them equal to the
built ones. ``make views`` and ``make check-views`` do the same for the
frozen design's database (build/rse/final/rse.odb) into build/rse/views/.

The rules never run a flow stage: a view is rebuilt when the database, its
script or the constraints change. In run r18 the ECO's views took about 8
minutes with three sessions side by side.
