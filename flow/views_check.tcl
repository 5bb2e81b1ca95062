# Hand-off view timing, one corner and one reading a session

source flow/config/kit.tcl
set level $::env(LEVEL)
source flow/config/$level.tcl
set views $::env(VIEW_DIR)
set corner $::env(CORNER)
set view [lindex [split $corner _] 0]
set reading $::env(READING)
set sdc $::env(VIEW_SDC)
set figures [open $::env(FIGURES) w]
set_thread_count 1

proc progress {message} {
  puts "[clock format [clock seconds] -format %T] $message"
}

proc figure {args} {
  puts $::figures [join $args " "]
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "views: missing or empty $path"
  }
}

read_lef $tech_lef
read_liberty $cell_lib($corner)

# Read the mode's constraints as given, or under the conditions that the
# Liberty views were written in: ideal edges at every port, no driving cell
# and no derate, since a check arc of the view takes no derate of its own.
# Budgets count from the clock edge on both readings because the Liberty
# view has no register pin to refer to.
proc read_constraints {} {
  set channel [open $::sdc]
  set text [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel] ""]
  close $channel
  if {$::env(PORTS) eq "ideal"} {
    set text [regsub -all -line {^set_(driving_cell|timing_derate) .*$} $text ""]
  }
  set edge_sdc [file rootname $::env(FIGURES)].sdc
  set channel [open $edge_sdc w]
  puts $channel $text
  close $channel
  read_sdc $edge_sdc
  if {$::env(PORTS) eq "ideal"} {
    set_input_transition 0.0 [all_inputs]
  }
}

if {$reading eq "liberty"} {
  # Read the abstract and the timing view of this corner
  need_file $views/$level.lef
  need_file $views/${level}_$view.lib
  read_lef $views/$level.lef
  read_liberty $views/${level}_$view.lib
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "views: $views/$level.lef holds no macro $level"
  }
  figure size [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]

  # List the abstract's pins by layer, supplies apart
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      figure supply [$mterm getName] [$mterm getSigType] {*}$layers
    } else {
      lappend signal_pins [list [$mterm getName] [$mterm getIoType]]
    }
  }
  figure signal_pins [llength $signal_pins]

  # Measure the Metal5 cover against every chip line: the narrowest gap
  # between a cover or pin shape and a line's edge
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set pitch [expr {round($line_pitch * 1000)}]
  set half [expr {round($line_width * 1000) / 2}]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $metal5} {
      lappend boxes $box
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $metal5} {
          lappend boxes $box
        }
      }
    }
  }
  set narrowest ""
  set lines_checked 0
  for {set centre 0} {$centre <= [$master getHeight]} {incr centre $pitch} {
    incr lines_checked
    foreach box $boxes {
      set gap [expr {max($centre - $half - [$box yMax], [$box yMin] - $centre - $half)}]
      if {$narrowest eq "" || $gap < $narrowest} {
        set narrowest $gap
      }
    }
  }
  figure metal5_cover [llength $boxes] $lines_checked [expr {$narrowest eq "" ? "none" : $narrowest / 1000.0}] \
    [lindex $line_spacing 1]
  figure supply_layer [lindex [lindex $upper_straps end] 0]
  figure line_width [format %.2f $line_width]

  # Wrap the block in a netlist of its own pins, buses rebuilt from their bits
  set buses [dict create]
  foreach pin $signal_pins {
    lassign $pin name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set wrapper [file rootname $::env(FIGURES)].v
  set channel [open $wrapper w]
  puts $channel "module ${level}_user ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set direction [string map {INPUT input OUTPUT output INOUT inout} [dict get $directions $name]]
    if {$bits eq ""} {
      puts $channel "  $direction $name;"
    } else {
      puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    }
  }
  set connections {}
  foreach name [dict keys $buses] {
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $level u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_user
  progress "linked $level from its LEF and $view Liberty views"

  read_constraints
  set_propagated_clock [all_clocks]
} else {
  # Read the routed netlist with its parasitics, the macros on their own views
  need_file $views/$level.v
  need_file $views/${level}_$corner.spef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $macro_libs($corner) {
    read_liberty $lib
  }
  read_verilog $views/$level.v
  link_design $level
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $views/${level}_$corner.spef
  progress "linked $level from its netlist and $corner parasitics"

  # Every driver with a net must be annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)\s*$} $line -> driver]} {
      continue
    }
    set net ""
    if {[get_pins -quiet $driver] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr missing
      figure unannotated_driver $driver
    }
  }
  figure unannotated $missing
  figure setup_all [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  figure hold_all [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Untimed endpoints and constraints that match nothing
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    figure untimed $endpoint
  } elseif {[regexp {\S} $line] && ![regexp {unconstrained endpoints} $line]} {
    figure setup_warning $line
  }
}

# Worst slack from each data input and at each output, and each output's arrival
proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    lappend inputs [get_full_name $port]
  }
  foreach port [lsort -dictionary $inputs] {
    if {$port in $clock_ports} {
      continue
    }
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -from [get_ports $port]]
      set slack none
      foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      figure in $port $delay [expr {$slack eq "none" ? "none" : [format %.4f $slack]}]
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
  }
  foreach port [lsort -dictionary $outputs] {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -path_delay $delay -to [get_ports $port]] 0]
      if {$end eq ""} {
        figure out $port $delay none none
      } else {
        figure out $port $delay [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
          [format %.4f [get_property $end slack]]
      }
    }
  }
}
port_figures
close $figures
progress "wrote $::env(FIGURES)"
