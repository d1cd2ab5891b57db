r32 The square routed: register port region, clock and recovery
===============================================================

Run r31's floorplan (state RAM in the spine, register port region) and the
one with the state RAM in the south row's west slot were taken through the
tree, routing, threshold recovery, hold ECO and GDS at 8 threads, about six
minutes each, and read with ``signoff run --only slack,electrical`` and the
port-group check. Each later trial changed one thing on the first of them.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup SS
     - hold FF
     - register port in / out
   * - N
     - state RAM in the south row's west slot, distribution RAM in the
       spine, register port region
     - -1.0 (sign-off)
     - +12.1 (sign-off)
     - -3.1 / +15.1
   * - O
     - state RAM in the spine, register port region
     - +9.3 (sign-off)
     - +6.3 (sign-off)
     - +13.4 / +17.2
   * - P
     - O, and the register port's leaves on a buffer of their own
     - +4.7 (flow)
     - +9.7 (flow)
     - +12.0 / +8.7 (flow)
   * - R
     - P, and the clock gates of every register behind the read data moved
       the same way
     - not read
     - not read
     - -16.8 on the read data (flow)
   * - S
     - P, and every register of the port on SLVT, kept there
     - +4.4 (flow)
     - not read
     - +9.3 / +4.4 (flow)
   * - T
     - P, and the recovery mends every port path below its target and keeps
       their cells
     - +5.0 (flow)
     - +8.3 (flow, after the hold ECO)
     - +12.7 / +21.8 (flow)

"Flow" figures are the flow's own extraction at SS and FF, read with the
constraints as sign-off reads them; on these layouts they came 1 to 4 ps
below sign-off's.

O missed the hold goal. Its hold ECO left 80 endpoints, every one an input
of the register port, because no pin of their paths had the setup slack for
a delay cell. The worst at sign-off:

.. code-block:: text

   u_mac1.u_lane5.dump0[7]/CLK   202.3   reference register, early, FF
   reg_req -> ... -> u_regs.cmd_load_restart/D   264.6
   u_regs.cmd_load_restart/CLK   242.8   late, FF
   hold slack                     +6.4

The port's leaves came 40.5 ps after the reference at FF, 18 ps of it real
skew and the rest the derates, and 46.5 ps before it at SS, of which 10 ps
real. The tree builder balanced the far west end of the spine with three
BUFx4 that drive less than 1 fF each (``clkbuf_3_6_0`` to ``clkbuf_5_2_0``,
108 ps at SS), whose delay does not scale between the corners as a loaded
tree's does. Release 1.4's port registers came 35.6 ps after its reference
at FF. Trial P moved the twelve leaf buffers that clock mostly ``u_regs``
from ``clkbuf_leaf_18_clk`` (BUFx12f, 43 ps at SS under 33 fF) to a BUFx16f
of their own on the same parent net, and the hold ECO then left 11
endpoints, the worst at +9.7 ps. R moved the clock gates of the GRU B
state too, but its new buffers stood at the gates' centroid, far from
their parent, and the read data fell to -16.8 ps; it was dropped.

P's read data then stood at +8.7 ps, from ``u_gate0.hb_state[17]``:

.. code-block:: text

   u_gate0.hb_state[17]/QN   SDFHx1_ASAP7_75t_R     97.3
   _48693_/Y                 OA22x2_ASAP7_75t_L     47.9   SLVT before the recovery
   reg_rdata[17]                                    slack +8.7

Release 1.4's recovery mends only the worst path at each endpoint of a port
group, and its slowing rounds may take any other path of the group down to
that worst. The read data gather 22 registered selects and 256 GRU B state
bits into 33 outputs, so the second-worst path at each output was never
mended, and the rounds slowed the OA22 above from SLVT to LVT. Making every
register of the port SLVT (S) moved the worst onto the selects and lost
what it gained. In T the recovery mends up to 20 paths at each of the
port's endpoints and keeps the flavor of every cell on the port's paths
below its 38 ps target (1,121 cells): the read data rose from +8.7 to
+21.8 ps and the inputs from +12.0 to +12.7 ps, with the worst setup at
+5.0 ps. T is the square's layout, with the settings in
``flow/variants/sq.tcl`` (commit 3096f26).

The three measures are taken by the square alone. With them in the scripts
the 1.5:1 variant's final DEF still equals run r29's.

The register port stays short of its +35 ps and of release 1.4's
+18.4 / +26.1 ps. Its inputs keep a hold buffer or two of about 35 ps at SS
each behind a 0 ps minimum input delay, and its read data count from the
mean arrival of a tree whose derates take about 35 ps of the 290 ps.

Not kept: the trial folders and logs, which were scratch builds.
