r33 The square's layout, sign-off and own checks
================================================

The square's layout of commit 3096f26 (trial T of run r32, settings in
``flow/variants/sq.tcl``) was built at 8 threads in ``build/nvc_sq`` and
judged by ``signoff run signoff/nvc_sq.toml --release``: every check passed
but the record, which had no row for the square yet (``runs/signoff.csv
has no row for nvc_sq``). A run with ``--only`` the checks that give the
recorded figures and ``--record`` then wrote the square's rows (commit
90b54c2). The final DEF (``101293d7...``) came out the same when the layout
was built again from the clock tree on, and in the release run r34.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, 1.5:1 (r29)
     - square (r33)
   * - setup at SS, hold at FF (sign-off)
     - +12.0, +8.8 ps
     - +6.7, +13.0 ps
   * - power at TT, active window
     - 45.90 mW
     - 45.62 mW
   * - cell area, die area
     - 9,028.5 um2, 62,371 um2
     - 9,028.9 um2, 57,537 um2
   * - wire
     - 630,777 um
     - 594,316 um
   * - mean clock arrival, port skew
     - 356.0 ps, 27.0 ps
     - 363.9 ps, 20.2 ps
   * - static IR drop
     - 0.68%
     - 0.76%

The five worst setup paths at SS and hold paths at FF in sign-off's reports
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``; the reset
input's bounded path, +309.5 ps, left out):

.. code-block:: text

   setup SS  +6.7   reg_addr[4] -> u_regs.read_select[13]
   setup SS  +10.7  u_gate1.u_activation.lookup_fraction[4] -> u_gate1.u_activation.scaled_offset[3]
   setup SS  +11.3  u_gate1.u_activation.lookup_fraction[4] -> u_gate1.u_activation.scaled_offset[11]
   setup SS  +11.6  u_operand0.operand[1] -> u_mac0.u_lane3.product[14]
   setup SS  +12.0  u_gate1.u_activation.lookup_fraction[4] -> u_gate1.u_activation.scaled_offset[10]
   hold FF   +13.0  u_gate1.prefetch_word[3][25] -> u_gate1.prefetch_word[2][25]
   hold FF   +13.0  u_gate1.prefetch_word[11][52] -> u_gate1.prefetch_word[10][52]
   hold FF   +13.2  u_gate0.hb_state[44] -> u_gate0.hb_state[28]
   hold FF   +13.2  u_gate1.prefetch_word[3][29] -> u_gate1.prefetch_word[2][29]
   hold FF   +13.3  u_seq.enable_group[0] -> u_seq.enable_group[3]

The routed layout is ``doc/nvc_sq_layout.png`` and the floorplan picture
``doc/nvc_sq_floorplan.png``.

Fetch stages at placement, by bank
----------------------------------

``make VARIANT=sq placed-timing`` on this layout's detailed placement (ideal
clocks, the placement's wires) gives each fetch stage's worst setup slack
at SS for each bank (ps):

.. list-table::
   :header-rows: 1

   * - group
     - issue to bank address
     - bank registers to SRAM, banks 0 to 3
     - SRAM to group register, banks 0 to 3
     - group to port register
   * - 0
     - +142.3
     - +399.9 / +403.6 / +419.2 / +426.2
     - +222.2 / +223.7 / +318.7 / +320.9
     - +279.3
   * - 1
     - +156.6
     - +404.1 / +403.2 / +387.5 / +383.7
     - +162.0 / +163.5 / +280.7 / +273.3
     - +364.4
   * - 2
     - +163.2
     - +392.1 / +379.0 / +364.8 / +361.4
     - +297.9 / +300.9 / +407.2 / +405.7
     - +309.1
   * - 3
     - +153.0
     - +321.8 / +325.2 / +339.7 / +343.9
     - +251.4 / +254.1 / +360.5 / +362.5
     - +314.6

Hold at FF into the SRAMs (bank registers to SRAM), banks 0 to 3 of each group: group 0 -1.4 / -7.5 / -3.8 / -3.8; group 1 -5.2 / +3.9 / -5.0 / +4.4; group 2 -4.7 / -3.0 / -4.9 / +3.3; group 3 -0.6 / +27.7 / -4.6 / -4.7 ps.

The hold misses into the SRAMs are taken by the SRAM clock advance that the
tree builds (70 to 91 ps). On the routed layout every bank has the 5 edges
and the same path structure (fetch latency below).

Own checks
----------

Own checks on this layout (``make VARIANT=sq own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 24 chains of 551 to 552 flops, 179 lockup latches, every pattern
       intact; first read failed on chains 11 and 13 (see below)
   * - reset X, random start, enable checks and proofs
     - pass (the RTL's, shared with release 1.4)
   * - SLVT share
     - 16.75% (8,473 of 50,577)
   * - fetch latency
     - 5 edges for all 16 banks, one path structure, worst stage +64 ps
   * - idle power ratio
     - 9.53%
   * - clock-tree slew
     - worst 77.5 ps (``func``, SS, ``clkbuf_3_0__f_clk/A``), limit 80 ps
   * - spare cells
     - 613 in 47 groups (16 of 17 cells, 31 of 11), every logic cell within
       35.94 um, 1.20%; release 1.1's change fits the 16 groups at the
       register port
   * - hold-fix
     - 1,315 cells (limit 2,000); 130 hold buffers at scan inputs (open)
   * - insertion delay
     - 363.8, 270.4 and 217.6 ps at SS, TT and FF
   * - leakage
     - 1.031 mW at SS, idle window (open)
   * - port groups
     - register port +6.7 / +4.0 ps (open); every other group 0 or more,
       the least +15.3 ps (``pcm_out``)

The scan-shift check first read chains 11 and 13 as ending at their last
flop. The flow's hold repair had put a buffer in front of ``scan_out[11]``
and ``scan_out[13]``, driving the port's own net, and the netlist reader
knew an output port only through an assignment. It now takes the port's own
net as a load too (``scripts/netlist.py``), and every chain reads whole; the
1.5:1 layout's chains read as before.

Leakage. The square has 8,473 SLVT logic cells against the 1.5:1 layout's
3,559, 2,314 of them repair buffers and inverters (388 on the 1.5:1 die),
and its standard cells leak 1.031 mW at SS in the idle window, SLVT
0.828 mW of it. A trial with the repair's setup margin at 10 ps in place of
20 (scratch build, same floorplan) left 6,385 SLVT cells and ended the
recovery at -17.6 ps, so the SLVT cells stand on paths that need them. The
item stays open.

Hand-off. ``make VARIANT=sq handoff`` built the GDS, LEF, netlist, SPEF and
the three timing views, and its constraint check failed at SS in mode
``func``: 16 of 308 ports below 0 with the delivered constraints, the worst
``reg_rdata[18]`` at -11.1 ps, 18.2 ps below the block's own. The check
stops at its first failing corner. A trial with the port's leaf buffers
enlarged to BUFx12f (scratch build) raised the read data to +14.3 ps by the
flow's extraction and -3.4 ps with the delivered constraints, but left the
port's input hold at +6.8 ps against the +8 ps goal, and was not taken.

DRC draws. Sign-off's DRC in this run and ``make VARIANT=sq drc-draws``
(seeds 31 to 36, 39 and 40, three at a time at 3 threads, about 20 minutes
each) all passed. Together they held 302 of the 576 windows and 83.4% of
the signal wire. Of the 274 windows that were never drawn, 41 hold no
signal wire, 96 less than 258 um of it and 137 more, 14.7% of the wire
between them.
