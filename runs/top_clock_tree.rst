Top: first clock tree on the routed slice's views
=================================================

The top was taken from synthesis to its clock tree with the stage scripts of
``3cad570``, on the timing views of the routed slice. Its placement met
timing with ideal clocks (slack +0.024 ns). The clock tree did not::

    setup  slow  worst slack  -1.634 ns, TNS  -46.763 ns
    hold   fast  worst slack  -0.093 ns, TNS   -0.625 ns
    clock  slow  clk_core registers and macros  insertion 0.994 to 4.120 ns, spread 3.126 ns over 3765
    macro  u_slice0 2.084 ns ahead of the flops at slow, target 1.74

The tree builder split the clock into a tree for its "macros" and one for
the registers::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 98 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1427 sinks.

The 98 sinks on the first tree are the top's clock gates (the 16 result
buffer words, the register file's bytes and its read port), which drive
most of the top's 3,854 flops. Each gate then got a tree of its own below
it, and the builder balanced neither against the registers on the second
tree, so the top's flops spread over 3.1 ns. The slices were hung 2.1 to 2.3
ns ahead of the mean of the top's flops, against a target of 1.74 ns, the
midpoint of their internal insertion delay.

The fix is still open. The clock gates need to be clustered and balanced
with the registers, either by building the tree of each gated branch first
and treating the gate as a sink of known delay, or by a trunk of the
project's own to the gates.

The first global route of the top ended after 51 minutes with overflow on
every layer, and the run was stopped there::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          124251         74322           59.82%             1 /  3 / 1767
    Metal3          211810        129335           61.06%             6 /  1 / 3204
    Metal4          300814        109132           36.28%             2 /  4 / 2582
    Metal5          198885         83572           42.02%             7 /  1 / 4344
    TopMetal1        70384         21661           30.78%             1 /  4 / 5837
    TopMetal2        71854         20931           29.13%             3 /  1 / 3613
    Total           977998        438953           44.88%            20 / 14 / 21347
    [INFO GRT-0018] Total wirelength: 4247596 um

The average usage is under half, so the overflow sits in hot spots: the
north strip above the slices' pin groups, where 126 pins a slice arrive in
120 um of edge, and the 30 um channels, with the 570 antenna cells placed
beside the slices' pins. The congestion map was not read before the run was
stopped, so these are the first places to look, not a finding. The tree's
3.1 ns spread also left repair at global route with a 1.6 ns setup miss to
mend before detailed routing could start.
