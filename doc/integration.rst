Integration notes
=================

The block ``nvc`` is delivered as a hard macro for the audio subsystem: a
rectangle of 305.964 x 203.850 um with signal pins on three edges, supply
pins on M9, and one clock. The ports and registers are specified in the
interface document (Herford-NVC interface), and the function, the budgets
and the floorplan in the specification (Herford-NVC vocoder engine
specification). Figures here come from sign-off run r11 (commit 057d9ce)
unless another run is named; those of release 1.2 come from runs r19 and
r20, those of release 1.3 from runs r22 and r23, those of release 1.4
from run r29, and those of release 1.5's square derivative from run r37.

Release 1.6: register port closed on both layouts
--------------------------------------------------

Release 1.6 is not yet released. It lays out both chips' blocks again with
the same register map, ID, ports, pins, pin order and outlines, and closes
the register port's reserve and its delivered constraints. The function is
release 1.4's but for two repairs of the command decode: a STOP reaches the
run one edge earlier, and a request sampled at the edge at which a run
begins is judged as during the run (interface, Commands and Requests that
meet). Mode ``shift``'s constraints leave ``scan_en`` free, so that every
register is clocked and every shift path is timed (Exceptions). Its
figures for each chip will stand here once its release run has given them;
those of its layouts so far are in the records of runs r40 to r46.

The delivered constraints go back to the mean early and the mean late
clock arrival over every flop at their corner, as Port delays defines them,
in place of the arrivals of the register nearest the mean that releases 1.4
and 1.5 delivered. One script (``scripts/delivered_arrival.tcl``) computes
the pair in a session of one corner, on the routed, extracted database, and
the hand-off check fails a file whose figures differ from the database's by
more than 0.05 ps. On run r45's layouts every register-port path meets 0 ps
with them at SS and FF: the read data keep +19.9 ps (first chip) and
+17.3 ps (second chip) of setup and +18.1 and +24.1 ps of hold, and the
inputs +34.3 and +37.2 ps of setup and +8.1 and +6.4 ps of hold. The
register port's clock now leads the mean by about 11 ps at SS and 8 ps at FF
on the first chip's layout and 15 and 2 ps on the second's.

Release 1.5: square derivative
------------------------------

The square derivative is release 1.4's block for a second chip: the same
RTL, function, register map, ID 0x4E564303, ports and 800 ps grade, laid out
in a square of 239.976 x 239.760 um with its audio DSP to the east and the
fabric to the west. Its views are built with ``make VARIANT=sq handoff``
into ``build/nvc_sq/handoff``, with the same files and checks as release
1.4's (Views), and release 1.4's views with ``make handoff`` into
``build/nvc/handoff``.

.. list-table::
   :header-rows: 1

   * - item
     - square derivative
   * - outline
     - 239.976 x 239.760 um, 57,536.6 um2; core from (1.08, 1.08), 237.816 x
       237.600 um
   * - supply pins
     - VDD and VSS on M9, 11 straps each of 1.6 um at a 21.6 um pitch, as in
       release 1.4
   * - clock
     - 800 ps in ``func`` and 10 ns in ``shift``, as in release 1.4; port
       delays of 400, 360, 445 and 480 ps
   * - insertion delay
     - the mean clock arrival at the registers is 365.7, 272.1 and 219.3 ps
       at SS, TT and FF (``make VARIANT=sq insertion-delay``), 9.8, 8.9 and
       8.2 ps later than release 1.4's 1.5:1 layout. The chip balances its
       clock to these figures
   * - netlist and scan chains
     - 42,145 logic cells at synthesis, 51,005 placed of which 613 spare; 24
       chains of 550 to 552 flops with 267 lockup latches
       (``nvc_scan_chains``)
   * - power
     - 45.38 mW at TT in the active window (sign-off), of which sign-off
       counts 19.9 mW in the SRAM macros (estimates); standard-cell leakage at SS in the idle window
       0.585 mW, within the 0.753 mW of release 1.1
   * - fetch latency and idle ratio on the routed database
     - 5 clock edges from address issue to lane operand for all 16 banks, one
       path structure, the least stage slack 9 ps at SS; idle power 9.33% of
       the active window's at TT (2.163 against 23.173 mW)

Pins by edge
~~~~~~~~~~~~

Pins are 0.192 um long and on the routing tracks. The pin order below is
the one that the pin script writes.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer, pitch
   * - west, north to south
     - ``wld_valid``, ``wld_ready``, ``wld_data[0]`` to ``[63]``,
       ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr[0]`` to ``[9]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``,
       ``wld_data[64]`` to ``[127]``, from y = 149.532 to 90.204 um
     - M4 and M6 in turn, 0.288 um (0.576 um between pins of one layer)
   * - east, north to south
     - ``feat_valid``, ``feat_ready``, ``feat_data[0]`` to ``[63]``,
       ``pcm_valid``, ``pcm_ready``, ``pcm_data[0]`` to ``[15]``, centred on
       y = 119.88 um
     - M4, 0.336 um
   * - north, west to east
     - ``clk``, ``rst_n``, either side of x = 119.988 um
     - M5, 0.336 um
   * - south, west to east
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[11]``, ``scan_out[11]``,
       ``scan_en``, ``scan_in[12]``, ``scan_out[12]`` to ``scan_in[23]``,
       ``scan_out[23]``, ``scan_en`` at the centre
     - M5, 0.336 um

Timing views against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare HANDOFF_BEFORE=build/nvc/handoff
HANDOFF_AFTER=build/nvc_sq/handoff`` compares every arc. At SS the setup
constraints (rising clock) of the inputs move by -6.0 to +106.9 ps on
``feat_*``, +48.8 to +69.2 ps on ``pcm_ready``, -119.4 to +11.3 ps on
``wld_*`` and -51.5 to +43.1 ps on ``reg_*``, and their hold constraints by
-90.6 to -11.3, -56.2 to -33.2, -14.3 to +105.5 and -33.3 to +48.7 ps.
Where both views have a clock-to-output arc at SS (cell rise and cell
fall), those of ``pcm_*`` move by -142.6 to +88.2 ps and those of ``reg_*``
by -26.0 to +100.4 ps; 10 arcs on 7 pins of the register port and 29 on 10
pins of the PCM port are written in one of the two views only and are not
compared. The abstract is new: the outline and every pin differ from
release 1.4's.

Port slack with the delivered constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the delivered constraints 18 of the 308 ports miss setup in mode
``func`` at SS (open): ``reg_ack`` and 17 of the read data bits, the worst
``reg_rdata[22]`` by 4.1 ps, from ``u_regs.read_select[13]``. Every other
port meets setup and hold in both modes at SS, TT and FF; the least hold is
+11.3 ps at ``reg_we`` at FF. The outputs read 10.5 ps (FF) to 31.2 ps (TT)
less than with the block's own constraints, because a number carries no
clock reconvergence credit. The numbers are the arrivals of the register
nearest the mean (334.4 ps early and 396.7 ps late at SS); run r35's
layout had the same mean and the same read data paths, but its pick
arrived 5.3 ps later on the early side, and only one port missed, by
1.5 ps. A chip that integrates the square must give the register port's
outputs 4.1 ps of its own budget or take the block's own constraints with
the tree's arrival.

Release 1.4
-----------

Release 1.4 is the 1.25 GHz grade of release 1.3: the functional clock is
800 ps at SS, and the function, the register map and ID 0x4E564303 are
release 1.3's, cycle for cycle at every port. The layout inside the outline
is new. What chip integration sees change:

.. list-table::
   :header-rows: 1

   * - item
     - change in release 1.4
   * - clock
     - 800 ps in ``func`` (888 ps before), 10 ns in ``shift``; the delivered
       constraints carry the new period. The port delays stay in
       picoseconds (400, 360, 445 and 480 ps)
   * - insertion delay
     - the mean clock arrival at the registers is 355.9, 263.2 and 211.1 ps
       at SS, TT and FF, 82.8, 50.6 and 31.0 ps earlier than release 1.3's
       (``make insertion-delay``). The chip balances its clock against
       these figures and times its ports from them; the timing views give
       the clock tree path of ``clk`` 82 to 102 ps shorter at SS, 52 to
       60 ps at TT and 34 to 36 ps at FF
   * - ports, pins, outline, abstract
     - unchanged; ``nvc.lef`` is release 1.3's byte for byte, and sign-off's
       frozen check holds the pins, their order, the outline and the ports
       to the rebuilt release 1.3 layout
   * - timing views
     - 310 of the 342 pins change by more than 0.5 ps at SS (``make
       handoff-compare``). At SS the setup constraints of the inputs move by
       -18.9 to +89.5 ps on ``feat_*``, +16.7 to +97.0 ps on ``wld_*``,
       -20.8 to +81.2 ps on ``reg_*`` and +107.6 to +115.0 ps on
       ``pcm_ready``, and their hold constraints fall by 30 to 127 ps, both
       mostly from the shorter tree. Many clock-to-output arcs of the
       outputs are written as new groups and are not compared arc for arc;
       where both views have them at TT, the register port's fall by 99 to
       191 ps. The minimum period of ``clk`` is 66 ps shorter at SS
   * - port slack with the delivered constraints
     - every port has 0 or more setup and hold slack in both modes at SS,
       TT and FF; the least are +4.5 ps of setup on ``reg_rdata[2]`` at SS
       and +8.9 ps of hold on ``reg_we`` at FF. The delivered constraints
       give output paths about 23 ps less than the block's own, since a
       number gets no clock reconvergence credit
   * - netlist and scan chains
     - a new netlist: 42,145 logic cells at synthesis and 50,869 placed,
       714 of them spare; 24 chains of 551 to 553 flops with 135 lockup
       latches (``nvc_scan_chains`` gives the order and inversion)
   * - power
     - 45.90 mW at TT in the active window (sign-off), of which the SRAM
       estimates are 19.89 mW; standard-cell leakage at SS in the idle
       window 0.607 mW
   * - spare cells
     - 714 in 42 groups, every logic cell within 37.5 um of a group with
       each type; release 1.1's change fits the groups within 40 um of the
       register port. The register port keeps +18.4 ps of setup on its
       inputs and +26.1 ps on its read data, short of the +35 ps that a
       register-map change in spare cells was to have (open)

Release 1.3
-----------

Release 1.3 is a metal revision of release 1.2. It adds STATUS bit 7,
FEAT_LATE, and reads 0x4E564303 in ID (interface, Registers). Every cell of
release 1.2 keeps its master and place, fill and taps included, and only
metal and via masks are made anew. What chip integration sees change:

.. list-table::
   :header-rows: 1

   * - item
     - change in release 1.3
   * - register map
     - ID 0x4E564303 (0x4E564302 in 1.1 and 1.2), STATUS bit 7 FEAT_LATE,
       which 1.2 reads as 0. Firmware that must run on both reads ID first.
       Nothing else of the register map or the commands changes
   * - ports, pins, outline, abstract
     - unchanged; ``nvc.lef`` is release 1.2's byte for byte, and sign-off's
       frozen check holds the base layers, pins, their order, the outline and
       the ports to the rebuilt release 1.2 layout
   * - timing views
     - 34 of the 342 pins change by more than 0.5 ps at SS (31 at TT, 26 at
       FF), all on the register port (``make handoff-compare``). The late
       clock-to-output arcs of ``reg_rdata[7]`` and ``reg_rdata[0]`` grow by
       34.3 and 23.0 ps at SS, since each passes two spare stages now; those
       of the other read data bits by up to 9.6 ps, since the change loads
       copies of the read selects of ID and STATUS; the hold constraints of
       ``reg_req``, ``reg_we`` and ``reg_addr`` by up to 6.6 ps, since two
       register port clock leaves carry one more sink each. Sign-off reads
       ``reg_rdata[7]`` at +61.0 ps and ``reg_rdata[0]`` at +62.7 ps at SS,
       against +95.3 and +85.1 ps in release 1.2 (run r22)
   * - netlist and scan chains
     - no cell added, removed, moved or resized; 14 spare cells are taken and
       now count as logic cells (``nvc_change_list`` in the hand-off gives
       each with its connections, and the 34 nets edited). The two new
       registers, ``spare_g35_flop_0`` (FEAT_LATE) and ``spare_g35_flop_1``
       (SAMPLE_COUNT not zero), are scan flops of chain 7, which grows from
       552 to 554 flops; ``nvc_scan_chains`` gives the new order and
       inversion
   * - layout
     - shapes change on M2 to M7 and V1 to V6, 12 masks, by at most 2.6 um2
       a layer; well, fin, active, gate, gate cut, the selects, LIG, LISD, V0,
       M1, V7, M8, V8, M9 and the threshold voltage markers are unchanged
       (``make masks``)
   * - spare cells left
     - 700 of 714, every type in every group but the four groups that gave
       cells; within 40 um of the register port 30 NAND2, 30 NOR2, 31 AOI21,
       30 OAI21, 29 INV, 62 buffers and 30 flops remain, and every logic cell
       still has a group with each type within 37.4 um (``make
       spare-cells-1-3``)
   * - power
     - 41.07 mW at TT in the active window, against 41.06 mW (sign-off, run
       r22); the two new registers run on free clock leaves

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function for the chip's next
revision: the same register map, ports, outline, pins and pin order, and a
clock insertion delay within 10 ps of release 1.1's at each corner, so that
the chip's floorplan, its routing to the block and its clock balance stay.
Every mask is new. What chip integration sees change:

.. list-table::
   :header-rows: 1

   * - item
     - change in release 1.2
   * - register map, ports, outline, pins and pin order
     - unchanged; ``nvc.lef`` is release 1.1's byte for byte, and sign-off's
       frozen check holds the pins, their order, the outline and the ports
       to release 1.1's rebuilt layout (run r19)
   * - clock insertion delay
     - the mean clock arrival at the registers, from which every port budget
       counts, is 438.7, 313.8 and 242.1 ps at SS, TT and FF, against
       441.0, 310.8 and 236.7 ps in release 1.1 (within the 10 ps that the
       chip's clock balance allows). The spread is wider: the timing views'
       clock tree path at the smallest input slew runs from 326.5 to 490.9 ps
       at SS, against 307.3 to 463.4 ps, because the registers on the
       ungated branch keep the new root buffer's delay while the gated
       leaves lost their buffers
   * - timing views
     - 310 of the 342 pins change by more than 0.5 ps at each corner
       (``make handoff-compare``). At SS the setup constraints of the
       functional inputs move by -53 to +128 ps and their hold constraints
       by -100 to +56 ps, and the clock-to-output arcs of the functional
       outputs by -103 to +164 ps; scan ports move by up to 214 ps. Every
       port still meets its budget from the mean arrival (sign-off's port
       budgets and port skew, run r19), so the chip's own timing of the
       ports must be run again on the new views
   * - netlist and scan chains
     - a new netlist: 13,237 scan flops in 24 chains of 551 to 552, ordered
       after the clock tree, with 163 lockup latches (``scan_lockup_N``);
       ``nvc_scan_chains`` gives each chain's order and inversion. 84 spare
       flops are in no chain
   * - spare cells
     - 714 cells in 42 groups (``spare_gN_*``), fixed, inputs tied low,
       outputs open; they are for metal-only changes of this layout
       (specification, Spare cells)
   * - power
     - 41.06 mW at TT in the active window, against 42.41 mW (sign-off, run
       r19); the power table below is release 1.2's
   * - layout
     - every mask is new


Release 1.1
-----------

Release 1.1 adds STATUS.STOPPED and reads 0x4E564302 in ID (interface,
Registers and Commands). It was made as an ECO on the routed database of
release 1.0, so the outline, the pins and their order, the macros, the
supply grid, the clock tree's cells and every standard cell of 1.0 stay where
they were. What chip integration sees change:

.. list-table::
   :header-rows: 1

   * - item
     - change in release 1.1
   * - register map
     - ID 0x4E564302 (0x4E564301 in 1.0), STATUS bit 6 STOPPED; firmware
       that must also run on 1.0 reads ID first, since 1.0 reads bit 6 as 0
   * - ports, pins, outline, abstract
     - unchanged; ``nvc.lef`` is release 1.0's byte for byte
   * - timing views
     - the late clock-to-output arcs of ``reg_rdata`` grow at SS by 40 to
       90 ps on bits 0, 1 and 6 and by up to 64 ps on the other bits, since
       the new cones load the nets of the read select and acknowledge
       registers; the output budget of 480 ps is still met, with 35.2 ps to
       spare on ``reg_rdata[0]`` (run r16). ``reg_ack``, ``feat_ready``,
       ``pcm_valid`` and ``wld_ready`` move by up to 6 ps, and the setup and
       hold arcs of the register port's inputs by up to 3.4 ps. At SS 84 of
       the 342 pins change by more than 0.5 ps (79 at TT, 73 at FF), and no
       figure of the other pins moves by more
   * - netlist and scan chains
     - 57 cells added (the STOPPED register, 42 gates, 13 tap buffers and a
       hold buffer), none moved or removed; STOPPED is flop 276 of chain 3,
       which grows from 552 to 553 flops and now inverts (``scan_out[3]``
       gives the complement of ``scan_in[3]`` 553 shifts later)
   * - layout
     - shapes change on active, gate cut, LIG, LISD, V0, M1 to M7 with V1 to
       V6 and the SDT, SLVT and LVT markers, a few square microns each where
       new cells took the place of fill; well, fin, gate, the selects, V7,
       M8, V8 and M9 are unchanged
   * - parasitics and constraints
     - rebuilt from the ECO'd database; the 171 rerouted nets are the only
       ones whose parasitics change; in the delivered constraints only the
       mean clock arrival that the port delays count from moves, by 0.1 ps
       (402.3 and 479.7 ps at SS)

Views
-----

``make handoff`` writes the views of release 1.2 below into
``build/nvc/handoff`` from the signed-off layout. Those of earlier releases
are built from their commits (``make release-handoff`` for release 1.1).
They are built, not committed. With ``BUILD_DIR`` set,
they come from the layout of that build folder, which is first built to GDS
where it is not yet. The logs of the layout sessions, the constraints that
the timing views were made from and the results of the block's own
constraints that the constraint check compares with are kept in
``handoff_work`` beside the views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``nvc.gds``
     - the final GDS of the layout flow, copied
   * - abstract
     - ``nvc.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - timing, slow, typical and fast corners
     - ``nvc_SS.lib``, ``nvc_TT.lib``, ``nvc_FF.lib``
     - ``write_timing_model`` on the routed database, one corner a session
   * - netlist with scan
     - ``nvc.v``
     - the final netlist of the layout flow, copied
   * - parasitics
     - ``nvc.spef``
     - an extraction with the platform's RC rules
   * - constraints, functional mode at the slow, typical and fast corners
     - ``nvc_func_SS.sdc``, ``nvc_func_TT.sdc``, ``nvc_func_FF.sdc``
     - ``scripts/handoff_sdc.tcl`` on the routed database, one corner a
       session
   * - constraints, scan shift mode at the same corners
     - ``nvc_shift_SS.sdc``, ``nvc_shift_TT.sdc``, ``nvc_shift_FF.sdc``
     - as for mode ``func``
   * - scan chains
     - ``nvc_scan_chains``
     - ``scripts/scan_chains.py`` on ``nvc.v``

The target ends with a check of the views. Every file must exist and hold
data. The pins of the abstract, of the netlist and of each timing view must
equal the ports of the RTL in name and direction. The abstract must have a
power pin ``VDD`` and a ground pin ``VSS``, and the outline of the GDS must
equal the abstract's size. The latest clock to output must fall from the
slow view to the typical view to the fast view, which it would not if the
corners had been loaded together. Each chain of the scan chain description
must run from an input to an output of the RTL. For release 1.1 the
netlist must hold the register ``u_regs.stopped`` and the
description must place it on a chain. Each constraint file is checked as the
Constraints section describes. ``make handoff-bad-case`` runs the checks on
an abstract without the pin ``reg_ack``, on constraints with an output delay
on the missing port ``reg_done``, on constraints without the output delays
of ``wld_ready`` and, for release 1.1, on the views with the 1.0 netlist and
its chains, and each of them must fail.

The netlist holds no fill, tap or decap cells and no supply connections.
The SRAM macros inside the block are the kit's abstract fakeram models,
with typical-only timing and no layout. The block's GDS places them as
references with nothing drawn inside, so a chip-level DRC or LVS sees them as
black boxes.

Pins
----

Pins are 0.192 um long, on the routing tracks, seven tracks apart. The
north and south pins are on M5 and the west pins on M4.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - layer
   * - north, west to east
     - ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr[0]`` to ``[9]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``, ``clk``,
       ``rst_n``, ``wld_valid``, ``wld_ready``, ``wld_data[0]`` to
       ``[127]``; ``clk`` on the centre of the edge
     - M5
   * - west, north to south, from the top of the core
     - ``feat_valid``, ``feat_ready``, ``feat_data[0]`` to ``[63]``,
       ``pcm_valid``, ``pcm_ready``, ``pcm_data[0]`` to ``[15]``
     - M4
   * - south, west to east
     - ``scan_in[c]`` and ``scan_out[c]`` in pairs for chains 0 to 11,
       ``scan_en`` on the centre of the edge, then chains 12 to 23
     - M5

The east edge has no signal pins. Signals inside the block use M2 to M7.

The abstract obstructs every layer from M1 to M9 over the whole outline,
because the block's supply grid uses all of them, so nothing of the chip is
routed across the block. The obstruction covers the signal pins as well and
is not cut back around them. A router reaches each pin from outside the edge
on the pin's own layer and track.

``make abstract-access`` shows this by a route. A wrapper die extends 8.64 um
beyond the block on every side, a whole number of every track pitch of the
platform, so the block's tracks fall on the wrapper's. The abstract is fixed
in its middle, and each signal pin is joined to a port on the die edge facing
it, on the pin's layer and track. The supply pins are left unconnected. The
router's global and detailed route on M2 to M7 gave the figures below on the
layouts of runs r09 (commit f137a26) and r11 (commit 057d9ce) alike. With
the pin ``clk`` moved 5 um inside the edge, under the obstruction, the same
route ends with 3 shorts of ``clk`` against the block and the check fails
(``make abstract-access-bad-case``).

.. list-table::
   :header-rows: 1

   * - figure, layouts of runs r09 and r11
     - value
   * - signal nets, and nets routed to their pins
     - 342, 342
   * - violations after detailed routing
     - 0
   * - route session, 4 threads (r09) and 8 threads (r11)
     - 0.2 s
   * - whole target, abstract included
     - 1 s

Power
-----

``VDD`` and ``VSS`` are M9 straps 1.6 um wide at a 21.6 um pitch, which are
the block's supply pins. The chip's M8 and M9 grid joins them from above.
The block's own static drop is 0.63% (4.4 mV) at the workload's power with
every M9 pin held at the supply, so the chip's own drop down to M9 adds to
it within the specification's 3% a rail.

The table gives the block's power on the layout of release 1.2 (run r20),
from ``make power-table``. Each corner is reported in a session of its own
with that corner's cell libraries and sign-off's parasitics, over the
workload's active window (6,164 to 50,298 ns) and the idle window between two
samples (50,339 to 52,114 ns), with the activity that the idle-ratio check
records on the routed netlist. The leakage rows hold the standard cells'
leakage in the idle state, the 714 spare cells included.

The SRAM models are typical-only, so every SRAM figure is an estimate and is
the same at every corner. Reads are charged by the Liberty at 1.345 pJ for
each clock edge that reaches a macro, and each macro's leakage is taken at
the idle figure of 0.4 mW that the specification gives under Power grid, of
which the Liberty's own leakage is 0.1289 mW.

.. list-table::
   :header-rows: 1

   * - corner
     - state
     - standard cells (mW)
     - SRAMs, estimate (mW)
     - block (mW)
     - run
   * - SS
     - active window
     - 18.0
     - 18.8
     - 36.8
     - r20
   * - SS
     - idle window
     - 1.45
     - 8.40
     - 9.85
     - r20
   * - SS
     - leakage
     - 0.396
     - 8.40
     - 8.80
     - r20
   * - TT
     - active window
     - 22.3
     - 18.8
     - 41.1
     - r20
   * - TT
     - idle window
     - 1.39
     - 8.40
     - 9.79
     - r20
   * - TT
     - leakage
     - 0.0502
     - 8.40
     - 8.45
     - r20
   * - FF
     - active window
     - 28.9
     - 18.8
     - 47.6
     - r20
   * - FF
     - idle window
     - 1.76
     - 8.40
     - 10.2
     - r20
   * - FF
     - leakage
     - 0.0314
     - 8.40
     - 8.43
     - r20

At the typical corner the active window's 41.1 mW, of which the SRAMs draw
18.8 mW, is sign-off's power figure for runs r19 and r20 (42.4 mW in release
1.1), and the standard cells draw 6.2% of their active power while idle.
Of the standard cells' 22.3 mW, the clock network draws 6.65, the
registers 7.63, the other logic 7.78, the hold buffers 0.15, the lockup
latches 0.06 and the spare cells 0.03 (the JSON record beside the table
splits every figure further, by master and Vt class). The slow corner's standard cells leak most, because its
libraries are characterized at 100 C.

Clock and reset
---------------

``clk`` runs at 1.25 GHz (800 ps) in operation, from release 1.4 on, and
at up to 100 MHz for scan shift. Releases 1.0 to 1.3 ran at 1.125 GHz
(888 ps). The insertion delay to the registers, the mean clock arrival at
SS, TT and FF, is 355.9, 263.2 and 211.1 ps in release 1.4 (run r29) and
365.7, 272.1 and 219.3 ps in release 1.5's square (run r37). Every pin of
the clock tree has a transition of at most 80 ps, the limit that both
modes' constraints set from release 1.4 on (72.8 ps in run r29 and
73.2 ps in run r37). The block's input and output delays are counted
from the mean clock arrival at its registers, so a chip-level budget that
counts from the clock pin must add this insertion delay.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block, in and out
   * - features in, ``feat_*``
     - 400 ps
   * - PCM out, ``pcm_*``
     - 360 ps
   * - weight load, ``wld_*``
     - 445 ps
   * - register port, ``reg_*``
     - 480 ps

``rst_n`` is an asynchronous input. It is asserted and released through a
two-flop synchronizer inside the block, so it needs a running clock, and it
must be held low for at least 4 clock cycles. It has a 400 ps maximum
delay and no hold requirement.

Timing views
------------

Each timing view is made in a session that holds only its corner's cell
libraries, the routed database and its parasitics. With several corners
loaded, every view would get the slow corner's clock to output. The
constraints are those of mode ``func`` without their ``set_driving_cell``
line, since the model would otherwise count the clock port's driving cell
into every arc. As in the layout flow, ``scan_en`` is left free, so the scan
ports have arcs too.

.. list-table::
   :header-rows: 1

   * - view
     - corner
   * - ``nvc_SS.lib``
     - SS, 0.63 V, 100 C
   * - ``nvc_TT.lib``
     - TT, 0.70 V, 25 C
   * - ``nvc_FF.lib``
     - FF, 0.77 V, 0 C

Each view holds the setup and hold arcs of every input against the rising
edge of ``clk``, the clock to output arc of every output, the shortest and
longest path of the block's clock tree, the minimum period and pulse width of
``clk``, and the capacitance and limits of every pin. Each clock to output
arc has two groups. The one with ``sdf_cond`` holds the early times and the
other the late times.

The arcs include the insertion delay of the block's clock tree, so the chip
must time the block with a propagated clock. With an ideal clock, OpenSTA
takes the block's tree off the arcs.

The setup and hold arcs of the inputs carry the derates of the block's
constraints (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the memory
macros). The clock to output arcs and the clock tree paths carry none. The
chip applies its own on-chip variation to these with ``set_timing_derate
-cell_delay`` on the block, which leaves the check arcs as they are.

The views leave out the following:

- clock uncertainty, port delays, loads and driving cells, which are the
  chip's
- a hold arc on ``rst_n``, and the 400 ps bound on its wire to the reset
  synchronizer
- case analysis, so ``scan_en`` has setup and hold arcs although the block's
  constraints hold it low in mode ``func``
- power and leakage, which the Power section gives by corner and state
- any difference between the corners inside the memories, whose models are
  characterized at the typical corner only
- the outline, since the area of 33,880.6 um\ :sup:`2` is the sum of the
  block's cells

The low byte of each feature word is unread, so those 32 bits of
``feat_data`` have a capacitance and no arc.

Parasitics
----------

ASAP7 has one set of RC rules, so one extraction serves every corner. Where
sign-off's report names a DEF equal to the build's present one, ``nvc.spef``,
the timing views and the constraints take sign-off's extraction. Elsewhere they take the extraction
that the layout flow writes in its final report with the same rules. The
flow's extraction gives somewhat more net capacitance than sign-off's, so
views made from it are a little pessimistic. The timing sessions' logs name
the file that was read.

Constraints
-----------

The chip receives one constraint file for each mode and corner,
``nvc_MODE_CORNER.sdc``, to be read with that corner's cell libraries, the
memory models, ``nvc.v`` and ``nvc.spef``. Each file holds every command of
the block's own constraints in their order and with their comments: the
clock and its uncertainty, the transition limit on the clock path, the
propagated clock, the derates, the case analysis on ``scan_en`` in mode
``func``, the drive and load, the port delays and the reset exception. It sources no file, and
the chip's timer needs nothing but these views to read it.

The block's own constraints, ``constraints/nvc_func.sdc`` and
``constraints/nvc_shift.sdc``, are those that sign-off reads. They take
``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, a file of the sign-off
machine, which gives ``-clock clk`` and, once ``::clock_tree_built`` is 1, a
``-reference_pin`` at the clock pin of the register nearest the mean clock
arrival. Mode ``func`` holds ``scan_en`` low unless the environment variable
``NVC_SCAN_EN_FREE`` is set, as the layout flow and the timing views set it.
The delivered files hold it low. Mode ``shift`` leaves ``scan_en`` free, as
Exceptions explains.

``scripts/handoff_sdc.tcl`` makes each file in a layout session that holds
the routed database, the corner's libraries, the parasitics that the timing
views take and the block's own constraints. It then runs the constraints a second time in a
separate interpreter that writes every command out as it is given, and
replaces the reference of each port delay by the corner's mean arrival.

Port delays
~~~~~~~~~~~

A port delay that the block's constraints count from the mean arrival is
written as its budget plus or minus that mean, in picoseconds, at the
file's corner. A reference pin was not chosen because the register nearest
the mean is a different one at each corner (sign-off itself chose three), and
because a number leaves no choice to the chip's timer on how it derates the
path to a reference pin.

The mean is that of the rising edge of ``clk`` at the 13,236 flops, without
the memory macros, with the block's derates applied. A reference pin is timed
early on the early side of a check and late on its late side, so each file
keeps both means, as the variables ``nvc_clk_arrival_early`` and
``nvc_clk_arrival_late``. The mean of the two is the reference that sign-off
counts the budgets from. The figures are the same in both modes to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - early mean
     - late mean
     - mean of both
   * - SS
     - 402.2 ps
     - 479.6 ps
     - 440.9 ps
   * - TT
     - 284.6 ps
     - 337.0 ps
     - 310.8 ps
   * - FF
     - 217.5 ps
     - 255.9 ps
     - 236.7 ps

.. list-table::
   :header-rows: 1

   * - delay
     - value in the delivered file
   * - input, ``-max``
     - budget + late mean
   * - input, ``-min``
     - 0 + early mean
   * - output, ``-max``
     - budget - early mean
   * - output, ``-min``
     - 0 - late mean

For example, the features' setup budget reads ``set_input_delay -clock clk
-max [expr {400 + $nvc_clk_arrival_late}]``. The figures hold for the layout
of run r11 only, so the files must be made again from every new layout, and
the chip must time the block with a propagated clock.

The table gives the worst slack of the port paths in mode ``func`` with the
delivered files, and its change against the block's own constraints, both
read in the layout tool on the delivered netlist and parasitics. Inputs agree
to within 2.2 ps. Outputs lose 12 to 32 ps, which is the credit that
reconvergence pessimism removal gives on the clock path that the launching
register shares with a reference pin and never with a number. Register paths
keep their slack to 0.1 ps. Sign-off's worst path at the slow corner, from
``reg_addr[0]`` to ``u_regs.read_select[1]``, had 39.2 ps against sign-off's
own reference register, and the worst input path with the delivered file
has 37.4 ps. A delivered file is therefore never more optimistic than the
block's own constraints by more than the check's 2 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS
     - 37.4 ps (-2.2)
     - 27.0 ps (-1.9)
     - 15.7 ps (-31.6)
     - 41.8 ps (-24.6)
   * - TT
     - 135.5 ps (-0.1)
     - 21.0 ps (+0.1)
     - 128.0 ps (-15.3)
     - 26.3 ps (-15.5)
   * - FF
     - 186.8 ps (-0.3)
     - 12.4 ps (-0.2)
     - 191.0 ps (-11.7)
     - 16.6 ps (-11.8)

Exceptions
~~~~~~~~~~

Each exception keeps the comment of the block's constraints above it.

.. list-table::
   :header-rows: 1

   * - constraint
     - commands
     - reason
   * - reset
     - ``set_input_delay -clock clk 0``, ``set_max_delay
       -ignore_clock_latency 400`` and ``set_false_path -hold``, all on
       ``rst_n``
     - ``rst_n`` is asynchronous and reaches only the two-flop reset
       synchronizer. The bound keeps its wire to the first stage short, and
       the synchronizer settles it, not a hold check. Its delay counts from
       the clock edge at the pin, so that the bound does not carry the
       tree's latency.
   * - case analysis
     - ``set_case_analysis 0`` on ``scan_en`` in mode ``func``, none in
       mode ``shift``
     - ``scan_en`` must be low in operation. In shift it is high, but a
       constant 1 on the kit's clock gate makes the timer take the gate's
       output for a constant, which would leave every register behind a
       gate unclocked. Left free, ``scan_en`` lets mode ``shift`` time every
       shift path, lockup latches included, and also the functional paths
       and the memories at the shift period.
   * - memory derates
     - ``set_timing_derate -cell_delay`` 0.90 early and 1.10 late on the four
       memory types
     - The memory models are characterized at the typical corner only, so
       their delays carry twice the cells' 5%.
   * - clock transition
     - ``set_max_transition -clock_path 80``
     - the limit of the specification, Clock structure, in both modes

Check
~~~~~

``make handoff`` reads each delivered file in a fresh layout session with
the corner's cell libraries, the memory models, ``nvc.v`` and ``nvc.spef``,
and reads the block's own constraints the same way for comparison. A file
fails when it sources any file, when a command errors or warns (a name that
matches nothing among them), when the timer's setup check finds an
unconstrained endpoint or another fault that the block's own constraints do
not give, when an unconstrained endpoint is a scan input or scan enable pin
or a scan port, or when a port lacks a delay that the block's own
constraints give it or has one that they do not. Register paths must keep
their slack within 0.5 ps, and no port path may gain more than 2 ps.

In both modes the delivered files leave no endpoint unconstrained, and the
block's own constraints leave only the 32 unread feature bits, which drive
nothing (run r46b, both layouts, SS, TT and FF). Mode ``shift`` leaves
``scan_en`` free, so every register is clocked and every scan input, scan
enable pin, lockup latch and scan port is timed at the shift period.

OpenSTA 3.1, read with release 1.4's clock-tree netlist, the slow corner's
libraries and mode ``shift``'s constraints without parasitics, finds no
unconstrained endpoint and no unclocked register. With ``scan_en`` held at 1
by case analysis, as releases 1.0 to 1.5 delivered mode ``shift``, it finds
26,578 unconstrained endpoints, because it takes the kit's clock gate for a
constant output once its test enable is constant. A chip that times those
releases' mode ``shift`` must therefore leave ``scan_en`` free as well.

Bring-up
--------

After reset, software loads the 4,352 words of the weight image and the
embedding table through the weight-load stream, writes the five BASE
registers and SCALE from the weight compiler's output, sets FRAME_LEN,
NUM_SAMPLES and SEED, and writes START. The audio DSP then delivers a frame of
5 feature words ahead of every FRAME_LEN samples and takes one PCM word at a
time. A start written before the load is complete waits for it. A reset
clears the load pointer, so a full load is needed after every reset.

Scan
----

Every flop is a scan flop in one of 24 chains of 550 to 552 flops, stitched
by place and clock branch, from ``scan_in[c]`` to ``scan_out[c]``, with ``scan_en`` high to
shift. The kit's scan flop shifts through its inverting output, so each flop
inverts the shifted bit, and the netlist gives each chain's order. The clock
gates pass the clock while ``scan_en`` is high, and the SRAM wrappers hold
every memory's enables low, so a shift never writes a memory. After a shift
the memories are undefined: the block must be reset and the weights loaded
again. In operation ``scan_en`` must be low.

``nvc_scan_chains`` gives the chains of the delivered netlist in plain
text, traced from each ``scan_in`` port through the scan inputs and the
buffers and inverters between them. Its first line says that it is
generated. Lines that begin with ``#`` are comments, and the fields of a
line are separated by spaces.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``design nvc``
     - the module
   * - ``chains 24 flops 13236``
     - the number of chains and of flops on them
   * - ``chain INDEX SCAN_IN SCAN_OUT LENGTH INVERSION``
     - starts a chain: its index from 0, its scan input and scan output
       ports, its number of flops, and 1 where ``SCAN_OUT`` gives the
       complement of the bit at ``SCAN_IN`` ``LENGTH`` shifts later
   * - ``POSITION INSTANCE LOAD UNLOAD``
     - one flop, in shift order from ``SCAN_IN`` with positions from 1:
       ``LOAD`` is 1 where the flop takes the complement of the bit shifted
       in, and ``UNLOAD`` is 1 where ``SCAN_OUT`` gives the complement of the
       flop's state
   * - ``end INDEX``
     - ends the chain

``LOAD`` xor ``UNLOAD`` equals ``INVERSION`` for every flop. The flop's state
is the value that its functional or scan input took at the last rising edge.
In the netlist of run r11 the even chains hold 551 flops and invert, except
chain 6, which holds 550 and does not. Chain 7 holds 553 and inverts, and
the other odd chains hold 552 and do not. A chain inverts exactly where its
length is odd.

``make scan-shift`` writes the same description from the final netlist and
compares it with the shift simulation: each chain's pattern must arrive at
its ``SCAN_OUT`` after ``LENGTH`` shifts with the given inversion, and its
flops must be those of the netlist in the same order. ``make
scan-shift-bad-case`` gives chain 7 the other inversion, with every
``UNLOAD`` turned to match, and the comparison must fail.
