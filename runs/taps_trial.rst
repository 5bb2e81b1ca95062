Slice synthesis at several filter lengths
=========================================

The matched filter is the one part of the slice whose size is a free
parameter, so ``TAPS`` was set by synthesizing the slice with the flow's own
synthesis stage (``make slice-synth``) at four values and taking the one
nearest the planned 18,000 cells.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells
     - Cells without buffers
   * - 6
     - 17,706
     - 16,934
   * - 7
     - 18,019
     - 17,381
   * - 8
     - 20,617
     - 19,829
   * - 10
     - 25,227
     - 24,294

Each tap adds two 8 x 16 multipliers and two adder-tree inputs, about 2,600
cells from 7 to 8 taps and 2,300 a tap above that. ``TAPS`` = 7 gives 18,019
cells, 0.1% over the estimate, and a filter that is symmetric about its output
bin. The reference model reads ``TAPS`` from the RTL package, and the vectors
were regenerated with it.

The top was synthesized against the slice's views at the same time and gave
18,284 cells (17,363 without buffers, 3,834 flops, 100 clock gates) against
the plan's 11,000, 66% over. The excess has not yet been broken down by
unit. The top is left at its real size, inside its limit of 22,000 cells, and
the plan's figure stands as an over-run in the README.
