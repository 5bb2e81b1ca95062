# Repair on the extracted routes, then route every net again along its guides
#
# The routed database is timed on its own extraction, with each corner's
# capacitance scale as sign-off applies it. At the levels that the settings
# below name, leaf clock buffers that the tree left far from their registers
# move beside them and the ports get buffers (no level does either now); slew,
# capacitance, setup and hold are repaired. Reading back the router's own wires stopped the router twice
# (DRT-1010 at off-grid pin accesses, then DRT-0206), so every signal wire is
# dropped and the whole level is routed again from its global guides, the
# changed nets' guides made anew.

source flow/common.tcl
source flow/summary.tcl
source flow/corner_rc.tcl
source flow/clock_leaves.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set slow [lindex $corners 0]
set fast [lindex $corners end]

# Settings: the levels whose ports are buffered here; a leaf buffer moves
# when it stands further than this from its registers' centre; setup is
# repaired with a small margin, since the extraction is sign-off's own. At
# the slice, 136 port buffers crowded band N and left 451 shorts on Metal4
# after six router iterations, so no level buffers its ports here.
set buffer_ports_levels {}
set leaf_distance 40.0
set setup_margin 0.02
# Moving the slice's far leaf buffers cut its clock slews but took away the
# filter registers' late clock (setup -0.517 ns), so no level moves them
set leaf_move_levels {}


# Extract the routed nets, and annotate each corner with its scale
proc annotate {name} {
  global out corners
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  foreach corner $corners {
    set spef $out/${name}_$corner.spef
    write_spef $spef
    exec sed -i "s/^\\*C_UNIT 1 PF\$/*C_UNIT [corner_cap_scale $corner] PF/" $spef
    if {[catch {exec grep -c "^\\*C_UNIT [corner_cap_scale $corner] PF\$" $spef}]} {
      error "the capacitance unit of $spef was not set to [corner_cap_scale $corner] PF"
    }
    read_spef -corner $corner $spef
  }
}
progress "extract the routed nets"
annotate eco_start
set before_lines [slack_lines [list $slow $fast]]
foreach line $before_lines {
  progress $line
}

global_route -start_incremental

# Move each leaf clock buffer that stands far from its registers to their
# centre, at the levels that ask for it
set moved [expr {$level in $leaf_move_levels ? [move_leaf_buffers $block $clock_buffers $leaf_distance] : 0}]
progress "$moved leaf clock buffers moved beside their registers"

# Buffer the ports
if {$level in $buffer_ports_levels} {
  progress "buffer the ports"
  buffer_ports -inputs -outputs
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
pad_cells
detailed_placement
progress "repair design"
repair_design
progress "repair setup"
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
progress "repair hold"
repair_timing -hold -hold_margin $hold_margin
pad_cells
detailed_placement
check_placement
global_connect

# Drop every signal wire, and route the level again along its guides
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
progress "$dropped wires dropped"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt -allow_congestion

# Repair antennas on the new global routes first, as the global-route stage
# does: the top's rerouted nets left 30 antenna nets to the detailed router
progress "repair antennas on the global routes"
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -diode_only -allow_congestion
global_connect
global_route -start_incremental
pad_cells
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

proc route {} {
  global out route_iterations
  progress "detailed route"
  detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter $route_iterations -verbose 1
}
route
set rounds 0
pad_cells
# The router refuses congested guides (DRT-0352) when it is called again
# after a repair; that ends the rounds, with the routes of the last one kept
while {[check_antennas] > 0 && $rounds < 3} {
  progress "repair antennas, round [incr rounds]"
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -diode_only
  global_connect
  if {[catch {route} message]} {
    progress "antenna round $rounds stopped: $message"
    break
  }
}
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
set channel [open $out/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
write_db $out/eco.odb

# Summary, with the timing before and after on extracted parasitics
progress "extract the rerouted nets"
annotate eco_end
set report [open $out/eco.rpt w]
puts $report "before repair, extracted"
puts $report [join $before_lines \n]
puts $report "after repair and routing, extracted"
puts $report [join [slack_lines [list $slow $fast]] \n]
puts $report [clock_pin_slew_line]
puts $report "leaf buffers moved $moved"
puts $report "wires dropped     $dropped"
puts $report "DRC markers       $markers"
puts $report "antenna nets      $antennas"
puts $report "antenna rounds    $rounds"
puts $report "cells             [llength [get_cells *]]"
close $report
foreach file [glob -nocomplain $out/eco_start_*.spef $out/eco_end_*.spef] {
  file delete $file
}
