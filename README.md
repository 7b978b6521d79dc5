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

![Placed layout](runs/batfish_pra_placed.png)

The block is **signed off**: the whole sign-off run on the routed layout that
`make` (8 threads) built from commit `56e2595` (RTL of `b868851`) ended in
SIGNOFF PASS, with 28 checks passed and none pending, and the project's own
checks (`make check`, `route-check`, `route-usage`, `clock-check`,
`clock-check-bad`, `equiv`, `scan-sim`, `sim-xcheck`) pass on the same
layout. `signoff/pending` is empty. `runs/07_clock_tree.rst` has the report
lines. These steps were run one by one on that build, not as one
`make signoff` from a fresh checkout.

## Targets and results

Figures come from the whole sign-off run on the routed layout of commit
`56e2595`, recorded in `runs/signoff.csv`, unless the source column says
otherwise. Run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 775.8 ps, setup at SS with 5% OCV, 23 ps uncertainty | setup slack +7.0 ps (func, SS) | sign-off slack |
| Hold | SS and FF, 8 ps uncertainty | hold slack +10.1 ps (FF) | sign-off slack |
| Shift mode | 10 ns, 2.0 ns port delays | setup slack +7.61 ns, hold met | sign-off slack |
| Port budgets | 310 / 350 / 390 ps by interface | met | sign-off sdc, constrained |
| Port skew | registers on port paths within 5% of the period (38.8 ps) of the mean | 16.2 ps (SS) | sign-off clocks, `make clock-check` (16.9 ps) |
| Insertion delay | at most 400 ps to the latest flop at SS | 359 ps (mean 314.5 ps) | `make clock-check`, sign-off clocks |
| Clock tree | trunk down the centre column, SRAMs on the register tree with an early tap | three taps, SRAM clocks 32 to 62 ps early at FF, 31 hold cells at SRAM inputs | `runs/07_clock_tree.rst` |
| Market-data bus | exactly two cycles pin to pin | two cycles, in every bench run | bench `mdbus`, `reset` |
| Market-data band | bus on M6 over the level-bank row, clear of the AB channel | 42.7% of the bus on M6, 80.0% of its horizontal wire in the band | `make route-usage` |
| Throughput | at most 104 cycles a level (8 lanes) | 98 | bench `workload` (`bench_level_cycles`) |
| Lane latency | at most 12 cycles, bank read to bank write | 10 (held by an assertion) | `rtl/pra_lane.sv` |
| Cells | about 82,000 placed | 77,814 placed (2,686 of them hold cells), 66,265 synthesized | sign-off placement, size |
| Outline | rectangle 1.6:1, 62% at the floorplan | die 220.81 x 139.86 um, core 216.49 x 135.54 um (1.597:1), 62.0% at the floorplan, 69.7% routed | `make check`, flow report |
| Pin edges | ingress, clock, reset north; egress south; market data west in, east out | met | `make check` |
| Layers | M1 to M7 signal, M8 and M9 power | met | sign-off routing, `make check` |
| Vt mix | SLVT at most 35% of cells | 10.4% of the routed netlist | `scripts/vt_mix.py` in `make route-check` |
| Static IR drop | 3% per rail | 1.66% (11.6 mV) at 103.1 mW | sign-off ir |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules (65 of 322 windows, and three more draws of 65 by `--seed`); LVS passes | sign-off drc, lvs |
| Scan | full scan, 16 chains | 16 chains of 1,102 or 1,103 flops, in clock-leaf order, all shift | `make scan-sim` |
| Equivalence | routed netlist equal to the RTL | proved with scan_en at 0 | `make equiv`, sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93%, 80% (six survivors, none visible at a port) | sign-off mutants, `runs/04_signoff.rst` |

## Open items

- `LANES` below 8 is specified (`doc/plan.rst`) but not built. The RTL stops
  elaboration at any other value.
- The flow holds the market-data bus in its band by placement and by the
  level banks' blockage of M1 to M4, not by a routing rule. A rule holding
  the bus to M6 alone overfilled M6 in the band and was dropped
  (`runs/07_clock_tree.rst`), so the bus drops to M4 between the bank pairs.
- The SRAMs have typical views only, so every path through them and the power
  and IR figures are estimates (10% derate on their timing).
- DRC is judged by the sign-off deck on samples of 65 of the die's 322
  windows: the sign-off draw and three more (`--seed` 1 to 3), which may
  overlap. Windows outside them were not checked.
- The skid-buffer assertion in `rtl/pra_ingress.sv` fires at time 0 when the
  simulation starts from all ones, before the reset has reached it. The
  sign-off runs, which start reset first, do not show it.
- Six mutants survive the testbench. Each was shown to change no port
  (`runs/04_signoff.rst`).
- The port-skew and insertion-delay check (`make clock-check`) leaves out
  the scan ports and counts 1,547 port registers, against 1,567 in sign-off,
  so their worst port-skew figures differ by about 1 ps.

## RTL freeze

The RTL is frozen at commit `b868851`, after the first full pass from RTL to
GDS and the whole sign-off run. An RTL change after it needs a reason from a
report, a review or a failing test, named in its commit.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: the model checks, lock, design, bench, coverage and mutants, the flow through detailed routing and GDS, the early sign-off on the placed DEF, the floorplan and scan target check, the router and slack check against `signoff/pending`, the clock check, equivalence and the scan shift simulation |
| `make` | Synthesis, floorplan, placement, clock tree, routing and GDS in `build/batfish_pra/` |
| `make signoff` | Everything above, the four-state reset check, then the whole sign-off |
| `make check` | Floorplan and scan targets, and the Vt mix of the placed design |
| `make route-check`, `make route-usage` | Router markers and slack against `signoff/pending`, the Vt mix of the routed netlist, and the routed track usage over the allocation banks and the market-data band |
| `make clock-check`, `make clock-check-bad` | Port-register skew and insertion delay at SS, TT and FF, and the same check shown failing on a damaged set |
| `make handoff` | The hand-off views in `build/batfish_pra/handoff/`: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make sim-bench`, `make sim-xcheck` | The testbench and the four-state reset check in the simulator |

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
| `tb/`, `tests/` | The top-level testbench, unit and scan benches, the four-state check, the generated cases and their generator |
| `model/` | The Python reference model and the bit-accurate lane arithmetic with its sweep |
| `constraints/` | SDC for the functional, flow and shift modes |
| `flow/`, `tools/`, `mk/` | The layout scripts, the tool layer, and the make includes of the scan simulation and the clock check |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table and the integration notes |
| `runs/` | The run table, run records and the layout picture |
