r25 to r27 Clock tree and register port at 800 ps
=================================================

Three rounds of layouts followed run r24, each to GDS, read with the flow's
extraction at SS (``report_checks`` on ``6_final.odb`` and its SPEF) and,
from r26 on, with sign-off's slack check. Layouts side by side ran at 7
threads in build folders of their own; r27 ran at 8.

r25: LVT tree, port registers at the mean, flow margin on the register port
----------------------------------------------------------------------------

Three changes at once, from r24's paths:

- LVT clock buffers (``CTS_BUF_LIST``) and no root delay buffer, against the
  derate on the unshared tree;
- port registers (capture registers of ``reg_*``, ``wld_*``, ``feat_*``,
  ``pcm_ready``, their register clock gates, and registers that drive an
  output with no logic between) that led the mean arrival by more than 15 ps
  took a clock buffer of their own, 122 clock pins in two rounds;
- the flow timed the register port 38 ps tighter than sign-off
  (``NVC_REGISTER_PORT_MARGIN``), so that its repair would leave the +35 ps.

Setup fell to -41.1 ps. The delayed port registers include the scale
registers, which launch into the sampler's multiply at the south end of
the spine: ``u_regs.scale2[6]`` to ``u_sampler.scaled_second[27]``, -41.1 ps,
launched 50 ps later than in r24. The register port's inputs stayed at
-24.3 ps: ``u_regs.read_select[3]`` was still 51 ps before the reference
register at SS on the routed layout but 40 ps after it at FF, and its input
took three hold buffers (120 ps at SS).

r26: the changes one at a time
------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change against r24
     - setup at SS, flow
     - setup at SS, sign-off
     - register port in / out, flow
   * - x1
     - LVT tree, no root buffer
     - +0.5 ps
     - -5.2 ps (``reg_we`` to ``u_regs.cmd_start``, 19 endpoints)
     - +0.6 / +0.6 ps
   * - x2
     - x1 and the 38 ps flow margin
     - -36.9 ps
     - not run
     - -36.9 / -4.2 ps
   * - r26
     - x1, and the recovery also steps registers to a lower Vt
     - -5.2 ps
     - not run
     - -5.2 / +18.1 ps

The LVT tree brought the mean arrival from 459 to 397 ps at SS and the
worst setup from -15.7 to +0.5 ps: the r24 classes between units all left
the top of the list. The margin made every class worse, because the
register port's capture registers also launch the configuration into the
sequencer and the sampler, and the placement pulled them to the north pins
harder. Neither the margin nor the port leaves are kept.

In r26 the register port's worst paths ended at the enables of the
register clock gates of ``u_regs`` (``reg_addr[7]`` to ``clockgate$_12/ENA``,
-5.2 ps). A gate's clock pin lies a level above its registers, so an input
into its enable has that much less of the port's 290 ps.

r27: register port without clock gates
--------------------------------------

Synthesis gates no register of ``u_regs`` (42,166 cells), so its inputs end
at D pins. By the flow's extraction, setup came to +5.1 ps, the recovery's
target, with the register port at +16.5 ps in and +16.9 ps out. Sign-off's
slack, clocks and electrical checks passed, with setup +4.7 ps and hold at
FF +3.95 ps, under the +8 ps goal:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        33 of 33 items passed, 132 s
   PASS  clocks       10 of 10 items passed, 385 s
   figures: period_ns=0.8 setup_slack_ns=0.004744 hold_slack_ns=0.00395

The hold misses are scan inputs in ``u_regs`` (``u_regs.base0[48]`` to
``u_regs.base1[54]``, +5.2 ps) and ``reg_wdata[0]`` into ``u_regs.seed[0]``
(+3.9 ps), made by the recovery's faster registers and cells. A hold margin
of 18 ps in the flow (x3) gave +6.2 ps of hold and +1.9 ps of setup at
sign-off, so the last hold misses were left to an ECO stage (run r28).

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (flow)
     - overflow (gcell edges)
     - router violations
     - area (um2)
   * - r25
     - -41.1
     - 2
     - 0
     - 34,662
   * - x1
     - +0.5
     - 1
     - 0
     - 34,646
   * - x2
     - -36.9
     - 4
     - 0
     - 34,597
   * - x3
     - +4.9
     - 2
     - 0
     - 34,797
   * - r27
     - +5.1
     - 40
     - 0
     - 34,650

The register port's +35 ps was missed in all three attempts (port leaves,
flow margin, no gates and faster registers). Its best figure and cause are
in ``signoff/pending``.
