r17 Release 1.1 rebuilt from its commit
=======================================

Release 1.1 is commit 96908c1. Its sources no longer stand on main, where
the STOPPED change has been folded into ``rtl/``, so ``make release
RELEASE=1.1`` checks the commit out into a work tree under ``build/`` and
runs that commit's own ``make eco``, ``make signoff`` and ``make handoff``
there, at 8 threads as in run r16. It was run from commit 79ea628 (with the
path of the status files corrected afterwards).

.. list-table::
   :header-rows: 1

   * - step in the work tree
     - result
   * - ``make eco`` (1.0 layout, patch, ECO stage)
     - final DEF SHA-256 36aedb11c0cf..., equal to run r16's byte for byte
   * - ``make signoff``
     - SIGNOFF PASS, 30 passed; lock, antenna, rebuilt and levels not applicable
   * - own checks on the ECO'd layout
     - all pass, with r16's figures (SLVT 11.75%, idle ratio 5.70%,
       clock-tree slew 80.1 ps, fetch 5 edges)
   * - ``make handoff``
     - every check passes; mean clock arrival 441.0, 310.8 and 236.7 ps at SS,
       TT and FF
   * - wall time
     - 33 minutes for layout, sign-off and own checks

The lock is not applicable in the work tree because no locked copy stands
beside it; the locked bench is now release 1.1's own, which the commit's
``tb/`` (release 1.0's bench, patched in a copy) would not equal anyway. The
first attempt wrote the status of the tree's ``make signoff`` into a path
that was relative to the wrong folder, so ``make handoff`` did not start;
it was run again with ``make release-handoff`` after the fix.

The rebuilt layout is the start of release 1.2's frozen check, and its
hand-off views are what release 1.2's views are compared with. Release 1.0
(commit e067964, ``make release RELEASE=1.0``) was not rebuilt in this run;
its final DEF is release 1.1's base, which the ECO stage above rebuilt with
the same content as run r13's (98c40755...).
