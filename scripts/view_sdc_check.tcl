# Port slack under a view SDC or the sign-off SDC

source flow/config/kit.tcl
source flow/config/$::env(LEVEL).tcl
set_thread_count 1

namespace eval ::check {
  variable level $::env(LEVEL)
  variable views $::env(VIEW_DIR)
  variable corner $::env(CORNER)
  variable reading $::env(READING)
  variable sdc $::env(SDC)
  variable spef $views/${level}_$corner.spef
  variable figures [open $::env(FIGURES) w]
}

# Take the grade's period for the sign-off SDC only. A view SDC holds its
# own, so it is read without one to show that it needs none.
if {$::check::reading eq "signoff" && ![info exists ::env(CORE_PERIOD_NS)]} {
  error "views: the sign-off SDC is read without CORE_PERIOD_NS"
}
if {$::check::reading ne "signoff" && [info exists ::env(CORE_PERIOD_NS)]} {
  error "views: the view SDC is read with CORE_PERIOD_NS set"
}

proc ::check::progress {message} {
  puts "[clock format [clock seconds] -format %T] $message"
}

proc ::check::figure {args} {
  variable figures
  puts $figures [join $args " "]
}

proc ::check::read_parasitics {} {
  variable spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

proc ::check::ns {value} {
  expr {$value eq "" ? "none" : [format %.6f $value]}
}

# Read the view netlist and parasitics, the macros on their own views
foreach file [list $::check::views/$::check::level.v $::check::spef $::check::sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "views: missing or empty $file"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib($::check::corner)
foreach lib $macro_libs($::check::corner) {
  read_liberty $lib
}
read_verilog $::check::views/$::check::level.v
link_design $::check::level
::check::read_parasitics
::check::progress "linked $::check::level with its $::check::corner parasitics"

# Note the SDC line of every port delay, which names the port's group
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::check::real_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict exists $frame line] && [dict exists $frame file]
        && [file normalize [dict get $frame file]] eq [file normalize $::check::sdc]} {
      set names [lmap pin [sta::get_port_pins_error objects [lindex $args end]] {get_full_name $pin}]
      ::check::figure delay [dict get $frame line] {*}$names
    }
    ::check::real_%s {*}$args
  } $command]
}

# Read the SDC as sign-off does, on the built tree. The sign-off SDC loads
# the helper here; a view SDC must not.
if {$::check::reading eq "signoff"} {
  set ::clock_tree_built 1
}
source $::check::sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again: once the helper has asked for arrivals, the
# timer keeps reduced net models that a later set_load does not reach
::check::read_parasitics
::check::progress "read $::check::sdc"

# Record the period of each clock
foreach clock [all_clocks] {
  ::check::figure clock [get_name $clock] [::check::ns [get_property $clock period]]
}

# Worst setup and hold slack from each data input and to each output
namespace eval ::check {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay $side $port] {
        set value [get_property $end slack]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      lappend slacks [ns $worst]
    }
    figure port $name $direction {*}$slacks
  }
  figure all [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]] [ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# What the helper measured, where it was loaded
namespace eval ::check {
  if {[info commands ::mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
      figure mean [get_name $clock] [ns [mean_clock_arrival [get_name $clock]]]
    }
  }
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      figure chosen {*}[split $key ,]
    }
  }
  set loaded {}
  foreach name {::at_mean_arrival ::mean_clock_arrival} {
    if {[info commands $name] ne ""} {
      lappend loaded $name
    }
  }
  if {[namespace exists ::clock_arrival]} {
    lappend loaded ::clock_arrival
  }
  figure helper [expr {[llength $loaded] ? "loaded $loaded" : "absent"}]
  close $figures
  progress "wrote $::env(FIGURES)"
}
