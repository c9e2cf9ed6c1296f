===================================
Run b01: workload rate at the bench
===================================

1. Run
======

The bench run ``+test=workload`` (the power-virus workload: requests every
cycle to rows of few tracker sets, swaps back to back, alternating copy
data) printed ``FIGURE requests_per_kcycle 103`` on commit 1aee23a, against
the specification's 1,000. A probe in a scratch copy of the bench counted,
over a window of 20,000 cycles, why each cycle accepted no request.

2. Diagnosis
============

The following table gives the cycles of the window by cause.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Cause
   * - 2,066
     - request accepted
   * - 1,076
     - ``sch_ready`` high, no request offered
   * - 9,731
     - hazard window full
   * - 7,123
     - skid buffer full behind the full window

The window was full because the forwarded command at the head of the issue
stage waited for DRAM timing in 17,933 cycles: tWTR_S 6,714, tCCD_L 3,900,
tCCD_L_WR 2,289, tWTR_L 1,982, tRP 1,385 and tWRP 713. The bench's own
timing model agreed with the checker in every such cycle. The copy ran in
19,736 of the 20,000 cycles, and an engine WR every 10 cycles kept renewing
tWTR for the forwarded RD behind it. The holds of the input and the clear
walk took no cycle. With swaps off the same workload reached 965, limited
by the cycles in which the workload generator had no legal command.

3. Fix and result
=================

An engine ACT, RD or WR now waits while a forwarded command waits at the head
of the issue stage (commit a879dd4), because forwarded commands keep priority
and the engine must not push a waiting one further out. The figure rose
from 103 to 422, with swaps still completing. The hazard depth made no
difference: 422, 436 and 421 at depths 18, 24 and 32.

4. Open
=======

The figure stays below 1,000. The workload times its requests at acceptance
against its own commands only, so the engine's copy commands make some of
them illegal at issue, and every wait then chains into the requests behind
it. The specification's full-rate conditions require forwarded commands
that are legal under the programmed timing, which this workload does not
keep while a copy runs. A workload changed to keep off the copy's bank
group and to write while the copy writes gave 392 in the probe, no better,
so reaching 1,000 needs a power virus designed around the copy's phases, and
it is not shown that any workload with swaps back to back can reach it.
The sign-off bench reads 410 on the RTL of commit 26ec73a, and the goal
stands in ``signoff/pending`` with that figure. The only RTL change since
the count of 422 is the RIT way-write fix of commit ff98d69; the
difference between the two figures was not traced.
