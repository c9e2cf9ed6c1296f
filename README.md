# Sparrow-RRS

Sparrow-RRS is the randomized row-swap engine of a server DDR5 memory
controller. One copy serves one rank. It forwards every scheduler command to
the PHY in order, translates each activated row through a row indirection
table, counts activations per row in a keyed, hashed tracker, and exchanges
a row that reaches the programmed threshold with a random partner row of the
same bank, copying both rows through its own buffer on a second command
slot. At each epoch the previous epoch's pairs are swapped back. The block
is one flat ASAP7 design at 1.0 GHz with 13 SRAM macros.

![Placed layout of run r04](doc/layout_placed.png)

Placement of run r04 after global routing (placement from commit 26ec73a,
clock tree and routing from commit de5d0c5), drawn by `scripts/layout_png.py`:
macros in dark grey, tracker cells red, RIT blue, hazard window and timing
checker green, sequencer yellow, copy path purple, other logic teal.

## Status

The block is not signed off, and no routed GDS exists yet. The RTL is
frozen at commit 26ec73a: from here on an RTL change needs a reason from a
report, a review or a failing test.

Closed: the RTL, testbench, protocol models and reference model; every
bench run on the RTL and on the clock tree netlist; coverage and mutants
above their bars; and, on run r04's global-routed database, `signoff`'s
size, structure, crossings and equivalence checks and the project's scan
chain, scan shift, four-state reset, SLVT and bump checks, each of which
also rejects its bad inputs.

Open: run r04 took the design through the clock tree and global routing
(no overflow), but its detailed routing was stopped after 2 h 55 min
because it was not converging (39,123 violations after the first pass,
6,270 and 5,174 after the next two, mostly spacing and end-of-line rules on
M2 and M3). The fill, final database, GDS, hand-off views, IR drop and the
whole `signoff run` have therefore not been run. The clock tree misses its
insertion and skew limits, and hold at FF misses after global routing,
both traced to leaf clock nets that global routing detours around the congested tracker channel
(runs/r04_first_full_pass.rst). Since r04 the tree stage gives each SRAM
clock pin its own buffer, which trial r06 showed to cut the insertion at
SS from 461 to 437 ps and the skew from 174 to 149 ps, but not hold at
global routing (-155 ps at FF against -122 ps); it has not been detail
routed.

Figures come from run r04 unless the table says otherwise. The bench,
coverage and mutant figures come from `signoff run --only
bench,coverage,mutants` on this session's commits, whose RTL is that of
commit 26ec73a. The runs are listed in runs/README.rst.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | WNS +17 ps (func), +14 ps (mbist) after the tree; -9 ps at one SRAM write-data pin (func) and +2 ps (mbist) with global-route wires | r04, `scripts/report_timing.tcl` |
| Register clock | 200 MHz | WNS +2,210 ps with global-route wires | r04 |
| Scan shift | 100 MHz | WNS +103 ps after the tree | r04 |
| Hold at FF, 8 ps uncertainty | met | +9.8 ps after the tree; -122 ps (TNS -744 ps) after global routing | r04 |
| Clock insertion and skew | 350 ps, 80 ps | `clk` 461 ps and 174 ps at SS after the tree, 641 ps and 328 ps with global-route wires; `clk_reg` 191 ps and 28 ps | r04, `make clock-tree` |
| SLVT share of cells | at most 32% | 6.21% | r04 global route, `make check-vt` |
| Outline and starting utilization | 1.2:1, 54% | die 289.98 x 241.65 um (1.2000:1), 53.99% | r04 floorplan |
| Signal and supply layers | M1 to M7, M8 and M9 for power | set in the flow; no signal wire above M7 in detailed routing | `scripts/check_floorplan.tcl`, r04 router log |
| Static IR drop at 1.25 times power-virus power | 3% per rail | not run (needs the routed database) | |
| Requests accepted in the sustained workload | 1,000 per 1,000 cycles | 410 | `signoff` bench, `+test=workload` |
| Remap latency without contention | at most 5 cycles | 5 cycles | bench `+test=latency` |
| Swaps per epoch that the RIT holds | 4,096 | at least 3,367 (median 3,621) over 500 seeds | `python3 model/rrs_ref.py fill --seeds 500` |
| Cell count | about 50,000 | 85,391 at synthesis | r04 |
| Testbench runs | all pass | 12 of 12 on the RTL and on the clock tree netlist; 95.2% of lines and 94.4% of branches; mutants 27 of 30 and 17 of 20 | `signoff` bench, coverage, mutants on commit 26ec73a's RTL, gatesim on r04 |

Open items are listed with their figures in `signoff/pending`. Besides the
back end, the main ones are the workload rate (the power-virus workload
conflicts with the engine's own copy commands in DRAM timing, see runs and
doc/spec.rst), the cell count (the tracker, the hazard window with its
timing checker and the MBIST controller are each larger than planned), the
RIT's capacity against 4,096 swaps per epoch, and two ranks sharing a
subchannel, which needs an arbiter outside this block (doc/interface.rst).
Mutants run in CI and catch 27 of 30 over all modules and 17 of 20 in
control logic; the weaknesses behind the survivors are listed in
`signoff/pending`.

## Use

The project needs the `signoff` command installed on the machine, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, Python 3 and, for the protocol models, the Debian package
rumur.

| Command | What it does |
|---|---|
| `make ci` | the CI test command: `signoff` lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint, macro, grid and floorplan checks, and `signoff run --early` on the placed database; about 40 minutes (40 min 12 s for a fresh clone of commit 54c980e, ending '8 passed, 0 failed') |
| `make sim` | builds the testbench with Verilator and runs all twelve runs |
| `make unit` | the unit benches of the wrappers, bridges, registers, MBIST, hazard window and sequencer |
| `make place` | synthesis, floorplan, power grid, pins, scan and placement into build/flow |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the clock tree, global routing, detailed routing with fill cells, the final database and the GDS, each from the stage before |
| `make signoff` | everything to the GDS, then the project's own checks (`make own-checks`) and the whole `signoff run` (`make signoff-run`, with `SIGNOFF_ARGS=--record` to renew runs/signoff.csv) |
| `make views` | the hand-off views of the final database into build/views |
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

The static IR limit of 3% per rail at 1.25 times the power-virus power is
judged by `signoff` itself, whose `ir` check holds the drop at the
workload's own power to 2.4% (static drop scales with current), so the
project has no script of its own for it.

Make build/ a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes.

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
