=====================================
r17: lane decode rate and STATUS.BUSY
=====================================

Two faults of the frozen RTL came to light, and both were mended in commit
672ee4f, with the decode-rate assertion's excuse rewritten in 56345b2. This
record gives the failing tests, the cause, the fix and the figures before
and after. The layout of the repaired RTL is the second part of the run, and it did
not finish.

A lane alone on records
=======================

One scan alone over 24 full leaves of 24-byte entries that all match (case
lane_rate, bench run lane_rate) sent 28.2 records per 100 cycles at read
latency 60 and 27.6 at latency 200, against 65.6 for one buffer word a
cycle. The own target check, with a lone lane on a record-bound scan of the
workload case, read::

  lane 0 alone, record-bound: 3072 words written in 6975 cycles, 3072 decoded in 7137 cycles
  FIGURE record_lane_decode_rate 0.43043

No assertion fired, because the lane's decode-rate assertion excused both
cycles that the lane lost: a queue reservation that counted every entry in
x1 to x3 as a record, with the queue not full, and a ring read waiting for a
cycle without a write. Once a lane alone was past its 8-word staging, the
fill unit's writes took the macro port in almost every cycle, so the lane
read its ring only while the fill unit throttled it at 64 words behind, and
the lag swung about that threshold.

The fix:

* An entry in the decide stage holds the lane's whole pipeline only when the
  record queue is full and no record leaves in that cycle (freeze, from
  registers). The reservation is gone.
* A lane behind its staging reads the ring ahead of the staging's writes,
  which wait. The lane reports each word that leaves the staging
  (stage_drain, a cycle late), and the fill unit counts each lane's staged
  words from the beats it sent and those reports, and sends a beat only
  while eight words fit. A lane that falls behind then drains its backlog at
  one word a cycle, and the beats for it, and those behind them, wait at the
  read port meanwhile.
* The assertion excuses only an entry in the decide stage held by a full
  queue with no pop, a word not yet arrived, the cycle that leaves a page,
  and the wait after a page's last word for that decision.

Synthesis (flow/synth.tcl, the same script and settings) went from 115,753
cells and 28,796.8 um2 on the previous RTL to 117,035 cells and
28,907.9 um2.

BUSY
====

With rec_tready held low, a scan whose status beat is its only beat, and
STATUS read 200 cycles after rec_tvalid rose, STATUS read 0x00000400. The
lane goes idle once its status beat has moved into the record merge, and
BUSY counted only the dispatcher and the lanes. BUSY now also counts a beat
held in the merge (rec_tvalid), and the bench's csr run reads 0x00000401 and
then 0x00000400 once the beat has transferred.

Figures
=======

Sign-off bench (``signoff run signoff/rse.toml --only lock,design,bench``)
and own checks, before on commit 7338e6c's RTL with the new tests, after on
56345b2:

===============================================  ==========  ==========
Figure                                           before      after
===============================================  ==========  ==========
lane_record_pct, latency 60 (bound 63.6)         28.2        65.6
lane_record_pct, latency 200                     27.6        65.6
record_pct (bound 95)                            99          100
record_pct_after_stall                           99          100
leaf_cycles (bound 132)                          128         128
record_lane_decode_rate (own check, 0.970)       0.430       1.000
STATUS with a status beat held                   0x400       0x401
LANES = 3: record_pct                            83          100
LANES = 3: record_pct_after_stall                84          100
LANES = 3: lane_record_pct                       28.2        65.6
===============================================  ==========  ==========

The three-lane figures come from ``make three-lanes``
(scripts/bench_three_lanes.sh), which builds the bench on a copy of the RTL
whose LANES default is 3; on the previous RTL it fails on the workload,
stalls and lane_rate runs. All twelve bench runs, built with Verilator's
``--assert`` so that the RTL's own assertions act (sign-off's bench build
does not enable them), passed at four lanes with no assertion failing.

The sign-off mutation run (``signoff run signoff/rse.toml --only
lock,design,bench,coverage,mutants`` on 4810c0c's files) caught 29 of 30
mutants and 18 of 20 control mutants, coverage 99.0% of lines and 98.8% of
branches. Beside the known descent clock request (97) two new survivors
stand:

* 23, the freeze stuck on whenever the queue is full. It only stops the lane
  more often while the record port is the limit, which no port shows. The
  assertion's excuse read the freeze signal in 672ee4f, so it moved with the
  fault; in 56345b2 it is written from the queue and decide-stage registers.
  The own target check now also runs the workload's four record-bound scans
  together, and on this mutant the assertion fails there on all four lanes
  (and in the bench's workload and stalls runs when they are built with
  ``--assert``).
* 109, the lane's early page change switched off. It loses about three
  cycles a page, inside the 3% slack of the bench's bound, and the own
  target check fails on it: its fill-bound lone lane decodes 0.985 words a
  cycle against exactly one (record-bound lone lane 0.985, bound 0.970).

Own target check on 4810c0c: TARGETS PASS, every figure 1.00000, the four
record-bound scans together 8,016 records in 8,359 cycles with 27,077 lane
cycles of a full record queue and no assertion failing. Its fill-side
figure now counts a ring read as a served port cycle, since a lane behind
its staging reads ahead of the staging's writes by design; a copy of the
lane whose staging also waits while the lane decodes from its flops gives
96,551 skipped cycles there.

Layout
======

The layout ran ``make final eco`` in a checkout of commit dacb1bf from an
empty build folder, 12 threads (the router 14). Two starts were stopped on
the way. The first was built before the decode-rate assertion's rewrite,
which changes the synthesis input. The second showed, in the CI floorplan
check, that the floorplan had sized the core from the repaired RTL's larger
cell area: 486.594 x 121.500 um against the frozen 485.622 x 121.230 um,
with band widths and so macro columns and pins moved too. The floorplan now
lays the frozen outline and band widths (flow/settings.tcl). A dump of the
macro locations, the outline and every pin box of the new floorplan, from
the old netlist and from the new one, equals that of the previous script on
the old netlist (1,329 lines, cmp).

==========================  ===========================================
Stage                       Figures of the third start
==========================  ===========================================
synthesis                   117,035 cells, 28,907.9 um2
floorplan                   52.2% of the frozen core (CI's check: 52.22%)
placement                   setup +26.2 ps, hold +11.4 ps, 55%
global route                overflow 0, 26.06% of tracks, 1,424,722 um;
                            setup +9.2 ps, hold +8.7 ps, 140,372 cells,
                            57%
detailed route              markers after each pass: 50,886, 7,082,
                            5,132, 122, 1, 0
swap (running at the end)   on the routed wires: setup +12.2 ps, hold
                            -20.6 ps at FF; 67 cells to SLVT, setup
                            +27.7 ps; hold step not finished
==========================  ===========================================

At global route the stage's last setup repair reached +30.8 ps, and the
closing report (groute/setup.rpt) gives::

  Startpoint: axi_rvalid (input port clocked by core_clk)
  Endpoint: u_fill.in_data[407]$_DFFE_PP_
  ...
  31.5 1192.9 v hold31548/Y (BUFx2_ASAP7_75t_R)
  ...
  34.1 1513.8 ^ hold25421/Y (BUFx2_ASAP7_75t_R)
  ...
  9.2 slack

Two of the stage's hold buffers sit on that path, one on the port and one
at the register. r15 ended the stage at +30.6 ps. The detailed router held
about 47 GB, up to 8 GB of it in the swap file, and ran slower than in r15
(2 h 55 min for six passes against 2 h 5 min), leaving no marker. The swap
stage then read setup +12.2 ps and hold -20.6 ps at FF on the extracted
wires, and moved 67 cells to SLVT, which gave +27.7 ps of setup. The
session ended during its hold step, so no final database, sign-off, own
layout check, kit-update ECO or view came from this run, and whether the
hold of -20.6 ps yields to the stage's flavour moves is not known. The
detailed route stage's own report on its single extraction gave worst
slacks of +135.1 ps (setup) and -60.8 ps (hold), and its hold report's
first core_clk path runs from lane 2's record queue into the scan input of
u_merge.turn[1] at -39.7 ps, with the capture clock 60 ps later than the
launch at FF. Neither path was traced further.

