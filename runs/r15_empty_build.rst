=====================================================
Run r15: make signoff from an empty build folder
=====================================================

1. Run
======

Run r15 runs ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit beb03f8 with an empty build folder, started at 22:59:16
UTC on 25 December 2026, with nothing run by hand. The machine was new:
its build cache held none of the earlier runs' folders, so no stage could
be carried by its stamp. It is the first ``make signoff`` that runs every
stage, from synthesis to the hand-off views, in one run. Run r13 ran the
same command from an empty build folder but was cut off by the end of its
session during the MBIST simulation, and run r14 carried r13's stages to
the closed design's GDS.

Commit beb03f8 differs from release 1.0 (820a83c) only in the run
records, the documents, the README and the project's own rows of
``signoff/pending``. The flow's inputs are the same byte for byte as those
of r13 and r14.

CI ran beside the run's synthesis to global routing (section 8).

2. Synthesis to detailed routing
================================

Every stage repeats r13 line for line where the two logs can be compared:
the same 297, 31 and 645 buffers at global routing and the same clock tree
repair lines. The machine is faster than r13's: each stage took about
three quarters of r13's time.

.. list-table::
   :header-rows: 1

   * - Stage (ends at, UTC)
     - Time (r13's)
     - Peak memory
   * - Synthesis (23:02:06)
     - 2 min 50 s (3 min 28 s)
     - 0.6 GB
   * - Floorplan, grid, global placement, resizing, detailed placement
       (23:11:21)
     - 9 min 15 s (12 min 13 s)
     - 2.0 GB
   * - Clock tree with repair (23:16:58)
     - 5 min 37 s (6 min 52 s)
     - 2.1 GB
   * - Global routing with repair (23:33:13)
     - 16 min 15 s (22 min)
     - 3.6 GB
   * - Detailed routing and fill (00:33:59)
     - 1 h 0 min 31 s, router (1 h 11 min 12 s)
     - 37.7 GB

3. Repair after routing
=======================

Both rounds repeat r13's (r13, section 6): round 1 buffered 85 nets with
74 buffers, resized cells at 90 setup endpoints and inserted 28 hold
buffers at 31 hold endpoints; round 2 buffered 6 nets with 4 buffers, at
19 setup and 2 hold endpoints, with 2 hold buffers. Round 2 left the same
net (net16697, 298.53 ps) unbuffered within its limit.

.. list-table::
   :header-rows: 1

   * - Round
     - Router
     - After the router, extracted
   * - 1
     - 31 min 49 s, 0 violations, 36.9 GB (r13: 33 min 16 s)
     - setup -8.11 ps, hold -2.82 ps (as r13)
   * - 2
     - 29 min 22 s, 0 violations, 36.4 GB (r13: 30 min 47 s)
     - setup +20.16 ps, hold +4.92 ps (as r13)
   * - 3
     - not run: the routed design meets setup, hold, slew and load
     - as round 2

The final database was written at 01:59:42 and the GDS at 02:04:22,
3 h 5 min 6 s after the start (r13: 3 h 30 min 33 s).

4. Own checks and the closed design's sign-off
==============================================

The own checks and the sign-off run of ``signoff/sparrow_rrs.toml`` ran
from 02:04:22 to 03:07:10 (1 h 2 min 48 s; r14: 1 h 4 min 23 s). Every own
check gave r13's and r14's result, line for line: the floorplan check met
all targets; SLVT 6.15% of cells (5,720 of 93,016); bumps, scan chains (17
chains, 14,257 scan flops), scan shift (2,649 shifts) and reset
X-propagation passed, and each check failed on its bad inputs. The
clock-tree check failed with r13's figures (pending row clock_tree):

::

    FAIL clk at SS: insertion 445.5 ps (limit 350), skew 131.3 ps (limit 80), extracted parasitics
    PASS clk_reg at SS: insertion 148.6 ps (limit 350), skew 25.2 ps (limit 80), extracted parasitics
    FAIL clk at TT: insertion 366.4 ps (limit 350), skew 116.6 ps (limit 80), extracted parasitics
    PASS clk_reg at TT: insertion 118.1 ps (limit 350), skew 20.9 ps (limit 80), extracted parasitics
    FAIL clk at FF: insertion 325.7 ps (limit 350), skew 109.5 ps (limit 80), extracted parasitics
    PASS clk_reg at FF: insertion 103.0 ps (limit 350), skew 19.0 ps (limit 80), extracted parasitics

Sign-off:

::

    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN sparrow_rrs (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

The figures of its ``report.json`` are r13's and r14's: ``--record``
left ``runs/signoff.csv`` unchanged. Among them: setup +20.16 ps at SS
(shift +66.3 ps), hold +4.92 ps at FF, clock slew 57.3 ps at TT, port
skew 30.1 ps, 0 DRC violations (70,726 stock markers), LVS 7 of 7, IR
2.046% at 55.99 mW, 88,564 cells at synthesis and 93,016 placed.

5. IR ECO
=========

``make ir-eco`` started at 03:07:10 from the closed design's final
database and the drop maps of the sign-off run of section 4. Every step
gave r13's and r14's figures: the same windows (VDD 3, worst 14.32 mV;
VSS 6, worst 12.63 mV), 35 M7 straps, 8 M8 rows and 10 M9 columns with
245 V6, 94 V7 and 68 V8 arrays, 73 cut nets, 89 of 179 clock buffers
pushed apart and 74 moved once legalized, 161 nets routed again.

.. list-table::
   :header-rows: 1

   * - Step (ends at, UTC)
     - Result
   * - Windows, straps, cut nets and moved buffers, router (03:49:37)
     - router 37 min 4 s, 0 violations, up to 39.6 GB (r13: 41 min 11 s);
       no router patch on a supply shape
   * - Hold round (03:52:30), extracted before it
     - setup +1.77 ps, hold -9.35 ps (TNS -71.91 ps); 49 endpoints, 48
       hold buffers named ``ir_eco_hold_``
   * - Router of the hold round (04:26)
     - 30 min 51 s, 0 violations, up to 36.4 GB (r13: 33 min 28 s); no
       router patch on a supply shape
   * - After it, extracted (the flow's report)
     - setup +1.30 ps, hold +4.75 ps
   * - Final database (04:30:33) and GDS (04:35:15)
     - 1 h 28 min 5 s after the ECO's start (r14: 1 h 23 min 44 s)

6. The ECO's sign-off
=====================

``signoff run signoff/sparrow_rrs_eco.toml -j 6 --record`` ran from
04:35:15 to 05:28:18 (53 min):

::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN sparrow_rrs_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

As in r14, the only open item is the workload goal (999 against 1,000) on
its pending row; frozen, slack, electrical, lvs, drc, routing and ir
passed among the 28 groups. ``--record`` left ``runs/signoff.csv``
unchanged, so the ECO's figures are r14's.

7. IR report, views and MBIST on the netlist
============================================

``make ir-report`` ended at 05:29:05 with r14's table (its
``ir_compare`` lines):

::

    VDD   Before   2.046 /   14.3          2.557  clkbuf_leaf_43_clk_tap_net_south_3_regs (167.5, 9.4) um
    VDD   After    1.567 /   11.0          1.959  clk_branch_south_1_0 (157.2, 92.1) um
    VSS   Before   1.805 /   12.6          2.256  clkbuf_regs_4_ (113.7, 36.7) um
    VSS   After    1.538 /   10.8          1.922  clkbuf_macro_9 (133.7, 240.3) um
    VDD gain at 1.25 times the power: 0.598 points (at least 0.10)
    VSS gain at 1.25 times the power: 0.334 points (at least 0.10)
    PASS both rails meet the gain and the bound of signoff/sparrow_rrs_eco.toml

and the comparison of the run against itself failed as required
(``FAIL VDD gains 0.000 points``). The hand-off from the ECO's final database
followed: ``make views`` wrote all 15 views and ``make check-views`` read
them consistent (05:29:05 to about 05:43); ``make mbist-netlist`` passed
fault-free from both starts (every flag 0, every MISR 0x9983F49E) and with
the stuck cell in macro 6 (macro 6's flag alone, MISR 0x8D7D2FB1, as the
reference model), at 05:52. Its last step, ``mbist-netlist-fails`` (the
same fault unknown to the reference model), was still running at 05:53,
when this record was written; its result is not recorded here.

8. CI
=====

``.ci/run`` in a fresh clone of commit beb03f8, with an empty HOME and
at a lower priority (nice 5) beside this run's synthesis to global
routing, passed in 21 min 34 s (22:59:20 to 23:20:54), ending '8 passed,
0 failed'.

9. Exit status and time
=======================

At 05:53, 6 h 54 min after the start, the run was in the last step of
the hand-off and had not ended, so its exit status is not recorded. The
own checks had failed only on the clock tree (section 4), so the exit status
would therefore be 1, as in r14. Time to the end of the IR report: 6 h
29 min 49 s; to the end of the ECO's sign-off: 6 h 29 min 2 s; the
hand-off then took at least 24 min (r14's whole hand-off: 22 min 26 s),
so the whole run takes about 7 h on this machine, against about six hours
asked. On r13's machine the same steps took about 7 h 40 min.
