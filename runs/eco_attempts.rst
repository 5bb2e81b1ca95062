ECO stage on the routed slice
=============================

``flow/eco.tcl`` is the ECO on a routed database. It times the level on its
own extraction, sizes drivers in place and adds hold buffers with every
other cell locked, drops the wires of the nets on a new, moved or resized
cell and of the nets that the router's markers name, and routes them again.
It keeps the result only if it leaves no router marker and no worse slack,
and otherwise passes the routed database on unchanged. It was tried on two
routed slices and stayed out of the chain of both levels.

The stage has left the flow, together with ``make slice-eco`` and ``make
top-eco``, and ``flow/eco.tcl`` is no longer in the repository (its last
version is in release 1.4's commit). It never ran on a database of record.
An ECO on a routed level now follows the procedure of release 1.4's
near-field blanking, under ``eco/``, which reads the route back from DEF
and so avoids the DRT-1010 stop described below (``eco_blanking.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Input
     - As routed
     - Repair
     - Router
   * - Slice of ``8ac1cf8``
     - 302.6 fF pin, 156.9 ps clock pin (sign-off's figures)
     - nothing changed; the 302.6 fF pin was within the estimate's limit
     - stopped at once: ``[ERROR DRT-1010] Unsupported non-orthogonal wire``
       on 15 nets at the SRAM pin edges (y = 44.23, 328.36, 856.93 and
       1141.06 um)
   * - Slice of ``b705cc2``, the SRAM pin nets routed afresh
     - hold -0.002 ns at fast, 9 markers on 3 nets
     - one hold buffer, one fanout buffer
     - stopped: DRT-1010 on the port net ``ro_data1[12]``
   * - Slice of ``b705cc2``, the SRAM pin and port nets routed afresh
       (1,372 nets)
     - as above
     - as above
     - 142,594 violations in the first iteration, 141,899 in the third;
       stopped by hand

The router's first error shows that it cannot read back its own wires at
off-grid pin accesses from a saved database. Routing those nets afresh moved
the fault to the next such net, and with every SRAM and port net dropped the
router met a violation count of the whole level's size, with the incremental
global routes of the dropped nets as its guides. No variant left a clean
level, so none was kept.

What stands instead
-------------------

- The route stage routes the nets of any marker left again in its own
  session, where the router still holds its wires, up to two rounds.
- The global-route stage's final hold repair keeps the routing margin of
  0.1 ns; with 0.05 ns the slice of ``b705cc2`` missed hold by 2 ps at fast
  on an SRAM address pin once extracted.

The same message is a known fault of OpenROAD's router: issue 3385 of
The-OpenROAD-Project/OpenROAD ("Detailled Router complains about 'Non
orthogonal Routes' even though there aren't any") reports it on wires with
vias that were not drawn by the router in the same session, and the fix
proposed for it (pull request 3411) was still open in the thread found.
This was looked up, not reproduced on a smaller case.

Not tried: streaming the routed level out as DEF and running the ECO from
that, which the tool's notes name as a way round a crash on read-back.
