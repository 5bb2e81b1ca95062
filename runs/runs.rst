Runs
====

Each row is one run of the flow. Timing is at the slow corner with ideal
clocks up to placement. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - TAPS trial
     - before ``b069a6e``
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 233,424 at ``TAPS`` = 7
     - ``taps_trial.rst``
   * - top, first placement
     - before ``85c9011``
     - top
     - placement
     - -0.568
     - 
     - not run
     - not run
     - not run
     - 
     - ``top_reset_tree.rst``
   * - slice placement
     - ``bf6776c``
     - slice
     - placement
     - 0.000 (slack +0.417)
     - 0.000
     - not run
     - not run
     - not run
     - 266,867
     - ``flow_gates.rst``
   * - top placement
     - ``bf6776c``
     - top
     - placement
     - -0.013
     - -0.085
     - not run
     - not run
     - not run
     - 402,730
     - ``flow_gates.rst``
   * - top placement, APB fix
     - ``7d100e9``
     - top
     - placement
     - -0.048
     - -1.185
     - not run
     - not run
     - not run
     - 401,227
     - ``top_fit_path.rst``
   * - top placement, fit register
     - ``7ad9a86``
     - top
     - placement
     - -0.050
     - -0.148
     - not run
     - not run
     - not run
     - 402,630
     - ``top_fit_path.rst``
