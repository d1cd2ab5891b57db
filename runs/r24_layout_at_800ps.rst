r24 Release 1.3's layout flow at 800 ps
=======================================

The first layout of the grade ran release 1.3's folded RTL (commit 09f0736)
through release 1.3's flow with the constraints at 800 ps and the
clock-path transition limit at 80 ps, and nothing else changed (commit
d4521fc, at 8 threads). Synthesis gave 41,571 cells with 13,239 registers
and estimated the clock missed by 108 ps (gatesyn's FLOW-040). Synthesis,
floorplan and placement took 55 s, the tree and routing 2 min 14 s, and the
threshold recovery, final report and GDS 55 s.

Placed timing by class
----------------------

``scripts/placed_timing.tcl`` read the detailed placement (``3_place.odb``)
with ideal clocks and the placement's wire estimate, setup at SS and hold
at FF, in one session a corner. The worst path of each class (slack in ps):

.. list-table::
   :header-rows: 1

   * - class
     - setup SS
     - hold FF
     - worst setup path
   * - register port in
     - -5.1
     - +10.5
     - ``reg_addr[9]`` to ``u_regs.cmd_start``
   * - register port out
     - -24.5
     - +53.5
     - ``u_gate0.hb_state[0]`` to ``reg_rdata[0]``
   * - weight load in / out
     - +118.0 / +90.3
     - +5.2 / +82.3
     - ``wld_valid`` to ``u_wload.load_count[12]``
   * - features in / out
     - +97.3 / +57.1
     - +34.9 / +128.9
     - ``feat_valid`` to ``u_front.word_count[2]``
   * - PCM in / out
     - +211.0 / +53.4
     - +61.5 / +57.5
     - ``u_front.pcm_full`` to ``pcm_valid``
   * - fetch, issue to bank address
     - +1.5
     - +76.0
     - ``u_seq.issue_address1[7]`` to ``u_group3.bank_address[2][3]``
   * - fetch, bank registers to SRAM
     - +181.9
     - -6.9
     - ``u_group0.bank_wdata[60]`` to ``u_group0.u_bank0.u_ram/wd_in[60]``
   * - fetch, SRAM to group register
     - -25.1
     - +205.4
     - ``u_group0.u_bank1.u_ram/rd_out[26]`` to ``u_group0.group_data[26]``
   * - fetch, group to port register
     - +87.7
     - +79.4
     - ``u_group1.group_data[28]`` to ``u_xbar.port_word0[28]``
   * - fetch, port register to lane
     - +418.5
     - +37.4
     - ``u_xbar.port_word1[63]`` to ``u_mac1.u_lane7.operand[7]``
   * - multiply
     - +8.4
     - +32.4
     - ``u_operand1.operand[0]`` to ``u_mac1.u_lane6.product[14]``
   * - accumulator loop
     - +14.4
     - +31.2
     - ``u_mac1.u_lane2.acc[0]`` to ``u_mac1.u_lane2.acc[19]``
   * - gate units
     - -48.1
     - +27.0
     - ``u_mac1.drain_value[0]`` to ``u_gate0.entry_sum[23]``
   * - sampler
     - -33.6
     - +35.0
     - ``u_sampler.multiplier[0]`` to ``u_sampler.target[31]``
   * - sequencer
     - +50.0
     - +33.7
     - ``u_seq.sample_count[1]`` to ``u_seq.sample_count[22]``
   * - clock-gate enables
     - +58.1
     - +27.2
     - ``reg_addr[9]`` to ``clockgate$_23/ENA``

Worst setup -50.4 ps (``u_group0.read_bank2[0]`` to
``u_group0.group_data[26]``), TNS -613 ps, before any timing repair. The
fetch misses are one bit each: the other SRAM-to-group paths have more than
160 ps, and the SRAM clock advance, built with the tree, gives these paths
about 80 ps more and takes the -6.9 ps of hold into the SRAMs away. Scan
paths are not timed in this mode and were not read at placement.

Routed
------

After the tree, the repair, routing and the threshold recovery (target
33 ps, release 1.3's), the flow's extraction read -15.7 ps at SS. The 40
worst endpoints lay between -15.7 and -11.1 ps in four classes: multiplies
(``u_operand1.operand[2]`` to ``u_mac1.u_lane7.product[14]``), the dumps
into the gate units (``u_mac0.drain_lane[0]`` to
``u_gate0.entry_addend[11]``), the scale registers into the sampler
(``u_regs.scale2[7]`` to ``u_sampler.scaled_second[27]``) and the register
port's inputs (``reg_addr[6]`` to ``u_regs.cfg_error``, -15.5 ps). The
read data were at -4.5 ps.

.. code-block:: text

   u_operand1.operand[2]/CLK   clock network delay  464.2 (late, launch)
   u_mac1.u_lane7.product[14]  clock network delay  382.9 (early, capture)
                               clock reconvergence pessimism  +16.9
   slack (VIOLATED)                                              -15.7

The cause is the tree, not the logic. Launch and capture share only the
first three buffers, about 120 ps, and the 5% derates on the other 330 ps,
with the slower edges of the early analysis, put 70 to 80 ps between the
late launch and the early capture of registers with nearly equal mean
arrivals (453 and 464 ps). Every path between units that split near the
root pays this. The RVT clock buffers of the flow's first flavor made the
tree 459 ps deep at SS (428 to 508 ps at the registers), with release
1.1's root buffer on top. Run r26 takes LVT clock buffers.

The register port's inputs pay the same derate against the mean arrival,
with no reconvergence credit for a port, and on top of it ``u_regs`` was
clocked 60 ps before the mean at SS, so hold buffers at FF came on the
input paths (``hold20352`` on ``reg_addr[6]``).

.. list-table::
   :header-rows: 1

   * - figure
     - r24
   * - setup at SS, flow's extraction
     - -15.7 ps
   * - worst placed setup, ideal clocks
     - -50.4 ps
   * - global-route overflow
     - 2 gcell edges, each with free tracks
   * - router violations
     - 0
   * - area, cells and macros
     - 34,667 um2 (57% utilization)

Not run: sign-off, hold at sign-off, the own checks.
