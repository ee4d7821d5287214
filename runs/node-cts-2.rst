node-cts-2: top clock tree on the committed flow
================================================

``make cts-node`` ran ``flow/node/cts.tcl`` of ``b929584`` on the placed top
of trial-3 (RTL ``08656ec``), with the panel views of panel-route-1. SS and
FF are loaded together, with the derates and uncertainty of the
constraints and placement parasitics. Nothing was routed.

.. code-block:: text

   2035 clock gate copies
   u_panel1: pin 253.5 ps plus 331.2 ps inside, top registers 581.9 ps, 4 delay buffers
   u_panel2/fh_clk: 204.8 ps, latest 212.7 ps, 3 delay buffers
   mean register latency after 17 delay buffers: core_clk 581.9 ps, cfg_clk 572.2 ps
       final |       4 |     882 |       96 |     13 |    74 |    +0.0% | -109.739 |   -43289.9 |   -44658.8 |    744 | u_ep_core/slot_next_row\[13\]\[1\]$_SDFFCE_PN0P_/D
   [INFO RSZ-0046] Found 11278 endpoints with hold violations.
       final |       0 |   11891 |            0 |    +1.1% | -154.938 | -44608.090 | u_panel0/smp_tdata[23]
   ss setup WNS -110.6 ps, TNS -45433.2 ps, hold WNS -154.8 ps, TNS -44530.8 ps
   ff setup WNS 130.2 ps, TNS 0.0 ps, hold WNS -147.8 ps, TNS -42692.5 ps

.. list-table::
   :header-rows: 1

   * - clock
     - latency at SS (ps)
     - skew (ps)
   * - ``core_clk``
     - 310 to 756
     - 446 (setup skew 421)
   * - ``cfg_clk``
     - 326 to 623
     - 297 (setup skew 57)
   * - ``fh_clk``, at the panel pins
     - 110 to 139
     - 29

Setup misses by 110.6 ps at SS on the same combiner-to-EP-core control
paths as trial-3. Hold repair added 11,891 buffers (1.1% of the area) and
still leaves -154.8 ps, at the sample inputs of the panels (``smpP_tdata``
from the port to the panel pin, where the panel's own ``fh_clk`` tree
comes on top of the top's chain) and on scan shift paths.

The ``core_clk`` spread is far wider than the trials on the older placement
suggested. Its latest registers are the copied clock gates' flops
(``g_admit_word``, ``g_slot``), 170 ps after the mean, and its earliest are
ungated flops of the solve lanes at 310 ps. The tree builder's own balance,
without the gates' insertion delay, is not enough at this size, and the
next pass must balance the gated leaves against the ungated ones (for
example with delay on the ungated leaves, or the gate copies fed from one
level higher) before hold repair.

What was not done: global and detailed routing, extraction and the top's
sign-off. The picture ``node-cts-2/epd_node_cts.png`` shows the placement
after the tree and repair.
