r46 Command decode repair, shift constraints, tap driver and port buffers
=========================================================================

Both layouts were built again from synthesis for the repaired command
decode (commit 82d4fa7: STOP reaches the run at the edge after its
acknowledge, and a run that begins at a write's sampling edge refuses the
write's START and LOAD_RESTART) and the shift-mode constraints without case
analysis on ``scan_en`` (2bcb6c7). The first build (r46a, commit 4be0daf's
layouts) failed in four places, each mended at its cause before the second
build (r46b).

First build (r46a)
------------------

The 1.5:1 layout's full sign-off:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_rst_sync.first (clk)
   FAIL  goals        5 of 6 items passed
           fail hold_slack_ns: 0.007996 (at least 0.008)
   ERROR faults       11 of 14 items passed
           error stopped_set_by_finish: patch exited with 1: 1 out of 1 hunk FAILED
   FAIL  record       18 of 20 items passed
           fail exceptions: 5, recorded as 6 (within 0.02)
           fail timed_endpoints: 77068, recorded as 56941 (within 1.14e+03)
   SIGNOFF FAIL nvc_1g25 (not signed off): 27 passed; failed: crossings, goals, faults, record

With ``scan_en`` free in mode ``shift``, the crossing check sees ``rst_n``
reach the synchronizer in that mode too, and the reset entry named mode
``func`` alone; it now names both (4be0daf). Three fault patches carried the
``run_stopped`` line that the repair changed; they were made again with the
same faults (7973a4c). The record's two figures move with the repair of
mode ``shift``, which now times every endpoint and no longer counts a case
analysis, so the second build's sign-off writes the record (``--record``).

Its own checks failed on the clock-tree transition:

.. code-block:: text

   FAIL clock-tree slew: 20 pin readings over the limit, worst 104.3 ps (func SS, clkbuf_register_port_2/A)
   PASS hold buffers at scan inputs: 97, limit 100
   FAIL port groups: register_port_in setup at SS +28.3 ps, under +35 ps (reg_addr[8] to u_regs.start_delayed$_SDFF_PP0_/D)
   FAIL port groups: register_port_out setup at SS +28.4 ps, under +35 ps (u_regs.base0[57]$_SDFFE_PP0P_/QN to reg_rdata[9])

The register port's branch tapped ``clknet_4_3__f_clk``, whose BUFx4 driver
then carried four BUFx12f branch inputs beside its five leaf buffers: 99.9
ps at its output and up to 104.3 ps at its loads at SS. The tap's choice
held the branch's and the leaves' nets to their aims, but not the tap net
itself (079d619). Held to the aim alone, the tree of the next build found no
tap near its aim (``clknet_leaf_24_clk``, 16.6 ps late at FF against -4.0 ps,
or ``clknet_3_0_0_clk``, under the slow corner's -30 ps floor), so each
option now takes the tap's driver up to the smallest size that holds the
tap net to the aim (b0d1a0f).

The square's sign-off failed one electrical item and was stopped there:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: feat_valid

The post-CTS repair had removed the buffer between ``feat_valid`` and its
AND3 (``3_place.odb`` has ``rebuffer302`` there, ``4_1_cts.odb`` none). The
1.5:1 tree of the same commit showed the same removal, which a hold buffer
happened to mend in r46a. After the repair, every signal port other than the
clock that reaches a cell that is not a buffer or an inverter now gets a
BUFx2 again (dea23c2); in r46b that was ``feat_valid`` on both layouts, and
no port of either final database meets logic.

Second build (r46b)
-------------------

Both layouts were built again from the clock tree (commit b0d1a0f). The
1.5:1 layout taps ``clknet_4_3__f_clk`` again, now with its driver at BUFx8:

.. code-block:: text

   register port clock: branch BUFx12f_ASAP7_75t_R on clknet_4_3__f_clk (driver BUFx8_ASAP7_75t_L), leaves BUFx12f_ASAP7_75t_R, offset -4.1 ps at the fast corner against an aim of -4.0 ps, -16.4 ps at the slow corner
   port buffer: feat_valid meets remap8928 (AND2x4_ASAP7_75t_SL) after the repair

The square's branch, tap and driver are r46a's:

.. code-block:: text

   register port clock: branch BUFx8_ASAP7_75t_L on clknet_6_0__f_clk (driver BUFx12f_ASAP7_75t_L), leaves BUFx6f_ASAP7_75t_L, offset -5.9 ps at the fast corner against an aim of -6.0 ps, -26.0 ps at the slow corner
   port buffer: feat_valid meets _49854_ (AND3x2_ASAP7_75t_SL) after the repair

Each layout had a full sign-off that wrote the record (``signoff run
signoff/nvc_VARIANT.toml --record``), then its own checks with sign-off's
parasitics:

.. code-block:: text

   figures: ... cell_area_um2=9093.2 ... power_mw=46.601 period_ns=0.8 setup_slack_ns=0.005425 hold_slack_ns=0.003379 timed_endpoints=77068 exceptions=5
   SIGNOFF OPEN nvc_1g25 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

   FAIL  goals        6 of 7 items passed
           fail pending/hold_slack_ns: nothing fails under the pending row nvc_sq:goals:hold_slack_ns: remove the row
   figures: ... cell_area_um2=9065.2 ... power_mw=46.283 period_ns=0.8 setup_slack_ns=0.007476 hold_slack_ns=0.011023 timed_endpoints=77124 exceptions=5
   SIGNOFF FAIL nvc_sq (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

The square's hold now meets the goal (+11.0 ps), so its open row was
removed and the square judged again with the release bars (run r46c,
below). The 1.5:1 layout's hold fell to +3.4 ps, at ``reg_addr[0]`` into
``u_regs.read_select[11]``: the hold ECO moved 122 hold cells off the
port's paths and left five ``read_select`` inputs with no pin of the port's
38 ps of setup to take delay back.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5:1, r45b
     - 1.5:1, r46b
     - square, r45
     - square, r46b
   * - setup at SS; hold at FF
     - +5.9; +7.6 ps
     - +5.4; +3.4 ps
     - +6.6; +6.6 ps
     - +7.5; +11.0 ps
   * - register port inputs / read data at SS, sign-off's parasitics and reference
     - +35.6 / +37.6 ps
     - +32.1 / +43.9 ps
     - +40.9 / +39.4 ps
     - +22.5 / +38.8 ps
   * - port skew at SS
     - 22.6 ps
     - 17.7 ps
     - 26.1 ps
     - 36.7 ps
   * - power; cell area
     - not run
     - 46.60 mW; 9,093.2 um2
     - 46.23 mW; 9,077.2 um2
     - 46.28 mW; 9,065.2 um2
   * - hold buffers at scan inputs; hold-fix cells
     - 117; 1,099
     - 89; 1,054
     - 96; 1,201
     - 83; 1,297
   * - clock-tree transition; leakage at SS, idle
     - 69.7 ps; 0.512 mW
     - 73.3 ps; 0.527 mW
     - 74.0 ps; 0.560 mW
     - 71.6 ps; 0.536 mW

The register port's inputs fell on both layouts. The worst are the address
into ``read_select`` and the start decode, which the repair does not touch.
The threshold recovery ended them at +23.1 ps (1.5:1) and +20.8 ps
(square) by the flow's own reading against its 38 ps target, and on the
square a hold ECO cell sits on one such path (``hold_eco17140``, 20 ps,
``reg_addr[4]`` to ``read_select[12]``). Both stay open in
``signoff/pending``.

Every other own check passed on both layouts: scan (24 chains, intact),
reset X, random start, the enable checks, the draw and staged write proofs,
the command tests (64 checks), SLVT (5.67% and 5.72%), fetch (5 edges for
all 16 banks, worst stage 14 and 11 ps), idle ratio (9.31% and 10.49%),
clock-tree transition (73.3 and 71.6 ps), spare cells (714 in 42 groups,
624 in 48), hold-fix cells, insertion delay (352.9 / 260.2 / 208.0 ps and
351.0 / 257.9 / 206.0 ps at SS / TT / FF) and leakage.

Release bars on the square (r46c)
---------------------------------

With the square's hold row removed from ``signoff/pending``, the same
layout was judged with the release bars (``signoff run
signoff/nvc_sq.toml --release``, its own output folder):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       15 of 15 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS nvc_sq: 31 passed; not applicable: antenna, rebuilt, levels

Its own checks still hold the register port's inputs open, and its
hand-off check of the delivered constraints fails at SS in both modes: the
inputs' hold slack gains 2.0 ps against the block's own constraints, whose
reference register (``u_gate0.reset_product[4][4]``) arrives about 2 ps
before the mean early arrival there, at the check's 2.0 ps bound. The
square's hand-off bad cases did not run behind that failure; the 1.5:1
layout's hand-off and its bad cases passed. Every port of both layouts
meets its delivered constraints, setup and hold, in both modes at SS, TT and
FF.

Not run on these layouts: the DRC draws, ``make handoff-compare`` against
the previous releases, and the release run.
