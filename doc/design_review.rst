Design review
=============

Each row below is a fault in the plan that a worked case showed, before
design work started (R1 to R11) or after a later change (R12 to R18), with its
fix and the testbench run, flow stage or test that covers it. S1 to S4 are
the faults found in the plan of the 711.1 ps speed grade (release 1.4), D1 to
D5 those in the plan of the four-lane derivative (release 1.5), A1 to A4
those in the plan of the area recovery (release 1.6) and W1 to W4 those in
the plan of the wide-bank derivative (release 1.7). Run records are kept in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 29 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Market-data valid flops gated by their own valid. After one beat and
       then idle, stage 1 keeps its 1 and ``md_out_valid`` sticks high. In
       reset with the bus idle the valid flops see no edge.
     - high
     - Both valid flops on the free clock with a reset. Only the 512 data
       bits of a stage are gated, by the valid that feeds the stage.
     - Run mdbus (single beats, bursts, gaps, exactly two cycles). Four-state
       simulation after reset (``make sim-xcheck``).
   * - R2
     - Synchronous reset blocked by a closed clock gate. Without traffic the
       class-table defaults are never loaded, and a level of an unwritten
       class can run with quantum 0 and never end.
     - high
     - The enable of every gate includes its local reset. Valid and state
       flops stay on the free clock.
     - Four-state simulation after reset (``make sim-xcheck``: table
       defaults, control outputs). Run directed (a level of an unwritten
       class right after reset).
   * - R3
     - Unbounded leftover passes. Minimum lot 65535, quantum 1, 256 orders of
       65535 and A = T - 1 need 65,535 single passes, about 2.6 million
       cycles with ``in_ready`` low. A one-order level is as bad.
     - medium
     - Multi-round passes, which give the fills of m single passes. At most
       2N + 1 leftover passes, and the longest level in cycles is stated.
     - Run passes (both cases, against the model and the cycle bound).
       ``tests/test_model.py``.
   * - R4
     - One-sided, narrow quotient correction. For A' = 7, T' = 8, q = 3 the
       estimate can be 3 against an exact 2.625, the remainder -3 reads as
       unsigned and the lane fills 5. Without guard columns the error
       reaches -3 to +4.
     - high
     - Three or more guard columns, a signed 27-bit remainder, -1 on a
       negative remainder and +1 on one of T' or more. The bound is derived
       both ways in arithmetic.rst.
     - ``model/lane_arith.py`` (exhaustive at reduced widths). Runs cases and
       random.
   * - R5
     - Reset cannot reach the south and east ports in its first cycle
       (about 93 ps to ``out_valid``, 53 ps to ``md_out_valid``), so they
       stay high for D cycles and market-data beats after the release are
       dropped.
     - medium
     - The reset window of a port is its pin edge plus D = 3. Beats inside it
       are dropped, and outside it the bus is exactly two cycles.
     - Run reset (each reset alone in mid-traffic, an access on every port
       in the first cycle after the window).
   * - R6
     - Centre column taller than the core. AB pair (84 um) over FB pair
       (46.8 um) under the 42 um LB band is 172.8 um against 141 um, and
       egress is walled in.
     - high
     - FBs on the south edge beside the column, facing the egress logic. The
       minimum core height (125 um) is derived and checked against the
       trial synthesis.
     - Floorplan at the first synthesis (126.6 um of column in a 135.5 um
       core), ``runs/02_placement.rst``, layout picture, ``make check`` in
       CI.
   * - R7
     - AB pins facing away from half of the lanes. 320 to 450 nets cross the
       pair on M6 beside the 513-bit bus, 65 to 73% of the tracks.
     - medium
     - AB0 and AB1 face one shared channel with the residue unit and fill
       update. The bus gets an M6 band over the LB rows.
     - Global route of the routed runs (``runs/03_routing.rst``). Overflow
       of about 8% remained next to the AB column after repair and was
       closed by detailed routing. Routed usage over the AB pair and the
       band (``make route-usage``, ``runs/07_clock_tree.rst``): M6 at 43.8%
       over the pair and 53.6% in the band, 80% of the bus's horizontal wire
       inside the band. A rule holding the bus to M6 alone overfilled M6
       and was dropped. The banks' M1 to M4 blockage keeps the bus on M6
       over them.
   * - R8
     - Cell ceiling of 164,000 above the about 110,000 synthesized cells that
       sign-off fits in one level.
     - medium
     - Above about 110,000 cells ``LANES`` goes down and the goal is
       restated. The ceiling stays, since it bounds a synthesis blow-up.
     - First synthesis, cell count and ``LANES`` decision in its run record.
   * - R9
     - Grid too loose for 3%. About 2 W/mm2 with point-fed bumps at 50 um
       scales to 3.2 to 3.9%, and single-cut stacks under M9 add about 1%.
     - medium
     - Pad-sized source patches at a bump pitch of 50 um or less, M9 pitch
       of 25 um or less, multi-cut via arrays, wide-pitch M5 straps.
     - Sign-off ir on the routed layout, 1.80% after a denser mesh
       (``runs/05_ir_drop.rst``). No estimate was run at the trial
       placement.
   * - R10
     - SRAM hold understated. 50 ps becomes 55 ps with the derate and 63 ps
       with uncertainty, about 35 ps short on each of 1,140 inputs at FF,
       4,000 to 6,000 hold cells.
     - medium
     - Hold budget of 63 ps plus clock OCV, taken by an early SRAM clock tap
       and hold cells, counted in the cell budget, channels sized for them.
     - Hold at FF and SS after the clock tree and on the routed layout,
       with the hold cells counted by the load they serve
       (``runs/07_clock_tree.rst``). The early SRAM clock tap (32 to 62 ps
       at FF) leaves 31 hold cells at the SRAM inputs. Of the 2,686 hold
       cells in all, 648 serve the scan chains and 1,766 the inputs at 0 ps
       minimum delay. ``make sram-timing`` times the SRAM checks at 55 ps in
       both modes, and the release 1.7 layouts keep at least 17.4 ps of
       hold at FF there (``runs/26_sram_checks.rst``).
   * - R11
     - Leftover passes cannot run back to back on a single-port AB, so a
       pass costs about 40 cycles and not 32.
     - medium
     - No design change. The port, which serves ingress in the drains, still
       sets 96 cycles a level up to two leftover passes.
     - Run workload (``FIGURE level_cycles``). Run passes (two and three
       leftover passes against the stated counts).
   * - R12
     - A reset in mid-packet leaves both streams misframed, because record
       beats carry no kind field.
     - high
     - ``rst_n`` restarts framing on both neighbours. The sender starts
       again with a header, and the receiver drops its partial packet.
     - Run reset (a reset pulse at every beat position of a 256-order
       level).
   * - R13
     - At ``LANES`` below 8 the memory map and data path lose records 4 to 7
       of each beat.
     - medium
     - Eight level banks and eight-record rows at every ``LANES`` value, the
       lanes serving a row over ceil(8 / LANES) cycles. Not built yet.
     - None, since the RTL is built at ``LANES`` = 8 only.
   * - R14
     - Release 1.1 (ECO 1). Four 8-order levels with ``out_ready`` held low:
       level 2 writes R = 3 into the result entry of parity 0 while level 0's
       header, with R = 4, has left no beat at the port. The plan's comment
       said level n+2 starts only after level n is sent.
     - low
     - No design change. The entry is safe because level n+2 starts only
       after egress has read level n's last fill row, which follows its
       header into the egress queue. The comment and the plan say so, and
       the ordering table of ``interface.rst`` has the row.
     - Run residue (level n's header held back while level n+1 runs its
       passes, in both parities).
   * - R15
     - Release 1.1 (ECO 1). Two make runs apply the patch to the same copy
       at once. The second finds it applied, leaves rejects beside every
       patched file and still marks the copy as applied.
     - low
     - The copy is built in a folder of its own, which replaces the old one
       only once the patch applied with no rejects.
     - ``make eco-source`` with a damaged patch stops with rejects, and the
       old copy is not used.
   * - R16
     - Release 1.2. A reset in mid-traffic with ``out_valid`` low: in the
       cycles of the reset window ``out_data`` changes every cycle (17
       changes in one window of a random run), while the interface said that
       it holds its last beat while ``out_valid`` is low.
     - low
     - No design change. Every clock gate is open in reset, so the output
       register loads in the window, as in release 1.1. interface.rst now
       says that ``out_data`` holds outside the reset window only.
     - ``make compare-release11``: release 1.1 against release 1.2 at every
       port on the same random streams, with resets every 97 to 2,000 cycles.
       They agree in every cycle but for ``out_data`` in the reset window and
       while ``out_valid`` is low, where release 1.1 reloads it from the
       queue and release 1.2 holds it. The strict run, which compares idle
       ``out_data`` too, differs there and is listed
       (``compare-release11-strict`` in ``signoff/pending``). The earlier
       record of an agreement cycle for cycle (``runs/13_release12.rst``)
       rested on a bench outside the repository that compared ``out_data``
       only while ``out_valid`` was high.
   * - R17
     - Release 1.2. ``launch_source_hold`` fails from random two-state starts
       (seeds 2, 17 and 26 of 1 to 30). The sequencer's local reset copy
       takes random values before the pin's low reaches it, and the check,
       whose disable reads current values, samples a reset of 1 and a busy
       launch slot in the cycle before.
     - low
     - No design change. From release 1.3 (in ECO 2's patch) the check also
       requires the local reset high in the cycle it samples, as the
       module's other checks do. Release 1.2 keeps the listed miss.
     - ``make eco-xcheck``: the reset check from 30 random starts, seeds 1 to
       30, at the minimum reset length, on the patched RTL. A planted change
       of ``desc_slot`` while the slot is full still fires the check.
   * - R18
     - Release 1.3 (ECO 2). The first spare choice put two tie nets on
       neighbouring pins of one spare (``spare_21_AOI22xp5_0``, one pin
       moved to the low tie, one left on the high tie). The router left three
       end-of-line markers between them on M2, and two more detailed routing
       rounds did not clear them.
     - low
     - The spare choice keeps every tied pin of a spare on one tie net.
     - ``make eco-gds``: the changed nets route with no marker
       (``reports/eco_route_drc.rpt``).
   * - S1
     - Market-data inputs short at 358 ps. The plan took them as the +16.1 ps
       path at 775.8 ps and expected about -16.6 ps at 711.1 ps, because the
       FF hold padding does not shrink with the period.
     - high
     - The window is derived at 711.1 ps (``doc/plan.rst``, Release 1.4). In
       release 1.3 the +16.1 ps path is a lane multiplier; the inputs keep
       +59.8 ps at 775.8 ps and +27.1 ps at 711.1 ps. The first layout at
       711.1 ps left them at -0.7 ps. Hold repair now uses SLVT delay cells
       alone, which cost 1.7 ps at SS for each ps at FF against about 2 for
       RVT.
     - Baseline and run 17c (``runs/17_speed_grade.rst``): setup at SS
       +75.7 ps (711.1 ps) and +108.4 ps (775.8 ps), hold at FF +18.1 ps, by
       the sign-off under both configurations.
   * - S2
     - Stage-1 gate enable from ``md_in_valid`` fails (-2.7 ps expected) and
       competes with S1 for the clock. The first ingress FIFO gate falls near
       zero too.
     - high
     - Measured -2.3 ps and +3.0 ps on release 1.3. The gates keep their
       place in the tree, the stage-1 clones one level early, and every gate
       is taken in SLVT, which needs 25 to 30 ps less enable setup. No flop
       left its gate.
     - ``make gate-timing`` at both periods on run 17c: worst +34.3 ps at
       711.1 ps (egress output gate), stage 1 +44.3 ps; sign-off +27.5 and
       +39.7 ps. Power of the gates 0.46 mW against 0.36 mW.
   * - S3
     - Logic-power bound stated wrongly. 31.07 mW is release 1.2's goal
       scaled, and never binds, since the 28.477 mW goal at 775.8 ps on the
       same layout implies it.
     - medium
     - Both goals stand, each in its configuration. The 1.78 mW of headroom
       at 775.8 ps is budgeted over hold cells, gates, clock buffers and
       sizing (``doc/plan.rst``).
     - Run 17c: 27.92 mW at 775.8 ps and 30.42 mW at 711.1 ps, by the
       sign-off's power of each configuration, with the split against
       release 1.3's.
   * - S4
     - SRAM input setup under the early tap, expected -21.7 to +17.9 ps at
       711.1 ps from runs 07 and 08.
     - medium
     - The window is restated (711.1 - 23 - 55 ps less the tap). Release 1.3
       keeps +72.1 ps at 711.1 ps, so the tap stays.
     - Baseline and run 17c, setup at SS and hold at FF of each bank's
       inputs: +91.2 to +123.9 ps and +26.1 to +34.3 ps in run 17c.
   * - D1
     - Four-lane derivative. The throughput goal first drafted (123 cycles)
       cannot be met. Stepped from a level's capture, the sequencer as built
       takes 95 cycles at 8 lanes, not the 82 of the schedule, which the
       level-bank port's 96 hide, and 127 to 128 at 4 lanes.
     - high
     - The schedule counts the engine from the sequencer as built
       (``doc/plan.rst``, Level schedule and Four-lane derivative), and the
       locked goal at 4 lanes is at most 136, the same 8 cycles of margin.
     - ``make level-steps``: one level steps 95 cycles at 8 lanes and 127
       at 4. Workload run of the testbench at 4 lanes:
       ``bench_level_cycles`` 127.
   * - D2
     - Four-lane derivative. With no outline goal, the block could keep
       release 1.4's 30,816 um2 die at 53.9% and pass every locked limit.
     - medium
     - The lock holds the die to at most 28,000 um2 as a backstop. The
       outline derived from the first synthesis at 62% and 1.6:1 is a goal
       in ``signoff/batfish_pra_l4.toml``, and the floorplan check holds the
       utilization and the aspect ratio.
     - Floorplan of run 19: 6,900.9 um2 of cells and 8,730.1 um2 of macros
       give a 206.496 x 129.060 um die (26,650.4 um2, 62.0%, 1.6000:1).
       Sign-off goal on the die area.
   * - D3
     - Four-lane derivative. The centre column as the floorplan script
       stacks it needs 128.5 um on a 125.3 um core, because the gap between
       the inner level-bank pairs narrows to about 61.5 um.
     - medium
     - The inner pairs move outward to a 76 um ingress gap, set in the
       derivative's own settings. The script checks the column height with
       its formula against the synthesized area before placement.
     - Floorplan of run 19: the column needs 121.8 um of the 124.74 um core.
       ``make column-check-bad`` fails on a core lowered below the need.
   * - D4
     - Four-lane derivative. The byte-for-byte rule guarded only the netlist.
       A shared floorplan step changed for the derivative (the AB pair moved
       down, the pairs repacked) would move release 1.4's macros with the
       same netlist, and the script read release 1.4's die size and pin
       table, which the derivative must not use.
     - medium
     - The eight-lane paths of the RTL and the flow stay as they were. The
       derivative's logic sits in generate branches that do not elaborate at
       8 lanes, and its floorplan choices in ``flow/batfish_pra_l4.tcl``.
       Release 1.4's die size and pin table sit in ``flow/batfish_pra.tcl``.
     - In release 1.5, CI rebuilt release 1.4 and compared its DEF's MD5
       (e4f0377f9e44750f36a03fad341e0b40), and the release run the
       synthesized netlist too. Release 1.6 changes both blocks and retires
       the check. Releases 1.4 and 1.5 build at their own commits.
   * - D5
     - Four-lane derivative. The specification had lane j take record
       j + LANES x c, so lane 0 would read LB0 and LB4 from opposite halves
       of the die, and one lane under each bank pair would not hold.
     - low
     - Lane j takes record 2j + c in cycle c, the banks of pair j. The
       specification is changed to match.
     - Unit bench ``pra_lane_pair_tb`` against eight reference lanes.
       ``make compare-l4`` against release 1.4 with its planted faults.
   * - A1
     - Area recovery. A die goal of 28,800 um2, set from a target of
       8,200 um2 of standard cells, is tighter than that target. 8,200 um2
       needs a core of 27,306.6 um2, and the nearest row count, 481, gives a
       die of 214.704 x 134.190 um (28,811 um2), so the floorplan check fails
       for any area from about 8,175 to 8,200 um2.
     - medium
     - The goal is the die itself, at most 29,000 um2, which the rule meets
       at 482 rows or fewer (up to 8,315 um2 of standard cells). One row
       moves the die by about 116 um2. ``doc/plan.rst`` tabulates area, rows
       and die.
     - Floorplan check (``make check``) at each synthesis, and the sign-off
       goal ``die_area_um2`` in ``signoff/batfish_pra.toml`` and
       ``signoff/batfish_pra_1406.toml``. Run 21: 8,188.3 um2, 481 rows,
       28,811.1 um2, and the goal passes in the sign-off of both grades.
   * - A2
     - Area recovery. The egress queue and the ingress beat FIFO, named as
       candidates, are at their minimum depth. At depth 2 the egress queue
       sends a beat every second cycle, because the read credit counts a
       beat for three cycles, and the locked residue test's second header
       misses its deadline (64 cycles against 54). At depth 2 the beat FIFO
       takes two beats in three cycles, about 110 cycles a level against the
       locked 104. The lanes' operand copies launch the worst paths at
       711.1 ps (+13.9 to +15.2 ps).
     - high
     - The queues and the operand copies are not candidates. The packet
       ring, the lane's carried product and quantity, and combinational
       area are, and the target was set from them.
     - Locked testbench on both blocks (``make function``,
       ``make l4-function``): residue and workload tests pass, 98 and 127
       cycles a level.
   * - A3
     - Area recovery. The comparison benches cannot see a depth change.
       Stream mode compares neither ``in_ready`` nor ``out_valid``, so a
       ring of 8 entries, which takes 8 packets while egress is stalled and
       not 16, passes the comparison and every locked test, and so does a
       ring one entry short.
     - medium
     - ``doc/interface.rst`` states the packets accepted while egress is
       stalled and the egress beat rate of both blocks. A port-level test
       checks both on each block, and the comparison bench reports its count
       of differing ``in_ready`` cycles against a bound.
     - ``make port-check``: 17 configuration packets and 8 levels accepted
       while egress is stalled (25 and 8 before), 35 cycles for a 33-beat
       fill packet, on both blocks. ``make port-check-bad``: a ring and an
       egress queue one entry short each fail it. ``make compare``: the
       ``in_ready`` rule and bound, with a ring one entry short caught.
   * - A4
     - Area recovery. Unit areas cannot be read from the flat synthesis.
       42,101 of its 59,860 instances carry no unit name, so a table from it
       shows registers only, and the floorplan script's ingress figure
       (1,392 um2) counts only named cells.
     - low
     - The unit table comes from a synthesis that keeps the units apart,
       reconciled to the flat total. The column check says that it counts
       named cells only.
     - ``make unit-area`` on both blocks: the units sum to 8,964.5 um2
       against 8,865.5 um2 flat at eight lanes and 7,011.0 against
       6,900.9 um2 at four, for release 1.5 (``runs/21_area``).
   * - W1
     - Wide-bank derivative. The sign-off charges every SRAM view 1.345 pJ a
       clock edge and 0.129 mW of leakage whatever its size, 3.60 mW an
       instance at 775.8 ps, on top of the locked ``power.macro_mw``. In
       release 1.6's four-lane block 68.3 mW of the 89.70 mW total is SRAM
       power (12 x 3.60 + 24.6 + 0.5 mW). Four views fewer lower the
       derivative's total by about 16.1 mW, of which only 1.73 mW is the
       estimated saving, so the total and the IR drop would overstate it.
     - high
     - The SRAM saving is stated on ``power.macro_mw`` alone, 9.6 to
       7.87 mW for the level store (an estimate). The total power and the IR
       drop are reported with the views' share beside them.
     - Power breakdown of the derivative against release 1.6's four-lane
       block, with the views' share and the locked estimates in separate
       rows (``make power-compare``, ``runs/24_wide.rst``).
   * - W2
     - Wide-bank derivative. Wrapping the 256x32 bank loop in a new named
       or unnamed generate block renames
       ``g_level_bank[k].u_level_bank.u_macro`` and its nets, so the netlist
       and DEFs of runs 21g and 21f no longer rebuild to their MD5s.
     - medium
     - The loop keeps its label and its place in the hierarchy, with its
       bound set to zero at 64 bits. The wide banks sit in a labelled block
       of their own, ``g_level_wide``.
     - ``make release-check`` in CI and in the release run: the netlists
       and routed DEFs of both release 1.6 blocks against
       ``tests/release16/release16.md5``, and the wide-bank block's against
       ``tests/release17/release17.md5``. ``make release-check-bad``: a
       netlist with one line added fails it.
   * - W3
     - Wide-bank derivative. The comparison as planned passed one define
       list to both sides, and its old side was the current four-lane RTL, so
       with the wide defines both sides would elaborate the wide banks. The
       planted faults go into the new side only and would still fail, so the
       fault check would pass while the comparison proved nothing.
     - medium
     - The old side is built from release 1.6's commit with the files and
       defines of its own design file, as release 1.5's side is. The bench
       stops before its first cycle unless the old side has eight 256x32
       level banks and the new side four 256x64.
     - ``make compare-wide-bad-banks``: a run with both sides wide and a
       run with the new side narrow each stop on the bank count.
       ``make compare-wide`` in strict mode, and ``make compare-wide-bad``
       with two faults planted in the wide banks, each caught.
   * - W4
     - Wide-bank derivative. The kit's model of the 256x64 macro ORs each
       write into the old word (``mem <= wd_in | mem``). A slot written with
       0x0005 and reused eight levels later with 0x000A reads 0x000F, and in
       four-state simulation every 0 bit of the first write reads X.
     - low
     - The project's own model, ``macros/fakeram_256x64.sv``, replaces the
       word on a write, as the models of the other three macros do, and
       ``signoff/batfish_pra_l4_wide.toml`` names it.
     - The locked testbench on the derivative, whose runs reuse every level
       slot: 15 of 15 bench items passed in the sign-off. The four-state
       reset check (``make wide-sim-xcheck``) and the same check from 30
       random starts (``make wide-xcheck-starts``).

Worked cases found the rest of the wide-bank plan sound: the word layout
against the lane pair's record order, the equal Liberty timing of the two
macros, the channel widths (5.51 um for a bank alone and 8.80 um for two
banks on one channel, against 5.72 um), the north band (84.5 to 88.9 um
against 89.8 um), the column check (117.0 um of core height needed), the
macro area, the SRAM inputs (1,100 against 1,140), the 256x64 power
estimate, the logic-power goal (21.87 mW) and the die backstop.
