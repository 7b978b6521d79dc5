# batfish-pra

batfish-pra is the pro-rata fill allocation engine of one matching partition
of an exchange's matching accelerator. It takes crossed price levels from the
book partition on a 256-bit stream, splits each aggressor quantity over up to
256 resting orders by the rule of the level's product class (top-order grant,
pro-rata floors, minimum lot, leftover passes in time priority) and returns a
fill record for every order on a second 256-bit stream. It also carries the
feed encoder's 512-bit market-data bus across the block in exactly two
cycles. It is hardened as flat ASAP7 blocks in three versions that share the RTL,
the flow and the ports:

| Block | Lanes | Level banks | Clock | Die | Cycles a level |
|---|---|---|---|---|---|
| `batfish_pra` | 8 | 8 x `fakeram7_256x32` | 775.8 ps (grade 1289) and 711.1 ps (grade 1406) | 214.704 x 134.190 um, 28,811 um2 | 98 |
| `batfish_pra_l4` | 4 | 8 x `fakeram7_256x32` | 775.8 ps | 202.608 x 126.630 um, 25,656 um2 | 127 |
| `batfish_pra_l4_wide` | 4 | 4 x `fakeram_256x64` | 775.8 ps | 203.040 x 126.900 um, 25,766 um2 | 127 |

Each block also has two `fakeram_256x128` allocation banks and two
`fakeram7_64x256` fill banks.

![Routed layout of batfish_pra_l4_wide, release 1.7 and 1.8, with macros and clock](runs/batfish_pra_l4_wide_clock.png)

**Release 1.8** keeps release 1.7's three layouts byte for byte and corrects
two faults in the files that they are built and timed from
(`runs/26_sram_checks.rst`). The setup and hold checks of the SRAM inputs
are now timed under the 10% SRAM derate in both modes, at 55 ps against the
view's 50 ps, and every SRAM input keeps positive slack on the unchanged
layouts (`make sram-timing`). The RTL's checks run through scan shift and
stay off until the next reset, which a new shift-mode bench shows
(`make sim-shift`), with the netlists unchanged byte for byte. The interface
document also states the egress beat timing after a wait and six rules that
it left open.

**Release 1.7** adds `batfish_pra_l4_wide` for partitions whose chip keeps
fewer, wider SRAM macros: the four-lane engine with four 256x64 level banks,
one per lane, in place of eight 256x32 (`doc/plan.rst`, Wide-bank
derivative). Bank j holds record 2j of a row in bits 31:0 and record 2j+1 in
bits 63:32, so the block is the four-lane block at every port, cycle for
cycle (`doc/interface.rst`). Its outline is derived from its own synthesis
at 62% and 1.6:1, with the two wide banks of each half facing one shared pin
channel (`doc/integration.rst`). `batfish_pra` and `batfish_pra_l4` are
release 1.6's. The netlists and routed DEFs of all three rebuild byte for
byte, which `make release-check` holds in CI and in `make signoff`.

**Release 1.8 is commit `462e8e2`**: a fresh clone of it ran `make signoff
SIGNOFF_FLAGS=--release` in 197 minutes, rebuilt the three layouts to
their release 1.6 and 1.7 MD5s, and ended in SIGNOFF PASS for
`batfish_pra`, `batfish_pra_1406`, `batfish_pra_l4` and `batfish_pra_l4_wide`
with 29 checks each, the lock and the record included
(`runs/27_release18.rst`). CI passed on a clean clone of it in 32.6
minutes alone, and in 40.3 beside the release run's sign-off. The figures below come from the
runs that it names. Everything after it is docs only.

`make` builds the eight-lane block in `build/batfish_pra/`, `make l4` the
four-lane block in `build/batfish_pra_l4/` and `make wide` the wide-bank
block in `build/batfish_pra_l4_wide/` (`make l4-TARGET` and `make
wide-TARGET` run any target at those levels). `make signoff` builds the three
and signs off all four configurations.

**Earlier releases.** Release 1.7 is commit `d7e0365` (the wide-bank
derivative), release 1.6 is commit `f9b3f34` (both blocks on derived
outlines), release 1.5 is commit `eb4128b` (release 1.4 and the
four-lane derivative), release 1.4 is commit `611c376` (release 1.3 closed at
the 711.1 ps grade as well), release 1.3 is commit `09ca15d` (release 1.2 with
ECO 2, made in metal only from release 1.2's spare cells), release 1.2 is
commit `17d66ce`, release 1.1 is commit `5b217cc` (release 1.0 with ECO 1)
and release 1.0 is commit `99eef03`. Each was signed off by a release run from
a fresh clone (`runs/25_release17.rst`, `runs/22_release16.rst`, `runs/20_release15.rst`,
`runs/18_release14.rst`, `runs/16_release13.rst`, `runs/14_release12.rst`,
`runs/12_release11.rst`, `runs/10_release.rst`). Releases 1.4 to 1.6 stay
buildable at their commits: check one out and run `make signoff` there.
Release 1.7's sign-off times the SRAM input checks at the view's 50 ps. At
`eb4128b`, `make` builds release 1.4's layout byte for byte and `make l4`
release 1.5's derivative. At `09ca15d`, `make eco-gds` builds release 1.3 on
release 1.2's layout, and at `5b217cc` release 1.1 on release 1.0's. The
targets and results of earlier releases are in their run records and in this
README at their commits.

## Targets and results of release 1.8

The limits are the locked `signoff/batfish_pra.limits.toml`,
`signoff/batfish_pra_1406.limits.toml`, `signoff/batfish_pra_l4.limits.toml`
and `signoff/batfish_pra_l4_wide.limits.toml`, with the goals of each
configuration. The eight-lane figures come from run 21g, the four-lane
figures from run 21f, each with its sign-off and the project's checks
(`runs/21_area.rst`), and the wide-bank figures from run 24 with its
sign-off and checks (`runs/24_wide.rst`). Release 1.8's release run
(`runs/27_release18.rst`) signed the same layouts off again with the SRAM
check derate, and the SRAM-input figures come from its `make sram-timing`
(`runs/26_sram_checks.rst`).

| Target | Limit | `batfish_pra` at 775.8 ps | `batfish_pra` at 711.1 ps | `batfish_pra_l4` | `batfish_pra_l4_wide` | Source |
|---|---|---|---|---|---|---|
| Setup | SS, 5% OCV, 23 ps uncertainty | +73.8 ps | +9.1 ps | +33.6 ps | +21.7 ps | sign-off slack |
| Hold | SS and FF, 8 ps uncertainty | +9.9 ps (FF), +26.9 ps (SS) | the same | +10.8 ps (FF), +27.1 ps (SS) | +8.3 ps (FF), +24.9 ps (SS) | sign-off slack |
| SRAM inputs | setup and hold checks at 55 ps (the view's 50 ps under the 10% derate), SS and FF, both modes | setup +148.1 ps at SS, hold +17.4 ps at FF | setup +83.4 ps, hold +17.4 ps | +105.3 ps, +18.2 ps | +108.2 ps, +17.8 ps | `make sram-timing` |
| Shift mode | 10 ns, 2.0 ns port delays | +7.65 ns setup, hold met | the same | +7.62 ns | +7.60 ns | sign-off slack |
| Port budgets | by interface and grade | met | met | met | met | sign-off sdc, constrained |
| Residue loop | single cycle, no exception | setup +116.9 ps, hold +87.4 ps at SS, +39.1 ps at FF | setup +52.2 ps | setup +82.4 ps, hold +77.8 ps, +36.5 ps | setup +85.0 ps, hold +100.2 ps, +48.8 ps | `make loop-report` |
| Total loop | single cycle, no exception | setup +116.5 ps, hold +70.4 ps at SS, +31.2 ps at FF | setup +51.8 ps | setup +101.4 ps, hold +78.7 ps, +34.4 ps | setup +70.6 ps, hold +66.3 ps, +28.2 ps | `make loop-report` |
| Clock gate enables | met at SS | worst +87.4 ps | +54.7 ps | +74.3 ps | +65.5 ps | `make gate-timing` |
| Port skew | within 38.8 ps (775.8 ps) and 35.6 ps (711.1 ps) of the port registers' mean at SS | 27.7 ps (`make clock-check`), 26.0 ps (sign-off) | the same, 7.9 ps inside the bar | 27.5 ps, 26.4 ps | 37.2 ps, 34.3 ps | `make clock-check`, sign-off clocks |
| Insertion delay | at most 400 ps at SS | 370.2 ps (mean 344.7 ps) | the same | 368.5 ps (mean 343.3 ps) | 388.8 ps (mean 353.6 ps) | `make clock-check` |
| Market-data bus | exactly two cycles pin to pin | two cycles | two cycles | two cycles | two cycles | bench `mdbus`, `reset` |
| Lane latency | at most 12 cycles | 10 | 10 | 11 | 11 | assertions in `rtl/pra_lane.sv`, `rtl/pra_lane_pair.sv` |
| Throughput | at most 104 (8 lanes) and 136 (4 lanes) cycles a level | 98 | 98 | 127 | 127 | bench `workload` |
| Logic power | on `test=workload,seed=6`: 28.477 mW (775.8 ps), 31.07 mW (711.1 ps), 25.1 mW (4 lanes), 21.9 mW (wide banks) | 26.45 mW (flops 11.26, clock tree 8.70, combinational 6.49) against 27.92 | 28.81 mW (12.27, 9.48, 7.06) against 30.42 | 21.44 mW (8.94, 7.05, 5.45) against 23.37 | 20.70 mW (8.96, 6.24, 5.49) against 21.44 | sign-off power, `make power-report`, `make power-compare` |
| SRAM power | locked estimates (`power.macro_mw`) | 24.60 mW | 26.86 mW | 24.60 mW | 22.88 mW (level store 7.87 against 9.60) | sign-off power, `make power-compare` |
| Energy a level | reported | 2.01 nJ (2.12 in release 1.4) | 2.01 nJ (2.12) | 2.11 nJ (2.30 in release 1.5) | 2.04 nJ | logic power x cycles x period |
| Outline | 62% at the floorplan, 1.6:1; die at most 29,000 um2 (8 lanes), 25,657 um2 (4 lanes), 25,766 um2 (wide banks) | 214.704 x 134.190 um, 28,811 um2, 61.9% | the same | 202.608 x 126.630 um, 25,656 um2, 62.0% | 203.040 x 126.900 um, 25,766 um2, 61.9% | sign-off goals, `make check` |
| Cells | about 82,000 | 57,239 synthesized, 76,181 routed (5,014 hold cells, 1,534 tree buffers) | the same | 41,985, 55,032 (4,255, 1,362) | 42,754, 54,589 (3,855, 1,142) | sign-off size, `scripts/hold_cells.py` |
| Pins | release 1.4's edges, order and layers | every pin in order in the new regions | the same | the same | the same | `make pin-check` |
| Layers | M1 to M7 signal, M8 and M9 power | met | met | met | met | sign-off routing |
| Vt mix | SLVT at most 35% | 24.1% | 24.1% | 18.2% | 18.2% | `scripts/vt_mix.py` |
| Static IR drop | 3% per rail | 1.81% (VDD), 1.92% (VSS) | 1.97%, 2.09% | 1.70%, 1.52% | 1.57%, 1.90% | sign-off ir |
| DRC, LVS | no class beyond a stock block's | met in the deck's sampled windows | met | met | met | sign-off drc, lvs |
| Scan | 16 chains on the same ports | 16 chains of 961 or 962 flops | the same | 814 or 815 | 814 or 815 | `make scan-sim` |
| Spare cells | the base's mix at its density | 56 clusters | the same | 50 | 50 | `scripts/check_spares.py` |
| Equivalence, routed netlist | equal to the RTL | proved with scan_en at 0 | the same | proved | proved | `make equiv`, sign-off equiv |
| Equivalence, RTL check | sign-off rtl | passes; not a full proof: 1,409 of 48,069 compare points (lane partial products) rest on 20,000 random cycles | the same | passes; 856 of 40,998 on random cycles | passes; 858 of 40,954 on random cycles | sign-off rtl |
| Function | release 1.4's (8 lanes), 1.5's (4 lanes) and 1.6's four-lane block (wide banks) at the ports | packet for packet, with resets and egress stalls, `in_ready` within its rule and bound | the same | the same against release 1.5 | every port in every cycle against release 1.6's four-lane RTL | `make compare`, `make compare-bad` |
| Byte-for-byte rebuild | release 1.6's and 1.7's netlists and routed DEFs | MD5 of run 21g | the same | MD5 of run 21f | MD5 of run 24 | `make release-check` |
| Buffering | as `doc/interface.rst` states | 17 configuration packets or 8 levels taken while egress is stalled, 35 cycles for a 33-beat fill packet | the same | the same | the same | `make port-check`, `make port-check-bad` |
| Reset | no unknown control output | four-state, ones, zeros, random starts 1 to 30 | the same | the same | the same | `make sim-xcheck`, `make xcheck-starts` |
| Scan shift in RTL simulation | no RTL check fires in shift, the block runs as specified after the reset | idle and four mid-traffic shifts, seeds 1 to 3 | the same | the same | the same | `make sim-shift` |
| Coverage | 90% of lines and branches | 99.75% lines, 99.06% branches | the same | 99.76%, 99.09% | 99.76%, 99.09% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | the same | 28 of 30, 17 of 20 | 28 of 30, 16 of 20 | sign-off mutants |

![Placed cells of batfish_pra_l4_wide, release 1.7](runs/batfish_pra_l4_wide_placed.png)

![Cell density of batfish_pra_l4_wide, release 1.7, SRAMs grey, from blue at 0 to red at full](runs/batfish_pra_l4_wide_density.png)

![Routed layout of batfish_pra, release 1.6, with macros and clock](runs/batfish_pra_clock.png)

![Routed layout of batfish_pra_l4, release 1.6, with macros and clock](runs/batfish_pra_l4_clock.png)

## The wide-bank block against release 1.6's four-lane block

| Figure | `batfish_pra_l4` 1.6 (run 21f) | `batfish_pra_l4_wide` 1.7 (run 24) |
|---|---|---|
| Die area | 25,656.3 um2 | 25,765.8 um2 |
| Standard cells at synthesis, after routing | 6,301.3, 8,517.2 um2 | 6,350.7, 8,454.1 um2 |
| Utilization at the floorplan, after routing | 62.0%, 71.1% | 61.9%, 70.5% |
| Macros, SRAM inputs | 12, 1,140 | 8, 1,100 |
| Hold cells, tree buffers | 4,255, 1,362 | 3,855, 1,142 |
| Setup at SS | +33.6 ps | +21.7 ps |
| Logic power | 21.44 mW | 20.70 mW |
| SRAM power on the locked estimates | 24.60 mW | 22.88 mW |
| SRAM views' own power in the sign-off's total | 43.67 mW | 29.21 mW |
| Total power | 89.70 mW | 72.79 mW |
| IR drop, worst rail | 1.70% | 1.90% |

The total falls by 16.9 mW, but only 1.72 mW of that is the level store's
estimated saving: the sign-off charges each SRAM view its own power on top
of the locked figure, and four views fewer account for 14.45 mW. The whole
comparison is in `runs/24_wide.rst`. Release 1.6 against releases 1.4 and
1.5 is in `runs/21_area.rst`.

## Open items

- `LANES` is built at 8 and 4. Five to seven lanes are accepted by the
  specification but not built, and the RTL stops elaboration at any value
  but 8 or 4 (`doc/plan.rst`, Sizing parameter LANES). 64-bit level banks
  are built at four lanes only.
- The SRAMs have typical views only, so every path through them and the power
  and IR figures are estimates (10% derate on their delays and on the checks
  of their inputs). The 256x64
  figure of 1.97 mW is interpolated in word width, since the requirements
  give none. Sign-off counts in the total both the power of their views and
  the locked `power.macro_mw`, so the total may be high by the views' power,
  and comparing totals across the blocks overstates the wide banks' saving
  (`runs/24_wide.rst`). The logic power goals leave the SRAMs out.
- DRC is judged by the sign-off deck on samples of the die's windows.
  Windows outside its draw were not checked.
- The sign-off's rtl check is not a full proof: 1,409 of 48,069 compare
  points at eight lanes, 856 of 40,998 at four and 858 of 40,954 with wide
  banks (the lanes' partial products) rest on 20,000 random cycles. The
  routed netlists are proved equal to the RTL by `make equiv` and the
  sign-off's equiv check.
- Mutants that survive the sign-off's mutant check, which reads only the
  ports: 23 (a clock gate's clock inverted), 29 or 26 (a sum bit of the
  fixed-width product stuck at 1), 91, 101 and 102 at every size, and 106 on
  the wide-bank block, none in logic that release 1.7 changed. 23 is caught
  by RTL assertions, 29 and 26 by `pra_mul_fixed_tb`, 101 by
  `pra_recip_tb`, and 91 and 106 by the sequencer bench's register checks
  (`make sim-unit-bad` plants all of these). 91 and 106 change no port of
  the sequencer, and 102 reloads the value that its register already holds,
  so no port test can see them.
- The layout flow and synthesis read `constraints/batfish_pra.sdc`, which
  carries the SRAM delay derate but not the check derate, so that release
  1.7's layouts rebuild byte for byte. With it there every layout ran again
  and the wide-bank block missed the port-skew bar (runs 26a to 26f,
  `runs/26_sram_checks.rst`). The flow's hold margin of 7 ps covers the 5 ps
  of the check derate. The next layout change should move the two lines into
  that file.
- The shift-mode bench shifts at the functional period, not at 10 ns, and
  does not check that `md_out_data` holds its last beat while
  `md_out_valid` is low.
- The wide-bank block's port skew (34.3 ps at sign-off against 38.8 ps) and
  latest register (388.8 ps against 400 ps) are its closest margins. Both
  pass and were not worked on. Its setup slack and total loop lost margin
  against the four-lane block to a different mapping of the lane and
  prefix-tree adders in synthesis, though that RTL did not change
  (`runs/24_wide.rst`).
- The layout with a pin channel for each wide bank was not built. The shared
  channel was chosen on the band widths and the column check
  (`doc/plan.rst`).
- Release 1.6's layouts are kept byte for byte, so the causes traced in
  `runs/23_review16.rst` are not fixed there: the eight-lane setup at
  711.1 ps (+9.1 ps) carries hold cells from global routing on the residue
  unit's cap paths, and its residue loop (+52.2 ps) a deeper synthesis build
  of the unchanged residue RTL. Why the four-lane tree's middle tap came out
  two levels deeper was not found.
- The SLVT clock gate's extra tree buffers (release 1.5, run 19c) were not
  traced inside the tree builder.
- Release 1.1 and release 1.2 differ at `out_data` while `out_valid` is low
  outside the reset window. `make compare-release11` allows it and passes,
  and the strict run (`make compare-release11-strict`) fails and is listed in
  `signoff/pending` (design review R16).
- The pin order of the three blocks is release 1.4's, which the placer chose
  for eight lanes on release 1.1's outline. It is kept so that a chip routes
  to any block alike.
- The flow holds the market-data bus in its band by placement and by the
  level banks' blockage of M1 to M4, not by a routing rule
  (`runs/07_clock_tree.rst`).
- The ECO scripts stay for the next change, but have not run on release 1.4
  to 1.8's databases: the metal-only scripts last ran on release 1.2's for
  ECO 2, and the base-layer scripts on release 1.0's for ECO 1.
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
For release 1.7, commit `50d2553` added the 64-bit level banks in the
generate block `g_level_wide`, with the 256x32 loop left in place so that
release 1.6's netlists stay byte for byte.
For release 1.8, commit `f0b6ed6` changed assertion code only, after the
shift-mode bench of `a2749e7` failed on it, and the three netlists stayed
byte for byte.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs. For each of the three levels side by side (logs in `build/ci/`): lock, design, bench, coverage and mutants, the flow through detailed routing and GDS, the early sign-off on the placed DEF, the floorplan, scan and spare-cell checks, the router and slack check against `signoff/pending`, the clock check, the loop reports, equivalence, the SRAM input timing with its failing run, the scan shift simulation, the reset check, the shift-mode bench, the pin check with its failing run and the column check's failing run. Then `release-check` and its failing run, the model checks, the unit benches and their planted faults, the failing runs of the clock and loop checks, the port comparisons with their planted faults, the port-level test with its failing runs and `level-steps` |
| `make`, `make l4`, `make wide` | Synthesis, floorplan, placement with the spare cells, clock tree, routing, the routing ECO and GDS of the eight-lane block in `build/batfish_pra/` (closed at 711.1 ps), of the four-lane block in `build/batfish_pra_l4/`, or of the wide-bank block in `build/batfish_pra_l4_wide/`; `make l4-TARGET` and `make wide-TARGET` run any target at those levels |
| `make signoff` | The three levels from a clean checkout side by side, their own checks and hand-off views, `release-check`, the shared checks, the whole sign-off of the four configurations with `--record` (compared, not recorded, with `SIGNOFF_FLAGS=--release`), the power breakdown of each and `power-compare` |
| `make release-check`, `make release-check-bad` | Release 1.6's netlists and routed DEFs and the wide-bank block's of release 1.7 against their MD5s in `tests/release16/release16.md5` and `tests/release17/release17.md5`, and the check shown failing on a changed netlist |
| `make column-check-bad` | The floorplan on a trial that its centre-column check must stop: an 80% core at eight lanes, release 1.4's arrangement at four, a 60 um ingress gap with wide banks |
| `make unit-area`, `make group-timing` | Standard-cell area by unit from a synthesis that keeps the units apart, reconciled to the flat netlist, and the worst setup slack between the register groups of `flow/timing_groups.txt` on the routed layout |
| `make level-steps` | One level of the workload stepped from its capture at 8 and 4 lanes |
| `make check` | Floorplan, kept outline and scan targets, the Vt mix and the spare cells of the placed design |
| `make route-check`, `make route-usage` | Router markers and slack against `signoff/pending`, the Vt mix and spare cells of the routed netlist, and the routed track usage over the allocation banks and the market-data band |
| `make clock-check`, `make clock-check-bad` | Port-register skew against 5% of 711.1 ps and insertion delay at SS, TT and FF, and the same check shown failing on a damaged set |
| `make gate-timing` | The enable setup slack of every clock gate at SS, its clones taken together, at each grade's period |
| `make sram-timing`, `make sram-timing-bad` | The worst setup and hold slack of every SRAM input group in both modes at SS and FF, each grade in the functional mode, with the library checks held to 55 ps, and the check shown failing without the check derate |
| `make loop-report`, `make loop-report-bad` | The residue and total loops timed on the routed layout at SS and FF at each grade, and the check shown failing on a renamed register |
| `make handoff` | The hand-off views in `build/batfish_pra/handoff/` (`make l4-handoff` for the four-lane block): GDS, LEF, netlist, SPEF, Liberty of the functional mode of each grade and of the shift mode at SS, TT and FF with the block's derates, the resolved SDC of each mode, grade and corner, and the loop reports |
| `make pin-check`, `make pin-check-bad`, `make view-check-bad` | The floorplan's pins against the order list `flow/pin_order.txt` (release 1.4's edges, order and layers) and the regions of its macros, the same check shown failing on two swapped pins, and the derate check shown failing on a view as written, at each grade |
| `make power-report`, `make power-compare` | Power by group, unit, register and clock branch from the level's sign-off, and the wide-bank block's beside the four-lane block's with the SRAM views and the locked SRAM figures apart |
| `make sim-bench`, `make sim-unit`, `make sim-unit-bad`, `make sim-xcheck`, `make xcheck-starts`, `make sim-shift` | The testbench, the unit benches, the unit benches on planted faults, the reset check from four start states, the reset check from random starts 1 to 30, and the shift-mode bench, in the simulator |
| `make cases` | The cases of `tests/cases/eco2` from the generator |
| `make compare`, `make compare-bad` | The port comparison of release 1.4 against `rtl/` and of release 1.5 against `rtl/` at four lanes (packet for packet, with the `in_ready` rule and bound), of release 1.6's four-lane RTL against the wide-bank block (every port in every cycle, with the bank-count stop), of release 1.2 against 1.3 and of release 1.1 against 1.2, and the same benches shown failing on planted faults and on both sides wide |
| `make port-check`, `make port-before`, `make port-check-bad` | The packets accepted while egress is stalled and the egress beat rate of the three blocks against `doc/interface.rst`, the same figures of releases 1.4 and 1.5, and the test shown failing on a ring and an egress queue one entry short |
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
| `rtl/`, `macros/` | The RTL, one module per file, and behavioral models of the four SRAMs |
| `tb/`, `tests/` | The top-level testbench (release 1.3's, locked), unit and scan benches (the lane pair's and the sequencer's among them), the reset check, the level-step probe, the floorplan outline test, the generated cases and their generator, the port comparison bench with releases 1.1 to 1.6 as generated patches, and release 1.6's and 1.7's MD5s |
| `model/` | The Python reference model, the bit-accurate lane arithmetic with its sweep, and the vector writer of the fixed-width product bench |
| `constraints/` | SDC for the functional and shift modes and for the flow, the functional one for both grades |
| `flow/`, `tools/`, `mk/` | The layout scripts with the settings of each level (`flow/batfish_pra.tcl`, `flow/batfish_pra_l4.tcl`, `flow/batfish_pra_l4_wide.tcl`) and the pin order list all three read, the tool layer, and the make includes of the scan simulation, the clock and loop checks, the hand-off, the comparisons, the port-level test and the unit benches' planted faults |
| `scripts/` | The project's own checks and the hand-off scripts |
| `signoff/` | The sign-off configurations of the two grades and of the two derivatives, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst`, `arithmetic.rst`), the review table and the integration notes |
| `runs/` | The run table, run records, the sign-off figures and the layout pictures |
