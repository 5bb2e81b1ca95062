Slice: clean route and the first full sign-off run
==================================================

The slice was rebuilt from its placement with the committed stages (``3cad570``,
route stage and configuration as committed there) and routed with no marker
from the router and no antenna violation. Fill, extraction, GDS and the three
timing views followed, each view in a session of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Other
   * - detailed route
     - 
     - 
     - 0 markers, 0 antenna nets, 2 antenna rounds
   * - extracted, after fill
     - +0.304
     - -0.016
     - spread 0.595 ns over registers and SRAM pins, 1.319 ns with the clock gates

``signoff run signoff/hst_slice.toml`` then ran every group. It passed lock,
design, size, structure, equiv, placement, grid, antenna, crossings, macros,
coverage, bench, routing, rtl, parasitics, corners, power, lvs, constrained,
exceptions, sdc, gatesim, ir and mutants, and failed three::

    FAIL  electrical   12 of 28 items passed
          slew/func/slow_1p08V_125C: 32 pins over; worst g_bank[0].u_bank.u_sram.u_macro/B_DIN[6] 1.097 ns (at most 0.5952)
          capacitance/func/slow_1p08V_125C: 9 pins over; worst g_bank[3].u_bank.word[3]$_DFF_P_/Q 442.8 fF (at most 300)
    FAIL  slack        60 of 63 items passed
          setup/func/slow_1p08V_125C: -0.027783 ns, u_filter.g_level[2].even_sum[0][27]$_DFF_P_/Q to u_filter.ro_data0[23]$_DFF_P_/D
          hold/func/fast_1p32V_m40C: -0.017157 ns, g_bank[0].u_bank.request_address[0]$_DFF_P_/Q to g_bank[0].u_bank.u_sram.u_macro/A_ADDR[0]
    FAIL  clocks       12 of 15 items passed
          slew/func/typ_1p20V_25C: 407.17 ps (at most 150), u_filter.ro_data1[5]$_DFF_P_/CLK; 23 of 1448 pins over

The project's own checks on the routed slice:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make slice-scan-check NETLIST_STAGE=final``)
     - pass, 724 and 724 flops; both planted faults caught
   * - four-state, routed netlist (``scripts/xcheck.py --netlist final``)
     - pass, no unknown control output in 3,003 samples
   * - rules (``make rules-check``)
     - clock above the leaf level 96.2% on Metal4 and Metal5, no signal on a
       reserved track, 10 padding violations; all three planted faults caught
   * - floorplan and utilization
     - bands S 38.9%, C 55.6%, N 44.4%; slice 48.3% against 48.0%; both
       chains traced; padding as above

Causes, and what the next run carries:

- The slews at the SRAM data pins and the capacitance at the bank word
  registers come from nets that detailed routing made longer than global
  routing had estimated. Repair at global route now keeps a 20% slew and
  capacitance margin and a 0.05 ns setup margin.
- The setup miss ends at a filter output register in band N, whose data and
  clock cross the upper SRAM pair. The clock slews at the 23 output registers
  have the same cause: their leaf clusters span up to 60 um. Leaf clusters
  are now at most 40 um across.
- The hold miss at SRAM0's address pin is 17 ps. The global-route hold margin
  of 0.1 ns is not kept by the router's detours near the SRAM pins.
- The 10 padding violations are antenna diodes that the router's antenna
  repair puts beside padded flops. Setting the padding before that repair
  did not stop it.
- The utilization of 48.3% is over the 48% target by the repair buffers, hold
  buffers and antenna diodes added after placement (44.8% placed).

The ECO stage (``flow/eco.tcl``), meant for the last few misses, extracts the
routes, repairs and routes the changed nets again. On this slice its detailed
route stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(100.7, 44.23) end=(100.8, 43.68), layer Metal2 on net net1497

The router cannot read back its own off-grid accesses to the SRAM pins. With
the wires of every net on a macro pin dropped as well, it stopped on the same
fault at a port on the north edge (``ro_data1[6]``), with 37,654 markers
reported after the first passes. The stage stays outside the chain.

Second attempt with margins
---------------------------

The same placement was taken through the stages again with the margins above
and leaf clusters of at most 40 um (``bab2b34``). Global route met setup with
+0.084 ns and hold with +0.065 ns at fast, without overflow, with 421 tree
buffers and 21,626 cells, but detailed routing no longer converged::

    [INFO DRT-0199]   Number of violations = 5025.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 38.
    (antenna repair and route again)
    [INFO DRT-0199]   Number of violations = 91.

The run was stopped in its antenna rounds, so the routed slice of record is
the first one.

Third attempt: the ECO stage with port nets rerouted
----------------------------------------------------

The ECO stage was run once more on the routed slice of record, with the
wires of every net on a port dropped as well as those on the SRAM pins
(1,424 nets). Its repair on the extracted routes found 10 slew, 3
capacitance and 10 hold endpoints and inserted 8 buffers and 10 hold
buffers, with no setup miss left. Its detailed route then read the kept
wires back wrongly and stopped::

    [INFO DRT-0199]   Number of violations = 131113.
    [INFO DRT-0199]   Number of violations = 127954.
    Error: _05047_ 1 pin not visited #guides = 3
    [ERROR DRT-0206] checkConnectivity error.

With three attempts (margins at global route, the ECO with the SRAM nets
rerouted, and the ECO with the port nets rerouted as well) the slice's
slack, electrical and clock misses stay open with the figures of the run of
record. The margins and the 40 um leaf clusters were taken out of the flow
again, so that ``make`` rebuilds the clean routed slice; a rebuild from
synthesis at ``dd13fc3`` gave views identical to those of the run of record.

Fourth attempt: repair on the extracted routes, then a full route again
-----------------------------------------------------------------------

With the flow's extraction given sign-off's capacitance scale (1.12 at slow,
0.88 at fast, ``21b9ae3``), the routed slice of record read -0.028 ns of
setup at slow and -0.017 ns of hold at fast in the flow, sign-off's own
figures. The ECO stage was rewritten: repair on that extraction, then every
signal wire dropped and the slice routed again from its global guides, so
that no kept wire is read back. Its leaf clock buffers that stood more than
40 um from their registers were moved beside them (30 of them; the
23 filter output registers with 407 ps of clock slew hang on a leaf buffer
320 um below them, with 1,966 um of leaf wire).

- With a buffer at each port (64 input and 72 output buffers), band N was
  crowded and the router stood at 451 shorts on Metal4 after six
  iterations; the run was stopped.
- Without the port buffers, the repair found 17 slew, 8 capacitance, 1 setup
  and 11 hold endpoints, and inserted 7 buffers and 11 hold buffers. The
  route ended with 16 shorts on Metal4, all at y = 1,140.2 um, and 0 antenna
  nets::

      after repair and routing, extracted
      setup  slow  worst slack  -0.517 ns, TNS   -0.543 ns
      hold   fast  worst slack   0.055 ns, TNS    0.000 ns
      clock  largest slew at a register clock pin 0.293 ns, slowest corner

  Moving the leaf buffers cut the clock slew (0.293 ns at slow, against
  0.41 ns at typical before) but took away the late clock that the filter
  output registers had, and setup at them fell to -0.517 ns.

Neither variant is better than the routed slice of record, which stays the
one signed off. The ECO stage stays outside the chain.
