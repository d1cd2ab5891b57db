r44 Aims by layout, the SLVT hold cell and a hold target for the port's inputs
=============================================================================

Run r43's fixes for the 1.5:1 layout's early branch and the square's hold,
built from the floorplan on the 1.5:1 layout (its variant changed) and from
the tree on the square (r44a), then from the hold ECO on both with the port's
inputs aimed at 10 ps of hold in place of 14 (r44b).

- The 1.5:1 layout aims at -4 ps at the fast corner, and the branch buffer
  may go down to BUFx2. Its new tree put the branch on
  ``clknet_3_2__f_clk`` with LVT BUFx6f buffers (-11.8 and -2.2 ps by the
  flow's estimate), and sign-off read -19.0 / -11.2 / -7.0 ps at SS, TT and
  FF.
- Subtrees over 210 um keep their buffers. The square's port skew and
  clock pin slew passed again.
- The hold ECO's SLVT buffer is taken at 15 ps of room.

.. list-table::
   :header-rows: 1

   * - sign-off, r44b
     - 1.5:1
     - square
   * - setup, hold
     - +2.4, +10.1 ps
     - +1.2, +5.3 ps
   * - inputs at SS
     - +28.9 ps, ``reg_addr[8]`` to ``stopped``
     - +17.9 ps, ``reg_addr[8]`` to ``stopped``
   * - read data at SS (credit)
     - +55.2 ps (29.0)
     - +32.1 ps (17.3)
   * - sum
     - 84.1 ps
     - 50.0 ps
   * - input hold at FF
     - +10.4 ps
     - +6.3 ps

The 1.5:1 layout's branch came out 7.6 ps later at SS than in run r43, and
its inputs gained 1.4 ps: the branch was also 6.1 ps later at FF, and the
inputs needed that much more hold delay, at about twice the cost at SS. The
square's reference register changed, and its read data's credit with it
(27.4 to 17.3 ps). The lower hold target changed neither layout's worst
input, which was no longer a padded path.

On both layouts the worst input was the address through the command decode
into ``stopped``: eight gates (NOR2, NAND2, NOR2, AND4, AO21, NAND3, AND2),
because the terms that decide whether a start is accepted were built on the
decoded stop bit. That is run r45's RTL change.
