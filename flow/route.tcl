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

# Route the nets of any markers left afresh, with every net within 10 um of
# a marker, in this session: the router cannot read its own routes back from
# a saved database (DRT-1010 at the SRAM pins and ports), so this cannot wait
# for a later stage. The rounds run more iterations than the first route.
proc marker_nets {file block reach} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set west [expr {round($x0 * $dbu) - $margin}]
    set south [expr {round($y0 * $dbu) - $margin}]
    set east [expr {round($x1 * $dbu) + $margin}]
    set north [expr {round($y1 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $west || [$box xMin] > $east || [$box yMax] < $south || [$box yMin] > $north} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          set pin [$iterm getBBox]
          if {[$pin xMax] < $west || [$pin xMin] > $east || [$pin yMax] < $south || [$pin yMin] > $north} {
            continue
          }
        }
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

set block [ord::get_db_block]
set cleanups 0
while {[marker_count $out/route_drc.rpt] > 0 && $cleanups < 2} {
  set dropped 0
  foreach name [marker_nets $out/route_drc.rpt $block 10.0] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  progress "markers left: [marker_count $out/route_drc.rpt], $dropped nets near them routed again, round [incr cleanups]"
  if {$dropped == 0} {
    break
  }
  detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter [expr {2 * $route_iterations}] -verbose 1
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
