node-route-6: the top with the last-group RTL and the 6 um mesh, in progress
============================================================================

node-route-6 builds the top from synthesis with the RTL of ``1baad56`` (the
last group index in place of the group count, :doc:`node-rtl-2`), the M8
and M9 mesh of ``2eaefb7`` (:doc:`node-ir-1`) and the repair on the global
routes without the link slices' extra hold uncertainty (``2eaefb7``), with
panel-route-4's panel. It ran to the repaired global routes (5_2_grt) in a
clone of ``ae0ef26`` with the changes of those two commits applied (the
same file contents), on five threads (CPUs 8 to 12). The clone was then
brought to ``22ad57e`` for the detailed route and to ``d7b82f2`` for the
ECO, whose stage inputs are the same files as at those commits, on eight
threads (CPUs 0 to 7).

.. list-table::
   :header-rows: 1

   * - stage
     - node-route-5
     - node-route-6
   * - synthesis
     - 83,196 cells, 15,430 flops
     - 82,681 cells, 15,424 flops
   * - global placement
     - HPWL 490,998 um at overflow 0.098
     - HPWL 486,795 um at overflow 0.0999
   * - placement repair (ideal clocks)
     - setup +31.2 ps, hold +10.8 ps
     - setup +40.6 ps, hold +13.0 ps, SLVT 26.3% of 82,329 cells
   * - clock tree
     - 106 leaves split; setup +0.7 ps, hold +3.6 / -30.3 ps at SS / FF
     - 105 leaves split, 48 taps, register mean latency 529.8 to 556.3 ps;
       setup +3.6 ps, hold +1.3 / -27.8 ps
   * - global route
     - 0 overflow after 9 extra iterations, 955,208 um
     - 0 overflow after 9 extra iterations, 952,032 um
   * - repair on the global routes
     - setup -53.7 ps (the core reset into ``u_link_rx3``'s slice enable,
       through two hold buffers), hold +28.4 / +9.7 ps
     - setup +20.7 ps, hold +12.3 / +9.5 ps
   * - detailed route
     - 0 violations, 774,970 um, 1 h 03 min
     - 0 violations, 761,860 um, 1 h 13 min
   * - extracted, before the ECO
     - setup -32.1 ps (after the first ECO and its reroute)
     - setup -4.0 ps, hold +14.8 / -7.0 ps, 918 misses and limit
       violations (most of them register clock pins over 55 ps)
   * - ECO, first pass
     - 117 hold buffers removed, 91 clock leaves split, 143 cells more
     - no hold buffer on a setup miss, 101 clock leaves split, 2 slew
       buffers, 2 cells resized for setup, 304 hold buffers (hold margin
       10 ps; 284 endpoints, mostly scan inputs, were under it), 408 cells
       more, 945 nets changed

The repair's own lines::

   ss setup WNS -48.3 ps, TNS -1548.0 ps, hold WNS 12.3 ps, TNS 0.0 ps
   ff setup WNS 192.7 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   ss setup WNS 20.7 ps, TNS 0.0 ps, hold WNS 12.3 ps, TNS 0.0 ps
   ff setup WNS 192.9 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps

Without the extra 80 ps of hold uncertainty at the link slices, hold
repair on the global routes no longer puts hold buffers on the reset path
to the slices' enables, and setup on the global routes is met at SS.

The first ECO pass's own lines::

   ss setup WNS -4.0 ps, TNS -4.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   ff setup WNS 196.3 ps, TNS 0.0 ps, hold WNS -7.0 ps, TNS -28.6 ps
   ECO: 918 kinds of miss and limit violations on the extracted routes
   ECO: 101 clock leaves split for register clock pin slew
   [INFO RSZ-0032] Inserted 304 hold buffers.
   ECO: 408 cells more, 945 nets changed, 537 wires removed

The mesh in a routed layout
---------------------------

The first detailed route was taken through the finish stage
(``FINISH_FROM=5_route``) and GDS in a clone of ``d7b82f2`` and given to
``signoff run --only drc,lvs,grid,ir`` (three cores). This is no sign-off
run, and the layout is the one before the ECO; the mesh, the bumps and the
panels are those of the final layout::

   PASS  grid         7 of 7 items passed, 1291 s
   PASS  lvs          7 of 7 items passed, 2195 s
   FAIL  ir           2 of 3 items passed, 3405 s
           fail pending/*: nothing fails under the pending row epd_node:ir: remove the row
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 192 points of power.sources

The drop reads 0.75% on VDD (5.26 mV) and 0.97% on VSS (6.81 mV) against
the top's 1.5%, the figures that node-ir-1 measured on node-route-5's
routes with the mesh rebuilt, so the ``epd_node:ir`` row goes.

Not yet run: the reroute, the second and third ECO passes, DRC of the new
mesh (its straps sit at the M8 and M9 maximum width), and the sign-off run.
