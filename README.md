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
`epd_node` is **not signed off**. Its newest layout, node-route-3, ends
`SIGNOFF OPEN` in its recorded whole run (clone of `5e0aaa3`): 23 checks
passed, LVS, DRC, routing, gate-level simulation, equivalence, crossings,
structure, power and levels among them; size, rtl, IR, slack, clocks and
electrical are open, each in `signoff/pending`.
RTL freeze was declared at `31d802b` (specification, RTL freeze). Every
bench run passes at both levels, with coverage of 99.8% of lines and 99.2%
of branches at the top (100% and 99.4% in the panel), and the mutant checks
pass at both levels. Every miss stands in `signoff/pending` with its figure
and cause. Figures below name the run that gave them (records in `runs/`).

- panel-route-4: the frozen RTL, the panel flow of `e2ed465`, rebuilt from
  the placement of panel-route-3 (same LEF) to GDS and views, with the
  whole sign-off run.
- node-route-2: the top of the frozen RTL's first synthesis, routed with
  the stock clock trunk; two whole sign-off runs (`016d197`, `8544043`).
- node-route-3: the top synthesized again with the arrays mapped to flops
  by word (`39e1a57`), placed, given the H-tree trunk of `ef2783c`, globally
  routed, mended and repaired with the stages of `d72a061` and `b8e3344`,
  routed in detail, repaired by the ECO on the extracted routes and
  finished to GDS with the stages of `5e0aaa3`, on the grid of node-route-2
  (before `daad360`); the whole `signoff` run with `--record` in a clone
  of `5e0aaa3`; the own checks with the scripts of `5e0aaa3` (keep-out part
  with `1410307`).
- node-route-4: node-route-3's synthesis and flow with the grid over the
  panels of `daad360`, in progress (placement, clock tree and global route
  done; no sign-off).
- bench, coverage and mutants: node-route-3's whole run.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +114.0 ps at SS (sign-off, extracted); top -8.5 ps on 3 endpoints in `func` (sign-off, extracted, TNS -20.3 ps); flat across the levels -8.5 ps, the same path | panel-route-4, node-route-3 |
| Hold at SS and FF | panel +2.6 ps at FF (sign-off); top met at SS, TT and FF (sign-off); flat -4.4 ps at FF in `func` and `shift` on one AXI4-Lite input | panel-route-4, node-route-3 |
| SLVT at most 35% of cells, each level | panel 0.2%; top 21.1% of 103,150 cells | panel-route-4, node-route-3 |
| Starting utilization, panel 53% | 53.0% at the floorplan | panel-route-1 |
| Channels between partitions at most 12 um | 9.984 to 10.032 um between panels in the routed top | node-route-3 |
| Static IR drop at most 2.5% per rail | panel 0.52% on VDD, 0.49% on VSS (its share is 1.0%); top 2.17% on VDD, 2.14% on VSS (its share is 1.5%), worst at the panels' supply pins | panel-route-4, node-route-3 |
| Channel-store read at most 3 core cycles | 3 cycles, traced in the panel netlist by `make check-targets` | panel-route-4 |
| Withdrawn macro, zero instances | 0 in both synthesized netlists and in both levels' final netlists and GDS | `make check-targets`, node-route-3 |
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

- size: the top's own logic synthesizes to 76,863 cells (buffers and ties
  aside, as `signoff` counts them) against a limit of 57,000. The solve
  vectors and Gram cache that the plan puts in flops, their read
  multiplexers and the multipliers make up most of it.
- slack: setup -8.5 ps at SS on 3 endpoints, from the cavity data row
  through the Gram cache's read multiplexer into `u_update`, which the ECO
  could not repair. Hold passes at every corner.
- clocks: the port skew now passes; 18 register clock pins in the
  combiner read 181.4 ps of slew at TT against 60.
- electrical: 9 pins over the 320 ps slew limit at SS (12 at FF), the
  panel 3 `core_clk` chain segment (338.8 ps) and clock-gate `SE` pins on
  one scan-enable net of 53 loads, which `repair_design` could not buffer.
  The ECO's split step of `8af480c` targets both. A trial of that ECO on
  node-route-3's route read setup +1.8 ps, hold +6.9/+4.3 ps and no slew
  miss in the flow's own report; it is neither finished nor signed off
  (`runs/node-route-3.rst`).
- IR: 2.17% on VDD against the top's 1.5%, drawn at the middle of the
  panels' thin M5 supply pins. node-route-3 still has node-route-2's grid;
  the grid of `daad360` (estimated 0.8% on VDD) is being built into
  node-route-4.
- rtl: 1,755 of 15,336 registers reported as different from the RTL,
  beside 129 registers of the RTL that synthesis removed or merged and
  same-named registers that do not pair (`signoff/pending`).
- Flat timing across the levels (`make flat-timing`, node-route-3) reads
  setup -8.5 ps at SS (the top's own path) and hold -4.4 ps at FF on the
  AXI4-Lite input `axil_araddr[4]` into `u_cfg`; shift setup and SS hold
  pass. The other own checks pass on node-route-3's final views: scan shift
  through all 51 chains of the top (with the panels' netlists) and all 6
  of the panel, the four-state run on RTL and netlists, and the targets
  (top SLVT 21.1% of 103,150 cells, panel 0.2%, channels 10.0 um between
  panels, keep-out clear, channel-store read in 3 cycles, no withdrawn
  macro in any netlist or GDS). `make own-signoff` fails on flat timing.
- The EP detector's cavity update is never taken at ordinary operating
  points (Arithmetic chapter, R21), so detection is at present two
  regularized Gauss-Seidel sweeps with a 16-QAM soft output.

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
| `make synth-node`, `make place-node`, `make cts-node`, `make route-node`, `make final-node` | the top's stages |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the own checks (hours, outside CI) |
| `make own-signoff`, `make check-own-scripts` | the own checks on the final views, and each on its bad inputs |
| `make cases` | writes the test vectors again from the model |
| `python3 -m pytest -q model` | the model's self-tests |

`build/` holds every generated file; `make` rebuilds all of it from the
committed files.
