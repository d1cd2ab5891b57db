r22 Release 1.3 sign-off with --record
======================================

``signoff run signoff/nvc_feat_late.toml --record`` on the layout of try 4
of run r21 (final DEF eb1aa1aa..., the tree at commit af47309 with the wide
spacing) gave SIGNOFF PASS: 30 passed, with the frozen check, the goals and
the eight planted faults judged, and antenna, rebuilt, levels and record not
applicable. It took 25.5 minutes at 10 jobs and wrote the 18 figures of
``runs/signoff.csv`` for ``nvc-feat-late``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  faults       8 of 8 items passed
   figures: ... cell_area_um2=8851.7 wire_length_um=6.1615e+05 power_mw=41.067 period_ns=0.888 setup_slack_ns=0.031123 hold_slack_ns=0.010065 timed_endpoints=57053
   SIGNOFF PASS nvc-feat-late: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check read cells_added, cells_removed, cells_moved and
cells_resized 0 and nets_rerouted 34, the 34 nets of the ECO stage's change
list. Equivalence compared the final netlist with the patched copy's
synthesis, 13,239 registers, with scan_en held at 0.

Worst endpoints
---------------

Release 1.3:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - setup at SS
     - ``reg_wdata[13]``
     - ``u_regs.num_samples[13]$_SDFFE_PP0P_/D``
     - +31.1
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[13]``
     - ``u_regs.frame_len[13]$_SDFFE_PP0P_/D``
     - +32.5
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[6]``
     - ``u_regs.scale1[6]$_SDFFE_PP0P_/D``
     - +32.9
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``u_seq.tag[28]$_SDFF_PP0_/QN``
     - ``u_group2.bank_address[2][2]$_DFFE_PP_/D``
     - +33.9
     - sequencer to weight bank group 2
   * - setup at SS
     - ``reg_wdata[5]``
     - ``u_regs.frame_len[5]$_SDFFE_PP1P_/D``
     - +34.5
     - input ``reg_wdata`` to register port
   * - hold at FF
     - ``u_gate0.prefetch_word[9][44]$_DFFE_PP_/QN``
     - ``u_gate0.prefetch_count[0]$_SDFFE_PP0P_/SI``
     - +10.1
     - gate unit 0
   * - hold at FF
     - ``u_mac0.u_lane6.dump0[0]$_DFFE_PP_/QN``
     - ``u_mac0.u_lane0.acc[3]$_DFFE_PP_/SI``
     - +10.6
     - MAC port 0
   * - hold at FF
     - ``u_mac0.u_lane12.acc[0]$_DFFE_PP_/QN``
     - ``u_mac0.u_lane14.acc[3]$_DFFE_PP_/SI``
     - +10.6
     - MAC port 0
   * - hold at FF
     - ``u_operand0.index_word[0]$_DFFE_PP_/QN``
     - ``u_operand0.index_word[16]$_DFFE_PP_/SI``
     - +11.1
     - operand path 0
   * - hold at FF
     - ``u_gate1.act_collect[1]$_DFFE_PP_/QN``
     - ``u_gate1.act_wdata[26]$_SDFF_PP0_/SI``
     - +11.1
     - gate unit 1

Release 1.2 (run r20), for comparison:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - setup at SS
     - ``reg_wdata[13]``
     - ``u_regs.num_samples[13]$_SDFFE_PP0P_/D``
     - +32.8
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``u_seq.tag[28]$_SDFF_PP0_/QN``
     - ``u_group2.bank_address[2][2]$_DFFE_PP_/D``
     - +33.9
     - sequencer to weight bank group 2
   * - setup at SS
     - ``reg_wdata[13]``
     - ``u_regs.frame_len[13]$_SDFFE_PP0P_/D``
     - +34.2
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``reg_wdata[6]``
     - ``u_regs.scale1[6]$_SDFFE_PP0P_/D``
     - +34.8
     - input ``reg_wdata`` to register port
   * - setup at SS
     - ``u_seq.tag[28]$_SDFF_PP0_/QN``
     - ``u_group2.bank_address[2][5]$_DFFE_PP_/D``
     - +34.9
     - sequencer to weight bank group 2
   * - hold at FF
     - ``u_gate0.prefetch_word[9][44]$_DFFE_PP_/QN``
     - ``u_gate0.prefetch_count[0]$_SDFFE_PP0P_/SI``
     - +10.1
     - gate unit 0
   * - hold at FF
     - ``u_mac0.u_lane6.dump0[0]$_DFFE_PP_/QN``
     - ``u_mac0.u_lane0.acc[3]$_DFFE_PP_/SI``
     - +10.6
     - MAC port 0
   * - hold at FF
     - ``u_mac0.u_lane12.acc[0]$_DFFE_PP_/QN``
     - ``u_mac0.u_lane14.acc[3]$_DFFE_PP_/SI``
     - +10.6
     - MAC port 0
   * - hold at FF
     - ``u_operand0.index_word[0]$_DFFE_PP_/QN``
     - ``u_operand0.index_word[16]$_DFFE_PP_/SI``
     - +11.1
     - operand path 0
   * - hold at FF
     - ``u_gate1.act_collect[1]$_DFFE_PP_/QN``
     - ``u_gate1.act_wdata[26]$_SDFF_PP0_/SI``
     - +11.1
     - gate unit 1

The worst setup path of release 1.3 is release 1.2's, 1.7 ps lower: sign-off
counts the input budget from the register nearest the mean clock arrival,
and the two new sinks moved that choice to a register whose clock arrives
1.7 ps later (run r21).

Read data and taps
------------------

Sign-off at SS, each layout with its own parasitics:

.. list-table::
   :header-rows: 1

   * - output
     - release 1.2 (r20)
     - release 1.3 (r22)
   * - ``reg_rdata[0]``
     - +85.1 ps
     - +62.7 ps
   * - ``reg_rdata[7]``
     - +95.3 ps
     - +61.0 ps

The nets of release 1.2 that the change taps or edits, with the slack at
their drivers before and after, as ``make untouched-slack`` reads them with
sign-off's parasitics of both layouts (setup at SS, hold at FF, in ps). Its
session measures port paths from the register that it takes as nearest the
mean arrival, about 47 ps earlier than sign-off's on the register port's
outputs, so the rows whose worst path ends at ``reg_rdata`` (the conjuncts
``_17270_`` and ``_17478_``, the read select copies ``net295`` and
``net8324``, and the leaf ``clknet_leaf_110_clk``) read that much lower
than sign-off's figures above in both layouts:

.. code-block:: text

   tapped nets of release 1.2: 17
     net                                      driver                                       setup before    after  hold before    after
     _01815_                                  u_seq.feat_wait$_SDFFE_PP0P_/QN                     +64.3    +33.8        +27.8    +35.8
     _01820_                                  u_regs.cmd_start$_SDFF_PP0_/QN                     +263.5   +167.9        +25.4    +33.0
     _02186_                                  u_regs.base1[38]$_SDFFE_PP0P_/QN                    +57.5    +47.0        +26.8    +27.1
     _09809_                                  u_seq.cursor1[0]$_DFFE_PP_/QN                      +147.4   +148.0        +21.5    +19.2
     _15677_                                  clockgate$_7/GCLK                                   +38.8    +33.6        +26.9    +27.3
     _15685_                                  clockgate$_15/GCLK                                  +53.1    +49.2        +16.1    +16.1
     _17270_                                  _45003_/Y                                           +63.9     +9.9        +65.3    +81.6
     _17478_                                  _45209_/Y                                           +66.0     +7.9        +66.9    +71.3
     _20670_                                  _48225_/Y                                          +193.2   +133.5        +72.7    +75.8
     _20674_                                  remap7175/Y                                        +161.2    +92.2       +116.4   +103.0
     clknet_leaf_109_clk                      clkbuf_leaf_109_clk/Y                               +45.3    +35.7        +24.2    +26.1
     clknet_leaf_110_clk                      clkbuf_leaf_110_clk/Y                               +41.5     +9.9        +33.6    +36.6
     net295                                   rebuffer295/Y                                       +38.5    +30.1        +42.9    +43.7
     net3757                                  rebuffer3757/Y                                     +350.8   +341.3        +89.4    +83.7
     net6898                                  rebuffer6897/Y                                        inf      inf          inf      inf
     net6915                                  rebuffer6914/Y                                        inf      inf          inf      inf
     net8324                                  rebuffer8775/Y                                      +39.5    +23.2        +29.4    +32.1

The enables of the sample count's seven clock gates (``_20674_``) lost 69 ps
of setup there, and ``feat_wait``'s output 30 ps, since each now also drives
x1 spare inputs over some microns of wire; both keep over 30 ps.

Untouched paths
---------------

.. code-block:: text

   FAIL untouched slack, setup at SS: 30715 endpoints outside the change, largest change 2.888 ps at u_regs.base0[3]$_SDFFE_PP0P_/SI, 5 over 1 ps
     u_regs.base0[3]$_SDFFE_PP0P_/SI: +684.1 ps before, +681.2 ps after
     u_regs.num_samples[17]$_SDFFE_PP0P_/D: +48.6 ps before, +47.2 ps after
     u_regs.base1[1]$_SDFFE_PP0P_/D: +52.1 ps before, +50.7 ps after
     u_regs.base1[25]$_SDFFE_PP0P_/D: +52.2 ps before, +50.8 ps after
     u_front.history[357]$_DFFE_PP_/SI: +598.8 ps before, +597.4 ps after
   FAIL untouched slack, hold at FF: 30715 endpoints outside the change, largest change 1.249 ps at u_sampler.generator[1]$_DFFE_PP_/D, 2 over 1 ps
     u_sampler.generator[1]$_DFFE_PP_/D: +48.5 ps before, +49.7 ps after
     u_regs.base0[3]$_SDFFE_PP0P_/SI: +33.1 ps before, +34.2 ps after

This is the open item ``untouched-slack`` in ``signoff/pending``.

Bench diff
----------

``eco/feat_late_bench.patch`` changes only ``tb/nvc_tb.sv``, 198 lines in and
44 out, and opens with:

.. code-block:: text

   -  localparam logic [31:0] ID_VALUE = 32'h4E56_4302;
   +  localparam logic [31:0] ID_VALUE = 32'h4E56_4303;
   +  localparam logic [31:0] FEAT_LATE = 32'h80;

Against release 1.2's bench it holds the new ID, FEAT_LATE (32'h80) in
every whole-STATUS comparison (masks 0x7F become 0xFF), FEAT_LATE expected
set in the ``backpressure`` and ``stopped`` runs wherever a frame after the
first arrives late, and the new run ``feat_late``, which the patched
``design.json`` lists as ``+test=feat_late +seed=9``. The new run checks the
set and a read in the cycle of the set (two aligned runs reading on even and
odd edges), FEAT_LATE staying 0 when only the first frame waits, STOP and
LOAD_RESTART leaving it, the earliest read after an accepted START (cleared,
also with START and STOP in one write), and a reset while it is 1. Sign-off
ran all 11 runs on the RTL and the final netlist (bench and gatesim).
