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

Detailed routing started at 16:17.
