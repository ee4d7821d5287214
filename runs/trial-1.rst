trial-1: first synthesis and placement
======================================

The first full-size RTL was synthesized at both levels, the panel was taken
through detailed placement, and the top through its floorplan. Timing is at
SS with 5% OCV and the clock uncertainty, with ideal clocks. Nothing was
routed. The panel ran on the RTL and package of commit ``1635f3c`` with the
flow of ``50de32d``.

Synthesis
---------

From ``build/<level>/synth/counts.txt`` of the latest synthesis of each
level (ORFS synthesis, ``-noabc``, LVT, RVT and SLVT):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - buffers and ties
     - SLVT
     - flops
   * - ``epd_panel``, first synthesis
     - 47,539
     - not counted
     - 25.9%
     - core 3,321, fh 143
   * - ``epd_panel``, with Booth lanes
     - 38,811
     - 2,939
     - 45.9%
     - core 2,813, fh 143
   * - ``epd_node`` own cells, first synthesis
     - 118,265
     - 7,385
     - 32.3%
     - core 14,653, cfg 200
   * - ``epd_node`` own cells, shared EP multipliers
     - 86,166
     - 5,140
     - 30.0%
     - core 14,769, cfg 200

``LANES`` stays at 4, its smallest value, since the panel is above its
estimate of 24,000 cells at every setting. The scan chain counts follow from
the flop counts at 600 flops a chain: 5 core and 1 fh chain in the panel,
25 core and 1 cfg chain at the top, and 26 core chains once the
repipelined EP core brought the top's ``core_clk`` flops to 15,040 (the
scan swap stage stopped on 25: "15040 scan flops on core_clk need more than
25 chains of 600").

The top's own logic is far above the plan's 24,000 cells and above the
sign-off size limit (1.5 x 38,000). The EP core alone is about 54,000 cells
flattened: 4,096 solve-vector flops, the 2,304-flop Gram cache with its read
trees, and the multipliers of the row, moment and cavity-update datapaths.
This stays open.

Panel placement
---------------

``build/epd_panel/reports/4_place.txt``::

  die 151.146 x 108.000 um, core 15222.9 um2
  utilization 53.7% (cells and macros over the core)
  cells 37237 (no taps or macros), area 4846.0 um2
  SLVT 3 cells, 0.0%
  setup WNS 1.0 ps, TNS 0.0 ps at SS with derates
  hold WNS -14.2 ps, TNS -695.5 ps, ideal clocks before the tree

The floorplan starts at 53.0% from the synthesized area plus the macros and
the 1.4:1 aspect. The outline is larger than the plan's 130 x 93 um because
the panel synthesized to about twice the estimated cell area. Synthesis left
46% of the cells in SLVT; the floorplan stage moves every SLVT cell to its
LVT twin and timing repair takes back only what it needs, so the placed panel
holds 3 SLVT cells.

After global placement the worst setup slack was -87 ps (TNS -7.1 ns), all
on ``scan_en`` to the scan-enable pins: ``repair_design`` had built the net
as a serial chain of about 16 BUFx16f, and the flow times ``scan_en`` at the
functional period. Timing repair took it to +1.0 ps. The worst functional
register path has +209.9 ps (into a lane accumulator). A proper
``scan_en`` tree is still to be built.

Top floorplan
-------------

Die 675.216 x 193.050 um (3.498:1). The panels sit at y = 75.36 um, 4.02 um
below the north edge, with 9.996 um channels; all 504 sample and channel
pins lie exactly above their panel pins. The Gram banks, the partial-sum
store and the cavity store sit along the south edge near the centre, and the
30 x 30 um keep-out at the south-east corner has a placement blockage and
M1 to M4 obstructions. The power grid (M1 and M2 rails, M5 to M9 straps)
passes ``check_power_grid`` on both rails.

.. image:: trial-1/epd_node_floorplan.png

Top placement was tried in a scratch copy only, on an older netlist, with
the chain limit raised: before repair, setup WNS was -1,807 ps over 10,215
endpoints. The worst paths ran from the EP core's rotation counter through
the Gram cache read into the cavity-update adders in one cycle, and from
the core reset's retiming flop (fan-out 72) into the ``cfg_clk`` drop
counters. The EP core is being repipelined for that; the top is not yet
placed in the committed flow.

What was not run
----------------

No clock tree, routing, extraction, IR analysis, DRC or LVS at either level,
and no timing at the fast corner.
