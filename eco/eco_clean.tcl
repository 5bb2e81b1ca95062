# Router markers of the ECO, and the rounds that route the nets around them
# again in the same session

proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
proc marker_nets {file block reach} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set dbu [$block getDbUnitsPerMicron]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set west [expr {round($x0 * $dbu) - $margin}]
    set south [expr {round($y0 * $dbu) - $margin}]
    set east [expr {round($x1 * $dbu) + $margin}]
    set north [expr {round($y1 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $west || [$box xMin] > $east || [$box yMax] < $south || [$box yMin] > $north
          || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}
proc clean_markers {block} {
  global out route_iterations
  set cleanups 0
  while {[marker_count $out/eco_drc.rpt] > 0 && $cleanups < 2} {
    # A diode of the ECO on a marker's net moves 5 um west, since its pin
    # can stand too close to a frozen cell's pin for the router to reach
    set channel [open $out/eco_drc.rpt]
    set text [read $channel]
    close $channel
    set nudged {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match eco_antenna_* [$inst getName]] && [lsearch -exact $nudged $inst] < 0} {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x - 5 * [$block getDbUnitsPerMicron]}] $y
          lappend nudged $inst
        }
      }
    }
    if {[llength $nudged]} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[lsearch -exact $nudged $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      progress "[llength $nudged] diodes on marker nets moved"
    }
    set dropped 0
    foreach name [marker_nets $out/eco_drc.rpt $block 10.0] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    progress "markers left: [marker_count $out/eco_drc.rpt], $dropped nets near them routed again, round [incr cleanups]"
    if {$dropped == 0} {
      break
    }
    global_route -allow_congestion
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter [expr {2 * $route_iterations}] -verbose 1
  }
  return $cleanups
}
