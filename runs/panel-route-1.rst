panel-route-1: clock tree to GDS
================================

The panel was taken from ``4_place.odb`` of trial-1 through the clock tree,
global and detailed routing, fill and GDS, and sign-off was run on the
result. Timing in the flow is at SS and FF together in one session, with the
5% derates, 10% on the macros and the clock uncertainty of the constraints.
The final figures are from extracted parasitics (``final.spef``).

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - overflow
     - router violations
     - cells
     - utilization
   * - 4_cts, before repair
     - -28.6
     - -1,536
     - -36.2 / -65.8
     - not routed
     - not routed
     - 37,689
     - 54.2%
   * - 4_cts
     - +35.2
     - 0
     - +19.9 / +10.0
     - not routed
     - not routed
     - 40,322
     - 55.5%
   * - 5_1_grt, before repair
     - -245.1
     - -43,552
     - -29.5 / -39.5
     - 0
     - not routed
     - 40,322
     - 55.5%
   * - 5_1_grt
     - +24.5
     - 0
     - +13.3 / -18.6
     - 0
     - not routed
     - 40,619
     - 55.6%
   * - final (extracted)
     - +16.9
     - 0
     - +6.8 / -23.0
     - 0
     - 2
     - 40,619
     - 55.6%

Cells exclude taps, fillers and macros. SLVT stayed at 0.2% (61 cells).
Cell area is 5,144 um2 against 4,846 um2 at placement, and the macros add
3,324 um2. Hold repair after the tree added about 2,600 BUFx2 cells, with
chains of them at the port inputs and at the sample buffer write pins. The
worst setup endpoints are the ``scan_en`` pins, which the flow mode times
against a full ``core_clk`` period.

Clock tree
----------

The trees are BUF trees (BUFx4 to BUFx12, LVT) with clock wires estimated on
M5 and routed on M4 and M5. The macro clock pins are taken off before the
tree is built. Each then gets its own BUFx8 on the input net of the nearest
leaf buffer. Hanging the Gram accumulator's two pins on a leaf directly took
that leaf to 55 fF and 97 ps of slew at SS. A BUFx12 at each clock pin keeps
the port net short, because the tree builder put its roots about 80 um from
the ``core_clk`` pin and the port's driving cell then gave 88 ps at the root.

From ``report_clock_latency`` on the final database:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latency (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 232 to 355
     - 123
   * - ``core_clk``
     - FF
     - 148 to 238
     - 91
   * - ``fh_clk``
     - SS
     - 89 to 111
     - 22

Without the leaf of ``u_link_tx/main_value`` the ``core_clk`` spread at SS
after the tree was 221 to 287 ps. That leaf buffer is legalized west of the
Gram accumulator while its ten flops are east of it. The macro blocks M1 to
M4, so the leaf wire detours north around it::

   Net clknet_3_5_0_u_link_tx/main_clk
    Wire capacitance: 19.47
    clkbuf_3_5_0_u_link_tx/main_clk/Y output (BUFx12_ASAP7_75t_L) (70, 13)
    u_link_tx/main_value[33]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.34-0.46 (81, 3)

Moving each leaf buffer to the middle of its sinks was tried at global
route. The leaf slew fell from 132 to 66 ps at SS, but the detour moved to
the net above it (118 ps at ``clkbuf_3_5_0_u_link_tx/main_clk/A``), so the
change was not kept.

Routing
-------

Global routing had no overflow, with 40% use of M2, 33% of M3, 23% of M4
and 8% of M5, and 292 mm of wire. Detailed routing reached 2 violations at
the fourth iteration and kept them to the 64th::

   violation type: Metal Spacing
   	srcs: inst:u_chan_store/banks\[2\].u_bank/u_macro net:u_chan_store/bank_data\[0\]
   	bbox = (132.2660, 44.1600) - (132.2900, 44.2080) on Layer M4

Both lie where two channel banks abut. The upper bank's ``rd_out[0]`` pin
is 0.048 um above the lower bank's top edge, and its access wire cannot
keep M4 spacing to the lower bank. A gap between the stacked banks in the
floorplan is needed. ASAP7 has no antenna rules, so ``check_antennas`` found
nothing.

Sign-off
--------

``signoff run signoff/epd_panel.toml`` on ``final.odb`` and ``final.gds``
ended in ``SIGNOFF FAIL`` after 31 minutes. Sign-off extracts its own
parasitics and times the ``func`` mode with ``scan_en`` held low, so its
setup slack is larger than the flow's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +108 / +263 / +334 ps
   * - hold slack, func, SS / TT / FF
     - +6.8 / -13.6 / -23.0 ps
   * - clock latency at SS (mean)
     - 271 ps
   * - clock skew
     - 83 ps
   * - clock pin slew at TT (worst)
     - 133 ps
   * - port skew at SS
     - 60.4 ps
   * - static IR drop
     - 0.52% (3.6 mV)
   * - power
     - 42.2 mW, of which 26.7 mW is macros
   * - utilization
     - 56.0%
   * - router violations
     - 2

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and cause
   * - routing
     - fail
     - the 2 M4 spacing markers at the abutted channel banks
   * - slack
     - fail
     - hold -23.0 ps at FF and -13.6 ps at TT on ``u_link_tx/main_value[42]`` and ``[58]`` SI, behind the detoured leaf
   * - clocks
     - fail
     - clock pin slew 133 ps at TT against 60 (33 of 2,950 pins), port skew 60.4 ps against 58.8 at SS (9 of 163 port registers), both from the same leaf
   * - electrical
     - fail
     - slew 336 ps against 320 ps on the reset synchroniser outputs (``u_core_reset/_07_/A``, ``u_fh_reset/_07_/A``) and two pins in ``lanes[3]`` at 320.5 ps
   * - structure
     - fail
     - ``ctl_num_groups[3]`` is never read
   * - crossings
     - fail
     - no ``[[crossing]]`` entries for the two resets, the Gray pointers and the flush handshake
   * - bench, coverage, mutants
     - fail
     - ``reset_slot_end`` stops on its watchdog, ``axil`` and ``reset_cfg`` read 0x100 at 0x0c where 0x40 is expected, on the RTL
   * - gatesim
     - fail
     - the same tests, and an assertion at ``node_ep_core.sv`` line 522 from the second random start
   * - record
     - error
     - ``runs/signoff.csv`` has no row for ``epd_panel``
   * - lock, size, design, placement, lvs, equiv, parasitics, corners, grid, power, ir, constrained, exceptions, sdc, macros, rtl, drc
     - pass
     -

The routing, slack, clocks and electrical misses belong to the layout. The
other failures come from the RTL, the testbench or the configuration and
are the same on any layout. The DRC deck ran on 36 of 176 windows, and the
macros are black boxes with no layout, so DRC and LVS read only their LEF
pins. The macro timing views are typical only, so paths through the macros
are estimates. The flow itself did not check clock slew at TT, since it
loads only SS and FF.

Run times
---------

On four cores: clock tree and repair 3.3 min, global route with repair 9.5
min, detailed route 68 min (shared for its first half hour with trial runs
of the clock tree), finish and extraction 1.8 min, GDS 0.5 min, the
abstract and the three timing views 3.6 min, sign-off 31 min. The stages
were run by their commands in ``flow/panel.mk``, one at a time, and not yet
by ``make`` from a clean build.

Views
-----

The abstract and the Liberty views were written from ``final.odb`` and
``final.spef``, one corner a session. Clock to output falls from slow to
fast as it should:

.. list-table::
   :header-rows: 1

   * - arc (first table entry)
     - SS
     - TT
     - FF
   * - ``core_clk`` to ``psum_valid``, rise
     - 519 ps
     - 385 ps
     - 308 ps
   * - ``core_clk`` to ``chan_tready``, rise
     - 605 ps
     - 449 ps
     - 361 ps
   * - ``psum_ready`` hold
     - 166 ps
     - 136 ps
     - 119 ps

Next
----

The detoured leaf of ``u_link_tx/main_clk`` causes the clock slew, the port
skew and both hold misses. Its flops sit on both sides of the Gram
accumulator, so the tree below that clock gate must be split by side of the
macro before it is balanced. The reset synchroniser outputs and the two
lane nets need a slew margin in the repair after global route. The bank
spacing needs a floorplan change.

