# Wire RC for the estimates of both levels: the kit's figures for every
# corner, the layers that the kit misprices given their measured capacitance,
# then each loaded corner's own figures with its capacitance scale, and the
# clock's wires on the clock layers, where the kit's script puts them at four
# times the resistance
source $::platform/setRC.tcl
source flow/corner_rc.tcl
corner_rc $::platform/setRC.tcl [split $::clock_layers -]
