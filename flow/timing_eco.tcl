# Top delay cells trimmed on the routed layout

source flow/common.tcl
load_stage clock_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set slow [lindex $corners 0]
set fast [lindex $corners end]
set step $::env(ECO_STEP)

# Hold repair at global route can leave a delay cell longer than hold needs
# once the clock ECO has moved the strips. In the top of 3adbcf4 a
# sg13g2_dlygate4sd3_1 of 0.88 ns at slow sat on lt_phase[1], whose setup
# missed by 0.027 ns at 6.666 ns while its hold at fast had 0.53 ns to spare.
# Each delay cell on a path short of the setup margin takes the longest of
# the shorter delay cells that meets setup and keeps the hold margin.
set eco_setup_margin 0.1
set eco_hold_margin 0.1
set shorter_delays {
  sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1}
}

# Measure in a session of its own, since extraction drops the router's
# patches from the database; the second session applies the plan
if {$step eq "measure"} {

# Extract and time the slow and fast corners on the extraction
source flow/corner_rc.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
foreach corner [list $slow $fast] {
  set spef $out/timing_eco_$corner.spef
  write_spef $spef
  exec sed -i "s/^\\*C_UNIT 1 PF\$/*C_UNIT [corner_cap_scale $corner] PF/" $spef
  read_spef -corner $corner $spef
}
progress "extracted the routed layout for $slow and $fast"

proc setup_slack {pin} {
  return [get_property $pin slack_max]
}
proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

# Walk each path short of the margin and try the shorter delay cells on it
set report [open $out/timing_eco.rpt w]
set plan {}
set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 \
  -endpoint_path_count 1 -scenes $slow]
puts $report [format "paths  %d at %s under %.3f ns of setup" [llength $paths] $slow $eco_setup_margin]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set before [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![dict exists $shorter_delays $master]} {
      continue
    }
    set output [get_pins [$inst getName]/X]
    set chosen ""
    foreach shorter [dict get $shorter_delays $master] {
      replace_cell [$inst getName] $shorter
      set setup [setup_slack $endpoint]
      set hold [hold_slack $output]
      if {$hold < $eco_hold_margin} {
        break
      }
      set chosen $shorter
      if {$setup >= $eco_setup_margin} {
        break
      }
    }
    replace_cell [$inst getName] [expr {$chosen eq "" ? $master : $chosen}]
    if {$chosen ne ""} {
      lappend plan [$inst getName] $chosen
      puts $report [format "cell   %s on %s: %s to %s, setup %+.3f to %+.3f ns, hold through it %+.3f ns" \
        [$inst getName] [get_full_name $endpoint] $master $chosen $before [setup_slack $endpoint] [hold_slack $output]]
    } else {
      puts $report [format "cell   %s on %s: %s kept, no shorter delay cell keeps %.3f ns of hold" \
        [$inst getName] [get_full_name $endpoint] $master $eco_hold_margin]
    }
  }
  puts $report [format "path   %s: setup %+.3f ns, now %+.3f ns" [get_full_name $endpoint] $before \
    [setup_slack $endpoint]]
}
close $report
foreach corner [list $slow $fast] {
  file delete $out/timing_eco_$corner.spef
}
set channel [open $out/timing_eco_plan.txt w]
puts $channel $plan
close $channel
exit
}

# Apply the plan
set channel [open $out/timing_eco_plan.txt]
set plan [string trim [read $channel]]
close $channel
set report [open $out/timing_eco.rpt a]

# Swap the masters in place, since each shorter cell fits inside the one it
# replaces, and route the nets on their pins again
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed_nets {}
foreach {name master} $plan {
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "the plan names $name as $master, which the database does not hold"
  }
  if {[$new getWidth] > [[$inst getMaster] getWidth]} {
    error "$master is wider than the [[$inst getMaster] getName] of $name"
  }
  $inst swapMaster $new
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
if {[llength $changed_nets] > 0} {
  progress "routed [join [lsort -unique [lmap net $changed_nets {$net getName}]] {, }] again"
  detailed_route -output_drc $out/timing_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # Diodes on any net that the new wires break
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 2} {
    progress "repair antennas, round [incr rounds]"
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -diode_only
    pad_cells
    detailed_placement
    global_connect
    detailed_route -output_drc $out/timing_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
}

set antennas [check_antennas]
set markers 0
if {[file exists $out/timing_eco_drc.rpt]} {
  set channel [open $out/timing_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts $report "swapped           [expr {[llength $plan] / 2}]"
puts $report "antenna nets      $antennas"
puts $report "route markers     $markers"
close $report
if {$antennas > 0 || $markers > 0} {
  error "the timing ECO left $antennas antenna nets and $markers routing markers"
}
write_db $out/timing_eco.odb
