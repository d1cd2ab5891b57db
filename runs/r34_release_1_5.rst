r34 Release 1.5
===============

``make signoff`` ran in a clean clone of commit 66f3430, with the lock
beside it and an empty build folder, at 8 threads, followed in the same
clone by ``make handoff``, ``make handoff-bad-case`` and ``make VARIANT=sq
handoff``. ``make signoff`` took 84 minutes and exited 0. In that order it:

- built the 1.5:1 layout with ``make gds``, whose final DEF equals run r29's
  (ae65a372...), release 1.4's;
- rebuilt release 1.3 from commit a5722c7 in a work tree, whose final DEF
  equals run r23's (eb1aa1aa...), as the 1.5:1 layout's frozen start;
- ran ``signoff run signoff/nvc_1g25.toml --release``: SIGNOFF PASS, 31
  passed, with the record compared;
- ran the 1.5:1 layout's own checks, which passed but for its two open
  items;
- built the square, whose final DEF equals run r33's (101293d7...), and ran
  ``signoff run signoff/nvc_sq.toml --release``, whose frozen check starts
  from the 1.5:1 layout of the same clone: SIGNOFF PASS, 31 passed, with
  15 faults and the record judged;
- ran the square's own checks, which passed but for its three open items
  under own-check keys.

.. code-block:: text

   PASS 1.5:1 layout: the final DEF equals release 1.4's
   PASS release 1.3: the rebuilt final DEF equals the released one
   SIGNOFF PASS nvc_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   OPEN hold-fix on 1g25: listed in signoff/pending
   OPEN port-groups on 1g25: listed in signoff/pending
   PASS  frozen       1 of 1 items passed
   PASS  faults       15 of 15 items passed, 240 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=57537 ... cell_area_um2=9028.9 ... power_mw=45.619 period_ns=0.8 setup_slack_ns=0.006689 hold_slack_ns=0.013009
   SIGNOFF PASS nvc_sq: 31 passed; not applicable: antenna, rebuilt, levels
   OPEN hold-fix on sq: listed in signoff/pending
   OPEN leakage on sq: listed in signoff/pending
   OPEN port-groups on sq: listed in signoff/pending

Every figure of both layouts equals its earlier run's: run r29's for the
1.5:1 layout and run r33's for the square.

Hand-off. ``make handoff`` built the 1.5:1 layout's views, whose checks
passed with the delivered constraints included (the least setup +4.5 ps on
``reg_rdata[2]`` at SS and hold +8.9 ps on ``reg_we`` at FF), and ``make
handoff-bad-case`` failed on each bad case, as it must. ``make VARIANT=sq
handoff`` built the square's GDS, LEF, netlist, SPEF and timing views, and
its constraint check failed at SS in mode ``func``, as in run r33: 16 read
data outputs below 0, the worst ``reg_rdata[18]`` at -11.1 ps; inputs and
hold at SS met. The check stops at its first failing corner (open,
``handoff-sq``).

CI. ``.ci/run`` ran from a clean clone of 66f3430 with an empty HOME: 18
steps passed in 14 minutes 35 s, the flow through global placement, its
checks, bad cases, equivalence and early sign-off on both layouts among
them.

Release 1.4. ``make release RELEASE=1.4`` in the working checkout (commit
26b1ea8) checked out 270fbf5 into a work tree, rebuilt its layout, whose
final DEF equals run r29's, and ran its own ``make signoff`` and ``make
handoff`` there, which exited 0: SIGNOFF PASS with 30 passed (the lock check
is not applicable in a work tree, which has no lock beside it), its own
checks open only on its two listed items, and its hand-off checks passing.

Not run in this clone: ``make own-bad-cases`` and the DRC draws, which ran
on run r33's layout, equal to this one (``make VARIANT=sq own-bad-cases``:
every own check failed on each of its bad cases, as it must), and ``make
handoff-bad-case`` for the square, which needs its views to pass first.
