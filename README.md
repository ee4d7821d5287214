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

![placed panel](runs/trial-1/epd_panel_place.png)

The placed panel (trial-1): channel banks 0 and 1 on the west edge and 2
and 3 on the east edge, the sample buffer at the north edge, the partial-sum
queue at the south edge, M5 straps over the lanes.

## Status

The design is **not signed off**. RTL, testbench, constraints, synthesis and
the panel's placement are in place; the top is synthesized and floorplanned
but not yet placed to timing, and neither level is routed. Figures below come
from commit `HEAD` of this branch as recorded in `runs/README.rst`.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | source |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +138.6 ps WNS at placement, ideal clocks; top not placed | `runs/trial-1.rst` |
| Hold at SS and FF | not measured (no clock tree yet) | |
| SLVT at most 35% of cells, each level | panel 0.0% at placement; top not placed | `runs/trial-1.rst` |
| Starting utilization, panel 53% | 53.5% | `runs/trial-1.rst` |
| Channels between partitions at most 12 um | 10.0 um in the top floorplan | `runs/trial-1.rst` |
| Static IR drop at most 2.5% per rail | not measured | |
| Channel-store read at most 3 core cycles | 3 cycles by design, asserted in the RTL | `rtl/panel/epd_panel.sv` |
| Withdrawn macro, zero instances | 0 in both synthesized netlists | `scripts/check_withdrawn.py` |
| Throughput at 4 lanes, one subcarrier-symbol every 72 cycles | 68 cycles (`FIGURE symbol_cycles`) | testbench run `workload` |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | testbench run `full8` |

Open items are listed in `signoff/pending` and in the closing section of
`runs/README.rst`.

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
| `scripts/` | own checks (withdrawn macro, floorplan and scan targets) |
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
| `make ci` | the test command: model tests, own checks and their planted faults, the panel through global placement, `signoff --early` on both levels, and `signoff run --only lock,design,bench` on both levels |
| `make place-panel` | the panel from synthesis to detailed placement |
| `make synth-node`, `make place-node` | the top's synthesis and placement |
| `make cases` | writes the test vectors again from the model |
| `python3 -m pytest -q model` | the model's self-tests |

`build/` holds every generated file; `make` rebuilds all of it from the
committed files.
