release-run-3: the abort and slot-pairing RTL from an empty build folder
=========================================================================

release-run-3 lays out the RTL of the abort and slot-pairing change
(specification, RTL freeze) with ``make signoff`` in a clone of the
repository, an empty build folder and an empty ``HOME``. The machine had
been replaced again, so release-run-2's build folder was lost before its
second ECO pass could finish, and its layout holds the RTL before the
change in any case. Both levels' sign-off is given ``--release``::

   make signoff THREADS=8 PANEL_CPUS=0-7 NODE_CPUS=0-7 NODE_ROUTE_CPUS=0-13 \
     NODE_ROUTE_OPENROAD="NODE_THREADS=14 taskset -c 0-13 openroad -no_init -no_splash -exit -threads 14" \
     SIGNOFF_ARGS=--release SIGNOFF_PANEL_CPUS=8-13 SIGNOFF_PANEL_JOBS=6 \
     SIGNOFF_NODE_CPUS=0-14 SIGNOFF_NODE_JOBS=12 VIEWS_CPUS=8-10 VIEWS_THREADS=3 OWN_CPUS=11-14 OWN_THREADS=2

The panel now runs on eight threads (release-run-2: four), and the top's
synthesis is made beside it by ``make synth-node THREADS=3``.

First start: the panel outline moved
------------------------------------

The first start carried the change's first RTL. The panel synthesized to
4,832.8 um2 of cells, about 130 um2 more than the frozen RTL, and the
floorplan stage, which then derived the outline from the cell area at
53%, drew a larger panel::

   panel cells 4832.8 um2, macros 3323.9 um2, die 152.010 x 108.540 um, core 147.690 x 104.220 um

The panel routed with 0 violations, but its sign-off failed the locked
outline goal (16,499 um2 against 16,234 to 16,251), and the top's grid
stage stopped, because the taller panels left too little room for the M7
straps above them at the north edge::

   [WARNING PDN-0178] Remaining channel (1.0800, 181.8360) - (645.1920, 184.1490) on M7 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The outline is frozen at RTL freeze, so the floorplan stage now sets it
(150.768 x 107.730 um) and the starting utilization moves instead::

   panel cells 4832.8 um2, macros 3323.9 um2, die 150.768 x 107.730 um, core 146.448 x 103.410 um, utilization 53.9%

Second start: stopped for the floor fix
---------------------------------------

With the frozen outline the panel closed its global route at setup -7.6
ps after repair and routed with 0 violations; the finish read setup +53.4
ps at SS and hold +1.3 ps at FF on its own extraction. The top reached its
clock tree. The run was then stopped, because ``reset_min`` run alone
showed that a panel cleared by a core reset did not take the floor and
lost one slot more than needed (``67d78ad``). That change touches the
panel, so every stage from synthesis was made again.

Third start, at ``67d78ad``
---------------------------

The run was started again at ``67d78ad`` at 19:31 on 2026-12-28, in the
same build folder; every stage from the panel's synthesis was made again,
since its inputs' content had changed.

The panel took 47 min from synthesis to GDS on eight threads::

   panel cells 4827.3 um2, macros 3323.9 um2, die 150.768 x 107.730 um, core 146.448 x 103.410 um, utilization 53.8%
   router violations 0
   router violations before the mend 0
   ss setup WNS 29.1 ps, TNS 0.0 ps, hold WNS 28.8 ps, TNS 0.0 ps
   ff setup WNS 289.3 ps, TNS 0.0 ps, hold WNS 0.9 ps, TNS 0.0 ps

The global route's repair ended at setup +9.6 ps, and the detailed route
left no violation (234,425 um), so the mend stage had nothing to do. Its
``signoff run --release`` (six jobs, 24 min 56 s) passed every check but
the comparison with the record::

   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 5236.1, recorded as 5122.4 (within 102)
           fail excepted_endpoints: 916, recorded as 896 (within 0.02)
           fail wire_length_um: 2.3443e+05, recorded as 2.2573e+05 (within 4.51e+03)
   SIGNOFF FAIL epd_panel (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record holds panel-route-4's figures, from the RTL before the change,
so the larger cell area (+2.2%), the 20 more excepted endpoints of the
new registers and the longer wire follow from the change itself. Its
figures: setup +127.1 ps (func, SS), hold +0.9 ps at FF, 42.33 mW, 12,900
timed endpoints; bench, coverage, mutants (control survivor 106 among
three), gatesim, equivalence, DRC, LVS, the grid and IR all passed. A whole run with ``--record`` on the same layout (seven
jobs, beside the top's stages) then passed and wrote the new figures into
``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS epd_panel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top was synthesized beside the panel (83,709 cells with buffers and
ties, SLVT 30.5% before placement) and reached its placement at setup
+43.3 ps and hold +18.5 ps (ideal clocks). Its clock tree ended at::

   ss setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 8.3 ps, TNS 0.0 ps
   ff setup WNS 230.0 ps, TNS 0.0 ps, hold WNS -23.8 ps, TNS -542.9 ps

close to release-run-2's +1.7 ps and +6.6 / -27.8 ps. The run was stopped
at 21:06 as the global route began, at the end of the session.


Fourth start: the release sign-off of the panel
-----------------------------------------------

The clone was moved to ``e399d09`` (records and documents only; the RTL,
constraints and flow of ``67d78ad``) and ``make signoff`` started again at
21:24 on 2026-12-28 with the same arguments, in the same build folder. Every
panel stage and the top's stages to the clock tree were kept, since their
inputs' content had not changed. The panel's ``signoff run --release``
(six jobs, 25 min 28 s) now passed, with the record holding its own
figures::

   PASS  mutants      2 of 2 items passed, 1521 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=39171 die_area_um2=16242 core_area_um2=15144 cell_area_um2=5236.1 wire_length_um=2.3443e+05 power_mw=42.327 period_ns=1.176 setup_slack_ns=0.12705 hold_slack_ns=0.000941 ...
   SIGNOFF PASS epd_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So the panel is signed off at the release bars at ``67d78ad``.

The top's global route on fourteen threads ran its extra iterations to
remove overflow and repaired timing on the global routes, from and to::

   ss setup WNS -133.2 ps, TNS -43360.7 ps, hold WNS -23.0 ps, TNS -569.1 ps
   ff setup WNS 204.4 ps, TNS 0.0 ps, hold WNS -29.1 ps, TNS -1824.0 ps

   ss setup WNS -11.7 ps, TNS -59.4 ps, hold WNS 10.7 ps, TNS 0.0 ps
   ff setup WNS 204.4 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps

(release-run-2 after the same repair: -53.6 ps).

The mend stage and the second global route ended at setup +20.7 ps and
hold +10.7 / +9.7 ps at SS / FF. The detailed route took 21 min 29 s on
fourteen threads (release-run-2: 39 min 43 s) and ended clean at 782,432
um::

   [INFO DRT-0199]   Number of violations = 33812.
   [INFO DRT-0199]   Number of violations = 6275.
   [INFO DRT-0199]   Number of violations = 4983.
   [INFO DRT-0199]   Number of violations = 203.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   router violations 0

The first ECO pass read on the extracted routes::

   ss setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
   ff setup WNS 223.6 ps, TNS 0.0 ps, hold WNS -5.2 ps, TNS -7.5 ps
   ECO: 864 kinds of miss and limit violations on the extracted routes

split 96 clock leaves for register clock-pin slew, buffered the loads left
over the slew limit, and added 332 cells in all. The reroute along its
global routes ended clean in 19 min 9 s of routing, and the second pass
then read::

   ss setup WNS -39.1 ps, TNS -661.0 ps, hold WNS 11.4 ps, TNS 0.0 ps
   ff setup WNS 210.3 ps, TNS 0.0 ps, hold WNS -0.8 ps, TNS -0.8 ps
   ECO: 330 kinds of miss and limit violations on the extracted routes

Its repair split 17 more clock leaves, buffered four new nets of more
than 16 loads (23 buffers), resized 10 cells (setup +5.8 ps on the routes
that it estimated) and added 17 hold buffers. Its incremental route of
the 150 changed nets then failed: two starts stopped on pins without an
access point (DRT-1231), whose neighbours' wires the stage removes, and
the third stayed at 96 violations from its seventh iteration to its
sixtieth::

   [INFO DRT-0199]   Number of violations = 1920.
   [INFO DRT-0199]   Number of violations = 96.
   ...
   [INFO DRT-0199]   Number of violations = 96.
   router violations 96
   Error: eco.tcl, 475 the ECO's route leaves 96 router violations

The report names 30 shorts, 25 spacing, 21 end-of-line keep-out, 6
end-of-line spacing, 6 cut spacing and 8 recheck violations, most of them
between the pass's new cells and nets (``eco2_clock_leaf_*``,
``eco2_fanout_*``) and kept wires of other nets, and three against new
clock buffers themselves. The router's repair keeps those wires, so the
ECO stage now removes the wires of every net that the report names and
those around each cell that it names, and routes again, three times at
most (``ed81f36``). The change to the stage's script makes its first pass
and the reroute run again too, since their inputs' content changed.

Fifth start, at ``ed81f36``
---------------------------

``make signoff`` was started again at 23:33 in the same build folder.
Two lines of the clone's Makefile were changed by hand and not committed:
the panel's sign-off, which had passed with ``--release`` in the fourth
start, is left out, and the top's sign-off is given ``--record`` in place
of ``--release``, since its mutant item stands open in ``signoff/pending``
(a release fails on any open item) and ``runs/signoff.csv`` still holds
node-route-6's top figures.

While the second pass ran, the clone was moved on to ``df343e7``, whose
change is to the bench alone, so that the top's sign-off runs its bench.
The first pass and the reroute were made again from the changed script
and gave the same figures (332 cells more, 810 nets changed; setup -39.1
ps at SS after the reroute). The second pass again stopped twice on pins
without an access point and then stayed at 96 violations for 60
iterations; it removed the wires of the 68 signal nets that the report
named and those around the three clock buffers that it named, and the next
start, with every wire of those nets routed anew, gave the same 96
violations at the same places (its report after ten iterations equals the
first one line for line). The run was stopped at 00:57 on 2026-12-29.
node-route-5 had met the same stop in its first ECO pass, which is why
that pass ends at global routes for a whole reroute; the second pass now
does the same (``4ee1e60``): it ends at global routes, a second reroute
(``5_5_reroute``) routes the whole node along them, and the third pass
routes only its own changed nets.

Sixth start, at ``4ee1e60``
---------------------------

The script change leaves the first pass's branch and the first reroute's
defaults as they were, so the two stages' stamps were renewed by hand in
the build folder and their databases kept (a build from an empty folder
makes them again with the same result). ``make signoff`` was started
again at 00:59 on 2026-12-29, from the second ECO pass, with the same
Makefile lines changed as in the fifth start.

The second ECO pass handed its global routes on (65 cells more, 150 nets
changed), and the second reroute ended clean in about 18 min. The third
pass then read::

   ss setup WNS -3.4 ps, TNS -5.0 ps, hold WNS 10.3 ps, TNS 0.0 ps
   ff setup WNS 195.0 ps, TNS 0.0 ps, hold WNS 2.5 ps, TNS 0.0 ps
   ECO: 104 kinds of miss and limit violations on the extracted routes

and added 42 cells, changing 83 nets. Its own route of those nets stopped
twice more on pins without an access point (flops of the EP core's lane
registers, the first the same flop as in the second pass), and its last
start stayed at 1,392 violations. The run was stopped at 01:56.

Seventh start, at ``7b3ee74``
-----------------------------

Every ECO pass now ends at global routes, and a third reroute
(``5_6_reroute``) makes the database that the finish takes; the ECO
stage's own route is removed (``7b3ee74``). The change leaves the first
two passes' results as they were (their branch, the hand-off, is the same)
and the reroute's defaults unchanged, so the stamps were again renewed by
hand and every database to the second reroute kept. ``make signoff`` was
started again at 01:57 from the third pass.

The third pass handed on its global routes (42 cells more, 83 nets
changed), and the third reroute ended clean in 19 min 0 s of routing. The
finish then read, on its own extraction::

   ss setup WNS -32.0 ps, TNS -332.4 ps, hold WNS 10.9 ps, TNS 0.0 ps
   ff setup WNS 195.1 ps, TNS 0.0 ps, hold WNS 2.0 ps, TNS 0.0 ps
   Design area 81620 um^2 70% utilization.

The top is laid out to GDS at ``67d78ad``'s RTL, but misses setup by
32.0 ps at SS. Each whole reroute moves the worst slack by tens of
picoseconds against the ECO's estimate (+5.7 to -39.1, +5.8 to -3.4, +5.0
to -32.0 ps), so a reroute after the last repair does not close. The
worst path is the one that the third pass had repaired, from
``u_combiner/s2_first`` to ``u_combiner/u_scale/rounded_q[26]``, through
the combiner's cone split by placement (release-run-2): four stages at
the ends of long wires take 126.2, 110.0, 97.0 and 103.0 ps of its
1,095.3 ps through 24 cells. The cure belongs in placement (the combiner and its scale unit kept
together), or in an ECO whose own route ends clean; neither is made yet.

Of the own checks, ``make check-targets`` passed on the final databases
(top 99,254 cells, SLVT 21.3%; panel 41,035 cells, SLVT 0.1%; channels
3.984 to 10.032 um; no ``fakeram_256x128`` in either level's netlist or
GDS), and the four-state simulation passed on the RTL and the final
netlist (no unknown control output in 164 samples). The top's sign-off
(``signoff run --record``) started at 02:27 and was stopped at 03:03, at
the session's end. The checks that it had ended::

   PASS  lock, size, design, bench (17 of 17), equiv, structure, placement,
         crossings, coverage, rtl, lvs (7 of 7), gatesim (24 of 24), grid (7 of 7)
   OPEN  mutants      1 of 2 items passed, 1665 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

It could not pass as a whole, since its slack check would fail on the
setup miss and its mutant item is open, and ``runs/signoff.csv`` was not
rewritten. The scan-shift check passed (51 chains); the views, flat
timing, check-views and check-own-scripts had not ended.

The top's final layout, written by its finish stage (``final.gds``, drawn
by ``flow/node/route_image.py``):

.. image:: release-run-3/epd_node_final.png

The panel's final layout, written by its finish stage:

.. image:: release-run-3/epd_panel_final.png
