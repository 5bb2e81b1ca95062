# Histogram slice settings

# Synthesis
set black_box_libs [list $sram_lib(slow_1p08V_125C)]
set slang_options {}

# Views
set macro_lefs [list $sram_lef]
foreach corner $corners {
  set macro_libs($corner) [list $sram_lib($corner)]
}

# Floorplan
set core_margin 10.08
# Side channels sized for the top's outline of about 2.5:1 with four slices
# in a row: 896.16 um wide, the slice's height follows from its utilization
set side_channel 86.4
set sram_pair_gap 10.0
set sram_halo 2.0
set routed_utilization 0.48
set band_limit 0.60
# Scan, port buffers, tree and repairs over the synthesized area without
# buffers: the routed slice of 8ac1cf8 grew 22.4%, and the split clock tree
# adds to it. The repair growth over the scan netlist is the least allowed.
set growth 0.24
set repair_growth 0.10

# Bands south to north with the instance prefixes of the logic each holds;
# the bank map and the readout word select stay in band C
set bands {
  S {hit_ g_bank[0].}
  SRAM0 {}
  SRAM1 {}
  C {g_bank[1]. g_bank[2]. u_readout. u_filter.}
  SRAM2 {}
  SRAM3 {}
  N {g_bank[3].}
}
set default_band C
# Rows added to a band beyond its cell area. The 126 north ports' nets cross
# band N to the side channels, and at 6.666 ns the placer packs bank 3's
# logic against its SRAM's pins there, so the router left 44 to 96 shorts at
# those pins (slice of the first 150 MHz build).
set band_extra_rows {N 2}
# Cells kept this far from an SRAM's pin edge in a band. At bank 3's edge the
# router reaches some pins only by a Metal4 drop into the SRAM, onto its own
# VDD! and VSS! columns, when cells and diodes crowd the rows above the pins
# (3 such shorts in the second 150 MHz slice, record "Slice routes at the
# upper SRAM's pin edge").
set pin_edge_clearance {N 5.0}

# Pins by edge, west to east
set south_pins {clk_core rst_n scan_en scan_in seq_readout ts_valid ts_zone ts_bin ts_q st_ready st_busy}
set north_pins {scan_out ro_valid ro_zone ro_index ro_sat ro_data0 ro_data1 cfg_taps}
set pin_layers {Metal2 Metal4}
set pin_pitch 0.96

# Power grid
set rail_width 0.44
# Metal4 straps every 86.4 um leave the placed drop at 0.85% of the 2.0% budget,
# and every Metal4 track they free goes to routing
set strap_width 1.2
set strap_spacing 3.6
set strap_pitch 86.4
# Metal5 stripes in every sixth window between chip lines
set stripe_width 1.0
set stripe_pitch 10.08
# layer, width, spacing, pitch, offset; the last are the level's supply pins
set upper_straps {{TopMetal1 4.0 6.0 91.2 22.8}}
set macro_halo $sram_halo
set macro_connects [dict create $sram {Metal4 Metal5}]
set grid_keepouts [dict create]

# Placement
set routing_top_layer Metal5
# Thinned tracks for the routability estimate, Metal2 the most crowded
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3}
set place_density 0.62

# Scan chains: clock and port index, stitched in bins along the sweep and in
# bands split at wide gaps across it
set scan_chains {{clk_core 0} {clk_core 1}}
set synchronizer_first_stages {}
set scan_bin 20.0
set scan_band_gap 100.0

# ---- Stages after placement ----

# Clock tree: leaves of at most 8 sinks for the fanout limit, and the SRAMs'
# clock pins hung on a buffer of their own 0.3 ns ahead of the flops. The
# lead serves the SRAM's write hold: cut to 0.15 ns (layout of c5ffc19) the
# SRAM's clock arrived with its registers' at fast and A_ADDR[7] of the
# upper SRAM missed hold by 9 ps, while the read path kept 0.956 ns of setup
# slack at slow with 0.33 ns at the clock tree stage.
set tree_clock clk_core
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set macro_clock_buffer sg13g2_buf_4
set macro_clock_leads [dict create $sram 0.3]
# A feed more than this far ahead of its lead gets buffer stages, at most
# the limit, each kept only if it brings the feed nearer its lead. One stage
# adds about 0.12 ns at slow. At 0.05 ns bank 0's SRAM, 0.05 ns early after
# repair, got a stage, and its read path into word[15], the one word register
# placed away from its SRAM's pins, went from +0.137 to -0.033 ns at 6.666 ns.
set macro_lead_tolerance 0.10
set macro_stage_buffer sg13g2_buf_4
set macro_stage_limit 3

# Routing: TopMetal1 carries the nets between band N and band C over the
# upper SRAMs, where Metal5 alone overflowed. Its wires are wider than its
# track pitch allows side by side, so the router gets half its tracks. Band N
# overflowed on Metal3 once repair had added its buffers, at 0.3 and above.
set route_top_layer TopMetal1
set route_layer_adjustments {Metal2 0.65 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.5}
# SRAM pins get antenna cells at global route
set protected_blocks [list $sram]

# Final views
set macro_gds [list $sram_gds]
