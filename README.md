# rse: B+-tree range scan engine

The range scan engine answers range scans over the B+-tree index that a
key-value SSD controller keeps on flash. A scan request (start key, end key,
snapshot version, tag) arrives on a 512-bit command port. The engine walks the
inner levels through a 128-node cache or through its AXI4 read master, then
four decode lanes stream the leaf chain, rebuild the prefix-compressed keys,
apply the range, version and split rules, and send each visible record on a
256-bit AXI4-Stream. It is built in ASAP7 at 900 MHz with ten
fakeram_256x128 macros and is signed off as one flat block.

![Routed block, signal metal M2 to M7 from the GDS, macros outlined](runs/r06_routed.png)

The routed block of run r06: signal wires on M2 to M7 drawn from the GDS, and
the ten RAM macros outlined (scripts/routed_picture.py).

**Status: not signed off.** The RTL is frozen (commit 8a50bd4) and its outline
is fixed. Run r06 (flow of commit fbeacfe) routed the block to GDS and ran
the whole sign-off on it, in both modes at SS, TT and FF with extracted
parasitics: 26 checks pass, among them routing, DRC, LVS, grid, power, IR
drop, clocks, gate-level simulation and equivalence. Two fail and stand in
signoff/pending: setup at SS misses by 22.2 ps on 42 endpoints, and 40 pins
break the slew limit at SS (14 at FF), while 14 input ports have no buffer.
With those rows the whole run ends SIGNOFF OPEN.

## Targets and results

| Target (the specification's) | Result | Source |
|---|---|---|
| core_clk 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | -22.2 ps on 42 of 43,371 endpoints (missed, pending); +141.4 ps at TT, +208.4 ps at FF | sign-off, r06 |
| hold at SS and FF | +4.1 ps at SS, +1.6 ps at FF, both modes | sign-off, r06 |
| clock skew within 30 ps at SS and FF, port registers included | 56.9 ps at SS, 44.6 ps at FF on extracted parasitics (missed); port registers 32.4 and 23.8 ps; sign-off's port skew 27.2 ps against 55.6 passes. On placement parasitics 25.5 and 26.6 ps (r05) | scripts/clock_report.tcl on the final database, r06 |
| SRAM clock lead at least 45 ps at FF | 47.6 to 64.2 ps on all ten RAMs, extracted | scripts/clock_report.tcl, r06 |
| no global-route overflow; routed with no open or short | overflow 0, 24.6% of tracks; routing and DRC checks clean (0 markers) | r06, sign-off |
| one 4 KiB leaf per 128 cycles (bound 132) | 128 at read latency 100 and 250 | bench workload and latency250 |
| one record per cycle (bound 95 per 100) | 99, and 99 after record-port stalls | bench workload and stalls |
| at most 7 cycles per cached inner level | 4 (bench); 3 or 4 on 974 levels, worst 4 | bench workload; scripts/targets.sh |
| eight separator compares and child select in one cycle | child register loaded at the first edge after the row leaves the macros on 1,061 selects, 0 wrong | scripts/targets.sh |
| one 16-byte buffer word per cycle per lane | 0 skipped cycles; one lane alone wrote 12,288 words in 12,288 cycles | scripts/targets.sh |
| no unknown control output after reset | 0 unknowns in 20,552 checks (Icarus, four-state) | scripts/four_state.sh |
| scan shift through every chain | 16 chains (15 of 1,393 or 1,394 flops, one of 85) pass on the final netlist | scripts/scan_shift.sh, r06 |
| command and record ports 450 ps, AXI4 600 ps, registers 4.0 ns | in the constraints; sign-off's sdc, constrained and port timing pass (output setup +281.6 ps at SS) | constraints/, sign-off r06 |
| SLVT at most 25% of cells | 0 (no SLVT library is loaded) | scripts/slvt_share.tcl, r06 |
| 4:1 outline at 52% starting utilization | core 485.622 x 121.230 um, die 489.942 x 125.550 um, frozen | scripts/check_floorplan.tcl in make ci |
| coverage of lines and branches at least 90% | 99.0% and 98.6% | signoff coverage in make ci |
| mutants | 30 of 30 and 19 of 20 caught | signoff mutants in make ci |
| static IR drop within 3% per rail | 1.39% VDD, 1.33% VSS (9.7 mV) at 104.2 mW | sign-off, r06 |
| power on the workload | 104.2 mW at TT (macros 50.5, clock 22.3) | sign-off, r06 |
| ECO for the kit update | not started | open |

## What is closed and what is open

Closed: the specification, interface description and review table (doc/),
the reference model and its cases, the full RTL at LANES = 4, frozen, the
testbench with twelve runs, and `signoff run signoff/rse.toml --only
lock,design,bench,coverage,mutants` (PASS in make ci). The flow builds the
frozen design to a routed GDS (run r06), and the whole sign-off run on it
passes every check but slack and electrical: routing (no marker, open or
short), DRC, LVS, grid, IR drop, power, clocks, crossings, equivalence, the
RTL match and gate-level simulation on both netlists. The project's own
checks (scan shift through all 16 chains of the final netlist, four-state
run, unmeasured targets, utilization, SLVT share) pass on run r06.

Open (signoff/pending lists the sign-off items):

* Setup at SS: -22.2 ps on 42 lane-to-merge endpoints on extracted
  parasitics. The flow met setup on global-route parasitics (0.0 ps), and no
  repair runs on the routed database yet.
* Slew: 40 pins over 320 ps at SS (worst 358.6 ps) and 14 at FF, for the
  same reason.
* Fourteen input ports (axi_rvalid, cmd_data[176] and 12 more) drive logic
  without a buffer. The flow does not buffer input ports; the others have
  hold buffers at them.
* Clock skew on extracted parasitics is 56.9 ps at SS and 44.6 ps at FF
  against the plan's 30 ps (25.5 and 26.6 ps on the placement parasitics
  that the tree was balanced on), so `make clock-report` fails on the final
  database and `make signoff` fails with it. Sign-off's port skew check
  passes.
* The flow's own timing after detailed route (+103.3 ps setup, -63.3 ps
  hold) disagrees with sign-off's; the cause is not known and the flow's
  figure is not used.
* The detailed router needs about 47 GB of memory at this size (the machine
  has 47 GB; it ran with a 24 GB swap file added by hand) and 2 hours 7
  minutes at 14 threads.
* LANES is 4. Three lanes would come nearer the plan's 50,000 instances, but
  at three lanes the record-bound phase gives 83 to 84 records per 100 cycles
  against 95 (run r01). The block is about 2.6 times the plan's size per lane.
* One mutant survives: the descent's clock request forced on, which changes
  no port (the gate only saves power).
* The hand-off views other than GDS, DEF and netlist (LEF, Liberty, SPEF,
  SDC) are not built yet, and the kit-update ECO is not started.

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
| `signoff run signoff/rse.toml` | the full sign-off (run r06: FAIL on slack and electrical, both pending) |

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
