========================
Run r02: trial placement
========================

1. Run
======

The RTL of commit a879dd4 (``HAZARD_DEPTH`` = 18, slot 1 yielding to a
stalled forwarded command) was taken by ``make place NUM_CORES=8`` from
synthesis through detailed placement on the designed floorplan. Synthesis
took 6 minutes and global placement 14 minutes on 8 threads.

2. Result
=========

The placed database was timed at SS by ``scripts/report_timing.tcl`` in each
mode, with placement parasitics, ideal clocks, 30 ps of setup uncertainty
and the 5% and 10% derates of the constraints. The following table gives
the figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - func
     - +44
     - 0
     - ``u_swap_seq.cand_row[13]``
   * - mbist
     - +44
     - 0
     - ``u_swap_seq.cand_row[13]``
   * - shift, before the fix below
     - -1,470
     - -8,055
     - ``sch_ready`` from ``rst_n``
   * - shift, after it
     - +153
     - 0
     - ``u_regs.acc_rdata[11]`` from the register bridge

Placement gave 38,694 um2 of cells and macros, 56% of the core. The
placement picture shows the units where the floorplan puts them: the RIT
logic in the western channel, the tracker loop between the tracker
columns, the hazard window and timing checker south and east of the
tracker, and the copy path registers in the copy channel beside the buffer
macros.

3. Faults found
===============

The flow's own report after placement read a WNS of -1,854 ps. Its worst
path ran from ``test_mode`` through the bypass of the reset synchronizers to
``reg_ack``, under the 1.0 ns bound on asynchronous inputs. The flow's
constraints left ``test_mode`` free so that shift paths would be timed, but
``test_mode`` only switches the reset synchronizers to their pins, so these
paths exist in no mode. The flow constraints now hold ``test_mode`` at 0 and
leave only ``test_se`` free.

In shift mode the reset pins reach the outputs that the reset gates through
the same bypass, against the 1.0 ns bound and 2.0 ns of output budget. Both
resets are inactive while the chains shift, so the shift constraints now
hold them at 1 by case analysis.

The mutant harness of ``signoff`` failed its unmutated run of
``test=capacity``. The cause was the RIT's indexed part-select
``edit_word[{edit_way, 5'd0} +: 32]``: Yosys writes it as a partly
out-of-range select, which Verilator simulates wrongly (every RIT entry then
lands in way 0). Yosys's reading is correct, so the synthesized netlist was
not wrong. The line is now a shifted mask, which both tools read alike.

4. Not checked
==============

Hold, clock tree, routing, IR drop and the sign-off command's timing checks
were not run on this database. Slack rests on the typical-only SRAM views,
derated by 10%, so it is an estimate.
