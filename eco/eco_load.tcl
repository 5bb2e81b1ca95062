# ECO database from the spliced DEF

source flow/common.tcl
read_lefs
read_def $out/eco_blanking.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set channel [open $out/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
write_db $out/eco_routed.odb
write_def $out/eco_routed.def
set report [open $out/eco_blanking.rpt a]
puts $report "route mode        held"
puts $report "DRC markers       $markers"
close $report
progress "wrote $out/eco_blanking.odb, $markers router markers"
