=============================================
Run r20: the current sources from empty build
=============================================

1. Run
======

Run r20 lays out the sources of commit 8df37ab: the RTL of commit 00bc5b7,
clock tree T18 (commit 77d5d06), every clock gate and clone an ICGx8DC
(commit a5291a2), the flow stage that stops on a failed command (commit
622794d) and the repair after routing whose margin step buffers a net
only behind a driver weaker than its buffer (commit 8df37ab). Up to the
repair after routing its flow inputs are run r19's, so at the same thread
count its stages to the routed database are expected to repeat r19's.

It is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the project's
checkout from an empty build folder on a new machine (15 cores, 47 GB),
started at 14:52 UTC on 30 December 2026. The change of commit 8df37ab was
committed while synthesis ran; the repair stage reads ``flow/tcl/eco.tcl``
when it starts, and its stamp holds the file's content then.

2. Stages to global route
=========================

The stages wrote their stamps at the following times (UTC, 30 December):
synthesis 14:58, floorplan 15:00, global placement 15:17, detailed
placement 15:20, clock tree 15:44 and global route 16:17. Each read as in
run r19, which confirms that the run repeats it:

- detailed placement: HPWL 802,380.0 um;
- clock tree: 184, 3 and 0 leaves delayed in three balancing rounds, 187
  leaf delay buffers, sinks at 400.9 to 436.3 ps, 3,323 hold buffers;
- global route: no overflow (M2 37.80%, M3 38.72% used), 282 buffers on
  150 nets for slew, 30 setup buffers, 342 hold buffers for 312 endpoints.


3. Routed design
================

Detailed routing (8 threads) started at 16:17 and ended with fill at
19:26 (3 h 9 min), with 27,903, 3,019, 1,848, 33, 5, 4, 4 and 0
violations after passes 0 to 7, as r19. On the extracted routed database
(the flow's report, func, SS for setup and FF for hold) setup read
-24.71 ps (TNS -285.55 ps) and hold -0.54 ps, as r19.

4. Repair after routing
=======================

The repair stage first ran with commit 8df37ab's ``flow/tcl/eco.tcl``
(19:27). As in r19, its slew and load repair inserted 86 buffers on 107
nets; then its margin step buffered 32 nets behind drivers weaker than
its BUFx4 and left six behind stronger ones, among them net13629 (the
BUFx24 that r19's step had weakened, 316.76 ps) and four BUFx5 drivers.
The sixth, net13841 (the BUFx24 ``place13859``, 68 loads), read 323.49
ps against 320 ps: over the limit after ``repair_design``, which judges
by its own wire estimate, so it would have stayed over in every round and
in the final database. The stage was stopped at 19:37, in its router.

Commit 716f000 splits such a net: behind a driver no weaker than the
buffer, a net over a limit has the farther half of its loads moved
behind a buffer of the driver's own cell at their centre. The stage ran
again from 19:43 with it:

- slew and load repair as before (86 buffers, 107 nets);
- margin step: 32 nets buffered behind weaker drivers, net13841 split
  (34 of its 68 loads behind a BUFx24 at (45.9, 117.1) um, message
  FLW-0978), five nets within their limits left behind stronger drivers
  (FLW-0982);
- setup repair from -20.06 ps (TNS -131.9 ps, 66 endpoints) to +20.25 ps
  against its 20 ps margin: 54 cells resized, 1 buffer, 12 pin swaps;
  hold repair: 5 buffers for 5 endpoints; 52 cells swapped to another
  flavor in place;
- 127 cells new, resized or moved; 401 nets without wires sent to the
  router at 19:51.
