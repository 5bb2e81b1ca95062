Slice: first clock tree, route and sign-off preview
===================================================

The back-end stages were first run on the slice placed at ``bf6776c``,
before the scan chains were made to end on reset flops. The run decided the
routing layers and showed what the first sign-off of the slice misses.

Routing layers
--------------

With signals up to Metal5, global routing overflowed on 1,884 edges over
SRAM3: the nets between band N and band C must cross the upper SRAM pair,
where Metal1 to Metal4 are blocked and every fourth Metal5 track is a chip
line. Signals now route up to TopMetal1, the slice's limit. TopMetal1 wires
are wider than its track pitch allows side by side, and at an adjustment of
0.1 the router left about 335 TopMetal1 markers, so it gets 0.5. Band N
overflowed on Metal3 at 0.3 and above once repair had added its buffers, so
Metal3 gets 0.2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Other
   * - clock tree
     - +0.378
     - +0.062
     - +0.049
     - 392 buffers
   * - global route
     - -0.469 before repair, +0.021 after
     - +0.219
     - +0.088
     - no overflow
   * - detailed route
     - 
     - 
     - 
     - 35 markers, no antenna violations, 1,610 s
   * - extracted, after fill
     - +0.223
     - +0.053
     - -0.016
     - 30,922 fillers

The 35 markers are Metal4 shorts and spacing faults against SRAM3's supply
pins along its north edge (y = 1,138 to 1,141 um), where band N is crowded.

Sign-off preview
----------------

``signoff run signoff/hst_slice.toml -D dir=...`` on that database passed
design, size, structure, equiv, parasitics, corners, bench, placement,
crossings, rtl, antenna, grid, power, macros, ir, exceptions, constrained,
sdc and coverage, and failed four checks::

    FAIL  electrical   12 of 28 items passed
          slew/func/slow_1p08V_125C: 38 pins over; worst u_filter.ro_data1[1]$_DFF_P_/D 3.221 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: 4 pins over; worst g_bank[3].u_bank.word[14]$_DFF_P_/Q 352.3 fF (at most 300)
    FAIL  slack        60 of 63 items passed
          setup/func/slow_1p08V_125C: -0.12314 ns, u_filter.g_level[2].even_sum[0][27]$_DFF_P_/Q to u_filter.ro_data0[25]$_DFF_P_/D
          hold/func/fast_1p32V_m40C: -0.021143 ns, g_bank[0].u_bank.request_address[0]$_DFF_P_/Q to g_bank[0].u_bank.u_sram.u_macro/A_ADDR[0]
    FAIL  routing      4 of 6 items passed
          shorts: 1 shorts: VSS to net4726 on Via4 at 459.360 1140.300 um
    FAIL  clocks       12 of 15 items passed
          slew/func/typ_1p20V_25C: 458.4 ps (at most 150), u_filter.ro_data1[5]$_DFF_P_/CLK; 25 of 1448 pins over
    FAIL  lvs          9 of 10 items passed
          shorts: VSS with net4726 [g_bank[3].u_bank.u_sram.u_macro/A_MEN]

Most misses have one cause. The filter's output registers ``ro_data0`` and
``ro_data1`` drive the north pins, so the placer puts them in band N, while
their logic is in band C. Their data, clocks and the nets into SRAM3 cross
the upper SRAM pair on long wires, which gives the slews, the setup miss and
the crowding at SRAM3's north edge. The clock tree builder also leaves the
clock gates 0.6 to 0.9 ns ahead of the registers, so the spread over all
sinks is 1.25 ns at the slow corner against 0.6 ns; over registers and SRAM
pins alone it is 0.563 ns.

The project's rule check on the same database found the upper clock on
Metal4 and Metal5 for 96.2% of its length, no signal within a chip line's
spacing, and 7 antenna diodes placed beside padded flops by the router's
antenna repair. The detailed route stage now sets the padding before its
antenna repair.
