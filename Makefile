PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD = $(PROJECT_ROOT)/build
STAMPS = $(BUILD)/stamps
THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD = openroad
PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SDC = $(PROJECT_ROOT)/constraints/aspp_head.sdc
CONFIG = $(PROJECT_ROOT)/flow/config.mk

include $(PROJECT_ROOT)/tools/tools.mk

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))' 2>/dev/null)
RTL_PATHS = $(abspath $(RTL_FILES))

# LAYOUT FLOW
# Earlier releases are built from their own commits
FLOW_VARIANT = band
ECO_VARIANT = band_eco
LAYOUT_STAMPS = $(STAMPS)/band
RESULTS = $(BUILD)/flow/results/asap7/aspp_head/$(FLOW_VARIANT)
ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD)/flow \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) $(LAYOUT_ARGS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
ORFS = $(ORFS_COMMAND) FLOW_VARIANT=$(FLOW_VARIANT)
FLOORPLAN_INPUTS = $(CONFIG) $(PROJECT_ROOT)/tools/tools.mk $(SDC) \
	$(addprefix $(PROJECT_ROOT)/flow/,pins.tcl macros.tcl scan_replace.tcl pdn.tcl parasitics.tcl)
PLACE_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/,scan_stitch.tcl port_cells.tcl place_repair.tcl)
CTS_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/,cts_finish.tcl clock_classes.tcl clock_top.tcl clock_regions.tcl clock_balance.tcl clock_nets.tcl)
ROUTE_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/,clock_trim.tcl clock_nets.tcl clock_classes.tcl clock_balance.tcl global_route_finish.tcl)

# GATE LIBRARIES
# A clock gate whose enable or test enable is held at 1 (the tie-on region drivers, or shift mode)
# passes no rising edge in the timer, since a condition on the gate's falling arc disables its default
# arc. The flow and the project's timing scripts read run-time copies of the register libraries
# without that condition. Sign-off reads the kit's own.
GATE_LIBERTY = $(BUILD)/liberty
open_gates = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIBERTY)/$(notdir $(lib)),$(lib)))
GATE_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(GATE_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(GATE_LIBERTY)/%.lib: $(PLATFORM_LIBS)/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part
	@if cmp -s $< $@.part; then echo "GATE LIBRARIES FAIL: no clock gate condition removed from $<"; rm -f $@.part; false; fi
	mv $@.part $@

# Runs the recipe only when the content of the inputs differs from that of the last run
define when_changed
	@mkdir -p $(@D)
	@hash=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
		echo "$(notdir $@): inputs unchanged"; \
	else \
		rm -f $@ && $(2) && echo $$hash > $@; \
	fi
endef

.PHONY: synth floorplan place cts route final eco power bumps check-floorplan clock-report picture FORCE

synth: $(STAMPS)/synth
floorplan: $(LAYOUT_STAMPS)/floorplan
place: $(LAYOUT_STAMPS)/place
cts: $(LAYOUT_STAMPS)/cts
route: $(LAYOUT_STAMPS)/route
final: $(LAYOUT_STAMPS)/final

$(STAMPS)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "No RTL files: design.json lists none"; exit 1; }
	@mkdir -p $(BUILD)/synth
	$(call when_changed,$(RTL_PATHS) $(SDC) $(SYNTHESIS_SCRIPT),$(call synthesize,$(BUILD)/synth/aspp_head.v,$(BUILD)/synth,$(RTL_PATHS)) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; false; })

$(LAYOUT_STAMPS)/floorplan: $(STAMPS)/synth $(GATE_LIBS) FORCE
	$(call when_changed,$< $(FLOORPLAN_INPUTS) $(GATE_LIBS),mkdir -p $(RESULTS) && rm -f $(RESULTS)/2_floorplan.odb.def && cp $(BUILD)/synth/aspp_head.v $(RESULTS)/1_2_yosys.v && cp $(SDC) $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan && $(ORFS) 2_floorplan.odb.def)

$(LAYOUT_STAMPS)/place: $(LAYOUT_STAMPS)/floorplan FORCE
	$(call when_changed,$< $(PLACE_INPUTS),rm -f $(RESULTS)/3_place.odb.def && $(ORFS) do-place && $(ORFS) 3_place.odb.def)

$(LAYOUT_STAMPS)/cts: $(LAYOUT_STAMPS)/place FORCE
	$(call when_changed,$< $(CTS_INPUTS),$(ORFS) do-cts)

$(LAYOUT_STAMPS)/route: $(LAYOUT_STAMPS)/cts FORCE
	$(call when_changed,$< $(ROUTE_INPUTS),$(ORFS) do-route)

$(LAYOUT_STAMPS)/final: $(LAYOUT_STAMPS)/route FORCE
	$(call when_changed,$<,$(ORFS) do-finish do-gds)

# CLOCK TRIM
# Threshold flavours of the region-level clock cells, set on the final layout with sign-off's extraction
# of it, which a flavour change leaves exact. It runs in a flow variant of its own.
TRIM_VARIANT = band_trim
TRIM_RESULTS = $(BUILD)/flow/results/asap7/aspp_head/$(TRIM_VARIANT)
TRIM_VARS = $(BUILD)/flow/objects/asap7/aspp_head/$(TRIM_VARIANT)/vars.sh
TRIM_EXTRACTION = $(BUILD)/signoff/$(TRIM_VARIANT)_parasitics
TRIM_PARASITICS = $(TRIM_EXTRACTION)/parasitics
TRIM_LOGS = $(BUILD)/flow/logs/asap7/aspp_head/$(TRIM_VARIANT)
TRIM_INPUT = $(BUILD)/snapshots/$(TRIM_VARIANT)_input
.PHONY: trim
trim: $(LAYOUT_STAMPS)/trim

$(TRIM_PARASITICS)/FF.spef: $(LAYOUT_STAMPS)/final
	rm -rf $(TRIM_INPUT) && mkdir -p $(TRIM_INPUT)
	cp $(addprefix $(RESULTS)/,1_2_yosys.v 6_final.def 6_final.gds 6_final.odb 6_final.sdc) $(TRIM_INPUT)/
	signoff run $(SIGNOFF_CONFIG) -D results=$(TRIM_INPUT) --only parasitics -j $(SIGNOFF_CORES) --out $(TRIM_EXTRACTION); \
		for file in $(TRIM_PARASITICS)/SS.spef $(TRIM_PARASITICS)/FF.spef; do \
			test -s $$file || { echo "CLOCK TRIM FAIL: sign-off wrote no $$file"; exit 1; }; done

$(LAYOUT_STAMPS)/trim: $(LAYOUT_STAMPS)/final $(TRIM_PARASITICS)/FF.spef FORCE
	$(call when_changed,$< $(PROJECT_ROOT)/flow/clock_flavour.tcl $(PROJECT_ROOT)/flow/clock_nets.tcl $(STAGE_TIMING) $(TRIM_PARASITICS)/SS.spef $(TRIM_PARASITICS)/FF.spef,\
		rm -rf $(TRIM_RESULTS) && mkdir -p $(TRIM_RESULTS) $(TRIM_LOGS) $(BUILD)/flow/reports/asap7/aspp_head/$(TRIM_VARIANT) && \
		cp $(addprefix $(RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.sdc) $(TRIM_RESULTS)/ && \
		$(ORFS_COMMAND) FLOW_VARIANT=$(TRIM_VARIANT) vars > /dev/null && \
		{ bash -c 'cd $(FLOW_HOME) && export FLOW_HOME=$(FLOW_HOME) && . $(TRIM_VARS) && TRIM_PARASITICS=$(TRIM_PARASITICS) STAGE_TIMING=$(STAGE_TIMING) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/clock_flavour.tcl' \
			> $(TRIM_LOGS)/7_clock_trim.log 2>&1 || { tail -20 $(TRIM_LOGS)/7_clock_trim.log; false; }; } && \
		$(ORFS_COMMAND) FLOW_VARIANT=$(TRIM_VARIANT) do-gds)

# ECO
# Hold on the input stream's capture registers, repaired on the final layout with sign-off's own
# extraction of it and rerouted incrementally. It runs in a flow variant of its own, which keeps its
# database, DEF and GDS apart from the final layout's.
ECO_RESULTS = $(BUILD)/flow/results/asap7/aspp_head/$(ECO_VARIANT)
ECO_VARS = $(BUILD)/flow/objects/asap7/aspp_head/$(ECO_VARIANT)/vars.sh
ECO_EXTRACTION = $(BUILD)/signoff/$(ECO_VARIANT)_parasitics
ECO_PARASITICS = $(ECO_EXTRACTION)/parasitics
ECO_TIMING = $(ECO_EXTRACTION)/timing
eco: $(LAYOUT_STAMPS)/eco

# Sign-off extracts a copy of the final layout, since a run empties the folder that it writes
ECO_INPUT = $(BUILD)/snapshots/$(ECO_VARIANT)_input
$(ECO_TIMING)/func/FF/sta.tsv: $(LAYOUT_STAMPS)/trim
	rm -rf $(ECO_INPUT) && mkdir -p $(ECO_INPUT)
	cp $(addprefix $(TRIM_RESULTS)/,1_2_yosys.v 6_final.def 6_final.gds 6_final.odb 6_final.sdc) $(ECO_INPUT)/
	signoff run $(SIGNOFF_CONFIG) -D results=$(ECO_INPUT) --only slack -j $(SIGNOFF_CORES) --out $(ECO_EXTRACTION); \
		for file in $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_TIMING)/func/SS/sta.tsv $(ECO_TIMING)/func/FF/sta.tsv; do \
			test -s $$file || { echo "ECO FAIL: sign-off wrote no $$file"; exit 1; }; done

$(LAYOUT_STAMPS)/eco: $(LAYOUT_STAMPS)/trim $(ECO_TIMING)/func/FF/sta.tsv FORCE
	$(call when_changed,$< $(PROJECT_ROOT)/flow/eco.tcl $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(ECO_TIMING)/func/SS/sta.tsv $(ECO_TIMING)/func/FF/sta.tsv,\
		rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
		cp $(addprefix $(TRIM_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.sdc) $(ECO_RESULTS)/ && \
		$(ORFS_COMMAND) FLOW_VARIANT=$(ECO_VARIANT) vars > /dev/null && \
		mkdir -p $(BUILD)/flow/logs/asap7/aspp_head/$(ECO_VARIANT) $(BUILD)/flow/reports/asap7/aspp_head/$(ECO_VARIANT) && \
		bash -c 'cd $(FLOW_HOME) && export FLOW_HOME=$(FLOW_HOME) && . $(ECO_VARS) && ECO_PARASITICS=$(ECO_PARASITICS) ECO_TIMING=$(ECO_TIMING) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/eco.tcl' \
			> $(BUILD)/flow/logs/asap7/aspp_head/$(ECO_VARIANT)/7_eco.log 2>&1 && \
		$(ORFS_COMMAND) FLOW_VARIANT=$(ECO_VARIANT) do-gds)

# POWER RECOVERY
# Threshold moves on the ECO's layout where slack is to spare, timed with sign-off's extraction of
# that layout. It runs in a flow variant of its own, and its layout is the one that is judged and
# handed off.
POWER_VARIANT = band_power
POWER_RESULTS = $(BUILD)/flow/results/asap7/aspp_head/$(POWER_VARIANT)
LAYOUT = $(POWER_RESULTS)
POWER_VARS = $(BUILD)/flow/objects/asap7/aspp_head/$(POWER_VARIANT)/vars.sh
POWER_EXTRACTION = $(BUILD)/signoff/$(POWER_VARIANT)_parasitics
POWER_PARASITICS = $(POWER_EXTRACTION)/parasitics
POWER_TIMING = $(POWER_EXTRACTION)/timing
POWER_TIMING_FILES = $(addprefix $(POWER_TIMING)/,func/SS/sta.tsv func/FF/sta.tsv shift/FF/sta.tsv)
POWER_LOGS = $(BUILD)/flow/logs/asap7/aspp_head/$(POWER_VARIANT)
# The layout tool's settings that make it time a gate's inputs as sign-off does
STAGE_TIMING = $(MODEL_TIMING)
power: $(LAYOUT_STAMPS)/power

POWER_INPUT = $(BUILD)/snapshots/$(POWER_VARIANT)_input
$(POWER_TIMING)/func/FF/sta.tsv: $(LAYOUT_STAMPS)/eco
	rm -rf $(POWER_INPUT) && mkdir -p $(POWER_INPUT)
	cp $(addprefix $(ECO_RESULTS)/,1_2_yosys.v 6_final.def 6_final.gds 6_final.odb 6_final.sdc) $(POWER_INPUT)/
	signoff run $(SIGNOFF_CONFIG) -D results=$(POWER_INPUT) --only slack -j $(SIGNOFF_CORES) --out $(POWER_EXTRACTION); \
		for file in $(POWER_PARASITICS)/SS.spef $(POWER_PARASITICS)/FF.spef $(POWER_TIMING_FILES); do \
			test -s $$file || { echo "POWER RECOVERY FAIL: sign-off wrote no $$file"; exit 1; }; done

$(LAYOUT_STAMPS)/power: $(LAYOUT_STAMPS)/eco $(POWER_TIMING)/func/FF/sta.tsv FORCE
	$(call when_changed,$< $(PROJECT_ROOT)/flow/power_recovery.tcl $(STAGE_TIMING) $(POWER_PARASITICS)/SS.spef $(POWER_PARASITICS)/FF.spef $(POWER_TIMING_FILES),\
		rm -rf $(POWER_RESULTS) && mkdir -p $(POWER_RESULTS) $(POWER_LOGS) $(BUILD)/flow/reports/asap7/aspp_head/$(POWER_VARIANT) && \
		cp $(addprefix $(ECO_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.sdc) $(POWER_RESULTS)/ && \
		$(ORFS_COMMAND) FLOW_VARIANT=$(POWER_VARIANT) vars > /dev/null && \
		{ bash -c 'cd $(FLOW_HOME) && export FLOW_HOME=$(FLOW_HOME) && . $(POWER_VARS) && POWER_PARASITICS=$(POWER_PARASITICS) POWER_TIMING=$(POWER_TIMING) STAGE_TIMING=$(STAGE_TIMING) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/power_recovery.tcl' \
			> $(POWER_LOGS)/8_power_recovery.log 2>&1 || { tail -20 $(POWER_LOGS)/8_power_recovery.log; false; }; } && \
		$(ORFS_COMMAND) FLOW_VARIANT=$(POWER_VARIANT) do-gds)

# CLOCK STAGES
# Every clk register's clock path, stage by stage, one session for each corner: on sign-off's extraction
# (SS.spef and FF.spef in CLOCK_STAGES_SPEF) or, with CLOCK_STAGES_SPEF empty, on a placement estimate.
# The tables of all corners are then set side by side.
.PHONY: clock-stages
CLOCK_STAGES_DATABASE ?= $(LAYOUT)/6_final.odb
CLOCK_STAGES_SPEF ?= $(POWER_PARASITICS)
CLOCK_STAGES_CORNERS ?= slow fast
CLOCK_STAGES_OUTPUT ?= $(BUILD)/clock_stages
CLOCK_STAGES_THREADS = 4

# A corner's old table is removed first, so that the comparison never reads it after a failed run
clock-stages: $(GATE_LIBS)
	@mkdir -p $(CLOCK_STAGES_OUTPUT); status=0; tables=; for corner in $(CLOCK_STAGES_CORNERS); do \
		case $$corner in fast) tag=FF;; *) tag=SS;; esac; \
		table=$(CLOCK_STAGES_OUTPUT)/clock_stages_$$corner.tsv; \
		report=$(CLOCK_STAGES_OUTPUT)/clock_stages_$$corner.txt; \
		rm -f $$table; \
		env CORNER=$$corner DATABASE=$(CLOCK_STAGES_DATABASE) OUTPUT=$$table SDC=$(SDC) \
			$(if $(CLOCK_STAGES_SPEF),SPEF=$(CLOCK_STAGES_SPEF)/$$tag.spef,ESTIMATE=placement) \
			PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GATE_LIBERTY=$(GATE_LIBERTY) \
			$(LAYOUT_TOOL) -threads $(CLOCK_STAGES_THREADS) -exit $(PROJECT_ROOT)/scripts/clock_stages.tcl \
			> $$report 2>&1 || status=1; \
		sed -n '/ARRIVAL BY CLASS\|CLOCK-STAGES/,$$p' $$report; \
		tables="$$tables $$table"; \
	done; \
	if [ $(words $(CLOCK_STAGES_CORNERS)) -gt 1 ]; then \
		python3 $(PROJECT_ROOT)/scripts/clock_stages_compare.py $$tables > $(CLOCK_STAGES_OUTPUT)/clock_stages_compare.txt \
			|| { cat $(CLOCK_STAGES_OUTPUT)/clock_stages_compare.txt; status=1; }; \
	fi; \
	exit $$status

# POWER SOURCES
bumps: $(LAYOUT_STAMPS)/floorplan
	DATABASE=$(RESULTS)/2_floorplan.odb OUTPUT=$(PROJECT_ROOT)/signoff/bumps.toml $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/scripts/bumps.tcl

# CHECKS
check-floorplan:
	STAGE=floorplan DEF=$(RESULTS)/2_floorplan.odb.def CONFIG=$(CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD) -exit -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl
	STAGE=placed DEF=$(RESULTS)/3_place.odb.def CONFIG=$(CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD) -exit -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# CLOCK REPORT
# One session for each corner, on the final database with its extraction or on the tree's with estimates
CLOCK_STAGE = final
# The final layout is the power recovery's, with sign-off's extraction of the ECO's layout before it;
# the power recovery touches no clock net
clock_database_final = $(LAYOUT)/6_final.odb
clock_parasitics_final_slow = $(POWER_PARASITICS)/SS.spef
clock_parasitics_final_fast = $(POWER_PARASITICS)/FF.spef
clock_parasitics_final = $(clock_parasitics_final_slow) $(clock_parasitics_final_fast)
clock_database_cts = $(RESULTS)/4_cts.odb
clock_parasitics_cts = placement placement
# The balance's last pass, with its own placement estimate, before global routing
clock_database_grt = $(RESULTS)/5_1_grt.odb
clock_parasitics_grt = placement placement

clock_arrivals = $(BUILD)/flow/clock_$(CLOCK_STAGE)_$(1).tsv

# A corner's old arrivals are removed first, so that the comparison never reads them after a failed run
clock-report: $(GATE_LIBS)
	@mkdir -p $(BUILD)/flow; status=0; set -- $(clock_parasitics_$(CLOCK_STAGE)); for corner in slow fast; do \
		report=$(BUILD)/flow/clock_$(CLOCK_STAGE)_$$corner.txt; \
		arrivals=$(call clock_arrivals,$$corner); \
		rm -f $$arrivals; \
		CORNER=$$corner DATABASE=$(clock_database_$(CLOCK_STAGE)) PARASITICS=$$1 ARRIVALS=$$arrivals \
			SDC=$(SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PARASITICS_TCL=$(PROJECT_ROOT)/flow/parasitics.tcl \
			GATE_LIBERTY=$(GATE_LIBERTY) $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/scripts/clock_report.tcl > $$report 2>&1 || status=1; \
		sed -n '/INSERTION DELAY\|CLOCK-REPORT/,$$p' $$report; shift; \
	done; \
	python3 $(PROJECT_ROOT)/scripts/clock_compare.py $(call clock_arrivals,slow) $(call clock_arrivals,fast) || status=1; \
	exit $$status

# CLOCK POWER
# The clock network's share of sign-off's power run on the workload, split into upper tree, gates and leaf level
.PHONY: clock-power
CLOCK_POWER_DATABASE ?= $(LAYOUT)/6_final.odb
CLOCK_POWER_TABLE ?= $(BUILD)/signoff/aspp_head/power/instances.tsv
CLOCK_POWER_REPORT ?= $(BUILD)/signoff/aspp_head/report.json
clock-power:
	DATABASE=$(CLOCK_POWER_DATABASE) POWER_TABLE=$(CLOCK_POWER_TABLE) REPORT=$(CLOCK_POWER_REPORT) \
		$(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/scripts/clock_power.tcl

# POWER SPLIT
# Sign-off's power run split by unit of the plan and by kind, written to a table for comparison
.PHONY: power-split power-compare
POWER_SPLIT_DATABASE ?= $(LAYOUT)/6_final.odb
POWER_SPLIT_TABLE ?= $(BUILD)/signoff/aspp_head/power/instances.tsv
POWER_SPLIT_REPORT ?= $(BUILD)/signoff/aspp_head/report.json
POWER_SPLIT_OUTPUT ?= $(BUILD)/power_split.tsv
power-split:
	@mkdir -p $(dir $(POWER_SPLIT_OUTPUT))
	DATABASE=$(POWER_SPLIT_DATABASE) POWER_TABLE=$(POWER_SPLIT_TABLE) REPORT=$(POWER_SPLIT_REPORT) \
		LIMITS=$(PROJECT_ROOT)/signoff/aspp_head.limits.toml PLAN=$(PROJECT_ROOT)/doc/plan.rst OUTPUT=$(POWER_SPLIT_OUTPUT) \
		$(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/scripts/power_split.tcl

# Two tables of power-split, before and after
POWER_BEFORE ?=
POWER_AFTER ?= $(POWER_SPLIT_OUTPUT)
power-compare:
	MODE=compare BEFORE=$(POWER_BEFORE) AFTER=$(POWER_AFTER) $(LAYOUT_TOOL) -exit $(PROJECT_ROOT)/scripts/power_split.tcl

# PORT SLACK
# Worst setup at SS and hold at FF of each port group, in both modes, from a sign-off run's timing
PORT_SLACK_RUN = $(BUILD)/signoff/aspp_head
.PHONY: port-slack
port-slack:
	python3 $(PROJECT_ROOT)/scripts/port_slack.py $(PORT_SLACK_RUN)

# HOLD DELAY CELLS
# Hold repair's delay cells and the ECO's, counted by the endpoint that they delay and by the class of
# the path that they sit on, with sign-off's hold slack at FF at those endpoints
HOLD_CELLS_DATABASE = $(LAYOUT)/6_final.odb
# Release 1.2 holds the flow's and the ECO's together to release 1.1's count
HOLD_CELLS_LIMIT = 1946
HOLD = $(BUILD)/hold
HOLD_SIGNOFF = $(HOLD)/signoff.tsv
HOLD_CELLS_CLASSES = $(HOLD)/endpoint_classes.tsv
.PHONY: hold-cells
hold-cells: $(HOLD_SIGNOFF)
	DATABASE=$(HOLD_CELLS_DATABASE) LIMIT=$(HOLD_CELLS_LIMIT) TIMING=$(HOLD_SIGNOFF) OUTPUT=$(HOLD_CELLS_CLASSES) \
		$(LAYOUT_TOOL) -threads 1 -exit $(PROJECT_ROOT)/scripts/hold_cells.tcl

# The comparison takes the classes without the count limit, which hold-cells holds
$(HOLD_CELLS_CLASSES): $(HOLD_SIGNOFF) $(PROJECT_ROOT)/scripts/hold_cells.tcl
	DATABASE=$(HOLD_CELLS_DATABASE) TIMING=$(HOLD_SIGNOFF) OUTPUT=$@.part \
		$(LAYOUT_TOOL) -threads 1 -exit $(PROJECT_ROOT)/scripts/hold_cells.tcl > $(HOLD)/hold_cells.log 2>&1 \
		|| { grep FAIL $(HOLD)/hold_cells.log; rm -f $@.part; false; }
	mv $@.part $@

# HOLD ESTIMATE
# Worst hold slack at FF of every register and SRAM data pin: on the judged layout with sign-off's
# extraction, which the power recovery leaves valid, and on the databases of the two repairing steps
# with the estimate that each of them repaired by
hold_estimate = mkdir -p $(HOLD) && DATABASE=$(1) PARASITICS=$(2) OUTPUT=$(3).part SDC=$(SDC) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 GATE_LIBERTY=$(GATE_LIBERTY) PARASITICS_TCL=$(PROJECT_ROOT)/flow/parasitics.tcl \
	$(LAYOUT_TOOL) -threads 4 -exit $(PROJECT_ROOT)/scripts/hold_estimate.tcl > $(3:.tsv=.log) 2>&1 \
	|| { tail -5 $(3:.tsv=.log); rm -f $(3).part; false; }; mv $(3).part $(3)
HOLD_ESTIMATE_INPUTS = $(PROJECT_ROOT)/scripts/hold_estimate.tcl $(SDC) $(GATE_LIBS)

$(HOLD_SIGNOFF): $(HOLD_CELLS_DATABASE) $(POWER_PARASITICS)/FF.spef $(HOLD_ESTIMATE_INPUTS)
	$(call hold_estimate,$(HOLD_CELLS_DATABASE),$(POWER_PARASITICS)/FF.spef,$@)

$(HOLD)/cts.tsv: $(RESULTS)/4_cts.odb $(HOLD_ESTIMATE_INPUTS)
	$(call hold_estimate,$<,placement,$@)

$(HOLD)/global_route.tsv: $(RESULTS)/5_1_grt.odb $(HOLD_ESTIMATE_INPUTS)
	$(call hold_estimate,$<,global_route,$@)

# Estimate minus sign-off by path class, for the tree step's and the global route's repair
HOLD_COMPARE_STEPS = cts global_route
.PHONY: hold-compare
hold-compare: $(HOLD_CELLS_CLASSES) $(foreach step,$(HOLD_COMPARE_STEPS),$(HOLD)/$(step).tsv)
	@status=0; for step in $(HOLD_COMPARE_STEPS); do \
		python3 $(PROJECT_ROOT)/scripts/hold_compare.py $(HOLD_CELLS_CLASSES) $(HOLD)/$$step.tsv $(HOLD_SIGNOFF) || status=1; \
	done; exit $$status

# SETUP SLACK HISTOGRAM
# Setup slack at SS in the functional mode before and after the power recovery: sign-off's timing of
# the ECO's layout, which the recovery starts from, and make signoff's timing of the judged layout
SLACK_HISTOGRAM_BEFORE = $(POWER_TIMING)
SLACK_HISTOGRAM_AFTER = $(BUILD)/signoff/aspp_head/timing
.PHONY: slack-histogram
slack-histogram:
	@status=0; for timing in $(SLACK_HISTOGRAM_BEFORE) $(SLACK_HISTOGRAM_AFTER); do \
		python3 $(PROJECT_ROOT)/scripts/slack_histogram.py $$timing || status=1; echo; \
	done; exit $$status

# PICTURES
# The judged layout by default; PICTURE_DEF=$(RESULTS)/3_place.odb.def draws the placement.
# Pictures name the run that made the layout by its commit, or by PICTURE_RUN, never by a folder
PICTURE_DEF = $(LAYOUT)/6_final.def
PICTURE_RESOLUTION = 0.5
PICTURE_RUN = commit $(shell git -C $(PROJECT_ROOT) describe --always --dirty --abbrev=7 --exclude '*' 2>/dev/null || echo unknown)
picture:
	DEF=$(PICTURE_DEF) PNG=$(BUILD)/layout.png RESOLUTION=$(PICTURE_RESOLUTION) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init $(PROJECT_ROOT)/scripts/picture.tcl
	python3 $(PROJECT_ROOT)/scripts/caption_picture.py $(BUILD)/layout.png --title "Layout" --run "$(PICTURE_RUN)"

# Clock tree of clk, drawn from the layout's clock nets
.PHONY: clock-picture
CLOCK_PICTURE_DATABASE ?= $(LAYOUT)/6_final.odb
CLOCK_PICTURE_TABLE = $(BUILD)/clock_tree.tsv
clock-picture:
	@mkdir -p $(BUILD)
	DATABASE=$(CLOCK_PICTURE_DATABASE) OUTPUT=$(CLOCK_PICTURE_TABLE) $(LAYOUT_TOOL) -threads 1 -exit $(PROJECT_ROOT)/scripts/clock_tree.tcl
	python3 $(PROJECT_ROOT)/scripts/clock_tree_picture.py $(CLOCK_PICTURE_TABLE) $(BUILD)/clock_tree.png --run "$(PICTURE_RUN)"

FORCE:

# ENABLE SHARE
# Share of the workload's core cycles in which each register bank's load enable is off, measured on
# the RTL in the bench's workload and full-frame runs. Each run is simulated twice: once for its window,
# once to count in it.
ENABLE_SHARE = $(BUILD)/power/enable_share
ENABLE_SHARE_RUNS = workload,full_frame
.PHONY: enable-share
enable-share:
	@mkdir -p $(ENABLE_SHARE)
	python3 tests/power/enable_share.py --out $(ENABLE_SHARE) --runs $(ENABLE_SHARE_RUNS) --min-bits 33 \
		--threads $(THREADS) > $(ENABLE_SHARE).txt; status=$$?; cat $(ENABLE_SHARE).txt; exit $$status

# RESET CHECK
# No control output is unknown once both resets have acted, from an all-unknown start
RESET_CHECK_MODELS = $(addprefix tb/models/,fakeram_256x128.v fakeram7_256x256.v fakeram7_64x256.v ICGx2_ASAP7_75t_L.v INVx1_ASAP7_75t_L.v AO22x1_ASAP7_75t_L.v)
.PHONY: reset-x
reset-x:
	@mkdir -p $(BUILD)/reset_x
	@printf '%s\n' $(RTL_FILES) $(RESET_CHECK_MODELS) tests/reset_x/aspp_head_reset_tb.sv > $(BUILD)/reset_x/files.f
	cd $(PROJECT_ROOT) && $(call four_state_simulate,$(BUILD)/reset_x/files.f,aspp_head_reset_tb)

# POWER WINDOW
# Times the array's pass over the interior of the full frame on the RTL, in the simulator that
# sign-off runs the bench in, and holds the full-size power run's window to it
POWER_WINDOW = $(BUILD)/power_window
POWER_WINDOW_CONFIG = signoff/aspp_head.toml
POWER_WINDOW_WORKLOAD =
POWER_WINDOW_ARGS =
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["bench"]["files"]))')
CLOCK_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(PROJECT_ROOT)/design.json"))["clocks"][0]["period_ns"])')
.PHONY: power-window
power-window:
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "POWER-WINDOW FAIL: design.json lists no RTL or bench files"; exit 1; }
	@mkdir -p $(POWER_WINDOW)
	cd $(PROJECT_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module aspp_head_tb -Itb/models -j $(CHECK_THREADS) --Mdir $(POWER_WINDOW)/obj -o bench \
		$(RTL_FILES) $(BENCH_FILES) tests/power/aspp_power_window.sv > $(POWER_WINDOW)/build.log 2>&1 || \
		{ tail -20 $(POWER_WINDOW)/build.log; echo "POWER-WINDOW FAIL: the bench did not build"; false; }
	cd $(PROJECT_ROOT) && python3 tests/power/power_window.py --bench $(POWER_WINDOW)/obj/bench --config $(POWER_WINDOW_CONFIG) \
		--period-ns $(CLOCK_PERIOD_NS) --log $(POWER_WINDOW)/run.log $(if $(POWER_WINDOW_WORKLOAD),--workload "$(POWER_WINDOW_WORKLOAD)") \
		$(POWER_WINDOW_ARGS)

# POWER ON THE 8 x 8 WORKLOAD
# Sign-off's power run on the 8 x 8 workload, beside the full frame's of the whole sign-off
.PHONY: power-8x8
power-8x8:
	signoff run signoff/aspp_head_8x8.toml -D results=$(LAYOUT) --only power -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/power_8x8

# SIGN-OFF
# Each partial run has its own folder, since a run empties the folder it writes
SIGNOFF_CONFIG = signoff/aspp_head.toml
SIGNOFF_CORES = 4
.PHONY: bench function early layout-check model-test metrics signoff ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

early: $(LAYOUT_STAMPS)/place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

layout-check: $(LAYOUT_STAMPS)/power
	signoff run $(SIGNOFF_CONFIG) -D results=$(LAYOUT) --only placement,macros,grid,routing,slack,constrained,sdc,exceptions -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/layout

model-test:
	python3 -m pytest -q model

# Own measurements on the final layout: Vt mix and grid track share
metrics: $(LAYOUT_STAMPS)/power
	DEF=$(LAYOUT)/6_final.def PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLVT_LIMIT_PCT=32 \
		$(OPENROAD) -exit -no_init $(PROJECT_ROOT)/scripts/vt_mix.tcl
	DEF=$(LAYOUT)/6_final.def PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD) -exit -no_init $(PROJECT_ROOT)/scripts/grid_tracks.tcl

# The whole sign-off, from a clean build to GDS
# The project's own scripts run even where the command fails, and either failure fails the target
# SIGNOFF_ARGS=--release holds the run to the release bars
SIGNOFF_ARGS =
signoff: power
	signoff run $(SIGNOFF_CONFIG) -D results=$(LAYOUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k reset-x check-floorplan metrics clock-report clock-power hold-cells power-split ir-layers power-window power-8x8 \
		scan-shift equivalence views ir-maps; own=$$?; \
	test $$status -eq 0 -a $$own -eq 0

ci: function model-test reset-x place check-floorplan early final eco power layout-check metrics scan-shift equivalence

# EQUIVALENCE
# Two steps: the placed netlist, with its scan chains, against the RTL with scan held off; then the
# final netlist against the placed one, register by register, which the clock tree's copies of a clock
# gate do not upset. Each check reads its inputs one folder below its own. A layout without a final
# netlist newer than its placement fails at once, so a pass always covers both steps.
CHECK_THREADS = 4
EQUIVALENCE = $(BUILD)/equivalence
EQUIVALENCE_BUDGET_S = 1800
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_LIBS)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
SRAM_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram7_64x256,$(PLATFORM_LIBS)/$(macro).lib)
# Kit cells that the RTL instantiates: the clock gate and the reset bypass cells
RTL_CELL_LIBS = $(addprefix $(PLATFORM_LIBS)/,asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz)
SCAN_HOLD = scan_en: 0, test_mode: 0
RESETS_HELD = rst_n: 0, presetn: 0
# Covers the two synchronizer stages, the logic's own reset stage and the clock gates' latency
RESET_CYCLES = 8

.PHONY: equivalence
equivalence:
	@test -n "$(RTL_FILES)" || { echo "No RTL files: design.json lists none"; exit 1; }
	@test -f $(RESULTS)/3_place.odb || { echo "No placed layout in $(RESULTS)"; exit 1; }
	@if [ ! -f $(LAYOUT)/6_final.v ] || [ ! $(LAYOUT)/6_final.v -nt $(RESULTS)/3_place.odb ]; then \
		echo "EQUIVALENCE FAIL: no final netlist newer than the placement in $(LAYOUT); make power builds it"; exit 1; \
	fi
	@rm -rf $(EQUIVALENCE)/inputs $(EQUIVALENCE)/layout && mkdir -p $(EQUIVALENCE)/inputs/synthesis
	cp $(RESULTS)/3_place.odb $(EQUIVALENCE)/placed.odb && \
		DATABASE=$(EQUIVALENCE)/placed.odb NETLIST=$(EQUIVALENCE)/placed.v \
		$(LAYOUT_TOOL) -exit -no_init $(PROJECT_ROOT)/scripts/write_netlist.tcl > $(EQUIVALENCE)/netlist.log 2>&1
	( $(call synthesis_stages,$(RTL_PATHS),$$(realpath $(EQUIVALENCE)/inputs/synthesis)) ) \
		> $(EQUIVALENCE)/synthesis.log 2>&1 || { tail -20 $(EQUIVALENCE)/synthesis.log; false; }
	@cmp -s $(RESULTS)/1_2_yosys.v $(EQUIVALENCE)/inputs/synthesis/netlist.v || \
		echo "Note: the layout's synthesized netlist differs from a synthesis of the RTL as it stands"
	python3 scripts/remove_outputs.py $(EQUIVALENCE)/placed.v $(EQUIVALENCE)/inputs/netlist.v scan_out
	$(call write_reference,aspp_head,$(RTL_CELL_LIBS) $(SRAM_LIBS),scan_out,$(EQUIVALENCE)/inputs/reference.v,$(RTL_PATHS)) \
		> $(EQUIVALENCE)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE)/reference.log; false; }
	$(call equivalence_job,$(EQUIVALENCE)/job.yaml,inputs/reference.v,inputs/netlist.v,aspp_head,$(CELL_LIBS) $(SRAM_LIBS),clk pclk,$(SCAN_HOLD),$(RESETS_HELD),$(EQUIVALENCE_BUDGET_S),inputs/synthesis/stages)
	$(call check_equivalence,$$(realpath $(EQUIVALENCE)),job.yaml)
	@echo "Final netlist: $(LAYOUT)/6_final.v against the placed one"
	mkdir -p $(EQUIVALENCE)/layout/inputs && cp $(EQUIVALENCE)/inputs/netlist.v $(EQUIVALENCE)/layout/inputs/placed.v && \
	cp $(EQUIVALENCE)/inputs/reference.v.boxes $(EQUIVALENCE)/layout/inputs/ && \
	python3 scripts/remove_outputs.py $(LAYOUT)/6_final.v $(EQUIVALENCE)/layout/inputs/final.v scan_out && \
	$(call layout_equivalence_job,$(EQUIVALENCE)/layout/job.yaml,inputs/placed.v,inputs/final.v,inputs/reference.v.boxes,aspp_head,$(CELL_LIBS) $(SRAM_LIBS),clk pclk,$(SCAN_HOLD),$(EQUIVALENCE_BUDGET_S)) && \
	$(call check_equivalence,$$(realpath $(EQUIVALENCE)/layout),job.yaml)

# SCAN SHIFT
# Shifts a pattern through every chain of the final netlist in scan mode and checks it at the
# scan outputs, with each chain's length and polarity traced from the same netlist
SCAN_SHIFT = $(BUILD)/scan_shift
SCAN_NETLIST = $(LAYOUT)/6_final.v
SCAN_CHAINS = clk:16,pclk:1
SCAN_MODELS = $(addprefix tb/models/,ICGx2_ASAP7_75t_L.v ICGx2_ASAP7_75t_R.v ICGx2_ASAP7_75t_SL.v clock_gate_sizes.v fakeram_256x128.v fakeram7_256x256.v fakeram7_64x256.v)

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_SHIFT)
	cp $(SCAN_NETLIST) $(SCAN_SHIFT)/netlist.v
	$(call cell_models,$(SCAN_SHIFT)/cells.v,$(CELL_LIBS)) > $(SCAN_SHIFT)/models.log 2>&1 || { cat $(SCAN_SHIFT)/models.log; false; }
	python3 scripts/scan_chains.py $(SCAN_SHIFT)/netlist.v --chains $(SCAN_CHAINS) \
		--plusargs $(SCAN_SHIFT)/chains.f --list $(SCAN_SHIFT)/chains.txt
	@printf '%s\n' $(SCAN_SHIFT)/cells.v $(SCAN_MODELS) $(SCAN_SHIFT)/netlist.v tests/scan_shift/aspp_head_scan_tb.sv \
		> $(SCAN_SHIFT)/files.f
	cd $(PROJECT_ROOT) && $(call scan_simulate,$(SCAN_SHIFT)/files.f -f $(SCAN_SHIFT)/chains.f,aspp_head_scan_tb) \
		> $(SCAN_SHIFT)/simulation.log 2>&1; status=$$?; cat $(SCAN_SHIFT)/simulation.log; \
		[ $$status -eq 0 ] && grep -q "SCAN-SHIFT PASS" $(SCAN_SHIFT)/simulation.log

# IR MAPS
# Static drop pictures of both rails from a sign-off run's ir folder. Percentages are of the 0.70 V
# of the typical corner at which sign-off computes the drop, and the scale marks the specification's
# limit at the workload's power.
IR_MAPS_INPUT = $(BUILD)/signoff/aspp_head/ir
# The pictures name the run by the commit that it was made from, never by a folder of the build
IR_MAPS_RUN = make signoff of commit $(shell git -C $(PROJECT_ROOT) describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)
IR_MAPS_SUPPLY = 0.70
IR_MAPS_FACTOR = 1.25
IR_MAPS = $(BUILD)/ir_maps
.PHONY: ir-maps

ir-maps:
	python3 $(PROJECT_ROOT)/scripts/ir_map.py $(IR_MAPS_INPUT) --bumps $(PROJECT_ROOT)/signoff/bumps.toml \
		--die $(shell sed -n 's/^export DIE_AREA = //p' $(CONFIG)) \
		--limit-pct $(shell sed -n 's/^ir_drop_pct = //p' $(PROJECT_ROOT)/signoff/aspp_head.limits.toml) \
		--supply $(IR_MAPS_SUPPLY) --factor $(IR_MAPS_FACTOR) --run "$(IR_MAPS_RUN)" --out $(IR_MAPS)

# IR DROP BY LAYER
# The drop at each rail's two worst points, split by layer from the bumps down to the M1 rails, and
# the current of the cells nearby. The solve must first give sign-off's own worst drop of the run.
IR_LAYERS_DEF ?= $(LAYOUT)/6_final.def
IR_LAYERS_RUN ?= $(BUILD)/signoff/aspp_head
IR_LAYERS = $(BUILD)/ir_layers
.PHONY: ir-layers
ir-layers:
	@mkdir -p $(IR_LAYERS); status=0; for net in VDD VSS; do \
		DEF=$(IR_LAYERS_DEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_TABLE=$(IR_LAYERS_RUN)/power/instances.tsv \
			REPORT=$(IR_LAYERS_RUN)/report.json LIMITS=$(PROJECT_ROOT)/signoff/aspp_head.limits.toml \
			BUMPS=$(PROJECT_ROOT)/signoff/bumps.toml NET=$$net OUTPUT=$(IR_LAYERS) \
			$(OPENROAD) -threads 4 -exit -no_init $(PROJECT_ROOT)/scripts/ir_layers.tcl > $(IR_LAYERS)/$$net.log 2>&1 || status=1; \
		sed -n '/^Worst drop/p;/point [12]:/,/^$$/p;/IR-LAYERS/p' $(IR_LAYERS)/$$net.log; \
	done; exit $$status

# VIEWS
# Hand-off views of a routed layout: GDS, LEF abstract, netlists, SPEF and SDC, and a Liberty model
# of each mode at each corner. Each is read back, and the models' port arcs are compared with the
# block's own timing of the same arcs. VIEW_LAYOUT is a folder like the flow's results.
VIEW_LAYOUT = $(LAYOUT)
VIEWS = $(BUILD)/views
VIEW_MODES = func shift
VIEW_CORNERS = SS FF
VIEW_JOBS = 4
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
STA = sta
PYTHON_EXE ?= python3
view_libs_SS = $(call open_gates,$(CELL_LIBS)) $(SRAM_LIBS)
view_libs_FF = $(call open_gates,$(subst _SS_,_FF_,$(CELL_LIBS))) $(SRAM_LIBS)
VIEW_GATE_LIBS = $(GATE_LIBS)
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))
VIEW_PAIRS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
# Largest difference between a model's port arc and the block's own, by clock. Core clock arcs
# came within 1 ps on run 4. The APB inputs pass the bridge's decode logic, where the model is
# up to 7 ps optimistic on hold (under the 8 ps hold uncertainty) and 16 ps pessimistic.
VIEW_TOLERANCE = clk=2 pclk=20

# Sign-off extracts the layout again only when its DEF has changed
VIEW_EXTRACTION = $(BUILD)/signoff/views_parasitics
view_layout = $(abspath $(VIEW_LAYOUT))
VIEW_LAYOUT_FILES = $(addprefix $(view_layout)/,1_2_yosys.v 6_final.def 6_final.gds 6_final.odb)

.PHONY: views view-files
views:
	@for file in $(VIEW_LAYOUT_FILES); do test -f $$file || { echo "VIEWS FAIL: $$file does not exist"; exit 1; }; done
	@hash=$$(sha256sum $(view_layout)/6_final.def | cut -c1-64); \
	if [ "$$(cat $(VIEW_EXTRACTION)/layout.sha256 2>/dev/null)" != "$$hash" ]; then \
		signoff run $(SIGNOFF_CONFIG) -D results=$(view_layout) --only parasitics -j $(VIEW_JOBS) \
			--out $(VIEW_EXTRACTION) && echo $$hash > $(VIEW_EXTRACTION)/layout.sha256; \
	fi
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs $(VIEWS)/arcs
	cp $(VIEW_EXTRACTION)/parasitics/SS.spef $(VIEW_EXTRACTION)/parasitics/FF.spef $(VIEWS)/
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files
	@grep -h "READ-LEF\|READ-GDS\|READ-SDC\|SDC-VIEW" $(VIEWS)/logs/*.log

view-files: $(VIEWS)/aspp_head.gds $(VIEWS)/logs/read_lef.log $(VIEWS)/logs/read_gds.log \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/aspp_head.$(mode).sdc $(VIEWS)/logs/read_sdc_$(mode).log) \
	$(foreach pair,$(VIEW_PAIRS),$(VIEWS)/aspp_head_$(pair).lib) $(VIEW_GATE_LIBS) $(VIEWS)/port_arcs.rst

$(VIEWS)/aspp_head.gds:
	cp $(view_layout)/6_final.gds $@

$(VIEWS)/aspp_head.lef $(VIEWS)/aspp_head.v $(VIEWS)/aspp_head.pg.v &:
	DATABASE=$(view_layout)/6_final.odb LEF=$(VIEWS)/aspp_head.lef NETLIST=$(VIEWS)/aspp_head.v \
		POWER_NETLIST=$(VIEWS)/aspp_head.pg.v $(LAYOUT_TOOL) -threads 1 -exit $(PROJECT_ROOT)/scripts/write_views.tcl \
		> $(VIEWS)/logs/write_views.log 2>&1 || { tail -20 $(VIEWS)/logs/write_views.log; rm -f $(VIEWS)/aspp_head.lef $(VIEWS)/aspp_head.v $(VIEWS)/aspp_head.pg.v; false; }

# The model's constraints leave the clock ports undriven, so that the block's clock driver is counted
# into no arc of the model, where a top would count its own again. Data inputs keep the driver.
$(VIEWS)/model.sdc: $(SDC)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	@test "$$(grep -c '^set_driving_cell' $@)" = 1 && grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@ || \
		{ echo "VIEWS FAIL: $< has no single set_driving_cell on all inputs to restrict"; rm -f $@; false; }

# Each model opens with a note on the clock's insertion delay, which a top balances against
VIEW_NOTE = Release 1.4. The mean insertion delay of clk is 270.1 ps at SS and 187.3 ps at FF, against\
 270.3 and 187.3 ps in release 1.3 and 271.1 and 191.7 ps in release 1.2. A top balanced to release 1.3 needs\
 no re-balance; one balanced to release 1.2 must re-balance, since the FF mean moved by 4.4 ps.
$(VIEWS)/aspp_head_%.lib: $(VIEWS)/model.sdc $(VIEW_GATE_LIBS)
	LIBERTY="$(view_libs_$(view_corner))" DATABASE=$(view_layout)/6_final.odb SDC=$< SPEF=$(VIEWS)/$(view_corner).spef \
		MODE=$(view_mode) CORNER=$(view_corner) MODEL=$@ MODEL_TIMING=$(MODEL_TIMING) $(LAYOUT_TOOL) -threads 1 -exit $(PROJECT_ROOT)/scripts/write_model.tcl \
		> $(VIEWS)/logs/model_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/model_$*.log; rm -f $@; false; }
	sed -i '1i /* $(VIEW_NOTE) */' $@
	@grep -q '^library *(' $@ || { echo "VIEWS FAIL: $@ holds no library group"; rm -f $@; false; }

$(VIEWS)/aspp_head.%.sdc: $(VIEWS)/aspp_head.v $(SDC) $(VIEW_GATE_LIBS)
	LIBERTY_SS="$(view_libs_SS)" LIBERTY_FF="$(view_libs_FF)" NETLIST=$< SPEF_SS=$(VIEWS)/SS.spef SPEF_FF=$(VIEWS)/FF.spef \
		SDC=$(SDC) MODE=$* OUTPUT=$@ $(STA) -exit $(PROJECT_ROOT)/scripts/write_view_sdc.tcl \
		> $(VIEWS)/logs/write_sdc_$*.log 2>&1; status=$$?; grep "SDC-VIEW" $(VIEWS)/logs/write_sdc_$*.log; \
		[ $$status -eq 0 ] && grep -q "^SDC-VIEW:" $(VIEWS)/logs/write_sdc_$*.log || { rm -f $@; false; }

# READBACK
$(VIEWS)/logs/read_lef.log: $(VIEWS)/aspp_head.lef $(VIEWS)/aspp_head.v
	TECH_LEF=$(VIEW_TECH_LEF) LEF=$< NETLIST=$(VIEWS)/aspp_head.v \
		$(LAYOUT_TOOL) -threads 1 -exit $(PROJECT_ROOT)/scripts/read_lef.tcl > $@ 2>&1; status=$$?; \
		[ $$status -eq 0 ] && grep -q "READ-LEF PASS" $@ || { cat $@; mv -f $@ $@.failed 2>/dev/null; false; }

$(VIEWS)/logs/read_gds.log: $(VIEWS)/aspp_head.gds $(VIEWS)/aspp_head.lef
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/read_gds.py $^ --macros 28 > $@ 2>&1 || { cat $@; mv -f $@ $@.failed 2>/dev/null; false; }

$(VIEWS)/logs/read_sdc_%.log: $(VIEWS)/aspp_head.%.sdc $(VIEWS)/aspp_head.v $(VIEW_GATE_LIBS)
	LIBERTY_SS="$(view_libs_SS)" LIBERTY_FF="$(view_libs_FF)" NETLIST=$(VIEWS)/aspp_head.v SPEF_SS=$(VIEWS)/SS.spef \
		SPEF_FF=$(VIEWS)/FF.spef SDC=$< MODE=$* $(STA) -exit $(PROJECT_ROOT)/scripts/read_view_sdc.tcl > $@ 2>&1; status=$$?; \
		if grep -q "$(notdir $<) line\|^Error" $@; then status=1; grep "$(notdir $<) line\|^Error" $@ | head; fi; \
		[ $$status -eq 0 ] && grep -q "READ-SDC PASS" $@ || { tail -20 $@; mv -f $@ $@.failed 2>/dev/null; false; }

# PORT ARCS
# The block's side reads the netlist and SPEF views, the model's side the Liberty view alone
$(VIEWS)/arcs/block_%.tsv: $(VIEWS)/aspp_head.v $(SDC) $(VIEW_GATE_LIBS)
	SIDE=block LIBERTY="$(view_libs_$(view_corner))" NETLIST=$< SPEF=$(VIEWS)/$(view_corner).spef SDC=$(SDC) \
		MODE=$(view_mode) OUTPUT=$@ $(STA) -exit $(PROJECT_ROOT)/scripts/port_arcs.tcl > $(VIEWS)/logs/arcs_block_$*.log 2>&1; \
		status=$$?; [ $$status -eq 0 ] && grep -q "^PORT-ARCS:" $(VIEWS)/logs/arcs_block_$*.log || { tail -20 $(VIEWS)/logs/arcs_block_$*.log; rm -f $@; false; }

$(VIEWS)/arcs/model_%.tsv: $(VIEWS)/aspp_head_%.lib $(VIEWS)/aspp_head.v $(SDC) $(VIEW_GATE_LIBS)
	SIDE=model LIBERTY="$(view_libs_$(view_corner)) $<" NETLIST=$(VIEWS)/aspp_head.v SDC=$(SDC) \
		MODE=$(view_mode) OUTPUT=$@ $(STA) -exit $(PROJECT_ROOT)/scripts/port_arcs.tcl > $(VIEWS)/logs/arcs_model_$*.log 2>&1; \
		status=$$?; [ $$status -eq 0 ] && grep -q "^PORT-ARCS:" $(VIEWS)/logs/arcs_model_$*.log || { tail -20 $(VIEWS)/logs/arcs_model_$*.log; rm -f $@; false; }

$(VIEWS)/port_arcs.rst: $(foreach pair,$(VIEW_PAIRS),$(VIEWS)/arcs/block_$(pair).tsv $(VIEWS)/arcs/model_$(pair).tsv)
	python3 $(PROJECT_ROOT)/scripts/compare_views.py $(VIEWS)/arcs --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
		--tolerance $(VIEW_TOLERANCE) --table $@ || { mv -f $@ $@.failed 2>/dev/null; false; }
