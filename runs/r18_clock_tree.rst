==========================================
Run r18: the current RTL with the new tree
==========================================

1. Run
======

Run r18 lays out the RTL of commit 00bc5b7, the same RTL as run r17,
with the clock tree of commit 77d5d06 (tree T18 of
``runs/c01_clock_tree_trials.rst``). Run r17's closed design read ``clk``
at 465.7/162.3 ps at SS, 374.9/134.7 at TT and 328.0/120.1 at FF, behind
the figures listed for the clock-tree miss (428.3/113.2, 350.1/97.8 and
310.2/91.9 ps on release 1.0's database after its IR ECO), so r17 is not
taken further and r18 is the layout to be signed off for the current RTL.

The tree's changes against r17, each from the cause found on r17's tree
(``runs/c01_clock_tree_trials.rst``, trials on run r17's placement):

- every region tap is fed over a repeater at the root and further
  repeaters at most 60 um apart (``TAP_BRANCH_SPACING``, 80 before); a tap
  within 80 um of the root no longer hangs on the root's own net;
- a tap's delay buffers never take its latest sink past the latest tap
  before balancing (on r17 one tap was delayed 7.7 ps past every other),
  and taps are delayed until within 30 ps of it (``TAP_SKEW_PS``, 60
  before);
- after the taps, each leaf (a buffer or clock gate that drives only
  register and SRAM clock pins) is delayed in the same way;
- the clock tree settings are in ``flow/clock_tree.mk``, which only the
  clock tree stage and later stages hash.

The run is ``make gds NUM_CORES=8`` in the project's checkout, with r17's
folder kept as build/flow_r17. Its first tree (T15, repeaters at most 80
um apart) was stopped in the detailed router's first pass, once its
global route read 499.5/129.2 ps, worse than T14's 477.0/123.9 without
leaf delays. The clock tree settings then moved to their own file, which
changed ``flow/config.mk`` and so ran synthesis and placement again; they
gave r17's placement cell for cell (HPWL after detailed placement
802,380.0 um in r17 and in both passes of r18). The run's stages from
the clock tree on started at 02:40 UTC on 28 December 2026.

2. Clock tree and global route
==============================

The tree stage's balancing, from its log (placement parasitics, rising
edge):

.. list-table::
   :header-rows: 1

   * - Tap
     - Before balancing (ps)
     - After (ps)
     - Delay buffers
   * - ``clk_tap_south_1``
     - 378.7 to 419.6
     - 393.2 to 434.2
     - 1
   * - ``clk_tap_south_2``
     - 373.6 to 395.5
     - 401.7 to 423.6
     - 2
   * - ``clk_tap_south_3``
     - 369.9 to 413.6
     - 385.3 to 429.1
     - 1
   * - ``clk_tap_south_4``
     - 387.8 to 420.0
     - 402.7 to 434.9
     - 1
   * - ``clk_tap_rit_1``
     - 381.5 to 395.1
     - 409.0 to 422.6
     - 2
   * - ``clk_tap_rit_2``
     - 403.0 to 421.8
     - 417.2 to 436.0
     - 1
   * - ``clk_tap_tracker_1``
     - 325.7 to 345.5
     - 413.9 to 433.8
     - 6
   * - ``clk_tap_tracker_2``
     - 378.6 to 407.9
     - 394.0 to 423.4
     - 1
   * - ``clk_tap_east_1``
     - 338.5 to 398.7
     - 367.9 to 428.0
     - 2
   * - ``clk_tap_east_2``
     - 410.0 to 437.5
     - 410.0 to 437.5
     - 0
   * - ``clk_tap_macro_5_0``
     - 372.6
     - 417.1
     - 3
   * - ``clk_tap_macro_7_0``
     - 346.3
     - 419.3
     - 5

The leaf balancing then delayed 219, 64 and 1 leaves in three rounds (284
buffers on 683 leaves, none undone), and the sinks lay from 406.6 to
436.2 ps. The tree stage ended at 03:03:26 (23 min 13 s, 2.2 GB), with the
repair after the tree inserting 3,249 hold buffers (r17: 3,157). This
record first gave 3,167 here, a figure that the first pass's log, lost
with its build folder, can no longer confirm; the repeat of section 3,
equal to the first pass in every other figure, reads 3,249.

Global routing with repair ended at 03:36:01 (32 min 33 s, 3.8 GB), with
no overflow (M2 37.8%, M3 38.9% used), 443 buffers on 226 nets for slew
and load, 19 setup buffers and 297 hold buffers (r17: 735), and setup and
hold met at their 10 ps margins (+12.18 and +10.00 ps). ``make
clock-tree``'s script at SS on the global route reads ``clk`` at 491.8 ps
of insertion and 101.8 ps of skew (r17: 524.9/170.4, r16: 503.7/150.5);
the latest sinks are clock-gated registers under ``clk_tap_rit_2``, and
the earliest on the falling edge are hazard-window registers. ``clk_reg`` reads 205.3/32.6 ps.
These equal trial T18's (491.6/101.7). Detailed routing started at
03:36.

The same script at TT and FF on the global route, against run r16's
global route and closed design:

.. list-table::
   :header-rows: 1

   * - Corner
     - r18, global route (ps)
     - r16, global route (ps)
     - r16, closed design (ps)
     - Listed figure (ps)
   * - SS
     - 491.8 / 101.8
     - 503.7 / 150.5
     - 429.6 / 131.5
     - 428.3 / 113.2
   * - TT
     - 395.4 / 87.0
     - 414.7 / 133.9
     - 349.0 / 114.4
     - 350.1 / 97.8
   * - FF
     - 347.2 / 81.4
     - 368.1 / 125.7
     - 308.2 / 105.9
     - 310.2 / 91.9

On r16 the closed design read 84% to 85% of the global route's insertion
delay and 84% to 87% of its skew; on r17, 89% and 95% at SS. At r16's
ratios r18's closed design would read about 420/89 ps at SS, 333/74 at TT
and 291/68 at FF, and at r17's about 436/97 at SS. These are estimates
only: the routed figures are to be read on the closed design and after
the IR ECO.

3. Repeat from an empty build folder
====================================

The first pass's detailed router (8 threads, from 03:36 UTC on 28
December) left 27,972 violations after its pass 0 and was in its pass 1
(7,488 at 80%) when the session ended, which stopped it. Its build
folder did not survive the change of machine, so the run was repeated
from an empty build folder: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` on commit 0b7d949, started at 15:02 UTC on 28
December on a new machine, with nothing else running beside it. Commit
0b7d949 only shares the clock-tree walk of ``flow/tcl/post_cts.tcl``
between its tap and leaf balancing; the old and new walks give the same
leaves and sinks on the floorplan database.

The repeat gives the first pass's figures at every stage that both
reached: 89,623 cells and 37,342 um2 at synthesis, an HPWL of 802,380.0
um after detailed placement, every tap window and delay count of the
table in section 2, the same leaf balancing (219, 64 and 1 leaves, 284
buffers, sinks 406.6 to 436.2 ps), and at global route 443 buffers on
226 nets, 19 setup buffers, 297 hold buffers, no overflow and M2 at
37.80%, M3 at 38.85%.

.. list-table::
   :header-rows: 1

   * - Stage (ends at, UTC)
     - Time
     - Peak memory
   * - Synthesis (15:07:37)
     - 4 min 56 s
     - 0.6 GB
   * - Floorplan, grid, global placement, resizing, detailed placement
       (15:24:05)
     - 16 min 28 s
     - 2.0 GB
   * - Clock tree with balancing and repair (15:42:12)
     - 18 min 6 s
     - 2.2 GB
   * - Global routing with repair (16:08:57)
     - 26 min 44 s
     - 3.8 GB
   * - Detailed routing and fill (18:56:38): 27,972, 3,146, 1,862, 32,
       10, 10 and 0 violations after passes 0 to 6 (the first pass:
       27,972 after pass 0; r17: 28,921, 3,120, 1,802, 42 and 0)
     - 2 h 47 min 36 s, router 2 h 36 min 14 s
     - 38.4 GB

.. image:: r18_layout_routed.png

The picture above (``scripts/layout_png.py`` on the routed database,
5_route.odb) shows the placement by unit: tracker red, RIT blue, hazard
window and timing checker green, swap sequencer yellow, copy buffer
violet, MBIST grey, other logic teal, macros dark grey.

4. Clock tree on the routed design
==================================

``scripts/clock_tree_report.tcl``, the script of ``make clock-tree``, on
the routed database before the repair after routing (5_route.odb,
extracted parasitics, one OpenROAD run a corner, started at 18:56 UTC):

.. list-table::
   :header-rows: 1

   * - Corner
     - r18, routed, before the repair (ps)
     - r17, closed design (ps)
     - Release 1.0, closed design (ps)
     - Release 1.0 after the IR ECO, the listed figure (ps)
   * - SS
     - 440.8 / 98.4
     - 465.7 / 162.3
     - 445.5 / 131.3
     - 428.3 / 113.2
   * - TT
     - 348.7 / 81.9
     - 374.9 / 134.7
     - 366.4 / 116.6
     - 350.1 / 97.8
   * - FF
     - 304.6 / 76.0
     - 328.0 / 120.1
     - 325.7 / 109.5
     - 310.2 / 91.9

``clk_reg`` reads 168.3/28.8 ps at SS, 136.2/24.4 at TT and 119.9/22.3 at
FF. Against the specification's 350/80 ps, ``clk`` passes at FF and
misses at SS (insertion and skew) and at TT (skew, by 1.9 ps). Every
figure lies below release 1.0's closed design, and all but the SS
insertion delay (12.5 ps over) below its figures after the IR ECO, whose
spreading of the clock buffers in its windows took 17 ps off release
1.0's SS insertion. The repair after routing works on data nets, so these
figures are expected to change little on the closed design; they are to
be read there and after the IR ECO.

5. Repair after routing
=======================

On the extracted routed database (the flow's own report, func, SS for
setup and FF for hold) setup read -13.71 ps (TNS -66.17 ps) and hold
+2.94 ps (TNS 0), against -41.88 and -9.28 ps on r17. The first round's
slew and load repair found 123 slew and 5 load misses and inserted 91
buffers on 126 nets (4 cells resized), and its margin step buffered 50
further nets within 10% of a limit. Its setup repair began from -64.20 ps
on the wire-load estimate that the tool falls back to (message
EST-0027) and ended at +22.84 ps against its 20 ps margin, with 69 cells
resized (60 of them by threshold voltage), one buffer to split a load and
two pin swaps; its hold repair inserted 2 buffers, and 54 cells were
swapped to another flavor. The round sent 448 nets without wires to its
router, which started at 19:04 UTC.

6. State at the end of the session
==================================

The first round's router left 3,899 violations after its pass 0 (about
40 minutes; r17's first round: 3,978) and was in its pass 1 (1,280 at
80%) at 20:31 UTC, when this record was written; the end of the session
stops it. The stages to detailed routing are kept by their stamps in the
build folder, if it survives. Still to run, in ``make signoff``'s order:
the repair after routing (from its first round, since the stage has no
stamp), the final database and GDS, the own checks and the closed
design's sign-off run, the IR ECO, its sign-off run, the hand-off views
and MBIST on the ECO's netlist, and the IR table. The clock-tree check is
to be read on the closed design and on the database after the IR ECO,
against 428.3/113.2 ps at SS, 350.1/97.8 at TT and 310.2/91.9 at FF.

The build folder did not survive the next change of machine, and run r18
is not taken further: a sign-off of its sources (commit 9529d0a) read
73.7 ps of clock slew at TT behind the window ring's ICGx4 clock gate
clones, against 60 ps, and run r19 (``runs/r19_clock_gates.rst``) lays
out the same RTL with ICGx8DC clock gates.
