# Fill, final views and extracted timing

source flow/common.tcl
source flow/summary.tcl
# The routed database, or the ECO's where that stage is in the level's chain
load_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "route"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the free sites
progress "filler placement"
filler_placement $filler_cells
global_connect
check_placement

# Write the views ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $filler_cells $out/final.v
progress "wrote $out/final.odb, final.def and final.v"

# Extract once with the kit's nominal rules, and give each corner's SPEF the
# capacitance scale that sign-off applies to the same extraction
source flow/corner_rc.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
foreach corner $corners {
  set spef $out/final_$corner.spef
  write_spef $spef
  exec sed -i "s/^\\*C_UNIT 1 PF\$/*C_UNIT [corner_cap_scale $corner] PF/" $spef
  if {[catch {exec grep -c "^\\*C_UNIT [corner_cap_scale $corner] PF\$" $spef}]} {
    error "the capacitance unit of $spef was not set to [corner_cap_scale $corner] PF"
  }
}
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}
progress "extracted and annotated [llength $corners] corners"

# Summary
set slow [lindex $corners 0]
set fast [lindex $corners end]
set timing $out/final_timing.rpt
report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded > $timing
report_checks -path_delay min -scenes $fast -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded >> $timing
report_checks -path_delay min -scenes $slow -group_path_count 10 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_drv.rpt
set report [open $out/final.rpt w]
puts $report [join [slack_lines [list $slow $fast]] \n]
puts $report [join [clock_lines $tree_clock $corners] \n]
puts $report [clock_pin_slew_line]
puts $report "fillers           [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill*" *]]"
puts $report "cells             [llength [get_cells *]]"
close $report
