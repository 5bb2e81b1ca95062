# The top's wire RC: the kit's figures for every corner, then each loaded
# corner's own, with its capacitance scale, and the clock's wires on the clock
# layers, where the kit's script puts them at four times the resistance
source $::platform/setRC.tcl
source flow/corner_rc.tcl
corner_rc $::platform/setRC.tcl [split $::clock_layers -]
