trial-5: the south strip placed by data flow
============================================

node-route-3 and node-route-4 spread the EP core over the whole south strip
and ran the four partial-sum links as one M7 bundle over panel 2. This
trial takes node-route-3's synthesis, floorplan and scan swap with the grid
of ``daad360`` (node-route-4's power grid database) and places, builds the
clock tree and routes globally with the placement of ``81133bc``. It runs
on four threads in a clone of ``7573078`` with that ``global_place.tcl``.
Timing is at SS with 5% OCV and the clock uncertainty.

Cause
-----

The cells of node-route-3's final database, by unit (x in um, 5th, 50th
and 95th percentile)::

   u_ep_core/u_update                        17118 x    6.6   59.0  120.1
   u_ep_core/u_gram_cache                    10219 x  469.6  552.0  630.0
   u_combiner                                 9913 x  322.2  436.1  610.2

The Gram cache sat at the east end of the strip and the update unit at the
west end, 490 um apart, with the lanes between them. Global placement ran
at the free rows' utilization plus 0.08 (0.39), so every unit spread evenly
over the strip, and the EP core's buses filled the strip's horizontal
tracks. Of the wires on M7 over panel 2 that reach more than 20 um into the
panel, 164 nets carry 16,962 um, the combiner's and the link slices' nets and
panel 2's clock among them. They climb over the panel to cross it on M6.

Fix
---

Fences (``odb::dbRegion_create`` and groups) were tried first. The placer
counts every fixed instance of the die, the four panels among them, as
fixed area inside each region, so both regions read negative utilization
and the placer diverged::

   [INFO GPL-0017] Fixed instances area:        74990.510 um^2
   [INFO GPL-0019] Utilization:                   -24.095 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The stage now seeds each unit at a point set by its data flow (lanes at the
west end, Gram cache between them and the update unit, update unit beside
the cavity store, output stage and AXI4-Lite slave over their pins, combiner
and Gram store control over the banks) and places from there without the
initial placement, at density 0.67, which the strip west of the banks could
hold with the EP core alone. A first try with cells scattered at random over
two unit boxes started at overflow 0.31 and would have ended before
wirelength had settled; it was stopped.

Results
-------

.. figure:: trial-5/epd_node_place.png

   The placed top of trial-5. The units stay in blocks; the strip east of
   x = 540 um holds only panel 3's link slice.

The seeds set where units start, not where they end. The update unit and
the combiner settled 130 and 80 um east of their seeds::

   u_ep_core/u_update                  17043 x  228.7  343.5  431.2
   u_ep_core/u_gram_cache               9211 x  195.4  237.0  288.6
   u_combiner                           9240 x  369.5  423.8  515.7

.. list-table::
   :header-rows: 1

   * - figure
     - node-route-3 (node-route-4 at global route)
     - trial-5
   * - HPWL at the end of global placement
     - 691,514 um
     - 487,007 um
   * - setup after placement repair (ideal clocks)
     - +45.2 ps
     - +12.3 ps
   * - cells after placement repair
     - 83,453
     - 82,247
   * - setup, hold at SS and FF after the clock tree
     - -31.5 ps, -9.6 / -39.7 ps
     - -16.5 ps, -0.9 / -31.3 ps
   * - global route extra iterations, time (four threads)
     - 50, 1 h 43 min
     - 9, 5 min
   * - global route wire
     - 1,291,682 um
     - 951,502 um
   * - M7 demand
     - 3.70%
     - 1.02%
   * - setup before repair on the global routes
     - -576.6 ps at ``u_combiner/s1_data[1]``
     - -238.7 ps at ``u_panel0/scan_en``
   * - setup after repair on the global routes
     - not reached
     - +0.1 ps

The global router's own lines::

   [INFO GRT-0102] Start extra iteration 9/50
   M7             1816629         18476            1.02%             0 /  0 /  0
   Total          7955340       1312883           16.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 951502 um
   [INFO GRT-0303] Global routing runtime = 00:05:02

The worst endpoint before repair is ``scan_en`` into panel 0, which the
flow's own mode times as a ``core_clk`` input at the full clock rate from
the south edge to the panel's north-west corner; sign-off's modes hold it by
case analysis (``func``) or time it at 10 ns (``shift``). Repair took it and
every register path to +0.1 ps::

   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -238.744 | -43426.8 | -15720.6 | 635 | u_panel0/scan_en
   final | 1 | 75 | 18 | 1 | 7 | +0.0% |  0.101 | -42583.2 |      0.0 |   0 | u_ep_core/slot_occupied\[12\]$_SDFFE_PN0P_/D

What failed or went unchecked
-----------------------------

- The global router still needed nine extra iterations; the aim was none.
- Setup before repair is not within 100 ps of the placed figure on the
  flow's own mode, because of ``scan_en``; the register paths alone were not
  separated out before repair.
- The trial was not routed in detail; its synthesis is node-route-3's, which
  the rtl check fails, so node-route-5 takes the placement to the new
  synthesis of ``040511a``.
- The units' places were read from percentiles; the EP core's worst path of
  node-route-3 (cavity store to the update unit) was not traced here.
