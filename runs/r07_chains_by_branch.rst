r07 Scan chains ordered by clock branch
=======================================

In r04 the chains were cut from vertical strips and ordered by place alone,
and about 1,340 of the hold buffers added after the clock tree sat on scan
inputs. A count on the final netlist of r04 sorted each shift path by the
clock branches of its two flops and counted the hold buffers on it:

.. list-table::
   :header-rows: 1

   * - shift path between flops under
     - paths (r04)
     - hold buffers (r04)
     - paths (r07)
     - hold buffers (r07)
   * - the same register clock gate
     - 5,351
     - 54
     - 9,494
     - 164
   * - different register gates of one root gate
     - 6,084
     - 1,100
     - 3,091
     - 576
   * - different root gates (or the ungated branch)
     - 1,725
     - 2,092
     - 520
     - 419

A shift path is a flop's output straight into the next flop's scan input,
so wherever the capturing flop's branch is clocked later than the launching
one's, the repair pads the path. The stitching script now keeps, inside each
half strip, the flops of one root clock gate together, ordered by the mean
height of each group, and inside that the flops of one register clock gate.
The strips and the chain ends near the south edge are unchanged.

Result on the full flow (commit f137a26 less its repair margin): the final
netlist holds 2,779 hold buffers instead of 4,921, the repair after the tree
inserted 1,414 instead of 2,948, cell and macro area fell from 34,791 to
34,647 um2 and wire length rose from 620,668 to 635,911 um. Routing stayed
clean. The flow's own final report then left one path 2.6 ps short, a MAC
accumulator loop (``u_mac1.u_lane13.product[0]`` to ``u_mac1.u_lane13.acc[22]``),
and sign-off's timing on that layout read +1.2 ps at SS: met, but with
13 ps less margin than r06. The placement around the MAC ports had moved, not
the loop's logic, so the fix went to the repair (r08).
