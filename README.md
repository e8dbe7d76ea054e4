# rse: B+-tree range scan engine

The range scan engine answers range scans over the B+-tree index that a
key-value SSD controller keeps on flash. A scan request (start key, end key,
snapshot version, tag) arrives on a 512-bit command port. The engine walks the
inner levels through a 128-node cache or through its AXI4 read master, then
four decode lanes stream the leaf chain, rebuild the prefix-compressed keys,
apply the range, version and split rules, and send each visible record on a
256-bit AXI4-Stream. It is built in ASAP7 at 900 MHz with ten
fakeram_256x128 macros and is signed off as one flat block.

![Routed block after the kit-update ECO, signal metal M2 to M7 from the GDS, macros outlined](runs/r12_routed.png)

The routed block after the kit-update ECO: signal wires on M2 to M7 drawn
from the GDS, and the ten RAM macros outlined (scripts/routed_picture.py).
The ECO changed only cells' threshold flavours in place, so the picture of
its GDS in run r14 is byte for byte that of run r12's frozen design, the
file shown here.

**Status: not signed off for hand-off.** The RTL changed after its layout.
Commit 672ee4f repaired a lane's decode rate and STATUS.BUSY (design review,
Changes after RTL freeze), and 56345b2 rewrote the lane's decode-rate
assertion. The layout of this RTL, run r17 (the flow of commit dacb1bf from
an empty build folder, with the outline, macros and pins of the frozen
floorplan), was routed with no marker and was in its swap stage when the
session that ran it ended, and no final database, sign-off, own check of
the layout, kit-update ECO or view has been made from it
(runs/r17_lane_rate.rst). Every layout, sign-off and ECO figure
in this README is of the previous RTL (commit 8a50bd4), laid out in run r15,
and is not true of the present RTL. The RTL figures (testbench, coverage,
mutants, own target checks) are of the present RTL.

On the previous RTL both sign-off configurations passed:
on run r15 (commit 730250d), one `make signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record` from an empty build folder built every stage of
the frozen design and the kit-update ECO in 4 h 29 min and ended `SIGNOFF
PASS rse: 28 passed` for the frozen design and `SIGNOFF PASS rse_eco: 30
passed` for the ECO, in both modes at SS, TT and FF, and runs/signoff.csv
holds the figures that it recorded. The project's own checks pass on both databases except the clock
report, which holds core_clk's skew to the plan's 30 ps: 61.6 ps at SS and
55.0 ps at FF on the frozen design, 65.0 and 58.0 ps under the kit update's
raised capacitance. That item stays open (signoff/pending), so `make
signoff` ends with a failure and there is no release. The other open items
are listed below.

The outline, pins and macro placement are fixed. Run r15 built
everything from an empty build folder on one commit; the databases of the
tree, global route, detailed route, swap and final stages and of every ECO
stage are byte for byte those of runs r13 and r14 (`cmp`), so the figures below,
first taken in run r14 (runs/r14_eco.rst), are also r15's
(runs/r15_clean_build.rst).

The flow closes timing before routing with SLVT open to the repairs and a
30 ps setup margin (global route ends at +30.6 ps with no overflow), and
mends what the extraction finds after routing without touching a wire: a
swap stage moves cells on short setup paths and slew drivers to SLVT, and
cells on short hold paths one flavour slower, since the three flavours
share every cell's layout. The kit-update ECO starts from the frozen final
database: it replaces banned cells (the design has none), then repairs
setup, slew and hold under the raised capacitance by flavour, with no wire
changed.

## Targets and results

Frozen: the final database of the frozen design, kit rules. ECO: the
kit-update ECO, extracted with the raised capacitance (+10% on M1 to M3,
+6% on M4 to M7) at every corner. Both from run r15 on commit 730250d, whose
databases and recorded figures equal run r14's (commit a38eab5), unless
marked.

| Target (the specification's) | Frozen | ECO | Source |
|---|---|---|---|
| core_clk 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | +11.9 ps at SS, +129.9 ps at TT, +183.9 ps at FF (func); +5.82 ns in shift | +5.1 ps at SS, +143.9 ps at TT, +193.3 ps at FF (func); +5.82 ns in shift | sign-off, r14 |
| hold at SS and FF | +5.1 ps at SS, +9.0 ps at TT, +3.6 ps at FF, both modes | +10.4 ps at SS, +8.2 ps at TT, +3.0 ps at FF, both modes | sign-off, r14 |
| clock skew within 30 ps at SS and FF, port registers included | 61.6 ps at SS, 55.0 ps at FF; port registers 31.4 and 31.1 ps (missed, signoff/pending) | 65.0 ps at SS, 58.0 ps at FF; port registers 32.1 and 32.6 ps (missed) | scripts/clock_report.tcl, r14; sign-off's own port skew check passes (25.7 and 27.1 ps against 55.6) |
| SRAM clock lead at least 45 ps at FF | 50.1 to 59.8 ps on all ten RAMs | 50.4 to 60.8 ps | scripts/clock_report.tcl, r14 |
| no global-route overflow; routed with no open or short | overflow 0, 25.5% of tracks; routing and DRC checks clean (the router itself left 2 spacing markers) | no wire changed; routing and DRC checks clean | r12 global route; sign-off, r14 |
| one 4 KiB leaf per 128 cycles (bound 132) | 128 at read latency 100 and 250 | same RTL | bench workload and latency250 |
| one record per cycle (bound 95 per 100) | 100, and 100 after record-port stalls; the same at LANES = 3 | same RTL | bench workload and stalls, commit 672ee4f; `make three-lanes` |
| at most 7 cycles per cached inner level | 4 (bench); 3 or 4 on 974 levels, worst 4 | same RTL | bench workload; scripts/targets.sh |
| eight separator compares and child select in one cycle | child register loaded at the first edge after the row leaves the macros on 1,061 selects, 0 wrong | same RTL | scripts/targets.sh |
| one 16-byte buffer word per cycle per lane (at least 128 in 132 cycles) | one lane alone decoded 3,072 words in 3,072 cycles on a record-bound scan and 12,288 in 12,288 on a fill-bound one; a lane alone over 24 full leaves of records sends 65.6 records per 100 cycles at read latency 60 and 200 (one word a cycle, bound 63.6) | same RTL | scripts/targets.sh and bench lane_rate, commit 672ee4f |
| no unknown control output after reset | 0 unknowns in 20,552 checks (Icarus, four-state) | same RTL | scripts/four_state.sh |
| scan shift through every chain | 16 chains (15 of 1,393 or 1,394 flops, one of 85) pass on the final netlist | 16 chains pass on the ECO's netlist | scripts/scan_shift.sh, r14 |
| command and record ports 450 ps, AXI4 600 ps, registers 4.0 ns | in the constraints; sign-off's sdc, constrained and port timing pass (output setup +298.2 ps at SS) | pass (output setup +292.8 ps at SS) | constraints/, sign-off r14 |
| SLVT at most 25% of cells | 772 of 139,710 logic cells (0.55%) | 1,293 of 139,710 (0.93%) | scripts/slvt_share.tcl, r14 |
| 4:1 outline at 52% starting utilization | core 485.622 x 121.230 um, die 489.942 x 125.550 um, frozen; utilization 56.63% | outline, pins and tree unchanged (sign-off's frozen check); 56.63% | scripts/check_floorplan.tcl in make ci; scripts/utilization.tcl, r14 |
| coverage of lines and branches at least 90% | 99.0% and 98.8% | same RTL | signoff coverage in make ci, commit 4810c0c |
| mutants | 29 of 30 and 18 of 20 caught; the own target check fails on each of the three survivors | same RTL | signoff mutants in make ci, commit 4810c0c; scripts/targets.sh |
| static IR drop within 3% per rail | 1.39% VDD, 1.33% VSS (9.7 mV) at 104.1 mW | 1.39% VDD, 1.33% VSS (9.7 mV) at 104.7 mW | sign-off, r14 |
| power on the workload | 104.1 mW at TT | 104.7 mW at TT | sign-off, r14 |
| kit update: no banned cell, equal logic, macros unmoved, every change reported | n/a | no banned instance in the design before or after (none to replace); 525 cells resized in place (520 setup, 4 hold, 1 slew), none added, removed or moved, no net rerouted; macros unmoved; report complete; on a copy with 16 planted banned cells all were replaced and routed, report complete (run r16) | scripts/eco_check.py and sign-off's frozen check, r14; `make eco-planted`, r16 |

## What is closed and what is open

Closed: the specification, interface description and review table (doc/),
the reference model and its cases, the full RTL at LANES = 4 with the
repair of commit 672ee4f, the testbench with twelve runs, and `signoff run
signoff/rse.toml --only lock,design,bench,coverage,mutants` (PASS in make
ci). Four lanes were chosen when three still missed the record-bound phase
(83 to 84 records per 100 cycles, run r01); since the repair the bench's
throughput runs pass at three lanes too (`make three-lanes`, run r17), and
the block stays at four lanes with its fixed outline and ten macros. The flow builds the frozen design to a routed GDS, and
the kit-update ECO from it, in one `make signoff` from an empty build folder
(run r15, 4 h 29 min, peak 46.7 GiB in the detailed router), and the whole
sign-off of each ends SIGNOFF PASS (runs r14 and r15): setup and hold in both modes at SS, TT and FF, slew and
capacitance, port timing and skew, routing, DRC, LVS, grid, IR drop, power,
clocks, crossings, equivalence, the RTL match and gate-level simulation on
both netlists, and for the ECO the frozen outline, pins, ports and tree and
the committed views. The project's own checks pass on both (scan shift
through all 16 chains, four-state run, unmeasured targets, utilization,
SLVT share, and for the ECO scripts/eco_check.py), except the clock report.
The ECO's hand-off views are built and checked (`make eco-views`, VIEWS
PASS), its LEF abstract and Liberty models are committed under views/ (run r14,
commit a38eab5), and
doc/integration.rst describes the post-ECO block.

Open (signoff/pending holds the clock skew row); the block is not signed
off for hand-off and release 1.0 is not made:

* The present RTL has not been laid out to the end or signed off, and the
  kit-update ECO and the hand-off views (views/, doc/integration.rst) are
  still those of the previous RTL. Run r17 built it with the flow of run r15
  and the frozen outline, band widths and pins: global route with no
  overflow (26.1% of tracks), setup +9.2 ps and hold +8.7 ps on the stage's
  estimate (r15: +30.6 ps), then a detailed route that left no marker after
  six passes. On the routed wires the swap stage read setup +12.2 ps,
  which 67 cells moved to SLVT raised to +27.7 ps, and hold -20.6 ps at
  FF; its hold step was running when the session ended, so whether the
  flavour moves mend that hold is not known. At global route the stage's
  last setup repair had reached +30.8 ps, and its closing report's worst
  path, axi_rvalid into the fill unit's read queue (u_fill.in_data), runs
  through two hold buffers that the last hold repair put on it.
* Clock skew on extracted parasitics is 61.6 ps at SS and 55.0 ps at FF
  (frozen) and 65.0 and 58.0 ps (ECO) against the plan's 30 ps, and the
  port registers' spread 31.4 and 31.1 ps (frozen), 32.1 and 32.6 ps
  (ECO). Four attempts have missed it, so it stays in signoff/pending with
  these figures. The tree stage balances on placement parasitics, which
  differ from the extraction by up to 50 ps from one register to another
  (mostly the long wires into the clock gates; run r13). A balance by
  flavour on the extracted wires (SWAP_CLOCK_BALANCE=1, left out of the
  flow) reached 27.0 ps at SS and 40.9 ps at FF in run r14's trial; a
  partial sign-off of that trial (slack, clocks, electrical) passed with
  setup +19.0 ps but hold only +0.5 ps at SS on scan_in[11]; on the trial's
  final database a new session reads the arrivals about 2.3 ps wider at
  each end than the trial's balance did, unexplained. Padding the tree
  again at global route, on its parasitics (run r15, not in the flow), did
  not converge: after a round of padding a new route of the block moved the
  wires into the lane clock gates and the stacked delay chains by up to
  18.5 ps, so each round missed by up to a step, and in four rounds the
  latest register rose 31 ps past its target with 1,763 buffers added
  (runs/r15_clean_build.rst). Repeaters on the tree's long wires (run r16,
  not in the flow; runs/r16_repeaters.rst) aimed at what a flavour cannot
  move: on r15's extracted wires the wire into lanes 2 and 3's clock gates
  takes 47 ps at SS and 44 ps at FF, and wires keep their delay at FF where
  cells fall to 0.54 of theirs. Put on the routed tree, the repeaters and
  the reroute left 176.2 and 137.2 ps; put in the tree stage (beyond 60 um)
  and judged at global route, 73.5 and 69.2 ps on its parasitics against
  the flow's 59.0 and 55.6, because a repeater at the far end of a long
  wire does not shorten it and the placement estimate still misses the
  global route's wire delays by 9.9 ps (standard deviation) from register
  to register. Padding again at global route with every route held
  converges (59.2 and 55.6 ps down to 29.4 and 34.4 ps on its parasitics,
  1,413 buffers), and with midpoint repeaters on the long tree nets to
  26.5 and 32.1 ps; with an estimate on placement parasitics ahead of the
  global-route one (without it the stage's repairs stopped on EST-0104)
  the stage then ended at 28.1 and 32.6 ps, setup +29.9 ps and hold
  +8.5 ps. FF stays over the budget before the route adds its own error:
  lanes 2 and 3 come 12 ps late at FF behind the wire into their gates. Not tried: clock gates placed beside the buffers that
  feed them, so that the long wires lie inside each gate's own tree.
  `make clock-report` fails on both databases, and `make signoff` with it.
  Sign-off's port skew check passes.
* The setup margin at SS is +11.9 ps on the frozen design (+40 ps was
  aimed at for the kit update), and the ECO's is +5.1 ps: its swap stage
  left 9 endpoints under its 20 ps margin with every cell on their paths
  already SLVT.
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
* The detailed router needs about 48 GB at this size, whatever the thread
  count, the fill or the number of nets it routes (run r08): 2 hours
  5 minutes at 14 threads in r15 (2 h 20 min in r13, beside other runs),
  peak resident set 46.7 GiB. This 48 GiB machine needs a swap
  file for it, which is made by hand (`fallocate -l 24G /var/swapfile &&
  chmod 600 /var/swapfile && mkswap /var/swapfile && swapon
  /var/swapfile`), and every stage that runs the router first checks for
  50 GiB of free memory and swap (scripts/check_memory.sh) and stops with a
  plain message otherwise. What drives the router's memory was not found.
  The swap stages peak at 19.7 GiB (33.9 GiB with the clock balance).
* The timing models leave out the SDC's derates (write_timing_model does
  not apply them); doc/integration.rst asks the chip to apply its own.
* repair_design leaves 64 buffers in series on scan_en (20,991 loads) and
  three SLVT wire buffers on core_clk's root ahead of the tree. Shift
  timing passes (+5.8 ns), but neither net is built as a tree.
* Post-route repair with held nets (`make repair` and its rounds, runs r08
  and r10) is not part of the flow: round 3 of r10 met timing on the flow's
  extraction, but the router found 339 corner-spacing markers between
  rerouted and held nets, and the cleanup route that would mend them was
  cut off.
* The flow's global-route estimate is optimistic against the extraction
  (run r09; in r12 hold fell from +10.0 to -7.0 ps and setup from +30.6 to
  +11.3 ps between the two). Pessimistic layer values were found but not
  put into the flow.
* The block is about 2.6 times the plan's size per lane. The three-lane
  configuration passes the bench's throughput runs (run r17) but has not
  been laid out.
* The lane's decode-rate assertion excuses, besides an entry held by a full
  record queue that is not emptied and a word not yet arrived, the cycle in
  which the lane leaves a page or ends its scan, and the cycles after a
  page's last word while the lane waits for that decision. Neither decodes a
  word of the page, and in both the lane is not stalled, but they go beyond
  the three causes that the assertion was to excuse (a full queue, a held
  record port, a word not arrived). The sign-off bench builds the RTL without
  its assertions, so only the own target check (and a bench build with
  Verilator's --assert, run r17) holds them.
* Three mutants survive the sign-off bench, which may not reach inside the
  design (`signoff help function`). A lane's freeze forced on whenever its
  record queue is full (23) and its early page change switched off (109)
  only cost cycles while the record port or the 3% slack of the bounds
  hides them; the own target check fails on both (the lane's decode-rate
  assertion in its four record-bound scans together, and its lone lanes'
  one word a cycle). The descent's clock request forced on (97)
  changes no port (the gate only saves power); the own target check holds that request
  low from the third idle cycle and fails on this mutant.

## Use

Everything runs from the repository root.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, the ECO's split of three-group gates against the kit's functions (`make check-eco-split`, which must also fail on a wrong split), sign-off of design, bench, coverage and mutants, the four-state run, the target checks and the three-lane bench runs, the flow through global placement with its checks, and the early sign-off run |
| `make synth`, `floorplan`, `scan`, `global`, `place`, `cts`, `groute`, `droute`, `swap`, `hold`, `final` | the flow stages, each saving a database under build/rse/; `final` also writes the DEF, netlist and GDS |
| `make swap` | the stage between detailed route and final, on the extracted wires and with no wire changed: cells of paths short of 20 ps of setup and drivers of pins over the slew limit move to SLVT, and cells of paths short of 3 ps of hold move one flavour slower unless setup falls under 10 ps (build/rse/swap/swaps.rpt lists every change with its reason); with SWAP_CLOCK_BALANCE=1 it first balances core_clk by the flavour of its tree cells (flow/clock_balance.tcl; not part of the flow, see the open items) |
| `make hold` | the stage between swap and final, on the extracted wires and with no wire changed: each buffer on a path under 6 ps of hold at SS or FF goes to its slower twin of the same footprint (BUFx2 to HB2xp67, same flavour) when every via on its pins lands on the twin's pin and keeps M1 spacing to its other metal, and goes back if setup falls under 10 ps; an endpoint still under zero stops the stage (build/rse/hold/short_endpoints.rpt, hold_swaps.rpt, short_endpoints_after.rpt) |
| `make repair`, `repair2`, `repair3`, `cleanup` | the post-route repair in rounds on the detailed route database: ports buffered, slew, setup and hold mended on extracted parasitics, the changed nets routed with every other net held, then the last round's marker nets, then the whole block routed again with no net held (runs r08 and r10; not part of `make final`) |
| `make signoff` | every stage to GDS, then side by side the frozen design's own checks, clock report and sign-off run (`make signoff-frozen`) and the kit-update ECO's (`make eco-signoff`); SIGNOFF_FLAGS=--record records the figures |
| `make checks` | floorplan, scan, utilization and SLVT checks on the placed database |
| `make own-checks` | scan shift through every chain of the final netlist (`make scan-shift NETLIST=... SCAN_OUT=...` for another), four-state run, target checks |
| `make views`, `make check-views` | the hand-off views of the final database (LEF abstract, Liberty at SS, TT and FF, SPEF, SDC of each mode) into build/rse/views/, and their own check |
| `make eco`, `make eco-views`, `make eco-check`, `make eco-signoff` | the kit-update ECO on the final database (banned cells replaced and routed if any, then setup, slew and hold repaired under the raised wire capacitance by flavour, build/rse/eco_swap/eco_report.csv), its views into build/rse/views_eco/ with their check (`make eco-views-commit` copies the LEF and Liberty to views/), the ECO's check (no banned cell, macros in place, every changed instance in the report; then the same check must fail on a copy of the report without its first row), and all its own checks with its sign-off run |
| `make eco-planted` | the kit-update ECO's edit stage on a copy of the final database with 16 banned cells planted (scripts/plant_banned.tcl), then the ECO's check against that copy, in build/rse/eco_planted/ (run r16; needs the router's memory) |
| `make three-lanes` | the bench's throughput runs (workload, latency250, stalls, lane_rate) on a copy of the RTL whose LANES default is 3 (scripts/bench_three_lanes.sh) |
| `make clock-report CLOCK_STAGE=cts` | clock insertion, skew and RAM lead at SS and FF, held to 30 ps and 45 ps |
| `python3 model/gen_cases.py` | rebuild tests/cases from the reference model |
| `signoff run signoff/rse.toml`, `signoff run signoff/rse_eco.toml --out build/signoff/rse_eco` | the full sign-off of the frozen design and of the kit-update ECO (run r14: SIGNOFF PASS, 28 and 30 checks) |

A stage reruns when the content of its inputs changes. build/ may be a link to
a folder elsewhere; nothing under it is committed.

Tools needed: the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU
make, with the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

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
