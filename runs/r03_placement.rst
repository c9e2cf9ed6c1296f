==================
Run r03: placement
==================

1. Run
======

Commit ff98d69 was taken by ``make place NUM_CORES=8`` from synthesis through
detailed placement. It carries the fixes that run r02 called for: the flow
constraints hold ``test_mode`` at 0, the shift constraints hold both resets
inactive, and the RIT writes a way through a shifted mask.

2. Result
=========

Synthesis gave 85,391 cells. Placement gave 38,628 um2 of cells and macros,
56% of the core. The following table gives the setup slack at SS from
``scripts/report_timing.tcl`` with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - func
     - +68
     - 0
     - ``u_window.head_bank[1]``
   * - mbist
     - +68
     - 0
     - ``u_window.head_bank[1]``
   * - shift
     - +142
     - 0
     - register bridge to ``u_regs.acc_rdata``

The worst functional path is the issue decision of slot 0 into the head of
the issue queue, through the timing checker, as the unit's own timing had
predicted.

3. Fault found
==============

The flow's own report read a WNS of -156 ps and a TNS of -521,110 ps. Every
failing path started at ``test_se``, which the flow constraints gave a
500 ps input delay at the core clock into the 15,000 scan enables. The
scan enable changes only between shift and capture at the 100 MHz shift
rate, so the flow constraints now give it no input delay. This changes
only what placement and repair see; the sign-off modes hold ``test_se`` by
case analysis. The next run will carry it.

4. Not checked
==============

Hold, clock tree, routing, IR drop and the sign-off command's timing checks
were not run. Slack rests on typical-only SRAM views, derated by 10%, so
it is an estimate.
