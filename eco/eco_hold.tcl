# Hold the untouched nets as fixed shapes and route the touched ones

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

# Hold every untouched routed net as special shapes, which the router leaves
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set rectangles [wire_rectangles [$net getWire]]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rectangle $rectangles {
    odb::dbSBox_create $swire {*}$rectangle NONE
  }
  incr shapes [llength $rectangles]
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  lappend held [$net getName]
}
set channel [open $out/eco_held.txt w]
puts $channel [join [lsort $held] \n]
close $channel
progress "[llength $held] nets held as $shapes fixed shapes"

# Route the touched nets around them, then give the held nets back their own
# wiring from the released DEF
progress "global route of the touched nets"
global_route -allow_congestion
progress "detailed route of the touched nets"
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_def $out/eco_held.def
exec $::env(ECO_PYTHON) eco/eco_splice.py $out/eco_held.def $start/final.def $out/eco_held.txt \
  $out/eco_blanking.def >@ stdout 2>@ stderr
