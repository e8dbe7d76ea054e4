# rse: B+-tree range scan engine

The range scan engine answers range scans over the B+-tree index that a
key-value SSD controller keeps on flash. A scan request (start key, end key,
snapshot version, tag) arrives on a 512-bit command port. The engine walks the
inner levels through a 128-node cache or through its AXI4 read master, then
four decode lanes stream the leaf chain, rebuild the prefix-compressed keys,
apply the range, version and split rules, and send each visible record on a
256-bit AXI4-Stream. It is built in ASAP7 at 900 MHz with ten
fakeram_256x128 macros and is signed off as one flat block.

![Placed block, cells coloured by unit](runs/r02_place.png)

Placed block at commit bb5cd34 (run r02): lanes in blues, fill unit green,
merge teal, dispatcher orange, descent red, register file purple, macros grey.

**Status: not signed off.** The RTL, testbench and flow reach detailed
placement. Clock tree, routing, GDS and the full sign-off run have not been
run yet.

## Targets and results

| Target (the specification's) | Result | Source |
|---|---|---|
| core_clk 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | +0.3 ps after detailed placement, ideal clocks; not routed | r02, commit bb5cd34 |
| hold at SS and FF | +10.0 ps at FF after placement, ideal clocks | r02 |
| one 4 KiB leaf per 128 cycles (bound 132) | 128 at read latency 100 and 250 | bench workload and latency250, commit bb5cd34 |
| one record per cycle (bound 95 per 100) | 99, and 99 after record-port stalls | bench workload and stalls |
| at most 7 cycles per cached inner level | 4 | bench workload (FIGURE level_cycles) |
| eight separator compares and child select in one cycle | by design (descent cycle 1); not yet measured as a separate timing report | open |
| one 16-byte buffer word per cycle per lane | lane assertion, passes in every bench run | rtl/rse_lane.sv |
| command and record ports 450 ps, AXI4 600 ps, registers 4.0 ns | in the constraints; placed slack met | constraints/ |
| SLVT at most 25% of cells | 0 of 131,198 cells after global placement | scripts/slvt_share.tcl in make ci on a clean clone of c4fa497 |
| static IR drop within 3% per rail | not run | open |
| 4:1 outline at 52% starting utilization | core 485.5 x 121.2 um (aspect 4.005), 52.00% at the floorplan | scripts/check_floorplan.tcl and utilization.tcl in make ci on a clean clone of c4fa497 |
| ECO for the kit update | not started | open |

## What is closed and what is open

Closed: the specification, interface description and review table (doc/),
the reference model and its cases, the full RTL at LANES = 4, the testbench
with twelve runs, `signoff run signoff/rse.toml --only lock,design,bench`
(PASS), mutants (PASS, 9 survivors within the bars) and coverage (PASS), the
flow through detailed placement with scan stitching, and placed timing within
the stage's aim.

Open:

* LANES is 4. Three lanes would come nearer the plan's 50,000 instances, but
  at three lanes the record-bound phase gives 83 to 84 records per 100 cycles
  against 95 (run r01). The block is about 2.6 times the
  plan's size per lane.
* The throughput-at-three-lanes figure, the clock tree, routing, GDS, power,
  IR drop, DRC, LVS and every layout and timing sign-off check.
* Eight slew violations on the clock-gate enable logic after placement.
* The nine surviving mutants have no targeted test yet.
* The descent applies the node page, format and level checks before the
  update-version test, while the specification puts the version test first.
  No test case tells the two orders apart yet.

## Use

Everything runs from the repository root.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, sign-off of design, bench and mutants, the flow through global placement with its checks, and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under build/rse/ |
| `make checks` | floorplan, scan, utilization and SLVT checks on the placed database |
| `python3 model/gen_cases.py` | rebuild tests/cases from the reference model |
| `signoff run signoff/rse.toml` | the full sign-off (not yet run) |

A stage reruns when the content of its inputs changes. build/ may be a link to
a folder elsewhere; nothing under it is committed.

Tools needed: the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD, Verilator, KLayout, Python 3 and GNU make, with the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `rse` |
| tb/ | top-level testbench and the macro's behavioural model |
| model/ | reference model and case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
