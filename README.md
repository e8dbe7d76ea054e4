# rse: B+-tree range scan engine

The range scan engine answers range scans over the B+-tree index that a
key-value SSD controller keeps on flash. A scan request (start key, end key,
snapshot version, tag) arrives on a 512-bit command port. The engine walks the
inner levels through a 128-node cache or through its AXI4 read master, then
four decode lanes stream the leaf chain, rebuild the prefix-compressed keys,
apply the range, version and split rules, and send each visible record on a
256-bit AXI4-Stream. It is built in ASAP7 at 900 MHz with ten
fakeram_256x128 macros and is signed off as one flat block.

![Routed block of run r18, signal metal M2 to M7 from the GDS, macros outlined](runs/r18_routed.png)

The routed block of run r18: signal wires on M2 to M7 drawn from the final
GDS of the frozen design, and the ten RAM macros outlined
(scripts/routed_picture.py). The kit-update ECO changed only cells'
threshold flavours in place and no wire.

**Status: not signed off for hand-off.** `make signoff` from a clean
checkout of the present commit has not reached a sign-off. The last
finished layout is run r18 of commit 7c5cdc2, whose RTL carries a
read-port sharing fault: after a record-port stop, a record-bound lane
beside a fill-bound one sends 33.1 records per 100 cycles (bound 63.6) and
the read bus takes up to 171.6 cycles per leaf (bound 132) at read
latencies 20 to 100, and a set of three record-bound scans over 31
leaves at read latency 100 sends 93.4 records per 100 cycles (bound 95) at
both lane counts (bench runs lane_catchup and lane_three on that RTL;
table below). The present RTL (commit c1d412e,
design review, Changes after RTL freeze, F4) gives each lane a request
window of what it decodes in one round trip of the read bus, and lets a lane
behind its staging write first only while another lane has run dry, so a
lane that shares the read port decodes one word per cycle again and catches
up after a record-port stop (bench runs lane_catchup and lane_three). Its
first layout, run r20, was built from an empty build folder on a machine of
47 GiB with no swap, with the detailed route stage of commit f3e9295, which
keeps the router within that memory (see Machine): detailed route with no
marker after pass 7, setup +25.4 ps and hold +3.1 ps after the swap and
hold stages, the RAMs' clock lead met (45.7 ps at least at FF), core_clk's
skew 52.1 ps at SS and 42.3 ps at FF (runs/r20_router_memory.rst). Its
sign-off run failed electrical: 80 pins over the 320 ps slew limit at SS
(worst 407.5 ps), on three buffers of 42 to 96 loads and one port buffer's
net of 109 um, whose slope comes from the routed wire. The swap stage can
only strengthen a driver, and the estimates before routing had put those
pins at 87 to 224 ps (runs/r21_slew_repair.rst). The flow now keeps nets to 40 loads
before routing and repairs slew last at global route with a 30% margin,
and at global route routes the touched nets again on placement parasitics
with no overflow allowed, and repairs timing after that slew repair
(commits 6d4a5b7 to f283278,
runs/r21_slew_repair.rst and runs/r23_global_route.rst). No routed block
of this flow exists yet: runs r21 to r23 did not get through the global
route stage, and run r24, `make signoff` from a clean checkout of 9fd9d93
and an empty build folder and continued at f283278 from the global route
stage, got through the global route stage in 45 minutes with no overflow,
setup +30.1 ps, hold +10.0 ps and no pin over the slew limit on its
parasitics, and was in its detailed route when the session stopped. Every layout, sign-off and ECO
figure below is still that of run r18, the layout of the previous RTL
(commit 7c5cdc2, review table F3). Run r18 ran through the final stage, and
then the kit-update ECO with the flow of 5b33799, which adds a step for
registers that drive a pin over the slew limit (runs/r18_lane_share.rst).
`make signoff-frozen
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record` ended `SIGNOFF PASS rse: 28
passed` and `make eco-signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` ended
`SIGNOFF PASS rse_eco: 30 passed`, in both modes at SS, TT and FF, and runs/signoff.csv holds
the figures that they recorded. The project's own checks pass on both
databases except the clock report. It holds core_clk's skew to the plan's
30 ps, and finds 41.7 ps at SS and 31.8 ps at FF on the frozen design
(41.5 ps at SS and 33.2 ps at FF on the ECO's), with the port registers at 30.3 ps at SS. It
also holds the RAMs' clock lead to the plan's 45 ps at FF, and the node
cache's two pointer RAMs lead their registers by only 35.3 and 36.5 ps
(34.7 and 35.9 ps on the ECO's), while hold at their inputs is met. Those items
stay open (signoff/pending), so `make signoff` ends with a failure and
there is no release. The other open items are listed below.

The outline, pins and macro placement are fixed. The session that ran r18's
swap stage ended during its hold stage, and the next `make final eco` on the
same build folder started again from the hold stage, since every stage is
reused by the content of its inputs. The ECO's swap stage ran a second time
after 5b33799 (its first result left eight pins over the slew limit, and
that ECO's sign-off failed on them).

The flow closes timing before routing with SLVT open to the repairs and a
30 ps setup margin, and mends what the extraction finds after routing
without touching a wire: a swap stage moves cells on short setup paths and
slew drivers to SLVT, and cells on short hold paths one flavour slower,
since the three flavours share every cell's layout; a hold stage then
replaces a buffer on a path still short of hold by its slower twin of the
same footprint (BUFx2 by HB2xp67) where the routed vias fit the twin's
pins. The kit-update ECO starts from the frozen final database: it replaces
banned cells (the design has none), then repairs setup, slew and hold under
the raised capacitance by flavour, with no wire changed. Registers keep
their flavour in the swap stages, except that the ECO moves a register that
still drives a pin over the slew limit to its SLVT twin (flow/eco_slew.tcl).

## Targets and results

Frozen: the final database of the frozen design, kit rules. ECO: the
kit-update ECO, extracted with the raised capacitance (+10% on M1 to M3,
+6% on M4 to M7) at every corner. Layout figures are from run r18 (RTL and
flow of 7c5cdc2, the ECO's swap stage from 5b33799), which is not the
present RTL. RTL figures are from the commit named.

| Target (the specification's) | Frozen | ECO | Source |
|---|---|---|---|
| core_clk 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | +25.9 ps at SS, +145.3 ps at TT, +193.3 ps at FF (func); +5.82 ns in shift | +20.6 ps at SS, +142.5 ps at TT, +189.9 ps at FF (func); +5.81 ns in shift | sign-off, r18 |
| hold at SS and FF | +5.1 ps at SS, +7.0 ps at TT, +3.1 ps at FF, both modes | +6.6 ps at SS, +8.6 ps at TT, +3.2 ps at FF, both modes | sign-off, r18 |
| clock skew within 30 ps at SS and FF, port registers included | 41.7 ps at SS, 31.8 ps at FF, port registers 30.3 and 27.3 ps (missed, signoff/pending) | 41.5 ps at SS, 33.2 ps at FF (missed); port registers 28.5 and 27.7 ps | scripts/clock_report.tcl, r18; sign-off's own port skew check passes (21.2 ps at SS against 55.6) |
| SRAM clock lead at least 45 ps at FF | 35.3 and 36.5 ps on the node cache's pointer RAMs (missed, signoff/pending), 46.1 to 59.3 ps on the other eight | 34.7 and 35.9 ps on the pointer RAMs (missed), 45.8 to 60.3 ps on the others | scripts/clock_report.tcl, r18 |
| no global-route overflow; routed with no open or short | overflow 0, 26.47% of tracks; the router left no marker; routing and DRC checks clean | no wire changed; routing and DRC checks clean | r18 global and detailed route; sign-off, r18 |
| one 4 KiB leaf per 128 cycles (bound 132) | 128 at read latency 100 and 250; 128.0 and 128.2 beside a lane held by a record port ready 30% of the time (128.2 and 128.2 at LANES = 3); 131.1 at worst beside a record-bound lane that catches up after a record-port stop, at read latencies 20 to 250 (128.2 to 128.4 up to latency 200), at both lane counts | RTL of 7c5cdc2 on r18: 128, 128.0 and 128.0; 171.6 after a stop at latencies 20 to 100 | bench workload, latency250, lane_share and lane_catchup, commit c1d412e; `make three-lanes` |
| one record per cycle (bound 95 per 100) | 99, and 99 after record-port stalls (99 and 98 at LANES = 3); 100.0 and 100.0 for two sets of three record-bound scans at both lane counts | RTL of 7c5cdc2 on r18: 100 and 100 (96 and 95 at LANES = 3); 96.8 and 93.4 for the two sets | bench workload, stalls and lane_three, commit c1d412e; `make three-lanes` |
| at most 7 cycles per cached inner level | 4 (bench); 3 or 4 on 992 levels, worst 4 | same RTL | bench workload; scripts/targets.sh, 2153be7 |
| eight separator compares and child select in one cycle | child register loaded at the first edge after the row leaves the macros on 1,092 selects, 0 wrong | same RTL | scripts/targets.sh, 2153be7 |
| one 16-byte buffer word per cycle per lane (at least 128 in 132 cycles) | one lane alone decoded 3,072 words in 3,072 cycles on a record-bound scan and 12,288 in 12,288 on a fill-bound one; a lane alone over 24 full leaves of records sends 65.6 records per 100 cycles at read latency 60 and 200 (one word a cycle, bound 63.6); a record-bound lane beside a fill-bound one sends 64.2 records per 100 cycles at worst from the 256th record after a record-port stop of 100, 300 or 1,000 cycles, at read latencies 20 to 250 and both lane counts (65.5 to 65.7 up to latency 200) | RTL of 7c5cdc2 on r18: the lane-alone figures the same; 33.1 after a stop at latencies 20 to 100 | scripts/targets.sh and bench lane_rate and lane_catchup, commit c1d412e |
| no unknown control output after reset | 0 unknowns in 20,552 checks (Icarus, four-state) | same RTL | scripts/four_state.sh, r18 |
| scan shift through every chain | 16 chains (15 of 1,433 or 1,434 flops, one of 85) pass on the final netlist, 1,594 shifts | 16 chains pass on the ECO's netlist, 1,594 shifts | scripts/scan_shift.sh, r18 |
| command and record ports 450 ps, AXI4 600 ps, registers 4.0 ns | in the constraints; sign-off's sdc, constrained and port timing pass (output setup +304.6 ps at SS) | pass (output setup +301.4 ps at SS) | constraints/, sign-off r18 |
| SLVT at most 25% of cells | 583 of 139,707 logic cells (0.42%) | 873 of 139,707 (0.62%) | scripts/slvt_share.tcl, r18 |
| 4:1 outline at 52% starting utilization | core 485.622 x 121.230 um, die 489.942 x 125.550 um, frozen; 52.54% after global placement; utilization 57.08% | outline, pins and tree unchanged (sign-off's frozen check); 57.08% | scripts/check_floorplan.tcl in make ci; scripts/utilization.tcl, CI of 5b33799 and r18 |
| coverage of lines and branches at least 90% | 99.1% and 98.9% | same RTL | signoff coverage in make ci; sign-off, r18 |
| mutants | 27 of 30 and 19 of 20 caught; the own target check fails on each of the four survivors | RTL of 7c5cdc2: 27 of 30 and 19 of 20 | signoff mutants in make ci, commit c1d412e; scripts/targets.sh, 1fc2d3d |
| static IR drop within 3% per rail | 1.39% VDD, 1.33% VSS (9.7 mV) at 104.7 mW | 1.39% VDD, 1.33% VSS (9.7 mV) at 105.3 mW | sign-off, r18 |
| power on the workload | 104.7 mW at TT | 105.3 mW at TT | sign-off, r18 |
| kit update: no banned cell, equal logic, macros unmoved, every change reported | n/a | no banned instance in the design before or after (none to replace); 291 cells resized in place (288 setup, 3 slew, one of them the register u_fill.second_beat), none added, removed or moved, no net rerouted; macros unmoved; report complete, and the check fails on a copy of the report without one row; on a copy with 16 planted banned cells all were replaced and routed, report complete (run r16) | scripts/eco_check.py and sign-off's frozen check, r18; `make eco-planted`, r16 |

## What is closed and what is open

Closed: the specification, interface description and review table (doc/),
the reference model and its cases, the full RTL at LANES = 4 with the
repairs of commits 672ee4f, 7c5cdc2 and c1d412e, the testbench with
twelve runs (lane_share, lane_catchup and lane_three run in lane_rate's,
since the bench allows twelve), and `signoff run
signoff/rse.toml --only lock,design,bench,coverage,mutants` (PASS in make
ci). Four lanes were chosen when three still missed the record-bound phase
(83 to 84 records per 100 cycles, run r01); since the repair the bench's
throughput runs pass at three lanes too (`make three-lanes`, part of make
ci), and the block stays at four lanes with its fixed outline and ten
macros. The flow builds the frozen design from an empty build folder to a
routed GDS and the kit-update ECO from it, and on run r18 (the RTL of
7c5cdc2) the whole
sign-off of the frozen design ends SIGNOFF PASS, and so does the
kit-update ECO's (`SIGNOFF PASS rse_eco: 30 passed`): setup and hold in both modes at SS, TT
and FF, slew and capacitance, port timing and skew, routing, DRC, LVS,
grid, IR drop, power, clocks, crossings, equivalence, the RTL match and
gate-level simulation on both netlists, and for the ECO the frozen outline,
pins, ports and tree and the committed views. The project's own checks
pass on both (scan shift through all 16 chains, four-state run, unmeasured
targets, utilization, SLVT share, and for the ECO scripts/eco_check.py),
except the clock report. The ECO's hand-off views are built and checked
(`make eco-views`, VIEWS PASS), its LEF abstract and Liberty models are
committed under views/ (run r18), and doc/integration.rst describes the
post-ECO block of run r18.

Open (signoff/pending holds the clock skew and RAM lead rows); the block is
not signed off for hand-off and release 1.0 is not made:

* The layout of the present RTL (commit c1d412e) has no sign-off yet.
  Run r20 routed with no marker and failed sign-off's electrical check on
  80 pins over the slew limit at SS and 104 at FF; its sign-off run was
  ended unfinished by a session stop, and its routing, DRC and clock
  checks, ECO and views did not report. The flow's mend
  (runs/r21_slew_repair.rst, runs/r23_global_route.rst) has not yet been
  seen on a routed block: runs r21 to r23 did not get through the global
  route stage, and run r24 was in its detailed route when the session
  stopped. With no wire limit before
  routing, a port buffer's long net like r20's fourth (109 um, 330.5 ps
  routed, 179.2 ps on a global route) meets only the last slew repair at
  global route and its 30% margin. The level-1 core_clk nets into the
  clock gates came 18 to 52 ps later on the first global route than on
  the placement estimate that the tree stage balances on, in r23 and its
  scratch runs, which feeds the skew item below. The sign-off, ECO and
  view figures above, the picture and doc/integration.rst are still those
  of run r18 on the RTL of 7c5cdc2, and the committed views are r18's.
  r20's clock report misses the skew budget by more than r18's (52.1 ps at
  SS, 42.3 ps at FF).
* Bench run lane_share measures the whole read bus only, so a fill unit
  that starved the held lane would pass it. The limit of one burst in 16
  cycles for a lane 64 words behind is held by the own target check (least
  spacing 16 cycles over 40 bursts to lanes behind on commit c1d412e, where
  the request window keeps lanes from falling that far behind, against
  3,284 on 2153be7), but that monitor relies on axi_arready staying high
  there. At three lanes the
  fourth scan waits for a lane until the window has closed. The record
  port's ready draws were checked at 10% to 100% only on scratch copies of
  the bench (128.0 to 128.9 on 7c5cdc2, 128.0 to 129.9 on c1d412e, the most
  at 10% and three lanes).
* The own target check's port_shared monitor counted a burst as open one
  cycle before the fill unit does, so where one lane's last burst closes in
  the cycle that grants another lane, it took the fill unit's correct
  one-cycle drop of port_shared for a fault (seen on a scratch copy of the
  fill unit whose lanes behind got a burst every 4 cycles, and on the RTL at
  read latencies 80 and 90 in a scratch copy of the check). Commit e001cc5
  counts a grant at the edge where it takes effect and allows the flag one
  register of delay instead of two. It passes on the RTL (0 wrong at
  latencies 60 to 250 in the scratch copy) and fails on five port_shared
  mutants, among them the flag one register late (959 wrong). The
  committed check runs at read latency 100 only, where that coincidence
  does not occur. Since commit c1d412e the monitor counts another lane's
  bursts only while that lane ran dry one sample earlier, judged from its
  ring pointers, state and record queue. It passes on the RTL and fails on a
  fill unit with the old rule (449,106 wrong) and on a lane whose dry flag
  ignores its record queue (17,919 wrong), both scratch copies.
* Clock skew on extracted parasitics is 41.7 ps at SS and 31.8 ps at FF on
  the frozen design of run r18 and 41.5 ps at SS and 33.2 ps at FF on the ECO's, against the
  plan's 30 ps, and the port registers spread by 30.3 ps at SS (27.3 ps at
  FF; 28.5 and 27.7 ps on the ECO's). Run r17's layout of the previous RTL had
  44.4 and 38.8 ps with its port registers within the budget, and r15's
  61.6 and 55.0 ps. Four attempts on r13 to r16 missed the budget, so it
  stays in signoff/pending. The tree stage balances on placement
  parasitics, which differ from the extraction by up to 50 ps from one
  register to another (mostly the long wires into the clock gates; run
  r13). A balance by flavour on the extracted wires (SWAP_CLOCK_BALANCE=1,
  left out of the flow) reached 27.0 ps at SS and 40.9 ps at FF in run
  r14's trial, with hold only +0.5 ps at SS at a partial sign-off. Padding
  the tree again at global route, on its parasitics (run r15, not in the
  flow), did not converge, since each new route moved the wires into the
  lane clock gates by up to 18.5 ps (runs/r15_clean_build.rst). Repeaters
  on the tree's long wires (run r16, not in the flow;
  runs/r16_repeaters.rst) left 176.2 and 137.2 ps when put on the routed
  tree and 73.5 and 69.2 ps on global-route parasitics when put in the tree
  stage; padding again at global route with every route held reached 28.1
  and 32.6 ps on its parasitics, FF still over, before the route adds its
  own error. Not tried: clock gates placed beside the buffers that feed
  them, so that the long wires lie inside each gate's own tree. `make
  clock-report` fails on both databases, and `make signoff` with it.
  Sign-off's port skew check passes (21.2 ps at SS against 55.6).
* The node cache's two pointer RAMs lead their registers by 35.3 ps (u_ptr1)
  and 36.5 ps (u_ptr0) at FF on the frozen design of r18 (34.7 and 35.9 ps on the
  ECO's), under the plan's 45 ps; the other eight RAMs lead by 46.1 to
  59.3 ps. The tree stage moved all six node-cache RAMs up to
  descent_clk's branch clknet_2_1_0 and padded them to its target of 55 ps
  at FF on placement parasitics, and on the extracted wires the pointer
  RAMs' registers arrive earlier than it estimated. Hold at every RAM input
  is met at sign-off, since the plan allows hold buffers where the lead
  falls short, but the lead itself is missed (signoff/pending, ram_lead).
  r17's layout had 46.1 ps at least.
* Hold margin: the frozen design meets hold by +3.1 ps at FF at sign-off
  (cmd_data[191] to u_dispatch.port_data[191]), and six endpoints stay
  under the flow's 6 ps hold margin after the hold stage (from +3.1 to
  +5.2 ps on the flow's timing). The hold stage could not give
  port_buffer_cmd_data_191 and five other buffers their slower twins, since
  a via on the output pin would come too close to the twin's obstruction. A
  hold repair by new buffers and a route with held nets (commit 05bc673)
  left corner-spacing faults that sign-off's routing and DRC checks found
  (run r17), as run r10's repair rounds did: a post-route change of wires
  needs the whole block routed again, about as long as a detailed route,
  which the flow does not do.
* The setup margin at SS is +25.9 ps on the frozen design (+40 ps was
  aimed at for the kit update), and +20.6 ps on the ECO's.
* Sign-off's DRC deck judges 128 of the die's 637 windows (its note). A
  second draw on the frozen design of r18 (`signoff run signoff/rse.toml
  --only drc --seed 2`) passed too (793 s); the other windows were not judged. Sign-off's
  routing check, which found run r17's corner-spacing faults on the first
  hold stage, covers the whole die and passes.
* The replacement of banned cells has not run on the design itself, which
  holds none. `make eco-planted` (run r16) runs the ECO's edit stage on a
  copy of the frozen final database with 16 banned cells planted in place
  of cells of equal logic (scripts/plant_banned.tcl): all 16 were replaced
  (the four AO333 and two OA333 split into three cells each), their 74
  nets and the 132 nets crossing the new cells routed with every other net
  held, the router leaving no marker, and
  scripts/eco_check.py passed on the result. The copy had no cleanup route,
  swap stage, equivalence check or sign-off; its setup under the raised
  capacitance read -12.0 ps before any swap. The split table is held to the
  kit's Liberty functions by scripts/check_eco_split.py (`make ci`).
* The router's own schedule needs about 48 GB at this size, whatever the
  thread count, the fill or the number of nets it routes (runs r08 to r19;
  peak 47.7 GB in r19 with a swap file). Its workers keep their checker
  data until the end of their batch, a quarter of the die (read in the
  router's source, run r20). The detailed route stage therefore runs the
  three passes that route every net on clips of 14 gcells instead of the
  router's 7; in run r20 the route peaked at 38,357 MB by the router's count, and no swap file is
  needed for `make signoff` (see Machine). The passes that repair markers
  keep the router's clip of 7, but not its widening of that clip after a
  congested pass from pass 8 on. The stages outside `make signoff` that
  run the router with its own schedule (the repair rounds and cleanup route,
  and the ECO's edit and cleanup routes when there are banned cells, as in
  `make eco-planted`) still need 50 GiB and a swap file on a 48 GiB machine.
* The ECO's register step (flow/eco_slew.tcl) moved u_fill.second_beat to
  SLVT, whose net of eight pins reached 326.4 ps against 320 under the
  raised capacitance. A register's flavour changes its clock pin's load a
  little, which the swap stages otherwise avoid so that the tree's
  arrivals stay as balanced. The step keeps a register off SLVT when it
  feeds a RAM input directly or through up to four buffers and inverters;
  a deeper path to a RAM would not be seen. The step was seen to work on
  r18 (eight pins to none), not to refuse a register. The ECO's worst slew
  at sign-off is 319.5 ps at u_fill.cell_3233/B1 against 320, so the kit
  update leaves almost no slew margin.
* flow/eco_slew.tcl repeats code of the swap stage (flow/vt_swap.tcl): the
  ECO report's rewrite and summary, the slew report's parser and the walk
  over a path's instances. The frozen design's swap script is left as it is,
  and moving that code into a shared file would change the frozen swap
  stage's inputs, so it stays repeated.
* The timing models leave out the SDC's derates (write_timing_model does
  not apply them); doc/integration.rst asks the chip to apply its own.
* repair_design leaves buffers in series on scan_en (64 on its 20,991
  loads in run r15; not counted on r17) and three SLVT wire buffers on
  core_clk's root ahead of the tree. Shift timing passes (+5.82 ns on
  r18), but neither net is built as a tree.
* Post-route repair with held nets (`make repair` and its rounds, runs r08
  and r10, and the first hold stage of r17) is not part of the flow: round
  3 of r10 met timing on the flow's extraction, but the router found 339
  corner-spacing markers between rerouted and held nets, and the cleanup
  route that would mend them was cut off.
* The flow's global-route estimate is optimistic against the extraction
  (run r09; in r12 hold fell from +10.0 to -7.0 ps and setup from +30.6 to
  +11.3 ps between the two, in r17 hold from +8.7 to -20.6 ps while setup
  went from +9.2 to +12.2 ps, in r18 setup from +30.1 to -18.6 ps and hold
  from +5.7 to -9.3 ps). Pessimistic layer values were found but not
  put into the flow.
* The block is about 2.6 times the plan's size per lane. The three-lane
  configuration passes the bench's throughput runs (commit c1d412e) but has
  not been laid out.
* The lane's decode-rate assertion excuses, besides an entry held by a full
  record queue that is not emptied and a word not yet arrived, the cycle in
  which the lane leaves a page or ends its scan, and the cycles after a
  page's last word while the lane waits for that decision. Neither decodes a
  word of the page, and in both the lane is not stalled. It also excuses a
  cycle in which the staging's write takes the macro port from a ring read
  while port_shared is high, which since commit c1d412e means that the
  descent has a node read open or another lane with bursts open has run dry.
  That excuse was to go with the repair of c1d412e, and it stays: built
  without it, the assertion fails in bench lane_catchup at read latency 100
  and in workload. After a record-port stop, the beats that were already in
  flight land at up to one word per cycle while the lane reads its ring,
  and the read bus cannot hold them while a lane that ran dry waits behind,
  so each of their words takes a port cycle from the reads. These go beyond
  the three causes that the assertion was to excuse (a full queue, a held
  record port, a word not arrived). The sign-off bench builds the RTL without
  its assertions, so only the own target check (and a bench build with
  Verilator's --assert, run r17) holds them.
* Four mutants survive the sign-off bench of commit c1d412e, which may not
  reach inside the design (`signoff help function`). They are the four that
  survived on 7c5cdc2, and the own target check was run on a scratch copy
  of each. Lane 1's count of open bursts in the fill unit with bit 2 stuck
  at 0 (4) gives the other lanes a wrong port_shared, which only moves port
  cycles. The own target check counts every lane's open bursts from its
  grants and beats and holds port_shared to them, to the dry lanes and to
  the descent's node reads, and fails, as does the fill unit's assertion on
  a burst closed while none is open. Lane 2's read address with bit 3
  inverted (18) misjudges its ring words by eight while a read is in
  flight, which matters only when the ring is nearly full. The request
  window keeps a lane that reads its ring at read latency 100 far from a
  full ring, so the own target check has a last phase at read latency 250,
  where the window covers the whole ring, with the record port stopped in
  short spells so that each lane reads its ring back at the credit limit
  (FIGURE ring_words_while_reading 253, commit 1fc2d3d). On this mutant
  lane 2 then asks for bursts with 253 to 255 words held (14 ring-credit
  faults) and its assertion on held words fails. Lane 3's freeze forced on whenever its record queue is full (25)
  only costs cycles, and the lane's decode-rate assertion fails in the four
  record-bound scans together. The descent's clock request forced on (99)
  changes no port (the gate only saves power). The own target check holds
  that request low from the third idle cycle and fails on this mutant.

## Scripts kept outside the flow

These change a routed database or the clock tree in ways that the present
flow does not use. They stay in the tree, are not run by `make final`,
`make signoff` or CI, and were last run at the commits named:

| Script | What it did | Run, commit |
|---|---|---|
| flow/route_repair.tcl, flow/route_clean.tcl (`make repair`, `repair2`, `repair3`, `cleanup`) | post-route repair with held nets, then the whole block routed again | r08 and r10, flow 6cfb035 |
| flow/clock_balance.tcl (`make swap SWAP_CLOCK_BALANCE=1`) | core_clk balanced by the flavour of its tree cells on the extracted wires | r14's trial, a27270e |
| runs/r16_tree_repeat.patch, runs/r16_midpoint_gr_pad.patch, runs/r16_clock_repeat_trial.tcl | repeaters and padding on the clock tree (tree stage, global route, routed tree) | r16, on d6190df and r15's databases |
| scripts/plant_banned.tcl (`make eco-planted`) | the kit-update ECO's edit stage on a copy with 16 planted banned cells | r16, 5b973a3 |
| flow/hold_eco.tcl as of 05bc673 | hold buffers on the routed database, routed with every other net held; left corner-spacing faults | r17, 05bc673 |

## Use

Everything runs from the repository root.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, the ECO's split of three-group gates against the kit's functions (`make check-eco-split`, which must also fail on a wrong split), sign-off of design, bench, coverage and mutants, the four-state run, the target checks and the three-lane bench runs, the flow through global placement with its checks, and the early sign-off run |
| `make synth`, `floorplan`, `scan`, `global`, `place`, `cts`, `groute`, `droute`, `swap`, `hold`, `final` | the flow stages, each saving a database under build/rse/; `final` also writes the DEF, netlist and GDS |
| `make swap` | the stage between detailed route and final, on the extracted wires and with no wire changed: cells of paths short of 20 ps of setup and drivers of pins over the slew limit move to SLVT (hold buffers at most from RVT to LVT, since the kit update bans their SLVT cells), and cells of paths short of 3 ps of hold move one flavour slower unless setup falls under 10 ps (build/rse/swap/swaps.rpt lists every change with its reason); with SWAP_CLOCK_BALANCE=1 it first balances core_clk by the flavour of its tree cells (flow/clock_balance.tcl; not part of the flow, see the open items) |
| `make hold` | the stage between swap and final, on the extracted wires and with no wire changed: each buffer on a path under 6 ps of hold at SS or FF goes to its slower twin of the same footprint (BUFx2 to HB2xp67, same flavour) when every via on its pins lands on the twin's pin and keeps M1 spacing to its other metal, and goes back if setup falls under 10 ps; an endpoint still under zero stops the stage (build/rse/hold/short_endpoints.rpt, hold_swaps.rpt, short_endpoints_after.rpt) |
| `make repair`, `repair2`, `repair3`, `cleanup` | the post-route repair in rounds on the detailed route database: ports buffered, slew, setup and hold mended on extracted parasitics, the changed nets routed with every other net held, then the last round's marker nets, then the whole block routed again with no net held (runs r08 and r10; not part of `make final`) |
| `make signoff` | every stage to GDS, then side by side the frozen design's own checks, clock report and sign-off run (`make signoff-frozen`) and the kit-update ECO's (`make eco-signoff`); SIGNOFF_FLAGS=--record records the figures |
| `make checks` | floorplan, scan, utilization and SLVT checks on the placed database |
| `make own-checks` | scan shift through every chain of the final netlist (`make scan-shift NETLIST=... SCAN_OUT=...` for another), four-state run, target checks |
| `make views`, `make check-views` | the hand-off views of the final database (LEF abstract, Liberty at SS, TT and FF, SPEF, SDC of each mode) into build/rse/views/, and their own check |
| `make eco`, `make eco-views`, `make eco-check`, `make eco-signoff` | the kit-update ECO on the final database (banned cells replaced and routed if any, then setup, slew and hold repaired under the raised wire capacitance by flavour, and registers still driving a pin over the slew limit moved to SLVT unless they feed a RAM, build/rse/eco_swap/eco_report.csv), its views into build/rse/views_eco/ with their check (`make eco-views-commit` copies the LEF and Liberty to views/), the ECO's check (no banned cell, macros in place, every changed instance in the report; then the same check must fail on a copy of the report without its first row), and all its own checks with its sign-off run |
| `make eco-planted` | the kit-update ECO's edit stage on a copy of the final database with 16 banned cells planted (scripts/plant_banned.tcl), then the ECO's check against that copy, in build/rse/eco_planted/ (run r16; needs the router's memory) |
| `make three-lanes` | the bench's throughput runs (workload, latency250, stalls, lane_rate, lane_share, lane_catchup, lane_three) on a copy of the RTL whose LANES default is 3 (scripts/bench_three_lanes.sh) |
| `make clock-report CLOCK_STAGE=cts` | clock insertion, skew and RAM lead at SS and FF, held to 30 ps and 45 ps |
| `python3 model/gen_cases.py` | rebuild tests/cases from the reference model |
| `signoff run signoff/rse.toml`, `signoff run signoff/rse_eco.toml --out build/signoff/rse_eco` | the full sign-off of the frozen design and of the kit-update ECO (run r18: SIGNOFF PASS rse, 28 checks; SIGNOFF PASS rse_eco, 30 checks) |

A stage reruns when the content of its inputs changes. build/ may be a link to
a folder elsewhere; nothing under it is committed.

Tools needed: the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU
make, with the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

### Machine

`make signoff` ran from an empty build folder on a machine of 15 cores and
47 GiB with no swap (run r20): the detailed router peaked at 38,357 MB by its
own count (37.4 GiB resident), with 9 GiB of the machine still free; the
sign-off part of that run was ended unfinished by a session stop. Each
stage that runs the router first checks its
free memory and swap (scripts/check_memory.sh, stopping with a plain
message): 40 GiB for the detailed route stage (DROUTE_GIB), 50 GiB for the
stages that run the router with its own schedule (ROUTER_GIB), which are
outside `make signoff` or run only when the ECO has banned cells to
replace. For those on a 48 GiB machine, add a swap file by hand
(`fallocate -l 24G /var/swapfile && chmod 600 /var/swapfile && mkswap
/var/swapfile && swapon /var/swapfile`) and stop other runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `rse` |
| tb/ | top-level testbench and the macro's behavioural model |
| model/ | reference model and case generator |
| tests/cases/ | generated test cases |
| tests/ | benches of the project's own checks |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes |
| views/ | the ECO's LEF abstract and Liberty models for the chip (generated, see views/README.rst) |
| runs/ | run table and records |
