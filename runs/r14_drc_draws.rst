r14 DRC on three more draws of windows of the release layout
============================================================

Sign-off's DRC deck runs on 131 of the die's 651 windows of 10 um a run.
The release run r13 drew one sample. To look at more of the die, the DRC
check alone ran three times more on the release layout (commit e067964, the
same DEF as run r11), with ``--seed 4``, ``--seed 5`` and ``--seed 6``. Draws
may overlap, and how far they do was not counted.

.. code-block:: text

   seed 4: PASS  drc          3 of 3 items passed, 374 s
           note: 109818 markers lie in 14 rules that stock blocks break too, and are not judged
   seed 5: PASS  drc          3 of 3 items passed, 376 s
           note: 110134 markers lie in 14 rules that stock blocks break too, and are not judged
   seed 6: PASS  drc          3 of 3 items passed, 403 s
           note: 107038 markers lie in 14 rules that stock blocks break too, and are not judged

No draw found a marker outside the rules that stock blocks also break. With
the draws of runs r11 and r13, this layout has had five samples of 131
windows. The windows that no draw reached were not checked.
