release-run-5: both levels at the third slot-pairing change
============================================================

release-run-5 lays out the RTL of the third slot-pairing change at both
levels in a clone of the repository, with the panel on eight threads and
the top's synthesis beside it on one, then the top from its floorplan to
GDS::

   make final-panel THREADS=8 PANEL_CPUS=0-7
   make views-final THREADS=8 PANEL_CPUS=0-7
   make synth-node THREADS=1 NODE_CPUS=11
   make final-node THREADS=8 NODE_CPUS=0-7 NODE_ROUTE_CPUS=0-10 \
     NODE_ROUTE_OPENROAD="NODE_THREADS=11 taskset -c 0-10 openroad -no_init -no_splash -exit -threads 11"

It took three starts, because the RTL changed twice while it ran.

First start (00c4dac): a fault found by the bench
-------------------------------------------------

The first start carried ``00c4dac``, the panel's 16-bit distance, the
count of sample slot starts before the first channel slot and
``node_seq``'s placing of a panel that has taken no slot. The panel
routed with 0 violations in 67 min 55 s from synthesis, and its finish
read (``6_final.txt``)::

   cells 41569 (no taps, fill or macros), area 5261.3 um2
   ss setup WNS 44.3 ps, TNS 0.0 ps, hold WNS 17.1 ps, TNS 0.0 ps
   ff setup WNS 293.3 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps

The top placed at +8.5 ps setup and +14.9 ps hold (``4_place.log``,
ideal clocks) and was stopped during its clock tree, because the bench
run ``late_start``, written for a channel source held from power-up, failed
on this RTL at seeds 1, 2, 4, 5 and 6: with resets of ``fh_clk`` among the
aborts, the held panel's flushed sample slot starts were never counted,
and after rejoining it discarded seven further slots of samples while the
others waited. ``62cfb36`` counts every sample slot start as it first
reaches the head of the buffer.

Second start (62cfb36): the starting utilization
------------------------------------------------

The second start's panel synthesized to 4,872.7 um2 of cells, and the CI
trial of ``5a0e851`` failed the floorplan check::

   panel cells 4872.7 um2, macros 3323.9 um2, die 150.768 x 107.730 um, core 146.448 x 103.410 um, utilization 54.1%
   FAIL starting utilization 54.1%, not 53% within 1 point

The count and the take of a slot start each had a 16-bit saturating adder
in series. ``7f0f195`` sums both steps in 6 bits and adds them to the
distance once, which gave 4,841.9 um2 (53.9%). The start was stopped in
the panel's placement.

Third start (7f0f195): the panel
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - note
   * - placement (ideal clocks)
     - +125.8
     - -14.0
     - 4,841.9 um2 of cells at synthesis, utilization 53.9%
   * - clock tree, before and after repair
     - +97.2, then +106.2
     - -70.6 at FF, then +9.9 at FF
     - ``4_cts_before_repair.txt``, ``4_cts.txt``
   * - global route, before and after repair
     - -66.0 (TNS -3,886.1), then +11.0
     - -37.9 at SS, then +10.0 at FF
     - overflow 0
   * - finish
     - +39.1 (FF +312.9)
     - +22.2 at SS, +1.2 at FF
     - 41,617 cells, 5,261.9 um2, SLVT 0.1%, 239,974 um of wire

The detailed route went from 14,074 violations after its first pass to 0,
with no antenna violation, and the mend stage had nothing to do.
``make final-panel`` took 43 min 41 s from synthesis, and ``make
views-final`` 1 min 21 s.

.. image:: release-run-5/epd_panel_final.png
   :alt: the routed panel of release-run-5

The panel's sign-off
--------------------

``signoff run signoff/epd_panel.toml -j 4 --record`` ran on this layout
with the bench of ``7f0f195`` in 64 min on four cores (its gate-level
bench ended after 59 min) and wrote the panel's rows of ``runs/signoff.csv``::

   PASS  mutants      2 of 2 items passed, 3863 s
   figures: ... synth_cells=39795 ... cell_area_um2=5262.5 wire_length_um=2.3997e+05 power_mw=42.377 period_ns=1.176 setup_slack_ns=0.052702 hold_slack_ns=0.000981 ...
   SIGNOFF PASS epd_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossing check passes since ``3b4f18f`` lists ``read_binary[6]`` of
the sample buffer (release-run-4). Static IR drop is 0.52% on VDD and
0.49% on VSS, coverage 98.2% of lines and 97.1% of branches, and the
mutant draw catches 27 of 30 and 20 of 20 in control logic. A
``--release`` run with the bench of ``4e147fc``, whose three further runs
catch two of those survivors, followed in 83 min on four cores beside the
top's route::

   PASS  gatesim      24 of 24 items passed, 4380 s
   PASS  mutants      2 of 2 items passed, 4968 s
   SIGNOFF PASS epd_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its draw catches 29 of 30, and 20 of 20 in control logic. Its figures
agree with the record's: setup +52.7 ps at SS and hold +1.0 ps at FF.

The top
-------

The top synthesized to 84,573 cells (31.7% SLVT) and placed at +27.7 ps
setup and +14.7 ps hold with ideal clocks (``4_place.log``), against
+8.5 ps at the first start. After the clock tree setup read +0.2 ps at SS
and hold -8.2 ps at FF. The global route ended at overflow 0; its repair
took setup from -88.1 to -2.7 ps and the second repair to +19.9 ps, with
hold +10.0 ps at FF. The detailed route ended at 785,645 um of wire, and
the first ECO pass read the extracted routes at::

   ss setup WNS 3.7 ps, TNS 0.0 ps, hold WNS 20.5 ps, TNS 0.0 ps
   ff setup WNS 215.2 ps, TNS 0.0 ps, hold WNS 3.8 ps, TNS 0.0 ps

The second and third ECO passes read +4.1 and +13.6 ps setup at SS and
+0.7 and +2.6 ps hold at FF, each followed by a whole reroute that ended
with 0 violations. The finish (787,697 um of wire) reads from its log::

   ss setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 23.6 ps, TNS 0.0 ps
   ff setup WNS 214.9 ps, TNS 0.0 ps, hold WNS 6.8 ps, TNS 0.0 ps

``make final-node`` took 222 min from the floorplan to GDS, the flow's
check found no ``fakeram_256x128`` in the GDS, and the picture is below.
The top's sign-off, its views, flat timing and the own checks of its
netlist were not run on this layout, so the top is not signed off.

.. image:: release-run-5/epd_node_final.png
   :alt: the routed top of release-run-5
