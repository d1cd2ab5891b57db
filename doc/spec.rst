Herford-NVC vocoder engine specification
========================================

The engine runs the sample-rate part of a neural vocoder in the audio
subsystem of a phone chip. Once per frame a conditioning network turns 20
acoustic features into the frame-rate gate inputs of GRU A. Once per sample
GRU A (256 units, block-sparse recurrent weights), GRU B (16 units) and a
dual fully connected layer produce 256 mu-law logits, and a softmax with
inverse-CDF sampling draws the next mu-law code. The code is expanded to a
16-bit PCM word, and its embedding feeds the next sample.

All weights stream from 16 single-port banks through a two-level crossbar
into two MAC ports of 16 int8 lanes each, with 24-bit accumulators. The block
is one flat level, ``nvc``, in ASAP7, on one clock ``clk``. Releases 1.0 to
1.3 run at 1.125 GHz (888 ps), and release 1.4, a faster grade of release
1.3's function, runs at 1.25 GHz (800 ps). The ports and registers are
specified in the interface document (Herford-NVC interface). This document
is the plan of record. The targets are the block specification's, held in
the locked limits.

Number formats and arithmetic
-----------------------------

Every stage is defined on integers, so the reference model and the RTL agree
bit for bit. ``sat_n(x)`` clamps ``x`` to the range of an n-bit two's
complement number. ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity. ``>>`` is a logical shift of a non-negative value. Sums are
formed at full width before any saturation.

.. list-table:: Value formats
   :header-rows: 1

   * - quantity
     - width
     - format
   * - input feature ``f``
     - 16
     - signed, Q4.11 (the DSP's format; only the high byte is used)
   * - activation (``x8``, ``h8``, conv output, embedding)
     - 8
     - signed, Q0.7
   * - weight
     - 8
     - signed, Q2.5
   * - product
     - 16
     - signed, Q2.12
   * - accumulator, bias, frame gate input
     - 24, 16, 16
     - signed, 12 fraction bits
   * - pre-activation ``x``
     - 16
     - signed, Q3.12
   * - gate value, state ``h``, activation output
     - 16
     - signed, Q0.15
   * - logit
     - 16
     - signed, Q3.12
   * - exponent ``e``
     - 24
     - unsigned, full scale 2^24 - 1 at the largest logit
   * - cumulative sum
     - 32
     - unsigned

Feature quantization
~~~~~~~~~~~~~~~~~~~~

``x8 = f >>> 8``, the high byte of the feature word.

Multiply and accumulate
~~~~~~~~~~~~~~~~~~~~~~~

A lane forms ``p = w * a`` (8 x 8 signed) and ``acc = acc + p`` in 24 bits.
A segment starts either from a bias, ``acc = sign_extend(b)``, or from zero.
The weight compiler guarantees that no layer can leave the 24-bit range
(at most 80 blocks in a row-block, each at most 2^14 in magnitude, against
2^23), so the accumulator never wraps.

Activation functions
~~~~~~~~~~~~~~~~~~~~

Both functions take a 16-bit pre-activation ``x`` (Q3.12) and give a Q0.15
result. The hyperbolic tangent is piecewise linear over 32 segments of 0.25
on ``|x|``:

.. code-block:: text

   m     = min(|x|, 32767)
   k     = m >> 10
   frac  = m & 1023
   y     = T[k] + (((T[k+1] - T[k]) * frac) >> 10)
   tanh_q(x) = (x < 0) ? -y : y

The table ``T[k] = round(32767 * tanh(k / 4))`` for ``k = 0 .. 32`` is:

.. code-block:: text

   0, 8025, 15142, 20812, 24955, 27796, 29659, 30846, 31588, 32047, 32328,
   32500, 32605, 32669, 32707, 32731, 32745, 32754, 32759, 32762, 32764,
   32765, 32766, 32766, 32767, 32767, 32767, 32767, 32767, 32767, 32767,
   32767, 32767

The sigmoid reuses the same unit: ``sig_q(x) = (tanh_q(x >>> 1) + 32768) >> 1``,
which lies in 0 to 32767.

Requantization of a Q0.15 value to int8 rounds to nearest:
``q8(v) = sat_8((v + 128) >>> 8)``.

GRU update
~~~~~~~~~~

Both GRUs use the gate order r (reset), z (update), n (candidate). For one
unit, with the four accumulator results of its segments (``acc_nrec`` holds
the recurrent part of the n row plus its bias, the others hold the input and
recurrent parts of their rows), frame inputs ``fr``, ``fz``, ``fn`` and the
old state ``h``:

.. code-block:: text

   hn  = sat_16(acc_nrec)
   r   = sig_q(sat_16(acc_r + fr))
   rhn = (r * hn) >>> 15
   n   = tanh_q(sat_16(acc_nin + fn + rhn))
   z   = sig_q(sat_16(acc_z + fz))
   h'  = sat_16(n + ((z * (h - n)) >>> 15))
   h8' = q8(h')

GRU A takes its frame inputs from the state RAM. GRU B has none (zero), and
its biases are preloaded into every segment. For GRU B each ``acc`` is the
sum of the two ports' accumulators, because its columns are split between
the ports.

Conditioning network
~~~~~~~~~~~~~~~~~~~~

The convolution sees the int8 features of the newest three frames as 60
columns, ``c = 20 * d + i``, where ``d = 0`` is the newest frame and ``i``
the feature number. Each of its 128 outputs is ``q8(tanh_q(sat_16(acc)))``
with a bias. The fully connected layer maps the 128 convolution outputs to
768 frame gate inputs ``sat_16(acc)`` with a bias. Frame gate input ``j``
belongs to gate ``j / 256`` (r, z, n) of GRU A unit ``j % 256``, so GRU A's
r, z and n biases are folded into it by the weight compiler.

Dual fully connected layer and logits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FC1 and FC2 each map the 16 GRU B outputs to 256 values with a bias.
With ``y1 = tanh_q(sat_16(acc1))`` and ``y2 = tanh_q(sat_16(acc2))``, logit
``j`` is ``sat_16((S1 * y1 + S2 * y2) >>> 15)``. ``S1`` and ``S2`` are signed
Q3.12 output scales in the SCALE register. The weight compiler refuses a
network with ``|S1| + |S2| > 24576`` (6.0), so every logit lies within
plus or minus 6.0 and the softmax needs no maximum pass.

Softmax exponent
~~~~~~~~~~~~~~~~

The exponent maps a logit of 6.0 to full scale and is a table lookup and a
shift:

.. code-block:: text

   u = 24576 - min(logit, 24576)   (0 to 49152)
   v = (u * 5909) >> 12       (5909 / 4096 is log2(e) to 12 bits)
   e = E[(v >> 6) & 63] >> (v >> 12)   (zero when v >> 12 is 24 or more)

``E[k] = round((2^24 - 1) * 2^(-k/64))`` for ``k = 0 .. 63``. The RTL's copy
of ``E`` is generated by the model's table script and committed with it. The
clamp only acts on a logit above 6.0, which a SCALE within the bound cannot
give. The smallest exponent, at a logit of -6.0, is 104, so every code keeps a
probability of at least 104 / 2^32 of the total and the total is never zero.

Draw and search
~~~~~~~~~~~~~~~

The cumulative sums ``C[j] = e[0] + ... + e[j]`` fit in 32 bits
(256 x (2^24 - 1) < 2^32) and are kept in the CDF RAM. Once per sample the
generator state ``s`` advances by one xorshift step:

.. code-block:: text

   s = s ^ (s << 13)
   s = s ^ (s >> 17)
   s = s ^ (s << 5)          (all 32-bit)

The step comes first, so the first draw of a run uses the state one step
after SEED. The draw is ``r = (s[31:8] * C[255]) >> 24``, which lies in 0 to C[255] - 1,
and the code is the smallest ``j`` with ``C[j] > r``, found by an 8-step
binary search of the CDF RAM. The start command loads ``s`` from the SEED
register, or 1 where SEED is zero.

The state changes only at a start and at the step of each draw. Every draw
lies inside a run, and from its draw command to the sampler's done pulse
the sequencer waits for the result. A start is taken only while no run is in
progress, a STOP acts only after the sample in progress has written its PCM
word, and a weight load never meets a run. A write to SEED during a run is
refused, and an accepted write reaches the generator only at the next start.
No order of commands therefore changes ``s`` between a draw command and the
step, so the multiplier of the draw, ``s[31:8]`` after the step, comes out
the same whether the step is computed when the draw command arrives or in
any later cycle of the wait for ``C[255]``. A reset returns the sequencer and
the sampler to idle in the same edge.

Mu-law expansion
~~~~~~~~~~~~~~~~

Code 128 is the zero-amplitude code. For code ``j``, with
``m = j - 128`` for ``j >= 128`` and ``m = 127 - j`` otherwise,
``mag = (((m & 15) << 3) + 132) << (m >> 4)) - 132``, and the PCM word is
``+mag`` for ``j >= 128`` and ``-mag`` otherwise (G.711 expansion, 0 to 32124).

Embedding
~~~~~~~~~

Row ``j`` of the embedding RAM holds the 16 int8 embedding values of code
``j`` (byte ``i`` is value ``i``). The sample after code ``j`` reads row
``j`` into the embedding register. After a start the previous code is 128,
so the first sample reads row 128.

Sample sequence
---------------

A run starts with the start command and produces NUM_SAMPLES samples. Sample
``t`` does the following, in order:

1. When ``t`` is a multiple of FRAME_LEN, a frame job. It waits until a
   complete frame of 5 feature words is in the front end's input buffer,
   shifts the feature history by one frame, takes the new frame as frame
   ``d = 0``, runs the convolution into the free activation half and then the
   conditioning FC into state RAM words 0 to 191.
2. GRU A, which reads ``h8_A(t-1)`` from the current activation half, the
   embedding register and the frame inputs, and writes ``h_A(t)`` to state
   RAM words 192 to 255 and ``h8_A(t)`` to the free half of both activation
   copies.
3. GRU B, which reads ``h8_A(t)`` from the free half and ``h8_B(t-1)`` from
   the GRU B register, and updates the GRU B state.
4. The dual FC, whose logits become exponents and cumulative sums as they
   arrive.
5. The draw, the search, the PCM word to the output register, and the
   embedding fetch for the next sample.

The activation half ``P = t % 2`` is current during sample ``t`` and the
other half is free. Each sample waits to write its PCM word until the
output register is empty.

The start command clears all recurrent state before the first sample: state
RAM words 192 to 255, half 0 of both activation copies, the GRU B state
(16-bit and int8), the feature history and the input buffer, and sets the
previous code to 128, the generator to SEED and ``t`` to 0. A second start
after a finished run therefore begins a new utterance that does not depend on
the previous one.

Weight image and streams
------------------------

The weight image is 4,096 words of 128 bits. Word ``w`` lies in bank
``w[3:0]``, row ``w[11:4]``. The load stream is the image followed by the
256 embedding rows (words 4,096 to 4,351).

Every layer is compiled into one stream per port. The two streams have the
same structure and length, and port 1's stream starts 8 banks after port
0's, so in every cycle port 0 reads bank ``k`` and port 1 bank
``(k + 8) % 16``. The layer base registers hold both start words.

Word formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - layout
   * - weight block
     - byte ``l`` (bits ``8l+7:8l``) is the weight of lane ``l``, row
       ``16 * rowblock + l``
   * - index word
     - byte ``i`` is the column of the ``i``-th block that follows it;
       unused bytes are zero
   * - bias word ``k`` (k = 0, 1)
     - halfword ``i`` (bits ``16i+15:16i``) is the bias of lane ``8k + i``

A segment is one accumulation of a row-block that ends in a dump of the 16
lanes. It consists of, in order: 0 or 2 bias words, part A and part B. A
sparse part of ``n`` blocks is a sequence of chunks of up to 16 blocks, each
led by its index word, so it has ``n + ceil(n / 16)`` words. A dense part of
``n`` blocks has no index words and its blocks are in column order from 0.

Operand sources
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - source
     - columns
     - operand
   * - FEAT
     - 0 to 59
     - feature ``c % 20`` of frame ``d = c / 20``
   * - CUR
     - 0 to 255
     - ``h8_A(t-1)``, activation half ``P``
   * - FREE
     - 0 to 255
     - activation half ``1 - P`` (convolution outputs, or ``h8_A(t)``)
   * - EMB
     - 0 to 15
     - embedding register
   * - GRUB
     - 0 to 15
     - GRU B register ``h8_B``

Layer structures
~~~~~~~~~~~~~~~~

A layer is a number of groups per port, and a group is a fixed list of
segments. In every segment the lanes of port ``p`` compute rows
``base_row(p, g) + l``.

.. list-table::
   :header-rows: 1

   * - layer
     - groups a port
     - segments of a group (bias words, part A, part B, dump)
     - rows of port p, group g
     - words a port
   * - CONV
     - 4
     - 2, FEAT dense 60, none, CONV
     - outputs ``64p + 16g + l``
     - 248
   * - CFC
     - 24
     - 2, FREE sparse 12, none, FRAME
     - frame inputs ``384p + 16g + l``
     - 360
   * - GRUA
     - 8
     - NREC: 2, CUR sparse 32, none. R: 0, CUR sparse 32, EMB sparse 4.
       NIN: 0, none, EMB sparse 4. Z: 0, CUR sparse 32, EMB sparse 4
     - units ``128p + 16g + l``
     - 952
   * - GRUB
     - 1
     - NREC: 2, GRUB sparse 8, none. R: 2, FREE sparse 32, GRUB sparse 8.
       NIN: 2, FREE sparse 32, none. Z: 2, FREE sparse 32, GRUB sparse 8
     - units ``l``, columns split between the ports
     - 137
   * - DFC
     - 16
     - 2, GRUB dense 16, none, LOGIT
     - logits ``16g + l`` (port 0 FC1, port 1 FC2)
     - 288

In GRU A each segment dumps to the gate unit of its port. In GRU B the
column split gives each port half of every row's blocks, and port 1's bias
words are zero. The segment order n recurrent, r, n input, z lets the gate
unit hold one group's partial results at a time.

Compiler rules
~~~~~~~~~~~~~~

The weight compiler places the layers in the order CONV, CFC, GRUA, GRUB,
DFC. Each layer's port 0 stream starts at a multiple of 16, and its port 1
stream at the first word after port 0's stream whose bank is 8 higher. The
next layer starts at the first multiple of 16 after that. This gives the
bases 0/248, 496/856, 1216/2168, 3120/3272 and 3424/3720, and the image ends
at word 4,008. Unused words are zero. The compiler checks the row-block
counts above, the accumulator bound and the output scale bound, and refuses
a network that breaks one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - contents
   * - weight banks
     - fakeram_256x128
     - 16
     - the weight image
   * - embedding
     - fakeram_256x128
     - 1
     - 16 int8 values for each code
   * - state
     - fakeram_256x64
     - 1
     - frame input ``j`` at word ``j >> 2``, halfword ``j & 3`` (words 0 to
       191); GRU A unit ``u`` at word ``192 + (u >> 2)``, halfword ``u & 3``
   * - activation copies
     - fakeregfile_64x64
     - 2
     - column ``c`` of half ``H`` at word ``32H + (c >> 3)``, byte ``c & 7``;
       one copy for each MAC port
   * - CDF
     - fakeram7_256x32
     - 1
     - ``C[j]`` at word ``j``

Every SRAM sits behind a wrapper that gates the macro's clock with its
registered chip enable (or read and write enables), so a macro that is not
accessed in a cycle gets no clock edge, and that holds chip enable and write
enable low while ``scan_en`` is high. All macro models are typical-only
(218 ps clock to output, 50 ps setup and hold), so every timing or power
figure that depends on them is an estimate. The fakeregfile and the
256 x 32 RAM ship no usable behavioural model, so the project keeps its own
in macros/.

Fetch path
----------

The fetch latency is 5 cycles for every bank, with no bank-specific path.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - port address issue
     - sequencer, spine
   * - 1
     - bank address and chip enable
     - group channel, beside the bank
   * - 2
     - SRAM address capture
     - macro
   * - 3
     - group read register (4:1 of the group's banks)
     - group channel
   * - 4
     - port read register (4:1 of the groups)
     - spine
   * - 5
     - lane weight operand
     - MAC lanes

Because the two ports always read banks 8 apart, a group serves at most one
port in a cycle and needs one read register. The activation operand is
aligned to edge 5. An index word's first column is taken from the second
crossbar level in parallel with the port read register, so the activation
copy is addressed at edge 4 and the first block's operand is ready at edge 5
with no lead.

The multiplier has its own stage (edge 6) and the accumulator loop is a
24-bit add with its load and hold select (edge 7). Each lane has two dump
registers. A dump copies the 16 accumulators into a free dump register in
one cycle, and the port drains one value a cycle to its gate unit, lane 0
first. The sequencer delays the address issue of a segment's last word
whenever the dump would find both registers full, so no dump register is
overwritten before it is drained.

Schedule and budgets
--------------------

Gate unit operations
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - dump
     - operation for each drained value
   * - NREC
     - keep ``hn``
   * - R
     - ``r``, then keep ``rhn``
   * - NIN
     - keep ``n``
   * - Z
     - ``z`` and ``h'``; GRU A writes ``h'`` to the state RAM and ``h8'`` to
       both activation copies, GRU B writes both forms to its registers
   * - CONV
     - ``q8(tanh_q)`` to both activation copies, free half
   * - FRAME
     - ``sat_16`` to the state RAM
   * - LOGIT
     - ``tanh_q`` to the sampler, which combines both ports' values

The state RAM has one port, shared by the two gate units on alternate cycles
(gate unit 0 on even cycles of a free-running counter, gate unit 1 on odd
ones). A GRU A group needs 20 accesses a port: 4 reads each of ``fr``,
``fz``, ``fn`` and ``h``, and 4 writes of ``h'``. The 16 reads start when the
group's R segment is issued and take 32 cycles, inside the segment's 39, so
the previous group's Z drain (during the NREC segment) has finished and the
first value is needed only when R drains. The 4 writes fall in the Z drain,
which runs during the next group's NREC segment of 36 cycles. Each
activation copy has one write port. Gate unit 0 writes on even cycles and
gate unit 1 on odd ones, so the two never write a copy in the same cycle.

Between layers that depend on each other's outputs the sequencer waits until
both gate units are idle: CONV before CFC, CFC before GRUA, GRUA before GRUB,
GRUB before DFC.

Cycle budget
~~~~~~~~~~~~

.. list-table:: Cycles a sample at 32 lanes (plan)
   :header-rows: 1

   * - work
     - words a port
     - cycles
   * - GRU A
     - 952
     - 960
   * - GRU B
     - 137
     - 160
   * - dual FC
     - 288
     - 300
   * - draw, search, embedding fetch, layer drains
     -
     - 110
   * - one sample
     -
     - about 1,530
   * - frame job (CONV 248, CFC 360, dump stalls, drains)
     - 608
     - 660
   * - a sample that starts a frame
     -
     - about 2,190

The specification allows 2,800 cycles a sample. The measured figure is the
longest interval between successive PCM words in the bench's workload run,
frame jobs included, with no back-pressure. The RTL takes 1,534 cycles for an
ordinary sample and 2,250 for one that starts a frame. The frame job runs
about 60 cycles over the plan. About 24 of them come from the sequencer,
which frees a dump register one edge later than the MAC port allows and so
stalls about once in each conditioning FC segment.

Clocking, reset and scan
------------------------

One clock, ``clk``, runs at the release's functional period in mode ``func``
and at 10 ns in mode ``shift``.
Each datapath unit has a root clock gate (``nvc_clock_gate`` around the kit's
ICG, test enable ``scan_en``): the bank groups, the crossbar and operand
path, each MAC port, each gate unit and the sampler. The sequencer raises
each enable one cycle before the unit's first use from a flop placed beside
the gate. The sequencer, the register port, the weight-load unit and the
front end's port registers are on the ungated branch, because traffic from
outside can start in any cycle. The sequencer opens the bank groups' gates
while a weight load is in progress.

``rst_n`` is asynchronous and active low. It is synchronized by two flops
(``nvc_sync``) and applied synchronously to every register, since ASAP7 has
no scan flop with an asynchronous reset. Every root gate's enable is ORed
with the synchronized reset, so that every unit is clocked while in reset.
Every ready and acknowledge output, and ``pcm_valid``, is its flop ANDed
with the inverted synchronized reset.

The minimum reset length is 4 cycles of ``clk`` with ``rst_n`` low: two for
the synchronizer, one for the root gates' latches to open, and one edge with
the synchronized reset applied to every register. Every pipeline register
that carries control is reset in that one edge. Memory contents survive a
reset, but the load pointer is cleared, so a full weight load is needed
before the next start. After a scan shift the block must be reset and the
weights loaded again, because the memory contents are undefined.

Scan is full: every flop is in one of 24 chains of at most 700 flops,
stitched by location after placement, on ``scan_in[23:0]`` and
``scan_out[23:0]``, with ``scan_en`` as the shift enable. Spare flops are
the exception (Spare cells).

Once the clock tree is built, each chain keeps its flops and its ports and
is put in the order of the tree: flops of one clock net stay together, the
latest first, and a local search shortens the scan wire. A shift path holds
at the fast corner where the capturing flop is clocked later than the
launching one by less than the launch's clock to QN (about 41 ps) less the
scan input's hold time, the 8 ps hold uncertainty and the repair's 10 ps
margin, counting back the clock path that both flops share. Where a link
still captures late, a lockup latch (``scan_lockup_N``, transparent while
the clock is low, clocked from the launching flop's clock net) sits in the
path. Hold buffers are then needed on few shift paths, and the chain
description and the scan shift check follow the final order.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

The root gates serve the idle-power target, so their enables are specified
to the cycle. Cycle ``n`` is the clock period that follows rising edge
``n``, and a gate whose enable is high in cycle ``n`` passes edge ``n + 1``.
The issue cycle of a word is the cycle that follows its edge 0 (Fetch path),
in which ``issue_valid`` is high with the word's addresses. An enable must be
high in every cycle that the table names for it and low in every other
cycle. Each word window opens in the cycle before the unit's first register
takes the word (edge 1 for a bank group, edge 3 for the crossbar and operand
path, edge 5 for a MAC port). It stays open for a margin after the last use,
because the sequencer holds every demand for two cycles after it falls.

.. list-table:: Root gate enables
   :header-rows: 1

   * - gate
     - unit
     - enable high in cycle ``n`` when
   * - ``u_clock_group0`` to ``u_clock_group3``
     - bank group ``g``
     - a word of either port for a bank of group ``g`` has its issue cycle in
       ``n - 4`` to ``n``, or in some cycle from ``n - 3`` to ``n - 1``
       ``wld_ready`` is high or a weight-load word is written (the cycle
       after its transfer)
   * - ``u_clock_xbar``
     - crossbar and operand path
     - a word has its issue cycle in ``n - 6`` to ``n - 2``
   * - ``u_clock_mac0``, ``u_clock_mac1``
     - MAC port ``p``
     - a word has its issue cycle in ``n - 10`` to ``n - 4``, or in some
       cycle from ``n - 3`` to ``n - 1`` port ``p`` holds a full dump
       register or drains a value
   * - ``u_clock_gate0``, ``u_clock_gate1``
     - gate unit ``p``
     - the rule of either MAC port holds, or gate unit ``p`` is busy in some
       cycle from ``n - 3`` to ``n - 1``, or the issue cycle of the first
       word of a GRU A R segment lies in ``n - 3`` to ``n``, or the first
       cycle of a run's state clear lies in ``n - 2`` to ``n``
   * - ``u_clock_sampler``
     - sampler
     - the rule of gate unit 0 holds, or the sampler is busy in some cycle
       from ``n - 3`` to ``n - 1``, or the first cycle of a run's state
       clear lies in ``n - 2`` to ``n``, or ``n`` lies between the cycle of
       the draw command and the third cycle after the draw's done pulse,
       both included

A gate unit is busy while a drained value, a state RAM access or an
activation write is in its pipeline, or one of its output pulses is out.
The sampler is busy while a logit is in its pipeline, a CDF access or a draw
is in progress, or its done pulse is out. The rule of each gate unit
contains those of both MAC ports, and the sampler's contains gate unit 0's,
since each unit takes what the one before it delivers.

While the synchronized reset is high, every root gate's enable is high. An
event counts for cycle ``n`` only if the synchronized reset is low in every
cycle from the event's cycle to ``n - 1``. After a reset only new work
opens a gate, and every enable is low in the first cycle after it.

The read enable of each activation copy (``u_act0``, ``u_act1``) is high in
cycle ``n`` exactly when a block word whose operand source is CUR or FREE
has its issue cycle ``n - 3`` and ``scan_en`` is low, so the copy is read at
the word's edge 4. It has no reset term. By the counting rule above it is
low from the second cycle of a reset.

It follows that once the weights are loaded every enable is low whenever
the block has no work: between runs, while a finished sample waits for the
output register and while a frame job waits for features, apart from the
margins after the last events. An own check runs every bench run in the
simulator and in Verilator with a checker that compares all twelve enables
with these rules in every cycle from the second cycle of the first reset
(``make enable-checks``).

Clock structure
~~~~~~~~~~~~~~~

The clock enters at the north edge and the tree builder buffers it from the
port to every register and SRAM clock pin. The root gates sit on its first
branches, and synthesis adds register-level gates below them. Each SRAM
wrapper gates its macro's clock with the registered chip enable, and the
layout flow puts a buffer between that gate and the macro wherever the
SRAM needs its clock later to stay about 80 ps ahead of the registers that
drive it (Timing budgets).

The tree builder leaves a buffer behind every register clock gate. The
layout flow takes these buffers out, so that each gate drives its cluster of
about eight registers itself and the buffer's power is saved in every cycle
that the gate is open. A gate whose edge at its registers would then be
slower than 62 ps at the slow corner by the placement's estimate takes a
larger size, up to ICGx5, and gets its buffer back where even that is too
slow. Clock buffers whose edge is slower than 72 ps take a larger size. The
direct leaves make the tree faster, so an LVT buffer before the tree's first
buffer gives the time back to every clock pin alike. In releases 1.2 and
1.3 the mean clock arrival at the registers stays within 10 ps of release
1.1's at each corner (441.0, 310.8 and 236.7 ps at SS, TT and FF), because
the chip balances its clock and times its ports against it.

Every pin of the tree is held to a transition of at most 10% of the
functional period, in both modes and at every corner, by
``set_max_transition -clock_path``. Releases 1.0 to 1.3 have a limit of
88 ps. The limit at either period lies well inside the input-slew range that
the clock pins are characterized for, 5 to 320 ps for the flops, clock
gates, buffers and inverters and 9 to 227 ps for the SRAM clock pins, so no
clock arc is read beyond its tables. The flops' minimum pulse width at the
slow corner is about 81 ps with an 80 ps edge, far below half of either
period. Shift mode keeps the same limit, since the tree is the same and
10% of its 10 ns period would lie outside the characterized range. The
tree is built to meet the limit at the slow corner, where transitions are
about 1.4 times those at the typical corner.

Sizing
------

``MAC_LANES`` is 32, built as two 16-lane ports with one activation copy
each. The first synthesis of the full RTL gave 42,217 cells, 13,236 of them
registers, with 6,673 um2 of standard cells and 25,398 um2 of macros. That is
the nearest of the three lane counts to the specification's estimate of
50,000 cells that also meets the throughput target. 16 lanes would save one
MAC port but need about 3,000 cycles a sample, over the 2,800 allowed. 48
lanes would add a third port and a third activation copy (a 22nd macro) for
a throughput that is not needed. Neither was synthesized. The registers are a third of the cells. Most sit in the gate units'
pipelines and buffers (5,748) and the MAC lanes (3,532).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit df1fe5f, the last RTL change before the bench
reached 99.1% of lines and 98.0% of branches. The outline below is derived
from the cell area at that commit and fixed in the floorplan script. After
the freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Floorplan
---------

The outline follows from the macros. The 16 weight banks and the embedding
table are 16.72 x 84 um each, with every pin on one long edge on M4. A bank
group is two columns of two banks facing each other across a 20 um channel,
so it is 2 x 16.72 + 20 = 53.44 um wide. Four groups and a spine of at least
85 um give a core of 303.804 um (whole sites), and a 1.5:1 die with a
1.08 um margin gives 747 rows, a core height of 201.69 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (``die_area_um2``)
     - 305.964 x 203.850 um (1.501:1), 62,371 um2
   * - core
     - 303.804 x 201.690 um, from (1.08, 1.08), 61,274 um2
   * - macros
     - 25,398 um2
   * - standard cells at synthesis
     - 6,673 um2
   * - utilization at synthesis
     - (6,673 + 25,398) / 61,274 = 52.3%
   * - spine
     - 90.044 um wide
   * - north band
     - 33.618 um high
   * - bank pitch in a column
     - 84.072 um

The specification's starting utilization of 53% at 1.5:1 would give a core
of about 301 x 201 um for the synthesized area. The bank groups need
303.76 um across, so the core is set by the macros and the utilization comes
out at 52.3%.

Groups 0 and 1 stand west of the spine and groups 2 and 3 east of it, flush
with the south edge, so each pair of groups that is active together has one
outer and one inner group. Bank ``b`` of a group sits in column ``b / 2`` and
row ``b % 2``. Each bank is turned so that its pins face the channel and its
read data pins face the middle of the channel. A bank flipped in y has its
M4 pins half a track off an unflipped one, and macros abutted with a gap
under the M4 wide-metal spacing break that rule, so the upper bank of each
column stands 84.072 um above the lower one, the first pitch that keeps both
the pins on track and the spacing. The floorplan script checks the pin
offset of every macro.

The spine's macros stand on its two sides with their pins toward the spine
logic: the embedding table and port 0's activation copy on the west side,
and the CDF RAM, the state RAM and port 1's activation copy on the east
side. Rows are cut 2 um around every macro. No standard cell is fenced,
since fencing only the bank groups' cells into their channels cost 373 ps of
setup slack (run r03). The placer puts the sequencer and register port at
the north end with the gate units below and east of them, the two MAC ports
in the middle and south between the activation copies, the crossbar and
operand units west of the MAC ports toward the embedding table, and the
sampler along the east side beside the CDF RAM. The floorplan picture in the
README shows each unit's cells.

The north band holds the weight-load and register-port logic and the write
data distribution. The feature and PCM ports are on the west edge at the
band's west end, the weight-load and register ports on the north edge, clock
and reset at the centre of the north edge, and the scan ports on the south
edge under the spine. The pin order is written out in the pin script and is
the order delivered to integration.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018, 0.54
   * - M5
     - straps, and macro straps joined to the macros' M4 supply bars
     - 0.12, 2.7
   * - M6
     - straps
     - 0.288, 5.4
   * - M7
     - straps
     - 0.544, 10.8
   * - M8, M9
     - straps; M9 carries the block's supply pins
     - 1.6, 21.6

M5 runs at half the kit's usual pitch, because at 5.4 um the M2 rails between
straps dropped 3.5% under the dense spine logic in a trial placement. The
M6 to M7 and M8 to M9 vias use a wider cut pitch, since the default arrays
break the cut spacing rules. Signal routing uses M2 to M7.

For the drop analysis each SRAM's Liberty charges 1.345 pJ on every clock
edge that reaches it, which is 3 mW at 1.125 GHz, the specification's figure
for a read every cycle. Each macro's clock is gated by its chip enable, so
the Liberty gives the read power at each macro's real access rate. The
Liberty's leakage is 0.1289 mW a macro, and the sign-off configuration adds
0.4 - 0.1289 = 0.2711 mW to each macro to reach the specification's 0.4 mW
idle figure. These figures rest on abstract, typical-only models and are
estimates.

Timing budgets
--------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates
on cells and nets, 10% on the typical-only macros, and 30 ps setup and 8 ps
hold uncertainty, and hold also at the fast corner. The port budgets are
counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - input and output delay (ps)
     - left inside the block at 888 ps (ps)
   * - features in
     - 400
     - 458
   * - PCM out
     - 360
     - 498
   * - weight load
     - 445
     - 413
   * - register port
     - 480
     - 378

The tight internal stages are the SRAM read into the group read register
(218 ps clock to output, 240 ps derated, then the channel wire and a 4:1
mux), the 8 x 8 multiply, the 24-bit accumulator loop, and the gate units'
16-bit multiplies, each in its own stage. Every SRAM clock pin is clocked
about 80 ps ahead of the registers that drive it, so that the 50 ps hold at
the SRAM inputs is met by skew rather than by buffers. This costs the address
and write-data paths 80 ps of their slack. RVT and LVT cells come first, and
SLVT only where timing needs it, within the specification's 28% of cells.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and timing repair use all three flavours. Once the layout is
routed, a recovery stage moves logic cells whose setup slack exceeds a
target to RVT, or from SLVT to LVT where less slack remains. The flavours
share their footprints and pins, so no wire changes. Clock cells, clock
gates, latches and spare cells keep their cells and registers only leave
SLVT for LVT, so the clock tree and every hold check stay as they are or
gain. Release 1.2's target is 33 ps at the slow
corner by the flow's own extraction, which read within about 1.5 ps of
sign-off's either way, and 37 ps on the paths from the input ports, which
sign-off read about 3 ps lower. Cells on the
few paths below the target first move one step to a lower threshold voltage.
Release 1.2 holds standard-cell leakage at the slow corner in the idle window
to at most half of release 1.1's 0.753 mW.

Spare cells
-----------

The layout carries spare cells for metal-only changes. They stand in groups
over the whole standard-cell area, so that every logic cell has a group
centre within 40 um, measured as x plus y. The spare cells make up at most
1.5% of the placed standard cells, counted without fill, taps and decaps,
and every figure of the design counts them apart from the logic cells.

Each group holds 17 cells, all RVT. Groups are numbered from 0, south to
north and then west to east.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - count
     - instances
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 2
     - ``spare_gN_nand2_0``, ``spare_gN_nand2_1``
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 2
     - ``spare_gN_nor2_0``, ``spare_gN_nor2_1``
   * - AOI21
     - AOI21x1_ASAP7_75t_R
     - 2
     - ``spare_gN_aoi21_0``, ``spare_gN_aoi21_1``
   * - OAI21
     - OAI21x1_ASAP7_75t_R
     - 2
     - ``spare_gN_oai21_0``, ``spare_gN_oai21_1``
   * - INV
     - INVx1_ASAP7_75t_R
     - 2
     - ``spare_gN_inv_0``, ``spare_gN_inv_1``
   * - BUF
     - BUFx2_ASAP7_75t_R
     - 4
     - ``spare_gN_buf_0`` to ``spare_gN_buf_3``
   * - scan flop
     - SDFHx1_ASAP7_75t_R
     - 2
     - ``spare_gN_flop_0``, ``spare_gN_flop_1``
   * - tie low
     - TIELOx1_ASAP7_75t_R
     - 1
     - ``spare_gN_tie``

The groups are placed after global placement and scan stitching, each cell
on the free legal site nearest its group's point, and detailed placement
moves the logic cells off them. The cells of a group stay within about
2 um of each other.

The standard-cell area is the core rows, cut around the macros and their
halos. Rows of equal extent form nine rectangles: the four bank-group
channels, four parts of the spine and the north band. Each rectangle gets
the regular grid with the fewest points that leaves no point of it farther
than 38 um from a grid point, which keeps 2 um for the sampling of the
coverage and for the cells settling around their point. Grid points whose
whole area other groups already reach are left out.

.. list-table::
   :header-rows: 1

   * - region
     - grid
     - pitch
     - groups kept
   * - each bank-group channel
     - 1 x 3
     - 56.7 um
     - 3
   * - spine, south of the distribution RAM
     - 2 x 1
     - 30.5 um
     - 2
   * - spine, beside the state RAM
     - 1 x 2
     - 23.1 um
     - 2
   * - spine, between the activation copies
     - 2 x 1
     - 34.6 um
     - 2
   * - spine, north part
     - 2 x 2
     - 43.0 x 27.9 um
     - 3
   * - north band
     - 7 x 1
     - 43.4 um
     - 5

A change of the register map lands in the register port (``u_regs``) and
the sequencer (``u_seq``) at the north end of the spine. A cluster of groups
on a 10 um square lattice around the centroid of the register port's
registers, nearest points first, brings the groups whose centres lie within
40 um of that centroid to 16. The layout holds 42 groups, 26 on the grid and
16 in the cluster, which is 714 cells.

That number is sized for release 1.1's change, which is kept as a netlist of
its 42 gates in ``eco/stopped_change.v``. Synthesis maps it onto the five
spare gate types alone. A plain area mapping puts 69 of its 127 gates on
NOR2, so the mapping weights the areas of NOR2, INV and OAI21 up by 2, 2.5
and 1.5 to spread the gates over the types. With the change's 14 buffers and
its register, the 16 groups near the register port hold the whole change.

.. list-table::
   :header-rows: 1

   * - type
     - release 1.1's change
     - held near the register port
   * - NAND2
     - 13
     - 32
   * - NOR2
     - 32
     - 32
   * - AOI21
     - 23
     - 32
   * - OAI21
     - 28
     - 32
   * - INV
     - 32
     - 32
   * - BUF
     - 14
     - 64
   * - scan flop
     - 1
     - 32

The TIELO cell of a group drives the group's tie net, which ties every
input of its gates and the D, SI and SE inputs of its flops. Outputs are
left open. The gates, the tie cell and the tie net are fixed and dont_touch,
since timing repair would otherwise give each tied pin a tie cell of its
own. The flops are fixed but not dont_touch, because the clock tree builder
cannot take a dont_touch flop as a sink. Spare flops are in no scan chain,
and their QN outputs are open.

The clock pin of a spare flop joins the clock net of the nearest functional
flop before the clock tree is built, so it is on the tree. A spare flop
therefore shares the branch and the clock gating of the logic around it: an
idle branch stays gated with its spare flops, and a spare flop taken into
use is clocked like its neighbours with no change to the tree. A change
that needs a flop on another branch moves the clock pin's connection to that
branch, which is a metal change too.

A change is synthesized, its new gates are mapped onto the spare gate
types, and the mapped cells are assigned to spare cells in the groups
nearest the logic that they change. Each spare cell taken into use is
disconnected from its tie net and wired to its new inputs and loads. Only
the metal and via layers change, and every cell, used or not, stays where it
is. Spare cells are x1 drives, so the rewired paths must be timed, and spare
buffers are added where a wire is long.

Release 1.2 targets
-------------------

Release 1.2 is a new layout of release 1.1's function with the same outline,
pins, pin order and ports, and these targets beyond the specification's.
Sign-off judges the first four as goals, and the project's own checks the
rest.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - judged by
   * - block power in the workload's active window at TT
     - 41.2 mW, 5% of the standard cells' 23.6 mW below release 1.1's 42.41 mW
     - sign-off goal ``power_mw``
   * - standard-cell area, spare cells included
     - 9,006.6 um2, release 1.1's
     - sign-off goal ``cell_area_um2``
   * - setup slack at SS, hold slack at FF
     - +30 ps, +8 ps
     - sign-off goals
   * - standard-cell leakage at SS, idle window
     - half of release 1.1's 0.753 mW
     - ``make leakage``
   * - hold buffers whose path ends at a scan input
     - 100
     - ``make hold-fix``
   * - hold buffers and lockup latches
     - 2,000
     - ``make hold-fix``
   * - mean clock arrival at the registers at SS, TT and FF
     - within 10 ps of 441.0, 310.8 and 236.7 ps
     - ``make insertion-delay``
   * - spare cells
     - as in Spare cells
     - ``make spare-cells``


Release 1.3: metal-only change
------------------------------

Release 1.3 adds STATUS bit 7, FEAT_LATE, and reads 0x4E564303 in ID
(interface, Registers). It is made in metal and via layers only, on release
1.2's routed database: every cell of release 1.2, fill and taps included,
keeps its master, orientation and place, and the change is wired from the
spare cells. The sources, the layout scripts and ``signoff/nvc.toml`` stay
release 1.2's, so ``make gds`` rebuilds release 1.2, whose final DEF must
equal run r20's. ``eco/feat_late.patch`` (RTL, model and model tests) and
``eco/feat_late_bench.patch`` (testbench) apply to a copy under ``build/``,
which is synthesized for the equivalence check. ``signoff/nvc_feat_late.toml``
signs the change off.

Function in the netlist
~~~~~~~~~~~~~~~~~~~~~~~

Every term of the change comes from a register output or from the sample
count's own enable, so that no tap loads the register port's worst paths
(the write data inputs, +32.8 ps at SS in release 1.2) or the 24 count bits.

.. list-table::
   :header-rows: 1

   * - register or bit
     - next state or value
     - taps on release 1.2
   * - SAMPLE_COUNT not zero
     - the count's step term while the count's clock gate is enabled, else
       its own value
     - the enable of the count's clock gate, and the term that the count's
       lowest bit takes with its own output
   * - FEAT_LATE
     - cleared by reset and by the registered start command, else set by
       FEAT_WAIT with SAMPLE_COUNT not zero, else held
     - outputs of ``cmd_start``, ``feat_wait`` and the reset synchronizer
   * - read data bit 0
     - release 1.2's value, or 1 while ID is read
     - the read select of ID, and one conjunct of the bit's last gate
   * - read data bit 7
     - release 1.2's value, or FEAT_LATE while STATUS is read
     - the read select of STATUS, and one conjunct of the bit's last gate

Each read data bit of release 1.2 ends in an AOI21 whose B input is the
complement of the acknowledge, so the bit reads ``acknowledge and not (A1
and A2)``. The new term masks one conjunct of that AND side: the bit then
reads ``acknowledge and (not (A1 and A2) or term)``, which is release 1.2's
bit ORed with the term and the acknowledge. The RTL patch writes it as that
OR, after release 1.2's read data, and the equivalence check proves the two
equal. The conjunct is the one with the most setup slack among A1, A2 and
the inputs of the AND cells that drive them alone, so the two spare stages
(NAND2 and INV for bit 0, OAI21 and INV for bit 7) sit off the bit's worst
path, and both stages sit beside the conjunct's load, so that release 1.2's
driver keeps the long wire. An OR after the last gate would put the two
stages on every path of the bit.

``scripts/eco_spares.py`` finds the taps by function and the conjuncts by
release 1.2's slack, takes for each gate the nearest unused spare of its
type, and proves with z3 that the edited netlist gives the patched
synthesis's read data bits 0 and 7 and the two registers' next states, and
that every other output and register keeps its function.

Clock, scan and hold
~~~~~~~~~~~~~~~~~~~~

The two new registers are spare scan flops of the group at the register
port. Each is moved off its spare clock net, which lies behind a register
clock gate, onto the nearest clock leaf of the register port that no clock
gate precedes, one register a leaf. These leaves are BUFx2 with four or five
sinks; both registers on one leaf made that leaf's registers 12.5 ps later
at SS (run r21). Their synchronous reset is in their data logic. Each joins
the scan chain of the nearest scan flop, just ahead of it, with that flop's
scan enable, and drives the link through a spare buffer. Hold on their data
and scan inputs is read from the placement's estimate at FF against 20 ps,
and a pin short of it takes one more spare buffer ahead of it.

Routing
~~~~~~~

Only the nets whose pins change are routed. A net that loses a pin (a tie
net, a cut scan link, a masked conjunct, a clock net that a flop leaves)
loses its wires, which would still reach the pin. A net that only gains a
pin keeps its wires, and the router adds the way to the new pin. The nets
that are routed whole, and the new ones, take twice the layer spacing, which
halves the coupling of the new wires into the nets beside them. Every other
net is held as special wiring while the detailed router runs, and the
router's check of the whole design must find no violation.

Release 1.3 targets
~~~~~~~~~~~~~~~~~~~

Every limit of the specification holds, with release 1.2's goals (power at
most 41.2 mW, setup at least +30 ps at SS, hold at least +8 ps at FF), and:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - judged by
   * - cells added, removed, moved and resized
     - 0
     - sign-off goals, ``[frozen]`` base layers
   * - nets rerouted
     - the nets that the ECO stage edits
     - sign-off goal ``nets_rerouted``
   * - paths that the change neither edits nor taps
     - release 1.2's slack within 1 ps, setup at SS and hold at FF
     - ``make untouched-slack``
   * - masks
     - metal and via layers only
     - ``make masks``
   * - DRC on the new metal
     - every edited net and spare cell taken inside a passing draw's windows
     - ``make change-windows``
   * - spare cells left
     - every logic cell within 40 um of a group with each type
     - ``make spare-cells-1-3``

Release 1.4: 1.25 GHz grade
---------------------------

Release 1.4 is a faster grade of release 1.3 for the chip variant whose core
clock runs at 1.25 GHz, timed at the slow corner (SS, 0.63 V, 100 C). Every
other condition of the specification stays as it is: the OCV derates, the
setup and hold uncertainty, hold at the fast corner, the 100 MHz scan shift,
the outline, pin edges and routing layers, the IR drop, the SLVT share, the
fetch latency of 5 cycles for every bank, the idle ratio and the throughput.
The input and output delays keep their values in picoseconds (Timing
budgets), because they are the neighbours' own delays and the fabric's wire
across the die, which do not shrink with the clock.

The function is release 1.3's, cycle for cycle at every port, and ID reads
0x4E564303. Software sees no change, and the chip's own identification tells
the two grades apart. The register port keeps its acknowledge cycle, and a
read returns the values of that cycle (interface, Register port). The
testbench is release 1.3's and is locked. Each file of ``tb/`` equals the
locked copy, apart from the list of open items, which is not copied. The
project therefore keeps no ``tb/pending``, and its misses stand in
``signoff/pending``.

The sources hold release 1.3's function. Release 1.3's two patches are
folded into the RTL, the model, the testbench, the model's tests and
``design.json``, where the run ``feat_late`` joins the bench's runs, and
``eco/`` no longer holds them. Release 1.1's change netlist, which sizes
the spare cells, and the scripts of the ECO stage stay for the next change.
The grade is signed off with ``signoff/nvc_1g25.toml``, which includes the
grade's locked limits (``signoff/nvc_1g25.limits.toml``) with the clock in
both modes, the port budgets and the goals on throughput and die area. The 1.125 GHz
configuration and limits are no longer in the tree. Releases 1.0 to 1.3
build from their commits with ``make release``, and release 1.3 is rebuilt as
the frozen start in every release run.

The grade is pin compatible with release 1.3, so the chip keeps its
floorplan and its routing to the block. The frozen check of sign-off
(``[frozen]``) starts from release 1.3's final DEF, rebuilt from commit
a5722c7 (``make release-layout RELEASE=1.3``), whose SHA-256 must equal run
r23's (``eb1aa1aa...``). It keeps the pins, the pin order, the outline and
the ports. Inside the outline the layout is new wherever the paths need it,
and the floorplan still follows the data flow.

Budgets and margins
~~~~~~~~~~~~~~~~~~~

The port budgets are counted from the mean clock arrival at the registers,
as before. What is left inside the block is the period less the 30 ps setup
uncertainty and the interface's input or output delay, for example
800 - 30 - 400 = 370 ps for the features. Each interface thus has 88 ps less
than at 888 ps (Timing budgets).

.. list-table::
   :header-rows: 1

   * - interface
     - left inside the block at 800 ps (ps)
   * - features in
     - 370
   * - PCM out
     - 410
   * - weight load
     - 325
   * - register port
     - 290

The clock-tree transition limit of Clock structure, 10% of the functional
period, is 80 ps. It holds at every pin of the tree, in both modes and at
every corner.

Two margins stay above sign-off's zero. Hold at the fast corner keeps
+8 ps, because flat chip timing has read hold a few picoseconds worse than
the block alone. The register port keeps +35 ps of setup at the slow corner
on its read data outputs (``reg_rdata``) and on the paths from its inputs
(``reg_*``) into the register file. The spare cells are kept for
register-map changes in metal, and release 1.3's two x1 spare stages cost
``reg_rdata[7]`` 34.3 ps of slack (run r22). A metal change can neither
resize a cell nor change its threshold voltage, so the threshold recovery
leaves these paths at the margin, and release 1.1's change mapped onto the
spare cells near the register port must fit within it.

Closing timing at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~

Each class of path is read at placement and closed at its cause.

Threshold voltage. Release 1.1 closed the fetch stages with 155 ps of slack,
and release 1.2's threshold recovery spent it down to 34 ps. At 800 ps the
recovery target is a small positive margin, apart from the register port,
and SLVT cells return where the paths need them, within the specification's
share.

Port registers. The register port's paths have set the worst slack of each
release, its inputs through hold buffers in releases 1.0, 1.2 and 1.3 and
``reg_rdata[0]`` in release 1.1. A register clocked later than the mean
arrival needs hold delay behind an input whose minimum delay is 0 ps, and
that delay costs setup. The weight-load and feature inputs have the same
structure, with less time left at 800 ps. Each port register is therefore
placed near its pins and clocked from a leaf at or just before the mean
arrival, by the design of the tree rather than by its balancing. These are
the capture registers of ``reg_*``, ``wld_*``, ``feat_*`` and ``pcm_ready``,
and the launch registers of the outputs. The read data reach their pins
from a registered select through a short AND-OR tree near the pins. The
setup and hold of each port group are read at placement.

Fetch. The fetch keeps its 5 edges and one path structure for all banks.
The four bank groups and the spine already fill the width of the core, and
the channel wire lies inside each group, so a fetch stage that misses is
repaired in its cells and its channel buffering, and the groups stay where
they are. The SRAM clock advance of about 80 ps is set by the macros' 50 ps
hold at the fast corner and does not change. The slack of each stage is
recorded for each bank.

Datapath loops. The 24-bit accumulator add with its select closes in one
cycle in all lanes. The 8 x 8 multiply and the gate units' 16-bit multiplies
keep their own stages.

Clock gates. The root gates' enables race the insertion delay and lose the
88 ps of the shorter period. Their paths are read at placement.

Hold. A faster cell mix at the fast corner needs more hold delay, and the
hold-fix cells stay within their target (Release 1.4 targets).

As built
~~~~~~~~

The grade's layout (runs r24 to r29) differs from release 1.3's flow in
four places, each from a reading of the paths.

- The tree is built from LVT clock buffers, and the root buffer that held
  release 1.1's insertion delay is gone. The derates act on the part of the
  tree that launch and capture do not share, and release 1.3's 459 ps RVT
  tree cost the paths between units 40 to 80 ps at 800 ps. The mean arrival
  at the registers is now 356, 263 and 211 ps at SS, TT and FF.
- The port registers stay on the tree's own leaves. Clock buffers of their
  own that brought them to the mean (run r25) delayed the configuration
  registers, which also launch into the sequencer and the sampler, and left
  the register port's inputs behind hold buffers all the same.
- Synthesis gates no register of ``u_regs``, so that the register port's
  inputs end at D pins and not at the enables of gates a level up the tree.
- The threshold recovery aims at +5 ps by the flow's extraction, +38 ps on
  the register port's inputs and read data, and 4 ps more on the other
  input paths, each port group with a floor of its own. It also makes cells
  and registers faster where a path is under its target. A hold ECO on the
  recovered database then puts a delay cell on every endpoint under 14 ps of
  hold at FF, in front of the last gate whose setup at SS has room for it.

No RTL change was made in release 1.4. The register port's +35 ps is not
met (Release 1.4 targets).

RTL changes
~~~~~~~~~~~

The RTL changes only where a class of path cannot close in the layout. A
change names in its commit the report and the endpoints that call for it,
and it gets a row in the design review. It must keep the locked testbench
passing, keep the internal names and enable windows that the clock-gate
enable checker binds (Clock-gate enables), keep the trace comparison equal,
keep the fetch at 5 edges and keep a sample within the specification's cycle
limit. A change
that cannot keep all of these is not made in release 1.4 and is listed with
its report among the open items.

The locked testbench compares samples and state with the model but not port
cycles with release 1.3, so the trace comparison (``make trace-compare``,
run in CI) checks the cycle-for-cycle promise. It records all port signals
in every cycle of every bench run, once on the folded release 1.3 RTL (commit
09f0736) and once on the grade's RTL, and fails on the first difference. It
must fail on its bad case, in which one port signal is delayed by a cycle.

Hand-off
~~~~~~~~

The views of release 1.4 are compared with release 1.3's (``make
handoff-compare``). The abstract must equal release 1.3's byte for byte,
since pins and outline stay. Each timing arc changes with the clock and the
layout, so the comparison gives the ranges of the arcs by port group. The
mean clock arrival at the registers of Clock structure is not held to
release 1.1's in this grade. It is measured at each corner and stated with
its change against release 1.3, because the chip variant balances its clock
to it. The integration notes state what the chip must change: the period,
the insertion delay and the arcs.

Release 1.4 targets
~~~~~~~~~~~~~~~~~~~

Every limit of the grade's locked configuration holds, and sign-off judges
its goals on throughput (``bench_sample_cycles``, Cycle budget) and die area
(``die_area_um2``, Floorplan). The table gives the further targets. Sign-off
judges those that are goals of ``signoff/nvc_1g25.toml``, and the project's
own checks judge the rest. The release 1.3 column gives run r23's figures
unless it names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - judged by
   * - setup slack at SS
     - +31.1 ps at 888 ps
     - 0 or more at 800 ps, with the uncertainty and derates of Timing
       budgets
     - sign-off goal ``setup_slack_ns``
   * - hold slack at FF
     - +10.1 ps
     - +8 ps or more
     - sign-off goal ``hold_slack_ns``
   * - register port setup at SS, ``reg_rdata`` outputs and ``reg_*``
       inputs into the register file
     - +61.0 ps worst output, +31.1 ps worst input
     - +35 ps or more
     - own check of the register port's slack by port group
   * - port paths with the delivered constraints, setup and hold at SS, TT
       and FF
     - inputs within 2.2 ps of sign-off, outputs 12 to 32 ps lower (run
       r11's layout)
     - 0 or more
     - ``make handoff``, which fails on a negative one
   * - port signals against the folded release 1.3 RTL, all bench runs
     - not compared
     - equal in each cycle
     - ``make trace-compare``
   * - block power in the workload's active window at TT
     - 41.07 mW
     - at most 47.9 mW, release 1.3's energy a cycle at 1.25 GHz with 5%
       added (41.07 x 888 / 800 x 1.05)
     - sign-off goal ``power_mw``
   * - standard-cell area, spare cells included
     - 8,851.7 um2
     - at most 9,300 um2, 5% above release 1.3's
     - sign-off goal ``cell_area_um2``
   * - standard-cell leakage at SS, idle window
     - 0.397 mW
     - at most 0.753 mW, release 1.1's
     - ``make leakage``
   * - SLVT share, idle ratio, fetch latency, cycles a sample, static IR
       drop
     - 4.48%, 6.24%, 5 edges, 2,250, 0.63%
     - the specification's limits
     - ``make vt-share``, ``make idle-ratio`` and ``make fetch-latency``,
       and sign-off for the cycles and the drop
   * - clock-tree transition
     - 73.5 ps
     - at most 80 ps at every pin
     - ``make clock-slew``
   * - hold-fix cells
     - 1,800
     - at most 2,000
     - ``make hold-fix``
   * - mean clock arrival at the registers at SS, TT and FF
     - 438.7, 313.8 and 242.1 ps
     - measured, and stated with its change in the integration notes
     - ``make insertion-delay``
   * - spare cells
     - 700 left
     - as in Spare cells, with release 1.1's change mapped near the
       register port within the register port's margin
     - ``make spare-cells``
   * - DRC draws
     - 3 passing (9 in release 1.2)
     - eight passing draws, with their windows and share of signal wire
     - ``make drc-draws``

Release 1.5: square derivative
------------------------------

Release 1.5 adds a second layout of release 1.4's block for a chip that gives
it a square slot of at most 240 x 240 um, with its audio DSP to the east and
the fabric to the west. The RTL, the function, the register map, ID
0x4E564303, the ports, the grade and every condition of Release 1.4 stay as
they are, and the square has its own outline, pins, floorplan, power grid,
clock tree and layout. Release 1.4's 1.5:1 layout stays a product: built from
this tree it gives run r29's final DEF (``ae65a372...``).

The layout scripts take the variant as one setting. ``VARIANT=1g25`` (the
default) is the 1.5:1 die and ``VARIANT=sq`` the square, each with its
settings in ``flow/variants/``: outline, macro places, pin edges and order,
grid, clock root, spare groups and the register port's region and clock. The
floorplan, pin, spare-cell and recovery scripts and the floorplan check read
them and find the macros and registers by name. The 1.5:1 variant builds in
``build/nvc`` and the square in ``build/nvc_sq``. The square is signed off
with ``signoff/nvc_sq.toml``, which includes its locked limits
(``signoff/nvc_sq.limits.toml``) and keeps release 1.4's goals. Its frozen
check starts from this tree's 1.5:1 final DEF and keeps the ports, since the
square has release 1.4's ports on new pins.

Square outline
~~~~~~~~~~~~~~

Every macro keeps its long edge vertical, because its pins are M4 shapes on
one long edge and M4 runs horizontally. The 17 macros of 16.72 x 84 um (the
16 banks and the embedding table) decide the outline. Two rows of them fit
in the height of a 240 um die and three (252 um) do not. A bank group of four
columns in two facing pairs, each pair across a channel, is 2 x (2 x 16.72 +
w) um wide, and a row holds two groups. With the 20 um channels of the 1.5:1
die a row is 213.76 um, which leaves 24.08 um of a 237.84 um core, less than
the 16.72 um of the embedding table and the 10 um of rows in front of its
pins. Channels of 19.224 um (356 sites) make a row 210.656 um and leave
room for the table with 10.44 um in front of it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (``die_area_um2``)
     - 239.976 x 239.760 um (1.0009:1), 57,536.6 um2, against at most 240 x 240 um
   * - core
     - 237.816 x 237.600 um (4,404 sites, 880 rows) from (1.08, 1.08), 56,505 um2
   * - bank rows
     - south row from y = 1.08 um, north row from y = 154.656 um, each 84 um high
   * - spine between the rows
     - 69.576 um high, 65.576 um of rows inside the macros' 2 um keep-outs
   * - channels
     - 19.224 um, 15.2 um of rows
   * - room in front of the end macros' pins
     - 10.44 um (embedding table), 18.80 um (distribution RAM)
   * - utilization
     - 60.6% of the core with cells, taps and macros at global placement

Macro places
~~~~~~~~~~~~

Group ``g`` holds banks ``4g`` to ``4g+3``. Groups 0 and 1 stand in the north
row, west and east, and groups 3 and 2 in the south row, west and east, so
each pair of groups that is active together (0 with 2, 1 with 3) has one
group in each row and in each half of the die. Bank ``b`` sits in pair
``b / 2`` of its group, west of the pair's channel for an even ``b``. Every
bank's pins face its channel and its read data pins face the spine, so the
north row's banks are turned R0 or MY and the south row's MX or R180. Each
bank's address, chip enable and clock pins lie at the end away from the
spine, where the group's address registers stand in the channel.

.. list-table::
   :header-rows: 1

   * - macro
     - place (lower left, um)
     - why
   * - banks, pair ``p`` of a row
     - x = 1.08 + 52.664 p, and + 35.944 for the bank east of the channel
     - four pairs of 52.664 um from the core's west edge
   * - embedding table (``u_emb``)
     - 222.176, 154.656, R0, pins west
     - the north row's end slot, by the sampler, whose draw addresses it
   * - distribution RAM (``u_sampler.u_cdf``)
     - 230.536, 1.08, MX, pins west
     - the south row's end slot, by the sampler's search
   * - state RAM (``u_state``)
     - 45.384, 85.176, MX, pins west
     - in the spine against the backs of the south row's first two pairs
   * - activation copy 0 (``u_act0``)
     - 102.228, 126.576, R0
     - in the spine against the backs of the north row's middle banks
   * - activation copy 1 (``u_act1``)
     - 102.228, 85.160, MX
     - in the spine against the backs of the south row's middle banks

The spine's macros stand where two banks of a row meet back to back, so no
channel's mouth is closed, and their read data point into the spine. The
state RAM at the west end draws the two gate units round it, next to the
register port at the west edge. The MAC ports and the crossbar fill the
middle and east of the spine by the activation copies, and the front end
takes the east end by the feature and PCM pins. The sampler's cells split
between the register port, whose scale registers start its multiplies, and
the south-east corner by the distribution RAM. The floorplan picture of the
square in the README shows each unit's cells.

Read data. A bank's read data leave its channel into the spine at the
channel's mouth, after the group read register (fetch edge 3), and reach the
crossbar's port read registers (edge 4) and the lane operands (edge 5) in the
spine. Every bank has this one path structure. The embedding table's read
data go to the embedding register (``u_embed``), which stands in front of the
table's pins in the north-east slot, and from there along the spine to the
operand units of both ports, a registered stage each way.

Pins
~~~~

The weight-load and register-port pins are on the west edge and the feature
and PCM pins on the east edge, both between the bank rows, since a port pin
in front of a bank would reach the logic only over the bank on M5 and above.
The west edge has 69.6 um between the rows for 207 pins. One layer at seven
tracks (0.336 um on M4) would need 69.55 um, so the west pins alternate
between M4 and M6, 0.288 um apart along the edge, which keeps 0.576 um
between two pins of one layer (12 M4 tracks, 9 M6 tracks) and takes 59.3 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in the delivered order
     - layers, pitch, span
   * - west, north to south
     - ``wld_valid``, ``wld_ready``, ``wld_data[0]`` to ``[63]``, ``reg_req``,
       ``reg_ack``, ``reg_we``, ``reg_addr[0]`` to ``[9]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``,
       ``wld_data[64]`` to ``[127]``
     - M4 and M6 alternately, 0.288 um, y = 149.532 to 90.204 um
   * - east, north to south
     - ``feat_valid``, ``feat_ready``, ``feat_data[0]`` to ``[63]``,
       ``pcm_valid``, ``pcm_ready``, ``pcm_data[0]`` to ``[15]``
     - M4, 0.336 um, centred on the spine
   * - north, west to east
     - ``clk``, ``rst_n``
     - M5, straddling the centre of the edge
   * - south, west to east
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[11]``, ``scan_out[11]``,
       ``scan_en``, ``scan_in[12]``, ``scan_out[12]`` to ``scan_in[23]``,
       ``scan_out[23]``
     - M5, 0.336 um, ``scan_en`` at the centre of the edge

The register port takes the middle of the west edge, level with the spine's
centre, and the weight load's data are split above and below it, half to
the banks of each row. The clock and reset enter at the middle of the north
edge, because the west edge has no room left and the middle of an edge is the
shortest way to the middle of the tree; their wires cross the north row on
M5 and M7, which the macros leave free. The scan ports stand at the middle of
the south edge, where the chains, cut in strips from west to east, start and
end; they are timed in shift mode at ten times the period.

Scan chains, square
~~~~~~~~~~~~~~~~~~~

The chains are stitched and ordered as on the 1.5:1 die (Scan), with one
setting of the square's own. A shift path whose hold slack at FF, by the
timer after the order, is under 8 ps takes a lockup latch, where the 1.5:1
die takes one only under 0 ps and leaves the rest to the repair's hold
buffers. With the 1.5:1 die's rule the square kept 130 hold buffers that end
at scan inputs, against the specification's 100 (run r33). With 8 ps it keeps
79 and 267 lockup latches, and the hold-fix cells stay within 2,000 (run
r35). A target of 10 ps, the repair's own margin, left 65 with 303 latches,
but sign-off's timing then read +4.8 ps of setup and +9.3 ps of hold,
against +6.2 and +12.5 ps with 8 ps (run r35).

Square power grid
~~~~~~~~~~~~~~~~~

The square keeps the 1.5:1 die's grid (Power grid): M1 and M2 rails, M5
straps at 2.7 um, M6 at 5.4 um, M7 at 10.8 um, and M8 and M9 straps of
1.6 um at a 21.6 um pitch, with M9 as the block's supply pins, 11 pairs
across the die. The macros join from M5 to their M4 supply bars. The drop
scales with the length that a rail runs between straps, which is the same on
both dies, and sign-off reads it (Release 1.5 targets).

Register port
~~~~~~~~~~~~~

The register port's 290 ps budgets count from the mean clock arrival, with
no reconvergence credit for the inputs, and its inputs have a minimum delay
of 0 ps. Three measures hold its paths in the square.

- Its 254 registers stay in a region of 30 x 30 um at the west end of the
  spine (``register_port_region``), level with their pins. Without it the
  placer draws them to the middle of the die (run r31).
- The tree builder balances the far west end with a chain of delay
  buffers, where the corners drift apart: at FF the port's leaves arrived
  18 ps after the mean and at SS 10 ps before it, so each input needed hold
  delay that cost it setup. The leaves that clock mostly the port's
  registers take their clock from a BUFx16f of their own on the net one
  level up (``flow/register_port_clock.tcl``), which clocks them a little
  earlier at every corner (run r32).
- The threshold recovery mends every path of the port below its target,
  not only the worst at each of its 33 outputs, and leaves the flavor of
  every cell on those paths as it is, so that the port's other paths are not
  slowed down to the worst (run r32).

The 1.5:1 variant takes none of the three, so that its layout stays run
r29's.

The square's threshold recovery differs from release 1.4's in two more
settings of the variant (``recovery_reverts``, ``recovery_port_margin``).
A round takes its cells back by the names that the database gives them.
Release 1.4's recovery compared the timer's names, whose bus bits carry no
escaped brackets, so it never took a register back and took most rounds
back whole. Where a path still misses once its own cells and loads are
back, the round also takes back the drivers of the path's side inputs and
the registers on the clock nets of its start, its end and the port budgets'
reference register, one level further each pass up to four. The paths of
the feature, PCM and weight load ports keep 40 ps over the recovery's
+5 ps, because sign-off picks the register from which their budgets count
again on the final layout, and the reconvergence credit of one output path
against the two picks differed by 25 ps. With these the square has 3,451
SLVT cells and its standard cells leak 0.585 mW at SS in the idle window
(run r37).

Spare cells, square
~~~~~~~~~~~~~~~~~~~

The rule of Spare cells holds: a group within 40 um (x plus y) of every logic
cell, at most 1.5% of the placed standard cells, and release 1.1's change
mapped onto the groups within 40 um of the register port. A channel of
84 um needs two groups to reach its ends (one group reaches 8 + 43 um), so
the eight channels take 16 groups, the spine and the end slots 15 and the
register port's cluster 16. At release 1.4's 17 cells a group, 47 groups
are 799 cells, 1.56% of about 51,000. The grid's groups therefore hold gates
and buffers only, 2 NAND2, 2 NOR2, 1 AOI21, 1 OAI21, 2 inverters, 2 buffers
and a tie cell (11 cells), and the 16 groups of the cluster keep the full set
with the two flops. That gives 31 x 11 + 16 x 17 = 613 cells, and the
cluster alone holds release 1.1's change.

Release 1.5 targets
~~~~~~~~~~~~~~~~~~~

Every locked limit of the square holds, and on top of them the targets of
Release 1.4, with the square's outline. Goals in ``signoff/nvc_sq.toml``
are marked (goal), the rest are the project's own checks, run on each
variant; an item open on one variant stands in ``signoff/pending`` under a
key that names the variant.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r29)
     - square
   * - die, aspect
     - 62,371 um2, 1.5:1
     - at most 57,600 um2 (goal), width and height within 1%
   * - edges
     - DSP west, fabric north
     - ``feat_*``, ``pcm_*`` east; ``wld_*``, ``reg_*`` west
   * - setup at SS, hold at FF
     - +12.0 ps, +8.8 ps
     - 0 or more, +8 ps or more (goals)
   * - register port, inputs into the register file and read data
     - +18.4 and +26.1 ps
     - +35 ps, and never below release 1.4's figures
   * - every port with the delivered constraints
     - +4.5 ps setup, +8.9 ps hold
     - 0 or more at SS, TT and FF
   * - ``power_mw``, ``cell_area_um2``
     - 45.90 mW, 9,028.5 um2
     - at most 47.9 mW and 9,300 um2 (goals)
   * - leakage at SS, idle
     - 0.607 mW
     - at most 0.753 mW
   * - SLVT, idle ratio, fetch, IR, cycles a sample
     - 7.10%, 8.61%, 5 edges, 0.68%, 2,250
     - the specification's limits, fetch per bank
   * - clock-tree transition
     - 72.8 ps
     - at most 80 ps at every pin
   * - hold-fix cells, hold buffers at scan inputs
     - 1,125 and 155
     - at most 2,000 and 100
   * - mean clock arrival at SS, TT, FF
     - 355.9, 263.2, 211.1 ps
     - measured and stated
   * - spare cells
     - 714 in 42 groups
     - as in Spare cells, square
   * - DRC draws
     - eight passing
     - eight passing, with their windows and share of signal wire
   * - 1.5:1 layout built from this tree
     - r29's DEF
     - equal to r29's DEF

Release 1.6: register port closed on both layouts
-------------------------------------------------

Release 1.6 lays out both layouts of the 1.25 GHz grade again: the 1.5:1
layout of the first chip (release 1.4) and the square of the second
(release 1.5). The function is release 1.4's cycle for cycle at every port,
but in the windows of the command decode's repair (Command decode), with
the same register map, ID 0x4E564303, ports, pins, pin order and
outlines. Each layout is signed off with its own configuration and locked
limits, and its frozen check starts from its previous release rebuilt from
its commit: release 1.4 (270fbf5, final DEF of run r29) for the 1.5:1 layout
and release 1.5 (d923505, square DEF of run r37) for the square. Both keep
the pins, the pin order, the outline and the ports.

The release closes the register port's reserve for register-map changes in
metal: +35 ps of setup at SS against sign-off's reference register on the
inputs into the register file and on the read data. It also brings every
port to 0 ps or more with the delivered constraints, and gives the 1.5:1
layout the square's threshold recovery and lockup latches.

The round trip through the port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

About 300 registers of ``u_regs`` both capture from the port's pins and
launch its read data. A shift of their clock moves setup slack from one
side to the other, so the sum of the worst input into any of them and the
worst read data launched from any of them is fixed by the paths and not by
the clock. With +35 ps on both sides the sum must be 70 ps or more at SS.
It was 44.5 ps on release 1.4's layout and 17.5 ps on release 1.5's. Read
data from registers outside the branch keep their own +35 ps.

The inputs carry no reconvergence credit against the reference register,
since their delay counts from it and not from a clock path, so each loses
the 5% derates of both clock paths, about 39 ps at SS. They also carry hold
delay, since their minimum delay is 0 ps and the capturing clock at FF is
later than the reference's early arrival by the derates. The read data earn
the credit of the tree that they share with the reference, 16 to 29 ps at
SS on the layouts of run r43 and down to 11.2 ps (``u_rst_sync.q`` into
``reg_ack``) in run r47d.

Staged write
~~~~~~~~~~~~

The register file takes a write's address, data and the ``busy`` that it is
judged against into registers at the pins, and writes the configuration
registers and the configuration-write term of ``cfg_error`` one edge later.
Commands, acknowledge and the read path keep their edge. No read sees the
difference, because a request is never sampled in the acknowledge cycle, so
a read is sampled two edges after a write at the earliest. No run sees it,
because the configuration is written only while idle and a start needs a
later write. The 16-bit zero test of the frame length and the write data's
fan-out into about 200 enables leave the port's input paths, and 44 flops
are added. A miter proof holds the register file to release 1.5's
(``make staged-write-proof``) outside the window of the command decode's
repair, and the trace comparison against release 1.3's RTL shows every port
equal at every edge of every bench run but the four cycles that Command
decode gives.

Command decode
~~~~~~~~~~~~~~

Two windows of the command decode differ from releases 1.3 to 1.5, which
acted against the interface there (interface, Commands and Requests that
meet). The sequencer decides on STOP at the edge after its acknowledging
edge, from the registered command as well as from its held request, which
alone reached the decisions one edge later before. A STOP therefore ends a
wait for features one edge earlier, so RUNNING and ``feat_ready`` fall in
the cycle after the acknowledge cycle and the next request finds the run
ended, and a STOP sampled one edge before a PCM word enters the output
register ends the run after that word, where the next sample used to run
as well.

A start that the sequencer begins at the edge that samples a write (the
START of a START with STOP, or a held start whose load has just completed)
counts as a run for that write, whose START and LOAD_RESTART are refused
with CFG_ERROR and whose STOP ends the run after its clear. Releases 1.3 to
1.5 took it for a held start that the write's STOP cleared, and accepted
the write's commands against the run that was beginning.

In the locked bench's runs the trace comparison finds the first change
only: ``feat_ready`` low one cycle earlier in four cycles, each after a STOP
in a wait (``tests/cases/trace_differences.txt``). The command tests
(``make command-tests``) check both windows at the ports, and each of their
bad cases restores one of the former decisions and fails.

Port branch
~~~~~~~~~~~

The registers of ``u_regs`` and the read data's ungated sources
(``u_seq.running``, ``done``, ``start_pending``, ``feat_wait`` and
``u_rst_sync.q``) take their clock from a branch of their own
(``flow/register_port_clock.tcl``): leaf buffers that clock only them,
clustered by place to at most 16, under branch buffers of at most 12 leaves.
Sources behind a register clock gate keep their gate and their place in the
tree. Once the rest of the tree has its final sizes, the branch taps the net
above its former leaves or up to five levels nearer the root, with buffers
of LVT or RVT and sizes that bring its mean arrival, midway between early
and late, nearest the variant's aim at the fast corner, preferring an option
that is early at both corners, keeping the slow corner within its floor and
the edges within the tree's slew aims (72 ps at the tap's own loads and at
the leaf buffers, 62 ps at the registers). The tap's driver is sized for its
former loads, so each option takes it up to the smallest size of its kind
that holds the tap's edge to its aim.

The offset is bounded at FF by the read data's hold, at SS by the port skew
of 40 ps that sign-off allows, and by the registers' internal paths: the
configuration into ``u_sampler``, and the sequencer's status into
``stopped``, ``feat_late`` and the staged ``busy``. LVT buffers are faster at
SS against FF than the RVT clock gates behind which most registers sit, so a
branch of them that is early at FF is far earlier at SS. With RVT buffers
the branch is early at every corner by a ratio of about 2 between SS and FF
(run r41).

.. list-table::
   :header-rows: 1

   * - setting
     - 1.5:1
     - square
   * - aim at the fast corner, by the flow's estimate after the tree
     - -7 ps
     - -6 ps
   * - floor at the slow corner
     - -30 ps
     - -30 ps

Delivered figures
~~~~~~~~~~~~~~~~~

The delivered constraints count their port delays from the mean early and
the mean late clock arrival over every flop at their corner, memories and
clock gates excluded, with the block's derates. One script,
``scripts/delivered_arrival.tcl``, computes the pair in a session of one
corner, and refuses a session of several, where the early mean would be the
fast corner's. The hand-off runs it on the routed, extracted database, and
the flow runs it after the tree as an estimate. A -max input delay and a
-min output delay take the late mean, the others the early one:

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

A number earns no reconvergence credit, so the read data read 11 to 29 ps
less with the delivered figures than against sign-off's reference, and the
inputs read the same to about 1 ps. The hand-off's target is 0 ps on every
port with the delivered figures. The port-group check judges the +35 ps
against sign-off's reference and prints the delivered slack beside it.

Recovery and hold ECO
~~~~~~~~~~~~~~~~~~~~~

Both layouts' threshold recovery matches cells by their database names,
with the side-input and clock-neighbour reverts of the square, and judges
the port groups against the delivered figures (``recovery_port_view
delivered``): 38 ps for the register port's inputs, 27 ps for its read data,
which sign-off's reference gives 11 to 29 ps of credit, and 15 ps for the
other ports. At 20 ps the reset synchronizer's path into ``reg_ack``, which
earned 11.2 ps, came to +30.5 ps (run r47d). Cells on the register port's paths up to 25 ps over their
group's target keep their flavor, since the rounds guard only each group's
worst path.

The recovery leaves the cells of the register port's input paths that pass
a hold cell as they are. The hold ECO takes those hold cells off, so such a
path reads short by delay that it does not keep, and a faster cell there
would only cost hold.

The hold ECO keeps the register port's reserve: a delay cell goes on a pin
of a port path only where the path keeps 38 ps of setup by the flow's
extraction, and 4 ps more for each of the ECO's cells on it, for the wires
and legal places that they get later. Each cell is timed once it stands and
taken out again where the path falls under that. The ECO reads its
parasitics before its constraints, since the register that the port budgets
count from is picked by its clock arrival. Read with the parasitics after
the constraints, the square's address decode came out 13 ps above sign-off
at SS and its hold 6 ps below (run r46b).

The ECO reads setup at SS and hold at TT and at FF, and corrects every port
path by the distance between its session's register and a figure taken in
a session of that corner alone: at SS the mean late and early arrival over
the flops, and at TT and FF the earliest early and the latest late arrival
among the registers within 0.25 ps of the mean midpoint, or the mean where
that is worse. Sign-off's reference register is the one nearest that
midpoint, and 475 to 800 registers lie within 0.25 ps of it, with
early arrivals up to 2.2 ps before the mean's; on run r47f's 1.5:1 layout
sign-off's pick at TT lay 1.4 ps before the mean early arrival and read
``read_select[19]`` at +7.1 ps while the mean gave 10 ps or more. Hold
counts 10 ps as the target of the port's paths at both corners, and of
every other path at TT; 14 ps at FF. Where no delay cell leaves a path its
setup room, the gate on the path nearest the endpoint whose every setup
path keeps its room, the port's reserve included, moves from SLVT to LVT
or from LVT to RVT; a move that gives the endpoint no hold comes back. The
footprint, pins and wires stay as they are.

The flow's hold repair puts its cells where the short hold paths of a few
loads leave a shared gate, so the long paths behind the same gate lose the
delay at SS too. The ECO therefore removes every hold cell whose loads all
lie on the port's paths, routes and extracts the joined nets, and puts the
delay back on each short path's own branch, in front of the gate where it
joins a long one, with an SLVT buffer where little setup is left. Before
that, a port input path still under 38 ps is slow in its logic alone, and
the ECO repairs it on the extracted wires, with the inputs' delays longer by
38 ps and no margin for the other paths.

The post-CTS repair gives the registers that the register port's inputs
reach 18 ps more setup uncertainty (48 ps), and the clock's 30 ps again
after it, so that its 20 ps margin holds their paths to 38 ps.
``read_select`` keeps the clock's figure: the short and long paths of the
address decode into it share their gates, so a faster decode needs more
hold delay, and with every input's delay longer the repair rebuilt that
decode into a slower one after routing (run r47b).

Clock leaves
~~~~~~~~~~~~

A register clock gate drives its registers itself where the tree builder
gave it a buffer or a small subtree of at most 12 registers within a reach
(x plus y) of 210 um on the square and 130 um on the 1.5:1 layout
(``clock_leaf_span``). On run r41 eight registers of ``u_group1`` behind
three buffers arrived 50 ps after the mean, over the port skew limit.
Collapsed subtrees of 276 um on the square (run r43) and 160 um on the
1.5:1 layout (run r45) broke the clock pin slew limit at TT.

Release 1.6 targets
~~~~~~~~~~~~~~~~~~~

Every locked limit of each layout holds, and on top of them, on both
layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - setup at SS, hold at FF
     - 0 or more, +8 ps or more (goals)
   * - register port setup at SS against sign-off's reference
     - +35 ps or more on the inputs and on the read data, from the branch
       and from outside it
   * - every port with the delivered figures, setup and hold, both modes,
       SS, TT and FF
     - 0 ps or more
   * - the port branch at SS, TT and FF
     - real offset early at every corner, with its derated offset and
       credit recorded; port skew within 40 ps
   * - hold-fix cells, hold buffers at scan inputs
     - at most 2,000 and 100
   * - ``power_mw``, ``cell_area_um2``, leakage at SS in the idle window
     - at most 47.9 mW, 9,300 um2 (goals) and 0.753 mW
   * - SLVT, idle ratio, fetch, IR drop, cycles a sample, clock-tree
       transition
     - the specification's limits, fetch by bank with each stage's least
       slack, 80 ps at every pin
   * - insertion delay at SS, TT, FF
     - measured, with its change for each chip
   * - spare cells, scan, DRC draws
     - as on each layout's previous release; eight passing draws a layout
   * - LEF
     - byte for byte the previous release's, by layout
