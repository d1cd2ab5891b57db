Integration notes
=================

The block ``nvc`` is delivered as a hard macro for the audio subsystem: a
rectangle of 305.964 x 203.850 um with signal pins on three edges, supply
pins on M9, and one clock. The ports and registers are specified in the
interface document (Herford-NVC interface), and the function, the budgets
and the floorplan in the specification (Herford-NVC vocoder engine
specification). Figures here come from sign-off run r06 unless another run
is named.

Views
-----

``make handoff`` writes the views below into ``build/nvc/handoff`` from the
signed-off layout. They are built, not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``nvc.gds``
   * - abstract
     - ``nvc.lef``
   * - timing, slow, typical and fast corners
     - ``nvc_SS.lib``, ``nvc_TT.lib``, ``nvc_FF.lib``
   * - netlist with scan
     - ``nvc.v``
   * - parasitics
     - ``nvc.spef``
   * - constraints, functional and scan shift
     - ``nvc_func.sdc``, ``nvc_shift.sdc``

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

Power
-----

``VDD`` and ``VSS`` are M9 straps 1.6 um wide at a 21.6 um pitch, which are
the block's supply pins. The chip's M8 and M9 grid joins them from above.
The block's own static drop is 0.64% (4.5 mV) at the workload's power with
every M9 pin held at the supply, so the chip's own drop down to M9 adds to
it within the specification's 3% a rail.

.. list-table::
   :header-rows: 1

   * - figure, typical corner, workload of run r06
     - value
   * - total power while generating samples (sign-off)
     - 42.7 mW, of which macros 18.8 mW
   * - standard-cell power, generating samples and idle (own check)
     - 24.2 mW and 1.49 mW, a ratio of 6.1%
   * - leakage
     - 2.8 mW

Every figure that involves the SRAMs rests on their abstract models and is an
estimate.

Clock and reset
---------------

``clk`` runs at 1.125 GHz (888 ps) in operation and at up to 100 MHz for
scan shift. The insertion delay to the registers is 442 ps at the slow
corner, 316 ps at the typical and 244 ps at the fast one, and the skew at
the registers is 52 ps. The block's input and output delays are counted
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

Every flop is a scan flop in one of 24 chains of 551 or 552 flops, stitched
by place, from ``scan_in[c]`` to ``scan_out[c]``, with ``scan_en`` high to
shift. The kit's scan flop shifts through its inverting output, so each flop
inverts the shifted bit, and the netlist gives each chain's order. The clock
gates pass the clock while ``scan_en`` is high, and the SRAM wrappers hold
every memory's enables low, so a shift never writes a memory. After a shift
the memories are undefined: the block must be reset and the weights loaded
again. In operation ``scan_en`` must be low.
