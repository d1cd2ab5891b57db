r31 The square's first placements
=================================

The square variant's first floorplan (commit 24c747f) put the 16 banks in a
north and a south row of eight columns with 19.224 um channels, the
embedding table in the north row's end slot, the state and distribution RAMs
stacked in the south row's end slot, both slots at the east end, and the
activation copies in the spine against the backs of each row's middle banks.
The 207 weight-load and register-port pins alternate between M4 and M6 on
the west edge, 0.288 um apart, and the 84 feature and PCM pins sit on M4 on
the east edge, both centred on the spine. Synthesis is release 1.4's
netlist, 42,145 cells. Each trial below changed the floorplan alone, ran to
detailed placement at 8 threads in a scratch folder (about a minute and a
half), and was read with ``make placed-timing``: setup at SS and hold at FF,
ideal clocks, the placement's wires, one corner a session.

Placed timing by class
----------------------

The first floorplan against release 1.4's flow on its own 1.5:1 floorplan,
read the same way (ps):

.. list-table::
   :header-rows: 1

   * - class
     - 1.5:1 setup SS
     - square setup SS
     - 1.5:1 hold FF
     - square hold FF
   * - register port in / out
     - +5.6 / -45.5
     - -99.8 / -55.3
     - +7.5 / +43.9
     - +33.6 / +101.5
   * - weight load in / out
     - +123.0 / +47.3
     - +67.5 / +10.0
     - +4.9 / +93.3
     - +8.5 / +112.1
   * - features in / out
     - +90.0 / +15.1
     - +124.3 / +15.6
     - +40.9 / +118.7
     - +12.8 / +102.5
   * - PCM in / out
     - +188.6 / +95.9
     - +260.1 / +62.3
     - +66.1 / +71.0
     - +31.3 / +50.5
   * - fetch: issue to bank, bank registers to SRAM
     - +97.8 / +180.9
     - +75.1 / +342.2
     - +90.3 / -5.8
     - +116.6 / -6.4
   * - fetch: SRAM to group, group to port, port to lane
     - +141.4 / +34.6 / +412.6
     - +269.0 / +255.5 / +472.2
     - +203.8 / +87.0 / +37.7
     - +208.3 / +55.0 / +33.0
   * - multiply, accumulator loop
     - -21.8 / -6.2
     - -23.7 / -13.5
     - +34.0 / +30.4
     - +34.5 / +30.7
   * - gate units, sampler, sequencer
     - -51.0 / -35.3 / +40.5
     - -75.2 / -98.5 / +40.7
     - +26.3 / +33.2 / +33.2
     - +25.9 / +33.3 / +33.3
   * - root clock-gate enables
     - +122.7
     - +95.0
     - +40.2
     - +39.8

The fetch stages gain on the square: every bank's read data pins face the
spine, so the SRAM-to-group stage gains 128 ps and the group-to-port stage
221 ps. The hold misses into the SRAMs (-6.4 ps, bank write data) are the
same on both and are taken by the SRAM clock advance that the tree builds.
Per bank, the worst SRAM-to-group path was +269.0 ps on
``u_group0.u_bank0`` and the worst group-to-port path +255.5 ps from group 2.

The register port's inputs were 105 ps worse than on the 1.5:1 die:

.. code-block:: text

   reg_req                    509.4
   input101/Y        (44,130) 541.1
   _50971_/Y         (45,127) 708.8    decode, fanning out across the spine
   _50977_/Y        (118,126) 825.3
   u_regs.read_select[19]/D  (138,114) 828.9   slack -99.8

The placer drew the register port's registers (254, centroid 129, 122 um)
to the middle of the die, between the MAC ports that filled the west half
and the gate units at the east end by the state RAM. On the 1.5:1 die they
stood within 11 x 25 um of their pins. The sampler's -98.5 ps was its own
multiply (``u_regs.scale2[5]`` to ``u_sampler.scaled_second[27]``), all
within 15 um, which repair closes.

The spare-cell script placed 45 groups on the first floorplan, 29 of the
grid with 11 cells and the register port's cluster of 16 with 17, 591 cells
or 1.26% of 46,949, with no row farther than 37.36 um from a group. With
the full 17 cells in every group the same 45 would have been 765 cells,
about 1.6%.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - register port in / out
     - worst of the rest
   * - first
     - as above
     - -99.8 / -55.3
     - sampler -98.5
   * - C
     - state RAM in the south row's slot at the west end, distribution RAM in the spine
     - -41.4 / -65.0
     - accumulator -51.3
   * - F
     - state RAM in the spine against the south row's first two pairs, distribution RAM in the east slot
     - -34.0 / -55.3
     - gate units -92.9
   * - L
     - first floorplan, register port's registers in a region at the west end of the spine
     - -79.8 / -53.1
     - sampler -69.0
   * - I to K
     - placer's timing weights raised from 5 to 20
     - -33.5 to -74.0
     - not kept

A region made in the floorplan script held nothing: the scan swap after the
floorplan replaces every flop, and the group lost its members (254 at the
floorplan, 23 after the swap, none after global placement). Made after the
swap (``flow/register_port_region.tcl``), the region kept all 254 registers
within 10 to 30 um of the pins. The inputs' placed slack stayed low in L
because the estimate there has no buffering of the decode nets, which fan
out to 254 registers; routed, the region decided (run r32). Raising the
placer's timing weights moved the classes by tens of ps from draw to draw in
both directions, and was dropped.

Decision: the state RAM in the spine against the south row's first two
pairs (trial F), where the gate units gather next to the register port whose
read data carry their GRU B state, the distribution RAM in the east slot by
the sampler, and the register port region. Run r32 routes it.

Not run: routing, sign-off and the own checks of these trials. The trial
folders were scratch builds and their logs were not kept.
