# Netlist preparation

source flow/common.tcl
read_lefs
read_libs
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set block [ord::get_db_block]

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}
set synth_area [cell_area]
set synth_cells [llength [$block getInsts]]

# Remove the buffers that mapping left
progress "remove buffers"
remove_buffers

# Remove the tie cells of a net that drives nothing else
proc drop_idle_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Pass the scan chains of hardened blocks to the ports that match the ports feeding them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {scan_in\[*\]} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set feeds [[$iterm getNet] getBTerms]
    if {[llength $feeds] != 1} {
      error "netlist: [$inst getName]/$pin is not fed from a port"
    }
    set port [$block findBTerm [string map {scan_in scan_out} [[lindex $feeds 0] getName]]]
    set output [$inst findITerm [string map {scan_in scan_out} $pin]]
    set tied [$port getNet]
    $port disconnect
    set net [odb::dbNet_create $block [string map {[ _ ] {}} "[$inst getName]_[[$output getMTerm] getName]"]]
    $port connect $net
    $output connect $net
    drop_idle_ties $tied
    progress "[$port getName] from [$inst getName]/[[$output getMTerm] getName]"
  }
}

# Give each constant load a tie cell of its own
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
set unbuffered_area [cell_area]

# Replace flops with their scan twins
progress "scan replace"
scan_replace
set scan_area [cell_area]

# Drive every scan enable from the port, shift data comes with stitching
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  $enable connect $scan_enable
  incr scan_flops
}
set plain_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*"]]
if {$plain_flops > 0} {
  error "netlist: $plain_flops flops without a scan twin"
}

set report [open $out/netlist.rpt w]
puts $report "cells after synthesis    $synth_cells"
puts $report "cells now                [llength [$block getInsts]]"
puts $report "scan flops               $scan_flops"
puts $report [format "area after synthesis     %.1f um2" $synth_area]
puts $report [format "area without buffers     %.1f um2, ties split" $unbuffered_area]
puts $report [format "area with scan flops     %.1f um2 (+%.1f%%)" $scan_area \
  [expr {100.0 * ($scan_area / $unbuffered_area - 1)}]]
close $report
progress "$scan_flops scan flops, [format %.0f $scan_area] um2 of cells"

# Keep the synthesized area for the floorplan's sizing
odb::dbDoubleProperty_create $block synthesized_area $unbuffered_area
write_db $out/netlist.odb
