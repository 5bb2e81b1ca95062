Top placement: the core reset's buffer chain
============================================

The first placement of the top, on slice views with ``TAPS`` = 8, missed
setup by 0.568 ns at the slow corner. The worst paths were recovery checks
of the core reset, from the reset synchronizer's output to the result
buffer's flops. ``repair_design`` had met the fanout limit of 8 by stringing
``sg13g2_buf_1`` cells one after another along the north strip, so the far
flops saw the reset behind ten or more buffers. A later run of the flow
reached -0.071 ns. What changed between the two runs was not recorded, and
their databases and logs were not kept.

The present placement (``bf6776c``) still has the chain. Its worst recovery
path passes two ``sg13g2_buf_8`` and ten ``sg13g2_buf_1`` cells, 5.0 ns from
the synchronizer to the last flop, and meets recovery with 1.01 ns to spare::

    place10252/X (sg13g2_buf_8)     1.15
    place10244/X (sg13g2_buf_8)     1.77
    place10036/X (sg13g2_buf_1)     2.10
    ...
    place10017/X (sg13g2_buf_1)     5.74
    library recovery time          -0.30
    slack (MET)                     1.01

This is listed as a weakness: the reset net should be buffered as a
balanced tree from the synchronizer, which the clock tree stage is to do.
