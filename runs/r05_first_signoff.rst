r05 First whole sign-off run
============================

``signoff run signoff/nvc.toml`` ran whole on the layout of r04 (commit
f3357bb, the same RTL and flow as r04) in 22 minutes on 8 cores. Every
check passed but ``record``, which failed because the project had no
``runs/signoff.csv`` yet. No check is on the open list.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 129 s
   PASS  slack        33 of 33 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 198 s
   PASS  gatesim      18 of 18 items passed, 879 s
   PASS  power        3 of 3 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 1336 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nvc: run once with --record, and commit it
   SIGNOFF FAIL nvc (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +14.6 / +130.2 / +188.9 ps
   * - hold slack, func, FF / TT / SS
     - +9.9 / +16.8 / +25.1 ps
   * - clock latency at SS, skew, slew at TT
     - 442 ps, 52 ps, 29 ps
   * - port skew
     - 15 ps
   * - power in the workload's active window (TT)
     - 42.7 mW, of which macros 18.8 mW, clock 7.6 mW, leakage 2.8 mW
   * - static IR drop, fed over the M9 pins
     - 0.64% (4.5 mV)
   * - cells (logic), placed instances, cell area
     - 42,084, 53,642, 9,160 um2
   * - utilization of the core
     - 56.8%
   * - coverage, lines and branches
     - 99.1%, 98.0%
   * - mutants caught, all and control
     - 86.7% (26 of 30), 90% (18 of 20)
   * - router violations, DRC violations
     - 0, 0

The worst setup path at SS runs from the SCALE register through the
sampler's scale multiply (``u_regs.scale1[1]`` to
``u_sampler.scaled_first[13]``). The rtl check proved all but 512 of 42,557
compare points and rested those on 20,000 random cycles (the gate units'
product registers, among them). DRC ran on 131 of the die's 651 windows and
left out 107,371 markers of the 14 rules that stock blocks also break. The
macros have typical-only views, so their timing, power and drop are
estimates.

The four surviving mutants over all modules change clock-gate enables
(three terms of the sequencer's unit enables and the activation copy's read
enable), which are held for three cycles or redundant by design, so no port
can show them. The two control survivors are one of these and a state
constant of the sampler's draw that the sequencer's order of commands never
reaches.

Fix that followed: the same run again with ``--record`` (r06).

Worst endpoints
---------------

The five worst endpoints are not listed for this run. The sign-off folder
kept from it gives a worst setup slack of +14.6 ps at SS, not the +9.9 ps
above, so it is not known to hold this run's timing reports.
