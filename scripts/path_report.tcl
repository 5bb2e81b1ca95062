# Worst paths and clock arrivals of a routed level

source flow/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set what $::env(WHAT)
set report [open $::env(REPORT) w]

# Load one corner and its parasitics
read_db $out/final.odb
read_libs $corner
read_spef $out/final_$corner.spef
# Read the mode's constraints as sign-off does, its case analysis kept
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the rows of hardened blocks and memories, south to north
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$inst getName]]
  }
}
set rows [lsort -integer -index 0 $rows]
set macro_bottom [lindex [lindex $rows 0] 0]
set macro_top [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]

# Name the strip or band that holds a location
proc strip_of {y} {
  global level macro_bottom macro_top
  if {$y < $macro_bottom} {
    return [expr {$level eq "hst_top" ? "south strip" : "band S"}]
  }
  if {$y > $macro_top} {
    return [expr {$level eq "hst_top" ? "north strip" : "band N"}]
  }
  return [expr {$level eq "hst_top" ? "slice row" : "SRAM rows"}]
}

# Name the unit of an instance by its leading hierarchy; the flow's own
# buffers sit at the top of the hierarchy and belong to no unit
proc unit_of {name} {
  if {[string first . $name] < 0} {
    return ""
  }
  if {[regexp {^(g_\w+\[\d+\])} $name -> generate]} {
    return $generate
  }
  return [lindex [split $name .] 0]
}

# List units and strips along a path, each once, in order
proc path_places {path_end} {
  global block
  set units {}
  set strips {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      set strips_here port
      set unit "port [get_full_name $pin]"
    } else {
      set sta_inst [get_cells -of_objects $pin]
      set unit [unit_of [get_full_name $sta_inst]]
      set box [[sta::sta_to_db_inst $sta_inst] getBBox]
      set strips_here [strip_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$unit ne "" && [lindex $units end] ne $unit} {
      lappend units $unit
    }
    if {[lindex $strips end] ne $strips_here} {
      lappend strips $strips_here
    }
  }
  return [list [join $units " > "] [join $strips " > "]]
}

# Report the five worst paths of the check over every group
proc report_worst {delay} {
  global report level mode corner
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] {
    lappend found [list [get_property $path_end slack] $path_end]
  }
  set found [lrange [lsort -real -index 0 $found] 0 4]
  if {![llength $found]} {
    error "no timed path for $delay in $mode at $corner"
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach entry $found {
    lassign $entry slack path_end
    lassign [path_places $path_end] units strips
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $report [format "%s %s %s %s slack %.3f ns" $level $mode $corner $check $slack]
    puts $report "  from $start"
    puts $report "  to   $end"
    puts $report "  units  $units"
    puts $report "  strips $strips"
  }
}

# Report each clock's mean arrival and each interface's port registers against it
proc report_arrivals {} {
  global report level corner
  foreach clock [lmap each [all_clocks] {get_name $each}] {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean($clock) [dict get $means [lindex [dict keys $means] 0]]
    dict for {pin corners} $pins {
      dict set latency([get_full_name $pin]) $clock [dict get $corners [lindex [dict keys $corners] 0]]
    }
    puts $report [format "%s %s %-8s mean arrival over %d registers %.3f ns" \
      $level $corner $clock [dict size $pins] [expr {$mean($clock) * 1e9}]]
  }
  set interfaces(hst_top) {
    "TDC and laser timing" clk_core {tdc_valid* tdc_zone* tdc_bin*} {tdc_gate lt_*}
    "result stream" clk_core {res_ready} {res_valid res_data*}
    "APB" pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}
      {apb_prdata* apb_pready apb_pslverr}
    "scan, clk_core" clk_core {scan_in*} {scan_out*}
    "scan, pclk" pclk {scan_in*} {scan_out*}
  }
  set interfaces(hst_slice) {
    "timestamps" clk_core {ts_* seq_readout} {st_ready st_busy}
    "readout" clk_core {cfg_taps*} {ro_*}
    "scan" clk_core {scan_in*} {scan_out*}
  }
  foreach {interface clock inputs outputs} $interfaces($level) {
    set clock_pins {}
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path_end endpoint]]] {
        set pin_name [get_full_name $clock_pin]
        if {[info exists latency($pin_name)] && [dict exists $latency($pin_name) $clock]} {
          dict set clock_pins $pin_name 1
        }
      }
    }
    foreach path_end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100 -unique_paths_to_endpoint] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path_end startpoint]]] {
        set pin_name [get_full_name $clock_pin]
        if {[info exists latency($pin_name)] && [dict exists $latency($pin_name) $clock]} {
          dict set clock_pins $pin_name 1
        }
      }
    }
    if {![dict size $clock_pins]} {
      error "no port register of the $interface interface"
    }
    set offsets [lmap pin [dict keys $clock_pins] {
      expr {([dict get $latency($pin) $clock] - $mean($clock)) * 1e9}
    }]
    set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    puts $report [format "%s %s %-22s %4d registers on %-8s offset %+.3f ns, from %+.3f to %+.3f ns" \
      $level $corner $interface [llength $offsets] $clock $average \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# Write the report
if {$what eq "setup"} {
  report_worst max
} elseif {$what eq "hold"} {
  report_worst min
} else {
  report_arrivals
}
close $report
progress "wrote $::env(REPORT)"
