r39 Releases 1.4 and 1.5 rebuilt as the frozen starts of release 1.6
=====================================================================

Release 1.6 lays out both layouts again, and each layout's frozen check
starts from its previous release. Release 1.5 joined ``make release`` with
its square (commit 1f3ea0a), and both releases were rebuilt from their
commits in work trees under ``build/``, each at the 8 threads of its own
runs.

.. code-block:: text

   make release-layout RELEASE=1.4
   PASS release 1.4: the rebuilt final DEF equals the released one
   make release-layout RELEASE=1.5
   PASS release 1.5: the rebuilt final DEF equals the released one

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - final DEF
     - equal to
   * - 1.4 (1.5:1)
     - 270fbf5
     - ``build/nvc/final/6_final.def``
     - run r29, ae65a372...
   * - 1.5 (square)
     - d923505
     - ``build/nvc_sq/final/6_final.def``
     - run r37, 9ab514de...

``signoff/nvc_1g25.toml`` now starts its frozen check from release 1.4 and
``signoff/nvc_sq.toml`` from release 1.5, both keeping pins, pin order,
outline and ports. The release run's ``make signoff`` rebuilds both. The
release's own sign-off and hand-off (``make release RELEASE=1.5``) were not
run here; release run r38 ran them from a clean clone of the same commit.
