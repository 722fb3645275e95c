source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# clock nets run on M5, not at the platform's 51 ohm/um blend
set_wire_rc -clock -layer M5

# M8 and M9 lack values in the platform, which stops the grid's drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
