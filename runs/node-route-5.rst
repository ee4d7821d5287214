node-route-5: the closure layout, in progress
=============================================

node-route-5 is the top built from a clean build folder with the flow that
closure needs: the synthesis of ``040511a`` (every RTL register kept), the
placement by data-flow seeds of ``81133bc``, the grid of ``daad360``, the
panels' earliest clock-to-output annotated for hold (``6726893``) and the
clock leaf split of ``fca89fa``, with panel-route-4's views. It runs in a
clone of ``19ece0f`` on four threads up to global routing and on eight
after it. Timing is at SS with 5% OCV and the clock uncertainty.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 83,196 cells (5,915 buffers and ties), 15,430 flops (15,230 on ``core_clk``, 200 on ``cfg_clk``), SLVT 30.9%
   * - global placement
     - HPWL 490,998 um at overflow 0.098
   * - placement repair (ideal clocks)
     - setup +31.2 ps, hold +10.8 ps, 82,652 cells, SLVT 25.6%
   * - clock tree
     - 48 taps, register mean latency 531.6 to 554.6 ps; 437 hold chain
       cells at the panels' inputs; 106 clock leaves split; setup +0.7 ps,
       hold +3.6 / -30.3 ps at SS / FF before the global routes' repair
   * - global route
     - 0 overflow after 9 extra iterations in 4 min 24 s, 955,208 um, M7
       demand 1.02%
   * - repair on the global routes
     - before: setup -331.7 ps at ``u_panel0/scan_en`` (the flow's free
       scan enable at the full clock rate), hold -13.3 / -41.3 ps; after
       repair, antennas and the incremental routes: setup -20.8 ps on that
       one endpoint and every register path met, hold +28.4 / +10.1 ps at
       SS / FF

The tree stage's own lines::

   annotated 1392 panel output arcs with their earliest delay
   106 clock leaves split for register clock pin slew
   ss setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps
   ff setup WNS 228.9 ps, TNS 0.0 ps, hold WNS -30.3 ps, TNS -355.6 ps

Against trial-5, which had node-route-3's synthesis and none of the tree
changes, setup after the tree rose from -16.5 to +0.7 ps.

.. figure:: node-route-5/epd_node_place.png

   node-route-5 after placement.

The mend stage added 195 tie cells beside their loads and cut no hold
chain cell. Repair on the mended routes then ended at setup -53.7 ps at SS
(TNS -1,228.3 ps) and hold +28.4 / +9.7 ps at SS / FF; the worst path runs
from the core reset synchroniser (``u_reset/u_core_sync/retime2_n``) to
``u_link_rx3``'s first slice under panel 3, across the strip. Detailed
routing had started on eight threads when this record was written.

What is still to come
---------------------

Detailed route (running at this record), the reset path to panel 3's link slice, the ECO on the extracted
routes, finish, GDS, the whole sign-off run, flat timing and the other own
checks. Nothing of node-route-5 is signed off, and the IR drop of the new
grid is still unmeasured (it needs extracted detailed routes).
