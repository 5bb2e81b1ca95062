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
  source $rc_script
  set_dont_use $dont_use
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
