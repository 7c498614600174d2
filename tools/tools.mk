# SYNTHESIS
SYNTHESIS_TOOL = gatesyn
SYNTHESIS_SCRIPT = $(PROJECT_ROOT)/tools/synth.tcl
synthesize = cd $(dir $(1)) && env LIB_DIR=$(PLATFORM_LIBS) THREADS=$(THREADS) SDC_FILE=$(SDC) \
	$(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3)

# LAYOUT
LAYOUT_TOOL = $(shell command -v laypnr)
# The tree builder holds all skew to 20 ps; without that bound it spends skew on data paths
LAYOUT_ARGS = OPENROAD_EXE=$(LAYOUT_TOOL) \
	CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 20"

