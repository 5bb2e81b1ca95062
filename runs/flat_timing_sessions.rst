Flat timing, one session a mode and corner
==========================================

Cause
-----

In the clean-checkout run of ``861f8b0`` (``runs/signoff_d9ce681.rst``)
``scripts/flat_timing.tcl`` stopped in its sixth load, capture at fast::

    Error: hst_top_capture.sdc, 36 tdc_bin[16] already has an input delay
    with a reference pin, which OpenSTA can't replace or unset: leave the
    port out of the earlier set_input_delay

The script loaded the flat design six times in one session, with
``sta::clear_sta`` between loads. The sign-off command's SDC helper, which
the constraints source for their port budgets, records each input delay
set with a reference pin by the pin's handle and keeps that record over
``sta::clear_sta``; a pin of a later load that takes the address of a pin
of an earlier one then reads as already constrained. Whether that happens
depends on memory addresses, so the same script had passed on other
layouts.

Fix
---

The script now runs each mode and corner in an ``sta`` session of its own
and merges their part reports; a part without its closing ``END`` line is
a failure. Seen to fail on a bad input: with ``BUILD=/nonexistent`` each
of the six sessions stops on a missing file and the check ends with six
lines "FAIL the session of func at slow ended without its result" and so
on, exit status 1.

Runs
----

- Layouts of the clean-checkout run of ``861f8b0`` (its build folder, by
  hand): PASS, spread 0.569 ns at slow (2.184 to 2.753 ns) and 0.303 ns at
  fast, setup +0.343 ns (func) and +0.909 ns (shift, capture), hold
  +0.062 ns at fast. With the sign-off runs of that clean checkout, every
  own check of that one run passes on its layouts, but not within the one
  ``make signoff`` command.
- Layouts of ``9e1072d`` (``make flat-timing``, 12 min 17 s with the
  planted-fault run): PASS, spread 0.569 ns at slow and 0.304 ns at fast,
  setup +0.343 ns (func) and +0.924 ns (shift, capture), hold +0.062 ns at
  fast; the planted 5 pF clock load reads 1.757 ns and is caught.
