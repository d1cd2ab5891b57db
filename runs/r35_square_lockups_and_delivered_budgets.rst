r35 The square: lockup target, delivered budgets in the flow
============================================================

Run r33's square left four of its own targets open: the register port, the
hand-off constraints, leakage, and the hold buffers at scan inputs (130
against 100). Seven trial layouts were built at 8 threads in scratch folders,
each from the floorplan or the clock tree on, and read with the flow's
extraction, with ``signoff run --only timing`` and with the project's
hand-off and port-group checks. The trial folders and logs were scratch
builds and are not kept.

Where the read data lose their time
-----------------------------------

On run r33's layout the worst read data path at SS, with sign-off's
parasitics, starts at a select register whose clock comes through three
lightly loaded BUFx4 that the tree builder added to balance the west end:

.. code-block:: text

   clkbuf_3_6_0_clk/Y   BUFx4_ASAP7_75t_L    50.0   0.6 fF
   clkbuf_4_2_0_clk/Y   BUFx4_ASAP7_75t_L    26.3   0.7 fF
   clkbuf_5_2_0_clk/Y   BUFx4_ASAP7_75t_L    33.1   5.4 fF
   u_regs.read_select[20]/CLK                       386.6  late
   ... 6 gates ...      reg_rdata[18]               633.1  arrival
   clock reconvergence pessimism                    +18.2
   slack, the block's own constraints                +7.0
   slack, the delivered constraints                 -11.1

The inputs pay for the same clocks. At FF the port's leaves arrive 12 ps
after the reference register and at SS 24 ps before it, so the worst input
(``reg_addr[4]`` to ``u_regs.read_select[13]``) carries 94 ps of hold delay
at SS (an HB1xp67 and a BUFx2), while 30 other inputs of the port have no
hold delay at all and +13 to +24 ps. No clock shift of the port's registers
helps both: a select register captures the address and launches the read
data.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change on r33's settings
     - result
   * - A
     - the flow times every port's setup against the mean early and late
       arrival as numbers, as the delivered constraints do, in the tree's
       repair and in the threshold recovery
     - in the tree's two-corner session the mean early arrival was the fast
       corner's (205 ps against 342 ps at SS), so the output budgets were
       137 ps short and the hold repair padded every read data path:
       -193.8 ps at the recovery. Not a result
   * - B
     - A with the slow corner's arrivals, setup delays only
     - the tree's repair ended 52 ps short on ``u_regs.cfg_error`` with 702
       endpoints below its margin, against 9 ps and 41 in r33; the recovery
       ended at -15.8 ps, the register port's inputs at -9.3 ps and its read
       data at -7.8 ps with the delivered figures (flow extraction)
   * - C
     - B, BUFx12f leaves for the port's registers, and lockup latches on
       shift paths under 5 ps of hold slack
     - -18.9 ps after the recovery; 103 hold buffers at scan inputs with 231
       lockup latches
   * - D
     - lockup latches on shift paths under 8 ps of hold slack
     - sign-off timing +6.2 ps setup, +12.5 ps hold; 79 hold buffers at scan
       inputs, 267 lockup latches, 1,469 hold-fix cells; register port
       +8.2 / +34.9 ps; delivered constraints -0.9 ps at worst
   * - E
     - lockup latches under 10 ps, the repair's margin
     - sign-off timing +4.8 ps setup, +9.3 ps hold; 65 hold buffers at scan
       inputs, 303 lockup latches, 1,535 hold-fix cells; read data -6.0 ps
       with the delivered figures (flow extraction)
   * - F
     - D, and once the recovery's rounds are done every output path under
       +5 ps, timed from the registers' mean early arrival as a number,
       steps to a lower threshold voltage, its register included
     - 32 steps; ``u_seq.feat_wait`` went from RVT to LVT and its path
       cleared, but the worst output by the flow's extraction stayed at
       -6.0 ps, on select paths already on SLVT. Sign-off timing +6.2 ps
       setup, +12.5 ps hold; the hand-off check then took another register
       as its reference and read 13 ports below 0, the worst
       ``reg_rdata[22]`` at -6.3 ps

B and C show why a flow-only budget does not serve here: the port's inputs
and read data share their registers, so tightening the read data's budget
by the 18 ps of reconvergence credit moved the repair's effort onto the
whole design and left it further from closure. The budgets stay those of
the constraints.

D is the square's layout (commit 0db061f, ``scan_lockup_target`` in
``flow/variants/sq.tcl``). Its lockup latches replace hold buffers on 88
shift paths and change the placement around them, and with it the tree's
repair; the register nearest the mean arrival is now a register of the
port itself, which gives the read data their reconvergence credit in the
block's own constraints. Built again with ``make VARIANT=sq gds`` in
``build/nvc_sq``, its final DEF (``f884438d...``) equals trial D's, and the
1.5:1 layout of the same tree still equals run r29's (``make
same-as-1.4``).

A seventh trial, G, aimed at leakage: D's settings with every SLVT cell
barred from the flow's own repairs (``DONT_USE_CELLS``), so that SLVT came
back only where the recovery's mending put it. The recovery ended with
3,005 SLVT cells against D's 7,638, but at -26.4 ps of setup, and the hold
ECO left 91 endpoints under its target (-3.0 ps). The repairs need the
SLVT cells where they put them, and G was not taken.

The delivered figures follow the register that the hand-off check takes as
its reference, nearest the mean arrival in its own session: on D's layout
``u_regs.scale2[13]``, 5.2 ps earlier than the mean early arrival at SS,
and on F's a register 0.3 ps later. That moves every output by the same
amount, more than F gained. F was not taken.

Sign-off and own checks
-----------------------

``signoff run signoff/nvc_sq.toml --record`` on the rebuilt layout: SIGNOFF
PASS, 30 passed, the record written (commit 0714212).

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 118 s
   PASS  routing      5 of 5 items passed, 737 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  drc          3 of 3 items passed, 1317 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 254 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9031.8 wire_length_um=5.9453e+05 power_mw=45.617
            period_ns=0.8 setup_slack_ns=0.006226 hold_slack_ns=0.012531
   SIGNOFF PASS nvc_sq: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - run r33
     - run r35
   * - setup at SS, hold at FF (sign-off)
     - +6.7, +13.0 ps
     - +6.2, +12.5 ps
   * - power at TT, cell area
     - 45.62 mW, 9,028.9 um2
     - 45.62 mW, 9,031.8 um2
   * - hold buffers at scan inputs, hold-fix cells, lockup latches
     - 130 (open), 1,315, 179
     - 79, 1,469, 267
   * - register port in / out (own check)
     - +6.7 / +4.0 ps
     - +4.4 / +11.4 ps
   * - delivered constraints
     - 16 ports below 0 at SS, -11.1 ps; TT and FF not read
     - 1 port below 0, ``reg_rdata[4]`` at -1.5 ps in ``func`` at SS;
       TT, FF and ``shift`` met
   * - leakage at SS, idle; SLVT cells
     - 1.031 mW; 8,473 (16.75%)
     - 0.961 mW; 7,638 (15.16%)
   * - insertion delay SS / TT / FF
     - 363.8 / 270.4 / 217.6 ps
     - 365.7 / 272.1 / 219.3 ps
   * - clock-tree transition, IR drop, port skew
     - 77.5 ps, 0.76%, 20.2 ps
     - 73.2 ps, 0.76%, 21.9 ps
   * - fetch worst stage, idle ratio
     - +64 ps, 9.53%
     - +30 ps, 9.50%

``make VARIANT=sq own-checks`` passed but for the open items, now
``port-groups`` and ``leakage``; the hold-fix check passed, and
``hold-fix-sq`` left ``signoff/pending``. The scan shift ran every
pattern through the 24 chains of 550 to 552 flops with their 267 latches.
The spare cells are as before: 613 in 47 groups, every logic cell within
35.94 um, 1.20% of 51,010 placed cells.

``make VARIANT=sq handoff`` built the views and checked the delivered
constraints in both modes at SS, TT and FF, now each before the verdict
(commit cf35c83): ``reg_rdata[4]`` misses setup by 1.5 ps in ``func`` at
SS, every other port meets setup and hold at every corner, and the miss is
reported open since ``handoff-sq`` lists it. The verdict was seen to fail
with the listing taken out, with an extra FAIL line in a check log, and
with a check log missing; ``make handoff-verdict-bad-case``, now part of
``make handoff-bad-case``, repeats the first two on a copy of the SS check
of either layout.

``make VARIANT=sq own-bad-cases`` on this layout exited 0: each own check
failed on its bad case, as it must.

``make VARIANT=sq handoff-bad-case`` ran on the square for the first time,
since its views now build with the miss reported open, and each of its bad
cases failed as it must.

DRC draws. Sign-off's DRC in the record run and ``make VARIANT=sq
drc-draws`` (seeds 31 to 36, 39 and 40, at 3 threads, two to four side by
side, 19 to 29 minutes each) all passed. Together the nine passing draws
held 307 of the 576 windows and 83.9% of the signal wire. Of the 269
windows never drawn, 43 hold no signal wire, 93 less than 258 um of it and
133 more, 14.2% of the wire between them.
