r13 Release 1.0
===============

Commit e067964 was cloned into an empty folder with an empty build folder,
and ``make signoff`` was run there at 8 threads. It synthesized the RTL,
laid the block out to GDS, ran ``signoff run signoff/nvc.toml --release``
and then the project's own checks. The whole target took 25 minutes. The
final DEF is the same file, byte for byte, as that of run r11 (SHA-256
``98c40755...``), so every layout figure of r11 holds for the release.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 156 s
   PASS  clocks       10 of 10 items passed, 498 s
   PASS  gatesim      18 of 18 items passed, 850 s
   PASS  ir           2 of 2 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=62371 ... power_mw=42.401 period_ns=0.888 setup_slack_ns=0.039164 hold_slack_ns=0.009766 ...
   SIGNOFF PASS nvc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` from
run r11 and found them within 2%. The lock item is not applicable in a clone,
which has no locked limits beside it; ``signoff lock`` passes in the working
checkout.

The own checks that followed in the same target:

.. code-block:: text

   PASS scan shift: 24 chains, 13236 flops, 550 to 553 a chain, every pattern intact after its length
   PASS scan chain description: 24 chains, 13236 flops, ports, lengths and inversions as the simulation observed them
   PASS reset X: 0 of 8246 cycles after the reset with an unknown control output, 2 PCM words checked
   PASS random start: 3 starts x 3 reset runs
   PASS enable checks: 18 runs with every enable as specified
   PASS proof draw_multiplier with draw_multiplier_idle: successful proof by k-induction.
   PASS SLVT share: 11.69% (6060 of 51828 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 155 ps
   PASS idle power ratio: 5.69% (1.345 mW idle against 23.647 mW active, standard cells at the typical corner), limit 15%
   PASS clock-tree slew: every pin of the tree within its mode's limit at SS, TT, FF in func, shift, worst 80.1 ps (func SS, u_group2.u_bank3.u_clock_gate.u_cell/CLK)

In the same clone, ``make handoff handoff-bad-case own-bad-cases
abstract-access abstract-access-bad-case power-table power-table-bad-case``
then built the hand-off views and ran every check's bad case.

.. code-block:: text

   PASS nvc.lef pins: 342, equal to the ports of the RTL
   PASS nvc.gds outline: 305.964 x 203.85 um, the LEF's size 305.964 x 203.85 um
   PASS nvc_func_SS.sdc read: no warning or error
   PASS nvc_func_SS.sdc unconstrained endpoint: 0, against 32 with the block's own constraints
   PASS nvc_scan_chains: 24 chains of 550 to 553 flops on ports of the RTL
   PASS latest clock to output: SS 1161.5 ps, TT 773.3 ps, FF 552.6 ps
   hand-off views took 45 s
   PASS abstract access: 342 of 342 nets routed, 0 violations
   power table took 11 s

Every view of the integration notes was built and every hand-off check
passed (119 PASS lines, no failure outside the bad cases). The constraint
files, the scan chain description and the abstract are equal to those that
the r11 layout gave, and the power table has the same figures, so the
integration notes' r11 figures stand for the release. All 16 bad cases
failed, as they must: three of the hand-off check (a pin missing from the
abstract, a constraint on a missing port, a dropped output delay), ten of
the own checks (a broken chain and a flipped chain parity, an unreset
``pcm_valid`` in the four-state and the random-start runs, the five enable
survivors, the unstepped draw, an SLVT-heavy layout, an extra fetch
register, a busy idle window, and a clock-tree limit of 40 ps), one of the
abstract's pin access (a pin under the obstruction) and two of the power
table (a window run that ended early, a cut session).

Not run at the release: CI's steps other than those that ``make signoff``
repeats (model tests, the ci checks' bad cases, the equivalence proof of the
placed netlist and the early sign-off). A dry run of ``.ci/run`` from a
clean clone of the same commit with an empty home folder, at 4 threads,
passed all 11 steps in 9 minutes.

Worst endpoints
---------------

The five worst setup endpoints at SS and the five worst hold endpoints at FF
were read from sign-off's timing reports of run r13 in functional mode, with
``python3 scripts/worst_endpoints.py FOLDER`` on the run's sign-off folder.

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

The setup margin sits on the register port's inputs. Four of the five ends
are enables of clock gates that synthesis inferred for registers of the
register port, and only the first and the third path pass through hold
buffers. The worst setup end at a root gate is ``u_clock_group2``, at
+126.0 ps from the reset synchronizer. Every hold end is a scan input fed
straight from the output of the flop ahead of it in its chain. The
functional constraints time these shift paths too.
