# batfish-pra

batfish-pra is the pro-rata fill allocation engine of one matching partition
of an exchange's matching accelerator. It takes crossed price levels from the
book partition on a 256-bit stream, splits each aggressor quantity over up to
256 resting orders by the rule of the level's product class (top-order grant,
pro-rata floors, minimum lot, leftover passes in time priority) and returns a
fill record for every order on a second 256-bit stream. It also carries the
feed encoder's 512-bit market-data bus across the block in exactly two
cycles. It is hardened as one flat ASAP7 block, `batfish_pra`,
with 12 SRAM macros and 8 divider lanes, and one layout is signed off at two speed grades:
775.8 ps (1.2890625 GHz, grade 1289) and 711.1 ps (1.40625 GHz, grade 1406).

![Routed layout with macros and clock](runs/batfish_pra_clock.png)

**Release 1.4** adds the 711.1 ps grade to release 1.3. Its function,
outline, pins, pin order, macros and 60 spare clusters are release 1.3's,
and `rtl/` is release 1.3's RTL with ECO 2 in it (commit `c7e1e8d`). The
layout was rebuilt from the RTL and closed at the faster grade, whose every
check is the tighter. No RTL change was needed: synthesis at high effort and
repair against 711.1 ps closed the register paths that release 1.3 missed
there by up to 48.6 ps, SLVT clock gates gave the port-driven gate enables
25 to 30 ps, and SLVT delay cells for hold gave the market-data inputs the
setup that their FF hold padding took (`runs/17_speed_grade.rst`,
`doc/plan.rst`). Setup at SS keeps +20.0 ps at 711.1 ps and +63.2 ps at
775.8 ps, hold at FF +9.8 ps, and the logic power on the workload is
27.92 mW at 775.8 ps (goal at most 28.477 mW) and 30.42 mW at 711.1 ps (goal
at most 31.07 mW). One whole sign-off of each configuration with
`--record` (run 17, at commits `1b3f241` and `f04fba6`, which differ in a
tools note only) ended in SIGNOFF PASS with 28 checks each, and the project's
own checks of the layout passed. **Release 1.4 is commit `611c376`**: a fresh
clone of it beside the shared folder ran `make signoff
SIGNOFF_FLAGS=--release`, rebuilt the layout byte for byte and ended in
SIGNOFF PASS for both grades with 29 checks each, the lock included
(`runs/18_release14.rst`, 80 minutes at 8 threads).

`make` builds the layout in `build/batfish_pra/`, and `make signoff` signs
it off under `signoff/batfish_pra.toml` (grade 1289) and
`signoff/batfish_pra_1406.toml` (grade 1406).

**Earlier releases.** Release 1.3 is commit `09ca15d` (release 1.2 with
ECO 2, made in metal only from release 1.2's spare cells), release 1.2 is
commit `17d66ce`, release 1.1 is commit `5b217cc` (release 1.0 with ECO 1)
and release 1.0 is commit `99eef03`. Each was signed off by a release run from
a fresh clone (`runs/16_release13.rst`, `runs/14_release12.rst`,
`runs/12_release11.rst`, `runs/10_release.rst`). To rebuild one, check out
its commit and run `make signoff` there. At `09ca15d`, `make` builds release
1.2's layout and `make eco-gds` builds release 1.3 on it in
`build/batfish_pra_eco2/`, and `make signoff` signs off both. At `5b217cc`,
`make eco-gds` builds release 1.1 on release 1.0's layout in
`build/batfish_pra_eco1/`.

## Targets and results

Figures are release 1.4's, from run 17 (`runs/17_speed_grade.rst`): the
whole sign-off of each configuration with `--record` at commits `1b3f241`
(grade 1406) and `f04fba6` (grade 1289), and the project's checks on the same layout. A figure with one value holds
at both grades.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 775.8 ps and 711.1 ps, setup at SS with 5% OCV, 23 ps uncertainty | setup slack +63.2 ps at 775.8 ps, +20.0 ps at 711.1 ps (func, SS) | sign-off slack |
| Hold | SS and FF, 8 ps uncertainty | hold slack +9.8 ps (FF), +24.1 ps (SS) | sign-off slack |
| Shift mode | 10 ns, 2.0 ns port delays | setup slack +7.61 ns, hold met | sign-off slack |
| Logic power | `power_mw - macro_power_mw` on `test=workload,seed=6`: at most 28.477 mW at 775.8 ps, at most 31.07 mW at 711.1 ps | 27.92 mW (total 96.18 mW) at 775.8 ps, 30.42 mW (total 104.72 mW) at 711.1 ps | sign-off power, goals |
| Port budgets | 310 / 350 / 390 ps at 775.8 ps, 285 / 321 / 358 ps at 711.1 ps, by interface | met | sign-off sdc, constrained |
| Port skew | registers on port paths within 5% of the period (38.8 ps, 35.6 ps) of the mean | 26.9 ps at SS in sign-off (31.3 ps by `make clock-check`), 1,566 port registers; clock skew 46.5 ps | sign-off clocks, `make clock-check` |
| Insertion delay | at most 400 ps to the latest flop at SS | 380.0 ps (mean 347.1 ps) | `make clock-check` |
| Clock tree | trunk down the centre column, SRAMs on the register tree with an early tap | three taps and the early SRAM tap; 59 clock gates in the RTL, cloned into 287 SLVT gate cells for groups of at most 64 registers | `runs/13_release12.rst`, `flow/cts.tcl` |
| Clock gate enables | met at SS at both periods | worst +70.0 ps at 775.8 ps, +34.3 ps at 711.1 ps (egress output gate, from `out_ready`) | `make gate-timing` |
| Residue loop | single cycle, no exception | setup +144.1 ps (775.8 ps) and +79.4 ps (711.1 ps), hold +73.1 ps at SS; hold +32.6 ps at FF | `make loop-report` |
| Total loop | single cycle, no exception | setup +117.3 ps (775.8 ps) and +52.6 ps (711.1 ps), hold +77.8 ps at SS; hold +33.6 ps at FF | `make loop-report` |
| Market-data bus | exactly two cycles pin to pin | two cycles, in every bench run | bench `mdbus`, `reset` |
| Market-data band | bus on M6 over the level-bank row, clear of the AB channel | 83.7% of its horizontal wire in the band | `make route-usage` |
| Throughput | at most 104 cycles a level (8 lanes) | 98 | bench `workload` (`bench_level_cycles`) |
| Lane latency | at most 12 cycles, bank read to bank write | 10 (held by an assertion) | `rtl/pra_lane.sv` |
| Cells | about 82,000 placed | 76,417 placed for the function and 960 spare cells, 59,848 synthesized | `make check`, sign-off size |
| Outline | die 1.6:1, die area at most 31,000 um2 | release 1.3's die, 222.048 x 138.78 um (30,816 um2), core 217.73 x 134.46 um | `make check`, sign-off goals |
| Pins | release 1.3's: ingress, clock, reset north; egress south; market data west in, east out | every pin, shape and order as in release 1.2 and 1.3 | `make pin-check`, `make check` |
| Layers | M1 to M7 signal, M8 and M9 power | met | sign-off routing, `make check` |
| Vt mix | SLVT at most 35% of cells | 22.6% of the routed netlist | `scripts/vt_mix.py` in `make route-check` |
| Static IR drop | 3% per rail at each grade's SRAM power | 1.41% (VDD, 9.9 mV) and 1.40% (VSS) at 96.2 mW at 775.8 ps; 1.54% (VDD, 10.8 mV) and 1.53% (VSS) at 104.7 mW at 711.1 ps, computed at the sign-off's total with the SRAMs' views and the locked SRAM estimate both counted, so high rather than low | sign-off ir |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules in the deck's 65 of the die's 322 windows; LVS passes (metal traced to the cells' pins, no device extraction in the kit) | sign-off drc, lvs |
| Scan | full scan, 16 chains | 16 chains of 1,105 or 1,106 flops, in clock-leaf order, all shift; spare flops on none | `make scan-sim`, `make check` |
| Spare cells | a mix for small metal-only fixes, tied, out of the chains | 60 clusters, 840 spares and 120 tie cells, all free | `scripts/check_spares.py` in `make check` |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0 | `make equiv`, sign-off equiv, rtl |
| Function | release 1.3's at every port | strict comparison with release 1.3's RTL, cycle for cycle | `make compare` |
| Reset | no unknown control output, class table at its defaults | passes from four-state, all-ones and all-zeros starts and random starts 1 to 30 | `make sim-xcheck`, `make xcheck-starts` |
| Coverage | 90% of lines and branches | 99.75% lines, 99.06% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% (four survivors, none visible at a port) | sign-off mutants |

## Release 1.4 against release 1.3

Release 1.3's figures are its layout timed by the sign-off at each grade and
its power at 775.8 ps, release 1.4's are run 17c (`runs/17_speed_grade.rst`).

| Figure | Release 1.3, 775.8 ps | Release 1.3, 711.1 ps | Release 1.4, 775.8 ps | Release 1.4, 711.1 ps |
|---|---|---|---|---|
| Setup SS, worst | +16.1 ps | -48.6 ps (630 endpoints, -10.74 ns) | +63.2 ps | +20.0 ps |
| Setup SS, market-data inputs | +59.8 ps | +27.1 ps | +108.4 ps | +75.7 ps |
| Stage-1 gate enable (sign-off) | +30.4 ps | -2.3 ps | +72.4 ps | +39.7 ps |
| SRAM input setup SS, worst | +136.8 ps | +72.1 ps | +155.9 ps | +91.2 ps |
| Hold FF, SS | +9.1, +23.6 ps | the same | +9.8, +24.1 ps | the same |
| Residue, total loop setup SS | +72.2, +91.3 ps | +7.5, +26.6 ps | +144.1, +117.3 ps | +79.4, +52.6 ps |
| Logic power | 26.70 mW | | 27.92 mW | 30.42 mW |
| Hold cells, clock buffers | 3,219, 1,783 | | 4,914, 2,155 | |
| SLVT share, placed cells | 12.2%, 75,789 | | 22.6%, 77,377 | |
| Latest register at SS, port skew | 355.2 ps, 18.6 ps | | 380.0 ps, 31.3 ps | |

![Placed cells of release 1.4](runs/batfish_pra_placed.png)

![Cell density of release 1.4, SRAMs grey, from blue at 0 to red at full](runs/batfish_pra_density.png)

## Release 1.3 against release 1.2

ECO 2's figures come from its sign-off at commit `587e8eb` and the project's
checks of the ECO layout, release 1.2's from run 13 (`runs/15_eco2.rst`).

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Status of a valid level with A = 0 | 0 | 3 |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 (goals, at most 0) |
| Spares used, by type | | 8 NAND2, 6 NOR2, 4 OAI21, 3 AOI21, 3 AOI22, 3 OAI22, 1 INV in clusters 12, 13, 21, 22, 59 |
| Spares left | 840 | 812, every flop among them |
| Nets rerouted | | 69 (goal at most 77, bounded from the mapped cone) |
| Setup SS, setup FF | +16.1 ps, +195.8 ps | +16.1 ps, +196.2 ps |
| Hold FF, hold SS | +9.1 ps, +23.6 ps | +9.1 ps, +23.6 ps |
| Shift setup SS | +7.595 ns | +7.596 ns |
| Status bits, setup SS and hold FF (flow timer) | +259.8 ps, +77.1 ps | +136.3 ps, +100.0 ps |
| Residue loop, SS setup and hold | +72.2 ps, +64.8 ps | +72.2 ps, +64.8 ps |
| Total loop, SS setup and hold | +91.3 ps, +94.8 ps | +91.3 ps, +94.8 ps |
| Logic power (goal at most 28.477 mW) | 26.70 mW | 26.70 mW |
| IR drop, SLVT share | 1.43%, 12.2% | 1.43%, 12.2% |
| Scan chains, router markers | 1,105 or 1,106 flops, 0 | 1,105 or 1,106 flops, 0 |

![Rerouted nets and spares of ECO 2](runs/batfish_pra_eco2.png)

## Release 1.2 against release 1.1

Release 1.1's figures come from its sign-off of commit `5b217cc` (run 12),
release 1.2's from run 13. The breakdown is `make power-report`'s
(`runs/13_release12.rst`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Logic power (goal at most 28.477 mW) | 35.60 mW | 26.70 mW |
| Flip-flops, clock tree, combinational | 20.37, 8.91, 6.32 mW | 12.81, 7.90, 5.99 mW |
| Flops on the free clock, behind gates | 7,111, 10,573 | 1,102, 16,586 |
| Clock gate cells, clock buffers | 13, 991 | 287, 1,783 |
| Hold cells | 3,519 | 3,219 |
| Setup SS, hold FF | +11.2 ps, +10.2 ps | +16.1 ps, +9.1 ps |
| Residue loop, SS setup and hold | +76.3 ps, +85.7 ps | +72.2 ps, +64.8 ps |
| Total loop, SS setup and hold | +91.2 ps, +116.3 ps | +91.3 ps, +94.8 ps |
| Latest register at SS | 375.5 ps | 355.2 ps |
| Placed cells, spares among them | 78,818, none | 75,789, 960 |
| IR drop | 1.62% | 1.43% |
| Scan chains | 1,102 to 1,147 flops | 1,105 to 1,106 flops |

## Open items

- `LANES` below 8 is specified (`doc/plan.rst`) but not built. The RTL stops
  elaboration at any other value.
- The SRAMs have typical views only, so every path through them and the power
  and IR figures are estimates (10% derate on their timing). Sign-off counts
  in the total both the power of their views and the locked `power.macro_mw`.
  Whether both belong in the total was not settled, so the total may be high
  by the views' 43.7 mW (47.4 mW at 711.1 ps). The logic power goals leave
  the SRAMs out.
- DRC is judged by the sign-off deck on samples of the die's windows.
  Windows outside its draw were not checked.
- The sign-off mutants check lists four survivors (24, 91, 101, 102). It
  removes the RTL assertions and reads only the ports, and none of the four
  changes a port. 24 (a gate clocked on the falling edge), 91 and 101 are
  caught by RTL assertions in every testbench run. 102 is caught by nothing,
  because the register reloads the value it already holds
  (`runs/08_verification.rst`, `runs/13_release12.rst`).
- Release 1.1 and release 1.2 differ at `out_data` while `out_valid` is low
  outside the reset window, where release 1.1 reloads the register from its
  queue and release 1.2 holds it. The interface left the value undefined
  there before release 1.2. `make compare-release11` allows it and passes,
  and the strict run (`make compare-release11-strict`) fails and is listed in
  `signoff/pending` (design review R16).
- Release 1.2's check `launch_source_hold` fails from random two-state
  starts 2, 17 and 26 (design review R17). The check was wrong, not the
  design, and release 1.3's fix is in the RTL; `make xcheck-starts` passes
  from starts 1 to 30. Release 1.2 keeps the miss.
- The port-register skew at SS is 31.3 ps against the 35.6 ps bar of the
  faster grade, and the clock tree has 372 more buffers than release 1.3's
  for reasons not traced (`runs/17_speed_grade.rst`).
- The flow holds the market-data bus in its band by placement and by the
  level banks' blockage of M1 to M4, not by a routing rule
  (`runs/07_clock_tree.rst`).
- The ECO scripts stay for the next change: the metal-only scripts
  (`flow/spare_eco.py`, `flow/metal_eco*.tcl`, `flow/eco_route.tcl`,
  `flow/eco_splice.py`) last ran on release 1.2's database for ECO 2, and the
  base-layer scripts (`flow/eco_cones.py`, `flow/functional_eco.tcl`) on
  release 1.0's database for ECO 1. Neither has run on release 1.4's
  database, whose clock gates are SLVT cells.
- The hand-off Liberty views get their clock-tree and clock-to-output
  derates from `scripts/view_derate.py`, which edits the written views and is
  held to the timer within 1 ps, because the timing-model writer leaves those
  arcs underated (`doc/integration.rst`). The functional views of the two
  grades are the same but for their names.

## RTL changes since the freeze

The RTL was frozen at commit `b868851`, after the first full pass from RTL to
GDS and the whole sign-off run. An RTL change after it needs a reason from a
report, a review or a failing test, named in its commit. Commit `d452044`
changed assertion code only. For release 1.2, commit `4eb9f7c` applied
release 1.1's ECO patch to `rtl/` (byte for byte release 1.1's patched RTL),
`1a1823e` added the clock gates for the power goal, and `ab00ed0` moved the
gated entries into their generate blocks so that the sign-off's RTL reader
maps them.
Release 1.3 left `rtl/` as it was and carried its change as
`eco/eco2.patch`. For release 1.4, commit `c7e1e8d` applied that patch to
`rtl/`, `model/`, `tb/` and `tests/`, so that the tree's RTL is release 1.3's
function, and the speed grade changed no RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: the model checks, lock, design, bench, coverage and mutants, the unit benches and the reset check, the flow through detailed routing and GDS, the early sign-off on the placed DEF, the floorplan, scan and spare-cell checks, the router and slack check against `signoff/pending`, the clock check, the loop reports at both grades, equivalence, the scan shift simulation, the pin check with its failing run, and the port comparison with its planted faults |
| `make` | Synthesis, floorplan, placement with the spare cells, clock tree, routing, the routing ECO and GDS in `build/batfish_pra/`, closed at 711.1 ps |
| `make signoff` | The layout from a clean checkout, the project's own checks, the hand-off views, the whole sign-off of both grades (`SIGNOFF_FLAGS=--record` or `--release` to pass on) and the power breakdown of each |
| `make check` | Floorplan, kept outline and scan targets, the Vt mix and the spare cells of the placed design |
| `make route-check`, `make route-usage` | Router markers and slack against `signoff/pending`, the Vt mix and spare cells of the routed netlist, and the routed track usage over the allocation banks and the market-data band |
| `make clock-check`, `make clock-check-bad` | Port-register skew against 5% of 711.1 ps and insertion delay at SS, TT and FF, and the same check shown failing on a damaged set |
| `make gate-timing` | The enable setup slack of every clock gate at SS, its clones taken together, at each grade's period |
| `make loop-report`, `make loop-report-bad` | The residue and total loops timed on the routed layout at SS and FF at each grade, and the check shown failing on a renamed register |
| `make handoff` | The hand-off views in `build/batfish_pra/handoff/`: GDS, LEF, netlist, SPEF, Liberty of the functional mode of each grade and of the shift mode at SS, TT and FF with the block's derates, the resolved SDC of each mode, grade and corner, and the loop reports |
| `make pin-check`, `make pin-check-bad`, `make view-check-bad` | The hand-off LEF's pins against release 1.1's, the same check shown failing on a moved pin, and the derate check shown failing on a view as written, at each grade |
| `make power-report` | Power by group, unit, register and clock branch from the sign-off's per-instance power |
| `make sim-bench`, `make sim-unit`, `make sim-xcheck`, `make xcheck-starts` | The testbench, the unit benches, the reset check from four start states, and the reset check from random starts 1 to 30, in the simulator |
| `make cases` | The cases of `tests/cases/eco2` from the generator |
| `make compare`, `make compare-bad` | The port comparison of release 1.3 against `rtl/` (cycle for cycle), of release 1.2 against 1.3 and of release 1.1 against 1.2, and the same bench shown failing on eleven planted faults |
| `make picture` | The placed and routed pictures and the cell density map in `runs/` |
| `make eco-gds` and the other `eco-` targets | A functional ECO from `eco/NAME.patch` on the routed layout, metal-only when `eco/NAME.mk` sets `ECO_KIND := metal`; defined only while a patch stands in `eco/` |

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
| `tb/`, `tests/` | The top-level testbench (release 1.3's, locked), unit and scan benches, the reset check, the floorplan outline test, the generated cases and their generator, and the port comparison bench with releases 1.1 to 1.3 as generated patches |
| `model/` | The Python reference model, the bit-accurate lane arithmetic with its sweep, and the vector writer of the fixed-width product bench |
| `constraints/` | SDC for the functional, flow and shift modes, the functional one for both grades |
| `flow/`, `tools/`, `mk/` | The layout scripts with release 1.1's pin table, the tool layer, and the make includes of the scan simulation, the clock check, the loop reports, the hand-off, the functional ECO and the port comparison |
| `scripts/` | The project's own checks and the hand-off scripts |
| `signoff/` | The sign-off configurations of the two grades, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table and the integration notes |
| `runs/` | The run table, run records, the sign-off figures and the layout pictures |
