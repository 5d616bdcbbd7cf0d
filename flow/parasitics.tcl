# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance
# The platform leaves the power layers without one, which stops the drop
# analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is far above M5's 19 ohm/um,
# where the clock tree is routed.
set_wire_rc -clock -layer M5
