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

**Release 1.3** is release 1.2 with ECO 2, made in metal only from release
1.2's spare cells. A level with a valid count and an aggressor quantity of 0
is now answered with status 3 in its fill header, where releases 1.0 to 1.2
give status 0 (`doc/interface.rst`). The ECO rewired 28 of the 840 spare gates
on release 1.2's routed database and rerouted 69 nets, and added, removed,
moved or resized no cell, fill included. Every base layer, the clock tree, the
outline and the pins are release 1.2's. The status bits keep 136.3 ps of setup
at SS, and every slack and power figure of the block's sign-off is release 1.2's
within 0.4 ps and 0.01 mW (`runs/15_eco2.rst`). One sign-off of
`signoff/batfish_pra_eco2.toml` with `--record` at commit `587e8eb` ended in
SIGNOFF PASS, and the project's own checks of the ECO layout passed.
**Release 1.3 is commit `09ca15d`**: a fresh clone of it ran `make signoff
SIGNOFF_FLAGS=--release`, rebuilt both layouts byte for byte and ended in
SIGNOFF PASS for release 1.2 (28 checks) and for ECO 2 (29 checks)
(`runs/16_release13.rst`, 88 minutes at 8 threads).
`make eco-gds` builds release 1.3 in `build/batfish_pra_eco2/` on the layout
that `make` builds, and `make signoff` signs off both.

**Release 1.2** is a power re-spin of release 1.1 with the same function,
outline, pins and port budgets. Its logic power on the sign-off workload is
26.70 mW against release 1.1's 35.60 mW (75%, against a goal of at most 80%,
28.477 mW), and the block draws 94.94 mW with its SRAMs against 103.86 mW. The
saving comes from clock gates over the data registers that release 1.1 kept
on the free clock behind load enables: 1,102 flops stay on the free clock,
against 7,111. The clock tree clones every gate over more than 64 registers,
so the latest register arrives 355.2 ps after `clk` at SS. The block carries
960 spare cells for metal-only fixes, which are counted apart from the
function's cells below. The hand-off Liberty views carry the block's derates
in every arc, and each corner has a view of the shift mode. One `make signoff
SIGNOFF_FLAGS=--record` of commit `d136787` rebuilt the layout from synthesis
(run 13), passed the project's own checks and ended in SIGNOFF PASS with 28
checks. The figures below come from that run unless the source column names
another, and release 1.3's are the same but where the section on release 1.3
names them. **Release 1.2 is commit `17d66ce`**: a fresh clone of it ran
`make signoff SIGNOFF_FLAGS=--release`, built the same layout byte for byte
and ended in SIGNOFF PASS (`runs/14_release12.rst`). At the current commit
`make` still builds that layout byte for byte (DEF MD5 `61482a98...`), since
ECO 2 changes no file of its flow.

**Earlier releases.** Release 1.1 is commit `5b217cc` (release 1.0 with ECO 1,
made as an ECO on release 1.0's routed database), and release 1.0 is commit
`99eef03`. Each was signed off by a release run from a fresh clone
(`runs/12_release11.rst`, `runs/10_release.rst`). To rebuild one, check out
its commit and run `make signoff` there: `make` builds release 1.0's layout,
and at `5b217cc` `make eco-gds` builds release 1.1 on it in
`build/batfish_pra_eco1/`. At `17d66ce`, `make` builds release 1.2.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 775.8 ps, setup at SS with 5% OCV, 23 ps uncertainty | setup slack +16.1 ps (func, SS) | sign-off slack |
| Hold | SS and FF, 8 ps uncertainty | hold slack +9.1 ps (FF), +23.6 ps (SS) | sign-off slack |
| Shift mode | 10 ns, 2.0 ns port delays | setup slack +7.60 ns, hold met | sign-off slack |
| Logic power | at most 80% of release 1.1's 35.597 mW (28.477 mW), `power_mw - macro_power_mw` on `test=workload,seed=6` | 26.70 mW (total 94.94 mW) | sign-off power, goals |
| Port budgets | 310 / 350 / 390 ps by interface | met | sign-off sdc, constrained |
| Port skew | registers on port paths within 5% of the period (38.8 ps) of the mean | 17.2 ps, 1,567 port registers | sign-off clocks, `make clock-check` (18.6 ps at SS) |
| Insertion delay | at most 400 ps to the latest flop at SS | 355.2 ps (mean 338.3 ps); mean register arrival 309.2 ps in sign-off | `make clock-check`, sign-off clocks |
| Clock tree | trunk down the centre column, SRAMs on the register tree with an early tap | three taps and the early SRAM tap; 59 clock gates in the RTL, cloned into 287 for groups of at most 64 registers; clock skew 32.8 ps | `runs/13_release12.rst`, sign-off clocks |
| Clock gate enables | met at SS | worst +30.0 ps (market-data stage 1, from `md_in_valid`) | `make gate-timing` |
| Residue loop | single cycle, no exception | setup +72.2 ps, hold +64.8 ps at SS; hold +33.2 ps at FF | `make loop-report` |
| Total loop | single cycle, no exception | setup +91.3 ps, hold +94.8 ps at SS; hold +39.7 ps at FF | `make loop-report` |
| Market-data bus | exactly two cycles pin to pin | two cycles, in every bench run | bench `mdbus`, `reset` |
| Market-data band | bus on M6 over the level-bank row, clear of the AB channel | 84.7% of its horizontal wire in the band | `make route-usage` |
| Throughput | at most 104 cycles a level (8 lanes) | 98 | bench `workload` (`bench_level_cycles`) |
| Lane latency | at most 12 cycles, bank read to bank write | 10 (held by an assertion) | `rtl/pra_lane.sv` |
| Cells | about 82,000 placed | 74,829 placed for the function and 960 spare cells, 60,896 synthesized | sign-off placement, size, `make check` |
| Outline | die 1.6:1, 62% at the floorplan, die area at most 31,000 um2 | release 1.1's die kept, 222.048 x 138.78 um (1.6000:1, 30,816 um2), core 217.73 x 134.46 um, 60.4% at the floorplan, 70.1% routed | `make check`, sign-off goals |
| Pins | as release 1.1: ingress, clock, reset north; egress south; market data west in, east out | every pin, shape and order as in release 1.1 | `make pin-check`, `make check` |
| Layers | M1 to M7 signal, M8 and M9 power | met | sign-off routing, `make check` |
| Vt mix | SLVT at most 35% of cells | 12.2% of the routed netlist | `scripts/vt_mix.py` in `make route-check` |
| Static IR drop | 3% per rail | 1.43% (VDD, 10.0 mV), 1.36% (VSS) at 94.9 mW, computed at the sign-off's total with the SRAMs' views and the locked SRAM estimate both counted, so high rather than low | sign-off ir |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules (sign-off's draw of windows); LVS passes | sign-off drc, lvs |
| Scan | full scan, 16 chains | 16 chains of 1,105 or 1,106 flops, in clock-leaf order, all shift; spare flops on none | `make scan-sim`, `make check` |
| Spare cells | a mix for small metal-only fixes, tied, out of the chains | 60 clusters, 840 spares and 120 tie cells, denser beside the sequencer, egress and residue unit | `scripts/check_spares.py` in `make check`, `doc/plan.rst` |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0 | `make equiv`, sign-off equiv, rtl |
| Reset | no unknown control output, class table at its defaults | passes from four-state, all-ones, all-zeros and random starts | `make sim-xcheck` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% (four survivors, none visible at a port) | sign-off mutants, `runs/13_release12.rst` |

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

![Placed cells of release 1.2](runs/batfish_pra_placed.png)

## Open items

- `LANES` below 8 is specified (`doc/plan.rst`) but not built. The RTL stops
  elaboration at any other value.
- The SRAMs have typical views only, so every path through them and the power
  and IR figures are estimates (10% derate on their timing). Of the 94.9 mW,
  sign-off counts 68.2 mW in the SRAMs: the 43.6 mW of their views plus the
  24.6 mW of the locked `power.macro_mw`. Whether both belong in the total was
  not settled, so the power figure may be high by up to 43.6 mW. The logic
  power goal leaves the SRAMs out.
- DRC is judged by the sign-off deck on samples of the die's windows. Release
  1.2 was judged on the sign-off's own draw only. Windows outside it were not
  checked.
- The sign-off mutants check lists four survivors (24, 91, 101, 102). It
  removes the RTL assertions and reads only the ports, and none of the four
  changes a port. 24 (a gate clocked on the falling edge), 91 and 101 are
  caught by RTL assertions in every testbench run. 102 is caught by nothing,
  because the register reloads the value it already holds
  (`runs/08_verification.rst`, `runs/13_release12.rst`).
- Release 1.2's check `launch_source_hold` fails from random two-state
  starts 2, 17 and 26 of 1 to 30, and `make sim-xcheck` uses seed 11, which
  passes. The check was wrong, not the design: it sampled a random local
  reset before the pin's low reached it (design review R17). Release 1.3's
  patch fixes the check, and `make eco-xcheck` passes from all 30 starts.
  Release 1.2 keeps the miss.
- Release 1.1 and release 1.2 differ at `out_data` while `out_valid` is low
  outside the reset window, where release 1.1 reloads the register from its
  queue and release 1.2 holds it. The interface left the value undefined
  there before release 1.2. `make compare-release11` allows it and passes,
  and the strict run (`make compare-release11-strict`) fails and is listed in
  `signoff/pending`. The earlier claim that the two agreed cycle for cycle
  rested on a bench outside the repository that compared `out_data` only
  with `out_valid` high (design review R16).
- ECO 2's rerouted nets lie in the ingress corner. The sign-off's DRC judges
  a sample of the die's windows, which need not hold them. The router
  reported no marker on them.
- The flow holds the market-data bus in its band by placement and by the
  level banks' blockage of M1 to M4, not by a routing rule. A rule holding
  the bus to M6 alone overfilled M6 in the band and was dropped
  (`runs/07_clock_tree.rst`).
- The market-data inputs are the worst setup paths at SS. Each carries three
  or four hold buffers that the FF hold check needs within its 390 ps budget.
  The stage-1 gates hang one tree level early to keep them short
  (`runs/13_release12.rst`).
- The loops lost hold margin against release 1.1 (residue 20.9 ps, total
  21.5 ps at SS), because the clones end the gated tree one level earlier
  than the free branches that feed the loops' adders. Both keep over 60 ps.
- The base-layer ECO scripts (`flow/eco_cones.py`,
  `flow/functional_eco.tcl`, used when `eco/NAME.mk` does not set
  `ECO_KIND` to `metal`) were last run on release 1.0's database for ECO 1.
  They leave the spare flops out, but they have not met cloned clock gates.
  The metal-only scripts were run on release 1.2's database for ECO 2.
- The hand-off Liberty views get their clock-tree and clock-to-output
  derates from `scripts/view_derate.py`, which edits the written views and is
  held to the timer within 1 ps, because the timing-model writer leaves those
  arcs underated (`doc/integration.rst`).

## RTL changes since the freeze

The RTL was frozen at commit `b868851`, after the first full pass from RTL to
GDS and the whole sign-off run. An RTL change after it needs a reason from a
report, a review or a failing test, named in its commit. Commit `d452044`
changed assertion code only. For release 1.2, commit `4eb9f7c` applied
release 1.1's ECO patch to `rtl/` (byte for byte release 1.1's patched RTL),
`1a1823e` added the clock gates for the power goal, and `ab00ed0` moved the
gated entries into their generate blocks so that the sign-off's RTL reader
maps them.
Release 1.3 leaves `rtl/` as it is. Its change is `eco/eco2.patch`, which
make applies to a copy under `build/`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: the model checks, lock, design, bench, coverage and mutants, the unit benches and the reset check, the flow through detailed routing and GDS, the early sign-off on the placed DEF, the floorplan, scan and spare-cell checks, the router and slack check against `signoff/pending`, the clock check, the loop reports, equivalence, the scan shift simulation, and the pin check with its failing run; then ECO 2's patched model, bench, coverage and mutants, its layout, floorplan, spare and route checks, its equivalence and the port comparison |
| `make` | Synthesis, floorplan, placement with the spare cells, clock tree, routing, the routing ECO and GDS in `build/batfish_pra/` |
| `make signoff` | Release 1.2 from a clean checkout, the project's own checks, the hand-off views, the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release` to pass on) and the power breakdown, then the same for ECO 2 (`make eco-signoff`) |
| `make check` | Floorplan, kept outline and scan targets, the Vt mix and the spare cells of the placed design |
| `make route-check`, `make route-usage` | Router markers and slack against `signoff/pending`, the Vt mix and spare cells of the routed netlist, and the routed track usage over the allocation banks and the market-data band |
| `make clock-check`, `make clock-check-bad` | Port-register skew and insertion delay at SS, TT and FF, and the same check shown failing on a damaged set |
| `make gate-timing` | The enable setup slack of every clock gate at SS, its clones taken together |
| `make loop-report`, `make loop-report-bad` | The residue and total loops timed on the routed layout at SS and FF, and the check shown failing on a renamed register |
| `make handoff` | The hand-off views in `build/batfish_pra/handoff/`: GDS, LEF, Liberty of the functional and shift modes at SS, TT and FF with the block's derates, netlist, SPEF, resolved SDC of each mode and corner, and the loop reports |
| `make pin-check`, `make pin-check-bad`, `make view-check-bad` | The hand-off LEF's pins against release 1.1's, the same check shown failing on a moved pin, and the derate check shown failing on a view as written |
| `make power-report` | Power by group, unit, register and clock branch from the sign-off's per-instance power |
| `make sim-bench`, `make sim-unit`, `make sim-xcheck` | The testbench, the unit benches and the reset check from four start states in the simulator |
| `make cases` | The cases of `tests/cases/eco1` from the generator |
| `make compare`, `make compare-bad` | The port comparison of release 1.2 against ECO 2 and of release 1.1 against release 1.2, and the same bench shown failing on five planted faults |
| `make picture` | The placed and routed pictures in `runs/` |
| `make eco-gds` | Release 1.3: ECO 2 (`eco/eco2.patch`, metal only) on release 1.2's routed layout in `build/batfish_pra_eco2/` |
| `make eco-check`, `make eco-route-check`, `make eco-spares-bad` | Floorplan, Vt mix and spares of the ECO layout against the ECO's list of used spares, its router markers and slack, and the spare check shown failing on a damaged list |
| `make eco-clock-check`, `make eco-loop-report`, `make eco-scan-sim`, `make eco-equiv`, `make eco-gate-timing` | The release's checks on the ECO layout |
| `make eco-handoff`, `make eco-pin-check` | The hand-off views of the ECO layout, and its pins against release 1.2's LEF |
| `make eco-sim`, `make eco-xcheck`, `make eco-function`, `make eco-model-check` | The patched bench, unit benches and reset check in the simulator, the reset check from 30 random starts, the sign-off's function checks through the ECO configuration, and the patched model |
| `make eco-signoff`, `make eco-power-report` | The ECO's checks and its whole sign-off, then its power breakdown |
| `make eco-picture` | The picture of the ECO's rerouted nets and spares in `runs/` |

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
| `tb/`, `tests/` | The top-level testbench (release 1.1's, locked), unit and scan benches, the reset check, the floorplan outline test, the generated cases and their generator, and the port comparison bench with release 1.1's RTL as a patch |
| `model/` | The Python reference model, the bit-accurate lane arithmetic with its sweep, and the vector writer of the fixed-width product bench |
| `constraints/` | SDC for the functional, flow and shift modes |
| `flow/`, `tools/`, `mk/` | The layout scripts with release 1.1's pin table, the tool layer, and the make includes of the scan simulation, the clock check, the loop reports, the hand-off, the functional ECO and the port comparison |
| `scripts/` | The project's own checks and the hand-off scripts |
| `signoff/` | The sign-off configurations of release 1.2 and ECO 2, the locked limits and the pending list |
| `eco/` | ECO 2's patch of the RTL, model, testbench and cases, its design description and its settings |
| `doc/` | The specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table and the integration notes |
| `runs/` | The run table, run records, the sign-off figures and the layout pictures |
