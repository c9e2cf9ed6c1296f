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

5. State at the end of the session
==================================

On the extracted routed database (the flow's own report, func, SS for
setup and FF for hold) setup read -24.71 ps (TNS -285.55 ps) and hold
-0.54 ps (r18: -13.71 and +2.94 ps). The first round's slew and load
repair found 107 slew misses and inserted 86 buffers on 107 nets, and its
margin step buffered 38 further nets within 10% of a limit. Its setup
repair began from -71.30 ps on the wire-load estimate that the tool falls
back to (message EST-0027) and ended at +20.25 ps against its 20 ps
margin, with 77 cells resized (71 of them by threshold voltage), one
buffer to split a load and 11 pin swaps; its hold repair inserted 5
buffers, and 68 cells were swapped to another flavor in place. The round
sent 436 nets without wires to its router, which left 2,930 violations
at 80% of its pass 0 after 34 minutes and was running when this record
was written at 02:05 UTC.
Still to run, in ``make signoff``'s order: the rest of the repair, the
final database and GDS, the own checks and the closed design's sign-off
run, the IR ECO, its sign-off run, the hand-off and the IR table.
