r03 Bank group registers fenced into their channels
===================================================

The placed design (r04 layout before this trial) puts the outer groups'
address and read registers in the inner groups' channels and the spine
rather than in their own channels, as the placer pulls them toward the
crossbar. A trial fenced each group's cells into its own 20 um channel.

.. list-table::
   :header-rows: 1

   * - figure after the clock tree and repair
     - unfenced
     - fenced
   * - worst setup slack
     - +1 ps
     - -373 ps
   * - clock skew
     - about 370 ps at setup
     - 509 ps
   * - hold buffers
     - about 3,000
     - about 4,900

The fence forces the outer group's read data to cross an inner group in one
cycle after the group read register, where the unfenced layout splits that
distance between the group register and the port register. It was reverted.
The fetch latency stays at 5 cycles for every bank either way, since the
stages are registers, not places.

This trial ran in a scratch build on the same netlist and its log was not
kept.
