# Synthesis

yosys -import
set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/config/kit.tcl
source flow/config/$level.tcl

# Read macro views as black boxes
puts "synth: black boxes [join $black_box_libs {, }]"
read_liberty -lib $cell_lib(slow_1p08V_125C)
foreach lib $black_box_libs {
  read_liberty -lib $lib
}

# Elaborate the RTL
set rtl_files $::env(RTL_FILES)
puts "synth: [llength $rtl_files] RTL files, top $level"
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level \
  {*}$slang_options {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# Map to generic cells with the hierarchy kept for placement
synth -top $level -run :fine
synth -top $level -run fine:check -noabc
opt -purge
techmap -map $platform/cells_latch.v

# Name each flop after its register; Tcl's own rename hides the Yosys command
splitnets
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow_1p08V_125C) {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set clock_period $::env(CORE_PERIOD_NS)
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $cell_lib(slow_1p08V_125C) {*}$dont_use_args \
  -constr $out/abc.constr -D [expr {round($clock_period * 1000)}]
splitnets
opt_clean -purge

# Name the mapped cells so that they keep their instance path when flattened
yosys rename -enumerate -pattern cell_% {*/t:*}

# Flatten, then tie constants
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
tee -o $out/synth_check.txt check -assert -mapped

# Count cells, buffers and area
set liberty_args [list -liberty $cell_lib(slow_1p08V_125C)]
foreach lib $black_box_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$liberty_args
proc count {selection} {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$names eq ""} {
    return 0
  }
  return [llength [split $names "\n"]]
}
set all_cells [count $level/c:*]
set flops [count "$level/t:sg13g2_df* $level/t:sg13g2_sdf*"]
set latches [count "$level/t:sg13g2_dlh* $level/t:sg13g2_dll*"]
set buffers [count "$level/t:sg13g2_buf_* $level/t:sg13g2_dlygate*"]
set gates [count $level/t:sg13g2_slgcp_1]
set macros [count "$level/t:$sram $level/t:hst_slice"]
proc area {selection liberty_args} {
  set stat [tee -q -s result.string stat {*}$liberty_args {*}$selection]
  if {![regexp {Chip area for (?:top )?module[^:]*:\s+([0-9.]+)} $stat -> value]} {
    error "synth: no area in the cell statistics of $selection"
  }
  return $value
}
set cell_area [area "$level/c:* $level/t:$sram %d $level/t:hst_slice %d" $liberty_args]
set buffer_area [area "$level/t:sg13g2_buf_* $level/t:sg13g2_dlygate*" $liberty_args]
set report [open $out/synth.rpt w]
puts $report "level             $level"
puts $report "cells             $all_cells"
puts $report "macros            $macros"
puts $report "flops             $flops"
puts $report "latches           $latches"
puts $report "clock gates       $gates"
puts $report "buffers           $buffers"
puts $report "cells no buffers  [expr {$all_cells - $buffers}]"
puts $report "cell area um2     $cell_area"
puts $report "buffer area um2   $buffer_area"
puts $report "area no buffers   [format %.1f [expr {$cell_area - $buffer_area}]]"
close $report
puts "synth: $all_cells cells, $flops flops, $buffers buffers, cell area $cell_area um2"

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
