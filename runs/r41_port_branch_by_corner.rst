r41 Port branch sized by its real offset at each corner
=======================================================

Run r40's branch was judged by the late arrival at the slow corner and the
early arrival at the fast corner, and came out late at FF. The branch's
sizing now reads each register's arrival midway between early and late at
each corner of the flow's session, against the mean of every other flop,
and tries RVT as well as LVT buffers and branch buffers down to BUFx4. On
the 1.5:1 layout's tree (scratch build from run r40's placement):

.. code-block:: text

   tap clknet_3_2__f_clk, L, branch BUFx16f, leaves BUFx10, offset -6.9 ps at the slow corner, 2.6 ps at the fast corner
   tap clknet_leaf_5_clk, L, branch BUFx16f, leaves BUFx10, offset -68.5 ps at the slow corner, -26.3 ps at the fast corner
   tap clknet_leaf_5_clk, R, branch BUFx4, leaves BUFx10, offset -20.6 ps at the slow corner, -8.6 ps at the fast corner

With LVT buffers no tap reached an early offset at FF without being more
than 55 ps early at SS, because LVT buffers are faster at SS against FF
than the RVT clock gates behind which most flops sit. RVT buffers brought
the branch early at every corner. The chosen branches, and sign-off's real
offsets on the routed layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - branch
     - flow's estimate, slow / fast
     - sign-off, SS / TT / FF
   * - 1.5:1
     - BUFx4 RVT on ``clknet_leaf_5_clk``, leaves BUFx10 RVT
     - -20.6 / -8.6 ps
     - -26.1 / -17.2 / -12.8 ps
   * - square
     - BUFx4 RVT on ``clknet_5_1__f_clk``, leaves BUFx8 RVT
     - -17.1 / -6.1 ps
     - -13.0 / -7.2 / -4.7 ps

.. list-table::
   :header-rows: 1

   * - register port at SS
     - 1.5:1
     - square
   * - inputs
     - +28.8 ps, ``reg_req`` to ``cfg_error``
     - +16.7 ps, ``reg_addr[1]`` to ``cfg_error``
   * - read data (credit)
     - +43.8 ps (22.0)
     - +47.4 ps (27.4)
   * - sum
     - 72.6 ps
     - 64.1 ps
   * - input hold at FF
     - +14.0 ps
     - +6.3 ps

The 1.5:1 layout's sum passed 70 ps. Sign-off's timing still failed it on
the port skew (50.0 ps, the same ``u_group1`` registers), and the square on
-2.2 ps of setup (``u_wload.wr_data[112]`` to ``u_group1.bank_wdata[112]``)
and on hold of 6.2 ps against the goal of 8 ps. The square's worst input
carried a hold cell of the flow's repair (BUFx2 RVT, 35.4 ps at SS) after
the decode's AND3, placed for the hold of ``cmd_load_restart`` through the
same gate (+14.0 ps at FF), while ``cfg_error`` had +23.0 ps of its own.
