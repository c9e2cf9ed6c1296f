=====================================================
Run r13: make signoff from a clean checkout (release)
=====================================================

1. Run
======

Run r13 starts from a fresh clone of commit 0f830be with an empty build
folder and the pinned 8 threads, and runs ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` with nothing run by hand. Commit 0f830be is the
candidate for release 1.0. Sections 2 and 3 record the trials on copies of
run r12's databases that led to its two changes; the run's own figures
follow as its stages end.

2. Trial: a round of flavor swaps alone without the router
==========================================================

On run r12 the third round of the repair after routing swapped 69 cells to
SLVT in place and changed no pin, yet the nets of the swapped cells had no
wire once the round's session ended (190 nets), and the router took 31 min
54 s to route them again. A copy of r12's earlier trial showed that cell
swaps made with no global router loaded keep every wire (0 nets without
wire), while the same swaps made inside the incremental global route lose
the wires. Leaving the incremental route unended did not help: a first
version of this change did so, and the round still counted 190 nets
without wire, so the wires go during the repair itself.

The round now writes its swaps to ``5_4_eco_swaps.txt`` when it has only
swapped flavors, and ``flow/tcl/eco_swap.tcl`` makes them again, in a
process of its own, on the round's start database, which goes to the
router step with no net to route. It stops if a net loses its wire.

Trial on a copy of r12's round 2 database (``6_1_fill.odb`` before round
3), with the flow's commands at 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair round (eco_again.tcl)
     - 69 cells swapped to SLVT, no cell new, resized or moved;
       ``eco_swap: 69 cells swapped, 0 nets without wire``; 4 min 19 s
   * - eco_route.tcl
     - no net to route; fill, extraction and report in 3 min 1 s
   * - Timing after it, extracted
     - setup +20.16 ps, hold +5.39 ps (r12's round 3 with its router:
       +20.17 ps and +5.30 ps)
   * - Final database and GDS, then ``signoff run signoff/sparrow_rrs.toml
       --only lvs,routing,antenna``
     - lvs passed, 7 of 7 items (171 s); routing passed, 6 of 6 items
       (19 min 11 s); antenna N/A (the kit has no antenna rules)

3. Trial: hold repair after the IR ECO
======================================

The IR ECO on r12 moved 74 clock buffers, and hold at FF fell from +5.3 ps
to -9.3 ps on 14 endpoints. ``make ir-eco`` now ends with one round of the
repair after routing in the ECO's flow variant that repairs hold alone
(``ECO_REPAIR=hold``), only if the ECO's routed design misses, and names
its cells and nets ``ir_eco_hold_``. It stops if any cell changes its
master.

Trial on a copy of r12's ECO database (``ir_eco/6_1_fill.odb``), to the
incremental global route (its router was not run, since the run r13
routing beside it needed the memory):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before the repair, extracted
     - setup +8.47 ps, hold -9.34 ps (TNS -59.36 ps)
   * - repair_timing -hold, margin 5 ps
     - 44 endpoints, 44 hold buffers; 44 new cells and 44 new nets named
       ``ir_eco_hold_``; 88 nets without wire go to the router;
       3 min 17 s
   * - ``signoff run --only frozen`` on that database, with the frozen
       table of commit 99fa403 plus ``ir_eco_hold_*`` in its exceptions
     - failed: netlist named 44 changes, the sinks of the new buffers,
       whose connections changed; logic, placement and clock_tree passed
   * - The same with the table of 0f830be (logic kept instead of netlist,
       the exceptions as before)
     - passed, 9 of 9 items

The timing of this round after its router has not been seen on a trial;
run r13 shows it.

4. CI
=====

``.ci/run`` on a fresh clone of 0f830be with an empty HOME, at lower
priority beside run r13's synthesis to global routing: passed in 25 min
41 s (every step passed).

5. Synthesis to detailed routing
================================

The stages to detailed routing repeat runs r11 and r12: the same 297, 31
and 645 buffers at global routing and the same clock tree repair lines.

.. list-table::
   :header-rows: 1

   * - Stage (ends at, UTC)
     - Time
     - Peak memory
   * - Synthesis (10:56:34)
     - 3 min 28 s from the start at 10:53:06
     - 0.6 GB
   * - Floorplan, grid, global placement, resizing, detailed placement
       (11:08:47)
     - 12 min 13 s
     - 2.0 GB
   * - Clock tree with repair (11:15:39)
     - 6 min 52 s
     - 2.1 GB
   * - Global routing with repair (11:37:39)
     - 22 min
     - 3.6 GB
   * - Detailed routing and fill (12:49:08)
     - 1 h 11 min 12 s (router)
     - 37.9 GB

6. Repair after routing
=======================

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Router
     - After the router, extracted
   * - 1 (from 5_route.odb; extracted before: setup -23.72 ps, hold
       -1.84 ps)
     - 74 buffers in 85 nets and 1 resize for 84 slew and 7 load misses;
       33 nets buffered beside their drivers on their extracted slew or
       load (one left: output633/Y, a port's net); 90 setup endpoints:
       56 cells resized (6 up, 50 flavor swaps); 31 hold endpoints, 28
       hold buffers; 143 cells new, resized or moved, 44 swapped in place;
       393 nets without wire
     - 33 min 16 s, 0 violations, 36.5 GB
     - setup -8.11 ps, hold -2.82 ps
   * - 2
     - 4 buffers in 6 nets for 6 slew misses; 19 setup endpoints: 58 cells
       resized (1 up, 57 flavor swaps); 2 hold endpoints, 2 hold buffers;
       7 cells new, resized or moved, 56 swapped in place; 171 nets
       without wire
     - 30 min 47 s, 0 violations after the third optimization pass,
       36.3 GB
     - setup +20.16 ps, hold +4.92 ps
   * - 3
     - none: the routed design meets setup, hold, slew and load
     - not run
     - as round 2

The final database and GDS were written at 14:23:39, 3 h 30 min 33 s after
the start. Round 2's electrical step left two nets unbuffered, both within
their limits: output633/Y drives a port (304.29 ps against 320 ps) and
net16697 is driven by round 1's buffer (298.53 ps).

7. Own checks and sign-off
==========================

``make signoff`` ran ``make -k own-checks signoff-run`` from 14:23:39, the
own checks first and the sign-off run after them; the sign-off run ended
at 15:38:58.

Own checks on the final database: the floorplan check met all targets;
SLVT 6.15% of cells (5,720 of 93,016) against 32%; bumps, scan chains
(17 chains, 14,257 scan flops), scan shift (17 chains, 2,649 shifts) and
reset X-propagation passed; each of these checks also failed on its bad
inputs, as its ``-fails`` target requires. The clock-tree check failed
(pending row clock_tree):

::

    FAIL clk at SS: insertion 445.5 ps (limit 350), skew 131.3 ps (limit 80), extracted parasitics
    PASS clk_reg at SS: insertion 148.6 ps (limit 350), skew 25.2 ps (limit 80), extracted parasitics
    FAIL clk at TT: insertion 366.4 ps (limit 350), skew 116.6 ps (limit 80), extracted parasitics
    FAIL clk at FF: insertion 325.7 ps (limit 350), skew 109.5 ps (limit 80), extracted parasitics

Sign-off (``signoff run signoff/sparrow_rrs.toml -j 6 --record``):

::

    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN sparrow_rrs (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

The one open item is the goal ``bench_requests_per_kcycle``, 999 against
1,000, on its pending row. The lock check was not applicable in the run's
clone, which has no locked limits beside it; ``signoff lock`` in the
project's own checkout, whose signoff folder is that of 0f830be, read
``LOCK PASS`` (0 of 1 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
   * - Setup (worst, SS)
     - +20.16 ps (func and mbist); shift +66.3 ps
   * - Hold (worst, FF)
     - +4.92 ps (func, shift, mbist)
   * - Slew, load
     - 0 pins over; worst slew 304.3 ps (output633/Y, SS), worst load
       19.33 fF (FF)
   * - Clock
     - latency 344.6 ps (SS), skew 67.4 ps, clock slew 57.3 ps at TT
       (limit 60), port skew 30.1 ps (limit 50)
   * - Routing, DRC, LVS
     - 0 router-check violations; 0 DRC violations (258 rules, 70,726
       stock markers); LVS 7 of 7
   * - IR at the workload's power (56.0 mW)
     - VDD 2.046% (14.3 mV at clkbuf_leaf_43_clk_tap_net_south_3_regs,
       167.5, 9.5 um); VSS 1.805% (12.6 mV at clkbuf_regs_4_, 113.7,
       36.7 um); at 1.25 times: 2.56% and 2.26%
   * - Cells, area
     - 88,564 at synthesis, 93,016 placed; cell area 13,505.4 um2;
       utilisation 57.5%
   * - Wire
     - 984,672 um, 1,089,681 vias

``runs/signoff.csv`` is now this run's (``--record``).

The pending row ``repair_after_route`` is withdrawn after this run: the
repair after routing ran whole in ``make signoff`` from a clean checkout of
one commit and met setup, hold, slew and load in two rounds.

8. IR ECO
=========

``make ir-eco`` (inside ``make signoff``) started at 15:39 from the final
database and the sign-off run's drop maps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Windows (``ir_eco_windows.rpt``)
     - VDD: 3 windows, worst 14.32 mV (2.046%) at
       clkbuf_leaf_43_clk_tap_net_south_3_regs, hot from 13.17 mV; VSS: 6
       windows, worst 12.63 mV (1.805%) at clkbuf_regs_4_, hot from
       11.62 mV
   * - Straps and vias
     - 35 M7 straps, 8 M8 rows, 10 M9 columns; 245 V6, 94 V7 and 68 V8
       arrays
   * - Cut nets and clock buffers
     - 73 signal nets cut by the new M7 straps; 89 of 179 clock buffers
       in the windows pushed apart, 74 moved once legalized; 161 nets to
       route again
   * - Router
     - 41 min 11 s, 0 violations, up to 40.8 GB; the route fix found no
       patch on a supply shape; ended 16:22:25
   * - Hold round (``ECO_REPAIR=hold``), extracted before it
     - setup +1.77 ps, hold -9.35 ps (TNS -71.91 ps); 49 endpoints, 48
       hold buffers; 48 cells and 48 nets named ``ir_eco_hold_``; 96 nets
       without wire; ended 16:25:32
   * - Router of the hold round
     - 33 min 28 s, up to 36.9 GB; ended 17:05:51
   * - After it, extracted (the flow's report, all corners)
     - setup +1.30 ps, hold +4.75 ps
   * - Final database, reports and GDS
     - 17:10:47

The moved clock buffers took 18.4 ps from setup (+20.16 to +1.77 ps) and
14.3 ps from hold (+4.92 to -9.35 ps) before the hold round; the hold
round's 48 buffers and their routes took 0.47 ps more from setup. The
ECO's own sign-off run started at once.

9. The ECO's sign-off
=====================

``signoff run signoff/sparrow_rrs_eco.toml -j 6 --record`` ended at 18:12:

::

    FAIL  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL sparrow_rrs_eco (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, levels, faults, record

Every group but goals passed, frozen (8 of 8), slack (60 of 60: setup
+1.30 ps, hold +4.75 ps), lvs, drc, routing and ir among them. The IR
goals passed: ``ir_gain_pct`` 0.598 (at least 0.10) and
``ir_drop_125_pct`` 1.959% (at most 2.90). Worst drop at the workload's
power (56.06 mW): VDD 1.567% (11.0 mV at clk_branch_south_1_0, 157.2,
92.1 um), from 2.046%; VSS 1.538% (10.8 mV at clkbuf_macro_9, 133.7,
240.3 um), from 1.805%.

The failed goal is ``bench_requests_per_kcycle`` (999 against 1,000). Its
pending row is named for the level ``sparrow_rrs``, and this run's
configuration is named ``sparrow_rrs_eco``, so the row does not reach it
and the miss reads FAIL instead of OPEN. This is a fault of the project's
configuration, not of the design; commit 820a83c widens the row to
``sparrow_rrs*`` (run r14). The run's ``--record`` added this
configuration's figures to ``runs/signoff.csv`` under the name
``sparrow_rrs_eco``, beside the closed design's rows, which it kept;
commit 820a83c commits both.

10. IR report and hand-off
==========================

``make ir-report`` drew the drop maps and wrote the before-and-after table
(``scripts/ir_compare.py``), and ``make ir-compare-fails`` saw the
comparison fail on a bad input (a VDD gain of 0.000 points):

::

    Rail  Run     Drop (% / mV)     At 1.25x (%)   Place
    VDD   Before   2.046 /   14.3          2.557  clkbuf_leaf_43_clk_tap_net_south_3_regs (167.5, 9.4) um
    VDD   After    1.567 /   11.0          1.959  clk_branch_south_1_0 (157.2, 92.1) um
    VSS   Before   1.805 /   12.6          2.256  clkbuf_regs_4_ (113.7, 36.7) um
    VSS   After    1.538 /   10.8          1.922  clkbuf_macro_9 (133.7, 240.3) um
    PASS both rails meet the gain and the bound of signoff/sparrow_rrs_eco.toml

``make handoff`` then wrote the views from the ECO's final database, and
``make check-views`` passed (``PASS views: consistent``); its ``-fails``
target saw the check reject the three bad inputs. The MBIST netlist
simulation had built its netlist (266,484 instances) when the session
ended, and did not run; run r14 runs it.
