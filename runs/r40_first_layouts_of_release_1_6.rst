r40 Release 1.6: first layouts, with the staged write and the port branch
=========================================================================

Both layouts were built from synthesis to GDS at 8 threads with the staged
write (commit 6a8eab4), the first port branch, both layouts' threshold
recovery in the delivered view, and the 1.5:1 layout's new recovery and
lockup settings, then timed with ``signoff run --only timing`` and recorded
with ``scripts/port_branch_record.tcl`` on sign-off's parasitics and
reference register. No own check, DRC or hand-off was run on these layouts.

The first build (run r40a) stopped at the recovery: the running make had
read the recipe before the recovery took the delivered figures, and the
script refused to start without them. Its routed databases served to try
the recovery by hand. The second (r40b) ran to GDS.

Port branch
-----------

The branch took the u_regs registers and the read data's ungated sources
(303 registers on 32 leaves under four branch buffers) and sized itself by
the mean late arrival at the slow corner against the fast corner's mean
early arrival. That measure mixes the derates with the offset: most flops
sit behind RVT clock gates, whose late and early arrivals spread further
than LVT buffers'. The chosen branches were early at SS and late at FF by
sign-off's real arrivals:

.. list-table::
   :header-rows: 1

   * - u_regs, mean real offset from the reference
     - 1.5:1
     - square
   * - SS
     - -16.6 ps
     - -10.7 ps
   * - TT
     - -8.8 ps
     - -0.2 ps
   * - FF
     - -4.2 ps
     - +4.8 ps

Register port at SS (sign-off, r40b)
------------------------------------

.. list-table::
   :header-rows: 1

   * - path
     - 1.5:1
     - square
   * - inputs
     - +12.9 ps, ``reg_addr[3]`` to ``cfg_error``
     - +23.2 ps, ``reg_addr[3]`` to ``read_select[6]``
   * - read data (credit)
     - +34.2 ps (16.5)
     - +40.8 ps (27.7)
   * - read data from outside the branch
     - +37.0 ps
     - +44.0 ps
   * - sum
     - 47.1 ps
     - 64.0 ps
   * - input hold at FF
     - +13.2 ps
     - -5.9 ps, ``reg_addr[0]`` to ``cmd_load_restart``

Sign-off's timing failed on both: the 1.5:1 layout by -3.1 ps of setup on
``u_operand1`` and a port skew of 51.2 ps on ``u_group1.group_data[26]``,
the square by -5.9 ps of hold on the input above.

The staged write took the zero test of the frame length off the inputs;
the worst input path of the 1.5:1 layout now ran through the address
decode into ``cfg_error`` and carried a delay cell of the hold ECO, a
BUFx2 RVT of 37 ps at SS, placed where the path had about 49 ps by the
flow's reading. The hold ECO was then given the port's reserve (run r42).
