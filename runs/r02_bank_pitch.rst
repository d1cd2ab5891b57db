r02 Bank pitch of 84.024 um
===========================

The first floorplan stacked the two banks of each column 84.024 um apart, as
planned, which puts every M4 pin of both the flipped and the unflipped bank
on a track. Routed, it left 23 router violations, 18 of them metal spacing
and 5 corner spacing, all on M4 between the stacked macros. The macros'
obstructions cover M1 to M4 whole, so the 0.024 um gap between them is under
M4's 0.072 um wide-metal spacing. Spine macros stacked closer broke the M1
to M3 spacing as well.

Fix: the upper bank stands 84.072 um above the lower one, the first pitch
that keeps the pins on track and the 0.072 um gap. The floorplan check now
also fails any two macros closer than 0.072 um that do not touch. The next
routing (r04) had no violations.

This run was made on an earlier netlist of the same RTL in a scratch build
and its log was not kept.
