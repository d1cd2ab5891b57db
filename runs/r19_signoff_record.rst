r19 Release 1.2 sign-off with --record
======================================

``signoff run signoff/nvc.toml --record`` on the release 1.2 layout, built
at commit b591026 (final DEF SHA-256 be7c0d77e80e...), gave SIGNOFF PASS:
30 passed, with antenna, rebuilt and levels not applicable and the record
written to ``runs/signoff.csv`` (commit 9e8ed3f). The frozen check found
the pins, pin order, outline and ports equal to release 1.1's rebuilt
layout, and every goal was met.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r16)
     - release 1.2 (r19)
     - goal
   * - ``power_mw``, TT, active window
     - 42.41
     - 41.06 (clock 6.65, sequential 7.72, combinational 7.92, SRAMs 18.77)
     - 41.2 at most
   * - ``setup_slack_ns`` at SS
     - +0.0352
     - +0.0328
     - +0.030 at least
   * - ``hold_slack_ns`` at FF
     - +0.0098
     - +0.0101
     - +0.008 at least
   * - ``cell_area_um2``
     - 9,006.6
     - 8,851.7
     - 9,006.6 at most
   * - placed cells
     - 51,885
     - 48,810, 714 of them spare
     -
   * - IR drop
     - 0.63%
     - 0.63% (4.4 mV)
     - 3%
   * - port skew at SS
     - 24.7 ps
     - 30.4 ps (limit 44.4)
     -
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     -
   * - wire length
     - 643,806 um
     - 615,973 um
     -

Four sign-off runs led to this one, each on the layout of its day:

- With the register clock gates driving their registers directly at ICGx1,
  ``clocks`` and ``electrical`` failed: 1,014 register clock pins over the
  60 ps edge at TT, the worst 237 ps, and 11 pins over the 320 ps limit at
  SS; port skew reached 79 ps. The gates are now sized for their edges.
- ``structure`` failed on the 164 lockup latches, which the configuration
  now lists under ``[[allow]]``, and ``crossings`` failed because a lockup
  latch followed the reset synchronizer's first stage; the scan order now
  leaves that link alone.
- With the recovery's target at 31 ps, sign-off read +27.9 ps on
  ``reg_wdata[6]``, where the flow's extraction read +30.7: the input ports'
  paths now keep a target 4 ps higher. Then sign-off read +29.7 ps on
  ``u_sampler.exponent[0]``, 1 ps below the flow's extraction, and the
  target went to 33 ps.

Worst endpoints of this run (``scripts/worst_endpoints.py``):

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
