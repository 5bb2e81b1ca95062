Top global route after a netlist change
=======================================

The global-route stage routes the level, repairs slew, capacitance, setup and
hold on the global-route parasitics at the slow and fast corners, repairs
antennas, routes every net again, repairs once more and, at the top, repairs
the antennas of the final routes. Up to ``96cfee9`` each repair ran inside
``global_route -start_incremental`` ... ``-end_incremental``. The top rebuilt
on the peak lane change of ``e30480e`` stopped in its first setup repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (93, 180) usage=65535 limit=3100

With that repair run outside the incremental route (``24fb64d``,
``18bc8d3``), the second repair stopped on::

    [ERROR EST-0104] inconsistent parasitics state

This record gives the cause of both, the change to the stage, and what the
stage does on the current RTL (``ee153f0``: the peak lane change again and a
change in the APB slave).

Runs
----

Two clock-tree databases of the top were used:

- the one the fault was met on, built at ``e30480e`` and kept in the build
  (called *e30480e* below);
- the one that ``make build/hst_top/global_route.odb`` built from synthesis
  on the RTL of ``ee153f0`` (called *ee153f0*). The slice was not rebuilt:
  its synthesis ran again and wrote the same netlist, and its global-route
  stage ran again, because the build's checksum named another version of the
  stage's script, and wrote the same database (same MD5) as before.

The stage ran either through ``make`` or from a saved clock-tree database
outside the repository, with 8 threads on 4 cores. To find the cause, copies
of the stage were cut short after the first or second repair and run with
the resizer's and router's debug output (``set_debug_level RSZ journal 1``,
``RSZ opt_moves 1``, ``GRT incr 2``) and with the repair options named below.

Cause of GRT-0229
-----------------

On the *e30480e* database the fault came back in each of three runs, about
300 s into the stage. The debug output shows it one pass after the resizer
takes back a pass that had removed a buffer::

    [DEBUG RSZ-journal] journal restore starts >>>
    [DEBUG RSZ-journal] Undid 14 up 0 up_match 0 down 1 buffer 0 clone 0 swap 0 vt_swap 1 unbuf
    [DEBUG RSZ-journal] journal restore ends <<<
    ...
    [DEBUG GRT-incr] Dirty nets:
    [DEBUG GRT-incr]  net12059
    [DEBUG GRT-incr]  net13089
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (93, 180) usage=65535 limit=3100

The first repair alone, on the *e30480e* database:

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Inside the flow's incremental route
     - Result after setup and hold repair
   * - as in the stage
     - yes
     - GRT-0229 at (93, 180)
   * - ``-skip_buffer_removal``
     - yes
     - setup -0.438 ns at slow, hold +0.100 ns at fast
   * - ``-skip_buffering``
     - yes
     - GRT-0229 at (115, 191), again after taking back a buffer removal
   * - as in the stage
     - no
     - setup -0.340 ns, hold +0.100 ns; nine passes with a buffer removal
       taken back

On global-route parasitics the resizer keeps the routes current itself: each
repair command opens an incremental route of its own and reroutes every net
it changes. The stage's ``-start_incremental`` opened a second one on the
same router. In OpenROAD's public source each of the two registers its own
database callbacks, so every netlist change reaches the router twice. When a
buffer removal is taken back, a net is created again and the merged net is
split, and the router then released the usage of one edge once too often.
The trace shows the trigger (taking back a buffer removal, inside two
incremental routes); the doubled callbacks are read from the source and were
not traced in the installed build. The GRT-0229 of the tree-stage repeater
trial (``ac7d4a2``, *Top rebuilt on the slice's corrected views*, run 3) came
from the same order of commands; its logs are gone, so it is not confirmed.

The nesting has a second effect. ``global_route -start_incremental`` without
``-allow_congestion`` switches the router's congestion allowance off, and
every reroute the resizer made inside it then ran the router's congestion
loop (up to 30 rounds over every net through an overflowed gcell) whenever
the routes were congested.

Cause of EST-0104
-----------------

Cut-down stages on the *e30480e* database, each repairing outside any
incremental route and then starting a second repair:

.. list-table::
   :header-rows: 1

   * - First repair
     - Then
     - Second repair
   * - slew, capacitance and hold
     - ``pad_cells`` and ``detailed_placement``, a full route, antennas,
       legalization and a full route
     - ``[ERROR EST-0104] inconsistent parasitics state``
   * - slew, capacitance and hold
     - the same, with the first legalization inside
       ``-start_incremental`` ... ``-end_incremental``
     - runs
   * - slew and capacitance
     - a full route, then ``pad_cells`` and ``detailed_placement``
     - runs

A legalization straight after a repair, outside an incremental route, leaves
the nets of the moved cells marked for a parasitics update, and in OpenROAD's
public source ``estimate_parasitics -global_routing`` does not clear those
marks (the placement estimate does); the next repair then refuses to start.
Which difference of the third run keeps it clear (no hold repair, or the
full route between repair and legalization) was not separated. Both trial
changes of ``24fb64d`` and ``18bc8d3`` legalized the first repair straight
after it, outside an incremental route.

Change to the stage
-------------------

At the top, ``repair_design`` and ``repair_timing`` now run outside the
flow's incremental route, and only the legalization after each repair
(``pad_cells``, ``detailed_placement``) runs inside ``-start_incremental`` ...
``-end_incremental`` (``bd9ed3a``). The resizer's own incremental route keeps
the global routes current, and its reroutes keep the congestion allowance of
the last full route. The slice keeps the older order, so that its layout of
record stays the one built: its global-route database came out with the same
MD5 as before with each version of the script.

The stage also counted congestion wrong. It read the router's report file,
and a missing file counted as 0. The router keeps the file name of an earlier
call: on the *ee153f0* database the last report went to a file with a garbled
name in the working folder, with 44 congested gcells in it, and the stage
reported 0. The stage now passes no report file to the router, and counts
and lists the congested gcells itself from the usage and capacity that the
router stores in the database (``d8af81b``, ``630bbac``). The count reads 66
on that database, 0 on the slice's and on the top of ``8ac1cf8``, and fails
on a database with no stored usage. Since reading the usage adds entries to
the database, the count runs after the database is written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - Stage at
     - Result
     - Overflow
     - Setup at slow (before repair)
     - Hold at fast
   * - ``8ac1cf8`` (layout of record)
     - ``e361127``
     - complete
     - 0
     - -0.260 ns (-0.933 ns)
     - +0.100 ns
   * - *e30480e*
     - ``ee153f0``
     - GRT-0229 in the first setup repair
     - 
     - (-0.999 ns)
     - 
   * - *e30480e*
     - ``630bbac``
     - complete, 716 s
     - 0
     - -0.572 ns (-0.999 ns)
     - +0.101 ns
   * - *ee153f0*
     - ``ee153f0``
     - first repair passed; stopped after 68 min in the second
       ``repair_design``
     - congestion warned after both routes
     - (-1.207 ns)
     - 
   * - *ee153f0*
     - ``630bbac``
     - repairs complete; stopped on 66 congested gcells, 2,982 s
     - 66
     - -8.075 ns (-1.207 ns)
     - +0.100 ns

The stage's report on the *e30480e* database at ``630bbac``::

    setup  slow  worst slack  -0.999 ns before repair
    setup  slow  worst slack  -0.572 ns, TNS  -14.020 ns
    hold   slow  worst slack   0.299 ns, TNS    0.000 ns
    setup  fast  worst slack   1.586 ns, TNS    0.000 ns
    hold   fast  worst slack   0.101 ns, TNS    0.000 ns
    overflow          0 congested edges
    antenna nets      0 after repair
    block antennas    587
    cells             25982

Congestion on the current RTL
-----------------------------

The stage's report on the *ee153f0* database at ``630bbac``::

    setup  slow  worst slack  -1.207 ns before repair
    setup  slow  worst slack  -8.075 ns, TNS  -58.397 ns
    hold   slow  worst slack   0.288 ns, TNS    0.000 ns
    setup  fast  worst slack  -2.823 ns, TNS   -2.823 ns
    hold   fast  worst slack   0.100 ns, TNS    0.000 ns
    overflow          66 congested edges
    antenna nets      0 after repair
    block antennas    592
    cells             26190

GRT-0229 did not come back on this RTL, and the repairs now run to the end,
but the routes stay congested, and the stage stops on them. The old order met
the same congestion (the router warned after the first repair and after the
full route) and hid it behind the 68-minute stall. Of the 66 congested
gcells, 18 lie west of the south pin group (x 1,699 to 1,750 um, y below
45 um; Metal3, Metal5 and TopMetal2), 32 in the north strip at x 1,150 to
1,350 um (mostly Metal3), and 16 elsewhere in the north strip, most of them
on Metal4 along its lower edge (y 1,231 um). The -8.075 ns is one net
among them: the port buffer of ``tdc_bin[15]`` drives its capture register
205 um away over a global route of about 9 mm (1.11 pF).

The steps of the stage on this database (``bd9ed3a``, cut-down copies):

.. list-table::
   :header-rows: 1

   * - After
     - Overflow (router's total)
   * - the first route
     - 0; the Metal3 and Metal5 gcells west of the south pins already at
       capacity (17 of 17)
   * - the first repair, legalized inside an incremental route
     - 5 (3 at ``96cfee9``'s order)
   * - the same, the router left to clear it (no ``-allow_congestion``)
     - GRT-0232 after 15 minutes
   * - the full route again, 100 iterations
     - 26

The 46 south pins lie within 43 um at the middle of the south edge. Around
them (x 1,680 to 1,880 um, y up to 60 um) the cells take 49.3% of the rows in
the *ee153f0* clock-tree database against 42.4% in the *e30480e* one, and
the legalizations of the stage (the antenna repair above all) move up to 19
port buffers there by 21 to 40 um. At the north spot, where the readout nets of
peak lane 1 are among the congested ones, the cells take 66.0% of the rows
(x 1,150 to 1,350 um, y 1,200 to 1,500 um) against 64.5% at *e30480e*. Routing alone clears
neither place: the room must come from the placement, and at the south also
from spreading the pins. That is a change to other stages and was not tried.

What was not checked
--------------------

- Detailed routing was not run, so the -0.572 ns of setup on the
  *e30480e* database is a global-route figure only (the layout of record
  went from -0.260 ns there to +0.360 ns on its own extraction).
- The slice still repairs inside the flow's incremental route and can meet
  GRT-0229 at its next rebuild; the top's order is to replace it then.
- The doubled database callbacks are read from OpenROAD's public source, not
  traced in the installed build.
- The stage does not complete on the current RTL (66 congested gcells), so
  the top of ``ee153f0`` is neither routed nor signed off.
- The congested gcells are counted per layer and gcell from the usage that
  the router stores; this was compared with the router's own totals only in
  the cut-down runs above, not for every call.
