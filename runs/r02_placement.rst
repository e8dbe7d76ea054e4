=================================
r02: placement at LANES = 4
=================================

Commit bb5cd34, ``make place`` from an empty build folder (8 threads). The
floorplan is computed from the synthesized netlist at 52% utilization, 4:1,
with all ten macros upright and flush with the south edge. Scan chains are
stitched after global placement.

.. image:: r02_place.png

Cells are coloured by unit: lanes in blues, fill unit green, merge teal,
dispatcher orange, descent red, register file purple, macros grey.

The synthesized netlist has 115,769 cells. After scan replacement, global
placement and repair the block holds 131,641 instances, with 17,620 um2 of
standard cells and 14,045 um2 of macros (54% of the core as the flow counts
it). Fifteen core_clk chains of 1,393 or 1,394 flip-flops and one reg_clk chain
of 85 were stitched.

============================  =============  ===============
Figure (SS, ideal clocks)     global place   detailed place
============================  =============  ===============
worst setup slack (ps)        -34.0          +0.3
total negative slack (ps)     -194.4         0.0
worst hold slack at FF (ps)   not reported   +10.0
============================  =============  ===============

The worst core_clk endpoints after repair are in the lanes::

    g_lane[3].u_lane.fill_page[30]$_SDFFE_PN0P_/D   1049.51  1049.23   0.28 (MET)
    g_lane[3].u_lane.fill_behind$_SDFF_PN0_/D        1038.38  1037.12   1.26 (MET)
    g_lane[0].u_lane.next_start[12]$_SDFFE_PP0P_/D   1055.50  1052.27   3.23 (MET)

The worst of them starts at the core reset synchronizer (u_core_reset.held),
whose output crosses about 480 um to lane 3. A local reset register in each
unit would take that wire out of the cycle.

The specification's aim for this stage, worst slack no lower than -55 ps, is
met with 55 ps to spare. The lanes' page request and next-entry paths have no
margin left for the clock tree and the wires, so they are the first to watch.

Not clean or not checked:

* eight max-slew violations on top-level gate-enable cells (up to 1,555 ps
  against 320 ps), which repair_design left; these are the reset terms of the
  clock-gate enables and must be buffered before the clock tree;
* the clock tree, routing, extraction and every sign-off check beyond the
  early run were not run.
