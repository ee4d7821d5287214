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
panel-route-4's layout gives `SIGNOFF PASS` (28 checks) under the locked
limits, and its sources are unchanged since. The node `epd_node` is **not
signed off**.

Its newest whole sign-off run is node-eco-3's (`runs/node-eco-3.rst`):
node-route-5's route (synthesis of `040511a`) through the two-pass ECO of
`ae0ef26` and `2c57542`, in a clone of `2c57542` with the RTL and grid of
`ae0ef26` checked out, since the layout was built from those. Setup and
hold pass in every mode and corner, and so do the clock checks (register
clock slew and port skew), DRC, LVS, gate-level simulation, equivalence,
crossings, mutants, power and the grid; their pending rows are removed.
rtl and IR stay open on their pending rows, and electrical fails on 35
clock-gate SE pins. Routing, macros, levels and goals pass too. The run's
last line, before the slack and clocks rows were removed, is `SIGNOFF FAIL
epd_node (not signed off): 24 passed; failed: slack, clocks, electrical;
open: rtl, ir`. Its figures are in `runs/signoff.csv`: setup slack 19.8
ps, hold slack 3.5 ps, 776,616 um of wire, 224.1 mW.

node-route-6 builds the top from synthesis with the repository's RTL
(`1baad56`, which removes the unread group-count bits that fail the rtl
check, `runs/node-rtl-2.rst`), the 6 um M8 and M9 mesh of `2eaefb7` and the
three-pass ECO of `d7b82f2` (`runs/node-route-6.rst`). Its first detailed
route, taken through finish and GDS, passes the grid, LVS, DRC and static
IR items of `signoff` (`--only`, no sign-off run): 0.75% on VDD and 0.97%
on VSS against the top's 1.5%, so the IR row is removed. The rtl item
proves all 15,474 registers equal on the same database, so that row goes
too. After the reroute and
three ECO passes its own extraction reads setup +9.1 ps and hold +13.0 /
+5.2 ps at SS / FF, with no slew, load or fanout limit violated (the
second pass had left 15 SE pins up to 333.0 ps), and its finish reads the
same. Its own checks and whole sign-off run have not been made.

RTL freeze was declared at `31d802b` (specification, RTL freeze). One RTL
change has been made since, `1baad56`, with its reason in that section.
Every bench run passes at both levels, with coverage of 99.8% of lines
and 99.2% of branches at the top (100% and 99.4% in the panel). The mutant
checks pass at both levels; the top's six survivors are worked through in
`runs/node-mutants-1.rst`, and none has a test that the specification
supports.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +114.1 ps (sign-off, extracted); top met in every mode at SS, TT and FF (sign-off, extracted; the ECO's own extraction reads +19.8 ps at SS); flat across the levels -0.9 ps at `scan_out[0]` in `func` | panel-route-4, node-eco-3 |
| Hold at SS and FF | panel +2.6 ps at FF (sign-off); top met at SS, TT and FF (sign-off; +17.4 ps at SS and +3.5 ps at FF on the ECO's extraction); flat +2.6 ps at FF and +15.3 ps at SS or more, both modes | panel-route-4, node-eco-3 |
| SLVT at most 35% of cells, each level | panel 0.2% of 40,590 cells; top 21.2% of 100,450 cells | panel-route-4, node-eco-3 |
| Starting utilization, panel 53% | 53.0% at the floorplan | panel-route-1 |
| Channels between partitions at most 12 um | 3.984 to 10.032 um (panel to panel and outer panels to the die edges); the floorplan is unchanged since, and `make check-targets` passes on node-eco-3 | node-route-2, node-eco-3 |
| Static IR drop at most 2.5% per rail | panel 0.52% on VDD, 0.49% on VSS (its share 1.0%); top at the bumps 0.75% on VDD and 0.97% on VSS (its share 1.5%) on the 6 um mesh of `2eaefb7`, `signoff`'s ir item on node-route-6's first detailed route; node-eco-3's grid (`daad360`) read 1.01% and 1.56% | panel-route-4, node-route-6 (`d7b82f2`), node-eco-3 |
| Channel-store read at most 3 core cycles | 3 cycles, traced in the panel netlist by `make check-targets` | panel-route-4, node-eco-3 |
| Withdrawn macro, zero instances | 0 in both synthesized netlists and in both levels' final netlists and GDS | `make check-targets`, node-eco-3 |
| One subcarrier-symbol every 72 core cycles at 4 lanes | 68 cycles | bench run `workload` |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | bench run `full8` |
| Outline frozen at RTL freeze | panel 150.768 x 107.730 um (16,242.2 um2, goal 16,234 to 16,251); top 641.088 x 183.060 um (117,358 um2, goal 117,300 to 117,420) | panel-route-4, node-route-3 |

Sizes against the hand-off sheet's estimates: a panel synthesizes to
38,714 cells (about 24,000 estimated), the top's own logic to 76,863 as
`signoff` counts it (19,000 estimated; 83,196 cells with buffers and ties
at the synthesis of `040511a`, 82,681 at that of `1baad56`), and the node
as placed and routed holds 262,810 cells in node-eco-3 (4 x 40,590 +
100,450; 115,000 estimated). The specification (Sizes) gives the cause;
both pass the locked `cells`.

Open, in short (the sign-off items stand in `signoff/pending` with their
figures and causes):

- rtl: node-eco-3 reported one register group, `prm_num_groups`, to
  differ (`runs/node-rtl-2.rst`). On node-route-6's first detailed route,
  with the RTL of `1baad56`, the rtl check proves all 15,474 registers
  equal (`--only rtl`), so its row is removed.
- electrical: 35 clock-gate SE pins up to 381.4 ps against 320 on
  node-eco-3, on a net that the ECO's second pass buffered while it had
  no wire. `d7b82f2` groups the loads of such nets and adds a third pass;
  node-route-6 is the first layout with it.
- Flat timing on node-eco-3: setup -0.9 ps at `scan_out[0]` in `func`
  at SS, against the half-period budget that the flat script gives the
  scan ports; hold passes at SS and FF in both modes (node-eco-2 had -56.9
  ps setup and -42.6 ps hold). The other own checks pass on node-eco-3:
  scan shift through all 51 chains of the top, four-state, and the
  targets, and `make check-own-scripts` sees every own check fail each of
  its bad inputs.
- Hand-off views: `make views` builds every view of both levels from
  node-eco-3's and panel-route-4's final databases. `make check-views` on
  them had not ended when this was written; node-route-3's views failed it,
  because OpenSTA's `write_timing_model` sets the derates aside and keeps
  one clock-to-output arc an output (Integration notes, Hand-off views).
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic chapter, Cavity update; R21). Two moments that take
  it, the exact four-point posterior and a variance bounded by the linear
  MMSE value, make more symbol errors than the sweeps (g8 channel,
  NOISE_VAR 1,536, DAMPING 64: 99 and 88 of 1,536 against 64), because the
  moment sees the first sweep's estimate. Detection is therefore two
  regularized Gauss-Seidel sweeps with a 16-QAM soft output, and
  `model/test_cavity_update.py` keeps the misses as expected failures.
- 44 flops that no functional logic reads remain in the top's netlist (low
  product bits in the EP update and the link slices' copy of `psum_last`);
  they pass every check and are listed in `runs/node-rtl-2.rst`.

Release 1.0 has not been made. Its run, `make signoff` from a clean
checkout of `d7b82f2` with an empty build folder, was started on four
cores and had reached the top's global route when this was written. Its
checkout was then brought to `f4b95e2`, whose only flow change is in the
ECO, before the run reached it; every stage already built has the same
inputs at both commits. It goes on in later sessions from the kept build
folder, and the release bars (`signoff run --release` at both levels)
follow it.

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
