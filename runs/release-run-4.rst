release-run-4: both levels at the first slot-pairing mend
=========================================================

release-run-4 lays out the first slot-pairing mend (``eeec6db``) at both
levels in a clone of the repository, started at 04:45 on 2026-12-29. The
panel was made from synthesis to GDS and its views on four threads, with
the top's synthesis beside it::

   make final-panel THREADS=4 PANEL_CPUS=8-11
   make views-final THREADS=4 PANEL_CPUS=8-11
   make synth-node THREADS=1 NODE_CPUS=11

While the panel ran, the top's RTL changed to ``6c4d7b0`` (the sequencer's
floor path, below) and its placement scripts to ``b47a3e7`` (the fix for
release-run-3's combiner path). The top was synthesized again at
``6c4d7b0`` and laid out from global placement to GDS with the scripts of
``b47a3e7``. Neither commit touches the panel, so the panel's RTL,
constraints and flow are those of ``eeec6db`` throughout::

   make final-node THREADS=8 NODE_CPUS=0-7 NODE_ROUTE_CPUS=0-10 \
     NODE_ROUTE_OPENROAD="NODE_THREADS=11 taskset -c 0-10 openroad -no_init -no_splash -exit -threads 11"

The panel
---------

The panel synthesized to 39,405 cells with its six macros (8,086.4 um2 in
the synthesis report) and sits in the frozen outline at the floorplan::

   panel cells 4830.0 um2, macros 3323.9 um2, die 150.768 x 107.730 um, core 146.448 x 103.410 um, utilization 53.8%

The clock tree's repair took setup at SS from -21.0 to +3.6 ps and hold at
FF from -68.6 to +9.3 ps. The global route ended at overflow 0, and its
repair took setup from -158.8 ps (TNS -23,993.7 ps) to +5.4 ps. The
detailed route went from 13,778 violations to 0 in 27 min 25 s, with
234,523 um of wire and no antenna violation, so the mend stage had
nothing to do. The finish's report (``6_final.txt``) reads::

   cells 41233 (no taps, fill or macros), area 5233.6 um2
   utilization 56.5% (cells and macros over the core)
   SLVT 61 cells, 0.1%
   ss setup WNS 22.8 ps, TNS 0.0 ps, hold WNS 27.9 ps, TNS 0.0 ps
   ff setup WNS 285.0 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps

``make final-panel`` took 53 min 14 s on four threads (release-run-3: 47
min on eight), and ``make views-final`` wrote the LEF and the SS, TT and
FF timing models in 1 min 22 s. The flow's own check found no
``fakeram_256x128`` in the panel's netlist or GDS.

The panel's sign-off, for information
-------------------------------------

``signoff run signoff/epd_panel.toml -j 4`` was run on this layout
without ``--record`` or ``--release`` (26 min 58 s), to see where the
mend stands. It is not a release::

   FAIL  crossings    6 of 7 items passed, 241 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ingest.read_binary[6] (core_clk) to u_ingest.u_read_pointer_sync.stage1[6] (fh_clk). ...
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 884, recorded as 916 (within 0.02)
           fail setup_slack_ns: 0.026181, recorded as 0.12705 (within 0.0235)
   SIGNOFF FAIL epd_panel (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

The read pointer reaches ``fh_clk`` in Gray code through ``epd_sync2``.
Bit 6 is its top bit, where the Gray count equals the binary count, so
synthesis merged ``u_ingest.read_gray[6]`` into ``read_binary[6]``, as it
had done with ``write_gray[6]`` on the write side. The crossing list
names ``write_binary[6]`` for the write side but not ``read_binary[6]``,
so the check found one crossing without an entry. The same check passed
at release-run-3's RTL, before ``eeec6db`` changed the read side of
``panel_ingest``. The fix is to name ``read_binary[6]`` in the same
entry, which has not been done yet.

The record check compares the figures with ``runs/signoff.csv``, which
holds release-run-3's panel at ``67d78ad``. Setup slack fell from +127.1
to +26.2 ps at SS, on the path from the input ``psum_ready`` to the
enable of ``u_link_tx/u_spare_gate/u_icg``, and 32 fewer endpoints are
excepted. The path was not examined further in this run. Every other
check passed, among them bench (16 of 16), gatesim (24 of 24), mutants,
equivalence, routing, DRC (36 of 176 windows), LVS, the grid and IR. Hold
is +5.3 ps at FF, from ``u_chan_store/wdata_q[59]`` to the write data of
bank 2, and the power is 42.22 mW.

The top: the sequencer's floor path
-----------------------------------

A placement of ``eeec6db``'s top missed setup by 154.8 ps (78 endpoints,
TNS -32.0 ns) on the floor registers of ``u_seq`` (``ctl_slot_floor``).
These figures are the ones given in the message of ``6c4d7b0``, and that
placement's reports were not kept. The position of each taken slot, the
maximum over the four panels, the new lags, the offsets and each panel's
floor formed one combinational path. ``6c4d7b0`` registers the position
in the cycle of the take and the floors and lags in the next, and holds a
slot start while an update is in flight. The top's synthesis at
``6c4d7b0`` counts::

   cells 84411, of which buffers and ties 5902, macros 4
   SLVT 26805 cells, 31.8%

A first layout at ``6c4d7b0`` with that commit's placement scripts placed at
+5.8 ps (now on ``u_seq/lag[9]``) and reached +0.1 ps at SS after the
clock tree, with hold -21.9 ps at FF. It was stopped in the repair after
its global route (overflow 0 after nine extra iterations), since
``b47a3e7`` changed the global placement and global route scripts.

``b47a3e7`` holds each link's second slice and the 32 registers of
``u_seq`` that only the combiner reads over the banks and the store
through global placement. In release-run-3 the combiner spread east
after link 3's second slice while its parity selects stayed by the
sequencer's registers 250 um west, so its worst path ran about 470 um of
wire. The commit's trial on release-run-3's databases took setup after
repair on the global routes from -11.7 to +0.3 ps. It also holds the
clock tree's cells fixed from the global route on.

The top: placement to GDS
-------------------------

Global placement reported the holds::

   held 139 flops of u_link_rx0/u_combiner_slice in 16 rows from x 296.8 um
   held 32 registers of u_seq that only the combiner reads in 2 rows under the combiner's slices

Placement ended at 84,371 cells (12,884.3 um2, SLVT 26.4%), setup +1.0
ps and hold +18.6 ps with ideal clocks. Its worst path is the new
registered step of ``u_seq``, from ``position_q[0][7]`` to ``lag[20]``.
After the clock tree, setup was +0.5 ps at SS and hold -14.6 ps at SS
and -29.5 ps at FF (TNS -1,647.0 ps), after 10,804 hold buffers. The
global route ended at overflow 0 after five extra iterations (982,422
um). Its repair took setup from -90.4 ps (TNS -7,836.8 ps) to -6.6 ps on
``u_seq/lag[30]`` and added 517 hold buffers. The mend added 217 ties,
and the second repair ended at setup +14.6 ps and hold +23.1 / +9.6 ps
at SS / FF. The detailed route went from 33,047 violations to 0 in 20
min 43 s on eleven threads (793,408 um, no antenna violation, design
area 81,724 um2).

Each ECO pass reads the extracted routes, repairs on them and hands its
global routes to a whole reroute. The passes found:

.. list-table::
   :header-rows: 1

   * - pass
     - setup at SS, hold at FF as read
     - worst setup endpoint as read
     - kinds of miss
     - repair
     - cells added, nets changed
     - reroute that followed
   * - ``5_3_eco`` on the route
     - -28.5 ps (TNS -98.2), +3.3 ps
     - ``u_ep_core/u_update/diagonal_held[6]``, from ``u_ep_core/cavity_data_row[2]``
     - 621
     - 64 clock leaves split, 34 buffers for fanout and slew, 7 cells resized (+18.9 ps estimated), 152 hold buffers
     - 250, 591
     - ``5_4_reroute``, 34,159 to 0 violations in 22 min 6 s
   * - ``5_5_eco`` on ``5_4_reroute``
     - -0.7 ps (TNS -0.7), +0.4 ps
     - enable of a lane 1 clock gate, from ``u_ep_core/rotation[1]``
     - 288
     - 18 clock leaves split, 25 buffers for fanout and slew, 1 cell resized (+5.1 ps estimated), 32 hold buffers
     - 75, 161
     - ``5_5_reroute``, 34,533 to 0 in 21 min 12 s
   * - ``5_6_eco`` on ``5_5_reroute``
     - +10.0 ps, +0.9 ps
     - enable of another lane 1 clock gate, from ``u_ep_core/rotation[1]``
     - 46
     - 6 clock leaves split, no setup miss, 5 hold buffers
     - 11, 37
     - ``5_6_reroute``, 34,544 to 0 in 24 min 40 s

The slew reports read before the first two passes list 75 and 112 pins
over the 320 ps limit, almost all of them scan-enable pins of the EP
core's clock gates (up to 394.9 ps in the Gram cache). The third pass
found only ``place7099/Y`` at 325.4 ps, which its repair left in place,
and the finish's slew report still lists it. The finish read, on its own
extraction::

   ss setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 16.0 ps, TNS 0.0 ps
   ff setup WNS 229.7 ps, TNS 0.0 ps, hold WNS 1.7 ps, TNS 0.0 ps
   Design area 81772 um^2 70% utilization.

The worst setup path at SS runs from ``u_ep_core/rotation[0]`` to the
enable of ``u_ep_core/g_lane[0].u_lane/g_slot[1].g_layer[6].u_gate/u_icg_copy5``.
The worst hold path at FF is a scan path in the Gram cache, from
``g_entry[0].g_word[10].value[24]`` to the scan input of
``g_entry[0].g_word[12].value[63]``. The finish's reports give no path
for hold at SS or setup at FF, and no combiner path is among the worst
paths listed for ``core_clk``. The flow's check found no
``fakeram_256x128`` in the top's netlist or GDS. ``make final-node`` took
178 min 59 s from global placement to GDS.

Before and after
----------------

The top at release-run-3's RTL and scripts against this run, in ps at SS
unless a row says otherwise (release-run-3's figures as its record gives
them):

.. list-table::
   :header-rows: 1

   * - stage
     - release-run-3 (``67d78ad``, ``7b3ee74``)
     - release-run-4 (``6c4d7b0``, ``b47a3e7``)
   * - placement (ideal clocks)
     - +43.3
     - +1.0
   * - clock tree
     - +1.3
     - +0.5
   * - repair on the global routes
     - -11.7
     - -6.6
   * - mend and second repair
     - +20.7
     - +14.6
   * - first ECO pass, as read
     - +5.7
     - -28.5
   * - second ECO pass, as read
     - -39.1
     - -0.7
   * - third ECO pass, as read
     - -3.4
     - +10.0
   * - finish, setup (TNS)
     - -32.0 (-332.4)
     - +8.7 (0)
   * - finish, hold at SS / FF
     - +10.9 / +2.0
     - +16.0 / +1.7
   * - cells added by the three passes
     - 332, 65, 42
     - 250, 75, 11

The sequencer's floor path went from -154.8 ps at ``eeec6db`` to +5.8 ps
at ``6c4d7b0``, both at placement.

What failed or was not run
--------------------------

- The panel's sign-off failed ``crossings`` on the unlisted
  ``read_binary[6]`` and ``record`` on the setup slack and the excepted
  endpoints. It was run for information and was not a release.
- The top's sign-off was not run on this layout, nor were
  ``check-targets``, the four-state and scan-shift simulations, flat
  timing or the top's views. No sign-off figure (DRC, LVS, IR, slew at
  every pin) exists for the top here, and the slew of ``place7099/Y``
  stands unjudged.
- The top's cell count at the finish was not recorded, nor was the cell
  count of its first synthesis at ``eeec6db``, which the second replaced.
- The RTL of both levels changed again afterwards (``00c4dac``, a further
  slot-pairing mend in ``panel_ctrl`` and ``node_seq``), so this layout is
  not the one to be signed off.

Pictures
--------

The top's final layout, written by its finish stage:

.. image:: release-run-4/epd_node_final.png

The panel's final layout, written by its finish stage:

.. image:: release-run-4/epd_panel_final.png
