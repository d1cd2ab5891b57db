Herford-NVC interface
=====================

This is the interface of release 1.6, the 1.25 GHz grade in both layouts.
Releases 1.3 to 1.5 differ from it in the timing of STOP and in the
outcome of a command that meets a run beginning at its sampling edge
(Commands, Requests that meet), and in the edge at which a configuration
write reaches its register (Register port). Earlier releases differ also
in the ID and in the STATUS bits that they read as zero. Release 1.2 has
the function of release 1.1.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - ID
     - STATUS bit 6
     - STATUS bit 7
   * - 1.3 to 1.6
     - 0x4E564303
     - STOPPED
     - FEAT_LATE
   * - 1.1 and 1.2
     - 0x4E564302
     - STOPPED
     - reads 0
   * - 1.0
     - 0x4E564301
     - reads 0
     - reads 0

The block has one clock, ``clk``, and every interface is synchronous to its
rising edge. Inputs are sampled at the edge and outputs change after it.
Numbers are decimal unless written as hexadecimal (``0x``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 GHz in operation (1.125 GHz up to release 1.3),
       100 MHz for scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous input, asserted and released through
       a two-flop synchronizer, so it needs a running clock
   * - ``feat_valid``, ``feat_ready``, ``feat_data``
     - in, out, in
     - 1, 1, 64
     - feature words from the audio DSP
   * - ``pcm_valid``, ``pcm_ready``, ``pcm_data``
     - out, in, out
     - 1, 1, 16
     - PCM samples to the audio DSP, signed
   * - ``wld_valid``, ``wld_ready``, ``wld_data``
     - in, out, in
     - 1, 1, 128
     - weight load stream from the system DMA
   * - ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - in, out, in, in, in, out
     - 1, 1, 1, 10, 32, 32
     - register port
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - scan shift enable and chains; ``scan_en`` must be low in operation

Streams
-------

The feature, PCM and weight-load interfaces are valid/ready streams. A word
is transferred at a rising edge where valid and ready are both high. The
sender must hold valid and the data stable until the transfer. The receiver
may change ready in any cycle.

Features
~~~~~~~~

A frame is 5 words. Word ``k`` holds features ``4k`` to ``4k + 3``, feature
``4k + j`` in bits ``16j + 15 : 16j``, as signed 16-bit numbers. The front
end has a one-frame input buffer. ``feat_ready`` is high while a run is in
progress and the buffer is not full, but for the first cycle of a run, in
which the buffer is cleared. It rises two cycles after the acknowledge cycle
of the START that begins the run (three with STOP in the same write, and
two after the edge that takes the last load word for a held start), and
falls in the cycle in which RUNNING clears. A frame job takes
the buffered frame as soon as all 5 words are in, and the buffer is then
free for the next frame, so the DSP can deliver frame ``k + 1`` at any time
during frame ``k``. At a take, FEAT_WAIT clears one cycle before the buffer
is free, so a STATUS read can show FEAT_WAIT clear while ``feat_ready`` is
still low for that cycle. Words offered before the start command, or after
a run ends, wait with ``feat_ready`` low. A frame job that finds the buffer incomplete waits for
it, so late features delay the output and lose nothing. The buffer and the
feature history are cleared by the start command.

PCM
~~~

``pcm_data`` is the signed 16-bit PCM word of one sample. ``pcm_valid`` is
high while the output register holds a word. A sample that is ready while the
register is still full waits, so back-pressure on ``pcm_ready`` slows the
engine and loses nothing.

Weight load
~~~~~~~~~~~

A load is 4,352 words: the 4,096-word weight image (word ``w`` to bank
``w[3:0]``, row ``w[11:4]``) followed by the 256 embedding rows. The load
pointer counts accepted words. ``wld_ready`` is high while no run is in
progress and the pointer is below 4,352. The pointer is cleared by reset and
by CTRL.LOAD_RESTART, and STATUS.LOADED is set when it reaches 4,352.
``wld_ready`` is low in the acknowledge cycle of an accepted LOAD_RESTART,
which clears the pointer at the next edge. A
weight load therefore never meets a running engine: words offered during a
run wait with ``wld_ready`` low until the run ends.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` (a register
number) and, for a write, ``reg_wdata``, and holds them until
``reg_ack``. The block raises ``reg_ack`` for exactly one cycle, in the cycle
after it samples ``reg_req`` high with ``reg_ack`` low. The write takes
effect at that edge, and for a read ``reg_rdata`` is valid while
``reg_ack`` is high (it is zero otherwise). A request held high through the
acknowledge cycle is a new request and is acknowledged two cycles after the
first. An address that names no register reads as zero. Writes to it, or
to a read-only register, are ignored and never set CFG_ERROR. Bits outside
the listed fields, CTRL bits 31:3 included, are ignored on write and read
as zero. They never set CFG_ERROR.

From release 1.6 a write to a configuration register (FRAME_LEN,
NUM_SAMPLES, SEED, SCALE and the BASE registers), and the CFG_ERROR that a
refused configuration write sets, reach the registers one edge after the
acknowledging edge. No request or run can tell: the next request is sampled
two edges after a write at the earliest, and a run starts only after a later
write to CTRL. Writes to CTRL act at the acknowledging edge as before.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0x4E564303
     - block identifier and version (0x4E564302 in releases 1.1 and 1.2,
       0x4E564301 in release 1.0)
   * - 0x001
     - CTRL
     - write
     - 0
     - bit 0 START, bit 1 STOP, bit 2 LOAD_RESTART; each acts when written
       with 1 and reads as zero
   * - 0x002
     - STATUS
     - read
     - 0
     - bit 0 RUNNING, bit 1 LOADED, bit 2 START_PENDING, bit 3 DONE, bit 4
       FEAT_WAIT, bit 5 CFG_ERROR, bit 6 STOPPED, bit 7 FEAT_LATE
   * - 0x003
     - FRAME_LEN
     - read, write
     - 240
     - bits 15:0, samples a frame, 1 or more
   * - 0x004
     - NUM_SAMPLES
     - read, write
     - 0
     - bits 23:0, samples in a run
   * - 0x005
     - SEED
     - read, write
     - 1
     - generator seed
   * - 0x006
     - SCALE
     - read, write
     - 0
     - bits 15:0 S1, bits 31:16 S2, signed Q3.12
   * - 0x007
     - SAMPLE_COUNT
     - read
     - 0
     - bits 23:0, samples written to the output register in this run,
       counted, with LAST_CODE, one edge before the word enters the output
       register
   * - 0x008
     - LOAD_COUNT
     - read
     - 0
     - bits 12:0, the load pointer
   * - 0x009
     - LAST_CODE
     - read
     - 128
     - bits 7:0, the mu-law code of the last sample
   * - 0x010 to 0x014
     - BASE_CONV, BASE_CFC, BASE_GRUA, BASE_GRUB, BASE_DFC
     - read, write
     - 0
     - bits 11:0 port 0 start word, bits 27:16 port 1 start word
   * - 0x020 to 0x027
     - HB0 to HB7
     - read
     - 0
     - GRU B state: register ``k`` holds unit ``2k`` in bits 15:0 and unit
       ``2k + 1`` in bits 31:16

Commands
~~~~~~~~

START begins a run when no run is in progress. The run begins (RUNNING set)
at the edge after the acknowledging edge, or two edges after it when the
write also holds STOP. If the load is still incomplete in the acknowledge
cycle, as it always is after a LOAD_RESTART in the same write, the start is
held (START_PENDING), and the run begins (RUNNING set, START_PENDING
clear) at the edge after the one that takes the last load word. The run
first clears the recurrent state for 64 cycles (see the specification,
Sample sequence), then produces NUM_SAMPLES samples, then sets DONE and
clears RUNNING. START clears DONE and CFG_ERROR and sets LAST_CODE to 128. A
held START clears DONE and CFG_ERROR when it is written, and sets LAST_CODE
to 128 when its run begins. A held start that STOP clears leaves LAST_CODE
as it was. A run with NUM_SAMPLES zero ends at once after the clear.

STOP acts on the run at the edge after its acknowledging edge. A run that
waits for features there, or whose frame job has not yet taken its frame,
ends at that edge, whether or not the frame is complete, so it has ended
before the next request can be sampled. Otherwise the sample in progress is
completed, and the run ends at the edge at which its PCM word enters the
output register. A STOP sampled one edge before a PCM word enters the
output register, or earlier in that sample once its frame has been taken,
therefore ends the run after that word. A STOP sampled at the edge at which the word enters counts for
the next sample, which ends the run at the next edge if that sample begins
a frame and after its word otherwise. Every end of a run sets DONE.

STOPPED tells a stopped run from a finished one: it is set when a run ends because of STOP before NUM_SAMPLES samples were
written, so that SAMPLE_COUNT is then below NUM_SAMPLES. It is cleared by an
accepted START and by reset, and nothing else changes it. STOPPED is set at
the same clock edge as DONE, so a STATUS read never shows DONE set with
STOPPED still to follow. STOP also clears a held start. LOAD_RESTART clears
the load pointer and LOADED when no run is in progress. A write of zero to
FRAME_LEN is ignored and sets CFG_ERROR. START does not empty the PCM output
register, so a word left from the previous run is still delivered first.

FEAT_WAIT is set while a frame job waits for an incomplete feature frame,
one cycle after the wait begins, and is cleared when the frame is taken.

FEAT_LATE keeps the fact that a frame job after the run's first sample found
its frame incomplete, for firmware that reads STATUS about once a frame and
so misses FEAT_WAIT. It is set from the cycle after any cycle in which
FEAT_WAIT is 1 and SAMPLE_COUNT is not zero, so it rises one cycle after
FEAT_WAIT. The first frame job of a run waits for its features by design and
does not set it, since SAMPLE_COUNT is still zero. With FRAME_LEN 1 the
second frame job is the first that can set it. FEAT_LATE is cleared by an
accepted START and by reset, and nothing else changes it. STOP,
LOAD_RESTART, a refused START and the end of a run leave it as it is. The
clear takes effect one cycle after the edge that accepts the START, or two
cycles after it when the START is written together with STOP or
LOAD_RESTART. No read can tell, because the earliest read after a write is
acknowledged two cycles after it and already shows FEAT_LATE clear.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to FRAME_LEN, NUM_SAMPLES, SEED, SCALE or a BASE register while
       RUNNING or START_PENDING
     - ignored, CFG_ERROR set
   * - START while RUNNING or START_PENDING
     - ignored, CFG_ERROR set
   * - LOAD_RESTART while RUNNING or START_PENDING
     - ignored, CFG_ERROR set
   * - START, STOP and LOAD_RESTART in one write
     - STOP acts first, then LOAD_RESTART, then START one cycle later. With
       no run in progress the START is accepted and clears STOPPED; during a
       run it is ignored (CFG_ERROR set) and STOPPED is set when the stopped
       run ends. The START is judged at the write: with a run in progress
       at the write, whether waiting for features or not, it is ignored with
       CFG_ERROR
   * - request sampled at the edge at which a run begins, such as the next
       write after START with STOP (two edges after it), or a write at the
       edge after the one that takes the last load word of a held start
     - judged as during the run: START, LOAD_RESTART and configuration
       writes are ignored with CFG_ERROR, and a STOP acts as a STOP during
       the clear. LOADED stays set
   * - request sampled at the edge at which a run ends
     - judged as during the run
   * - STOP with LOAD_RESTART while START_PENDING, sampled at the edge that
       takes the last load word or earlier
     - STOP clears the held start and no run takes place; LOAD_RESTART
       clears the pointer and LOADED
   * - LOAD_RESTART and a load word at the same edge
     - the word is written and counted first, and the pointer is cleared at
       the next edge, so the new load starts at word 0
   * - weight load word offered during a run
     - waits with ``wld_ready`` low until the run ends
   * - START while the load is incomplete
     - held until the load completes. The START counts as accepted and
       clears STOPPED and FEAT_LATE
   * - features offered early
     - accepted into the one-frame buffer; further words wait
   * - PCM back-pressure
     - the engine waits; no sample is lost
   * - register reads during a run
     - always served; values are those of the acknowledge cycle
   * - STOP sampled while the last sample is in progress, up to the edge
       before its PCM word enters the output register, or at that edge
     - the run has written NUM_SAMPLES samples, so it counts as finished:
       DONE set, STOPPED stays clear
   * - STOP with no run in progress and no held start
     - no effect; STOPPED keeps its value
   * - STOP while START_PENDING
     - the held start is cleared and no run takes place; STOPPED keeps its
       value, which the accepted START has cleared
   * - STOP while a run waits for features (FEAT_WAIT, every root clock gate
       off)
     - the run ends at the edge after the acknowledging edge: RUNNING
       clears, DONE and STOPPED are set, and ``feat_ready`` is low from that
       cycle. A word taken at that edge goes into the stopped run's buffer,
       which the next START empties. FEAT_LATE is set if FEAT_WAIT was 1
       with SAMPLE_COUNT not zero. A STOP that ends the wait before FEAT_WAIT
       rises leaves FEAT_LATE as it was
   * - STOP during the clear with NUM_SAMPLES above zero
     - the run ends when the clear ends, with no sample written, and DONE
       and STOPPED are set. For a run that begins at edge B, the clear takes
       the 64 cycles from B, and a STOP sampled at any edge up to B + 64 ends
       the run at B + 65. One sampled at B + 65, before the first frame job
       takes its frame, ends it at B + 66, also with no sample written
   * - START while RUNNING
     - ignored, CFG_ERROR set; STOPPED and FEAT_LATE keep their values
   * - START while STOPPED is set and no run is in progress
     - accepted, STOPPED cleared at the edge that accepts the write, with
       CFG_ERROR
   * - run with NUM_SAMPLES zero, with or without a STOP during the clear
     - ends after the clear with DONE set and STOPPED clear
   * - STATUS read in the cycle in which STOPPED changes
     - the read shows the value of the acknowledge cycle: the new value if
       STOPPED changed at the edge that begins that cycle, else the old one
   * - only the first frame job of a run waits for features
     - FEAT_LATE stays clear
   * - STOP, LOAD_RESTART or the end of a run while FEAT_LATE is set
     - FEAT_LATE stays set
   * - START accepted while FEAT_LATE is set
     - FEAT_LATE cleared one cycle after the accepting edge, or two with
       STOP or LOAD_RESTART in the same write; every STATUS read after the
       write shows it clear
   * - STATUS read in the cycle in which FEAT_LATE is set
     - the read shows the value of the acknowledge cycle, as for STOPPED. A
       read acknowledged in the first cycle of FEAT_WAIT shows FEAT_WAIT set
       and FEAT_LATE still clear
   * - reset in mid-run, or after a stopped run
     - STOPPED and FEAT_LATE cleared with the other status bits

Reset
-----

The reset is asserted by ``rst_n`` low for at least 4 cycles of ``clk``. It
reaches the logic through a two-flop synchronizer, so transfers can still
complete on the first two rising edges after ``rst_n`` falls. From the third
edge on, ``feat_ready``, ``pcm_valid``, ``wld_ready`` and ``reg_ack`` are
low and stay low until the synchronized reset is released, two edges after
``rst_n`` rises. No port accepts a transfer while the logic behind it is in
reset. Words taken on those first two edges are cleared by the reset with
the rest of the block's state. A reset ends any run, empties the feature buffer and the output
register, clears the load pointer and sets every register to its reset
value. Memory contents survive, but a full weight load is needed before the
next start. After a scan shift the memories are undefined, so the block must
be reset and loaded again.
