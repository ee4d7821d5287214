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

![routed top](runs/node-route-6/epd_node_route.png)

The routed top (node-route-6): four panels in a row under the north edge,
and the south strip with the EP core at its west end, the Gram banks and
the partial-sum store at the centre, and the combiner beside them. This
layout is not signed off.

## Status

Figures in this section come from the commits and runs named with them
(records in `runs/`). The newest commit that they describe is this
README's own.

The panel `epd_panel` is **signed off**: the whole `signoff` run on
panel-route-4's layout gives `SIGNOFF PASS` under the locked limits, and
its sources are unchanged since. The run was made again on the same GDS
with the current RTL, beside the top's run below, and passed 29 checks.
The node `epd_node` passes on node-route-6's layout: its whole `signoff`
run gives `SIGNOFF PASS epd_node: 29 passed`. This is not yet the release,
which needs one `make signoff` from a clean checkout (below), and one own
check, `check-views`, still fails.

node-route-6 builds the top from synthesis with the RTL of `1baad56`, the
6 um M8 and M9 mesh of `2eaefb7` and the three-pass ECO of `d7b82f2`, with
panel-route-4's panel. Its whole sign-off run (clone of `99e412d`, eight
cores, 2 h 12 min) passes every check. Setup is met in both modes at SS, TT and FF, at worst +9.1 ps
at SS in `func`, and hold at worst +5.2 ps at FF. No slew, load or fanout limit is broken (worst slew
310.6 ps against 320), the register clock slew and port skew pass, and
static IR reads 0.75% on VDD and 0.97% on VSS against the top's 1.5%.
DRC (247 windows), LVS, equivalence, the rtl check (15,474 registers),
crossings, gate-level simulation, coverage, mutants and the grid pass.
Its figures are in `runs/signoff.csv` (765,356 um of wire, 224.3 mW at
TT on the workload with each panel at its own run's 42.1 mW). The own checks pass on the same
layout: flat timing (setup +8.9 ps at SS, hold +2.6 ps at FF, both
modes), scan shift through all 51 chains of the top and 6 of the panel,
four-state, and the targets. The first whole run on this layout had
passed 28 checks and failed `levels` only, because no run of the panel
stood in that build folder.

node-route-6 is not the release. A release run (below) builds the same
sources from an empty build folder, with the ECO's grouping of
`f4b95e2`, so its layout is its own and is judged by its own run.

RTL freeze was declared at `31d802b` (specification, RTL freeze). One RTL
change has been made since, `1baad56`, with its reason in that section.
Every bench run passes at both levels, with coverage of 99.8% of lines
(1,528 of 1,531) and 99.2% of branches (623 of 628) at the top, and 100%
and 99.4% in the panel, in the whole runs of node-route-6 and of the
panel beside it. The mutant checks pass at both levels in the same runs.
The top's six survivors are worked through in node-mutants-1, and none has
a test that the specification supports.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +114.0 ps (sign-off, extracted); top +9.1 ps at SS in `func`, met in both modes at SS, TT and FF (sign-off, extracted); flat across the levels +8.9 ps at SS | panel-route-4, node-route-6 |
| Hold at SS and FF | panel +2.6 ps at FF (sign-off); top +13.0 ps at SS and +5.2 ps at FF (sign-off); flat +13.0 ps at SS and +2.6 ps at FF, both modes | panel-route-4, node-route-6 |
| SLVT at most 35% of cells, each level | panel 0.2% of 40,590 cells; top 22.2% of 98,021 cells | `make check-targets` on node-route-6 with panel-route-4's panel |
| Starting utilization, panel 53% | 53.0% at the floorplan | panel-route-1 |
| Channels between partitions at most 12 um | 3.984 to 10.032 um (panel to panel and outer panels to the die edges) | `make check-targets` on node-route-6 |
| Static IR drop at most 2.5% per rail | panel 0.52% on VDD, 0.49% on VSS (its share 1.0%); top at the bumps 0.75% on VDD and 0.97% on VSS (its share 1.5%), on the 6 um mesh of `2eaefb7` | panel-route-4, node-route-6 (sign-off) |
| Channel-store read at most 3 core cycles | 3 cycles, traced in the panel netlist by `make check-targets` | panel-route-4's netlist, node-route-6's own checks |
| Withdrawn macro, zero instances | 0 in both synthesized netlists and in both levels' final netlists and GDS | `make check-targets` on node-route-6 |
| One subcarrier-symbol every 72 core cycles at 4 lanes | 68 cycles | bench run `workload` in node-route-6's sign-off run |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | bench run `full8` in node-route-6's sign-off run |
| Outline frozen at RTL freeze | panel 150.768 x 107.730 um (16,242.2 um2, goal 16,234 to 16,251); top 641.088 x 183.060 um (117,358 um2, goal 117,300 to 117,420) | panel-route-4, node-route-3 and node-route-6 |

Sizes against the hand-off sheet's estimates, as measured: a panel
synthesizes to 38,714 cells (about 24,000 estimated, panel-route-3), the
top's own logic to 76,935 as `signoff` counts it (19,000 estimated, 82,681
cells with buffers and ties at the synthesis of `1baad56`, node-route-6),
and the node as placed and routed holds 260,381 cells in node-route-6
(4 x 40,590 + 98,021, 115,000 estimated). The specification (Size) gives
the cause, and both levels pass the locked `cells`.

Open, in short (the sign-off items stand in `signoff/pending` with their
figures and causes):

- Hand-off views: the top's timing models are now written from both
  levels linked flat, with the derates folded into their arcs and each
  output's earliest arrival in a file beside them (`03b526c`). On
  node-route-6 they agree with flat timing within 8.6 ps at every port,
  against 235.3 ps for node-route-3's views, but `make check-views` keeps
  its 5 ps bar and fails, at 308 of 690 ports in `func` at SS setup. The
  cause is the model's `core_clk` pin, a lumped 17.6 fF load that the
  chip's driver reads about 7.5 ps slower than the routed port net
  (Integration, Integrator's check). From `2b857ad` the port drives only
  two buffers at its pin (release-run-2); check-views has not been run on
  such a layout. The TT model and `make views` as a whole with these
  scripts have not been run on a routed layout.
- The repair on the global routes of release-run-2 ended at setup -53.6
  ps on a combiner path whose 13 AND gates sit beside `u_seq`, 254 um
  west of the rest of the combiner, next to their other input
  (`prm_last_group`). On the detailed route's extraction it read -47.8
  ps, and the first ECO pass repaired it to +17.6 ps by resizing. The placement that splits the cone is not
  changed yet.
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic, Cavity update (first iteration only), and R21 of the
  design review). Two moments that take it, the exact four-point
  posterior and a variance bounded by the linear MMSE value, make more
  symbol errors than the sweeps (g8 channel, NOISE_VAR 1,536, DAMPING 64,
  99 and 88 of 1,536 against 64), because the moment sees the first
  sweep's estimate. Detection is therefore two regularized Gauss-Seidel
  sweeps with a 16-QAM soft output, and `model/test_cavity_update.py`
  keeps the misses as expected failures.
- 44 flops that no functional logic reads remain in the top's netlist (low
  product bits in the EP update and the link slices' copy of `psum_last`),
  counted on node-route-5's database in node-rtl-2 and not counted again
  since. They pass every check.
- `make check-own-scripts` was last run on node-eco-3's views, and not on
  node-route-6's.
- `runs/signoff.csv` holds node-route-6's and panel-route-4's figures. A
  release run cannot rewrite it (`signoff` refuses `--record` with
  `--release`), and no recording run has been made on a release layout.
- `make signoff` from an empty build folder takes about nine hours on
  this machine's cores (release-run-1: the panel about 2 h on four
  threads, the top's detailed route and reroute about 1 h 10 min each on
  eight, the top's sign-off about 2 h), longer than one working session,
  so a release run lives on only if its build folder is kept.

Release 1.0 has not been made. Its first run, release-run-1 (`make
signoff` from an empty build folder, begun at `d7b82f2`, last invoked at
`f74a162`), signed off its panel under `--release` (`SIGNOFF PASS
epd_panel: 29 passed`, setup +124.9 ps, hold +3.6 ps at FF) after a route
mend stage cleared the one M4 spacing marker that its detailed route left,
and built the top through three ECO passes to GDS (0 router violations,
setup +15.9 ps and hold +18.3 / +6.5 ps at SS / FF on the finish's own
extraction). Its targets, four-state and scan-shift checks passed, and
flat timing read setup +6.8 ps in `func` at SS. The machine was replaced
while the top's sign-off (seven checks passed by then), the views and
the FF flat timing were running, and the build folder was lost with it
(record release-run-1).

release-run-2 (record release-run-2) starts again from an empty build
folder, begun at `f74a162` and brought to `2b857ad` before the top's
stages, whose clock tree drives the panels' `core_clk` chains from a
buffer of their own at the port (the cause of the check-views miss
above): the port net now carries two BUFx12 inputs, 1.7 to 2.3 fF. Its
panel is release-run-1's layout bit for bit and passes `signoff run
--release` with the locked limits read (`SIGNOFF PASS epd_panel: 29
passed`, the same figures). Its top went through placement, the clock
tree (setup +1.7 ps at SS), the global route (0 overflow after 9 extra
iterations) and the repair on it, which ended at setup -53.6 ps on a
combiner path that runs 254 um west and back. The detailed route (0
violations, 759,748 um) read setup -47.8 ps and hold -6.2 ps at FF once
extracted; the first ECO pass repaired setup to +17.6 ps with 30 resized
cells and hold with 260 buffers. The reroute along its global routes
ended clean (762,063 um) and reads setup -14.1 ps and hold +19.3 / +2.1
ps at SS / FF on its extraction, the combiner path no longer among the
misses (release-run-1 at the same point: -24.8 ps). The second ECO pass
was stopped with the run at the session's end; the third, the finish,
the top's sign-off, the views and the own checks have not run, so release 1.0 is not made and the top's layout at this
commit is not signed off. The run goes on in a later session from its
build folder if that is kept, and from an empty one otherwise.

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
