r01 First synthesis at full size
================================

The full RTL (commit 3cd6027, ``MAC_LANES`` 32) was synthesized at the slow
corner with all three Vt flavours and the registers kept as written.

.. code-block:: text

   cells 42217
   registers 13236
   area 32070.912

Synthesis estimated that the clock of 888 ps is missed by 61 ps once the
layout is added, on the path from the reset synchronizer's output
(``u_rst_sync.q``) to ``reg_rdata[25]``. Its own log lines stand in the tools
notes (tools/README.rst, Log excerpts).

The area includes the 21 macros (25,398 um2), so the standard cells take
6,673 um2, close to the architecture's estimate of 7,000 um2. The cell count
is 84% of the specification's estimate of 50,000 and well inside the
ceiling of 100,000. Registers by unit: gate units 5,748, MAC ports 3,532, bank
groups 1,208, front end 661, sampler 432, sequencer 393.

Decision: ``MAC_LANES`` stays at 32. It is the only lane count that meets the
throughput target within the planned memories (16 lanes need about 3,000
cycles a sample, and 48 need a third activation copy). The estimated miss of
61 ps is on the reset-gated output paths, whose buffering the estimate counts
poorly. Placement met it (r04).

A trial that kept the MAC lane and gate unit modules apart in synthesis was
estimated 17 ps slower with 6% more cells, so the netlist is flattened.
