Top clock structure, first routed trial
=======================================

The top's tree of record balances its gated branches against the slices'
insertion delay with about 400 ``sg13g2_buf_8`` delay stages. The clock
structure of ``48c43ab`` (``flow/cts_top.tcl``) replaces them with one delay
segment per strip, sized from the slices' views, gives the four slice feeds
a balanced tree of their own, hangs the clock gates in classes beside their
strip's tap, and builds the core reset as a balanced buffer tree from its
synchronizer. A top with it was built to GDS on the slice of ``c5ffc19``
(test build, merge of ``c5ffc19`` and ``48c43ab``, not signed off).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``c5ffc19`` (record)
     - Trial with ``48c43ab``
   * - Delay stages in the tree
     - 401
     - 12
   * - Slice feeds at the tree stage, slow
     - 1.665 to 1.753 ns
     - 0.737 to 0.739 ns
   * - Router markers
     - 0
     - 0
   * - Setup at slow, flow's extraction
     - +0.190 ns
     - +0.402 ns
   * - Hold at fast, flow's extraction
     - +0.069 ns
     - -0.013 ns, ``u_tdc_capture.hit_valid[1]`` to ``hits[24]``
   * - Largest clock-pin slew, slowest corner
     - 226 ps
     - 144 ps
   * - Clock above the leaf level on Metal4 and Metal5
     - 92.2%
     - 94.7%
   * - Flat spread over 9,585 sinks, slow and fast
     - 0.432 and 0.276 ns
     - 0.529 and 0.433 ns
   * - Cells
     - 26,081
     - 25,468

The trial gains on the clock slew, the clock layers and the cell count, and
loses 13 ps of hold in the south strip and 0.1 ns of spread, so it did not
replace the layout of record. The helper branch moved on after this build
(``9e37416``: gate classes trimmed by drive, fanout split below the small
trees, the first north stage at the channel's head); that version is on
``main`` but was not built here.
