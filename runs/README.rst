===================
Implementation runs
===================

1. Runs
=======

Each row is one run of the flow from a clean synthesis, except r14, which
carried r13's stages to the GDS by their stamps. Slack is at the SS
corner, from the project's own OpenSTA report on the run's database
(``scripts/report_timing.tcl``), with placement parasitics and ideal clocks
up to r03, and with the built tree and placement or global-route
parasitics from r04. Hold, routing overflow and DRC are
given once the run reaches the stage that judges them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / mbist (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells and macros)
   * - r01
     - c219b69 with uncommitted unit edits
     - pin placement (stopped)
     - -408 before repair
     - not read
     - not judged
     - not run
     - not run
     - 37,909 (synthesis)
   * - r02
     - a879dd4
     - detailed placement
     - +44 / +44
     - 0 / 0
     - not judged (ideal clocks)
     - not run
     - not run
     - 38,694 (56% of the core)
   * - r03
     - ff98d69
     - detailed placement
     - +68 / +68 (shift +142)
     - 0 / 0
     - not judged (ideal clocks)
     - not run
     - not run
     - 38,628 (56% of the core)

   * - r04
     - 26ec73a (placement), de5d0c5 (clock tree onwards)
     - detailed routing, stopped (not converging)
     - +17 / +14 after the tree; -9 / +2 at global route
     - 0 after the tree; -9 / 0 at global route
     - FF -122, TNS -744 at global route
     - 0
     - 5,174 router violations after three passes
     - 36,817 at synthesis; cells not read after routing
   * - r05
     - de5d0c5 with the stock leaf clusters, on r04's placement
     - global route, repair stopped
     - +1.1 after repair at global route (flow's report)
     - not read
     - hold -196 at global route before repair, 1,257 endpoints (flow's report)
     - 0
     - not run
     - not read

   * - r06
     - tree stage after de5d0c5 (a buffer for each SRAM), on r04's placement
     - global route (trial)
     - +1 after repair at global route (flow's report)
     - not read
     - FF -155, TNS -2,691 at global route (-225 over 591 endpoints before repair)
     - 0
     - not run
     - not read
   * - r07
     - r06's tree, global routing and onwards of 573e68e (M2 and M3 derated more), on r04's placement
     - GDS, router stopped after passes 0 to 2; whole sign-off run
     - +3 / +3 at global route; sign-off -24 / -24 on the routed database
     - 0 at global route; sign-off -80 (func)
     - +8.7 at FF at global route; sign-off -10.0 at FF (13 endpoints)
     - 0
     - 2,412 router violations; 102 shorts in lvs
     - 13,380 cells (sign-off ``cell_area_um2``) and 25,855 macros
   * - r08
     - 41b11de, ``make signoff`` on a clean checkout (30 ps repair margins)
     - GDS, router stopped after passes 0 to 2; whole sign-off run, SIGNOFF OPEN
     - +30 at global route; sign-off -3.8 / -3.8 on the routed database
     - sign-off -3.8 (func, 1 endpoint)
     - +15.0 at FF at global route; sign-off -14.8 at FF (5 endpoints)
     - 0
     - 2,617 router violations (sign-off 2,248); 87 shorts in lvs
     - 14,492 cells (sign-off ``cell_area_um2``) and 25,855 macros
   * - r09
     - d8657f9, ``make signoff`` on a clean checkout, finished with ``ECO=0``
     - GDS with the router converged (64 passes); whole sign-off run, SIGNOFF FAIL on three stale pending rows
     - +13.6 at global route; sign-off -0.4 / -0.4 on the routed database
     - sign-off -0.4 (func, 1 endpoint)
     - +10.0 at global route; sign-off -2.5 at FF (1 endpoint)
     - 0
     - 10 router violations; 27 deck markers; lvs clean
     - 13,502 cells (sign-off ``cell_area_um2``) and 25,855 macros
   * - r10
     - e3100d1 (to routing), a7a3016 (repair, final), bb565b2 (sign-off run)
     - GDS after the repair, whose router routed every net again; whole sign-off run, SIGNOFF FAIL
     - -0.6 at global route; sign-off -55.1 / -55.1 on the repaired database
     - sign-off -453.7 (func, 23 endpoints)
     - sign-off +0.8 at FF
     - 0
     - router clean at pass 6; sign-off 41,965 router-check violations, 45,732 deck markers, 14 shapes missing from the GDS, all on the repair's wiring without patches
     - 13,725 cells (sign-off ``cell_area_um2``) and 25,855 macros
   * - r11
     - 4196dbc (to routing), 2a3e4bc (repair round 1), 25acdcf (round 2, by hand), efc1bd5 (sign-off run)
     - GDS after two repair rounds that route only their changed nets; whole sign-off run, SIGNOFF FAIL on a stale pending row and a missing bump file, with slack and electrical open
     - +11.7 at global route; sign-off -2.3 / -2.3 on the repaired database
     - sign-off -2.3 (func, 1 endpoint)
     - sign-off +5.4 at FF
     - 0
     - router clean at pass 6 and after each repair round; sign-off routing, DRC and LVS clean
     - 13,502 cells (sign-off ``cell_area_um2``) and 25,855 macros
   * - r12
     - a5de4b2 (to routing), bbb3908 (repair rounds 1 and 2), b3e80fc (round 3 by hand, final database, GDS, own checks and sign-off run)
     - GDS after three repair rounds, the third by flavor swaps; whole sign-off run, SIGNOFF OPEN with only the goal of 1,000 requests per 1,000 cycles open
     - +11.7 at global route; sign-off +20.2 / +20.2
     - 0
     - sign-off +5.3 at FF
     - 0
     - router clean at pass 6 and after each repair round; sign-off routing, DRC and LVS clean
     - 13,505 cells (sign-off ``cell_area_um2``) and 25,855 macros
   * - r13
     - 0f830be (``make signoff`` from a fresh clone, nothing by hand)
     - GDS after two repair rounds (the third found nothing to repair);
       whole sign-off run, SIGNOFF OPEN with only the goal of 1,000
       requests per 1,000 cycles open; IR ECO and hand-off after it
     - +11.7 at global route (repeats r12); sign-off +20.16 / +20.16
     - 0
     - sign-off +4.92 at FF
     - 0
     - router clean at pass 6 and after each repair round; sign-off routing, DRC and LVS clean
     - 13,505 cells (sign-off ``cell_area_um2``) and 25,855 macros
   * - r14
     - 820a83c, release 1.0 (``make signoff`` from a fresh clone; the
       stages to the closed design's GDS carried from r13 by their
       stamps, the rest run anew)
     - closed design as r13, SIGNOFF OPEN (goal only); IR ECO to its
       final database and GDS, SIGNOFF OPEN (goal only); IR report,
       views and MBIST on the netlist
     - sign-off +20.16 / +20.16 closed; +1.30 / +1.30 after the ECO
     - 0
     - sign-off +4.92 at FF closed; +4.75 after the ECO
     - 0
     - sign-off routing, DRC and LVS clean before and after the ECO
     - 13,505 cells closed, 13,510 after the ECO, and 25,855 macros

   * - r15
     - beb03f8 (``make signoff`` from a fresh clone and an empty build
       folder; flow inputs as release 1.0)
     - closed design and IR ECO as r13 and r14, both SIGNOFF OPEN (goal
       only), 3 h 5 min to the GDS, 6 h 30 min to the IR table; views and
       March C- on the netlist passed, the last hand-off step unfinished
     - sign-off +20.16 / +20.16 closed; +1.30 / +1.30 after the ECO
     - 0
     - sign-off +4.92 at FF closed; +4.75 after the ECO
     - 0
     - sign-off routing, DRC and LVS clean before and after the ECO
     - as r13
   * - r16
     - e0b4882 (flow inputs; ``make signoff`` in the checkout from an empty
       build folder, the mended RTL)
     - closed design's GDS (5 h 27 min) and own checks; its sign-off
       stopped twice before a verdict (end of session, then out of memory
       beside r17), superseded by r17
     - flow report, extracted: -4.47 before the repair, +12.83 after it
       (func)
     - 0 after the repair
     - +0.57 ps before the repair, +5.32 after it (flow report, extracted)
     - 0 (global route)
     - 0 router violations (flow and repair routers)
     - 37,146 (synthesis, 87,963 cells; 92,655 standard cells placed)
   * - r17
     - 00bc5b7 (flow inputs; ``make gds`` in its own flow folder, then
       ``make signoff`` from the stamps, the window depth and refresh
       spacing RTL)
     - GDS after two repair rounds; own checks pass except the clock
       tree, which reads behind the listed miss (465.7/162.3 ps at SS);
       the closed design's sign-off passed 16 groups (slack and
       electrical among them) and stopped with the session, no verdict;
       superseded by r18 for its clock tree
     - sign-off timing reports, closed design: +39.0 (func, SS); flow
       report, extracted: -41.88 before the repair, +20.68 after it
     - 0 after the repair
     - sign-off timing reports, closed design: +5.2 at FF; +5.27 after
       the repair (flow report, extracted)
     - 0 (global route)
     - 0 router violations (flow and repair routers)
     - 37,342 (synthesis, 89,623 cells; 94,433 standard cells placed)
   * - r18
     - 77d5d06, then 0b7d949 (flow inputs; ``make gds`` in the checkout
       from r17's placement stamps, r17's RTL with tree T18; repeated
       with ``make signoff`` from an empty build folder on a new machine,
       equal to global route)
     - routed (0 violations after pass 6); the repair after routing's
       first round was in its router at the end of the session; ``clk``
       read 440.8/98.4 ps at SS, 348.7/81.9 at TT and 304.6/76.0 at FF on
       the routed design; not taken further, superseded by r19 for its
       clock gates
     - flow report, extracted: -13.71 before the repair (+12.18 at global
       route against its 10 ps margin)
     - -66.17 before the repair
     - +2.94 before the repair (flow report, extracted)
     - 0 (global route)
     - 0 router violations (flow router)
     - as r17 (the same synthesis and placement)
   * - r19
     - a5291a2 (flow inputs), then 806a58a (``make signoff`` from
       detailed routing on; an empty build folder on a new machine,
       r18's RTL and tree with ICGx8DC clock gates)
     - closed design after three repair rounds; own checks pass except
       the clock tree (440.5/95.3 ps at SS, within the closed-design
       figures listed for the miss); the closed design's sign-off run
       wrote its record rows, but its verdict was lost with the build
       folder; IR ECO and hand-off unfinished; superseded by r20
     - flow report, extracted: -24.71 before the repair, +13.80 after
       it (func)
     - -285.55 before the repair, 0 after it
     - -0.54 before the repair, +3.41 after it (flow report, extracted)
     - 0 (global route)
     - 0 router violations (flow and repair routers)
     - 13,936.1 um2 of cells in the closed design (its sign-off record
       rows); 89,610 cells at synthesis, 94,223 standard cells in the closed design
   * - r20
     - 8df37ab, then 716f000 from the repair after routing (``make
       signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from an empty build
       folder; r19's sources with the margin step that buffers only
       behind a weaker driver and splits a net over a limit behind a
       stronger one)
     - routed (0 violations after pass 7, as r19); the repair after
       routing's first round was in its router when this table was
       written
     - flow report, extracted: -24.71 before the repair
     - -285.55 before the repair
     - -0.54 before the repair (flow report, extracted)
     - 0 (global route)
     - 0 router violations (flow router)
     - as r17 (the same synthesis and placement)


2. Records
==========

- ``r01_first_synthesis.rst``: first synthesis, cell count and hazard depth.
- ``r02_trial_placement.rst``: the trial netlist placed on the designed
  floorplan.
- ``r03_placement.rst``: the same with the constraint and RIT fixes of r02.
- ``r04_first_full_pass.rst``: the first clock tree and routing, the r05
  trial of the stock leaf clusters and the r06 trial of SRAM clock buffers.
- ``r07_first_routed_gds.rst``: the global-route layer trial, the first
  detailed routing to a GDS, the first whole sign-off run and the first IR
  report (``r07_ir_vdd.png``).
- ``r08_clean_checkout.rst``: ``make signoff`` on a clean checkout, its
  whole sign-off run and the trial of smaller leaf clusters.
- ``r09_clean_checkout.rst``: ``make signoff`` on a clean checkout with
  the RTL changes after the freeze and the designed tree, routed to
  convergence, and the stop of the repair stage after routing.
- ``r10_clean_checkout.rst``: ``make signoff`` on a clean checkout with
  the stacked macros apart and the trunk's spacing rule, routed clean at
  pass 6, the three failures of the repair after routing, the sign-off
  findings on its wiring and their cause (the repair's extraction dropped
  the router's patches).
- ``r11_clean_checkout.rst``: ``make signoff`` stages on a clean checkout
  with tree T13b and the repair after routing that keeps the router's
  patches, in two rounds; routing, DRC and LVS clean in sign-off.
- ``r12_clean_checkout.rst``: r11 repeated to routing, the repair after
  routing with buffers for nets near a limit and flavor swaps in later
  rounds, the lost wires of swapped cells and their routing; SIGNOFF OPEN
  with only the workload goal open.
- ``r13_release.rst``: ``make signoff`` from a fresh clone of the release
  candidate, with the trials of the swap-only round without router and of
  the IR ECO's hold round before it.
- ``r14_release.rst``: ``make signoff`` of release 1.0: the closed
  design's sign-off, the IR ECO and its sign-off, the IR before and after
  it (``r14_ir_before_vdd.png``, ``r14_ir_after_vdd.png``,
  ``r14_ir_before_vss.png``, ``r14_ir_after_vss.png``), the views and
  March C- on the post-ECO netlist.
- ``r15_empty_build.rst``: ``make signoff`` from an empty build folder on
  a new machine, every stage in one run, with its stage times and CI
  beside it.
- ``r16_mended_rtl.rst``: ``make signoff`` of the mended RTL (PRE to a
  closed bank, row 0 after reset, EPOCH_REFS 0, reserved codes, WR_LAT to
  255, urgent walker, MBIST pin through a reset) from an empty build
  folder.
- ``r17_window_refresh.rst``: the layout of the RTL with the hazard window
  of ``HAZARD_DEPTH`` + 1 entries and the REF spacing of PRE and PREA,
  and the functional sign-off of its sources.
- ``r18_clock_tree.rst``: the current RTL with tree T18 (a repeater at
  the root for every tap, bounded tap balancing and leaf balancing), the
  layout first meant to be signed off for it, its repeat from an empty
  build folder, the tree on its routed design and the repair after
  routing.
- ``r19_clock_gates.rst``: the current RTL with tree T18 and ICGx8DC
  clock gates against the clock slew limit at TT, its repair after
  routing in three rounds and the margin step's buffer behind a strong
  driver, its closed design's own checks and the sign-off run whose
  verdict was lost.
- ``r20_current_sources.rst``: the current sources, with the margin step
  that buffers only behind a weaker driver, from an empty build folder,
  the layout to be signed off for them.
- ``signoff.csv``: the figures of the whole sign-off runs of r13 and r14
  (``--record``), the closed design under ``sparrow_rrs`` and the block
  after the IR ECO under ``sparrow_rrs_eco``; r14 wrote the same
  figures.
- ``b01_workload_rate.rst``: the workload's request rate at the bench, its
  causes and the slot-1 yield that followed.
- ``b02_workload_full_rate.rst``: the workload timed at its slot-0 cycle
  around the engine's copy, from 410 to 999 requests per 1,000 cycles.
- ``c01_clock_tree_trials.rst``: the designed clock tree's trials T0 to T13
  at global route, T7 after one and three router passes at every corner,
  the placement density trials and the map of the router's markers
  (``c01_markers_pass0.png``, ``c01_markers_pass2.png``).
- ``m01_mbist_netlist.rst``: March C- on the netlist of trial T7's routed
  database from the register port and from ``test_mbist``, fault-free and
  with a stuck-at cell, against the reference model.
- ``v01_views_trial.rst``: ``make views`` on trial T7's database, the
  driving cells taken out of the timing views and the views check.
- ``e01_ir_eco_trial.rst``: the IR ECO on a copy of trial T7's routed
  database up to the incremental global route, the drop before and after
  it and the stopped detailed route (``e01_ir_*.png``).
