r48 Hold at TT: sign-off's reference register, and slower gates where no delay cell fits
======================================================================================

Run r47f left the 1.5:1 layout at +7.1 ps of hold at TT against the +8 ps
goal, at ``reg_addr[7]`` into ``u_regs.read_select[19]``, while FF held
+8.9 ps and SS +11.3 ps. The square met the goal (+8.1 ps at FF).

Cause
-----

Two readings put the path above its target in the hold ECO while sign-off
read it under the goal, and a third kept the ECO from adding delay:

- The ECO aimed only at FF. At TT the register port's branch of RVT
  buffers arrives later against the tree of LVT buffers than at FF.
- Sign-off counts the port budgets from its reference register, the one
  whose clock midpoint lies nearest the mean midpoint, picked again in each
  session of one corner. On r47f's 1.5:1 layout at TT that was
  ``u_mac1.u_lane5.product[3]``, early at 236.2 ps against a mean early
  arrival of 237.7 ps. Read in a session of one corner on the recovered
  database, 639 registers (TT) and 800 (FF) lie within 0.25 ps of the mean
  midpoint, with early arrivals down to 2.2 ps (TT) and 1.8 ps (FF) before
  the mean's; on the square 475 and 590, down to 1.5 and 1.1 ps. The pick
  moves with every change of the layout: on the recovered database it was
  a register 0.6 ps after the mean early arrival.
- For ``read_select[19]`` and five other ``read_select`` inputs no pin of
  the path had room for the smallest delay cell, a BUFx2 SLVT, which asks
  for 15 ps of setup over the port's target of 38 ps. On r47f's final
  layout, in a session of one corner with sign-off's parasitics,
  ``read_select[19]`` read +46.5 ps of setup at SS.

Builds
------

Both were built from run r47f's recovered databases (the stages before the
hold ECO unchanged) and judged by ``signoff run --only timing``, its own
output folder:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - 1.5:1 hold SS / TT / FF
     - square hold SS / TT / FF
   * - r48a
     - the ECO reads hold at TT too (target 10 ps there), from the earliest
       register within 0.25 ps of the mean midpoint at TT and FF
     - +11.3 / +7.1 / +9.0 ps; six ``read_select`` inputs left for want of
       setup room
     - +27.2 / +16.8 / +9.0 ps
   * - r48b (a09523f)
     - r48a, and where no delay cell fits, the gate nearest the endpoint
       whose setup paths keep their room moves to a higher threshold voltage
     - +17.2 / +10.7 / +9.4 ps
     - +27.2 / +16.7 / +9.0 ps

r48b's ECO on the 1.5:1 layout:

.. code-block:: text

   reference TT clk early 235.370 late 283.078 ps over 639 registers within 0.25 ps of the mean, mean early 237.553 late 280.922 ps over 13367
   reference FF clk early 188.288 late 224.952 ps over 800 registers within 0.25 ps of the mean, mean early 190.108 late 223.313 ps over 13367
   hold eco: _50515_ from AND3x1_ASAP7_75t_SL to AND3x1_ASAP7_75t_L for u_regs.read_select[19]$_SDFF_PP0_/D at fast, +1.5 ps of hold
   hold eco: 236 delay cells, 6 gates moved to a higher threshold voltage, 185 taken out or moved back again, 7 endpoints left, worst hold slack 8.5 ps and setup slack 4.9 ps before the new wires, routing violations 0

The six moved gates are AND, NOR and inverter gates of the
``read_select`` decode, SLVT to LVT. On the square one gate moved and 282 delay
cells went in. The seven endpoints left on the 1.5:1 layout and two on the
square are ``read_select`` inputs at or above the goal by sign-off. Final
DEFs: SHA-1 1aafa67b... (1.5:1) and edcb2db0... (square).

Sign-off of r48b
----------------

Both layouts had a full sign-off that wrote the record (``--record``), then
their own checks with sign-off's parasitics (``make signoff-variant``):

.. code-block:: text

   figures: ... cell_area_um2=9071.9 ... power_mw=46.412 period_ns=0.8 setup_slack_ns=0.004022 hold_slack_ns=0.009413 ...
   SIGNOFF PASS nvc_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: ... cell_area_um2=9098.3 ... power_mw=46.388 period_ns=0.8 setup_slack_ns=0.006126 hold_slack_ns=0.009027 ...
   SIGNOFF PASS nvc_sq: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS port groups: register_port_in setup at SS +38.6 ps, limit +35 ps          (1.5:1)
   PASS port groups: register_port_in hold at FF +9.4 ps, limit 0 ps
   PASS port groups: register_port_out setup at SS +38.0 ps, limit +35 ps
   PASS port groups: register_port_in setup at SS +38.7 ps, limit +35 ps          (square)
   PASS port groups: register_port_in hold at FF +8.7 ps, limit 0 ps
   PASS port groups: register_port_out setup at SS +38.7 ps, limit +35 ps

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5:1, r47f
     - 1.5:1, r48b
     - square, r47f
     - square, r48b
   * - setup at SS; hold, worst corner
     - +4.0; +7.1 ps (TT)
     - +4.0; +9.4 ps (FF)
     - +6.1; +8.1 ps
     - +6.1; +9.0 ps
   * - hold at SS / TT / FF, both modes
     - +11.3 / +7.1 / +8.9 ps
     - +17.2 / +10.7 / +9.4 ps
     - +27.2 / +15.6 / +8.1 ps
     - +27.2 / +16.7 / +9.0 ps
   * - register port inputs / read data at SS, sign-off's parasitics and reference
     - +40.4 / +38.0 ps
     - +38.6 / +38.0 ps
     - +38.8 / +38.7 ps
     - +38.7 / +38.7 ps
   * - register port inputs' hold at FF
     - +8.9 ps
     - +9.4 ps
     - +8.1 ps
     - +8.7 ps
   * - port skew at SS
     - 23.0 ps
     - 23.0 ps
     - 31.5 ps
     - 31.5 ps
   * - power; cell area
     - 46.41 mW; 9,071.4 um2
     - 46.41 mW; 9,071.9 um2
     - 46.39 mW; 9,097.6 um2
     - 46.39 mW; 9,098.3 um2
   * - hold buffers at scan inputs; hold-fix cells
     - 88; 1,069
     - 88; 1,069
     - 86; 1,311
     - 86; 1,311
   * - SLVT share; leakage at SS, idle
     - 5.56%; 0.514 mW
     - 5.54%; 0.513 mW
     - 6.10%; 0.566 mW
     - 6.11%; 0.5665 mW

The 1.5:1 inputs went from +40.4 to +38.6 ps at SS and stay 3.6 ps over
the +35 ps reserve. Every other own check passed on both:
scan (24 chains, intact), reset X, random start, enable checks, draw and
staged-write proofs, command tests (64 checks), fetch (5 edges for all 16
banks), idle ratio (9.03% and 10.47%), clock-tree transition (75.5 and
71.5 ps), spare cells (714 in 42 groups, 624 in 48) and insertion delay
(352.1 / 259.4 / 207.2 ps and 352.9 / 259.5 / 207.5 ps at SS / TT / FF).
``signoff/pending`` is empty.

Release bars and hand-off (r48c)
--------------------------------

Both layouts judged again by ``signoff run signoff/nvc_VARIANT.toml
--release``, each in an output folder of its own:

.. code-block:: text

   PASS  frozen       4 of 4 items passed                   (1.5:1, against release 1.4)
   PASS  goals        6 of 6 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS nvc_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       4 of 4 items passed                   (square, against release 1.5)
   PASS  goals        6 of 6 items passed
   PASS  faults       15 of 15 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS nvc_sq: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff`` and ``make handoff-bad-case`` passed on both layouts. With
the delivered constraints every port meets setup and hold in both modes at
SS, TT and FF; the worst hold is +9.3 ps on the 1.5:1 layout
(``reg_addr[4]``, FF) and +9.4 ps on the square (``reg_wdata[1]``, FF), the
worst setup +20.0 ps (``wld_ready``, SS) and +16.0 ps (``feat_valid``, SS).

Not run on these layouts: the DRC draws, ``make handoff-compare`` and the
release run from a clean clone.

CI (``.ci/run``) ran from a clean clone of d3d92b2 with an empty HOME: 22
passed, 0 failed, in 28 minutes.

Rebuilt from the hold ECO at 3732cb3, whose change to the ECO's scripts is
in comments only, both final DEFs equal r48b's (SHA-1 1aafa67b... and
edcb2db0...).
