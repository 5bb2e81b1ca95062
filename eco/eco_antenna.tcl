# Antenna repair of the routed ECO, read from its DEF

source flow/common.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]

# Read the routed ECO from its DEF, which the router can take up again
progress "read $out/eco_routed.def"
read_lefs
read_def $out/eco_routed.def
set block [ord::get_db_block]
read_libs
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Add a diode beside each gate pin that the new routes leave over the antenna
# ratio, every other cell held in place, and route those nets again.
# repair_antennas stops on signal 11 in a session that read its routes from
# DEF, so the diodes are placed here as it would place them.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [check_antennas -report_file $out/eco_antennas_before.rpt]
progress "$before antenna nets after the ECO's route"
source eco/eco_clean.tcl
lassign [antenna_rounds $block 3] rounds diodes
# Route the nets of any markers left afresh, with every net within 10 um of
# a marker, as the flow's route stage does
set cleanups [clean_markers $block]
set markers [marker_count $out/eco_drc.rpt]
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
write_db $out/eco_antenna.odb
write_def $out/eco_antenna.def

# Summary
set report [open $out/eco_blanking.rpt a]
puts $report "antenna before    $before"
puts $report "antenna rounds    $rounds, $diodes diodes"
puts $report "marker rounds     $cleanups"
puts $report "DRC markers       $markers"
puts $report "antenna nets      $antennas"
close $report
progress "ECO antennas: $before nets before, $rounds rounds, $markers markers and $antennas antenna nets after"
