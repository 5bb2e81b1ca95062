# Global placement

source flow/common.tcl
load_stage pdn
check_constraints $out/gplace_constraints.rpt {*/SCD}
check_supplies
check_macros
routing_layers
pad_cells

progress "global placement, timing and routability driven"
global_placement -timing_driven -routability_driven -density $place_density

# Report timing with ideal clocks, before repair
estimate_parasitics -placement
set report [open $out/gplace.rpt w]
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns, ideal clocks, before repair"
puts $report "setup TNS         [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $report "cells             [llength [get_cells *]]"
close $report

write_db $out/gplace.odb
