r43 Recovery cushion on the port, clock leaves and an SLVT hold cell
====================================================================

Three fixes from runs r41 and r42, built from the clock tree on both
layouts and timed by sign-off.

- The recovery keeps the flavor of every cell on the register port's paths
  up to 25 ps over their group's target in the delivered view (63 ps for
  inputs, 45 ps for read data), since a path of six cells loses about
  20 ps from SLVT to LVT and the rounds guard only the group's worst path.
- A register clock gate drives its registers itself where the tree builder
  gave it a small subtree of up to 12 registers, not only a single buffer.
  Run r41's ``u_group1`` registers sat behind three buffers and arrived
  50 ps after the mean.
- The hold ECO has a BUFx2 SLVT, taken at 20 ps of room, for the short
  branches of the port with little setup over the reserve.

.. list-table::
   :header-rows: 1

   * - sign-off
     - 1.5:1
     - square
   * - setup, hold
     - +4.5, +12.8 ps
     - +6.1, +6.6 ps
   * - inputs at SS
     - +27.5 ps, ``reg_addr[8]`` to ``cfg_error``
     - +37.0 ps, ``reg_addr[8]`` to ``cfg_error``
   * - read data at SS (credit); delivered
     - +50.6 ps (29.1); +21.4 ps
     - +47.3 ps (27.4); +19.5 ps
   * - read data from outside the branch
     - +44.0 ps
     - +49.3 ps
   * - sum
     - 78.1 ps
     - 84.2 ps
   * - input hold at FF
     - +13.8 ps
     - +6.7 ps
   * - u_regs real offset, SS / TT / FF
     - -26.6 / -17.6 / -13.1 ps
     - -13.2 / -7.1 / -4.6 ps
   * - port skew at SS
     - 30.3 ps
     - 43.1 ps, over 40

The square met +35 ps on both sides of the port; its hold of 6.6 ps and
its port skew failed. The port skew came from the collapsed subtree of
``clockgate$_556``: eight ``u_sampler.multiplier`` registers spread over
276 um (x plus y) behind one restored leaf buffer arrived 43 ps before the
mean, and four of them broke the clock pin slew limit at TT (73.6 ps against
60). The 1.5:1 layout's subtrees collapsed were at most 207 um apart and
passed. Subtrees of more than 210 um now keep their buffers.

The 1.5:1 layout's sum passed, but its branch was 26.6 ps early at SS, so
its inputs had +27.5 ps and its read data +50.6 ps. Its aim at the fast
corner moves from -6 to -4 ps by the flow's estimate, and the branch's
buffers may go down to BUFx2 for steps between -6 and 0. The square's
worst hold, ``reg_wdata[8]`` into ``staged_data[8]`` at +6.7 ps with 55.7 ps
of setup, was left by the ECO at 17.7 ps of room over the reserve, under
the SLVT cell's 20 ps; that figure becomes 15 ps. These are run r44.
