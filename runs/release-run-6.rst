release-run-6: the top's sign-off misses on release-run-5's layout
=================================================================

A whole ``make signoff`` of ``d7cffa1`` from a clean checkout rebuilt
release-run-5's layout at the RTL of ``7f0f195`` and failed the top's
sign-off on four items that ``signoff/pending`` did not cover. Its lines::

   epd_node:crossings:unlisted/func: 1 crossings with no [[crossing]] entry: fh_rst_n (asynchronous) to u_reset.u_fh_sync.stage1 (core_clk)
   epd_node:record:excepted_endpoints: 5536, recorded as 5094 (within 0.02)
   epd_node:record:synth_cells: 84573, recorded as 82673 (within 1.65e+03)
   epd_node:record:wire_length_um: 7.877e+05, recorded as 7.6536e+05 (within 1.53e+04)
   epd_node:electrical:slew/func/SS: 10 pins over; worst place6819/Y 0.3493 ns (at most 0.32), u_ep_core/u_gram_cache/_10858_/A1 0.3296 ns (at most 0.32)
   epd_node:electrical:slew/shift/SS: 10 pins over; worst place6819/Y 0.3493 ns (at most 0.32), u_ep_core/u_gram_cache/_10858_/A1 0.3296 ns (at most 0.32)
   epd_node:slack:setup/func/SS: -0.000222 ns (at least 0), soft_tready to u_soft_out/u_slice/out_data[2]$_DFFE_PP_/D; 1 of 33595 endpoints miss, by 0.000222 ns in all

release-run-5's finish had read setup +13.2 ps at SS on the same wires.

Causes
------

``node_reset`` has taken ``fh_rst_n`` through ``epd_sync2`` on
``core_clk`` since the third slot-pairing change, and the top's sign-off
had not run on a layout with it, so the crossing list was node-route-6's.
The record's top rows were node-route-6's for the same reason.

The constraints' port budgets count from the register that
``at_mean_arrival`` finds nearest the mean clock arrival, and that register
is chosen when the SDC is read. Every stage of the top's flow reads the SDC
before the parasitics, while the sign-off reads the SPEF first. Read both
ways on the top's clock tree (``4_cts_tree.odb``, placement parasitics
written as SPEF, functional mode), the two orders chose different
registers and the ``soft_tready`` input path differed by 2.7 ps::

   spef first: chosen core_clk,u_ep_core/u_gram_cache/g_entry[1].g_word[3].value[32]$_DFF_P_/CLK
               590.0 1086.9 v input external delay      154.4   slack (MET)
   sdc first:  chosen core_clk,u_ep_core/g_lane[0].u_lane/g_slot[4].g_layer[3].value[14]$_DFF_P_/CLK
               590.0 1084.2 v input external delay      157.1   slack (MET)

On the routed top the gap between the finish and the sign-off was 13.4 ps;
the two reference registers were not compared on that layout. The slew
misses lie on wires of the third ECO pass's whole reroute, after which
nothing repairs slew before the finish.

Changes
-------

- ``f7d53b0`` lists the crossing (scheme ``reset``, functional mode).
- ``d618145`` renews ``synth_cells`` with ``signoff run --only size
  --record`` on the synthesized netlist of this run (84,573 cells, 31.7%
  SLVT, the same as release-run-5's).
- ``0c1b38c`` adds the last ECO ``5_7_eco`` (``flow/node/eco_final.tcl``):
  the extracted parasitics of ``5_6_reroute`` are read before the
  functional mode's constraints, slew is repaired with a 10% margin, setup
  at SS with 10 ps and hold with 2 ps, new and resized cells are legalized
  with the rest locked, and only the changed nets are routed again.
  ``1f59dc7`` frees ``scan_en`` for its slew repair and groups the loads
  left over. After the trial below, the finish takes the stage only with
  ``FINISH_FROM=5_7_eco``.
- The slew and setup misses stand in ``signoff/pending`` with the figures
  above.
- ``excepted_endpoints`` and ``wire_length_um`` stand in
  ``signoff/pending`` with the figures above until a ``--record`` run on a
  layout of the new flow.

The run
-------

The run was started in the working checkout at ``d7cffa1``, with the same
commands and threads as release-run-5 (``make final-panel THREADS=8
PANEL_CPUS=0-7``, ``make views-final``, ``make synth-node THREADS=1
NODE_CPUS=11``, ``make final-node THREADS=8 NODE_CPUS=0-7
NODE_ROUTE_CPUS=0-10`` with eleven route threads). ``make final-node``
started once the new stage's rule was in ``flow/node.mk``, so it goes on
through ``5_7_eco``; the stages before it have the same inputs at
``d7cffa1`` and ``0c1b38c``. This machine's detailed
router runs about half as fast as release-run-5's, using about four of its
eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - release-run-6
     - release-run-5
   * - panel finish, setup and hold at SS / FF (ps)
     - +39.1 / +312.9, +22.2 / +1.2
     - the same
   * - panel route
     - 0 violations, 239,974 um
     - the same
   * - ``make final-panel``
     - 81 min
     - 43 min 41 s
   * - top synthesis
     - 84,573 cells
     - the same
   * - top placement, setup / hold (ps, ideal clocks)
     - +27.7 / +14.7
     - the same
   * - top clock tree, setup at SS / hold at FF (ps)
     - +0.2 / -8.2
     - the same
   * - top global route, setup at SS through its repairs (ps)
     - -88.1, -2.7, +19.9 (hold +10.0 at FF), overflow 0
     - the same
   * - top detailed route
     - 0 violations, 785,645 um
     - the same
   * - top first ECO pass, read on the extracted routes (ps)
     - setup +3.7 at SS, hold +3.8 at FF, 45 clock leaves split, 139 hold buffers
     - setup +3.7 at SS, hold +3.8 at FF

The run was stopped with the top in the reroute after its first ECO pass
(``5_4_reroute``, 34,226 violations after the first of its iterations).
Its later passes, finish and sign-off did not run. The panel's
layout picture is byte for byte release-run-5's. The top's
placement:

.. image:: release-run-6/epd_node_place.png
   :alt: the placed top of release-run-6

Checks run
----------

The panel's sign-off (``make signoff-panel SIGNOFF_PANEL_CPUS=11-14
SIGNOFF_PANEL_JOBS=4``, 101 min beside the top's stages) passed on this
run's layout, with the record's figures (setup +52.7 ps at SS, hold
+1.0 ps at FF, 42.38 mW)::

   PASS  gatesim      24 of 24 items passed, 5466 s
   PASS  mutants      2 of 2 items passed, 6078 s
   SIGNOFF PASS epd_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its draw caught 29 of 30, and 20 of 20 in control logic.

``signoff run signoff/epd_node.toml --only crossings`` on a scratch copy
whose layout was the top's scan-swapped netlist (``2_scan.odb``, before
placement) passed 7 of 7 items, with 1 crossing under ``reset/fh_rst_n``.
The final layout's crossings have not been checked.

The new stage ran twice in scratch folders. On the top's clock tree
(``4_cts.odb``, placement parasitics written as SPEF) it ran as far as the
start of its detailed route and was stopped there, since that database has
no wires to keep::

   ECO: 1 slack misses and 23 limit violations, parasitics read before the constraints
   ECO: 0 slack misses and 19 limit violations after the repair, new nets without wire
   ECO: 87 cells new, resized or moved, 69 cells more, 180 nets changed, 0 wires removed

On the top's first detailed route (``5_route``, 0 violations, 785,645 um,
and its extraction) it read what the flow's first ECO pass read at SS,
but 6.2 ps less setup slack at FF, where the reference registers differ::

   ss setup WNS 3.7 ps, TNS 0.0 ps, hold WNS 20.5 ps, TNS 0.0 ps
   ff setup WNS 209.0 ps, TNS 0.0 ps, hold WNS 3.8 ps, TNS 0.0 ps
   ECO: 0 slack misses and 76 limit violations, parasitics read before the constraints
   ECO: 0 slack misses and 75 limit violations after the repair, new nets without wire

The 75 left were scan-enable pins of the EP core's clock-gate copies (up to
359.2 ps), which the functional mode holds constant and the resizer
therefore passes by. ``1f59dc7`` frees ``scan_en`` for the slew repair and
groups the loads left over, as the earlier passes do. Run again to the end
of the slew repair on the same database::

   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0038] Inserted 12 buffers in 23 nets.
   ECO: 4 buffers for the loads left over the slew limit
   ECO: 0 limit violations after the slew repair

The first of the two runs on ``5_route`` (before ``1f59dc7``) went on to
route its 56 changed nets beside the kept wires. Its first iteration
reached 178 violations at 30% and stopped 7 min 30 s in, on the
scan-enable pin of an output-stage flop::

   [ERROR DRT-1231] Pin u_ep_core/u_output/buffer_data\[1\]\[12\]$_DFFE_PP_/SE does not have access point

The stage therefore stays out of the finish's path (``FINISH_FROM``
defaults to ``5_6_reroute`` again), and the slew and setup misses stand in
``signoff/pending``. Removing the wires of the nets around such a pin and
routing again, which served node-route-6's second pass, has not been
tried here.

The CI trial of ``0c1b38c`` (clean clone, empty ``HOME``, three cores
beside the layout runs) passed 11 steps and failed none in 61 min. Its
node mutant draw caught 25 of 30 (18 of 20 in control logic, 2 more proved
equivalent).
