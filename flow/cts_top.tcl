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
set core [$block getCoreArea]
set slow [lindex $repair_corners 0]
set fast [lindex $repair_corners end]
set root_net [$block findNet $tree_clock]

# Buffer every port that switches, ahead of the tree and its repairs
progress "buffer the ports"
buffer_ports -inputs -outputs

# Hold the slices' clock pins off the net; each gets a feed below
set slices {}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend slices $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}
set slices_low [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set slices_high [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
progress "[llength $macro_clocks] slice clock pins held back from the tree"

# Hold back the clock gates too; each joins a class of gates below
set gates {}
foreach gate [get_cells -quiet -hierarchical * -filter "is_clock_gate == 1"] {
  set input [sta::sta_to_db_pin [get_pins -of $gate -filter "is_clock == 1 && direction == input"]]
  if {[$input getNet] eq $root_net} {
    lappend gates $input
    $input disconnect
  }
}
progress "[llength $gates] clock gates held back from the tree"

proc mean {values} {
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Strips below and above the row of slices
proc strip_of {y} {
  global slices_low slices_high
  return [expr {2 * $y > $slices_low + $slices_high ? "north" : "south"}]
}
proc strip_middle {strip} {
  global core slices_low slices_high
  if {$strip eq "north"} {
    return [expr {($slices_high + [$core yMax]) / 2}]
  }
  return [expr {([$core yMin] + $slices_low) / 2}]
}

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

# Take buffers out with their output nets, every pin of them disconnected
# first, so that the timer never holds a pin of a net that is gone
proc remove_buffers {insts} {
  set nets [lmap inst $insts {[$inst findITerm X] getNet}]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        $iterm disconnect
      }
    }
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  # Each net once, in the buffers' order: sorting the handles would order
  # them by memory address, which differs from run to run, and the order of
  # destruction sets which ids the nets created later take
  set unique [dict create]
  foreach net $nets {
    dict set unique $net 1
  }
  foreach net [dict keys $unique] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Groups of at most size nodes {iterm x y}, halving along the wider side
proc split_groups {nodes size} {
  if {[llength $nodes] <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $nodes]
  set cut [expr {([llength $nodes] + $size - 1) / $size / 2 * $size}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $size] [split_groups [lrange $sorted $cut end] $size]]
}

# New buffer on a net of its own of a signal type, its input left open
proc tree_buffer {name master x y type} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $type
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Balanced tree over nodes {iterm x y}: groups of at most a leaf's size, a
# buffer at the centre of each, level by level up to one buffer. Masters
# go by level from the leaves up, the last serving the rest. Returns the top
# buffer's input, the number of levels and of buffers.
proc grow_tree {nodes masters name type} {
  global clock_cluster_size
  set count 0
  for {set level 0} {1} {incr level} {
    set groups [split_groups $nodes $clock_cluster_size]
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    foreach group $groups {
      set x [expr {round([mean [lmap node $group {lindex $node 1}]])}]
      set y [expr {round([mean [lmap node $group {lindex $node 2}]])}]
      set buffer [tree_buffer ${name}_${level}_[llength $next] $master $x $y $type]
      foreach node $group {
        set iterm [lindex $node 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect [[$buffer findITerm X] getNet]
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set nodes $next
    if {[llength $groups] == 1} {
      return [list [lindex $nodes 0 0] [expr {$level + 1}] $count]
    }
  }
}

# Root buffer in the strip nearest to the port
set port_box [[$block findBTerm $tree_clock] getBBox]
set root_x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax])}]
set root_strip [strip_of [$port_box yCenter]]
set root_y [strip_middle $root_strip]
set root_buffer [clock_buffer clock_root $clock_root_buffer $root_x $root_y $root_net]
set root_out [[$root_buffer findITerm X] getNet]

# Feed the slices' clock pins by a balanced tree from the port, beside the
# root: a buffer beside each pin and one at the middle of each pair of
# branches, so that every pin lies behind the same wire and buffers, and no
# load of the top's own unbalances the tree
proc feed_tree {pins name} {
  global clock_root_buffer dbu root_out feed_buffers
  if {[llength $pins] == 1} {
    set iterm [lindex $pins 0]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 10 * $dbu : [$box yMax] + 10 * $dbu}]
    set buffer [clock_buffer $name $clock_root_buffer $x $y $root_out]
    $iterm connect [[$buffer findITerm X] getNet]
  } else {
    set branches [feed_branches $pins $name]
    set points [lmap branch $branches {$branch getLocation}]
    set buffer [clock_buffer $name $clock_root_buffer [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2}] \
      [expr {([lindex $points 0 1] + [lindex $points 1 1]) / 2}] $root_out]
    foreach branch $branches {
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect [[$buffer findITerm X] getNet]
    }
  }
  lappend feed_buffers $buffer
  return $buffer
}
proc feed_branches {pins name} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $pins]
  set half [expr {[llength $pins] / 2}]
  return [list [feed_tree [lrange $sorted 0 $half-1] ${name}_0] [feed_tree [lrange $sorted $half end] ${name}_1]]
}
set feed_buffers {}
set feed_top [feed_tree $macro_clocks macro_clock]
[$feed_top findITerm A] disconnect
[$feed_top findITerm A] connect $root_net
set trunk_loads [dict create feed [list [$feed_top findITerm A]]]
set trunk_sources [dict create feed $root_net]

# Channel between the slices nearest to the root, for the trunk to the other strip
set edges [list [$core xMin]]
foreach span [lsort -integer -index 0 [lmap inst $slices {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]] {
  lappend edges {*}$span
}
lappend edges [$core xMax]
set channel_x ""
foreach {left right} $edges {
  if {$right - $left < 4 * $slice_halo * $dbu} {
    continue
  }
  set middle [expr {($left + $right) / 2}]
  if {$channel_x eq "" || abs($middle - $root_x) < abs($channel_x - $root_x)} {
    set channel_x $middle
  }
}
if {$channel_x eq ""} {
  error "no channel between the slices for the clock trunk"
}

# Tap buffer of each strip: in the root's strip at the centroid of its sinks,
# in the other strip at the head of the channel. The strip's delay segment
# starts at the root or at the channel's head.
set sinks {north {} south {}}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni [list $root_buffer $feed_top]} {
    dict lappend sinks [strip_of [lindex [$iterm getAvgXY] 2]] $iterm
  }
}
foreach input $gates {
  dict lappend sinks [strip_of [lindex [$input getAvgXY] 2]] $input
}
set taps {}
set trunks [dict create feed [concat [lrange [$feed_top getLocation] 0 1] 0]]
foreach strip {north south} {
  set members [dict get $sinks $strip]
  if {[llength $members] == 0} {
    continue
  }
  set y [strip_middle $strip]
  if {$strip eq $root_strip} {
    set x [mean [lmap iterm $members {lindex [$iterm getAvgXY] 1}]]
    dict set trunks $strip [list $root_x $root_y 0]
  } else {
    set x $channel_x
    dict set trunks $strip [list $channel_x $y 1]
  }
  set tap [clock_buffer clock_$strip $clock_root_buffer $x $y $root_out]
  dict set taps $strip $tap
  dict set trunk_loads $strip [list [$tap findITerm A]]
  dict set trunk_sources $strip $root_out
  foreach iterm $members {
    if {$iterm ni $gates} {
      $iterm disconnect
      $iterm connect [[$tap findITerm X] getNet]
    }
  }
  progress "$strip strip: [llength $members] sinks"
}

# Clock gates in classes by the depth of the tree behind them, which the
# builder sets by the number of their registers. Each class hangs from a
# buffer at the middle of its gates, fed beside the strip's tree from the
# strip's tap. The builder gives a class with more gates than a leaf takes a
# tree of its own, and the buffer of a smaller class drives its gates
# directly. A class is cut at any gap along the strip wider than
# gate_class_span, and then halved until it spans at most gate_class_span.
# The trees below and behind the gates then make up most of the difference
# in depth between the gates' branches and the ungated registers' tree; what
# is left is trimmed below.
#
# In the build of 93245ea the register file's read gate, 1,800 um from the
# result buffer's 16 word gates, drew the builder's root of their class to
# the middle. The class came 0.180 ns late, and in the routed layout the read
# data registers arrived at 2.71 ns and the word registers at up to 2.52 ns,
# against at most 2.44 ns for every other register of the top. With that gap
# cut, the register file's 76 byte gates over 1,600 um came 0.148 ns late
# from the tap's input behind the builder's tree of five levels, so a class
# with a tree of its own is halved by its span as well.
set classes {}
foreach input $gates {
  set output [lindex [lmap iterm [[$input getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set registers [expr {[llength [[$output getNet] getITerms]] - 1}]
  set levels [expr {max(1, int(ceil(log($registers) / log($clock_cluster_size))))}]
  dict lappend classes "[strip_of [lindex [$input getAvgXY] 2]] $levels" $input
}
proc split_class {inputs} {
  global gate_class_span dbu
  set sorted [lsort -integer -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $inputs]
  set xs [lmap input $sorted {lindex [$input getAvgXY] 1}]

  # Cut at the widest gap along the strip if it is wider than a class spans
  set cut 0
  for {set index 1} {$index < [llength $xs]} {incr index} {
    if {$cut == 0 || [lindex $xs $index] - [lindex $xs $index-1] > [lindex $xs $cut] - [lindex $xs $cut-1]} {
      set cut $index
    }
  }
  if {$cut > 0 && [lindex $xs $cut] - [lindex $xs $cut-1] > $gate_class_span * $dbu} {
    return [concat [split_class [lrange $sorted 0 $cut-1]] [split_class [lrange $sorted $cut end]]]
  }

  # Halve it until it fits the span
  if {[llength $sorted] < 2 || [lindex $xs end] - [lindex $xs 0] <= $gate_class_span * $dbu} {
    return [list $sorted]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_class [lrange $sorted 0 $half-1]] [split_class [lrange $sorted $half end]]]
}
set class_buffers {}
foreach key [lsort [dict keys $classes]] {
  lassign $key strip levels
  set part 0
  foreach inputs [split_class [dict get $classes $key]] {
    set x [mean [lmap input $inputs {lindex [$input getAvgXY] 1}]]
    set y [mean [lmap input $inputs {lindex [$input getAvgXY] 2}]]
    set buffer [clock_buffer clock_${strip}_gates_${levels}_[incr part] $clock_root_buffer $x $y $root_out]
    foreach input $inputs {
      $input connect [[$buffer findITerm X] getNet]
    }
    dict set class_buffers $buffer [list $strip $inputs]
    progress "[$buffer getName]: [llength $inputs] clock gates with $levels levels of tree behind"
  }
}

# A strip of 200 registers or fewer gets a balanced tree of its own: the
# builder clusters no such tree's sinks, and one leaf of the south strip's
# tree of 99 registers drove registers 1,050 um apart, 0.4 ns late
set tree_nets {}
dict for {strip tap} $taps {
  set net [[$tap findITerm X] getNet]
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend nodes [list $iterm $x $y]
    }
  }
  if {[llength $nodes] > 200} {
    lappend tree_nets [$net getName]
    continue
  }
  lassign [grow_tree $nodes [list $clock_root_buffer] clock_${strip}_tree CLOCK] top levels count
  $top connect $net
  progress "$strip strip: $count buffers on $levels levels of a tree of its own"
}

# The builder takes the other strips' nets, the gate classes' nets, the
# other clocks and every gated net
dict for {buffer entry} $class_buffers {
  if {[llength [lindex $entry 1]] > $clock_cluster_size} {
    lappend tree_nets [[[$buffer findITerm X] getNet] getName]
  }
}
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
foreach gate [get_cells -quiet -hierarchical * -filter "is_clock_gate == 1"] {
  foreach iterm [[sta::sta_to_db_inst $gate] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}

# Hold the buffers built here by hand, and the nets of the root, the feeds
# and the segments, against the repairs
proc hold_own_nets {hold} {
  global root_buffer feed_buffers segments taps class_buffers
  foreach buffer [concat [list $root_buffer] $feed_buffers {*}[dict values $segments]] {
    [[$buffer findITerm X] getNet] setDoNotTouch $hold
  }
  foreach buffer [concat [list $root_buffer] $feed_buffers {*}[dict values $segments] [dict values $taps] \
    [dict keys $class_buffers] {*}[dict values $::class_delays]] {
    $buffer setDoNotTouch $hold
  }
}
set segments {}

# Build the trees. The buffers placed here are fixed meanwhile, since the
# builder clones the driver of a net whose loads lie far apart, and a clone
# of a gate class's buffer stayed on the root's net.
set own_buffers [concat [list $root_buffer] $feed_buffers [dict values $taps] [dict keys $class_buffers]]
foreach buffer $own_buffers {
  $buffer setPlacementStatus FIRM
}
progress "clock tree synthesis on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $strip_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
foreach buffer $own_buffers {
  $buffer setPlacementStatus PLACED
}
dict for {buffer entry} $class_buffers {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[[dict get $taps [lindex $entry 0]] findITerm X] getNet]
}

# Take out the repeaters that the builder's repair put on the port's, the
# root's and the feeds' nets, whose lengths are their design: one on the
# root's net had put 0.18 ns between the slices' pins
proc is_buffer {inst} {
  return [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]
}
proc unbuffer {net keep} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {$inst in $keep || ![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    unbuffer $output $keep
    foreach load [lmap other [$output getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] {
      $load disconnect
      $load connect $net
    }
    progress "take the repeater [$inst getName] off [$net getName]"
    remove_buffers [list $inst]
  }
}
set keep [concat $own_buffers [lmap iterm $macro_clocks {$iterm getInst}]]
foreach net [concat [list $root_net $root_out] [lmap buffer $feed_buffers {[$buffer findITerm X] getNet}]] {
  unbuffer $net $keep
}

# Legalize the new cells and time them where they stand
proc legalize {} {
  pad_cells
  detailed_placement
  estimate_parasitics -placement
}

# Arrival in ns of the rising clock at a pin at a corner, midway between
# early and late as the port budgets take it. Reading the pin's arrival
# first brings the timing up to date.
proc arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $::tree_clock $corner] * 1e9}]
}

# Arrivals in ns at the top's own registers of the tree clock, by clock pin
proc top_arrivals {corner} {
  global tree_clock
  set arrivals {}
  foreach {pin corners} [dict get [::clock_arrival::latencies] $tree_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set arrivals $iterm [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  return $arrivals
}

# Nets of a tree from its top net down through the clock buffers, and the
# registers at its leaves
proc tree_below {net} {
  global clock_buffers
  set nets [list $net]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {[[[$iterm getInst] getMaster] getName] in $clock_buffers && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $nets $leaves]
}

# Split the loads of any builder's net that drives more than a leaf takes
# into groups, each behind a buffer of the net's driver. With a buffer only
# every 300 um, the builder's small trees lose the buffers of their short
# branches, and the root of each peak lane's gated tree drove 32 leaves.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend nodes [list $iterm $x $y]
    }
  }
  if {[llength $nodes] <= $clock_cluster_size} {
    continue
  }
  foreach group [split_groups $nodes $clock_cluster_size] {
    set x [mean [lmap node $group {lindex $node 1}]]
    set y [mean [lmap node $group {lindex $node 2}]]
    set buffer [clock_buffer [[$driver getInst] getName]_split_[incr split] [[[$driver getInst] getMaster] getName] \
      $x $y $net]
    foreach node $group {
      [lindex $node 0] disconnect
      [lindex $node 0] connect [[$buffer findITerm X] getNet]
    }
  }
}
progress "$split buffers added below the builder's nets with more loads than a leaf takes"

# Move leaf buffers that the builder left far from their registers
source flow/clock_leaves.tcl
progress "[move_leaf_buffers $block $clock_buffers $leaf_distance] leaf buffers moved to their registers"

# Registers behind each gate
set gate_registers {}
foreach input $gates {
  set output [lindex [lmap iterm [[$input getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  dict set gate_registers $input [lindex [tree_below [$output getNet]] 1]
}

# Insertion delay in ns inside a hardened block at slow, from its view's
# clock tree paths: the earliest and the latest sink
proc view_insertion_delays {master} {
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
      return $delays
    }
  }
  error "no clock tree paths for $master in $macro_libs($slow)"
}

legalize

# Target of the top's registers: each slice's clock pin plus the midpoint of
# its insertion delay, so that the top's registers fall in the middle of the
# slices' own spread, less target_offset (ns). The sizing below reads the
# placement's estimate, which takes the trunk's long clock nets heavier
# than extraction does (the four trunk nets of a1cd38d at 1.407 pF against
# 1.082 pF). In that layout flat timing read the top's registers at 2.079
# to 2.371 ns at slow, about 0.1 ns earlier than the tree stage's 2.210 to
# 2.421 ns, and the slices' sinks at 2.147 to 2.689 ns, close to their
# estimate, a spread of 0.610 ns (at most 0.6). The top's registers then
# need 0.19 ns more to sit in the middle of the slices' span. A trim on the
# clock wires at 0.77 of their capacitance, tried in the build of 6d54950,
# drew the north segment out to three stages over 760 um at its second
# sizing, and its classes then ended 0.27 ns early to 0.16 ns late.
set target_offset -0.11
proc slice_targets {} {
  global macro_clocks macro_clock_leads slow target_offset
  set targets {}
  foreach iterm $macro_clocks {
    set master [[$iterm getInst] getMaster]
    lassign [view_insertion_delays [$master getName]] early late
    lappend targets [expr {[arrival $iterm $slow] + [dict get $macro_clock_leads [$master getName]] + ($early + $late) / 2 - $target_offset}]
  }
  return [mean $targets]
}

# Delay segment on a trunk: stages along the strip from the trunk's start,
# the root or the head of the channel, toward the side with more room and
# back, segment_pitch apart and further by the extra um that the sizing asks
# for, so that the last stage stands beside the trunk's loads. The channels
# between the slices are blocked to cells and carry only wire; past one, the
# first stage stands at its head, so that no net runs both up the channel and
# along the strip.
proc place_segment {trunk count extra} {
  global trunks trunk_loads trunk_sources segments segment_buffer clock_root_buffer segment_pitch dbu core
  set loads [dict get $trunk_loads $trunk]
  set source [dict get $trunk_sources $trunk]
  if {[dict exists $segments $trunk]} {
    foreach load $loads {
      $load disconnect
    }
    remove_buffers [dict get $segments $trunk]
    foreach load $loads {
      $load connect $source
    }
  }
  dict set segments $trunk {}
  if {$count == 0} {
    return
  }
  lassign [dict get $trunks $trunk] x y head
  set low [$core xMin]
  set high [$core xMax]
  set direction [expr {$high - $x > $x - $low ? 1 : -1}]
  set pitch [expr {($segment_pitch + $extra / $count) * $dbu}]
  set turn [expr {($count - $head + 1) / 2}]
  set net $source
  set stages {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set step [expr {$stage - $head}]
    set place [expr {$x + $direction * ($step <= $turn ? $step : 2 * $turn - $step) * $pitch}]
    while {$place < $low || $place > $high} {
      set place [expr {$place < $low ? 2 * $low - $place : 2 * $high - $place}]
    }
    set master [expr {$stage < $count ? $segment_buffer : $clock_root_buffer}]
    set buffer [clock_buffer clock_${trunk}_segment_$stage $master $place $y $net]
    set net [[$buffer findITerm X] getNet]
    lappend stages $buffer
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  dict set segments $trunk $stages
}

# Mean arrival in ns at the ungated registers of each strip
proc ungated_means {corner} {
  global taps
  set arrivals [top_arrivals $corner]
  set means {}
  dict for {strip tap} $taps {
    lassign [tree_below [[$tap findITerm X] getNet]] nets leaves
    dict set means $strip [mean [lmap iterm $leaves {
      expr {[dict exists $arrivals $iterm] ? [dict get $arrivals $iterm] : [continue]}
    }]]
  }
  return $means
}

# Progress line: the slices' pins and each strip's registers at slow
proc status {when} {
  global macro_clocks slow
  set pins [lsort -real [lmap iterm $macro_clocks {arrival $iterm $slow}]]
  set line [format "%s: slice pins %.3f to %.3f ns" $when [lindex $pins 0] [lindex $pins end]]
  dict for {strip mean} [ungated_means $slow] {
    append line [format ", %s %.3f ns" $strip $mean]
  }
  progress $line
}

# Delay in ns of a trunk's segment for each of its stages
proc stage_delay {trunk} {
  global segments slow
  set stages [dict get $segments $trunk]
  return [expr {([arrival [[lindex $stages end] findITerm X] $slow] - [arrival [[lindex $stages 0] findITerm A] $slow]) \
    / [llength $stages]}]
}

# Offset in ns of each gate class's registers from its strip's ungated ones
proc class_offsets {} {
  global class_buffers gate_registers slow
  set arrivals [top_arrivals $slow]
  set ungated [ungated_means $slow]
  set offsets {}
  dict for {buffer entry} $class_buffers {
    lassign $entry strip inputs
    set registers [concat {*}[lmap input $inputs {dict get $gate_registers $input}]]
    set values [lmap iterm $registers {expr {[dict exists $arrivals $iterm] ? [dict get $arrivals $iterm] : [continue]}}]
    dict set offsets $buffer [expr {[mean $values] - [dict get $ungated $strip]}]
  }
  return $offsets
}

# Size each strip's segment from the slices' views, on the strip's ungated
# registers. Whole stages come first, counted from the delay of the stages
# in place, until the registers lie early of the target by less than a
# stage; the segment is then drawn out until they lie within
# segment_tolerance of it. A strip that is late without any stage delays the
# slices' feed instead. A trunk that comes back to a length it had, or that
# drawing out no longer moves, settles on the best length it had.
set counts {}
set extras {}
foreach trunk [concat [dict keys $taps] feed] {
  dict set counts $trunk 0
  dict set extras $trunk 0.0
}
set slopes {}
proc size_segments {} {
  global counts extras slopes taps slow segment_tolerance segment_pitch
  set history {}
  set visited {}
  set settled {}
  for {set round 0} {$round < 24} {incr round} {
    set target [slice_targets]
    set errors {}
    set late 0.0
    dict for {strip mean} [ungated_means $slow] {
      dict set errors $strip [expr {$target - $mean}]
      if {[dict get $counts $strip] == 0} {
        set late [expr {max($late, $mean - $target)}]
      }
      progress [format "%s strip's ungated registers at %.3f ns, target %.3f ns, %d stages drawn out by %.0f um" \
        $strip $mean $target [dict get $counts $strip] [dict get $extras $strip]]
    }
    dict set errors feed $late
    set changed 0
    dict for {trunk error} $errors {
      set count [dict get $counts $trunk]
      set extra [dict get $extras $trunk]
      dict set visited $trunk [list $count $extra] $error
      if {[dict exists $settled $trunk]} {
        continue
      }
      if {[dict exists $history $trunk]} {
        lassign [dict get $history $trunk] last_count last_extra last_error
        if {$count == $last_count && $extra != $last_extra} {
          dict set slopes $trunk [expr {($last_error - $error) / ($extra - $last_extra)}]
        }
      }
      dict set history $trunk [list $count $extra $error]

      # Next count and length
      if {$count == 0} {
        if {$error > $segment_tolerance} {
          dict set counts $trunk 1
        }
      } else {
        set delay [stage_delay $trunk]
        set slope [expr {[dict exists $slopes $trunk] && [dict get $slopes $trunk] > 0 ? [dict get $slopes $trunk] \
          : $delay / $segment_pitch}]
        if {$error >= $delay} {
          dict set counts $trunk [expr {$count + int(floor($error / $delay))}]
          dict set extras $trunk 0.0
        } elseif {$error > $segment_tolerance} {
          dict set extras $trunk [expr {$extra + $error / $slope}]
        } elseif {$error < -$segment_tolerance && $extra > 0} {
          dict set extras $trunk [expr {max(0.0, $extra + $error / $slope)}]
        } elseif {$error < -$segment_tolerance} {
          dict incr counts $trunk -1
        }
      }

      set state [list [dict get $counts $trunk] [dict get $extras $trunk]]
      set stuck [expr {[dict exists $slopes $trunk] && [dict get $slopes $trunk] <= 0}]
      if {$state ne [list $count $extra] && ([dict exists $visited $trunk $state] || $stuck)} {
        set state [lindex [lsort -real -index 1 [lmap {seen miss} [dict get $visited $trunk] {
          list $seen [expr {abs($miss)}]
        }]] 0 0]
        dict set counts $trunk [lindex $state 0]
        dict set extras $trunk [lindex $state 1]
        dict set settled $trunk 1
      }
      if {$state ne [list $count $extra]} {
        place_segment $trunk {*}$state
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    legalize
  }
  dict for {trunk count} $counts {
    if {$count > 0} {
      progress [format "%s segment: %d stages of %.3f ns, drawn out by %.0f um" \
        $trunk $count [stage_delay $trunk] [dict get $extras $trunk]]
    }
  }
}

# Delay stages of the weakest drive ahead of a class buffer, the newest
# first. A class hung from the tap's input keeps its first stage there.
set class_delays {}
proc class_stages {buffer} {
  global class_delays
  return [expr {[dict exists $class_delays $buffer] ? [dict get $class_delays $buffer] : {}}]
}
proc replace_trunk_load {buffer old new} {
  global trunk_loads class_buffers
  set strip [lindex [dict get $class_buffers $buffer] 0]
  set loads [dict get $trunk_loads $strip]
  set index [lsearch -exact $loads $old]
  if {$index >= 0} {
    dict set trunk_loads $strip [lreplace $loads $index $index $new]
  }
}
proc delay_class {buffer} {
  global class_delays clock_buffers
  set stages [class_stages $buffer]
  set head [[lindex [concat $stages [list $buffer]] 0] findITerm A]
  lassign [$buffer getLocation] x y
  set stage [clock_buffer [$buffer getName]_delay_[expr {[llength $stages] + 1}] [lindex $clock_buffers 0] $x $y \
    [$head getNet]]
  $head disconnect
  $head connect [[$stage findITerm X] getNet]
  replace_trunk_load $buffer $head [$stage findITerm A]
  dict set class_delays $buffer [concat [list $stage] $stages]
}
proc undelay_class {buffer} {
  global class_delays
  set stages [class_stages $buffer]
  set stage [lindex $stages 0]
  set next [[lindex [concat [lrange $stages 1 end] [list $buffer]] 0] findITerm A]
  set net [[$stage findITerm A] getNet]
  replace_trunk_load $buffer [$stage findITerm A] $next
  $next disconnect
  remove_buffers [list $stage]
  $next connect $net
  dict set class_delays $buffer [lrange $stages 1 end]
}

# Positions of a class, from the earliest: hung from the tap's input at the
# root buffer's drive, then from the tap's output at each drive from the
# strongest to the weakest, then at the weakest with one delay stage more
# at each step, up to class_delay_stages
set earlier {}
proc class_position {buffer} {
  global earlier clock_buffers
  if {[dict exists $earlier $buffer]} {
    return 0
  }
  set index [lsearch $clock_buffers [[$buffer getMaster] getName]]
  return [expr {[llength $clock_buffers] - $index + [llength [class_stages $buffer]]}]
}
proc last_class_position {} {
  global clock_buffers class_delay_stages
  return [expr {[llength $clock_buffers] + $class_delay_stages}]
}

# Move a class one position later or earlier
proc class_later {buffer} {
  global earlier clock_buffers class_buffers taps trunk_loads clock_root_buffer
  if {[dict exists $earlier $buffer]} {
    set strip [lindex [dict get $class_buffers $buffer] 0]
    set input [$buffer findITerm A]
    set loads [dict get $trunk_loads $strip]
    set index [lsearch -exact $loads $input]
    dict set trunk_loads $strip [lreplace $loads $index $index]
    $input disconnect
    $input connect [[[dict get $taps $strip] findITerm X] getNet]
    $buffer swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    dict unset earlier $buffer
    return
  }
  set index [lsearch $clock_buffers [[$buffer getMaster] getName]]
  if {$index > 0} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $clock_buffers $index-1]]
  } else {
    delay_class $buffer
  }
}
proc class_earlier {buffer} {
  global earlier clock_buffers class_buffers taps trunk_loads clock_root_buffer
  set index [lsearch $clock_buffers [[$buffer getMaster] getName]]
  if {[llength [class_stages $buffer]] > 0} {
    undelay_class $buffer
  } elseif {$index < [llength $clock_buffers] - 1} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $clock_buffers $index+1]]
  } else {
    set strip [lindex [dict get $class_buffers $buffer] 0]
    dict lappend trunk_loads $strip [$buffer findITerm A]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[dict get $taps $strip] findITerm A] getNet]
    $buffer swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    dict set earlier $buffer 1
  }
}

# Trim each gate class a position at a time toward its strip's ungated
# registers, until it lies within segment_tolerance of them. A class that
# would step back to a position it had, or past the last one, settles on
# the position where it lay closest. The positions carry over from one trim
# to the next, so that a later trim can take back an earlier one. In the
# build of abc6548 the register file's read gate and three classes of its
# byte gates came 0.07 to 0.21 ns early at the weakest drive; flat timing
# read the top's registers from 2.072 ns against 2.174 ns for the slices'
# SRAMs, a spread of 0.633 ns. In the builds of 6d54950 and b543270 the
# second sizing took the north segment from four stages to three, and the
# trim, which could not take back its delay stages or a move to the tap's
# input, left classes 0.32 ns early and 0.23 ns late.
proc trim_classes {} {
  global segment_tolerance
  set seen {}
  set done {}
  set passes [expr {2 * [last_class_position] + 2}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    dict for {buffer offset} [class_offsets] {
      if {[dict exists $done $buffer]} {
        continue
      }
      set position [class_position $buffer]
      dict set seen $buffer $position $offset
      if {abs($offset) <= $segment_tolerance} {
        dict set done $buffer 1
        continue
      }
      set next [expr {$offset < 0 ? $position + 1 : $position - 1}]
      if {$next < 0 || $next > [last_class_position] || [dict exists $seen $buffer $next]} {
        set best [lindex [lsort -real -index 1 [lmap {place miss} [dict get $seen $buffer] {
          list $place [expr {abs($miss)}]
        }]] 0 0]
        while {[class_position $buffer] < $best} {
          class_later $buffer
        }
        while {[class_position $buffer] > $best} {
          class_earlier $buffer
        }
        dict set done $buffer 1
        if {$best != $position} {
          incr changed
        }
        continue
      }
      if {$next > $position} {
        class_later $buffer
      } else {
        class_earlier $buffer
      }
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  dict for {buffer offset} [class_offsets] {
    progress [format "%s: %s, position %d, %d delay stages, registers %+.3f ns off the ungated ones" \
      [$buffer getName] [[$buffer getMaster] getName] [class_position $buffer] \
      [llength [class_stages $buffer]] $offset]
  }
}

# Size and trim three times, since a trimmed class moves its strip's
# ungated registers, and a sized segment the classes
foreach round {1 2 3} {
  size_segments
  trim_classes
}

# Keep the repairs off the nets built here
status "segments placed"
hold_own_nets 1

# Core reset tree from its synchronizer. Placement's repair strung the
# reset's loads on chains of small buffers; these come out, and the loads of
# each strip are grouped by halving their area until a group fits a buffer's
# fanout, with a buffer at the centre of each group, level by level up to one
# buffer a strip, which a root buffer beside the synchronizer drives.
set reset_net [$block findNet $reset_tree_net]
if {$reset_net eq "NULL"} {
  error "no reset net $reset_tree_net"
}
set reset_driver [$reset_net getFirstOutput]

# Take out the buffers on the reset
set reset_sinks {}
set chain {}
set frontier [list $reset_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend chain [$iterm getInst]
      lappend frontier [[[$iterm getInst] findITerm X] getNet]
    } else {
      lappend reset_sinks $iterm
    }
  }
}
foreach iterm $reset_sinks {
  $iterm disconnect
  $iterm connect $reset_net
}
remove_buffers $chain
progress "core reset: [llength $chain] buffers taken out, [llength $reset_sinks] loads"

# Build the tree, strip by strip
set reset_tops {}
set reset_buffers 0
set reset_levels 0
foreach strip {north south} {
  set nodes {}
  foreach iterm $reset_sinks {
    lassign [$iterm getAvgXY] found x y
    if {[strip_of $y] eq $strip} {
      lappend nodes [list $iterm $x $y]
    }
  }
  if {[llength $nodes] > 0} {
    lassign [grow_tree $nodes $reset_tree_buffers reset_$strip SIGNAL] top levels count
    lappend reset_tops $top
    set reset_levels [expr {max($reset_levels, $levels)}]
    incr reset_buffers $count
  }
}
lassign [$reset_driver getAvgXY] found x y
set reset_root [tree_buffer reset_root [lindex $reset_tree_buffers end] $x $y SIGNAL]
[$reset_root findITerm A] connect $reset_net
foreach input $reset_tops {
  $input connect [[$reset_root findITerm X] getNet]
}
incr reset_buffers
progress "core reset: $reset_buffers buffers on [expr {$reset_levels + 1}] levels"

# Time the built tree; the constraints are read again for the port budgets
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
progress "detailed placement of the trees"
legalize
status "reset tree built"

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
status "repaired"

# Worst slack in ns of recovery (max) or removal (min) behind the core
# reset's tree at a corner
proc reset_slack {side corner} {
  global reset_tree_net
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -path_group asynchronous -scenes $corner \
    -through [get_nets $reset_tree_net]]
  if {[llength $ends] == 0} {
    error "no recovery or removal path at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

# Spread of a list of arrivals
proc span_line {values} {
  set values [lsort -real $values]
  return [format "%.3f to %.3f ns, spread %.3f ns" [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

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
foreach corner $repair_corners {
  set name [lindex [split $corner _] 0]
  set arrivals [top_arrivals $corner]
  puts $report "top    $name  own registers [span_line [dict values $arrivals]]"
  foreach strip [dict keys $taps] {
    set values {}
    dict for {iterm arrival} $arrivals {
      if {[strip_of [lindex [$iterm getAvgXY] 2]] eq $strip} {
        lappend values $arrival
      }
    }
    puts $report [format "strip  %-5s %-5s registers %s, mean %.3f ns" $name $strip [span_line $values] [mean $values]]
  }
  puts $report "feeds  $name  slice clock pins [span_line [lmap iterm $macro_clocks {arrival $iterm $corner}]]"
}
lassign [view_insertion_delays [[[[lindex $macro_clocks 0] getInst] getMaster] getName]] early late
puts $report [format "target slow  %.3f ns: slice pins plus %.3f ns, the middle of the view's %.3f to %.3f ns, less %.3f ns" \
  [slice_targets] [expr {($early + $late) / 2}] $early $late $target_offset]
dict for {buffer offset} [class_offsets] {
  lassign [dict get $class_buffers $buffer] strip inputs
  puts $report [format "class  slow  %s: %d gates, %s, %d delay stages, registers %+.3f ns off the strip's ungated ones" \
    [$buffer getName] [llength $inputs] [[$buffer getMaster] getName] [llength [class_stages $buffer]] $offset]
}
set stages [concat {*}[dict values $segments]]
puts $report "stages [llength $stages] in delay segments ([join [lmap {trunk count} $counts {list $trunk $count}] {, }]) of $segment_buffer"
foreach corner $repair_corners {
  puts $report [format "reset  %-5s %s: %d buffers on %d levels, recovery slack %.3f ns, removal slack %.3f ns" \
    [lindex [split $corner _] 0] $reset_tree_net $reset_buffers [expr {$reset_levels + 1}] \
    [reset_slack max $corner] [reset_slack min $corner]]
}
puts $report "buffers [llength [get_cells -quiet clkbuf_*]] in the tree"
puts $report "cells   [llength [get_cells *]]"
close $report

# Release the hold, since global routing puts antenna cells on the feeds;
# the later stages repair no clock net
hold_own_nets 0
# The feed tree's nets keep twice the spacing on Metal4 and Metal5. Their
# two halves run 950 um each on Metal5, and in the routed trial of 2371591
# the west half read 0.250 pF against 0.149 pF for the east half at the same
# length, coupling from its neighbours, which put slices 0 and 1 50 ps
# after slices 2 and 3 (0.190 and 0.159 pF in the layout of 86119be)
create_ndr -name clock_feed -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *1}
foreach buffer $feed_buffers {
  set net [[$buffer findITerm X] getNet]
  assign_ndr -ndr clock_feed -net [$net getName]
}
progress "[llength $feed_buffers] feed nets on twice the spacing on Metal4 and Metal5"

write_db $out/cts.odb
