==========================================================
Run r17: layout of the window depth and refresh spacing RTL
==========================================================

1. Run
======

Run r17 lays out the RTL of commit 00bc5b7 with ``make gds NUM_CORES=8
BUILD=build/flow17``, from an empty flow folder in the project's checkout,
started at 08:35:43 UTC on 27 December 2026. It ran in a folder of its own
because run r16's sign-off was still reading build/flow. Before the repair stage
ran again, r16's folder was renamed build/flow_r16 and r17's build/flow,
the folder that the sign-off configuration and the own checks read; the
stamps' content hashes matched the checkout, so no stage before the
repair ran again. Its flow inputs
are those of commit 00bc5b7, and later commits change only the bench, the
documents, design.json and the README.

The RTL changes against run r16, each with a top-level run that fails on
r16's RTL and passes here (commit 7f4669c):

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Run and figures
   * - ``rrs_timing``
     - PRE and PREA wait ``t_rfc`` after a REF on both slots, as ACT and
       REF already did. Before, a PRE to a closed bank left 372 nCK after
       a REF at ``t_rfc`` 1,180 nCK.
     - ``ref_spacing``: every case leaves exactly ``t_rfc`` after the REF
       (1,180, 312 and 40 nCK)
   * - ``rrs_window``
     - The hazard window has ``HAZARD_DEPTH`` + 1 entries and counts an
       ACT or PRE only until it is shown, so hold (d) stops the input
       only above ``HAZARD_DEPTH`` outstanding requests.
     - ``full_rate_depth``: 1,000 requests accepted per 1,000 cycles at
       16, 17 and 18 outstanding (HAZARD_DEPTH 18), against 1,000, 967
       and 908 on r16's RTL

The bench's own DRAM timing check now flags any command within ``t_rfc``
of a REF. The timing checker's unit bench follows the same rule (two new
directed rules, 399,530 checks), and fails r16's RTL with 1,238 errors.
The repair after routing now skips the extraction and routing of a round
that follows a round which found the design met.

2. Synthesis to detailed routing
================================

Synthesis gives 89,623 cells and 37,342 um2 (r16: 87,963 and 37,146). The
stages ran beside r16's own checks and sign-off run, the bench builds of
the new runs and a functional sign-off run, so they took longer than
r15's.

.. list-table::
   :header-rows: 1

   * - Stage (ends at, UTC)
     - Time
     - Peak memory
   * - Synthesis (08:42:57)
     - 7 min 11 s
     - 0.7 GB
   * - Floorplan, grid, global placement, resizing, detailed placement
       (09:11:13)
     - 28 min 16 s
     - 2.0 GB
   * - Clock tree with repair (09:26:38), 3,157 hold buffers (r16: 3,231)
     - 15 min 23 s
     - 2.1 GB
   * - Global routing with repair (10:05:14): overflow 0, 415 buffers on
       223 nets, 72 setup buffers, 735 hold buffers (r16: 886), setup and
       hold met at their 10 ps margins (+10.11 and +10.01 ps)
     - 38 min 34 s
     - 3.7 GB
   * - Detailed routing and fill (12:34:13): 28,921, 3,120, 1,802, 42
       and 0 violations after passes 0 to 4 (r16: 26,701, 2,599, 1,619,
       32, 3, 3 and 0 after passes 0 to 6)
     - 2 h 28 min 27 s, router
     - 38.7 GB

3. Repair after routing
=======================

The first attempt at the repair stage ended with the session on 27
December, in its router's pass 1. The stage ran again from the routed
database (stamp ``route``) in ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, started at 15:43:38 UTC the same day with every
earlier stage carried by its stamp (log lines "inputs unchanged"), and
with nothing else running beside it. The repeat gave the same first round
as the first attempt, cell for cell.

Before the first round, on the extracted routed database, setup read
-41.88 ps (TNS -313.67 ps) and hold -9.28 ps (TNS -58.03 ps), against
-4.47 and +0.57 ps on r16, and some pins missed the 320 ps slew limit by up
to 126 ps. Figures after each router are from the flow's own extraction
of the routed database (func, SS for setup, FF for hold).

.. list-table::
   :header-rows: 1

   * - Round (ends at, UTC)
     - Repair
     - Router
     - After the router, extracted
   * - 1 (17:29:35)
     - 107 nets buffered for slew and load (77 buffers), 64 cells
       resized (53 of them by threshold voltage), one cloned, 25 hold
       buffers, 46 cells swapped to another flavor; 440 nets to route
     - 1 h 25 min 10 s; 3,978, 310, 255, 7 and 0 violations after passes
       0 to 4; up to 37.0 GB
     - setup -46.44 ps (TNS -1,076.68 ps), hold +2.64 ps; one net's slew
       460 ps and a group of pins on one net at up to 389 ps, over the
       320 ps limit
   * - 2 (19:11:40)
     - 11 nets buffered for slew (9 buffers), 10 cells resized (5 by
       threshold voltage), 5 hold buffers, 4 flavor swaps; 63 nets to
       route
     - 1 h 20 min 16 s; 569, 117, 111, 2 and 0 violations after passes 0
       to 4; up to 37.3 GB
     - setup +20.68 ps, hold +5.27 ps, TNS 0 for both, no slew or load
       miss
   * - 3 (19:16:24)
     - found the design met (message FLW-0984), nothing repaired
     - not run (message FLW-0958)
     - as round 2

After round 1's router, 11 nets were over the slew limit and the worst
path read -46.44 ps (its path report was not read).
Round 2's slew repair buffered those nets first, and its setup repair
then began from -7.80 ps against its 20 ps margin. No router patch of
either round touched a supply shape.

The final database was written at 19:16:49 and the GDS at 19:25:02, 3 h
41 min 24 s after the restart of the repair stage. It holds 94,433
standard cells (as counted by the threshold-voltage check; r16: 92,655),
13 macros of 25,855 um2, 11,630 timing repair buffers, 538 clock buffers
and 357 clock gates.

.. image:: r17_layout_closed.png

The picture above (``scripts/layout_png.py`` on the final database) shows
the placement by unit: tracker red, RIT blue, hazard window and timing
checker green, swap sequencer yellow, copy buffer violet, MBIST grey,
other logic teal, macros dark grey.

4. Functional checks of the sources
===================================

On the sources of commit 7f4669c, beside the flow: ``tb/run.sh`` passes
its 12 lists (26 runs), ``make unit`` and ``make formal`` (4 of 4) pass,
and ``signoff run signoff/sparrow_rrs.toml --only
design,bench,coverage,mutants -j 2`` passed design (14 of 14), bench (16
of 16, in 5,091 s beside the router), coverage (3 of 3) and mutants (2
of 2, in 6,045 s), with the survivors 2, 27, 91 and 96 of release 1.0
(pending row mutant_survivors). The run ends SIGNOFF PARTIAL, as a run of
four groups must.

5. Own checks and sign-off of the closed design
===============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` went on to its first
step, the own checks and the closed design's sign-off run with ``make
-j2``. Make gave both slots to the 14 own checks, so the sign-off run had
not started 4 minutes after the GDS. The make was stopped at 19:29, and
the two parts were started side by side by hand, each as the Makefile
runs it: ``make signoff-run SIGNOFF_ARGS=--record`` (log
build/lead/r17_signoff.log) and the own checks one at a time (``make
own-checks-serial``). The Makefile now names the sign-off run first and
runs the own checks as that one job (commit 594a77f).

The own checks of the closed design, each also rejecting its bad inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - pass: outline 289.98 x 241.65 um (1.2000:1), starting utilization
       54.75% (37,742 um2 of cells and macros)
   * - ``make check-vt``
     - pass: SLVT 6.98% of cells (6,591 of 94,433), limit 32%
   * - ``make check-bumps``
     - pass
   * - ``make clock-tree``
     - **fails**: ``clk`` 465.7/162.3 ps at SS, 374.9/134.7 at TT,
       328.0/120.1 at FF against 350/80 (r16: 429.6/131.5 at SS);
       ``clk_reg`` 168.6/28.8 ps at SS passes
   * - ``make check-chains``
     - pass: 17 chains, 14,564 scan flops
   * - ``make scan-shift``, ``make reset-xsim``
     - pass (reset: 10 of 10)

The sign-off run of the closed design (``signoff/sparrow_rrs.toml``, -j 6)
had passed lock, rebuilt, size, placement, structure, design (14 of 14),
grid, equivalence (6 of 6), LVS (7 of 7), crossings (12 of 12, 3,851 s),
parasitics (3 of 3), electrical (19 of 19), corners (14 of 14), slack (60
of 60, 5,292 s), coverage (3 of 3) and macros (11 of 11, 7,331 s) by
21:32; frozen and antenna are not applicable. Its timing reports, read
from the run folder, give the worst slack below (ns); the mbist mode's FF corner had not been written.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0390
     - +0.2825
     - +0.4268
     - +0.0217
     - +0.0134
     - +0.0052
   * - shift
     - +0.0390
     - +0.2825
     - +0.4268
     - +0.0217
     - +0.0134
     - +0.0052
   * - mbist
     - +0.0390
     - +0.2825
     - not written
     - +0.0217
     - +0.0134
     - not written

6. State at the end of the session
==================================

The first session stopped the repair's router in its pass 1 (about 14:10
on 27 December); the stage was run again as section 3 says. The second
session lands while the closed design's sign-off run is still in its
other groups (routing, DRC, bench, gate simulation, mutants, IR, power,
clocks, constraints and goals among them), so that run ends with the session and gives no verdict.
Run r17 is not taken further: its clock tree reads behind the figures
listed for the clock-tree miss (section 5), and run r18
(``r18_clock_tree.rst``) lays out the same RTL with a new tree. The
causes found on r17's tree are in ``c01_clock_tree_trials.rst`` (trials
on run r17's placement).
