r38 Release 1.5 with the square of run r37
==========================================

``make signoff`` ran in a clean clone of commit d923505, with the lock
beside it and an empty build folder, at 8 threads, followed in the same
clone by ``make handoff handoff-bad-case`` on each layout. ``make signoff``
took 93 minutes, with DRC draws and the square's bad cases beside it for
part of the time, and exited 0. In that order it:

- built the 1.5:1 layout, whose final DEF equals run r29's (ae65a372...),
  release 1.4's, with the recovery script of this tree, which keeps release
  1.4's behaviour for that variant;
- rebuilt release 1.3 from commit a5722c7 in a work tree, whose final DEF
  equals run r23's, as the 1.5:1 layout's frozen start;
- ran ``signoff run signoff/nvc_1g25.toml --release``: SIGNOFF PASS, 31
  passed, with the record compared;
- ran the 1.5:1 layout's own checks, which passed but for its two open
  items;
- built the square, whose final DEF equals run r37's (9ab514de...), and ran
  ``signoff run signoff/nvc_sq.toml --release``, whose frozen check starts
  from the 1.5:1 layout of the same clone: SIGNOFF PASS, 31 passed, with
  15 faults and the record judged;
- ran the square's own checks, which passed but for the register port's
  groups; the leakage check passed.

.. code-block:: text

   PASS 1.5:1 layout: the final DEF equals release 1.4's
   PASS release 1.3: the rebuilt final DEF equals the released one
   SIGNOFF PASS nvc_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   OPEN hold-fix on 1g25: listed in signoff/pending
   OPEN port-groups on 1g25: listed in signoff/pending
   PASS  frozen       1 of 1 items passed, 137 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 259 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9031.4 ... power_mw=45.384 period_ns=0.8 setup_slack_ns=0.003478 hold_slack_ns=0.012531 ...
   SIGNOFF PASS nvc_sq: 31 passed; not applicable: antenna, rebuilt, levels
   PASS leakage: 0.5846 mW at SS in the idle window (RVT 0.1047, LVT 0.1144, SLVT 0.3655), limit 0.7526 mW, release 1.1's
   FAIL port groups: register_port_in setup at SS +3.4 ps, under +35 ps (reg_wdata[14] to u_regs.cfg_error$_SDFFE_PP0P_/D)
   FAIL port groups: register_port_out setup at SS +14.1 ps, under +35 ps (u_regs.read_select[13]$_SDFF_PP0_/QN to reg_rdata[22])
   OPEN port-groups on sq: listed in signoff/pending

Hand-off in the same clone
--------------------------

``make handoff handoff-bad-case`` and ``make VARIANT=sq handoff
handoff-bad-case`` exited 0. Every port of the 1.5:1 layout meets its
delivered constraints (+4.5 ps setup at ``reg_rdata[2]`` at SS, +8.9 ps hold
at ``reg_we`` at FF), as in run r29. With the square's, 18 ports miss setup
in ``func`` at SS, reported open, and every other port meets setup and hold
in both modes at SS, TT and FF, as in the working tree (run r37):

.. code-block:: text

   FAIL nvc_func_SS.sdc port setup slack at SS: -4.1 ps at reg_rdata[22], 18 of 308 ports below 0: reg_rdata[22] -4.1, ...
   PASS nvc_func_SS.sdc port hold slack at SS: +29.0 ps at reg_addr[4], none of 307 ports below 0
   OPEN hand-off constraints func_SS on sq: port slack, listed in signoff/pending

DRC draws
---------

The eight DRC draws (seeds 31 to 36, 39 and 40) ran in the working tree on
run r37's square, whose final DEF this clone rebuilt: all passed, and with
the record run's draw they held 307 of 576 windows and 83.9% of the signal
wire (run r37).

Not run in this clone: CI, which ran from a clean clone of the commit that
carries this record (README, Release), and the DRC draws, which ran in the
working tree on the square of run r37, the same final DEF.
