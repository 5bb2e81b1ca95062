# Global route, repair and antenna repair

source flow/common.tcl
source flow/summary.tcl
progress "load $out/cts.odb"
read_db $out/cts.odb
read_libs $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set slow [lindex $repair_corners 0]
set fast [lindex $repair_corners end]

# Route signals up to the level's top layer, and the tree above its leaves on the clock layers
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Put an antenna cell beside each input of the hardened blocks and beside each
# gate that they drive. The checker and the repair see neither the wire and
# gates inside a block nor its abstract's antenna values in full: an SRAM's own
# wire takes up to 41% of the limit, which the repair's margin does not cover.
# Inputs tied to a constant get none, since each has a tie cell of its own
# beside the pin.
set antenna_master [[ord::get_db] findMaster $antenna_cell]
foreach mterm [$antenna_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set antenna_input [$mterm getName]
  }
}
proc add_antenna {net x y} {
  global block antenna_master antenna_input
  set inst [odb::dbInst_create $block $antenna_master block_antenna_[incr ::block_antennas]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $antenna_input] connect $net
}
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set ::block_antennas 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $protected_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[tied $net]} {
        continue
      }
      set box [$iterm getBBox]
      add_antenna $net [$box xMin] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [$load getBBox]
          add_antenna $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
if {$::block_antennas > 0} {
  global_connect
  pad_cells
  detailed_placement
  progress "$::block_antennas antenna cells beside the hardened blocks' pins"
}

# Route
progress "global route"
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
set before_repair [expr {[sta::worst_slack_scene [sta::find_scene $slow] max] * 1e9}]

# Repair on the routed parasitics, then legalize and reroute what moved.
# The resizer reroutes each net it changes on an incremental route of its own,
# so the top repairs outside the flow's incremental route. Inside it, two
# incremental routes tracked one router, and when the resizer took back a
# buffer removal, an edge's usage dropped to -1 (GRT-0229). The slice still
# repairs inside it, which keeps its global routes those of its layout of record.
set repair_inside_incremental [expr {$level eq "hst_slice"}]
#
# The margins here are twice the kit's, since long nets come out of detailed
# routing and extraction heavier than on the global routes. In the routed
# slice of 5492f61 a 520 um net from a sg13g2_buf_2 in band S to B_DIN[20]
# of bank 0's SRAM read 0.6046 ns of slew against the SRAM's 0.5952 ns,
# after this repair had left it under 0.536 ns. With the slew margin alone
# doubled (48abb46), the register that feeds that net read 0.31 pF against
# its 0.30 pF, 15% over the repair's target.
set route_slew_margin [expr {2 * $route_repair_margin}]
set route_cap_margin [expr {2 * $route_repair_margin}]
# The repair at global route leaves sg13g2_buf_1 out, and keeps 0.15 ns of
# setup in hand. In the third 150 MHz slice a sg13g2_buf_1 fanout buffer
# came out of routing at 0.19 pF and 1.21 ns of slew on a path that missed
# 6.666 ns by 0.082 ns, and three clean builds of one netlist routed to
# +0.377, +0.358 and -0.082 ns.
set_dont_use sg13g2_buf_1
set route_setup_margin 0.15
proc repair_on_routes {message hold_margin} {
  global route_slew_margin route_cap_margin repair_inside_incremental
  if {$repair_inside_incremental} {
    global_route -start_incremental
  }
  progress $message
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  # Run it twice: a buffer that the pass inserts to split a fanout is not
  # sized in the same pass. In the first 150 MHz slice one such sg13g2_buf_1,
  # splitting two SRAM data pins from their six antenna diodes, left both
  # pins at 1.04 ns of slew against 0.60 ns, and 1.18 ns once routed.
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -skip_last_gasp -setup_margin $::route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  if {!$repair_inside_incremental} {
    global_route -start_incremental
  }
  pad_cells
  detailed_placement
}

repair_on_routes "repair design, setup and hold" $route_hold_margin
global_route -end_incremental -allow_congestion
global_connect

# Repair antennas with diodes and check them on the global routes
progress "repair antennas"
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -diode_only -allow_congestion
global_connect

# Legalize the diodes again with the padding, which the repair leaves out, and
# route every net afresh: the incremental routes after repair left band N congested
pad_cells
detailed_placement
check_placement
progress "global route again"
global_route -congestion_iterations 100 -allow_congestion

# Repair once more on the fresh routes, whose detours differ from the first
estimate_parasitics -global_routing
# The final repair keeps the routing margin too: with the placement margin
# here, the routed slice of b705cc2 missed hold by 2 ps at fast on an SRAM
# address pin once extracted
repair_on_routes "repair design and timing again" $route_hold_margin
global_route -end_incremental -allow_congestion
check_placement
global_connect

# A level with hardened blocks repairs the antennas of these final routes
# too: its nets cross the blocks, and the top left 52 antenna nets to the
# detailed router, whose antenna round then spent over 40 minutes on one tile
if {[llength $protected_blocks] > 0} {
  progress "repair antennas on the final routes"
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -diode_only -allow_congestion
  global_connect
  global_route -start_incremental
  pad_cells
  detailed_placement
  global_route -end_incremental -allow_congestion
  check_placement
  global_connect
}
set antennas [check_antennas -report_file $out/global_route_antennas.rpt]

# Count and list the congested edges from the usage and capacity that the
# router stores in the database. Its own report file is no count: later calls
# kept the file name of an earlier one, so the top's last report went to a
# file with a garbled name in the working folder and the stage read 0. Count
# only after the database is written, since reading the usage adds entries.
proc overflow_report {file} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the router stored no usage in the database"
  }
  set dbu [$block getDbUnitsPerMicron]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set count 0
  set channel [open $file w]
  puts $channel "layer      x (um)    y (um)  usage  capacity"
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    for {set x 0} {$x < [llength $columns]} {incr x} {
      for {set y 0} {$y < [llength $rows]} {incr y} {
        set usage [$grid getUsage $layer $x $y]
        set capacity [$grid getCapacity $layer $x $y]
        if {$usage > $capacity} {
          puts $channel [format "%-9s %8.1f  %8.1f  %5.0f  %8.0f" [$layer getName] \
            [expr {[lindex $columns $x] / double($dbu)}] [expr {[lindex $rows $y] / double($dbu)}] \
            $usage $capacity]
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

# Summary
estimate_parasitics -global_routing
set timing $out/global_route_timing.rpt
report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $timing
report_checks -path_delay min -scenes $fast -group_path_count 10 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/global_route_drv.rpt
write_db $out/global_route.odb
set overflow [overflow_report $out/global_route_congestion.rpt]
set report [open $out/global_route.rpt w]
puts $report [format "setup  slow  worst slack %7.3f ns before repair" $before_repair]
puts $report [join [slack_lines $repair_corners] \n]
puts $report "overflow          $overflow congested edges"
puts $report "antenna nets      $antennas after repair"
puts $report "block antennas    $::block_antennas"
puts $report "cells             [llength [get_cells *]]"
close $report

if {$overflow > 0} {
  file rename -force $out/global_route.odb $out/global_route_congested.odb
  error "global route left $overflow congested edges, see $out/global_route_congestion.rpt"
}
