r06 Sign-off pass with the figures recorded
===========================================

The whole sign-off ran again on the layout of r04 with ``--record``, at
commit 3a3073b (same RTL, flow scripts and layout as r05). It wrote the 18
main figures to ``runs/signoff.csv``, and every other check passed as in
r05.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 193 s
   PASS  gatesim      18 of 18 items passed, 861 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 1340 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nvc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran on the same layout (``make own-checks``,
4 minutes). A comment edit in the floorplan script made the flow rebuild the
layout first, and the rebuilt DEF and GDS are byte for byte the ones that
sign-off judged (the same SHA-256 as in its report).



.. code-block:: text

   PASS scan shift: 24 chains, 13236 flops, 551 to 552 a chain, every pattern intact after its length
   PASS reset X: 0 of 8246 cycles after the reset with an unknown control output, 2 PCM words checked
   PASS SLVT share: 8.23% (4417 of 53642 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 148 ps
   PASS idle power ratio: 6.14% (1.488 mW idle against 24.243 mW active, standard cells at the typical corner), limit 15%
   N/A clock-pin slew: no constraint file sets set_max_transition -clock_path, so no own measurement is required

Worst setup slack in ps of each fetch stage, at SS with the flow's own
extraction of the same layout (``6_final.spef``), for the banks of group 0 (the other groups lie within the same
range, 148 ps at the least):

.. list-table::
   :header-rows: 1

   * - bank
     - edge 1 bank address
     - edge 2 SRAM capture
     - edge 3 group register
     - edge 4 port register
     - edge 5 lane operand
   * - 0
     - 210
     - 385
     - 302
     - 150
     - 407
   * - 1
     - 293
     - 444
     - 301
     - 150
     - 407
   * - 2
     - 162
     - 430
     - 366
     - 150
     - 407
   * - 3
     - 232
     - 463
     - 365
     - 150
     - 407

The slack of a stage is the worst at its endpoint registers over all paths,
so a stage's figure can be set by another path that ends there. The idle
window is the bench workload's 2,000 idle cycles after the last PCM word, and
the active window its whole run of 32 samples, with the flow's own
extraction, at the typical corner. In the idle window the
standard cells draw 1.49 mW, of which 1.03 mW is the clock on the ungated
branch (sequencer, register port, weight load, front end) and the root
gates.

Not checked: a DRC run over all 651 windows (sign-off drew 131), bump
positions for the drop analysis, and the chip-level flat timing.

Worst endpoints
---------------

The five worst setup endpoints at SS and the five worst hold endpoints at FF
in functional mode, read from this run's sign-off timing reports with
``python3 scripts/worst_endpoints.py FOLDER``:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - setup at SS
     - ``u_regs.scale1[1]$_SDFFE_PP0P_/QN``
     - ``u_sampler.scaled_first[13]$_DFFE_PP_/D``
     - +14.6
     - register port to softmax and sampler
   * - setup at SS
     - ``u_regs.scale1[1]$_SDFFE_PP0P_/QN``
     - ``u_sampler.scaled_first[14]$_DFFE_PP_/D``
     - +16.5
     - register port to softmax and sampler
   * - setup at SS
     - ``reg_addr[7]``
     - ``u_regs.read_select[7]$_SDFF_PP0_/D``
     - +18.1
     - input ``reg_addr`` to register port
   * - setup at SS
     - ``reg_req``
     - ``u_regs.read_select[19]$_SDFF_PP0_/D``
     - +18.8
     - input ``reg_req`` to register port
   * - setup at SS
     - ``reg_addr[7]``
     - ``u_regs.read_select[8]$_SDFF_PP0_/D``
     - +20.4
     - input ``reg_addr`` to register port
   * - hold at FF
     - ``u_group0.bank_ce[1]$_SDFF_PP0_/QN``
     - ``u_group0.bank_wdata[58]$_DFFE_PP_/SI``
     - +9.9
     - weight bank group 0
   * - hold at FF
     - ``u_gate1.mid_lane[3]$_DFFE_PP_/QN``
     - ``u_gate1.candidate[15][12]$_DFFE_PP_/SI``
     - +10.2
     - gate unit 1
   * - hold at FF
     - ``u_sampler.distance[7]$_DFFE_PP_/QN``
     - ``u_sampler.distance[11]$_DFFE_PP_/SI``
     - +10.2
     - softmax and sampler
   * - hold at FF
     - ``u_mac1.u_lane15.dump0[19]$_DFFE_PP_/QN``
     - ``u_mac1.u_lane15.dump1[22]$_DFFE_PP_/SI``
     - +10.2
     - MAC port 1
   * - hold at FF
     - ``u_group1.group_data[100]$_DFFE_PP_/QN``
     - ``u_group1.group_data[5]$_DFFE_PP_/SI``
     - +10.3
     - weight bank group 1
