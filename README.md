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

![routed panel](runs/panel-route-1/epd_panel_route.png)

The routed panel (panel-route-1): channel banks 0 and 1 on the west edge and
2 and 3 on the east edge, the sample buffer at the north edge, the Gram
accumulator at the south edge, M5 straps over the lanes.

## Status

The design is **not signed off**. The panel has been taken to GDS and its
views, and `signoff` has run on it whole. The top is placed and its clock
tree stage is written, but it is not routed. RTL freeze has not been
declared. Every miss stands in `signoff/pending` with its figure and cause.
Figures below name the run that gave them (records in `runs/`).

- panel-route-1: the panel RTL of `1635f3c` (unchanged since), the flow of
  `41d8ea1`, with a whole sign-off run.
- panel-route-2: the committed panel flow (bank gap, split gated leaves, a
  second slew and hold repair, crossing and allow entries), run in a clean
  clone to GDS and views; its whole sign-off run had not ended at this
  landing, so the checks below come from panel-route-1 unless marked.
- trial-3: `make place-node` on the RTL of `08656ec` and the top's flow of
  `8868ed9`, with the panel views of panel-route-1. trial-2 had placed the
  RTL of `f88ddff` at +0.1 ps with views from the placed panel.
- node-cts-2: `make cts-node` with the flow of `b929584` on trial-3.
- bench: the runs at `08656ec`. Coverage and mutants ran on a scratch copy
  of `08656ec` without the failing run `reset_slot_end`, because the
  command runs neither while a run fails.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +16.9 ps in the flow (extracted), signoff `func` +108 ps at SS; top -81.3 ps at placement, -110.6 ps after the clock tree | panel-route-1, trial-3, node-cts-2 |
| Hold at SS and FF | panel -1.7 ps at FF on 2 endpoints (signoff's timing; -23.0 ps in panel-route-1); top -154.8 ps at SS after the tree and hold repair | panel-route-2, node-cts-2 |
| SLVT at most 35% of cells, each level | panel 0.2%; top 24.9% at placement | panel-route-1, trial-3 |
| Starting utilization, panel 53% | 53.0% at the floorplan, 55.6% routed | panel-route-1 |
| Channels between partitions at most 12 um | 10.0 um between panels in the top floorplan | trial-3 |
| Static IR drop at most 2.5% per rail | panel 0.52% (its share is 1.0%); top not measured | panel-route-1 |
| Channel-store read at most 3 core cycles | 3 cycles, traced in the panel netlist by `make check-targets` | panel-route-1 |
| Withdrawn macro, zero instances | 0 in both synthesized netlists and in the panel's netlist and GDS | `make check-targets` |
| One subcarrier-symbol every 72 core cycles at 4 lanes | 68 cycles | bench run `workload` |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | bench run `full8` |

The panel's whole `signoff` run passed lock, design, size, equivalence, rtl,
placement, macros, grid, power, IR, DRC, LVS, corners, parasitics, sdc,
constrained and exceptions. It failed on:

- bench: `reset_slot_end` hangs (design review table, R23, open), so
  coverage and mutants do not run;
- gatesim: an EP core assertion fires from a random start before the
  retimed reset has asserted;
- routing: 2 M4 spacing markers where the stacked channel banks abut
  (0 in panel-route-2, with a gap between the banks);
- slack, clocks and electrical: one leaf of a gated tree lies across the
  Gram accumulator from its flops (hold -23.0 ps at FF, clock slew 133 ps at
  TT against 60), and four nets 1 to 16 ps over the 320 ps slew limit. In
  panel-route-2 the clock slew is 40.1 ps, the worst slew 274 ps, and hold
  misses by 1.7 ps on 2 endpoints, while the gated tree's port registers
  are still too late for the port skew limit;
- structure and crossings: one unread input and the crossing schemes were
  not listed in the configuration (both pass in panel-route-2);
- record: no row in `runs/signoff.csv` yet.

Open, in short:

- The top's own logic synthesizes to 76,938 cells (buffers and ties aside, as `signoff` counts them) against a limit of 57,000
  (`signoff/pending`). The solve vectors and Gram cache that the plan puts
  in flops, their read multiplexers and the multipliers make up most of it.
- The top is not routed. Its placement on the current RTL and the routed
  panel's views misses by 81 ps on a combiner-to-EP-core control path, and
  after its clock tree (446 ps of `core_clk` skew, the copied gates' flops
  latest) setup misses by 110.6 ps and hold by 154.8 ps.
- R23: after an fh reset that drops a slot's first sample beats in some
  panels, the node hangs when the sources carry on in order.
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic chapter, R21), so detection is at present two
  regularized Gauss-Seidel sweeps with a 16-QAM soft output.
- The own sign-off scripts (`make own-signoff`) are written and fail their
  bad inputs. On the panel's final views its targets pass (SLVT 0.2%,
  starting utilization 53.0%, channel-store read in 3 cycles, no withdrawn
  macro in its netlist or GDS) and the scan shift passes through all 6
  chains; the four-state run passes on the RTL and on both synthesized
  netlists. Flat timing, the top's scan shift and the top's targets wait
  for the top's final views, so `make own-signoff` fails today.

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
| `make ci` | the test command, run by CI: model tests, `signoff run --only lock,design,bench` on both levels, the panel through global placement, own checks and their planted faults, `signoff --early` on both levels, and the mutants of the node |
| `make place-panel`, `make final-panel` | the panel from synthesis to placement, and on to routing, fill, netlist, parasitics and GDS |
| `make abstract-panel` | the panel's LEF and its SS, TT and FF timing views, one corner a session, from the routed panel |
| `make synth-node`, `make place-node`, `make cts-node`, `make route-node`, `make final-node` | the top's stages |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the own checks (hours, outside CI) |
| `make own-signoff`, `make check-own-scripts` | the own checks on the final views, and each on its bad inputs |
| `make cases` | writes the test vectors again from the model |
| `python3 -m pytest -q model` | the model's self-tests |

`build/` holds every generated file; `make` rebuilds all of it from the
committed files.
