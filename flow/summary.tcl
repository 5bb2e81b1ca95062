# Stage summaries after the clock tree

# Worst slack and TNS of setup and hold at each corner
proc slack_lines {corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      lappend lines [format "%-6s %-5s worst slack %7.3f ns, TNS %8.3f ns" $name [lindex [split $corner _] 0] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
  }
  return $lines
}

# Arrivals in ns at the register and macro clock pins of a clock
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    lappend arrivals [expr {[dict get $corners $corner] * 1e9}]
  }
  return [lsort -real $arrivals]
}

# Arrivals in ns at the clock gates of a clock
proc gate_arrivals {clock corner} {
  set arrivals {}
  foreach gate [get_cells -quiet -hierarchical * -filter "is_clock_gate == 1"] {
    set pin [get_pins -of $gate -filter "is_clock == 1 && direction == input"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock $corner]} {
      lappend arrivals [expr {[dict get $times $clock $corner] * 1e9}]
    }
  }
  return [lsort -real $arrivals]
}

# Insertion delay and spread at each corner, over registers and macros and
# then with the clock gates as well
proc clock_lines {clock corners} {
  set lines {}
  foreach corner $corners {
    set name [lindex [split $corner _] 0]
    set registers [register_arrivals $clock $corner]
    set all [lsort -real [concat $registers [gate_arrivals $clock $corner]]]
    foreach {kind arrivals} [list "registers and macros" $registers "all sinks with gates" $all] {
      lappend lines [format "clock  %-5s %s %-21s insertion %.3f to %.3f ns, spread %.3f ns over %d" \
        $name $clock $kind [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
    }
  }
  return $lines
}

# Largest slew at a register clock pin over the loaded corners
proc clock_pin_slew_line {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [format "clock  largest slew at a register clock pin %.3f ns, slowest corner" $worst]
}
