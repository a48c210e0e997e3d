====
Runs
====

Each row is one flow run of ``coquina_bse`` on the seven-metal platform, at
the slow corner (SS, 0.63 V, 100 C, 5% OCV and 10% on the macros) unless a
column says otherwise. Slack is from the flow's own reports with estimated
parasitics up to detailed placement and extracted ones after routing. The
records below give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Record
   * - 1
     - ``FWD_DEPTH`` 3
     - detailed placement
     - -212.4
     - -1,875
     - not timed
     - not run
     - not run
     - 8,980 (25,994 with macros)
     - `Run 1 <run01_first_placement.rst>`_
   * - 2
     - ``FWD_DEPTH`` 2, counter events registered
     - detailed placement, global route trial
     - 0.0
     - 0
     - not timed
     - 0
     - not run
     - see run 3
     - `Run 2 <run02_window_and_counters.rst>`_
