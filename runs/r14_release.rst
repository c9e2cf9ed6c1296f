=====================================================
Run r14: make signoff of release 1.0 (commit 820a83c)
=====================================================

1. Run
======

Run r14 runs ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 820a83c, started at 18:43:17 UTC on 25 December 2026, with
nothing run by hand. Commit 820a83c is release 1.0.

It differs from commit 0f830be, which run r13 ran from an empty build
folder (runs/r13_release.rst), in ``signoff/pending``,
``runs/signoff.csv``, the IR ECO's part of the Makefile, the README, the
layout picture and the run records. No stage from synthesis to the closed
design's GDS reads any of them. Its build folder therefore started as a copy of
r13's ``flow`` and ``macro_lib`` folders, and every stage from synthesis to
the closed design's GDS was skipped by its stamp, which hashes the content
of the stage's inputs and its settings (``synth: inputs unchanged`` to
``gds: inputs unchanged``). The figures of those stages are r13's
(sections 5 and 6 of its record). The rest ran anew: the project's own
checks, the closed design's sign-off run, the IR ECO, the ECO's sign-off
run, the IR report and the hand-off.

2. Changes from r13
===================

- The workload goal's pending row is keyed ``sparrow_rrs*``, so that it
  also covers the ECO's configuration, ``sparrow_rrs_eco``. In r13 the row
  named ``sparrow_rrs`` alone, and the ECO's sign-off read FAIL on that one
  goal (r13, section 9). A ``signoff run signoff/sparrow_rrs_eco.toml
  --only goals`` on r13's build folder with the new row printed the goal as
  ``[open: ...]``.
- The IR ECO's stage no longer hashes the closed design's ``report.json``,
  which holds the run's dates and times, so that a repeated sign-off run
  would redo the ECO. The drop maps (``VDD.voltage.csv``,
  ``VSS.voltage.csv``) stay among its inputs; a second ``signoff run
  --only ir`` on r13's final database wrote both files byte for byte as
  the first. ``eco/ir_before.py`` now writes ``ir_before.toml`` after the
  stage, from the report of the run at hand. The stage's input list
  changed, so its stamp did not match r13's and the ECO ran again in r14.
- ``runs/signoff.csv`` holds both configurations' figures: r13's
  ``--record`` had added the ECO's rows under its own name beside the
  closed design's.

3. Own checks and the closed design's sign-off
==============================================

The own checks and the sign-off run of ``signoff/sparrow_rrs.toml`` ran
from 18:43:30 to 19:47:53. Every own check gave r13's result, line for
line: the floorplan check met all targets; SLVT 6.15% of cells (5,720 of
93,016); bumps, scan chains (17 chains, 14,257 scan flops), scan shift
(2,649 shifts) and reset X-propagation passed, and each check failed on its
bad inputs. The clock-tree check failed as in r13 (pending row
clock_tree):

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

All 106 figures of its ``report.json`` equal r13's but one, the time of the
RTL simulation (7.3 s against 10.9 s), so ``--record`` left
``runs/signoff.csv`` unchanged. The figures are those of r13's section 7:
setup +20.16 ps at SS (shift +66.3 ps), hold +4.92 ps at FF, no slew or
load pin over, 0 router-check violations, 0 DRC violations (70,726 stock
markers), LVS 7 of 7, IR 2.046% (VDD) and 1.805% (VSS) at 55.99 mW, and
93,016 cells.

4. IR ECO
=========

``make ir-eco`` started at 19:47:53 from the closed design's final database
and the drop maps of the sign-off run of section 3. Its steps and figures
repeat r13's (r13, section 8): the logs of its three steps equal r13's line
for line apart from times and paths, and its final database
(``ir_eco/6_final.odb``) equals r13's byte for byte. The GDS differs only in
its header's date.

.. list-table::
   :header-rows: 1

   * - Step (ends at, UTC)
     - Result
   * - Windows, straps, cut nets and moved buffers, router (20:27:26)
     - VDD: 3 windows, worst 14.32 mV; VSS: 6 windows, worst 12.63 mV; 35
       M7 straps, 8 M8 rows, 10 M9 columns; 73 cut nets; 89 of 179 clock
       buffers in the windows pushed apart, 74 moved once legalized; 161
       nets routed to 0 violations; no router patch on a supply shape
   * - Hold round (20:30:14), extracted before it
     - setup +1.77 ps, hold -9.35 ps (TNS -71.91 ps); 49 endpoints, 48
       hold buffers named ``ir_eco_hold_``; 96 nets without wire
   * - Router of the hold round (21:06:56)
     - 0 violations; no router patch on a supply shape
   * - After it, extracted (the flow's report)
     - setup +1.30 ps, hold +4.75 ps
   * - Final database, reports and GDS (21:11:37)
     - 2 h 28 min 20 s after the start of the run

5. The ECO's sign-off
=====================

``signoff run signoff/sparrow_rrs_eco.toml -j 6 --record`` ran from
21:11:37 to 22:03:54:

::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN sparrow_rrs_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

The only open item is the workload goal (999 against 1,000), now reached
by its pending row. Every other group passed, among them frozen (8 of 8;
the placement and clock-tree items allow the 74 moved clock buffers that
the configuration's exceptions name), slack (60 of 60), electrical, lvs,
drc, routing and ir. All 114 figures of its ``report.json`` equal those of
r13's ECO sign-off but the time of the RTL simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design (section 3)
     - After the IR ECO
   * - Setup, worst at SS (func and mbist; shift)
     - +20.16 ps; +66.29 ps
     - +1.30 ps; +63.57 ps
   * - Hold, worst at FF (every mode)
     - +4.92 ps
     - +4.75 ps
   * - Clock latency, skew, slew at TT, port skew (sign-off's clocks)
     - 344.6 ps, 67.4 ps, 57.3 ps, 30.1 ps
     - 343.3 ps, 55.5 ps, 57.3 ps, 23.2 ps
   * - Cells (placed), cell area
     - 93,016, 13,505.4 um2
     - 93,064, 13,510.3 um2 (48 hold buffers added, 74 clock buffers
       moved, none removed or resized)
   * - Wire, vias
     - 984,672 um, 1,089,681
     - 984,914 um, 1,091,431
   * - Power of the workload at TT
     - 55.99 mW
     - 56.06 mW (clock network 11.19 mW, SRAM macros 25.07 mW by the
       specification's estimate)
   * - IR goals
     - none
     - ``ir_gain_pct`` 0.598 (at least 0.10), ``ir_drop_125_pct`` 1.959%
       (at most 2.90)

``--record`` wrote the 18 figures of ``sparrow_rrs_eco`` to
``runs/signoff.csv``; they equal the committed rows, so the file did not
change.

6. IR before and after the ECO
==============================

``make ir-report`` (22:04:35), from the two sign-off runs' drop maps at the
workload's power (``+test=workload``, 28,072 cycles at 1 ns, every pin's
activity annotated from its simulation, TT, func mode). Static drop scales
with current, so the figures at 1.25 times the power are 1.25 times those
at the workload's own.

::

    Run      Power (mW)  Workload                        Pins annotated
    Before         56.0  workload, 28072 cycles at 1 ns  349326 of 349326
    After          56.1  workload, 28072 cycles at 1 ns  349422 of 349422

    Rail  Run     Drop (% / mV)     At 1.25x (%)   Place
    VDD   Before   2.046 /   14.3          2.557  clkbuf_leaf_43_clk_tap_net_south_3_regs (167.5, 9.4) um
    VDD   After    1.567 /   11.0          1.959  clk_branch_south_1_0 (157.2, 92.1) um
    VSS   Before   1.805 /   12.6          2.256  clkbuf_regs_4_ (113.7, 36.7) um
    VSS   After    1.538 /   10.8          1.922  clkbuf_macro_9 (133.7, 240.3) um

    VDD gain at 1.25 times the power: 0.598 points (at least 0.10)
    VSS gain at 1.25 times the power: 0.334 points (at least 0.10)
    PASS both rails meet the gain and the bound of signoff/sparrow_rrs_eco.toml

``make ir-compare-fails`` saw the comparison fail on its bad input (``FAIL
VDD gains 0.000 points at 1.25 times the power, less than 0.10``).

The drop maps, drawn by ``scripts/ir_png.py`` from sign-off's voltage
files on one scale from blue to red, red at 16.8 mV (2.4% at the
workload's power, 3% at 1.25 times it), with the rail's ECO windows
outlined in black and the worst point marked by a cross:

- VDD before and after: ``r14_ir_before_vdd.png``, ``r14_ir_after_vdd.png``
- VSS before and after: ``r14_ir_before_vss.png``, ``r14_ir_after_vss.png``

Before the ECO the worst VDD drop lies at a leaf buffer of the south
strip's clock tap at the south edge, (167.5, 9.4) um, inside the ECO's
windows. After it the windows read at most green on the common scale, and
the worst VDD point, 11.0 mV, is a clock branch buffer at (157.2, 92.1)
um, outside the windows. For VSS after the ECO
``scripts/ir_png.py`` names the filler ``FILLER_885_2445`` at the worst
point (133.7, 240.3) um, where sign-off names ``clkbuf_macro_9``; the two
stand at the same point, and the table gives sign-off's name.

7. Hand-off
===========

``make handoff`` wrote the views from the ECO's final database and GDS
(22:04:36 to 22:15:17), one OpenROAD run for each corner and each mode.
``make check-views`` passed (``PASS views: consistent``): 15 views, 1,027
ports in the LEF, netlist and SPEF (1,029 in the Liberty views, with VDD
and VSS), each Liberty view at its corner, both clocks marked, 1,522 arcs
at every corner, every delay and transition falling from SS to TT to FF
at all 13,700 points, 95,898 nets in each SPEF. ``make check-views-fails``
saw the check reject its three bad inputs (corners exchanged, a port
missing, ``clk_reg`` unmarked). The views equal r13's: the check's log and
the LEF are the same byte for byte, and the Liberty views apart from their
dates. Clock latency from the views, pin positions and leakage are in
doc/integration.rst.

``make mbist-netlist`` ran March C- on the post-ECO netlist (266,484
instances, 20 physical-only masters left out) with all 13 macro models,
from the register port and from ``test_mbist``:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Fault-free (196 s)
     - from the register port and from the pin: done after 2,580 and
       2,566 cycles, fail 0, MBIST_FAIL 0x00000000, every macro's flag 0
       and MISR 0x9983F49E as the reference model; ``mbist_netlist:
       PASS``
   * - Stuck-at-0 cell planted in macro 6 (``u_rit_ram2``, word 0x5A, bit
       131), reference with the same fault (172 s)
     - from both starts: ``test_mbist_fail`` 1, MBIST_FAIL 0x00000040,
       macro 6 fail 1 and MISR 0x8D7D2FB1, every other macro 0 and
       0x9983F49E, as the reference model; ``mbist_netlist: PASS``
   * - The same fault against the fault-free reference
     - fails as required: ``FAIL register macro 6: fail 1 misr 8d7d2fb1,
       expected fail 0 misr 9983f49e`` and the same from the pin

8. Exit status and time
=======================

``make signoff`` ended at 22:26:20, 3 h 43 min 3 s after its start, with
exit status 1. The only failed target is ``clock-tree`` among the own
checks (section 3, pending row clock_tree); every other target passed.

9. Checks on the released database after the run
================================================

``make signoff`` runs the project's own checks on the closed design only,
not on the ECO's final database, which is the one handed off. After it
ended, ``make clock-tree``, ``make check-vt`` and ``make -k check-chains
scan-shift reset-xsim`` ran in the same checkout with ``FINAL_DB`` set to
the ECO's final database:

::

    FAIL clk at SS: insertion 428.3 ps (limit 350), skew 113.2 ps (limit 80), extracted parasitics
    PASS clk_reg at SS: insertion 154.4 ps (limit 350), skew 28.7 ps (limit 80), extracted parasitics
    FAIL clk at TT: insertion 350.1 ps (limit 350), skew 97.8 ps (limit 80), extracted parasitics
    PASS clk_reg at TT: insertion 123.4 ps (limit 350), skew 24.1 ps (limit 80), extracted parasitics
    FAIL clk at FF: insertion 310.2 ps (limit 350), skew 91.9 ps (limit 80), extracted parasitics
    PASS clk_reg at FF: insertion 108.2 ps (limit 350), skew 22.1 ps (limit 80), extracted parasitics
    PASS SLVT 6.15% of cells (5720 of 93064), limit 32%
    PASS check_chains: 17 chains, 14257 scan flops
    PASS scan shift: 17 chains, 2649 shifts
    RESET_X PASS

The ECO's spreading of the clock buffers in its windows lowered ``clk``'s
insertion delay at SS from 445.5 to 428.3 ps and its skew from 131.3 to
113.2 ps; both still miss the limits at every corner (insertion at TT by
0.1 ps). The bad-input targets of these checks were not run again on this
database; section 3 shows them failing on their bad inputs in this run.

10. CI
======

``.ci/run`` on a fresh clone of 820a83c with an empty HOME, at lower
priority beside this run's own checks: passed in 21 min 43 s, 8 steps
passed, 0 failed.
