r04 First layout to GDS
=======================

The full flow ran from the RTL of commit 1ff7180 to a routed database and
GDS in about two minutes on 8 threads: synthesis, floorplan with the scan
swap, global placement with scan stitching, detailed placement, clock tree
with the SRAM clock advance and repair after the constraints were read
again, routing, fill and the GDS merge.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - cell and macro area (um2)
   * - floorplan (ideal clock)
     - -41.8
     - -744
     - -20.6
     - 42,238
     - 32,598
   * - global placement
     - -7.7
     - -10.1
     - -9.7
     - 54,347
     - 34,114
   * - detailed placement
     - -8.0
     - -28.6
     - -8.0
     - 54,669
     - 34,132
   * - global route, after the tree and repair
     - +10.3
     - 0
     - +10.3
     - 61,649
     - 34,791
   * - final
     - +8.5
     - 0
     - +10.1
     - 176,230 with fill
     - 34,791

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
30 ps uncertainty, is 8 ps short, inside the 44 ps (5% of the period) that
routing may start from. The worst placed path is in a gate unit's 16-bit
multiply stage (``u_gate1.u_activation.out_y`` to ``u_gate1.mid_scaled``).

.. code-block:: text

   Total          6418102       1090753           16.99%             1 /  0 /  1
   detailedroute__route__drc_errors: 0 (4,698 in the first iteration, 0 from the sixth)
   sram clock: 23 pins, 1172 registers, 61 buffers, advance 70.0 to 83.6 ps against 80
   [INFO RSZ-0032] Inserted 2948 hold buffers.
   clk period_min = 879.48 fmax = 1137.04

The clock tree clocked every SRAM 113 to 147 ps ahead of the registers that
drive it, because each SRAM's clock gate sits at the end of the tree. The
SRAM clock script added 61 buffers to bring the advance into 70 to 84 ps, as
planned, without moving any register on a port path. About 1,340 of the
2,948 hold buffers sit on scan inputs: the chains are ordered by place and
cross gated branches whose insertion delays differ by up to 366 ps (the
setup skew from the root to the group gates). Ordering the chains by clock
branch was not tried. The final netlist holds 4,921 instances named as
hold buffers, of which the repair after the tree reported 2,948, and 2 of
them drive an SRAM input pin, so the clock advance, not buffering, meets the
hold at the SRAMs.

Not checked in this run: sign-off (r05), the project's own routed-netlist
scripts.
