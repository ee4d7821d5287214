Design review
=============

The plan was reviewed against Perlite-EPD: partition hand-off sheet before
design work began, by working concrete cases through it. The first review
(R1 to R14) covered ordinary operation, limits, errors, mode changes and the
budgets. The second (R15 to R20) was made on the plan with those fixes in
place. In the first review the floorplan outlines, macro areas and
perimeter, pin counts, channels, keep-out, the three-cycle SRAM read, the
port budgets and the slot arithmetic were recomputed and held.
Every fix below is in :doc:`specification` and the chapters it links.

The last column names the testbench run (``+test=NAME``) or the check that
covers each finding. It says what covers the case, not whether it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two solve lanes read one ``x_j`` a cycle each, 128 reads a
       subcarrier-symbol against 72 cycles on a one-port cavity store. The
       EP state of 16 subcarriers (14,336 bits) also exceeds the store's
       8,192, and MF sums left in the partial-sum store for 1,024 cycles
       leave about 14 words for alignment.
     - serious
     - Solve vectors in flops (4,096). MF sums are copied into the cavity
       store at admission as the first ``r``, and each word holds ``r`` and
       ``d``. The top estimate rises to about 24,000 cells.
     - ``workload``, and the RTL assertion on the cavity-store schedule
   * - R2
     - With a registered ready on both sides of the link, a link held 3
       cycles in 4 drops one beat and sends the next twice.
     - serious
     - Full register slices on both sides of every valid/ready interface.
     - ``backpressure``
   * - R3
     - 273 RB is 68.25 groups, so at least four nodes need 9 groups,
       which needs 2,304 entries and 439,200 cycles against 2,048 and
       425,000.
     - serious, product level
     - None in the block, since the hand-off sheet fixes the capacity and
       the 4-lane rate. The limit of 8 groups is stated in the
       specification and :doc:`integration`.
     - ``full8`` (a slot of 8 groups within 425,000 cycles)
   * - R4
     - At ``LANES`` of 5 or 6 the MF still reads two banks and takes 64
       cycles, against 57.6 and 48.
     - serious if 5 or 6 is chosen
     - Above 4 lanes all four banks are read and the MF takes
       ``ceil(256 / LANES)`` cycles.
     - ``workload`` and ``full8`` against ``288 / LANES``
   * - R5
     - Three top chains of 600 hold 1,800 flops, and the Gram cache alone
       has 2,304.
     - serious
     - Chains per domain from the synthesized flop count, ports sized to
       match.
     - ``scripts/check_floorplan.tcl`` in CI for the panel's chains,
       ``make scan-shift`` through every chain of both levels, and the
       top's scan stitch stage, which stops when a domain's flops need more
       chains of 600 than ``epd_pkg`` gives
   * - R6
     - An fh reset with panel 0 at subcarrier-symbol 1,000 and panel 3 at
       990 leaves entries 991 to 1,000 without their fourth add, and the
       combiner hangs or mixes Gram into MF sums.
     - serious
     - Node-wide slot abort through ``sts_abort``, ``ctl_abort`` and
       ``psum_first``, with the abort flag on soft symbols. The abort ends
       only the slot of the latest start (R25).
     - ``reset_fh``, ``abort_keep``
   * - R7
     - A core reset at channel beat 300 of 1,024 makes the panel write the
       rest as group 0, and it stays two groups off.
     - serious
     - ``chanP_tuser`` marks the slot start, and beats up to it are
       discarded after a reset.
     - ``reset_core``
   * - R8
     - Panels that start up to 1,080 cycles apart see a write of
       ``GROUPS`` between their starts and run with 8 and 4 groups.
     - serious
     - One node-wide slot start, and pending copies made active at it.
     - ``cfg_change``
   * - R9
     - ``core_rst_n`` falls 300 ps after an edge, ``chan_tready`` stays high
       to the next edge, and the beat is retired by the source but lost.
       The same holds for ``axil_awready`` and ``smpP_tready``.
     - serious
     - Every ready and valid output forced low by its domain's internal
       reset. Since R17 the gate closes on the second edge, and a stream
       beat taken before it is discarded with the aborted slot.
     - ``reset_fh``, ``reset_core``, ``reset_cfg`` (no handshake on the
       third or a later edge of a reset)
   * - R10
     - A group count of 0 never opens ``chanP_tready``, and 9 to 15 alias
       group 0 in the channel store.
     - minor
     - ``GROUPS`` accepts 1 to 8 and answers SLVERR otherwise.
     - ``axil``
   * - R11
     - On an fh reset the Gray pointer can reach the core side a cycle
       before the flush request, and stale entries are read.
     - minor
     - The core side stops reading on its synchronised copy of the reset,
       and the write pointer clears only after the acknowledge.
     - ``reset_fh`` (the reset in each cycle of a transfer), ``reset_min``
   * - R12
     - Moments that wait for the full sweep put 16 layers on the moment
       unit in 8 cycles.
     - minor
     - The moment of layer ``i`` is issued right after row ``i``.
     - ``workload``
   * - R13
     - With ``soft_tready`` low for 1.4 us all 128 words hold untaken
       sums and the 17th subcarrier-symbol overwrites the oldest. At a slot
       start panel 0 sends 137 Gram entries before panel 3 sends one.
     - serious
     - Flow control by words in use, holding each link whose next beat
       would open a new word.
     - ``soft_stall`` (store filled, channel streams skewed by over 1,000
       cycles)
   * - R14
     - ``smpP_tready`` is low for 3,328 cycles a slot, while up to about
       1,925 beats arrive in a symbol burst against a 64-entry buffer.
     - minor
     - The deframer must hold about 2,000 beats a panel, as stated in
       :doc:`integration`.
     - ``backpressure`` (the source keeps offering through the stall)
   * - R15
     - An abort during the Gram phase leaves that slot's samples queued
       upstream. The panels discard channel beats to the next slot start
       but take the queued samples at the old slot's start, and pair them
       with the next slot's channel.
     - serious
     - Slot numbers in ``tuser[3:1]`` of both streams. Samples are
       discarded up to the slot start whose number equals the channel's.
     - ``reset_fh`` (abort during the Gram phase)
   * - R16
     - A full-scale Gram sum over 32 antennas reaches 2^36, which overflows
       the 32+32-bit link word and the sum of four panels.
     - serious
     - 40-bit accumulators and a fixed rounded shift in the panel, 8 bits
       for Gram and 4 for MF, before the 32-bit saturation.
     - reference model self-test of the widths, ``workload`` and
       ``full8`` against the model
   * - R17
     - A reset port gating the handshake outputs asynchronously changes
       ``smpP_tready`` between edges, so the deframer's pointer and count
       can sample it on either side of the change and disagree.
     - serious
     - Assertion retimed through two plain flops after the synchroniser,
       with one internal signal for the functional reset and the gates.
     - ``reset_fh``, ``reset_core``, ``reset_cfg``, ``reset_min``
   * - R18
     - A write for the next slot becomes active at its start while the
       last 16 subcarrier-symbols of the previous slot are still in the EP
       core, and they use the new noise variance and damping.
     - serious
     - Two parameter sets selected by slot parity.
     - ``cfg_change``
   * - R19
     - After an abort the combiner takes beats of the aborted slot still in
       the link slices as the new slot's, and admits finished sums of the
       aborted slot.
     - serious
     - The ``psum_slot`` parity bit on the link, the aborted parity's beats
       dropped, and, once no word of the previous slot is open, every word
       cleared and beats dropped up to a ``psum_first`` of the new parity.
     - ``reset_fh`` (panels out of step), ``reset_core``, ``abort_keep``
   * - R20
     - The soft-symbol stream carries no slot mark, so after a run of
       aborted subcarrier-symbols the demapper cannot find the next slot's
       first one.
     - serious
     - Slot-start bit and slot number in ``soft_tdata[55:52]``.
     - every run (flags checked on every beat), ``reset_fh``

Findings from the work since
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - With the two-nearest-points moment alone, the variance is capped at
       one squared unit and is zero once the estimate passes a point, so
       the cavity update pulls the second sweep towards points chosen from
       the first (g1 channel, NOISE_VAR 256, DAMPING 256: 120 of 1,536
       symbols wrong, against 0 without the update). The case first given
       here, NOISE_VAR 32 with 495 of 768 wrong, does not reproduce, since
       at NOISE_VAR 32 ``ec >= 65`` keeps ``w`` below every ``A_i`` and no
       moment takes the update.
     - serious
     - The moment adds the linear-stage variance, and a negative cavity
       precision keeps the prior. This removes the loss, but also keeps the
       update out at every ordinary operating point (``e_i >= 2h``), so the
       detector is two regularized sweeps with a soft output. The exact
       four-point posterior and a variance bounded by the linear MMSE value
       both take the update and both lose to the sweeps, because the first
       sweep's error is well above ``h`` (:doc:`arithmetic`, Cavity
       update). The present moment stays, and an update that gains is
       open.
     - ``model/test_cavity_update.py`` (the candidates' losses are
       expected failures) and ``backpressure`` (case ``edge`` takes the
       update path)
   * - R22
     - After an fh reset in the Gram phase, ``node_seq`` started the next
       slot one cycle after the abort, before the EP core had drained the
       aborted slot, so its Gram buffer was never released and the node
       hung in the following slot.
     - serious
     - The next start waits while the abort is raised and the EP core has
       anything in flight or the combiner has a word of the previous slot
       open.
     - ``reset_fh``, ``abort_keep``
   * - R23
     - An fh reset just after slot 1's first sample beats were taken
       flushes the slot start from panels 0 to 2, while the first channel
       beat of slot 1 is still offered. The sources then carry on in order,
       as :doc:`integration` allows. Those panels keep channel slot 1 and
       skip every sample until a slot start numbered 1, which never comes,
       so the node hangs (``sample slots 3 3 3 1`` at the watchdog).
     - serious
     - A sample slot start ahead of the channel's is newer and one behind
       is older, by the distance that R26 defines. An older one is
       discarded as before. A newer one stays in the sample buffer, and the
       panel ends its slot and pulses ``sts_abort``, so the node aborts the
       slot that cannot be detected and pairs the next channel slot with
       the kept slot start.
     - ``reset_slot_end``, which first makes each panel realign alone, in
       an order drawn from the seed, and then repeats the fh reset at the
       slot end
   * - R24
     - ``node_cfg`` reset ``DAMPING`` to 256 and ``SCALE`` to 0, against the
       reset values of :doc:`interface`, section Configuration (64 and
       0x0B0C).
     - minor
     - The reset values now follow :doc:`interface`.
     - ``axil``, ``reset_cfg``
   * - R25
     - An abort of slot 1, from panel 1's newer sample slot start 4 cycles
       after slot 1's start, clears the combiner's open words and MF queue
       and flags every admitted subcarrier-symbol, so slot 0 delivers 639
       valid and 16 flagged of its 672 and is not counted as completed.
     - serious
     - The abort ends only the slot of the latest start. The combiner drops
       the aborted parity's beats and completes the previous slot before it
       clears its words, the EP core flags only the aborted parity, and a
       panel cuts its lanes only once the aborted slot has issued reads and
       drops only that slot's queued words, at the queue's output. The next
       start waits for the previous slot to leave. No abort is raised once
       every panel has finished the slot's reads (R30).
     - ``abort_keep``
   * - R26
     - Six resets, each during a channel load, leave the sample stream six
       slots behind. ``(S - K) mod 8`` reads it as newer, three more slots
       are aborted, and channel slot 10 is detected with sample slot 2, for
       good and flagged valid. A channel stream that skips from 0 to 6 does
       the same.
     - serious
     - Each panel waits for a sample slot start before it takes a channel
       slot, so an abort leaves the samples at most one slot behind, and
       follows the distance between the streams from slot start to slot
       start, counting each step as 1 to 8 slots. Only the first judgement
       after the history is cleared (``core_clk`` and ``fh_clk`` in reset
       together) uses the window.
     - ``sample_lag``
   * - R27
     - Panel 1's channel source holds back slot 2 while the others load it,
       and a reset aborts slot 2. At the next start panel 1 takes slot 2
       and the others slot 3, and every later soft symbol sums partials of
       two slots, flagged valid.
     - serious
     - The panels report the slot numbers they took, ``node_seq`` aborts a
       slot on which they differ, and at the next start the panels drop
       channel slots up to a floor from ``node_seq`` (R32).
     - ``slot_agree``, ``reset_min``
   * - R28
     - Tails of 49, 27, 19 and 17 channel beats ahead of slot 0 read as 60
       in ``DROPS[7:0]``, because each panel counted at most 15 drops a
       slot.
     - minor
     - The panels' drop counters run modulo 16 and ``node_seq`` adds
       their steps, so ``DROPS`` saturates only at 255.
     - ``drop_count``
   * - R29
     - The estimator holds its stream through a reset of ``core_clk`` of 4
       to 7 slots, while the panels discard samples. The first judgement
       after the reset reads a sample stream 5 ahead as 3 behind, and
       channel slot 0 is detected with the samples of slot 8.
     - serious
     - The panels keep their stream history through a reset of
       ``core_clk`` alone and count the sample slot starts that they
       discard during it. The history is cleared only while ``core_clk``
       and ``fh_clk`` are in reset together.
     - ``core_lag``
   * - R30
     - Every panel has finished slot N's reads and the next start is a
       cycle away when an fh reset or a cfg reset raises an abort. Slot N's
       last subcarrier-symbols, still in the links and the EP core, are
       flagged and the slot is not counted, although its samples were all
       read.
     - minor
     - ``node_seq`` raises no abort once every panel has finished the
       slot's reads, until the next start.
     - none yet
   * - R31
     - A write that clears ``CTRL.enable`` lands on the ``cfg_clk`` edge
       between ``node_seq``'s start decision and the panels' capture of
       ``ctl_enable``. ``node_seq`` starts the slot and no panel begins it,
       so ``STATUS[0]`` stays set while the node is disabled.
     - minor
     - ``node_seq`` registers ``ctl_enable`` beside ``ctl_slot_start``, so
       every start reaches the panels with enable set.
     - ``enable_sweep``
   * - R32
     - Panel 0's channel source holds back slot 2 while the others load
       slots 2 to 7, each aborted by a reset. Released, panel 0 runs 4
       slots behind the others, and every later slot is aborted for the
       disagreement. With a reset of ``core_clk`` among the aborts, panels
       5 to 7 apart read as 3 to 1 apart the other way, the wrong side
       drops its slots, and the slot numbered 4 is summed from slots 4
       and 12, flagged valid.
     - serious
     - ``node_seq`` follows each panel's lag behind the newest slot taken,
       exact to 254 slots because a panel takes a slot 1 to 8 after the
       floor that it was given, and gives each panel its own floor, at most
       7 ahead of its last slot. It aborts a slot on a difference of
       position, not of the 3-bit number.
     - ``late_channel``, ``late_channel_core``,
       ``late_channel_far``, ``late_channel_waiting``
   * - R33
     - Every channel source holds slot 2 through a reset of ``core_clk``
       during which the samples move on by 36.6 slots. The 6-bit distance
       saturates at -32, reaches 0 five channel slots early, and channel
       slot 35 is detected with sample slot 40, flagged valid.
     - serious
     - The distance is 16 bits, and a distance that reaches either end
       stays there until the history is cleared, so the panel then aborts
       every slot instead.
     - ``core_lag_long``
   * - R34
     - A reset of ``core_clk`` between power-up and the first slot while
       the samples move on by 4 to 7 slots. The panels counted discarded
       sample slot starts only once a distance was known, so the first
       judgement read the samples modulo 8 and channel slot 0 was detected
       with sample slot 8.
     - serious
     - The panel counts every sample slot start once, as it first reaches
       the head of the buffer, from the first one after the history is
       cleared. The first channel slot taken judges that first start by the
       window and adds the starts counted since.
     - ``core_lag_start``,
       ``core_lag_start_enabled``, ``start_newer``, ``start_older``
   * - R35
     - Panel 1's channel source holds slot 0 from power-up while the others
       load slots 0 to 5, each aborted. Released, panel 1 drops only slots
       0 to 3 behind its floor and takes slot 0, and ``node_seq`` places
       it 1 to 8 after the floor, 8 wrong. The slot numbered 3 is summed
       from panel 1's slot 3 and the others' slot 11, or the others are
       sent a floor that drops every later slot. Where the aborts are
       resets of ``fh_clk``, panel 1's flushed sample slot starts were not
       counted either, and it fell 7 slots of samples behind.
     - serious
     - ``node_seq`` gives a panel that has taken no slot since the history
       was cleared the slot before the first number taken as its floor and
       places its first slot against it. A lag that reaches 255 stays
       there. The panel counts its sample slot starts as in R34.
     - ``late_start``, ``late_start_core``
   * - R36
     - One panel's channel source holds slot 2 while the others load
       slots 2 to 6, each aborted by a reset of one domain alone. Then
       ``fh_rst_n`` is low for 17 ``fh_clk`` cycles and ``core_rst_n``
       falls 5 ``core_clk`` cycles after it rises. A panel sees the fh
       reset about 2 ``fh_clk`` cycles later and releases it about 4 later
       than ``node_seq``, so the panels clear their history and
       ``node_seq`` keeps its own. The held panel is placed 4 after its
       floor, and slot 3 is summed from its slot 3 and the others' slot
       11, flagged valid. With ``fh_rst_n`` falling 1.5 ``core_clk`` cycles
       after ``core_rst_n`` rises, only ``node_seq`` clears, and slot 6 is
       summed from slots 6 and 14.
     - serious
     - Stated limit: the spacings of ``core_rst_n`` and ``fh_rst_n`` at
       which the units can decide differently are not supported
       (:doc:`interface` and :doc:`integration`, sections Resets). The
       RTL is unchanged.
     - none, since a limit on the inputs has no run
