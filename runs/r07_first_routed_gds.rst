======================================
Run r07: global-route layer trial, GDS
======================================

1. Run
======

Run r07 continues r04 and r06 on r04's placement (RTL of commit 26ec73a).
It takes trial r06's clock tree (``4_cts.odb``, made by the clock tree
stage as committed since r06), and runs global routing by
``make grt NUM_CORES=8`` and detailed routing, fill, the final report and
the GDS by ``make route final gds NUM_CORES=8 ROUTE_END_ITER=2``, both at
commit 573e68e (where the setting was still named ``ROUTE_PASSES``). The
stamps of the stages before global routing were rewritten for that
commit, whose changes to ``flow/config.mk`` reach only global routing.

Detailed routing was limited to passes 0 to 2 (the router's
``-droute_end_iter 2``), so that the GDS and the whole sign-off run on it
fit in one working session: each pass of r04 took 40 to 70 minutes on 8
threads with 35 to 39 GB, and r04's router had not converged after three.
The GDS of r07 therefore carries the violations left after the third
pass, which the sign-off drc and lvs checks count.

2. Trial of global-route layer capacities
=========================================

r04's detailed router stalled on M2 end-of-line keep-outs and M3 spacing
while M5 to M7 were little used, and its clock leaves detoured around the
tracker channel. Four global routes of r06's tree, without repair
(``SKIP_INCREMENTAL_REPAIR=1``, 3 threads each), compared the platform's
uniform derating of 0.25 on M2 to M7 with heavier derating of the lower
layers. The figures are from the router's final congestion report and from
the project's scripts on each ``5_1_grt.odb`` with global-route parasitics
(``scripts/report_timing.tcl`` in ``func`` at FF, ``scripts/clock_tree_report.tcl``
at SS).

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - M2 / M3 demand (GCell edges)
     - Hold WNS / TNS at FF (ps)
     - ``clk`` insertion / skew at SS (ps)
   * - r07a
     - platform: 0.25 on M2 to M7, clock nets on M4 to M7
     - 363,551 / 549,349
     - -218.2 / -7,761.7
     - 675.8 / 339.1
   * - r07b
     - 0.50 on M2, 0.40 on M3, 0.30 on M4, 0.15 on M5 to M7
     - 275,268 / 436,288
     - -79.0 / -1,113.4
     - 535.7 / 210.7
   * - r07c
     - r07b with clock nets on M2 to M7
     - 276,197 / 438,409
     - -49.8 / -1,886.2
     - 594.2 / 215.4
   * - r07d
     - r07b with clock nets on M3 to M7 and the tree's non-default rules removed
     - 274,398 / 440,632
     - -132.2 / -4,666.3
     - 598.3 / 264.4

None overflowed. r07b moved a quarter of the M2 demand and a fifth of the
M3 demand up (M4 +15%, M5 +14%, M6 +22%) and, with the congestion in the
tracker channel eased, its clock leaves no longer detour: hold TNS fell to
a seventh and the insertion delay by 140 ps. Letting the clock nets use
the lower layers (r07c, r07d) gave worse insertion and hold TNS. r07b's
settings are now the flow's (``flow/tcl/grt_pre.tcl``, read only by global
routing, so placement is unchanged).

3. The clock tree's depth
=========================

In r07b the latest ``clk`` flop is ``u_tracker.data_forward_word[63]``
at 497 ps (rising edge, SS). Its clock path, from the project's OpenSTA
report with global-route parasitics, runs through 12 buffers.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Cells
     - Arrival at its end (ps)
   * - ``clk`` port to the tree's root
     - two buffers that repair inserted on the long port net, a delay
       buffer and the root buffer (``wire19428``, ``wire19427``,
       ``delaybuf_13_clk``, ``clkbuf_regs_0_clk``)
     - 152
   * - Binary tree
     - six levels of BUFx16f and BUFx24, each driving two nets
       (``clkbuf_0_clk_regs`` to ``clkbuf_5_24__f_clk_regs``)
     - 345
   * - Leaf
     - ``clkbuf_leaf_120_clk_regs``, 30 flops, 80 ps with 218 ps of slew
       at the far flop
     - 497

The tree's six binary levels and the 152 ps ahead of the root take most of
the 350 ps budget before the leaf. The limits need a shallower tree (more
fanout a level, for instance a cluster size or a buffer list that lets
each level drive four or more nets), the root at the port's end of the
trunk rather than behind repair's wire buffers, and leaf clusters smaller
than the present 80 um diameter. None of these is in r07.

One tree trial on r04's placement took smaller leaf clusters, 20 flops
within 40 um, once with and once without ``-balance_levels``. The two trees
came out identical, and ``clk`` read 473.5 ps of insertion and 173.2 ps of
skew at SS with placement parasitics, against 437 ps and 149 ps for r06's
clusters of 30 within 80 um: smaller leaf clusters alone add a level and
do not help.

4. Global routing with repair
=============================

Global routing with r07b's capacities took 30 minutes (pin access 8,
routing 8, repair 14) at a peak of 3.6 GB, with no overflow (22.7% of the
derated capacity used). Repair at global route buffered 116 nets for slew
and capacitance (213 buffers), fixed 50 setup endpoints and then found
377 hold endpoints, which took 572 hold buffers (r04: 998 endpoints, some
left unrepaired). ``scripts/report_timing.tcl`` on ``5_1_grt.odb`` with the
built tree and global-route parasitics read the following.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Hold WNS at SS (ps)
   * - func
     - +3.4 / 0 (``u_rit.entry_partner[8]``)
     - +8.7 / 0
     - +27.6
   * - mbist
     - +3.4 / 0
     - +8.7 / 0
     - +30.2
   * - shift
     - +77.5 / 0
     - +9.8 / 0
     - +31.9

Setup and hold are both met at global route, against r04's -9 ps of setup
and -122 ps of hold at FF. The clock limits are still missed:
``scripts/clock_tree_report.tcl`` read ``clk`` at 535.7 ps of insertion
and 210.7 ps of skew at SS (fall edge), and ``clk_reg`` at 201.4 ps and
30.0 ps, as in trial r07b, since repair does not touch the tree.

5. Detailed routing
===================

Detailed routing took 2 h 16 min on 8 threads (pin access 7 min, the
passes 40, 55 and 32 min) at a peak of 37.9 GB. The following table
compares its passes with r04's, from the router's log.

.. list-table::
   :header-rows: 1

   * - Pass
     - r04 violations
     - r07 violations
     - r07 elapsed (min)
   * - 0
     - 39,123
     - 29,000
     - 40
   * - 1
     - 6,270
     - 3,695
     - 55
   * - 2
     - 5,174
     - 2,412
     - 32

The 2,412 violations left are mostly M2 end-of-line keep-outs (783) and
M3 spacing (439), with 202 shorts (98 on M2, 74 on M3, 24 on M4):

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
    CutSpcTbl            0      0      0      0     81      0     29      0      6      2
    EOL                  0    156      0     29      0     20      0      0      0      0
    Metal Spacing       18     32      0    439      0     28      0      3      0      0
    Recheck              8    219      0    147      0     13      0      0      0      0
    Short                0     98      3     74      0     24      0      1      0      0
    eolKeepOut           0    783      0    107      0     89      0      3      0      0
    [INFO DRT-0199]   Number of violations = 2412.

Wire: 953,113 um, of which M2 141,020, M3 262,165, M4 189,171, M5
194,178, M6 106,226 and M7 60,351; none on M8 or M9. The router was not
run to convergence, so whether these passes would have cleared the rest
is not known.

6. Final report and GDS
=======================

Fill placed 162,897 filler and decap cells. The final stage extracted
94,026 nets, and the GDS (``6_final.gds``, 143 MB) was merged. The
project's OpenSTA report on ``6_final.odb`` with the extracted parasitics
(``scripts/report_timing.tcl``, the kit's extraction rules) read the
following; sign-off's own timing is in section 7.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - func
     - +125.1
     - -39.2 / -462.6
     - -56.0 / -2,842.3
   * - mbist
     - +121.6
     - -28.4 / -209.0
     - -31.0 / -655.3
   * - shift
     - +502.6
     - -5.1 / -35.8
     - -11.9 / -1,855.7

The worst hold ends at the copy buffer SRAMs' write data
(``u_copy_buf.u_buf_ram1.u_macro/wd_in[0]``, -56 ps at FF) and at scan
inputs in the timing checker (``u_window.u_timing.pre_wait[*]/SI``,
-30 ps). Repair at global route had met hold with the global-route
estimates; the extracted clock arrives much earlier than those estimates
said (next table), so paths that the repair judged safe now miss.

``make clock-tree`` on ``6_final.odb`` with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
     - Result
   * - ``clk``, SS
     - 278.4
     - 108.5
     - fails (skew)
   * - ``clk``, TT
     - 205.1
     - 79.6
     - passes
   * - ``clk``, FF
     - 168.6
     - 65.2
     - passes
   * - ``clk_reg``, SS / TT / FF
     - 94.6 / 69.7 / 57.2
     - 12.9 / 9.5 / 7.7
     - passes

With the routed, extracted wires the insertion delay meets 350 ps at
every corner; the estimates of sections 3 and 4 (536 ps at SS) used the
platform's per-layer wire values, far above the extraction's. The skew
misses 80 ps at SS by 28.5 ps. At SS the earliest flop is
``u_copy_buf.capture_data[130]`` (155.2 ps rising, 169.8 ps falling), in
the copy channel at the east edge, and the latest
``u_window.g_hazard[0].entry[10]`` (252.3 ps rising, 278.4 ps falling),
a hazard window register, so the spread is now between the copy channel
and the window, not in the tracker channel.

7. The whole sign-off run
=========================

``make signoff-run SIGNOFF_ARGS=--record`` ran ``signoff run
signoff/sparrow_rrs.toml`` whole (every group, ``func``, ``shift`` and
``mbist`` at SS, TT and FF, with ``+test=workload``, the power virus, as
the workload) on ``6_final.odb`` and ``6_final.gds`` in 63 minutes on 6
cores. Its figures are in ``runs/signoff.csv``. The verdict was SIGNOFF
FAIL: 21 groups passed, 7 failed, the workload goal is open and 4 were
not applicable. Every failure now has a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure
   * - lock, rebuilt, placement, size, structure, grid, design, equiv,
       crossings, macros, bench, coverage, power, parasitics, corners, rtl,
       exceptions, constrained, sdc, mutants, gatesim
     - pass
     - power 48.6 mW; bench 16 of 16; gatesim 24 of 24
   * - routing
     - fail, 4 of 25 items
     - the router's 2,412 violations, by rule and layer
   * - drc
     - fail, 3 of 9 items
     - M4 spacing (40) and bends (11), V4 (11), V5 (3) and V6 (2) spacing,
       on 145 of the die's 725 windows; the V6 markers lie in the grid's
       M6 to M7 via arrays
   * - lvs
     - fail, 6 of 7 items
     - 102 shorts, among them shorts to VDD and to VSS
   * - slack
     - fail, 55 of 60 items
     - setup -23.8 ps at SS in ``func`` and ``mbist`` (7 endpoints,
       ``u_epoch.epoch_bit`` to ``u_rit.entry_partner[12]``); hold
       -10.0 ps at FF in ``func`` and ``shift`` (13 endpoints, copy buffer
       SRAM write data), -9.3 ps in ``mbist``
   * - clocks
     - fail, 21 of 24 items
     - clock slew 188 ps at TT against 60 ps at
       ``u_tracker.prepare_forward_word[67]``, 36 of 14,145 clock pins
   * - electrical
     - fail, 10 of 19 items
     - data slew over 0.32 ns on 154 pins at SS (worst 0.387 ns), 52 to 54
       at TT and FF
   * - ir
     - fail, 0 of 2 items
     - VDD 2.634%, VSS 2.474% against 2.4% (section 8)
   * - goals
     - open
     - 410 requests per 1,000 cycles against 1,000
   * - frozen, antenna, levels, faults, record
     - not applicable
     - nothing frozen; the kit has no antenna rules; no hardened block; no
       fault listed; figures recorded

Sign-off's timing differs from the project's report of section 6 (hold
-10 ps against -56 ps at FF), since sign-off extracts and times on its own.
The hold and slew misses, and the setup miss of 24 ps, need a repair round
on the routed database (an ECO stage), which the flow does not have yet.

8. First IR report
==================

Sign-off's ``ir`` check analysed the static drop of the power-virus load
(48.6 mW) from the 120 feed points of each rail under the bumps, before any
ECO. VDD drops 18.4 mV (2.634%) and VSS 17.3 mV (2.474%), against 2.4% at
the workload's own power (3% at 1.25 times). The worst VDD point is the
clock tree cell ``clkload14`` at (197.0, 114.2) um and the worst VSS point
the clock buffer ``clkbuf_5_17__f_clk_regs`` at (133.9, 134.5) um.

.. image:: r07_ir_vdd.png

The picture is the VDD drop over the layout
(``openroad -python scripts/ir_png.py`` on ``6_final.odb`` and sign-off's
``ir/VDD.voltage.csv``): blue is least drop and red the most, macros are
dark grey, and the cross marks the worst point, on the east side of the
tracker column, where the plan expected the hot spot. A wide band of high
drop lies in the south strip below the tracker and RIT columns, at about
y = 45 to 60 um. The
M8 and M9 straps have not yet been widened over the tracker and copy
regions as the design review asks; that, and straps or vias at the hot
spot, come with the IR ECO.

9. The project's own checks
===========================

``make -k own-checks`` on ``6_final.odb``: the floorplan (outline
289.980 x 241.650 um, 1.2000:1, 53.99%, pin edges, macro orientation,
halos and keep-outs, no signal on M8 or M9), SLVT share (6.37%, 5,816 of
91,360 cells), bump feed points (120 a rail, each on its own net's M9
strap under its pad), 17 scan chains (875 or 876 flops on ``clk``, 0.1%
apart, 139 on ``clk_reg``), the scan shift simulation (17 chains, 2,628
shifts) and the four-state reset simulation (10 of 10 checks) all
passed, and each bad input failed on its own rule. ``make clock-tree``
failed on ``clk``'s skew at SS (section 6).

10. Views
=========

``make views NUM_CORES=2 ROUTE_END_ITER=2`` wrote the GDS, the abstract
LEF, the netlist without fill cells, the SPEF, a Liberty timing model per
corner (SS, TT, FF, each in a session of its own) and an SDC per mode into
``build/views``. They come from a layout with routing violations and
timing misses and are for trial integration only.

11. Next steps
==============

- Route to convergence: give the router more passes at the start of a
  session, or relieve M2 and M3 further (the channels' mouths and the
  tracker channel hold most of the violations).
- A repair stage on the routed database (hold at FF, the 24 ps setup miss,
  data and clock slew), then a metal-only routing of the changes.
- The clock tree: ``clk`` skew at SS (108.5 ps), and the tracker
  channel's leaf nets, whose slew breaks 60 ps.
- The V6 spacing markers: a wider cut pitch for the M6 to M7 via arrays.
- IR: the widened M8 and M9 straps over the tracker and copy regions, and
  more feed at the south strip.
