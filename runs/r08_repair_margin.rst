r08 Repair margin of 20 ps
==========================

With the chains of r07 the repair after the tree stopped as soon as every
path met zero by the flow's estimate, which left the accumulator loops of
the MAC lanes a few picoseconds short and sign-off's margin at 1.2 ps. The
repair now aims 20 ps past zero (``SETUP_SLACK_MARGIN``), at commit f137a26.

.. list-table::
   :header-rows: 1

   * - figure, flow's own reports
     - r04
     - r07
     - r08
   * - setup WNS, detailed placement (ps)
     - -8.0
     - not kept
     - -24.5
   * - setup WNS, global route (ps)
     - +10.3
     - not kept
     - +29.6
   * - setup WNS, final (ps)
     - +8.5
     - -2.6
     - +26.4
   * - hold WNS, final (ps)
     - +10.1
     - +10.5
     - +10.6
   * - hold buffers in the final netlist
     - 4,921
     - 2,779
     - 2,650
   * - cell and macro area (um2)
     - 34,791
     - 34,647
     - 34,675
   * - router violations
     - 0
     - 0
     - 0

Placed timing is 24.5 ps short, inside the 44 ps that routing may start
from. The shift paths of r08 are like those of r07: 506 cross root gates
with 425 hold buffers, 3,491 cross register gates with 701. The layout was
rebuilt in the main build folder with identical output (the same DEF
SHA-256) and judged whole in r09.
