node-route-4: node-route-3 on the reworked grid over the panels
================================================================

node-route-4 takes node-route-3's synthesis and stages to the grid of
``daad360``, which adds an M6 pair across the middle of the panels' supply
pins and an M7 pair over every pin column, to take the top's IR drop
(2.17% on VDD in node-route-3's sign-off) under its share of 1.5%. It runs
in a clone of ``5e0aaa3`` from the grid stage on, on four threads, with
the synthesis, floorplan and scan swap of node-route-3.

Placement and clock tree
------------------------

Both stages repeat node-route-3 to the picosecond, since the grid change
lies over the panels, where no cell is placed::

   worst slack max 45.2
   worst slack min 8.0
   ss setup WNS -31.5 ps, TNS -761.5 ps, hold WNS -9.6 ps, TNS -19.6 ps
   ff setup WNS 231.4 ps, TNS 0.0 ps, hold WNS -39.7 ps, TNS -301.9 ps

Global route
------------

The new straps take 5.9% of M7's capacity (1,816,629 against 1,930,152
in node-route-3), and the router needed all 50 extra iterations again
(1 h 43 min on four threads) to reach 0 overflow, with 0.5% more wire::

   M7             1816629         67294            3.70%             0 /  0 /  0
   Total          7955169       1851189           23.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1291682 um

Before repair the global routes read setup -576.6 ps at SS on 1,316
endpoints, against -355.5 ps on 1,706 in node-route-3, and hold -82.8 ps
at FF (-82.0)::

   ss setup WNS -576.6 ps, TNS -154863.0 ps, hold WNS -60.3 ps, TNS -712.2 ps
   ff setup WNS 14.4 ps, TNS 0.0 ps, hold WNS -82.8 ps, TNS -4505.7 ps

The worst endpoint is in the combiner's first stage
(``u_combiner/s1_data[1]``), at the end of the panels' links, which cross
panel 2 on M7 in node-route-3's layout; the longer detours there are the
likely cause, which has not been checked path by path.

What failed or went unchecked
-----------------------------

- The stage's repair was running when this record was written; mend,
  repair on the global routes, detailed route, ECO, finish and sign-off
  are to come.
- The grid's drop is still the hand estimate of ``daad360``.
