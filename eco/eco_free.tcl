# Free the routed nets that cross the change

# Shapes of a routed net as rectangles on each layer
proc wire_rectangles {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rectangles {}
  set layer ""
  set width 0
  set point ""
  set extension 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point ""
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set this_extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y this_extension
        }
        if {$point ne "" && [list $x $y] ne $point} {
          lassign $point x0 y0
          set half [expr {$width / 2}]
          if {$y == $y0} {
            if {$x > $x0} {
              lappend rectangles [list $layer [expr {$x0 - $extension}] [expr {$y - $half}] [expr {$x + $this_extension}] [expr {$y + $half}]]
            } else {
              lappend rectangles [list $layer [expr {$x - $this_extension}] [expr {$y - $half}] [expr {$x0 + $extension}] [expr {$y + $half}]]
            }
          } elseif {$y > $y0} {
            lappend rectangles [list $layer [expr {$x - $half}] [expr {$y0 - $extension}] [expr {$x + $half}] [expr {$y + $this_extension}]]
          } else {
            lappend rectangles [list $layer [expr {$x - $half}] [expr {$y - $this_extension}] [expr {$x + $half}] [expr {$y0 + $extension}]]
          }
        }
        set point [list $x $y]
        set extension $this_extension
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          lappend rectangles [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        set width [$layer getWidth]
        set extension [expr {$width / 2}]
      }
      8 {
        # The Tcl binding cannot return a patch's offsets. Every patch in the
        # released DEF is a wire-wide bar from its point, at most 0.715 um
        # long, so a cross of 0.72 um arms covers it.
        lassign $point x y
        set half [expr {$width / 2}]
        lappend rectangles [list $layer [expr {$x - 720}] [expr {$y - $half}] [expr {$x + 720}] [expr {$y + $half}]]
        lappend rectangles [list $layer [expr {$x - $half}] [expr {$y - 720}] [expr {$x + $half}] [expr {$y + 720}]]
      }
    }
  }
  return $rectangles
}

# A clock net that reaches a register's clock pin
proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Free the routed nets whose wires pass over any of the given cells, on the
# lower three layers, so that the router can reach those cells' pins. Clock
# nets above the leaves keep their wires, which the tree placed on Metal4 and
# Metal5.
proc free_nets_near {block insts skip} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.5 * $dbu)}]
  set grid [expr {10 * $dbu}]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set gx [expr {[lindex $area 0] / $grid}]} {$gx <= [lindex $area 2] / $grid} {incr gx} {
      for {set gy [expr {[lindex $area 1] / $grid}]} {$gy <= [lindex $area 3] / $grid} {incr gy} {
        dict lappend boxes "$gx,$gy" $area
      }
    }
  }
  set freed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"
        || ([$net getSigType] eq "CLOCK" && ![clock_leaf $net])} {
      continue
    }
    set hit 0
    foreach rectangle [wire_rectangles [$net getWire]] {
      lassign $rectangle layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] > 3} {
        continue
      }
      for {set gx [expr {$x0 / $grid}]} {!$hit && $gx <= $x1 / $grid} {incr gx} {
        for {set gy [expr {$y0 / $grid}]} {!$hit && $gy <= $y1 / $grid} {incr gy} {
          if {![dict exists $boxes "$gx,$gy"]} {
            continue
          }
          foreach area [dict get $boxes "$gx,$gy"] {
            lassign $area ax0 ay0 ax1 ay1
            if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  return $freed
}

# In the ECO's route, the new cells and the start's cells with rewired pins
if {[info exists eco_connections]} {
  set crowded [dict create]
  foreach entry $eco_connections {
    dict set crowded [lindex $entry 0] 1
  }
  set near {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [dict exists $crowded [$inst getName]]} {
      lappend near $inst
    }
  }
  set freed [free_nets_near $block $near $touched]
  foreach name $freed {
    dict set touched $name 1
  }
  progress "[llength $freed] untouched nets freed near the new cells and rewired pins"
}
