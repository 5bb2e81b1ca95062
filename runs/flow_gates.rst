Flow gates: unconnected supplies after placement repair
=======================================================

The flow was given three gates that stop a stage: constraints that match
nothing or leave an endpoint untimed (``check_setup`` on the stage's own
SDC), supply pins without a net, and macros that are unfixed, off the core,
off the site grid or overlapping. They run at global placement and again
after placement repair. ``make flow-gate-check`` plants one fault of each
kind in the placed slice and fails unless every gate stops on it.

The first run of the supply gate on the placed slice stopped on real faults.
The buffers that ``repair_design`` and ``repair_timing`` insert have no
supply connections until ``global_connect`` runs again, and the placement
stage never ran it::

    unconnected supply place3966/VDD
    unconnected supply place3966/VSS
    Error: supplies: 1866 supply pins without a net

The placement stage now runs ``global_connect`` after legalization and
checks the supplies before it writes the database.

The constraint gate then stopped the top at global placement::

    [WARNING STA-0440] set_input_delay not allowed on output port 'tdc_gate'.

The input delays of the TDC interface were set on ``tdc_*``, which also
matches the output ``tdc_gate``. All three top-level SDCs now name the TDC
inputs ``tdc_valid*``, ``tdc_zone*`` and ``tdc_bin*``.

Before scan stitching, the scan inputs of the flops are tied, so global
placement excuses untimed endpoints on ``*/SCD`` pins (1,448 in the slice,
3,834 in the top). From the placement stage on no endpoint is excused.
