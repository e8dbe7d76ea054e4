# rse: B+-tree range scan engine

The range scan engine answers range scans over the B+-tree index that a
key-value SSD controller keeps on flash. A scan request (start key, end key,
snapshot version, tag) arrives on a 512-bit command port. The engine walks the
inner levels through a 128-node cache or through its AXI4 read master, then
four decode lanes stream the leaf chain, rebuild the prefix-compressed keys,
apply the range, version and split rules, and send each visible record on a
256-bit AXI4-Stream. It is built in ASAP7 at 900 MHz with ten
fakeram_256x128 macros and is signed off as one flat block.

![Routed block, signal metal M2 to M7 from the GDS, macros outlined](runs/r12_routed.png)

The routed block of run r12 (run r13's wires are the same): signal wires on
M2 to M7 drawn from the GDS, and the ten RAM macros outlined
(scripts/routed_picture.py).

**Status: the frozen design passes sign-off; the plan's clock skew budget
and the kit update are open, so the block is not signed off for hand-off.**
The RTL is frozen (commit 8a50bd4) and its outline is fixed. Run r13 built
it again from an empty build folder; its global and detailed route databases
are byte for byte those of run r12. On the flow of commit 6586c08 (the
clock balance left out), the whole sign-off of r13's final database, in
both modes at SS, TT and FF with extracted parasitics, ended
`SIGNOFF PASS rse: 27 passed` (setup +11.9 ps at SS, hold +3.6 ps at FF and +5.1 ps at SS, power 104.1 mW, the same figures as r12). The project's own checks pass on it except the clock
report, which holds core_clk's skew to the plan's 30 ps: it is 61.6 ps at
SS and 55.0 ps at FF on the extracted wires, listed in signoff/pending as an
own row, so `make signoff` still ends with a failure. A balance of the
clock tree by threshold flavour on the extracted wires (flow/clock_balance.tcl)
brought it to 30.3 and 40.9 ps, but sign-off then found one hold path 1.3 ps
short, and the balance is left out of the flow until the cause is found
(runs/r13_clock_balance.rst). Figures below are r13's or r12's as marked.

The flow closes timing before routing with SLVT open to the repairs and a
30 ps setup margin (global route ends at +30.6 ps with no overflow), and
mends what the extraction finds after routing without touching a wire: a
swap stage moves cells on short setup paths and slew drivers to SLVT, and
cells on short hold paths one flavour slower, since the three flavours
share every cell's layout.

## Targets and results

| Target (the specification's) | Result | Source |
|---|---|---|
| core_clk 900 MHz, setup at SS with 5% OCV and 33 ps uncertainty | +11.9 ps at SS, +129.9 ps at TT, +183.9 ps at FF (func); +5.8 ns in shift | sign-off, r12 |
| hold at SS and FF | +5.1 ps at SS, +9.0 ps at TT, +3.6 ps at FF, both modes | sign-off, r12 |
| clock skew within 30 ps at SS and FF, port registers included | 61.6 ps at SS, 55.0 ps at FF on extracted parasitics (missed, listed in signoff/pending); port registers 31.4 and 31.1 ps; sign-off's port skew 25.7 ps against 55.6 passes. With the flavour balance (left out): 30.3 and 40.9 ps, port registers 25.7 and 29.8 ps | scripts/clock_report.tcl on the final databases of r12 and r13 (try 3) |
| SRAM clock lead at least 45 ps at FF | 54.4 to 59.8 ps on all ten RAMs, extracted | scripts/clock_report.tcl, r12 |
| no global-route overflow; routed with no open or short | overflow 0, 25.5% of tracks; routing and DRC checks clean (0 opens, 0 shorts, 0 rule violations; the router itself left 2 spacing markers) | r12, sign-off |
| one 4 KiB leaf per 128 cycles (bound 132) | 128 at read latency 100 and 250 | bench workload and latency250 |
| one record per cycle (bound 95 per 100) | 99, and 99 after record-port stalls | bench workload and stalls |
| at most 7 cycles per cached inner level | 4 (bench); 3 or 4 on 974 levels, worst 4 | bench workload; scripts/targets.sh |
| eight separator compares and child select in one cycle | child register loaded at the first edge after the row leaves the macros on 1,061 selects, 0 wrong | scripts/targets.sh |
| one 16-byte buffer word per cycle per lane | 0 skipped cycles; one lane alone wrote 12,288 words in 12,288 cycles | scripts/targets.sh |
| no unknown control output after reset | 0 unknowns in 20,552 checks (Icarus, four-state) | scripts/four_state.sh |
| scan shift through every chain | 16 chains (15 of 1,393 or 1,394 flops, one of 85) pass on the final netlist | scripts/scan_shift.sh, r12 |
| command and record ports 450 ps, AXI4 600 ps, registers 4.0 ns | in the constraints; sign-off's sdc, constrained and port timing pass (output setup +298.2 ps at SS) | constraints/, sign-off r12 |
| SLVT at most 25% of cells | 772 of 139,710 logic cells (0.55%), no SLVT flop at a RAM input | scripts/slvt_share.tcl, r12 |
| 4:1 outline at 52% starting utilization | core 485.622 x 121.230 um, die 489.942 x 125.550 um, frozen | scripts/check_floorplan.tcl in make ci |
| coverage of lines and branches at least 90% | 99.0% and 98.6% | signoff coverage in make ci |
| mutants | 30 of 30 and 19 of 20 caught | signoff mutants in make ci |
| static IR drop within 3% per rail | 1.39% VDD, 1.33% VSS (9.7 mV) at 104.1 mW | sign-off, r12 |
| power on the workload | 104.1 mW at TT (macros 50.5, clock 21.9) | sign-off, r12 |
| ECO for the kit update | stages written and run up to their swap: no banned instance in the design, so no net routed; on r13's balanced database the raised capacitance read +1.5 ps of setup, and the ECO's flavour swaps (506 cells to SLVT, one slew driver) left +1.4 ps and no slew violation; no ECO views or sign-off | flow/eco.tcl and flow/vt_swap.tcl on r13 (try 3), runs/r13_clock_balance.rst |

## What is closed and what is open

Closed: the specification, interface description and review table (doc/),
the reference model and its cases, the full RTL at LANES = 4, frozen, the
testbench with twelve runs, the choice of LANES (three lanes would come
nearer the plan's 50,000 instances, but after three attempts they still give
83 to 84 records per 100 cycles against the 95 that the specification asks at
either count, so four lanes is the count that meets every bound; run r01),
and `signoff run signoff/rse.toml --only lock,design,bench,coverage,mutants`
(PASS in make ci). The flow builds the frozen design to a routed GDS, and
the whole sign-off run on run r12's database ends SIGNOFF PASS: setup and
hold in both modes at SS, TT and FF, slew and capacitance, port timing and
skew, routing (no open, short or rule violation), DRC, LVS, grid, IR drop,
power, clocks, crossings, equivalence, the RTL match and gate-level
simulation on both netlists. The project's own checks pass on it (scan
shift through all 16 chains of the final netlist, four-state run,
unmeasured targets, utilization, SLVT share), except the clock report.

Open (signoff/pending holds the clock skew row):

* Clock skew on extracted parasitics is 61.6 ps at SS and 55.0 ps at FF
  against the plan's 30 ps, and the port registers' spread 31.4 and
  31.1 ps. The tree stage balances on placement parasitics, which differ
  from the extraction by up to 50 ps from one register to another (mostly
  the long wires into the clock gates; run r13). The balance by flavour on
  the extracted wires (SWAP_CLOCK_BALANCE=1) reached 30.3 and 40.9 ps (port
  registers 25.7 and 29.8 ps, RAM leads at least 48.9 ps at FF), but left
  scan_in[11] 1.3 ps short of hold at SS at sign-off, because the timer's
  arrivals after swaps in one session differ from a new session's by up to
  8 ps, for a reason not found; and FF cannot balance by flavour alone,
  since a flavour scales a cell's delay alike at both corners while the
  spread left at FF is wire delay. `make clock-report` fails on the final
  database, and `make signoff` with it. Sign-off's port skew check passes.
* The kit-update ECO is not signed off. The ECO stages now change only
  threshold flavours when the design holds no banned instance, which it
  does not, so no net is routed. On r13's balanced database (try 3) the
  raised capacitance read +1.5 ps of setup, +3.4 ps of hold and 5 slew
  violations; the ECO's swap stage moved 506 cells to SLVT for setup and one
  slew driver, and left setup at +1.4 ps (19 endpoints under the 20 ps
  margin have nothing left to swap) and no slew violation. Its views, its
  own checks and its sign-off were not run, the LEF and Liberty under views/
  are not yet committed (signoff/rse_eco.toml names them), and the
  integration notes describe the frozen design of r12. The timing models
  leave out the SDC's derates (write_timing_model does not apply them).
* Setup at SS is +11.9 ps on r12's sign-off, short of the 40 ps aimed at for
  the kit update.
* r13 is one build from an empty folder, but in several make runs on
  several commits: the stages to detailed route on 2f9cda4, whose inputs
  are unchanged since 7c16ffb, and the swap stage five times on the commits
  of runs/r13_clock_balance.rst, the last 6586c08.
* The detailed router needs about 48 GB at this size, whatever the thread
  count, the fill or the number of nets it routes (run r08): 2 hours
  17 minutes at 14 threads in r12, with up to 8 GiB of swap in use. Every
  stage before it took 38 minutes in all. This 48 GiB machine needs a swap
  file for it, which is made by hand (`fallocate -l 24G /var/swapfile &&
  chmod 600 /var/swapfile && mkswap /var/swapfile && swapon
  /var/swapfile`), and every stage that runs the router first checks for
  50 GiB of free memory and swap (scripts/check_memory.sh) and stops with a
  plain message otherwise. What drives the router's memory was not found.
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
* The block is about 2.6 times the plan's size per lane, and at three lanes
  the record-bound phase misses (run r01), so the three-lane configuration
  is not usable as it stands.
* One control mutant survives: the descent's clock request forced on,
  which changes no port (the gate only saves power). The sign-off bench may
  not reach inside the design (`signoff help function`), and no port shows
  it, so the bench cannot see it; the own target check holds that request
  low from the third idle cycle and fails on this mutant.

## Use

Everything runs from the repository root.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, sign-off of design, bench, coverage and mutants, the four-state run and the target checks, the flow through global placement with its checks, and the early sign-off run |
| `make synth`, `floorplan`, `scan`, `global`, `place`, `cts`, `groute`, `droute`, `swap`, `final` | the flow stages, each saving a database under build/rse/; `final` also writes the DEF, netlist and GDS |
| `make swap` | the stage between detailed route and final, on the extracted wires and with no wire changed: cells of paths short of 20 ps of setup and drivers of pins over the slew limit move to SLVT, and cells of paths short of 3 ps of hold move one flavour slower unless setup falls under 10 ps (build/rse/swap/swaps.rpt lists every change with its reason); with SWAP_CLOCK_BALANCE=1 it first balances core_clk by the flavour of its tree cells (flow/clock_balance.tcl; not part of the flow, see the open items) |
| `make repair`, `repair2`, `repair3`, `cleanup` | the post-route repair in rounds on the detailed route database: ports buffered, slew, setup and hold mended on extracted parasitics, the changed nets routed with every other net held, then the last round's marker nets, then the whole block routed again with no net held (runs r08 and r10; not part of `make final`) |
| `make signoff` | every stage to GDS, then side by side the frozen design's own checks, clock report and sign-off run (`make signoff-frozen`) and the kit-update ECO's (`make eco-signoff`); SIGNOFF_FLAGS=--record records the figures |
| `make checks` | floorplan, scan, utilization and SLVT checks on the placed database |
| `make own-checks` | scan shift through every chain of the final netlist, four-state run, target checks |
| `make views`, `make check-views` | the hand-off views of the final database (LEF abstract, Liberty at SS, TT and FF, SPEF, SDC of each mode) into build/rse/views/, and their own check |
| `make eco`, `make eco-views`, `make eco-signoff` | the kit-update ECO on the final database (banned cells replaced and routed if any, then setup, slew and hold repaired under the raised wire capacitance by flavour, build/rse/eco_swap/eco_report.csv), its views into build/rse/views_eco/ (`make eco-views-commit` copies the LEF and Liberty to views/), its own checks and its sign-off run |
| `make clock-report CLOCK_STAGE=cts` | clock insertion, skew and RAM lead at SS and FF, held to 30 ps and 45 ps |
| `python3 model/gen_cases.py` | rebuild tests/cases from the reference model |
| `signoff run signoff/rse.toml` | the full sign-off (run r12: SIGNOFF PASS, 28 checks; run r13: see the status) |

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
