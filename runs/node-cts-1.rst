node-cts-1: top clock tree trials
=================================

The top's clock tree stage (``flow/node/cts.tcl``) was developed on a
scratch copy of the placed top of trial-2, in a session of its own with SS
and FF loaded. The first trials read the panel's views from its placed
database, and the later ones the views written from the routed panel of
panel-route-1. The figures below are from those scratch runs, before
routing and with placement parasitics. They decided the structure of the
stage and are not results of the committed flow.

Panels on the tree
------------------

With the panels' clock pins left on ``core_clk``, the tree builder read the
insertion delay of the panel's timing view and balanced the register tree
against it:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 1594 delay buffers

The chains were longer than 64 buffers, and the same count came back with
the view's latency cut from 390 to 250 ps, so the builder takes the view's
figure in a unit that does not match it. With the panels off the tree and
the insertion delay still on, 31 delay buffers were left. The panels'
``core_clk`` and ``fh_clk`` pins are now taken off the trees and each gets
a chain of BUFx12 cells, one every 90 um, from its clock port, with delay
buffers at the panel end until the panel's registers (pin latency plus the
view's ``max_clock_tree_path``) meet the top's mean register latency.

.. code-block:: text

   u_panel0: pin 264.0 ps plus 331.2 ps inside, top registers 566.0 ps, 0 delay buffers
   u_panel1: pin 229.5 ps plus 331.2 ps inside, top registers 566.0 ps, 3 delay buffers
   u_panel0/fh_clk: 212.7 ps, latest 212.7 ps, 0 delay buffers
   u_panel1/fh_clk: 208.7 ps, latest 212.7 ps, 3 delay buffers

The builder's own four-sink ``fh_clk`` tree had reached the panels between
223 and 642 ps. The chains bring them within 10 ps of each other.

cfg_clk
-------

The ``cfg_clk`` tree of 200 flops came out at 181 ps against 566 ps for
``core_clk``. A chain of BUFx4 cells ahead of its root, sized in rounds from
the measured step, brings its mean to within about 20 ps:

.. code-block:: text

   mean register latency before balancing: core_clk 566.0 ps, cfg_clk 184.9 ps
   mean register latency after 15 delay buffers: core_clk 566.0 ps, cfg_clk 546.4 ps

Clock gates
-----------

The 172 clock gates each drive 32 or 64 flops of one word, and those flops
lie along their data path, up to 235 um apart. The builder then grows a tree
of two levels behind each gate:

.. list-table::
   :header-rows: 1

   * - tree builder setting
     - gated flops against ungated
     - ``core_clk`` skew
     - hold endpoints failing before repair
   * - insertion delay off
     - 70 to 270 ps later
     - 295 ps
     - 12,086
   * - insertion delay on
     - about 300 ps earlier
     - 447 ps
     - 12,219
   * - gates moved up the tree
     - 182, then 187, then 261 ps later
     - not measured
     - not measured

Moving each late gate to its driver's input net made things worse, because
the upper nets then carried 172 more loads. The stage now copies each gate
once for every 20 um square that holds its flops, at most 12 flops a copy
(2,002 copies on this placement), and builds the tree for ``core_clk`` and
``cfg_clk`` alone, so that every copy drives its flops directly from a leaf.
The first trial of this left the original gate where synthesis had placed
it, 62 ps of wire from its flops, and the hold repair ended far from
closure:

.. code-block:: text

   final |       0 |   11706 |            0 |    +1.1% | -255.554 | -75074.664 | u_ep_core/g_lane[0].u_lane/g_slot[0].g_layer[4].value[5]$_DFF_P_/SI
   ss setup WNS -32.2 ps, TNS -74.9 ps, hold WNS -255.5 ps, TNS -74957.5 ps

The original gate is now placed among the flops that it keeps as well.

Open
----

Most of the 11,000 to 12,000 hold endpoints that fail before repair are
scan shift paths (QN to SI of the next flop on the chain), whose only delay
is the wire, against the clock skew between two leaves and the 5% early and
late derates on clock paths of about 580 ps. Each costs a hold buffer.
Routing was not reached in these trials.
