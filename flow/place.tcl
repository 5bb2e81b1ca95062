# Placement repair and legalization

source flow/common.tcl
load_stage stitch
check_constraints $out/place_constraints.rpt
routing_layers
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup with ideal clocks
progress "repair design"
repair_design
progress "repair timing"
repair_timing -setup -skip_last_gasp

# Size up each register whose output crosses a macro: the router takes such a
# net round the macro through a side channel, and in the slice of 8ac1cf8
# hit_address[0] came out at 1,170 um and 302.6 fF (at most 300) after a
# repair that estimated it 16% shorter. The next drive strength doubles the
# limit.
proc crosses_macro {net} {
  set ys {}
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $ys] < 2} {
    return 0
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  foreach box $::macro_boxes {
    lassign $box box_west box_low box_east box_high
    if {$low < $box_low && $high > $box_high && $west < $box_east && $east > $box_west} {
      return 1
    }
  }
  return 0
}

set ::macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set sized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || ![regexp {^(.*)_1$} $master -> family]} {
    continue
  }
  if {[llength [get_lib_cells -quiet */${family}_2]] == 0 || ![crosses_macro $net]} {
    continue
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${family}_2] 0]
  incr sized
}
progress "$sized registers sized up for nets across a macro"

# Legalize
pad_cells
progress "detailed placement"
detailed_placement
optimize_mirroring
check_placement

# Join the supplies of the repair buffers
global_connect
check_supplies

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set slow [lindex $corners 0]
set timing $out/place_timing.rpt
report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $timing
report_checks -path_delay max -scenes $slow -group_path_count 200 -format end >> $timing
set worst_slack [sta::format_time [sta::worst_slack_cmd max] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt

# Estimate static drop at the typical corner
set typical [lindex $corners 1]
set_power_activity -input -activity 0.2
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner $typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $typical
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $typical -error_file $out/place_ir_$net.rpt \
    -voltage_file $out/place_ir_$net.csv
}
report_power -scene $typical > $out/place_power.rpt

# Worst drop at the instance pins from the solver's voltages
proc worst_drop {file net} {
  global supply_voltage
  set channel [open $file]
  gets $channel
  set worst 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VSS" ? $voltage : $supply_voltage - $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "no voltages in $file"
  }
  return $worst
}

# Summary
set report [open $out/place.rpt w]
puts $report "worst setup slack $worst_slack ns at $slow, ideal clocks"
puts $report "setup WNS         [expr {min(0.0, $worst_slack)}] ns"
puts $report "setup TNS         $setup_tns ns"
foreach net {VDD VSS} {
  puts $report [format "static drop %-5s %.2f%% of %s V at the instance pins" $net \
    [expr {100.0 * [worst_drop $out/place_ir_$net.csv $net] / $supply_voltage}] $supply_voltage]
}
puts $report "cells             [llength [get_cells *]]"

# Utilization by the plan: cell area without fill over the core less the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cell area         %.0f um2, %.1f%% of the core less the macros" $cell_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $report
report_design_area

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
