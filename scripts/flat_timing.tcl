# Flat timing across the hierarchy

set build $::env(BUILD)
set report_file $::env(REPORT)

# Level folders, the build's own unless named, as for an ECO of the top
proc folder {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set top_dir [folder TOP_DIR $build/hst_top]
set slice_dir [folder SLICE_DIR $build/hst_slice]
set port_nets_dir [folder PORT_NETS_DIR $build/flat]

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set pdk_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set max_insertion 5.1
set max_spread 0.6
set failures {}
set results {}

proc progress {message} {
  puts "[clock format [clock seconds] -format %T] $message"
  flush stdout
}

proc need {file} {
  if {![file exists $file]} {
    error "flat timing: missing $file"
  }
  return $file
}

# Corners and the checks each one signs off
set corners {
  slow slow_1p08V_125C slow_1p08V_125C {max min}
  fast fast_1p32V_m40C fast_1p32V_m55C {min}
}

# Each mode and corner is timed in a session of its own. The constraints
# source the sign-off command's SDC helper, which keeps its record of the
# input delays set with a reference pin by object handle and keeps it over
# sta::clear_sta, so a later design loaded in the same session could meet a
# handle of an earlier one and stop on an input delay it never had (the
# clean-checkout run of 861f8b0 stopped so in capture at fast). This
# session runs the others, each writing a part report that ends with an END
# line, and a part without it is a failure.
if {![info exists ::env(FLAT_RUN)]} {
  set parts {}
  foreach {view corner sram_corner checks} $corners {
    foreach mode {func shift capture} {
      set part $report_file.$view.$mode
      file delete -force $part
      set ::env(FLAT_RUN) "$view $mode"
      set ::env(REPORT) $part
      catch {exec sta -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}
      set lines {}
      if {[file exists $part]} {
        set channel [open $part]
        set lines [split [string trimright [read $channel] \n] \n]
        close $channel
      }
      if {[lindex $lines end] ne "END $view $mode"} {
        lappend failures "the session of $mode at $view ended without its result"
        continue
      }
      foreach line [lrange $lines 0 end-1] {
        if {[regexp {^FAIL (.*)$} $line -> failure]} {
          lappend failures $failure
        } else {
          lappend results $line
        }
      }
    }
  }
  set channel [open $report_file w]
  foreach line $results {
    puts $line
    puts $channel $line
  }
  foreach failure $failures {
    puts "FAIL $failure"
    puts $channel "FAIL $failure"
  }
  if {$failures eq ""} {
    puts "PASS flat timing"
    puts $channel "PASS flat timing"
  }
  close $channel
  exit [expr {$failures eq "" ? 0 : 1}]
}

foreach {view corner sram_corner checks} $corners {
  foreach mode {func shift capture} {
    if {"$view $mode" ne $::env(FLAT_RUN)} {
      continue
    }
    progress "$mode at $view: read netlists, views and parasitics"
    sta::clear_sta
    read_liberty [need $platform/lib/sg13g2_stdcell_$corner.lib]
    read_liberty [need $pdk_sram/${sram}_$sram_corner.lib]
    read_verilog [need $slice_dir/final.v]
    read_verilog [need $top_dir/final.v]
    link_design hst_top
    read_spef [need $top_dir/final_$corner.spef]
    foreach slice $slices {
      read_spef -path $slice [need $slice_dir/final_$corner.spef]
    }
    # The nets that join two of a slice's ports, which neither level's SPEF
    # annotates in the flat design, from scripts/merge_port_nets.py; with a
    # buffer at every slice port there is none, and its SPEF holds no net
    set port_nets [need $port_nets_dir/port_nets_$corner.spef]
    set channel [open $port_nets]
    set joined [regexp -line {^\*D_NET } [read $channel]]
    close $channel
    if {$joined} {
      read_spef $port_nets
    }

    # Every driver that has loads must carry parasitics: without the joined
    # nets above, 8 nets on two slice ports each were timed without wire
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
      error "flat timing: no count in the parasitic annotation report"
    }
    # Drivers stand one space in, the load pins of a partly annotated net two
    set bare {}
    foreach line [split $text \n] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers} $line] || [string trim $line] eq ""
          || [regexp {^  } $line]} {
        continue
      }
      if {![regexp {^ (\S+)$} $line -> name]} {
        error "flat timing: unparsed line in the annotation report: $line"
      }
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        error "flat timing: unparsed line in the annotation report: $line"
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend bare [get_full_name $net]
      }
    }
    set bare [lsort -unique $bare]
    if {$mode eq "func" && [llength $bare] > 0} {
      lappend results [format "%-8s %-5s %d nets with loads carry no parasitics, first %s" \
        $mode $view [llength $bare] [lindex $bare 0]]
      lappend failures "[llength $bare] nets with loads carry no parasitics at $view, so their paths are timed without wire"
    }

    # Read the constraints with the tree built, so that the port budgets
    # count from the mean arrival over the flat design's registers
    set ::clock_tree_built 1
    read_sdc [need constraints/hst_top_$mode.sdc]
    set_propagated_clock [all_clocks]

    # Plant a slow clock branch: 5 pF on the leaf net of one register
    if {$fault eq "skew" && $mode eq "func"} {
      set sink [lindex [all_registers -clock clk_core -clock_pins] end]
      set net [get_nets -of_objects $sink]
      set_load 5.0 $net
      progress "planted 5 pF on the clock net [get_full_name $net]"
    }

    # Setup and hold
    foreach check $checks {
      set slack [sta::worst_slack_cmd $check]
      set tns [sta::total_negative_slack_cmd $check]
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      lappend results [format "%-8s %-5s %-5s worst slack %8.3f ns  TNS %9.3f ns" \
        $mode $view $name [expr {$slack * 1e9}] [expr {$tns * 1e9}]]
      if {$slack < 0} {
        lappend failures "$name at $view in $mode misses by [format %.3f [expr {-$slack * 1e9}]] ns"
      }
    }

    # Insertion delay and spread over every clk_core sink: the clock pins of
    # the registers, those behind clock gates included, and of the SRAMs. A
    # clock gate passes the clock on and is no sink. Each sink counts with its
    # late rising arrival, so that the derates apply alike to every sink.
    if {$mode eq "func"} {
      set groups {}
      foreach pin [all_registers -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
          error "flat timing: no clock arrival at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        set level [expr {[string match u_slice* $name] ? [lindex [split $name /] 0] : "top"}]
        set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAM" : "register"}]
        dict lappend groups "$level $kind" $arrival
      }
      if {[dict size $groups] == 0} {
        error "flat timing: no clk_core sinks"
      }
      set all {}
      foreach group [lsort [dict keys $groups]] {
        set arrivals [lsort -real [dict get $groups $group]]
        lappend results [format "clk_core %-5s %-20s %5d sinks %.3f to %.3f ns" $view $group \
          [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
        lappend all {*}$arrivals
      }
      set all [lsort -real $all]
      set earliest [lindex $all 0]
      set latest [lindex $all end]
      set spread [expr {$latest - $earliest}]
      lappend results [format "clk_core %-5s insertion %.3f to %.3f ns, spread %.3f ns over %d sinks" \
        $view $earliest $latest $spread [llength $all]]
      if {$latest > $max_insertion} {
        lappend failures "insertion delay $latest ns at $view over $max_insertion ns"
      }
      if {$spread > $max_spread + 1e-6} {
        lappend failures "clock spread [format %.3f $spread] ns at $view over $max_spread ns"
      }
    }
  }
}

# This session's part of the report
set channel [open $report_file w]
foreach line $results {
  puts $channel $line
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel "END $::env(FLAT_RUN)"
close $channel
exit 0
