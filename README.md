# batfish-pra

batfish-pra is the pro-rata fill allocation engine of one matching partition
of an exchange's matching accelerator. It takes crossed price levels from the
book partition on a 256-bit stream, splits each aggressor quantity over up to
256 resting orders by the rule of the level's product class (top-order grant,
pro-rata floors, minimum lot, leftover passes in time priority) and returns a
fill record for every order on a second 256-bit stream. It also carries the
feed encoder's 512-bit market-data bus across the block in exactly two
cycles. It is hardened as flat ASAP7 blocks with 12 SRAM macros, in two
sizes that share the RTL, the flow and the ports:

| Block | Lanes | Clock | Die | Cycles a level |
|---|---|---|---|---|
| `batfish_pra` (release 1.4) | 8 | 775.8 ps (grade 1289) and 711.1 ps (grade 1406) | 222.048 x 138.780 um | 98 |
| `batfish_pra_l4` (new in release 1.5) | 4 | 775.8 ps | 206.496 x 129.060 um | 127 |

![Routed layout of batfish_pra_l4 with macros and clock](runs/batfish_pra_l4_clock.png)

**Release 1.5** adds `batfish_pra_l4`, the engine at `LANES` = 4 for
partitions with less traffic, on its own outline at the mission's 62%
starting utilization and 1.6:1, and keeps release 1.4 as released. Each lane
serves the two banks of one level-bank pair in two cycles, so the allocation
pass reads a row every second cycle and writes it whole 11 cycles after the
read (`doc/plan.rst`, Four-lane derivative). The eight-lane code paths are
unchanged, and release 1.4's netlist and routed DEF rebuild byte for byte
(`make release14-check`). `signoff run signoff/batfish_pra_l4.toml --record`
at `3964d68` ended in SIGNOFF PASS with 28 checks on run 19b
(`runs/19_lanes4.rst`). **Release 1.5 is commit `eb4128b`**: a fresh clone of it beside the shared folder ran `make signoff SIGNOFF_FLAGS=--release`, rebuilt release 1.4's netlist and DEF byte for byte and ended in SIGNOFF PASS for `batfish_pra`, `batfish_pra_1406` and `batfish_pra_l4` with 29 checks each, the lock included (`runs/20_release15.rst`, 88 minutes at 8 threads). Everything after it is docs only.

`make` builds release 1.4 in `build/batfish_pra/`, `make l4` builds the
derivative in `build/batfish_pra_l4/` (`make l4-TARGET` runs any target at
its level), and `make signoff` builds both and signs off
`signoff/batfish_pra.toml` (grade 1289), `signoff/batfish_pra_1406.toml`
(grade 1406) and `signoff/batfish_pra_l4.toml`.

**Earlier releases.** Release 1.4 is commit `611c376` (release 1.3 closed at
the 711.1 ps grade as well), release 1.3 is commit `09ca15d` (release 1.2 with
ECO 2, made in metal only from release 1.2's spare cells), release 1.2 is
commit `17d66ce`, release 1.1 is commit `5b217cc` (release 1.0 with ECO 1)
and release 1.0 is commit `99eef03`. Each was signed off by a release run from
a fresh clone (`runs/18_release14.rst`, `runs/16_release13.rst`,
`runs/14_release12.rst`, `runs/12_release11.rst`, `runs/10_release.rst`). To
rebuild one, check out its commit and run `make signoff` there. At `09ca15d`,
`make` builds release 1.2's layout and `make eco-gds` builds release 1.3 on
it in `build/batfish_pra_eco2/`, and `make signoff` signs off both. At
`5b217cc`, `make eco-gds` builds release 1.1 on release 1.0's layout in
`build/batfish_pra_eco1/`.

## Targets and results of the derivative

The derivative's figures come from run 19b and its sign-off at `3964d68`
(`runs/19_lanes4.rst`), release 1.4's from run 17c and its sign-off at
`f04fba6` (`runs/17_speed_grade.rst`), both at 775.8 ps. The derivative's
limits are `signoff/batfish_pra_l4.limits.toml` with the goals of
`signoff/batfish_pra_l4.toml`.

| Target | Limit for `batfish_pra_l4` | `batfish_pra_l4` | `batfish_pra` at 775.8 ps | Source |
|---|---|---|---|---|
| Setup | SS, 5% OCV, 23 ps uncertainty | +22.6 ps | +63.2 ps | sign-off slack |
| Hold | SS and FF, 8 ps uncertainty | +8.9 ps (FF), +22.4 ps (SS) | +9.8 ps, +24.1 ps | sign-off slack |
| Shift mode | 10 ns, 2.0 ns port delays | +7.61 ns setup, hold met | +7.61 ns | sign-off slack |
| Port budgets | 310 / 350 / 390 ps by interface | met | met | sign-off sdc, constrained |
| Residue loop | single cycle, no exception | setup +52.4 ps, hold +85.5 ps at SS, +40.3 ps at FF | +144.1, +73.1, +32.6 ps | `make l4-loop-report` |
| Total loop | single cycle, no exception | setup +76.0 ps, hold +68.9 ps at SS, +29.3 ps at FF | +117.3, +77.8, +33.6 ps | `make l4-loop-report` |
| Clock gate enables | met at SS | worst +81.4 ps (egress output gate) | +70.0 ps | `make l4-gate-timing` |
| Port skew | within 38.8 ps of the port registers' mean at SS | 31.6 ps (`make clock-check`), 31.7 ps (sign-off) | 31.3, 26.9 ps | `make l4-clock-check`, sign-off clocks |
| Insertion delay | at most 400 ps at SS | 317.1 ps (mean 303.0 ps) | 380.0 ps | `make l4-clock-check` |
| Market-data bus | exactly two cycles pin to pin | two cycles | two cycles | bench `mdbus`, `reset` |
| Lane latency | at most 12 cycles, bank read to row write | 11 (held by assertions) | 10 | `rtl/pra_lane_pair.sv`, `rtl/pra_lane.sv` |
| Throughput | at most 136 cycles a level | 127 | 98 (at most 104) | bench `workload` |
| Logic power | at most 25.1 mW on `test=workload,seed=6` | 23.37 mW (flops 10.10, clock 7.80, logic 5.48) | 27.92 mW | sign-off power, `make power-report` |
| Energy a level | reported | 2.30 nJ | 2.12 nJ | logic power x cycles x period |
| Outline | 1.6:1 at 62% of the first synthesis, die at most 28,000 um2 (goal 26,651 um2) | 206.496 x 129.060 um, 26,650 um2, 62.0% | 30,816 um2, 60.1% | sign-off goals, `make l4-check` |
| Cells | at most 122,000 | 45,488 synthesized, 59,088 placed (3,501 hold cells, 1,433 tree buffers) | 59,860, 77,377 | sign-off size, run 19b |
| Pins | release 1.4's edges, order and layers | every pin, in order, in the new regions | release 1.1's | `make l4-pin-check` |
| Layers | M1 to M7 signal, M8 and M9 power | met | met | sign-off routing |
| Vt mix | SLVT at most 35% | 19.7% | 22.6% | `scripts/vt_mix.py` |
| Static IR drop | 3% per rail | 2.02% (VDD), 1.85% (VSS) | 1.41% (VDD) | sign-off ir |
| DRC, LVS | no class beyond a stock block's | met in the deck's 55 of 273 windows | met | sign-off drc, lvs |
| Scan | 16 chains on the same ports | 16 chains of 914 or 915 flops | 1,105 or 1,106 | `make l4-scan-sim` |
| Spare cells | the base's mix at its density | 52 clusters | 60 | `scripts/check_spares.py` |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0 | proved | `make l4-equiv`, sign-off equiv |
| Function | release 1.4's at the ports | packet for packet against release 1.4, 8 seeds of 2,000,000 cycles with resets and egress stalls | | `make compare-l4`, `make compare-l4-bad` |
| Reset | no unknown control output | four-state, ones, zeros and random starts 1 to 30 | the same | `make l4-sim-xcheck`, `make l4-xcheck-starts` |
| Coverage | 90% of lines and branches | 99.76% lines, 99.09% branches | 99.75%, 99.06% | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 16 of 20 (survivors 24, 26, 91, 101, 102, 106) | 29 of 30, 17 of 20 | sign-off mutants |

![Placed cells of batfish_pra_l4](runs/batfish_pra_l4_placed.png)

## Targets and results of release 1.4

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

- `LANES` is built at 8 and 4. Five to seven lanes are accepted by the
  specification but not built, and the RTL stops elaboration at any value
  but 8 or 4 (`doc/plan.rst`, Sizing parameter LANES).
- The SRAMs have typical views only, so every path through them and the power
  and IR figures are estimates (10% derate on their timing). Sign-off counts
  in the total both the power of their views and the locked `power.macro_mw`.
  Whether both belong in the total was not settled, so the total may be high
  by the views' 43.7 mW (47.4 mW at 711.1 ps). The logic power goals leave
  the SRAMs out.
- DRC is judged by the sign-off deck on samples of the die's windows.
  Windows outside its draw were not checked.
- The sign-off mutants check lists four survivors on release 1.4 (24, 91,
  101, 102) and six on the derivative (also 26 and 106). It removes the RTL
  assertions and reads only the ports, and none of them changes a port. 24
  (a gate clocked on the falling edge), 91 and 101 are caught by RTL
  assertions in every testbench run. 102 is caught by nothing, because the
  register reloads the value it already holds (`runs/08_verification.rst`,
  `runs/13_release12.rst`). 26, a sum bit of the fixed-width product stuck
  at 1, stays inside what the quotient correction absorbs, and the unit bench
  `pra_mul_fixed_tb` fails on it. 106, the sequencer's `allocating` flag
  left out of reset, is seen only by the assertion `allocating_state`
  (`runs/19_lanes4.rst`).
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
- Release 1.4's port-register skew at SS is 31.3 ps against the 35.6 ps bar
  of the faster grade, and its tree has 372 more buffers than release 1.3's.
  On the derivative the SLVT clock gate alone adds 376 tree buffers (run
  19c), which matches release 1.4's step from run 17a to 17b. Why the tree
  builder adds them below SLVT gates was not traced inside the tool, and
  release 1.4's tree is kept as released (`runs/19_lanes4.rst`).
- The derivative's port-register skew is 31.6 ps at SS against 38.8 ps, with
  7.2 ps of margin, and its residue loop keeps +52.4 ps at SS against
  release 1.4's +144.1 ps, which was not traced further.
- The derivative's pin order is release 1.4's, which the placer chose for
  eight lanes. It is kept so that a chip routes to either block alike.
- The flow holds the market-data bus in its band by placement and by the
  level banks' blockage of M1 to M4, not by a routing rule
  (`runs/07_clock_tree.rst`).
- The ECO scripts stay for the next change: the metal-only scripts
  (`flow/spare_eco.py`, `flow/metal_eco*.tcl`, `flow/eco_route.tcl`,
  `flow/eco_splice.py`) last ran on release 1.2's database for ECO 2, and the
  base-layer scripts (`flow/eco_cones.py`, `flow/functional_eco.tcl`) on
  release 1.0's database for ECO 1. Neither has run on release 1.4's or the
  derivative's database, whose clock gates are SLVT cells.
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
| `make ci` | The test command that CI runs. For each level side by side (logs in `build/ci/`): lock, design, bench, coverage and mutants, the flow through detailed routing and GDS, the early sign-off on the placed DEF, the floorplan, scan and spare-cell checks, the router and slack check against `signoff/pending`, the clock check, the loop reports, equivalence, the scan shift simulation, the reset check, the pin check with its failing run, and `release14-check` or `column-check-bad`. Then the model checks, the unit benches, the failing runs of the clock and loop checks, the port comparisons with their planted faults and `level-steps` |
| `make`, `make l4` | Synthesis, floorplan, placement with the spare cells, clock tree, routing, the routing ECO and GDS of release 1.4 in `build/batfish_pra/` (closed at 711.1 ps), or of the derivative in `build/batfish_pra_l4/`; `make l4-TARGET` runs any target below at the derivative's level |
| `make signoff` | Both levels from a clean checkout side by side, their own checks and hand-off views, the shared checks, the whole sign-off of the three configurations with `--record` (compared, not recorded, with `SIGNOFF_FLAGS=--release`) and the power breakdown of each |
| `make release14-check`, `make column-check-bad` | Release 1.4's netlist and DEF against their MD5s, and the derivative's floorplan on release 1.4's arrangement, which its column check must stop |
| `make level-steps` | One level of the workload stepped from its capture at 8 and 4 lanes |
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
| `make compare`, `make compare-bad` | The port comparison of release 1.3 against `rtl/` (cycle for cycle), of release 1.2 against 1.3, of release 1.1 against 1.2 and of the derivative against release 1.4 (`compare-l4`, packet for packet), and the same benches shown failing on planted faults |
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
| `tb/`, `tests/` | The top-level testbench (release 1.3's, locked), unit and scan benches (the lane pair's among them), the reset check, the level-step probe, the floorplan outline test, the generated cases and their generator, and the port comparison bench with releases 1.1 to 1.3 as generated patches |
| `model/` | The Python reference model, the bit-accurate lane arithmetic with its sweep, and the vector writer of the fixed-width product bench |
| `constraints/` | SDC for the functional, flow and shift modes, the functional one for both grades |
| `flow/`, `tools/`, `mk/` | The layout scripts with the settings of each level (`flow/batfish_pra.tcl` with release 1.1's pin table, `flow/batfish_pra_l4.tcl` with its pin order list), the tool layer, and the make includes of the scan simulation, the clock check, the loop reports, the hand-off, the functional ECO and the port comparison |
| `scripts/` | The project's own checks and the hand-off scripts |
| `signoff/` | The sign-off configurations of the two grades and of the derivative, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table and the integration notes |
| `runs/` | The run table, run records, the sign-off figures and the layout pictures |
