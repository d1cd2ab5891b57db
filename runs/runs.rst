Runs
====

One row a run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, from the flow's own reports unless the
run is a sign-off run. Area is standard cells and macros.

Overflow is the flow's global-route overflow after its last repair, from the
global-route log (the overflow it gives after its last repair, or the
Total row of the final congestion report where it gives none): gcell edges whose demand exceeds the capacity that the
router's layer adjustments leave, counted in tracks. It is read before
detailed routing. Every such edge still had free physical tracks, and DRC is
the detailed router's count of violations at its end, 0 in every run from
r04 on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis
     - 3cd6027
     - synthesis
     - -61 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,071
   * - r02 bank pitch 84.024 um
     - before 90da9f0
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - 23
     - not kept
   * - r03 group fences
     - before 90da9f0
     - clock tree
     - -373
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
   * - r04 first layout
     - 1ff7180
     - GDS
     - +8.5
     - 0
     - +10.1
     - 1 track
     - 0
     - 34,791
   * - r05 first sign-off
     - f3357bb
     - sign-off, SIGNOFF FAIL on record only
     - +14.6
     - 0
     - +9.9
     - 1 track
     - 0
     - 34,558
   * - r06 sign-off with record
     - 3a3073b
     - SIGNOFF PASS, own checks pass
     - +14.6
     - 0
     - +9.9
     - 1 track
     - 0
     - 34,558
   * - r07 chains by clock branch
     - f137a26 without the margin
     - GDS, sign-off timing only
     - +1.2 (sign-off), -2.6 (flow)
     - -2.6 (flow)
     - +10.5
     - 0
     - 0
     - 34,647
   * - r08 repair margin 20 ps
     - f137a26
     - GDS, sign-off timing only
     - +34.0 (sign-off), +26.4 (flow)
     - 0
     - +10.4
     - 1 track
     - 0
     - 34,675
   * - r09 sign-off with record
     - f137a26
     - SIGNOFF PASS, own checks pass
     - +34.0
     - 0
     - +10.4
     - 1 track
     - 0
     - 34,442
   * - r10 DRC, two more draws
     - f137a26
     - DRC of the r09 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 34,442
   * - r11 clock-tree transition limit
     - 057d9ce
     - SIGNOFF PASS with record, own checks pass
     - +39.2
     - 0
     - +9.8
     - 1 track
     - 0
     - 34,397
   * - r12 clock-gate enable checks
     - f9f3882
     - RTL: sign-off bench, coverage and mutants; own enable checks and proof pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r13 release 1.0
     - e067964
     - SIGNOFF PASS with the release bars from a clean clone, own checks, hand-off checks and bad cases pass
     - +39.2
     - 0
     - +9.8
     - 1 track
     - 0
     - 34,397
   * - r14 DRC, three more draws
     - e067964
     - DRC of the release layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 34,397
   * - r15 ECO stage for STATUS.STOPPED
     - 738befc
     - ECO on the 1.0 database: sign-off frozen, equivalence, structure and timing
     - +38.7
     - 0
     - +9.8
     - n/a (incremental route of 171 nets)
     - 0
     - 34,404
   * - r16 release 1.1
     - 7051868
     - SIGNOFF PASS with the release bars from a clean clone, frozen check and faults judged, own checks pass
     - +35.2
     - 0
     - +9.8
     - n/a (incremental route of 171 nets)
     - 0
     - 34,404
   * - r17 release 1.1 rebuilt from its commit
     - 96908c1 (from 79ea628)
     - its own sign-off: SIGNOFF PASS, lock not applicable in the work tree; final DEF equal to r16's
     - +35.2
     - 0
     - +9.8
     - n/a (release 1.1's layout)
     - 0
     - 34,404
   * - r18 power, leakage and hold-fix levers for release 1.2
     - d828b34 to b591026
     - layouts to GDS with own power readings; one sign-off (c1): power 40.97 mW, setup +28.3 ps
     - +28.3 (c1)
     - 0
     - +10.2 (c1)
     - 8 (c10)
     - 0
     - 34,271 (c1)
   * - r19 release 1.2 sign-off with --record
     - b591026 (record 9e8ed3f)
     - SIGNOFF PASS, 30 passed, frozen and goals judged
     - +32.8
     - 0
     - +10.1
     - 8
     - 0
     - 34,249
   * - r20 release 1.2
     - 9e8ed3f (hand-off a80faa8)
     - SIGNOFF PASS with the release bars from a clean clone, 31 passed; own checks pass but two open targets; hand-off checks pass; nine passing DRC draws
     - +32.8
     - 0
     - +10.1
     - 8
     - 0
     - 34,249
   * - r21 release 1.3 ECO stage on release 1.2's spare cells, and release 1.0 rebuilt
     - 61fca2b to af47309 (1.0: e067964)
     - ECO stage to GDS, sign-off timing and frozen checks of each try; release 1.0's layout rebuilt, DEF equal to r13's
     - +31.1 (try 3)
     - 0
     - +10.1 (try 3)
     - n/a (34 nets routed on the 1.2 database)
     - 0
     - 34,249
   * - r22 release 1.3 sign-off with --record
     - af47309 (record 587f158)
     - SIGNOFF PASS, 30 passed, frozen, goals and faults judged
     - +31.1
     - 0
     - +10.1
     - n/a (34 nets routed on the 1.2 database)
     - 0
     - 34,249
   * - r23 release 1.3
     - a5722c7
     - SIGNOFF PASS with the release bars from a clean clone, 31 passed; base DEF equal to r20's; own checks pass but three open targets; hand-off checks pass; change windows held by three passing DRC draws
     - +31.1
     - 0
     - +10.1
     - n/a (34 nets routed on the 1.2 database)
     - 0
     - 34,249
   * - r24 release 1.3's flow at 800 ps, placed timing by class
     - d4521fc
     - GDS; placed timing read at SS and FF
     - -15.7 (placed, ideal clocks: -50.4)
     - -613 (placed)
     - not read
     - 2
     - 0
     - 34,667
   * - r25 LVT tree, port registers at the mean, flow margin on the register port
     - before a73f4e4
     - GDS
     - -41.1
     - not read
     - not read
     - 2
     - 0
     - 34,662
   * - r26 the r25 changes one at a time (x1, x2) and faster registers
     - before a73f4e4
     - GDS; x1 sign-off slack: setup -5.2 ps
     - +0.5 (x1), -36.9 (x2), -5.2
     - -42 (x1, sign-off)
     - not read
     - 1 (x1), 4 (x2)
     - 0
     - 34,646 (x1)
   * - r27 register port without clock gates
     - 4424d1d
     - GDS; sign-off slack, clocks, electrical pass; hold +3.95 ps under the goal
     - +4.7 (sign-off)
     - 0
     - +3.95 (sign-off)
     - 40
     - 0
     - 34,650
   * - r28 hold ECO, sign-off with --record
     - 98df93d (record 85d19c0)
     - SIGNOFF PASS, 30 passed; own checks: register port +5.1 / +9.8 ps; hand-off constraint check failed at -13.2 ps on ``reg_rdata[5]``
     - +2.4
     - 0
     - +11.6
     - 40
     - 0
     - 34,658
   * - r29 recovery with a floor for each port group, hold ECO priced at SS, sign-off with --record
     - 2b678d5 (record 96db2d1)
     - SIGNOFF PASS, 30 passed; own checks pass but two open targets; hand-off checks pass, delivered constraints at +4.5 ps worst
     - +12.0
     - 0
     - +8.8
     - 40
     - 0
     - 34,659
   * - r30 release 1.4
     - 270fbf5
     - make signoff from a clean clone: layout DEF equal to r29's, release 1.3 rebuilt and equal to r23's, SIGNOFF PASS with the release bars (31 passed, record compared); own checks pass but two open targets; hand-off and its bad cases pass
     - +12.0
     - 0
     - +8.8
     - 40
     - 0
     - 34,659
   * - r31 square, first placements by class and five floorplan trials
     - 24c747f and scratch settings
     - detailed placement
     - -99.8 (placed, ideal clocks; -34.0 to -125.3 in the trials)
     - not read
     - -7.4 (placed, FF)
     - not read
     - n/a
     - 34,191 (first placement)
   * - r32 square routed: register port region, own leaf buffer, recovery that keeps the port's paths (trials N to T)
     - before 3096f26
     - GDS; sign-off slack of N and O
     - -1.0 (N), +9.3 (O), +5.0 (T, flow)
     - not read
     - +12.1 (N), +6.3 (O), +8.3 (T, flow)
     - not read
     - 0
     - not kept
   * - r33 square layout and sign-off
     - 3096f26 (layout), 90b54c2 (record)
     - sign-off, all checks passed but the record, then recorded; own checks, hand-off, DRC draws
     - +6.7
     - 0
     - +13.0
     - 21
     - 0
     - 34,677
   * - r34 release 1.5
     - 66f3430
     - make signoff from a clean clone: 1.5:1 DEF equal to r29's, release 1.3 rebuilt and equal to r23's, SIGNOFF PASS with the release bars on both configurations (31 passed each, record compared), square DEF equal to r33's; own checks pass but the open items of each layout; 1.5:1 hand-off passes, the square's fails on its delivered read data constraints
     - +12.0 (1.5:1), +6.7 (square)
     - 0
     - +8.8 (1.5:1), +13.0 (square)
     - 40, 21
     - 0
     - 34,659 (1.5:1), 34,677 (square)
   * - r35 square with lockup latches under 8 ps
     - 0db061f (layout), 0714212 (record)
     - seven trial layouts (delivered budgets in the flow, lockup targets of 5, 8 and 10 ps, delivered output mending, repairs without SLVT); the square rebuilt with 8 ps, sign-off with --record (SIGNOFF PASS, 30 passed), own checks, hand-off, DRC draws
     - +6.2
     - 0
     - +12.5
     - 22
     - 0
     - 34,680
   * - r36 release 1.5
     - 0714212
     - make signoff from a clean clone: 1.5:1 DEF equal to r29's, release 1.3 rebuilt and equal to r23's, SIGNOFF PASS with the release bars on both configurations (31 passed each, record compared), square DEF equal to r35's; own checks pass but the open items of each layout; make handoff and handoff-bad-case exit 0 on both layouts, the square's one delivered miss reported open
     - +12.0 (1.5:1), +6.2 (square)
     - 0
     - +8.8 (1.5:1), +12.5 (square)
     - 40, 22
     - 0
     - 34,659 (1.5:1), 34,680 (square)
   * - r37 square with the recovery's names corrected
     - 107a768 (layout), 4f96cf7 (record)
     - the recovery's rounds found taken back whole (registers matched by the wrong name); the square rebuilt with exact names, side-input and clock-neighbour reverts and 40 ps on the other ports, sign-off with --record (SIGNOFF PASS, 30 passed), own checks, hand-off, DRC draws; leakage 0.961 to 0.585 mW
     - +3.5
     - 0
     - +12.5
     - 22
     - 0
     - 34,680
   * - r38 release 1.5
     - d923505
     - make signoff from a clean clone: 1.5:1 DEF equal to r29's, release 1.3 rebuilt and equal to r23's, SIGNOFF PASS with the release bars on both configurations (31 passed each, record compared), square DEF equal to r37's; own checks pass but the open items of each layout (leakage now passes on the square); make handoff and handoff-bad-case exit 0 on both layouts, the square's 18 delivered misses reported open
     - +12.0 (1.5:1), +3.5 (square)
     - 0
     - +8.8 (1.5:1), +12.5 (square)
     - 40, 22
     - 0
     - 34,659 (1.5:1), 34,680 (square)
   * - r39 releases 1.4 and 1.5 rebuilt
     - 1f3ea0a
     - make release-layout RELEASE=1.4 and 1.5: final DEFs equal to r29's and r37's, the frozen starts of release 1.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r40 release 1.6, first layouts
     - 6a8eab4 to 55a582f (uncommitted flow)
     - both layouts to GDS with the staged write, the first port branch and the recovery in the delivered view; sign-off timing only: register port 1.5:1 +12.9 / +34.2 ps, square +23.2 / +40.8 ps (inputs / read data)
     - -3.1 (1.5:1), +4.8 (square)
     - n/a
     - +13.1 (1.5:1), -5.9 (square)
     - not read
     - 0
     - not read
   * - r41 port branch by corner
     - before 55a582f
     - branch sized by its real offset at each corner, RVT buffers; sign-off timing only: register port 1.5:1 +28.8 / +43.8 ps, square +16.7 / +47.4 ps; port skew 50.0 ps on the 1.5:1 layout
     - +8.3 (1.5:1), -2.2 (square)
     - n/a
     - +13.3 (1.5:1), +6.2 (square)
     - not read
     - 0
     - not read
   * - r42 hold ECO on the port
     - before 55a582f
     - the ECO keeps the port's 38 ps, then removes the repair's hold cells on port paths and pads short branches; sign-off timing only: inputs 1.5:1 +27.8 ps, square +19.2 ps
     - +8.3 (1.5:1), -2.2 (square)
     - n/a
     - +12.2 (1.5:1), +2.3 (square)
     - not read
     - 0
     - not read
   * - r43 recovery cushion, clock leaves
     - 55a582f
     - recovery keeps port paths up to 25 ps over target, gates drive subtrees of up to 12 registers; sign-off timing only: square +37.0 / +47.3 ps (met), 1.5:1 +27.5 / +50.6 ps; square port skew 43.1 ps and TT clock pin slew 73.6 ps failed
     - +4.5 (1.5:1), +6.1 (square)
     - n/a
     - +12.8 (1.5:1), +6.6 (square)
     - not read
     - 0
     - not read
   * - r44 aims by layout, port hold target
     - 55a582f and uncommitted aims
     - 1.5:1 aim -4 ps, subtrees over 210 um kept, SLVT hold cell at 15 ps, port inputs' hold target 10 ps; sign-off timing only: inputs 1.5:1 +28.9 ps, square +17.9 ps, both into stopped
     - +2.4 (1.5:1), +1.2 (square)
     - n/a
     - +10.1 (1.5:1), +5.3 (square)
     - not read
     - 0
     - not read
   * - r45 command decode joined last, branch taps
     - 9899e98, dfcd88d, be72988
     - status terms of the command decode take the stop bit's data bit; the branch taps up to five levels up and prefers options early at both corners; the 1.5:1 layout collapses clock subtrees within 130 um; register port at SS 1.5:1 +35.6 / +37.6 ps, square +40.9 / +39.4 ps; sign-off timing (1.5:1) and a full sign-off (square)
     - +5.9 (1.5:1), +6.6 (square)
     - 0
     - +7.6 (1.5:1), +6.6 (square)
     - not read
     - 0
     - not read
   * - r46a command decode repair, first build
     - 82d4fa7, 2bcb6c7, 4be0daf
     - STOP at the edge after its acknowledge, a run beginning at a write's edge refuses its commands, shift constraints without case analysis; 1.5:1 full sign-off (crossings in shift, hold +7.996 ps, three fault patches, record), clock-tree transition 104.3 ps on the branch's tap net; square stopped at the port buffer of feat_valid
     - +6.1 (1.5:1)
     - 0
     - +8.0 (1.5:1)
     - not read
     - 0
     - 9,068.8 cells (1.5:1)
   * - r46b tap driver and port buffers
     - b0d1a0f
     - the tap's driver sized to hold the tap net to 72 ps, a buffer again on a port that the repair leaves meeting logic; full sign-off of both with --record, own checks and hand-off; register port inputs +32.1 (1.5:1) and +22.5 ps (square)
     - +5.4 (1.5:1), +7.5 (square)
     - 0
     - +3.4 (1.5:1), +11.0 (square)
     - not read
     - 0
     - 9,093.2 (1.5:1), 9,065.2 (square) cells
   * - r46c square with the release bars
     - 6413078
     - r46b's square judged by signoff run --release: SIGNOFF PASS, 31 passed, frozen, goals, 15 faults and the record judged; own checks hold the register port's inputs open, and the hand-off check its 2.0 ps input hold gain at SS
     - +7.5 (square)
     - 0
     - +11.0 (square)
     - not read
     - 0
     - 9,065.2 (square) cells
   * - r47a hold ECO from the mean arrival, every port delay longer in the post-CTS repair
     - uncommitted, on d71a253
     - GDS, both layouts; register port inputs +35.7 (1.5:1) and +26.9 ps (square, cfg_error) by the flow's extraction
     - +4.8 (flow, both)
     - 0
     - +6.8 (1.5:1), +8.3 (square), flow
     - not read
     - 0
     - not read
   * - r47b only the inputs' delays longer in the repair
     - uncommitted, on d71a253
     - GDS, both layouts; the square's read_select decode rebuilt and slower, inputs +16.3 ps, hold +1.3 ps by the flow's extraction
     - +4.7 (flow, both)
     - 0
     - +7.0 (1.5:1), +1.5 (square), flow
     - not read
     - 0
     - not read
   * - r47c no repair change, sizing in the ECO
     - uncommitted, on d71a253
     - GDS, both layouts; inputs +27.5 (1.5:1, stopped) and +26.7 ps (square, cfg_error) by the flow's extraction
     - +4.7 (flow, both)
     - 0
     - +10.1 (1.5:1), +6.4 (square), flow
     - not read
     - 0
     - not read
   * - r47d command decode's setup uncertainty, inputs repaired on extracted wires
     - 7cff767
     - full sign-off of both with --record and own checks; SIGNOFF PASS on the square, the 1.5:1 layout failed only on its stale hold row; own checks pass but the 1.5:1 read data (+30.5 ps, u_rst_sync.q to reg_ack)
     - +4.0 (1.5:1), +6.1 (square)
     - 0
     - +9.6 (1.5:1), +8.3 (square)
     - 2 (1.5:1), 31 (square)
     - 0
     - 9,071.6 (1.5:1), 9,096.5 (square) cells
   * - r47f read data's recovery target at 27 ps
     - a78dd3e
     - full sign-off of both with --record and own checks; SIGNOFF PASS on the square, SIGNOFF FAIL on the 1.5:1 layout at the hold goal (+7.1 ps at TT); every own check passes on both
     - +4.0 (1.5:1), +6.1 (square)
     - 0
     - +7.1 at TT (1.5:1), +8.1 (square)
     - 2 (1.5:1), 31 (square)
     - 0
     - 9,071.4 (1.5:1), 9,097.6 (square) cells
   * - r47g square with the release bars
     - a78dd3e
     - r47f's square judged by signoff run --release: SIGNOFF PASS, 31 passed, frozen, goals, 15 faults and the record judged
     - +6.1 (square)
     - 0
     - +8.1 (square)
     - 31 (square)
     - 0
     - 9,097.6 (square) cells
   * - r48a hold ECO at TT and FF from the earliest register that sign-off may pick
     - uncommitted, on 8ea86c1
     - GDS of both from r47f's recovered databases, judged by signoff run --only timing; six read_select inputs left without delay for want of setup room
     - not read
     - 0
     - +7.1 at TT (1.5:1), +9.0 (square)
     - 2 (1.5:1), 31 (square)
     - 0
     - not read
   * - r48b gates moved to a higher threshold voltage where no delay cell fits
     - a09523f
     - GDS of both from r47f's recovered databases; full sign-off of both with --record and own checks: SIGNOFF PASS on both, every own check passes, signoff/pending empty
     - +4.0 (1.5:1), +6.1 (square)
     - 0
     - +9.4 (1.5:1), +9.0 (square)
     - 2 (1.5:1), 31 (square)
     - 0
     - 9,071.9 (1.5:1), 9,098.3 (square) cells
   * - r48c both layouts with the release bars
     - d3d92b2
     - r48b's layouts judged by signoff run --release: SIGNOFF PASS on both, 31 passed each, frozen, goals, 14 (1.5:1) and 15 (square) faults and the record judged; make handoff and handoff-bad-case pass on both
     - +4.0 (1.5:1), +6.1 (square)
     - 0
     - +9.4 (1.5:1), +9.0 (square)
     - 2 (1.5:1), 31 (square)
     - 0
     - 9,071.9 (1.5:1), 9,098.3 (square) cells
