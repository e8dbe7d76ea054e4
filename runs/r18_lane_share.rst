=====================================
r18: read port shared between lanes
=====================================

The lane repair of r17 (commit 672ee4f) let a lane alone decode one word a
cycle, but it made a lane that catches up on its ring hold the read data of
every other lane. Commit 7c5cdc2 mends that, and this run lays the repaired
RTL out from an empty build folder with the frozen outline, pins and macro
placement.

The fault
=========

Bench run lane_share (new, case lane_share): one scan over 61 full leaves
whose every entry matches, with rec_tready high in 30% of the cycles at
random, beside three scans over 41 leaves that match nothing. On the RTL of
eb37e76 the read bus carried::

  lane share at latency 100: 16930 leaf beats in 18839 cycles, from beat 4233 of 21164 to the first status beat
  lane share at latency 100: axi_rready low in 1909 and axi_rvalid low in 1951 of those cycles
  FIGURE lane_share_cycles 142.4
  FIGURE lane_share_cycles_latency250 142.7

at four lanes, and 185.0 and 185.3 at three (bound 132). A lane more than
eight words behind read its ring in every cycle that it was not held, so
its staging did not drain. Its next beat then waited at the head of the
fill unit's two-beat read buffer, and every other lane's beats waited
behind it. The limit of one burst in 16 cycles for a lane 64 words behind
does not help, because the beats already issued keep arriving between the
others'.

The fix
=======

* The fill unit counts each lane's open leaf bursts and tells a lane
  (port_shared, a register) while the descent has a node read requested or
  open or another lane has bursts open. Then the lane's staging writes
  ahead of its ring reads once it holds three words, so a whole burst
  always fits. Alone on the bus, a lane reads first as before.
* Writing first costs macro port cycles, since a word behind the staging
  is written and read. With that alone the record-bound phase at three
  lanes fell to 92 records per 100 cycles (three scans, every ring full,
  every word through the ring; port 95% busy, and 4% of the reads were
  words that landed as the pipeline stopped and were read again). A word
  that lands as the pipeline stops is now kept in a register for the word
  stage, and a held lane reads one word ahead.
* The threshold of three words was chosen between two and four from the
  three-lane runs: four let two bursts in a row overrun the staging and
  stall the bus (record_pct 89), two left too few writes for the cycles in
  which a lane is held (record_pct_after_stall 91 to 93).

Figures (Verilator, seed 1) before and after, four lanes, then three:

====================================  ==============  ==============
Run and figure                        eb37e76         7c5cdc2
====================================  ==============  ==============
lane_share, latency 100 and 250       142.4, 142.7    128.0, 128.0
lane_share at three lanes             185.0, 185.3    128.0, 128.1
workload record_pct (4 / 3 lanes)     100 / 100       100 / 96
stalls record_pct_after_stall         100 / 100       100 / 95
workload leaf_cycles (4 / 3)          128 / 128       128 / 128
lane_rate lane_record_pct (4 / 3)     65.6 / 65.6     65.6 / 65.6
own target check, lone-lane decode    1.00000         1.00000
====================================  ==============  ==============

With the record port ready in 10%, 20%, 50% and 100% of the cycles instead
of 30% (scratch copies of the bench, both lane counts, both latencies) the
figure stayed between 128.0 and 128.9. The three-lane record figures are
one point above their bound of 95, so that margin is thin.

The sign-off mutation run on 7c5cdc2 caught 27 of 30 and 19 of 20 mutants.
Of the four survivors, the own target check passed on one before (lane 2's
read address with a bit inverted, which misjudges its free ring words by
eight), and commit 9bd6fbf added a phase with the record port stopped in
spells, so that every ring reaches its credit limit, with monitors of the
ring credits and of port_shared; the check now fails on each survivor
(README, open items).

Layout
======

The flow ran ``make final eco FLOW_THREADS=12`` from an empty build folder
at commit 7c5cdc2 (9bd6fbf, which followed, changes no flow input), with
the frozen outline, pins and macro placement. Figures as the flow reports
them (setup at SS, hold at FF):

==========================  ===========================================
Stage                       Figures
==========================  ===========================================
synthesis                   116,664 cells, 29,074.1 um2 (r17: 117,035
                            and 28,907.9)
placement                   setup +29.1 ps, hold +11.8 ps
clock tree                  setup +7.9 ps, hold +7.3 ps
global route                overflow 0, 26.47% of tracks, 1,444,325 um;
                            setup +30.1 ps, hold +5.7 ps, 139,707 cells,
                            57%
detailed route              markers after each pass: 53,043, 7,323,
                            4,846, 137, 1, 1, 0 (3 h 8 min, peak 47.8 GB,
                            up to 12 GB in the swap file)
swap                        on the extracted routed wires: setup
                            -18.6 ps, hold -9.3 ps; 116 cells to SLVT for
                            setup, 1 slew driver, 7 cells one flavour
                            slower for hold; setup +25.9 ps, hold -1.6 ps
hold                        12 endpoints under the 6 ps margin; 8
                            buffers replaced by their slower twins
                            (BUFx2 to HB2xp67), 6 refused where a via
                            would not fit; setup +25.9 ps, hold +3.1 ps,
                            6 endpoints still under 6 ps, none under 0
final                       139,707 cells, utilization 57.08% (57.43%
                            with taps), SLVT 583 cells (0.42%)
==========================  ===========================================

After the swap stage three endpoints from scan inputs missed hold at FF
(scan_in[10] to u_descent.header[47] -1.6 ps, scan_in[2] to
u_dispatch.entry1_command[163] -1.3 ps, scan_in[11] to
u_descent.prefix[12] -1.2 ps). The hold stage mended them with slower twins
of their port buffers. The session that ran the swap stage ended before the
hold stage finished, and the next one ran ``make final eco FLOW_THREADS=12``
on the same build folder, which started again from the hold stage (the
stages before it were reused by their content sums).

Sign-off of the frozen design
=============================

``make signoff-frozen SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` ran at
commit 599c268, with the own target check's new monitor of the burst
spacing of lanes that are behind (committed as 2153be7 while the run went
on) in the working tree; scripts/targets.sh run again alone at 2153be7
gave the same figures. It ended::

  SIGNOFF PASS rse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

* Setup +25.9 ps at SS (lane 0's fetch_ptr[0] to suffix[170]), +145.3 at
  TT, +193.3 at FF, +5.82 ns in shift; hold +5.1 ps at SS (u_merge
  beat_data[497] to beat_data[499]/SI), +7.0 at TT, +3.1 at FF
  (cmd_data[191] to u_dispatch.port_data[191]), the same in shift; output
  setup +304.6 ps at SS.
* Sign-off's port skew 21.2 ps at SS against 55.6; slew and capacitance
  clean (worst slew 312.4 ps at u_descent.count[1]/SI against 320).
* Routing clean (0 of 139,785 nets open, no short, no rule violation),
  DRC clean on 128 of the 637 windows, LVS, equivalence, crossings and
  gate-level simulation pass; IR drop 1.39% on VDD and 1.33% on VSS
  (9.7 mV at lane 3's RAM); 104.7 mW at TT on the workload; wire length
  1,187,009 um.
* Mutants 27 of 30 and 19 of 20, coverage 99.1% of lines and 98.9% of
  branches.
* Own checks: scan shift through all 16 chains (SCAN PASS, 1,594 shifts,
  21,587 scan flops), FOUR-STATE PASS, TARGETS PASS (lone-lane decode
  1.00000, burst spacing of lanes behind 16 cycles at least over 3,284
  bursts, cached levels 4), utilization 57.08%, SLVT 0.42%.
* The clock report fails::

    FAIL core_clk skew at SS is 41.7 ps, over 30
    FAIL core_clk port register skew at SS is 30.3 ps, over 30
    FAIL core_clk skew at FF is 31.8 ps, over 30
    FAIL u_descent.u_cache.u_ptr0.u_ram leads its registers by 36.5 ps at FF, under 45
    FAIL u_descent.u_cache.u_ptr1.u_ram leads its registers by 35.3 ps at FF, under 45

  Skew is lower than r17's (44.4 and 38.8 ps) but still over the plan's
  30 ps, and the port registers now spread by 30.3 ps at SS (r17: 28.0).
  The two pointer RAMs of the node cache lead their registers by 35.3 and
  36.5 ps at FF (r17: 49.5 and 49.7). The tree stage hung them on
  descent_clk's branch clknet_2_1_0 and judged the lead on placement
  parasitics (its target is 55 ps at FF); on the extracted wires their
  registers come earlier. Hold at the RAM inputs is met at sign-off (the
  plan allows hold buffers where the lead falls short), but the lead is
  under the plan's 45 ps.

Kit-update ECO
==============

``make final eco FLOW_THREADS=12`` ran the ECO on the final database. The
edit stage found no banned instance and routed no net. Under the raised
capacitance it read setup -0.3 ps, hold +3.2 ps and 11 pins over the slew
limit. The swap stage moved 288 cells to SLVT for setup and 2 slew drivers,
and ended at setup +20.6 ps, but it left eight pins over the limit, since
their driver is a register and the swap stage keeps registers in their
flavour::

  slew: 11 pins over the limit, 2 drivers to SLVT, 8 pins left
  place23740/A                          320.00  326.38   -6.38 (VIOLATED)
  u_fill.cell_3024/A                    320.00  323.83   -3.83 (VIOLATED)
  u_fill.second_beat$_SDFFE_PN0P_/QN    320.00  323.74   -3.74 (VIOLATED)

The views were built from that database and ``make eco-signoff`` started;
its electrical check failed on the same pins (``fail slew/func/SS: 8 pins
over; worst place23740/A 0.3264 ns (at most 0.32)``), and the run was
stopped. All eight pins are on the net of u_fill.second_beat, an LVT SDFHx1
with seven loads. Commit 5b33799 adds a step to the ECO's swap stage
(flow/eco_slew.tcl): a register that still drives a pin over the limit goes
to its SLVT twin, which has the same layout, unless it feeds a RAM input,
and goes back if a hold path falls under 3 ps. The frozen design's swap
stage is unchanged. The ECO's swap stage then ran again::

  slew: 8 pins over the limit, 1 registers to SLVT
  slew: 1 registers kept at SLVT, 0 back for hold, 0 pins left
  Instances changed: 291
    resized (repair (setup)): 288
    resized (repair (slew)): 3

``make eco eco-views-commit`` rebuilt the ECO's final database and views
(VIEWS PASS; the LEF abstract equal to the committed one, the three Liberty
models copied to views/), and ``make eco-signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` ended::

  SIGNOFF PASS rse_eco: 30 passed; not applicable: antenna, levels, faults, record

* Setup +20.6 ps at SS (lane 2's held_valid to entry_begin[27]), +142.5 at
  TT, +189.9 at FF, +5.81 ns in shift; hold +6.6 ps at SS, +8.6 at TT,
  +3.2 at FF (u_dispatch.ctx_leaf[19] to u_descent.beat_header[7]/SI), the
  same in shift; output setup +301.4 ps at SS; sign-off's port skew
  19.2 ps at SS.
* Worst slew 319.5 ps at u_fill.cell_3233/B1 (limit 320), so the kit update
  leaves almost no slew margin.
* The frozen outline, pins, pin order, ports and clock tree unchanged; the
  committed views equal the rebuilt ones; IR drop 1.39% on VDD and 1.33%
  on VSS; 105.3 mW at TT.
* Own checks: eco_check PASS (291 instances changed between the DEFs, 291
  in the report, no banned cell, 10 macros in place), and it fails as it
  must on a report without g_lane[0].u_lane.cell_10369; scan shift on the
  ECO's netlist passes (1,594 shifts); utilization 57.08%; SLVT 873 of
  139,707 (0.62%).
* The clock report under the raised capacitance fails::

    FAIL core_clk skew at SS is 41.5 ps, over 30
    FAIL core_clk skew at FF is 33.2 ps, over 30
    FAIL u_descent.u_cache.u_ptr0.u_ram leads its registers by 35.9 ps at FF, under 45
    FAIL u_descent.u_cache.u_ptr1.u_ram leads its registers by 34.7 ps at FF, under 45

  The port registers spread by 28.5 and 27.7 ps, within the budget.

A second DRC draw on the frozen design (``signoff run signoff/rse.toml
--only drc --seed 2``, its own output folder) passed in 793 s. The routed
picture (runs/r18_routed.png) is drawn from the final GDS of the frozen
design by the final stage.

Before and after, on the sign-off runs of each layout:

==========================  ================  ================
Figure                      r17 (56345b2)     r18 (7c5cdc2)
==========================  ================  ================
frozen setup SS / FF        +27.7 / +191.2    +25.9 / +193.3
frozen hold SS / FF         +4.0 / +4.1       +5.1 / +3.1
ECO setup SS                +20.1             +20.6
ECO hold SS / FF            +6.0 / +4.9       +6.6 / +3.2
skew SS / FF, frozen        44.4 / 38.8       41.7 / 31.8
port registers SS, frozen   28.0              30.3
least RAM lead FF, frozen   46.1              35.3
ECO cells changed           98                291
power at TT, ECO (mW)       104.9             105.3
==========================  ================  ================
