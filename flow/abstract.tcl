# Abstract views, one corner a session

source flow/common.tcl
set corner $::env(CORNER)
set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
progress "load $out/$stage.odb for $corner"
read_db $out/$stage.odb
read_libs $corner

# Time the routed block with its tree and parasitics; the placed block's view
# serves only as the black box of the top's synthesis
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $out/final_$corner.spef
} else {
  read_constraints
  estimate_parasitics -placement
}

# The model would count the ports' driving cell into every arc
set_input_transition 0.0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib
progress "wrote $out/${level}_$view.lib"

# Leave the chip lines open in the outline that the top sees
if {$view eq "slow" && $stage eq "final"} {
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/$level.lef
  progress "wrote $out/$level.lef"
}
