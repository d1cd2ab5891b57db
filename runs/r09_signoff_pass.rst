r09 Sign-off pass on the branch-ordered chains
==============================================

The layout of r08 (commit f137a26) was judged whole with ``--record``, so
``runs/signoff.csv`` now holds its figures. Every check passed.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 193 s
   PASS  gatesim      18 of 18 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1394 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nvc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r09
   * - setup slack, func, SS / TT / FF (ps)
     - +14.6 / +130.2 / +188.9
     - +34.0 / +143.1 / +196.2
   * - hold slack, func, FF / TT / SS (ps)
     - +9.9 / +16.8 / +25.1
     - +10.4 / +17.4 / +22.5
   * - clock latency at SS, skew, slew at TT (ps)
     - 442, 52, 29
     - 431, 47, 32
   * - port skew (ps)
     - 15
     - 22
   * - power in the active window, macros, leakage (mW)
     - 42.7, 18.8, 2.8
     - 42.7, 18.7, 2.8
   * - static IR drop
     - 0.64%
     - 0.63% (4.4 mV)
   * - placed instances, cell area (um2), utilization
     - 53,642, 9,160, 56.8%
     - 52,114, 9,045, 56.6%
   * - hold buffers in the final netlist, of them at SRAM inputs
     - 4,921, 2
     - 2,650, 3
   * - wire length (um)
     - 620,670
     - 642,309
   * - router and DRC violations
     - 0, 0
     - 0, 0

Coverage (99.1% of lines, 98.0% of branches) and mutants (26 of 30, 18 of
20, the same survivors as r05) are unchanged, since the RTL is.

The project's own checks on the same layout (``make own-checks``), here with
sign-off's parasitics:

.. code-block:: text

   PASS scan shift: 24 chains, 13236 flops, 550 to 552 a chain, every pattern intact after its length
   PASS reset X: 0 of 8246 cycles after the reset with an unknown control output, 2 PCM words checked
   PASS SLVT share: 8.97% (4677 of 52114 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 141 ps
   PASS idle power ratio: 6.08% (1.459 mW idle against 24.016 mW active, standard cells at the typical corner), limit 15%
   N/A clock-pin slew: no constraint file sets set_max_transition -clock_path, so no own measurement is required

In the idle window the standard cells draw 1.46 mW, of which 1.00 mW is the
clock on the ungated branch and up to the root gates. The SRAM clock script
added 72 buffers for an advance of 70.5 to 83.7 ps.

Not checked: a DRC run over all 651 windows (sign-off drew 131), bump
positions for the drop analysis, and the chip-level flat timing.

Worst endpoints
---------------

The five worst setup endpoints at SS and the five worst hold endpoints at FF
in functional mode, read from this run's sign-off timing reports with
``python3 scripts/worst_endpoints.py FOLDER``:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - setup at SS
     - ``reg_wdata[0]``
     - ``u_regs.seed[0]$_SDFFE_PP1P_/D``
     - +34.0
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``u_gate0.u_activation.out_y[1]$_DFFE_PP_/QN``
     - ``u_gate0.mid_scaled[17]$_DFFE_PP_/D``
     - +36.2
     - gate unit 0
   * - setup at SS
     - ``u_operand1.operand[1]$_DFFE_PP_/QN``
     - ``u_mac1.u_lane5.product[14]$_DFFE_PP_/D``
     - +37.5
     - operand path 1 to MAC port 1
   * - setup at SS
     - ``u_gate0.u_activation.out_y[1]$_DFFE_PP_/QN``
     - ``u_gate0.mid_scaled[8]$_DFFE_PP_/D``
     - +38.0
     - gate unit 0
   * - setup at SS
     - ``u_gate0.u_activation.out_y[1]$_DFFE_PP_/QN``
     - ``u_gate0.mid_scaled[11]$_DFFE_PP_/D``
     - +38.4
     - gate unit 0
   * - hold at FF
     - ``u_mac1.u_lane13.acc[21]$_DFFE_PP_/QN``
     - ``u_mac1.u_lane13.dump1[18]$_DFFE_PP_/SI``
     - +10.4
     - MAC port 1
   * - hold at FF
     - ``u_seq.xbar_demand_hold[1]$_SDFF_PP0_/QN``
     - ``u_seq.enable_xbar$_SDFF_PP0_/SI``
     - +10.5
     - sequencer
   * - hold at FF
     - ``u_group0.bank_ce[3]$_SDFF_PP0_/QN``
     - ``u_group0.bank_ce[1]$_SDFF_PP0_/SI``
     - +10.5
     - weight bank group 0
   * - hold at FF
     - ``u_group0.bank_we[3]$_SDFF_PP0_/QN``
     - ``u_group0.bank_we[1]$_SDFF_PP0_/SI``
     - +10.7
     - weight bank group 0
   * - hold at FF
     - ``u_gate0.recurrent[4][10]$_DFFE_PP_/QN``
     - ``u_gate0.recurrent[12][1]$_DFFE_PP_/SI``
     - +10.9
     - gate unit 0
