# IHP SG13G2 views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set rc_script flow/rc.tcl

# Corners, slow first
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
foreach corner $corners {
  set cell_lib($corner) $platform/lib/sg13g2_stdcell_$corner.lib
}

# Two-port SRAM, whose fast view is characterized at -55 C
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_lef $sram_dir/lef/$sram.lef
set sram_lib(slow_1p08V_125C) $sram_dir/lib/${sram}_slow_1p08V_125C.lib
set sram_lib(typ_1p20V_25C) $sram_dir/lib/${sram}_typ_1p20V_25C.lib
set sram_lib(fast_1p32V_m40C) $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
# Signal wires stay off Metal4 and Metal5 this deep (um) inside the SRAM's pin
# edge, where its Metal4 supply pins cover the signal pins
set sram_pin_edge_keepout 3.0

# Cells kept out of mapping and sizing
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set supply_voltage 1.2
set site CoreSite
set row_height 3.78
set site_width 0.48

# Cells kept one site apart at every legalization
set padded_masters {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_mux4_1 sg13g2_a221oi_1}

# Reserved Metal5 chip lines
set line_pitch 1.68
set line_width 0.20
# Metal5 spacing to a line by the shape's width: from width, spacing
set line_spacing {0.0 0.21 0.39 0.24 10.0 0.60}

# ---- Stages after placement ----

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_layers Metal4-Metal5
# Repair at slow for setup and at slow and fast for hold
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
set hold_margin 0.05

# Routing: hold is repaired at global route with room for the diodes and the
# nets that legalization moves after it
set route_hold_margin 0.1
# Slew and capacitance are repaired at global route with a margin in percent:
# the detailed routes come out longer than their guides and the antenna
# diodes load the nets after this repair (one top pin was 3% over its 300 fF)
set route_repair_margin 10
set antenna_cell sg13g2_antennanp
# Markers left after eight detailed routing iterations stayed to the 16th
set route_iterations 8

# Fill, without decap cells, which break M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views: one set of extraction rules, the cell and SRAM streams, and the
# SRAM's bit cells that have no layout of their own
set rcx_rules $platform/rcx_patterns.rules
set cell_gds $platform/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$sram.gds
set gds_empty_allowed {^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$}
