# Slice clock trunk, band taps and balance
#
# The tree builder draws its wires straight across the SRAM pairs, but the
# router takes every clock net that crosses a pair round it through a side
# channel. In the slice of 8ac1cf8 the registers' arrivals at slow spread over
# 0.33 ns on the ungated tree alone once routed, against 0.12 ns as built. So
# the clock crosses the pairs on a trunk of our own in the west side channel,
# each band gets a tap and a tree that never leaves it, and the taps and the
# clock gates are then balanced on estimates that the routes follow.

# Band of a height: S below the lower SRAM pair, N above the upper one, C between
proc clock_band {y} {
  lassign $::band_edges south_top centre_low centre_high north_low
  if {$y < ($south_top + $centre_low) / 2} {
    return S
  }
  if {$y < ($centre_high + $north_low) / 2} {
    return C
  }
  return N
}

proc place_clock_buffer {name master net x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc is_clock_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

# Build the trunk and the taps, move the sinks onto them and return the nets
# that the tree builder is to buffer
proc build_clock_trunk {root_name buffer_name} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  set root [$block findNet $root_name]

  # Find the band edges from the SRAMs, south to north
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list [[$inst getBBox] yMin] [$inst getBBox]]
    }
  }
  set srams [lsort -integer -index 0 $srams]
  if {[llength $srams] != 4} {
    error "expected four SRAMs for the clock trunk, found [llength $srams]"
  }
  set boxes [lmap entry $srams {lindex $entry 1}]
  set core [$block getCoreArea]
  set ::band_edges [list [[lindex $boxes 0] yMin] [[lindex $boxes 1] yMax] \
    [[lindex $boxes 2] yMin] [[lindex $boxes 3] yMax]]
  lassign $::band_edges south_top centre_low centre_high north_low
  set south_mid [expr {([$core yMin] + $south_top) / 2}]
  set centre_mid [expr {($centre_low + $centre_high) / 2}]
  set north_mid [expr {($north_low + [$core yMax]) / 2}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set channel [expr {([$core xMin] + [[lindex $boxes 0] xMin]) / 2}]
  set inside [expr {5 * $dbu}]

  # Sort the sinks by band, clock gates apart
  set sinks [dict create S {} C {} N {} G {}]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      dict lappend sinks G $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      dict lappend sinks [clock_band $y] $iterm
    }
    $iterm disconnect
  }

  # Lay the trunk up the west side channel, across both pairs
  set south [place_clock_buffer clkbuf_tap_S $master $root $middle $south_mid]
  set trunk [place_clock_buffer clkbuf_trunk_0 $master $root $channel $south_mid]
  set trunk [place_clock_buffer clkbuf_trunk_1 $master $trunk $channel [expr {$centre_low + $inside}]]
  set centre [place_clock_buffer clkbuf_tap_C $master $trunk $middle $centre_mid]
  set gates [place_clock_buffer clkbuf_tap_G $master $trunk $middle $centre_mid]
  set trunk [place_clock_buffer clkbuf_trunk_2 $master $trunk $channel [expr {$centre_high - $inside}]]
  set north [place_clock_buffer clkbuf_tap_N $master $trunk $middle $north_mid]

  # Hang the sinks on their taps
  foreach {band net} [list S $south C $centre N $north G $gates] {
    foreach iterm [dict get $sinks $band] {
      $iterm connect $net
    }
    progress "band $band: [llength [dict get $sinks $band]] clock sinks on [$net getName]"
  }

  # Give the builder the taps' nets and the gated nets
  set nets [list [$south getName] [$centre getName] [$north getName] [$gates getName]]
  foreach iterm [dict get $sinks G] {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend nets [$gated getName]
    }
  }
  return $nets
}

# Group each register's clock pin under the tap or clock gate that it hangs
# from, and return a dict of group root pin name to register pin names
proc clock_groups {} {
  global block
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [is_clock_gate $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    set root ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set stage [$driver getInst]
      if {[is_clock_gate $stage]} {
        set root [$stage getName]/CLK
        break
      }
      if {[string match clkbuf_tap_* [$stage getName]]} {
        set root [$stage getName]/A
        break
      }
      set net [[$stage findITerm A] getNet]
    }
    if {$root ne ""} {
      dict lappend groups $root [$inst getName]/CLK
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc group_means {groups} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {root pins} $groups {
    dict set means $root [mean_arrival $pins]
  }
  return $means
}

# Driver of a group's root pin
proc root_driver {root} {
  set inst [[ord::get_db_block] findInst [file dirname $root]]
  return [[[[$inst findITerm [file tail $root]] getNet] getFirstOutput] getInst]
}

# Delay the early groups until every group's mean arrival at slow lies within
# the tolerance of the latest group as built, which gets no stage. Each round
# puts one stage ahead of each early group's root, a delay cell while the
# group is far behind and a buffer after, and the last stage of each group is
# then sized to the best fit. The delay cells track the buffers across the
# corners (0.712 ns at slow and 0.296 at fast for sg13g2_dlygate4sd3_1, 0.201
# and 0.088 for sg13g2_buf_2, ahead of a tap).
proc balance_clock_groups {stages tolerance rounds} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set groups [clock_groups]
  set means [group_means $groups]
  set target ""
  dict for {root mean} $means {
    if {$target eq "" || $mean > [dict get $means $target]} {
      set target $root
    }
  }
  progress "balance to [dict size $groups] groups' latest, under $target"
  set last [dict create]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set latest [dict get $means $target]
    set inserted 0
    dict for {root mean} $means {
      set behind [expr {$latest - $mean}]
      if {$root eq $target || $behind <= $tolerance} {
        continue
      }
      foreach {cell least} $stages {
        if {$behind >= $least} {
          break
        }
      }
      set location [[$block findInst [file dirname $root]] getLocation]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $root] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name clkbuf_balance_[incr ::balance_count] -net_name clk_balance_$::balance_count
      dict set last $root [[root_driver $root] getName]
      incr inserted
    }
    progress [format "balance round %d: group means %.3f to %.3f ns, %d stages added" $round \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $inserted]
    if {$inserted == 0} {
      break
    }
    incr added $inserted
    set means [group_means $groups]
  }

  # Size the last stage of each delayed group to the best fit
  set latest [dict get $means $target]
  dict for {root name} $last {
    set stage [get_cells $name]
    set best [list [expr {abs($latest - [dict get $means $root])}] [get_property $stage ref_name]]
    foreach {cell least} $stages {
      replace_cell $stage [lindex [get_lib_cells */$cell] 0]
      set error [expr {abs($latest - [dict get [group_means [dict create $root [dict get $groups $root]]] $root])}]
      if {$error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    replace_cell $stage [lindex [get_lib_cells */[lindex $best 1]] 0]
  }
  set means [group_means $groups]
  dict for {root mean} $means {
    progress [format "group %s: %d registers, mean arrival %.3f ns at slow" $root \
      [llength [dict get $groups $root]] $mean]
  }
  progress [format "group means %.3f to %.3f ns after sizing" \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  return $added
}
set ::balance_count 0

# Delay each leaf whose registers' mean arrival at slow lies further than the
# threshold ahead of the mean over every register, by one small buffer ahead
# of it. The builder's own trees leave their leaves about 0.15 ns either side
# of the mean, and only the early side can be moved without a faster cell.
proc trim_early_leaves {buffer_name threshold} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [is_clock_gate $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] [$inst getName]/CLK
  }
  set all [concat {*}[dict values $leaves]]
  set mean [mean_arrival $all]
  set trimmed 0
  dict for {leaf pins} $leaves {
    if {[mean_arrival $pins] >= $mean - $threshold} {
      continue
    }
    set location [[$block findInst $leaf] getLocation]
    insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $leaf/A] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clkbuf_trim_[incr ::balance_count] -net_name clk_trim_$::balance_count
    incr trimmed
  }
  progress [format "%d of %d leaves more than %.2f ns ahead of the mean %.3f ns at slow got a buffer" \
    $trimmed [dict size $leaves] $threshold $mean]
  return $trimmed
}
