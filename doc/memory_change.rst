Memory change
=============

The SRAM release withdraws the single-port ``fakeram_256x128`` macro, which
held the panel's channel store. The store keeps its capacity of 2,048
complex entries of 16+16 bits and its read latency of three cycles, and is
rebanked onto four ``fakeram_256x64`` macros. No other memory of the node
changes, and the top uses no macro of the withdrawn shape.

Shapes
------

Sizes are those of the macros' LEF views in the ASAP7 platform of the
installed OpenROAD-flow-scripts. Every pin of both shapes is on M4 along
one long edge.

.. list-table::
   :header-rows: 1

   * - channel store of one panel
     - macro
     - size (um)
     - count
     - area (um2)
     - perimeter (um)
     - signal pins
     - pin edge (um)
   * - before the release
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,808.96
     - 402.88
     - 534
     - 168
   * - after the release
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,808.96
     - 469.76
     - 556
     - 168

The four banks have the area and the pin edge of the two old macros, 16.6%
more perimeter and 22 more signal pins (an 8-bit address, chip enable,
write enable and clock for each of the two extra banks). In the panel
floorplan banks 0 and 1 are stacked on the west edge, mirrored so that
their pins face east, and banks 2 and 3 on the east edge in R0. The upper
bank of each column stands 0.288 um above the lower one, because the upper
bank's lowest read pin would otherwise break the M4 spacing to the lower
bank's edge (the two markers of panel-route-1, gone from panel-route-2 on).

Macro area per panel
--------------------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - size (um)
     - count
     - area (um2)
     - perimeter (um)
   * - ``fakeram_256x64``
     - channel store
     - 16.72 x 42.0
     - 4
     - 2,808.96
     - 469.76
   * - ``fakeregfile_128x64``
     - Gram accumulator
     - 8.36 x 33.6
     - 1
     - 280.90
     - 83.92
   * - ``fakeregfile_64x64``
     - sample buffer
     - 8.36 x 28.0
     - 1
     - 234.08
     - 72.72
   * - total
     -
     -
     - 6
     - 3,323.94
     - 626.40

The panel's macro area is the same as before the release, and its macro
perimeter is 66.88 um longer. The node holds 28 macros (6 in each panel and
4 in the top) with 15,262 um2 of macro area.

Bank mapping
------------

Entry ``e = group x 256 + antenna x 8 + layer`` (group 0 to 7, antenna 0 to
31, layer 0 to 7) is held as follows.

.. list-table::
   :header-rows: 1

   * - field
     - before the release
     - after the release
   * - macro
     - ``e[2]``: layers 0 to 3 or 4 to 7
     - ``e[2:1]``: layers 2b and 2b+1 in bank b
   * - word
     - ``e[10:3]``, ``group x 32 + antenna``
     - ``e[10:3]``, ``group x 32 + antenna``
   * - bits of the word
     - ``e[1:0]`` selects one of four 32-bit quarters
     - ``e[0]`` selects the low half [31:0] (even layer) or the high half
       [63:32] (odd layer)

A channel beat carries entries 2k and 2k+1, which fill one word of bank
``k mod 4``, so the load writes one bank a cycle. The old store read four
layers of one antenna from one macro. In the data phase the new store reads
banks {0,1} or {2,3} at one address and selects 128 of the 256 bits, so the
read path gains a 2:1 bank select and the wire from two macros. In the Gram
phase all four banks are read into the 256-bit read register.

Read latency
------------

The read takes three cycles from the address register to the lane operand,
as before the release. The address register launches at edge 0 and the
banks capture it at edge 1. The selected outputs pass the bank select into
the read register at edge 2, and the lane operand registers capture at
edge 3. The budget of the SRAM cycle is derived in :doc:`specification`,
section Channel store.

.. list-table::
   :header-rows: 1

   * - measurement
     - result
     - run
   * - register stages traced in the final panel netlist by the read-latency
       part of ``make check-targets`` (``scripts/check_read_latency.tcl``),
       from the registers that drive the banks' ``addr_in`` to every lane
       operand register ``operand_a``
     - 3 cycles, limit 3
     - release-run-1's panel netlist, in its own checks (first measured on
       panel-route-4's netlist in node-route-2's own checks)
   * - assertion in ``epd_panel`` that a lane operand is loaded exactly
       three cycles after the address register of its read, in the
       testbench runs on the RTL
     - no failure
     - the sign-off runs of release-run-1 at both levels (bench passes)
   * - setup at SS with 5% OCV and the 10% macro derate, every panel path
       including the bank select
     - +124.9 ps, an estimate
     - release-run-1's panel sign-off, with 0.2% SLVT cells

The slack of the read path alone was not recorded. The macros have a
typical timing view only, so the timing through them is an estimate.

Withdrawn shape
---------------

``flow/setup_macros.py`` runs before every synthesis. It lists the
``fakeram`` and ``fakeregfile`` views of the platform that have both a LEF
and a Liberty file, drops ``fakeram_256x128``, and writes the macro list that
synthesis and every later stage read (``build/macros/macros.mk`` and
``macros.tcl``, with a hash of the kept views that the stages depend on).
It stops if the platform no longer holds the withdrawn shape, since the
flow then runs against another release than this one. Synthesis reads only
the kept Liberty files, so an instance of the withdrawn shape is an unknown
module and stops the build. ``make check-scripts`` in CI synthesizes a small
module that instantiates ``fakeram_256x128`` and passes only if that
synthesis stops.

``scripts/check_withdrawn.py`` then looks for the name in every netlist and
GDS. It runs on each synthesized netlist before the netlist is kept, on
each level's final netlist and GDS as the finish stages write them, on the
GDS and netlists of ``make views``, and in ``make check-targets`` on both
levels' synthesized and final netlists and final GDS. In release-run-1's own
checks it found no instance in any of them.
