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


# SIMULATION
# Four-state simulation for the reset check
FOUR_STATE_SIMULATOR = poppy
four_state_simulate = $(FOUR_STATE_SIMULATOR) sim -f $(1) --top $(2)
