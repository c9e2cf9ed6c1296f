=============================================
Run r16: make signoff of the mended RTL
=============================================

1. Run
======

Run r16 lays out the RTL after the mends of commit e0b4882 (below) with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the project's
checkout, from an empty build folder on the machine of run r15. Synthesis
ran first on its own (``make synth NUM_CORES=8``, 23:09:11 to 23:13:59 UTC
on 26 December 2026), and ``make signoff`` started at 23:15:17 and carried
it by its stamp. The flow's inputs (rtl/, flow/, eco/ and the route fix)
are those of commit e0b4882 byte for byte (a checksum list taken at the
start matches the commit), and later commits change only the bench, the
unit benches, the documents, design.json and the README.

The RTL changes against release 1.0, each with a top-level run that fails
on the release RTL and passes here (commit f0370d4):

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Run
   * - ``rrs_timing``
     - A PRE to a closed bank is legal on both slots, and ``t_rp`` counts
       again from it. Before, it waited at the head of the issue stage for
       ever and the rank stopped.
     - ``pre_closed_bank``
   * - ``rrs_bank_table``
     - The row table is reset, so a bank without an ACT since reset
       reports row 0.
     - ``closed_bank_row``
   * - ``rrs_epoch``
     - EPOCH_REFS 0 acts as 1 in the flip decision and the REFs left.
     - ``epoch_refs_zero``
   * - ``rrs_req_in``
     - Hold (a) compares the bank only for ACT, RD, WR and PRE.
     - ``reserved_code_hold``
   * - ``rrs_copy_buf``
     - The write data schedule has 253 stages, for every WR_LAT from 4 to
       255 (it was capped at 63).
     - ``wr_lat_high``
   * - ``rrs_swap_seq``
     - An urgent walker holds new swaps while it is busy, as a deferral
       does.
     - ``walker_urgent_first``
   * - ``sparrow_rrs``
     - The ``test_mbist`` synchronizer is not reset.
     - ``mbist_pin_reset``

The func mode now leaves the MBIST active flag free, so sign-off times the
paths that it launches at 1.0 GHz; the flow's own constraints always left
it free. ``make ci`` runs the constraint check's two bad inputs, and
``make signoff`` runs the own checks beside the first sign-off run and the
hand-off beside the second.

The functional groups of sign-off were run first on the sources of commit
f0370d4 (``signoff run signoff/sparrow_rrs.toml --only
design,bench,coverage,mutants -j 4``, beside the flow): design 14 of 14,
bench 16 of 16 (24 runs in 12 lists), coverage and mutants passed, with
the survivors 2, 27, 91 and 96 of release 1.0.

2. Synthesis to detailed routing
================================

Synthesis gives 87,963 cells and 37,146 um2 (release 1.0: 88,564). The
stages ran beside the bench builds and the functional sign-off groups, so
they took longer than r15's.

.. list-table::
   :header-rows: 1

   * - Stage (ends at, UTC)
     - Time (r15's)
     - Peak memory
   * - Synthesis (23:13:59)
     - 4 min 48 s (2 min 50 s)
     - 0.7 GB
   * - Floorplan, grid, global placement, resizing, detailed placement
       (23:31:00)
     - 15 min 43 s (9 min 15 s)
     - 2.0 GB
   * - Clock tree with repair (23:40:36), 3,231 hold buffers
     - 9 min 35 s (5 min 37 s)
     - 2.1 GB
   * - Global routing with repair (00:06:41): 74 buffers on 37 nets, 28
       buffers, 886 hold buffers, setup and hold met at their 10 ps margins
     - 26 min 6 s (16 min 15 s)
     - 3.7 GB
   * - Detailed routing and fill (02:12:27): 26,701, 2,599, 1,619, 32, 3,
       3 and 0 violations after passes 0 to 6
     - 2 h 5 min 13 s, router (1 h 0 min 31 s)
     - 37.9 GB

3. Repair after routing
=======================

Before the first round, on the extracted routed database: setup -4.47 ps,
hold +0.57 ps. Round 1 buffered 12 nets for slew or load, repaired 63
setup endpoints and 4 hold endpoints (4 hold buffers), swapped 48 cells to
another flavor, and sent 245 nets to the router.

.. list-table::
   :header-rows: 1

   * - Round (ends at, UTC)
     - Router
     - After the router, extracted
   * - 1 (04:10:54)
     - 1 h 50 min, 1,876, 267, 218 and 0 violations, up to 35.6 GB (r15:
       31 min 49 s); no router patch on a supply shape
     - setup +12.83 ps, hold +5.32 ps
   * - 2 (04:20:55) and 3 (04:31:33)
     - not run: the routed design meets setup, hold, slew and load
     - as round 1

Rounds 2 and 3 found nothing to repair, yet each extracted the design
twice (about 5 minutes each time), so 20 minutes went on rounds without a
change. The final database was written at 04:32:05 and the GDS at
04:41:59, 5 h 26 min 42 s after the start (r15: 3 h 5 min 6 s). The
routers took most of the difference: the flow's ran beside the bench
builds and the functional sign-off groups, and the repair's first router
needed two passes of about 40 minutes each on this layout.

4. CI constraint check on its bad inputs
========================================

``make ci-checks-fail`` on r16's globally placed database (03:26, beside
the router) failed each bad input on its own finding, as required:

::

    ci_checks: [WARNING STA-0366] port 'sch_grant' not found.
    ci_checks: unconstrained endpoint phy_cmd0[0]

5. Own checks and the closed design's sign-off
==============================================

The own checks and ``signoff run signoff/sparrow_rrs.toml -j 6 --record``
started at 04:41:59, side by side. First results of the own checks: SLVT
6.28% of cells (5,819 of 92,655), bumps and scan chains (17 chains,
14,449 scan flops) pass, and every bad input fails. The clock-tree check
fails at SS as on release 1.0 (pending row clock_tree):

::

    FAIL clk at SS: insertion 429.6 ps (limit 350), skew 131.5 ps (limit 80), extracted parasitics
    PASS clk_reg at SS: insertion 141.7 ps (limit 350), skew 23.1 ps (limit 80), extracted parasitics

By 06:35 ``signoff`` had passed lock, rebuilt, size, placement,
structure, design, grid, lvs (7 of 7), equiv, crossings, coverage,
electrical (19 of 19), parasitics, corners, slack (60 of 60, every mode
and corner, the func mode with the MBIST active flag free) and macros. The
end of the session at about 06:45 stopped it before its verdict.

On 27 December ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was
started again at 08:21 on the same build folder. Every stage to the GDS
was carried by its stamp. The own checks ended with the same verdicts:
floorplan, SLVT, bumps, scan chains, scan shift (17 chains, 2,685 shifts)
and reset propagation (10 of 10) pass, every bad input fails, and the
clock tree misses at each corner:

::

    FAIL clk at SS: insertion 429.6 ps (limit 350), skew 131.5 ps (limit 80), extracted parasitics
    FAIL clk at TT: insertion 349.0 ps (limit 350), skew 114.4 ps (limit 80), extracted parasitics
    FAIL clk at FF: insertion 308.2 ps (limit 350), skew 105.9 ps (limit 80), extracted parasitics

The sign-off run passed lock, rebuilt, design, size, placement, structure,
grid, equiv, lvs and crossings (12 of 12, in 6,216 s). Meanwhile two more
RTL faults had been mended (commit 00bc5b7), and the layout of that RTL,
run r17, was started beside it in its own build folder. At 10:24:52 the
kernel's out-of-memory killer stopped r16's sign-off run, whose OOM score
had been raised so that r17's detailed router would be kept. Run r16
therefore has no sign-off verdict. Its IR ECO, the ECO's sign-off and the
hand-off were not run, and its figures are superseded by those of r17.

.. image:: r16_layout_closed.png

The closed design's final database, drawn by ``scripts/layout_png.py``
(macros dark grey, tracker red, RIT blue, hazard window and timing checker
green, sequencer yellow, copy path purple, other logic teal).

6. CI
=====

``.ci/run`` in a fresh clone of commit 06ebf42, with an empty HOME, a bare
environment (``env -i`` with PATH alone) and at a lower priority (nice 5),
beside this run's own checks and sign-off run, passed in 78 min 25 s
(04:42:41 to 06:01), ending '8 passed, 0 failed'. It ran the new bench
runs, the constraint check's two bad inputs and the rest of ``make ci``.
Sharing the machine with the sign-off run's own builds and mutants made
it slower than r15's 21 min 34 s.
