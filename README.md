# Sparrow-RRS

Sparrow-RRS is the randomized row-swap engine of a server DDR5 memory
controller. One copy serves one rank. It forwards every scheduler command to
the PHY in order, translates each activated row through a row indirection
table, counts activations per row in a keyed, hashed tracker, and exchanges
a row that reaches the programmed threshold with a random partner row of the
same bank, copying both rows through its own buffer on a second command
slot. At each epoch the previous epoch's pairs are swapped back. The block
is one flat ASAP7 design at 1.0 GHz with 13 SRAM macros.

![Placed layout of run r10](doc/layout_placed.png)

Placement of run r10's final database (`make signoff` on a clean checkout,
section 1 of runs/r10_clean_checkout.rst), drawn by `scripts/layout_png.py`:
macros in dark grey, tracker cells red, RIT blue, hazard window and timing
checker green, sequencer yellow, copy path purple, other logic teal.

## Status

The block is not signed off, and release 1.0 has not been made. The RTL
was frozen at commit 26ec73a, and four changes have come after the
freeze, each with its failing test and its row in doc/design_review.rst:
an ACT whose tracker read a full write queue cancels is read again
instead of lost; a register write held across a core reset is performed
once; the unswap walker restarts its scan when a move carries a
previous-epoch entry behind it; and the RIT places an entry through a
chain of up to two moves (at least 4,016 swaps per epoch in the reference
model, was 3,367). The power-virus workload reaches 999 requests per
1,000 cycles (was 410).

The latest full run is r10, `make signoff SIGNOFF_ARGS=--record` on a
clean checkout of commit e3100d1 (runs/r10_clean_checkout.rst). Its
repair after routing failed twice and was fixed each time, and the run
was resumed from the stamps, so synthesis to detailed routing come from
e3100d1, the repair and the final database from commit a7a3016, and the
sign-off run from commit bb565b2, none of which changes the earlier
stages' inputs. The
sign-off run ended SIGNOFF FAIL: 21 groups passed,
routing, drc, lvs and clocks failed, and slack, electrical and goals are
open. The figures below come from r10 and its
sign-off run (runs/signoff.csv) unless the table says otherwise. The IR
ECO, its own sign-off and the hand-off views after it have not run on
r10.

Closed on r10: hold at every corner and mode, static IR (VDD 2.045% and
VSS 1.798% at the workload's power, 2.56% and 2.25% at 1.25 times against
3%), the clock slew limit, `clk_reg`'s tree, the bench (16 of 16), gate
simulation (24 of 24), coverage, mutants, equivalence, crossings,
constraints, grid, placement, structure and power, and the project's
floorplan, SLVT, scan chain, scan shift, reset and bump checks, each of
which also rejects its bad inputs.

Open (each with its row in `signoff/pending`):
- Routing, DRC and LVS on the repair's wiring. The main detailed route
  converged to no violations after pass 6 (r09: 10 after pass 64), and so
  did the repair's router, which routes every net again. Yet sign-off's
  router check finds 41,965 violations on the final database (27,443 of
  them M2 minimum area), the deck 45,732 markers (42,187 of them V1
  enclosure by M2), and 14 M2 shapes of the database are missing from the
  GDS. These are the kinds that the router mends with patches, and the
  cause has not been found. The main route's own final database (`make gds
  ECO=0`) keeps them: sign-off's routing and LVS checks alone find one
  VSS short on M4 there (runs/r10_clean_checkout.rst, section 8).
- Timing: setup -55.1 ps at SS (23 endpoints), data slew over 0.32 ns on
  16 pins at SS, one output over its load limit, and the port skew of
  `clk` 55.4 ps against 50. The repair after routing met setup on the
  routed wires (+10.1 ps against its margin), but its router routed every
  net again and undid it.
- Clock tree: `clk` reads 505.2/164.1 ps at SS, 425.7/147.5 at TT and
  384.4/142.3 at FF against 350/80 (r09: 457.1/135.0 at SS). The tree
  builder moves the taps from the root to their groups, which leaves the
  root's net across the die, and the east taps came 80 to 100 ps late.
  Trial T13b, taps at their groups over repeated branches, reads 372.8 to
  449.6 ps at SS at global route on r10's placement (skew 76.8 ps), in
  the flow after r10 and not yet in a full run
  (runs/c01_clock_tree_trials.rst). The 240 um trunk from the southwest
  pin and the 150 to 190 ps of the tree builder's levels below each tap
  keep the insertion delay above 350 ps.
- The repair after routing completes but cannot keep its gains. The
  database keeps every net's global route guide and the router routes
  each net that has one, so routing only the changed nets failed, and the
  whole design is routed again, which moves setup back to where the
  repair began.
- The IR ECO (`make ir-eco`, signoff/sparrow_rrs_eco.toml) is written,
  and its router now routes every net again for the same reason; it has
  run only up to its incremental global route on a trial's database
  (runs/e01_ir_eco_trial.rst). The views (`make views`) and March C- on
  the netlist (`make mbist-netlist`) passed on r09's final database
  (runs/r09_clean_checkout.rst, section 7), not yet on r10's or on one
  after the ECO.

Since r04 global routing derates M2 and M3 more than the upper layers
(flow/tcl/grt_pre.tcl). On r06's tree this cut hold at FF before repair
from -218 to -79 ps and let repair at global route meet setup and hold
(+3.4 ps and +8.7 ps), and detailed routing left half of r04's violations.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | WNS -55.1 ps (func and mbist), 23 endpoints, TNS -453.7 ps, routed and extracted after the repair | `signoff` slack, r10 |
| Register clock | 200 MHz | met | `signoff` slack, r10 |
| Scan shift | 100 MHz | setup +24.7 ps at SS, hold +0.8 ps at FF | `signoff` slack, r10 |
| Hold at FF, 8 ps uncertainty | met | +0.8 ps (func, shift, mbist) | `signoff` slack, r10 |
| Clock insertion and skew | 350 ps, 80 ps | `clk` 505.2/164.1 ps at SS, 425.7/147.5 at TT, 384.4/142.3 at FF; `clk_reg` 148.2/24.3 at SS | r10, `make clock-tree` |
| Clock slew | 60 ps at TT | 56.8 ps | `signoff` clocks, r10 |
| SLVT share of cells | at most 32% | 5.86% (5,631 of 96,071) | r10, `make check-vt` |
| Outline and starting utilization | 1.2:1, 54% | die 289.98 x 241.65 um (1.2000:1), 54.44% (37,523 um2 of cells and macros) | r10, `make check-floorplan` |
| Signal and supply layers | M1 to M7, M8 and M9 for power | no signal on M8 or M9 | r10, `make check-floorplan` |
| Routing, DRC, LVS | clean | 41,965 violations in sign-off's router check and 45,732 deck markers on the repair's wiring (its router counted none), 14 M2 shapes missing from the GDS | `signoff` routing, drc, lvs, r10 |
| Static IR drop at 1.25 times power-virus power | 3% per rail | 2.56% (VDD) and 2.25% (VSS), from 2.045% and 1.798% at the workload's power against 2.4% | `signoff` ir, r10 |
| Power of the power-virus workload | | 56.0 mW (SRAM power is the specification's estimate) | `signoff` power, r10 |
| Requests accepted in the sustained workload | 1,000 per 1,000 cycles | 999 | `signoff` bench, `+test=workload`, r10 |
| Remap latency without contention | at most 5 cycles | 5 cycles | bench `+test=latency` |
| Swaps per epoch that the RIT holds | 4,096 | at least 4,016 (median 4,054) over 500 seeds | `python3 model/rrs_ref.py fill --seeds 500 --policy move-chain` |
| Cell count | about 50,000 estimated, plan corrected to about 85,000 at `HAZARD_DEPTH` 18 | 88,564 at synthesis (96,071 standard cells in the final database) | r10, `signoff` synth_cells and `make check-vt` |
| Testbench runs | all pass | bench 16 of 16, gate simulation 24 of 24, coverage pass, mutants pass (survivors 2, 27, 91, 96; unit tests or proofs now cover all four outside sign-off's count) | `signoff`, r10; `make unit`, `make formal` |

Open items are listed with their figures in `signoff/pending`. Besides the
back end, the main ones are the workload rate (999 of 1,000, because a few
cycles at the ends of the copy's write phases have no legal request, see
runs/b02_workload_full_rate.rst and doc/spec.rst), the RIT's capacity
against 4,096 swaps per epoch, the time from a row's threshold to its
claim, which is bounded only in normal operation (doc/spec.rst, threshold
to claim, and the THRESHOLD rule in doc/integration.rst), and two ranks
sharing a subchannel, whose
arbiter outside this block is specified in doc/interface.rst but has not
been built or tested. The survivors of the mutant check are listed in
`signoff/pending` with the unit tests and proofs that now cover them.

## Use

The project needs the `signoff` command installed on the machine, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, Python 3, SymbiYosys with the Yices solver for `make
formal` and, for the protocol models, the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test command (`.ci/run` calls `make -k -j3 ci`): `signoff` lock, design, bench, coverage and mutant checks, side by side with the flow through global placement and its constraint, macro, grid and floorplan checks, then `signoff run --early` on the placed database; 28 min 39 s for a fresh clone of commit 4d751fe with an empty HOME, ending '8 passed, 0 failed' (45 min 12 s when run one after the other) |
| `make sim` | builds the testbench with Verilator and runs all twelve runs |
| `make unit` | the unit benches of the wrappers, bridges, registers, MBIST, hazard window, sequencer, timing checker, epoch control, input buffer, bank table, hash, copy buffer, tracker and RIT, the directed tracker retry and register write tests, and the threshold-to-claim bench |
| `make claim-time` | the longest time from a row's threshold to its claim against the specification's bound, and its failing cases (also in `make unit`, about 2 minutes) |
| `make formal` | the k-induction proof that the unswap walker offers the scan result of its last scan-state cycle, and the equivalence proof that the swap sequencer ignores the walker's pair while unswap_valid is low, each with a bad input that it must reject (under 10 s) |
| `make place` | synthesis, floorplan, power grid, pins, scan and placement into build/flow |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the clock tree, global routing, detailed routing with fill cells, repair of slew, setup and hold on the extracted routed database with routing of the changes (`ECO=0` skips it), the final database and the GDS, each from the stage before |
| `make signoff` | everything to the GDS, then the project's own checks (`make own-checks`) and the whole `signoff run` (`make signoff-run`, with `SIGNOFF_ARGS=--record` to renew runs/signoff.csv), then the IR ECO and its own sign-off, and the before-and-after IR table and maps, then the hand-off views and the MBIST netlist simulation from the ECO's final database (`make handoff`) |
| `make ir-eco`, `make signoff-eco`, `make ir-report` | the IR ECO (eco/ir_eco.tcl) on a copy of the final database, led by the closed design's sign-off drop maps, to its own final database and GDS in build/flow/results/asap7/sparrow_rrs/ir_eco; its sign-off (signoff/sparrow_rrs_eco.toml); the table of each rail's drop before and after with the drop maps in build/ir_report |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) of the final database into build/views; `FINAL_DB` and `FINAL_GDS` name another database, such as the ECO's |
| `make model` | the two Murphi models and their planted faults (about 8 minutes, outside CI) |

The project's own checks, each with the bad inputs in tests/cases/ that it
must reject, are listed in the following table.

| Target | Check |
|---|---|
| `check-floorplan` | outline ratio, utilization, pin edges, macro orientation and keep-outs, routing layers |
| `check-vt` | SLVT share of the standard cells, at most 32% |
| `check-bumps` | every feed point on its own net's M9 strap under a pad of that net, bumps alternating at 50 um |
| `clock-tree` | insertion delay (at most 350 ps) and skew (at most 80 ps) at every register and SRAM clock pin, at SS, TT and FF |
| `check-chains` | 17 chains, one clock each, balanced within 2%, none ending on a synchronizer's first stage |
| `scan-shift` | a shift simulation through every chain of the final netlist (Verilator) |
| `reset-xsim` | a four-state simulation of the final netlist (Icarus) in which no control output is unknown after reset |
| `mbist-netlist` | March C- on the final netlist with all 13 macro models (Icarus), started from the register port and from `test_mbist`; done, fail, per-macro flags and signatures against the reference model, fault-free and with a stuck-at cell in one macro |
| `check-views` | the hand-off views present, with one port list, the clocks marked, the same arcs at every corner and delays falling from SS to TT to FF |

The static IR limit of 3% per rail at 1.25 times the power-virus power is
judged by `signoff` itself, whose `ir` check holds the drop at the
workload's own power to 2.4% (static drop scales with current), so the
project has no script of its own for it. `scripts/ir_png.py` draws
sign-off's voltage file over the layout.

Make build/ a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes. `ROUTE_END_ITER`
(default 64, the flow's) sets the detailed router's last pass; run r07
used `make gds NUM_CORES=8 ROUTE_END_ITER=2`, whose passes took 2 h 16 min
at up to 38 GB. The thread count is pinned at 8 (`NUM_CORES`), since
placement and routing repeat exactly only at one count. The repair stage's
router needs as much memory as a whole route, so nothing else heavy may run
beside `make route` or `make eco`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog RTL, one module per file |
| tb/ | the self-checking top-level testbench, the macro models and unit benches |
| model/ | the Murphi protocol models and the Python reference model |
| doc/ | specification, interface, design review, protocol models, integration notes |
| flow/ | constraints by mode, the flow settings and the Tcl hooks |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| scripts/ | the project's own checks and report scripts |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs that the project's own checks must reject |
