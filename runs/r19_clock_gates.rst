==================================================
Run r19: the current RTL with stronger clock gates
==================================================

1. Run
======

Run r19 lays out the RTL of commit 00bc5b7 (the RTL of runs r17 and r18)
with tree T18 of run r18, every clock gate and clone now an ICGx8DC
instead of an ICGx4 (commit a5291a2). It is ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in the project's checkout, from an empty build
folder on a new machine, started at 19:55 UTC on 29 December 2026 with
``make place`` and carried on stage by stage; the stages from the clock
tree on ran with commit a5291a2's flow inputs, and the command from
detailed routing on is that of commit 806a58a, whose stage macro stops
on any failed command (commit 622794d).

Two findings of a sign-off of commit 9529d0a (run r18's sources) from a
clean checkout led to the run:

- the clock slew at TT read 73.7 ps against 60 ps on 15 register clock
  pins behind one clone of the window ring's clock gates (sign-off's
  clocks check, func, shift and mbist);
- slack, slew and load read as on the routed design before the repair
  after routing (setup -13.71 ps at SS, 14 endpoints missing by 66.17 ps
  in all, the figures of the flow's own report before the repair on run
  r18), with 192 pins over the slew limit at SS, the worst the test
  enable pins of the MBIST gates' clones (447.3 ps against 320 ps).

The first has its cause in the clock gate cell: each 80-flop window ring
entry is cut into four groups of 20 flops within 30 um, and an ICGx4
drives such a group at the edge of its table. The second matches the
repair stage's list of commands joined by ``&&``, whose failures the
shell's ``-e`` did not catch but the last one's: a failed first round
left the density-fill step's copy of the routed database as
6_1_fill.odb, and the stage wrote its stamp. That run's logs are not
here, so which command failed in it is not known; the stage now stops
and writes no stamp (``make stage-test``).

2. Clock gates
==============

ICGx8DC has the ICGx4's pins and function, one row high and 2.592 um
wide (ICGx4: 1.134 um), with a clock input of 5.94 fF at SS (2.20 fF). At
TT its output slew into 46 fF is 40.8 ps against the ICGx4's 80.3 ps
(Liberty tables, second input slew).

On the same placement (HPWL 802,380.0 um, as r17 and r18) the tree
stage's database read, at TT with placement parasitics and the func
constraints (a script outside the repository that lists every register
clock pin over a bound, grouped by its driver):

.. list-table::
   :header-rows: 1

   * - Tree database
     - Leaf nets with sinks over 30 ps
     - Over 45 ps
     - Worst sink slew (ps)
   * - ICGx4 (r18's tree, rebuilt in this run)
     - 81
     - 16
     - 55.2 (``u_window.g_ring[7]``)
   * - ICGx8DC (r19)
     - 1
     - 0
     - 37.5 (``u_window.g_ring[7]``)

The tree stage's balancing delayed 184, 3 and 0 leaves in three rounds
(187 leaf delay buffers, against 284 on r18), with the sinks at 400.9 to
436.3 ps (r18: 406.6 to 436.2), and the repair after the tree inserted
3,323 hold buffers (r18: 3,249). The stage ended at 21:35 UTC.

3. Global route
===============

Global routing with repair ended at 22:10 UTC (30 min 30 s, 3.7 GB) with
no overflow (M2 37.80%, M3 38.72% used), 282 buffers on 150 nets for
slew and load, 30 setup buffers and 342 hold buffers (r18: 443 on 226
nets, 19 and 297). The project's timing report (``scripts/
report_timing.tcl``, func, propagated tree, global-route parasitics)
reads setup +10.97 ps at SS and hold +9.52 ps at FF (r18: +12.18 and
+10.00 ps at the flow's 10 ps margins), with no slew, load or fanout
violator at SS; the test enable pins of the 318 gate clones reach 309.4
ps at SS against 320 ps.

``make clock-tree``'s script on the global route, against r18's:

.. list-table::
   :header-rows: 1

   * - Corner
     - r19 ``clk`` (ps)
     - r18 ``clk`` (ps)
     - r19 ``clk_reg`` (ps)
   * - SS
     - 495.4 / 103.8
     - 491.8 / 101.8
     - 205.1 / 32.1
   * - TT
     - 402.1 / 93.2
     - 395.4 / 87.0
     - 167.1 / 27.1
   * - FF
     - 353.7 / 91.5
     - 347.2 / 81.4
     - 147.5 / 24.7

The stronger gates cost 3.6 ps of insertion delay and 2.0 ps of skew at
SS, and 6.2 and 10.1 ps of skew at TT and FF. At TT with global-route
parasitics the worst register clock pin reads 42.9 ps
(``u_window.g_ring[7]``, behind its gate) and the worst behind a tree
leaf buffer 42.3 ps.

4. Routed design
================

Detailed routing (8 threads) started at 22:11 UTC and ended with fill at
01:04 UTC on 30 December (about 2 h 53 min), with 27,903, 3,019, 1,848,
33, 5, 4, 4 and 0 violations after passes 0 to 7 (r18: 27,972 after pass
0 and 0 after pass 6).

On the routed database before the repair after routing (extracted, TT,
func constraints, the same script outside the repository as in section
2), no register clock pin reads over 50 ps: the worst is 49.1 ps behind
the tree leaf buffer ``clkbuf_leaf_2_clk_tap_net_south_3_regs``, and the
worst behind a clock gate 40.5 ps (``u_window.g_ring[18]``, clone 4).
The repair after routing leaves clock nets alone. Sign-off's own clocks
check has not yet been run on r19.

``make clock-tree``'s script on the routed design, before the repair
after routing:

.. list-table::
   :header-rows: 1

   * - Corner
     - r19 ``clk`` (ps)
     - r18 ``clk`` (ps)
     - Listed figure, closed design (ps)
     - r19 ``clk_reg`` (ps)
   * - SS
     - 441.5 / 95.3
     - 440.8 / 98.4
     - 445.5 / 131.3
     - 166.2 / 28.0
   * - TT
     - 353.6 / 82.8
     - 348.7 / 81.9
     - 366.4 / 116.6
     - 134.4 / 23.5
   * - FF
     - 311.2 / 79.9
     - 304.6 / 76.0
     - 325.7 / 109.5
     - 118.3 / 21.5

5. Repair after routing
=======================

The session that routed the design ended in the first round's router.
The next session ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
again from the stamps at 03:56 UTC on 30 December; every stage up to
routing read its inputs unchanged, and the repair stage ran from its
start. Each round's figures are the flow's own report on the extracted
database (func, SS for setup, FF for hold).

.. list-table::
   :header-rows: 1

   * - Round
     - Before the round
     - Repair
     - Router (8 threads)
   * - 1
     - setup -24.71 ps (TNS -285.55 ps), hold -0.54 ps, 107 slew misses
     - 86 buffers on 107 nets for slew; 38 nets within 10% of a limit
       buffered beside their drivers; setup from -71.30 ps (wire-load
       estimate, EST-0027) to +20.25 ps: 77 cells resized (71 by
       threshold voltage), 1 buffer, 11 pin swaps; 5 hold buffers; 68
       flavor swaps; 436 nets without wires routed
     - 1 h 41 min 36 s, 4,032, 398, 326, 1 and 0 violations after passes
       0 to 4, peak 37.5 GB
   * - 2
     - setup -76.44 ps (TNS -2,504.09 ps), hold +5.44 ps, 96 slew misses,
       all on one net (below)
     - 8 buffers on 12 nets for slew; 4 nets within the margin buffered,
       each with at most 2 loads; setup from +17.67 ps (wire-load
       estimate) to +21.11 ps with one cell resized by threshold voltage;
       no hold miss; 1 flavor swap; 25 nets without wires routed
     - 1 h 22 min 53 s, 366, 141 and 0 violations after passes 0 to 2,
       peak 37.9 GB
   * - 3
     - setup +13.80 ps, hold +3.41 ps, no slew or load miss
     - none: the round found the routed design met and left it as it
       stood (messages FLW-0984 and FLW-0958)
     - not run

The repair stage ended at 07:51 UTC.

The 96 slew misses after round 1 were all on net ``net13629``, whose
110 loads read up to 447.6 ps at SS (limit 320 ps). Before round 1 the
net was driven by the BUFx24 ``place13647`` and read 316.8 ps at its
worst load, within the 10% margin; round 1's margin step put a BUFx4
(``eco_electrical_buf_1023949``) beside the BUFx24 and moved all 110
loads behind it. Its setup misses came from the same net. Round 2's slew
repair split the net (25 loads stay on the BUFx4). The margin step
compares no drive strength: in round 1 it also put a BUFx4 behind the
BUFx24 ``place13859`` (68 loads, resized to BUFx8 by the setup repair)
and behind three BUFx5 drivers of 11 to 26 loads. In this run a later
round repaired what the step broke; had it happened in the last round,
the final database would have kept it, since no round after the last one
reads the routed result. The same pattern fits the figures of the
sign-off of commit 9529d0a (test enable pins of the MBIST gates' clones
at 447.3 ps, and its setup endpoint ``u_tracker.queue_word[1869]``, whose
driver net round 1 of this run also buffered), but that run's logs are
not here, so its cause is not shown.

6. Closed design and the end of the run
=======================================

The final database and GDS followed the repair, and ``make signoff``
started the closed design's sign-off run (``signoff run
signoff/sparrow_rrs.toml --record``) with the own checks beside it.

.. figure:: r19_layout_closed.png

   The closed design's final database (``6_final.odb``), drawn by
   ``scripts/layout_png.py``: macros in dark grey, tracker cells red, RIT
   blue, hazard window and timing checker green, sequencer yellow, copy
   path purple, other logic teal.

The own checks read on the closed design:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-tree``, ``clk`` (insertion / skew, ps)
     - fail: 440.5 / 95.3 at SS, 353.4 / 83.8 at TT; pass at FF, 311.0 /
       79.4; each within the figures listed for the closed design of
       release 1.0 (445.5 / 131.3, 366.4 / 116.6, 325.7 / 109.5), and 12.2,
       3.3 and 0.8 ps of insertion over the figures listed after its IR ECO
   * - ``clock-tree``, ``clk_reg``
     - 166.3 / 28.1 at SS, 134.5 / 23.6 at TT, 118.4 / 21.5 at FF
   * - ``check-vt``
     - pass: SLVT 7.24% (6,825 of 94,223 cells)
   * - ``check-chains``
     - pass: 17 chains, 14,564 scan flops
   * - ``check-bumps``, ``reset-xsim``
     - pass
   * - the bad inputs of these checks
     - each rejected

The other own checks' verdicts were not read before the build folder was
lost (below).

The sign-off run's groups read while it ran (report.json): size,
structure, placement, grid, design (14 of 14), equivalence (6 of 6),
crossings (12 of 12) and LVS (7 of 7) passed; antenna had nothing to
judge. Slack, electrical, clocks, DRC, routing, IR, power, goals and the
record were still running when they were last read.

The run came to its end: it wrote the closed design's rows of
``runs/signoff.csv``. Those rows read cell area 13,936.1 um2 (release
1.0: 13,505.4), 14 exceptions (15), setup +13.80 ps, hold +3.415 ps,
power 58.452 mW (55.994), 89,610 cells at synthesis, 97,248 timed
endpoints and 996,144 um of wire. Its verdict and report.json were in the
build folder, which did not survive the session, and the file was left at
release 1.0's figures, since nothing shows whether the run that wrote
these passed. The rows of the block after the IR ECO were not written,
so the IR ECO's sign-off did not finish; whether the IR ECO itself did is
not known.

Run r19 therefore has no sign-off verdict. Its sources, with the margin
step of the repair after routing changed after section 5 (commits
8df37ab and 716f000), are laid out again as run r20.
