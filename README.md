# Sparrow-RRS

Sparrow-RRS is the randomized row-swap engine of a server DDR5 memory
controller. One copy serves one rank. It forwards every scheduler command to
the PHY in order, translates each activated row through a row indirection
table, counts activations per row in a keyed, hashed tracker, and exchanges
a row that reaches the programmed threshold with a random partner row of the
same bank, copying both rows through its own buffer on a second command
slot. At each epoch the previous epoch's pairs are swapped back. The block
is one flat ASAP7 design at 1.0 GHz with 13 SRAM macros.

**Release 1.0 is commit 820a83c**, and its figures below come from run r14
(runs/r14_release.rst), `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
in a fresh clone of that commit, whose stages to the closed design's GDS
were carried from run r13 (runs/r13_release.rst) with the same flow
inputs. Run r15 (runs/r15_empty_build.rst) repeated the same command on
commit beb03f8 from an empty build folder on a new machine with the same
figures.

**Release 1.0 is the last layout of the block that reached its GDS, IR
ECO and sign-off, and it holds the following faults**, each mended in the
current sources (the RTL at commits e0b4882 and 00bc5b7, the func
constraints at e0b4882, the clock tree at 77d5d06):
- a PRE to a closed bank, or to a bank without an ACT since reset, is
  never issued, and every later request, REF included, waits behind it
  for good;
- a PRE or PREA can leave within `t_rfc` of a REF;
- a bank without an ACT since reset reports the bank table's power-up
  contents, or the row from before a core reset, instead of row 0;
- EPOCH_REFS 0 flips the epoch without any REF;
- a reserved command code whose bank field names a running segment's bank
  is held until the segment's PRE;
- a WR_LAT above 63 drives the write beats 63 cycles after the WR;
- the urgent walker does not hold new swaps while it looks for its next
  previous-epoch pair;
- `test_mbist` held high through a core reset sets STATUS.mbist_rejected;
- full rate holds only up to `HAZARD_DEPTH` minus 2 outstanding requests
  (the hazard window now has `HAZARD_DEPTH` + 1 entries and counts an ACT
  or PRE only until it is shown);
- the func and mbist modes and the func hand-off SDC hold the MBIST active
  flag by case analysis, so no path that it launches at 1.0 GHz is timed;
  the func constraints now leave it free;
- its clock tree misses the specification (below, Clock tree).

Each RTL mend has a bench run that fails on the RTL before it and passes
on the current one (commits f0370d4 and 7f4669c,
runs/r16_mended_rtl.rst and runs/r17_window_refresh.rst). No layout of
the current sources has been signed off, so the block that would be
handed over is still release 1.0.

**Run r20** (runs/r20_current_sources.rst) is the layout of the current
sources (commit 716f000): the RTL of commit 00bc5b7, clock tree T18
(commit 77d5d06; runs/c01_clock_tree_trials.rst), every clock gate and
clone an ICGx8DC (commit a5291a2), and a repair after routing whose
margin step buffers a net beside its driver only when the driver is
weaker than the buffer, and splits the loads of a net over a limit behind
a stronger driver (commits 8df37ab and 716f000). It is `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record` from an empty build folder, started at
14:52 UTC on 30 December 2026. Its stages to the routed database repeat
run r19's figure for figure (routed clean after pass 7; setup -24.71 ps
at SS and hold -0.54 ps at FF on the extracted routed design). The first
round of its repair after routing ended its setup repair at +20.25 ps
against its 20 ps margin and was in its router when this README was
written: r20 has no closed design, GDS, own checks or sign-off verdict
yet.

Run r19 (runs/r19_clock_gates.rst), the same sources before commit
8df37ab, reached its closed design: routed clean, setup +13.80 ps at SS
and hold +3.41 ps at FF after three rounds of the repair after routing
(the flow's report on the extracted design), and `clk` at 440.5/95.3 ps
at SS, 353.4/83.8 at TT and 311.0/79.4 at FF (`make clock-tree`). Its
sign-off run came to its end but its verdict was lost with its build
folder, and its IR ECO, the ECO's sign-off and the hand-off did not
finish, so r19 is not signed off.

![Final layout of run r14](doc/layout_placed.png)

The final database of run r14 after the IR ECO, drawn by
`scripts/layout_png.py`: macros in dark grey, tracker cells red, RIT blue,
hazard window and timing checker green, sequencer yellow, copy path
purple, other logic teal.

## Signed off and open

The current RTL is **not signed off**: its layout is run r20, which was
in its repair after routing when this README was written (see above). No ECO script or patch is tied to release 1.0's layout: the IR
ECO (eco/) and the route fix read each run's own drop maps and database,
so the new layout runs them as they are.

Release 1.0 is **not signed off**. Both sign-off runs of r14 end **SIGNOFF
OPEN** with one open item, the workload goal of 1,000 requests per 1,000
cycles (999), on its pending row:

- the closed design (`signoff/sparrow_rrs.toml`): 27 groups passed, open:
  goals;
- the block after the IR ECO (`signoff/sparrow_rrs_eco.toml`, the released
  database): 28 groups passed, frozen among them, open: goals.

Everything else that `signoff` judges passes in both runs: setup and hold
at every corner and mode, slew, load and fanout, routing, DRC, LVS, static
IR and the ECO's IR goals, clocks and port skew, constraints, the bench
(16 of 16), gate simulation, coverage, mutants, equivalence, crossings,
grid, placement, structure and power. The lock check is not applicable in
the run's clone, which has no locked limits beside it; `signoff lock` in
the project's checkout passes.

The project's own checks pass, each also rejecting its bad inputs, except
the clock tree: `clk` misses the specification's 350 ps insertion and 80 ps
skew at every corner, so `make signoff` exits with status 1. The IR ECO
lowers the worst static drop at 1.25 times the power-virus power from
2.56% to 1.96% (VDD) and from 2.26% to 1.92% (VSS), against 3%, with setup
(+1.30 ps) and hold (+4.75 ps) still met. March C- on the post-ECO netlist
and the hand-off views pass. `make signoff` runs the own checks on the
closed design; on the released database after the ECO, the clock-tree,
SLVT, scan chain, scan shift and reset checks were run after it
(runs/r14_release.rst, section 9), with the same verdicts.

Open, each with its row, figures and attempts in `signoff/pending`:
- Sign-off of the current RTL: run r20 is its layout, in its repair
  after routing (see above). The items that a sign-off of commit 9529d0a (the same RTL
  with ICGx4 clock gates) failed are to be read on it: clock slew 73.7 ps
  against 60 ps at TT behind a window ring gate's clone, setup -13.71 ps
  at SS, 192 pins over the slew limit at SS (447.3 ps against 320 ps on
  the MBIST gate clones' test enable pins) and one over the load limit
  (25.03 against 23.04 fF). The stronger clock gates (commit a5291a2), the
  repair stage that stops on a failed command (commit 622794d) and the
  margin step that no longer weakens a strong driver and splits the loads
  of a net over a limit (commits 8df37ab and 716f000) are meant to meet
  them, and no finished sign-off run shows it yet.
- The record of the main figures (cell area, exceptions, power): runs/
  signoff.csv holds release 1.0's figures until a sign-off run of the
  current sources with a verdict renews it. Run r19's sign-off wrote
  13,936.1 um2, 14 exceptions and 58.452 mW (release 1.0: 13,505.4, 15
  and 55.994), but its verdict was lost, and the file keeps release 1.0's
  figures.
- Requests accepted in the sustained workload: 999 per 1,000 cycles
  against 1,000, because 18 cycles of 20,000 at the ends of the copy's
  write phases have no legal request (runs/b02_workload_full_rate.rst,
  doc/spec.rst).
- Time of `make signoff` from an empty build folder: about 7 h for
  release 1.0 on the machine of run r15 (6 h 30 min to the ECO's sign-off
  and IR table, then the hand-off), against about six hours. The current
  sources take longer, so the whole command takes more than one working
  session: run r19 reached its routed database 5 h 9 min after it started
  (its router 2 h 53 min over eight passes), and its repair after routing
  took 3 h 55 min, two rounds with a router each (1 h 42 min and 1 h 23
  min, at up to 37.9 GB of the machine's 47 GB, so no two can run side by
  side). Its second round repaired what the first round's margin step had
  broken, which commit 8df37ab prevents. Run r20 reached its routed
  database in 4 h 34 min (its router 3 h 9 min). The own checks and the hand-off
  run beside the sign-off runs, and a repair round after one that found
  the design met skips its extraction and routing.
- Clock tree: `clk` reads 428.3/113.2 ps at SS, 350.1/97.8 at TT and
  310.2/91.9 at FF against 350/80 on release 1.0's database after the IR
  ECO (445.5/131.3, 366.4/116.6 and 325.7/109.5 on its closed design),
  with tree T13b. The current sources' tree T18 with ICGx8DC gates read
  440.5/95.3 ps at SS, 353.4/83.8 at TT and 311.0/79.4 at FF on run r19's
  closed design: within the closed-design figures at every corner, and
  12.2, 3.3 and 0.8 ps of insertion over the figures after the IR ECO; no
  database after the IR ECO of the current sources has been read. The 240
  um trunk from the southwest pin and the 150 to 190 ps of the tree
  builder's levels below each tap keep the insertion delay above 350 ps
  (runs/c01_clock_tree_trials.rst).
- RIT capacity: at least 4,016 swaps per epoch (median 4,054) over 500
  seeds of the reference model against 4,096; the swap rate, 3,492 swaps
  and unswaps per epoch at the reset timing, is the lower limit.
- Two ranks sharing a subchannel: the arbiter outside the block is
  specified in doc/interface.rst (section 14) but not built or tested.
- The time from a row's threshold to its claim is bounded only in normal
  operation (doc/spec.rst, threshold to claim; the THRESHOLD rule in
  doc/integration.rst).
- A register write held across a register-side reset alone can be
  performed twice. The tracker keeps one pending restore, and no run shows
  whether two deferred swaps can request restores close enough to lose
  one.
- Four mutants survive sign-off's top-level runs (28 of 30 caught, 18 of
  20 in control logic, above the bars). Three fail unit benches; the
  fourth is proved to matter only while `unswap_valid` is low for the
  walker and the sequencer, and the step to the whole block is reasoning.

## Results

Each figure names its run. Run r14 is `make signoff` on release 1.0
(commit 820a83c); its closed design is run r13's (commit 0f830be), carried
by the stages' stamps. These figures belong to the release RTL, not to the
current one, except the testbench row, which is the current sources'.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | met: WNS +20.16 ps on the closed design, +1.30 ps after the IR ECO (func and mbist), routed and extracted | `signoff` slack, r14 |
| Register clock | 200 MHz | met | `signoff` slack, r14 |
| Scan shift | 100 MHz | setup +66.3 ps at SS (+63.6 ps after the ECO) | `signoff` slack, r14 |
| Hold at FF, 8 ps uncertainty | met | +4.92 ps on the closed design, +4.75 ps after the ECO (func, shift, mbist) | `signoff` slack, r14 |
| Slew, load and fanout | within the library's limits | met at every corner and mode, before and after the ECO | `signoff` electrical, r14 |
| Clock insertion and skew | 350 ps, 80 ps | missed (open): `clk` 428.3/113.2 ps at SS, 350.1/97.8 at TT, 310.2/91.9 at FF after the ECO (445.5/131.3, 366.4/116.6 and 325.7/109.5 on the closed design); `clk_reg` 154.4/28.7 at SS | `make clock-tree`, r14 |
| Clock slew | 60 ps at TT | 57.3 ps | `signoff` clocks, r14 |
| SLVT share of cells | at most 32% | 6.15% (5,720 of 93,016; 5,720 of 93,064 after the ECO) | `make check-vt`, r14 |
| Outline and starting utilization | 1.2:1, 54% | die 289.98 x 241.65 um (1.2000:1), 54.44% (37,523 um2 of cells and macros) | `make check-floorplan`, r14 |
| Signal and supply layers | M1 to M7, M8 and M9 for power | no signal on M8 or M9 | `make check-floorplan` and `signoff` routing, r14 |
| Routing, DRC, LVS | clean | clean before and after the ECO: 0 router-check violations, 0 DRC violations, LVS 7 of 7 | `signoff` routing, drc, lvs, r14 |
| Static IR drop at 1.25 times power-virus power | 3% per rail | after the ECO 1.96% (VDD) and 1.92% (VSS); before it 2.56% and 2.26% | `signoff` ir and `make ir-report`, r14 |
| IR ECO gain at 1.25 times the power | at least 0.10 points (Design Specification, IR ECO margin) | 0.598 points (VDD) and 0.334 (VSS) | `signoff` goals of the ECO and `make ir-report`, r14 |
| Power of the power-virus workload | | 56.1 mW at TT after the ECO (SRAM power is the specification's estimate) | `signoff` power, r14 |
| Requests accepted in the sustained workload | 1,000 per 1,000 cycles | 999 (open) | `signoff` bench, `+test=workload`, r14 |
| Remap latency without contention | at most 5 cycles | 5 cycles | bench `+test=latency` |
| Swaps per epoch that the RIT holds | 4,096 | at least 4,016 (median 4,054) over 500 seeds (open) | `python3 model/rrs_ref.py fill --seeds 500 --policy move-chain` |
| Cell count | about 50,000 estimated, plan corrected to about 85,000 at `HAZARD_DEPTH` 18 | 88,564 at synthesis; 93,016 standard cells in the closed design, 93,064 after the ECO | `signoff` synth_cells and placed_cells, `make check-vt`, r14 |
| Testbench runs | all pass | current sources (commit 7f4669c): bench 16 of 16 (26 runs in 12 lists), coverage 3 of 3, mutants pass (the survivors 2, 27, 91 and 96 of release 1.0; three fail unit benches and one is bounded by a proof over two units), `make unit` and `make formal` pass; gate simulation 24 of 24 on release 1.0's netlist (r14) | `signoff run --only design,bench,coverage,mutants`, r17; `make unit`, `make formal`; `signoff` gatesim, r14 |
| MBIST on the final netlist | every macro passes, flags and signatures as the reference model | met: fault-free, every flag 0 and every MISR 0x9983F49E from the register port and from `test_mbist`; a stuck-at cell in macro 6 gives macro 6's flag alone and MISR 0x8D7D2FB1, as the reference model | `make mbist-netlist` on the ECO's database, r14 |
| Hand-off views | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC per mode | built from the ECO's final database; `make check-views` passes and rejects its three bad inputs | `make views` and `make check-views`, r14 |

## Use

The project needs the `signoff` command installed on the machine, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, Python 3, SymbiYosys with the Yices solver for `make
formal` and, for the protocol models, the Debian package rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test command (`.ci/run` calls `make -k -j3 ci`): `signoff` lock, design, bench, coverage and mutant checks, side by side with the flow through global placement and its constraint, macro, grid and floorplan checks, each constraint check also failing on its two bad inputs (a name that matches nothing, unconstrained endpoints), then `signoff run --early` on the placed database, `route-fix-test` and `stage-test`; 21 min 43 s for a fresh clone of commit 820a83c (release 1.0) with an empty HOME, at a lower priority beside run r14's own checks and sign-off run, ending '8 passed, 0 failed'; 21 min 34 s for a fresh clone of commit beb03f8 on a new machine, beside run r15's synthesis to global routing (45 min 12 s when run one after the other, on an earlier commit); 78 min 25 s for a fresh clone of commit 06ebf42 (the mended RTL, the new bench runs and the constraint check's bad inputs) with an empty HOME and a bare environment, at a lower priority beside run r16's whole sign-off run, ending '8 passed, 0 failed' |
| `make sim` | builds the testbench with Verilator and runs its 26 runs in sign-off's twelve lists |
| `make unit` | the unit benches of the wrappers, bridges, registers, MBIST, hazard window, sequencer, timing checker, epoch control, input buffer, bank table, hash, copy buffer, tracker and RIT, the directed tracker retry and register write tests, and the threshold-to-claim bench |
| `make claim-time` | the longest time from a row's threshold to its claim against the specification's bound, and its failing cases (also in `make unit`, about 2 minutes) |
| `make formal` | the k-induction proof that the unswap walker offers the scan result of its last scan-state cycle, and the equivalence proof that the swap sequencer ignores the walker's pair while unswap_valid is low, each with a bad input that it must reject (under 10 s) |
| `make place` | synthesis, floorplan, power grid, pins, scan and placement into build/flow |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the clock tree, global routing, detailed routing with fill cells, repair of slew, load, setup and hold on the extracted routed database with routing of the changed nets only, in up to `ECO_ROUNDS` rounds (default 3; a round after the first runs only if the routed design misses setup, hold, slew or load, and repairs setup only by threshold-voltage swaps and sizing, so that its nets keep their extracted wires; a round of swaps alone makes them again on its start database and needs no router), each followed by the route fix for patches on supply shapes (`ECO=0` skips it), the final database and the GDS, each from the stage before |
| `make signoff` | everything to the GDS, then the whole `signoff run` (`make signoff-run`, with `SIGNOFF_ARGS=--record` to renew runs/signoff.csv) with the project's own checks (`make own-checks`) one at a time beside it, then the IR ECO, then its own sign-off with the hand-off views and the MBIST netlist simulation from the ECO's final database (`make handoff`) beside it, then the before-and-after IR table and maps |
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
| `stage-test` | a flow stage whose first command fails, with a second that succeeds, must stop and write no stamp (in `make ci`) |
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
