r15 The ECO stage for STATUS.STOPPED
====================================

Release 1.1 adds STATUS.STOPPED and moves the ID to 0x4E564302 as an ECO on
the routed database of release 1.0. The patched copy of the sources is
synthesized, ``scripts/eco_cones.py`` finds what it adds to the routed 1.0
netlist, and ``flow/eco_stopped.tcl`` places and routes that on the 1.0
database. The base rebuilt from commit cb8438e gave the DEF of runs r11 and
r13 byte for byte (sha256 98c40755...). Five tries decided how the stage
works. Each was judged with ``signoff run signoff/nvc_stopped.toml --only``
on the checks that it touched.

Changed points
--------------

The first signatures came from 2,048 patterns of evenly random leaves. They
found read data bits 1 and 6 changed and missed bit 0: bit 0 loses the ID
term, and with 20 read selects each on half the time the other terms hide it
in all but a few patterns (bit 6 differed in one pattern of 2,048). The
patterns now come in blocks in which every leaf is on with probabilities
from 1/64 to 63/64, 5,632 patterns in all. They find bits 0, 1 and 6 and the
new register, and nothing else.

False matches
-------------

With the biased patterns alone, sign-off's equivalence check failed and the
slack check found an input-to-output path that the RTL does not have:

.. code-block:: text

   fail registers: 1 of 13265 registers' next states differ from the synthesised netlist: u_regs.stopped
   fail output_setup/func/SS: -0.29349 ns (at least 0), reg_addr[7] to reg_rdata[6]; 2 of 76 endpoints miss

The reset input of the last gate of read data bit 6 had taken a net whose
signature equalled the synchronized reset's but which is a function of
``reg_addr``: the two differ only where a wide decode is true, which no
pattern reached. Every proposed match is now proved by the solver (z3)
before it is used, and 81 proposals were refuted. Equivalence then passed
all 6 items, with 13,237 registers' clocks and resets proved and the
next state of every register equal.

Loads on the base
-----------------

With proved matches tapped directly, setup fell from +39.2 to +22.9 ps at
SS, on ``u_regs.scale1[0]`` to ``u_sampler.scaled_first[23]``. The new read
data cones load register outputs that also start the base's critical paths.
A tap on a net with less than 60 ps of setup slack now goes through a buffer
beside the net's driver (13 such taps), so the base net sees only the
buffer's pin and a short wire. STOPPED's scan link to its neighbour had +2.0
ps of hold at FF and got a hold buffer, as the scan links of the base do.

.. list-table::
   :header-rows: 1

   * - figure
     - direct taps
     - tap and hold buffers
   * - setup at SS
     - +22.9 ps
     - +38.7 ps (a 1.0 path, ``reg_addr[5]`` to ``clockgate$_21/ENA``)
   * - hold at FF
     - +2.0 ps (STOPPED's scan link)
     - +9.8 ps (the 1.0 worst, a scan link in gate unit 1)
   * - STOPPED's scan link, hold at FF
     - +2.0 ps
     - +15.1 ps
   * - cells added
     - 43
     - 57

Holding the other wires
-----------------------

An incremental route with the edited nets' pins changed rerouted the 117
edited nets of the base and moved 7 others to make way (``_02285_``,
``_02313_``, ``_02366_``, ``_17322_``, ``_18720_``, ``_25137_``,
``net3332``), by a few vias and short jogs each. Setting dont_touch on the
other nets changed nothing. Marking every net that the edit does not touch
as special wiring for the detailed route, and clearing the mark afterwards,
held them: a comparison of the two DEFs net by net found routing changed on
the edited nets alone, and the router's check of the whole design, with
every net regular again, found 0 violations. The frozen check agrees:
``nets_rerouted`` equals the 171 nets that the script edits (57 outputs of
new cells and 114 nets of the base whose pins change).

What was not checked here
-------------------------

The tries ran sign-off's logic and timing checks only. DRC, LVS, power, IR
drop, the bench, mutants and the faults ran in the release run (r16).
