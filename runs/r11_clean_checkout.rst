=========================================
Run r11: make signoff on a clean checkout
=========================================

1. Run
======

Run r11 starts from a fresh clone of commit 4196dbc with an empty build
folder and the pinned 8 threads. It is the first full run with tree T13b
(taps at their groups over repeated 80 um branches, section T13 of
runs/c01_clock_tree_trials.rst) and the first with the repair after
routing that keeps the router's patches (section 9 of
runs/r10_clean_checkout.rst).

The stages were run one target at a time (``make grt``, ``make route``,
``make gds``), so that global routing could be judged before the detailed
route. Before the repair stage began, the checkout was brought forward to
commit 2a3e4bc, which changes only the repair's scripts, the route fix
after it and their test; the stamps of synthesis to detailed routing were
unchanged by it. The first round of the repair and the final database
after it come from 2a3e4bc. The repair's second round (flow/tcl/eco_again.tcl,
commit 25acdcf) was then run by hand with the flow's commands and the same
settings, since ``make`` would have run the repair stage again from its
first round, and the final database and GDS were made again by hand with
the flow's final and GDS steps. The own checks and the sign-off run were
started by hand, side by side.

The stages took the following times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis (88,577 cells, as on r10)
     - 3 min 15 s
     - 0.6 GB
   * - Floorplan, grid, global placement, resizing, detailed placement
     - 8 min
     - 2.0 GB
   * - Clock tree with repair
     - 6 min 23 s
     - 2.1 GB
   * - Global routing with repair
     - 17 min 46 s
     - 3.6 GB
   * - Detailed routing, passes 0 to 6
     - 1 h 11 min 48 s
     - 38.0 GB
   * - Repair after routing, round 1: extraction, repair, incremental
       global route
     - 3 min 41 s
     - 4.2 GB
   * - Repair after routing, round 1: router on the 142 changed nets,
       passes 0 to 4, and the route fix
     - 34 min 20 s (router)
     - 36.4 GB

2. Tree and global routing
==========================

The tree step inserted 2,969 hold buffers (r10: 3,111). Before its
balancing the taps read 313.8 to 416.9 ps at SS on placement parasitics,
and 359.6 to 416.9 ps after it. The repair at global route added 297 slew
buffers in 162 nets, 31 setup buffers and 645 hold buffers (r10: 260,
102 and 18) and ended at setup +11.7 ps and hold +10.0 ps against its
10 ps margins (r10: -0.6 ps setup). Global routing had no overflow, with
M2 at 36.7% and M3 at 38.5% of their derated capacity (r10: 37.1% and
38.6%), and took 17 min 46 s against 45 min 12 s on r10.

3. Detailed routing
===================

Detailed routing converged to no violations at pass 6 in 1 h 11 min 48 s
at 38.0 GB, with 26,877, 2,823, 1,615, 12, 3, 3 and 0 violations after
passes 0 to 6 (r10: 26,952, 2,690, 1,517, 26, 7, 7, 0). The routed wire
is 988,144 um with 1,088,619 vias.

4. Repair after routing
=======================

Round 1 read setup -23.72 ps (TNS -63.12 ps) and hold -1.84 ps on the
extracted routed design (r10: -54.69 ps and +3.18 ps), with 84 slew and
7 capacitance misses. It inserted 74 slew buffers in 85 nets, resized 1
cell, split 1 load and resized 13 cells for setup (+10.6 ps against its
10 ps margin) and added 28 hold buffers: 117 cells new, resized or moved
and 142 nets to route again. Its router, which now routes only those
nets, ended with 2,048, 264, 242, 2 and no violations after passes 0 to
4, and kept the other nets' wires and 176,652 patch rectangles. The route
fix found no patch on a supply shape. Read on the flow's extraction after
the route, setup at SS was -10.66 ps (TNS -12.84 ps), hold -8.75 ps, and
2 pins were over the slew limit by up to 1.7 ps.

Round 2 read the same figures before its repair, inserted 2 slew buffers
in 22 nets, resized 2 cells for setup and added 2 hold buffers: 6 cells
and 11 nets to route again.
