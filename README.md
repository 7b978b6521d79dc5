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

| Block | Lanes | Clock | Die (release 1.6) | Cycles a level |
|---|---|---|---|---|
| `batfish_pra` | 8 | 775.8 ps (grade 1289) and 711.1 ps (grade 1406) | 214.704 x 134.190 um, 28,811 um2 | 98 |
| `batfish_pra_l4` | 4 | 775.8 ps | 202.608 x 126.630 um, 25,656 um2 | 127 |

![Routed layout of batfish_pra, release 1.6, with macros and clock](runs/batfish_pra_clock.png)

**Release 1.6** takes register area out of the engine and puts both blocks on
outlines derived again from their own synthesis at the mission's 62% starting
utilization and 1.6:1 (`doc/plan.rst`, Area recovery). The packet ring holds
8 packets instead of 16, the lanes form the exact product two stages later
instead of carrying it, and each lane forms its order's open flag instead of
carrying the record's quantity. Synthesis falls from 8,865.5 to 8,188.3 um2
at eight lanes and from 6,900.9 to 6,301.3 um2 at four, and the dies from
30,816 to 28,811 um2 and from 26,650 to 25,656 um2. The function, the ports,
the macros, the memory map, the latency and the cycles a level are
unchanged. With egress stalled, ingress now takes 17 configuration packets
where it took 25 (`doc/interface.rst`). The eight-lane block's pins keep
release 1.4's edges, order and layers at new places (`doc/integration.rst`).

Sign-off: `signoff run` with `--record` on runs 21g and 21f ended in SIGNOFF
PASS for `signoff/batfish_pra_1406.toml`, `signoff/batfish_pra.toml` and
`signoff/batfish_pra_l4.toml`, 28 checks each, with the die-area goals among
them (`runs/21_area.rst`), and the project's own checks passed on the same
layouts (`make signoff-level` at both sizes). **Release 1.6 is commit
`f9b3f34`**: a fresh clone of it ran `make signoff
SIGNOFF_FLAGS=--release`, rebuilt runs 21g and 21f byte for byte and ended in
SIGNOFF PASS for `batfish_pra`, `batfish_pra_1406` and `batfish_pra_l4` with
29 checks each, the lock and the record included (`runs/22_release16.rst`).
CI passed on a clean clone of it in 23.5 minutes. Everything after it is
docs only.

`make` builds the eight-lane block in `build/batfish_pra/`, `make l4` the
four-lane block in `build/batfish_pra_l4/` (`make l4-TARGET` runs any target
at its level), and `make signoff` builds both and signs off all three
configurations.

**Earlier releases.** Release 1.5 is commit `eb4128b` (release 1.4 and the
four-lane derivative), release 1.4 is commit `611c376` (release 1.3 closed at
the 711.1 ps grade as well), release 1.3 is commit `09ca15d` (release 1.2 with
ECO 2, made in metal only from release 1.2's spare cells), release 1.2 is
commit `17d66ce`, release 1.1 is commit `5b217cc` (release 1.0 with ECO 1)
and release 1.0 is commit `99eef03`. Each was signed off by a release run from
a fresh clone (`runs/20_release15.rst`, `runs/18_release14.rst`,
`runs/16_release13.rst`, `runs/14_release12.rst`, `runs/12_release11.rst`,
`runs/10_release.rst`). Releases 1.4 and 1.5 stay buildable at their
commits: check one out and run `make signoff` there. At `eb4128b`, `make`
builds release 1.4's layout byte for byte and `make l4` release 1.5's
derivative. At `09ca15d`, `make eco-gds` builds release 1.3 on release 1.2's
layout, and at `5b217cc` release 1.1 on release 1.0's. The targets and
results of earlier releases are in their run records and in this README at
their commits.

## Targets and results of release 1.6

The limits are the locked `signoff/batfish_pra.limits.toml`,
`signoff/batfish_pra_1406.limits.toml` and
`signoff/batfish_pra_l4.limits.toml`, with the goals of each configuration.
The eight-lane figures come from run 21g, the four-lane figures from run 21f,
each with its sign-off and the project's checks (`runs/21_area.rst`).

| Target | Limit | `batfish_pra` at 775.8 ps | `batfish_pra` at 711.1 ps | `batfish_pra_l4` | Source |
|---|---|---|---|---|---|
| Setup | SS, 5% OCV, 23 ps uncertainty | +73.8 ps | +9.1 ps | +33.6 ps | sign-off slack |
| Hold | SS and FF, 8 ps uncertainty | +9.9 ps (FF), +26.9 ps (SS) | the same | +10.8 ps (FF), +27.1 ps (SS) | sign-off slack |
| Shift mode | 10 ns, 2.0 ns port delays | +7.65 ns setup, hold met | the same | +7.62 ns | sign-off slack |
| Port budgets | by interface and grade | met | met | met | sign-off sdc, constrained |
| Residue loop | single cycle, no exception | setup +116.9 ps, hold +87.4 ps at SS, +39.1 ps at FF | setup +52.2 ps | setup +82.4 ps, hold +77.8 ps, +36.5 ps | `make loop-report` |
| Total loop | single cycle, no exception | setup +116.5 ps, hold +70.4 ps at SS, +31.2 ps at FF | setup +51.8 ps | setup +101.4 ps, hold +78.7 ps, +34.4 ps | `make loop-report` |
| Clock gate enables | met at SS | worst +87.4 ps | +54.7 ps | +74.3 ps | `make gate-timing` |
| Port skew | within 38.8 ps (775.8 ps) and 35.6 ps (711.1 ps) of the port registers' mean at SS | 27.7 ps (`make clock-check`), 26.0 ps (sign-off) | the same, 7.9 ps inside the bar | 27.5 ps, 26.4 ps | `make clock-check`, sign-off clocks |
| Insertion delay | at most 400 ps at SS | 370.2 ps (mean 344.7 ps) | the same | 368.5 ps (mean 343.3 ps) | `make clock-check` |
| Market-data bus | exactly two cycles pin to pin | two cycles | two cycles | two cycles | bench `mdbus`, `reset` |
| Lane latency | at most 12 cycles | 10 | 10 | 11 | assertions in `rtl/pra_lane.sv`, `rtl/pra_lane_pair.sv` |
| Throughput | at most 104 (8 lanes) and 136 (4 lanes) cycles a level | 98 | 98 | 127 | bench `workload` |
| Logic power | on `test=workload,seed=6`: 28.477 mW (775.8 ps), 31.07 mW (711.1 ps), 25.1 mW (4 lanes) | 26.45 mW (flops 11.26, clock tree 8.70, combinational 6.49) against 27.92 | 28.81 mW (12.27, 9.48, 7.06) against 30.42 | 21.44 mW (8.94, 7.05, 5.45) against 23.37 | sign-off power, `make power-report` |
| Energy a level | reported | 2.01 nJ (2.12 in release 1.4) | 2.01 nJ (2.12) | 2.11 nJ (2.30 in release 1.5) | logic power x cycles x period |
| Outline | 62% at the floorplan, 1.6:1; die at most 29,000 um2 (8 lanes), at most 25,657 um2 (4 lanes) | 214.704 x 134.190 um, 28,811 um2, 61.9% | the same | 202.608 x 126.630 um, 25,656 um2, 62.0% | sign-off goals, `make check` |
| Cells | about 82,000 | 57,239 synthesized, 76,181 routed (5,014 hold cells, 1,534 tree buffers) | the same | 41,985, 55,032 (4,255, 1,362) | sign-off size, `scripts/unit_area.py` |
| Pins | release 1.4's edges, order and layers | every pin in order in the new regions | the same | the same | `make pin-check` |
| Layers | M1 to M7 signal, M8 and M9 power | met | met | met | sign-off routing |
| Vt mix | SLVT at most 35% | 24.1% | 24.1% | 18.2% | `scripts/vt_mix.py` |
| Static IR drop | 3% per rail | 1.81% (VDD), 1.92% (VSS) | 1.97%, 2.09% | 1.70%, 1.52% | sign-off ir |
| DRC, LVS | no class beyond a stock block's | met in the deck's sampled windows | met | met | sign-off drc, lvs |
| Scan | 16 chains on the same ports | 16 chains of 961 or 962 flops | the same | 814 or 815 | `make scan-sim` |
| Spare cells | the base's mix at its density | 56 clusters | the same | 50 | `scripts/check_spares.py` |
| Equivalence, routed netlist | equal to the RTL | proved with scan_en at 0 | the same | proved | `make equiv`, sign-off equiv |
| Equivalence, RTL check | sign-off rtl | passes; not a full proof: 1,409 of 48,069 compare points (lane partial products) rest on 20,000 random cycles | the same | passes; 856 of 40,998 on random cycles | sign-off rtl |
| Function | release 1.4's (8 lanes) and 1.5's (4 lanes) at the ports | packet for packet, with resets and egress stalls, `in_ready` within its rule and bound | the same | the same against release 1.5 | `make compare`, `make compare-bad` |
| Buffering | as `doc/interface.rst` states | 17 configuration packets or 8 levels taken while egress is stalled, 35 cycles for a 33-beat fill packet | the same | the same | `make port-check`, `make port-check-bad` |
| Reset | no unknown control output | four-state, ones, zeros, random starts 1 to 30 | the same | the same | `make sim-xcheck`, `make xcheck-starts` |
| Coverage | 90% of lines and branches | 99.75% lines, 99.06% branches | the same | 99.76%, 99.09% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | the same | 28 of 30, 17 of 20 | sign-off mutants |

![Placed cells of batfish_pra, release 1.6](runs/batfish_pra_placed.png)

![Cell density of batfish_pra, release 1.6, SRAMs grey, from blue at 0 to red at full](runs/batfish_pra_density.png)

![Routed layout of batfish_pra_l4, release 1.6, with macros and clock](runs/batfish_pra_l4_clock.png)

## Release 1.6 against releases 1.4 and 1.5

| Figure | `batfish_pra` 1.4 | `batfish_pra` 1.6 | `batfish_pra_l4` 1.5 | `batfish_pra_l4` 1.6 |
|---|---|---|---|---|
| Die area | 30,815.8 um2 | 28,811.1 um2 | 26,650.4 um2 | 25,656.3 um2 |
| Standard cells at synthesis, after routing | 8,865.5, 11,772.2 um2 | 8,188.3, 10,978.3 um2 | 6,900.9, 9,265.3 um2 | 6,301.3, 8,517.2 um2 |
| Utilization at the floorplan, after routing | 60.1%, 70.0% | 61.9%, 72.1% | 62.0%, 71.4% | 62.0%, 71.1% |
| Hold cells, tree buffers | 4,914, 2,155 | 5,014, 1,534 | 3,501, 1,429 | 4,255, 1,362 |
| Setup at SS | +63.2 ps, +20.0 ps at 711.1 ps | +73.8 ps, +9.1 ps | +22.6 ps | +33.6 ps |
| Logic power | 27.92 mW, 30.42 mW | 26.45 mW, 28.81 mW | 23.37 mW | 21.44 mW |
| IR drop, worst rail | 1.41%, 1.54% | 1.92%, 2.09% | 2.02% | 1.70% |

The area by unit at synthesis, placement and routing and the whole
comparison are in `runs/21_area.rst` and `runs/21_area/`.

## Open items

- `LANES` is built at 8 and 4. Five to seven lanes are accepted by the
  specification but not built, and the RTL stops elaboration at any value
  but 8 or 4 (`doc/plan.rst`, Sizing parameter LANES).
- The SRAMs have typical views only, so every path through them and the power
  and IR figures are estimates (10% derate on their timing). Sign-off counts
  in the total both the power of their views and the locked `power.macro_mw`,
  so the total may be high by the views' power. The logic power goals leave
  the SRAMs out.
- DRC is judged by the sign-off deck on samples of the die's windows.
  Windows outside its draw were not checked.
- The sign-off's rtl check is not a full proof: 1,409 of 48,069 compare
  points at eight lanes and 856 of 40,998 at four (the lanes' partial
  products) rest on 20,000 random cycles. The routed netlists are proved
  equal to the RTL by `make equiv` and the sign-off's equiv check.
- Five mutants survive the sign-off's mutant check at both sizes, none in
  logic that release 1.6 changed: 23 (a clock gate's clock inverted), 29 or
  26 (a sum bit of the fixed-width product stuck at 1), 91, 101 and 102. It
  reads only the ports. 23, 91 and 101 are caught by RTL assertions in every
  testbench run, 29 by the unit bench `pra_mul_fixed_tb`, and 102 by
  nothing, because the register reloads the value it already holds. The
  fill-all term of the lane's open flag cannot change a port (at fill-all
  nothing reads the open count), so only the lane unit bench and the
  assertion `latency_open` see it.
- At 711.1 ps the eight-lane block keeps +9.1 ps of setup slack (release 1.4:
  +20.0 ps) and +52.2 ps on the residue loop (+79.4 ps), both on the residue
  unit in the allocation-bank channel of the smaller die. The four-lane block
  has 4,255 hold cells against release 1.5's 3,501 and its latest register
  came 51 ps later (368.5 ps against 317.1 ps). Neither change was traced.
- The SLVT clock gate's extra tree buffers (release 1.5, run 19c) were not
  traced inside the tree builder.
- Release 1.1 and release 1.2 differ at `out_data` while `out_valid` is low
  outside the reset window. `make compare-release11` allows it and passes,
  and the strict run (`make compare-release11-strict`) fails and is listed in
  `signoff/pending` (design review R16).
- The pin order of both blocks is release 1.4's, which the placer chose for
  eight lanes on release 1.1's outline. It is kept so that a chip routes to
  either block alike.
- The flow holds the market-data bus in its band by placement and by the
  level banks' blockage of M1 to M4, not by a routing rule
  (`runs/07_clock_tree.rst`).
- The ECO scripts stay for the next change, but have not run on release 1.4,
  1.5 or 1.6's databases: the metal-only scripts last ran on release 1.2's
  for ECO 2, and the base-layer scripts on release 1.0's for ECO 1.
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
Release 1.3 left `rtl/` as it was and carried its change as
`eco/eco2.patch`. For release 1.4, commit `c7e1e8d` applied that patch to
`rtl/`, `model/`, `tb/` and `tests/`, so that the tree's RTL is release 1.3's
function, and the speed grade changed no RTL.
Release 1.5 added the four-lane generate branches (`114a0f4`, with assertion
changes in `63282b7` and `f5440ae`), which left the eight-lane netlist byte for byte.
For release 1.6, commit `93290d6` changed the packet ring and the lanes,
citing the unit areas and group timing of release 1.5 in `runs/21_area/`,
`2e19d75` simplified the lane's open flag, and `500e40d` corrected a
comment.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs. For each level side by side (logs in `build/ci/`): lock, design, bench, coverage and mutants, the flow through detailed routing and GDS, the early sign-off on the placed DEF, the floorplan, scan and spare-cell checks, the router and slack check against `signoff/pending`, the clock check, the loop reports, equivalence, the scan shift simulation, the reset check, the pin check with its failing run and the column check's failing run. Then the model checks, the unit benches and their planted faults, the failing runs of the clock and loop checks, the port comparisons with their planted faults, the port-level test with its failing runs and `level-steps` |
| `make`, `make l4` | Synthesis, floorplan, placement with the spare cells, clock tree, routing, the routing ECO and GDS of the eight-lane block in `build/batfish_pra/` (closed at 711.1 ps), or of the four-lane block in `build/batfish_pra_l4/`; `make l4-TARGET` runs any target at the four-lane level |
| `make signoff` | Both levels from a clean checkout side by side, their own checks and hand-off views, the shared checks, the whole sign-off of the three configurations with `--record` (compared, not recorded, with `SIGNOFF_FLAGS=--release`) and the power breakdown of each |
| `make column-check-bad` | The floorplan on a trial that its centre-column check must stop: an 80% core at eight lanes, release 1.4's arrangement at four |
| `make unit-area`, `make group-timing` | Standard-cell area by unit from a synthesis that keeps the units apart, reconciled to the flat netlist, and the worst setup slack between the register groups of `flow/timing_groups.txt` on the routed layout |
| `make level-steps` | One level of the workload stepped from its capture at 8 and 4 lanes |
| `make check` | Floorplan, kept outline and scan targets, the Vt mix and the spare cells of the placed design |
| `make route-check`, `make route-usage` | Router markers and slack against `signoff/pending`, the Vt mix and spare cells of the routed netlist, and the routed track usage over the allocation banks and the market-data band |
| `make clock-check`, `make clock-check-bad` | Port-register skew against 5% of 711.1 ps and insertion delay at SS, TT and FF, and the same check shown failing on a damaged set |
| `make gate-timing` | The enable setup slack of every clock gate at SS, its clones taken together, at each grade's period |
| `make loop-report`, `make loop-report-bad` | The residue and total loops timed on the routed layout at SS and FF at each grade, and the check shown failing on a renamed register |
| `make handoff` | The hand-off views in `build/batfish_pra/handoff/` (`make l4-handoff` for the four-lane block): GDS, LEF, netlist, SPEF, Liberty of the functional mode of each grade and of the shift mode at SS, TT and FF with the block's derates, the resolved SDC of each mode, grade and corner, and the loop reports |
| `make pin-check`, `make pin-check-bad`, `make view-check-bad` | The floorplan's pins against the order list `flow/pin_order.txt` (release 1.4's edges, order and layers) and the regions of its macros, the same check shown failing on two swapped pins, and the derate check shown failing on a view as written, at each grade |
| `make power-report` | Power by group, unit, register and clock branch from the sign-off's per-instance power |
| `make sim-bench`, `make sim-unit`, `make sim-unit-bad`, `make sim-xcheck`, `make xcheck-starts` | The testbench, the unit benches, the unit benches on planted faults, the reset check from four start states, and the reset check from random starts 1 to 30, in the simulator |
| `make cases` | The cases of `tests/cases/eco2` from the generator |
| `make compare`, `make compare-bad` | The port comparison of release 1.4 against `rtl/` and of release 1.5 against `rtl/` at four lanes (packet for packet, with the `in_ready` rule and bound), of release 1.2 against 1.3 and of release 1.1 against 1.2, and the same benches shown failing on planted faults |
| `make port-check`, `make port-before`, `make port-check-bad` | The packets accepted while egress is stalled and the egress beat rate of both blocks against `doc/interface.rst`, the same figures of releases 1.4 and 1.5, and the test shown failing on a ring and an egress queue one entry short |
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
| `flow/`, `tools/`, `mk/` | The layout scripts with the settings of each level (`flow/batfish_pra.tcl`, `flow/batfish_pra_l4.tcl`) and the pin order list both read, the tool layer, and the make includes of the scan simulation, the clock and loop checks, the hand-off, the comparisons, the port-level test and the unit benches' planted faults |
| `scripts/` | The project's own checks and the hand-off scripts |
| `signoff/` | The sign-off configurations of the two grades and of the derivative, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table and the integration notes |
| `runs/` | The run table, run records, the sign-off figures and the layout pictures |
