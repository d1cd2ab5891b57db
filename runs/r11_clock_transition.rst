r11 Clock-tree transition limit, and sign-off on the frozen outline
====================================================================

The constraints of run r09 set no transition limit on the clock network.
Both modes now set ``set_max_transition -clock_path 88``, 10% of the
functional period, as derived in the specification (Clock structure). The
own check ``make clock-slew`` walks the built tree from the ``clk`` port and
reads the slew at every pin of it, in each mode at each corner, with the
parasitics that sign-off extracted.

Read on the r09 layout, the check fails at the slow corner. The 72 buffers
that set the SRAM clock advance were BUFx4f, which drive the 25 fF clock pin
of a macro with a 101 ps edge, and one small gated branch of the tree was
driven by a BUFx4 at 90 ps.

.. code-block:: text

   func SS: 21150 pins, 13257 clock pins reached; worst 101.4 ps at sram_skew_13/Y (BUFx4f_ASAP7_75t_R), limit 88 ps, 29 over
   func TT: worst 63.9 ps at sram_skew_6/Y (BUFx4f_ASAP7_75t_R), 0 over
   func FF: worst 59.3 ps at u_group3.u_bank3.u_clock_gate.u_cell/CLK (ICGx1_ASAP7_75t_R), 0 over
   FAIL clock-tree slew: 58 pin readings over the limit, worst 101.4 ps (func SS, sram_skew_13/Y)

The fix is two changes to the layout inputs (commit 057d9ce). The SRAM clock
advance now uses BUFx6f, about 65 ps into a macro clock pin at SS. The tree
builder takes the constraints' clock-path limit as its aim at the register
clock pins, so with the limit in place it built the leaves for about 68 ps
at SS instead of 38 ps, with fewer buffers, and no branch above
the limit.

The layout was rebuilt from synthesis (run r11, commit 057d9ce) and judged
whole with ``--record`` from a clean clone of commit dadad75, whose layout
inputs are those of 057d9ce. ``runs/signoff.csv`` holds its figures. The
run compared no lock, since a clone has no lock to compare with; in the
working checkout ``signoff lock`` passes with the outline goal in the locked
limits.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 175 s
   PASS  clocks       10 of 10 items passed, 785 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 1329 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nvc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst clock-tree pin of each mode and corner, on the r11 layout with
sign-off's parasitics (``make clock-slew``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst slew (ps)
     - pin
     - pins read
   * - func
     - SS
     - 80.1
     - ``u_group2.u_bank3.u_clock_gate.u_cell/CLK`` (ICGx1)
     - 20,608
   * - func
     - TT
     - 65.4
     - ``u_group2.u_bank3.u_clock_gate.u_cell/CLK`` (ICGx1)
     - 20,608
   * - func
     - FF
     - 60.0
     - ``u_group3.u_bank3.u_clock_gate.u_cell/CLK`` (ICGx1)
     - 20,608
   * - shift
     - SS
     - 80.1
     - ``u_group2.u_bank3.u_clock_gate.u_cell/CLK`` (ICGx1)
     - 20,608
   * - shift
     - TT
     - 65.4
     - ``u_group2.u_bank3.u_clock_gate.u_cell/CLK`` (ICGx1)
     - 20,608
   * - shift
     - FF
     - 60.0
     - ``u_group3.u_bank3.u_clock_gate.u_cell/CLK`` (ICGx1)
     - 20,608

The timer passes no edge through a clock gate whose test enable is held
at 1, so in shift mode 65 to 68 pins behind the root gates get no
transition from it. The check reads those again with the case analysis on
``scan_en`` lifted, which changes no driver or load, and says how many it
read so. Every register and SRAM clock pin (13,257) lies on the walk. With a
limit of 40 ps in place of 88 the check fails (``make clock-slew-bad-case``).

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - setup slack, func, SS (ps)
     - +34.0
     - +39.2
   * - hold slack, func, FF / SS (ps)
     - +10.4 / +22.5
     - +9.8 / +23.3
   * - clock latency at SS, skew, sign-off's clock-pin slew at TT (ps)
     - 431, 47, 32
     - 441, 56, 45
   * - worst clock-tree pin at SS, own check (ps)
     - 101.4
     - 80.1
   * - SRAM clock advance buffers, range of advance (ps)
     - 72, 70.5 to 83.7
     - 35, 70.8 to 91.4
   * - hold buffers in the final netlist
     - 2,650
     - 2,788
   * - port skew (ps)
     - 22
     - 25
   * - power in the active window, clock network (mW)
     - 42.7, 7.5
     - 42.4, 7.0
   * - placed cells, cell area (um2), utilization
     - 52,114, 9,045, 56.6%
     - 51,828, 8,999, 56.5%
   * - die area (um2), against the goal of 62,371
     - 62,370.8
     - 62,370.8
   * - router and DRC violations
     - 0, 0
     - 0, 0

One bank's SRAM clock (``u_group2.u_bank2``) leads its registers by 91.4 ps,
1.4 ps past the advance script's tolerance of 10 ps around 80. The second
pass of that script delays registers that lead another SRAM, and one of
them also drives this bank, so its earliest register moved later after the
bank's own buffer was placed. Hold into that bank gains by it, and its
address setup stage keeps 155 ps at SS (fetch latency check).

The project's own checks on the r11 layout (``make own-checks`` in the
clone, then fetch-latency, idle-ratio and clock-slew again once the flow had
rebuilt the same DEF and sign-off's parasitics applied):

.. code-block:: text

   PASS scan shift: 24 chains, 13236 flops, 550 to 553 a chain, every pattern intact after its length
   PASS reset X: 0 of 8246 cycles after the reset with an unknown control output, 2 PCM words checked
   PASS random start: 3 starts x 3 reset runs
   PASS SLVT share: 11.69% (6060 of 51828 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 155 ps
   PASS idle power ratio: 5.69% (1.345 mW idle against 23.647 mW active, standard cells at the typical corner), limit 15%
   PASS clock-tree slew: every pin of the tree within its mode's limit at SS, TT, FF in func, shift, worst 80.1 ps (func SS, u_group2.u_bank3.u_clock_gate.u_cell/CLK)

Not changed by this run: the RTL, the bench and so coverage (99.1% of
lines, 98.0% of branches) and mutants (26 of 30, 18 of 20, the r05
survivors). The SLVT share rose from 9.0% to 11.7% of the placed cells.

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
     - ``reg_addr[0]``
     - ``u_regs.read_select[1]$_SDFF_PP0_/D``
     - +39.2
     - input ``reg_addr`` to register port
   * - setup at SS
     - ``reg_addr[5]``
     - ``clockgate$_21/ENA``
     - +39.9
     - input ``reg_addr`` to register port (register clock gate)
   * - setup at SS
     - ``reg_wdata[2]``
     - ``clockgate$_1/ENA``
     - +40.3
     - input ``reg_wdata`` to register port (register clock gate)
   * - setup at SS
     - ``reg_addr[5]``
     - ``clockgate$_17/ENA``
     - +40.7
     - input ``reg_addr`` to register port (register clock gate)
   * - setup at SS
     - ``reg_addr[5]``
     - ``clockgate$_20/ENA``
     - +40.9
     - input ``reg_addr`` to register port (register clock gate)
   * - hold at FF
     - ``u_gate1.entry_sum[2]$_DFFE_PP_/QN``
     - ``u_gate1.entry_addend[11]$_DFFE_PP_/SI``
     - +9.8
     - gate unit 1
   * - hold at FF
     - ``u_sampler.code[5]$_DFFE_PP_/QN``
     - ``u_sampler.multiplier[6]$_DFFE_PP_/SI``
     - +9.9
     - softmax and sampler
   * - hold at FF
     - ``u_mac1.product_bias[0]$_SDFF_PP0_/QN``
     - ``u_mac1.product_block$_SDFF_PP0_/SI``
     - +10.2
     - MAC port 1
   * - hold at FF
     - ``u_sampler.triple[13]$_DFFE_PP_/QN``
     - ``u_sampler.triple[14]$_DFFE_PP_/SI``
     - +10.6
     - softmax and sampler
   * - hold at FF
     - ``u_gate1.entry_sum[4]$_DFFE_PP_/QN``
     - ``u_gate1.prefetch_word[0][35]$_DFFE_PP_/SI``
     - +10.8
     - gate unit 1
