Runs
====

Each row is one run of the flow. Timing is at the slow corner with ideal
clocks up to placement. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - TAPS trial
     - before ``b069a6e``
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 233,424 at ``TAPS`` = 7
     - ``taps_trial.rst``
   * - top, first placement
     - before ``85c9011``
     - top
     - placement
     - -0.568
     - 
     - not run
     - not run
     - not run
     - 
     - ``top_reset_tree.rst``
   * - slice placement
     - ``bf6776c``
     - slice
     - placement
     - 0.000 (slack +0.417)
     - 0.000
     - not run
     - not run
     - not run
     - 266,867
     - ``flow_gates.rst``
   * - top placement
     - ``bf6776c``
     - top
     - placement
     - -0.013
     - -0.085
     - not run
     - not run
     - not run
     - 402,730
     - ``flow_gates.rst``
   * - top placement, APB fix
     - ``7d100e9``
     - top
     - placement
     - -0.048
     - -1.185
     - not run
     - not run
     - not run
     - 401,227
     - ``top_fit_path.rst``
   * - top placement, fit register
     - ``7ad9a86``
     - top
     - placement
     - -0.050
     - -0.148
     - not run
     - not run
     - not run
     - 402,630
     - ``top_fit_path.rst``
   * - slice, first route
     - before ``ed5cbb5``
     - slice
     - final
     - +0.223 (extracted)
     - 0.000
     - -0.016
     - 0
     - 35 router markers, 2 sign-off shorts
     - 
     - ``slice_first_route.rst``
   * - slice, clean route
     - ``3cad570``
     - slice
     - sign-off
     - -0.028 (sign-off)
     - -0.028
     - -0.017
     - 0
     - 0
     - 289,860
     - ``slice_signoff.rst``
   * - top, clock tree and global route
     - ``3cad570``
     - top
     - global route, stopped
     - -1.634 (clock tree)
     - -46.763
     - -0.093
     - 21,347
     - not run
     - 
     - ``top_clock_tree.rst``
   * - slice, margins
     - ``bab2b34``
     - slice
     - detailed route, stopped
     - +0.084 (global route)
     - 0.000
     - +0.065
     - 0
     - 38, then 91 after antenna repair
     - 
     - ``slice_signoff.rst``
   * - slice, ECO on port nets too
     - ``3e8b5c5``
     - slice
     - ECO detailed route, stopped
     - 
     - 
     - 
     - 
     - 131,113 markers, DRT-0206
     - 
     - ``slice_signoff.rst``
   * - slice, rebuilt from synthesis
     - ``dd13fc3``
     - slice
     - views
     - +0.304 (finish report)
     - 0.000
     - -0.016
     - 0
     - 0
     - 289,860
     - ``slice_signoff.rst``
   * - top, first own tree (trial)
     - before ``3e8b5c5``
     - top
     - final
     - -0.055 (finish report)
     - -0.064
     - -0.022
     - 0
     - 0
     - 
     - ``top_route.rst``
   * - top, taller strip and own tree
     - ``4f89dda``
     - top
     - sign-off
     - -0.511 (sign-off)
     - -6.033
     - +0.056
     - 0
     - 0 (router and sign-off DRC); 1 antenna net
     - 485,706
     - ``top_route.rst``, ``top_signoff.rst``
   * - top, new slice views (trial)
     - ``6dd5e0f``
     - top
     - final
     - -0.069 (finish report)
     - -0.073
     - -0.004
     - 0
     - 0
     - 
     - ``top_signoff.rst``
   * - slice, ECO: repair on extraction, route again
     - ``21b9ae3``, ``cf7a4d1``
     - slice
     - ECO detailed route
     - -0.517 (extracted)
     - -0.543
     - +0.055
     - 
     - 451 (port buffers, stopped); 16 (without)
     - 
     - ``slice_signoff.rst``
   * - top, corrected views, run 1
     - ``21b9ae3``
     - top
     - detailed route, stopped in an antenna round
     - -0.119 (global route)
     - -0.833
     - +0.100
     - 0
     - 0 before the antenna round
     - 
     - ``top_rebuild.rst``
   * - top, corrected views, run 2
     - ``714dfd1``
     - top
     - sign-off
     - -0.422 (sign-off)
     - -1.777
     - +0.047
     - 0
     - 0 (router and sign-off DRC); 0 antenna nets
     - 498,606
     - ``top_rebuild.rst``
   * - top, tree-stage repeaters
     - ``ac7d4a2``
     - top
     - global route, stopped on GRT-0229
     - -1.255 (before repair)
     - 
     - 
     - 
     - 
     - 
     - ``top_rebuild.rst``
   * - top, ECO: repair on extraction, route again
     - ``95055e9``
     - top
     - ECO detailed route
     - -2.500 (extracted)
     - -244.8
     - -0.017
     - 
     - 15
     - 
     - ``top_rebuild.rst``
   * - slice, measured layer capacitance, leaves moved
     - ``7084f48``
     - slice
     - GDS
     - +0.297 (extracted)
     - 0
     - +0.047
     - 0
     - 6 shorts at the upper SRAM pair's pin edge
     - 
     - ``rc_calibration.rst``
   * - top, measured layer capacitance, trial
     - ``7084f48``
     - top
     - GDS; sign-off slack, electrical, clocks
     - +0.373 (extracted)
     - 0
     - +0.036
     - 0
     - 0
     - 
     - ``rc_calibration.rst``
   * - slice, pin-edge keepouts
     - ``6d1bd3c``
     - slice
     - GDS
     - +0.319 (extracted)
     - 0
     - +0.042
     - 0
     - 0
     - 
     - ``rc_calibration.rst``
   * - slice, port buffers
     - ``8ac1cf8``
     - slice
     - sign-off
     - +0.309 (sign-off)
     - 0
     - +0.048
     - 0
     - 0 (router and sign-off DRC)
     - 293,410
     - ``rc_calibration.rst``
   * - slice, split leaves and 20% margin, not kept
     - ``87bf63f``
     - slice
     - detailed route
     - -0.003 (global route)
     - -0.003
     - +0.032
     - 0
     - 15 after two antenna rounds
     - 
     - ``rc_calibration.rst``
   * - slice, clock trunk and band trees, wider outline
     - ``b705cc2``
     - slice
     - GDS
     - +0.288 (extracted)
     - 0
     - -0.002
     - 0
     - 9 shorts at the upper SRAM's pin edge
     - 
     - ``slice_clock_trunk.rst``
   * - slice, marker clean-up rounds
     - ``8e37d53``
     - slice
     - detailed route
     - -0.018 (global route)
     - -0.018
     - +0.100 (global route)
     - 0
     - 9 after two rounds
     - 
     - ``slice_sram_edge.rst``
   * - slice, no supply via in the pin-edge bands
     - ``9d602a1``
     - slice
     - detailed route
     - -0.018 (global route)
     - -0.018
     - +0.100 (global route)
     - 0
     - 14 after two rounds
     - 
     - ``slice_sram_edge.rst``
   * - slice, clean-up of every net near a marker
     - ``c5ffc19``
     - slice
     - sign-off
     - +0.293 (extracted)
     - 0
     - -0.009
     - 0
     - 8 shorts at the upper SRAM's pin edge
     - 
     - ``slice_sram_edge.rst``
   * - slice, ECO on the saved database, not kept
     - ``9d602a1``
     - slice
     - ECO detailed route, stopped
     - +0.288 (extracted)
     - 0
     - -0.002
     - 
     - 142,594 in the ECO's first iteration
     - 
     - ``eco_attempts.rst``
   * - top at ``e30480e``, repairs inside the incremental route
     - ``ee153f0`` (stage)
     - top
     - global route, stopped on GRT-0229
     - -0.999 (before repair)
     - 
     - 
     - 
     - 
     - 
     - ``top_global_route_fault.rst``
   * - top at ``e30480e``, repairs outside the incremental route
     - ``630bbac`` (stage)
     - top
     - global route
     - -0.572 (global route)
     - -14.020
     - +0.101
     - 0
     - not run
     - 
     - ``top_global_route_fault.rst``
   * - top at ``ee153f0``, repairs inside the incremental route
     - ``ee153f0``
     - top
     - global route, stopped after 68 min in the second repair
     - -1.207 (before repair)
     - 
     - 
     - congested
     - not run
     - 
     - ``top_global_route_fault.rst``
   * - top at ``ee153f0``, repairs outside the incremental route
     - ``630bbac``
     - top
     - global route, stopped on congestion
     - -8.075 (global route)
     - -58.397
     - +0.100
     - 66 gcells
     - not run
     - 
     - ``top_global_route_fault.rst``
   * - top, new outline, on the slice of ``c5ffc19``
     - ``c5ffc19``
     - top
     - sign-off
     - +0.190 (sign-off)
     - 0
     - +0.029
     - 0
     - 0 (router and sign-off DRC)
     - 503,400
     - ``README.md`` (sign-off run of record)
   * - top, clock structure trial
     - ``48c43ab`` on ``c5ffc19``
     - top
     - GDS
     - +0.402 (extracted)
     - 0
     - -0.013
     - 0
     - 0
     - 
     - ``top_clock_trial.rst``
   * - slice, SRAM lead 0.3 ns and leaf splits under the fanout limit
     - ``5492f61``
     - slice
     - sign-off
     - +0.520 (sign-off)
     - 0
     - +0.074
     - 0
     - 0 (router and sign-off DRC)
     - 296,101
     - ``route_repair_margin.rst`` (one slew item over)
   * - top on the slice of ``5492f61``, clock structure of ``9e37416``
     - ``4215be2`` and ``5492f61``
     - top
     - GDS, sign-off groups structure, electrical, slack, clocks
     - +0.424 (flow's extraction)
     - 0
     - +0.047
     - 0
     - 0
     - 
     - flat spread 0.578 ns, rule check 95.6%; this record's row only
   * - slice, slew margin 20%
     - ``48abb46``
     - slice
     - GDS
     - +0.435 (flow's extraction)
     - 0
     - +0.066
     - 0
     - 0
     - 
     - ``route_repair_margin.rst`` (one capacitance item over)
   * - slice, slew and capacitance margins 20%
     - ``86119be``
     - slice
     - sign-off, ``SIGNOFF PASS``
     - +0.328 (sign-off)
     - 0
     - +0.062
     - 0
     - 0 (router and sign-off DRC)
     - 297,020
     - ``signoff_86119be.rst``
   * - top on the slice of ``86119be``
     - ``86119be``
     - top
     - sign-off
     - +0.347 (sign-off)
     - 0
     - +0.082
     - 0
     - 0 (router and sign-off DRC)
     - 
     - ``signoff_86119be.rst``
   * - top, register target 0.08 ns earlier
     - ``2371591`` (branch ``top2``)
     - top
     - GDS, flat timing
     - +0.408 (flow's extraction)
     - 0
     - +0.062
     - 0
     - 0
     - 
     - ``top_target_offset.rst`` (flat spread 0.601 ns)
   * - both levels, ``make signoff`` from a clean checkout
     - ``86119be``
     - slice and top
     - sign-off and own checks
     - +0.328 (slice), +0.339 (top, sign-off)
     - 0
     - +0.062 (slice), +0.083 (top)
     - 0
     - 0 (router and sign-off DRC)
     - 297,020 and 489,630
     - ``signoff_86119be.rst`` (flat spread 0.616 ns)
   * - top, register target earlier and feed tree on twice the spacing
     - ``fde3d5f`` (branch ``top2``)
     - top
     - GDS, flat timing
     - +0.371 (flow's extraction)
     - 0
     - +0.065
     - 0
     - 0
     - 
     - ``top_target_offset.rst`` (flat spread 0.569 ns, passes)
   * - top, clock-tree stage in the buffers' order, two builds
     - ``9e1072d``
     - top
     - GDS
     - +0.349 (flow's extraction)
     - 0
     - +0.067
     - 0
     - 0
     - 
     - ``top_cts_repeat.rst`` (byte-identical databases)
   * - both levels, ``make signoff`` from a clean checkout, empty build folder
     - ``8b1d37e``
     - slice and top
     - sign-off and own checks
     - +0.328 (slice), +0.349 (top, sign-off)
     - 0
     - +0.062 (slice), +0.042 (top)
     - 0
     - 0 (router and sign-off DRC)
     - 297,020 and 488,652
     - ``signoff_8b1d37e.rst`` (flat spread 0.569 ns, every own check passes)
   * - both levels, ``make signoff`` and ``make views`` from a clean checkout, release 1.3
     - ``56364ef``
     - slice and top
     - sign-off, own checks and views
     - +0.328 (slice), +0.439 (top, sign-off)
     - 0
     - +0.062 (slice), +0.052 (top)
     - 0
     - 0 (router and sign-off DRC)
     - 297,025 and 490,343
     - ``signoff_56364ef.rst`` (flat spread 0.562 ns, chains 955 to 957 flops)
   * - blanking ECO on the routed top of release 1.3, not released
     - ``6092766``
     - top (ECO)
     - ECO stages, own checks, views, sign-off (equiv, rtl and gatesim fail)
     - +0.356 (top, flow's report)
     - 0
     - +0.023 (top)
     - 0
     - 0 (router); sign-off DRC not finished at the record
     - not recorded
     - ``eco_blanking.rst``, earlier layouts (918 cells added, 52 swept, chains 955 to 969 flops)
   * - blanking ECO with proved matches, scratch folder, not released
     - ``e1d68c5``
     - top (ECO)
     - ECO stages; sign-off groups equiv, rtl, gatesim, LVS, frozen (all pass), then routing and antenna
     - +0.341 (top, flow's report)
     - 0
     - +0.056 (top)
     - 0
     - 2 (router's last pass), 0 (sign-off routing); 1 antenna net
     - not recorded
     - ``eco_blanking_attempts.rst``
   * - blanking ECO, release 1.4
     - ``ba8b7f4``
     - top (ECO)
     - ECO stages, sign-off and release run, own checks, views
     - +0.341 (top, sign-off)
     - 0
     - +0.057 (top)
     - 0
     - 0 (checker, sign-off routing and DRC)
     - 501,629
     - ``eco_blanking.rst`` (876 cells added and 47 diodes, 52 swept, 4,256 nets rerouted, chains 955 to 970 flops)
   * - 150 MHz trial, merged RTL
     - ``1b12ce7``
     - slice, top
     - slice to the tree, top placed on release 1.3's slice views
     - -0.056 (slice, placed), +0.040 (slice, tree), -0.427 (top, placed)
     - -0.136 (slice), -1.242 (top)
     - 
     - 
     - 
     - 
     - ``grade150_trial.rst``
   * - 150 MHz trial, select step and pair maximum
     - ``7861ec8`` (RTL)
     - top
     - placement
     - +0.314
     - 0
     - 
     - 
     - 
     - 
     - ``grade150_trial.rst``
   * - release 2.0 slice, fourth build
     - ``1b9c126``
     - slice
     - sign-off at both grades
     - +0.137 at 6.666 ns, +0.743 at 7.272 ns (sign-off)
     - 0
     - +0.038
     - 0
     - 0
     - 298,563
     - ``grade150_builds.rst`` (three earlier builds in the same record)
   * - release 2.0 top, fixed outline
     - ``1c4295b`` on the slice views of ``9b1e340``
     - top
     - global route
     - -3.16 before repair
     - 
     - 
     - 106 edges (132 with one antenna cell a net)
     - 
     - 
     - ``grade150_builds.rst``
   * - release 2.0 top with the BUSY change and the clock ECO
     - ``b0579c1`` (stages to routing at ``6b2a11a``), slice of ``a1cd38d``
     - top
     - sign-off at both grades
     - +0.183 at 6.666 ns, +0.789 at 7.272 ns (sign-off)
     - 0
     - +0.039
     - 0
     - 0
     - 541,080
     - ``grade150_builds.rst``, "Top rebuilt with the BUSY change"
   * - release 2.0 slice with antenna cells at the SRAM pins
     - ``6f998d0``
     - slice
     - sign-off at both grades
     - +0.084 at 6.666 ns, +0.690 at 7.272 ns (sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 301,013
     - ``antenna_gds.rst``
   * - release 2.0 top on that slice, clock ECO on the clock layers, timing ECO
     - ``a8609cc`` (stages to routing at ``6f998d0``)
     - top
     - sign-off at both grades
     - +0.054 at 6.666 ns, +0.660 at 7.272 ns (sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 543,995
     - ``antenna_gds.rst``
