# Abstract views, one corner a session

source flow/common.tcl
set corner $::env(CORNER)
set view $::env(VIEW)
progress "load $out/place.odb for $corner"
read_db $out/place.odb
read_libs $corner
read_constraints
estimate_parasitics -placement

# The model would count the ports' driving cell into every arc
set_input_transition 0.0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
# Until the tree is built the clocks stay ideal, with no latency in the view
if {![info exists ::clock_tree_built]} {
  set_clock_latency 0 [all_clocks]
}
write_timing_model -scene $corner -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib
progress "wrote $out/${level}_$view.lib"

# Leave the chip lines open in the outline that the top sees
if {$view eq "slow"} {
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/$level.lef
  progress "wrote $out/$level.lef"
}
