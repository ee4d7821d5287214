node-rtl-1: rtl check of the top's synthesis
============================================

node-route-3's whole sign-off run failed the rtl check with 1,755 of
15,336 registers and 92 SRAM inputs of ``u_gram_store`` reported as
different from the RTL, while equiv passed. Its unpaired points were RTL
registers that the netlist lacks, and registers that stand under the same
name on both sides::

   only in the RTL: gram_rd_parity
   only in the RTL: u_ep_core.admit_state
   only in the RTL: u_ep_core.u_update.phase[0][0]
   only in the RTL: u_ep_core.u_update.weight[0]
   only in the RTL: u_combiner.gram_count[0]
   only in the final netlist: u_combiner.gram_count[0]

To find the cause without a layout, the rtl and equiv checks were run
alone on databases linked from the synthesized netlist, with the
configuration of ``signoff/epd_node.toml`` pointed at them, and on
scan-swapped floorplans of the same netlists.

Cause
-----

Yosys merges two registers when their next-state logic is equal, however
their start states differ. The RTL holds such pairs, and in every one the
netlist kept one flop under one of the two names:

.. list-table::
   :header-rows: 1

   * - registers of the RTL
     - merged into
     - why the next states are equal
   * - ``u_ep_core.gram_rd_parity``
     - ``u_ep_core.load_parity``
     - both take ``mf_parity`` at ``load_start``
   * - ``u_ep_core.admit_state``
     - ``u_ep_core.admit_ready``
     - same reset, set at ``admit_start`` and cleared at the eighth beat
   * - ``u_update.phase[0]`` to ``phase[2]``
     - ``u_update.phase[3]``
     - four copies of ``rotation + 1``, kept apart in the RTL for the fan-out
       of the operand selects
   * - ``u_update.weight``, ``weight_delay``
     - ``u_update.term_solution[0][0]``, ``[0][1]``, bits 0 to 21
     - both take ``product_ab[0]`` from bit 12
   * - ``u_update.blend_old[23:12]``
     - ``u_update.term_solution[1][0][11:0]``
     - both take bits 12 to 23 of ``product_ab[1]``
   * - ``u_update.limit[c][k]``, bits 2 to 12
     - ``u_update.mean_delay[k]``, bits 0 to 10 of lane ``c``
     - the constellation centre adds only from bit 11 up
   * - ``u_update.register_b[m][18]``
     - ``u_update.register_b[m][17]``
     - every ``operand_b`` choice is extended from 18 bits or fewer
   * - ``u_recip.stage_triple[s][0]``
     - ``u_recip.stage_divisor[s][0]``
     - bit 0 of three times the divisor is bit 0 of the divisor

The check found no partner for the merged registers and could not prove
the registers that read them. How far that spread depended on the
netlist's structure. On the linked database of node-route-3's synthesis it
stopped at one bit::

   FAIL  rtl          5 of 6 items passed, 447 s
        fail registers: 2 of 15509 registers' next states differ from the RTL: u_ep_core.u_update.register_c[0][12], u_ep_core.u_update.register_d[0][12]
        note: 1 registers of the RTL have no partner: u_ep_core.u_update.limit[0][12]

On node-route-3's own scan-swapped floorplan the check passed, with 28
points left to the random runs, and on its final netlist it took in the
link slices, the combiner, the Gram store and the EP core's admission.
The same-named registers there (``gram_count``, ``gram_used``,
``gram_rp``, ``u_gram_store.busy``) read ``gram_rd_parity`` through the
Gram store's write ready. That they fell with it is inferred from that
path and was not traced further.

Fix
---

The top's canonicalization now sets ``keep`` on every register before
synthesis (``flow/epd_node/canonicalize.tcl``), and Yosys merges no
register that carries it. The panel's synthesis is unchanged. Every
register of the RTL now has a flop of its own name, and the check proves
all of them::

   PASS  rtl          6 of 6 items passed, 189 s
        pass registers: 15462 of 15462 registers' next states proved equal to the RTL
   PASS  equiv        6 of 6 items passed, 118 s

``keep`` also holds registers that nothing reads, which synthesis used to
remove: bits 0 to 11 of ``u_update.product_ab[0]`` and bits 0 to 7 of each
``product_cd``, 28 flops with no load. Trimming them belongs in the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis of ``39e1a57``
     - registers kept
   * - cells (buffers and ties)
     - 82,814 (5,951)
     - 83,196 (5,915)
   * - flops on ``core_clk``, ``cfg_clk``
     - 15,083, 200
     - 15,230, 200
   * - scan flops on ``core_clk`` for 26 chains
     - 15,077
     - 15,224
   * - rtl, linked database
     - fail, 2 of 15,509 registers differ, 183 points undecided
     - pass, 15,462 of 15,462 registers proved
   * - rtl, scan-swapped floorplan
     - pass, 15,482 of 15,510 registers proved, 28 points on random runs
     - pass, 15,462 of 15,462 registers proved
   * - rtl, final netlist
     - fail, 1,755 of 15,336 registers differ (node-route-3)
     - not built
   * - equiv, linked and scan-swapped
     - pass (linked)
     - pass

The 26 chains of ``core_clk`` still hold the 15,224 scan flops at 600 a
chain, so ``NODE_CORE_CHAINS`` stays as it is.

What failed or went unchecked
-----------------------------

- No layout has been built from the new synthesis. The rtl check of a
  final netlist, placement, timing and the whole sign-off run are to come
  with the next top layout.
- The linked databases carry no placement, buffers or clock tree, so they
  show only what synthesis and the scan swap do to the registers.
- Bit 64 of every link slice (``psum_last``) is read only by the
  combiner's assertions, so its 16 flops have no function. Hierarchical
  synthesis keeps them behind the slices' ports, as before.
