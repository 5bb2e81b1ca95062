# Top clock tree

source flow/common.tcl
source flow/summary.tcl
progress "load $out/place.odb"
read_db $out/place.odb
read_libs $repair_corners
read_constraints
routing_layers
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $repair_corners 0]
set fast [lindex $repair_corners end]
set root_net [$block findNet $tree_clock]

# Buffer every port that switches, ahead of the tree and its repairs
progress "buffer the ports"
buffer_ports -inputs -outputs

# Take the slices' clock pins off the net; each gets a feed of its own below
set macro_clocks {}
set slices_low 1e12
set slices_high 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set slices_low [expr {min($slices_low, [$box yMin])}]
  set slices_high [expr {max($slices_high, [$box yMax])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}
progress "[llength $macro_clocks] slice clock pins held back from the tree"

# New clock buffer at a place, on a net of its own
proc clock_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $input_net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Root buffer beside the port, in the south strip
set port_box [[$block findBTerm $tree_clock] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set south_y [expr {([[$block getCoreArea] yMin] + $slices_low) / 2}]
set north_y [expr {$slices_high + ([[$block getCoreArea] yMax] - $slices_high) / 4}]
set root_buffer [clock_buffer clock_root $clock_root_buffer $port_x $south_y $root_net]
set root_out [[$root_buffer findITerm X] getNet]

# Split the sinks by strip: the south strip's tree starts beside the root,
# and the north strip's at the end of a trunk up the centre channel
set south_buffer [clock_buffer clock_south $clock_root_buffer [expr {$port_x + 20 * $dbu}] $south_y $root_out]
set north_buffer [clock_buffer clock_north $clock_root_buffer $port_x $north_y $root_out]
set counts {north 0 south 0}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] eq $root_buffer} {
    continue
  }
  set strip [expr {[[$iterm getBBox] yMin] > $slices_high ? "north" : "south"}]
  $iterm disconnect
  $iterm connect [[[set ${strip}_buffer] findITerm X] getNet]
  dict incr counts $strip
}
progress "sinks by strip: [dict get $counts north] north, [dict get $counts south] south"

# The builder takes the strips' nets, the other clocks and every gated net
set tree_nets [list clock_north_net clock_south_net]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $tree_clock} {
      lappend tree_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
}
set gates [get_cells -quiet -hierarchical * -filter "is_clock_gate == 1"]
foreach gate $gates {
  foreach iterm [[sta::sta_to_db_inst $gate] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}
progress "[llength $tree_nets] nets for the tree builder, [llength $gates] behind clock gates"

# Build the trees
progress "clock tree synthesis"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion delay in ns inside a hardened block, from its slow view's clock
# tree paths, midway between the earliest and the latest sink
proc view_insertion_delay {master} {
  global macro_libs slow
  foreach lib $macro_libs($slow) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp "cell *\\(\"?$master\"?\\)" $text]} {
      continue
    }
    set delays {}
    foreach side {min max} {
      set pattern "timing_type *: *${side}_clock_tree_path *;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if {[regexp $pattern $text -> delay]} {
        lappend delays $delay
      }
    }
    if {[llength $delays] == 2} {
      return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
    }
  }
  error "no clock tree paths for $master in $macro_libs($slow)"
}

# Lead of a slice's clock pin over the registers
proc macro_lead {master} {
  global macro_clock_leads
  return [expr {[dict get $macro_clock_leads [$master getName]] + [view_insertion_delay [$master getName]]}]
}

# Arrivals in ns at the registers of the tree clock, by clock pin
proc tree_register_arrivals {corner} {
  global tree_clock
  set arrivals {}
  foreach {pin corners} [dict get [::clock_arrival::latencies] $tree_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend arrivals $iterm [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  return $arrivals
}

# Mean arrival in ns at the registers, in one strip or all
proc register_mean {corner {strip all}} {
  global slices_high
  set sum 0.0
  set count 0
  foreach {iterm arrival} [tree_register_arrivals $corner] {
    if {$strip ne "all" && ([lindex [$iterm getAvgXY] 2] > $slices_high) != ($strip eq "north")} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Put one more buffer of delay in front of a clock input
proc delay_stage {input} {
  global macro_clock_buffer dbu
  set location [[$input getInst] getLocation]
  set offset [expr {[incr ::delay_stages] % 8 * 4 * $dbu}]
  set stage [clock_buffer clock_delay_$::delay_stages $macro_clock_buffer \
    [expr {[lindex $location 0] + $offset}] [lindex $location 1] [$input getNet]]
  $input disconnect
  $input connect [[$stage findITerm X] getNet]
  return $stage
}

# Legalize the new stages and time them where they stand
proc legalize {} {
  pad_cells
  detailed_placement
  estimate_parasitics -placement
}

# Delay the earlier strip until the strips' mean arrivals lie within half a stage
set ::delay_stages 0
for {set round 0} {$round < 20} {incr round} {
  set north_mean [register_mean $slow north]
  set south_mean [register_mean $slow south]
  progress [format "mean arrival north %.3f ns, south %.3f ns" $north_mean $south_mean]
  set gap [expr {abs($north_mean - $south_mean)}]
  if {$round == 0} {
    set first_gap $gap
  } elseif {$gap >= $last_gap} {
    break
  }
  set early [expr {$north_mean < $south_mean ? $north_buffer : $south_buffer}]
  set last_gap $gap
  set stage [delay_stage [$early findITerm A]]
  legalize
}

# Take a delay stage out again, its loads back on its input net
proc remove_stage {stage} {
  set input [[$stage findITerm X] getNet]
  set source [[$stage findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $input
}

# Take the last stage out again where it made the gap wider
if {$round > 0 && $gap >= $last_gap} {
  remove_stage $stage
  legalize
}
# Delay of one stage, timed through the first one where it stands
proc stage_delay_at {stage corner} {
  set input [get_property [get_pins $stage/A] arrival_max_rise]
  set output [get_property [get_pins $stage/X] arrival_max_rise]
  return [expr {$output - $input}]
}
set stage_delay [expr {[get_cells -quiet clock_delay_1] ne "" ? [stage_delay_at clock_delay_1 $slow] : 0.1}]
progress [format "one delay stage is %.3f ns" $stage_delay]

# Clock input of each gate, and the gate that drives each register, found
# up through the tree's buffers
set gate_inputs {}
foreach gate $gates {
  set pin [get_pins -of $gate -filter "is_clock == 1 && direction == input"]
  dict set gate_inputs [sta::sta_to_db_inst $gate] [sta::sta_to_db_pin $pin]
}
proc driving_gate {iterm} {
  global gate_inputs
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $gate_inputs $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set register_gates {}
foreach {iterm arrival} [tree_register_arrivals $slow] {
  dict set register_gates $iterm [driving_gate $iterm]
}

# Delay each gated branch whose registers come earlier than the ungated
# registers by more than half a stage. The builder balances no gated net
# against the others.
set sum 0.0
set count 0
foreach {iterm arrival} [tree_register_arrivals $slow] {
  if {[dict get $register_gates $iterm] eq ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set ungated_mean [expr {$sum / $count}]
progress [format "%d ungated registers at %.3f ns" $count $ungated_mean]
for {set pass 0} {$pass < 3} {incr pass} {
  set sums {}
  set counts {}
  foreach {iterm arrival} [tree_register_arrivals $slow] {
    set gate [dict get $register_gates $iterm]
    if {$gate ne ""} {
      dict incr counts $gate
      if {![dict exists $sums $gate]} {
        dict set sums $gate 0.0
      }
      dict set sums $gate [expr {[dict get $sums $gate] + $arrival}]
    }
  }
  set added 0
  dict for {gate count} $counts {
    set stages [expr {round(($ungated_mean - [dict get $sums $gate] / $count) / $stage_delay)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      delay_stage [dict get $gate_inputs $gate]
      incr added
    }
  }
  progress [format "gated branches: %d stages added, registers at %.3f ns" $added [register_mean $slow]]
  if {$added == 0} {
    break
  }
  legalize
}

# Feed each slice's clock pin from the root through a buffer beside it
set macro_buffers {}
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set buffer [clock_buffer macro_clock_[llength $macro_buffers] $macro_clock_buffer \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$macro getBBox] yMin] - 10 * $dbu}] $root_out]
  $iterm connect [[$buffer findITerm X] getNet]
  lappend macro_buffers [list $buffer [$macro getName] [macro_lead [$macro getMaster]] $iterm]
}
legalize

# Delay both strips where a slice's clock pin comes later than its target,
# the registers' mean less the slice's own insertion delay
proc slice_pin_error {entry flop_mean} {
  lassign $entry buffer macro lead iterm
  set arrival [get_property [get_pins $macro/[[$iterm getMTerm] getName]] arrival_max_rise]
  return [expr {$arrival - ($flop_mean - $lead)}]
}
while {1} {
  set flop_mean [register_mean $slow]
  set late 0.0
  foreach entry $macro_buffers {
    set late [expr {max($late, [slice_pin_error $entry $flop_mean])}]
  }
  progress [format "slices up to %.3f ns late on registers at %.3f ns" $late $flop_mean]
  if {$late < $stage_delay / 2} {
    break
  }
  delay_stage [$north_buffer findITerm A]
  delay_stage [$south_buffer findITerm A]
  legalize
}

# Then balance each slice's feed one stage at a time, timed where the stages
# stand after legalization, until its clock pin lies within half a stage of
# its target. A stage's delay depends on its wire and on the net it takes
# over, so a count from one stage's delay overshot by up to 0.34 ns.
set feed_stages {}
for {set round 0} {$round < 40} {incr round} {
  set flop_mean [register_mean $slow]
  set changed 0
  foreach entry $macro_buffers {
    lassign $entry buffer macro lead iterm
    set error [slice_pin_error $entry $flop_mean]
    set stages [expr {[dict exists $feed_stages $macro] ? [dict get $feed_stages $macro] : {}}]
    if {$error < -$stage_delay / 2} {
      dict lappend feed_stages $macro [delay_stage [$buffer findITerm A]]
      incr changed
    } elseif {$error > $stage_delay / 2 && [llength $stages] > 0} {
      remove_stage [lindex $stages end]
      dict set feed_stages $macro [lrange $stages 0 end-1]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  legalize
}
foreach entry $macro_buffers {
  lassign $entry buffer macro lead iterm
  set pin [get_pins $macro/[[$iterm getMTerm] getName]]
  set stages [expr {[dict exists $feed_stages $macro] ? [llength [dict get $feed_stages $macro]] : 0}]
  progress [format "%s clock pin at %.3f ns, target %.3f ns, %d feed stages" $macro \
    [get_property $pin arrival_max_rise] [expr {$flop_mean - $lead}] $stages]
}

# Time the built tree; the constraints are read again for the port budgets
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
pad_cells
progress "detailed placement of the tree"
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners
progress "repair design"
repair_design -slew_margin $tree_repair_margin -cap_margin $tree_repair_margin
progress "repair setup"
repair_timing -setup -skip_last_gasp
progress "repair hold"
repair_timing -hold -hold_margin $hold_margin

# Legalize
pad_cells
progress "detailed placement"
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Summary
set timing $out/cts_timing.rpt
report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $timing
report_checks -path_delay min -scenes $fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded >> $timing
report_checks -path_delay min -scenes $slow -group_path_count 10 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_drv.rpt
set report [open $out/cts.rpt w]
puts $report [join [slack_lines $repair_corners] \n]
puts $report [join [clock_lines $tree_clock $repair_corners] \n]
puts $report [format "strips mean arrival at slow: north %.3f ns, south %.3f ns, %d delay stages" \
  [register_mean $slow north] [register_mean $slow south] $::delay_stages]
set flop_mean [register_mean $slow]
foreach entry $macro_buffers {
  lassign $entry buffer macro lead iterm
  set pin [get_pins $macro/[[$iterm getMTerm] getName]]
  puts $report [format "macro  %s %.3f ns ahead of the flops at slow, target %.2f" $macro \
    [expr {$flop_mean - [get_property $pin arrival_max_rise]}] $lead]
}
puts $report "buffers [llength [get_cells -quiet clkbuf_*]] in the tree"
puts $report "cells   [llength [get_cells *]]"
close $report

write_db $out/cts.odb
