Surviving mutants and the bench's reach
=======================================

Sign-off's mutant groups pass at both levels: at least 26 of 30 mutants over
all modules and 14 of 20 more in control logic are caught at each level. The
survivors below are those of the runs at ``16791fe``, each level with the
default draw and with ``--seed 2``. No test at the level's pins can reach
any of them.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level and draw
     - Mutant
     - Why no test at the pins sees it
   * - top, default
     - ``count < READ_WORDS`` stuck at 1 in the readout of ``u_slice2``
     - The readout reads and clears the first five words of zone 0 again
       after ``st_busy`` falls. Those words were cleared earlier in the same
       readout and the filter masks them, and the top sends no hit before
       the frame's last result is in the buffer, long after these clears.
   * - top, ``--seed 2``
     - ``copy_gains`` without its reset
     - Every readout start loads it before a fit reads it.
   * - top, ``--seed 2``
     - ``sample_read`` (``u_slice2``, bank 1) and ``update_clear``
       (``u_slice0``, bank 0) without their resets
     - A reset with the clock running clears them at its first edge. After
       a reset with the clocks stopped they add one SRAM write, which the
       post-reset clear overwrites.
   * - top, ``--seed 2``
     - the peak lane's ``odd`` loading while ``ro_valid`` is low
     - The slice holds ``ro_data1`` then, and the lane reads ``odd`` only
       with a valid pair.
   * - slice, default
     - ``request_clear`` (bank 3) without its reset
     - It adds one clear of word 0 at the release, which the post-reset
       clear writes anyway.
   * - slice, ``--seed 2``
     - bit 2 of the clear address inverted
     - The 256 words are cleared in another order.
   * - slice, ``--seed 2``
     - ``hit_valid`` without its reset
     - Its stale hit after a reset with the clocks stopped meets the
       post-reset clear, which takes the SRAM access over it. The
       ``capture_reset`` run makes exactly that case, and the bank's
       assertion catches it in an RTL run, but the mutant flow reads the RTL
       without its assertions.

Earlier draws left survivors that no short run reaches: flops listed as
never reset that are clocked to zero during reset anyway, a readout running
past its 1,024 reads, idle SRAM reads, one divider step inverted, and
clock-gate and filter timing that the pins do not show.

Tap writes in the ``config`` run
--------------------------------

The ``config`` run rewrites a tap word 12 to 1 cycles ahead of 24 readout
starts and accepts the old or the new word, whole, in each frame, because
the pins do not show the core cycle of a write. It catches a tap whose byte
loads half a cycle early (each tap's gate clock inverted in turn on a copy
of the RTL, and ``g_tap[5]`` in the top's ``--seed 2`` draw) only because one
write of the sweep lands in the readout-start cycle. Which write does depends
on the ``pclk`` phase of each frame, so a change of the run's frame timing
can move it out of the sweep.

Random starts
-------------

Every bench run of both sign-offs passes from Verilator random starts 1 to 8
(``make bench-seeds-check``, 120 runs at ``16791fe``). The bench judges a
port only from the first clock edge with its reset asserted, and
``apb_prdata`` only once an access has ended. The runner builds the benches
with the project's own clock-gate model and the kit's SRAM models, not with
sign-off's models. Sign-off's gate-level runs from random starts were not
repeated on this bench.

What the bench does not check
-----------------------------

- The ``LATE_COUNT`` clear is checked only within a range.
- A sticky ``STATUS`` bit set and cleared in one cycle is not timed.
- ``CTRL.ONCE`` is never written twice before a frame starts, or in the
  cycle a frame starts.
- The top bits of the ``HITS`` counters are not reached.
- ``scan_out`` is not checked (the scan shift check covers the chains).
- The forwarding clear at readout start has no effect at the pins that a
  short run can show.
- Either outcome is accepted for hits in the first 6 cycles after a core
  reset ends.
