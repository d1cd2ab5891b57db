r23 Release 1.3
===============

``make signoff`` ran in a clean clone of commit a5722c7, with the lock beside
it and an empty build folder, at 8 threads. It took 58 minutes and exited 0.
In that order it:

- rebuilt release 1.2 from the release 1.2 sources with ``make gds``, and
  ``make base-check`` found its final DEF equal to run r20's (be7c0d77...);
- applied ``eco/feat_late.patch`` and ``eco/feat_late_bench.patch`` to a copy
  and synthesized it;
- read release 1.2's slack at every net, mapped the change onto 14 spare
  cells with the proof, and wired and routed it; the final DEF (eb1aa1aa...)
  equals run r22's;
- ran ``signoff run signoff/nvc_feat_late.toml --release``, which gave
  SIGNOFF PASS;
- ran sign-off's DRC with seeds 46 and 52, both passing;
- ran the own checks on the changed layout and the patched sources.

.. code-block:: text

   PASS release 1.2 base: the final DEF equals run r20's
   proved: both read data bits and both new registers equal the patched synthesis; every other output and register of release 1.2 keeps its function
   nets edited: 34, nets held: 52580
   routing violations with every net: 0
   PASS  frozen       5 of 5 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 1314 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 154 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nvc-feat-late: 31 passed; not applicable: antenna, rebuilt, levels

Own checks
----------

.. code-block:: text

   PASS scan shift: 24 chains, 13239 flops, 551 to 554 a chain, 163 lockup latches, 82 spare flops outside, every pattern intact after its length
   PASS scan chain description: 24 chains, 13239 flops, ports, lengths and inversions as the simulation observed them
   PASS reset X: 0 of 8246 cycles after the reset with an unknown control output, 2 PCM words checked
   PASS random start: 3 starts x 3 reset runs
   PASS enable checks: 22 runs with every enable as specified
   PASS proof draw_multiplier with draw_multiplier_idle: successful proof by k-induction.
   PASS SLVT share: 4.48% (2155 of 48096 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 34 ps
   PASS idle power ratio: 6.24% (1.391 mW idle against 22.300 mW active, standard cells at the typical corner), limit 15%
   PASS clock-tree slew: every pin of the tree within its mode's limit at SS, TT, FF in func, shift, worst 73.5 ps (func SS, clkbuf_leaf_13__15644_/A)
   FAIL hold buffers at scan inputs: 223, limit 100
   PASS hold-fix cells: 1800 (1637 hold buffers and 163 lockup latches), limit 2000
   OPEN hold-fix: listed in signoff/pending
   PASS insertion delay SS: 438.7 ps (402.1 early, 475.3 late, 13321 registers, 84 spare), reference 441.0 ps, -2.3 ps against 10 ps
   PASS insertion delay TT: 313.8 ps (288.4 early, 339.2 late, 13321 registers, 84 spare), reference 310.8 ps, +3.0 ps against 10 ps
   PASS insertion delay FF: 242.1 ps (223.0 early, 261.2 late, 13321 registers, 84 spare), reference 236.7 ps, +5.4 ps against 10 ps
   FAIL leakage: 0.3965 mW at SS in the idle window (RVT 0.1114, LVT 0.0748, SLVT 0.2103), limit 0.3763 mW, half of release 1.1's 0.7526 mW
   OPEN leakage: listed in signoff/pending
   PASS spare use: 14 spare cells taken, each wired as the change list gives it with its other inputs on the tie net; every other spare cell keeps its tie-offs and open outputs
   PASS coverage: every logic cell within 37.39 um (x plus y) of a group that still holds each type, limit 40 um
   PASS masks: only metal and via layers differ from build/nvc/final/6_final.gds
   FAIL untouched slack, setup at SS: 30715 endpoints outside the change, largest change 3.144 ps at u_regs.base0[3]$_SDFFE_PP0P_/SI, 5 over 1 ps
   FAIL untouched slack, hold at FF: 30715 endpoints outside the change, largest change 1.375 ps at u_sampler.generator[1]$_DFFE_PP_/D, 2 over 1 ps
   OPEN untouched-slack: listed in signoff/pending
   PASS change windows: every one of 48 changed objects lies inside the windows of 3 passing draws

The masks check listed the layers whose shapes changed, against the
rebuilt release 1.2 GDS:

.. code-block:: text

   layers changed: 12 of 42; metal and via masks made anew: M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6

In the release run release 1.2 is not signed off, so the untouched-slack
check timed both layouts with the flow's extraction, and read 3.1 ps at
most (1.7 ps on a functional path, at the data input of
``u_regs.num_samples[17]``) where run r22's sign-off parasitics read 2.9 and
1.4 ps.

Hand-off
--------

In the same clone ``make handoff`` built release 1.3's views from the
changed database with the change list (``nvc_change_list.txt``) in 48 s,
and every check of the views passed; ``make handoff-bad-case`` failed on
each of its bad cases, as it must. ``make handoff-compare`` ran in the
working tree on the same layout (run r22's DEF, equal to this run's),
against release 1.2's views built there from run r20's layout, each with
its own sign-off's parasitics:

.. code-block:: text

   timing view SS:
   by kind: hold_rising constraint: 10 pins, from -1.00 (reg_wdata[18]) to +6.61 (reg_req)
   by kind: rising_edge delay: 21 pins, from +0.00 (none) to +34.34 (reg_rdata[7])
   by kind: setup_rising constraint: 4 pins, from -0.69 (reg_wdata[19]) to +1.43 (reg_wdata[17])
   pins changed: 34 of 342; elsewhere every figure within 0.49
   timing view TT:
   by kind: hold_rising constraint: 11 pins, from -0.64 (reg_wdata[18]) to +4.51 (reg_req)
   by kind: rising_edge delay: 18 pins, from +0.00 (none) to +25.27 (reg_rdata[7])
   by kind: setup_rising constraint: 2 pins, from +0.00 (none) to +0.91 (reg_wdata[17])
   pins changed: 31 of 342; elsewhere every figure within 0.48
   timing view FF:
   by kind: hold_rising constraint: 9 pins, from +0.00 (none) to +3.39 (reg_addr[2])
   by kind: rising_edge delay: 15 pins, from +0.00 (none) to +16.72 (reg_rdata[0])
   by kind: rising_edge output transition: 1 pins, from +0.00 (none) to +8.59 (reg_rdata[9])
   by kind: setup_rising constraint: 1 pins, from +0.00 (none) to +0.54 (reg_wdata[17])
   pins changed: 26 of 342; elsewhere every figure within 0.39
   abstract: equal to the earlier release's byte for byte

Every pin that changes is on the register port. At SS the late
clock-to-output arcs of ``reg_rdata[7]`` and ``reg_rdata[0]`` grow by 34.3
and 23.0 ps, and those of the other read data bits by up to 9.6 ps; the hold
constraints of ``reg_req``, ``reg_we`` and ``reg_addr`` grow by up to 6.6 ps.
