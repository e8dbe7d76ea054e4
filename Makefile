# Range scan engine build

DESIGN := rse
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp
# The placement and repair stages repeat exactly only at the same thread
# count; the runs of record took 12 (the detailed router takes 14 itself).
FLOW_THREADS ?= 12
export FLOW_THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

YOSYS := yosys
OPENROAD := openroad -no_init -exit

# RTL in design order
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

# Inputs of each stage. A stage reruns when the content of its inputs
# changes, not their dates, because every checkout lays the files anew while
# build/ persists.
SETTINGS := flow/settings.tcl
LOAD := $(SETTINGS) flow/load.tcl
SDC := constraints/rse_func.sdc constraints/rse_shift.sdc constraints/rse_scan_ports.sdc
synth_inputs := $(wildcard design.json) $(RTL_FILES) flow/synth.tcl $(SETTINGS)
floorplan_inputs := flow/floorplan.tcl $(LOAD) $(SDC)
scan_inputs := flow/scan.tcl $(LOAD)
global_inputs := flow/global_place.tcl flow/port_buffers.tcl $(LOAD) $(SDC)
place_inputs := flow/place.tcl $(LOAD) $(SDC)
cts_inputs := flow/cts.tcl flow/clock_pad.tcl $(LOAD) $(SDC)
groute_inputs := flow/global_route.tcl $(LOAD) $(SDC)
droute_inputs := flow/detail_route.tcl flow/fill.tcl $(LOAD)
repair_inputs := flow/route_repair.tcl flow/port_buffers.tcl flow/eco_route.tcl flow/extract.tcl flow/extract_db.tcl flow/fill.tcl $(LOAD) $(SDC)
swap_inputs := flow/vt_swap.tcl flow/clock_balance.tcl flow/extract_db.tcl flow/extract.tcl $(LOAD) $(SDC)
hold_inputs := flow/hold_eco.tcl flow/extract_db.tcl flow/extract.tcl $(LOAD) $(SDC)
cleanup_inputs := flow/route_clean.tcl flow/eco_route.tcl flow/extract.tcl $(LOAD) $(SDC)
final_inputs := flow/finish.tcl flow/netlist.tcl flow/fill.tcl $(LOAD)
clock_inputs := scripts/clock_report.tcl flow/extract.tcl $(LOAD) $(SDC)

.PHONY: all synth floorplan scan global place cts groute droute repair repair2 repair3 cleanup swap hold final clock-report ci-flow checks check-floorplan check-vt check-utilization clean-flow FORCE

all: final

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
global: $(BUILD)/global/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/clock.rpt
groute: $(BUILD)/groute/$(DESIGN).odb $(BUILD)/groute/congestion.png
droute: $(BUILD)/droute/$(DESIGN).odb
repair: $(BUILD)/repair/$(DESIGN).odb
repair2: $(BUILD)/repair2/$(DESIGN).odb
repair3: $(BUILD)/repair3/$(DESIGN).odb
cleanup: $(BUILD)/cleanup/$(DESIGN).odb
swap: $(BUILD)/swap/$(DESIGN).odb
hold: $(BUILD)/hold/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/clock.rpt $(BUILD)/final/routed.png

# The sum is rewritten only when it changes, so its date marks the last change
# of content.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $($*_inputs))"
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(@D) && rm -f $@
	STAGE_DIR=$(@D) $(YOSYS) -q -l $(@D)/$(DESIGN).log -c flow/synth.tcl

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan.sum $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(@D) && rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/synth/$(DESIGN).v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/$(DESIGN).log

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan.sum $(BUILD)/floorplan/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/floorplan/$(DESIGN).odb $(OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/$(DESIGN).log

$(BUILD)/global/$(DESIGN).odb: $(BUILD)/global.sum $(BUILD)/scan/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/scan/$(DESIGN).odb $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(@D)/$(DESIGN).log

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place.sum $(BUILD)/global/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/global/$(DESIGN).odb $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/$(DESIGN).log

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts.sum $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/place/$(DESIGN).odb $(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/$(DESIGN).log

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute.sum $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/cts/$(DESIGN).odb $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# Congestion map from the global route's guides
$(BUILD)/groute/congestion.png: $(BUILD)/groute/$(DESIGN).odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(@D)/$(DESIGN).guide $@ $$(cat $(@D)/dbu) | tee $(@D)/congestion_map.log

# Free memory and swap that the router needs, in GiB, checked before each
# stage that runs it. The detailed route stage runs its passes that route
# every net on wider clips (flow/detail_route.tcl), and peaked at 37.5 GiB
# in run r20 (38,357 MB by the router's count). Every other stage
# that runs the router (the ECO's edit route when it has nets to route, the
# ECO's cleanup route after one, the repair rounds and the cleanup route)
# takes the router's own schedule, which needs about 48 GB on this block
# whatever the thread count, the fill or the number of nets it routes (run
# r08).
DROUTE_GIB := 40
ROUTER_GIB := 50
export ROUTER_GIB

$(BUILD)/droute/$(DESIGN).odb: $(BUILD)/droute.sum $(BUILD)/groute/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@
	scripts/check_memory.sh $(DROUTE_GIB)
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/groute/$(DESIGN).odb $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# Ports buffered, and slew, setup and hold repaired on extracted parasitics.
# The nets whose pins changed or moved are routed again, and every other net
# keeps its wires. The routed wires are extracted in a session of their own
# first: extraction drops the router's patch rectangles from the database in
# memory, which lost them in run r08.
$(BUILD)/repair/$(DESIGN).odb: $(BUILD)/repair.sum $(BUILD)/droute/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@ $(@D)/routed.spef
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/droute/$(DESIGN).odb SPEF_OUT=$(@D)/routed.spef \
	  $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(@D)/extract.log
	scripts/check_memory.sh $(ROUTER_GIB)
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/droute/$(DESIGN).odb $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# A second round on the first one's routed database: the timing that the
# routed repair left, and the router's markers against nets that it held,
# whose nets are routed again with the changed ones.
$(BUILD)/repair2/$(DESIGN).odb: $(BUILD)/repair.sum $(BUILD)/repair/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@ $(@D)/routed.spef
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/repair/$(DESIGN).odb SPEF_OUT=$(@D)/routed.spef \
	  $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(@D)/extract.log
	scripts/check_memory.sh $(ROUTER_GIB)
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/repair/$(DESIGN).odb REPAIR_MARKERS=$(BUILD)/repair/drc.rpt \
	  $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# A third round repairs nothing: the nets of the second round's markers and
# the held nets within 0.2 um of them are routed again.
$(BUILD)/repair3/$(DESIGN).odb: $(BUILD)/repair.sum $(BUILD)/repair2/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@ $(@D)/routed.spef
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/repair2/$(DESIGN).odb SPEF_OUT=$(@D)/routed.spef \
	  $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(@D)/extract.log
	scripts/check_memory.sh $(ROUTER_GIB)
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/repair2/$(DESIGN).odb REPAIR_MARKERS=$(BUILD)/repair2/drc.rpt \
	  REPAIR_MARKERS_ONLY=1 $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# The router once more over the whole repaired block with no net held, which
# mends the corner spacing that it did not check against held nets.
$(BUILD)/cleanup/$(DESIGN).odb: $(BUILD)/cleanup.sum $(BUILD)/repair3/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@
	scripts/check_memory.sh $(ROUTER_GIB)
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/repair3/$(DESIGN).odb $(OPENROAD) flow/route_clean.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# Cells on paths short of the setup margin on the extracted wires go to SLVT,
# which keeps every pin and wire, so nothing is routed again.
$(BUILD)/swap/$(DESIGN).odb: $(BUILD)/swap.sum $(BUILD)/droute/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@ $(@D)/routed.spef
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/droute/$(DESIGN).odb SPEF_OUT=$(@D)/routed.spef \
	  $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(@D)/extract.log
	ALL_VT=1 STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/droute/$(DESIGN).odb $(OPENROAD) flow/vt_swap.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# Buffers on paths that the swap stage leaves under the hold margin go to
# their slower twins of the same footprint, with no wire changed. An endpoint
# still under zero stops the stage.
$(BUILD)/hold/$(DESIGN).odb: $(BUILD)/hold.sum $(BUILD)/swap/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@ $(@D)/routed.spef
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/swap/$(DESIGN).odb SPEF_OUT=$(@D)/routed.spef \
	  $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(@D)/extract.log
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/swap/$(DESIGN).odb $(OPENROAD) flow/hold_eco.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# The final stage also writes the DEF and the netlist beside its database.
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final.sum $(BUILD)/hold/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@ $(@D)/$(DESIGN).def $(@D)/$(DESIGN).v
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/hold/$(DESIGN).odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(@D)/$(DESIGN).log
	STAGE_DIR=$(@D) STAGE_INPUT=$@ $(OPENROAD) flow/netlist.tcl 2>&1 | tee $(@D)/netlist.log

# GDS from the DEF and the kit's cell layouts. KLayout finds the LEF files
# relative to the DEF's folder, so the technology file is written there. The
# RAM has no layout in the kit and stays an empty cell, as in the kit's own
# flow.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

# Routed layout picture
$(BUILD)/final/routed.png: $(BUILD)/final/$(DESIGN).gds scripts/routed_picture.py
	klayout -zz -r scripts/routed_picture.py -rd gds=$< -rd def=$(@D)/$(DESIGN).def -rd png=$@ | tee $(@D)/picture.log

# Clock tree figures after the tree and on the final database. clock-report
# holds the database of CLOCK_STAGE to the skew budget and the RAM lead.
$(BUILD)/%/clock.rpt: $(BUILD)/%/$(DESIGN).odb $(BUILD)/clock.sum
	STAGE_DIR=$(@D) STAGE_INPUT=$< REPORT=$@ $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(@D)/clock_report.log

CLOCK_STAGE ?= final
CLOCK_SKEW_LIMIT_PS ?= 30
RAM_LEAD_LIMIT_PS ?= 45
clock-report: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb $(BUILD)/clock.sum
	STAGE_DIR=$(BUILD)/$(CLOCK_STAGE) STAGE_INPUT=$< REPORT=$(BUILD)/$(CLOCK_STAGE)/clock_limits.rpt \
	  SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) LEAD_LIMIT_PS=$(RAM_LEAD_LIMIT_PS) $(OPENROAD) scripts/clock_report.tcl

# Checks of the flow's own targets
check-floorplan: $(BUILD)/global/$(DESIGN).odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-utilization: $(BUILD)/scan/$(DESIGN).odb
	ODB=$< FLOORPLAN=1 $(OPENROAD) scripts/utilization.tcl

check-vt: $(BUILD)/global/$(DESIGN).odb
	ODB=$< $(OPENROAD) scripts/slvt_share.tcl

checks: check-floorplan check-utilization check-vt

# CI: through global placement with its checks
ci-flow: global checks

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Reference model and its cases
.PHONY: model-test cases-check signoff-ci early ci
CASES := $(wildcard tests/cases/*/counts.hex)

model-test:
	cd model && python3 -m unittest -v test_model 2>&1 | tail -3

# The committed cases are what the generator writes, and the model agrees with
# each of them.
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	for case in $(dir $(CASES)); do python3 model/rse_model.py $$case || exit 1; done

# Sign-off checks that need only the sources
SIGNOFF_CORES ?= 8
signoff-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

# Constraints and taps of the placed database
early: $(BUILD)/global/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $< -j $(SIGNOFF_CORES)

ci: model-test cases-check check-eco-split signoff-ci four-state targets three-lanes ci-flow early

# Own checks that sign-off does not make: scan shift through every chain of a
# netlist, unknown outputs after reset (Icarus), and the targets that sign-off
# does not measure
NETLIST ?= $(BUILD)/final/$(DESIGN).v
# The shift simulation's folder; the ECO's runs beside the frozen design's
# in make signoff, so it names its own.
SCAN_OUT ?= build/verif/scan_shift
.PHONY: scan-shift four-state targets three-lanes own-checks

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(SCAN_OUT)

four-state:
	scripts/four_state.sh

targets:
	scripts/targets.sh

# The bench's throughput runs with the RTL at LANES = 3
three-lanes:
	scripts/bench_three_lanes.sh

own-checks: scan-shift four-state targets

# Every stage from synthesis to GDS, the whole sign-off, and the project's own
# checks, for the frozen design and for the kit-update ECO, side by side
# with half the sign-off cores each. A failing check does not stop the
# others, but fails the target.
.PHONY: signoff signoff-frozen
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	$(MAKE) -k -j 2 signoff-frozen eco-signoff SIGNOFF_CORES=$$(( ($(SIGNOFF_CORES) + 1) / 2 ))

signoff-frozen: final
	status=0; \
	$(MAKE) -k own-checks checks-final || status=1; \
	$(MAKE) clock-report || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Utilization and SLVT share of the final database
.PHONY: checks-final
checks-final: $(BUILD)/final/$(DESIGN).gds
	ODB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/utilization.tcl
	ODB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/slvt_share.tcl

# Hand-off views and the kit-update ECO
include flow/views.mk
include flow/eco.mk
