node-route-6: the top with the last-group RTL and the 6 um mesh
===============================================================

node-route-6 builds the top from synthesis with the RTL of ``1baad56`` (the
last group index in place of the group count, :doc:`node-rtl-2`), the M8
and M9 mesh of ``2eaefb7`` (:doc:`node-ir-1`) and the repair on the global
routes without the link slices' extra hold uncertainty (``2eaefb7``), with
panel-route-4's panel. It ran to the repaired global routes (5_2_grt) in a
clone of ``ae0ef26`` with the changes of those two commits applied (the
same file contents), on five threads (CPUs 8 to 12). The clone was then
brought to ``22ad57e`` for the detailed route and to ``d7b82f2`` for the
ECO, whose stage inputs are the same files as at those commits, on eight
threads (CPUs 0 to 7).

.. list-table::
   :header-rows: 1

   * - stage
     - node-route-5
     - node-route-6
   * - synthesis
     - 83,196 cells, 15,430 flops
     - 82,681 cells, 15,424 flops
   * - global placement
     - HPWL 490,998 um at overflow 0.098
     - HPWL 486,795 um at overflow 0.0999
   * - placement repair (ideal clocks)
     - setup +31.2 ps, hold +10.8 ps
     - setup +40.6 ps, hold +13.0 ps, SLVT 26.3% of 82,329 cells
   * - clock tree
     - 106 leaves split; setup +0.7 ps, hold +3.6 / -30.3 ps at SS / FF
     - 105 leaves split, 48 taps, register mean latency 529.8 to 556.3 ps;
       setup +3.6 ps, hold +1.3 / -27.8 ps
   * - global route
     - 0 overflow after 9 extra iterations, 955,208 um
     - 0 overflow after 9 extra iterations, 952,032 um
   * - repair on the global routes
     - setup -53.7 ps (the core reset into ``u_link_rx3``'s slice enable,
       through two hold buffers), hold +28.4 / +9.7 ps
     - setup +20.7 ps, hold +12.3 / +9.5 ps
   * - detailed route
     - 0 violations, 774,970 um, 1 h 03 min
     - 0 violations, 761,860 um, 1 h 13 min
   * - extracted, before the ECO
     - setup -32.1 ps (after the first ECO and its reroute)
     - setup -4.0 ps, hold +14.8 / -7.0 ps, 918 misses and limit
       violations (most of them register clock pins over 55 ps)
   * - ECO, first pass
     - 117 hold buffers removed, 91 clock leaves split, 143 cells more
     - no hold buffer on a setup miss, 101 clock leaves split, 2 slew
       buffers, 2 cells resized for setup, 304 hold buffers (hold margin
       10 ps; 284 endpoints, mostly scan inputs, were under it), 408 cells
       more, 945 nets changed
   * - reroute along the first pass's global routes
     - 0 violations, 1 h 08 min
     - 0 violations, 764,795 um, 1 h 21 min
   * - extracted, before the second pass
     - setup -18.2 ps, hold +6.9 / -1.7 ps (node-eco-3)
     - setup -31.5 ps, hold +13.0 / -3.3 ps, 358 misses and limit
       violations
   * - ECO, second pass
     - 20 clock leaves, 2 slew buffers, 19 resized, 21 hold buffers, 46
       cells more; route 1,697 to 0 violations
     - 18 clock leaves split, 25 buffers for four new nets of more than 16
       loads, 9 cells resized for setup, 18 hold buffers, 69 cells more,
       159 nets changed; route stopped once on DRT-1231 at a Gram cache
       flop's D pin, 41 wires around it removed, then 1,773 to 0
       violations
   * - extracted after the second pass
     - setup +19.8 ps, hold +17.4 / +3.5 ps, 35 SE pins up to 381.4 ps
       (node-eco-3's finish)
     - setup +9.1 ps, hold +13.0 / +1.0 ps, 15 SE pins up to 333.0 ps
   * - ECO, third pass
     - none
     - 21 misses and limit violations; 1 clock leaf split, the 15 SE pins
       of one net behind a buffer, 1 cell resized, 5 hold buffers, 7
       cells more, 18 nets changed; route 147 to 0 violations
   * - extracted after the third pass
     - none
     - setup +9.1 ps, hold +13.0 / +5.2 ps, no slew, load or fanout
       limit violated

The repair's own lines::

   ss setup WNS -48.3 ps, TNS -1548.0 ps, hold WNS 12.3 ps, TNS 0.0 ps
   ff setup WNS 192.7 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   ss setup WNS 20.7 ps, TNS 0.0 ps, hold WNS 12.3 ps, TNS 0.0 ps
   ff setup WNS 192.9 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps

Without the extra 80 ps of hold uncertainty at the link slices, hold
repair on the global routes no longer puts hold buffers on the reset path
to the slices' enables, and setup on the global routes is met at SS.

The first ECO pass's own lines::

   ss setup WNS -4.0 ps, TNS -4.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   ff setup WNS 196.3 ps, TNS 0.0 ps, hold WNS -7.0 ps, TNS -28.6 ps
   ECO: 918 kinds of miss and limit violations on the extracted routes
   ECO: 101 clock leaves split for register clock pin slew
   [INFO RSZ-0032] Inserted 304 hold buffers.
   ECO: 408 cells more, 945 nets changed, 537 wires removed

Slew on the ECO's new nets
--------------------------

node-eco-3's 35 clock-gate SE pins over the slew limit all hang on one net
that its second ECO pass made. Read on that pass's extraction, the path to
the worst of them ends::

   88   67.43   19.71   40.61 3390.30 v wire24729/Y (BUFx16f_ASAP7_75t_R)
                361.70  120.56 3510.86 v u_ep_core/g_lane[1].u_lane/g_slot[3].g_layer[6].u_gate/u_icg_copy7/SE (ICGx4_ASAP7_75t_R)

``wire24729`` is one of the three buffers that ``repair_design`` inserted
in that pass. A new net has no wire until it is routed, so the repair
judged the 88 loads across the lane by their pins alone. The buffers that
the pass's own split added for loads still over the limit were fine once
routed (33 SE pins behind a BUFx4 at 102 ps). ``d7b82f2`` puts the loads of
every new net with more than 16 of them behind BUFx4 buffers in groups of at
most 16 (strips along the longer side of the loads' box), does the same for
the loads over the limit, and adds a third pass, which repairs what the
second pass's new nets read once routed and extracted.

The grouping was tried on node-eco-3's reroute (its second pass again, four
threads on CPUs 8 to 11): it found three such new nets, of 94, 77 and 162
loads, and gave them 21 buffers, with 6 more for loads over the limit; the
pass's own route ended at 0 violations after 1 h 10 min. The run was then
stopped by the kernel's out-of-memory killer during its extraction, with
three other runs on the machine, so its slew after routing was not read.

The mesh in a routed layout
---------------------------

The first detailed route was taken through the finish stage
(``FINISH_FROM=5_route``) and GDS in a clone of ``d7b82f2`` and given to
``signoff run --only drc,lvs,grid,ir`` (three cores). This is no sign-off
run, and the layout is the one before the ECO; the mesh, the bumps and the
panels are those of the final layout::

   PASS  grid         7 of 7 items passed, 1291 s
   PASS  lvs          7 of 7 items passed, 2195 s
   FAIL  ir           2 of 3 items passed, 3405 s
           fail pending/*: nothing fails under the pending row epd_node:ir: remove the row
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 192 points of power.sources
   PASS  drc          3 of 3 items passed, 12672 s
           note: the deck ran on 247 of the die's 1235 windows; --seed draws others
           note: 310940 markers lie in 20 rules that stock blocks break too, and are not judged

The drop reads 0.75% on VDD (5.26 mV) and 0.97% on VSS (6.81 mV) against
the top's 1.5%, the figures that node-ir-1 measured on node-route-5's
routes with the mesh rebuilt, so the ``epd_node:ir`` row goes. The 2.0 um
straps on M8 and M9 pass DRC in the command's draw of windows, which shared
three cores with other runs and took 3 h 31 min.

The rtl check on the same database (``--only rtl``)::

   FAIL  rtl          6 of 7 items passed, 248 s
           fail pending/*: nothing fails under the pending row epd_node:rtl: remove the row
           note: compared only with scan_en = 0, test_mode = 0

Its items read "15474 of 15474 registers' next states proved equal to the
RTL", with every output, clock, reset and macro input equal, so the RTL of
``1baad56`` clears the miss of :doc:`node-rtl-2` in a routed layout and the
``epd_node:rtl`` row goes. The ECO passes after it add buffers and resize
cells only.

The third pass's own lines on its extraction::

   ss setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps
   ff setup WNS 180.6 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
   Design area 81506 um^2 70% utilization.

and its electrical report (``report_check_types -max_slew -max_capacitance
-max_fanout -violators``) is empty. The third pass ran with the grouping of
``d7b82f2``; the all-load grouping of ``f4b95e2`` came after it.

The finish (fill, netlist, constraints, parasitics and GDS) reads the same
on its own extraction, with an empty electrical report, and the GDS holds
no ``fakeram_256x128``::

   ss setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps
   ff setup WNS 180.6 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
   pass build/epd_node/final.tmp.gds: no fakeram_256x128

.. figure:: node-route-6/epd_node_route.png

   node-route-6, the routed top.

Whole sign-off runs
-------------------

The first whole run (``signoff run signoff/epd_node.toml -j 5 --record``,
clone of ``99e412d``, cores 8 to 12, 2 h 49 min) passed every check but
one::

   FAIL  levels       0 of 1 items passed, 0 s
           fail epd_panel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL epd_node (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The clone's build folder held the panel's final files of panel-route-4 but
no run of the panel. A copy of panel-route-4's own run was refused too,
since the node's RTL (``1baad56``), which the panel's bench reads, has
changed since that run::

   fail epd_panel: .../signoff/epd_panel/report.json says PASS, but changed since: rtl/node/epd_node.sv, rtl/node/node_combiner.sv, rtl/node/node_seq.sv

Without the panel's run the power item also counted the panels at nothing
(55.8 mW for the whole node). The panel's whole run was therefore made on
the same GDS with the current sources (``-j 3``, cores 12 to 14), beside a
second whole run of the top (``-j 8``, cores 4 to 11)::

   SIGNOFF PASS epd_panel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS epd_node: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The second run took 2 h 12 min and the panel's 53 min. The top's power now
counts each panel with the 42.14 mW of its own run, 224.3 mW in all.

The sign-off figures of the top (``runs/signoff.csv``, the same in both
runs but for power), from the second run's report::

   setup/func/SS | 0.009111 ns (at least 0), u_ep_core/rotation[1]$_SDFF_PN0_/QN to u_ep_core/g_lane[0].u_lane/g_slot[6].g_layer[7].u_gate/u_icg_copy3/ENA
   output_setup/func/SS | 0.034994 ns (at least 0), u_ep_core/g_lane[0].u_lane/g_slot[6].g_layer[1].value[4]$_DFF_P_/QN to scan_out[1]
   hold/func/SS | 0.013038 ns (at least 0), u_seq/abort_symbol_total[6]$_SDFF_PN0_/QN to u_cfg/abort_symbol_prev[6]$_DFF_P_/D
   hold/func/FF | 0.005181 ns (at least 0), u_ep_core/g_lane[0].u_lane/g_slot[4].g_layer[2].value[2]$_DFF_P_/QN to ...
   slew/func/SS | 0 pins over; worst u_ep_core/u_gram_cache/_10028_/B2 0.3106 ns (at most 0.32)
   port_skew/func/SS/core_clk | 0.022933 ns (at most 0.0588), ... mean 0.6023; 0 of 171 port registers over
   drop/VDD | 0.75086 % (at most 1.5), 5.26 mV at u_combiner/u_psum_store/u_macro (331.636, 17.52)
   drop/VSS | 0.97329 % (at most 1.5), 6.81 mV at u_combiner/u_psum_store/u_macro (331.636, 17.136)
   cells | 76935 cells (at most 2.31e+05), buffers and ties aside; 154000 planned

The electrical check passes, so the grouping of ``d7b82f2`` cured
node-eco-3's 35 SE pins. The worst slew is now a gate input in the Gram
cache, 9.4 ps under the limit.

Own checks
----------

The own checks ran on the final netlists, parasitics and databases with
panel-route-4's panel (``make flat-timing scan-shift four-state
check-targets``, two cores, clone of ``99e412d`` with the layout's stages
held by ``-o``). Every one passes::

   func/ss setup: worst slack 8.9 ps, total negative slack 0.0 ps
   func/ss hold: worst slack 13.0 ps, total negative slack 0.0 ps
   func/ff hold: worst slack 2.6 ps, total negative slack 0.0 ps
   shift/ss setup: worst slack 1008.1 ps, total negative slack 0.0 ps
   shift/ss hold: worst slack 13.0 ps, total negative slack 0.0 ps
   shift/ff hold: worst slack 2.6 ps, total negative slack 0.0 ps
   scan_shift: all 51 chains passed
   netlist: four_state: no unknown control output in 164 samples
   pass 98021 cells, LVT 25.6%, RVT 52.2%, SLVT 22.2%
   check-targets: all passed

The worst flat setup path ends at ``scan_out[1]`` (from an EP core flop),
against the half-period output budget, and the worst flat hold is inside
each panel (``wdata_q[62]`` into a channel bank), as in the panel's own
sign-off. node-eco-3's -0.9 ps at ``scan_out[0]`` is gone in this layout,
so the ``flat_timing`` row goes.


Hand-off views
--------------

``make views`` on this layout with the scripts of ``99e412d`` wrote every
view of both levels, with the top's models from ``write_timing_model`` as
before. A stray ``make check-views`` in that clone then ran the panel's
clock tree stage again (its sub-make does not take the ``-o`` of the make
above it) and rewrote the clone's panel ``4_cts.odb`` before it was
stopped; the panel's final files, which every check here reads, were not
touched.

The top's models were then written by the new ``flow/views/node_model.tcl``
at SS and FF in a scratch folder over this layout's final files (two
cores, each corner about 40 minutes beside other runs). It links both
levels flat, folds the derates into the arcs (``flow/views/model_arcs.py``)
and writes each output's earliest arrival beside the model::

   model_arcs: 591 setup, 588 hold, 156 output and 6 clock insertion arcs derated

``scripts/check_views.tcl`` compared them with this layout's flat run::

   func/ss setup: 690 ports compared, 32 untimed in both, optimism -7.1 to 8.5 ps, 308 ports over 5.0 ps
   func/ss hold: 690 ports compared, 32 untimed in both, optimism -7.2 to 8.2 ps, 108 ports over 5.0 ps
   func/ff hold: 690 ports compared, 32 untimed in both, optimism -7.0 to 6.5 ps, 108 ports over 5.0 ps
   shift/ss setup: 102 ports compared, 0 untimed in both, optimism -7.1 to 8.6 ps, 38 ports over 5.0 ps
   shift/ss hold: 102 ports compared, 0 untimed in both, optimism -7.2 to 8.2 ps, 47 ports over 5.0 ps
   shift/ff hold: 102 ports compared, 0 untimed in both, optimism -7.0 to 6.5 ps, 46 ports over 5.0 ps

A first try with an earliest arc as a second timing group in the Liberty
read 309.1 ps of hold optimism at ``soft_tlast``: OpenSTA used the first
group alone, so the earliest arrivals went into a separate file that the
chip annotates. A second try without the drivers' slew on the clock ports
left up to 17.8 ps at setup. With both fixed the model agrees with the
flat run within 8.6 ps at every port, against 235.3 ps on node-route-3's
views. What remains is a fixed 7.5 ps at every ``core_clk`` port, later
clock in the model, which the lumped 17.6 fF of the model's clock pin
explains (Integration notes, Integrator's check). The check keeps its
5 ps bar and fails, and the ``check-views`` row stands with these figures.
The two bad inputs of the check still fail as they should::

   FAIL func/ff hold: scan_out[26] is 402.2 ps more optimistic in the model (slack 644.0 ps) than flat (241.8 ps)
   FAIL func/ss setup: chan0_tvalid is timed in the flat run (353.08 ps) but has no arc in the model

The TT model, ``make views`` as a whole with the new scripts and
``make check-own-scripts`` were not run on this layout.
