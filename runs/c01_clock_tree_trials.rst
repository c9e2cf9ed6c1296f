===================================
c01 Clock tree and placement trials
===================================

1. Setup
========

The trials build the clock tree and the global route on copies of one
placement, and read the tree at SS with the global-route parasitics. The
placement is that of the frozen RTL (commit 26ec73a) with the flow of
commit e45fec0, rebuilt from synthesis. Each trial runs
``scripts/trials/tree_trial.sh`` (tree without timing repair, then global
route without repair, 4 threads) and ``scripts/trials/clock_levels.tcl``,
which walks the tree from the pin and gives each register and SRAM clock
pin its arrival, its level and its region. Insertion is the latest arrival,
and skew is the latest less the earliest. Routed and extracted figures are
about 10% lower than these on runs r07 and r08, and none of the trials below
has been routed yet.

2. Clock tree trials
====================

The trials are given in the following table, each with what it changed
against the one before it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - T0
     - the flow's tree as in r08 (40 um leaf clusters)
     - 349.5
     - 495.1
     - 145.6
   * - T2
     - trunk of four BUFx24 from the pin to a root at the centroid of the
       flops, five region taps at the regions' centroids, clock gates cloned
       to groups of at most 24 flops within 30 um, taps delayed to centre
       their windows
     - 366.4
     - 468.2
     - 101.8
   * - T3
     - taps at the root; clock gates taken off the tree and fed beside the
       nearest leaf buffer after it
     - 389.8
     - 521.9
     - 132.1
   * - T4
     - as T3 with one tap for the whole tree
     - 383.8
     - 567.4
     - 183.6
   * - T5
     - as T3 with the clock gates left in the tree
     - 355.3
     - 451.2
     - 95.9
   * - T6
     - as T5 with every region longer than 90 um cut in two (ten taps)
     - 360.7
     - 444.3
     - 83.6
   * - T7
     - as T6, each tap delayed only until its earliest sink is within 60 ps
       of the latest sink of all (at placement parasitics)
     - 365.6
     - 460.8 (flops 428.0)
     - 95.2 (flops 62.4)
   * - T8
     - as T7 with each SRAM's twin buffer beside its leaf instead of at the
       SRAM's pin
     - 399.3
     - 504.5
     - 105.2
   * - T9
     - as T7 with ``clk_reg``'s net named to the tree builder (section 6)
     - 365.1
     - 460.3
     - 95.2

The trunk reaches the root at 135 ps in every trial from T2 on, about 33 ps
a stage over 60 um of wire. In T2 one net from the root to all five taps
needed two long-wire repair buffers (+60 ps), and the tree builder put the
clock gates and the flops of each tap on two trees behind an extra buffer
(+31 ps), which T3 and T5 remove. Fed beside the leaves (T3, T4), 20 to 50
clock gates hung on one leaf's input net, which then came 80 to 130 ps late.
Below each tap the tree builder's own tree takes 160 to 190 ps over five
levels, and a tap whose tree spans a whole macro column (T5) spread 85 ps
within itself, against 10 to 50 ps for the cut regions of T6. In T7 the
latest pins are the clock pins of the two north RIT macros (458.7 and
460.8 ps), whose twin buffers stood at the pins and stretched their leaves'
input nets by about 100 um; the flops end at 428.0 ps. With the twins
beside their leaves (T8) the 100 um wire to the 25 fF pin came later
still, and the tap balancing raised every tap to meet it, so the flow
keeps the twins at the pins. T7 is the tree of the flow.

3. Placement trials
===================

The placement was also judged at global route against the free room, since
the cells fill about a third of the room beside the macros and cluster at a
target density of 0.62. The following table gives the trials.

.. list-table::
   :header-rows: 1

   * - Placement
     - HPWL after detailed placement (um)
     - Global-route wire (um)
     - Extra rip-up rounds
     - M2 / M3 use
     - Tree
   * - density 0.62 (the flow's)
     - 768,224
     - 1,122,311
     - 13
     - 35.4% / 37.0%
     - T0 above
   * - density 0.45
     - 881,821
     - 1,328,489
     - 18
     - 43.0% / 45.3%
     - stock tree 383.0 to 739.9 ps
   * - density 0.62, one site of padding each side
     - 815,711
     - 1,262,469
     - 18
     - 39.9% / 41.9%
     - T2's tree 373.1 to 470.5 ps

Spreading the cells lengthened every net and raised the use of M2 and M3,
and no trial ended with overflow, so neither change is taken on the global
route's evidence alone. The global router's overflow during its rip-up
rounds sat over the east tracker column, where 256-bit read-data buses of
the tracker macros run east over the macro to logic placed beside the
window. Whether the detailed router's end-of-line and spacing markers sit
there, at the macro pin edges or in the dense clusters needs the marker map
of a routed database.

4. T7 after the router's first pass
===================================

T7's global route went through the detailed router's first pass alone
(``detailed_route -droute_end_iter 0``, 6 threads, 31 min, 34.9 GB), and
the result was extracted and timed at SS. Its wires are not final, since
28,030 markers remain. The following table compares it with the global
route.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Global route
     - First pass, extracted
   * - Flops, rising edge
     - 365.6 to 428.0 ps
     - 338.7 to 402.1 ps
   * - SRAM clock pins, latest
     - 460.8 ps (``u_rit.u_rit_ram0``)
     - 421.1 ps (``u_rit.u_rit_ram0``)
   * - ``make clock-tree`` script, both edges
     - not run
     - 461.9 ps insertion, 143.4 ps skew (the falling edge, 318.4 to
       461.9 ps); rising edge 294.4 to 421.1 ps

The extracted rising edge came 25 to 40 ps below the global-route
estimate, as on r07 and r08, and the flops' spread stayed near 63 ps. The
falling edge is 20 to 40 ps later than the rising edge at the late pins,
which the trials did not read. TT and FF were not run on this database.

5. Router markers after the first pass
======================================

``scripts/drc_png.py`` draws the first pass's markers over the placement
and sorts them. Of 28,030 markers, 26,872 lie in the open rows, 556 within
3 um of a macro edge and 602 over macros (M5 over the east tracker column,
where the tracker macros' read data runs east). The most common are M2
end-of-line keep-out (8,598), M2 and M3 recheck (5,144 and 3,167), M2 shorts
(1,822), M2 end-of-line spacing (1,388) and M3 spacing (1,339). They cover
the placed cells evenly. Of the 25,496 markers on M2 to M4, 31.2% lie
within 0.5 um of an M5 strap, against the 53.5% of the width that such
bands cover, so the via stacks under the straps do not draw them. The
first pass's markers show where pins are dense, not where the router
fails to converge, so the markers that survive later passes are the
evidence that counts.

6. T7 after three router passes
===============================

A second copy of T7's global route went through passes 0 to 2 alone
(``-droute_end_iter 2``, 8 threads, 57 min), which left 29,278, 3,612 and
2,761 markers (r08: 28,668, 3,656 and 2,617). The extracted tree read at
each corner with ``scripts/clock_tree_report.tcl`` is given in the
following table, against r08's routed tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, skew (T7, three passes)
     - ``clk`` insertion, skew (r08)
     - ``clk_reg`` insertion, skew (T7)
   * - SS
     - 459.7 ps, 143.7 ps
     - 491.7 ps, 210.6 ps
     - 230.3 ps, 161.4 ps
   * - TT
     - 367.9 ps, 123.6 ps
     - 427.7 ps, 197.9 ps
     - 202.0 ps, 145.3 ps
   * - FF
     - 322.5 ps, 113.7 ps
     - 394.5 ps, 193.1 ps
     - 189.4 ps, 138.8 ps

At SS the rising edge runs from 292.2 ps (a cloned MBIST gate's flops) to
419.0 ps (``u_rit.u_rit_ram0``'s clock pin), and the falling edge from 315.9
to 459.7 ps at the same pins. The latest pins are the two north RIT macros,
whose clock pins lie about 100 um from any flop. ``clk_reg`` had no tree at
all: once the tree builder is given nets to build, it builds only those,
and ``clk_reg``'s net was not among them, so its 141 flops hung on the pin.
Its net is now named as well (commit after aa1b04e); its r08 figures were
161.9 ps and 26.7 ps.

The markers left after pass 2 lie in the open rows (2,672 of 2,761), with
78 within 3 um of a macro edge and 11 over macros. Of the 2,512 on M2 to
M4, 45.0% lie within 0.5 um of an M5 strap, against the 53.5% of the width
that such bands cover, so the straps' via stacks do not draw them. Binned
at 10 um, areas with cells at 30% to 70% of the row area carry 10 to 14
markers a bin, about 0.9% of their signal pins, with no rise at the
densest bins, so the placement density is not their cause. Counted by the
cell under each M2 and M3 marker, six complex cells stand out, as the
following table gives (ratio to the average rate per instance).

=========================  =======  =========  =====
Cell                       Markers  Instances  Ratio
=========================  =======  =========  =====
AO221x1_ASAP7_75t_L        112      186        28.0
AO33x2_ASAP7_75t_L         34       67         23.6
AO221x1_ASAP7_75t_SL       260      527        22.9
OA33x2_ASAP7_75t_L         46       96         22.3
AO222x2_ASAP7_75t_L        31       75         19.2
OA222x2_ASAP7_75t_L        67       395        7.9
AO32x1_ASAP7_75t_L         67       492        6.3
SDFHx1_ASAP7_75t_L         529      14,141     1.7
=========================  =======  =========  =====

These six families carry 648 of the 2,035 M2 and M3 markers that lie in a
cell, from 2,161 instances, so synthesis no longer uses them
(``SPARROW_DONT_USE``). The change has not yet been through a run. The
picture after pass 2 is runs/c01_markers_pass2.png.

7. Not done
===========

No trial went through a converged detailed route, so the figures after
three passes stand for the routed tree only approximately. The placement
trials were judged at global route only. A first
detailed route of T2's database and one of T6's were stopped by the
kernel's memory limit while testbench builds ran beside them, and left no
marker report.

8. Trials on run r09's placement
================================

Run r09 built T7's tree on the placement of the
RTL after the freeze. Its tree step placed twins for the two north RIT
macros 107.8 um and 77.7 um from their nearest leaves, and their tap
(``clk_tap_tracker_2``) spread from 314.4 to 393.0 ps before balancing.
Three trials rebuilt the tree and the global route from r09's placement
with ``scripts/trials/tree_trial.sh`` and read it at SS, as the following
table gives.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - T9r
     - the flow of run r09 (T9)
     - 361.9
     - 456.0 (``u_rit.u_rit_ram0``)
     - 94.1
   * - T10a
     - SRAMs more than 70 um from every leaf get a tap of their own at
       the root, with a BUFx12 every 60 um on the straight line to the pin
     - 351.4
     - 419.0
     - 67.6
   * - T10b
     - as T10a with a trunk of two BUFx24 at 120 um spacing
     - 339.4
     - 406.5
     - 67.1

The macro taps took the two RIT macros from 456.0 ps to 386.7 and
389.8 ps, below the flops, and no longer drew the tracker tap's delay
buffers out. A first version fed each macro tap's pin by one unbuffered
wire from the root, and that pin came at 783.6 ps. The copy buffer macro
``u_buf_ram0`` lies 55 um from its nearest leaf and keeps its twin, since a
tap with seven repeaters to it came at 494.7 ps. The two-stage trunk
reaches the root at 117 ps, against 135 ps with four stages, and lowers
every sink by about 13 ps. The latest sinks of T10b are tracker queue
flops under ``clk_tap_tracker_2`` at 402.3 ps and the east leaf 31 at
402.4 ps. T10b is the tree of the flow after run r09. It has been judged
at global route only. The routed figure lies 25 to 40 ps below that on
the rising edge, and the falling edge comes 20 to 40 ps after the rising
one, so T10b is still expected to miss 350 ps at SS.

Two more trials on the same placement changed one setting of T10b each.
T11 allowed leaf clusters of 50 flops (``-sink_clustering_size 50``) and
read 339.3 to 414.1 ps at global route. Its tap windows after the tree
equal T10b's, since the 40 um diameter, not the count, bounds the
clusters, so the leaf count did not fall. T12 cut regions longer than
60 um (``CLOCK_TAP_SPAN=60``), which gave 29 taps at the root. After the
tree, with placement parasitics, its taps spread from 368.6 to 428.5 ps
against T10b's 334.8 to 394.4 ps, because the 29 tap inputs load the root's
net, and the trial was stopped there. Neither is taken.

Taps at their groups with repeated branches (after run r10)
===========================================================

Run r10's tree (T10b on r10's placement) read 334.5 to 572.3 ps at SS at
global route, far later than T10b's trial. The east taps' inputs came at
316.2 and 327.3 ps, against 223 to 250 ps at the first delay buffer of the
other taps. The tree builder moves each tap from the root to its group, so
the root's net crossed the die to every tap, and its long-wire repair put
three BUFx16f on that net, one of them driving 100 to 150 um to both east
taps. Balancing after the tree, with placement parasitics, saw the east
taps at 402.2 to 432.8 ps and gave them no delay, while the global route
made them 80 to 100 ps later than the rest. The copy buffer macros hang on
twins of east leaves and came with them (506 to 523 ps).

Trial T13 places each tap at its group's centre itself and feeds it from
the root over BUFx24 repeaters every 80 um on an L-shaped path, with the
trunk's spacing rule (``TAP_BRANCH_SPACING``). The SRAM taps at the root
now start at the trunk's last buffer. Both trials ran
``scripts/trials/tree_trial.sh`` on r10's placement, without timing repair,
and the following table gives the arrivals by region at SS at global route
(``scripts/trials/clock_levels.tcl``).

.. list-table::
   :header-rows: 1

   * - Region
     - T13a, the flow of run r10 (ps)
     - T13b, taps with repeated branches (ps)
   * - Copy path
     - 391.0 to 545.1
     - 380.2 to 444.4
   * - East logic
     - 399.6 to 542.2
     - 409.2 to 444.0
   * - RIT
     - 390.5 to 431.4
     - 373.9 to 423.1
   * - South strip
     - 390.8 to 432.2
     - 380.1 to 449.6
   * - Tracker
     - 397.0 to 442.1
     - 372.8 to 420.2
   * - All sinks
     - 390.5 to 545.1 (skew 154.6)
     - 372.8 to 449.6 (skew 76.8)

T13b meets the skew limit at global route and takes 95 ps off the latest
sink, but still misses 350 ps. The trunk from the southwest pin reaches
the root at about 162 ps, and each tap's tree below adds 150 to 190 ps.
The tree builder's long-wire repair still found three long wires. T13b has
not been routed and is not in the flow of run r10.

Trials on run r17's placement
=============================

Run r17's closed design read ``clk`` at 465.7/162.3 ps at SS, against
429.6/131.5 on run r16's. Its tree was read stage by stage with
``scripts/trials/clock_paths.tcl`` (extracted, SS) and
``scripts/trials/tap_windows.tcl`` (placement parasitics, as the flow
balances the taps). The latest sinks were register clock pins under
``clk_tap_east_1``, whose own tree spread from 307.2 to 367.4 ps before
balancing. Its clock gates hang on a tree of their own beside the
registers' tree, and one gate sat a level above the rest. The balancing
then delayed it by five buffers until its earliest sink lay within 60 ps
of the latest tap, which took its latest sink to 435.4 ps, 7.7 ps past
every other tap. The tap hung directly on the root's net, as did two
others within 80 um of the root, and its first delay buffer, 90 um away
at the end of that net, saw a slew of 146 ps at SS. The root's stage took
42 ps to every other tap. The earliest sinks were hazard-window registers
under clock gates of ``clk_tap_south_2`` at 327.1 ps (rising, late), which
the balancing left 58 ps before the latest tap.

The following trials rebuild the tree on r17's placement, which run r18
repeats cell for cell (the same HPWL after detailed placement, 802,380.0
um). T14 and T16 to T18 ran ``scripts/trials/tree_trial.sh`` (tree
without timing repair, global route without repair, 4 threads); T15 is the
first tree stage of run r18 (with the flow's repair), stopped in the
detailed router's first pass once its global route had been read. The
tap windows are those that the balancing reads (placement parasitics,
rising edge, no dummy loads); the last column is ``make clock-tree``'s
script at SS on the global route, against 524.9/170.4 ps for r17's own
tree and 503.7/150.5 for r16's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Sinks after balancing, placement (ps)
     - Global route, SS, insertion / skew (ps)
   * - T14
     - every tap fed over a repeater at the root, then repeaters at most
       80 um apart (before, a tap within 80 um of the root hung on its
       net, and a tap beyond had its first repeater at the root and its
       last wire twice the spacing); no tap delayed past the latest tap
       before balancing; taps delayed until within 30 ps of it
       (``TAP_SKEW_PS``, 60 before)
     - 350.3 to 423.2
     - 477.0 / 123.9
   * - T15
     - as T14, and then each leaf (a buffer or clock gate that drives only
       register and SRAM clock pins) delayed in the same way: 331 buffers
       on 245 of 683 leaves
     - 385.3 to 421.8
     - 499.5 / 129.2
   * - T16
     - as T15 with repeaters at most 40 um apart
     - not read
     - 518.2 / 113.6
   * - T17
     - as T16 without the leaf delays
     - 381.1 to 454.1
     - 518.0 / 130.4
   * - T18
     - as T15 with repeaters at most 60 um apart: 284 leaf buffers
     - 406.6 to 436.2
     - 491.6 / 101.7

With 80 um between repeaters the branch to ``clk_tap_east_1`` was one
wire of 75 um, which reached the tap's first delay buffer at global route
with a slew of 102 ps (T14) and took 61 ps, where the balancing had read
it much faster; that tap came latest in T14 and T15. In T15 the leaves
delayed under it took it 22 ps later still. With 40 um a branch had up to
four repeaters, and T16 and T17 came 27 ps later than T18. With 60 um
(T18) the sinks at global route lay within 450 to 492 ps on the falling
edge, against 400 to 477 ps in T14, and the latest sinks
are clock-gated registers under ``clk_tap_rit_2``, at the end of three
branch stages of about 42 ps each. T18 is the tree of run r18. On runs
r16 and r17 the closed design read 15% and 11% below the global route's
insertion delay and 13% and 5% below its skew.
