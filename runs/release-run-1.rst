release-run-1: make signoff from an empty build folder, stopped before the top's sign-off
=========================================================================================

release-run-1 is the first try at release 1.0: ``make signoff`` in a
clone of the repository with an empty build folder and an empty ``HOME``,
begun at ``d7b82f2`` and resumed over three sessions in the same build
folder. The clone was brought forward between its stages to ``f4b95e2``
(the ECO's grouping of every load of a new net, before the ECO),
``03b526c`` (the top's timing models, before the views) and ``f74a162``
(the panel's route mend, below). The content stamps of the stages already
built were the same at each of those commits, so make kept them. Its last
invocation ran at ``f74a162``, with both levels' sign-off given
``--release``::

   make signoff THREADS=4 NODE_ROUTE_OPENROAD="NODE_THREADS=8 taskset -c 0-7 openroad ... -threads 8" \
     SIGNOFF_ARGS=--release SIGNOFF_PANEL_CPUS=8-13 SIGNOFF_PANEL_JOBS=6 \
     SIGNOFF_NODE_CPUS=0-14 SIGNOFF_NODE_JOBS=12 VIEWS_CPUS=8-10 VIEWS_THREADS=3 OWN_CPUS=11-14 OWN_THREADS=2

The panel was built on four threads, and the top's detailed routes and
ECO passes on eight (CPUs 0 to 7). The release bars are the whole run's
checks with nothing open and the main figures within 2% of
``runs/signoff.csv``. This project has no fault or bench that counts only
at a release, so ``--release`` in place of a plain run loses no check.
The sign-off command refuses ``--record`` in a release run ("CI and
releases compare figures with the record; write it in a run of your
own"), so the record file is not rewritten by a release run.

The machine was replaced at about 22:05 on 2026-12-27, while the top's
sign-off, the views and the last own checks were running. The build
folder was lost with it, so this run made no release: the top has no
sign-off verdict, and ``make views``, ``make check-views`` and ``make
check-own-scripts`` did not run on it. The figures below are copied from
its logs and reports as they were read during the run. release-run-2
starts again from an empty build folder.

The panel
---------

The panel is a new route of panel-route-4's sources, and its GDS differs
from panel-route-4's. Its detailed route ended at one violation, which its
last 50 iterations did not move::

   [INFO DRT-0199]   Number of violations = 13655.
   [INFO DRT-0199]   Number of violations = 2302.
   [INFO DRT-0199]   Number of violations = 1888.
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   router violations 1

   violation type: Metal Spacing
           srcs: net:queue_data\[41\] inst:u_gram_acc/u_queue/u_macro
           bbox = (71.2670, 10.0800) - (71.3260, 10.1040) on Layer M4

The route stage printed the count and went on, so the panel's first
sign-off run in this build folder failed one check::

   FAIL  routing      5 of 6 items passed, 1171 s
           fail rules/Metal_Spacing/M4: 1 in .../signoff/epd_panel/routing/violations.txt: inst:u_gram_acc/u_queue/u_macro and queue_data[41] at 71.296 10.092 um

That run was stopped there. ``f74a162`` adds a mend stage
(``flow/panel/route_mend.tcl``, ``5_2_route.odb``) between the detailed
route and the finish. It removes the wires of the nets that each marker
names and of the macro pins within 0.5 um of it (``queue_data[41]`` and
``queue_data[52]`` to ``[58]`` here), routes them again along their stored
guides, and stops the build if a violation is left. Its first route
stopped on a pin without access point on a net that it had not touched,
and the ECO's retry (the wires of that cell's and its neighbours' nets
removed) routed clean in 9 minutes::

   [ERROR DRT-1231] Pin lanes\[2\].u_lane/lower_real\[32\]$_DFFE_PP_/SE does not have access point
   mend: 41 wires removed around lanes\[2\].u_lane/lower_real\[32\]$_DFFE_PP_
   [INFO DRT-0199]   Number of violations = 160.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   router violations 0

The mended panel's LEF is the same as before, and its timing views moved
by at most 0.026 ps (SS Liberty), 0.013 ps (FF Liberty) and 0.1 ps (the
earliest output arcs, written to 0.1 ps). The top had been laid out and
repaired against the views from before the mend. ``f74a162`` therefore
makes the top's stages depend on the panel views through a stamp
(``flow/abstract/top_views.py``) that moves only when a view changes
beyond the sign-off command's tolerance for rebuilt Liberty views, taken
at its stricter end (0.5 ps and 1% for each number)::

   epd_panel.lef: within tolerance, largest difference 0
   epd_panel_ss.lib: within tolerance, largest difference 0.0257
   epd_panel_ss_min_arcs.tcl: within tolerance, largest difference 0.1
   epd_panel_ff.lib: within tolerance, largest difference 0.01328
   epd_panel_ff_min_arcs.tcl: within tolerance, largest difference 0.1

This build folder was laid out before the stamp existed. Its kept copies
(``build/epd_panel/top_views``) were therefore seeded by hand with the
views from before the mend, the ones that the top's stages had read, and
the stamp was given the date of the last of the views that the
floorplan read (the FF Liberty). make then kept every stage of the top and
only streamed its GDS again with the new panel. A build from an empty
folder at the release commit would lay out the top against the mended
views, so this top is not the one that such a build gives bit for bit. The
top is judged with the mended panel's views, netlist, parasitics and GDS
throughout.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - node-route-6
     - release-run-1
   * - synthesis
     - 82,681 cells, 15,424 flops
     - the same RTL and synthesis (82,673 cells as ``signoff`` counts
       them, 15,424 registers)
   * - placement repair (ideal clocks)
     - setup +40.6 ps, hold +13.0 ps, SLVT 26.3% of 82,329 cells
     - setup +22.1 ps, hold +13.8 ps, SLVT 26.3% of 82,329 cells
   * - clock tree
     - 105 leaves split, 48 taps, register mean latency 529.8 to 556.3 ps;
       setup +3.6 ps, hold +1.3 / -27.8 ps
     - 107 leaves split, 48 taps, register mean latency 539.8 to 561.0 ps;
       setup -21.4 ps, hold +10.3 / -29.2 ps
   * - global route
     - 0 overflow after 9 extra iterations, 952,032 um
     - 0 overflow after 9 extra iterations, 951,566 um; setup +0.2 ps,
       hold +17.2 / +9.8 ps
   * - repair on the global routes
     - setup +20.7 ps, hold +12.3 / +9.5 ps
     - 198 tie cells beside their loads; setup +5.3 ps, hold +17.2 /
       +10.0 ps
   * - detailed route
     - 0 violations, 761,860 um, 1 h 13 min
     - 0 violations, 760,524 um, 1 h 11 min
   * - extracted, before the ECO
     - setup -4.0 ps, hold +14.8 / -7.0 ps, 918 misses and limit
       violations
     - setup +8.2 ps, hold +22.2 / -4.6 ps, 734 misses and limit
       violations
   * - ECO, first pass
     - 101 clock leaves split, 2 slew buffers, 304 hold buffers, 408 cells
       more, 945 nets changed
     - 86 clock leaves split, 3 slew buffers, 7 buffers for one new net of
       98 loads, 239 hold buffers, 335 cells more, 793 nets changed
   * - reroute along the first pass's global routes
     - 0 violations, 764,795 um, 1 h 21 min
     - 0 violations, 762,893 um, 1 h 14 min
   * - extracted, before the second pass
     - setup -31.5 ps, hold +13.0 / -3.3 ps, 358 misses and limit
       violations
     - setup -24.8 ps, hold +12.3 / +0.9 ps, 172 misses and limit
       violations
   * - ECO, second pass
     - 18 clock leaves split, 25 buffers for new nets, 9 resized, 18 hold
       buffers, 69 cells more, 159 nets changed
     - 21 clock leaves split, 5 slew buffers, 5 buffers for one new net of
       72 loads, 4 for the loads of a net left over the slew limit, 22 hold
       buffers, 57 cells more, 149 nets changed; route stopped once on
       DRT-1231 at a Gram cache flop's D pin, 52 wires around it removed,
       then 2,047 to 0 violations in 52 min
   * - extracted, before the third pass
     - setup +9.1 ps, hold +13.0 / +1.0 ps
     - setup +12.3 ps, hold +17.2 / +0.8 ps, 69 misses and limit
       violations
   * - ECO, third pass
     - 1 clock leaf split, 5 hold buffers, 7 cells more, 18 nets changed
     - 4 clock leaves split, 1 slew buffer, 6 buffers for one new net of
       93 loads, 5 hold buffers, 16 cells more, 32 nets changed; route 0
       violations in 26 min
   * - extracted after the third pass
     - setup +9.1 ps, hold +13.0 / +5.2 ps
     - setup +15.9 ps, hold +18.3 / +6.5 ps

Slacks are the stages' own reports at SS (setup, hold) and FF (the second
hold figure). The third pass was stopped twice in its route, at the end of the
second session and once in the third to change the ``make signoff``
recipe, and each time ran again from the second pass's database, which it
found unchanged. The finish reads the same on its own extraction::

   ss setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 18.3 ps, TNS 0.0 ps
   ff setup WNS 222.5 ps, TNS 0.0 ps, hold WNS 6.5 ps, TNS 0.0 ps
   pass build/epd_node/final.tmp.gds: no fakeram_256x128

Sign-off and own checks
-----------------------

The panel's ``signoff run --release`` on the mended panel (five jobs)
ended ``SIGNOFF PASS epd_panel: 29 passed`` in 24.4 minutes, with every
recorded figure of ``runs/signoff.csv`` (panel-route-4's) within 2%. Its
figures, from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - release-run-1
   * - setup, worst of the modes at SS
     - +124.9 ps
   * - hold at FF / SS
     - +3.6 ps / +29.3 ps
   * - power at TT
     - 42.16 mW
   * - static IR, VDD / VSS
     - 0.516% / 0.490%
   * - wire
     - 227,777 um
   * - placed cells / logic cells
     - 40,539 / 35,703
   * - worst slew at SS
     - 286.4 ps
   * - port registers from the mean clock arrival, ``core_clk`` / ``fh_clk``
     - 36.4 ps (mean 261.5 ps) / 1.6 ps (mean 98.4 ps)

The top's own checks on its final databases, as far as they ran:

- ``make check-targets`` passed: 98,072 cells in the top with 22.2% SLVT,
  40,539 in the panel with 0.2%; channels 3.984 to 10.032 um; the keep-out
  clear; the bank read latency 3 cycles; no withdrawn macro in any netlist
  or GDS.
- ``make four-state`` passed (164 samples) and ``make scan-shift`` passed
  through all 51 chains of the top and all 6 of the panel.
- ``make flat-timing``: func at SS setup +6.8 ps (at ``scan_out[0]``, from
  an EP core flop), hold +18.3 ps; shift at SS setup +1,002.2 ps, hold
  +18.3 ps. The FF runs of both modes had not ended at the stop.

The top's ``signoff run --release`` (twelve jobs) had passed lock, size,
design, bench, structure, coverage and equiv when the machine was
replaced; its other checks had not ended. ``make views`` had reached the
top's SS timing model. ``make check-views`` and ``make check-own-scripts``
had not started.

.. figure:: release-run-1/epd_node_route.png

   release-run-1, the routed top.

.. figure:: release-run-1/epd_panel_route.png

   release-run-1, the routed panel after the mend.
