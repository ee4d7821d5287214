Runs
====

One row a run that decided something. Figures are copied from the run's own
reports under ``build/`` and the lines quoted in each record. Timing is at
the SS corner with 5% OCV and the clock uncertainty, before the clock tree
(ideal clocks), unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-1
     - ``epd_panel``
     - placement
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - see record
     - :doc:`trial-1`
