r36 Release 1.5 with the square of run r35
==========================================

``make signoff`` ran in a clean clone of commit 0714212, with the lock
beside it and an empty build folder, at 8 threads, followed in the same
clone by ``make handoff handoff-bad-case`` on each layout. ``make signoff``
took 100 minutes, with trial builds and DRC draws beside it for part of the
time, and exited 0. In that order it:

- built the 1.5:1 layout, whose final DEF equals run r29's (ae65a372...),
  release 1.4's;
- rebuilt release 1.3 from commit a5722c7 in a work tree, whose final DEF
  equals run r23's, as the 1.5:1 layout's frozen start;
- ran ``signoff run signoff/nvc_1g25.toml --release``: SIGNOFF PASS, 31
  passed, with the record compared;
- ran the 1.5:1 layout's own checks, which passed but for its two open
  items;
- built the square, whose final DEF equals run r35's (f884438d...), and ran
  ``signoff run signoff/nvc_sq.toml --release``, whose frozen check starts
  from the 1.5:1 layout of the same clone: SIGNOFF PASS, 31 passed, with
  15 faults and the record judged;
- ran the square's own checks, which passed but for its two open items
  under own-check keys; the hold-fix check passed.

.. code-block:: text

   PASS 1.5:1 layout: the final DEF equals release 1.4's
   PASS release 1.3: the rebuilt final DEF equals the released one
   SIGNOFF PASS nvc_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   OPEN hold-fix on 1g25: listed in signoff/pending
   OPEN port-groups on 1g25: listed in signoff/pending
   PASS  frozen       1 of 1 items passed, 173 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 272 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9031.8 ... power_mw=45.617 period_ns=0.8 setup_slack_ns=0.006226 ...
   SIGNOFF PASS nvc_sq: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL leakage: 0.9606 mW at SS in the idle window (RVT 0.0952, LVT 0.1184, SLVT 0.7470), limit 0.7526 mW, release 1.1's
   OPEN leakage on sq: listed in signoff/pending
   OPEN port-groups on sq: listed in signoff/pending

Every figure of both layouts equals its earlier run's: run r29's for the
1.5:1 layout and run r35's for the square.

Hand-off. ``make handoff`` built the 1.5:1 layout's views, whose checks
passed with the delivered constraints in both modes at SS, TT and FF (the
least setup +4.5 ps on ``reg_rdata[2]`` at SS and hold +8.9 ps on
``reg_we`` at FF, as in run r29). ``make VARIANT=sq handoff`` built the
square's views, and its constraint check read every mode and corner:
``reg_rdata[4]`` at -1.5 ps in ``func`` at SS, reported open since
``handoff-sq`` lists it, and every other port at 0 or more. ``make
handoff-bad-case`` failed on each of its five bad cases on both layouts, as
it must. The verdict's own two bad cases came in the next commit (a10db9c)
and ran in the working checkout on both layouts (run r35). Both ``make
handoff`` runs exited 0.

.. code-block:: text

   FAIL nvc_func_SS.sdc port setup slack at SS: -1.5 ps at reg_rdata[4], 1 of 308 ports below 0: reg_rdata[4] -1.5
   OPEN hand-off constraints func_SS on sq: port slack, listed in signoff/pending

CI. ``.ci/run`` ran from a clean clone of b6bc025, whose layouts and flow
are 0714212's, with an empty HOME: 18 steps passed in 15 minutes 45 s, the
flow through global placement, its checks, bad cases, equivalence and early
sign-off on both layouts among them.
