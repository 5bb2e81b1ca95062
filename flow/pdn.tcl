# Power grid

source flow/common.tcl
load_stage floorplan
set block [ord::get_db_block]

# Join every supply pin to its net, the SRAM array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Centre stripes in the window 0.84 um above a chip line; pdngen offsets the centre line
proc window_offset {origin} {
  global line_pitch
  set offset [expr {fmod($line_pitch / 2 - $origin, $line_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $line_pitch}]
  }
  return [format %.3f $offset]
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[$core yMin] / double($dbu)}]
set pair_spacing [expr {$line_pitch - $stripe_width}]

# Rails, Metal4 straps, Metal5 stripes and the straps above over the rows
define_pdn_grid -name core -voltage_domains Core -pins [lindex $upper_straps end 0]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $stripe_width -spacing $pair_spacing \
  -pitch $stripe_pitch -offset [window_offset $core_y]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
set below Metal5
foreach strap $upper_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
  add_pdn_connect -grid core -layers [list $below $layer]
  set below $layer
}

# Join each macro's supply pins to the grid layer that crosses them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set macros [lsort -unique $macros]
foreach macro $macros {
  define_pdn_grid -macro -name $macro -cells $macro -grid_over_boundary -voltage_domains Core \
    -halo $macro_halo
  add_pdn_connect -grid $macro -layers [dict get $macro_connects $macro]
}
# Keep the core grid off the macros on the layers they route themselves
set keepouts {}
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] getName]
  if {![dict exists $grid_keepouts $macro]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  foreach layer [dict get $grid_keepouts $macro] {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
progress "power grid over [join $macros {, }], [llength $keepouts] keepouts"
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Reserve the chip lines on Metal5 for the router, after pdngen, which trims
# its stripes wrongly next to these obstructions
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set pitch [expr {round($line_pitch * $dbu)}]
set half [expr {round($line_width * $dbu) / 2}]
set lines 0
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $pitch} {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {max($y - $half, [$die yMin])}] \
    [$die xMax] [expr {min($y + $half, [$die yMax])}]
  incr lines
}
progress "$lines chip lines reserved on Metal5"

# Keep signal wires off Metal4 and Metal5 just inside each SRAM's pin edge.
# The SRAM's Metal4 supply pins run its full height, over the signal pins on
# that edge, and a net that came in on Metal5 over the SRAM and dropped to
# Metal4 inside the edge shorted with VSS there (six router markers on two
# nets of the upper pair). Signal wires so reach the pins from outside, on
# Metal2 and Metal3.
set edge_keepouts 0
set edge_bands {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram} {
    continue
  }
  set box [$inst getBBox]
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      foreach mpin [[$iterm getMTerm] getMPins] {
        lappend pin_ys [expr {([[$mpin getBBox] yMin] + [[$mpin getBBox] yMax]) / 2}]
      }
    }
  }
  if {[llength $pin_ys] == 0} {
    error "no signal pin on [$inst getName]"
  }
  # Pin shapes in the master's own frame; the orientation says which edge they face
  set master_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
  set near_bottom [expr {$master_y < [$master getHeight] / 2}]
  if {[$inst getOrient] in {MX R180}} {
    set near_bottom [expr {!$near_bottom}]
  }
  set depth [expr {round($sram_pin_edge_keepout * $dbu)}]
  if {$near_bottom} {
    set band [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $depth}]]
  } else {
    set band [list [$box xMin] [expr {[$box yMax] - $depth}] [$box xMax] [$box yMax]]
  }
  foreach layer {Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$band
    incr edge_keepouts
  }
  lappend edge_bands $band
}
progress "$edge_keepouts Metal4 and Metal5 keepouts at the SRAMs' pin edges"

# Take out the grid's vias down to the SRAMs' supply pins inside those bands.
# A Metal5 stripe that runs just inside the pin edge lands its via on Metal4
# beside the signal pins: in the slice of 8e37d53 one such VSS via stood
# 0.13 um from A_DOUT[22] of the upper SRAM, whose net the router could only
# reach through it (three markers after two clean-up rounds). The vias on the
# stripes further in still tie the pins.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach band $edge_bands {
        lassign $band west south east north
        if {$x > $west && $x < $east && $y > $south && $y < $north} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
progress "$removed supply vias taken out of the SRAMs' pin-edge bands"

# Check that every shape of each net joins its pins, cells not placed yet
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/pdn_$net.rpt
}

set report [open $out/pdn.rpt w]
puts $report "rails             Metal1 $rail_width um, on every row"
puts $report "straps            Metal4 $strap_width um, VDD and VSS $strap_spacing um apart, every $strap_pitch um"
puts $report "stripes           Metal5 $stripe_width um centred 0.84 um above each chip line, VDD and VSS\
  $line_pitch um apart, every $stripe_pitch um, over rows and macros"
foreach strap $upper_straps {
  lassign $strap layer width spacing pitch offset
  puts $report [format "%-18s%s um, VDD and VSS %s um apart, every %s um" $layer $width $spacing $pitch]
}
puts $report "pins              [lindex $upper_straps end 0]"
foreach macro $macros {
  puts $report "macro             $macro, [join [dict get $macro_connects $macro] { to }]"
}
puts $report "chip lines        $lines reserved on Metal5"
puts $report "SRAM pin edges    Metal4 and Metal5 kept free $sram_pin_edge_keepout um deep inside, $edge_keepouts keepouts"
close $report

write_db $out/pdn.odb
