# Kit-update ECO on the final database of the frozen design. Included at the
# end of the Makefile, whose variables and stage scripts it uses.

KIT := $(BUILD)/kit
ECO := $(BUILD)/eco
kit_inputs := scripts/banned_cells.py scripts/scale_rc.py $(PLATFORM_DIR)/rcx_patterns.rules \
	$(PLATFORM_DIR)/setRC.tcl $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*.lib*)
eco_edit_inputs := flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/extract_db.tcl flow/fill.tcl $(LOAD) $(SDC)
eco_cleanup_inputs := flow/eco_clean.tcl $(cleanup_inputs)
eco_swap_inputs := $(swap_inputs) flow/eco_slew.tcl
eco_final_inputs := $(final_inputs)

.PHONY: kit eco eco-check eco-signoff eco-views eco-views-commit

# Hand-off views of the ECO's database, extracted with the raised
# capacitance. The LEF abstract and the Liberty models are committed under
# views/ (eco-views-commit copies them there), and the ECO's sign-off holds
# the committed ones equal to those built here.
ECO_VIEWS := $(BUILD)/views_eco
eco-views: $(ECO)/$(DESIGN).gds
	$(MAKE) -j 3 views check-views VIEWS_ODB=$(ECO)/$(DESIGN).odb VIEWS_DIR=$(ECO_VIEWS) VIEWS_RULES=$(KIT)/rcx_patterns.rules

eco-views-commit: eco-views
	cp $(ECO_VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).lib) views/

kit: $(KIT)/banned_cells.txt $(KIT)/rcx_patterns.rules
eco: $(ECO)/$(DESIGN).gds

# Banned cells and raised wire capacitance, from the installed kit
$(KIT)/banned_cells.txt: $(BUILD)/kit.sum
	@mkdir -p $(@D)
	python3 scripts/banned_cells.py $(PLATFORM_DIR)/lib/NLDM $@ | tee $(@D)/banned_cells.log

$(KIT)/rcx_patterns.rules $(KIT)/layer_rc.tcl &: $(BUILD)/kit.sum
	@mkdir -p $(@D)
	python3 scripts/scale_rc.py --platform $(PLATFORM_DIR) --rules $(KIT)/rcx_patterns.rules \
	  --layer-rc $(KIT)/layer_rc.tcl | tee $(@D)/scale_rc.log

# Banned cells replaced and the changed nets routed again. The stage writes
# the first rows of the ECO report, and the count of nets that it routed. It
# checks the router's memory (ROUTER_GIB) only when it has nets to route.
$(BUILD)/eco_edit/$(DESIGN).odb: $(BUILD)/eco_edit.sum $(BUILD)/final/$(DESIGN).odb $(KIT)/banned_cells.txt \
  $(KIT)/rcx_patterns.rules $(KIT)/layer_rc.tcl
	@mkdir -p $(@D) && rm -f $@ $(@D)/eco_report.csv $(@D)/eco_summary.txt $(@D)/routed.spef $(@D)/routed_nets.txt
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/final/$(DESIGN).odb ECO_RULES=$(KIT)/rcx_patterns.rules \
	  SPEF_OUT=$(@D)/routed.spef $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(@D)/extract.log
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/final/$(DESIGN).odb ECO_BANNED=$(KIT)/banned_cells.txt \
	  ECO_LAYER_RC=$(KIT)/layer_rc.tcl ECO_RULES=$(KIT)/rcx_patterns.rules \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# The router once more over the whole block with no net held, as in the
# frozen design's cleanup stage, after an edit stage that routed nets; else
# the database goes on unchanged. The memory check comes only before a route.
$(BUILD)/eco_cleanup/$(DESIGN).odb: $(BUILD)/eco_cleanup.sum $(BUILD)/eco_edit/$(DESIGN).odb $(KIT)/rcx_patterns.rules
	@mkdir -p $(@D) && rm -f $@
	if [ "$$(cat $(BUILD)/eco_edit/routed_nets.txt)" != 0 ]; then scripts/check_memory.sh $(ROUTER_GIB); fi
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/eco_edit/$(DESIGN).odb ECO_RULES=$(KIT)/rcx_patterns.rules \
	  ECO_ROUTED_NETS=$(BUILD)/eco_edit/routed_nets.txt $(OPENROAD) flow/eco_clean.tcl 2>&1 | tee $(@D)/$(DESIGN).log

# Setup, slew and hold repaired under the raised capacitance by threshold
# flavour, as in the frozen design's swap stage, with the clock tree left as
# it is, then registers that still drive a pin over the slew limit moved to
# SLVT. No wire changes. The stage completes the ECO report.
$(BUILD)/eco_swap/$(DESIGN).odb: $(BUILD)/eco_swap.sum $(BUILD)/eco_cleanup/$(DESIGN).odb $(KIT)/rcx_patterns.rules
	@mkdir -p $(@D) && rm -f $@ $(@D)/routed.spef $(@D)/eco_report.csv $(@D)/eco_summary.txt
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/eco_cleanup/$(DESIGN).odb ECO_RULES=$(KIT)/rcx_patterns.rules \
	  SPEF_OUT=$(@D)/routed.spef $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(@D)/extract.log
	ALL_VT=1 SWAP_CLOCK_BALANCE=0 ECO_REPORT_IN=$(BUILD)/eco_edit/eco_report.csv STAGE_DIR=$(@D) \
	  STAGE_INPUT=$(BUILD)/eco_cleanup/$(DESIGN).odb $(OPENROAD) flow/vt_swap.tcl 2>&1 | tee $(@D)/$(DESIGN).log
	ALL_VT=1 STAGE_DIR=$(@D) STAGE_INPUT=$(@D)/$(DESIGN).odb $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(@D)/slew.log

# DEF, netlist and GDS, as in the final stage
$(ECO)/$(DESIGN).odb: $(BUILD)/eco_final.sum $(BUILD)/eco_swap/$(DESIGN).odb
	@mkdir -p $(@D) && rm -f $@ $(@D)/$(DESIGN).def $(@D)/$(DESIGN).v
	STAGE_DIR=$(@D) STAGE_INPUT=$(BUILD)/eco_swap/$(DESIGN).odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(@D)/$(DESIGN).log
	STAGE_DIR=$(@D) STAGE_INPUT=$@ $(OPENROAD) flow/netlist.tcl 2>&1 | tee $(@D)/netlist.log

$(ECO)/$(DESIGN).gds: $(ECO)/$(DESIGN).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

# No banned cell, macros in place, and every changed instance in the report.
# The check then runs once more on a copy of the report without its first
# row, and must fail on it, naming that instance.
ECO_BAD_REPORT := $(BUILD)/eco_swap/eco_report_missing_row.csv
eco-check: $(ECO)/$(DESIGN).gds
	python3 scripts/eco_check.py --banned $(KIT)/banned_cells.txt --netlist $(ECO)/$(DESIGN).v \
	  --start-def $(BUILD)/final/$(DESIGN).def --def $(ECO)/$(DESIGN).def \
	  --report $(BUILD)/eco_swap/eco_report.csv
	missing=$$(python3 scripts/eco_report_drop_row.py $(BUILD)/eco_swap/eco_report.csv $(ECO_BAD_REPORT)) || exit 1; \
	if python3 scripts/eco_check.py --banned $(KIT)/banned_cells.txt --netlist $(ECO)/$(DESIGN).v \
	  --start-def $(BUILD)/final/$(DESIGN).def --def $(ECO)/$(DESIGN).def \
	  --report $(ECO_BAD_REPORT) > $(ECO_BAD_REPORT).log 2>&1; then \
	  echo "eco-check: passed a report without $$missing"; exit 1; fi; \
	grep -F "FAIL $$missing " $(ECO_BAD_REPORT).log || { echo "eco-check: the failure does not name $$missing"; cat $(ECO_BAD_REPORT).log; exit 1; }; \
	echo "eco-check: fails as it should on a report without $$missing"

# The ECO's own checks and its sign-off run, in a folder of its own. The
# clock report extracts with the raised capacitance. A failing check does not
# stop the others, but fails the target.
eco-signoff: $(ECO)/$(DESIGN).gds $(BUILD)/clock.sum
	status=0; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) -k eco-check scan-shift NETLIST=$(ECO)/$(DESIGN).v SCAN_OUT=build/verif/scan_shift_eco || status=1; \
	ODB=$(ECO)/$(DESIGN).odb $(OPENROAD) scripts/utilization.tcl || status=1; \
	ODB=$(ECO)/$(DESIGN).odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	STAGE_DIR=$(ECO) STAGE_INPUT=$(ECO)/$(DESIGN).odb REPORT=$(ECO)/clock_limits.rpt \
	  SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) LEAD_LIMIT_PS=$(RAM_LEAD_LIMIT_PS) ECO_RULES=$(KIT)/rcx_patterns.rules \
	  $(OPENROAD) scripts/clock_report.tcl || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/$(DESIGN)_eco $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The split of banned three-group gates (flow/eco.tcl's split_cells) against
# the kit's Liberty functions, on all input values; then once on a copy whose
# AOI333 row joins with OR2 instead of NOR2, where it must fail.
.PHONY: check-eco-split
check-eco-split:
	python3 scripts/check_eco_split.py --eco flow/eco.tcl --lib-dir $(PLATFORM_DIR)/lib/NLDM
	@mkdir -p build/verif
	sed 's/AOI333 {AO33x2 AND3x1 NOR2x1}/AOI333 {AO33x2 AND3x1 OR2x2}/' flow/eco.tcl > build/verif/eco_bad_split.tcl
	@! cmp -s flow/eco.tcl build/verif/eco_bad_split.tcl || { echo "check-eco-split: the bad copy equals flow/eco.tcl"; exit 1; }
	@if python3 scripts/check_eco_split.py --eco build/verif/eco_bad_split.tcl --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  > build/verif/eco_bad_split.log 2>&1; then echo "check-eco-split: passed a wrong split"; exit 1; fi
	@grep -F "AOI333xp33: OR2x2(AO33x2(A, B), AND3x1(C)) differs" build/verif/eco_bad_split.log \
	  || { echo "check-eco-split: the failure does not name AOI333xp33"; cat build/verif/eco_bad_split.log; exit 1; }
	@echo "check-eco-split: fails as it should on a wrong split"

# The replacement of banned cells, which the frozen design does not hold,
# tried on a copy of its final database with 16 banned cells planted in it
# (scripts/plant_banned.tcl). The edit stage replaces them and routes the
# changed nets, the final stage's scripts write the DEF and netlist, and
# scripts/eco_check.py holds the result to the planted copy: no banned cell,
# macros in place, every changed instance in the report. Not part of make
# signoff: the copy gets no cleanup route, no swap and no sign-off.
PLANTED := $(BUILD)/eco_planted
.PHONY: eco-planted
eco-planted: $(BUILD)/final/$(DESIGN).odb $(KIT)/banned_cells.txt $(KIT)/rcx_patterns.rules $(KIT)/layer_rc.tcl
	rm -rf $(PLANTED) && mkdir -p $(PLANTED)/copy $(PLANTED)/edit $(PLANTED)/final
	STAGE_DIR=$(PLANTED)/copy STAGE_INPUT=$(BUILD)/final/$(DESIGN).odb ECO_BANNED=$(KIT)/banned_cells.txt \
	  $(OPENROAD) scripts/plant_banned.tcl 2>&1 | tee $(PLANTED)/copy/plant.log
	STAGE_DIR=$(PLANTED)/edit STAGE_INPUT=$(PLANTED)/copy/$(DESIGN).odb ECO_RULES=$(KIT)/rcx_patterns.rules \
	  SPEF_OUT=$(PLANTED)/edit/routed.spef $(OPENROAD) flow/extract_db.tcl 2>&1 | tee $(PLANTED)/edit/extract.log
	STAGE_DIR=$(PLANTED)/edit STAGE_INPUT=$(PLANTED)/copy/$(DESIGN).odb ECO_BANNED=$(KIT)/banned_cells.txt \
	  ECO_LAYER_RC=$(KIT)/layer_rc.tcl ECO_RULES=$(KIT)/rcx_patterns.rules \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PLANTED)/edit/$(DESIGN).log
	STAGE_DIR=$(PLANTED)/final STAGE_INPUT=$(PLANTED)/edit/$(DESIGN).odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(PLANTED)/final/$(DESIGN).log
	STAGE_DIR=$(PLANTED)/final STAGE_INPUT=$(PLANTED)/final/$(DESIGN).odb $(OPENROAD) flow/netlist.tcl 2>&1 | tee $(PLANTED)/final/netlist.log
	python3 scripts/eco_check.py --banned $(KIT)/banned_cells.txt --netlist $(PLANTED)/final/$(DESIGN).v \
	  --start-def $(PLANTED)/copy/$(DESIGN).def --def $(PLANTED)/final/$(DESIGN).def \
	  --report $(PLANTED)/edit/eco_report.csv | tee $(PLANTED)/eco_check.log
