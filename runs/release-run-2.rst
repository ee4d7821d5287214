release-run-2: make signoff from an empty build folder
======================================================

release-run-2 is the second try at release 1.0, after release-run-1 was
lost with its build folder. It is ``make signoff`` in a clone of the
repository with an empty build folder and an empty ``HOME``, begun at
``f74a162`` on 2026-12-27 at 22:16 and brought to ``2b857ad`` (the top
clock tree's root buffer for the panels' ``core_clk`` chains, below)
before the top's stages began; no stage had read the changed script
before that. Both levels' sign-off is given ``--release``::

   make signoff THREADS=4 PANEL_CPUS=0-3 NODE_CPUS=4-7 NODE_ROUTE_CPUS=0-13 \
     NODE_ROUTE_OPENROAD="NODE_THREADS=14 taskset -c 0-13 openroad -no_init -no_splash -exit -threads 14" \
     SIGNOFF_ARGS=--release SIGNOFF_PANEL_CPUS=0-3,14 SIGNOFF_PANEL_JOBS=5 \
     SIGNOFF_NODE_CPUS=0-14 SIGNOFF_NODE_JOBS=12 VIEWS_CPUS=8-10 VIEWS_THREADS=3 OWN_CPUS=11-14 OWN_THREADS=2

The top's synthesis was made first, beside the panel, by ``make synth-node
THREADS=4`` in the same build folder (4 min 51 s), which the recipe then
found built. The panel is built on four threads as in release-run-1, the
top's place, clock tree and global route stages on four, and its detailed
routes and ECO passes on fourteen (release-run-1: eight).

The panel
---------

The panel's stages gave release-run-1's results line for line: the
detailed route's violation counts (13,655, 2,302, 1,888, 87, 16, 3, 1),
the one M4 spacing marker at the Gram queue's register file, the mend's
stop on ``lanes[2].u_lane/lower_real[32]``'s SE pin and its retry to 0
violations, and a layout picture equal byte for byte. The panel took 1 h
41 min from the start of its synthesis (22:19) to its last view (00:00).

Its ``signoff run --release`` in the recipe passed every check it ran but
read no lock, since the clone stands where the command does not find the
locked limits (the lock item reported not applicable, with nothing
compared)::

   SIGNOFF PASS epd_panel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With the locked limits made reachable from the clone, ``make
signoff-panel SIGNOFF_ARGS=--release`` was run again in the same build
folder (six jobs, 25 min 32 s)::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS epd_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release-run-1's: setup +124.9 ps (func, SS), hold +3.6
ps at FF and +29.3 ps at SS, 42.16 mW, IR 0.516%, 227,777 um of wire,
40,539 placed cells, 35,703 logic cells, 56.2% utilization.

The top
-------

The clock tree of ``2b857ad`` drives the panels' ``core_clk`` chains from a
BUFx12 beside the port::

   u_panel0/core_clk: 4 buffers over 335 um
   u_panel1/core_clk: 2 buffers over 174 um
   u_panel2/core_clk: 2 buffers over 128 um
   u_panel3/core_clk: 4 buffers over 289 um
   core_clk port net: 2 loads

With the port's net light, the register tree comes out earlier than in
release-run-1 (taps' means 491.4 to 516.7 ps at SS, against 539.8 to
561.0 ps), while the panels' pins hardly move (panel 0 at 270.7 ps,
node-cts-4's 263.7 ps). The outer panels' registers, at their pin latency
plus the view's latest internal path (305.5 ps), now stand 40 to 63 ps
after the top's mean register latency (512.9 ps), which delay buffers
cannot take back; their boundary paths are left to the repairs::

   u_panel0: pin 270.7 ps plus 305.5 ps inside, top registers 512.9 ps, 0 delay buffers
   u_panel1: pin 188.5 ps plus 305.5 ps inside, top registers 512.9 ps, 1 delay buffers
   u_panel2: pin 189.8 ps plus 305.5 ps inside, top registers 512.9 ps, 2 delay buffers
   u_panel3: pin 246.9 ps plus 305.5 ps inside, top registers 512.9 ps, 0 delay buffers

The clock tree stage ends at::

   ss setup WNS 1.7 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps
   ff setup WNS 226.5 ps, TNS 0.0 ps, hold WNS -27.8 ps, TNS -424.2 ps

against setup -21.4 ps and hold +10.3 / -29.2 ps in release-run-1.

The ``core_clk`` port net at the clock tree stage, estimated from the
placement, is two BUFx12 inputs at the pin::

   Net core_clk
    Pin capacitance: 1.72-2.32
    Load pins
     clkbuf_panels_core_clk/A input (BUFx12_ASAP7_75t_L) 0.86-1.16 (321, 1)
     clkbuf_port_core_clk9756/A input (BUFx12_ASAP7_75t_L) 0.86-1.16 (321, 1)

The global route reached 0 overflow after 9 extra iterations (950,695 um),
as in release-run-1, and its stage ended at setup +1.1 ps, hold +22.7 /
+9.0 ps. The repair on the global routes then read, before and after::

   ss setup WNS -12.7 ps, TNS -18.2 ps, hold WNS 4.9 ps, TNS 0.0 ps
       final |       0 |      53 |        6 |      0 |     0 |    +0.0% |   21.395 | ...
   ss setup WNS -53.6 ps, TNS -1189.5 ps, hold WNS 26.4 ps, TNS 0.0 ps
   ff setup WNS 195.1 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps

Its setup repair ended at +21.4 ps on the routes that it estimated, and the
incremental global route of the nets that it changed gave -53.6 ps
(release-run-1: +5.3 ps). The worst path runs inside the combiner, from
``u_combiner/s2_first`` to ``u_combiner/seq_symbol[2]``, out and back over
254 um, with 96.8, 159.8 and 124.2 ps on its three long wires. Cell
positions in ``5_2_grt.odb`` (um)::

   u_combiner/s2_first$_DFFE_PP_    441.1  27.3
   u_combiner/place6318             417.2  25.6
   u_combiner/place6317             293.9  25.4
   u_combiner/wire21559             270.1  52.1  (13 loads)
   u_combiner/_09800_               186.8  23.8
   u_combiner/_09801_               187.1  24.0
   u_combiner/place6067             254.6  24.8
   u_combiner/place6066             398.5  25.4
   u_combiner/_09802_               445.6  25.4

Two gates of the combiner's cone stand 254 um west of the rest of it, where
other loads of the same net lie, so the path goes there and back. The flow
went on to the detailed route, whose ECO passes repair setup on the
extracted routes.

The detailed route on fourteen threads (39 min 43 s of routing, 47 min
with pin access) ended clean, at 759,748 um (release-run-1: 760,524 um in
1 h 11 min on eight)::

   [INFO DRT-0199]   Number of violations = 32466.
   [INFO DRT-0199]   Number of violations = 6026.
   [INFO DRT-0199]   Number of violations = 4278.
   [INFO DRT-0199]   Number of violations = 140.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   router violations 0

The first ECO pass read the extracted routes and repaired them::

   ss setup WNS -47.8 ps, TNS -227.8 ps, hold WNS 19.1 ps, TNS 0.0 ps
   ff setup WNS 207.4 ps, TNS 0.0 ps, hold WNS -6.2 ps, TNS -31.8 ps
   ECO: 755 kinds of miss and limit violations on the extracted routes
   ECO: 83 clock leaves split for register clock pin slew
   ECO: 13 buffers for new nets of more than 16 loads
       final |       0 |      30 |        0 |      0 |     1 |    +0.0% |   17.625 | ...
   [INFO RSZ-0032] Inserted 260 hold buffers.
   ECO: 360 cells more, 878 nets changed, 518 wires removed
   ECO: global routes written for the reroute

The worst paths on the extraction before the pass are the combiner's
path of the global-route repair above and its neighbours, from the same
register (``5_3_eco_setup_before.rpt``)::

   u_combiner/s2_first$_DFFE_PP_ -> u_combiner/seq_symbol[2]$_SDFFE_PN0P_          -47.8
   u_combiner/s2_first$_DFFE_PP_ -> u_combiner/seq_symbol[3]$_SDFFE_PN0P_          -42.6
   u_combiner/s2_first$_DFFE_PP_ -> u_combiner/u_scale/rounded_q[30]$_DFFE_PP_     -19.0
   u_combiner/s2_first$_DFFE_PP_ -> u_combiner/u_scale/rounded_q[32]$_DFFE_PP_     -16.9

Setup came to +17.6 ps (15 ps margin) with 30 cells resized, 26 of them by
threshold voltage; the reroute of the whole node along the ECO's global
routes began at 02:54 (98,103 signal wires removed).

The reroute along the first pass's global routes ended clean in 40 min
19 s of routing (46 min in all, release-run-1: 1 h 14 min on eight
threads), at 762,063 um::

   [INFO DRT-0199]   Number of violations = 32539.
   [INFO DRT-0199]   Number of violations = 5997.
   [INFO DRT-0199]   Number of violations = 4348.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   router violations 0

Its extraction, as the second ECO pass read it::

   ss setup WNS -14.1 ps, TNS -47.0 ps, hold WNS 19.3 ps, TNS 0.0 ps
   ff setup WNS 215.5 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps
   ECO: 234 kinds of miss and limit violations on the extracted routes

(release-run-1 at the same point: setup -24.8 ps, hold +12.3 / +0.9 ps,
172 misses and limit violations). The combiner's path is no longer among
the misses; the worst now run from ``u_ep_core/rotation[1]`` to clock-gate
enables of the EP core::

   u_ep_core/rotation[1]$_SDFF_PN0_ -> u_ep_core/g_lane[0].u_lane/g_slot[0].g_layer[3].u_gate/u_icg_copy3   -14.1
   u_ep_core/rotation[1]$_SDFF_PN0_ -> u_ep_core/g_lane[0].u_lane/g_slot[0].g_layer[3].u_gate/u_icg_copy1   -12.1
   u_ep_core/rotation[1]$_SDFF_PN0_ -> cts_clock_leaf_8                                                      -11.7

State of the run
----------------

The second ECO pass began at 03:35 on 2026-12-28. Its repair split 16
clock leaves, put 7 buffers on a new net of 107 loads and 5 on the loads
of a net left over the slew limit, resized one cell, and added 17 hold
buffers::

       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   13.809 | ...
       final |       0 |      17 |            0 |    +0.0% |   5.116 |   0.000 | ...
   ECO: 47 cells more, 103 nets changed, 56 wires removed

Its route of those nets was running when the run was stopped at the
session's end, so its database was not written.
The third pass, the finish, the top's sign-off, the views, check-views and
the own checks have not run. The build folder holds every stage to the
reroute and its extraction, from which the run goes on if the folder is
kept.

.. figure:: release-run-2/epd_node_reroute.png

   release-run-2, the top's cells and macros after the reroute
   (``5_4_reroute.odb``, drawn by ``flow/node/image.tcl`` and
   ``flow/panel/layout_image.py``): the four panels under the north edge,
   the EP core at the west end of the south strip, the Gram banks and the
   partial-sum store at its centre.

.. figure:: release-run-1/epd_panel_route.png

   The routed panel, whose picture in release-run-2 equals release-run-1's
   byte for byte.
