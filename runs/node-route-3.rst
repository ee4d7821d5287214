node-route-3: the top from a new synthesis with an H-tree register trunk
========================================================================

The top was synthesized, placed and given its clock tree afresh in a clone
of ``8544043`` (views and GDS of panel-route-4): synthesis with the
canonicalization of ``39e1a57``, the clock tree with the trunk of
``ef2783c`` on the constraints of ``8544043``, the global routes with
``ef2783c``'s stage, and the mend and repair on the global routes with the
stages and constraints of ``d72a061`` and ``237ab3d``. Stages ran on four
threads up to the clock tree and on eight after it. Timing is at SS with 5% OCV and the clock uncertainty,
hold at SS and FF, on placement parasitics up to the clock tree and on
global-route parasitics after it.

.. figure:: node-route-3/epd_node_place.png

   The placed top of node-route-3: the panels in the north band, the core's
   logic and its four SRAMs in the south strip, the keep-out at the
   south-east corner.

Synthesis
---------

The whole sign-off run of node-route-2 failed its rtl check with 1,827 of
15,012 registers reported as different from the RTL, while equivalence
with the synthesized netlist passed. Its list of unpaired points showed
why: synthesis had inferred the RTL's small arrays as memories and widened
them into a few long words, so their flops were named by the bit of those
words, not by the RTL's word and bit::

   only in the RTL: u_ep_core.u_recip.stage_remainder[1][18]    (160 such)
   only in the final netlist: u_ep_core.u_recip.stage_remainder[0][100]    (140 such)
   differs registers u_ep_core.g_lane[0].u_lane.written[1][0]

The canonicalization step now maps every array to flops, one register a
word, before synthesis can widen it (``flow/epd_node/canonicalize.tcl``).
The new netlist names them ``stage_remainder[1][18]`` and
``written[1][0]``, as the RTL does, and holds 82,814 cells (83,064 before;
15,083 flops on ``core_clk``, 200 on ``cfg_clk``). A first attempt with
slang's ``--no-implicit-memories`` flattened each array into one vector
(``written[13]``) and was dropped. Whether the rtl check now passes is for
the next whole sign-off run; it was not run on this netlist.

Placement
---------

``make place-node``: setup +45.2 ps at placement, hold +8.0 ps (ideal
clocks), 79,868 um2 of cells, 69% of the rows.

Clock tree
----------

The routed top of node-route-2 was read with its extracted parasitics to
find where its register latencies (538.1 to 717.6 ps at SS, mean 598.1)
spread. They followed the stock trunk's two halves: its root fed a west
and an east branch that reached the second level at 338 and 402 ps, and
below that the trees of both halves were level within 20 ps each::

   clkbuf_1_0_0_core_clk_regs  at 279.5, 34.6  in 199.9  out 253.5 | 5,059 sinks, mean 553.5
   clkbuf_1_1_0_core_clk_regs  at 344.7, 34.6  in 227.2  out 288.5 | 3,369 sinks, mean 620.7

The gated registers, on a tree of their own, were another 40 ps later on
average (620.5 against 580.4 ps), after the levelling on the global routes
had added delay to their root.

The stage now builds an H-tree of its own below the ``core_clk`` port
(``flow/node/clock_trunk.tcl``): five levels of BUFx16f over 32 columns of
19.9 um, a repeater every 60 um at most, each branch of a level as long as
its twin, and in each column one tap for the registers and one for the
clock gates. The tree builder grows only the trees below the 55 taps, and
delay buffers ahead of the earlier taps level their register means::

   core_clk trunk: 5 levels, 32 columns of 19.9 um at y 38.3 um, 126 buffers, 55 taps
   taps round 0: 55 taps, mean latency 465.8 to 530.7 ps
   taps round 3: 55 taps, mean latency 529.8 to 556.1 ps
   92 delay buffers ahead of the taps

After the panels' chains, the hold chains and repair, the stage's report
reads the trunk's last level within 10.2 ps and the taps' means within
19.8 ps::

   trunk level root: 1 buffers, input at 72.3 to 72.3 ps
   trunk level 2: 8 buffers, input at 234.6 to 272.6 ps
   trunk level 5: 32 buffers, input at 361.2 to 371.4 ps
   taps: 55, register mean latency 540.1 to 559.9 ps
   ss setup WNS -31.5 ps, TNS -761.5 ps, hold WNS -9.6 ps, TNS -19.6 ps
   ff setup WNS 231.4 ps, TNS 0.0 ps, hold WNS -39.7 ps, TNS -301.9 ps

The setup miss runs from ``u_seq`` in column 6 to ``u_combiner`` in column
19, through two hold cells. Below their common root the two clock paths
take about 490 ps each, so the 5% derates cost the path about 98 ps that
the reconvergence credit (14.2 ps) does not return. The register tree's
latency, about 550 ps at SS, is set by its stage count (ten trunk stages
of 30 to 45 ps, three below the taps), not by its wires.

The stage added 10,648 hold buffers (12,137 in node-route-2), most on
scan paths, and 1,572 hold chain cells at the panels' fh inputs.

Global route
------------

``flow/node/global_route.tcl`` on eight threads. The router needed all 50
of its extra iterations and 80 minutes to clear its overflow (23 and 20
minutes in node-route-2), and its wire came out 11% longer (1,285,392 um
against 1,161,547); the cause was not looked into::

   Total          8043800       1841178           22.89%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 01:19:36

On the global routes the taps read 77 ps apart and were levelled again
(164 delay buffers), and the register tree's latency rose by about 100 ps
over the placement estimate::

   taps round 0: 55 taps, mean latency 556.3 to 633.2 ps
   taps round 3: 55 taps, mean latency 632.2 to 656.2 ps
   u_panel2: pin 389.2 ps plus 317.2 ps inside, top registers 650.5 ps, 0 delay buffers

Panels 2 and 3 now sit 56 ps after the top's mean, which delay buffers at
the panels cannot take back. Before repair the routes read setup -355.5 ps
at SS on 1,706 endpoints and hold -82.0 ps at FF; repair took setup to
-11.8 ps and hold to +10.0 ps (644 hold buffers). The stage's last report,
after antenna repair and the incremental routes, reads::

   ss setup WNS -159.7 ps, TNS -1359.0 ps, hold WNS 16.5 ps, TNS 0.0 ps
   ff setup WNS 92.0 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
   trunk level 5: 32 buffers, input at 372.2 to 423.0 ps
   taps: 55, register mean latency 636.1 to 661.8 ps

The worst paths run through the combiner's adder behind two hold buffers,
one of them an HB2 driving 10.3 fF (181.9 ps, 242 ps of slew). The trunk's
last level spreads over 50.8 ps on the global routes against 10.2 ps on
placement, since the router does not give twin branches twin routes.

Mend and repair
---------------

The mend stage (``d72a061``) split 198 tie nets and cut the fh hold
chains to two cells, 1,131 cells in all::

   ECO: 198 tie cells added beside their loads
   ECO: 1131 hold chain cells cut

The constraints of ``d72a061`` time the fh ports from each panel's
``fh_clk`` pin. A run of ``signoff run --only sdc,slack`` with them on
node-route-2's final views (seven and eight chain cells) passed sdc (22 of
22) and read the expected setup miss on those ports, -160.4 ps at SS on
``smp0_tvalid``, with the hold misses of the pending row unchanged.

The repair stage (``flow/node/grt_repair.tcl`` of ``237ab3d``) opened the
mended routes at the figures above (setup -159.7 ps at SS, hold +16.5 and
+9.9 ps), repaired 260 slew misses with the 20% margin (319 buffers) and
took setup to -41.1 ps at SS on 5 endpoints (TNS -111.3 ps)::

   [INFO RSZ-0034] Found 260 slew violations.
   [INFO RSZ-0038] Inserted 319 buffers in 242 nets.
       final |       5 |     161 |       24 |      1 |    29 |    +0.0% |  -41.056 |   -43706.6 |     -111.3 |      5 | u_combiner/s1_data\[48\]$_DFFE_PP_/D
   556 link slice registers repaired with 80 ps of hold uncertainty
   [INFO RSZ-0046] Found 5413 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -60.113 | -41689.449 | u_link_rx0/u_panel_slice/skid_data[17]$_DFFE_PP_/D

The hold repair that follows, with the 20 ps margin, the link slices'
extra 70 ps and no setup to give back, had printed no further line after
50 minutes and was stopped. The margin over every endpoint asked for ten
picoseconds more than the stages before had left on 5,413 of them, so
``b8e3344`` repairs hold at their 10 ps margin and keeps the extra 70 ps
only on the link slices. The stage was started again with it from the
same mended routes.

Started again at the 10 ps hold margin (``b8e3344``), the stage repeated
the slew and setup repairs above, then found 1,115 endpoints short of hold
(most of them the link slices with their extra 70 ps) and added 2,313 hold
buffers. Its last report, after the incremental routes in the same
session, reads::

   [INFO RSZ-0046] Found 1115 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2313 hold buffers.
   ss setup WNS -39.9 ps, TNS -68.5 ps, hold WNS 16.5 ps, TNS 0.0 ps
   ff setup WNS 177.8 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps
   wrote build/epd_node/5_2_grt.odb

The setup misses end at the partial-sum store's inputs (-39.9 ps) and in
the combiner's first stage (``s1_data[48]``, -23.1 ps). One slew miss is
left on a clock net, which ``repair_design`` does not touch: the input of
``u_panel3_core_clk_chain_2`` reads 421.9 ps against 320 on the global
routes, a chain segment of the panels' ``core_clk`` whose route runs longer
than the 90 um the chain was spaced for. These figures come from the
session that wrote the routes; node-route-2 read its global routes worse
when opened afresh.

Detailed route
--------------

``make route-node`` took the repaired global routes (``5_2_grt.odb``) in
the same clone, on ten threads, with ``flow/node/route.tcl`` unchanged
since node-route-2. It ended clean after 1 h 4 min::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1048561 um.
   Total number of vias = 1172523.
   [INFO DRT-0267] cpu time = 09:31:11, elapsed time = 01:03:33, memory = 12166.92 (MB), peak = 14773.07 (MB)
   router violations 0
   [INFO ANT-0002] Found 0 net violations.

ECO on the extracted routes
---------------------------

The routed top was extracted in a session of its own and the ECO stage
(``flow/node/eco.tcl``) opened it at these figures::

   ss setup WNS -32.3 ps, TNS -82.0 ps, hold WNS -4.6 ps, TNS -4.6 ps
   ff setup WNS 197.5 ps, TNS 0.0 ps, hold WNS -3.5 ps, TNS -7.1 ps
   ECO: 15 kinds of miss and limit violations on the extracted routes

It buffered 9 slew misses (8 buffers), resized 12 cells on the 4 setup
endpoints, and added 26 hold buffers on 24 endpoints. Its detailed route
of the 65 nets whose wires were removed went through without a pin lacking
an access point (527 violations after the first pass, 0 at the end, 27
minutes)::

   ECO: 34 cells more, 99 nets changed, 65 wires removed
   ss setup WNS -8.5 ps, TNS -20.3 ps, hold WNS 6.9 ps, TNS 0.0 ps
   ff setup WNS 197.6 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
   Design area 82283 um^2 71% utilization.

The setup miss left (-8.5 ps) runs from the cavity data row in
``u_ep_core`` through the Gram cache's read multiplexer into
``u_update``, as in node-route-2. Twelve slew misses at SS stay, which
``repair_design`` could not buffer (RSZ-0075 on their drivers):

.. list-table::
   :header-rows: 1

   * - pin
     - slew at SS (ps)
     - cause
   * - ``u_panel3_core_clk_chain_2/A``
     - 338.9 (limit 320)
     - the chain segment from (320.5, 57.5) to (365.3, 68.6) um carries
       41.5 fF of wire, where the next segment of 58 um read 11.5 fF on
       the global routes; it lies below the bundle of link wires that the
       picture shows over panel 2, which was not proven to be the cause
   * - 11 ``SE`` pins of lane 1's clock gates
     - 320.4 to 329.3
     - one scan-enable net driven by a BUFx16f with 53 loads and 31 fF of
       wire

Finish
------

``make final-node`` from the ECO's database: fill, netlist, SPEF and the
GDS with panel-route-4's layout. Its report equals the ECO's (setup -8.5
ps at SS, hold +6.9 and +4.3 ps at SS and FF), and no
``fakeram_256x128`` is in the netlist or GDS.

.. figure:: node-route-3/epd_node_route.png

   The routed top of node-route-3. The panels' links to the combiner run
   on M7 as one bundle over panel 2.

A ``make`` for the GDS with the panel's final GDS left out of its ``-o``
list started to rebuild the panel in the same build folder, from its
floorplan, and was stopped during the panel's clock tree. Its floorplan
and placement databases were written again by the same stages; its
routed database, GDS, SPEF and views were not touched.

Sign-off
--------

``signoff run signoff/epd_node.toml --record -j 10`` ran in a clean clone
of ``5e0aaa3`` with the build folder of this run (and panel-route-4's
passing sign-off run beside it for the levels check), in 2 h 37 min. It ends
``SIGNOFF OPEN``::

   OPEN  size         1 of 2 items passed, 66 s
   OPEN  rtl          4 of 6 items passed, 2074 s
   PASS  drc          3 of 3 items passed, 4748 s
   OPEN  electrical   7 of 13 items passed, 4977 s
   OPEN  slack        41 of 42 items passed, 4987 s
   OPEN  ir           0 of 2 items passed, 5229 s
   OPEN  clocks       14 of 16 items passed, 8516 s
   PASS  routing      6 of 6 items passed, 9270 s
   SIGNOFF OPEN epd_node (not signed off): 23 passed; open: size, rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against node-route-2's recorded run, slack, clocks and electrical moved
as follows:

.. list-table::
   :header-rows: 1

   * - item
     - node-route-2
     - node-route-3
   * - setup at SS
     - -37.0 ps on 4 endpoints
     - -8.5 ps on 3 endpoints (TNS -20.3 ps)
   * - hold at SS, TT and FF
     - -18.6, -13.8 and -11.1 ps
     - met
   * - port skew at SS
     - 86.1 ps (limit 58.8)
     - met
   * - register clock slew at TT
     - 212.6 ps on 52 pins (limit 60)
     - 181.4 ps on 18 pins (``u_combiner/s3_sum[31]``)
   * - slew at SS
     - 126 pins over 320 ps
     - 9 pins at SS, 6 at TT, 12 at FF (worst 338.8 ps)
   * - rtl
     - 1,827 registers differ
     - 1,755 of 15,336 registers differ, 92 SRAM inputs

The rtl check no longer lists array bits named by the widened words. What
it leaves unpaired is now 129 registers of the RTL that synthesis removed
or merged (none of ``u_update``'s ``weight`` and ``weight_delay``, 12 of
``blend_old``'s 25 flops, ``u_recip``'s ``stage_triple[*][0]``) and 26 of
the final netlist, among them ``u_combiner``'s ``gram_count``,
``gram_used`` and ``gram_rp``, whose names also stand in the RTL's
unpaired list. Why those do not pair was not found.

The own checks (``make flat-timing scan-shift four-state check-targets``
with the scripts of ``5e0aaa3``) gave::

   func/ss setup: worst slack -8.5 ps, total negative slack -20.3 ps
   func/ss hold: worst slack 6.9 ps, total negative slack 0.0 ps
   flat_timing shift/ss: all passed in 565 s
   func/ff hold: worst slack -4.4 ps, total negative slack -4.4 ps
   scan_shift: all 51 chains passed
   netlist: four_state: no unknown control output in 164 samples
   pass 103150 cells, LVT 25.4%, RVT 53.5%, SLVT 21.1%

The flat hold miss at FF (also in ``shift``) is one path from the AXI4-Lite
input ``axil_araddr[4]`` into ``u_cfg``'s read data register, behind the
21 delay buffers that bring ``cfg_clk`` to ``core_clk``. The targets' keep-out
part stopped on this layout with a Tcl error where it decoded the
router's patches (``getRect`` cannot be called from Tcl); with the check
of ``1410307``, which reads the patches near the keep-out from a DEF of
the database, it passes (50 nets with patches near the keep-out, 346
patches read) and fails its new bad input, a patch reaching 1 um into the
keep-out.

ECO trial with the slew split
-----------------------------

The ECO stage of ``8af480c`` ran once more on this route, in a build folder
of its own, after the sign-off run had finished. The split step found
both nets that ``repair_design`` had left::

   ECO: 1 loads of u_panel3_core_clk_1 behind eco_slew_1 (BUFx12_ASAP7_75t_L) at 343.3, 63.2 um
   ECO: 11 loads of net28833 behind eco_slew_2 (BUFx4_ASAP7_75t_R) at 317.3, 45.6 um

Setup repair then reached +0.9 ps at SS on the extracted routes with the
changed nets estimated (24 cells resized, 6 endpoints), but hold repair
found 160 endpoints short and added 197 hold buffers, the worst at
``u_link_rx3``'s panel slice; whether the new buffer in panel 3's
``core_clk`` chain caused them was not checked. With 208 cells more and 203 wires removed,
its detailed route read 1,232 violations after the first pass (527 in the
ECO above) and 0 at the end. The stage's report on the new extraction::

   router violations 0
   ss setup WNS 1.8 ps, TNS 0.0 ps, hold WNS 6.9 ps, TNS 0.0 ps
   ff setup WNS 197.5 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
   Design area 82296 um^2 71% utilization.

and its electrical report lists no slew, load or fanout violation. This
database was not finished or signed off; those figures are the flow's own.

What failed or went unchecked
-----------------------------

- Sign-off is open on size, rtl, IR, slack, clocks and electrical,
  each in ``signoff/pending``; flat timing fails by -8.5 ps of setup and
  -4.4 ps of hold.
- The grid over the panels of ``daad360`` is not in this run; its drop is
  a hand estimate until node-route-4 is signed off.
- The ECO's split of the loads left over the slew limit (``8af480c``) came
  after this run's ECO; its trial on this route (above) met setup, hold
  and slew in the flow's report but was not finished or signed off.
- The cause of the longer global routes (11% over node-route-2) was not
  looked into; the picture shows the panels' links crossing panel 2 on M7.
- The trunk's balance was not measured on the extracted routes apart from
  what the sign-off clocks check reports.
