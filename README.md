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

The design is **not signed off**. RTL, reference model, testbench,
constraints, synthesis and the panel's placement are in place. The top is
synthesized and floorplanned; its placement runs in the committed flow but
has not been closed to timing, and neither level is routed. Figures below
name the run that gave them; runs are described in `runs/`. The panel's
placement figures come from the panel RTL and package of commit `1635f3c`
(the panel RTL has not changed since) and its flow as committed in
`50de32d`; the bench figures come from commit `71ac5e3`.

| target (Perlite-EPD: partition hand-off sheet, Targets) | measured | run |
|---|---|---|
| Setup at SS with 5% OCV, every mode | panel +1.0 ps WNS at placement (ideal clocks); top not placed | trial-1 |
| Hold at SS and FF | not measured (no clock tree yet) | |
| SLVT at most 35% of cells, each level | panel 0.0% (3 cells) at placement; top not placed | trial-1 |
| Starting utilization, panel 53% | 53.0% at the floorplan, 53.7% after placement | trial-1 |
| Channels between partitions at most 12 um | 9.996 um in the top floorplan | trial-1 |
| Static IR drop at most 2.5% per rail | not measured | |
| Channel-store read at most 3 core cycles | 3 cycles by construction, asserted in the RTL (control timing only) | bench |
| Withdrawn macro, zero instances | 0 in both synthesized netlists; no GDS yet | `make check-withdrawn` |
| One subcarrier-symbol every 72 core cycles at 4 lanes | 68 cycles | bench run `workload` |
| Full 8-group slot within 425,000 cycles | 369,965 cycles | bench run `full8` |

Open, in short:

- The top's own logic synthesizes to 86,166 cells against a limit of 57,000
  (`signoff/pending`), most of it in the EP core.
- The EP detector's cavity update is never taken at ordinary operating
  points (see the Arithmetic chapter), so detection is at present two
  regularized Gauss-Seidel sweeps with a 16-QAM soft output.
- No clock tree, routing, GDS, IR, DRC, LVS, coverage, gate simulation or
  equivalence run yet; the bench's runs take about 50 s together, over the
  40 s that the sign-off tool asks for.
- The panel's `scan_en` net is a buffer chain with almost no margin in the
  flow's own timing mode.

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
| `make ci` | the test command, run by CI: model tests, `signoff run --only lock,design,bench` on both levels, the panel through global placement, own checks and their planted faults, `signoff --early` on both levels, and the mutants of the node |
| `make place-panel` | the panel from synthesis to detailed placement |
| `make synth-node`, `make place-node` | the top's synthesis and placement |
| `make cases` | writes the test vectors again from the model |
| `python3 -m pytest -q model` | the model's self-tests |

`build/` holds every generated file; `make` rebuilds all of it from the
committed files.
