# ECO on the routed database
#
# The routed level is timed on its own extraction, with each corner's
# capacitance scale as sign-off applies it. Where it misses setup, hold, slew
# or capacitance, the drivers are sized in place and hold buffers added, with
# every other cell locked, and only the nets on a new, moved or resized cell
# are routed again. The result is kept only if it leaves no router marker and
# no worse slack; otherwise, or with nothing to repair, the routed database
# passes on unchanged and the report says why.

source flow/common.tcl
source flow/summary.tcl
source flow/corner_rc.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set slow [lindex $corners 0]
set fast [lindex $corners end]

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

# Worst setup and hold over the corners, in ns, and the count of electrical misses
proc worst {side} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9)}]
  }
  return $worst
}
# Fanout is left out: it does not change with the routes, and its count
# stopped OpenROAD (signal 11 in sta::CheckFanouts)
proc electrical_misses {} {
  set count 0
  foreach kind {slew capacitance} {
    incr count [sta::max_${kind}_violation_count]
  }
  return $count
}

progress "extract the routed nets"
annotate eco_start
set setup_before [worst max]
set hold_before [worst min]
set electrical_before [electrical_misses]
set lines_before [slack_lines $corners]
progress [format "routed: setup %.3f ns, hold %.3f ns, %d electrical misses" \
  $setup_before $hold_before $electrical_before]

# Read the nets of the router's markers
set marker_nets {}
set channel [open $out/route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  if {$name ni {VDD VSS} && $name ni $marker_nets} {
    lappend marker_nets $name
  }
}
close $channel
set markers_before [llength [regexp -all -inline -line {^violation type} [exec cat $out/route_drc.rpt]]]
progress "$markers_before router markers on [llength $marker_nets] signal nets"

set verdict "nothing to repair"
set touched {}
set markers 0
if {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0 || $markers_before > 0} {
  # Note each cell as it stands
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # Size drivers in place, then add hold buffers
  progress "repair design"
  repair_design
  progress "repair setup by sizing"
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  progress "repair hold"
  repair_timing -hold -hold_margin 0.01

  # Legalize the new and resized cells, every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pad_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Drop the wires of the marker nets and of every net on a new, moved or
  # resized cell. The nets on a macro pin or a port go too: the router cannot
  # read back its own off-grid accesses to the SRAM pins and the ports
  # (DRT-1010, a non-orthogonal wire), and routes them afresh.
  set touched $marker_nets
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
          lappend touched [$net getName]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name, named by a router marker"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  progress "[llength $touched] nets to route again"
  global_route -end_incremental -allow_congestion

  # Route the dropped nets; the router keeps the others' wires
  progress "detailed route of the touched nets"
  if {[catch {detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} {
    set routed 0
    set verdict "rejected: the router stopped ($message)"
  } else {
    set routed 1
    set channel [open $out/eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }

  # Keep the result only if it is clean and no worse
  if {$routed} {
    progress "extract the changed routes"
    annotate eco_end
    set setup_after [worst max]
    set hold_after [worst min]
    set electrical_after [electrical_misses]
    set lines_after [slack_lines $corners]
    if {$markers > 0} {
      set verdict "rejected: $markers router markers"
    } elseif {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
      set verdict [format "rejected: setup %.3f ns and hold %.3f ns, worse than as routed" $setup_after $hold_after]
    } elseif {$electrical_after > $electrical_before} {
      set verdict "rejected: $electrical_after electrical misses, $electrical_before as routed"
    } else {
      set verdict [format "kept: setup %.3f ns, hold %.3f ns, %d electrical misses" \
        $setup_after $hold_after $electrical_after]
    }
  }
}
progress "ECO $verdict"

# Pass on the repaired database, or the routed one as it was
if {[string match kept* $verdict]} {
  write_db $out/eco.odb
} else {
  file copy -force $out/route.odb $out/eco.odb
}

# Summary
set report [open $out/eco.rpt w]
puts $report "routed, extracted"
puts $report [join $lines_before \n]
puts $report "electrical misses $electrical_before"
if {[info exists lines_after]} {
  puts $report "after the ECO, extracted"
  puts $report [join $lines_after \n]
  puts $report "electrical misses $electrical_after"
}
puts $report "DRC markers       $markers_before as routed"
puts $report "nets routed again [llength $touched]"
puts $report "DRC markers       $markers after the ECO"
puts $report "verdict           $verdict"
close $report
foreach file [glob -nocomplain $out/eco_start_*.spef $out/eco_end_*.spef] {
  file delete $file
}
