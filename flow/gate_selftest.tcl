# Flow gate self-test

source flow/common.tcl
file mkdir $out
progress "load $::env(DB)"
read_db $::env(DB)
read_libs
set block [ord::get_db_block]
set missed 0

proc expect_failure {name script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    progress "caught $name: $message"
  } else {
    progress "MISSED $name"
    incr missed
  }
}

# Plant constraints without the clocks, before any are read
set good_sdc $::env(SDC)
set planted $out/selftest_unclocked.sdc
close [open $planted w]
set ::env(SDC) $planted
expect_failure "unconstrained endpoints" {check_constraints $out/selftest_unclocked.rpt}

# Plant a constraint on a port that does not exist
set planted $out/selftest_unmatched.sdc
set channel [open $planted w]
puts $channel "source $good_sdc"
puts $channel "set_input_delay 1.0 -clock clk_core \[get_ports no_such_port\]"
close $channel
set ::env(SDC) $planted
expect_failure "unmatched constraint" {check_constraints $out/selftest_unmatched.rpt}

set ::env(SDC) $good_sdc

# Disconnect the supply of one cell
set victim [lindex [$block getInsts] 0]
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
expect_failure "unconnected supply" {check_supplies}

# Move one macro onto another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set target [[lindex $macros 1] getLocation]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [lindex $target 0] [lindex $target 1]
expect_failure "overlapping macros" {check_macros}

if {$missed > 0} {
  error "flow gate self-test: $missed planted faults passed"
}
progress "flow gate self-test: every planted fault caught"
