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
the partial-sum store at the centre, and the combiner beside them. It
holds the RTL before `968efb8`.

## Status

Figures in this section come from the commits and runs named with them
(records in `runs/`). The newest commit that they describe is this
README's own.

**The panel at this commit's RTL is signed off at the release bars:
`signoff run --release` gave `SIGNOFF PASS epd_panel: 29 passed` on
release-run-3's layout, with the bench of `e399d09`. The top at this RTL
is laid out to GDS (release-run-3) but misses setup by 32.0 ps at SS and
is not signed off, so the node is not signed off.** `968efb8` and `67d78ad` change the RTL of both levels to
mend four faults of aborts and slot pairing (specification, RTL freeze;
design review R25 to R31): an abort of one slot destroyed the previous
slot still in flight, a sample stream five or more slots behind was
paired with a channel eight slots newer, an abort while one panel had not
taken a slot's first channel beat left the panels one slot apart, and the
drop counts stopped at 15 a panel and slot. The panel gains four ports
(`ctl_slot_floor`, `ctl_floor_valid`, `sts_slot_taken`,
`sts_slot_number`) and about 125 um2 of cells, and its floorplan now sets the
outline frozen at RTL freeze, so the starting utilization is 53.8%.

Verification of this RTL, all in `signoff run --only` on this machine:
every bench run passes at both levels (12 runs each, among them
`abort_keep`, `sample_lag`, `slot_agree`, `drop_count` and the new
`reset_min` windows, which fail on the RTL before `968efb8`), and the
coverage check passes at both levels. The mutant check passes at the panel and catches 25 of 30 at the top, under its bar of 85% (below), in the draws of `67d78ad`. With the bench of `df343e7`, whose `abort_keep` adds an fh reset after every panel has read a slot and lands its Gram-phase abort by the ends of the panels' channel loads, the panel's draw catches 29 of 30 and 19 of 20 in control logic (`signoff run --only mutants` in a clone of that commit's bench); both levels' bench runs pass there (17 and 16 items). The CI trial of `6ce3cee` (clean clone, empty `HOME`, three cores) passed 11 steps and failed none in 26 min 27 s.

release-run-3 (record release-run-3) lays this RTL out from an empty
build folder with `make signoff`. Its panel took 47 min from synthesis to
GDS on eight threads and routed with 0 violations (234,425 um); setup
+127.1 ps at SS, hold +0.9 ps at FF, 42.33 mW. A whole `signoff run
--record` on it wrote the panel's rows of `runs/signoff.csv`, and a whole
`signoff run --release` then gave `SIGNOFF PASS epd_panel: 29 passed`.

The top was synthesized (83,709 cells), placed, clock-tree built, routed
(0 violations, 782,432 um) and taken through three ECO passes, each now
ending at global routes for a whole reroute (`7b3ee74`): the ECO's own
route of its changed nets stopped at 96 and then 1,392 violations that
removing the nets' wires did not clear. Its finish (`final.gds`, 99,254
cells, 782,465 um of wire after the last reroute) reads
setup -32.0 ps (TNS -332.4 ps) at SS, +195.1 ps at FF, and hold +10.9 /
+2.0 ps at SS / FF. Each whole reroute moved the worst slack by up to 45
ps against the ECO's estimate, and the worst path runs through the
combiner's cone split by placement, with four long-wire stages of 97 to
126 ps. `make check-targets` and the four-state simulation passed on the
final databases. The top's `signoff run --record` was stopped at the
session's end; the checks that it had ended passed (lock, size, design,
bench 17 of 17, equivalence, structure, placement, crossings, coverage,
rtl, LVS, gatesim 24 of 24, grid) but for the open mutant item (25 of 30),
and it could not have passed as a whole (setup miss, open mutant item).
The scan-shift check passed (51 chains); the views, flat timing and
check-views have not run to their end on this layout.

The layouts that were signed off before, panel-route-4 (`SIGNOFF PASS
epd_panel`) and node-route-6 (`SIGNOFF PASS epd_node: 29 passed`), and
release-run-1 and release-run-2, hold the RTL before `968efb8`. The table
below keeps their figures, which describe that RTL and not this one,
except where a row names release-run-3.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +114.0 ps (sign-off, extracted); top +9.1 ps at SS in `func`, met in both modes at SS, TT and FF (sign-off, extracted); flat across the levels +8.9 ps at SS | panel-route-4, node-route-6 |
| Hold at SS and FF | panel +2.6 ps at FF (sign-off); top +13.0 ps at SS and +5.2 ps at FF (sign-off); flat +13.0 ps at SS and +2.6 ps at FF, both modes | panel-route-4, node-route-6 |
| SLVT at most 35% of cells, each level | panel 0.2% of 40,590 cells; top 22.2% of 98,021 cells | `make check-targets` on node-route-6 with panel-route-4's panel |
| Starting utilization, panel 53% | 53.0% at the floorplan for the frozen RTL; 53.8% with the RTL of `67d78ad` in the same frozen outline | panel-route-1; release-run-3 |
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

- The top at this commit's RTL misses setup by 32.0 ps at SS after its
  last reroute (release-run-3), on the combiner's cone that placement
  splits; the fix is in placement or in an ECO whose own route ends clean.
  The top is not signed off at this RTL, its views and own timing checks
  have not run, and release 1.0 has not been made.
- The top's mutant draw catches 25 of 30 (bar 85%). Four survivors are
  node-mutants-1's, which no port shows; the fifth leaves a running total
  without its reset, which the register's differences hide. The row
  stands in `signoff/pending`.
- In the panel's mutant draw (which passes its bars), survivors 17 (a
  Booth digit decode constant in lane 3) and 109 (the sample slice's
  accept stuck at 1) have not been worked through. Survivor 106 (the
  flush's phase condition) is caught since `df343e7`, by the fh reset
  after a slot's reads, not by the Gram-phase abort: no landing of that
  abort over about 90 consecutive cycles caught it. A flush fault of lane 0
  alone (not a drawn mutant, tried by hand on a scratch copy) is still not
  caught. The reset after the reads rests on a 500-cycle wait for the
  panels' last sample reads, a timing argument that no port shows.
- After a reset of `core_clk` longer than about 1.5 ms, while the
  estimator holds its stream, the panels can pair a slot with samples 8
  slots away (design review R29). The documents state the limit; no RTL
  change can remove it with 3-bit slot numbers.
- A write that clears `CTRL.enable` in the cycle between `node_seq`'s
  start and the panels' capture of `ctl_enable` starts a slot that no
  panel runs (R31). It predates the abort change and is not mended.
- Hand-off views: `make check-views` failed on node-route-6 (5 ps bar,
  308 of 690 ports in `func` at SS setup, worst 8.6 ps), caused by the
  model's lumped 17.6 fF `core_clk` pin. From `2b857ad` the port drives two
  buffers; check-views has not run on such a layout.
- The combiner cone split by placement (release-run-2: 13 AND gates 254 um
  west of the combiner) is not changed.
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic, Cavity update; R21); two moments that take it make
  more symbol errors, kept as expected failures in
  `model/test_cavity_update.py`.
- 44 unread flops counted in node-rtl-2 have not been counted again.
- `runs/signoff.csv` holds release-run-3's panel figures and node-route-6's
  top figures (the old RTL); a release run cannot rewrite it.
- `make signoff` from an empty build folder takes longer than one working
  session (about nine hours in release-run-1 on four panel threads; the
  panel takes under an hour on eight), so a release run lives on only if
  its build folder is kept.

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
