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
hold                        running when the work was landed
==========================  ===========================================

After the swap stage three endpoints from scan inputs miss hold at FF
(scan_in[10] to u_descent.header[47] -1.6 ps, scan_in[2] to
u_dispatch.entry1_command[163] -1.3 ps, scan_in[11] to
u_descent.prefix[12] -1.2 ps), which the hold stage is for. The hold and
final stages, the whole sign-off, the own checks on the layout, the
kit-update ECO and its views have not been run on r18.
