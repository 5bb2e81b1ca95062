Top clock structure and core reset tree
=======================================

The top's clock comes in three parts from the clock port, and the core
reset is a buffer tree of its own. Both are built by the clock-tree stage
(``flow/cts_top.tcl``) from the settings under "Clock structure" in the
top's configuration.

The clock structure
-------------------

``clk_core`` enters beside the root buffer ``clock_root``, and the port
also drives the slices' feed tree directly:

- **Slice feeds.** A buffer sits beside each slice's clock pin, one at the
  middle of each pair of branches, and the top of the tree at the middle of
  the pins. Every pin lies behind the same buffers and the same wire, and no
  load of the top's own hangs on these nets.
- **Strips.** Each strip has a tap buffer: the root's strip (south) beside
  the centroid of its registers, the other strip (north) at the head of the
  channel nearest to the root. The builder (``clock_tree_synthesis``) builds
  the north tree from its tap, with a buffer every 300 um of branch
  (``strip_buffer_distance``). A strip of 200 registers or fewer gets a
  balanced tree of its own instead, since the builder clusters no such
  tree's sinks.
- **Delay segments.** Between the root and each tap runs one chain of
  ``sg13g2_buf_8`` stages, placed along the strip from the root or the
  channel's head, 200 um apart and back again, so that the last stage
  stands beside the tap. The channels are blocked to cells and carry only
  the trunk's wire.
- **Gate classes.** The clock gates are grouped by the depth of the tree
  behind them (one level for a byte of the register file, four for the
  frame copy), each class on a buffer of its own fed from its strip's tap
  beside the strip's tree. A class of more gates than a leaf takes gets a
  tree from the builder; a smaller class is halved along the strip until it
  spans at most 600 um.

The target of the top's registers is each slice's clock pin plus the middle
of the slice's insertion delay, read from the slow view's
``min_clock_tree_path`` and ``max_clock_tree_path`` (1.076 and 1.644 ns in
the views of ``8ac1cf8``, so 1.360 ns). The top's registers then fall in the
middle of the slice's own spread, from its SRAM pins to its latest
register. Each segment is sized to that target on its strip's ungated
registers: the first stage measures a stage's delay, whole stages follow
until the registers lie early by less than a stage, and the segment is then
drawn out until they lie within 20 ps (``segment_tolerance``). Each gate
class is then trimmed by the drive of its buffer: a weaker buffer for an
early class, the tap's input for a late one. Sizing and trimming run twice,
since a trimmed class moves its strip's ungated registers a little.

The core reset tree
-------------------

``core_reset_n`` leaves the synchronizer ``u_core_reset`` through a root
buffer beside it. The loads of each strip, the slices' ``rst_n`` pins among
them, are grouped by halving their area until a group fits a leaf of eight,
with a buffer at the centre of each group, level by level up to one buffer
a strip (``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` above,
``sg13g2_buf_16`` at the top). Placement's repair had strung the 3,807 loads
on 638 buffers, ten ``sg13g2_buf_1`` deep on the way to the far flops (see
the record "Top placement: the core reset's buffer chain"). The tree has
548 buffers on five levels. The placement's buffers on the net are taken
out first.

Why the top had 404 delay stages
--------------------------------

The clock-tree stage of ``8ac1cf8`` added 404 ``sg13g2_buf_8`` stages: 20
on the strips, 6 on the slices' feeds, and 389 in front of clock gates. The
gates were not early against the slices but against the top's own ungated
registers. The builder splits a net's sinks into a "macros" tree, which took
the 98 gates on two levels, and a register tree, which with a buffer every
100 um took 16 buffers and 1.7 ns from the north tap to its registers::

    clock_north/X                    0.714
    clkbuf_regs_1_/X                 0.820
    ... 14 sg13g2_buf_16 at 0.10 to 0.13 ns each ...
    clkbuf_leaf_91_clock_north_net/X 2.289

With a buffer every 300 um that tree takes 1.0 ns, and fed beside it from
the tap, the classes' own trees and gates make up the depth of the gated
branches. In the runs between ``48c43ab`` and ``9e37416``, before the
classes were trimmed, every class lay within 0.05 ns of its strip's ungated
registers except one of two peak lanes, 0.2 ns early.

Faults met on the way
---------------------

- The builder clones the driver of a net whose loads lie far apart. A clone
  of a gate class's buffer stayed on the root's net, which then drove a
  branch into the north-west corner and put 0.16 ns between the slices'
  pins. The buffers placed by hand are fixed while the builder runs.
- The builder's own repair of long clock wires put a repeater on the root's
  net, 0.18 ns between the pins. These repeaters are taken out of the
  port's, the root's and the feeds' nets, and the repairs are kept off them
  (``dont_touch``) until the stage writes its database; global routing
  places antenna cells on the feeds.
- A leaf of the south strip's builder tree (99 registers) drove registers
  1,050 um apart, 0.4 ns after the strip's others: the builder does not
  cluster a tree of 200 sinks or fewer.
- With a buffer every 300 um, each peak lane's gated tree (122 registers)
  lost its inner buffers, and its root drove 32 leaves against the fanout
  limit of 8. Such nets are split into leaf-sized groups.
- Taking the placement's reset buffers out with ``odb::dbInst_destroy`` and
  then their nets, while the next buffers' inputs were still connected, left
  the timer with a pin of a net that was gone: ``repair_design`` stopped on
  signal 11 in ``dbNetwork::findFlatDbNet``. Every buffer taken out now has
  all its pins disconnected first.
- A segment drawn out to 600 um a stage, or a net that ran both up the
  channel and along the strip, came out 0.3 ns slower on the global routes
  than on the placement's estimate. The stages are now 200 um apart, and
  past a channel the first stage stands at its head.

Results at the clock-tree stage
-------------------------------

The figures of ``9e37416`` come from ``make build/hst_top/cts.odb`` and its
``cts.rpt``, on the slice views of ``8ac1cf8`` and placement parasitics. The
figures of ``8ac1cf8`` come from that commit's layout of the top, read in
the same way. The slice was not rebuilt.

=====================================  ===================  ===================
Clock-tree stage                       ``8ac1cf8``          ``9e37416``
=====================================  ===================  ===================
Delay stages                           404                  12
Clock buffers                          1,113                898
Cells                                  25,043               23,606
Hold buffers                           904                  153
Own registers, slow (ns)               2.338 to 2.615       2.103 to 2.272
Own register spread, slow (ns)         0.277                0.169
Own register spread, fast (ns)         0.183                0.146
Slice clock pins, slow (ns)            0.954 to 1.009       0.798 to 0.802
Slice pin spread, slow / fast (ps)     55 / 26              4 / 2
Setup, slow (ns)                       -0.026               -0.043
Hold, fast (ns)                        0.093                0.097
=====================================  ===================  ===================

The 12 stages are three on the north segment and nine on the south one,
none on the feeds. The strips' ungated registers lie at 2.141 ns (north)
and 2.150 ns (south) against a target of 2.160 ns, and every gate class
within 0.032 ns of its strip::

    target slow  2.160 ns: slice pins plus 1.360 ns, the middle of the view's 1.076 to 1.644 ns
    stages 12 in delay segments (north 3, south 9, feed 0) of sg13g2_buf_8
    feeds  slow  slice clock pins 0.798 to 0.802 ns, spread 0.004 ns

The worst setup path runs inside the fit unit, 6.5 ns of logic from
``u_fit.order[2]`` to ``u_fit.u_divider.divisor[27]``, and it is the same
path that the record "Top placement: the fit unit's lane selects"
describes. Its launching leaf (``clkbuf_leaf_151_clock_north_net``, 0.29 ns)
comes 0.17 ns after its capturing leaf once reconvergence is credited.

Results at global routing
-------------------------

``make build/hst_top/global_route.odb`` at ``9e37416`` stopped with
``GRT-0229`` in the antenna repair that follows the first incremental
repair, the fault that is under investigation separately. The figures of
``9e37416`` below therefore come from a global route of its ``cts.odb``
with the stage's settings but without timing repair, incremental routing
or antenna repair, and its parasitics. At ``48c43ab`` the stage completed
(overflow 0, setup -0.886 ns before repair and -0.330 ns after, hold
0.101 ns). The figures of ``8ac1cf8`` come from that commit's global-route
stage, after its repair.

=====================================  ===================  ===================
Global routing                         ``8ac1cf8``          ``9e37416``
=====================================  ===================  ===================
Own registers, slow (ns)               2.419 to 2.766       2.226 to 2.561
Own register spread, slow (ns)         0.347                0.336
Own register spread, fast (ns)         0.236                0.287
Slice clock pins, slow (ns)            0.994 to 1.080       0.822 to 0.826
Slice pin spread, slow / fast (ps)     86 / 51              4 / 3
Clock nets above the leaves            955                  334
Of them under 20 um of route           176                  43
Clock wire above leaves, Metal2 (um)   230                  202
Clock wire above leaves, Metal3 (um)   2,477                1,476
Clock wire above leaves, Metal4 (um)   39,470               31,550
Clock wire above leaves, Metal5 (um)   67,212               52,697
Share on Metal4 and Metal5             97.5 %               98.0 %
Overflow                               0                    0
Setup before repair, slow (ns)         -0.933               -0.792
Hold, fast (ns)                        0.100 (repaired)     0.025 (unrepaired)
=====================================  ===================  ===================

Note that the global routes of ``8ac1cf8`` put 97.5 % of that clock wire
on Metal4 and Metal5 while the rule check of its detailed routes read
91.6 %, so the short nets lose much more of their wire to Metal2 and Metal3
in detailed routing than the global routes show. The new tree has a third
as many nets above the leaves and a quarter as many short ones, but its
share after detailed routing has not been measured.

The insertion of the top's registers stays near 2.6 ns at slow, well
within 5.1 ns. The slices' sinks lie between their pins plus 1.076 ns and
plus 1.644 ns, from 1.898 to 2.466 ns on the global routes, so with the top's
2.226 to 2.561 ns the spread over both levels comes to about 0.66 ns by the
views. This is an estimate and not flat timing, which was not run. The same
estimate for ``8ac1cf8`` gives 0.70 ns where flat timing of its finished
layout read 0.756 ns.

The core reset
--------------

Each mode was timed with its own constraints (``constraints/hst_top_func.sdc``,
``hst_top_shift.sdc`` and ``hst_top_capture.sdc``). The slacks below are in
ns, on placement parasitics at the clock-tree stage and on the global
routes of ``9e37416`` as above.

==========  ========  ======  ============  =============  ==============
Check       Mode      Corner  ``8ac1cf8``   ``9e37416``    ``9e37416``
                              clock tree    clock tree     global route
==========  ========  ======  ============  =============  ==============
Recovery    func      slow    2.004         3.878          4.435 or more
Recovery    func      fast                  5.490
Recovery    shift     slow                  26.7
Recovery    capture   slow                  28.2
Removal     func      slow                  1.428
Removal     test      slow                  1.089
Removal     func      fast    0.316         0.544          0.462 or more
Removal     shift     fast    0.234         0.465
Removal     capture   fast    0.234         0.465
==========  ========  ======  ============  =============  ==============

On the global routes the worst recovery and the worst removal over all
three modes are 4.435 ns at slow and 0.462 ns at fast.

What was not run, and open points
---------------------------------

Detailed routing, the finished layout, extraction, flat timing over both
levels, the rule check and sign-off were not run on ``9e37416``. The
following points remain:

- The global-route stage stops on ``GRT-0229`` at ``9e37416`` but not at
  ``48c43ab``. The stage was not changed, so the fault follows the layout
  rather than a setting of this stage.
- On the global routes the north strip's ungated registers come 0.17 ns
  later than on the placement's estimate, the south strip's 0.10 ns, since
  the trunk's long wire is estimated low. The segments are sized on the
  estimate, so the top's registers lie up to 0.1 ns past their target. A
  correction taken from a global route inside the stage swung by 0.4 ns
  between runs and was not kept.
- The builder drives the leaves of the ``u_tdc_capture`` registers (north,
  near the east end) from a branch 800 um away. They come 0.13 ns late at
  the clock-tree stage and set the top's latest register on the global
  routes (2.561 ns). Moving every builder buffer to the centre of its loads
  made the whole north strip 0.4 ns later and was not kept.
- At fast the top's spread on the global routes (0.287 ns) is wider than
  before (0.236 ns). The strips are balanced at slow only. At the
  clock-tree stage the south strip's registers already lie 0.05 ns ahead of
  the north strip's at fast (means 0.868 and 0.919 ns), since its nine
  stages scale differently from the north strip's deeper tree.
- The spread over both levels estimated from the views (0.66 ns) is over
  the limit of 0.6 ns. The slice's own spread is to be narrowed, which will
  narrow the slices' part of it, but the top's own spread on the global
  routes must come down as well.
- The worst setup path at the clock-tree stage (-0.043 ns) lies in the fit
  unit. Its clock skew comes from a heavily loaded leaf of the north tree.
- A strip of 200 registers or fewer gets its own balanced tree because the
  builder does not cluster smaller trees. That threshold is the builder's
  and not a setting, so it must be checked again with a new version of the
  tool.
- The settings ``clock_buffer_distance`` and ``macro_clock_buffer`` are no
  longer read by the clock-tree stage. They were left in the top's
  configuration for its owner to remove.
- The tree of ``pclk`` was not changed.
