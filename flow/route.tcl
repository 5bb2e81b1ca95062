# Detailed route and antenna repair

source flow/common.tcl
progress "load $out/global_route.odb"
read_db $out/global_route.odb
read_libs $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers

# Route along the global guides
proc route {} {
  global out route_iterations
  progress "detailed route"
  detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter $route_iterations -verbose 1
}
route

# Legalize the new diodes with the padding, every routed cell held in place.
# The repair puts its diodes after the last legalization, and in the slice of
# 8ac1cf8 nine of them stood beside padded flops.
proc legalize_diodes {placed} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Repair the antennas that the routes left, and route again around the diodes
set rounds 0
pad_cells
while {[check_antennas] > 0 && $rounds < 3} {
  progress "repair antennas, round [incr rounds]"
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] 1
  }
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -diode_only
  legalize_diodes $placed
  global_connect
  route
}

# Count the router's markers
proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Route the nets of any markers left afresh, in this session: the router
# cannot read its own routes back from a saved database (DRT-1010 at the
# SRAM pins and ports), so this cannot wait for a later stage
set block [ord::get_db_block]
set cleanups 0
while {[marker_count $out/route_drc.rpt] > 0 && $cleanups < 2} {
  set channel [open $out/route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  set dropped 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  progress "markers left: [marker_count $out/route_drc.rpt], their $dropped nets routed again, round [incr cleanups]"
  if {$dropped == 0} {
    break
  }
  route
}
set antennas [check_antennas -report_file $out/route_antennas.rpt]
set markers [marker_count $out/route_drc.rpt]

write_db $out/route.odb

# Summary
set report [open $out/route.rpt w]
puts $report "DRC markers       $markers"
puts $report "antenna nets      $antennas"
puts $report "antenna rounds    $rounds"
puts $report "marker cleanups   $cleanups"
puts $report "cells             [llength [get_cells *]]"
close $report

# Markers stay in the database for sign-off's DRC to judge and the ECO stage
# to mend
if {$markers > 0} {
  progress "detailed route left $markers markers, see $out/route_drc.rpt"
}
