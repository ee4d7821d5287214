panel-route-4: far clock flops on a fed buffer, test_mode repeaters
===================================================================

The panel of panel-route-3 was rebuilt from its ``4_place.odb`` through the
clock tree, global and detailed route, fill, GDS and the LEF and SS, TT and
FF views, with two changes in ``flow/panel/cts.tcl`` and
``flow/panel/global_route.tcl``. Synthesis, floorplan and placement were not
run again, and the LEF is byte for byte the one of panel-route-3. Sign-off
then ran on the result, first ``--only clocks,electrical,slack`` and then
whole.

.. figure:: panel-route-4/epd_panel_route.png

   Routed panel. The two clock feed nets pass under the Gram accumulator,
   between the core and the south die edge.

Far clock flops
---------------

In panel-route-3 a repeater at the Gram accumulator's north end
(``clkbuf_end_1`` at 75.4, 37.5 um) drove 27 ``u_link_tx`` flops at the
south edge east of the macro (x 80.8 to 89.4 um, y 2.2 to 4.3 um) itself.
A net that drives flops is a leaf, and the global router keeps only the
clock nets above the leaves on the clock layers. It routed the 40 um leaf
as a signal, on M2 and M3 only. Read back from the panel-route-3 databases
at SS::

   clknet_end_1: guides M2 61 M3 23 M1 25, box 75.81 1.71 89.49 42.18
   clkbuf_end_1   BUFx12_ASAP7_75t_L  at 75.4 37.5  drives 27 sinks  arrival 317.7  slew 30.7
   u_link_tx/main_value[33]$_DFF_P_/CLK            arrival 349.6  slew 100.4

That wire added 32 ps of delay and 70 ps of slew (late arrivals, 5% OCV),
so the flops were both late and slow. The repeater's 40 um branch also loaded the parent net of every other
leaf of the tree.

The far flops now hang on a BUFx12 at their centroid (``clkbuf_far_N``),
fed by a BUFx8 (``clkbuf_feed_N``) that stands beside the leaf's parent
buffer on the clock gate's output. The far flops thus sit two buffers below
the gate, as the other leaves do. The feed net drives no flop, so it is
routed as a clock. The router took it under the macro, in the 2.16 um
between the core and the south die edge, on M4 and for 6.3 um on M2::

   21 flops across u_gram_acc/u_queue/u_macro from their leaves moved to clkbuf_far_0, fed beside clkbuf_0_u_link_tx\/spare_clk
   27 flops across u_gram_acc/u_queue/u_macro from their leaves moved to clkbuf_far_1, fed beside clkbuf_0_u_link_tx\/main_clk
   clknet_feed_1: guides M1 2 M2 5 M3 6 M4 4 M5 1, box 69.54 1.71 84.93 3.99

A BUFx16f was tried first as the feed. At the clock-tree stage, read in the
same way, its input load gave the ``u_main_gate`` ICGx1 63 ps of output
slew at SS against 39 ps with a BUFx8, and put the gated tree's leaves at
283.3 ps against 266.4 ps. The BUFx8 was kept.

The clock-tree stage was judged from the latencies at the register clock
pins, at SS with placement parasitics, against the mean over all
``core_clk`` registers as sign-off measures port skew. Placement parasitics
do not see the macro, so global routes were read as well.

.. list-table::
   :header-rows: 1

   * - stage, parasitics
     - port skew, panel-route-3
     - port skew, panel-route-4
     - worst register clock slew at SS, panel-route-3
     - same, panel-route-4
   * - clock tree, placement
     - 25.2 ps
     - 11.2 ps
     - 75.0 ps (27 pins over 60)
     - 26.4 ps
   * - global route after repair, global routes
     - 77.2 ps
     - 51.4 ps
     - 135.8 ps (48 pins over 60)
     - 28.8 ps
   * - final, the flow's SPEF
     - 61.4 ps
     - 47.0 ps
     - 100.4 ps
     - 28.4 ps

The port skew that is left comes from the gated ``u_link_tx`` trees as a
whole, west leaves and far flops alike. Their clock gates hang on
``clkbuf_leaf_2_core_clk`` (59.6, 17.8 um), whose input net comes from
``clkbuf_1_0__f_core_clk`` (80.8, 13.5 um) on the other side of the same
macro. On the global routes that net reached the leaf buffer with 108.7 ps
of slew, 35 ps after its driver. On a scratch copy of ``5_1_grt.odb``, the
two gates' clock pins were moved to the output net of
``clkbuf_3_1_0_core_clk_regs`` (57.1, 23.8 um, about 28 ps earlier) and the
changed nets routed again. Port skew fell from 51.4 to 30.1 ps on global
routes, with setup and hold at SS still positive (+82.2 and +32.7 ps in the
``func`` mode). That change was not carried into the flow.

test_mode net
-------------

The ``test_mode`` port sits at the east end of the south edge. Its input
buffer (``test_mode_input2198``, BUFx2 at 129.5, 2.2 um) fed the bypass
inverters of both reset synchronisers, ``u_core_reset/_07_`` at 54.9, 3.5 um
and ``u_fh_reset/_07_`` at 67.8, 96.1 um, over 38.6 fF of wire. Read in the
flow's own mode on the panel-route-3 ``5_1_grt.odb``, the global routes
already put it over the limit::

   Pin                                    Limit    Slew   Slack
   u_core_reset/_07_/A                   320.00  445.46 -125.46 (VIOLATED)
   u_fh_reset/_07_/A                     320.00  434.49 -114.49 (VIOLATED)

A ``repair_design -slew_margin 20`` in that session mended it with three
buffers, so the flow's own repair passes must have measured the net before
its last reroute. Why they missed it was not traced further.

The global-route stage now places four BUFx4 repeaters on the net before
routing, at most 40 um apart along the line from the port buffer to each
synchroniser (one to ``u_core_reset``, three to ``u_fh_reset``), and
reports any slew or capacitance violator at its end. It reported none.

.. list-table::
   :header-rows: 1

   * - ``test_mode`` slew at SS
     - panel-route-3
     - panel-route-4
   * - global routes, ``u_core_reset/_07_/A`` / ``u_fh_reset/_07_/A``
     - 445.5 / 434.5 ps
     - 42.9 / 40.9 ps
   * - extracted, the same pins
     - 387.8 / 371.7 ps
     - 32.1 / 31.3 ps

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at SS / FF
     - cells
   * - clock tree
     - +34.0 ps
     - +20.9 / +9.7 ps
     - 40,034
   * - global route, before repair
     - -284.2 ps (``scan_en`` tree in the flow's own mode)
     - -38.1 / -40.0 ps
     - 40,038
   * - global route, after both repairs
     - -13.4 ps (``scan_en`` into the ``u_ingest`` synchronisers' SE)
     - +32.7 / +10.0 ps
     - 40,577
   * - final, extracted
     - +23.6 ps
     - +23.8 / +2.6 ps
     - 40,577

Detailed route reached 0 violations in the sixth iteration (13,689, 2,299,
1,958, 53, 4, 4, 0), in 42 minutes on four cores. SLVT 0.2% (73 cells),
utilization 55.8% over the core.

Sign-off
--------

``signoff run signoff/epd_panel.toml --only clocks,electrical,slack``
(output ``build/signoff-panel-timing``, 11 minutes) gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 456 s
         fail pending/slew/*: nothing fails under the pending row epd_panel:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed, 456 s
   FAIL  clocks       16 of 17 items passed, 670 s
         fail pending/*: nothing fails under the pending row epd_panel:clocks:*: remove the row
   figures: period_ns=1.176 setup_slack_ns=0.11405 hold_slack_ns=0.002552

Both failures are the two pending rows, under which nothing fails now. The
items themselves::

   port_skew/func/SS/core_clk  0.046993 ns (at most 0.0588), u_link_tx/main_value[40]$_DFF_P_/CLK at 0.3059, mean 0.2589; 0 of 164 port registers over
   port_skew/func/TT/core_clk  0.038538 ns (at most 0.0588)
   port_skew/func/FF/core_clk  0.033386 ns (at most 0.0588)
   slew/func/TT                21.899 ps (at most 60), u_link_tx/main_value[40]$_DFF_P_/CLK; 0 of 2959 pins over
   slew/func/SS                0 pins over; worst lanes[0].u_lane/_4534_/B 0.2846 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - panel-route-3
     - panel-route-4
   * - setup slack, func, SS
     - +116.8 ps
     - +114.0 ps
   * - hold slack, func, FF
     - +1.6 ps
     - +2.6 ps
   * - port skew, SS, ``core_clk``
     - 61.4 ps (limit 58.8)
     - 47.0 ps
   * - register clock slew, TT
     - 98.3 ps (limit 60)
     - 21.9 ps
   * - clock skew, SS, ``core_clk``
     - 78.7 ps (read from the flow's SPEF)
     - 75.0 ps
   * - worst signal slew, SS
     - 387.8 ps (``test_mode``)
     - 284.6 ps (``lanes[0].u_lane``)
   * - cells after routing
     - 40,530
     - 40,577

The port skew meets its limit with 11.8 ps to spare, short of the 40 ps
aimed for.

``signoff run signoff/epd_panel.toml`` (output ``build/signoff-panel``,
43 minutes on four cores, without ``--record``) ended::

   PASS  mutants      2 of 2 items passed, 2601 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=68 bench_lanes=4 bench_slot_cycles=3.6996e+05 synth_cells=38714 die_area_um2=16242 core_area_um2=15144 cell_area_um2=5122.4 wire_length_um=2.2573e+05 power_mw=42.137 period_ns=1.176 setup_slack_ns=0.11405 hold_slack_ns=0.002552 timed_endpoints=12852 exceptions=12 excepted_endpoints=896 max_delays_ns=13.21
   SIGNOFF FAIL epd_panel (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its clocks and electrical items are those of the timing run above, and
they fail only on the two pending rows, which can go. Every other check
passed: lock, design, size, placement, structure, grid, lvs, equiv,
crossings, routing (0 violations), power (42.14 mW on the workload at TT),
macros, bench, coverage (100% of lines, 99.4% of branches), parasitics,
slack, corners, ir (0.52% on VDD, 0.49% on VSS, limit 1.0%), rtl,
exceptions, constrained, sdc, gatesim, drc, mutants (29 of 30, and 19 of
20 in control) and record. The DRC deck ran on 36 of the die's 176 windows,
so most of the die was not checked by it.

With the two rows removed from ``signoff/pending``, the whole run was
repeated on the same build (output ``build/signoff-panel-whole``, 51
minutes on three cores, without ``--record``)::

   PASS  clocks       16 of 16 items passed, 2144 s
   PASS  electrical   13 of 13 items passed, 1323 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS epd_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

So the panel of panel-route-4 is signed off. Antenna rules are not judged
(the kit has none), and the figures in ``runs/signoff.csv`` are still those
of panel-route-3, which this run's lie within 2% of.

The fakeram and fakeregfile views are typical only and have no layout, so
timing through the macros, power and IR drop are estimates, and DRC and LVS
read only their LEF pins.

Run times
---------

On four cores: clock tree and repair 3.2 min, global route with the
repeaters and both repair passes 11 min, detailed route 50 min with pin
access, finish, extraction, GDS and picture 2.5 min, the abstract and the
three timing views 2.6 min. The clock tree stage ran twice, once with the
BUFx16f feed. The first global route was stopped because its repeater
loop looked each new buffer up by the name it had passed, which
``insert_buffer`` extends with the module and a number, and so left the
chains open. The
scratch global routes and the reclocking trial took about 13 minutes.

Whole run under the limits of ``7573078``
-----------------------------------------

The locked limits changed at RTL freeze (``cells`` 78,000 and the frozen
outline as a die-area goal of 16,234 to 16,251 um2). The same layout went
through ``signoff run signoff/epd_panel.toml --record -j 3`` again in a clean
clone of ``0860695``, in 53 min on three cores::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 887 s
   SIGNOFF PASS epd_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace the panel's rows of ``runs/signoff.csv``: die 16,242.2
um2, setup +114.1 ps at SS, hold +2.6 ps, 42.1 mW on the workload, 38,714
cells at synthesis. The cell area reads 5,122.4 um2 against 5,118.7 in the
first run on the same database; the cause of the difference was not looked
into.
