Memory change
=============

The SRAM release withdraws the single-port ``fakeram_256x128`` macro, which
held the panel's channel store. The store keeps its capacity of 2,048
complex entries of 16+16 bits and its read latency of three cycles, and is
rebanked onto four ``fakeram_256x64`` macros. The set-up script of the flow
leaves ``fakeram_256x128`` out of the macro list, so a netlist that still
uses it fails at build time. No other memory of the node changes.

Shapes
------

.. list-table::
   :header-rows: 1

   * - store of one panel
     - macro
     - size (um)
     - count
     - area (um2)
     - perimeter (um)
     - signal pins
   * - before the release
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,808.96
     - 402.88
     - 534
   * - after the release
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,808.96
     - 469.76
     - 556

One ``fakeram_256x64`` is 702.24 um2 with a perimeter of 117.44 um, against
1,404.48 um2 and 201.44 um for the withdrawn macro. The four banks have the
area of the two old macros and 16.6% more perimeter. Every pin of both
shapes is on M4 along one 84 um or 42 um edge, so the pin edge of the store
stays 168 um in total. Two banks stacked in a column take the footprint of
one old macro plus the halo between them.

Macro area per panel
--------------------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x64`` (channel store)
     - 16.72 x 42.0
     - 4
     - 2,808.96
   * - ``fakeregfile_128x64`` (Gram accumulator)
     - 8.36 x 33.6
     - 1
     - 280.90
   * - ``fakeregfile_64x64`` (sample buffer)
     - 8.36 x 28.0
     - 1
     - 234.08
   * - total
     -
     - 6
     - 3,323.94

The panel's macro area is the same as before the release. The node holds
28 macros (6 in each panel and 4 in the top) with 15,262 um2 of macro area.

Banking
-------

Entry ``e = group x 256 + antenna x 8 + layer`` is held as follows.

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``e``
     - meaning
   * - bank
     - ``e[2:1]``
     - layers 2b and 2b+1 go to bank b
   * - word
     - ``e[10:3]``
     - ``group x 32 + antenna``
   * - half
     - ``e[0]``
     - low half [31:0] for an even layer, high half [63:32] for an odd one

A channel beat carries entries 2k and 2k+1, which fill one word of bank
``k mod 4``, so the load writes one bank a cycle. The old store held four
layers of one antenna in a 128-bit word and read them from one macro. In
the data phase the new store reads banks {0,1} or {2,3} at one address and
selects 128 of the 256 bits, so the read path gains a 2:1 bank select and
the wire from two macros. In the Gram phase all four banks are read into
the 256-bit read register.

Read latency
------------

The read takes three cycles from the address register to the lane operand,
as before the release. The banks capture the address at the first edge,
the selected outputs pass the bank select into the read register at the
second, and the lane operand registers capture at the third. The budget of
the SRAM cycle is derived in :doc:`specification`, section Channel store.

The latency is measured by the assertion in ``panel_chan_store``, which
checks in every testbench run that a tagged read reaches the lane operand
exactly three cycles after its address register is loaded, and the read
path is checked by the timing run at SS on the routed panel. The macro has
a typical view only, so the timing margin of this path is an estimate.
