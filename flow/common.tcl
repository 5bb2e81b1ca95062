# Stage setup shared by all OpenROAD stages

set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/config/kit.tcl
source flow/config/$level.tcl
set_thread_count 8

# Read technology, cells and macros
proc read_lefs {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Read timing views, every corner or the ones named
proc read_libs {{view_corners {}}} {
  global corners cell_lib macro_libs
  if {$view_corners eq ""} {
    set view_corners $corners
  }
  define_corners {*}$view_corners
  foreach corner $view_corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the functional constraints, derates included, with scan left free
proc read_constraints {} {
  global rc_script dont_use
  read_sdc $::env(SDC)
  # Scan is left free so that shift paths get hold repair; the setup of the
  # scan controls belongs to the shift and capture modes at 40 ns
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
      set_false_path -setup -from [get_ports $port]
    }
  }
  # Time the resets for hold as the test modes do, where the synchronizers
  # are bypassed and each reset is a tester input at its clock's mean
  # arrival; the functional constraints leave their hold out
  if {[info exists ::test_mode_resets]} {
    foreach {port clock} $::test_mode_resets {
      unset_path_exceptions -hold -from [get_ports $port]
      set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
    }
  }
  source $rc_script
  set_dont_use $dont_use
  if {[info exists ::repair_dont_use]} {
    set_dont_use $::repair_dont_use
  }
}

# Load the previous stage's database
proc load_stage {stage} {
  global out
  progress "load $out/$stage.odb"
  read_db $out/$stage.odb
  read_libs
}

proc progress {message} {
  puts "[clock format [clock seconds] -format %T] $message"
}

# Keep a free site beside each padded master, before every legalization
proc pad_cells {} {
  global padded_masters
  set masters {}
  foreach pattern $padded_masters {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend masters [get_name $cell]
    }
  }
  set masters [lsort -unique $masters]
  if {$masters eq ""} {
    error "no cells match the padded masters $padded_masters"
  }
  set_placement_padding -masters $masters -left 1 -right 1
  progress "padding one site beside [join $masters {, }]"
}

# Route on the layers of the level, with the kit's tracks thinned
proc routing_layers {} {
  global routing_top_layer layer_adjustments
  set_routing_layers -signal Metal2-$routing_top_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Fail on a constraint that matches nothing or an endpoint left untimed.
# Before stitching, the scan inputs of the flops are tied and may be named as
# untimed endpoints.
proc check_constraints {report {untimed_allowed {}}} {
  sta::redirect_file_begin $report
  read_constraints
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  sta::redirect_file_end
  set faults 0
  set allowed 0
  set in_endpoints 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp -nocase {^\s*\[?warning.*unconstrained endpoints} $line]} {
      set in_endpoints 1
    } elseif {[regexp -nocase {^\s*\[?warning} $line]} {
      set in_endpoints 0
      incr faults
    } elseif {$in_endpoints && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      set excused 0
      foreach pattern $untimed_allowed {
        if {[string match $pattern $endpoint]} {
          set excused 1
        }
      }
      if {$excused} {
        incr allowed
      } else {
        incr faults
      }
    }
  }
  close $channel
  if {$faults > 0} {
    error "constraints: $faults warnings or untimed endpoints, see $report"
  }
  progress "constraints match the design and time every endpoint, $allowed unstitched scan inputs aside"
}

# Fail on a supply pin of any instance left without a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
          incr open
        }
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins without a net"
  }
  progress "every supply pin is connected"
}

# Fail on a macro that is unfixed, off the core, off the row grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      puts "macro $name is off the site grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults > 0} {
    error "macros: $faults faults"
  }
  progress "[expr {[llength $boxes] / 2}] macros fixed, inside the core, on the grid and apart"
}
