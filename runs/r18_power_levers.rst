r18 Power, leakage and hold-fix levers for release 1.2
======================================================

Release 1.1's power had been read only as sign-off's total. The power table
now splits the standard cells by kind and by threshold voltage. On the 1.1
layout (run r16's database and sign-off parasitics, the own idle-ratio runs'
activity) it gives 42.405 mW for the block at TT in the active window, equal
to sign-off's ``power_mw``, and 0.753 mW of standard-cell leakage at SS in
the idle window, the figure that release 1.2 must halve.

.. list-table:: release 1.1, standard cells (mW)
   :header-rows: 1

   * - corner, window
     - clock network
     - sequential
     - combinational
     - hold-fix
     - total
   * - TT active
     - 6.954
     - 7.595
     - 8.634
     - 0.468
     - 23.651
   * - SS idle
     - 0.689
     - 0.379
     - 0.653
     - 0.007
     - 1.728

Leakage at SS in the idle window was 0.109 mW on RVT (40,126 cells), 0.089
on LVT (5,661) and 0.555 on SLVT (6,098): an SLVT cell leaks about 91 nW,
an LVT one 16 and an RVT one 2.7. Full adders on SLVT alone gave 0.101 mW.
The clock network's largest parts were 1,610 register clock gates (1.07 mW)
and 1,553 BUFx2 behind them (1.44 mW). The 1,294 hold buffers on scan links
drew only 0.053 mW, so removing them saves cells and area, not power.

Each lever below was tried as a full layout of the folded RTL with spare
cells (4 or 8 threads), and its power read by the idle-ratio check on the
layout's own netlist and the flow's parasitics. These read about 0.3 mW
above sign-off's, which gave 40.97 mW for the layout that the idle-ratio
check read as 41.30 (runs c1 and c1 sign-off, below).

.. list-table:: standard cells at TT in the active window
   :header-rows: 1

   * - layout
     - change
     - mW
     - result
   * - base
     - release 1.1's flow on the folded RTL
     - 23.632
     - 3,111 hold buffers; mean arrival 24 ps later than 1.1's at SS
   * - lx2
     - the repair's own power recovery after the tree
     - 23.616
     - it changed no cell: the stock hook stops at a report with two
       corners, and the call in the clock-tree hook gave nothing back
   * - lx3
     - register clock gates drive their registers, 1,503 buffers out
     - 23.303
     - clock 7.06 to 6.55 mW; some leaf edges up to 430 ps at SS (broke the
       clock checks, see below)
   * - lx4
     - lx3 and the kit's delay cells for hold
     - 22.924
     - hold cells 3,359 to 2,837
   * - c1
     - lx4 with spare cells and threshold recovery (target 27 ps)
     - 22.521
     - SLVT 6,943 to 1,872 cells; sign-off: 40.97 mW, setup +28.3 ps,
       leakage 0.364 mW; failed clocks and electrical on the slow leaves
   * - lx5
     - size recovery after the tree repair
     - 22.639
     - no gain: less slack was left for the threshold recovery
   * - density 0.66 / 0.72
     - placement density
     - 22.640 / 22.784
     - no gain; 0.72 lost setup
   * - cluster 24 / 40
     - clock tree sink clusters of 24 / 40
     - 22.890 / 22.608
     - 40 saved 0.24 mW of clock but started the recovery at 9.4 ps
   * - c9
     - c1 with gates sized for their edges, a root buffer, scan order and
       the recovery mending its worst paths first (target 31 ps)
     - 22.594
     - the release layout (run r19)

The direct leaves first left edges far over the 88 ps limit, since an ICGx1
is a weak driver. Gates are now sized for a 62 ps edge at SS by the
placement's estimate (1,513 of them took ICGx2 to ICGx5, 30 got their
buffer back), and the worst clock-tree pin came to 81.7 ps. The leaves made
the tree 17 ps faster at SS than release 1.1's; an RVT root buffer then made
it 9 ps late at FF, and an LVT one left it 2.7 ps early, 1.7 and 3.8 ps late
at SS, TT and FF (``make insertion-delay``).

The scan order after the tree (``flow/scan_order.tcl``) was tried without
lockup latches, with a latch wherever the timer read a shift path under
0 ps, and wherever under 12 ps:

.. list-table::
   :header-rows: 1

   * - scan order
     - lockup latches
     - hold buffers at scan inputs
     - hold-fix cells
   * - by location (release 1.1's stitch)
     - 0
     - 995
     - 2,403
   * - by tree, no latches
     - 0
     - 506
     - 1,859
   * - by tree, latches under 0 ps (kept)
     - 213
     - 194
     - 1,701
   * - by tree, latches under 12 ps
     - 591
     - 115
     - 2,107

None reached 100 hold buffers at scan inputs with fewer than 2,000 hold-fix
cells. About 20 of the remaining buffers sit between a ``scan_in`` port and
its chain's first flop, and most others are padded by the repair after
global routing on links between flops under different register clock
gates. The miss stands in ``signoff/pending``.

Leakage against setup
---------------------

The threshold recovery trades leakage against setup margin, and on this
layout the two release 1.2 targets could not both be met:

.. list-table:: recovery on the release layout, leakage at SS in the idle window
   :header-rows: 1

   * - recovery
     - SLVT cells left
     - leakage (mW)
     - setup
   * - target 27 ps (c1)
     - 1,872
     - 0.364
     - sign-off +28.3 ps, under the +30 ps goal
   * - target 31 ps, rounds down to 4 ps (c10)
     - 1,994
     - 0.383
     - sign-off +27.9 ps on ``reg_wdata[6]``: the input ports' paths read
       about 3 ps below the flow's extraction
   * - target 31 ps, input ports' paths 4 ps higher, registers allowed from
       SLVT to LVT (c11)
     - 1,974
     - 0.3805
     - flow's extraction +30.7 ps, from the inputs +35.2 ps; sign-off +29.7
       ps on ``u_sampler.exponent[0]``, under the goal
   * - as c11 with registers kept, and a second try of every SLVT cell on
       LVT alone
     - 1,946
     - 0.3807
     - +30.7 ps
   * - as c11 with a target of 33 ps (c12, the release)
     - 2,155
     - 0.3964
     - flow's extraction +32.7 ps, from the inputs +36.9 ps (run r19)

The SLVT cells that remain sit on paths within a few picoseconds of the
target (full adders and majority gates of the MAC lanes' accumulators and
the gate units' multiplies among them). Since the flow's extraction read
the sampler's worst path 1 ps above sign-off and the c1 layout's 1.3 ps
below it, the release keeps 3 ps over the setup goal, and the leakage
target stands in ``signoff/pending`` with 0.3964 mW.

Worst endpoints of the sign-off run on layout c1
-----------------------------------------------

(``scripts/worst_endpoints.py`` on that run's folder):

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - setup at SS
     - ``u_gate0.entry_addend[0]$_DFFE_PP_/QN``
     - ``u_gate0.pre_tag[9]$_DFFE_PP_/D``
     - +28.3
     - gate unit 0
   * - setup at SS
     - ``u_sampler.position[2]$_DFFE_PP_/QN``
     - ``u_sampler.exponent[7]$_DFFE_PP_/D``
     - +30.3
     - softmax and sampler
   * - setup at SS
     - ``reg_wdata[4]``
     - ``u_regs.seed[4]$_SDFFE_PP0P_/D``
     - +30.4
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``u_operand1.operand[2]$_DFFE_PP_/QN``
     - ``u_mac1.u_lane11.product[15]$_DFFE_PP_/D``
     - +30.8
     - operand path 1 to MAC port 1
   * - setup at SS
     - ``reg_addr[2]``
     - ``clockgate$_25/ENA``
     - +30.8
     - input ``reg_addr`` to register port (register clock gate)
   * - hold at FF
     - ``scan_in[21]``
     - ``u_gate1.u_activation.lookup_fraction[0]$_DFFE_PP_/SI``
     - +10.3
     - input ``scan_in`` to gate unit 1
   * - hold at FF
     - ``u_mac1.u_lane6.acc[18]$_DFFE_PP_/QN``
     - ``u_mac1.u_lane0.acc[16]$_DFFE_PP_/SI``
     - +10.5
     - MAC port 1
   * - hold at FF
     - ``u_seq.pcm_write$_SDFF_PP0_/QN``
     - ``u_front.history[6]$_DFFE_PP_/SI``
     - +10.5
     - sequencer to feature and PCM front end
   * - hold at FF
     - ``u_mac1.u_lane9.dump1[14]$_DFFE_PP_/QN``
     - ``u_mac1.u_lane13.dump0[16]$_DFFE_PP_/SI``
     - +10.7
     - MAC port 1
   * - hold at FF
     - ``u_operand0.index_word[110]$_DFFE_PP_/QN``
     - ``u_operand0.index_word[119]$_DFFE_PP_/SI``
     - +10.9
     - operand path 0
