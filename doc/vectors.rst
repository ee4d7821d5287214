Test vectors
============

The reference model writes the vectors that the testbench reads with
``$readmemh``. Each case is a folder under ``tests/cases/`` (the cases are
listed below, and the other folders there hold the inputs of the own
checks), and every file holds one hexadecimal value a line, with no comments
and no address marks.
The generator is ``model/gen_cases.py``, and ``make cases`` writes the
folders again. The written files carry no header, since ``$readmemh`` reads
values only.

Subcarrier-symbol samples repeat with a period of 96. Subcarrier-symbol
``n`` of a slot uses sample pattern ``n mod 96``. The soft symbols then
repeat with the period ``P = lcm(48 G, 96)``, so a case holds the expected
output of ``P`` subcarrier-symbols for each slot, and the testbench checks
every subcarrier-symbol of the slot against entry ``n mod P``.

Since the patterns repeat, a run whose purpose needs no complete last slot
checks only the first subcarrier-symbols of that slot and then holds
``soft_tready`` low until it ends. The counts are 160 in ``workload``, 144 in
``cfg_change``, 96 in ``backpressure``, 160 in ``soft_stall`` and 96 in the
slot after the last reset of a reset run. Every other slot runs to its end.
The throughput in ``workload`` is measured between the 32nd and the 128th
subcarrier-symbol, and ``full8`` checks a whole slot of 8 groups.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``params.hex``
     - 6 per slot
     - for each slot in order: ``GROUPS``, ``NOISE_VAR``, ``DAMPING``,
       ``SCALE``, slot number ``K`` (0 to 7), number of slots in the case
       (the same on every slot's sixth line)
   * - ``chan_pP.hex``
     - 128 G per slot
     - channel beats of panel P (``chanP_tdata``), slot after slot
   * - ``smp_pP.hex``
     - 96 x 16
     - sample patterns of panel P (``smpP_tdata``), shared by all slots
   * - ``soft_sS.hex``
     - 8 P
     - expected ``soft_tdata[47:0]`` of slot S (0 or 1), subcarrier-symbol
       after subcarrier-symbol, layer 0 first
   * - ``psum_pP_sS.hex``
     - 36 G + 8 P
     - expected partial-sum beats of panel P, slot S (Gram beats of all
       groups, then MF beats of the first P subcarrier-symbols). They are
       for debugging, since the testbench does not see the link.

The soft-symbol flags (layer, abort, slot start, slot number) and
``soft_tlast`` are not in the files. The testbench computes them.

Cases:

.. list-table::
   :header-rows: 1

   * - case
     - slots
     - groups
     - use
   * - ``g1``
     - 1
     - 1
     - sustained workload and short runs
   * - ``g8``
     - 1
     - 8
     - the largest group count, a full slot
   * - ``cfg2``
     - 2
     - 1, then 2
     - a parameter and group-count change at a slot boundary
   * - ``edge``
     - 2
     - 1, then 1
     - full-scale channel and samples with shifts that saturate the
       combiner both ways, then a very weak channel with the largest noise
       variance, which exercises the cavity update and a wide range of
       divider operands
