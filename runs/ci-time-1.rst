ci-time-1: CI steps side by side
================================

``.ci/run`` was run in clean clones with an empty ``HOME``, pinned to two
cores (``taskset -c 12-13``), on ``7573078`` and on the step schedule of
``342270f``. The core count of the CI host is not known, so every figure
below is from two cores. CPU time is the user and system time of each step's
``make`` and all that it waited for.

Before, the steps ran one after another and only the node's mutants ran
beside them, so the run took the sum of the steps. Now every step starts at
once unless it reads what another step builds. The panel's checks wait for
the placed panel, and ``early-node`` and ``check-withdrawn`` wait for the
top's netlist. The run now ends when the longest chain or the total CPU time
allows.

.. list-table::
   :header-rows: 1

   * - step
     - before, wall (s)
     - after, wall (s)
     - after, CPU (s)
   * - ``model-test``
     - 5
     - 14
     - 4
   * - ``signoff-node-bench``
     - 261
     - 535
     - 253
   * - ``signoff-panel-bench``
     - 283
     - 532
     - 255
   * - ``ci-flow``
     - 996
     - 1,744
     - 777
   * - ``netlist-node`` (inside ``check-withdrawn`` before)
     - 557 with ``check-withdrawn``
     - 1,018
     - 380
   * - ``check-withdrawn``
     -
     - 6
     - 2
   * - ``check-floorplan``
     - 15
     - 32
     - 12
   * - ``check-scripts``
     - 143
     - 240
     - 101
   * - ``early-panel``
     - 161
     - 297
     - 199
   * - ``early-node``
     - 265
     - 624
     - 374
   * - ``mutants-node``
     - 2,260
     - 2,552
     - 2,708
   * - whole run
     - 2,694 (44 min 54 s)
     - 2,563 (42 min 43 s)
     - 5,089

A second trial of the same schedule took 44 min 4 s and 87.2 CPU minutes. On
two cores CI is bound by CPU time, so the new order gains nothing there
beyond the spread between trials. The mutants take 53% of the CPU time.
Measured alone on the same two cores, the chains read:

.. code-block:: text

   --- flow lane alone
   pass ci-flow (702 s, cpu 779 s)
   pass check-floorplan (17 s, cpu 9 s)
   pass check-scripts (116 s, cpu 86 s)
   pass early-panel (153 s, cpu 173 s)
   real	14m19.031s
   --- mutants alone
   pass mutants-node (1359 s, cpu 2621 s)
   real	22m43.399s

The placed panel with its checks is the longest chain, at 14 minutes with
two cores of its own. To meet the 20-minute aim the host must give the 85
CPU minutes at least five cores, and the mutants need about three of them
to end within that chain. Each of the 50 mutants starts with a proof that
it changes no output, which ran to its limit of 20 CPU seconds here, so
about 1,000 of the mutants' 2,621 CPU seconds go to proofs. The bench runs
on the mutated netlist take an estimated quarter.

Bench runs
----------

Each run of the top's bench, alone on one core (Verilator 5.046, the build
of ``signoff-node-bench``):

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - CPU (s)
   * - ``workload``
     - 14,960
     - 0.65
   * - ``full8``
     - 372,556
     - 15.34
   * - ``cfg_change``
     - 59,568
     - 2.68
   * - ``backpressure``
     - 110,474
     - 3.34
   * - ``soft_stall``
     - 21,806
     - 0.70
   * - ``reset_fh``
     - 27,624
     - 1.28
   * - ``reset_slot_end``
     - 98,208
     - 2.91
   * - ``reset_core``
     - 18,496
     - 0.52
   * - ``reset_cfg``
     - 16,086
     - 0.45
   * - ``reset_min``, seeds 1 and 2
     - 24,859 and 24,518
     - 0.68, 0.67
   * - ``axil``
     - 743
     - 0.03
   * - all runs
     -
     - 29.25

The sign-off command's figure ``rtl_simulation_s`` read 36.0 s (top) and
37.1 s (panel) in the run before, and 32.9 s and 35.1 s, then 29.9 s and
33.6 s, in the two trials after, with the other steps beside it. Every run's
length is set by the sequence of its test and by the slot, 672
subcarrier-symbols a group, and not by the size of the vectors. Each case is
already the smallest that its run allows: one group a slot, two slots where
the run changes slot, and eight groups in ``g8``. ``full8`` takes 52% of the
time, and it must run a whole slot of 8 groups to give the slot time
(369,965 cycles against 425,000) and the interval over a whole slot. The
other runs together take 13.9 s, so that shortening them would need changes
to the test sequences of the testbench that both levels share, for at most a
few seconds. The vectors and the testbench were left as they were, and the
panel's bench with them, since it is not where the time goes.

Four cores
----------

A clean-clone trial of ``ed3f29e`` with an empty HOME, pinned to four cores
(``taskset -c 4-7``) while other runs used the rest of the machine, took 21
min 53 s (82 CPU-min), 11 steps passed, 0 failed; the node's mutants took
1,304 s of it and the panel's flow 1,160 s. That is near the 20-minute aim;
the CI host's core count is not known.

Not checked
-----------

The run was not timed on the CI host. ``make synth-node`` stopped in an
empty environment, because ``flow/synth_report.tcl`` reads ``FLOW_HOME``
from the environment and the Makefile did not export it; it is exported
since ``836402f``, and CI builds the netlist alone with ``make netlist-node``.
