r28 and r29 Hold ECO, port group floors and sign-off
=====================================================

r28: hold ECO
-------------

Run r27 met setup at sign-off but read hold at FF at +3.95 ps against the
+8 ps goal. ``flow/hold_eco.tcl`` (commit 98df93d) runs after the threshold
recovery in one session with both corners and puts a delay cell on every
endpoint under 14 ps of hold at FF, in front of the last gate of its path
whose worst setup at SS has room for the cell. Three faults of the first
versions were found on the layout and mended before the record:

- pins were matched to the setup table by names read as Tcl lists, which
  drop the escapes of ``[`` and ``]``: no endpoint of ``u_regs`` matched;
- the path's pins were walked from the wrong end, from the clock port, so
  that a delay cell went in front of clock buffers (hold at SS fell to
  -334 ps); the walk now starts at the endpoint and stops at the
  startpoint's output;
- with ``scan_en`` free the session timed shift paths at 800 ps and read
  setup at -91 ps; functional mode holds ``scan_en`` low, which still times
  the hold of every scan input.

``signoff run signoff/nvc_1g25.toml --record`` then gave SIGNOFF PASS, 30
passed, on the layout of commit 98df93d (final DEF b6c03e19...):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 112 s
   PASS  slack        33 of 33 items passed, 147 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 245 s
   figures: ... cell_area_um2=9027.7 ... power_mw=45.842 period_ns=0.8 setup_slack_ns=0.002449 hold_slack_ns=0.011633
   SIGNOFF PASS nvc_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks on it found the register port at +5.1 ps in and +9.8 ps
out, and the hand-off constraint check failed: with the delivered
constraints, whose clock arrival is a number with no reconvergence credit,
32 read data outputs read below 0, the worst ``reg_rdata[5]`` at -13.2 ps.

r29: each port group keeps its own floor
----------------------------------------

The recovery's rounds held every port group to one floor, that of the worst
group (the register port's inputs), so the read data were spent down from
+24 ps to +9.8 ps, through ``u_gate0.hb_state[165]`` (RVT, 87.5 ps clock to
output) and an LVT AO222 (58.5 ps). Each group now keeps its own floor, and
the constraints are read again on the extracted wires, so that the budgets
count from the register that sign-off takes.

The hold ECO's first costs were too low: a BUFx2 placed at 35 ps of setup
room cost 37 ps at SS on ``reg_addr[5]`` into ``u_regs.cfg_error``, which
fell to +0.2 ps. It now needs 50 ps of room for a BUFx2 and 90 ps for an
HB1xp67, and 13 endpoints stay under the 14 ps target, every one above the
+8 ps goal at sign-off. The port-group check now takes sign-off's register
of the port budgets; with another register near the mean it read the
register port's inputs up to 3.6 ps lower than sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
     - r29
   * - setup at SS, sign-off
     - +4.7 ps
     - +2.4 ps
     - +12.0 ps
   * - hold at FF, sign-off
     - +3.95 ps
     - +11.6 ps
     - +8.8 ps
   * - register port in / out, own check
     - not run
     - +5.1 / +9.8 ps
     - +18.4 / +26.1 ps
   * - delay cells of the hold ECO
     - none
     - 108
     - 119

``signoff run signoff/nvc_1g25.toml --record`` on r29 (final DEF
ae65a372...) gave SIGNOFF PASS, 30 passed, in 26 min 38 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 1133 s
   PASS  faults       13 of 13 items passed, 240 s
   figures: ... synth_cells=42145 ... cell_area_um2=9028.5 ... power_mw=45.898 period_ns=0.8 setup_slack_ns=0.012015 hold_slack_ns=0.008829
   SIGNOFF PASS nvc_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks on the same layout (``make own-checks``) all passed but the
two listed items:

.. code-block:: text

   FAIL port groups: register_port_in setup at SS +18.4 ps, under +35 ps (reg_addr[1] to u_regs.cfg_error$_SDFFE_PP0P_/D)
   FAIL port groups: register_port_out setup at SS +26.1 ps, under +35 ps (u_regs.scale1[2]$_SDFFE_PP0P_/QN to reg_rdata[2])
   FAIL hold buffers at scan inputs: 155, limit 100
   PASS hold-fix cells: 1125 (990 hold buffers and 135 lockup latches), limit 2000
   PASS insertion delay SS: 355.9 ps (325.5 early, 386.2 late, 13323 registers, 84 spare), release 1.3 438.7 ps, change -82.8 ps
   PASS clock-tree slew: every pin of the tree within its mode's limit at SS, TT, FF in func, shift, worst 72.8 ps (func SS, clkbuf_leaf_0__16228_/A)
   PASS leakage: 0.6067 mW at SS in the idle window (RVT 0.1022, LVT 0.1338, SLVT 0.3707), limit 0.7526 mW, release 1.1's

``make handoff`` passed with the delivered constraints' new check: the
least setup slack of any port is +4.5 ps (``reg_rdata[2]``, SS) and the
least hold slack +8.9 ps (``reg_we``, FF). ``make handoff-compare`` found
the abstract equal to release 1.3's byte for byte and 310 of 342 pins
changed.

DRC draws
---------

``make drc-draws`` ran sign-off's DRC with seeds 31 to 36, 39 and 40 on
the r29 layout, four at a time with 3 threads each, about 21 minutes a
draw. All eight passed, and with the record run's own draw:

.. code-block:: text

   PASS drc draws: 9 passing draws held 359 of 651 windows, 84.1% of the signal wire
   every clip lies within 0.84 um of its window; the next best cut, the die cut evenly into 93 x 7, leaves one 3.92 um out
   sign-off's wire_length_um in build/signoff/nvc_1g25: 630,776.8 um
   no signal wire, macro only: 34 windows (25 at the die's edge), 0.0 um, 0.0%
   no signal wire, fill and taps only: 11 windows (9 at the die's edge), 0.0 um, 0.0%
   signal wire under 242 um, macro only: 88 windows (3 at the die's edge), 7,272.1 um, 1.2%
   signal wire under 242 um, standard cells: 11 windows (5 at the die's edge), 908.9 um, 0.1%
   signal wire under 242 um, fill and taps only: 18 windows (6 at the die's edge), 1,720.5 um, 0.3%
   signal wire of 242 um or more: 130 windows (8 at the die's edge), 90,321.2 um, 14.3%

The lines above list the 292 windows that no draw held, by what they hold:
151 hold macros, fill or taps with under 242 um of signal wire each (1.5%
of the wire), 11 hold standard cells with little wire, and 130 hold 242 um
or more (14.3% of the wire). Sign-off's draw favours windows by their
signal wire, so the last group is the likeliest to be drawn by further
seeds; none of it was checked here.
