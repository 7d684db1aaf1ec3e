# ==============================================================================
# layer_rc.tcl                Wire resistance and capacitance per layer
# ==============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform prices clock wires at 51 ohm/um. The tree is routed from M4
# up, and M5 (19 ohm/um) stands for those layers.
set_wire_rc -clock -layer M5
