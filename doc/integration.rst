Integration notes
=================

The block ``nvc`` is delivered as a hard macro for the audio subsystem: a
rectangle of 305.964 x 203.850 um with signal pins on three edges, supply
pins on M9, and one clock. The ports and registers are specified in the
interface document (Herford-NVC interface), and the function, the budgets
and the floorplan in the specification (Herford-NVC vocoder engine
specification). Figures here come from sign-off run r09 unless another run
is named.

Views
-----

``make handoff`` writes the views below into ``build/nvc/handoff`` from the
signed-off layout. They are built, not committed. With ``BUILD_DIR`` set,
they come from the layout of that build folder, which is first built to GDS
where it is not yet. The logs of the layout sessions and the constraints that
the timing views were made from are kept in ``handoff_work`` beside the
views.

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
   * - constraints, functional and scan shift
     - ``nvc_func.sdc``, ``nvc_shift.sdc``
     - the block's constraints, copied

The target ends with a check of the views. Every file must exist and hold
data. The pins of the abstract, of the netlist and of each timing view must
equal the ports of the RTL in name and direction. The abstract must have a
power pin ``VDD`` and a ground pin ``VSS``, and the outline of the GDS must
equal the abstract's size. The latest clock to output must fall from the
slow view to the typical view to the fast view, which it would not if the
corners had been loaded together. ``make handoff-bad-case`` runs the check on
an abstract without the pin ``reg_ack``, where it must fail.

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
layout of run r09 (commit f137a26). With the pin ``clk`` moved 5 um inside
the edge, under the obstruction, the same route ends with 3 shorts of ``clk``
against the block and the check fails (``make abstract-access-bad-case``).

.. list-table::
   :header-rows: 1

   * - figure, layout of run r09
     - value
   * - signal nets, and nets routed to their pins
     - 342, 342
   * - violations after detailed routing
     - 0
   * - route session, 4 threads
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

The table gives the block's power on the layout of run r09 (commit
f137a26), from ``make power-table``. Each corner is reported in a session of
its own with that corner's cell libraries and sign-off's parasitics, over the
workload's active window (6,164 to 50,298 ns) and the idle window between two
samples (50,339 to 52,114 ns), with the activity that the idle-ratio check
records on the routed netlist. The leakage rows hold the standard cells'
leakage in the idle state.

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
     - 19.7
     - 18.7
     - 38.4
     - r09
   * - SS
     - idle window
     - 1.73
     - 8.40
     - 10.1
     - r09
   * - SS
     - leakage
     - 0.653
     - 8.40
     - 9.05
     - r09
   * - TT
     - active window
     - 24.0
     - 18.7
     - 42.7
     - r09
   * - TT
     - idle window
     - 1.46
     - 8.40
     - 9.86
     - r09
   * - TT
     - leakage
     - 0.0896
     - 8.40
     - 8.49
     - r09
   * - FF
     - active window
     - 31.1
     - 18.7
     - 49.8
     - r09
   * - FF
     - idle window
     - 1.83
     - 8.40
     - 10.2
     - r09
   * - FF
     - leakage
     - 0.0561
     - 8.40
     - 8.46
     - r09

At the typical corner the active window's 42.7 mW, of which the SRAMs draw
18.7 mW, is sign-off's power figure for run r09, and the standard cells draw
6.1% of their active power while idle. Sign-off's leakage figure of 2.8 mW
takes the macros at their Liberty's leakage, without the rest of the idle
figure. The slow corner's standard cells leak most, because its libraries
are characterized at 100 C.

Clock and reset
---------------

``clk`` runs at 1.125 GHz (888 ps) in operation and at up to 100 MHz for
scan shift. The insertion delay to the registers is 431 ps at the slow
corner, 304 ps at the typical and 232 ps at the fast one, and the skew at
the registers is 47 ps. The block's input and output delays are counted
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

``rst_n`` is asynchronous, is synchronized inside the block by two flops,
and must be held low for at least 4 clock cycles. It has a 400 ps maximum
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
  constraints hold it low in mode ``func`` and high in mode ``shift``
- power and leakage
- any difference between the corners inside the memories, whose models are
  characterized at the typical corner only
- the outline, since the area of 34,041.9 um\ :sup:`2` is the sum of the
  block's cells

The low byte of each feature word is unread, so those 32 bits of
``feat_data`` have a capacitance and no arc.

Parasitics
----------

ASAP7 has one set of RC rules, so one extraction serves every corner. Where
sign-off has judged the present layout of ``build/nvc``, ``nvc.spef`` and the
timing views take sign-off's extraction. Elsewhere they take the extraction
that the layout flow writes in its final report with the same rules. The
flow's extraction gives somewhat more net capacitance than sign-off's, so
views made from it are a little pessimistic. The timing sessions' logs name
the file that was read.

Constraints
-----------

``nvc_func.sdc`` and ``nvc_shift.sdc`` are the block's constraints as
sign-off reads them. They source ``/opt/signoff/sdc.tcl``, the sign-off
command's file, for ``at_mean_arrival``, and do not read without it. The
procedure gives the words ``-clock clk``, and once ``::clock_tree_built`` is
set to 1 also ``-reference_pin`` with the clock pin of the register nearest
the mean clock arrival, so the port delays count from the mean arrival at the
block's registers. Mode ``func`` holds ``scan_en`` low unless the environment
variable ``NVC_SCAN_EN_FREE`` is set, as the layout flow and the timing views
set it.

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
