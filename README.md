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

![routed panel](runs/panel-route-4/epd_panel_route.png)

The routed panel (panel-route-4): channel banks 0 and 1 on the west edge and
2 and 3 on the east edge, the sample buffer at the north edge, the Gram
accumulator at the south edge, M5 straps over the lanes.

## Status

The panel `epd_panel` is **signed off**: the whole `signoff` run on
panel-route-4 gives `SIGNOFF PASS` (28 checks passed, both modes). The node
`epd_node` is **not signed off**: it is placed, its clock tree is built and
its global route is repaired (hold met on the global routes, ten setup
misses left), and its detailed route is not finished, so it has no GDS, no
sign-off run, no flat timing and no top scan shift yet. RTL freeze was
declared at `31d802b` (specification, RTL freeze). Every bench run passes
at both levels, with coverage of 99.8% of lines and 99.2% of branches at
the top (100% and 99.4% in the panel), and the mutant checks pass (node 26
of 30 and 18 of 20 in the CI trial at `fab3ae1`, panel 29 of 30 and 19 of
20 in its whole run). Every miss stands in `signoff/pending` with its
figure and cause. Figures below name the run that gave them (records in
`runs/`).

- panel-route-4: the frozen RTL, the panel flow of `e2ed465`, rebuilt from
  the placement of panel-route-3 (same LEF) to GDS and views, with the
  whole sign-off run.
- node-route-1: the frozen RTL's top, placed with the flow of `7cae574` on
  the views of panel-route-3; three clock-tree variants and their global
  routes; the trees levelled again on the global routes with the flow of
  this commit.
- bench, coverage and mutants: `signoff run --only lock,design,bench,coverage`
  and `--only mutants` at `780bcab`, both levels.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +114.0 ps at SS (sign-off, extracted); top +60.7 ps at placement, +4.5 ps after the clock tree, -228.3 ps on ten endpoints after the global route's repairs (TNS -2.9 ns) | panel-route-4, node-route-1 |
| Hold at SS and FF | panel +2.6 ps at FF (sign-off); top +9.8 ps at SS and +8.7 ps at FF on global routes after repair | panel-route-4, node-route-1 |
| SLVT at most 35% of cells, each level | panel 0.2%; top 24.6% at placement | panel-route-4, node-route-1 |
| Starting utilization, panel 53% | 53.0% at the floorplan | panel-route-1 |
| Channels between partitions at most 12 um | 10.0 um between panels in the top floorplan | node-route-1 |
| Static IR drop at most 2.5% per rail | panel 0.52% on VDD, 0.49% on VSS (its share is 1.0%); top not measured | panel-route-4 |
| Channel-store read at most 3 core cycles | 3 cycles, traced in the panel netlist by `make check-targets` | panel-route-1 |
| Withdrawn macro, zero instances | 0 in both synthesized netlists and in the panel's netlist and GDS | `make check-targets` |
| One subcarrier-symbol every 72 core cycles at 4 lanes | 68 cycles | bench run `workload` |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | bench run `full8` |

The panel's sign-off passed lock, design, size, structure, LVS,
placement, crossings, equivalence, grid, electrical, parasitics, slack
(setup +114.0 ps at SS, hold +2.6 ps at FF), corners, routing (0
violations), power (42.1 mW on the workload), coverage, rtl, bench, clocks
(port skew 47.0 ps against 58.8), exceptions, constrained, sdc, IR, macros,
DRC, gate-level simulation, mutants and record. Antenna rules are not
judged, since the kit has none. The macros' views are typical only and have
no layout, so timing through them, power and IR drop are estimates, and
DRC and LVS read only their LEF pins.

Open, in short:

- The top's own logic synthesizes to 77,410 cells (buffers and ties aside,
  as `signoff` counts them) against a limit of 57,000 (`signoff/pending`).
  The solve vectors and Gram cache that the plan puts in flops, their read
  multiplexers and the multipliers make up most of it.
- The top has no sign-off run yet. A placement blockage over the panels'
  band now keeps the core's logic in the south strip (placement +60.7 ps),
  and the clock tree meets setup with -55.4 ps of hold left at FF. On the
  global routes (no overflow) the register tree's trunks read much slower
  than on placement parasitics, so the trees are levelled again there:
  hold repair then started from 1,538 endpoints and met hold in eight
  minutes, where it had not ended in 92. Its buffers left ten setup misses
  (worst -228.3 ps through the Gram cache's read multiplexer), which are
  for repair after detailed routing. Detailed routing ran three passes
  (31,680, 4,942 and 3,097 violations, 64 minutes on eight threads) and
  was stopped unfinished in the fourth, so the top has no GDS yet
  (node-route-1).
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic chapter, R21), so detection is at present two
  regularized Gauss-Seidel sweeps with a 16-QAM soft output.
- The own sign-off scripts (`make own-signoff`) are written and fail their
  bad inputs. On the panel's final views of panel-route-2 its targets passed
  (SLVT 0.2%, starting utilization 53.0%, channel-store read in 3 cycles,
  no withdrawn macro in its netlist or GDS) and the scan shift passes
  through all 6 chains; the four-state run passes on the RTL and on both
  synthesized netlists. Flat timing, the top's scan shift and the top's
  targets wait for the top's final views, so `make own-signoff` fails
  today.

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
| `make ci` | the test command, run by CI: model tests, `signoff run --only lock,design,bench,coverage` on both levels, the panel through global placement, own checks and their planted faults, `signoff --early` on both levels, and the mutants of the node beside them |
| `make place-panel`, `make final-panel` | the panel from synthesis to placement, and on to routing, fill, netlist, parasitics and GDS |
| `make abstract-panel` | the panel's LEF and its SS, TT and FF timing views, one corner a session, from the routed panel |
| `make synth-node`, `make place-node`, `make cts-node`, `make route-node`, `make final-node` | the top's stages |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the own checks (hours, outside CI) |
| `make own-signoff`, `make check-own-scripts` | the own checks on the final views, and each on its bad inputs |
| `make cases` | writes the test vectors again from the model |
| `python3 -m pytest -q model` | the model's self-tests |

`build/` holds every generated file; `make` rebuilds all of it from the
committed files.
