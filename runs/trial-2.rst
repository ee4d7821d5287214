trial-2: top placement at 850 MHz
==================================

The top was placed from its floorplan by ``make place-node`` on the RTL of
``f88ddff`` and the flow of ``8868ed9``. Timing is at SS with 5% OCV and the
clock uncertainty, with ideal clocks and placement parasitics. The panels
stand in as their abstract and SS timing model written from the placed
panel of trial-1.

First attempt
-------------

The first placement stage stopped after repair, because the buffers that
repair had added had no supply connection:

.. code-block:: text

   unconnected supply pin u_ep_core/u_update/g_mult\[1\].u_mult_cd/place9973/VDD
   Error: place.tcl, 19 14098 supply pins are not on a supply net

Its repair log had also ended far from closure, with every failing path
reported against the same endpoint:

.. code-block:: text

       final |      71 |     287 |       74 |     66 |     0 |    +0.0% | -364.166 |   -31655.5 |   -16232.8 |    521 | u_panel0/scan_en

In the flow's own mode ``scan_en`` is left free so that the shift paths get
hold repair, and it was timed as a ``core_clk`` input with a full period.
Its net reaches every scan flop and all four panels, so the placer and the
repair spent their effort on a buffer tree that only changes between shift
and capture in test.

Fix
---

``global_connect`` now runs ahead of the supply check in the placement
stage. In the flow's mode ``scan_en`` keeps its input delay of 0 for hold and
gets ``set_max_delay 5000`` (half the 100 MHz shift period) for setup. The
sign-off modes are unchanged, because ``func`` holds ``scan_en`` at 0 and
``shift`` holds it at 1.

Result
------

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -150.169 |   -31476.1 |   -25715.0 |    333 | u_ep_core/g_lane\[0\].u_lane/written\[0\]\[24\]$_DFFE_PP_/D
    final |       4 |      65 |        6 |      1 |     8 |    +0.0% |    0.072 |   -28380.0 |        0.0 |      0 | u_ep_core/u_output/order\[14\]\[2\]$_DFFE_PP_/D
   worst slack max 0.1
   tns max 0.0
   worst slack min 6.4
   cells 83963 (no taps or macros), area 12740.5 um2, 29.4% of 43399.3 um2 of rows

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - after the fix
   * - setup WNS at SS
     - -364.2 ps after repair
     - +0.1 ps
   * - setup TNS
     - -16,232.8 ps
     - 0
   * - hold WNS, ideal clocks
     - not reached
     - +6.4 ps
   * - own cells
     - 84,324
     - 83,963
   * - SLVT
     - not reached
     - 24.7%

The worst path left is a control path of the EP core's output unit, from the
sequencer's state through a broadcast to ``u_output/order``, at 1,111 ps of
the 1,141 ps available. The picture ``trial-2/epd_node_place.png`` shows the
four panels along the north edge, the cells in the south strip and the
channels, and the empty keep-out at the south-east corner.

What was not checked
--------------------

No clock tree was built and nothing was routed. The panels' timing model
comes from a placed panel with ideal clocks, so the boundary paths carry no
real panel latency. The top's own logic is 83,963 cells, above the size
limit (see the pending list).
