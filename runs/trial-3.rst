trial-3: top placement on the routed panel's views
===================================================

The top was synthesized again after the reset values of ``node_cfg`` were
brought to the interface chapter (R24, RTL of ``08656ec``), and placed by
``make place-node`` with the flow of ``8868ed9`` and the panel views written
from the routed panel of panel-route-1. Timing is at SS with 5% OCV and the
clock uncertainty, with ideal clocks and placement parasitics.

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -452.319 |   -38236.4 |  -206721.4 |    600 | u_ep_core/g_lane\[0\].u_lane/written\[0\]\[30\]$_DFFE_PP_/D
    final |      10 |     339 |       15 |      0 |     9 |    +0.0% |  -80.373 |   -28594.2 |   -29660.7 |    499 | u_ep_core/slot_next_row\[0\]\[2\]$_SDFFCE_PN0P_/D
   worst slack max -81.3
   tns max -30130.0
   worst slack min 10.0
   cells 83992 (no taps or macros), area 12744.1 um2, 29.4% of 43399.3 um2 of rows

.. list-table::
   :header-rows: 1

   * - figure
     - trial-2
     - trial-3
   * - synthesized own cells
     - 86,166
     - 82,914
   * - setup WNS at SS
     - +0.1 ps
     - -81.3 ps
   * - setup TNS
     - 0
     - -30,130 ps (499 endpoints)
   * - hold WNS, ideal clocks
     - +6.4 ps
     - +10.0 ps
   * - SLVT
     - 24.7%
     - 24.9%

The worst path runs from the combiner's MF read pointer (``u_combiner/mf_rp``)
through the combiner's word-ready logic into the EP core's admission
decision and on to ``u_ep_core/slot_next_row``, 29 cells in one cycle, with
one cell at 179 ps behind a long wire. It is a control path between two
units with no register at their boundary, so the fix belongs in the RTL (a
register on the MF word-ready signal into the EP core), not in the flow.
A register slice (``epd_skid_buffer``, 44 bits) between the combiner's MF
queue and the EP core was tried on the RTL and run on the bench. Every run
passed but ``reset_cfg`` (and ``reset_slot_end``, which fails without it):

.. code-block:: text

   fail run/test=reset_cfg: BENCH FAIL 1 errors, after: ERROR 24309.684 ns reset_cfg: watchdog: no stream handshake for 12000 core cycles (soft slot 0 symbol 66)

A beat held in the slice when the slot is aborted reaches the EP core after
the combiner has cleared its queue. The slice needs a flush on the abort and
its place in the combiner's word accounting, so the change was not kept.

The placement is outside the 60 ps that the trial netlist aims for. The
clock tree stage was started on it (node-cts-1 describes the stage).
