source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the grid's drop analysis
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# clock nets route on M5 and above, far below the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5
