# Hand-off SDC of one mode and corner

source flow/config/kit.tcl
source flow/config/$::env(LEVEL).tcl
set_thread_count 4

# Keep this script's own names apart from the variables that the SDC sets
namespace eval ::view {
  variable level $::env(LEVEL)
  variable corner $::env(CORNER)
  variable period $::env(CORE_PERIOD_NS)
  variable sdc $::env(SDC)
  variable database $::env(DB)
  variable spef $::env(SPEF)
  variable output $::env(VIEW_SDC)
  variable offset [expr {[info exists ::env(OFFSET)] ? $::env(OFFSET) : ""}]
}

proc ::view::progress {message} {
  puts "[clock format [clock seconds] -format %T] $message"
}

proc ::view::read_parasitics {} {
  variable spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Read the layout as sign-off does: the corner's views, the database, then
# its parasitics, so that the helper measures the routed tree
foreach lib [concat [list $cell_lib($::view::corner)] $macro_libs($::view::corner)] {
  read_liberty $lib
}
read_db $::view::database
::view::read_parasitics
::view::progress "read $::view::database with its $::view::corner parasitics"

# Read the sign-off SDC on the built tree
set ::clock_tree_built 1
source $::view::sdc
::view::progress "read $::view::sdc"

# Find the helper's results in the SDC's own variables
namespace eval ::view {
  set channel [open $sdc]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set references [dict create]
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> name clock]} {
      dict set references $name $clock
    }
  }
  if {![dict size $references]} {
    error "$sdc sets no variable from at_mean_arrival"
  }
}

# Clock arrival at a register's clock pin, midway between early and late
proc ::view::arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Move the reference to the register nearest a later time, as a planted fault
proc ::view::offset_pin {clock mean} {
  variable offset
  set target [expr {$mean + $offset}]
  set best ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $clock] < 0} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set distance [expr {abs($time - $target)}]
    if {$best eq "" || $distance < $nearest} {
      set best $pin
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "no register of $clock to plant the reference on"
  }
  return $best
}

# Write each result out: the clock and its reference pin, looked up again by
# name to be sure that a reader finds the same pin
namespace eval ::view {
  set words [dict create]
  set notes {}
  dict for {name clock} $references {
    set value [set ::$name]
    if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
      error "at_mean_arrival $clock gave '$value', with no reference pin: is the tree built?"
    }
    set clock [lindex $value 1]
    set mean [mean_clock_arrival $clock]
    set pin [lindex $value 3]
    if {$offset ne ""} {
      set pin [offset_pin $clock $mean]
    }
    set pin_name [get_full_name $pin]
    set found [get_pins -quiet [list $pin_name]]
    if {[llength $found] != 1 || $found ne $pin} {
      error "get_pins {$pin_name} finds '$found', not the reference pin itself"
    }
    dict set words $name "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
    lappend notes [format "#   %-10s mean %.3f ns, %s at %.3f ns" $clock $mean $pin_name [arrival $pin]]
    progress "$name: $clock from $pin_name, mean arrival [format %.3f $mean] ns"
  }
}

# Rewrite the SDC: the helper's lines out, its results in their place, a
# section left with nothing but its heading dropped, and each setting read
# from the environment given its value. The comment under such a setting's
# heading describes the environment, so the value's origin replaces it.
namespace eval ::view {
  set blocks {}
  set block {}
  set cut 0
  set fixed {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} {
      lappend blocks [list $block $cut $fixed]
      set block {}
      set cut 0
      set fixed {}
      continue
    }
    if {[regexp {^(\s*set\s+\w+\s+)\$(?:::)?env\((\w+)\)\s*$} $line -> head setting]} {
      if {![info exists ::env($setting)]} {
        error "$sdc reads $setting, which is not set"
      }
      lappend block "$head$::env($setting)"
      lappend fixed $setting
      continue
    }
    if {![string match "#*" [string trim $line]] && [string match {*env(*} $line]} {
      error "$sdc reads the environment in a way the view can't fix: $line"
    }
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]
        || [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line]} {
      set cut 1
      continue
    }
    set uses {}
    foreach use [lsort -unique [regexp -all -inline {\{\*\}\$\w+} $line]] {
      set name [string range $use 4 end]
      if {[dict exists $words $name]} {
        lappend uses [list [string length $use] $use [dict get $words $name]]
      }
    }
    # Longest names first, so that a name never replaces the start of another
    set line [string map [concat {*}[lmap use [lsort -integer -decreasing -index 0 $uses] {lrange $use 1 2}]] $line]
    lappend block $line
  }
  lappend blocks [list $block $cut $fixed]

  set body {}
  foreach entry $blocks {
    lassign $entry block cut fixed
    if {![llength $block]} {
      continue
    }
    set commands [lsearch -all -inline -not -regexp $block {^\s*#}]
    if {$cut && ![llength $commands]} {
      continue
    }
    if {[llength $fixed]} {
      set heading [expr {[string match "#*" [lindex $block 0]] ? [list [lindex $block 0]] : {}}]
      set origins [lmap setting $fixed {format "# Taken from %s when the view was written." $setting}]
      set block [concat $heading $origins $commands]
    }
    lappend body [join $block \n]
  }
  set body [join $body \n\n]

  foreach word {sdc.tcl at_mean_arrival mean_clock_arrival} {
    if {[regexp -line "^.*[string map {. \\.} $word].*$" $body found]} {
      error "the view of $sdc still needs the helper: $found"
    }
  }
  if {[regexp -line {^\s*[^#\s].*env\(.*$} $body found]} {
    error "the view of $sdc still reads the environment: $found"
  }
  dict for {name text} $words {
    if {[regexp -line [format {^.*\$\{?%s\M.*$} $name] $body found]} {
      error "the view of $sdc still reads \$$name: $found"
    }
  }
}

# Title, origin and the reference pins, then the rewritten constraints
namespace eval ::view {
  set title [lindex $lines 0]
  if {![string match "#*" $title]} {
    error "$sdc has no title line"
  }
  set checksum [lindex [exec md5sum $database] 0]
  set header [list "$title, view for a core period of $period ns at $corner" \
    "# Written by scripts/view_constraints.tcl from $sdc for" \
    "# the layout $database (md5 $checksum)" \
    "# and its parasitics $spef." \
    "# Port budgets count from the register clock pin nearest the mean clock" \
    "# arrival over all the level's registers at this corner, as sign-off" \
    "# measures it:"]
  set header [concat $header $notes]
  if {$offset ne ""} {
    lappend header "# Planted fault: each reference is the register nearest $offset ns after the mean."
  }
  set channel [open $output w]
  puts $channel [join $header \n]
  puts $channel ""
  puts $channel $body
  close $channel
  progress "wrote $output"
}
