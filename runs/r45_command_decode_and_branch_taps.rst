r45 Command decode joined last, branch taps up to five levels up
================================================================

Run r44 left the address through the command decode into ``stopped`` as
the worst input on both layouts. The register file's status terms now take
the stop bit's data bit in place of the decoded stop bit, so that the
decode joins them last (commit 9899e98; the proof against release 1.5's
register file, the trace comparison and the bench with its mutants pass).
Both layouts were built from synthesis.

On the 1.5:1 layout's new tree the three taps nearest the port's former
leaves were all late at both corners, and the closest to the aim was
taken:

.. code-block:: text

   tap clknet_6_0__f_clk, L, branch BUFx6f, leaves BUFx6f, offset 6.4 ps at the slow corner, 3.8 ps at the fast corner
   register port clock: branch BUFx6f_ASAP7_75t_L on clknet_6_0__f_clk, leaves BUFx6f_ASAP7_75t_L

The branch now looks up to five levels up and prefers an option early at
both corners (commit dfcd88d): BUFx4 RVT on ``clknet_5_0_0_clk``, -9.9 and
-7.0 ps by the flow's estimate. That layout then broke sign-off's clock pin
slew limit at TT (66.1 ps against 60 at ``u_group3.group_data[36]``), behind
``clockgate$_1518``, whose eight registers over 160 um the clock leaves had
collapsed onto one buffer. The 1.5:1 variant therefore collapses subtrees
within 130 um only (``clock_leaf_span``), and its tree was built again
(r45b). The square's choice was the same, and its final DEF is byte for
byte that of the first build (dc50b3cc...).

.. list-table::
   :header-rows: 1

   * - sign-off
     - 1.5:1 (r45b, timing only)
     - square (full run)
   * - setup, hold
     - +5.9, +7.6 ps
     - +6.6, +6.6 ps
   * - inputs at SS
     - +35.6 ps, ``reg_addr[9]`` to ``read_select[1]``
     - +40.9 ps, ``reg_addr[9]`` to ``read_select[8]``
   * - read data of the branch at SS (credit); delivered
     - +37.6 ps (16.1); +19.9 ps
     - +39.4 ps (18.1); +17.3 ps
   * - read data from outside the branch; delivered
     - +39.0 ps; +21.4 ps
     - +41.4 ps; +19.2 ps
   * - sum
     - 73.1 ps
     - 80.3 ps
   * - input hold at FF; delivered
     - +7.7 ps; +8.1 ps
     - +6.6 ps; +6.4 ps
   * - read data hold at FF; delivered
     - +23.7 ps; +18.1 ps
     - +34.3 ps; +24.1 ps
   * - u_regs real offset, SS / TT / FF
     - -11.3 / -9.3 / -8.4 ps
     - -15.4 / -7.2 / -2.2 ps
   * - port skew at SS
     - 22.6 ps
     - 26.1 ps

The register port keeps +35 ps at SS against sign-off's reference on both
sides and on both layouts, and every port path of the register port meets
0 ps with the delivered figures. The worst path out of u_regs, into
``u_sampler``, keeps +9.3 ps (1.5:1) and +12.1 ps (square).

Hold at FF misses sign-off's +8 ps goal on both layouts, at the register
port's inputs into the staging registers and ``read_select``: the hold ECO
adds delay on a port path only where the path keeps 38 ps of setup by the
flow's extraction, and left 8 endpoints of the square under its 10 ps aim
for that reason. The square's ``reg_wdata[8]`` into ``staged_data[8]``, for
instance, has +55.7 ps of setup and +6.6 ps of hold.

The square's full sign-off (``signoff run signoff/nvc_sq.toml``, without
the release bars):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  goals        5 of 6 items passed
           fail hold_slack_ns: 0.006602 (at least 0.008)
   ERROR faults       14 of 15 items passed
           error feat_late_set_by_first_frame: patch exited with 1: 1 out of 2 hunks FAILED
   figures: ... cell_area_um2=9077.2 ... power_mw=46.227 period_ns=0.8 setup_slack_ns=0.006563 hold_slack_ns=0.006602
   SIGNOFF FAIL nvc_sq (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, levels

The failing fault's patch carried the register file's last lines as
context, which the staged write's two assertions had changed; it was made
again against the changed file, with the same fault, and ``signoff run
signoff/nvc_sq.toml --only faults`` then caught 15 of 15.

``make VARIANT=sq own-checks`` then passed every own check on the square,
with sign-off's parasitics:

.. code-block:: text

   PASS scan shift: 24 chains, 13283 flops, 552 to 554 a chain, 351 lockup latches, 32 spare flops outside, every pattern intact after its length
   PASS SLVT share: 6.10% (3055 of 50061 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 11 ps
   PASS idle power ratio: 9.71% (2.326 mW idle against 23.955 mW active, standard cells at the typical corner), limit 15%
   PASS clock-tree slew: every pin of the tree within its mode's limit at SS, TT, FF in func, shift, worst 74.0 ps (func SS, clockgate$_1026/CLK)
   PASS hold buffers at scan inputs: 96, limit 100
   PASS hold-fix cells: 1201 (850 hold buffers and 351 lockup latches), limit 2000
   PASS insertion delay SS: 372.4 ps (341.0 early, 403.8 late, 13315 registers, 32 spare), release 1.3 438.7 ps, change -66.3 ps
   PASS leakage: 0.5602 mW at SS in the idle window (RVT 0.1067, LVT 0.1179, SLVT 0.3356), limit 0.7526 mW, release 1.1's
   PASS port groups: register_port_in setup at SS +40.9 ps, limit +35 ps
   PASS port groups: register_port_out setup at SS +39.4 ps, limit +35 ps

``make VARIANT=1g25 own-checks`` ran on the 1.5:1 layout with the flow's
parasitics and its own pick of the reference register, since no full
sign-off has judged that layout. Two checks fail:

.. code-block:: text

   FAIL hold buffers at scan inputs: 117, limit 100
   PASS hold-fix cells: 1099 (751 hold buffers and 348 lockup latches), limit 2000
   FAIL port groups: register_port_in setup at SS +32.8 ps, under +35 ps (reg_addr[9] to u_regs.read_select[1]$_SDFF_PP0_/D)
   PASS port groups: register_port_out setup at SS +43.6 ps, limit +35 ps
   PASS leakage: 0.5118 mW at SS in the idle window (RVT 0.1069, LVT 0.1235, SLVT 0.2814), limit 0.7526 mW, release 1.1's
   PASS insertion delay SS: 345.6 ps (314.9 early, 376.3 late, 13367 registers, 84 spare), release 1.3 438.7 ps, change -93.1 ps

Sign-off's parasitics and reference register read the same input path at
+35.6 ps. The others pass: scan (24 chains of 552 to 555, intact), SLVT
5.33%, fetch (5 edges for all 16 banks, worst stage 7 ps), idle ratio
9.80%, clock-tree transition 69.7 ps, spare cells (714 in 42 groups).

Not run on these layouts: the hand-off, the DRC draws, the 1.5:1 layout's
full sign-off, and the release run.
