# SYNTHESIS
SYNTHESIS_TOOL = gatesyn
SYNTHESIS_SCRIPT = $(PROJECT_ROOT)/tools/synth.tcl
synthesize = cd $(dir $(1)) && env LIB_DIR=$(PLATFORM_LIBS) THREADS=$(THREADS) SDC_FILE=$(SDC) \
	$(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3)

# LAYOUT
LAYOUT_TOOL = $(shell command -v laypnr)
# The tree builder holds all skew to 20 ps, since without that bound it spends skew on data
# paths. It builds with LVT buffers, which it would otherwise take from RVT.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
LAYOUT_ARGS = OPENROAD_EXE=$(LAYOUT_TOOL) \
	CTS_ARGS="-max_skew 20 -buf_list {$(CLOCK_BUFFERS)}"


# Sourced by the timing model writer ahead of the constraints
MODEL_TIMING = $(PROJECT_ROOT)/tools/model_timing.tcl

# SIMULATION
# Four-state simulation for the reset check
FOUR_STATE_SIMULATOR = poppy
four_state_simulate = $(FOUR_STATE_SIMULATOR) sim -f $(1) --top $(2)

# EQUIVALENCE
EQUIVALENCE_TOOL = eqcheck

# Reference from the RTL, without the outputs that scan insertion rewired
write_reference = $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	--threads $(CHECK_THREADS) --findings $(4).findings -o $(4) $(5)

# The netlist's registers are compared with the RTL's from the end of the reset on, and an
# unknown of the RTL (a read past a memory's end, say) lets either value pass. With two clocks
# the pulse rule has to be off, so glitches and clock-domain crossings go unchecked here.
yaml_comma = ,
yaml_space = $(subst x, ,x)
yaml_list = [$(subst $(yaml_space),$(yaml_comma)$(yaml_space),$(strip $(1)))]
equivalence_job = { \
	echo "input_paths:"; \
	echo "  - ['$(2)', '$(2).boxes']"; \
	echo "  - ['$(3)', '$(2).boxes']"; \
	echo "verilog_design1_top: $(4)"; \
	echo "verilog_design2_top: $(4)"; \
	echo "liberty_files: $(call yaml_list,$(5))"; \
	echo "mode: replace"; \
	echo "reset: {$(8)}"; \
	echo "reset_cycles: $(RESET_CYCLES)"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: $(call yaml_list,$(6))"; \
	echo "control_rule: off"; \
	echo "constants: {$(7)}"; \
	$(if $(10),echo "hints: $(call yaml_list,$(10))";) \
	echo "threads: $(CHECK_THREADS)"; \
	echo "budget_wall_s: $(9)"; \
	echo "report_json: report.json"; \
	echo "log_file: equivalence.log"; \
	} > $(1)

# The placed netlist against the final one, register by register. Copies of a clock gate that the
# clock tree makes are taken to power up alike with it. The tree's gates with the enable tied on have
# no partner in the placed netlist, so library gates stand for the enables of their flip-flops.
layout_equivalence_job = { \
	echo "input_paths:"; \
	echo "  - ['$(2)', '$(4)']"; \
	echo "  - ['$(3)', '$(4)']"; \
	echo "verilog_design1_top: $(5)"; \
	echo "verilog_design2_top: $(5)"; \
	echo "liberty_files: $(call yaml_list,$(6))"; \
	echo "registers: paired"; \
	echo "cloned_gates: allow"; \
	echo "clock_gates: as_enables"; \
	echo "clock: $(call yaml_list,$(7))"; \
	echo "control_rule: off"; \
	echo "constants: {$(8)}"; \
	echo "threads: $(CHECK_THREADS)"; \
	echo "budget_wall_s: $(9)"; \
	echo "report_json: report.json"; \
	echo "log_file: equivalence.log"; \
	} > $(1)

# Synthesis again, with its inner stages kept as hints that guide the check's search and are
# not believed. Without them the check found no relation between the registers in 20 minutes.
synthesis_stages = sed 's/^synthesize .*/& -stages $$report_dir\/stages/' $(SYNTHESIS_SCRIPT) > $(2)/synth.tcl && \
	cd $(2) && env LIB_DIR=$(PLATFORM_LIBS) THREADS=$(CHECK_THREADS) SDC_FILE=$(SDC) \
	$(SYNTHESIS_TOOL) $(2)/synth.tcl $(2)/netlist.v $(2) $(1) && test -f $(2)/stages/hints.lec

# Runs in the real folder, since the checker refuses a path through a symbolic link
check_equivalence = cd $(1) && $(EQUIVALENCE_TOOL) --config $(2)

# SCAN SHIFT
# Delay-free models of the library cells, clock gates excepted
cell_models = $(SYNTHESIS_TOOL) models $(addprefix --lib ,$(2)) -o $(1)
scan_simulate = $(FOUR_STATE_SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(CHECK_THREADS)
