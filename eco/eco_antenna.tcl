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
set rounds 0
set diodes 0
set antenna_master [[ord::get_db] findMaster $antenna_cell]
pad_cells
while {$rounds < 3 && [check_antennas -report_file $out/eco_antennas_round.rpt] > 0} {
  progress "antenna diodes, round [incr rounds]"
  set channel [open $out/eco_antennas_round.rpt]
  set text [read $channel]
  close $channel
  set net ""
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: no net $name in the antenna report"
      }
    } elseif {[regexp {^  Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
      lappend pins [list $net $inst_name $pin_name]
    }
  }
  if {![llength $pins]} {
    error "ECO: antenna nets reported but no pin read from $out/eco_antennas_round.rpt"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set rerouted [dict create]
  foreach entry $pins {
    lassign $entry net inst_name pin_name
    set inst [$block findInst $inst_name]
    set diode [odb::dbInst_create $block $antenna_master eco_antenna_[incr diodes]]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set rerouted [$net getName] $net
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  progress "[llength $pins] diodes on [dict size $rerouted] nets, routed again"
  global_route -allow_congestion
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
# Route the nets of any markers left afresh, with every net within 10 um of
# a marker, as the flow's route stage does
source eco/eco_clean.tcl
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
