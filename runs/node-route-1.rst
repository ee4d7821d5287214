node-route-1: the frozen top through placement, clock tree and global route
===========================================================================

The top was built in clean clones of ``7cae574`` and its successors on the
views of panel-route-3, by ``make place-node``, ``make cts-node`` and the
global-route target of ``make route-node``, four threads a stage, and
routed in detail on eight threads. Timing is at SS with 5% OCV and the
clock uncertainty, on placement parasitics up to the clock tree and on
global-route parasitics after it.

.. figure:: node-route-1/epd_node_place.png

   The placed top. The panels' band (their channels and the strip above
   them) holds only port buffers and taps.

Placement
---------

In trial-4 the placer had spread 2,671 of the core's cells over the panels'
band, besides the 496 input buffers of the north ports, 1,683 of them from
solve lane 1, at a target density of 0.38. The clock tree then
had leaves at the north edge, 100 to 150 um from their branches in the
south strip, and the far-leaf move of node-cts-4 could only bring them to
about 100 um. A placement blockage over the band now holds the logic in the
south strip during global placement and is removed before legalization, so
that the north ports' buffers and the panels' clock and hold chains can
still use the band.

.. list-table::
   :header-rows: 1

   * - placement
     - trial-4
     - node-route-1
   * - cells in the panels' band, taps aside
     - 3,167
     - 510 (496 input and 8 output buffers)
   * - target density
     - 0.38
     - 0.40
   * - WNS / TNS (ps)
     - -0.5 / -0.5
     - +60.7 / 0
   * - cells, SLVT
     - 84,756, 24.6%
     - 83,240, 24.6%

Clock tree
----------

The clock-tree stage ran three times on this placement, each run in a
clone of its own on four cores. The first run is the stage of
``17aab99`` without its last two changes.

- v1: SRAM clock pins on buffers of their own, the far-leaf move capped at
  two leaves a branch, the fh hold chains of HB4 cells placed outside the
  panel edge, and hold repair free to use every HB cell.
- v2: as v1, with every clock gate an ICGx4 and hold repair limited to HB1
  and HB2.
- v3: as v2, with the gates clustered by the register clusters' size (12)
  and diameter (20 um) in place of the builder's macro defaults.

.. list-table::
   :header-rows: 1

   * - after the clock tree, placement parasitics
     - v1
     - v2
     - v3
   * - gated / ungated mean latency at SS (ps)
     - 507.9 / 519.2
     - 487.1 / 496.3
     - 483.9 / 501.8
   * - hold chain cells at the panels' inputs
     - 1,698
     - 1,782
     - 1,788
   * - hold buffers from repair
     - 11,343
     - 12,119
     - 12,137
   * - setup WNS at SS (ps)
     - -57.9
     - -3.1
     - +4.5
   * - hold WNS at SS / FF (ps)
     - -69.9 / -79.3
     - -46.4 / -62.4
     - -29.4 / -55.4

No far leaf was left to move in any of them (0 of 0), against 19 in
node-cts-4, because the band holds no core logic now. The hold chains
legalized without a failure. In v1 hold repair put two HB4 cells on the
``soft_tready`` input (104 and 140 ps at SS), which broke its setup by
57.9 ps. The worst hold path of v1 ran through a copied ICGx1 that took
93.7 ps at FF with its load, and ICGx1 to ICGx4 costs no input load.

Global route
------------

Each clock-tree result was routed globally with the stage of ``17aab99``.
Every route had no overflow after about 20 extra iterations (16 to 18
minutes, with 9 minutes of pin access before them).

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - v1
     - v2
     - v3
   * - wirelength (um)
     - 1,167,165
     - 1,165,113
     - 1,161,547
   * - setup WNS at SS (ps)
     - -225.0
     - -267.6
     - -195.8
   * - hold WNS at SS / FF (ps)
     - -486.4 / -445.0
     - -217.7 / -217.3
     - -187.1 / -174.2

The worst hold path of each shows what the global routes change:

- v1: one leaf drove four clock gates 168 um apart (x 231.8 to 399.8 um),
  as the builder's macro clustering allows, and the copied gate behind it
  took 330.5 ps at FF, against 93.7 ps on placement parasitics.
- v2: a register leaf drove 12 flops over 60 um across the SRAMs of the
  south strip, 181.2 ps and 80.7 ps of wire at FF.
- v3: the leaves are compact, but the register tree's first trunk net
  (``clkbuf_1_1_0_core_clk_regs``) took 132.7 ps at FF against 23.4 ps on
  placement parasitics, so the ungated flops arrive late against the
  gated ones.

Trees levelled again on the global routes
-----------------------------------------

On the global routes of v3 the gated registers averaged 496.5 ps at SS and
the ungated ones 612.0 ps, 115 ps apart, against 17.9 ps on placement
parasitics. The global-route stage now levels the trees again on its own
parasitics, with the procedures that the clock-tree stage uses (moved to
``flow/node/clock_balance.tcl``), before any repair. The first attempt
crashed in the detailed placer (``dpl::Opendp::pointOffMacro`` under
``insert_buffer``), because no legalization had run in that session; the
stage now legalizes first. This run was resumed from the stage's own
checkpoint after the global route (``5_1_grt_unrepaired.odb``)::

   core_clk registers: gated 496.5 ps, ungated 612.0 ps
   5 delay buffers ahead of clkbuf_0_core_clk: gated 618.9 ps, ungated 612.0 ps
   u_panel1: pin 291.2 ps plus 325.7 ps inside, top registers 615.0 ps, 5 delay buffers
   mean register latency after 5 delay buffers: core_clk 615.0 ps, cfg_clk 614.9 ps

.. list-table::
   :header-rows: 1

   * - v3 on global routes, before repair
     - as routed
     - trees levelled
   * - setup WNS / TNS at SS (ps)
     - -195.8 / -51,333.9
     - -196.1 / -33,751.2
   * - hold WNS at SS / FF (ps)
     - -187.1 / -174.2
     - -110.4 / -120.3
   * - hold TNS at FF (ps)
     - -94,614.8
     - -46,890.7

The hold misses that are left lie inside the register tree. Its root drives
its two first-level buffers over unequal trunks, 83.6 ps to the west one
and 132.7 ps to the east one at FF, and some leaves that span the SRAMs of
the south strip read 106 ps. The worst path runs between two flops of lane
0's multiplier that sit on the two halves::

   83.6  163.3 ^ clkbuf_1_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   53.7  361.8 ^ clkbuf_leaf_625_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
  132.7  222.9 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
  106.3  530.9 ^ clkbuf_leaf_624_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
        -120.3   slack (VIOLATED)

Repair on the levelled global routes then ran to its end (the stage
resumed from its checkpoint, 40 minutes for levelling and both repairs on
four cores). Setup repair took WNS from -196.1 to -2.2 ps, and hold
repair started with 1,538 endpoints short, against 12,348 at the clock
tree, and finished within its margin in eight minutes::

       final |      16 |     296 |       33 |      1 |    17 |    +0.0% |   -2.183 |   -42855.4 |       -2.2 |      1 | u_panel1/scan_in[2]
   [INFO RSZ-0046] Found 1538 endpoints with hold violations.
       final |       3 |    3751 |            0 |    +0.3% |  10.001 |   0.000 | u_ep_core/g_lane[0].u_lane/g_slot[7].g_layer[1].value[6]$_DFF_P_/SI
   ss setup WNS -228.3 ps, TNS -2893.8 ps, hold WNS 9.8 ps, TNS 0.0 ps
   ff setup WNS 129.0 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps

The hold buffers, allowed to break setup, left ten setup misses at SS, the
worst -228.3 ps from ``u_ep_core/data_row[1]`` through the Gram cache's
read multiplexer, with four HB2 cells on it, into ``row_diagonal[14]``,
whose last net was given 901 ps of slew on its reroute. The others are
the Gram-cache reads (-157.8 to -59.1 ps) and the reset synchroniser's
retimed output into ``u_cfg``. They are for repair after detailed routing,
on extracted parasitics. The antenna repair found no diode cell in the
kit (GRT-0246), and the kit has no antenna rules for sign-off to judge.

Without the levelling, hold repair at this stage printed no progress line
in 92 minutes (node-grt-1) and in 25 minutes (v2), and both runs were
stopped. A second levelling step, of each tree's branches level by level
below its root, was tried on the same checkpoint and stopped after 20
minutes at the first level, because one round takes a full timing update;
it is not in the flow.

Detailed route
--------------

``make route-node`` then ran ``flow/node/route.tcl`` on the repaired global
route, on eight threads, with the panel views of panel-route-3. Its first
start stopped at once, because ``detailed_route`` no longer takes its
layer options (DRT-0509); the layers now come from ``set_routing_layers``
alone. The second start ran three passes and part of a fourth before it
was stopped for the end of the session::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 31680.
   [INFO DRT-0267] cpu time = 03:03:55, elapsed time = 00:24:39, memory = 12341.71 (MB), peak = 13534.82 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4942.
   [INFO DRT-0267] cpu time = 03:03:54, elapsed time = 00:24:42, memory = 12612.87 (MB), peak = 13568.63 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 3097.
   [INFO DRT-0267] cpu time = 01:38:33, elapsed time = 00:13:37, memory = 11790.49 (MB), peak = 13568.63 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 20% with 2681 violations.

The first two passes take about 25 minutes each on eight threads and the
third 14, so the route needs a session of its own. No ``5_route.odb`` was
written.

What failed or went unchecked
-----------------------------

- The top has no finished detailed route, GDS or sign-off run yet.
- The v1 clock-tree log was overwritten by a restarted run; its figures
  above come from the lines read before that and from its reports.
- The register tree's two halves still differ by about 50 ps at FF on
  the global routes, and some of its leaves span the SRAMs of the south
  strip; hold repair covers them with buffers.
