Top placement: the fit unit's lane selects
==========================================

After the APB slave fix (``7d100e9``) the top placed at -0.048 ns with a
TNS of -1.185 ns at the slow corner. Every failing endpoint was a result
buffer word. The path started at the fit unit's lane counter, selected the
peak bin of one of the four peak lanes, which sit above their slices across
the 3.5 mm north strip, added the sub-bin offset and the zone's calibration
offset, clamped the sum and wrote it into all 16 buffer words::

    u_fit.lane[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)      0.55
    place9949/X (sg13g2_buf_16)                         2.12
    u_fit.cell_1186/Y (sg13g2_nand2b_1)                 3.37
    ...
    place8431/X (sg13g2_buf_8)                          6.74
    u_result_buffer.g_word[5].entry[12]$_DFF_PN0_/D
    slack (VIOLATED)                                   -0.048

The quotient is ready at step 9 of the 18 steps of a zone and the hand-over
registers hold the zone's peak until the next zone ends, so the position and
the two flags are now registered in the last multiply step, one cycle before
the write. The result word and its timing at the pins are unchanged, and the
bench passes with the same figures.

.. list-table::
   :header-rows: 1

   * - Commit
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - ``7d100e9``
     - -0.048
     - -1.185
     - ``u_result_buffer.g_word[5].entry[12]``
   * - ``7ad9a86``
     - -0.050
     - -0.148
     - ``u_fit.u_divider.remainder[29]``

The remaining paths start at the same lane counter and select the peak and
its neighbours for the divider. ``repair_design`` meets the fanout limit of
the lane select with a chain of four ``sg13g2_buf_1`` cells, 1.9 ns of the
path. If the routed top still misses here, the operands can be fetched in a
step of their own, at 16 cycles a frame.
