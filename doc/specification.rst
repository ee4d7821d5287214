Specification
=============

``epd_node`` detects eight spatial layers from 128 antennas on its share of
a 100 MHz carrier at 30 kHz spacing. The chip carries eight nodes, and each
serves one eighth of the subcarriers. Four copies of the hardened panel
partition ``epd_panel`` hold the channel of 32 antennas each and produce the
partial Gram matrix of every 4-RB precoding group and the partial
matched-filter (MF) output of every subcarrier-symbol. The top sums the four
partials and runs an expectation-propagation (EP) detector with a 16-QAM
prior. Soft symbols leave on an AXI4-Stream to the demapper. The node is
built on ASAP7 for 850 MHz against the SRAM release that withdraws
``fakeram_256x128`` (see :doc:`memory_change`).

The ports, registers and resets are given in :doc:`interface`, the units
and their internal signals in :doc:`units`, the bit-exact arithmetic in
:doc:`arithmetic` and the test vectors in :doc:`vectors`.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``epd_node``
   * - panel partition
     - ``epd_panel``, instances ``u_panel0`` to ``u_panel3`` from west to
       east
   * - clocks
     - ``core_clk``, ``cfg_clk``, ``fh_clk``
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``, ``fh_rst_n``, active low
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``LANES`` in ``epd_pkg``, 4. The RTL is built for 4 only; 5 and 6
       are not built.
   * - withdrawn macro
     - ``fakeram_256x128``

Work per slot
-------------

A slot lasts 500 us (425,000 ``core_clk`` cycles) and carries 14 OFDM
symbols. The node serves ``G`` precoding groups of 48 subcarriers, 1 to 8,
because the channel store holds 32 antennas x 8 layers x 8 groups (2,048
entries). A slot of ``G`` groups therefore has ``14 x 48 x G``
subcarrier-symbols, 5,376 at ``G`` = 8.

``node_seq`` starts a slot in all four panels in the same cycle
(``ctl_slot_start``) once every panel has finished the previous slot's MF
reads. Parameters written over AXI4-Lite become active at that slot start.
Each panel then runs three phases:

1. Channel load. Each group arrives as 128 beats of two entries on
   ``chanP`` and is written into the channel store. The first beat carries
   the slot start and the slot number ``K`` in ``chanP_tuser``. A panel
   takes it once a sample slot start is at the head of its sample buffer.
   The store holds one slot, so ``chanP_tready`` stays low from the end of
   the load until the next slot start.
2. Gram. For each group the four lanes compute the 36 upper-triangle
   entries over 32 antennas (1,152 complex MACs) in 9 rounds of 32 cycles.
   The partials go over the link, and the combiner sums and scales them into
   the back buffer of the Gram store.
3. Data. For each subcarrier-symbol the panel takes 16 sample beats of two
   antennas and makes 256 complex MACs in 64 cycles. Lane ``k`` accumulates
   layers ``k`` and ``k+4`` alternately. Eight MF partials go over the link.
   Sample beats of older slots are discarded (:doc:`interface`, section
   Resets).

.. list-table:: Slot at ``G`` = 8 and ``LANES`` = 4
   :header-rows: 1

   * - phase
     - cost
     - count
     - cycles
   * - channel load
     - 128 beats a group
     - 8
     - 1,024
   * - Gram
     - 288 cycles a group
     - 8
     - 2,304
   * - data
     - 72 cycles a subcarrier-symbol
     - 5,376
     - 387,072
   * - total
     -
     -
     - 390,400

The slot uses 390,400 of its 425,000 cycles at the rate of the hand-off
sheet, a margin of 34,600 cycles (8.1%). The MF and the EP core each need
only 64 of the 72 cycles a subcarrier-symbol. With samples always waiting,
the testbench measures one subcarrier-symbol every 68 cycles (``workload``)
and a full slot of 8 groups in 369,965 cycles (``full8``). These are the
bench figures recorded by the sign-off runs of release-run-1 at both
levels. Samples arrive at the fronthaul rate, so in operation the data
phase follows their arrival.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The node delivers one 8-layer subcarrier-symbol every ``288 / LANES`` core
cycles or faster. The testbench measures it as the mean interval between
``soft_tlast`` beats over at least 64 subcarrier-symbols in steady state.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - required interval
     - MF
     - EP core
   * - 4
     - 72
     - 64
     - 64
   * - 5 (plan, not built)
     - 57.6
     - 52
     - 40
   * - 6 (plan, not built)
     - 48
     - 43
     - 40

At ``LANES`` = 4 an MF read reaches two banks (128 bits, four layers of one
antenna). The rows for 5 and 6 lanes and the rest of this paragraph are the
plan's figures for lane counts that are not built. At 5 or 6 it reaches all
four banks (256 bits, one antenna), a
rotator replaces the bank select, and the MF takes ``ceil(256 / LANES)``
cycles with per-layer accumulators that are summed across lanes at the end
of a subcarrier-symbol. Each solve lane then gets a second complex
multiplier (``SOLVE_MACS`` = 2) and a row update takes 5 cycles.

The EP core gives each subcarrier-symbol two iterations of 8 row updates.
A row update is 7 off-diagonal complex MACs and one finishing cycle, so a
subcarrier-symbol costs 2 x 8 x 8 cycles on one solve lane, and two lanes
finish one every 64 cycles. Each lane visits its eight subcarriers in
rotation, one row each, so a subcarrier-symbol stays 16 x 64 = 1,024 cycles
in the core and 16 are in flight. A row update must write its ``x_i`` back
within the 64 cycles before the same subcarrier's next row reads it. The
moment of layer ``i`` is issued right after row ``i``, which loads the
moment unit with two layers every 8 cycles.

The cavity store has one read and one write port. In 64 cycles it serves 16
row reads and 8 soft-symbol reads, and 8 MF writes at admission, 8 cavity
updates and 8 soft-symbol writes, which is 24 of 64 on each port.

The combiner takes one beat a cycle. In the data phase the four panels
offer 32 beats every 64 cycles, and in the Gram phase 144 beats every 288
cycles, so it is loaded to 50% in both.

Coverage of the carrier
~~~~~~~~~~~~~~~~~~~~~~~

A 100 MHz carrier at 30 kHz spacing has 273 RB (3GPP TS 38.104, NR, Base
Station (BS) radio transmission and reception, section 5.3.2). An eighth
is 34.1 RB (409.5 subcarriers, 8.5 groups), so at least four of the eight
nodes would need 9 groups. The node serves at most 8 groups (384
subcarriers), and the chip is 17 RB short of the full carrier. This is a
product-level limit. Nine groups would need 2,304 channel entries a panel,
and at 72 cycles a 9-group slot would take 439,200 cycles, so full
coverage also needs ``LANES`` of at least 5. The hand-off sheet fixes both
the channel-store capacity and the 4-lane rate, so neither is changed here.

Panel partition
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - macros
   * - ``panel_ingest``
     - sample buffer from ``fh_clk`` to ``core_clk``, Gray pointers, flush
       on a reset of ``fh_clk``, emptied during a reset of ``core_clk``
     - 1 x ``fakeregfile_64x64``
   * - ``panel_chan_rx``
     - register stage on ``chan_*``
     -
   * - ``panel_chan_store``
     - channel store, 2,048 x 32 bits in four banks
     - 4 x ``fakeram_256x64``
   * - ``panel_lane`` (``LANES`` copies)
     - complex MAC lane, 40-bit accumulators that close in one cycle
     -
   * - ``panel_gram_acc``
     - queue of finished partials ahead of the link
     - 1 x ``fakeregfile_128x64``
   * - ``panel_link_tx``
     - full register slice on ``psum_*``
     -
   * - ``panel_ctrl``
     - slot phases, counters, discarding after an abort, status
     -

Every panel port is registered at the boundary, and every valid/ready
interface is a full register slice (skid buffer) in which no ready is
delayed by a plain register. The top registers the same signals on its
side, so the top's wire is the only wire in a boundary path. The panel's
own ports are therefore budgeted at half the period of their clock (588 ps
on ``core_clk``, 1,017 ps on ``fh_clk``).

Before the link, each partial is rounded and shifted by a fixed amount (8
bits for Gram, 4 for MF) and saturated to 32 bits. A full-scale Gram sum
over 32 antennas reaches 2^36 and an MF sum 2^32, so the 40-bit
accumulators never overflow and the sum of four panels stays within the
32-bit link word (:doc:`arithmetic`).

Channel store
~~~~~~~~~~~~~

Entry ``e = group x 256 + antenna x 8 + layer`` is held in bank ``e[2:1]``
at word ``e[10:3]``, in the low half of the word if ``e[0]`` is 0. One
antenna's eight layers sit at one word address across the four banks. At
``LANES`` = 4 a data-phase read takes banks {0,1} (layers 0 to 3) or {2,3}
(layers 4 to 7) at the same address and selects 128 of the 256 bits.

The read takes three cycles from the address register to the lane operand,
as it did before the release. The address register launches at edge 0 and
the banks capture it at edge 1. The macro output passes the bank select and
the wire into the read register at edge 2, and the lane operand registers
capture at edge 3. The SRAM cycle from edge 1 to edge 2 sets the margin.

.. list-table:: SRAM read cycle at SS
   :header-rows: 1

   * - item
     - ps
   * - ``core_clk`` period
     - 1,176
   * - macro clock to output, 218 typical with the 10% derate
     - 240
   * - setup uncertainty
     - 35
   * - read register setup
     - about 25
   * - left for select and wire before the 5% derate
     - about 876
   * - left after the 5% derate
     - about 834

About 800 ps is planned for the bank select and the wire, and the rest is
kept for clock skew between the banks and the read register. The path must
close with at most 35% SLVT cells in the panel. The routed panel meets setup
at SS over all its paths with +124.9 ps and 0.2% SLVT cells (release-run-1).
The slack of the read path alone was not recorded, and the macro has a
typical view only, so the margin of this path is an estimate.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - macros
   * - ``node_reset``
     - reset synchronisers for ``core_clk`` and ``cfg_clk``, test bypass
     -
   * - ``node_cfg``
     - AXI4-Lite slave on ``cfg_clk``, pending parameters, status and drop
       counters
     -
   * - ``node_seq``
     - node-wide slot start, slot parity, active parameter sets, abort
     -
   * - ``node_link_rx`` (4 copies)
     - two full register slices a link, one under the panel and one at the
       combiner
     -
   * - ``node_combiner``
     - sums the four panels' partials, one beat a cycle, round robin
     - 1 x ``fakeregfile_128x64`` (partial-sum store)
   * - ``node_gram_store``
     - Gram store, 18 words a group, one buffer for each slot parity
     - 2 x ``fakeram_256x64``
   * - ``node_ep_core``
     - two solve lanes with their solve vectors in flops, reciprocals,
       moment unit, cavity update, Gram cache for two groups
     - 1 x ``fakeregfile_128x64`` (cavity store)
   * - ``node_soft_out``
     - full register slice on ``soft_*``
     -

The combiner keeps a partial-sum word for each beat position modulo 128.
Flow control counts the words in use (open, complete but not yet taken,
and Gram), and with all 128 in use a link is held whose next beat would
open a new word. The EP core copies a subcarrier-symbol's eight MF sums
into the cavity store when it admits it, so the word is free from then on.
Each link beat carries the slot parity (``psum_slot``), so that after an
abort the combiner can drop the aborted slot's beats and still complete
the previous slot's.

Each soft-symbol beat carries the abort flag, a slot-start bit on the
slot's first subcarrier-symbol and the slot number ``K`` of the channel
stream, so the demapper can find slot boundaries after an abort.

Two parameter sets are kept, one for each slot parity. Each
subcarrier-symbol in the EP core uses the set of its own slot, so a new
slot's parameters never reach the up to 16 subcarrier-symbols of the
previous slot still in flight.

The solve vectors of a lane's eight subcarriers are held in flops (2 x 8 x
8 x 32 = 4,096 flops), because a row update reads one ``x_j`` a cycle and
the cavity store has one read port. Each cavity word holds the right-hand
side ``r`` and the regularizer ``d`` (48 of 64 bits), which suffices for
exactly two iterations.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - setup / hold uncertainty (ps)
   * - ``core_clk``
     - port
     - 1,176
     - 35 / 10
   * - ``cfg_clk``
     - port, ``core_clk`` divided by two outside the node, rising edges
       aligned
     - 2,352
     - 35 / 10
   * - ``fh_clk``
     - port, asynchronous to the others, panels only
     - 2,034
     - 60 / 60
   * - all three in ``shift``
     - ports
     - 10,000
     - 35 / 10

``cfg_clk`` is timed synchronously with ``core_clk``, and its tree is
balanced to the ``core_clk`` insertion delay at the crossings. Events
counted on ``core_clk`` reach ``cfg_clk`` as running counts, and
``node_cfg`` adds the difference at each of its edges. ``fh_clk`` meets
``core_clk`` only in ``panel_ingest``, through Gray pointers and the flush
handshake in two-stage synchronisers. These crossings are bounded with
``set_max_delay -ignore_clock_latency`` and excluded from hold. There are no
clock groups. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV in
both modes, and hold also at FF.

.. list-table:: Port budgets of ``epd_node``
   :header-rows: 1

   * - interface
     - clock
     - external delay (ps)
   * - samples ``smpP_*``
     - ``fh_clk``
     - 915
   * - channel estimates ``chanP_*``
     - ``core_clk``
     - 470
   * - soft symbols ``soft_*``
     - ``core_clk``
     - 590
   * - AXI4-Lite ``axil_*``
     - ``cfg_clk``
     - 1,290

A budget is the external delay measured from the mean clock arrival at the
port registers. The minimum input and output delay is 0. The sample ports'
registers sit in the panels, so where the top reads the panels as timing
views it times each panel's ``fh_clk`` ports from that panel's ``fh_clk``
pin, which is earlier than its registers by the panel's own latency. Flat
timing across both levels counts them from the registers.

Clock trees
~~~~~~~~~~~

Each level builds BUF trees (BUFx4 to BUFx12) with a BUFx12 at each clock
pin. In the panel, the flops of a gated tree that lie across a macro from
their leaf hang on a BUFx12 at their centroid, fed by a BUFx8 beside the
leaf's parent buffer, so that they sit at the depth of the other leaves and
the feed net is routed as a clock (panel-route-4). The SRAM clock pins are
taken off the nets before the tree is built and hung on the register tree
afterwards, because their timing views carry no insertion delay and the
tree builder would otherwise clock them well ahead of the flops that face
them.

At the top, ``core_clk`` reaches its registers through an H-tree of BUFx16f
buffers across the south strip. The strip is cut into 32 columns of equal
width (about 20 um), and every branch of one level has the same length and
the same repeaters (one every 60 um at most), so the trunk is balanced by
its shape. Each column has up to two taps, one for its registers and one
for its clock gates (55 taps in node-route-3), and the tree builder grows
only the small trees below the taps. Delay buffers ahead of the earlier
taps then aim to bring every tap's mean register latency within 8 ps of the
latest one. In node-route-3 the taps' means spread over 19.8 ps at
placement (540.1 to 559.9 ps at SS) and over 25.7 ps on the global routes
after repair (636.1 to 661.8 ps). release-run-1 has 48 taps, whose means
spread over 21.2 ps after its tree (539.8 to 561.0 ps at SS).

The panels' ``core_clk`` and ``fh_clk`` pins are driven by buffer chains of
their own from the clock ports, one BUFx12 every 90 um. The ``core_clk``
chains start from a BUFx12 of their own beside the port, so that the port
drives only that buffer and the register tree's root (from ``2b857ad``;
earlier layouts hang the chains on the port net). Delay buffers at the
panel end bring each panel's registers (its pin latency plus the
``max_clock_tree_path`` of its timing view) to the top's mean register
latency on ``core_clk``, and the four ``fh_clk`` pins to the latest of them.
``cfg_clk`` gets a delay chain ahead of its root that brings its mean
register latency to that of ``core_clk``. Each clock gate is copied once for
every 20 um square that holds its flops (at most 12 flops a copy), so that
every copy drives its flops directly from a leaf of the tree, and every gate
and copy is an ``ICGx4``, whose delay varies far less with its load than
that of ``ICGx1``. The gates are clustered with the registers' cluster size
(12) and diameter (20 um). At the top each SRAM clock pin gets a buffer of
its own, fed like the nearest register leaf.

The taps, the panels and ``cfg_clk`` are levelled again at the top on the
global routes, before repair, because the long trunk nets read later there
than on placement parasitics. The trees' cells are then held in place, so
that no later legalization moves a trunk repeater and gets its net routed
anew along another path than the one the trees were levelled on.

A leaf of the top's tree whose register clock pins read more than 55 ps of
slew at SS gets a twin of its driver (a buffer or a clock gate) on the same
input nets, placed among the farther half of its sinks, which move to the
twin. The clock-tree stage splits such leaves on placement parasitics and
the ECO again on the extracted routes. The threshold is taken at SS, where
the slew is larger than at TT, at which the sign-off clocks check holds
register clock pins to 60 ps.

Resets
------

Each reset is asserted and released asynchronously at its port. Inside, it
passes two flops with an asynchronous reset (``DFFASRHQNx1``) and two plain
flops, so the internal reset asserts on the second clock edge after the
port falls and releases on the fourth or fifth edge after it rises. The one
internal signal resets the domain's registers synchronously and forces its
ready and valid outputs low. Because assertion is retimed as well, no
handshake output changes between clock edges, and a neighbour in another
domain or outside the node samples a stable value. A transfer can still
complete on the first two edges after the port falls, and never later
while it is low. ``test_mode`` bypasses the synchronisers, which stay out
of the scan chains.

A reset of one domain alone leaves the other domains running and aborts
the current slot node-wide, and only that slot. After a reset of
``fh_clk`` or ``cfg_clk`` a previous slot still in flight is completed,
and the next slot start waits until it has left the combiner and the EP
core. A reset of ``core_clk`` clears every slot. After an abort, each panel waits for a sample
slot start, takes the next channel slot start, and pairs the two streams
by the distance between their slot numbers, which it follows from slot to
slot, through a reset of ``core_clk`` alone too. ``node_seq`` follows how
far each panel's channel stream lags the newest slot taken, gives each
panel a floor up to which it discards channel slots, and aborts a slot
whose four channel slots differ. The combiner drops the aborted
slot's beats, clears its words once the previous slot has left, and then
drops each link's beats up to a ``psum_first`` of the new parity. The EP
core finishes what it has admitted of the aborted slot, and those
subcarrier-symbols leave with the abort flag set. The detailed behaviour is
given in :doc:`interface`, section Resets.

The minimum lengths follow from the synchroniser depth and the fh flush
handshake. A port held low for ``L`` cycles gives at least ``L + 2``
edges of synchronous reset, and every functional register clears on one,
so the 8 cycles required of ``core_rst_n`` and ``cfg_rst_n`` leave ample
margin.
For ``fh_rst_n`` the internal reset asserts after 2 ``fh_clk`` edges, the
flush request crosses two ``core_clk`` stages (about 2 ``fh_clk`` cycles),
the core side acknowledges in one cycle, and the acknowledge crosses two
``fh_clk`` stages before the write pointer clears.
That is about 10 ``fh_clk`` cycles, and 16 is required to leave margin for
the synchroniser uncertainty on both sides.

Test
----

The design is full scan in two modes, ``func`` and ``shift`` (100 MHz).
Flops are swapped for ``SDFHx1`` after the floorplan and stitched by
location after global placement. ``SDFHx1`` has only a QN output, so each
chain inverts at every stage. Clock gates are ICG cells (``ICGx1`` from
synthesis, ``ICGx4`` at the top after its clock-tree stage) whose SE input
is ``scan_en``, so shift opens every gate. Chains stay within one
clock domain and hold at most 600 flops each, and none ends on the first
stage of a synchroniser. SRAM outputs are not observed in shift.

The number of chains in each domain is the synthesized flop count divided
by 600, rounded up, and is set in ``epd_pkg`` (``PANEL_CORE_CHAINS``,
``PANEL_FH_CHAINS``, ``NODE_CORE_CHAINS``, ``NODE_CFG_CHAINS``). The top's
scan ports carry its own chains and then each panel's chains in turn. The
Gram cache (2,304 flops) and the solve vectors (4,096) alone need 11 chains
in the top's ``core_clk`` domain. The synthesized counts give 5 ``core_clk``
chains and 1 ``fh_clk`` chain in the panel, and 26 ``core_clk`` chains and 1
``cfg_clk`` chain at the top, 51 in all at the top's ports.

Floorplan
---------

Panel outline
~~~~~~~~~~~~~

The panel is a 1.4:1 rectangle with the long side east-west, at 53%
starting utilization (synthesized cell area plus macro area, over the core
area). The outline was derived from the frozen RTL's synthesized netlist:
every SLVT cell moved to its LVT twin, the core area taken as the cell and
macro area over 0.53, and the 1.4:1 die found whose core, inside a margin
of 2.16 um (eight rows), has that area, with the core height rounded to
whole rows (0.27 um) and the core width to whole sites (0.054 um). The
floorplan stage now sets that frozen outline, so an RTL change after the
freeze moves the starting utilization instead. The abort and slot-pairing
change (section RTL freeze) raised the panel's cell area to 4,827.3 um2
and the starting utilization to 53.8% at ``67d78ad`` (release-run-3).

.. list-table:: Panel outline
   :header-rows: 1

   * - item
     - plan, 24,000 cells at about 0.13 um2
     - frozen, from the frozen RTL's synthesis
   * - standard cells
     - about 3,100 um2
     - about 4,700 um2 (38,714 cells, SLVT moved to LVT)
   * - macros
     - 3,324 um2
     - 3,323.9 um2
   * - core
     - about 12,120 um2
     - 146.448 x 103.410 um (383 rows), 15,144.2 um2
   * - die
     - about 130 x 93 um
     - 150.768 x 107.730 um (1.3995:1), 16,242.2 um2

The frozen outline is that of panel-route-3's floorplan, which
panel-route-4 kept (die and core area from its sign-off figures). The locked
limits hold it as a die-area goal of 16,234 to 16,251 um2. At the end of
routing the cells fill 55.8% of the core (panel-route-4 and release-run-1).

Channel banks 0 and 1 are stacked on the west edge, mirrored so that their
M4 pins face east, and banks 2 and 3 on the east edge in R0 with pins
facing west. The upper bank of each column stands 0.288 um (six M4 tracks)
above the lower one, because the upper bank's lowest read pin would
otherwise lie 0.048 um above the lower bank's edge and its M4 wire would
break the spacing rule to that edge. The lanes sit between the
two columns, which keeps the bank-select wire short on both sides. The
sample buffer is flush with the north edge near the sample pins, and the
Gram accumulator is flush with the south edge near the link pins.

.. list-table:: Panel pins
   :header-rows: 1

   * - edge
     - signals
     - count
   * - north
     - ``smp_*``, ``chan_*``, ``fh_clk``, ``fh_rst_n``
     - 128
   * - south
     - ``psum_*``, ``ctl_*``, ``sts_*``, ``core_clk``, ``core_rst_n``,
       ``scan_en``, ``test_mode``
     - 100
   * - south
     - ``scan_in``, ``scan_out``
     - 2 per chain

The panel routes on M1 to M5.

Top outline
~~~~~~~~~~~

The top is a 3.5:1 rectangle whose width follows from the panel row: four
panels, three 10 um channels and 4 um at each end, rounded up to 0.432 um,
the common multiple of the 0.054 um site and the 0.048 um pin grid. The
height is the width over 3.5, rounded to whole rows. The plan's 130 um
panel gave 558 x 159.4 um. The frozen panel gives the figures below, which
are those of node-route-3.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - value
   * - width
     - 4 x 150.768 + 3 x 10 + 2 x 4 = 641.072, rounded up to 641.088 um
   * - height
     - 641.088 / 3.5 = 183.168, rounded to 183.060 um (678 rows)
   * - die
     - 641.088 x 183.060 um (3.502:1), 117,358 um2
   * - core
     - 638.928 x 181.980 um (margins of 1.08 um east and west, 0.54 um
       north and south), 116,272 um2
   * - panels
     - lower-left corners at x 3.984, 164.784, 325.536 and 486.288 um,
       y 71.328 um (snapped to the 0.048 um grid)
   * - channels between panels
     - 10.032, 9.984 and 9.984 um
   * - panel row to the die edges
     - 3.984 um west, 4.032 um east, 4.002 um north
   * - south strip
     - 71.328 um from the south edge to the panels

The locked limits hold the die as a die-area goal of 117,300 to 117,420
um2. The channels are within the 12 um limit of the hand-off sheet.
``make check-targets`` measured 3.984 to 10.032 um on the routed top of
node-route-2, the gaps from the outer panels to the die edges included,
and passes them again on node-eco-2, node-route-6 and release-run-1, which keep
node-route-3's floorplan.

The south strip holds one link stage under the link pins of each panel,
the combiner and the partial-sum store at the centre between panels 1 and
2, the two Gram banks on either side of it, and the EP core with the
cavity store west of centre. The tallest macro in the strip is a Gram bank
at 42 um. Soft symbols and AXI4-Lite leave from the south edge west of
centre. The sample and channel pins of panel P lie on the north edge above
panel P, in line with the panel's own pins.

Each 64-bit partial-sum bus runs up to about 250 um from the link stage
under an outer panel to the combiner. The two register slices of
``node_link_rx`` give that wire a whole cycle. The flow sets no layer for
the buses, which the router takes on any signal layer from M2 to M7. In
node-route-3's routes they ran as one bundle on M7 over panel 2. Placement
from the units' seed points (section Flow) keeps the EP core west of the
Gram banks, and in trial-5 it took the M7 demand of the global routes from
3.70% (node-route-3's placement) to 1.02%. In release-run-1's routes no
link wire is on M7. Of the 28,632 um in link nets longer than 40 um, 43.1%
run on M4, 30.4% on M6 and 17.5% on M2 (``flow/node/link_layers.py`` on the
final DEF).

The 30 x 30 um keep-out for the chip's process monitor sits at the
south-east corner, below the east end of panel 3. It gets a placement
blockage and routing blockages on M1 to M4. Panel 3's link stage is placed
west of it.

The top routes on M1 to M7, and M8 and M9 carry only power. ``core_clk``
enters at the south centre, ``cfg_clk`` beside the AXI4-Lite pins and
``fh_clk`` at the north centre. The scan ports of panels 0 and 1 sit on the
south edge west of the AXI4-Lite pins, and the other scan ports east of
Gram bank 1, each group in the order of the panel pins that it serves, so
that no chain crosses the die against its half-period budget. The panels'
clock pins are driven by buffer chains of their own and the SRAM clock pins
by buffers of their own, as given under Clock trees.

Power
-----

The panel grid has rails on M1 and M2 and straps and supply pins on M5.
The top adds M6 and M7 straps, which cross the panels and drop onto their
M5 pins, and a mesh on M8 and M9. Over each panel an M6 pair straddles the
middle of the panel's supply pins and an M7 pair stands over every pin
column, because static IR analysis draws each pin's current at its middle.
The top's supply pins are its M9 straps, a VDD and a VSS strap every 6 um,
2.0 um wide as on M8, because each bump's current spreads through that
mesh (node-ir-1).
The chip feeds each rail from bumps on a 40 um pitch, the VSS array offset
by half a pitch in both directions, and the sign-off IR run feeds the rails
at those bumps, three points a bump along the M9 strap under its pad,
because M9's sheet resistance makes a single point overstate the drop at
the pad.

The two levels' drops add, so the 2.5% limit on each rail is shared out as
1.0% in the panel and 1.5% in the top. The top takes the larger share
because its grid carries the current of all four panels down to their M5
pins.

.. list-table:: Macro power at full activity
   :header-rows: 1

   * - level
     - macros
     - mW
   * - ``epd_panel``
     - 4 x 256x64 at 1.6, 128x64 at 1.1, 64x64 two-clock at 0.9
     - 8.4
   * - ``epd_node`` own
     - 2 x 256x64 at 1.6, 2 x 128x64 at 1.1
     - 5.4
   * - whole node
     - 28 macros
     - 39.0

The switching activity of the standard cells comes from the testbench's
sustained workload run.

Size
----

The hand-off sheet estimates about 24,000 cells for a panel and 19,000 for
the top's own logic, and about 115,000 cells and 28 SRAMs for the whole node
as placed. The plan raised the top to about 24,000 for the solve-vector
flops (finding R1 of :doc:`design_review`). Both levels synthesized far
above these figures with ``LANES`` at its smallest setting, 4, so the
planned sizes were corrected at RTL freeze to the measured counts. Neither
level was padded or cut to meet a figure.

.. list-table::
   :header-rows: 1

   * - level
     - hand-off sheet
     - synthesized, frozen RTL
     - corrected planned size
     - locked ``cells``
   * - ``epd_panel``
     - about 24,000
     - 38,714 (panel-route-3, kept by panel-route-4)
     - about 39,000
     - 78,000
   * - ``epd_node`` own
     - about 19,000
     - 82,814, of which 76,863 are neither buffers nor ties, as the
       sign-off size check counts them (node-route-3)
     - about 77,000
     - 154,000
   * - whole node
     - about 115,000 as placed
     - 4 x 38,714 + 82,814 = 237,670; after routing 4 x 40,539 in the
       panels and 98,072 in the top, 260,228, as ``make check-targets``
       counts them on release-run-1
     -
     -

The locked ``cells`` of each level is twice its corrected planned size.
After routing the counts include the clock trees and the hold buffers, and
exclude taps, fillers and macros. The top's synthesis has kept every RTL
register as a flop of its own since ``040511a`` (section Flow), which gives
83,196 cells, 5,915 of them buffers and ties (node-rtl-1). The RTL change
of ``1baad56`` (section RTL freeze) gives 82,681 cells, of which 76,935 are
neither buffers nor ties as the sign-off size check counts them
(node-route-6 and release-run-1, which share the synthesis).

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - macro area (um2)
   * - ``epd_panel``
     - 4 x ``fakeram_256x64``, 1 x ``fakeregfile_128x64``, 1 x
       ``fakeregfile_64x64``
     - 3,324
   * - ``epd_node`` own
     - 2 x ``fakeram_256x64``, 2 x ``fakeregfile_128x64``
     - 1,966
   * - whole node
     - 28
     - 15,262

``LANES`` is chosen at the first synthesis to bring the panel nearest its
estimate. The panel stayed above 24,000 cells at every setting, so
``LANES`` stays at 4 (trial-1). The syntheses up to RTL freeze and since
gave:

.. list-table::
   :header-rows: 1

   * - level and netlist
     - cells
     - flops
     - run
   * - ``epd_panel``, first synthesis
     - 47,539
     - 3,321 ``core_clk``, 143 ``fh_clk``
     - trial-1
   * - ``epd_panel``, Booth dot products in the lanes
     - 38,811
     - 2,813 ``core_clk``, 143 ``fh_clk``
     - trial-1
   * - ``epd_panel``, frozen RTL
     - 38,714
     - 2,955 in the scan chains
     - panel-route-3; chains counted in node-route-2's own checks
   * - ``epd_node`` own, first synthesis
     - 118,265
     - 14,653 ``core_clk``, 200 ``cfg_clk``
     - trial-1
   * - ``epd_node`` own, shared EP multipliers
     - 86,166
     - 14,769 ``core_clk``, 200 ``cfg_clk``
     - trial-1
   * - ``epd_node`` own, frozen RTL
     - 83,064
     -
     - node-route-2
   * - ``epd_node`` own, frozen RTL with its arrays mapped to flops by word
     - 82,814
     - 15,083 ``core_clk``, 200 ``cfg_clk``
     - node-route-3
   * - ``epd_node`` own, frozen RTL with every register kept
     - 83,196
     - 15,230 ``core_clk``, 200 ``cfg_clk``
     - node-rtl-1
   * - ``epd_node`` own, RTL of ``1baad56``
     - 82,681
     - 15,424
     - node-route-6, release-run-1

The panel's estimate assumed about 0.13 um2 a cell, 3,100 um2 in all, and
the panel synthesized to about twice that area (trial-1). The first
synthesis gave 47,539 cells, radix-4 Booth dot products in the lanes
brought it to 38,811, and the frozen RTL gives 38,714. Each lane computes
the conjugate product as two dot products of two 16 x 16 products, with the
samples sign-extended to 16 bits, so the four lanes hold 16 multipliers and
their 40-bit accumulators. The run records give no breakdown of the panel
by unit.

The top's own logic is mostly the EP core, about 54,000 cells flattened in
trial-1. The EP core holds the solve vectors (4,096 flops) and the Gram
cache for two groups (2,304 flops) in flops, as the plan places them, with
their read multiplexers, and the multipliers of the row, moment and
cavity-update datapaths. The plan's 24,000 is the hand-off sheet's 19,000
with the solve-vector flops added. Register and multiplexer area of this
kind can only be removed by moving the Gram cache or the solve vectors into
macros, which is an architecture change with its own review.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup
     - met at SS with 5% OCV in both modes
   * - hold
     - met at SS and FF
   * - SLVT cells
     - at most 35% at each level
   * - panel starting utilization
     - 53%
   * - channels between partitions
     - at most 12 um wide
   * - static IR drop
     - at most 2.5% a rail, 1.0% panel and 1.5% top
   * - channel-store read
     - 3 core cycles from address register to lane operand
   * - throughput
     - one subcarrier-symbol every ``288 / LANES`` core cycles
   * - ``fakeram_256x128``
     - no instance in any netlist or GDS

These are the targets of Perlite-EPD: partition hand-off sheet, Targets,
with the throughput from its section Function.

Flow
----

OpenROAD-flow-scripts runs synthesis only, at the slow corner, keeping the
hierarchy. At the top the RTL's arrays are mapped to flops, one register a
word, before synthesis can widen them. Every register also carries
``keep``, so that it stays a flop of its own under its RTL name and
synthesis merges no two registers whose next states are equal. A set-up
script writes the run-time macro list without ``fakeram_256x128``, so that
any use of the withdrawn shape fails at build time. The project's own Tcl
stages follow: floorplan, scan swap, power grid, placement, scan stitch,
clock tree, timing repair, global and detailed routing, ECO, fill, GDS, and
the panel's abstract and timing models at SS, TT and FF. The panel is
closed first, and the top reads its LEF and Liberty.

The panel's detailed route can end with a few violations that its last
iterations no longer move (one M4 spacing marker beside the Gram queue's
register file in release-run-1). A mend stage then removes the wires of
the nets that each marker names, and of the macro pins beside it, and
routes them again along their stored guides. It stops the build if any
violation is left. The top's stages are rebuilt when the panel's views
change beyond the sign-off command's tolerance for rebuilt Liberty views,
taken at its stricter end (0.5 ps and 1% for every number), so a mend that
moves the panel's arcs by hundredths of a picosecond leaves the top's
layout as it is. The top is then judged with the new views.

The panels' timing models carry only the latest clock-to-output path of
each output, so the flow also writes each panel output's earliest arrival
from the routed panel at SS and FF, one corner a session. From its clock
tree on, the top annotates these as the min delays of the panel model's
arcs, so that its hold repair sees the panels' fast paths.

The top's global placement starts each unit of the south strip from a seed
point set by its data flow. The EP core's lanes start at the west end, its
Gram cache between them and its update unit, the update unit beside the
cavity store, and the output stage and the AXI4-Lite slave over their pins.
The combiner, the Gram store's control and the sequencer start over the
banks and the partial-sum store. The seeds set only where a unit starts,
and wirelength still moves whole units. Each panel's first link slice is
held under the panel's link pins through global placement, and each link's
second slice in the rows below, over the Gram banks and the partial-sum
store, in panel order. The sequencer's registers that only the combiner
reads (its shifts, last group and slot number for each parity) are held
under the combiner's slices, so that the combiner's parity selects and its
scale unit stay together. A blockage over the panel row keeps the core's
logic in the south strip during global placement. In its clock-tree stage
the top puts a chain of hold cells on each panel input with less than 20
ps of hold slack, placed just outside the panel's edge and sized within the
setup slack of its pin.

At the top two stages follow the global route. The first mends, by netlist
edits, what the flow's repairs pass by. ``test_mode``, which the flow's own
mode holds constant, gets a buffer at its port, a tie net with more than
four loads or a span over 20 um gets a tie cell beside each further load,
and each hold chain at a panel input is cut to the two cells nearest the
pin. The second repairs slew (with ``test_mode`` free), then setup, then
hold without giving setup back, all on global-route parasitics, with the
clock's own 10 ps of hold uncertainty at the link slices under the panels
too (``2eaefb7``), whose hold is repaired on the panels' annotated
earliest arcs.

After detailed routing the wires are extracted in a session of their own,
and an ECO repairs on the extracted parasitics in three passes. Each pass
removes every hold buffer on a path that misses setup where each hold path
through it keeps 30 ps at SS and FF without it, splits the clock leaves that
read over the clock slew threshold, repairs slew, and repairs setup and
then hold, on the extracted parasitics of every net that it keeps. New nets
have no wire until they are routed, so after the slew repair the loads of a
new net with more than 16 of them, and every load of a data net that the
repair leaves over the slew limit when it has more than 16, go behind
buffers in groups of at most 16, each group a strip along the longer side
of its box. The first pass repairs with 15 ps of setup margin and 10 ps of
hold margin, the second and third with 5 ps of each. Each pass writes
global routes, and the whole node is detail routed again along them. With
nothing to repair a database passes on unchanged.

These passes read the constraints before the parasitics, so the register
that ``at_mean_arrival`` takes as the reference for the port budgets is
chosen on clock arrivals without wire, while the sign-off reads the
parasitics first. A last ECO stage (``5_7_eco``) therefore reads the third
reroute's extracted parasitics and then the constraints of the functional
mode, as the sign-off does. It repairs slew with a 10% margin, with
``scan_en`` freed because the resizer leaves nets of a constant value
alone, and groups the loads left over the limit behind buffers as the
earlier passes do. It then repairs setup at SS with 10 ps and hold at SS
and FF with 2 ps, legalizes only new and resized cells, and routes again
only the nets whose pins changed, with every other wire kept. The margins
cover the new nets, which are judged without wire until they are routed,
and the reference register, which the ECO chooses over SS and FF together
where the sign-off takes each corner alone. In its one trial the route of
the changed nets stopped on a pin without an access point (DRT-1231), so
the finish takes this stage only when asked (``FINISH_FROM=5_7_eco``) and
otherwise starts from the third reroute.

The SRAM and register-file macros have typical views only. Their timing
carries a 10% derate, and every figure that rests on them is an estimate.

Verification
------------

A bit-accurate Python reference model (``model/epd_model.py``) follows
:doc:`arithmetic` and writes the vectors of :doc:`vectors`. The
self-checking testbench drives ``epd_node`` at its ports and checks every
soft symbol against the model. The panels are tested where they stand.
The runs cover a sustained workload that measures the throughput, a full
slot of 8 groups, configuration changes at a slot boundary, back-pressure
on every stream, a long stall of the soft-symbol output, each reset alone
in mid-traffic, the resets at their minimum length alone and together, and
the AXI4-Lite register rules. :doc:`design_review` names the run that
covers each finding of the design reviews.

The RTL carries assertions that check the three-cycle channel-store read,
that no handshake completes while its domain is in reset, that the ingest
buffer never overflows and that the cavity store follows its port
schedule.

Each level is signed off with the ``signoff`` command, configured in
``signoff/`` for ``epd_panel`` and ``epd_node``. The project's own scripts
cover the rest: a scan shift simulation through every chain, a short
four-state simulation in Icarus in which no control output is unknown
after reset, flat timing of the top with the panels' netlists and
parasitics, a port by port comparison of the top's timing models with flat
timing, and the targets above that the command does not measure, such as
the absence of ``fakeram_256x128`` in every netlist and GDS.

RTL freeze
----------

The RTL was frozen at commit ``31d802b``, after the fix of R23, the
combiner's MF head register and the assertion guards, with every bench run
passing at both levels. The coverage check passes at both levels in the
whole sign-off runs of panel-route-4 (100% of lines and 99.4% of branches
in the panel), node-eco-2 and node-route-6. The top's figures (99.8% of lines and 99.2%
of branches, read at the fix of R23) are in no run record. A later RTL
change needs a reason from a report, a review or a failing test, and is
listed here with it. At RTL freeze the planned sizes were corrected to the
synthesized counts and the outlines were frozen (sections Size and
Floorplan).

One RTL change has been made since. ``node_seq`` held each slot parity's
group count in four bits (reset 8), and the combiner read only
``count - 1`` in three bits, so the top bit of each count was never read.
Synthesis kept these two flops because the hierarchy hides the unread
port bits, and once the scan stitch gave their outputs a load, the
sign-off rtl check reported the group as differing from the RTL on every
database from global placement on (node-route-5). ``node_seq`` now holds
the last group index in three bits (``prm_last_group``, reset 7), and the
combiner reads it directly. The function is unchanged. The top's bench,
coverage and mutant checks pass on it in node-route-6's whole sign-off
run, whose rtl check proves all 15,474 registers equal.

A second change, to both levels, mends four faults that a bench run
driving ``epd_node`` at its ports with legal input showed against
:doc:`interface`: an abort of one slot destroyed the previous slot still
in flight (R25), a sample stream five or more slots behind was paired with
a channel eight slots newer (R26), an abort while one panel had not yet
taken a slot's first channel beat left the panels one slot apart for good
(R27), and the panels' drop counts stopped at 15 a slot (R28). The change
is in ``panel_ctrl`` and ``panel_gram_acc`` and the panel's ports
(``ctl_slot_floor``, ``ctl_floor_valid``, ``sts_slot_taken``,
``sts_slot_number``), and in
``node_seq``, ``node_combiner`` and ``node_ep_core``. The review of the
mended rules added R29 to R31. Each fault has a bench run of its own
(``abort_keep``, ``sample_lag``, ``slot_agree``, ``drop_count``) that fails
on the RTL before the change, and ``reset_min`` now resets every domain
while a slot's first channel beat waits.

A third change, to both levels, mends three further faults that the same
kind of bench run showed. A reset of ``core_clk`` cleared the panels' stream
history, so a channel stream held through a reset while the samples moved
on by 4 to 7 slots was paired with samples 8 slots away (R29). A panel
whose channel source fell 4 or more slots behind the others through
aborted slots never rejoined them, or was summed with slots 8 apart, since
the 3-bit numbers alone were judged (R32). A clear of ``CTRL.enable`` in
the cycle after ``node_seq``'s start decision started a slot that no panel
began (R31). ``panel_ingest`` and ``panel_ctrl`` now keep the history
through a core reset and count the sample slot starts discarded during
it. ``node_seq`` follows each panel's lag, gives each panel its own floor
(the panel's ``ctl_slot_floor`` port keeps its width), keeps this through
a core reset, and registers ``ctl_enable`` beside the start. The same
change mends three further cases of these causes (R33 to R35): the
panels' distance was 6 bits wide and saturated through a core reset of
more than 32 slots of samples, the sample slot starts discarded or flushed
before the first channel slot after power-up were not counted, and a panel
that had taken no slot since power-up was placed from the floor rather
than from the first number taken. Each sample slot start is now counted as
it first reaches the head of the sample buffer. The panel's distance is now 16 bits and stays at
either end once it reaches it, as does a lag of 255 in ``node_seq``. The
panel's ports are unchanged. The frozen outlines are kept.
