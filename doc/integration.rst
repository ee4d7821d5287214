Integration
===========

``epd_node`` is one of the eight detector nodes of the chip. It takes the
samples of 128 antennas from the fronthaul deframer and the channel
estimates from the estimator, and sends soft symbols of eight layers to the
demapper. It is delivered as a hardened block of 641.088 x 183.060 um with
four hardened ``epd_panel`` instances of 150.768 x 107.730 um inside (the
derivation is in :doc:`specification`, section Floorplan). Every port is a
scalar or a packed vector. Every output comes from a flop, and the ready
and valid outputs are also gated by their domain's internal reset.

Beat formats, registers and the reset behaviour are given in
:doc:`interface`. Figures below name the run that measured them (records
in ``runs/``). The panel is signed off on panel-route-4's layout. The
top's newest layout is node-route-6, whose whole sign-off run passes and
whose own checks give the top's figures here. It is not the release, which
is built by one ``make signoff`` from a clean checkout. The SRAMs
have typical views only, so timing through them, power and IR drop are
estimates, and so is the top's own sign-off timing, which reads each panel
through its abstract and timing models.

Pins of the top
---------------

Every pin is on M5, 0.024 x 0.192 um, at the die edge. A position is the
span along the edge over which a group is spread, or a single pin's centre,
in um from the west die edge, as the floorplan stage
(``flow/node/floorplan.tcl``) places them.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - position (um)
   * - north, above panel P
     - ``smpP_*`` and ``chanP_*``, P = 0 to 3, each straight above the
       panel's own pin
     - 4 x 126
     - samples at 20.0 to 70.2, channel estimates at 80.6 to 130.8 from
       the panel's west edge (panels at 3.984, 164.784, 325.536, 486.288)
   * - north, centre
     - ``fh_clk``, ``fh_rst_n``
     - 2
     - 320.5, 321.5
   * - south
     - scan ports of panels 0 and 1
     - 24
     - 9.1 to 123.2
   * - south
     - AXI4-Lite ``axil_*``
     - 100
     - 129.2 to 193.2
   * - south
     - ``cfg_clk``, ``cfg_rst_n``
     - 2
     - 195.2, 196.2
   * - south
     - soft symbols ``soft_*``
     - 67
     - 199.2 to 239.2
   * - south, centre
     - ``core_rst_n``, ``core_clk``
     - 2
     - 319.6, 320.5
   * - south
     - ``scan_en``, ``test_mode``, then the top's own scan ports and those
       of panels 2 and 3
     - 80
     - 372.5 to 603.1

The top routes signals on M2 to M7. M8 and M9 carry only power, and the
node's supply pins are its M9 straps.

Pins of the panel
-----------------

The panel's pins are on M5, 0.024 x 0.192 um, and the panel routes on M2 to
M5 with supply straps and pins on M5. Positions are spans in um from the
panel's west edge, as ``flow/panel/floorplan.tcl`` places them.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - position (um)
   * - north
     - ``smp_*``
     - 55
     - 20.0 to 70.2
   * - north
     - ``fh_clk``, ``fh_rst_n``
     - 2
     - 70.2 to 80.6
   * - north
     - ``chan_*``
     - 71
     - 80.6 to 130.8
   * - south
     - ``ctl_*``, ``sts_*``
     - 18
     - 20.0 to 51.2
   * - south
     - ``core_clk``, ``core_rst_n``
     - 2
     - 51.2 to 55.2
   * - south
     - ``psum_*``
     - 70
     - 55.2 to 95.6
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 14
     - 95.6 to 130.8

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - relation
     - latency at SS
   * - ``core_clk``
     - 1,176
     - reference
     - port registers at a mean of 602.3 ps after the port, all within
       22.9 ps of it (node-route-6's sign-off run)
   * - ``cfg_clk``
     - 2,352
     - ``core_clk`` divided by two outside the node, rising edges aligned
       at the ports
     - port registers at a mean of 581.9 ps, within 4.7 ps of it
       (node-route-6's sign-off run), brought near the ``core_clk`` mean by
       delay buffers ahead of its root
   * - ``fh_clk``
     - 2,034
     - asynchronous to both
     - each panel's ``fh_clk`` pin 140.3 to 143.6 ps after the port at the
       latest (node-route-6's views), then the panel's own latency

The node times ``core_clk`` and ``cfg_clk`` as one synchronous system, so
any skew between the two ports at chip level comes off the slack of the
crossings and must be included in chip timing. ``fh_clk`` is used only by
the panels' sample buffers. Every port budget counts from the mean clock
arrival at the registers, so the chip must time the ports with the
latencies above.

Inside the node each panel's ``core_clk`` and ``fh_clk`` pins are driven by
a buffer chain of their own. From ``2b857ad`` on, the four ``core_clk``
chains start from a BUFx12 beside the port, next to the register tree's
root buffer, so the ``core_clk`` pin drives two buffer inputs. Layouts
before release-run-2 hang the chains' first buffers, 42 to 67 um away, on
the port net itself (17.6 fF with its wire in node-route-6). Delay buffers at the panel end bring each
panel's registers to the top's mean register latency on ``core_clk``, and
the four ``fh_clk`` pins to the latest of them. The panel's own latency, from
its pin to its registers, is given below.

.. list-table:: Panel clock latency at SS
   :header-rows: 1

   * - clock
     - latency
     - run
   * - ``core_clk``
     - mean 261.5 ps over the registers at 5% OCV, the port registers
       within 36.4 ps of it (the panel's sign-off run).
       ``min_clock_tree_path`` 208.6 ps and ``max_clock_tree_path``
       305.5 ps, rising, in the SS timing view
     - release-run-1
   * - ``fh_clk``
     - mean 98.4 ps over the registers at 5% OCV, the port registers
       within 1.6 ps of it (the panel's sign-off run).
       ``min_clock_tree_path`` 86.6 ps and ``max_clock_tree_path``
       95.4 ps, rising, in the SS timing view
     - release-run-1

The port registers of each level must lie within 58.8 ps (5% of the
``core_clk`` period) of the mean clock arrival. The panel reads 36.4 ps at
SS (release-run-1). The top reads 22.9 ps on ``core_clk`` and 4.7 ps on
``cfg_clk`` at SS (node-route-6's sign-off run).

Port budgets
------------

A budget is the external delay from the mean clock arrival at the port
registers. The minimum input and output delay is 0, so every input must
also meet hold with no external delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ps)
     - how it is met
   * - ``smpP_*``
     - ``fh_clk``
     - 915
     - no register at the top: the pins sit straight above the panel's
       own pins, whose port registers are in the panel; the port buffer and
       two ``HB4xp67`` hold cells on each ``smpP`` input beside the panel
       edge (release-run-1)
   * - ``chanP_*``
     - ``core_clk``
     - 470
     - the same, with the panel's port registers on ``core_clk``
   * - ``soft_*``
     - ``core_clk``
     - 590
     - full register slice in ``node_soft_out``, pins west of centre
       under the EP core
   * - ``axil_*``
     - ``cfg_clk``
     - 1,290
     - ``node_cfg``'s outputs come from flops, and its inputs have the rest
       of the 2,352 ps period; pins beside ``cfg_clk``
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - half a period in ``func`` (588 on ``core_clk``, 1,176 on
       ``cfg_clk``, 1,017 on ``fh_clk``), 5,000 in ``shift``
     - each group of scan pins lies in the order of the panel pins that it
       serves (trial-4)
   * - reset ports
     - their own clock
     - one period, as ``set_max_delay`` with no hold check
     - each enters its own synchroniser

With the panels as timing views, each panel's ``fh_clk`` ports are timed
from that panel's ``fh_clk`` pin, since the top has no ``fh_clk`` register.
Flat timing counts them from the panels' registers, which sit the panel's
own latency behind the pin.

In node-route-6's whole sign-off run setup is met in both modes at SS, TT
and FF, at worst by +9.1 ps at SS in ``func`` (an EP core register into a
clock gate's enable), and hold by +5.2 ps at FF. The tightest port is
``scan_out[1]``, with +35.0 ps of output setup. These figures rest on the
panels' timing models and are estimates. Flat timing of the top with its
four panels (node-route-6) passes, with setup +8.9 ps at SS at
``scan_out[1]`` and hold +2.6 ps at FF inside each panel. The flat run of
node-eco-2 had failed on two boundary paths of panel 3 that the top's own
timing does not see (setup -56.9 ps and hold -42.6 ps). The panel meets every
port budget of its own (half a period, 588 ps on ``core_clk`` and 1,017 ps
on ``fh_clk``) in its signed-off run (panel-route-4).

Samples from the deframer
-------------------------

Each panel takes one subcarrier-symbol as 16 beats (two antennas a beat)
and the node's subcarriers in ascending order, group by group, for each of
the slot's 14 OFDM symbols. The first beat of a slot carries the slot start
in ``smpP_tuser[0]`` and the slot number modulo 8 in ``smpP_tuser[3:1]``.
The number must equal the one on the channel stream of the same panel and
slot, because each panel pairs the two streams by their numbers
(:doc:`interface`, section Resets). Both streams carry their slots in
ascending order, and a number may skip forward after an abort but never
goes back.

``smpP_tready`` is low while the panels load the channel and compute the
Gram matrices, which takes 3,328 ``core_clk`` cycles (3.9 us) at 8 groups.
At the average sample rate of the node's share (86,016 beats a panel in a
slot of 8 groups) about 673 beats arrive in that time, and at one beat every
``fh_clk`` cycle about 1,925. The deframer must therefore hold about 2,000
beats for each panel. In the data phase the node takes at most one beat
every four ``core_clk`` cycles (212.5 million beats a second), so a
deframer that sends in bursts at the full ``fh_clk`` rate needs further
buffering for the length of its bursts.

Channel estimates
-----------------

Each group is 128 beats of two entries, with ``chanP_tlast`` on the last
beat. The slot's first beat carries the slot start in ``chanP_tuser[0]``
and the slot number modulo 8 in ``chanP_tuser[3:1]``. ``chanP_tready``
rises at the slot start, once the panel has the slot's first sample beat,
and falls after the slot's last group, because the channel store holds one
slot. The slot schedule assumes one beat a cycle during the load. The four
channel streams may start at different times. They must carry the same
number for a slot, because the node aborts a slot on which the four panels
took different numbers.

Soft symbols to the demapper
----------------------------

Each subcarrier-symbol leaves as eight beats, layer 0 first, with
``soft_tlast`` on the eighth.

.. list-table::
   :header-rows: 1

   * - bits of ``soft_tdata``
     - slot marking
   * - [51]
     - abort: the subcarrier-symbol carries no valid values and must be
       discarded
   * - [52]
     - slot start, on all eight beats of a slot's first subcarrier-symbol
   * - [55:53]
     - slot number modulo 8, from ``chanP_tuser[3:1]`` of the slot

The demapper numbers the subcarrier-symbols of a slot from the one that
carries the slot-start bit. Subcarrier-symbol ``n`` of a slot of ``G``
groups belongs to OFDM symbol ``n / (48 G)`` and to the node's subcarrier
``n mod (48 G)``. An abort flags only the aborted slot's subcarrier-symbols.
After them the next valid subcarrier-symbol is the first of a new slot, and
a slot number that skips shows the demapper which
slot was lost. A reset of the ``core_clk`` domain returns the soft-symbol
output to idle at once, so a subcarrier-symbol can be cut short without
``soft_tlast``. The demapper should share ``core_rst_n`` or wait for the
next slot-start bit after it.

Configuration
-------------

Software writes the noise variance, damping, shifts and group count over
AXI4-Lite and then sets ``CTRL.enable``. A written value becomes active at
the next slot start, and every subcarrier-symbol of a slot uses the values
of its own slot. ``STATUS`` and ``DROPS`` report aborts and dropped
transfers.

Resets
------

Each reset may be asserted and released asynchronously, alone or together,
and must be held low for at least its minimum length. ``core_rst_n`` and
``fh_rst_n`` must also keep the spacings of :doc:`interface`, section
Resets, so that every panel and ``node_seq`` take the same decision on
the stream history. A reset controller that pulses them apart must let
``core_rst_n`` fall 10 or more ``core_clk`` cycles after ``fh_rst_n``
rises, and ``fh_rst_n`` fall 4 or more ``core_clk`` cycles after
``core_rst_n`` rises. One that asserts them together must let
``core_rst_n`` fall 4 or more ``core_clk`` cycles before ``fh_rst_n``
rises, and ``fh_rst_n`` fall 4 or more ``fh_clk`` cycles before
``core_rst_n`` rises. A transfer offered on
the first two clock edges after a reset port falls can still complete, and
none completes later while the reset is low. The internal reset is released
on the fourth or fifth edge after the port rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - a reset of this domain alone
     - what the neighbours do
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - the panels, the combiner, the EP core and the soft-symbol output
       return to idle, the slot is aborted, and the configuration keeps its
       values
     - the deframer and the estimator carry on; the demapper shares the
       reset or waits for the next slot-start bit
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - every register returns to its reset value with ``CTRL.enable``
       clear, and the slot in progress is aborted
     - software writes the configuration again; the AXI4-Lite master is
       reset with it, because a transfer taken on the first two edges may
       get no response
   * - ``fh_rst_n``
     - 16 ``fh_clk`` cycles
     - each panel's sample buffer is flushed and the slot is aborted
       node-wide
     - the deframer and the estimator carry on

After any of them the node drops sample and channel beats up to the next
matching slot start, so the sources need no special action. After a reset
of ``fh_clk`` or ``cfg_clk`` a previous slot still in flight is completed.
The estimator may hold its stream through a reset of ``core_clk`` of any
length, and a channel source may fall behind the others by up to 254
slots (:doc:`interface`, section Resets). A reset during which the samples
move on by 32,767 slots or more (about 0.72 s) leaves the panels aborting
every slot until ``core_rst_n`` and ``fh_rst_n`` are low together, and so
does a channel source 255 or more slots behind the others. A stream beat
taken in the first two edges of a reset is lost with the aborted slot. The
testbench runs each reset alone in mid-traffic and all three at their
minimum lengths, alone and together (``reset_core``, ``reset_cfg``,
``reset_fh``, ``reset_min``).

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1, which also opens every clock gate
   * - ``test_mode``
     - 0
     - 1, which bypasses the reset synchronisers
   * - ``fh_clk``, ``core_clk``, ``cfg_clk``
     - functional clocks
     - 100 MHz

``scan_in`` and ``scan_out`` are 51 bits wide (``epd_pkg::NODE_CHAINS``).

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - domain
   * - 0 to 25
     - 26, the top's own
     - ``core_clk``
   * - 26
     - 1, the top's own
     - ``cfg_clk``
   * - 27 + 6P to 31 + 6P
     - 5 of panel P (P = 0 to 3)
     - ``core_clk``
   * - 32 + 6P
     - 1 of panel P
     - ``fh_clk``

Every chain stays within one clock domain and holds at most 600 flops. The
chain counts follow from the flop counts at 600 a chain. In release-run-1
the top's 15,424 flops (the RTL of ``1baad56``) give 15,222 scan flops on
``core_clk`` in 26 chains of 585 or 586 and 198 on ``cfg_clk`` in one
chain. Each panel has 2,955 scan flops, 2,814 on ``core_clk`` in five
chains of 558 to 570 and 141 on ``fh_clk``. The chains are built from
``SDFHx1`` cells, which have only a QN output, so the data inverts at
every stage. Each chain's length and polarity are traced in the final
netlists by ``make scan-shift``, which passed through all 51 chains of the
top and all 6 of the panel (release-run-1).
SRAM outputs are not observed in shift.

Power
-----

The node's supply pins are its M9 straps, 2.0 um wide, one VDD and one VSS
strap every 6 um (106 VDD and 107 VSS straps) since ``2eaefb7``. Layouts
before it, node-route-5 and node-eco-3 among them, have 1.6 um straps every
10 um, 64 for each rail. The node expects the chip to feed each rail from
bumps on a 40 um pitch, the VSS array offset from the VDD array by 20 um in
both directions (80 VDD and 64 VSS bumps over the die). The sign-off IR run
feeds the rails at those bumps, each taken as three points 6 um apart along
the M9 strap under its pad (``signoff/epd_node.bumps.toml``, written by
``make bump-sources``). The drop of the chip grid and of the bumps
themselves comes on top of the figures below.

The two levels' drops add, so the 2.5% limit on each rail is shared out as
1.0% in each panel and 1.5% in the top.

.. list-table:: Static IR drop at the workload's power (estimates)
   :header-rows: 1

   * - level and grid
     - VDD
     - VSS
     - share
     - run
   * - ``epd_panel``
     - 0.52%
     - 0.49%
     - 1.0%
     - panel-route-4
   * - ``epd_node`` own, M8 and M9 1.6 um on a 10 um pitch
     - 1.01% (7.09 mV)
     - 1.56% (10.9 mV)
     - 1.5%
     - node-route-5
   * - ``epd_node`` own, M8 and M9 2.0 um on a 6 um pitch
     - 0.75% (5.25 mV)
     - 0.97% (6.81 mV)
     - 1.5%
     - node-ir-1, on a copy of node-route-5's routes
   * - ``epd_node`` own, M8 and M9 2.0 um on a 6 um pitch
     - 0.75% (5.26 mV)
     - 0.97% (6.81 mV)
     - 1.5%
     - node-route-6, its whole sign-off run

These drops and the power figures that follow rest on the SRAMs'
typical-only views and the macro power of the hand-off sheet, so they are
estimates. On the 6 um mesh both levels together stay within the 2.5% on
each rail (1.27% on VDD and 1.46% on VSS). The worst point of the top is
the partial-sum store's macro, whose current spreads sideways to the M7
VSS straps, 20 um from the nearest VSS bump. The 6 um mesh was first
measured on node-route-5's routed database with its M8 and M9 rebuilt, and
node-route-6 is the first layout built and routed with it. The power of
the whole node on the workload is 224.1 mW (node-eco-3), and that of one
panel 42.1 mW (panel-route-4), both at TT.

Keep-out
--------

The 30 x 30 um area at the south-east corner (x 611.088 to 641.088 um, y 0
to 30 um) is left for the chip's process monitor. The node places no cell
there, cuts its rows there and obstructs M1 to M4 over it, so the monitor's
own wiring may use those layers. The node's wires on M5 and above, its power
grid among them, may cross the area. ``make check-targets`` found no
instance and no M1 to M4 shape there, router patches included, on the
final databases of node-route-3 (with the check of ``1410307``),
node-eco-2, node-route-6 and release-run-1.

Carrier coverage
----------------

A node serves at most 8 precoding groups of 4 RB (384 subcarriers), and
``GROUPS`` accepts 1 to 8. An eighth of the 273-RB carrier is 409.5
subcarriers, so the eight nodes cover 256 RB and leave 17 RB of the carrier
undetected. Full coverage would need 2,304 channel entries a panel and
``LANES`` of at least 5, and the hand-off sheet fixes both the capacity and
the 4-lane rate. This limit is the chip's to resolve, not the node's. It is
derived in :doc:`specification`, section Coverage of the carrier.

Own sign-off checks
-------------------

``make own-signoff`` runs the checks of the hand-off sheet that the
``signoff`` command does not make. Every part runs on the final views of
both levels and reports each miss, and the target fails if any part fails.
A missing file, an unparsed report or a tool that stops is a failure.

.. list-table::
   :header-rows: 1

   * - target
     - what is checked
     - limit
   * - ``flat-timing``
     - The top linked with its four panels in OpenSTA, each panel copy with
       its own parasitics, in ``func`` and ``shift``. Setup and hold are
       read at SS and hold at FF, one corner a session.
     - No negative slack. Every instance has a timing model, every driver
       with a load is annotated and the constraints give no warning. Every
       path between ``fh_clk`` and ``core_clk`` ends on a
       ``set_max_delay`` and none is timed for hold.
   * - ``check-views``
     - The top's SS and FF timing models in a wrapper with the node's
       ports, against the flat run of the same mode and corner (section
       Integrator's check).
     - Every port timed in one run is timed in the other, and no port is
       more than 5 ps more optimistic in the model.
   * - ``scan-shift``
     - A random pattern shifted through every chain of the panel netlist and
       of the top with the panel netlist linked in, with ``scan_en`` and
       ``test_mode`` at 1.
     - Each ``scan_out[i]`` repeats ``scan_in[i]`` after exactly the chain
       length traced in the netlist, with the traced polarity. A chain holds
       at most 600 flops, and the chain counts are those of ``epd_pkg``.
   * - ``four-state``
     - ``epd_node`` reset for the minimum lengths, then idle with five
       AXI4-Lite accesses, on the RTL and on the synthesized netlists.
     - No unknown bit on a ready, valid, last, response or scan output, or
       on a panel's link and status outputs, from the fifth ``fh_clk`` edge
       on.
   * - ``check-targets``
     - SLVT share of each level, the panel floorplan with its starting
       utilization, the channels along the panel row, the south-east
       keep-out, the channel-store read latency and the withdrawn macro.
     - At most 35% SLVT, 53% starting utilization within one point,
       channels of 0 to 12 um, no instance and no M1 to M4 shape in the
       30 x 30 um corner, a read in at most 3 cycles, and no
       ``fakeram_256x128`` in a netlist or GDS.

The SLVT share counts the logic cells of the level itself, without taps,
fillers and decaps, and at the top without the panels. The channels are the
gaps between neighbouring panels, from the outer panels to the east and west
die edges, and from each panel to the north edge. The read latency is traced
in the panel netlist. The registers that drive a bank's address are edge 0,
the bank captures at edge 1, and each register stage from the read data to a
lane operand register (``operand_a``) adds a cycle, counted on the shortest
path.

.. list-table:: Own checks on node-route-6's final views, with panel-route-4's panel
   :header-rows: 1

   * - target
     - result
   * - ``flat-timing``
     - passes: setup +8.9 ps at SS in ``func`` (an EP core flop to
       ``scan_out[1]``), hold +13.0 ps at SS and +2.6 ps at FF in both
       modes (at FF inside each panel, a channel bank's write data), setup
       in ``shift`` +1,008.1 ps
   * - ``check-views``
     - fails by up to 8.6 ps of optimism at the ``core_clk`` ports (section
       Integrator's check)
   * - ``scan-shift``
     - passes, all 51 chains of the top and all 6 of the panel
   * - ``four-state``
     - passes on the RTL and on the synthesized netlists, with no unknown
       control output in 164 samples each
   * - ``check-targets``
     - passes: SLVT 22.2% of 98,021 cells at the top and 0.2% of 40,590
       in the panel, the channels, the keep-out clear, the channel-store
       read within 3 cycles, and no ``fakeram_256x128`` in any netlist or
       GDS

``make check-own-scripts`` runs each check on its bad inputs and fails if a
check passes one of them or fails it for another reason. The scan and
read-latency inputs are small netlists written by the ``make_cases.py`` of
``tests/cases/scan_shift`` and ``tests/cases/read_latency``. The target
faults in ``tests/cases/targets`` are planted in copies of the final
databases, and the flat-timing faults are written into copies of the final
netlist, parasitics and constraints. The checks of the withdrawn macro and
of the floorplan have their bad inputs under ``make check-scripts``.

Both simulations use the kit's cell models in Icarus. The kit has RVT models
only, so the LVT and SLVT cells are given the same models, and cells with
supply pins alone get empty modules. Flop and latch outputs are delayed by
50 ps, because the clock trees have no delay there and a register behind
more buffers would otherwise take its neighbour's new value. The shift
simulation shows the connection and polarity of the chains, and their
timing is left to the ``shift`` mode of the timing runs.

Flat timing reads both sets of parasitics before the constraints, so that
the port budgets take the extracted clock arrival, and again after them,
because a load set in between is timed wrongly until then. The panels'
crossing exceptions are the paragraph of ``constraints/epd_panel.sdc``
under ``# sample buffer crossings``, applied to each copy. In ``shift`` the
constant on ``scan_en`` is moved onto the scan flops' SE pins and
``scan_en`` is timed as a ``core_clk`` input from the mean register
arrival, as in the flow, because OpenSTA passes no clock through an ICG
whose SE is held at 1. OpenSTA's ``check_setup`` also lists an endpoint
that only an unclocked input reaches (in ``shift`` the bypassed
``fh_rst_n`` at each panel's core-side synchroniser), and such an endpoint
passes only if its worst path is a ``set_max_delay``. The budgets count
from the mean arrival over every register of the flat design, panels
included, so port slack on ``core_clk`` and ``cfg_clk`` can differ by a few
picoseconds from the top's own sign-off. The ``fh_clk`` ports differ more.
The top has no ``fh_clk`` register, so with the panels as timing views each
panel's sample and scan ports are timed from its ``fh_clk`` pin, while flat
timing counts them from the panels' registers, which sit behind that pin by
the panel's own latency. Flat timing is therefore the stricter reading for
setup on these ports, and the views for hold.

.. list-table:: Files read from the back end
   :header-rows: 1

   * - level
     - files in ``build/LEVEL``
   * - ``epd_panel``
     - ``final.v``, ``final.odb``, ``final.gds``, ``final.spef`` (read at
       both corners, as ASAP7 has one set of extraction rules), and
       ``2_floorplan.odb`` for the starting utilization
   * - ``epd_node``
     - ``final.v`` with instances ``u_panel0`` to ``u_panel3`` of
       ``epd_panel`` and no module of that name, ``final.odb``,
       ``final.gds``, ``final.spef``

The synthesized netlists (``synth/1_synth.v`` of both levels) are read as
well. Every file can be named on the make command line instead
(``FINAL_PANEL_NETLIST``, ``FINAL_NODE_DB``, ``FINAL_PANEL_SPEF_ss`` and so
on).

Hand-off views
--------------

``make views`` writes the views that chip integration takes into
``build/views/epd_panel`` and ``build/views/epd_node``, from the final
database of each level. Nothing in that folder is committed. Each view is
stamped by the content of its script and inputs, as the flow's stages are,
so a second run rebuilds only the views whose inputs changed. The views
depend on the final databases, so ``make views`` also runs again any stage
of the flow whose own inputs have changed since it ran. The target ends by
reading every GDS and netlist of the folder for ``fakeram_256x128`` and
fails if one holds it.

.. list-table::
   :header-rows: 1

   * - file (``LEVEL`` is ``epd_panel`` or ``epd_node``)
     - content
     - written by
   * - ``LEVEL.gds``
     - layout, the top with the panels' layout in it
     - the flow (``final.gds``)
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins and obstructions
     - ``make abstract-panel`` for the panel, ``flow/views/node_abstract.tcl``
       for the top
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of each corner
     - ``make abstract-panel`` for the panel, ``flow/views/node_model.tcl``
       for the top
   * - ``epd_panel_ss_min_arcs.tcl``, ``epd_panel_ff_min_arcs.tcl``
     - earliest arrival at each panel output, which the top annotates as the
       min delay of the panel model's arcs
     - ``make min-arcs-panel``
   * - ``epd_node_ss_min_arcs.tcl``, ``epd_node_tt_min_arcs.tcl``,
       ``epd_node_ff_min_arcs.tcl``
     - earliest derated arrival at each output of the top, for the chip to
       annotate as the min delay of the model's arcs
     - ``flow/views/node_model.tcl``
   * - ``epd_node_ss_arrival.txt``, ``epd_node_tt_arrival.txt``,
       ``epd_node_ff_arrival.txt``
     - the clock arrivals that the top's port budgets count from
     - ``flow/views/node_timing.tcl``
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without and with supply pins
     - the flow (``final.v``), ``flow/views/netlist.tcl``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the routed level
     - the flow (``final.spef``)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as signed off
     - ``flow/views/constraints.tcl``

The SRAM macros have no layout in the kit, so their cells are empty in both
GDS files. Both netlists leave out the fillers and tap cells, and the one
with supply pins connects ``VDD`` and ``VSS`` on every other cell, the
panels included.

Abstracts
~~~~~~~~~

The panel's abstract has its signal pins and its ``VDD`` and ``VSS`` pins
on M5, and an obstruction over the occupied area of every layer up to M5.
The top's abstract has its 781 signal pins on M5 and its supply pins as its
``VDD`` and ``VSS`` straps on M9 (64 of each on the grid before
``2eaefb7``), with an obstruction over the core
on every layer from M1 to M9. On M1 to M4 the obstruction leaves the
keep-out open (x 611.088 to 641.088 um, y 0 to 30 um), whose box the script
reads from the database's routing obstructions. The kit's technology LEF
defines no overlap layer, so the abstract cannot free the corner for
placement, and the chip floorplan must let the process monitor overlap the
node's outline there.

Timing models
~~~~~~~~~~~~~

Each timing model is written by OpenSTA's ``write_timing_model`` in a
session of its own corner, from the extracted routes with propagated
clocks. With several corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the chip. The constraints
are read in the flow's own mode, in which ``scan_en`` is free and
``test_mode`` is 0, so one model holds the functional and the shift arcs.
They are read without ``set_driving_cell``, because the writer would count
the clock port's driver into every arc, and the chip brings its own
drivers.

The writer sets the constraints' derates aside, so its arcs are nominal
delays without the 5% on-chip variation or the 10% on the SRAMs'
typical-only views, and it keeps one clock-to-output arc for each output,
the latest, which would serve hold as well. The two levels' models deal
with this differently.

The panel's models are written from the routed panel alone
(``flow/abstract/timing.tcl``). Beside them the flow writes each output's
earliest arrival (``epd_panel_CORNER_min_arcs.tcl``), which the top
annotates as the arc's min delay. Their arcs stay nominal, because the top's
stages and its sign-off time the panels by them and the top's layout was
built on them. The top's own sign-off therefore shares that gap at the
panels' edges, and flat timing covers it.

The top's models are written from both levels linked flat, the panels'
netlist and SPEF included (``flow/views/node_model.tcl``), so that the arcs
into and out of the panels are the panels' own gates and wires. In the same
session each port's worst slack is read with the derates and without them,
and ``flow/views/model_arcs.py`` moves each setup, hold and clock-to-output
arc by the difference, and each clock insertion arc by the change of its
sinks' earliest or latest arrival. The model therefore carries the node's
derates, and the chip must link it at a derate of 1
(``set_timing_derate -early 1.0`` and ``-late 1.0`` on its instance). Each
input is given the slew of its driver in the top's constraints, read in the
session that writes the arrival files, because the clock ports' slew moves
the first stage of each tree. Beside each model the session writes the
earliest derated arrival at each output and edge
(``epd_node_CORNER_min_arcs.tcl``, ``lappend node_min_arcs PORT EDGE CLOCK
DELAY``), for the chip to annotate as the arc's min delay with
``set_assigned_delay -cell -min``.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - arc
     - content
   * - setup and hold of each input
     - against the clock of its registers, one value for a rising and one
       for a falling input
   * - clock to output
     - the latest arrival at each output, as a table over the output load
       from 1.44 to 92.16 fF, and the earliest in the min-arc file
   * - clock insertion
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock
       pin, the earliest and latest arrival at the level's sinks
   * - resets
     - a setup arc against their clock, in place of the ``set_max_delay``
       bound
   * - pins
     - the capacitance of each port's net, and ``VDD`` and ``VSS`` as
       input pins without timing

The models carry nothing inside a level. Register-to-register paths, the
clock gates' enable checks, the crossings between ``fh_clk`` and
``core_clk`` with their bounds, and minimum pulse width are judged by each
level's own sign-off. The models hold no arc of ``test_mode`` at 1, no slew
or load limit, no power and no crosstalk, which neither the flow nor the
sign-off computes. A clock pin's capacitance is its whole net as one lumped
load, so a chip's driver reads a longer delay into it than into the routed
net (section Integrator's check).

The top's port budgets count from the clock arrival at a register near the
mean arrival of its clock (section Port budgets). A timing model cannot
carry that register, so a session beside each model, with the panels as
their models and the ports driven as in the top's constraints
(``flow/views/node_timing.tcl``), writes an arrival file. For ``core_clk``
and ``cfg_clk`` it names the register that the top's constraints choose at
that corner, with its early and late arrival. For ``fh_clk`` it gives the
arrival at each panel's clock pin, from which the top times that panel's
sample ports. Setup counts from the late arrival and hold from the early
one, as with a ``-reference_pin``. The same session writes the slew of each
input from its driver, which the model's session sets on the port. The
arrivals below were read on node-route-6's final databases in the trial of
runs/node-route-6.rst (Hand-off views), at SS and FF only.

.. list-table:: Clock arrivals of the top's budgets, early and late, in ps (node-route-6)
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``cfg_clk``
     - ``fh_clk`` at the panels' pins
   * - SS
     - 518.8, 597.3
     - 542.0, 612.0
     - 125.4 to 127.7, 140.3 to 143.6
   * - FF
     - 342.3, 392.8
     - 321.6, 362.2
     - 96.1 to 101.8, 108.0 to 115.1

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints of each mode are OpenSTA's ``write_sdc`` of
``constraints/LEVEL.sdc``, read after the parasitics with the three corners
loaded, so that each budget names as its ``-reference_pin`` the register
nearest the mean arrival at every corner. The sign-off reads the same
constraints one corner at a time and may choose another register at a
corner (at SS alone the top chooses a different ``core_clk`` register),
which moves a port's slack by the difference of the two arrivals.

The three SPEF files of a level are copies of one extraction. The platform
has a single set of extraction rules (``rcx_patterns.rules``, with no
corner in it), and the finish stage of each level extracts once, so wire
resistance and capacitance are the same at SS, TT and FF. This holds for
every figure of the project that rests on extracted parasitics.

Integrator's check
~~~~~~~~~~~~~~~~~~

``make check-views`` links the top's SS and FF models into a wrapper with
the node's ports, as an integrator would, and compares every port with the
flat run of the same mode and corner. The wrapper takes the clocks, the
on-chip variation, the drive and the load from ``constraints/epd_node.sdc``
and counts the budgets of the section Port budgets from the arrival files.
Its clocks are propagated, because OpenSTA takes a model's clock insertion
off its arcs under an ideal clock. ``make flat-timing`` writes the worst
slack of each port of the flat run, and both slacks are taken back to the
clock edge at the node's clock port before they are compared, so that the
runs' different reference registers drop out. The check fails where a port
is timed in one run and not in the other, and where the model is more than
5 ps more optimistic than the flat run. In ``func`` every port is compared
except the resets, ``test_mode``, ``scan_en`` and ``scan_in``. In
``shift`` the scan inputs and outputs are compared. The resets are bounded
by ``set_max_delay``, which a model keeps only as a setup arc, and
``scan_en`` is timed into every scan flop in the model but only into the
clock gates in flat ``shift``. ``make own-signoff`` runs the check after
flat timing. Its bad inputs (``tests/cases/views``) are the slow model
relabelled as the fast one, as a session with both corners loaded would
write it, and a model that has lost the arcs of ``chan0_tvalid``. The
first fails on its optimism at FF hold and the second on a port that has
no arc.

On node-route-6's final databases, with panel-route-4's panel, the SS and
FF models of ``flow/views/node_model.tcl`` were compared with that layout's
flat run (runs/node-route-6.rst, Hand-off views). Every port that flat
timing times has an arc in the model, and every port meets its budget in
the wrapper. The model is within 8.6 ps of the flat run at every port, in
both directions, but the check fails, because 308 of the 690 ports in
``func`` at SS setup, and ports in every other comparison, are more than
5 ps more optimistic. The
difference is the same on every ``core_clk`` port and has the opposite
sign on inputs and on outputs, and the ``cfg_clk`` ports agree within
0.6 ps, so the model's ``core_clk`` pin reads its clock about 7.5 ps later
in the wrapper than the routed node does. The wrapper's driver (the
constraints' ``BUFx4``) sees that pin as one lumped load of 17.6 fF, while
in the flat run it drives the routed port net, whose resistance shields
part of that load. The ``cfg_clk`` pin is a 0.6 fF load. The ``fh_clk``
ports differ by up to 5.0 ps for the same reason.

.. list-table:: Optimism of the top's timing model against flat timing, in ps (node-route-6)
   :header-rows: 1

   * - mode and corner
     - ports
     - inputs
     - outputs
     - ports over 5 ps
   * - ``func`` SS setup
     - 690
     - 0.2 to 8.5 (``soft_tready``)
     - -7.1 to 0.6 (``axil_arready``)
     - 308
   * - ``func`` SS hold
     - 690
     - -7.2 to 0.3 (``axil_awvalid``)
     - -0.4 to 8.2 (``scan_out[21]``)
     - 108
   * - ``func`` FF hold
     - 690
     - -7.0 to 0.1 (``axil_arvalid``)
     - -0.6 to 6.5 (``scan_out[18]``)
     - 108
   * - ``shift`` SS setup
     - 102
     - -3.5 to 8.6 (``scan_in[21]``)
     - -7.1 to 0.6 (``scan_out[26]``)
     - 38
   * - ``shift`` SS hold
     - 102
     - -7.2 to 5.1 (``scan_in[32]``)
     - -0.4 to 8.2 (``scan_out[21]``)
     - 47
   * - ``shift`` FF hold
     - 102
     - -7.0 to 0.8 (``scan_in[32]``)
     - -0.5 to 6.5 (``scan_out[18]``)
     - 46

The models that ``write_timing_model`` wrote with the panels as their
models and no derates (node-route-3's views) were up to 66.1 ps optimistic
at the inputs and up to 235.3 ps at the outputs' hold, where the reset
gating of a ready or valid output starts the latest path at a synchroniser
flop and the earliest at the output's own flop.

In the flat run's tables the worst path of every port starts or ends at a
flop, never at an SRAM, so these figures rest on the kit's cell libraries
and not on the SRAMs' typical-only models. They rest on one extraction for
all corners, as above. The TT models are built but not compared, since
flat timing runs at SS and FF only.
