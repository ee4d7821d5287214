Units
=====

This chapter gives each unit's job and the signals between units. Port
names are those of the RTL. Every unit is clocked by ``core_clk`` unless
said otherwise, and uses its domain's synchronised reset synchronously.

Panel (``epd_panel``)
---------------------

``panel_ingest``
  Sample buffer from ``fh_clk`` to ``core_clk`` in one ``epd_rf_64x64_2clk``
  (entry: ``{tuser[3:0], tlast, tdata[47:0]}``, 53 of 64 bits). Gray write
  and read pointers cross through ``epd_sync2``. On the ``fh_clk`` side,
  ``smp_tready`` comes from a flop and is low when the buffer is full or the
  fh reset is asserted. A reset of ``fh_clk`` flushes the buffer. The core
  side sees its synchronised copy of ``fh_rst_n`` (a level crossing through
  ``epd_sync2``), stops reading at once and raises a flush acknowledge that
  crosses back. The fh side clears its write pointer only when it sees the
  acknowledge, and the core side then clears its read pointer and pulses
  ``sts_abort``. During a reset of ``core_clk`` alone the core side
  discards the buffered beats, one a cycle, while the fh side goes on
  writing. The core side outputs a valid/ready stream of buffered beats.

``panel_chan_rx``
  Register stage on ``chan_*`` ahead of the channel store. ``chan_tready``
  comes from a flop, gated by the core reset, and is set while the store has
  room for more than one beat, or for one beat when none is taken in that
  cycle. The store takes a beat in every cycle of the load, so ready depends
  only on the beats still needed, and one register stage serves as a full
  slice.

``panel_chan_store``
  Four ``epd_sram_256x64`` banks. The write port takes one 64-bit bank word
  a cycle (bank = channel beat index mod 4, word = group x 32 + antenna).
  The read port takes a word address and a bank mask (banks {0,1}, {2,3} or
  all four). In the read pipeline, counted from the address register
  (edge 0), the banks capture the address at edge 1, the selected banks'
  outputs pass the bank select into the read register at edge 2, and the
  lane operand registers capture at edge 3. The latency is exactly three
  cycles.

``panel_lane`` (``LANES`` copies)
  Complex multiply of a 16-bit channel operand, conjugated, by a 16-bit
  operand (a channel entry in the Gram phase, a 12-bit sample sign-extended
  in the data phase), into 40-bit accumulators that close in one cycle. The
  product is formed by two ``panel_booth_dot`` units (real and imaginary
  part, each a radix-4 Booth sum of two 16 x 16 products in carry-save
  form) registered ahead of the accumulator. Two accumulators are used
  alternately in the data phase (layers k and k+4), and one in the Gram
  phase.

``panel_gram_acc``
  One ``epd_rf_128x64`` serves as the partial-sum output queue between the
  lanes and the link. Finished partials, rounded and saturated to 32+32
  bits, are written in stream order and read by ``panel_link_tx``. The
  lanes stall while the queue lacks room for the next set of results. A
  flush returns the room of the sets cut in the lanes and keeps the words
  already queued or draining, which the combiner drops if they belong to
  the aborted slot.

``panel_link_tx``
  Full register slice (skid buffer) driving ``psum_*``. Every output comes
  from a flop.

``panel_ctrl``
  Slot phases (idle, channel load, Gram, data), group and subcarrier-symbol
  counters, the search for the slot starts of both streams, and status. The
  stream history (the last channel and sample slot numbers, the first
  sample slot number and the signed 16-bit distance between the streams,
  which stays at either end once it reaches it) survives aborts and resets
  of ``core_clk`` alone, and is cleared only while ``core_clk`` and
  ``fh_clk`` are in reset together, at the spacings of the resets given in
  :doc:`interface`, section Resets. Each sample slot start is counted once,
  as it first reaches the head of the buffer, in any phase, from the first
  one after that, also before any channel slot is taken. During a reset of ``core_clk`` the ingest's read side keeps
  running and ``panel_ctrl`` pops every sample beat, counting the steps of
  the slot starts among them. The channel slot start is taken with its step
  added to the distance, and the sample slot start at the head of the
  buffer, whose step was subtracted once as it arrived there, is judged a
  cycle or more later. A newer
  sample slot start is not popped. It sets ``realign`` for one cycle, which
  ends the slot like a flush and is ORed with the flush pulse of
  ``panel_ingest`` into ``sts_abort``. An abort flushes the lanes only once
  the slot has issued reads, because during its channel load they may still
  finish the previous slot's last set. The drop counters run modulo 16 and
  ``node_seq`` adds their steps.

Phases of a slot at ``LANES`` = 4, after ``ctl_slot_start``:

* Channel load: ``128 x G`` beats, taken once a sample slot start is at
  the head of the sample buffer (non-start sample beats ahead of it are
  dropped and counted). The first channel beat kept must carry slot start.
  Beats before it, and channel slots up to ``ctl_slot_floor`` (1 to 7
  ahead of the panel's own last ``K``), are dropped and counted. Its slot number ``K`` is kept.
* Gram: for each group, 9 rounds of 32 cycles. In round ``m`` lane ``k``
  computes entry ``4m + k`` of the upper-triangle order, reading all four
  banks of antenna ``a`` in cycle ``a`` of the round.
* Data: for each subcarrier-symbol, 64 cycles. Cycle ``2a`` reads banks
  {0,1} of antenna ``a`` (layers 0 to 3), and cycle ``2a+1`` reads banks
  {2,3} (layers 4 to 7). Lane ``k`` accumulates layer ``k`` and layer
  ``k+4``. One sample beat (two antennas) is consumed every four cycles.
  The samples start at the sample slot start judged to be the channel's
  slot. Older slots are dropped and counted, and a newer slot start ends
  the slot, as given in :doc:`interface`, section Resets.

The data phase starts issuing in the cycle after the last Gram round of
the last group, while Gram partials may still be in the lanes and the
queue. Each set of results reserves its queue entries when its first read
issues (4 in the Gram phase, 8 in the data phase), so a set waits only for
room in the queue. ``sts_slot_done`` rises after the last MF read.

Top (``epd_node``)
------------------

``node_reset``
  One ``epd_reset_sync`` for each of ``core_clk`` and ``cfg_clk``, and a
  two-flop synchroniser of ``fh_rst_n`` on ``core_clk``, which only clears
  ``node_seq``'s stream history. The panels have their own, after their
  ``fh_clk`` reset synchronisers, so the two resets must keep the spacings
  given in :doc:`interface`, section Resets, for all five to decide alike.

``node_cfg`` (``cfg_clk``)
  AXI4-Lite slave, the pending register copies, and the status and drop
  counters. ``cfg_clk`` is synchronous to ``core_clk`` at half its rate, so
  signals between the two domains are timed as ordinary paths. Each event
  on ``core_clk`` (a dropped beat, an aborted subcarrier-symbol, a finished
  slot, an abort) is counted on that clock in an 8-bit running total, and
  ``node_cfg`` adds the difference since its previous edge, so that no
  event is lost between two ``cfg_clk`` edges. While the core domain is in
  reset its totals restart and no difference is taken.

``node_seq``
  Starts a slot in all panels in one cycle when ``CTRL.enable`` is set and
  every panel shows ``sts_slot_done``. It copies the pending parameters to
  the active set of the new slot's parity, and raises ``ctl_abort`` from an
  abort (``sts_abort`` of any panel, a reset of ``cfg_clk`` alone, or panels
  that took different channel slots) until the next slot start. After an
  abort the next start also waits until the combiner has passed on the
  previous slot's last word and the EP core has nothing in flight, so that
  the previous slot keeps its parameters and the EP core releases the
  aborted slot's Gram buffer. The slot number ``K`` is panel 0's
  ``sts_slot_number`` when its ``sts_slot_taken`` rises. ``node_seq``
  follows each panel's lag behind the newest slot taken (8 bits, staying at
  255 once it reaches it), from the floor that it gave the panel and the
  number that the panel took, and at each start gives each panel its own
  ``ctl_slot_floor``, at most 7 ahead of the panel's last ``K``. A panel
  that has taken no slot since the history was cleared lags from the first
  number taken since then and is given the slot before it. A slot is
  aborted once all four have taken one and their lags differ. The lags and
  the floor survive a reset of ``core_clk`` alone, like the panels'
  history, and ``ctl_enable`` is registered beside ``ctl_slot_start``.

``node_link_rx`` (4 copies)
  Two full register slices a link: one placed under the panel's link pins
  and one at the combiner.

``node_combiner``
  Round-robin over the four links, one beat a cycle, into the partial-sum
  store (``epd_rf_128x64``, one cycle read latency, read-modify-write, with
  forwarding for an update of the same word within two cycles). The word of
  a beat is its link's position counter modulo 128. The counters run on
  across slots, because a slot's length is not a multiple of 128, and
  restart only after an abort or a reset. An abort drops the aborted
  parity's beats at once, but the counters restart only when no word of the
  previous slot is open (``slot_open``, from its first word until its last
  MF word leaves for the EP core), so that slot completes as usual. A registered distance between each
  pair of links tells whether a beat opens its word (no other link is ahead)
  or completes it (all three others are ahead), and the leading link is held
  while it is 128 words ahead of the slowest. A complete word leaves the
  store at once through the rounding stage into an output queue (16 MF
  words, 4 Gram entries), whose space is reserved when the completing beat
  is granted. Gram entries go to ``node_gram_store``. A subcarrier-symbol is
  offered to the EP core once all eight of its MF words are queued, so that
  it goes out without a gap. The word at the head of the MF queue is held in
  a head register, which drives ``mf_data`` and its tags.

``node_gram_store``
  Two ``epd_sram_256x64``, one for each slot parity. Group ``g`` uses words
  ``18g`` to ``18g+17``, with two 16+16 entries a word in upper-triangle
  order (entry ``2w`` in bits [31:0] of word ``w``). A buffer takes writes
  only while it is free. It is marked busy at its first write and free again
  when the EP core releases that parity.

``node_ep_core``
  Two solve lanes with eight subcarrier-symbols each in rotation, the solve
  vectors in flops, one pipelined reciprocal unit shared in fixed phases by
  the row (``q``), the moment (``rh``) and the cavity update (``re``), one
  update unit for the row finish, the moment and the cavity update on four
  shared multipliers, and the Gram cache for two groups in flops. Rows start
  every four cycles, alternating between the lanes, and soft symbols are read
  out in admission order. The cavity store (``epd_rf_128x64``) holds, at
  word ``slot x 8 + layer`` (slot 0 to 15), the right-hand side ``r`` in
  [31:0] and ``d`` in [47:32]. After the last moment of a layer the word is
  overwritten with its soft symbol. It sees at most one read and one write
  a cycle.

``node_soft_out``
  Full register slice driving ``soft_*``.

Signals between the top's units
-------------------------------

Combiner to EP core, MF words (valid/ready, one word a beat, layers 0 to 7
in order):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``mf_valid``, ``mf_ready``
     - 1
     - handshake
   * - ``mf_data``
     - 32
     - ``b`` of the layer, [15:0] I, [31:16] Q
   * - ``mf_layer``
     - 3
     - layer
   * - ``mf_group``
     - 3
     - group of the subcarrier-symbol
   * - ``mf_parity``
     - 1
     - slot parity
   * - ``mf_slot_num``
     - 3
     - slot number ``K`` from the channel stream
   * - ``mf_slot_first``
     - 1
     - first subcarrier-symbol of its slot
   * - ``mf_slot_last``
     - 1
     - last subcarrier-symbol of its slot

The EP core asserts ``mf_ready`` on layer 0 only when it has a free slot in
its rotation and the group's Gram is ready, and then takes the eight words
without a gap.

Every signal of this interface from the combiner except ``mf_slot_num``
comes from a flop, so the EP core's admission decision starts from
registers. ``mf_valid`` is registered from the queue's next count and output
layer, and ``mf_slot_num`` is selected from the active parameters by
``mf_parity``. The head register holds a copy of the oldest queued word. It
is loaded from the next entry on a pop, and directly from the rounding stage
when a word is pushed into a queue that is empty after that cycle's pop. The
interface therefore shows the same values in the same cycles as a direct
read of the queue, and the registers add no latency. Because the head
register holds no word of its own, the queue's count, the output credit and
the abort need no term for it.

Gram store to EP core: ``gram_ready[2][8]`` (parity, group: all 18 words
written), a read port ``gram_rd_en``, ``gram_rd_parity``,
``gram_rd_addr[7:0]`` with ``gram_rd_data[63:0]`` two cycles after
``gram_rd_en``, and ``gram_release[1:0]`` from the EP core, a pulse when it
has retired the last subcarrier-symbol of a slot of that parity, or, during
an abort of that parity, when none of it is left in flight.

Sequencer to combiner and EP core: ``prm_gram_shift[2]``,
``prm_mf_shift[2]``, ``prm_noise_var[2]``, ``prm_damping[2]`` indexed by
slot parity, ``cur_parity``, ``abort`` (the aborted slot is the one of
``cur_parity``), and ``psum_tail_open`` back from the combiner, set while
an abort waits for the previous slot's last word.

EP core to soft output (valid/ready): ``so_mean[31:0]``, ``so_var[15:0]``,
``so_layer[2:0]``, ``so_last``, ``so_abort``, ``so_slot_start``,
``so_slot_num[2:0]``.

Schedule of the EP core
-----------------------

Each solve lane visits its eight subcarrier slots in turn, one row update of
eight cycles each (seven off-diagonal complex MACs and one finishing cycle),
so a subcarrier-symbol's next row starts 64 cycles after its previous one
and must find ``x`` of that row already written. Sixteen row updates (two
iterations) take 1,024 cycles, and the two lanes together finish one
subcarrier-symbol every 64 cycles. A slot that waits for its results to be
read out is skipped in the rotation, so back-pressure on ``soft_tready``
stops admission and never a row in flight.
