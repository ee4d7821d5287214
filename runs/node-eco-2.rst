node-eco-2: node-route-3's route repaired again with the load split
==================================================================

node-eco-2 runs the ECO of ``8af480c`` (``flow/node/eco.tcl`` with the split
of loads that ``repair_design`` leaves over the slew limit) on node-route-3's
routed and extracted database, in place of that run's own ECO, then finishes
to GDS with panel-route-4's layout and goes through the whole sign-off run.
Synthesis, placement, clock tree and routes are node-route-3's, so is its
power grid (that of node-route-2). The ECO ran on ten threads, the finish in
a clone of ``7573078`` on four. Timing is at SS with 5% OCV and the clock
uncertainty, on extracted routes.

ECO
---

The split found both nets that node-route-3's sign-off had left over the
320 ps slew limit::

   ECO: 15 kinds of miss and limit violations on the extracted routes
   ECO: 1 loads of u_panel3_core_clk_1 behind eco_slew_1 (BUFx12_ASAP7_75t_L) at 343.3, 63.2 um
   ECO: 11 loads of net28833 behind eco_slew_2 (BUFx4_ASAP7_75t_R) at 317.3, 45.6 um
   ECO: 208 cells more, 411 nets changed, 203 wires removed
   router violations 0

Setup repair and 197 hold buffers followed, the worst hold endpoint in
panel 3's link slice; why the split brought so many hold buffers was not
checked.
The finish report reads setup +1.8 ps at SS and hold +6.9 / +4.3 ps at SS and
FF.

Sign-off
--------

``signoff run signoff/epd_node.toml --record -j 4`` in the same clone (3 h 9
min on four cores) ends::

   SIGNOFF FAIL epd_node (not signed off): 23 passed; failed: size, electrical; open: rtl, ir, slack, clocks

Both failures are pending rows under which nothing fails any more, so both
rows go: the top's own logic (76,863 cells) passes the locked ``cells`` of
154,000, and no pin is over a slew, load or fanout limit. The open items:

.. list-table::
   :header-rows: 1

   * - check
     - node-route-3
     - node-eco-2
   * - slack
     - setup -8.5 ps on 3 endpoints (EP core), hold met
     - setup -0.41 ps on 1 endpoint (``scan_in[45]`` to ``u_panel3/scan_in[0]`` in ``func``), hold +4.3 ps
   * - electrical
     - 9 pins over 320 ps at SS
     - passes
   * - clocks
     - 18 register clock pins up to 181.4 ps at TT
     - 18 pins up to 181.25 ps at TT (``u_combiner/s3_sum[31]``)
   * - ir (fed over every M9 strap)
     - 2.17% VDD, 2.14% VSS
     - 2.17% VDD, 2.14% VSS
   * - rtl
     - 1,755 registers differ
     - 1,755 registers differ (same synthesis)

Fed at the bumps of ``0860695`` instead (``--only power,ir`` with that
configuration, in its own output folder), the drop reads 2.61% on VDD and
2.93% on VSS (18.3 and 20.5 mV at ``u_panel0``'s supply pins).

Own checks
----------

Flat timing is worse than node-route-3's::

   func/ss setup: worst slack -56.9 ps, total negative slack -97.3 ps
   func/ss hold: worst slack -38.7 ps, total negative slack -68.1 ps
   func/ff hold: worst slack -42.6 ps, total negative slack -307.1 ps
   shift/ss hold: worst slack -38.7 ps, total negative slack -68.1 ps
   shift/ff hold: worst slack -42.6 ps, total negative slack -345.8 ps

The setup miss runs from ``u_cfg/cfg_enable`` over one 85.5 fF net to the
enable inputs of panels 2 and 3, whose first cell inside panel 3 takes 559
ps; its capture clock runs through the new buffer in panel 3's chain. The
hold miss runs from panel 3's link transmitter into ``u_link_rx3``'s first
slice. Both are boundary paths of panel 3; the top's own timing, read through the panel's timing views, does not see them
(the views carry only the latest clock-to-output path, the cause that
``6726893`` mends for the top's hold repair). Shift setup passes (+1,008.1
ps). The other own checks pass: scan shift through all 51 chains of the top
and all 6 of the panel, the four-state run on RTL and netlists (no unknown
control output in 164 samples each), and the targets (top SLVT 21.1% of
103,324 cells, panel 0.2% of 40,590, channels, keep-out, read latency, no
withdrawn macro).

.. figure:: node-eco-2/epd_node_route.png

   The routed top of node-eco-2 (node-route-3's placement and routes).

What failed or went unchecked
-----------------------------

- Not signed off: rtl, IR, slack and clocks stay open, and flat timing fails.
- The 559 ps stage into panel 3's enable input was not traced further; the
  input slew that the panel's timing view accepts against the one that the
  flat run sees was not compared.
- node-eco-2 keeps node-route-3's synthesis, which the rtl check fails; it
  is a fallback database, not the closure layout.
