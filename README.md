# Perlite-EPD

`epd_node` is the decentralized expectation-propagation MIMO detector node of
a massive-MIMO uplink baseband chip: 128 antennas, 8 layers, one eighth of a
100 MHz carrier. Four copies of the hardened panel `epd_panel` hold the
channel of 32 antennas each and compute partial Gram matrices and
matched-filter outputs. The top sums them and runs a two-iteration EP
detector with a 16-QAM prior, delivering soft symbols on AXI4-Stream. The
design is built on ASAP7 at 850 MHz against the SRAM release that withdraws
`fakeram_256x128`; each panel's channel store is rebanked onto four
`fakeram_256x64`.

![routed top](runs/release-run-5/epd_node_final.png)

The routed top (release-run-5): four panels in a row under the north edge,
and the south strip with the EP core at its west end, the Gram banks and
the partial-sum store at the centre, and the combiner beside them. It
holds the RTL of `7f0f195`.

## Status

Figures in this section come from the commits and runs named with them
(records in `runs/`). The newest commit that they describe is this
README's own.

**The panel at this commit's RTL is signed off at the release bars:
`signoff run --release` gave `SIGNOFF PASS epd_panel: 29 passed` on
release-run-5's layout at `7f0f195`, with the bench of `4e147fc`, after a
`--record` run (28 passed) wrote its figures. The top at this RTL is not
signed off, so the node is not signed off.**

A whole `make signoff` of `d7cffa1`, which rebuilt release-run-5's layout
(84,573 cells at synthesis, 787,697 um of wire), failed the top's sign-off
on items that `signoff/pending` did not cover:

| item | figure |
|---|---|
| `crossings:unlisted/func` | `fh_rst_n` into `u_reset.u_fh_sync.stage1` (`core_clk`) not listed |
| `record` | `synth_cells` 84,573, `excepted_endpoints` 5,536 and `wire_length_um` 787,700 against node-route-6's 82,673, 5,094 and 765,356 |
| `electrical:slew/func/SS`, `slew/shift/SS` | 10 pins over 0.32 ns, worst `place6819/Y` 0.3493 ns |
| `slack:setup/func/SS` | -0.2 ps, `soft_tready` to `u_soft_out/u_slice/out_data[2]` |

What this commit does about each, and what is still open:

- The crossing is listed (`f7d53b0`). `signoff run --only crossings` on the
  scan-swapped netlist of this RTL (the top's `2_scan.odb` as the layout,
  release-run-6) passes, with 1 crossing under `reset/fh_rst_n`. It has not
  run on a final layout.
- `synth_cells` is renewed to 84,573 by `signoff run --only size --record`
  on this RTL's synthesized netlist (`d618145`). `excepted_endpoints` and
  `wire_length_um` still hold node-route-6's figures and stand in
  `signoff/pending`, because no layout of this commit's flow has been
  signed off to record them.
- The slew and setup misses stand in `signoff/pending` with their
  figures. The earlier stages read the constraints before the parasitics,
  so the register from which the port budgets count is chosen on clock
  arrivals without wire, while the sign-off reads the parasitics first. A
  last ECO stage (`flow/node/eco_final.tcl`, `5_7_eco`, `0c1b38c` and
  `1f59dc7`) reads them as the sign-off does, in the functional mode,
  repairs slew (with `scan_en` free), setup and hold with margins, and
  routes only the changed nets again. It was tried in scratch folders on
  release-run-6's first detailed route. The slew repair of `1f59dc7` left
  0 limit violations before routing, and the route of the changes of
  `0c1b38c`'s version stopped on a pin without an access point
  (DRT-1231). So `make final-node` does not take the stage
  (`FINISH_FROM=5_7_eco` does), and `make signoff` still builds
  release-run-5's layout.
- release-run-6 rebuilt the panel (the same layout as release-run-5's,
  `SIGNOFF PASS epd_panel: 29 passed` again) and its top, with the same
  figures as release-run-5 at every stage, as far as the reroute after the
  first ECO pass (`5_4_reroute`), where the run was stopped.

The third slot-pairing change (`eeec6db` to `7f0f195`; specification, RTL
freeze; design review R29 and R31 to R35) mends six faults found by
driving the node at its ports: a channel stream held through a reset of
`core_clk` was paired with samples 8 slots away, or 5 slots away beyond
32 slots of samples; a reset of `core_clk` before the first slot paired
slots 8 apart; a channel source held back through 4 or more aborted
slots, or from power-up, never rejoined or was summed with another slot;
and a clear of `CTRL.enable` at a slot start left `STATUS` bit 0 set.
`panel_ctrl` keeps the stream history through a core reset, counts every
sample slot start as it reaches the head of its buffer and holds a 16-bit
distance; `node_seq` follows each panel's lag and gives each its own
floor, places a panel that has taken no slot since power-up, and
registers `ctl_enable` beside the start. The panel's ports are unchanged;
its cells grew to 4,841.9 um2 at synthesis, a starting utilization of
53.9% in the frozen outline.

Verification of this RTL, all in `signoff run --only` on this machine:
every bench run passes at both levels (17 and 16 items), among them the
new `core_lag`, `core_lag_long`, `core_lag_start`,
`core_lag_start_enabled`, `late_channel`, `late_channel_core`,
`late_channel_far`, `late_start`, `late_start_core` and `enable_sweep`,
each of which fails on the RTL before the change (commit messages give
the figures), and `late_channel_waiting`, `start_newer` and
`start_older`. The runs take about 90 s together, over the command's 40 s
guide, so gatesim and the mutant checks take about twice as long as
before. Coverage passes at both levels. The panel's mutant check passes: 27 of 30, and 20 of 20
in control logic, in release-run-5's panel sign-off with the bench of
`7f0f195`, and 29 of 30 with that of `4e147fc` in the release run, whose
`late_channel_waiting`, `start_newer` and `start_older` catch the two
survivors in the history logic. The top's
catches 25 of 30 (17 of 20 in control logic) in the CI trial of
`7f0f195`, under its bar (below). The four-state
simulation of the RTL passes (`scripts/four_state.py rtl`). The CI trial of `7f0f195` (clean clone, empty `HOME`, three cores)
passed 11 steps and failed none in 40 min 43 s, and that of `dae45f4` in
55 min 45 s beside the layout runs; that of `5a0e851` had
failed the panel's floorplan check at 54.1%, which `7f0f195` mends.

release-run-5 (record release-run-5) lays this RTL out. Its panel took
43 min 41 s from synthesis to GDS on eight threads and routed with 0
violations (239,974 um); its finish reads setup +39.1 ps at SS and hold
+1.2 ps at FF, and the sign-off (extracted) setup +52.7 ps, hold +1.0
ps, 42.38 mW, static IR 0.52% on VDD. The top synthesized to 84,573
cells, placed at +27.7 ps, routed with 0 violations and took three ECO
passes with whole reroutes (222 min from the floorplan on eight and
eleven threads). Its finish reads setup +13.2 ps at SS and hold +6.8 ps
at FF (787,697 um of wire). Its sign-off has not run.

release-run-4 (record release-run-4) laid out the change's first RTL
(`eeec6db`, with `6c4d7b0`'s sequencer and `b47a3e7`'s placement) at both
levels. Its top closed at +8.7 ps setup at SS and +1.7 ps hold at FF
after three ECO passes, 0 route violations, the combiner's split cone no
longer among the worst paths. It was not signed off, and the RTL changed
after it.

Every ECO pass of the top is a stage of `make final-node`
(`flow/node/eco.tcl`, `flow/node/reroute.tcl`), run at every commit. The
last ECO stage (`flow/node/eco_final.tcl`) runs only with
`FINISH_FROM=5_7_eco`. No script or patch of an earlier ECO or metal
change stands outside the flow.

The layouts that were signed off before, panel-route-4 (`SIGNOFF PASS
epd_panel`) and node-route-6 (`SIGNOFF PASS epd_node: 29 passed`), hold the
RTL before `968efb8`. Rows of the table below that name them describe
that RTL.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +52.7 ps (sign-off, extracted) at this RTL; top at this RTL +13.2 ps at SS at release-run-5's finish, -0.2 ps in `func` at SS in the sign-off of that layout rebuilt by a whole `make signoff` of `d7cffa1`; at the RTL before `968efb8` top +9.1 ps at SS in `func`, met in both modes at SS, TT and FF (sign-off, extracted), flat across the levels +8.9 ps | release-run-5; release-run-6; node-route-6 |
| Hold at SS and FF | panel +1.0 ps (sign-off) at this RTL; top at this RTL +23.6 ps at SS and +6.8 ps at FF at the finish, not signed off; at the RTL before `968efb8` top +13.0 ps at SS and +5.2 ps at FF (sign-off), flat +13.0 / +2.6 ps | release-run-5; node-route-6 |
| SLVT at most 35% of cells, each level | panel 0.1% of 41,617 cells at this RTL (finish report); top 31.7% of 84,573 cells at synthesis at this RTL; 22.2% of 98,021 cells by `make check-targets` at node-route-6 | release-run-5; node-route-6 |
| Starting utilization, panel 53% | 53.9% at this RTL in the frozen outline (53.0% for the frozen RTL) | release-run-5; panel-route-1 |
| Channels between partitions at most 12 um | 3.984 to 10.032 um (panel to panel and outer panels to the die edges) | `make check-targets` on node-route-6 |
| Static IR drop at most 2.5% per rail | panel 0.52% on VDD, 0.49% on VSS (its share 1.0%) at this RTL; top at the bumps 0.75% on VDD and 0.97% on VSS (its share 1.5%) at node-route-6 | release-run-5 (sign-off); node-route-6 (sign-off) |
| Channel-store read at most 3 core cycles | 3 cycles, traced in the panel netlist by `make check-targets` | panel-route-4's netlist, node-route-6's own checks |
| Withdrawn macro, zero instances | 0 in both synthesized netlists and both levels' final netlists and GDS at node-route-6; 0 in the panel's and top's GDS by the flow's own check at this RTL | `make check-targets` on node-route-6; release-run-5 |
| One subcarrier-symbol every 72 core cycles at 4 lanes | 68 cycles | bench run `workload` in release-run-5's panel sign-off |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | bench run `full8` in release-run-5's panel sign-off |
| Outline frozen at RTL freeze | panel 150.768 x 107.730 um (16,242.2 um2, goal 16,234 to 16,251); top 641.088 x 183.060 um (117,358 um2, goal 117,300 to 117,420) | release-run-5 (panel sign-off); node-route-6 |

Sizes against the hand-off sheet's estimates, as measured: a panel
synthesizes to 38,714 cells (about 24,000 estimated, panel-route-3), the
top's own logic to 76,935 as `signoff` counts it (19,000 estimated, 82,681
cells with buffers and ties at the synthesis of `1baad56`, node-route-6),
and the node as placed and routed holds 260,381 cells in node-route-6
(4 x 40,590 + 98,021, 115,000 estimated). The specification (Size) gives
the cause, and both levels pass the locked `cells`.

Open, in short (the sign-off items stand in `signoff/pending` with their
figures and causes):

- The top at this commit's RTL (release-run-5) is not signed off: its
  sign-off, hand-off views, flat timing, scan-shift and four-state checks
  of the netlist have not run on this layout, and release 1.0 has not been
  made.
- The top's mutant draw catches 25 of 30 (bar 85%), the same five
  survivors in every draw since `968efb8`, the last two in the CI trials of
  `5a0e851` and `7f0f195`. Four are node-mutants-1's, which no port shows;
  the fifth leaves a running total without its reset, which the register's
  differences hide. The row stands in `signoff/pending`.
- In the panel's draw (which passes, 29 of 30 and 20 of 20 in control
  logic in release-run-5's release run), one survivor in a Booth digit decode of lane 3
  needs channel values below -24,577 that no vector case but `edge` holds,
  and `edge` does not catch it; not worked through. A flush fault of lane
  0 alone (not a drawn mutant) is not caught, and the reset after a slot's
  reads in `abort_keep` rests on a 500-cycle wait, which no port shows.
- The bench's runs take about 90 s together, over the sign-off command's
  40 s guide, so gatesim (58 min at the panel on four cores) and the
  mutant checks run about twice as long, and the CI run takes about 41 min
  on three cores.
- `reset_min` and `abort_keep` use the vector case `g1`, whose slots share
  one channel, so a slot paired with another slot's channel cannot show in
  their data.
- Stated limits of the slot pairing (Interface, Resets): the two streams
  must start within 4 slots behind to 3 ahead of each other, as must the
  panels' first channel slots; a reset of `core_clk` during which the
  samples move on 32,767 slots or more, or a channel source 255 or more
  slots behind the others, leaves the panels aborting every slot until
  `core_rst_n` and `fh_rst_n` are low together. The panels and `node_seq`
  each decide the history clear from their own synchronized copies of the
  two resets, so `core_rst_n` falling from 4 `core_clk` cycles before to 10
  after `fh_rst_n` rises, or `fh_rst_n` falling from 4 `fh_clk` cycles
  before to 4 `core_clk` cycles after `core_rst_n` rises, is not supported
  (Interface and Integration, Resets; R36). The RTL is not changed for it.
  Every run of the bench at this commit keeps the supported spacings: a
  one-time probe bound to the bench's `core_rst_n` and `fh_rst_n` (not part
  of the repository) logged every edge in the twelve runs, and the nearest
  pairs were `core_rst_n` falling 25.9 ns after `fh_rst_n` rose and
  `fh_rst_n` falling 24.5 ns after `core_rst_n` rose; the combined resets
  fall at one instant and meet the spacing that clears. No run applies an
  unsupported spacing, so none shows the fault.
- Hand-off views: `make check-views` failed on node-route-6 (5 ps bar,
  308 of 690 ports in `func` at SS setup, worst 8.6 ps), caused by the
  model's lumped 17.6 fF `core_clk` pin. From `2b857ad` the port drives two
  buffers; check-views has not run on such a layout.
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic, Cavity update; R21); two moments that take it make
  more symbol errors, kept as expected failures in
  `model/test_cavity_update.py`.
- 44 unread flops counted in node-rtl-2 have not been counted again.
- `runs/signoff.csv` holds release-run-5's panel figures and node-route-6's
  top figures (the RTL before `968efb8`), but for the top's `synth_cells`,
  which is this RTL's.
- `make signoff` from an empty build folder takes longer than one working
  session (release-run-5: the panel 44 min on eight threads, the top about
  three hours, each sign-off one to two hours more; on release-run-6's
  machine, whose detailed router ran at half that speed, the panel took
  81 min), so a release run lives on only if its build folder is kept.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for SRAMs, clock gates and synchronisers in `rtl/lib/` |
| `sim/macros/` | behavioural models of the SRAM macros |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | vectors written by the generator, and bad inputs for the own checks |
| `tb/` | self-checking testbench of the node (the panel is tested where it stands) |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | synthesis set-up and the Tcl stages of each level |
| `scripts/` | own sign-off checks (flat timing, scan shift, four-state simulation, targets, withdrawn macro, floorplan and scan targets) |
| `signoff/` | configuration of the sign-off command for each level |
| `doc/` | specification, interface, units, arithmetic, review, integration, memory change |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed OpenROAD, Yosys (with `read_slang`),
OpenROAD-flow-scripts (synthesis only), Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only `SIGNOFF PASS` is signed
off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, run by CI: model tests, `signoff run --only lock,design,bench,coverage` on both levels, the panel through global placement, own checks and their planted faults, `signoff --early` on both levels, and the mutants of the node, each step starting as soon as the steps it reads have passed |
| `make place-panel`, `make final-panel` | the panel from synthesis to placement, and on to routing, fill, netlist, parasitics and GDS |
| `make abstract-panel` | the panel's LEF and its SS, TT and FF timing views, one corner a session, from the routed panel |
| `make min-arcs-panel` | the earliest clock-to-output of each panel output at SS and FF, one corner a session, which the top's stages annotate for hold |
| `make bump-sources` | writes the bump feed points of the top's static IR into `signoff/epd_node.bumps.toml` from its grid |
| `make synth-node`, `make place-node`, `make cts-node`, `make route-node`, `make final-node` | the top's stages |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each (`SIGNOFF_ARGS=--release` for a release), the views and the own checks (about nine hours, outside CI) |
| `make own-signoff`, `make check-own-scripts` | the own checks on the final views, and each on its bad inputs |
| `make views`, `make check-views` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty, netlists, SPEF, SDC) from the final databases, and the top's timing models in a wrapper against flat timing |
| `make cases` | writes the test vectors again from the model |
| `python3 -m pytest -q model` | the model's self-tests |

`build/` holds every generated file; `make` rebuilds all of it from the
committed files.
