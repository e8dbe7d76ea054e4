# rse: B+-tree range scan engine

The range scan engine answers range scans over the B+-tree index that a
key-value SSD controller keeps on flash. A scan request (start key, end key,
snapshot version, tag) arrives on a 512-bit command port. The engine walks the
inner levels through a 128-node cache or through its AXI4 read master, then
four decode lanes stream the leaf chain, rebuild the prefix-compressed keys,
apply the range, version and split rules, and send each visible record on a
256-bit AXI4-Stream. It is built in ASAP7 at 900 MHz with ten
fakeram_256x128 macros and is signed off as one flat block.

![Placed block after the clock tree and global route, cells coloured by unit](runs/r03_place.png)

The frozen design after the clock tree and global route (run r03, the same
placement as r04): lanes in
blues, fill unit green, merge teal, dispatcher orange, descent red, register
file purple, macros grey. Cells that no unit owns (clock, delay and repair
buffers) are light grey.

**Status: not signed off.** The RTL is frozen (commit 8a50bd4) and its outline
is fixed. Run r05 rebuilt the frozen design from an empty build folder with
the flow of commit 13f984b and repeated run r04 exactly through the clock
tree and global route: no overflow, and timing met on global-route
parasitics. Its detailed route was stopped unfinished in its optimization
iteration 7 (2,999 violations left after iteration 6, 3 hours 54 minutes into
the stage), so no
routed database or GDS exists yet and the full sign-off run has not been
run.

## Targets and results

| Target (the specification's) | Result | Source |
|---|---|---|
| core_clk 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | +0.1 ps after global route and repair, propagated clocks, global-route parasitics; not yet extracted | r04 and r05 (equal) |
| hold at SS and FF | +8.0 ps at FF after global route | r04 and r05 (equal) |
| clock skew within 30 ps at SS and FF, port registers included | 25.5 ps at SS, 26.6 ps at FF; port registers 23.6 and 22.6 ps; placement parasitics | r04 and r05 (equal), scripts/clock_report.tcl on the tree stage |
| SRAM clock lead at least 45 ps at FF | 51.5 to 57.6 ps on all ten RAMs | r04 and r05 (equal) |
| no global-route overflow | 0, 24.6% of tracks used | r04 and r05 (equal) |
| one 4 KiB leaf per 128 cycles (bound 132) | 128 at read latency 100 and 250 | bench workload and latency250 |
| one record per cycle (bound 95 per 100) | 99, and 99 after record-port stalls | bench workload and stalls |
| at most 7 cycles per cached inner level | 4 (bench); 3 or 4 on 974 levels, worst 4 | bench workload; scripts/targets.sh |
| eight separator compares and child select in one cycle | child register loaded at the first edge after the row leaves the macros on 1,061 selects, 0 wrong | scripts/targets.sh |
| one 16-byte buffer word per cycle per lane | 0 skipped cycles; one lane alone wrote 12,288 words in 12,288 cycles | scripts/targets.sh |
| no unknown control output after reset | 0 unknowns in 20,552 checks (Icarus, four-state) | scripts/four_state.sh |
| scan shift through every chain | 16 chains (15 of 1,393 or 1,394 flops, one of 85) pass on netlists of the tree stage's database, with escaped and with vector ports; the final netlist is not routed yet | scripts/scan_shift.sh, r04 |
| command and record ports 450 ps, AXI4 600 ps, registers 4.0 ns | in the constraints; met after global route | constraints/ |
| SLVT at most 25% of cells | 0 (no SLVT library is loaded) | scripts/slvt_share.tcl |
| 4:1 outline at 52% starting utilization | core 485.622 x 121.230 um, die 489.942 x 125.550 um, frozen | scripts/check_floorplan.tcl in make ci |
| coverage of lines and branches at least 90% | 99.0% and 98.6% | signoff coverage in make ci |
| mutants | 30 of 30 and 19 of 20 caught | signoff mutants in make ci |
| static IR drop within 3% per rail | not run | open |
| ECO for the kit update | not started | open |

## What is closed and what is open

Closed: the specification, interface description and review table (doc/),
the reference model and its cases, the full RTL at LANES = 4, now frozen, the
testbench with twelve runs, and `signoff run signoff/rse.toml --only
lock,design,bench,coverage,mutants` (PASS in make ci). The flow builds the
frozen design through the clock tree and global route with no overflow. The
project's own checks (scan shift, four-state run, unmeasured targets) are
written and pass on the RTL and the placed netlist.

Open:

* Detailed routing, fill and the GDS of the frozen design, and with them
  every layout, timing, power, IR drop, DRC and LVS check of the full sign-off
  run. In run r05 the detailed router took 45 GB of memory (the machine has
  47 GB; it ran on a 24 GB swap file added by hand) and brought the
  violations from 65,468 after iteration 0 to 2,999 after iteration 6, in
  3 hours 54 minutes at 12 threads, before it was stopped. Why it converges
  this slowly, and what the remaining violations are, is not yet known: the
  stage now reports the markers after every pass.
* The placed database fails the sign-off supply check on 18,006 pins of
  buffers added after the last global_connect (trial run in r05). The detail
  route stage connects them, which has not yet been checked on a routed
  database.
* The sign-off gate-level simulation refused the netlists of runs up to r04,
  whose ports were split into escaped bits. Synthesis keeps the RTL's vector
  ports from commit 26823c5 (checked through global placement, same cells),
  and the final stage names the ports of older databases as bus bits. In
  trial runs with files.odb pointed at r04's tree stage, equiv, rtl,
  structure, crossings and size passed, and after the final stage's steps on
  that database gatesim passed all twelve runs on the final netlist (it
  still fails on r04's synthesized netlist). These are not the full run.
* LANES is 4. Three lanes would come nearer the plan's 50,000 instances, but
  at three lanes the record-bound phase gives 83 to 84 records per 100 cycles
  against 95 (run r01). The block is about 2.6 times the plan's size per lane.
* One mutant survives: the descent's clock request forced on, which changes
  no port (the gate only saves power).

## Use

Everything runs from the repository root.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, sign-off of design, bench, coverage and mutants, the four-state run and the target checks, the flow through global placement with its checks, and the early sign-off run |
| `make synth`, `floorplan`, `scan`, `global`, `place`, `cts`, `groute`, `droute`, `final` | the flow stages, each saving a database under build/rse/; `final` also writes the DEF, netlist and GDS |
| `make signoff` | every stage to GDS, the project's own checks and the whole sign-off run |
| `make checks` | floorplan, scan, utilization and SLVT checks on the placed database |
| `make own-checks` | scan shift through every chain of the final netlist, four-state run, target checks |
| `make clock-report CLOCK_STAGE=cts` | clock insertion, skew and RAM lead at SS and FF, held to 30 ps and 45 ps |
| `python3 model/gen_cases.py` | rebuild tests/cases from the reference model |
| `signoff run signoff/rse.toml` | the full sign-off (not yet run on a routed database) |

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
| doc/ | specification, interface, design review |
| runs/ | run table and records |
