# Near-field blanking ECO on the routed top

source flow/common.tcl
source flow/summary.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set start $::env(ECO_START)

# Read the routed top from its DEF
progress "read $start/final.def"
read_lefs
read_def $start/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_libs
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Note every cell as it stands
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
progress "[dict size $cells_before] cells in the routed top"

# Dump the connectivity and take the cones from the patched netlist
set channel [open $out/eco_start.txt w]
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  puts $channel [format "I %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $channel "P [$inst getName] [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $channel "B [$bterm getName] [$net getName] [$bterm getIoType] [$net getSigType]"
}
close $channel
set slow [lindex $corners 0]
progress "cone transplant from $::env(ECO_NETLIST)"
exec $::env(ECO_PYTHON) eco/eco_cones.py --netlist $::env(ECO_NETLIST) --routed $out/eco_start.txt \
  --registers eco/changed_registers.txt --liberty $cell_lib($slow) {*}[concat {*}[lmap lib $macro_libs($slow) {list --liberty $lib}]] \
  --edits $out/eco_edits.tcl --report $out/eco_cones.rpt >@ stdout 2>@ stderr
source $out/eco_edits.tcl

# Helpers on nets
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc distance {inst net} {
  set here [$inst getLocation]
  set best 1e18
  foreach iterm [$net getITerms] {
    set there [[$iterm getInst] getLocation]
    set best [expr {min($best, abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1]))}]
  }
  return $best
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}
set touched [dict create]
proc touch {net} {
  global touched
  if {![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# Global routing: incremental around the change, or afresh for every net
# with the untouched nets' wires kept for the detailed router
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
set_routing_layers -signal Metal2-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$route_mode eq "incremental"} {
  progress "global route, start incremental"
  global_route -start_incremental
}

# Create the new nets, gates and flops at their first locations
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry [concat $eco_cells $eco_flops] {
  lassign $entry name master_name x y
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}
progress "created [llength $eco_nets] nets, [llength $eco_cells] gates and [llength $eco_flops] flops"

# Connect the pins on new nets, and move each changed register's D
set old_data {}
set deferred {}
foreach entry $eco_connections {
  lassign $entry inst_name pin kind target register
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_data [list $old $register]
    touch $old
    $iterm disconnect
  }
  if {$kind eq "new"} {
    set net [find_net $target]
    $iterm connect $net
    touch $net
  } else {
    lappend deferred [list $iterm $target $register]
  }
}
progress "[expr {[llength $eco_connections] - [llength $deferred]}] pins on new nets, [llength $old_data] data pins moved"

# Legalize the new cells with every other cell locked, fillers out
proc legalize {movable} {
  set keep [dict create]
  foreach inst $movable {
    dict set keep $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $keep $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
  progress "placed [llength $movable] new cells, [llength $locked] cells held"
}
remove_fillers
legalize $new_cells

# Sweep the gates that drove only the old data pins
set protected [dict create]
foreach entry $deferred {
  dict set protected [lindex $entry 1 0] 1
}
set removed {}
set old_inputs [dict create]
set queue $old_data
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net register
  if {[$net isSpecial] || [llength [$net getBTerms]] || [dict exists $protected [$net getName]]} {
    continue
  }
  set driver ""
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      set live 1
    }
  }
  if {$live || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {sg13g2_s?df|sg13g2_slgcp|sg13g2_dll} $master]} {
    continue
  }
  foreach diode [lmap iterm [$net getITerms] {$iterm getInst}] {
    if {$diode ne $inst} {
      lappend removed [list [$diode getName] [[$diode getMaster] getName] "diode on a net that the fan-in of $register no longer uses"]
      odb::dbInst_destroy $diode
    }
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      touch $input
      lappend queue [list $input $register]
      dict set old_inputs $register [$input getName] 1
    }
  }
  lappend removed [list [$inst getName] $master "fan-in of $register, dead after the patch"]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
progress "[llength $removed] cells swept"
set channel [open $out/eco_removed.txt w]
foreach entry $removed {
  puts $channel [join $entry "\t"]
}
close $channel

# Join each remaining pin to the nearest of its nets that has room under the
# fanout limit of 8. Where none has room, a new buffer takes the new loads of
# the nearest, or its furthest old load when it has no new ones, and its net
# serves the later pins of the same nets.
set fanout_limit 8
set buffers {}
set crowded_leaves 0
set cloned_leaves 0
set clone_of [dict create]
# First give each pin the slot that the swept logic it replaces left on a
# net that fed its register's old cone
set remaining {}
set slot_joins 0
foreach entry $deferred {
  lassign $entry iterm candidates register
  set inst [$iterm getInst]
  set best ""
  set best_distance 1e18
  foreach name $candidates {
    if {![dict exists $old_inputs $register $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] >= $fanout_limit} {
      continue
    }
    set gap [distance $inst $net]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    lappend remaining $entry
    continue
  }
  $iterm connect $best
  touch $best
  incr slot_joins
}
progress "$slot_joins pins took the slots of the logic they replace"

set splits [dict create]
foreach entry $remaining {
  lassign $entry iterm candidates register
  set group $candidates
  if {[dict exists $splits $group]} {
    lappend candidates {*}[dict get $splits $group]
  }
  set inst [$iterm getInst]
  set best ""
  set best_distance 1e18

  # The nets that fed the register's old cone come first, so the new logic
  # takes the tree taps that the swept logic used
  set preferred {}
  if {[dict exists $old_inputs $register]} {
    set preferred [lmap name $candidates {expr {[dict exists $old_inputs $register $name] ? $name : [continue]}}]
  }
  if {[llength $preferred]} {
    set candidates [concat $preferred [lmap name $candidates {expr {$name in $preferred ? [continue] : $name}}]]
  }
  set nearest ""
  set nearest_distance 1e18
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set gap [distance $inst $net]
    if {$gap < $nearest_distance} {
      set nearest $net
      set nearest_distance $gap
    }
    if {$name in $preferred} {
      set gap [expr {$gap - 1e12}]
    }
    if {[load_count $net] < $fanout_limit && $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  # A clock pin on a full leaf takes a copy of the leaf's buffer, driven by
  # the same net one level up, so that it arrives as the leaf's flops do and
  # no frozen flop moves. Only where that net is full too does the leaf go
  # over the limit.
  if {$best eq "" && [[$iterm getMTerm] getName] eq "CLK"} {
    set driver [$nearest getFirstOutput]
    set parent [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$parent ne "NULL" && [$parent getNet] ne "NULL" && [load_count [$parent getNet]] < $fanout_limit} {
      set leaf_buffer [$driver getInst]
      set clone [odb::dbInst_create $block [$leaf_buffer getMaster] eco_blank_clock_[llength $buffers]]
      set clone_net [odb::dbNet_create $block eco_blank_clock_net_[llength $buffers]]
      $clone_net setSigType CLOCK
      $clone setLocation {*}[$inst getLocation]
      $clone setPlacementStatus PLACED
      [$clone findITerm A] connect [$parent getNet]
      [$clone findITerm X] connect $clone_net
      touch [$parent getNet]
      lappend buffers $clone
      lappend new_cells $clone
      dict lappend splits $group [$clone_net getName]
      set original [$nearest getName]
      if {[dict exists $clone_of $original]} {
        set original [dict get $clone_of $original]
      }
      dict set clone_of [$clone_net getName] $original
      set best $clone_net
      incr cloned_leaves
    } else {
      set best $nearest
      incr crowded_leaves
    }
  }
  if {$best eq "" && $nearest ne ""} {
    set moving {}
    foreach load [$nearest getITerms] {
      if {![$load isOutputSignal] && [lsearch -exact $new_cells [$load getInst]] >= 0} {
        lappend moving $load
      }
    }
    if {![llength $moving]} {
      set far -1
      foreach load [$nearest getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {![$load isOutputSignal] && ![string match sg13g2_antenna* $master]} {
          set gap [expr {abs([lindex [[$load getInst] getLocation] 0] - [lindex [$inst getLocation] 0]) +
                         abs([lindex [[$load getInst] getLocation] 1] - [lindex [$inst getLocation] 1])}]
          if {$gap > $far} {
            set far $gap
            set moving [list $load]
          }
        }
      }
    }
    set moving [lrange $moving 0 [expr {$fanout_limit - 2}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_blank_buffer_[llength $buffers]]
    set split [odb::dbNet_create $block eco_blank_split_[llength $buffers]]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm X] connect $split
    foreach load $moving {
      $load disconnect
      $load connect $split
    }
    lappend buffers $buffer
    lappend new_cells $buffer
    dict lappend splits $group [$split getName]
    touch $nearest
    set best $split
  }
  if {$best eq ""} {
    error "ECO: no net left among the candidates for [$inst getName]/[[$iterm getMTerm] getName], first [lindex $candidates 0]"
  }
  $iterm connect $best
  touch $best
}
progress "[llength $deferred] pins joined to routed nets, [llength $buffers] buffers added for the fanout limit, $cloned_leaves clock leaves copied, $crowded_leaves above the limit"
if {[llength $buffers]} {
  legalize $buffers
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Repair the new logic alone: every start cell and every net that the ECO did
# not create is held, so only new cells are sized and only new nets buffered
set new_nets [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  # A new net that reaches a start cell's pin stays as it is too, since the
  # resizer cannot buffer in front of a held pin
  set frozen_load 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $cells_before [[$iterm getInst] getName]]} {
      set frozen_load 1
    }
  }
  if {!$frozen_load} {
    dict set new_nets [$net getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
progress "repair the new logic, [dict size $new_nets] nets free"
estimate_parasitics -placement
puts [join [slack_lines [list [lindex $corners 0] [lindex $corners end]]] \n]
repair_design
write_db $out/eco_unrepaired.odb
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend repaired $inst
  }
}
legalize $repaired
estimate_parasitics -placement
puts [join [slack_lines [list [lindex $corners 0] [lindex $corners end]]] \n]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    touch $net
  }
}

# Put each new flop into the scan chain after a flop on its clock leaf
set scan_enable_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend scan_enable_nets [[$iterm getNet] getName]
  }
}
set scan_enable_nets [lsort -unique $scan_enable_nets]
set scan_links 0
foreach entry $eco_flops {
  set flop [find_inst [lindex $entry 0]]
  set clock [[$flop findITerm CLK] getNet]
  if {[dict exists $clone_of [$clock getName]]} {
    set clock [find_net [dict get $clone_of [$clock getName]]]
  }
  set chained {}
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other ne $flop && [lsearch -exact $new_cells $other] < 0 && [$other findITerm SCD] ne "NULL"} {
      lappend chained [list [distance $flop [[$other findITerm Q] getNet]] $other]
    }
  }

  # The nearest whose scan path, through buffers and delay cells, reaches a
  # scan input; a chain's last flop reaches a port instead
  set next ""
  foreach candidate [lsort -real -index 0 $chained] {
    set previous [lindex $candidate 1]
    set paths [list [[$previous findITerm Q] getNet]]
    while {$next eq "" && [llength $paths]} {
      set paths [lassign $paths path]
      foreach iterm [$path getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $iterm
        } elseif {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend paths [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {$next ne ""} {
      break
    }
  }
  if {$next eq ""} {
    error "ECO: no chained flop with a scan successor on the clock net [$clock getName] of [$flop getName]"
  }
  set link [$next getNet]
  $next disconnect
  $next connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $link
  touch $link
  touch [[$flop findITerm Q] getNet]

  # Scan enable from the previous flop's net, or the nearest with room
  set enable [[$previous findITerm SCE] getNet]
  if {[load_count $enable] >= $fanout_limit} {
    set enable ""
    set enable_distance 1e18
    foreach name $scan_enable_nets {
      set net [find_net $name]
      if {[load_count $net] < $fanout_limit && [distance $flop $net] < $enable_distance} {
        set enable $net
        set enable_distance [distance $flop $net]
      }
    }
  }
  if {$enable eq ""} {
    error "ECO: no scan enable net with room near [$flop getName]"
  }
  [$flop findITerm SCE] connect $enable
  touch $enable
  incr scan_links
  progress "scan: [$flop getName] after [$previous getName], before [[$next getInst] getName]"
}
# Count the change against the routed top
set added 0
set moved {}
set still 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend moved $name
  } else {
    incr still
  }
}
progress "cells added $added, removed [llength $removed], frozen moved [llength $moved], unchanged $still"
if {[llength $moved]} {
  error "ECO: frozen cells moved: [lrange $moved 0 9]"
}

# Route only the touched nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "[dict size $touched] nets to route"
write_db $out/eco_placed.odb
set report [open $out/eco_blanking.rpt w]
puts $report "cells added       $added"
puts $report "cells removed     [llength $removed]"
puts $report "frozen moved      [llength $moved]"
puts $report "nets touched      [dict size $touched]"
puts $report "scan links        $scan_links"
close $report
set channel [open $out/eco_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

if {$route_mode eq "none"} {
  progress "placed only, not routed"
  exit
}
if {$route_mode eq "held"} {
  source eco/eco_hold.tcl
  return
}
if {[info exists ::env(ECO_FREE)] && $::env(ECO_FREE)} {
  source eco/eco_free.tcl
}
if {$route_mode eq "incremental"} {
  global_route -end_incremental -allow_congestion
} else {
  progress "global route of every net"
  global_route -allow_congestion
}
progress "detailed route of the touched nets"
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set channel [open $out/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
write_db $out/eco_routed.odb
write_def $out/eco_routed.def

# Summary
set report [open $out/eco_blanking.rpt a]
puts $report "route mode        $route_mode"
puts $report "DRC markers       $markers"
puts $report "antenna nets      $antennas"
close $report
progress "ECO routed: $markers markers, $antennas antenna nets"
