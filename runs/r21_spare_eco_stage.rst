r21 The metal-only stage for STATUS.FEAT_LATE
=============================================

Release 1.3 adds STATUS.FEAT_LATE and moves the ID to 0x4E564303 in metal
and via layers only, on release 1.2's routed database. The base was rebuilt
by ``make gds`` from the release 1.2 sources, and its final DEF equals run
r20's (sha256 be7c0d77...). The copy patched with ``eco/feat_late.patch`` was
synthesized (13,239 registers, two new), ``scripts/eco_spares.py`` mapped
the change onto spare cells and proved it, and ``flow/eco_spares.tcl``
wired and routed it. Three tries settled the stage, each judged with
``signoff run signoff/nvc_feat_late.toml --only timing`` and ``--only
frozen``. The ECO stage itself takes 21 s at 8 threads, the final report
and GDS included.

Release 1.0 was also rebuilt once from e067964 with ``make release
RELEASE=1.0``'s layout step (``make release-layout RELEASE=1.0``): its
synthesis-to-GDS flow ran in 1 minute 42 seconds at 8 threads, and its
final DEF equals run r13's byte for byte (98c40755...). Its own sign-off was
not run again.

Slack of the taps
-----------------

Before mapping, ``flow/eco_slack.tcl`` wrote release 1.2's slack at every
net, setup at SS and hold at FF, with sign-off's parasitics of run r20. The
mapping read the conjuncts of each changed bit's last gate from it:

.. code-block:: text

   reg_rdata[0] conjunct remap9303/D on _17270_: 62.8 ps of setup slack
   reg_rdata[0] conjunct remap7862/A2 on _17290_: 37.5 ps of setup slack
   reg_rdata[7] conjunct remap9347/A on _17478_: 67.3 ps of setup slack
   reg_rdata[7] conjunct remap9349/A1 on net8854: 47.7 ps of setup slack

These figures are the flow's own port constraints, whose output budget
counts from the mean clock arrival. Sign-off counts it from the arrival at
a register near the mean, and read the same two outputs at +85.1 and +95.3
ps in run r20. With the flow's figures, an OR after the last gate, which
puts two x1 stages on every path of the bit, left bit 0 about 7 ps over the
goal before its own delay, so the stage masks the conjunct with the most
slack instead. An OR after the last gate was not laid out.

Tries
-----

1. Gates placed at the mean of their pins, both flops on the register port
   leaf of ``read_select[1]`` (``clknet_leaf_111_clk``), and every edited
   net's wires destroyed. The OAI21 of bit 7 went to a group 10 um from its
   INV, and drove 4.5 fF: bit 7 read +28.4 ps, under the +30 ps goal.
2. Both gates of a term beside the conjunct's load, and nets that only gain
   a pin keep their wires. Bit 7 read +47.8 ps. Hold at FF fell to +8.5 ps
   on ``u_regs.read_select[8]``: the leaf is a BUFx2 with five sinks, and two
   more sinks with their wire made its registers 12.5 ps later at SS in the
   flow's extraction (469.0 to 481.5 ps at ``read_select[1]``), so their
   launch paths lost setup and their inputs lost hold.
3. Each flop on the nearest ungated leaf of the register port, one a leaf
   (``clknet_leaf_109_clk`` 3.3 um away and ``clknet_leaf_110_clk`` 7.8 um
   away). Hold returned to release 1.2's +10.1 ps, and ``read_select[8]``'s
   input to +15.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r20)
     - try 1
     - try 2
     - try 3
   * - setup at SS, worst
     - +32.8 ps
     - +28.4 ps (``reg_rdata[7]``)
     - +32.9 ps
     - +31.1 ps
   * - ``reg_rdata[0]`` at SS
     - +85.1 ps
     - +44.4 ps
     - +52.2 ps
     - +62.8 ps
   * - ``reg_rdata[7]`` at SS
     - +95.3 ps
     - +28.4 ps
     - +47.8 ps
     - +49.6 ps
   * - hold at FF, worst
     - +10.1 ps
     - +8.7 ps
     - +8.5 ps
     - +10.1 ps
   * - ``read_select[8]`` input, hold at FF
     - +15.3 ps
     - +8.9 ps
     - +8.5 ps
     - +15.8 ps
   * - nets rerouted (frozen check)
     -
     -
     - 35
     - 34
   * - cells added, removed, moved, resized
     -
     -
     - 0
     - 0

A fourth try took the new wires to twice the spacing (a non-default rule
on the 21 nets that are routed whole), and a fifth to three times, each
judged by the coupling that the flow's extraction gives the nets that the
change does not edit, against release 1.2's layout:

.. list-table::
   :header-rows: 1

   * - try
     - nets over 0.1 fF more
     - coupling added
     - largest
   * - 3, default spacing
     - 37
     - 13.0 fF
     - 0.70 fF on ``_02019_``
   * - 4, twice the spacing
     - 17
     - 8.6 fF
     - 0.33 fF on ``_17281_``
   * - 5, three times the spacing
     - 14
     - 8.4 fF
     - 0.35 fF on ``_20610_``

Try 4 is the release: with sign-off's parasitics (run r22) it moves 5 setup
and 2 hold endpoints outside the change by more than 1 ps, against 14 and 1
for try 3, and reads ``reg_rdata[7]`` at +61.0 ps. Try 5 gained nothing and
was not signed off. What coupling is left comes mostly from the new parts
of nets that keep their wires, which no rule reaches.

A sixth try limited the router to M2 to M4 for the change. It routed clean,
but the nets that lose a pin are routed again whole, and new wire still
went onto M5 (80 segments), M6 (28) and M7 (4), since those nets span the
spine; it would have saved no mask and was not taken.

The worst setup of try 3 is an input path that the change does not touch,
``reg_wdata[13]`` to ``u_regs.num_samples[13]``. Its data and clock are
release 1.2's; sign-off counts the input budget from the register nearest
the mean clock arrival, and the two new sinks moved that choice from
``u_operand1.index_word[40]`` to ``u_mac1.operand_group[3]``, 1.7 ps later:

.. code-block:: text

   r20:   0.4755 ^ u_operand1.index_word[40]$_DFFE_PP_/CLK   0.0328 slack (MET)
   try 3: 0.4772 ^ u_mac1.operand_group[3]$_DFFE_PP_/CLK      0.0311 slack (MET)

The change
----------

.. code-block:: text

   proved: both read data bits and both new registers equal the patched synthesis; every other output and register of release 1.2 keeps its function
   clock: spare_g35_flop_0 moves from _15685_ to clknet_leaf_109_clk, 4 pins, driver 3.3 um away
   clock: spare_g35_flop_1 moves from _15677_ to clknet_leaf_110_clk, 5 pins, driver 7.8 um away
   scan: spare_g35_flop_0 joins the chain ahead of u_regs.base1\[36\]$_SDFFE_PP0P_, 1.2 um away
   scan: spare_g35_flop_1 joins the chain ahead of u_regs.seed\[21\]$_SDFFE_PP0P_, 1.3 um away
   scan: spare_g35_flop_0 is on the chain of scan_out[7], 554 flops
   hold estimate spare_g35_flop_1/SI: 20.6 ps
   nets that lose a pin: 9
   nets edited: 34, nets held: 52580
   routing violations with every net: 0

Fourteen spare cells are used: two flops, ten gates (two each of NAND2,
NOR2, OAI21, three INV and one AOI21) and two buffers that drive the new
registers' scan links. No hold buffer was needed beyond them. The
synthesis of the copy puts SAMPLE_COUNT not zero behind the count's own
clock gate; the proof takes that gate's enable into its next state.
