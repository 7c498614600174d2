source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the power-only layers without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, where the tree is routed, in place of the platform's average
set_wire_rc -clock -layer M5
