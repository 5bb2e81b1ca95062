# Histogram engine top settings

# Synthesis
# The slice views come from the slice build, or from another build named for a trial
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/hst_slice"}]
set black_box_libs [list $slice_dir/hst_slice_ports.lib]
set slang_options {}

# Views
set macro_lefs [list $slice_dir/hst_slice.lef]
foreach corner $corners {
  set view [lindex [split $corner _] 0]
  set macro_libs($corner) [list $slice_dir/hst_slice_$view.lib]
}

# Floorplan
set core_margin 10.08
set slice_channel 30.24
set slice_halo 5.04
# The top's logic came out at 1.7 times the plan's estimate, and at 55% the
# north strip overflowed at global route into the slices' free tracks
set strip_utilization 0.40
set min_strip_rows 8
# The chip's floorplan holds the outline of release 1.4, so the die height is
# fixed and the north strip takes the rows that the south strip and the
# slices leave, whatever its utilization comes to
set die_height 1490.58
# scan, tree and timing repair over the synthesized area without buffers, and
# at least the tree and timing repair over the scan netlist
set growth 0.20
set repair_growth 0.10

# Strips with the instance prefixes of the logic each holds
set strips {
  south {u_tdc_capture. u_sequencer. g_lane[ u_core_reset.}
  north {g_peak[ u_fit. u_result_buffer. u_regfile. u_frame_copy. u_apb_slave. u_apb_reset.}
}
set default_strip north

# Pins: centred groups on the north and south edges, scan on the sides
set south_pins {tdc_valid tdc_zone tdc_bin clk_core core_rst_n tdc_gate lt_phase lt_strobe}
set north_pins {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot
  apb_prdata apb_pready apb_pslverr res_valid res_ready res_data}
set west_pins {scan_en test_mode scan_in}
set east_pins {scan_out}
# Beside the strip of the slices' own scan pins, clear of the slices' sides
set west_pin_strip south
set east_pin_strip north
set pin_layers {Metal2 Metal4}
set side_pin_layers {Metal3}
set pin_pitch 0.96
set side_pin_pitch 0.84

# Power grid, the slice's structure under the strips
set rail_width 0.44
# Metal4 straps every 86.4 um leave the placed drop at 0.25% of the 1.0% budget,
# and every Metal4 track they free goes to routing
set strap_width 1.2
set strap_spacing 3.6
set strap_pitch 86.4
# Metal5 stripes in every sixth window between chip lines
set stripe_width 1.0
set stripe_pitch 10.08
# layer, width, spacing, pitch, offset; the last are the level's supply pins.
# A TopMetal2 pair sits in the south strip, 8 um above the core's edge.
set upper_straps {{TopMetal1 4.0 6.0 91.2 22.8} {TopMetal2 4.0 4.0 100.8 8.0}}
set macro_halo $slice_halo
set macro_connects [dict create hst_slice {TopMetal1 TopMetal2}]
# The top's grid stays off the slices below TopMetal2
set grid_keepouts [dict create hst_slice {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]

# Placement
set routing_top_layer Metal5
# Thinned tracks for the routability estimate, Metal2 the most crowded
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.3}
# Spread the north strip's logic over its rows; at 0.72 the cells packed into
# the middle 2.8 mm of the strip
set place_density 0.55

# Scan chains: clock and port index, stitched in bins along the sweep and in
# bands split at wide gaps across it. The slices' chains 0 to 7 go on through
# the top's flops above each slice, so that all ten clk_core chains come out
# within a flop of each other; each slice chain holds 724 flops.
set scan_chains {{clk_core 8} {clk_core 9} {pclk 10}}
set block_chain_clock clk_core
set block_chain_flops 724
set synchronizer_first_stages {*.meta$*}
set scan_bin 40.0
set scan_band_gap 100.0

# Placement's and the tree's repairs leave sg13g2_buf_1 out, as the global
# route's does. In the build of a1cd38d one from placement drove
# copy_taps[31] 930 um along the slices' north edge to two slices, estimated
# at 0.211 pF and extracted at 0.304 pF against its 0.300 pF.
set repair_dont_use {sg13g2_buf_1}

# ---- Stages after placement ----

# Clock tree: leaves of at most 8 sinks for the fanout limit, and each slice's
# clock pin hung on a buffer of its own, ahead of the top's flops by the
# insertion delay that its slow view gives
set tree_clock clk_core
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set macro_clock_buffer sg13g2_buf_8
set macro_clock_leads [dict create hst_slice 0.0]
# Repair slew and capacitance with room for the antenna cells and detours
# still to come: the configuration nets to all four slices read 745 fF
# against 600 after routing, and 570 antenna cells join at global route
set tree_repair_margin 30
# Keep more hold margin than the slice: the TDC inputs lost 0.07 ns of hold
# from global route to extraction
set hold_margin 0.1
# The same holds at global route: in the build of 4c6c61b the path from
# tdc_bin[2] into its capture register came out of global route at the
# margin of 0.1 ns and out of extraction at -0.016 ns at fast
set route_hold_margin 0.15
# Resets and their clocks for the repair's hold view. In the shift and
# capture modes the build of f449293 missed removal by 0.019 ns at fast from
# core_rst_n into its synchronizer's flops, a path that the functional
# constraints leave out of hold and so out of every repair.
set test_mode_resets {core_rst_n clk_core presetn pclk}

# Routing: TopMetal2 crosses the slices. TopMetal1's wires are wider than its
# track pitch allows side by side, so the router gets half its tracks.
# Metal3 to Metal5 keep the slice's adjustments, under which the slice's
# denser logic routes clean. At 0.5 on Metal3 the north strip of 2.0
# overflowed on 869 edges, 401 of them on Metal3, with half its tracks held back.
set route_top_layer TopMetal2
set route_layer_adjustments {Metal2 0.65 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.5 TopMetal2 0.15}
set protected_blocks {hst_slice}

# Final views
set macro_gds [list $slice_dir/final.gds]

# Clock structure

# The strips' trees come from the builder with a buffer every 300 um along
# its branches. At 100 um the north strip's tree took 16 buffers and 1.7 ns
# from its tap to the registers.
set strip_buffer_distance 300
# Delay segments ahead of the strips' trees, and ahead of the slices' feeds
# should a strip come late: stages at least segment_pitch (um) apart, so
# that each stage's net runs on the clock layers
set segment_buffer sg13g2_buf_8
set segment_pitch 200
# A segment is drawn out until its strip's registers lie this close (ns) to
# their target
set segment_tolerance 0.02
# A class of clock gates spans at most this (um) along its strip
set gate_class_span 600
# Delay stages at most ahead of a class of clock gates that comes early at
# the weakest drive
set class_delay_stages 4
# Leaf buffers further than this (um) from their registers' centre move there
set leaf_distance 40.0
# Core reset tree: buffers from the leaves up
set reset_tree_net core_reset_n
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
