=========================================
Run r10: make signoff on a clean checkout
=========================================

1. Run
======

Run r10 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit e3100d1 with an empty build folder and the pinned 8 threads. It is
the first full run with the flow changes after run r09: 0.5 um between
stacked table macros, the trunk's spacing rule at the default width and
not on the root's net, tree T10b (SRAMs far from every leaf on repeated
taps of their own, a two-stage trunk), and the repair after routing with
its router in a process of its own.

The repair after routing failed twice in its router and once in its cell
choice (section 4). Each time the flow was fixed, the checkout was brought
forward to the fix and ``make signoff SIGNOFF_ARGS=--record`` was started
again. The stamps, which hash each stage's inputs, reused synthesis to
detailed routing, so only the repair and what follows it ran again. The
stages up to routing therefore come from commit e3100d1, the repair and
the final database from commit a7a3016, and the own checks and the
sign-off run from commit bb565b2, which adds only pending rows and this
record. The changes after e3100d1 touch only the repair stage, the bump
check's bad inputs, unit benches, the pending list and documents. The own
checks and the sign-off run were started by hand, side by side, instead
of one after the other inside ``make signoff``.

The stages took the following times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 3 min 20 s
     - 0.6 GB
   * - Floorplan, grid, global placement, resizing, detailed placement
     - 9 min
     - 2.0 GB
   * - Clock tree with repair
     - 7 min 13 s
     - 2.1 GB
   * - Global routing with repair
     - 45 min 12 s
     - 3.7 GB
   * - Detailed routing, passes 0 to 6
     - 57 min 35 s
     - 37.1 GB
   * - Repair after routing, repair and incremental global route
     - 3 min 53 s
     - 4.5 GB
   * - Repair after routing, detailed route of every net
     - 1 h 17 min (router 1 h 4 min, passes 0 to 6)
     - 36.5 GB

2. Tree and global routing
==========================

The tree step inserted 3,111 hold buffers. The repair at global route
added 260 slew buffers in 139 nets, 102 setup buffers and 18 hold
buffers (r09: 119 slew and 816 hold buffers). Its hold table first grew
to 3,570 buffers and then fell back to 13 in one iteration, and the
repair ended at -0.6 ps against its 10 ps margin (RSZ-0064). Global
routing had no overflow, with M2 at 37.1% and M3 at 38.6% (r09: 36.8%
and 38.1%).

At global route ``clk`` read 334.5 to 572.3 ps at SS, later than trial
T10b on r09's placement (339.4 to 406.5 ps). The east taps came 80 to
100 ps after the others, because the tree builder moved every tap from
the root to its group and left the root's net across the die, and the
balancing after the tree, on placement parasitics, did not see it. Trial
T13 in runs/c01_clock_tree_trials.rst gives the cause and a tree that
reads 372.8 to 449.6 ps on the same placement.

3. Detailed routing
===================

Detailed routing converged to no violations at pass 6 in 57 min 35 s at
37.1 GB, against 10 violations after 64 passes in 2 h 43 min at 40.2 GB
on run r09. The router's counts after each pass were as follows.

.. list-table::
   :header-rows: 1

   * - Pass
     - r09
     - r10
   * - 0
     - 26,401
     - 26,952
   * - 1
     - 2,859
     - 2,690
   * - 2
     - 1,852
     - 1,517
   * - 3
     - 76 (pass 3 of 64)
     - 26
   * - last
     - 10 (pass 64)
     - 0 (pass 6)

The four M4 spacing markers of r09 at the abutted table macros' top pins
and the six Rect Only markers on the clock root's double-width nets did
not come back: the stacked macros now stand 0.5 um apart, and the root's
net keeps the default rule. The routed wire is 987,367 um with 1,104,830
vias.

4. Repair after routing
=======================

The repair read setup -54.69 ps (TNS -563.85 ps) and hold +3.18 ps at SS
and FF on the extracted routed design, with 84 slew and 3 capacitance
misses. The stage then failed three times.

- Its router, in a process of its own, routed every net again beside the
  old wires. The database keeps the global route's guides for all nets
  (98,695 nets with guides and wires), and the router takes every net that
  has a guide. Its first pass reached 3.2 million violations at 80% and
  42 GB, and it was stopped. A probe with the guides of unchanged nets
  cleared found no violations in the first fifth of that pass but grew to
  36 GB, and was stopped too. The router now removes every signal net's
  wires and routes the whole design again from the guides.
- The repaired design then read setup -187.98 ps at SS once routed. The
  fill step, in which the repair runs, sets no list of barred cells, so
  the slew repair used 30 HB1xp67 delay cells as long-wire buffers (356
  to 393 ps of slew), and the setup repair saw their new nets only through
  wire-load estimates. The repair now bars the flow's cells again and
  frees the HB cells only for the hold repair.

The third attempt inserted 66 slew buffers in 85 nets, resized 23 cells
and split 3 loads for setup (+10.1 ps against its 10 ps margin) and added
2 hold buffers, so 92 cells were new, resized or moved and 130 nets had
changed. Its router then routed every net again from the guides, with
26,954, 2,725, 1,645, 28, 3, 3 and no violations after passes 0 to 6, in
1 h 4 min at 36.5 GB, to 984,807 um of wire and 1,104,694 vias.

The new wiring undid the setup repair. Read on the flow's extraction after
the route, setup at SS was -55.13 ps (TNS -453.73 ps) and hold +0.81 ps,
against -54.69 ps and +3.18 ps before the repair, and the slew repair held
only in part (worst place19014/A at 0.375 ns). Repairing a design whose
every net is routed again cannot hold a margin of 10 ps, so the repair
needs either an incremental route of the changed nets alone or margins
that cover the change of routing, and neither is in this run.

5. Own checks
=============

``make -k own-checks`` ran on the final database beside the sign-off run.
Every check passed and rejected its bad inputs except the clock tree,
which failed as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion / skew (ps)
     - ``clk_reg`` insertion / skew (ps)
   * - SS
     - 505.2 / 164.1
     - 148.2 / 24.3
   * - TT
     - 425.7 / 147.5
     - 117.7 / 20.0
   * - FF
     - 384.4 / 142.3
     - 102.5 / 18.1

The other checks read: floorplan (outline 289.980 x 241.650 um, ratio
1.2000, 54.44% starting utilization, 13 macros placed as planned), SLVT
5.86% (5,631 of 96,071 cells), 17 scan chains of 14,257 flops within 0.1%
of each other, the scan shift of all 17 chains (2,649 shifts), the reset
simulation (10 passed), and the bumps (240 feed points on 15 VDD and 15
VSS bumps), with the new case of a missing M9 strap rejected.

The clock tree is 48 ps later at SS than run r09's, because the east taps
came late (section 2).

6. Sign-off
===========

``make signoff-run SIGNOFF_ARGS=--record`` ran on the final database in
1 h 10 min and ended as follows.

::

    SIGNOFF FAIL sparrow_rrs (not signed off): 21 passed; failed: routing,
    drc, lvs, clocks; open: slack, electrical, goals

The following table gives each group that did not pass.

.. list-table::
   :header-rows: 1

   * - Group
     - r10
     - r09
   * - routing
     - 41,965 violations in sign-off's router check (27,443 M2 minimum
       area, 6,897 M3 and 2,236 M4 corner spacing, the rest end of line
       and M5 and M6)
     - 10
   * - drc
     - 45,732 deck markers (42,187 V1 enclosure by M2, 3,099 M3 and 406
       M2 corner spacing, 33 V1 corner spacing, 6 M4 and 1 M2 spacing)
     - 27, all on the trunk's double-width wires
   * - lvs
     - 14 M2 wires, vias or pins of the database missing from the GDS
       (first at 132.816, 3.357 um)
     - clean
   * - clocks
     - port skew of ``clk`` 55.4 ps at SS and 50.8 ps at TT against 50 ps
     - met
   * - slack
     - setup -55.1 ps at SS in func and mbist (23 endpoints, TNS
       -453.7 ps); hold met at every corner (+0.8 ps at FF)
     - setup -0.4 ps, hold -2.5 ps
   * - electrical
     - slew over 0.32 ns on 16 pins at SS and 1 at TT, one output over
       its load limit at every corner
     - slew over on 81 pins at SS and 2 at TT
   * - goals
     - 999 requests per 1,000 cycles
     - 999

The router of the repair counted no violations after its pass 6, but
sign-off's router check and the deck find tens of thousands on its
wiring. The kinds (minimum area on M2, V1 enclosure by M2, corner
spacing) are those that the router mends with patches and end-of-line
extensions, so its wiring seems to have reached the database without
them. A DEF written from the main route's database holds 178,886 patch
rectangles (RECT) in 2,199,402 wire segments, while the DEF that sign-off
exported from the final database holds none in 296,499 segments. Why the
repair's router, run from ``flow/tcl/eco_route.tcl`` on a database whose
signal wires were removed, leaves its patches out has not been found.
The database that this script writes after its route already holds none,
so they are lost in that process, not in the final report or the GDS. The main route before the repair also
counted none and has not been through sign-off, so a run with ``ECO=0``
from the same routed database is the next check.

Passed: lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of
24), size, equiv, rtl, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, sdc, constrained, exceptions and rebuilt.
The drop at the workload's power (56.0 mW) was 2.045% on VDD (14.3 mV at
``clkbuf_leaf_43_clk_tap_net_south_3_regs``, 167.508, 9.450 um) and
1.798% on VSS (12.6 mV at 167.022, 53.460 um) against 2.4%, so 2.56% and
2.25% at 1.25 times the power against 3%. Clock slew was 56.8 ps. The
design has 96,071 cells (88,564 at synthesis) with 13,725 um2 of cell
area.

7. Not run
==========

The IR ECO, its own sign-off, the IR report before and after it, and the
hand-off views and the MBIST netlist simulation on the final database
did not run on r10. ``make signoff`` was stopped after its own checks and
run as ``make -k own-checks`` and ``make signoff-run`` side by side, to
save 15 minutes, and the session's time ran out before the ECO, which
routes every net again, could run.

8. The main route without the repair
====================================

After the sign-off run, the repair's databases were set aside and ``make
gds ECO=0`` built a final database from the main route, whose GDS holds
the router's 178,886 patch rectangles. ``signoff run --only routing,lvs``
on it found one short, VSS to net ``_000956_`` on M4 at 212.031,
18.912 um, in both groups (with one end-of-line keep-out at the same
place), against 41,965 router-check violations and 14 missing shapes on
the repair's wiring. The other groups were not run on this database.

9. Why the repair's wiring lost its patches
===========================================

The repair extracted the routed design in its own session (eco.tcl)
before it wrote its database, and its router's script did the same after
routing (eco_route.tcl). Extraction orders every net's wire again and
drops the router's patch rectangles from it. On the flow's small test
design (gcd, routed on this machine in 4 min) a routed database read
back 566 RECT entries in DEF, and 59 after ``extract_parasitics`` in the
same session, while routing every net again from its guides, or only the
nets whose wires were removed, kept all of them. On run r10 this explains
both the 3.2 million violations of the repair's first router attempt,
which met the stripped wires of all nets, and the 27,443 M2 minimum-area
violations and the missing shapes of sign-off's checks on the final
database.

The flow after run r10 (commit 2a3e4bc) extracts the design for the repair
in a process of its own, writes the router's database before any
extraction, and lets the repair's and the IR ECO's routers route only the
nets whose wires the repair removed. The repair on r10's routed database
with these scripts gave the same result as before (66 slew buffers, 23
resized cells, 3 load splits, 2 hold buffers, 130 nets to route again).
Its router, routing only those nets, ended pass 0 with 2,218 violations
after 19 min 52 s at 35.3 GB and was stopped in pass 1 to give the memory
to run r11's main route; whether it converges was not seen on r10.

The VSS short of section 8 is a patch: net ``_000956_`` has two M4 patch
rectangles west of its via at 212.121, 18.924 um, and the outer one
(212.031 to 212.068, 18.912 to 18.936 um) shares a 1 nm edge with the M4
landing (211.928 to 212.032, 18.888 to 18.912 um) of the VSS via stack
from M2 to M5 under the M5 strap at 211.98 um. The router counted no
violation there. scripts/route_fix/patch_touches.py, run on the final
database's DEF and its supply boxes, lists this patch and no other of
the 178,886. The flow now runs it after the repair's router and the IR
ECO's router, and routes any net that it lists again beside an
obstruction over the supply shape (flow/tcl/route_fix.tcl).
