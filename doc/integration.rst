==========================================
Sparrow-RRS Integration Notes
==========================================

.. sectnum::

Design
======

Sparrow-RRS is the randomized row-swap engine of the DDR5 memory controller,
one copy per rank, placed between the command scheduler and the PHY
interface. It is delivered as one flat hard block, ``sparrow_rrs``, in ASAP7.
The ports, registers and behaviour are specified in the Sparrow-RRS Interface
Specification, and the internal design, floorplan and budgets in the
Sparrow-RRS Design Specification. These notes give what the chip team must
supply and observe.

Clocks and resets
=================

The block needs the clocks and resets given in the following table.

=============  ===========================================================
Signal         Requirement
=============  ===========================================================
``clk``        1.0 GHz, the DRAM clock divided by 4. Its rising edge must
               mark nCK 4t of the PHY, because slot 0 is issued at nCK 4t
               and slot 1 at 4t+2.
``clk_reg``    200 MHz, asynchronous to ``clk``
``rst_n``      Asynchronous, active low, at least 16 ``clk`` cycles
``rst_reg_n``  Asynchronous, active low, at least 8 ``clk_reg`` cycles
``test_mode``  Static, 0 in functional use and MBIST, 1 in scan
``test_se``    0 in functional use and MBIST
=============  ===========================================================

In scan shift both clocks run at 100 MHz. The clock pins and reset pins sit
at the southwest corner. The specification's limit on the block's clock
insertion delay is 350 ps from the ``clk`` pin, which the routed tree does
not meet: ``make clock-tree`` reads 428.3 ps insertion and 113.2 ps skew at
SS on the final database after the IR ECO in run r14 (445.5 ps and 131.3 ps
before the ECO; runs/r14_release.rst, section 9), so a level above must not
rely on 350 ps. The latency that the timing views give is in
section 11.2.

Port timing budgets
===================

Every output leaves a register and every input enters one close to its pin.
The block meets the external delays given in the following table, which
leave the rest of each period to the logic outside.

==========================  ======  =============  ====================
Group                       Edge    Clock          External delay
==========================  ======  =============  ====================
``sch_``                    north   ``clk``        400 ps in and out
``phy_``                    east    ``clk``        500 ps in and out
``reg_``, ``reg_ent_``      south   ``clk_reg``    2.2 ns in and out
``test_``                   south   scan clocks    2.0 ns, shift only
==========================  ======  =============  ====================

The budgets are met with every port driven by a ``BUFx4_ASAP7_75t_L`` and
loaded with 10 fF. ``test_mbist`` is synchronized inside and needs no timing.

Pin placement
=============

The block is 289.98 um wide and 241.65 um high. The pins are placed by the
flow's pin script along the edges of their port groups, and the positions in
the following table are those of the LEF abstract of the final database
after the IR ECO, written in run r14 (section 11.5). Positions are the pin
centres, measured along the edge from its west end (north and south edges)
or its south end (east edge). Every pin is 0.024 um along its edge and
0.084 um deep.

==========================  =====  =====  =====  ================
Group                       Edge   Layer  Pins   Position (um)
==========================  =====  =====  =====  ================
``clk``, ``clk_reg``        south  M5     2      7.69 to 7.98
``rst_n``, ``rst_reg_n``    south  M5     2      7.79 to 7.88
``sch_``                    north  M5     82     37.36 to 136.72
``phy_cmd0``, ``phy_cmd1``  east   M4     119    1.26 to 49.93
``phy_wr_``                 east   M4     321    2.89 to 210.73
``phy_rd_``                 east   M4     321    25.16 to 231.76
``reg_``, ``reg_ent_``      south  M5     128    139.60 to 160.81
``reg_wdata[31:19]``        south  M5     13     10.09 to 11.24
``test_si``, ``test_so``    south  M5     34     40.04 to 159.95
``test_se``                 south  M5     1      29.29
``test_mode``               south  M5     1      151.21
``test_mbist``, its flags   south  M5     3      151.31 to 151.50
==========================  =====  =====  =====  ================

The command groups include their valids. The write data bits 19 to 31 of
the register port are not read by the block, so the pin script placed them
apart from the rest of the port. The PHY write and read data interleave
along most of the east edge.

Scheduler obligations
=====================

The scheduler must keep the following rules, because the engine changes the
timing of its commands without telling it.

* The data tag goes in the pass-through field, bits [79:37] of the request.
  Read and write data of forwarded commands are matched by this tag, never by
  the time of acceptance.
* No fixed forwarded latency may be assumed. The latency is 5 cycles without
  contention and grows when the timing checker or an input hold delays a
  command.
* Its time-outs and its refresh margin must cover the longest ``sch_ready``
  stall, one whole swap. At the reset timing this is 4,228 cycles plus 64
  cycles of overhead, about 4.3 us, on top of the time that its own accepted
  commands need. This is longer than one REF interval, so the scheduler must
  be able to postpone at least two REFs.
* After a core reset alone, the rank's contents are lost, so the scheduler
  must issue PREA and reinitialize the rank.
* The timing registers, WR_LAT and HAZARD_CYCLES may be written only while the
  engine is idle, with no request outstanding and STATUS.busy low.
* Only legal DDR5 commands may be sent. An ACT to an open bank or a RD or WR to
  a closed bank leaves the engine's behaviour undefined.

PHY obligations
===============

The PHY must present on ``phy_rd_valid`` and ``phy_rd_data`` the read beats of
engine RDs only, in the order of the RDs, with the second beat of each RD no
later than ``hazard_cycles`` minus 2 cycles after the RD. It must take the
engine's write beats from ``phy_wr_data`` at ``wr_lat`` cycles after the
engine's WR and merge them with the scheduler's write data on the data bus.
WR_LAT must be programmed to the PHY's write latency in core cycles, at least
4.

Subchannel sharing
==================

The engine assumes that the rank's command bus and data bus are its own. Its
timing checker sees only the commands of its own rank, and its ports carry no
grant. With two ranks on one subchannel, each engine can issue a command or a
data burst that collides with the other rank's. Such a system needs a
subchannel arbiter outside the block that grants every command slot and data
burst, with rank-to-rank turnaround, to both engines. The Interface
Specification, section 14, states what that arbiter must guarantee. It is
outside this block, has not been built or tested, and the limitation stays
open.

Bring-up
========

After both resets, software waits for STATUS.init_done, writes the timing
registers, HAZARD_CYCLES, WR_LAT, THRESHOLD, EPOCH_REFS, UNSWAP_MARGIN and
SEG_WAIT, and then sets CTRL.enable. The entropy source must answer the
engine's two pulls after reset, because no swap starts before the first value
arrives.

Choosing THRESHOLD
------------------

A row is swapped, and its ACTs stop reaching its physical row, only after
its pair is claimed. In normal operation the Sparrow-RRS Design
Specification, section 18.9, bounds the time from the ACT that reaches
THRESHOLD to the claim at 44,548 cycles at the reset timing, in which the
row can take at most 928 more ACTs at ``t_rc``. THRESHOLD must
therefore satisfy the following rule, where N_RH is the number of ACTs to
one row that the DRAM tolerates between two refreshes of its neighbours.

    THRESHOLD + 928 <= N_RH

N_RH is a property of the DRAM devices and is supplied by the system, not
by this block. The rule assumes that each epoch covers the refresh of the
neighbours, so that counts restarted at a flip belong to a new refresh
window. Where the epoch and the DRAM's refresh are not aligned, a row can
take THRESHOLD - 1 ACTs just before a flip and THRESHOLD and the wait
after it, and the rule becomes 2 x THRESHOLD - 1 + 928 <= N_RH. At another
timing the 928 is floor(W / c(t_rc)), with W from the same derivation.
The following table gives the largest THRESHOLD for some values of N_RH.

=======  ======================  =======================
N_RH     THRESHOLD, aligned      THRESHOLD, not aligned
=======  ======================  =======================
1,024    96                      48
1,440    512                     256
2,048    1,120                   560
4,096    3,168                   1,584
=======  ======================  =======================

The reset value of 512 therefore needs N_RH of at least 1,440, or 1,951
without alignment. The bound holds only while the swap request queue has a
free entry at the threshold, no swap is deferred, the walker is not urgent,
CTRL.enable stays 1 and every forwarded command is legal when it reaches
the issue stage. Outside these conditions the Design Specification gives no
bound, and no THRESHOLD protects a row. A scheduler that sends commands
before their timing allows makes them wait at the issue stage, where they
hold back the engine's ACTs and CAS commands, so every swap takes longer.

MBIST use
=========

MBIST can be started by writing CTRL.mbist_start or by a rising edge on
``test_mbist``, only while the engine is idle after its clear walk and before
its first accepted request. A test from the pin should be started at least
300 ``clk`` cycles after ``rst_n`` is released, and the pin must stay high and
then low for at least 4 ``clk`` cycles each. The result is ready within 2,600
cycles. ``test_mbist_done`` rises and ``test_mbist_fail`` gives the result,
and the per-macro fail flags and MISR signatures can be read at MBIST_FAIL
and MISR0 to MISR12. A fault-free macro gives the signature 0x9983_F49E. A
start at any other time is ignored and sets STATUS.mbist_rejected.

Power and IR
============

The block's static IR limit is 3% per rail at 1.25 times its power-virus
power, from its bumps down. Any drop in the package and above the bumps is
the chip's. Bumps sit at a 50 um pitch from (25, 25) um off the die's
southwest corner, VDD and VSS alternating.

The power figures for the chip's budget are given in the following table.
The workload power is sign-off's figure at TT in the func mode for the
power-virus workload (``+test=workload``, 28,072 cycles at 1 ns, every
pin's activity annotated from its simulation) on the final database after
the IR ECO, in run r14. It includes the specification's assumption for the
13 SRAM macros, 2.5 mW for each of the eight 256x256 macros and 1.0 mW for
each of the five 256x64 macros, each accessed every cycle, so the workload
figure and the macro row are estimates. Leakage comes from the views'
power reports of the same database at each corner, standard cells alone,
without the macros, whose views carry placeholder power.

=====================================  ==========  ==========  ==========
Figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
Power-virus workload, r14, estimate    not run     56.1 mW     not run
of which clock network                 not run     11.2 mW     not run
SRAM macros, assumed, estimate         25.0 mW     25.0 mW     25.0 mW
Standard cell leakage, r14             1.53 mW     0.190 mW    0.112 mW
=====================================  ==========  ==========  ==========

Leakage at SS (100 C) is eight times that at TT. The views also hold a
vectorless power report of each corner (input activity 0.1), whose dynamic
power is not a workload figure and is not used here.

Hand-off views
==============

``make views`` builds the hand-off views given in the following table into
build/views, from the final database and its GDS. These are the flow's
``6_final.odb`` and ``6_final.gds`` unless others are named. ``make
handoff``, which ``make signoff`` runs last, names the IR ECO's final
database and GDS, so the views handed off are those of the block after
the ECO.

==============  ===============================================  ==============================
View            Content                                          File
==============  ===============================================  ==============================
GDS             Layout of the block                              ``sparrow_rrs.gds``
LEF             Abstract with pins and obstructions              ``sparrow_rrs.lef``
Liberty         Timing model at SS, TT and FF                    ``sparrow_rrs_SS.lib`` etc.
Netlist         Verilog netlist, scan stitched, no fill cells    ``sparrow_rrs.v``
SPEF            Extracted parasitics for SS, TT and FF           ``sparrow_rrs_SS.spef`` etc.
SDC             Constraints of the func, shift and mbist modes   ``sparrow_rrs_func.sdc`` etc.
Power           Vectorless power at SS, TT and FF                ``sparrow_rrs_SS.power.rpt`` etc.
==============  ===============================================  ==============================

Each corner is written by an OpenROAD run of its own, which extracts the
corner's SPEF and writes its Liberty view, so that no delay of one corner
mixes into another's view. The LEF and the netlist come from a run without
timing, and each mode's constraints from a run of their own.

Timing views
------------

The Liberty views are written by ``write_timing_model`` in the func mode
from ``flow/sdc/views.sdc``, which reads the mode's constraints without
their ``set_driving_cell``. A driving cell on a port would be counted into
the clock latency and into every arc, and the level above times its own
drivers. On trial T7 at SS, the ``BUFx4_ASAP7_75t_L`` drivers made the clock
latency 15 to 21 ps longer and the clock-to-output delays up to 21 ps
longer, and moved the setup and hold arcs by up to 20 ps. The views carry
no on-chip variation derate, because ``write_timing_model`` sets the
derates aside, so a level above that times with 5% OCV must derate the
block's arcs as well.

Every data arc of the views starts or ends at a register. No path joins a
port to an SRAM macro's data pins without a register between them, so only
the latency to the macros' clock pins rests on their typical-only views.

The views leave the ports in the following table without any arc, and
``make check-views`` fails if the list changes.

======================================  ==========================================
Ports                                   Reason
======================================  ==========================================
``VDD``, ``VSS``                        supply pins
``test_mode``, ``test_se``              held at 0 in the func mode
``phy_cmd1[3]``, ``phy_cmd1[29:26]``    constant, by the command codes and burst
                                        alignment of the second slot
``reg_wdata[31:19]``                    not read, above the widest writable field
======================================  ==========================================

No sign-off mode times a change of ``test_se`` between shift and capture,
because the shift mode holds it at 1 and the func and mbist modes at 0. Only
the flow's own constraints time its edges, at the core clock with no input
delay, so the hand-off SDC gives it no budget, and the chip's scan-enable
distribution must be timed at the chip level. ``rst_n``, ``rst_reg_n`` and
``test_mbist`` carry a setup arc from the block's one-cycle bound on
asynchronous inputs and no hold arc. The supply pins appear as plain input
pins without ``pg_pin`` groups, as OpenSTA writes them, and the LEF marks
them as power and ground. The area in the views (38,959 um2 in run r14) is
that of the cells and macros, and the block's footprint is the LEF's.

Clock latency
-------------

The timing views give each clock's latency from its pin to the earliest and
the latest register or macro clock pin, given in the following table for
the views of run r14 (the final database after the IR ECO), as ``make
check-views`` reads them. The views do not name the pin of the latest
latency. The SRAM macros' clock pins are among the candidates, and their
delays rest on the macros' typical-only views, so the latest latency is
marked as an estimate. The 428.3 ps at SS of section 2 (``make
clock-tree`` on the same database) is higher than the views' latest
384.6 ps: that check times with the 5% derate and the port's driving cell,
which the views leave out.

=========  ======  =================  ==================  =================  ==================
Clock      Corner  Rise, earliest     Rise, latest        Fall, earliest     Fall, latest
                                      (estimate)                             (estimate)
=========  ======  =================  ==================  =================  ==================
``clk``    SS      284.4 ps           353.2 ps            309.0 ps           384.6 ps
``clk``    TT      234.0 ps           293.7 ps            251.0 ps           318.6 ps
``clk``    FF      207.2 ps           264.9 ps            219.6 ps           285.1 ps
clk_reg    SS      107.6 ps           120.9 ps            116.7 ps           131.0 ps
clk_reg    TT      89.4 ps            100.9 ps            94.8 ps            107.6 ps
clk_reg    FF      80.3 ps            91.1 ps             83.9 ps            96.1 ps
=========  ======  =================  ==================  =================  ==================

Parasitics and constraints
--------------------------

Each corner's SPEF is extracted with that corner's rules (``RCX_RULES_SS``,
``RCX_RULES_TT`` and ``RCX_RULES_FF``). ASAP7 has one extraction rule set
and no RC corners, so all three corners use it and their SPEF files hold the
same parasitics, differing only in their date. The files are named by corner
so that a level above reads each with its corner, and so that rules for
separate RC corners can be given later without other changes.

The SDC of each mode is the block's own sign-off constraints as read, with
the ``BUFx4_ASAP7_75t_L`` drivers, the 10 fF loads and the port budgets. The
func mode leaves the MBIST active flag free, so its SDC and Liberty views
carry the paths that the flag launches when a test starts or ends, and the
mbist mode holds the flag at 1.
Each budget counts from a reference register whose clock arrival is nearest
the mean arrival of its clock. The constraints are written with all three
corners loaded, so that this register is the nearest at every corner, not at
one alone.

Consistency check
-----------------

``make check-views`` reads every view and fails unless all of the following
hold: the GDS has a structure ``sparrow_rrs``; the LEF, the netlist, every
SPEF and every Liberty view have the same ports and directions (the Liberty
views with ``VDD`` and ``VSS`` in addition); each Liberty view is at its
corner's voltage and temperature, marks exactly the clocks of the
constraints and gives their latency; the three views have the same arcs;
every delay and transition falls from SS to TT to FF; every mode's
constraints name only ports of the netlist; and each power report has its
totals. It also prints the pin positions of section 4 and the leakage of
section 10. ``make check-views-fails`` shows it rejecting SS
and FF views exchanged, a port missing from the TT view and ``clk_reg``
unmarked in the FF view (tests/cases/views_*.tcl).

Final views
-----------

``make handoff`` wrote the views from the IR ECO's final database and GDS
in run r14 (runs/r14_release.rst), and ``make check-views`` passed on them;
``make check-views-fails`` saw it reject its three bad inputs. The pin
positions of section 4, the power figures of section 10 and the latency
of section 11.2 are those views'. Earlier figures came from the routed
database of trial T7 (runs/v01_views_trial.rst), which held the RTL of the
freeze and had no fill or GDS.
