r20 Release 1.2
===============

``make signoff`` from a clean clone of commit 9e8ed3f, with the lock beside
it and an empty build folder, took 41 minutes. It built release 1.2 to GDS,
rebuilt release 1.1 from commit 96908c1 in a work tree under ``build/``
(``make release-layout``, final DEF equal to run r16's) as the start of the
frozen check, ran ``signoff run signoff/nvc.toml --release`` and then the
project's own checks. The final DEF (SHA-256 be7c0d77e80e...) equals run
r19's, which the working build made at commit b591026, byte for byte.

Sign-off gave SIGNOFF PASS: 31 passed, with antenna, rebuilt and levels not
applicable. The lock with the bench, the frozen check (pins, pin order,
outline and ports equal to release 1.1's), the goals (power, cell area,
setup and hold), the six planted faults and the record against
``runs/signoff.csv`` were all judged.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - scan shift and chain description
     - pass: 24 chains of 551 to 552 flops with 163 lockup latches, 84 spare
       flops outside the chains, every pattern intact
   * - reset X, random starts, enable checks and proof
     - pass: no unknown control output in 8,246 cycles; 3 starts x 3 reset
       runs; 20 runs with every enable as specified; k-induction proof
   * - SLVT share
     - pass: 4.48% (2,155 of 48,096 logic cells)
   * - fetch latency
     - pass: 5 edges for all 16 banks, worst stage slack 34 ps (155 ps in
       release 1.1, before the threshold recovery)
   * - idle ratio
     - pass: 6.22% (1.387 mW against 22.296 mW)
   * - clock-tree slew
     - pass: worst 73.5 ps at SS against 88 ps
   * - spare cells
     - pass: worst coverage 37.39 um, 1.46% of placed cells, 16 groups near
       the register port hold release 1.1's change on spare types
   * - hold-fix
     - open: 223 hold buffers end at scan inputs against 100; 1,800 hold-fix
       cells against 2,000 pass
   * - insertion delay
     - pass: 438.7, 313.8 and 242.1 ps at SS, TT and FF against 441.0,
       310.8 and 236.7 ps
   * - leakage
     - open: 0.396 mW at SS in the idle window against 0.376 mW

The two open items stand in ``signoff/pending`` with their attempts (run
r18), so ``make own-checks`` reports them as open and ``make signoff``
ended with status 0.

Hand-off
--------

The clone was then brought to commit a80faa8, whose changes after 9e8ed3f
are the hand-off scripts, the DRC draw target and documents, none of which
the layout or sign-off reads. ``make handoff`` built the views and passed
every check, ``make handoff-bad-case`` failed on each bad case as it must,
and ``make release-handoff`` built release 1.1's views in its work tree.
``make handoff-compare`` then compared the views with release 1.1's. In
the working build, whose release 1.1 views were made with run r17's
sign-off parasitics, on the same release 1.2 layout:

.. list-table::
   :header-rows: 1

   * - table (change against release 1.1, ps)
     - SS
     - TT
     - FF
   * - clock tree path, earliest register (``min_clock_tree_path``)
     - +29.0
     - +13.1
     - +5.7
   * - clock tree path, latest register (``max_clock_tree_path``)
     - +28.0
     - +23.0
     - +17.7
   * - setup constraints of the inputs
     - -135 to +138
     - -86 to +87
     - -64 to +53
   * - hold constraints of the inputs
     - -100 to +118
     - -68 to +74
     - -43 to +53
   * - clock to output
     - -148 to +214
     - -96 to +147
     - -63 to +110
   * - pins with a change over 0.5 ps
     - 310 of 342
     - 310 of 342
     - 310 of 342

The largest moves are on the scan ports and on ``reg_wdata``, whose paths
were laid out anew. The abstract equals release 1.1's byte for byte. In the
clone, release 1.1's views came from ``make release-handoff`` alone, which
reads the flow's own extraction of release 1.1 rather than sign-off's, and
the clock tree paths there differed by up to 4.6 ps from the ones above; a
comparison is therefore made after ``make release RELEASE=1.1``, which runs
that release's sign-off first.


DRC draws
---------

Eight more draws of sign-off's DRC check ran on the release layout, each
``signoff run signoff/nvc.toml --only drc --seed N --out
build/signoff/nvc.drcN -j 3`` with seeds 31 to 36, 39 and 40, in the working
build, whose final DEF equals the clone's byte for byte; seeds 37 and 38
were started and stopped for time. With the release run's default draw,
nine draws passed with no violation. ``make drc-draws-record``
(``scripts/drc_draws.py``) gives what they held; the text below is its
output, generated.

.. list-table:: DRC draws
   :header-rows: 1

   * - seed
     - windows
     - new to the union
     - drc
   * - default
     - 131
     - 131
     - pass
   * - 31
     - 131
     - 63
     - pass
   * - 32
     - 131
     - 40
     - pass
   * - 33
     - 131
     - 21
     - pass
   * - 34
     - 131
     - 19
     - pass
   * - 35
     - 131
     - 22
     - pass
   * - 36
     - 131
     - 22
     - pass
   * - 39
     - 131
     - 18
     - pass
   * - 40
     - 131
     - 16
     - pass

The passing draws held 352 of the die's 651 windows (31 x 21), with 84.7% of the signal wire (521,533 of 615,973 um). A window holds 946 um on average. Rows count from the south edge and columns from the west edge.

.. list-table:: Windows never drawn
   :header-rows: 1

   * - what the window holds
     - windows
     - at the die's edge
     - signal wire
     - windows by row and column
   * - no signal wire, macro only
     - 34
     - 25
     - 0 um (0.0%)
     - r0 c0; r1 c0,4-6,30; r2 c10-11,30; r3 c0,11; r4 c0,4-6,30; r5-6 c30; r8-12 c0,30; r13 c30; r14 c0; r15-16 c0,30
   * - no signal wire, fill and taps only
     - 16
     - 11
     - 0 um (0.0%)
     - r18 c27,29-30; r19 c22-23,29-30; r20 c20,22-25,27-30
   * - signal wire under 237 um, macro only
     - 85
     - 3
     - 5,646 um (0.9%)
     - r0 c1,29; r1 c10-11,19-20,24,26,29; r2 c4,24-26,29; r3 c4-6,19-20,24-26,29; r4 c19-20,25; r5 c4-6,10-11,19-20,24-26; r6 c4,6,10-11,19,24-26,29; r7 c4-6,24; r9 c29; r10 c4-6,10,24-25,29; r11 c5,24-26,29; r12 c4-6,10,20,25-26,29; r13 c20,29; r14 c10,20,29; r15 c4,6,20,25-26,29; r16 c29; r17 c0-1,29
   * - signal wire under 237 um, standard cells
     - 9
     - 3
     - 686 um (0.1%)
     - r0 c2; r18 c22-23; r19 c2,11,24,28; r20 c0,6
   * - signal wire under 237 um, fill and taps only
     - 23
     - 9
     - 2,205 um (0.4%)
     - r12 c2,28; r16 c2; r18 c21,26; r19 c0-1,3-5,8,21,25-27; r20 c1-3,5,7-8,10-11
   * - signal wire of 237 um or more
     - 132
     - 10
     - 85,904 um (13.9%)
     - r0 c3,5-6,16,19,24-26,28; r1 c2-3,8-9,12,17-18,23,27-28; r2 c1,3,7-9,21,28; r3 c2-3,8-9,21,23,28; r4 c1-2,7-9,18,27-28; r5 c3,7,9,12,18,23,28; r6 c3,9,28; r7 c1,10-11,19,21,26,28; r8 c1,4-6,10,19-20,24-26; r9 c1-2,5-6,19-20,28; r10 c2,7,28; r11 c1-3,7-9,11,21; r12 c1,7; r13 c1,5-6,24-25,28; r14 c1-2,4-6,24-25,28; r15 c1-3,10,21,27-28; r16 c4,6-7,10,20,25-26; r17 c3-6,20,23-24,27; r18 c1-6,8; r20 c19
   * - total
     - 299
     - 61
     - 94,440 um (15.3%)
     -

Of the 299 windows never drawn, 167 hold less than a quarter of the average
window's signal wire or none, most of them over the macros or along the
die's edge. The other 132 hold 13.9% of the signal wire. No window that no
draw held was checked.


Worst endpoints
---------------

The five worst setup endpoints at SS and hold endpoints at FF of the release run's sign-off (``scripts/worst_endpoints.py``):

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - setup at SS
     - ``reg_wdata[13]``
     - ``u_regs.num_samples[13]$_SDFFE_PP0P_/D``
     - +32.8
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``u_seq.tag[28]$_SDFF_PP0_/QN``
     - ``u_group2.bank_address[2][2]$_DFFE_PP_/D``
     - +33.9
     - sequencer to weight bank group 2
   * - setup at SS
     - ``reg_wdata[13]``
     - ``u_regs.frame_len[13]$_SDFFE_PP0P_/D``
     - +34.2
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[6]``
     - ``u_regs.scale1[6]$_SDFFE_PP0P_/D``
     - +34.8
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``u_seq.tag[28]$_SDFF_PP0_/QN``
     - ``u_group2.bank_address[2][5]$_DFFE_PP_/D``
     - +34.9
     - sequencer to weight bank group 2
   * - hold at FF
     - ``u_gate0.prefetch_word[9][44]$_DFFE_PP_/QN``
     - ``u_gate0.prefetch_count[0]$_SDFFE_PP0P_/SI``
     - +10.1
     - gate unit 0
   * - hold at FF
     - ``u_mac0.u_lane6.dump0[0]$_DFFE_PP_/QN``
     - ``u_mac0.u_lane0.acc[3]$_DFFE_PP_/SI``
     - +10.6
     - MAC port 0
   * - hold at FF
     - ``u_mac0.u_lane12.acc[0]$_DFFE_PP_/QN``
     - ``u_mac0.u_lane14.acc[3]$_DFFE_PP_/SI``
     - +10.6
     - MAC port 0
   * - hold at FF
     - ``u_operand0.index_word[0]$_DFFE_PP_/QN``
     - ``u_operand0.index_word[16]$_DFFE_PP_/SI``
     - +11.1
     - operand path 0
   * - hold at FF
     - ``u_gate1.act_collect[1]$_DFFE_PP_/QN``
     - ``u_gate1.act_wdata[26]$_SDFF_PP0_/SI``
     - +11.1
     - gate unit 1
