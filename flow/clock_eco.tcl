# Top clock segments trimmed on the routed layout

source flow/common.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set slow [lindex $corners 0]
set step $::env(ECO_STEP)

# The tree stage sizes each strip's delay segment on the placement estimate,
# and routing moves the strips by more than the spread leaves room for. The
# top of 6b2a11a came out of routing with the north strip's registers
# 0.11 ns later than that estimate and the slices' clock pins 0.10 ns
# earlier; flat timing read the top's registers at 2.532 to 2.931 ns and the
# slices' sinks at 2.161 to 2.687 ns, a spread of 0.770 ns (at most 0.6),
# and a scan input missed hold at fast behind the late registers. The
# layout of a1cd38d had moved 0.2 ns the other way. So the segments are
# trimmed here on the extraction, by whole pairs of stages.

# Measure in a session of its own, since extraction drops the router's
# patches from the database; the second session applies the plan
if {$step eq "measure"} {

# Extract and time the slow corner on the extraction
source flow/corner_rc.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set spef $out/clock_eco_$slow.spef
write_spef $spef
exec sed -i "s/^\\*C_UNIT 1 PF\$/*C_UNIT [corner_cap_scale $slow] PF/" $spef
read_spef -corner $slow $spef
progress "extracted the routed layout for $slow"

proc mean {values} {
  if {[llength $values] == 0} {
    error "mean of no values"
  }
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Arrival in ns of the rising clock at a pin, midway between early and late
proc arrival {name} {
  global tree_clock slow
  set pin [get_pins $name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $tree_clock $slow] * 1e9}]
}

# Target: the slices' clock pins plus the middle of their views' insertion
# delay, so that the top's registers sit in the middle of the slices' span
set pins {}
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $protected_blocks} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $tree_clock} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend masters [[$inst getMaster] getName]
  }
}
set channel [open [lindex $macro_libs($slow) 0]]
set text [read $channel]
close $channel
set delays {}
foreach side {min max} {
  set pattern "timing_type *: *${side}_clock_tree_path *;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if {![regexp $pattern $text -> delay]} {
    error "no $side clock tree path in [lindex $macro_libs($slow) 0]"
  }
  lappend delays $delay
}
set target [expr {[mean [lmap pin $pins {arrival $pin}]] + [mean $delays]}]

# Mean arrival of each strip's own registers of the tree clock
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set strip_arrivals {north {} south {}}
foreach {pin corners_times} [dict get [::clock_arrival::latencies] $tree_clock] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set strip [expr {$y > $die_middle ? "north" : "south"}]
  dict lappend strip_arrivals $strip [expr {[dict get $corners_times $slow] * 1e9}]
}

# Choose for each strip whether to take out the pair of stages around the
# segment's farthest stage. Its neighbours stand at the same place, so the
# stage ahead of the pair then drives the stage behind it over the same
# wire, and the strip comes earlier by the pair's delay.
set report [open $out/clock_eco.rpt w]
puts $report [format "target slow  %.3f ns: slice pins plus %.3f ns, the middle of the view's %.3f to %.3f ns" \
  $target [mean $delays] {*}$delays]
set changes {}
foreach strip {north south} {
  set stages {}
  for {set index 1} {[set inst [$block findInst clock_${strip}_segment_$index]] ne "NULL"} {incr index} {
    lappend stages $inst
  }
  set before [mean [dict get $strip_arrivals $strip]]
  set line [format "strip  %-5s registers at %.3f ns, %+.3f ns off the target, %d stages" $strip $before \
    [expr {$before - $target}] [llength $stages]]
  if {[llength $stages] < 3} {
    puts $report "$line, kept"
    continue
  }
  set first_x [lindex [[lindex $stages 0] getLocation] 0]
  set far 0
  for {set index 1} {$index < [llength $stages] - 1} {incr index} {
    if {abs([lindex [[lindex $stages $index] getLocation] 0] - $first_x) >
        abs([lindex [[lindex $stages $far] getLocation] 0] - $first_x)} {
      set far $index
    }
  }
  if {$far == 0} {
    puts $report "$line, kept: no stage between the ends lies further out than the first"
    continue
  }
  set ahead [lindex $stages [expr {$far - 1}]]
  set behind [lindex $stages [expr {$far + 1}]]
  set gap [expr {abs([lindex [$ahead getLocation] 0] - [lindex [$behind getLocation] 0]) / double([$block getDbUnitsPerMicron])}]
  if {$gap > 20.0} {
    puts $report [format "%s, kept: the stages around the farthest lie %.0f um apart" $line $gap]
    continue
  }
  set saved [expr {[arrival [$behind getName]/X] - [arrival [$ahead getName]/X]}]
  set after [expr {$before - $saved}]
  if {abs($after - $target) >= abs($before - $target)} {
    puts $report [format "%s, kept: the pair's %.3f ns would leave it %+.3f ns off" $line $saved [expr {$after - $target}]]
    continue
  }
  puts $report [format "%s, take out %s and %s, %.3f ns, to %+.3f ns off" $line [$ahead getName] \
    [[lindex $stages $far] getName] $saved [expr {$after - $target}]]
  dict set changes $strip [list [$ahead getName] [[lindex $stages $far] getName] [$behind getName]]
}
close $report
file delete $spef
set channel [open $out/clock_eco_plan.txt w]
puts $channel $changes
close $channel
exit
}

# Apply the plan
set channel [open $out/clock_eco_plan.txt]
set changes [string trim [read $channel]]
close $channel
set report [open $out/clock_eco.rpt a]

# Take the pairs out, split the own clock nets over the fanout limit, and
# route the changed nets again. Every net routed here is a clock net above the
# leaf level, so signals get the clock layers too: the router took the split
# tap's nets for signals and put 427 um of TopMetal2 and 842 um of Metal3 on
# them, which left 94.8% of the top's upper clock on Metal4 and Metal5.
set_routing_layers -signal $clock_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed_nets {}
dict for {strip trio} $changes {
  lassign [lmap name $trio {$block findInst $name}] ahead far behind
  set source [[$ahead findITerm A] getNet]
  set input [$behind findITerm A]
  set gone [list [[$ahead findITerm X] getNet] [[$far findITerm X] getNet]]
  $input disconnect
  foreach inst [list $ahead $far] {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net $gone {
    odb::dbNet_destroy $net
  }
  $input connect $source
  lappend changed_nets $source
}

# A tap with every class of its strip hung on its output drives more loads
# than the fanout limit: the north tap of 6b2a11a drove the strip's tree and
# nine classes. A twin of the driver beside it, on the same input, takes the
# eastern half of the loads. Antenna diodes stay where they are.
set twins {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x]
    }
  }
  if {[llength $loads] <= $clock_cluster_size} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set input [[$inst findITerm A] getNet]
  [$twin findITerm A] connect $input
  set output [odb::dbNet_create $block [$inst getName]_twin_net]
  $output setSigType CLOCK
  [$twin findITerm X] connect $output
  set loads [lsort -real -index 1 $loads]
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  lappend twins $twin
  lappend changed_nets $net $input $output
  puts $report [format "split  %s: %d loads, %d on the twin %s" [$net getName] [llength $loads] \
    [expr {[llength $loads] - [llength $loads] / 2}] [$twin getName]]
}

# Legalize the twins alone, every other cell held where it is
if {[llength $twins] > 0} {
  global_connect
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $twins} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# Give the detailed router the level's layers back, since it checks every
# net's guides against them
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
if {[llength $changed_nets] > 0} {
  progress "routed [join [lsort -unique [lmap net $changed_nets {$net getName}]] {, }] again"
  detailed_route -output_drc $out/clock_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # Diodes on any net that the new wires break
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 2} {
    progress "repair antennas, round [incr rounds]"
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 -diode_only
    pad_cells
    detailed_placement
    global_connect
    detailed_route -output_drc $out/clock_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
}

set antennas [check_antennas]
set markers 0
if {[file exists $out/clock_eco_drc.rpt]} {
  set channel [open $out/clock_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts $report "antenna nets      $antennas"
puts $report "route markers     $markers"
close $report
if {$antennas > 0 || $markers > 0} {
  error "the clock ECO left $antennas antenna nets and $markers routing markers"
}
write_db $out/clock_eco.odb
