# Sparrow-RRS

Sparrow-RRS is the randomized row-swap engine of a server DDR5 memory
controller. One copy serves one rank. It forwards every scheduler command to
the PHY in order, translates each activated row through a row indirection
table, counts activations per row in a keyed, hashed tracker, and exchanges
a row that reaches the programmed threshold with a random partner row of the
same bank, copying both rows through its own buffer on a second command
slot. At each epoch the previous epoch's pairs are swapped back. The block
is one flat ASAP7 design at 1.0 GHz with 13 SRAM macros.

![Placed layout of run r13](doc/layout_placed.png)

Placement of run r13's final database before the IR ECO
(runs/r13_release.rst), drawn by `scripts/layout_png.py`: macros in dark
grey, tracker cells red, RIT blue, hazard window and timing checker green,
sequencer yellow, copy path purple, other logic teal.

## Status

The block is not signed off, and release 1.0 has not been named yet. The
RTL was frozen at commit 26ec73a, and four changes have come after the
freeze, each with its failing test and its row in doc/design_review.rst:
an ACT whose tracker read a full write queue cancels is read again
instead of lost; a register write held across a core reset is performed
once; the unswap walker restarts its scan when a move carries a
previous-epoch entry behind it; and the RIT places an entry through a
chain of up to two moves (at least 4,016 swaps per epoch in the reference
model, was 3,367). The power-virus workload reaches 999 requests per
1,000 cycles (was 410).

Run r13 (runs/r13_release.rst) is `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a fresh clone of commit 0f830be, the candidate
for release 1.0, with an empty build folder and nothing run by hand. Its
closed design's part has ended: synthesis to the GDS in 3 h 31 min, the
repair after routing in two rounds (the third found nothing to repair),
and the sign-off run **SIGNOFF OPEN, 27 groups passed, open: goals only**
(the goal of 1,000 requests per 1,000 cycles, 999, on its pending row).
Setup, hold, slew and load, routing, DRC, LVS, IR and every other group
pass. The IR ECO, its own sign-off, the IR report and the hand-off (views
and March C- on the netlist) run after it in the same `make signoff`;
their results are not in yet. The figures below come from r13 and its
sign-off run (runs/signoff.csv) unless the table says otherwise.

Closed on r13: setup and hold at every corner and mode, slew, load and
fanout, routing (sign-off's router check), DRC, LVS, static IR, the port
skew of both clocks, the clock slew limit, `clk_reg`'s tree, the bench (16
of 16), gate simulation, coverage, mutants, equivalence, crossings,
constraints, grid, placement, structure and power, and the project's
floorplan, SLVT, scan chain, scan shift, reset and bump checks, each of
which also rejects its bad inputs. The lock check is not applicable in
the run's clone; `signoff lock` in the project's checkout passes.

Open (each with its row in `signoff/pending`):
- Requests accepted in the sustained workload: 999 per 1,000 cycles
  against 1,000 (runs/b02_workload_full_rate.rst).
- Clock tree: `clk` reads 445.5/131.3 ps at SS, 366.4/116.6 at TT and
  325.7/109.5 at FF against 350/80 (`make clock-tree`, r13), with tree
  T13b. The 240 um trunk from the southwest pin and the 150 to 190 ps of
  the tree builder's levels below each tap keep the insertion delay above
  350 ps.
- The IR ECO on r13 (runs/r13_release.rst, sections 8 and 9) lowered the
  worst drop at the workload's power from 2.046% to 1.567% (VDD) and from
  1.805% to 1.538% (VSS); its hold round added 48 hold buffers after the
  74 moved clock buffers, and setup (+1.30 ps) and hold (+4.75 ps) are met.
  Its sign-off run read SIGNOFF FAIL, 28 passed, failed: goals: the only
  miss is the workload goal (999), whose pending row names the level
  `sparrow_rrs` and so does not reach the ECO's configuration
  (`sparrow_rrs_eco`). The IR report, the views and March C- on the
  post-ECO netlist had not finished when the session ended.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met: WNS +20.16 ps (func and mbist), routed and extracted after two rounds of the repair | `signoff` slack, r13 |
| Register clock | 200 MHz | met | `signoff` slack, r13 |
| Scan shift | 100 MHz | setup +66.3 ps at SS, hold +4.9 ps at FF | `signoff` slack, r13 |
| Hold at FF, 8 ps uncertainty | met | +4.92 ps (func, shift, mbist) | `signoff` slack, r13 |
| Slew, load and fanout | within the library's limits | met at every corner and mode | `signoff` electrical, r13 |
| Clock insertion and skew | 350 ps, 80 ps | `clk` 445.5/131.3 ps at SS, 366.4/116.6 at TT, 325.7/109.5 at FF; `clk_reg` 148.6/25.2 at SS | r13, `make clock-tree` |
| Clock slew | 60 ps at TT | 57.3 ps | `signoff` clocks, r13 |
| SLVT share of cells | at most 32% | 6.15% (5,720 of 93,016) | r13, `make check-vt` |
| Outline and starting utilization | 1.2:1, 54% | die 289.98 x 241.65 um (1.2000:1), 54.44% (37,523 um2 of cells and macros) | r13, `make check-floorplan` |
| Signal and supply layers | M1 to M7, M8 and M9 for power | no signal on M8 or M9 | r13, `make check-floorplan` and `signoff` routing |
| Routing, DRC, LVS | clean | clean: 0 router-check violations, 0 DRC violations, LVS 7 of 7 | `signoff` routing, drc, lvs, r13 |
| Static IR drop at 1.25 times power-virus power | 3% per rail | 2.56% (VDD) and 2.26% (VSS), from 2.046% and 1.805% at the workload's power against 2.4%, before the IR ECO | `signoff` ir, r13 |
| Power of the power-virus workload | | 56.0 mW (SRAM power is the specification's estimate) | `signoff` power, r13 |
| Requests accepted in the sustained workload | 1,000 per 1,000 cycles | 999 | `signoff` bench, `+test=workload`, r13 |
| Remap latency without contention | at most 5 cycles | 5 cycles | bench `+test=latency` |
| Swaps per epoch that the RIT holds | 4,096 | at least 4,016 (median 4,054) over 500 seeds | `python3 model/rrs_ref.py fill --seeds 500 --policy move-chain` |
| Cell count | about 50,000 estimated, plan corrected to about 85,000 at `HAZARD_DEPTH` 18 | 88,564 at synthesis (93,016 standard cells in the final database) | r13, `signoff` synth_cells and `make check-vt` |
| Testbench runs | all pass | bench 16 of 16, gate simulation 24 of 24, coverage pass, mutants pass (survivors 2, 27, 91, 96; unit tests or proofs now cover all four outside sign-off's count) | `signoff`, r13; `make unit`, `make formal` |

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
| `make ci` | the CI test command (`.ci/run` calls `make -k -j3 ci`): `signoff` lock, design, bench, coverage and mutant checks, side by side with the flow through global placement and its constraint, macro, grid and floorplan checks, then `signoff run --early` on the placed database, and `route-fix-test`; 25 min 41 s for a fresh clone of commit 0f830be with an empty HOME, at a lower priority beside run r13's synthesis to global routing, ending '8 passed, 0 failed' (22 min 3 s for commit 2605f7d) (45 min 12 s when run one after the other, on an earlier commit) |
| `make sim` | builds the testbench with Verilator and runs all twelve runs |
| `make unit` | the unit benches of the wrappers, bridges, registers, MBIST, hazard window, sequencer, timing checker, epoch control, input buffer, bank table, hash, copy buffer, tracker and RIT, the directed tracker retry and register write tests, and the threshold-to-claim bench |
| `make claim-time` | the longest time from a row's threshold to its claim against the specification's bound, and its failing cases (also in `make unit`, about 2 minutes) |
| `make formal` | the k-induction proof that the unswap walker offers the scan result of its last scan-state cycle, and the equivalence proof that the swap sequencer ignores the walker's pair while unswap_valid is low, each with a bad input that it must reject (under 10 s) |
| `make place` | synthesis, floorplan, power grid, pins, scan and placement into build/flow |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the clock tree, global routing, detailed routing with fill cells, repair of slew, load, setup and hold on the extracted routed database with routing of the changed nets only, in up to `ECO_ROUNDS` rounds (default 3; a round after the first runs only if the routed design misses setup, hold, slew or load, and repairs setup only by threshold-voltage swaps and sizing, so that its nets keep their extracted wires; a round of swaps alone makes them again on its start database and needs no router), each followed by the route fix for patches on supply shapes (`ECO=0` skips it), the final database and the GDS, each from the stage before |
| `make signoff` | everything to the GDS, then the project's own checks (`make own-checks`) and the whole `signoff run` (`make signoff-run`, with `SIGNOFF_ARGS=--record` to renew runs/signoff.csv), then the IR ECO and its own sign-off, and the before-and-after IR table and maps, then the hand-off views and the MBIST netlist simulation from the ECO's final database (`make handoff`) |
| `make ir-eco`, `make signoff-eco`, `make ir-report` | the IR ECO (eco/ir_eco.tcl) on a copy of the final database, led by the closed design's sign-off drop maps, then, if its routed design misses, a round of the repair after routing that inserts hold buffers alone (named `ir_eco_hold_`) and routes them, to its own final database and GDS in build/flow/results/asap7/sparrow_rrs/ir_eco; its sign-off (signoff/sparrow_rrs_eco.toml); the table of each rail's drop before and after with the drop maps in build/ir_report |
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
| `route-fix-test` | the search for router patches that touch a supply shape (`scripts/route_fix/patch_touches.py`, run by the flow after each router of the repair and the IR ECO) finds r10's case, passes a clear net and stops on an unparsed line (in `make ci`) |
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
