# Abstract views, one corner a session

source flow/common.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set corner $::env(CORNER)
set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
progress "load $out/$stage.odb for $corner"
read_db $out/$stage.odb
read_libs $corner

# Read the constraints without their driving cells. The model would count a
# port's driving cell into every arc from it, which put 0.35 ns of the clock
# port's own drive into every clock arc of the slice.
set channel [open $::env(SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
close $channel
# Write the copy beside the layout, or to WORK_DIR where that folder is read-only
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : $out}]
set ::env(SDC) $work/abstract_$view.sdc
set channel [open $::env(SDC) w]
puts $channel $constraints
close $channel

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

# Ideal edges at the ports; the top's own drivers and tree take their place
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
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # Cut the Metal5 cover back from each chip line by the narrow-wire spacing.
  # The cover keeps the top's router out of the slice, whose free tracks are
  # too scattered for global routing to count. It stands for wires of a chip
  # line's width, so a router reads its spacing as that of narrow wires
  # (DESIGNRULEWIDTH); read at its drawn width it would ask the wide-metal
  # spacing of the kit's rule Mn.e from every chip line.
  set channel [open $out/$level.lef]
  set text [read $channel]
  close $channel
  if {![regexp {LAYER Metal5 ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text cover x_low y_low x_high y_high]} {
    error "no Metal5 cover in $out/$level.lef"
  }
  set keep_out [expr {$line_width / 2 + [lindex $line_spacing 1]}]
  set rects [format "LAYER Metal5 DESIGNRULEWIDTH %.2f ;" $line_width]
  for {set line 0} {$line * $line_pitch < $y_high} {incr line} {
    set low [expr {max($y_low, $line * $line_pitch + $keep_out)}]
    set high [expr {min($y_high, ($line + 1) * $line_pitch - $keep_out)}]
    if {$high > $low} {
      append rects [format "\n     RECT  %s %.3f %s %.3f ;" $x_low $low $x_high $high]
    }
  }
  set text [string map [list $cover $rects] $text]
  set channel [open $out/$level.lef w]
  puts -nonewline $channel $text
  close $channel
  progress "wrote $out/$level.lef"
}
