Interface
=========

This chapter gives what is seen at the ports and registers of ``epd_node``
and of its hardened panel ``epd_panel``. Bit fields are numbered from 0. A
complex value is packed with its real (I) part in the low half. All signed
values are two's complement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - function
   * - ``core_clk``
     - both
     - 850 MHz core clock (1,176 ps)
   * - ``cfg_clk``
     - top
     - ``core_clk`` divided by two outside the node, rising edges aligned
   * - ``fh_clk``
     - both
     - 491.52 MHz fronthaul clock, asynchronous to the others
   * - ``core_rst_n``
     - both
     - reset of the ``core_clk`` domain, active low
   * - ``cfg_rst_n``
     - top
     - reset of the ``cfg_clk`` domain, active low
   * - ``fh_rst_n``
     - both
     - reset of the ``fh_clk`` domain, active low

Each reset input may be asserted and released asynchronously. Inside, it
passes two flip-flops with an asynchronous reset and then two plain
flip-flops, so that the internal reset of a domain asserts and releases on
its own clock edges. The internal reset resets the domain's registers
synchronously and also forces its ready and valid outputs low. A handshake
on a port of the domain can therefore still complete on the first two
clock edges after the reset input falls, and never on a later edge while it
stays low. After the reset input rises, the internal reset is released on
the fourth or fifth edge, and the ports may accept transfers from then on.
The minimum lengths are given under `Resets`_.

Samples (``smpP_*`` at the top, ``smp_*`` at the panel)
-------------------------------------------------------

AXI4-Stream on ``fh_clk``, one stream for each panel P (0 to 3).

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``tdata``
     - 48
     - two antennas: [11:0] I and [23:12] Q of antenna 2k, [35:24] I and
       [47:36] Q of antenna 2k+1, signed 12-bit
   * - ``tvalid``, ``tready``
     - 1
     - handshake
   * - ``tlast``
     - 1
     - last (16th) beat of a subcarrier-symbol
   * - ``tuser``
     - 4
     - [0] slot start, set on the first beat of a slot, and [3:1] slot
       number modulo 8, read only on a slot-start beat

A subcarrier-symbol is 16 beats, antennas 0 to 31 of the panel in order.
A slot is 14 OFDM symbols, and each OFDM symbol carries the node's
subcarriers in ascending order, group by group (48 per group). A slot of
``G`` groups therefore has ``14 x 48 x G`` subcarrier-symbols.

Channel estimates (``chanP_*`` at the top, ``chan_*`` at the panel)
-------------------------------------------------------------------

AXI4-Stream on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``tdata``
     - 64
     - two channel entries: [15:0] I and [31:16] Q of entry 2k, [47:32] I
       and [63:48] Q of entry 2k+1, signed 16-bit
   * - ``tvalid``, ``tready``
     - 1
     - handshake
   * - ``tlast``
     - 1
     - last (128th) beat of a group
   * - ``tuser``
     - 4
     - [0] slot start, set on the slot's first beat, and [3:1] slot number
       modulo 8

Within a group, entry ``e = antenna x 8 + layer`` (antenna 0 to 31 of the
panel, layer 0 to 7), so beat ``k`` carries layers 2k mod 8 and 2k+1 mod 8
of antenna ``k / 4``. Groups follow in order. ``tready`` is low from the end
of a slot's channel load until the next slot start, because the channel
store holds one slot, and after a slot start until the panel has a sample
slot start (see `Resets`_).

Soft symbols (``soft_*``)
-------------------------

AXI4-Stream on ``core_clk``, eight beats a subcarrier-symbol, layer 0 first.

.. list-table::
   :header-rows: 1

   * - bits of ``soft_tdata``
     - meaning
   * - [15:0]
     - posterior mean, I, signed, 2^10 per constellation unit
   * - [31:16]
     - posterior mean, Q
   * - [47:32]
     - posterior variance, unsigned, 2^12 per squared unit
   * - [50:48]
     - layer
   * - [51]
     - abort: the subcarrier-symbol belongs to an aborted slot and its
       values are not valid
   * - [52]
     - slot start: set on all eight beats of a slot's first
       subcarrier-symbol
   * - [55:53]
     - slot number modulo 8, from the channel stream
   * - [63:56]
     - zero

``soft_tlast`` is set on the eighth beat. The constellation is 16-QAM with
the levels -3, -1, 1 and 3 on each axis (unit 1,024).

Configuration (``axil_*``)
--------------------------

AXI4-Lite slave on ``cfg_clk``, 32-bit data, 6-bit byte address. Only whole
words are written. Bits outside the listed fields are ignored on a write and
read as zero. ``axil_wstrb`` must be ``4'hf``, and other values get
SLVERR with no change. Reads and writes of an address that is not listed
answer SLVERR, and a read of it returns zero. A write to a read-only
register also answers SLVERR and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``CTRL``
     - read/write
     - [0] enable
   * - 0x04
     - ``GROUPS``
     - read/write
     - [3:0] group count, 1 to 8. Other values answer SLVERR and are not
       taken.
   * - 0x08
     - ``NOISE_VAR``
     - read/write
     - [15:0] noise variance sigma^2, unsigned, 2^12 in Gram units
   * - 0x0C
     - ``DAMPING``
     - read/write
     - [8:0] damping beta, 256 = 1.0. Values above 256 answer SLVERR.
   * - 0x10
     - ``SCALE``
     - read/write
     - [4:0] Gram shift, [12:8] matched-filter shift
   * - 0x14
     - ``STATUS``
     - read only
     - [0] slot running. [1] abort seen: set by the first abort after
       each slot start that a reset of ``fh_clk``, a newer sample slot
       start or a disagreement of the panels' slot numbers causes, and
       cleared by a read of ``STATUS``. Resets of ``core_clk`` and
       ``cfg_clk`` leave it clear. Whether a further abort before the next
       slot start, an fh reset with no slot running, or an fh reset that
       overlaps a reset of ``core_clk`` sets it is free. [15:8] slots
       completed modulo 256, counting only slots that end without an abort.
   * - 0x18
     - ``DROPS``
     - read only
     - [7:0] dropped channel beats, [15:8] dropped sample beats, each the
       sum of the four panels, [23:16] dropped partial-sum beats, [31:24]
       aborted subcarrier-symbols. Each saturates at 255 and is cleared by
       a read. A channel beat written to the channel store is never
       counted, even when an abort ends its load. Every other channel beat
       taken at the port outside a reset of ``core_clk`` is, except that
       counts of the last few ``core_clk`` cycles before such a reset may
       be lost.
   * - 0x1C
     - ``ID``
     - read only
     - 0x4550_0104: [31:16] 0x4550, [15:8] design revision, [7:0] lanes

Reset values: ``CTRL`` 0, ``GROUPS`` 8, ``NOISE_VAR`` 0x0100, ``DAMPING``
64, ``SCALE`` 0x0B0C.

``CTRL.enable`` acts at once. While it is set and every panel has finished
its previous slot, ``node_seq`` starts a slot. Clearing it starts no further
slot, and a slot already started runs to its end. ``STATUS`` bit 0 is set
from a slot start until the EP core releases that slot's Gram buffer, so it
stays set while a started slot waits for its channel estimates.

Written values go to a pending copy, which reads return. The pending copy becomes the active
copy at the next slot start, in the ``core_clk`` cycle of ``ctl_slot_start``,
so that every panel and the top see one parameter set for the whole slot.
The EP core keeps the active sets of two slots, selected by each
subcarrier-symbol's slot, so a change never reaches a subcarrier-symbol of an
earlier slot that is still in flight.

Meeting requests:

* When a read and a write of one register are accepted in the same
  ``cfg_clk`` cycle, the read returns the value before the write.
* A write of ``STATUS`` or ``DROPS`` clears nothing, so a read in the
  same cycle returns and clears them as usual. A counter that increments
  in the cycle of a clearing read keeps that one count.
* A write that lands in the ``cfg_clk`` cycle of a slot start is taken into
  the pending copy after the copy is made, so it becomes active at the
  following slot start.
* Write address and write data may arrive in either order or together. The
  slave holds ``axil_awready`` and ``axil_wready`` low while a response is
  waiting on ``axil_b*``, and takes a new read only when ``axil_r*`` is free.

Panel link and control (inside the node)
----------------------------------------

These ports are internal to ``epd_node`` but are the boundary of the hardened
panel, so they are given here.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``psum_data``
     - out
     - 64
     - partial sum: [31:0] I, [63:32] Q, signed
   * - ``psum_valid``, ``psum_ready``
     - out, in
     - 1
     - handshake
   * - ``psum_gram``
     - out
     - 1
     - the beat is a Gram partial (else matched filter)
   * - ``psum_first``
     - out
     - 1
     - first beat of a slot
   * - ``psum_last``
     - out
     - 1
     - last beat of a group's Gram (36th) or of a subcarrier-symbol's MF (8th)
   * - ``psum_slot``
     - out
     - 1
     - slot parity from ``ctl_slot_parity`` of the slot start
   * - ``ctl_slot_start``
     - in
     - 1
     - one-cycle pulse, the same cycle in all four panels
   * - ``ctl_slot_parity``
     - in
     - 1
     - parity of the starting slot, toggling at each start
   * - ``ctl_num_groups``
     - in
     - 4
     - groups in the starting slot, 1 to 8
   * - ``ctl_enable``
     - in
     - 1
     - detection enabled, set in every cycle of ``ctl_slot_start``
   * - ``ctl_abort``
     - in
     - 1
     - node-wide abort of the current slot, held until the next start
   * - ``ctl_slot_floor``
     - in
     - 3
     - this panel's floor: the newest channel slot number taken by any
       panel, or the number 7 slots after the panel's own last ``K`` when
       it is further behind, valid with ``ctl_slot_start``
   * - ``ctl_floor_valid``
     - in
     - 1
     - ``ctl_slot_floor`` holds a number, which it does once a panel has
       taken a channel slot since the stream history was last cleared
   * - ``sts_slot_done``
     - out
     - 1
     - level: the panel has finished the slot's MF reads and can start
       another
   * - ``sts_abort``
     - out
     - 1
     - one-cycle pulse: the panel's sample buffer was flushed by a reset of
       ``fh_clk``, or the panel found a sample slot start newer than its
       channel slot
   * - ``sts_drop_count``
     - out
     - 8
     - dropped channel beats [3:0] and sample beats [7:4], each a count
       modulo 16 that wraps and is cleared only by a reset of ``core_clk``
   * - ``sts_slot_taken``
     - out
     - 1
     - level: the panel has taken a channel slot start since the last
       slot start
   * - ``sts_slot_number``
     - out
     - 3
     - number ``K`` of the last channel slot that the panel took

The partial-sum stream of a slot is, for each group in order, 36 Gram beats
in upper-triangle row order ((0,0), (0,1) ... (0,7), (1,1) ... (7,7)), and
then, for each subcarrier-symbol in order, 8 MF beats for layers 0 to 7. All
four panels send the same sequence.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``scan_en``
     - 1
     - shift enable, which also forces every clock gate open
   * - ``test_mode``
     - 1
     - bypasses the reset synchronisers, so that the reset ports reach the
       registers directly
   * - ``scan_in``, ``scan_out``
     - N
     - chain inputs and outputs. ``scan_out`` is tied low in the RTL and
       driven by the chains that are stitched after placement.

Resets
------

Each reset must be held low for at least the number of its own clock's
cycles in the table, so that it clears every pipeline and handshake that it
must. A shorter pulse is not supported.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - four synchroniser and retiming stages, then the synchronous reset of
       the link slices and memories' control
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - four stages, then one cycle of synchronous reset
   * - ``fh_rst_n``
     - 16 ``fh_clk`` cycles
     - four stages on ``fh_clk``, the flush request through two stages on
       ``core_clk`` and the acknowledge back through two on ``fh_clk``

A reset of one domain alone leaves the other domains running and aborts the
current slot node-wide:

* ``fh_rst_n``: each panel's sample buffer is flushed and the panel raises
  ``sts_abort``. The core side stops reading as soon as its synchronised copy
  of the reset asserts, and the write pointer is cleared only after the core
  side acknowledges the flush.
* ``core_rst_n``: the panels, the combiner, the EP core and the soft-symbol
  output return to idle, and every stream's ready and valid outputs on
  ``core_clk`` are low from the first edge of the internal reset. The
  sample ports on ``fh_clk`` go on taking beats, and each panel discards
  its buffered samples during the reset, which are not counted as
  dropped, and follows the slot starts among them. The configuration registers on ``cfg_clk`` keep their values,
  and the drop counters count no transfer during the reset.
* ``cfg_rst_n``: the registers return to their reset values, the AXI4-Lite
  handshake outputs are low during the reset, and the slot in progress is
  aborted, because its parameters are lost.

An abort ends the current slot, the one of the latest slot start, and
nothing older. ``node_seq`` raises ``ctl_abort`` until the next slot start.
Once every panel has finished the current slot's reads, no abort is raised
until the next slot start, since the slot's samples are all read.
Partial sums, words and subcarrier-symbols of the previous slot that are
still in the panels, the links, the combiner or the EP core are finished
and sent as usual, without the abort flag, and that slot counts as
completed. The combiner drops the links' beats of the aborted slot's
parity. Once the previous slot's last word has left it for the EP core, it
clears every word and drops each link's beats up to a ``psum_first`` of the
new slot's parity. The EP core admits no further subcarrier-symbol of the
aborted slot and finishes those it has admitted, and ``node_soft_out``
sends them with the abort flag set. The next slot start waits until the
previous slot has left the combiner and the EP core has nothing in flight.
A reset of ``core_clk`` clears every slot.

At every slot start each panel first waits for a sample slot start at the
head of its sample buffer. Sample beats ahead of it are discarded and
counted, and the panel takes no channel beat until it has one, so
``chanP_tready`` stays low. It then discards channel beats up to the next
``chanP_tuser`` slot start and keeps its slot number ``K``. The sample slot
start is judged by the distance, the number of slots by which the sample
stream is behind the channel stream:

.. list-table::
   :header-rows: 1

   * - distance
     - sample slot start
     - panel
   * - 0
     - of the channel's slot
     - reads the slot's samples from this beat
   * - below 0
     - newer
     - leaves the beat in its buffer, ends the slot and pulses
       ``sts_abort``, so the slot is aborted node-wide
   * - above 0
     - older
     - discards the beat and the rest of its slot, counts them as dropped,
       and judges the next sample slot start

Each panel follows both streams' numbers from one slot start to the next,
every channel slot start that it takes and every sample slot start as it
first reaches the head of the sample buffer, in any phase and during a
reset of ``core_clk``, and counts each step as 1 to 8 slots, a step to the
same number modulo 8 as 8. The distance is therefore exact while neither
stream moves on by more than 8 slots between two slot starts that the
panel sees. It is held within -32,768 to +32,767, and a distance that
reaches either end stays there until the history is cleared, so that the
panel then aborts every slot, or discards every sample slot, rather than
detect a slot from another slot's samples. This stream history is kept
through a reset of ``core_clk`` alone, since the channel stream does not
move while ``chanP_tready`` is low and the panel counts the sample slot
starts that it discards during the reset. It is cleared only while
``core_rst_n`` and ``fh_rst_n`` are low together, as at power-up, and the
two resets must then keep the spacings given at the end of this section.
The first channel slot start that the panel takes after that is judged against
the first sample slot start that reached the head of its buffer by
``(S - K) mod 8``, where ``S`` is the sample slot start's number: 0 is the
channel's slot, 1 to 3 are newer and 4 to 7 are older (1 to 4 slots
behind), and the sample slot starts counted since are added. The two
streams must start within this window. Sample slot starts that a reset of
``core_clk`` or a flush takes away before the first channel slot is taken
are thus counted too.

Both streams carry their slots in ascending order, and a number may skip
forward after an abort but never goes back. A newer sample slot start
therefore means that the slot numbered ``K`` was lost, for example when a
reset of ``fh_clk`` flushed it or a reset of ``core_clk`` discarded it, and
that slot cannot be detected. Its samples may still reach the other
panels, so the whole node must drop it to keep the four partial sums of a
word from one slot. At the next slot start every panel takes the next
channel slot, and the kept slot start is matched, found older, or found
newer again, once for each further slot that was lost. A channel stream
held through a long reset of ``core_clk`` thus costs one aborted slot for
each slot of samples discarded, and the slots after them are detected
from their own channel and samples.

The four panels must detect the same slot. Each reports the number ``K``
that it took on ``sts_slot_taken`` and ``sts_slot_number``. ``node_seq``
follows every panel's lag behind the floor, the newest channel slot that
any panel has taken, and gives each panel its own ``ctl_slot_floor`` at
each slot start: the floor, or the number 7 slots after the panel's own
``K`` when the panel is further behind. A panel discards channel slots up
to its floor, counted as dropped channel beats, and takes the next, which
lies 1 to 8 slots after it, so ``node_seq`` knows the position of every
slot taken. Once all four have taken a channel slot start in a slot,
``node_seq`` aborts the slot if their positions differ, which sets
``STATUS`` bit 1 like a newer sample slot start. A panel whose channel
source held back slots that the others loaded before aborts therefore
discards them and takes the same slot as the others at the next start,
or catches up by 7 slots a start while it is further behind. The lags are
kept and cleared with the panels' history and are exact up to 254 slots.
A lag that reaches 255 stays there until the history is cleared, and the
slots that the panel takes with the others are then aborted, so a channel
stream that falls 255 or more slots behind the others stops detection
until then. In the first slot after the history is cleared there is no
floor, and ``node_seq`` places the numbers taken from 4 behind to 3 ahead
of the first one. A panel that has taken no channel slot since its history
was cleared lags from that first number, is given the slot before it as
its floor, and discards every channel slot numbered 0 to 3 behind its
floor, so that it takes a slot from the first number to 3 after it. When
its source is released after the others have taken further slots, that
first slot is aborted for the difference, and the panel catches up from
there as above.

Each panel and ``node_seq`` decide on their own whether the two resets
clear the history, from their own synchronised copies, and a panel sees
``fh_rst_n`` through more stages than ``node_seq``. Where the two resets
lie close together, some of these five units can therefore clear the
history while the others keep it, and the node can then sum the partials
of two different slots into words flagged valid. The two resets must be
spaced at the ports as in the table, and the spacings in its last row are
not supported.

.. list-table::
   :header-rows: 1

   * - spacing of the resets at the ports
     - stream history
   * - ``core_rst_n`` falls 4 or more ``core_clk`` cycles before
       ``fh_rst_n`` rises, and ``fh_rst_n`` falls 4 or more ``fh_clk``
       cycles before ``core_rst_n`` rises
     - cleared in every panel and in ``node_seq``
   * - ``core_rst_n`` falls 10 or more ``core_clk`` cycles after
       ``fh_rst_n`` rises
     - kept in every panel and in ``node_seq``
   * - ``fh_rst_n`` falls 4 or more ``core_clk`` cycles after
       ``core_rst_n`` rises
     - kept in every panel and in ``node_seq``
   * - ``core_rst_n`` falls less than 4 ``core_clk`` cycles before, or
       less than 10 after, ``fh_rst_n`` rises, or ``fh_rst_n`` falls less
       than 4 ``fh_clk`` cycles before, or less than 4 ``core_clk`` cycles
       after, ``core_rst_n`` rises
     - not supported

The bounds count the edges at which each unit's copies can change. The
internal core reset acts from the third or fourth ``core_clk`` edge after
``core_rst_n`` falls to the fourth or fifth after it rises. ``node_seq``
sees ``fh_rst_n`` from the third or fourth ``core_clk`` edge after it falls
to the second or third after it rises. A panel sees it through its
``fh_clk`` reset synchroniser first, which adds two or three ``fh_clk``
edges when it falls and four or five when it rises, and then through the
same two ``core_clk`` stages. The exact bounds are 3 ``core_clk`` cycles
for the first condition of the first row, 3 ``fh_clk`` cycles plus 1
``core_clk`` cycle (7.3 ns) for its second, 5 ``fh_clk`` cycles plus 1
``core_clk`` cycle (11.4 ns) for the second row and 3 ``core_clk`` cycles
for the third. Each is rounded up to whole cycles with at least 0.4 ns to
spare for the skew between the units' clocks. Resets that fall at one
instant and are held for their minimum lengths meet the first row, and so
does a pulse of one reset that lies wholly inside the other's, because of
the minimum lengths.
