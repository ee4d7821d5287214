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

![routed top](runs/node-route-5/epd_node_route.png)

The routed top (node-route-5, after the ECO and the reroute): four panels
in a row under the north edge, and the south strip with the EP core at its
west end, the Gram banks and the partial-sum store at the centre, and the
combiner beside them. The partial-sum links no longer run as one M7 bundle
over panel 2. This layout is not signed off.

## Status

Figures in this section come from the commits and runs named with them
(records in `runs/`). The newest commit that they describe is this
README's own.

The panel `epd_panel` is **signed off**: the whole `signoff` run on
panel-route-4's layout gives `SIGNOFF PASS` (28 checks) under the locked
limits of `7573078` (clone of `0860695`), as it did under the earlier
limits. The node `epd_node` is **not signed off**. Its best whole sign-off
run is node-eco-2's (node-route-3's route through the ECO of
`8af480c`, clone of `7573078`), which ends with 23 checks
passed, LVS, DRC, routing, gate-level simulation, equivalence, crossings,
structure, power, mutants and levels among them, and rtl, IR, slack and
clocks open. Flat timing fails on that database.

The closure layout node-route-5 (synthesis of `040511a`, placement of
`81133bc`, clock leaf split of `fca89fa`, panel min arcs of `6726893`,
ECO with the hold-buffer removal of `87d23c1`, reroute of `09dd1b2`) is
routed to GDS with no router violation, but misses setup by 32.1 ps, hold
by 1.4 ps at FF and the slew limit on 247 pins, so no whole sign-off run
was made of it. Its static IR on the grid of `daad360`, fed at the bumps,
reads 1.01% on VDD and 1.56% on VSS against 1.5%, and its rtl check fails
on one register group, `prm_num_groups`, from global placement on
(`runs/node-route-5.rst`). `4cafac7` moves the ECO's clock leaf split
ahead of its slew repair, which caused the slew misses; it has not been
run yet.

RTL freeze was declared at `31d802b` (specification, RTL freeze), and the
RTL is unchanged since. Every bench run passes at both levels, with
coverage of 99.8% of lines and 99.2% of branches at the top (100% and 99.4%
in the panel), and the mutant checks pass at both levels (node-eco-2 and
panel-route-4's runs).

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +114.1 ps (sign-off, extracted); top -0.41 ps on one scan port path in `func` (sign-off, extracted); flat across the levels -56.9 ps on panel 3's enable input | panel-route-4, node-eco-2 |
| Hold at SS and FF | panel +2.6 ps at FF (sign-off); top +4.3 ps (sign-off, SS, TT and FF); flat -38.7 ps at SS and -42.6 ps at FF on panel 3's boundary | panel-route-4, node-eco-2 |
| SLVT at most 35% of cells, each level | panel 0.2% of 40,590 cells; top 21.1% of 103,324 cells | panel-route-4, node-eco-2 |
| Starting utilization, panel 53% | 53.0% at the floorplan | panel-route-1 |
| Channels between partitions at most 12 um | 3.984 to 10.032 um (panel to panel and outer panels to the die edges) on node-route-2's routed top; passes again on node-eco-2, which keeps that floorplan | node-route-2, node-eco-2 |
| Static IR drop at most 2.5% per rail | panel 0.52% on VDD, 0.49% on VSS (its share 1.0%); top at the bumps 1.01% on VDD, 1.56% on VSS (its share 1.5%) on the grid of `daad360`, routed but before the ECO; 2.61% and 2.93% on node-route-2's grid | panel-route-4, node-route-5, node-eco-2 |
| Channel-store read at most 3 core cycles | 3 cycles, traced in the panel netlist by `make check-targets` | panel-route-4 |
| Withdrawn macro, zero instances | 0 in both synthesized netlists and in both levels' final netlists and GDS | `make check-targets`, node-eco-2 |
| One subcarrier-symbol every 72 core cycles at 4 lanes | 68 cycles | bench run `workload` |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | bench run `full8` |
| Outline frozen at RTL freeze | panel 150.768 x 107.730 um (16,242.2 um2, goal 16,234 to 16,251); top 641.088 x 183.060 um (117,358 um2, goal 117,300 to 117,420) | panel-route-4, node-route-3 |

Sizes against the hand-off sheet's estimates: a panel synthesizes to
38,714 cells (about 24,000 estimated), the top's own logic to 76,863 as
`signoff` counts it (19,000 estimated; 83,196 cells with buffers and ties
at the synthesis of `040511a`), and the node as placed and routed holds
265,684 cells in node-eco-2 (4 x 40,590 + 103,324; 115,000 estimated).
The specification (Sizes) gives the cause; both pass the locked `cells`.

Open, in short (the sign-off items stand in `signoff/pending` with their
figures and causes):

- slack: -0.41 ps at SS on `scan_in[45]` into panel 3 in node-eco-2;
  node-route-5 reads -32.1 ps at a clock gate's enable and -1.4 ps of hold
  at FF after its reroute.
- clocks: 18 register clock pins of one combiner leaf read 181.25 ps at TT
  against 60 in node-eco-2. The clock tree stage and the ECO split such
  leaves (`fca89fa`): 106 in node-route-5's tree, 91 more in its ECO, where
  768 pins had read over 55 ps at SS on the extracted routes. The result
  was not measured by `signoff`.
- IR: fed at the chip's bumps on a 40 um pitch (`0860695`). On the grid of
  `daad360` (node-route-5, detailed routes before the ECO) 1.01% on VDD and
  1.56% on VSS, both worst at the partial-sum store's macro; 2.61% and
  2.93% on node-route-2's grid.
- rtl: the synthesis of `040511a` keeps every register, and the check
  proves all 15,462 on its scan-swapped floorplan, but from global placement on
  (node-route-5's 4_1_global to 5_route) one register group,
  `prm_num_groups`, is reported to differ. Between the grid (which
  passes) and global placement the netlist gains only the placer's kept
  buffers and the scan stitch, and the flops' input cones and scan-enable
  sources are unchanged; the cause is not found.
- electrical (not in `signoff/pending`, since node-eco-2's run passes it):
  node-route-5 has 247 pins over the slew limit after its reroute, clock-gate SE pins up to 441.4 ps, because its ECO split the
  clock leaves after the slew repair (`4cafac7` reorders it).
- Flat timing fails on node-eco-2 (-56.9 ps setup, -38.7 / -42.6 ps hold
  at SS / FF, on panel 3's boundary). The panels' timing views carry only the latest
  clock-to-output path of each output, so the top's hold repair saw
  boundary paths up to about 130 ps too slow at FF; `6726893` annotates the
  earliest ones from the routed panel for the top's flow. The other own
  checks pass on node-eco-2: scan shift through all 51 chains of the top
  and 6 of the panel, four-state, and the targets (top SLVT 21.1% of
  103,324 cells).
- Hand-off views: `make views` builds every view from the final databases
  of both levels (run on node-route-3's and panel-route-4's). `make check-views` fails, because
  OpenSTA's `write_timing_model` sets the derates aside and keeps one
  clock-to-output arc an output: against flat timing the top's models are
  up to 86.6 ps optimistic at inputs and 235.3 ps at outputs' hold
  (Integration notes, Hand-off views).
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic chapter, Cavity update; R21). Two moments that take
  it, the exact four-point posterior and a variance bounded by the linear
  MMSE value, make more symbol errors than the sweeps (g8 channel,
  NOISE_VAR 1,536, DAMPING 64: 99 and 88 of 1,536 against 64), because the
  moment sees the first sweep's estimate. Detection is therefore two
  regularized Gauss-Seidel sweeps with a 16-QAM soft output, and
  `model/test_cavity_update.py` keeps the misses as expected failures.

Release 1.0 has not been made: its run (`make signoff` from a clean
checkout, then `signoff run --release` at both levels) waits for the top's
closure.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the own checks (hours, outside CI) |
| `make own-signoff`, `make check-own-scripts` | the own checks on the final views, and each on its bad inputs |
| `make views`, `make check-views` | the hand-off views of both levels in `build/views` (GDS, LEF, Liberty, netlists, SPEF, SDC) from the final databases, and the top's timing models in a wrapper against flat timing |
| `make cases` | writes the test vectors again from the model |
| `python3 -m pytest -q model` | the model's self-tests |

`build/` holds every generated file; `make` rebuilds all of it from the
committed files.
