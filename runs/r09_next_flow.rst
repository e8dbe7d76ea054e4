=================================================
r09: estimates against extraction, and a new flow
=================================================

Run r09 asks why the flow's global-route estimate was optimistic against
the extraction in r06, and tries flow settings that should leave margin for
the extraction and the kit update. It was judged at global route and not
routed, because the detailed router needs the whole machine for two hours
(run r08) and r06 with its repair stage stays the result of record. The
flow is commit 3b3bc93 on the branch next-flow, on the frozen RTL 8a50bd4.

The estimate against the extraction
===================================

r06's global-route database was timed with the flow's estimate
(estimate_parasitics -global_routing on the platform's layer values) and
with r06's extracted SPEF, endpoint by endpoint. Setup at SS reads -0.1 ps
on the estimate and -22.2 ps extracted; hold at FF +8.8 and -6.7 ps. Of the
300 worst endpoints on extracted parasitics, 130 are more than 5 ps
optimistic in the estimate, by up to 60 ps. Two causes add up:

* The clock tree. The estimate puts the register clock pins 74.9 ps later
  than the extraction on average, but unevenly by unit (lane 0 +70.0, lane 3
  +81.6, merge +70.3 ps), which gives the lane-to-merge paths up to 13 ps of
  false skew. The clock trunks carry the double-spacing rule, which the
  estimate does not see: their extracted capacitance is 0.125 fF/um against
  the 0.172 to 0.189 fF/um of the platform's M4 and M5. The leaf nets run on
  M2 and M3 at 31 ohm/um with their vias, against the 19 ohm/um of the M5
  value that the placement stages use for every clock net.
* The data paths. The long nets of the failing paths lie in the crowded M3
  and M6 channels, where coupling is above the layer average. On the worst
  path (lane 1's rec_valid to u_merge.rec_tdata[164]) one M6 net has
  12.38 fF extracted against 9.17 fF estimated, and the data path came out
  51 ps fast.

Matching each layer to its average extracted value made the estimate worse
(297 of the 300 endpoints over 5 ps). Raising the capacitance of M3, M4, M6
and M7 to the extracted value of the worst-path nets plus 5%, and the via
resistances by the ratio of detailed to global-route cuts (1.69 on V1 to V3,
1.53 on V4 and V5, 2.43 on V6), leaves no endpoint of the 300, and none of
the 4,993 under 100 ps, more than 5 ps optimistic, but reads the worst
setup at -60.9 ps, 39 ps below the extraction:

=====================================  =========  ========  ==============
Parasitics on r06's global route       setup SS   hold FF   of 300 worst,
                                                            > 5 ps
                                                            optimistic
=====================================  =========  ========  ==============
extraction (r06 SPEF)                  -22.2      -6.7
platform layer values (the flow)       -0.1       +8.8      130
platform values, vias raised           -14.2      +6.7      32
platform values, M3 to M7 C raised     -43.5      +7.1      7
both raised                            -60.9      +2.5      0
=====================================  =========  ========  ==============

These values were fitted on the same route and endpoints that they were
checked on, so the check is not independent. They do not mend hold: the
worst hold endpoint (scan_in[1] to a dispatcher SI pin) is set by the skew
between the port's reference register in lane 0 and the capturing register,
which layer values cannot change. set_wire_rc has no effect on the
global-route estimate (a run with absurd clock values wrote the same SPEF).
The values were not put into the flow: they would make the global route
stage add cells that the extraction does not need, and the tree, whose
estimate is the larger error, would have to be balanced on new clock values
first. That rebalance was not run.

The new flow, judged at global route
====================================

The branch next-flow changes, against r06's flow:

* SLVT joins the placement stages for timing repair (synthesis still maps to
  LVT and RVT, and the first flavour, LVT, gives flops and clock buffers);
* the setup margin of placement, the tree and global route is 30 ps;
* every port that switches is buffered at its pin right after the chains are
  stitched, before placement;
* fill is placed after detailed routing, as the platform's own flow does;
* the constraints are read again once the wires are estimated, so that the
  port budgets count from the register nearest the mean arrival on those
  wires.

Synthesis and the outline came out as in r06. The global placement stage
buffered 778 input and 16 output ports.

================  ===============  ===============  ===============
Stage             r06 setup/hold   r09 setup/hold   r09 area (um2)
================  ===============  ===============  ===============
placement         +0.3 / n/a       +29.6 / +10.9    32,045
tree              -49.5 / +9.7     -14.3 / +8.3     33,618
global route      0.0 / +8.8       +3.5 / +9.8      33,821
================  ===============  ===============  ===============

At global route r09 has no overflow (40.4% of M2, 40.1% of M3), 1,406,822 um
of wire, 951 SLVT cells of 150,682 (0.63%), and three slew violations, all on
lane 0's clock branch (clkbuf_0_g_lane[0].lane_clk/A at 343.3 ps). r06's
global route had none. The global route stage began from -91.7 ps of setup
and -76.5 ps of hold (SI pins of lane 0) and repaired to +3.5 ps, so the
30 ps margin was met at placement but not after the tree or at global route.
With the estimate 22 ps optimistic as in r06, this would come out near
-19 ps extracted, no better than r06 with its repair stage. The flow is
therefore not merged. Its next step would be the tree balanced on the clock
wire values above, and a global route repair judged on the raised layer
values.
