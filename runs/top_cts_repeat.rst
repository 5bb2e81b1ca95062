Repeatability of the top's clock-tree stage
===========================================

Finding
-------

Two runs of the top's clock-tree stage (``flow/cts_top.tcl``, 8 threads)
from the same placement wrote different databases: at ``86119be`` the
clean-checkout run and the run of record differed by 8 ps of setup after
routing (``runs/signoff_86119be.rst``), and at ``861f8b0`` the stage's
input ``place.odb`` was byte-identical in the main build and in the
clean-checkout build (md5 ``41a592a0``) while ``cts.odb`` was not
(``63482f1d`` and ``57a18baa``).

A dump of both databases in id order (every instance with its master,
location, orientation and status; every net with its type, rule and
pins) shows the cause. The instances are the same, with the same ids and
places; the nets have the same names and pins, but 581 of 24,448 nets
carry other ids, for example id 2365 is ``reset_north_0_274_net`` in one
and ``reset_north_0_275_net`` in the other. A net created by the stage
takes the id of a net destroyed before it, and ``remove_buffers`` destroyed
the output nets of the buffers it took out in the order of
``lsort -unique`` over their handles. A handle's text holds the object's
memory address, which differs from run to run, so the order of
destruction, and with it the ids of the nets built later (the reset tree,
the delay segments), changed between runs. The later stages take the nets
in id order, so the routes, and the timing, came out different.

Fix
---

``remove_buffers`` now takes each net once in the order of the buffers it
was given (a dictionary keyed by the handle keeps the first occurrence),
with no sort by handle. No other script of the flow sorts handles: the
other ``lsort -unique`` calls sort names.

Result
------

With the fix, the stage was run twice from the same ``place.odb`` (4 min
48 s and 5 min 22 s): both ``cts.odb`` files are byte-identical (md5
``cbe28c75``), and so are their id-order dumps.

The whole top was then built twice from the clock-tree stage with the fix
(``make top-backend``, 8 threads, two build folders, the second while other
runs shared the cores): ``cts.odb``, ``global_route.odb``, ``route.odb``,
``final.odb`` and ``final.def`` are byte-identical in both builds (final
md5 ``ac03fa2a``). ``final.gds`` and the SPEF files differ only in the
write times in their headers.

That top (the layout of ``9e1072d``) routes with 0 markers, setup
+0.349 ns and hold +0.067 ns at the flow's finish, largest clock-pin slew
149 ps at slow. Flat timing with the slice of record, by the one-session
script then in use: spread 0.569 ns at slow (2.184 to 2.753 ns) and
0.304 ns at fast, setup +0.343 ns, hold +0.062 ns, PASS. Sign-off of it
in the trial worktree, whose folder has no lock to compare:
``SIGNOFF PASS hst_top: 29 passed; not applicable: lock, frozen, rebuilt,
faults, record``.
