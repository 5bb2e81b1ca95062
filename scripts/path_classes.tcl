# Failing path classes of a placed or clock-built level

source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
set report [open $::env(REPORT) w]

# Load the stage with every corner, and the mode's constraints as sign-off reads them
load_stage $stage
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/${level}_$mode.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
source $rc_script
estimate_parasitics -placement

# Name a path's end by its register or port, with bit indices and the
# mapped flop's suffix dropped
proc stem {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Z0-9_]+_?} $name {} name
  regsub {/[A-Z0-9_]+$} $name {} name
  regsub -all {\[\d+\]} $name {[]} name
  regsub -all {_\d+_} $name {_} name
  return $name
}

# Count a path's cell stages
proc depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [expr {[dict size $cells] - 1}]
}

# Group the endpoints under the margin by start and end
foreach {check delay} {setup max hold min} {
  set classes {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -slack_max $margin] {
    set key "[stem [get_property $path_end startpoint]] -> [stem [get_property $path_end endpoint]]"
    set slack [get_property $path_end slack]
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 $slack $path_end]
    }
    lassign [dict get $classes $key] count worst worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
    dict set classes $key [list [expr {$count + 1}] $worst $worst_end]
  }
  set rows [lsort -real -index 1 [lmap key [dict keys $classes] {
    lassign [dict get $classes $key] count worst worst_end
    list $key $worst $count $worst_end
  }]]
  puts $report "$level $mode $stage $check: [llength $rows] classes with slack under $margin ns"
  foreach row $rows {
    lassign $row key worst count worst_end
    puts $report [format "  %8.3f ns %5d endpoints %3d stages  %s" $worst $count [depth $worst_end] $key]
  }
}
# Clock arrivals at slow of the named pin groups, against the latest sink
if {$stage ne "place" && [info exists ::env(ARRIVAL_GROUPS)]} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  foreach pattern $::env(ARRIVAL_GROUPS) {
    set arrivals [lsort -real [lmap pin [get_pins $pattern] {get_property $pin arrival_max_rise}]]
    if {![llength $arrivals]} {
      error "no pin matches $pattern"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "  arrival %-45s %4d pins %.3f to %.3f ns, mean %.3f ns, %.3f ns before the latest sink (%.3f ns)" \
      $pattern [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {$latest - $mean}] $latest]
  }
}
close $report

# The worst setup paths in full
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -slack_max $margin \
  -fields {fanout cap slew} -digits 3 > $::env(REPORT).paths
progress "wrote $::env(REPORT)"
