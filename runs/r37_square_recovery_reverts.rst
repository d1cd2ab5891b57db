r37 The square: threshold recovery that takes cells back by name
================================================================

Run r35's square leaked 0.961 mW at SS in the idle window against the
0.753 mW limit, with 7,638 SLVT cells against the 1.5:1 layout's 3,559. Two
attempts had been recorded (a smaller repair margin in run r33, SLVT barred
from the repairs in run r35). This run found why the threshold recovery
left so many SLVT cells, fixed it for the square, and rebuilt the square
from the floorplan at 8 threads (commit 107a768, final DEF 9ab514de...).
The layout was judged with ``signoff run signoff/nvc_sq.toml --record``
(commit 4f96cf7), the own checks, ``make VARIANT=sq handoff`` and DRC draws.

Cause
-----

The recovery's log on run r35's layout shows most rounds taken back whole:

.. code-block:: text

   threshold recovery: margin 80 ps, 5632 cells changed, 5632 taken back, worst setup slack 6.7 ps
   threshold recovery: margin 50 ps, 3141 cells changed, 252 taken back, worst setup slack 4.9 ps
   threshold recovery: margin 30 ps, 1356 cells changed, 1356 taken back, worst setup slack 4.9 ps
   threshold recovery: margin 15 ps, 1283 cells changed, 1283 taken back, worst setup slack 4.9 ps
   threshold recovery: margin 8 ps, 899 cells changed, 508 taken back, worst setup slack 4.8 ps
   threshold recovery: margin 4 ps, 568 cells changed, 568 taken back, worst setup slack 4.8 ps
   threshold recovery: 3280 cells moved, ... core cells RVT 36205, LVT 6760, SLVT 7638

A round takes back the changed cells on every path under its floor, and
the whole round only where a miss lies on no changed cell. At the point
where the margin-15 round was about to be taken back whole, its worst path
was at -5.2 ps with every logic cell on it back as before. The launching
register was not: ``u_sampler.position[2]`` had gone from SDFHx2 SLVT to
LVT, and its clock to output from 85.1 to 109.7 ps. The same path, reported
before and after the round was taken back:

.. code-block:: text

   before   u_sampler.position[2]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)    109.66   -5.16 slack
   after    u_sampler.position[2]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)    85.11  +23.21 slack

The recovery keeps the changed cells by their database names, and the
database escapes the brackets of a register's bus bit
(``u_sampler.position\[2\]$_DFFE_PP_``), while the paths give the timer's
names without them. No register was ever matched and taken back, so every
round in which a register slowed a path ended taken back whole. The same
lines stand in the 1.5:1 layout's recovery log (margins 30 to 4 taken back
whole), which stays as released. The same match also failed for the
register port's registers that the square's recovery means to keep.

Fix
---

The square's variant sets ``recovery_reverts exact``: names are matched as
the database spells them. Where a path still misses once its own cells and
their loads are back, the round also takes back, one level further each
pass up to four, the drivers of the path's side inputs (the timer merges
the slews of all arcs at a cell's output) and the registers beside the
path's start, end and the port budgets' reference register on their clock
nets (a register's clock pin loads its leaf). No round was then taken back
whole.

A first build with this alone (scratch, from the floorplan) left 3,439 SLVT
cells, but the own port-group check read ``feat_ready`` at -16.5 ps and
``pcm_valid`` at -9.3 ps, against +52.1 and +95.4 ps on run r35. The
recovery had spent those outputs down to its target against its own
reference register, ``u_wload.wr_data[107]``, which shares the clock tree
with the reset synchronizer down to a leaf (43.2 ps of reconvergence
credit); sign-off's pick, ``u_gate0.reset_product[9][12]``, gives 18.3 ps.
The variant therefore also sets ``recovery_port_margin 40``: the paths of
the feature, PCM and weight load ports, outputs as well as inputs, keep
40 ps over the recovery's target.

.. code-block:: text

   threshold recovery: port budgets from u_wload.wr_data[107]$_DFFE_PP_/CLK
   threshold recovery: margin 80 ps, 5632 cells changed, 32 taken back, worst setup slack 6.6 ps
   threshold recovery: margin 50 ps, 2443 cells changed, 266 taken back, worst setup slack 6.6 ps
   threshold recovery: margin 30 ps, 2136 cells changed, 434 taken back, worst setup slack 4.8 ps
   threshold recovery: margin 15 ps, 1632 cells changed, 800 taken back, worst setup slack 4.8 ps
   threshold recovery: margin 8 ps, 986 cells changed, 720 taken back, worst setup slack 4.8 ps
   threshold recovery: margin 4 ps, 781 cells changed, 652 taken back, worst setup slack 4.8 ps
   threshold recovery: 10706 cells moved, ... core cells RVT 40872, LVT 6280, SLVT 3451

The 1.5:1 variant keeps release 1.4's recovery; a scratch build of it from
this tree gave the final DEF of run r29 (ae65a372...).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r35
     - r37
   * - SLVT cells, share
     - 7,638, 15.16%
     - 3,451, 6.85%
   * - leakage at SS, idle window (limit 0.753 mW)
     - 0.961 mW (SLVT 0.747)
     - 0.585 mW (RVT 0.105, LVT 0.114, SLVT 0.366)
   * - setup at SS, hold at FF (sign-off)
     - +6.2, +12.5 ps
     - +3.5, +12.5 ps
   * - power at TT, cell area (sign-off)
     - 45.62 mW, 9,031.8 um2
     - 45.38 mW, 9,031.4 um2
   * - idle ratio
     - 9.50%
     - 9.33%
   * - fetch, least stage slack at SS
     - 5 edges, 30 ps
     - 5 edges, 9 ps
   * - register port, inputs / read data (own check)
     - +4.4 / +11.4 ps
     - +3.4 / +14.1 ps
   * - other port groups, least setup (own check)
     - +30.6 ps (``wld_ready``)
     - +20.2 ps (``pcm_out``)
   * - delivered constraints, setup at SS
     - 1 port below 0, -1.5 ps
     - 18 ports below 0, -4.1 ps (``reg_rdata[22]``)
   * - hold-fix cells, hold buffers at scan inputs
     - 1,469, 79
     - 1,469, 79
   * - IR drop, port skew, clock-tree transition
     - 0.76%, 21.9 ps, 73.2 ps
     - 0.76%, 21.8 ps, 73.2 ps

Sign-off with ``--record``: SIGNOFF PASS, 30 passed (antenna, rebuilt,
levels and record not applicable). Every own check passed but the register
port's groups, which stay open (port-groups-sq); the leakage check now
passes and its pending row is gone.

Worst endpoints of the sign-off run with ``--record``, mode ``func``
(``scripts/worst_endpoints.py``):

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - setup at SS
     - ``reg_wdata[14]``
     - ``u_regs.cfg_error$_SDFFE_PP0P_/D``
     - +3.5
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[21]``
     - ``u_regs.base1[29]$_SDFFE_PP0P_/D``
     - +3.9
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[21]``
     - ``u_regs.base1[53]$_SDFFE_PP0P_/D``
     - +4.5
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[21]``
     - ``u_regs.base1[41]$_SDFFE_PP0P_/D``
     - +5.2
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[18]``
     - ``u_regs.base1[2]$_SDFFE_PP0P_/D``
     - +5.4
     - input ``reg_wdata`` to register port
   * - hold at FF
     - ``u_gate0.u_activation.lookup_tag[16]$_DFFE_PP_/QN``
     - ``u_gate0.u_activation.out_tag[24]$_DFFE_PP_/SI``
     - +12.5
     - gate unit 0
   * - hold at FF
     - ``u_gate1.prefetch_word[12][36]$_DFFE_PP_/QN``
     - ``u_gate1.prefetch_word[13][49]$_DFFE_PP_/SI``
     - +12.9
     - gate unit 1
   * - hold at FF
     - ``u_gate1.act_collect[39]$_DFFE_PP_/QN``
     - ``u_gate1.act_pending_data[51]$_DFFE_PP_/SI``
     - +13.1
     - gate unit 1
   * - hold at FF
     - ``u_gate1.prefetch_word[11][52]$_DFFE_PP_/QN``
     - ``u_gate1.prefetch_word[10][52]$_DFFE_PP_/SI``
     - +13.1
     - gate unit 1
   * - hold at FF
     - ``u_regs.seed[31]$_SDFFE_PP0P_/QN``
     - ``u_regs.seed[28]$_SDFFE_PP0P_/SI``
     - +13.3
     - register port

Port groups by the own check (sign-off's parasitics and reference
register), setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - register port, inputs
     - +3.4 (``reg_wdata[14]``)
     - +12.8
   * - register port, read data
     - +14.1 (``reg_rdata[22]``)
     - +31.8
   * - weight load, inputs / ready
     - +46.6 / +30.5
     - +17.4 / +42.6
   * - features, inputs / ready
     - +44.5 / +26.1
     - +33.0 / +68.9
   * - PCM, ready / outputs
     - +76.3 / +20.2
     - +47.6 / +32.4

The delivered constraints
-------------------------

The read data paths are those of run r35: ``u_regs.read_select[13]`` to
``reg_rdata[22]`` reads +13.87 ps on r35's layout and +13.86 ps on this
one with the block's own constraints and sign-off's parasitics, through the
same cells, all SLVT. The hand-off's numbers are the arrivals of the
register nearest the mean, and both layouts have a mean of 365.7 ps at SS.
On r35 the pick was ``u_regs.scale2[13]`` at 339.7 ps early and 391.4 ps
late, on this layout ``u_mac1.u_lane0.product[10]`` at 334.4 and 396.7 ps;
an output's required time follows the early arrival, so every output reads
5.3 ps less. With the delivered constraints 18 of 308 ports miss setup at
SS in ``func``: ``reg_ack`` and 17 read data bits, from -0.6 to -4.1 ps.
Every other port meets setup and hold in both modes at SS, TT and FF.

Trial D, not taken: the recovery read every port budget as the delivered
constraints give it (the reference register's arrivals as numbers), with
the ports' paths in path groups of their own. Run alone on this layout's
routed database, it stepped 636 cells to a lower threshold voltage and left
the read data at -2.8 ps by its extraction, every cell on the worst of
them already SLVT. It would not have closed the item, and no layout was
built with it.

DRC draws
---------

``make VARIANT=sq drc-draws`` on this layout: the eight seeded draws and the
record run's draw passed, and held 307 of the 576 windows and 83.9% of the
signal wire (499,000 of 594,484 um). The 269 windows never drawn hold 16.1%
of the wire; 43 of them hold none. ``make VARIANT=sq own-bad-cases`` and
``make VARIANT=sq handoff-bad-case`` exited 0 on this layout.

.. code-block:: text

   PASS drc draws: 9 passing draws held 307 of 576 windows, 83.9% of the signal wire

Not run: the 1.5:1 layout's recovery with the corrected names, since
release 1.4's layout must stay as built.
