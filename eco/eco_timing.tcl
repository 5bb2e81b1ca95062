# Setup repair of the routed ECO by sizing its own cells, on extracted wires

source flow/common.tcl
source flow/summary.tcl
source eco/eco_clean.tcl
source eco/eco_free.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]

# Read the routed ECO from its DEF
progress "read $out/eco_antenna.def"
read_lefs
read_def $out/eco_antenna.def
set block [ord::get_db_block]
read_libs
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The start's cells stay as they are
set frozen [dict create]
set channel [open $out/eco_start.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "I"} {
    dict set frozen [lindex $line 1] 1
  }
}
close $channel

# Extract as the finish stage does, in a session of its own: extraction drops
# the router's patches, and the router then stops on them (DRT-1010)
if {$::env(ECO_TIMING_STEP) eq "extract"} {
  source flow/corner_rc.tcl
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner $corners {
    set spef $out/eco_timing_$corner.spef
    write_spef $spef
    exec sed -i "s/^\\*C_UNIT 1 PF\$/*C_UNIT [corner_cap_scale $corner] PF/" $spef
    if {[catch {exec grep -c "^\\*C_UNIT [corner_cap_scale $corner] PF\$" $spef}]} {
      error "the capacitance unit of $spef was not set to [corner_cap_scale $corner] PF"
    }
  }
  progress "extracted [llength $corners] corners"
  exit
}
foreach corner $corners {
  read_spef -corner $corner $out/eco_timing_$corner.spef
}
set slow [lindex $corners 0]
set fast [lindex $corners end]
puts [join [slack_lines [list $slow $fast]] \n]

# Size up the ECO's own gates on every path within the margin, one drive
# step a round, while the routed wires stay as extracted
set margin 0.05e-9
set resized [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -scenes $slow]
  if {![llength $ends]} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL" || [dict exists $frozen [$db_inst getName]]} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family drive] || [regexp {sdf|dlygate|antenna} $family]} {
        continue
      }
      set bigger [[ord::get_db] findMaster ${family}_[expr {2 * $drive}]]
      if {$bigger eq "NULL" || [dict exists $resized $name,$round]} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */[$bigger getName]] 0]
      dict set resized $name,$round 1
      dict set resized $name 1
      incr changed
    }
  }
  progress "round $round: [llength $ends] endpoints within [expr {$margin * 1e9}] ns, $changed cells sized up"
  if {!$changed} {
    break
  }
}
puts [join [slack_lines [list $slow $fast]] \n]

# Legalize the sized cells, every other cell locked, and route their nets again
set movable {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $resized [$inst getName]]} {
    lappend movable $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set rerouted [dict create]
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set freed [free_nets_near $block $movable $rerouted]
progress "[llength $movable] cells sized up, [dict size $rerouted] of their nets and [llength $freed] nets over them routed again"
set sized [llength $movable]
if {$sized} {
  global_route -allow_congestion
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  clean_markers $block
}

# The new routes can break the antenna rule again (one net at 272 against 200
# in a trial ECO): diodes on them as in the antenna stage, and any marker's
# nets routed again
lassign [antenna_rounds $block 2] rounds diodes
if {$diodes} {
  clean_markers $block
}
set markers [check_markers]
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
write_db $out/eco_blanking.odb

# Summary
set report [open $out/eco_blanking.rpt a]
puts $report "cells sized up    $sized"
puts $report "nets routed again [expr {[dict size $rerouted] + [llength $freed]}]"
puts $report "antenna rounds    $rounds, $diodes diodes"
puts $report "DRC markers       $markers"
puts $report "antenna nets      $antennas"
close $report
progress "ECO timing: $sized cells sized up, $diodes diodes, $markers markers and $antennas antenna nets after"
