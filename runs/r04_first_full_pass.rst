================================
Run r04: first full pass to GDS
================================

1. Run
======

The RTL of commit 26ec73a was taken by ``make place NUM_CORES=8`` through
detailed placement, and the clock tree, routing, fill, final report and GDS
stages of commit de5d0c5 by ``make gds NUM_CORES=8`` on that placement. The
placement stages read the same settings in both commits. It is the first
run with the flow constraints that give ``test_se`` no input delay, the
first clock tree and the first routing.

2. Synthesis and floorplan
==========================

Synthesis gave 85,391 cells with 11,362.3 um2 of standard-cell area and
25,855.2 um2 of macros (36,817 um2 in all). At the specification's 54%
starting utilization and 1.2:1 outline, ``flow/tcl/core_size.tcl`` derived
the following outline, which is fixed from this run on.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Ratio
     - Utilization
   * - Core
     - 287.820
     - 239.490
     - 1.2018
     - 53.99%
   * - Die (1.08 um margin)
     - 289.980
     - 241.650
     - 1.2000
     -

3. Clock tree
=============

The tree stage swapped the 38 clock gates to ``ICGx2_ASAP7_75t_SL``, took
the 13 SRAM clock pins off ``clk``, built the tree from SLVT buffers with
leaf clusters of up to 30 flops within 80 um, and hung each SRAM on the leaf
net with a flop nearest its clock pin. The SRAMs of the RIT column found
their nearest flop 78 and 101 um away. After the SDC was read again, hold
repair with the HB delay cells inserted 5,297 buffers (9,732 without them
in a trial on run r03).

The project's script (``scripts/clock_tree_report.tcl``) read the
following insertion delay and global skew over every register and SRAM
clock pin, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Earliest and latest pin
   * - ``clk``
     - SS
     - 461 (rise), 491 (fall)
     - 174 (rise), 182 (fall)
     - MBIST read word at 287 ps, ``u_rit_ram0`` at 461 ps
   * - ``clk``
     - FF
     - 372
     - 152
     -
   * - ``clk_reg``
     - SS
     - 191
     - 28
     -
   * - ``clk_reg``
     - FF
     - 135
     - 21
     -

Both ``clk`` figures miss the specification's 350 ps and 80 ps. The bulk
of the flops lies between 360 and 380 ps at SS. In the worst hold path at
FF (section 4) the trunk from the southwest pin to the root buffer takes
113 of the launch flop's 245 ps, through two buffers that placement put on
the long input wire and a delay buffer of the tree builder, and six levels
of the H-tree add 15 to 22 ps each. The SRAM leaves are the latest pins,
because a leaf buffer sized for about 30 flop pins drives the macro's
25 fF pin over a stub of up to 100 um.

4. Global routing
=================

Global routing converged after 17 extra iterations with no overflow, using
23% of the resources on M2 to M7 (M3 36%, M2 32%, M7 8%) and 1,206,385 um
of wire. Repair at global route fixed setup (worst -155 ps at a tracker
forward word) but left 998 hold endpoints of which some could not be
repaired (RSZ-0064).

``scripts/report_timing.tcl`` on ``5_1_grt.odb`` with global-route
parasitics read the following.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - -9.2 (``u_trk_ram3`` write data)
     - -8.1
     - -8.1
   * - mbist, SS
     - +1.7
     - -8.1
     - -8.1
   * - func, FF
     -
     - -121.7
     - -743.6

The worst hold path shows the cause. The capture flop's clock pin
(``u_tracker.data_forward_word[62]``) sees a slew of 589 ps and 196 ps of
wire delay on its leaf net ``clknet_leaf_120_clk_regs``, whose 31 sinks
span 49 by 12 um, while the launching flop's leaf is 95 ps earlier.

::

     30   59.2   22.0   89.8  341.7 ^ clkbuf_leaf_120_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
               589.0  195.6  537.3 ^ u_tracker.data_forward_word[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -121.6   slack (VIOLATED)

Cause and next step: the leaf buffer of ``clknet_leaf_120_clk_regs`` sits
among its 31 flops at (157, 126) um, but the net's global route leaves the
tracker channel and detours south to about y = 70 um on M4 to M6 before it
returns (route guides at y = 67 to 76 um), and its last few micrometres run on M2
and M3 near the pins. The detour comes from congestion in the tracker
channel, where the clock nets get no priority over the data nets. The next
clock tree run must route the clock nets first or give them a rule of
their own, and relieve the channel.

5. Detailed routing
===================

Detailed routing started from the global-route database with 8 threads and
the flow's limit of 64 iterations. The following table gives its progress,
from the router's log.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed (min)
   * - 0
     - 39,123
     - 55
   * - 1
     - 6,270
     - 67
   * - 2
     - 5,174
     - 39

Iteration 2 removed only 17% of the violations, so the router was stopped
early in iteration 3, after 2 h 55 min. Most violations were end-of-line
keep-outs on M2 (1,683 after iteration 2) and metal spacing on M3 (818),
in the dense tracker channel and the region south of the macros. The
router held 35 to 39 GB of memory, and had 1,014,586 um of wire and no wire
above M7.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       25     92      0    818      0     72      0      8
    Short                0    258      9    207      0     67      0      0
    eolKeepOut           0   1683      0    346      0    304      0     21
    [INFO DRT-0199]   Number of violations = 5174.

The fill, the final database, the GDS, the views and the whole sign-off
run were therefore not run. The next run needs fewer violations on M2 and
M3 before detailed routing (global-route adjustments on M2 and M3 that
move wire to the little-used M5 to M7, and room in the tracker channel),
the clock fix of section 4, and the router at the start of a session with
the machine's 15 cores to itself.


6. Trial r05: stock leaf clusters
=================================

To see whether the leaf clusters of 30 flops within 80 um caused the slow
leaves, run r05 built the tree again on r04's placement with the tool's
own cluster settings. Its hold buffers fell from 5,297 to 4,752, but the
flops still lay between 340 and 460 ps at SS, ``clk`` read 469 ps of
insertion and 179 ps of skew, and hold at global route before repair was
-196 ps over 1,257 endpoints (r04: -209 ps, 998 endpoints). The clusters
are therefore not the cause. The run was stopped during hold repair at
global route, to leave the machine's memory to r04's detailed routing.

7. Trial r06: a clock buffer for each SRAM
==========================================

Because the SRAM pins were the latest in r04's tree, the tree stage was
changed (``flow/tcl/post_cts.tcl`` after commit de5d0c5): each SRAM now
gets a buffer of its own at its clock pin, a twin of the nearest leaf
buffer fed from that leaf's input net. Trial r06 built the tree with it on
r04's placement. The following table compares the two with placement
parasitics; r06 was not routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - ``clk`` insertion at SS, rising edge (ps)
     - 461
     - 437
   * - ``clk`` skew at SS, rising edge (ps)
     - 174
     - 149
   * - ``clk`` insertion and skew at FF (ps)
     - 372, 152
     - 363, 143
   * - Hold buffers after the tree
     - 5,297
     - 4,410

The RIT SRAMs are still the latest pins (``u_rit_ram1`` at 437 ps), since
their buffers hang on level-5 nets up to 106 um away, and the earliest
pins are the MBIST read words behind their clock gates (287 ps). Both
limits are still missed, so the change is carried into the next run
together with the clock routing fix of section 4.

Global routing of r06 (12 threads) had no overflow either. Repair there
met setup (worst -155 ps before, +1 ps after) and found 591 hold endpoints
(r04: 998), the worst -225 ps at the same tracker forward words, behind
the same detoured leaf net. After repair, hold at FF read -155 ps with a
TNS of -2,691 ps (``5_1_grt.odb``, the project's report), against r04's
-122 ps and -744 ps, so the SRAM buffers do not help hold once routed. The
hold misses come from the clock routing in the tracker channel, not from
the SRAM pins.


8. The project's own checks on the global-routed database
=========================================================

The routed database is not written until detailed routing ends, so the
project's checks were run on ``5_1_grt.odb``, whose netlist differs from
the final one only by fill cells, with
``make -k check-vt check-vt-fails check-bumps check-bumps-fails check-chains
check-chains-fails scan-shift-fails reset-xsim-fails
FINAL_DB=build/r04/5_1_grt.odb``, and ``scripts/scan_shift.sh`` and
``scripts/reset_xsim.sh`` on the same database. Every check passed and every bad input
failed on its own rule (exit 0). The following table gives the figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad inputs
   * - SLVT share
     - 6.21% (5,855 of 94,252 cells)
     - half the LVT cells swapped: 53.10%, fails
   * - Bump feed points
     - 240 points on their own M9 straps under 30 alternating bumps
     - a point off its strap, a point under the wrong net, an unparsed line
   * - Scan chains
     - 16 chains of 875 or 876 flops on ``clk`` (0.11% apart), 139 on
       ``clk_reg``
     - a cut link, a flop of the other clock, a chain ending on a first
       stage, a scan enable not from ``test_se``
   * - Scan shift
     - all 17 chains return their pattern after their own length (2,628
       shifts)
     - an open SI fails chain 3 alone, a skipped flop chain 12 alone
   * - Four-state reset
     - the eight control outputs are known from reset release, 600 cycles
     - ``phy_cmd1_valid`` behind a flop without reset: 598 of 600 unknown
   * - Clock tree
     - fails, see section 3 and 4
     - the placed design without a tree fails (53,124 ps)

The sign-off command's size, structure, design, crossings and equivalence
checks passed on the same database (``signoff run -D stage=5_1_grt --only
function,logic``, stopped after those five, to leave memory to detailed
routing), and its gate-level simulation of all twelve bench runs passed on
``4_cts.odb`` (24 of 24 items). ``signoff run --only bench,coverage,mutants``
passed on the same RTL: 16 of 16 bench items, 95.2% of lines and 94.4% of
branches, and 27 of 30 mutants (17 of 20 in control logic) caught.
