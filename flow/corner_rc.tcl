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

# Nominal capacitance in pF per um of the layers whose figure in the kit's RC
# script is far from the extraction, measured by scripts/rc_correlation.py on
# both levels' routed layouts of 714dfd1 (nets with more than half their
# length on the layer). The kit gives Metal5 0.0857 fF/um, about half of the
# 0.172 fF/um of the top's 1,333 such nets (0.169 in the slice), and Metal5
# carries 31% of the top's routed length; it gives TopMetal1 and TopMetal2
# no figure, and the technology LEF 0.111 and 0.090 fF/um. Its Metal2 to
# Metal4 figures lie within 10% of the extraction or above it, and stay.
set ::measured_layer_cap {Metal5 1.72E-04 TopMetal1 1.42E-04 TopMetal2 1.07E-04}
# Resistance of the top metals, from the technology LEF's sheet resistance
# and minimum width, in kilohm per um
set ::measured_layer_res {TopMetal1 1.28E-05 TopMetal2 7.25E-06}

# Apply an RC script of set_layer_rc and set_wire_rc lines to every loaded
# corner, with each capacitance scaled, and then the measured layers above.
# Clock wires follow the layers named, when given.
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
    dict for {layer cap} $::measured_layer_cap {
      set words [list set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}]]
      if {[dict exists $::measured_layer_res $layer]} {
        lappend words -resistance [dict get $::measured_layer_res $layer]
      } else {
        set resistance [regexp -inline -line "^set_layer_rc -layer $layer -resistance (\\S+)" [join $lines \n]]
        if {$resistance eq ""} {
          error "no resistance for $layer in $script"
        }
        lappend words -resistance [lindex $resistance 1]
      }
      {*}$words -corner $corner
    }
    if {$clock_layers ne ""} {
      set_wire_rc -clock -layers $clock_layers -corner $corner
    }
  }
  if {$applied == 0} {
    error "no RC lines applied from $script"
  }
}
