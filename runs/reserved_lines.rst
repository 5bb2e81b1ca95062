Reserved chip lines
===================

``make lines-check`` first ran on the layouts built from ``9fb7151``, with
a build folder that linked to the two level folders and took every output
in ``lines/``. Both checks passed at both levels, and each planted fault was
caught. The whole run took 2 min 11 s at four threads. The same check then
ran inside the clean-checkout ``make signoff`` of release 1.3 (``56364ef``),
whose layouts are the same bytes, with the same figures
(``runs/signoff_56364ef.rst``).

Layouts
-------

``scripts/gds_lines.py`` copies the level's GDS with its Metal5 layers only,
draws a 0.20 um line on 67/0 at every 1.68 um from the outline's lower edge
across its whole width, and runs the kit's ``run_drc.py`` with the metal
table (rules M5.a, M5.b, M5.e, M5.f, M5.g and M5.i, values read from the
kit). A real shape that touches or crosses a line merges with it, and no
spacing rule sees that, so such contacts are counted before the rule run.
The top's GDS contains the four slices, so its run covers them as placed::

    outline           (0,0;3695.52,1490.58) um
    Metal5 67/0          56900 shapes (drawing)
    lines             888, 0.2 um wide every 1.68 um from y 0.00
    contacts          0 Metal5 shapes touching or crossing a line
    rule run time     33 s, exit 0
    rules run         M5.a, M5.b, M5.e, M5.f, M5.g, M5.i
    rule markers      0
    PASS no Metal5 rule violation with every chip line drawn

Two faults were planted in the slice. A 0.5 um wide bar 2 um long, 0.225 um
above line 348, is caught by M5.e alone. A 0.5 um box abutting the same line
passes the rule run but is caught as a contact::

    VIOLATION M5.e (298.636,584.74;300.804,584.965) um, nearest line 348
    FAIL 1 Metal5 rule violations: M5.e 1
    CONTACT (298.72,584.74;299.22,585.24) um at line 348
    FAIL 1 Metal5 shapes touch or cross a chip line

Abstracts
---------

``scripts/abstract_lines.py`` reads the kit's LEFs and the level's abstract
in OpenROAD, places the macro FIRM at (6.72, 6.72) um in a block four line
pitches larger on each side, draws every line as a routed 0.20 um Metal5
wire across the block, and counts the markers of the router's own check
(``drt::check_drc``).

The kit's technology LEF does not state ``USEMINSPACING OBS``, so it is on,
and the router then reads every obstruction at the layer's width (0.20 um).
``DESIGNRULEWIDTH`` changes nothing in that reading: the cover as it was,
without it, gave 0 markers at both levels. Each abstract is therefore also
checked with ``USEMINSPACING OBS OFF``, where the router reads obstructions
at their drawn width unless they carry ``DESIGNRULEWIDTH``. There the cover
passes and the cover without ``DESIGNRULEWIDTH`` fails on every strip edge
that faces a line. That difference shows that the router honours
``DESIGNRULEWIDTH`` on obstructions when it reads drawn widths.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Strips
     - Lines
     - Kit reading
     - Drawn widths
     - Drawn, without ``DESIGNRULEWIDTH``
   * - ``hst_slice``
     - 696
     - 697
     - 0
     - 0
     - 1392 Metal Spacing
   * - ``hst_top``
     - 888
     - 888
     - 0
     - 0
     - 1774 Metal Spacing

::

    VIOLATION Metal Spacing on Metal5 (6.7200, 8.0900) - (3702.2400, 8.3000) um, nearest line 1, inst:u_hst_top net:line_1
    FAIL 1774 router violations: 1774 Metal Spacing on Metal5

The figure of 0 for the top's cover without ``DESIGNRULEWIDTH`` under the
kit's reading was measured by hand and is not part of the make rule.

Not checked
-----------

The Metal5 rules outside the metal table were not run: Via4 enclosure
(M5.c, M5.c1) and area (M5.d) from the kit's larger deck, and density. A line
touches no via and no real shape, so the first three cannot change, but the
lines add to the Metal5 density that the chip must meet. The rules read
Metal5 drawing (67/0) only. Pin shapes (67/2) are counted but not checked on
their own, since the flow's layer map writes every pin on the drawing layer
too, and shapes on any other Metal5 purpose stop the check. Neither level
has Metal5 shapes other than drawing (no pins and no fill). The abstract check draws
the lines as wires and does not route them, so it does not show how the
chip's router would reach or connect them.
