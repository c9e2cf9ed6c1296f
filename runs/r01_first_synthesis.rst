==========================================
Run r01: first synthesis and hazard depth
==========================================

1. Run
======

The whole RTL was synthesized by ``make synth`` (Yosys through the flow, LVT
first with SLVT allowed, ABC at 1000 ps, ``HAZARD_DEPTH`` = 32) and carried
through floorplan and pin placement. Its global placement was stopped
before it ended, because the depth changed.

2. Result
=========

The following lines are from the synthesis statistics.

::

    93,043 cells
    Chip area for module '\sparrow_rrs': 37,909 um2 (12,054 um2 of standard cells)
    15,671 flops, SLVT 12.8% of cells

The plan expected about 50,000 cells and 8,000 um2 of logic. The largest
units, synthesized alone, were the hazard window with the timing checker
(32,154 cells at depth 32), the activation tracker (about 27,000 after
buffering), the RIT (about 11,000) and the MBIST controller (9,151). The
tracker's write queue and forwarding registers, the window's issue queue of
80-bit requests and the checker's counters per bank make the difference.

3. Decision
===========

``HAZARD_DEPTH`` is the plan's sizing parameter. It must not be below the
full-rate occupancy, which the specification derives as 16 outstanding
requests plus 2 for the registered ready, so 18. Every depth of 16 to 48
lies above 50,000 cells, so the depth nearest the plan is the smallest
allowed one, 18. The workload run gave the same figure at depths 18, 24
and 32 (86, 108 and 103 requests per 1,000 cycles before the slot-1 yield
of run r02), so the depth does not limit the rate.

The following table gives the synthesis before and after.

.. list-table::
   :header-rows: 1

   * - ``HAZARD_DEPTH``
     - Cells
     - Flops
     - Area (um2, with macros)
   * - 32
     - 93,043
     - 15,671
     - 37,909
   * - 18
     - 85,845
     - 14,145
     - 36,910

The cell count stays above the plan's 50,000 and below the specification's
ceiling of 100,000. It is listed as open.
