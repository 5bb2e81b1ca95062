# Leaf clock buffers beside their registers
#
# The tree builder can leave the leaf buffer of a gated branch far from the
# registers that it drives: in the routed slice of 714dfd1, the leaves of the
# filter's level-3 adder gate stood 320 um below the output registers, on
# 1,966 um of leaf wire, and those 23 registers saw 407 ps of clock slew at
# typical (at most 150 ps). A leaf here is a clock buffer that drives only
# registers, no clock gate.

# Move each leaf buffer that stands further than distance (um) from the centre
# of its registers to that centre, and return how many moved. Legalization
# finds each a free site there.
proc move_leaf_buffers {block clock_buffers distance} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
        set leaf 0
        break
      }
      lappend sinks [$iterm getAvgXY]
    }
    if {!$leaf || [llength $sinks] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach xy $sinks {
      set x [expr {$x + [lindex $xy 1] / double([llength $sinks])}]
      set y [expr {$y + [lindex $xy 2] / double([llength $sinks])}]
    }
    lassign [$inst getLocation] buffer_x buffer_y
    if {hypot($x - $buffer_x, $y - $buffer_y) > $distance * $dbu} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr moved
    }
  }
  return $moved
}

# Split each leaf whose registers lie further apart than spread (um): the
# registers go to two groups around the two that lie furthest apart, and the
# second group gets a buffer of its own, of the same master, fed from the
# same net. Return how many leaves were split. In the slice of 8ac1cf8 one
# leaf of that gate drove three registers in band N and one 330 um below
# them, whose clock slew was 156.9 ps at typical with the leaf moved.
proc split_leaf_buffers {block clock_buffers spread} {
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    # The two registers furthest apart
    set far {0 {} {}}
    foreach a $sinks {
      foreach b $sinks {
        set d [expr {hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2])}]
        if {$d > [lindex $far 0]} {
          set far [list $d $a $b]
        }
      }
    }
    if {[lindex $far 0] <= $spread * $dbu} {
      continue
    }
    lassign $far d first second
    set moved {}
    foreach sink $sinks {
      set to_first [expr {hypot([lindex $sink 1] - [lindex $first 1], [lindex $sink 2] - [lindex $first 2])}]
      set to_second [expr {hypot([lindex $sink 1] - [lindex $second 1], [lindex $sink 2] - [lindex $second 2])}]
      if {$to_second < $to_first} {
        lappend moved $sink
      }
    }
    set name [$inst getName]_split
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set branch [odb::dbNet_create $block [$net getName]_split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm X] connect $branch
    set x 0.0
    set y 0.0
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
      set x [expr {$x + [lindex $sink 1] / double([llength $moved])}]
      set y [expr {$y + [lindex $sink 2] / double([llength $moved])}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  return $split
}
