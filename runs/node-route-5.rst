node-route-5: the closure layout, routed, not signed off
========================================================

node-route-5 is the top built from a clean build folder with the flow that
closure needs: the synthesis of ``040511a`` (every RTL register kept), the
placement by data-flow seeds of ``81133bc``, the grid of ``daad360``, the
panels' earliest clock-to-output annotated for hold (``6726893``) and the
clock leaf split of ``fca89fa``, with panel-route-4's views. It runs in a
clone of ``19ece0f`` on four threads up to global routing and on eight
after it; the clone was brought to ``87d23c1`` for the ECO and to
``09dd1b2`` for the reroute, commits that change nothing before the ECO. Timing is at SS with 5% OCV
and the clock uncertainty.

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
(TNS -1,228.3 ps) and hold +28.4 / +9.7 ps at SS / FF. The worst path runs
from the core reset synchroniser (``u_reset/u_core_sync/retime2_n``) to the
enable of ``u_link_rx3``'s first slice under panel 3, across the strip::

   0.0    0.0   clock core_clk (rise edge)
   ...
   72.7 1410.5 ^ u_link_rx3/u_panel_slice/_0992_/Y (AND5x2_ASAP7_75t_SL)
  103.2 1513.7 ^ u_link_rx3/u_panel_slice/place5990/Y (BUFx2_ASAP7_75t_L)
   51.6 1565.4 v u_link_rx3/u_panel_slice/_1036_/Y (NOR2x1_ASAP7_75t_R)
   72.4 1637.7 v u_link_rx3/u_panel_slice/hold22249/Y (HB2xp67_ASAP7_75t_R)
   27.5 1665.3 v u_link_rx3/u_panel_slice/_1037_/Y (AO21x2_ASAP7_75t_SL)
   63.6 1728.9 v hold22250/Y (HB2xp67_ASAP7_75t_R)
              1729.2   data arrival time
              -53.7   slack (VIOLATED)

Two hold buffers (136 ps) sit on it. The repair on the mended routes gives
the link slices 80 ps of extra hold uncertainty, written for the panels'
views before their earliest arcs were annotated (``6726893``); with the
arcs annotated, the hold path through ``hold22250`` keeps 94.8 ps at FF
with the ordinary 10 ps uncertainty, of which the buffer takes 22.6 ps. On
the global-route database, removing every hold buffer on a setup miss
whose hold paths keep 30 ps without it (115 buffers) took setup to +2.1 ps
with hold unchanged (+28.4 / +9.7 ps). ``87d23c1`` puts that step into the
ECO, ahead of its setup repair. The 80 ps in the repair on the global
routes is left in place for this layout, since the routes were already
being built from it.

Detailed route and ECO
----------------------

The detailed route (8 threads, 1 h 03 min) ended clean::

   Total wire length = 774970 um.
   Total number of vias = 1116448.
   router violations 0
   [INFO ANT-0002] Found 0 net violations.
   Design area 81638 um^2 70% utilization.

On the extracted routes the ECO found setup -53.8 ps (TNS -1,905.1 ps) and
hold +21.7 / +0.9 ps at SS / FF, 29 electrical misses (clock-gate SE pins
in the Gram cache up to 332.5 ps against 320) and 768 register clock pins
over the 55 ps limit at SS. It split one slow load group, split 91 clock
leaves, removed 117 hold buffers on setup misses (every one with 34.7 ps or
more of hold left), resized one cell for setup (+1.4 ps) and added 46 hold
buffers (FF hold -10.8 to +5.0 ps, on scan inputs in the EP core lanes)::

   ECO: 798 kinds of miss and limit violations on the extracted routes
   ECO: 91 clock leaves split for register clock pin slew
   ECO: 117 of 117 hold buffers on setup misses removed
   ECO: 28 cells more, 543 nets changed, 398 wires removed

Its detailed route, which keeps every wire that it did not remove, stopped
twice on a pin without an access point (DRT-1231, scan-enable pins of two
EP core flops; the wires around each were removed and the route started
again) and then ran 65 iterations, the last 61 at 2,047 violations (1,033 shorts, 654
end-of-line keep-outs, 147 spacing) in the EP core lanes and over the
combiner, where the clock leaf twins and the hold buffers went. Its
extraction read setup -12.3 ps, hold +8.9 / -0.7 ps and 118 electrical
misses, clock-gate SE pins up to 457 ps: the twins of the clock gates add a
load to each scan-enable net, and the ECO split the leaves after its slew
repair. ``4cafac7`` splits them first.

``09dd1b2`` adds a reroute stage (5_4_reroute) that routes the whole node
again along the ECO's global routes when the ECO's route ends with
violations.

Reroute and finish
------------------

The reroute removed all 101,414 signal wires and routed the ECO's netlist
again along its global routes in 1 h 09 min 41 s on 8 threads::

   ECO router violations 2047
   101414 signal wires removed
   Total wire length = 776133 um.
   Total number of vias = 1118392.
   router violations 0
   [INFO ANT-0002] Found 0 net violations.

The finish stage's extraction then reads::

   ss setup WNS -32.1 ps, TNS -162.5 ps, hold WNS 7.7 ps, TNS 0.0 ps
   ff setup WNS 195.7 ps, TNS 0.0 ps, hold WNS -1.4 ps, TNS -1.4 ps

The worst setup path ends at the enable of ``cts_clock_leaf_28``, a twin
clock gate of the tree stage, where one NOR2x1 drives eight enable loads
at 300 ps of slew; the worst hold path is a scan input in the EP core
lanes (-1.4 ps at FF). 247 pins are over the slew limit, clock-gate SE pins
in the EP core lanes up to 441.4 ps, the cause that ``4cafac7`` removes.
The ECO's setup repair ended at +1.4 ps on the parasitics that it had
before routing, and the reroute's clean routes read 33.5 ps less, on
another path. The ECO's repairs therefore need the reroute's parasitics or
a margin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - router violations
   * - mended global routes, after repair
     - -53.7
     - +28.4 / +9.7
     - not routed
   * - detailed route, extracted
     - -53.8 (TNS -1,905.1)
     - +21.7 / +0.9
     - 0
   * - ECO, its own routes
     - -12.3 (TNS -28.1)
     - +8.9 / -0.7
     - 2,047
   * - reroute, finish
     - -32.1 (TNS -162.5)
     - +7.7 / -1.4
     - 0

.. figure:: node-route-5/epd_node_route.png

   node-route-5 after the reroute. The partial-sum links no longer run as
   one M7 bundle over panel 2.

Checks on the routed database
-----------------------------

No whole sign-off run was made of this layout, since it misses setup, hold
and slew. Two groups were run with ``signoff run --only`` in output folders
of their own, on a copy of the configuration whose database is the stage's
own (the routed database 5_route.odb, before the ECO).

Static IR, fed at the chip's bumps (``power,ir``, 17 min)::

   PASS  power        5 of 5 items passed, 548 s
   FAIL  ir           1 of 2 items passed, 1029 s
        fail drop/VSS: 1.5601 % (at most 1.5), 10.9 mV at u_combiner/u_psum_store/u_macro (331.636, 17.136)

VDD reads 1.01% (7.09 mV) at the same macro. The grid of ``daad360`` took
the drop at the panels' supply pins from the worst place (node-eco-2: 2.61%
and 2.93%, worst at ``u_panel0``) to 9.9 to 10.2 mV on VSS. VSS is fed by 64
bumps and VDD by 80, since the VSS rows sit half a pitch above the VDD rows
and four of them fit in the die's height against five.

The rtl check (``rtl,equiv``) on the same database::

   PASS  equiv        6 of 6 items passed, 74 s
   FAIL  rtl          5 of 6 items passed, 430 s
        fail registers: 1 of 15469 registers' next states differ from the RTL: prm_num_groups

The same check on the stage databases bisects it: 2_scan and 3_pdn pass
(15,462 of 15,462 registers proved), and 4_1_global, 4_place, 4_cts and
5_2_mend fail on ``prm_num_groups`` alone, as does the global placement of
the same inputs in a second clean build (a clone of ``730c4cf``). Between 3_pdn and 4_1_global the
netlist changes by the buffers that timing-driven global placement keeps
and by the scan stitch, which gives the QN net of each of these eight
flops one scan-input load. Their D-pin cones, followed through
buffers to their source flops, and their scan-enable sources are the same
on 2_scan and 4_place cell for cell, apart from drive strength and Vt. The
cause is not found, and a fault of the check is neither shown nor ruled
out.

What failed or went unchecked
-----------------------------

- Not signed off, and no whole sign-off run: setup -32.1 ps, hold -1.4 ps
  at FF and 247 slew misses after the reroute.
- The ECO's own detailed route did not converge (2,047 violations); the
  reroute stage of ``09dd1b2`` routed clean. The ECO of ``4cafac7`` (leaves
  split ahead of the slew repair) has not been run.
- IR on VSS (1.56%) misses the top's 1.5%, at the partial-sum store's
  macro.
- rtl fails on ``prm_num_groups`` from global placement on; not explained.
- Flat timing, scan shift, four-state, the targets and the views were not
  run on this layout.
- Global placement does not repeat exactly: the second clean build (clone
  of ``730c4cf``), with the same stage inputs and thread count, ended at HPWL 498,758,004 against
  498,054,076 (database units) one iteration apart.
- The repair on the global routes still gives the link slices 80 ps of
  extra hold uncertainty; the ECO removes the buffers that it left on
  setup misses, but the stage itself was not changed.
