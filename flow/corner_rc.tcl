# Wire resistance and capacitance for the estimates, one set for each corner.
# The kit's figures are nominal. Sign-off times the slow corner on maximum RC
# and the fast one on minimum RC, the extraction's capacitance scaled by 1.12
# and 0.88 (Sign-off tool help, timing: corners), so the estimates here take
# the same scale and the repairs see what sign-off will see.

set ::corner_cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# The capacitance scale of a corner; a corner without one is an error
proc corner_cap_scale {corner} {
  if {![dict exists $::corner_cap_scale $corner]} {
    error "no capacitance scale for the corner $corner"
  }
  return [dict get $::corner_cap_scale $corner]
}

# Apply an RC script of set_layer_rc and set_wire_rc lines to every loaded
# corner, with each capacitance scaled. Clock wires follow the layers named,
# when given.
proc corner_rc {script {clock_layers {}}} {
  set channel [open $script]
  set lines [split [read $channel] \n]
  close $channel
  set applied 0
  foreach corner [sta::scenes] {
    set scale [corner_cap_scale $corner]
    foreach line $lines {
      set line [string trim $line]
      if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
        continue
      }
      set words [regexp -all -inline {\S+} $line]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }
      {*}$words -corner $corner
      incr applied
    }
    if {$clock_layers ne ""} {
      set_wire_rc -clock -layers $clock_layers -corner $corner
    }
  }
  if {$applied == 0} {
    error "no RC lines applied from $script"
  }
}
