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
