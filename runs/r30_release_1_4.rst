r30 Release 1.4
===============

``make signoff`` ran in a clean clone of commit 270fbf5, with the lock
beside it and an empty build folder, at 8 threads, followed in the same
clone by ``make handoff``, ``make handoff-bad-case`` and ``make
own-bad-cases``. ``make signoff`` took 43 minutes and exited 0. In that
order it:

- built the grade's layout with ``make gds``; its final DEF equals run
  r29's (ae65a372...);
- rebuilt release 1.3 from commit a5722c7 in a work tree (``make
  release-layout RELEASE=1.3``), whose final DEF equals run r23's
  (eb1aa1aa...), as the frozen start;
- ran ``signoff run signoff/nvc_1g25.toml --release``, which gave SIGNOFF
  PASS with the record compared;
- ran the own checks, which passed but for the two open items.

.. code-block:: text

   PASS release 1.3: the rebuilt final DEF equals the released one
   PASS  frozen       4 of 4 items passed
   PASS  faults       13 of 13 items passed, 233 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=42145 ... cell_area_um2=9028.5 ... power_mw=45.898 period_ns=0.8 setup_slack_ns=0.012015 hold_slack_ns=0.008829
   SIGNOFF PASS nvc_1g25: 31 passed; not applicable: antenna, rebuilt, levels

Own checks
----------

.. code-block:: text

   PASS scan shift: 24 chains, 13239 flops, 551 to 553 a chain, 135 lockup latches, 84 spare flops outside, every pattern intact after its length
   PASS reset X: 0 of 8246 cycles after the reset with an unknown control output, 2 PCM words checked
   PASS random start: 3 starts x 3 reset runs
   PASS enable checks: 22 runs with every enable as specified
   PASS SLVT share: 7.10% (3559 of 50155 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 12 ps
   PASS idle power ratio: 8.61% (2.034 mW idle against 23.629 mW active, standard cells at the typical corner), limit 15%
   PASS clock-tree slew: every pin of the tree within its mode's limit at SS, TT, FF in func, shift, worst 72.8 ps (func SS, clkbuf_leaf_0__16228_/A)
   PASS coverage: every logic cell within 37.53 um (x plus y) of a group centre, limit 40 um; farthest rebuffer1540, nearest group g6
   FAIL hold buffers at scan inputs: 155, limit 100
   PASS hold-fix cells: 1125 (990 hold buffers and 135 lockup latches), limit 2000
   OPEN hold-fix: listed in signoff/pending
   PASS insertion delay SS: 355.9 ps (325.5 early, 386.2 late, 13323 registers, 84 spare), release 1.3 438.7 ps, change -82.8 ps
   PASS leakage: 0.6067 mW at SS in the idle window (RVT 0.1022, LVT 0.1338, SLVT 0.3707), limit 0.7526 mW, release 1.1's
   FAIL port groups: register_port_in setup at SS +18.4 ps, under +35 ps (reg_addr[1] to u_regs.cfg_error$_SDFFE_PP0P_/D)
   FAIL port groups: register_port_out setup at SS +26.1 ps, under +35 ps (u_regs.scale1[2]$_SDFFE_PP0P_/QN to reg_rdata[2])
   OPEN port-groups: listed in signoff/pending

Hand-off
--------

``make handoff`` built the views and passed their checks, the delivered
constraints included: at each mode and corner every port has 0 or more
setup and hold slack, the least +4.5 ps of setup on ``reg_rdata[2]`` at SS
and +8.9 ps of hold on ``reg_we`` at FF. ``make handoff-bad-case`` failed
on each bad case, as it must: a dropped pin of the abstract, an unknown
port, a dropped output delay, a renamed register, and delivered
constraints that leave ``feat_ready`` negative.

``make own-bad-cases`` (23 minutes) exited 0: every own check failed on
its bad case, the port-group check with the register port's output delay
raised by 60 ps (+26.1 ps to -33.9 ps on ``reg_rdata[2]``).

Not run in this clone: the DRC draws (run on the same layout, r29's
record), ``make handoff-compare`` (run on the same layout against release
1.3's views, r29's record and the integration notes) and the trace
comparison, which CI runs.
