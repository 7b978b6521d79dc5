# batfish-pra

batfish-pra is the pro-rata fill allocation engine of one matching partition
of an exchange's matching accelerator. It takes crossed price levels from the
book partition on a 256-bit stream, splits each aggressor quantity over up to
256 resting orders by the rule of the level's product class (top-order grant,
pro-rata floors, minimum lot, leftover passes in time priority) and returns a
fill record for every order on a second 256-bit stream. It also carries the
feed encoder's 512-bit market-data bus across the block in exactly two
cycles. It is hardened as one flat ASAP7 block, `batfish_pra`, at 775.8 ps
(1.2890625 GHz), with 12 SRAM macros and 8 divider lanes.

![Routed layout with macros and clock](runs/batfish_pra_clock.png)

**Release 1.1** is release 1.0 with ECO 1, which puts the pro-rata residue R
into bits 215:192 of every fill header (`doc/interface.rst`). It was made as
an ECO on release 1.0's routed database: 316 cells added, 130 removed, none
moved, with the floorplan, pins, placement and clock tree of release 1.0
kept. Release 1.1 is commit `5b217cc`. A fresh clone of it ran `make
signoff SIGNOFF_FLAGS=--release`, which rebuilt release 1.0 and then ECO 1 on
its routed database, ran the project's own checks on both layouts, and ended
in SIGNOFF PASS under the release bars for both configurations: 29 checks
for `signoff/batfish_pra.toml` and 30 for the ECO's
`signoff/batfish_pra_eco1.toml`, which includes the same locked limits
(`runs/12_release11.rst`, 52 minutes at 8 threads). The ECO and its figures
are in `runs/11_eco1.rst`. `make` builds release 1.0 in `build/batfish_pra/`,
`make eco-gds` builds release 1.1 from release 1.0's database in
`build/batfish_pra_eco1/`, and `make signoff` builds and signs off both.

**Release 1.0** is commit `99eef03`. A fresh clone of it ran `make signoff
SIGNOFF_FLAGS=--release`, which rebuilt the layout and ended in SIGNOFF PASS
under the release bars, with 29 checks passed and nothing open in sign-off
(`runs/10_release.rst`). Closed: every target in the table below, the
residue and total loops in one cycle, the hand-off views (`make handoff`,
`doc/integration.rst`). Open: `LANES` below 8 is specified but not built, the
SRAM figures are estimates from typical-only views, and DRC is drawn on
samples of windows. The rest of the open items are listed below.

The block is **signed off**. One `make signoff SIGNOFF_FLAGS=--record` in a
fresh clone of commit `a24888a` (RTL frozen at `b868851`, its assertions
changed in `d452044`), with an empty build folder, rebuilt the layout from
synthesis to GDS at 8 threads, ran the project's own checks and the whole
sign-off, and ended in SIGNOFF PASS with 28 checks passed and none pending.
It took 26 minutes. `signoff/pending` is empty. The figures below come from
that one run (run 08, `runs/08_outline.rst`), unless the source column names
another.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 775.8 ps, setup at SS with 5% OCV, 23 ps uncertainty | setup slack +11.2 ps (func, SS) | sign-off slack |
| Hold | SS and FF, 8 ps uncertainty | hold slack +12.6 ps (FF), +24.1 ps (SS) | sign-off slack |
| Shift mode | 10 ns, 2.0 ns port delays | setup slack +7.55 ns, hold met | sign-off slack |
| Port budgets | 310 / 350 / 390 ps by interface | met | sign-off sdc, constrained |
| Port skew | registers on port paths within 5% of the period (38.8 ps) of the mean | 17.4 ps (FF), 1,570 port registers | sign-off clocks, `make clock-check` (15.3 ps) |
| Insertion delay | at most 400 ps to the latest flop at SS | 373.8 ps (mean 358.4 ps); mean register arrival 330.2 ps in sign-off | `make clock-check`, sign-off clocks |
| Clock tree | trunk down the centre column, SRAMs on the register tree with an early tap | three taps and the early SRAM tap of run 07; clock skew 28.8 ps | `runs/07_clock_tree.rst`, sign-off clocks |
| Residue loop | single cycle, no exception | setup +86.6 ps, hold +85.6 ps at SS; hold +40.5 ps at FF | `make loop-report` |
| Total loop | single cycle, no exception | setup +91.2 ps, hold +116.2 ps at SS; hold +51.1 ps at FF | `make loop-report` |
| Market-data bus | exactly two cycles pin to pin | two cycles, in every bench run | bench `mdbus`, `reset` |
| Market-data band | bus on M6 over the level-bank row, clear of the AB channel | 45.7% of the bus on M6, 83.2% of its horizontal wire in the band | `make route-usage` |
| Throughput | at most 104 cycles a level (8 lanes) | 98 | bench `workload` (`bench_level_cycles`) |
| Lane latency | at most 12 cycles, bank read to bank write | 10 (held by an assertion) | `rtl/pra_lane.sv` |
| Cells | about 82,000 placed | 78,632 placed, 66,265 synthesized | sign-off placement, size |
| Outline | die 1.6:1, 62% at the floorplan, die area at most 31,000 um2 | die 222.048 x 138.78 um (1.6000:1, 30,816 um2), core 217.73 x 134.46 um, 62.0% at the floorplan, 70.7% routed | `make check`, sign-off goals |
| Pin edges | ingress, clock, reset north; egress south; market data west in, east out | met | `make check`, `scripts/check_lef.py` |
| Layers | M1 to M7 signal, M8 and M9 power | met | sign-off routing, `make check` |
| Vt mix | SLVT at most 35% of cells | 10.3% of the routed netlist | `scripts/vt_mix.py` in `make route-check` |
| Static IR drop | 3% per rail | 1.62% (VSS, 11.3 mV), 1.50% (VDD) at 103.7 mW | sign-off ir |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules (65 of 322 windows, and three more draws of 65 by `--seed` 1 to 3 on the release layout); LVS passes | sign-off drc, lvs, `runs/10_release.rst` |
| Scan | full scan, 16 chains | 16 chains of 1,102 or 1,103 flops, in clock-leaf order, all shift | `make scan-sim` |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0 | `make equiv`, sign-off equiv, rtl |
| Reset | no unknown control output, class table at its defaults | passes from four-state, all-ones, all-zeros and random starts | `make sim-xcheck` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 80% (six survivors, none visible at a port) | sign-off mutants, `runs/08_verification.rst` |

## Release 1.1 against release 1.0

The ECO's figures come from the recorded sign-off run of
`signoff/batfish_pra_eco1.toml` on the layout of commit `6fd0356` (run 11)
and the project's own checks on the same layout. The release run of
`5b217cc` (run 12) built the same DEF byte for byte and reported the same
figures. Release 1.0's come from run 08.

| Figure | Goal or limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Cells added, removed, moved, resized | at most 376, 130, 0 | -- | 316, 130, 0, 0 |
| Nets rerouted | at most 1,306 | -- | 1,123 |
| Setup, SS | at least 0 | +11.2 ps | +11.2 ps (the same market-data path) |
| Hold, FF and SS | at least 0 | +12.6 ps, +24.1 ps | +10.2 ps, +24.1 ps |
| Residue loop, SS setup and hold | single cycle | +86.6 ps, +85.6 ps | +76.3 ps, +85.7 ps |
| Total loop, SS setup and hold | single cycle | +91.2 ps, +116.2 ps | +91.2 ps, +116.3 ps |
| Port-register skew, FF | 38.8 ps | 17.4 ps | 17.3 ps |
| Power, IR drop (VSS) | 3% | 103.7 mW, 1.62% | 103.9 mW, 1.62% |
| Scan chains | full scan, 16 chains | 1,102 to 1,103 flops | 1,102 to 1,147 flops |
| Router markers, DRC outside stock rules | none | 0, 0 | 0, 0 |
| Coverage, mutants | 90%; 85% and 70% | 99.7%, 99.1%; 93.3%, 80% | 99.7%, 99.1%; 93.3%, 80% |
| Equivalence | routed netlist equal to its RTL | proved | proved against the patched RTL |

![Cells that ECO 1 added (red) and removed (blue)](runs/batfish_pra_eco1.png)

## Open items

- `LANES` below 8 is specified (`doc/plan.rst`) but not built. The RTL stops
  elaboration at any other value.
- The SRAMs have typical views only, so every path through them and the power
  and IR figures are estimates (10% derate on their timing). Of the 103.7 mW,
  sign-off counts 68.3 mW in the SRAMs: the 43.7 mW of their views plus the
  24.6 mW of the locked `power.macro_mw`. Whether both belong in the total was
  not settled, so the power figure may be high by up to 43.7 mW.
- DRC is judged by the sign-off deck on samples of 65 of the die's 322
  windows: the sign-off draw and three more (`--seed` 1 to 3), which may
  overlap. Windows outside them were not checked.
- The sign-off mutants check still lists six survivors (15, 26, 90, 96, 98,
  99). It removes the RTL assertions and reads only the ports, and none of the
  six changes a port. Five of them are caught by the project's own checks in
  every testbench run (RTL assertions on the gate and load-enable rules, and
  the unit bench of the fixed-width product). Mutant 99 is caught by nothing,
  because the register reloads the value it already holds
  (`runs/08_verification.rst`).
- The flow holds the market-data bus in its band by placement and by the
  level banks' blockage of M1 to M4, not by a routing rule. A rule holding
  the bus to M6 alone overfilled M6 in the band and was dropped
  (`runs/07_clock_tree.rst`), so the bus drops to M4 between the bank pairs.
- ECO 1 costs the residue loop 10.3 ps of setup at SS, because new wires of
  the residue capture run beside the loop's adder nets and the router took
  up one of them. The loop keeps 76.3 ps (`runs/11_eco1.rst`).
- ECO 1's 48 registers hang on 17 existing clock leaves, which now arrive up
  to 7.7 ps later at SS. This costs 2.4 ps of hold at FF and 13.2 ps of
  output setup at SS on the fill egress, and 44 of the registers joined
  chain 6, which now holds 1,147 flops.
- The ECO's testbench drops the second reset seed of release 1.0's bench,
  because the sign-off bench takes at most twelve runs. `make eco-sim` still
  runs it in the simulator.
- The hand-off Liberty views carry the block's derates in their setup and
  hold arcs but not in their clock-tree and clock-to-output arcs
  (`doc/integration.rst`). No Liberty view covers the shift mode.

## RTL freeze

The RTL is frozen at commit `b868851`, after the first full pass from RTL to
GDS and the whole sign-off run. An RTL change after it needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze,
commit `d452044` changed assertion code only, for the reset check from an
all-ones start and the mutants report. Synthesis gives the same netlist byte
for byte. ECO 1 leaves `rtl/` as it is: its RTL, model, testbench and case
generator change only in `eco/eco1.patch`, which make applies to a copy under
`build/`, so `make` still builds release 1.0's layout byte for byte.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: the model checks, lock, design, bench, coverage and mutants, the unit benches and the reset check, the flow through detailed routing and GDS, the early sign-off on the placed DEF, the floorplan and scan target check, the router and slack check against `signoff/pending`, the clock check, the loop reports, equivalence and the scan shift simulation, then ECO 1: the patched model, bench, coverage and mutants, the ECO flow to GDS, its route check and its equivalence with the patched RTL |
| `make` | Synthesis, floorplan, placement, clock tree, routing, the routing ECO and GDS in `build/batfish_pra/` |
| `make signoff` | Release 1.0 and ECO 1 from a clean checkout, each with the project's own checks and then the whole sign-off of its configuration (`SIGNOFF_FLAGS=--record` or `--release` to pass on) |
| `make check` | Floorplan, die outline and scan targets, and the Vt mix of the placed design |
| `make route-check`, `make route-usage` | Router markers and slack against `signoff/pending`, the Vt mix of the routed netlist, and the routed track usage over the allocation banks and the market-data band |
| `make clock-check`, `make clock-check-bad` | Port-register skew and insertion delay at SS, TT and FF, and the same check shown failing on a damaged set |
| `make loop-report`, `make loop-report-bad` | The residue and total loops timed on the routed layout at SS and FF, and the check shown failing on a renamed register |
| `make handoff` | The hand-off views in `build/batfish_pra/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC of each mode and corner, and the loop reports |
| `make sim-bench`, `make sim-unit`, `make sim-xcheck` | The testbench, the unit benches and the reset check from four start states in the simulator |
| `make picture` | The placed and routed pictures in `runs/` |
| `make eco-gds` | Release 1.1: ECO 1 on release 1.0's routed database in `build/batfish_pra_eco1/`, from the patched RTL to the GDS |
| `make eco-check`, `eco-route-check`, `eco-clock-check`, `eco-loop-report`, `eco-scan-sim`, `eco-equiv` | The project's own checks on the ECO layout, the equivalence check against the patched RTL |
| `make eco-function`, `eco-model-check`, `eco-sim` | The patched bench, coverage and mutants through the ECO configuration, the patched model against its cases, and the simulator runs on the patched RTL |
| `make eco-handoff`, `eco-picture`, `eco-cases`, `eco-except` | The views of release 1.1, the ECO picture, the cases of `tests/cases/eco1` and the ECO configuration's frozen.except list |

Each stage saves a database and a DEF and reruns only when the content of its
inputs changes. `build/` may be a link to a scratch folder.

The project needs the `signoff` command, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step that each
runs are listed in [tools/README.rst](tools/README.rst). OpenROAD and KLayout
draw the pictures and merge the GDS, and Verilator and Python 3 run the
testbench and the project's own checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | The RTL, one module per file, and behavioral models of the three SRAMs |
| `tb/`, `tests/` | The top-level testbench, unit and scan benches, the reset check, the floorplan outline test, the generated cases and their generator |
| `model/` | The Python reference model, the bit-accurate lane arithmetic with its sweep, and the vector writer of the fixed-width product bench |
| `constraints/` | SDC for the functional, flow and shift modes |
| `flow/`, `tools/`, `mk/` | The layout scripts, the tool layer, and the make includes of the scan simulation, the clock check and the loop reports |
| `scripts/` | The project's own checks and the hand-off scripts |
| `eco/` | ECO 1: the patch of the RTL, model, testbench and case generator, and the ECO's design description |
| `signoff/` | The sign-off configurations of release 1.0 and of ECO 1, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table and the integration notes |
| `runs/` | The run table, run records, the sign-off figures and the layout pictures |
