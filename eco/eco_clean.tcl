# Router markers and antenna nets of the ECO, and the rounds that mend them
# in the same session

# The router's checker over the whole routed block, after the last route. The
# report that detailed_route writes comes from its last pass and can name
# shorts that its end state no longer has (2 in one trial ECO, where a check
# of the written layout read 0).
proc check_markers {} {
  global out
  file delete $out/eco_drc.rpt
  drt::check_drc -output_file $out/eco_drc.rpt
  if {![file exists $out/eco_drc.rpt]} {
    error "ECO: the router's checker wrote no $out/eco_drc.rpt"
  }
  return [marker_count $out/eco_drc.rpt]
}

proc marker_count {file} {
  if {![file exists $file]} {
    error "ECO: no marker report $file"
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
  while {[check_markers] > 0 && $cleanups < 2} {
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

# Add a diode beside each gate pin that the routes leave over the antenna
# ratio, every other cell held in place, and route those nets again, for at
# most the given rounds. repair_antennas stops on signal 11 in a session that
# read its routes from DEF, so the diodes are placed here as it would place
# them. Returns the rounds run and the diodes added.
proc antenna_rounds {block most} {
  global out antenna_cell route_iterations
  set rounds 0
  set diodes 0
  # Number the diodes after those of an earlier stage
  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_antenna_(\d+)$} [$inst getName] -> number] && $number > $serial} {
      set serial $number
    }
  }
  set antenna_master [[ord::get_db] findMaster $antenna_cell]
  pad_cells
  while {$rounds < $most && [check_antennas -report_file $out/eco_antennas_round.rpt] > 0} {
    progress "antenna diodes, round [incr rounds]"
    set channel [open $out/eco_antennas_round.rpt]
    set text [read $channel]
    close $channel
    set net ""
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^Net: (\S+)} $line -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "ECO: no net $name in the antenna report"
        }
      } elseif {[regexp {^  Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
        lappend pins [list $net $inst_name $pin_name]
      }
    }
    if {![llength $pins]} {
      error "ECO: antenna nets reported but no pin read from $out/eco_antennas_round.rpt"
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set rerouted [dict create]
    foreach entry $pins {
      lassign $entry net inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name in the antenna report"
      }
      set diode [odb::dbInst_create $block $antenna_master eco_antenna_[incr serial]]
      incr diodes
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict set rerouted [$net getName] $net
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    foreach net [dict values $rerouted] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    progress "[llength $pins] diodes on [dict size $rerouted] nets, routed again"
    global_route -allow_congestion
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
  return [list $rounds $diodes]
}
