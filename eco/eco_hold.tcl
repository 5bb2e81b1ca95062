# Hold the untouched nets as fixed shapes and route the touched ones

source eco/eco_free.tcl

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
