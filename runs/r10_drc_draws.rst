r10 DRC on two more draws of windows
====================================

Sign-off's DRC deck runs on a sample of 131 of the die's 651 windows of
10 um. To look at more of the die, the DRC check alone ran twice more on the
r09 layout (commit f137a26), with ``--seed 2`` and ``--seed 3``, each drawing
another 131 windows. Draws may overlap, and how far they do was not counted.

.. code-block:: text

   seed 2: PASS  drc          3 of 3 items passed, 430 s
           note: 105167 markers lie in 14 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc          3 of 3 items passed, 343 s
           note: 107844 markers lie in 14 rules that stock blocks break too, and are not judged

No draw found a marker outside the rules that stock blocks also break. The
remaining windows were not checked.
