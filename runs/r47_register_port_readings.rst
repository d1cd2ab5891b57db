r47 Register port: the hold ECO's reading, and the command decode repaired
========================================================================

Run r46b lost the register port's input reserve on both layouts (+32.1 ps on
the 1.5:1 layout and +22.5 ps on the square, against +35 ps and against
+35.6 and +40.9 ps in run r45) and the 1.5:1 layout's hold at FF (+3.4 ps
against the +8 ps goal). The worst paths run from the address pins into
``read_select`` and the command decode, which the command decode repair of
run r46 does not touch.

Cause
-----

Per endpoint of the register file, with sign-off's parasitics and reference
register (run r46b), the square's ``read_select`` inputs had setup of +22.5
to +30 ps at SS and hold of +17 to +27 ps at FF, one to three hold ECO cells
on each worst path. The 1.5:1 layout had the opposite: setup of +32 to +52
ps and hold down to +3.3 ps. Read in a session of both corners as the hold
ECO reads them, the same layouts gave:

.. list-table::
   :header-rows: 1

   * - endpoint, sign-off's parasitics
     - sign-off, setup / hold
     - ECO's reading, constraints before parasitics
     - ECO's reading, parasitics first
   * - square, ``read_select[2]``
     - +22.5 / +20.3 ps
     - +35.5 / +14.2 ps
     - +27.3 / +21.9 ps
   * - square, ``read_select[13]``
     - +22.8 / +23.4 ps
     - +35.8 / +17.3 ps
     - +27.5 / +25.0 ps
   * - 1.5:1, ``read_select[11]``
     - +51.5 / +3.3 ps
     - +54.2 / +2.1 ps
     - +51.9 / +3.3 ps
   * - 1.5:1, ``read_select[8]``
     - +32.1 / +7.3 ps
     - +34.8 / +6.1 ps
     - +32.5 / +7.3 ps

The ECO read its constraints before its parasitics, so the register that the
port budgets count from was picked by arrivals without wires. On the square
that reading put the address decode 13 ps above sign-off at SS and its hold
6 ps below at FF, so the ECO took setup that the port did not have for hold
that it did not need. With the parasitics first, 4.8 ps remained on the
square, the distance of that register from the mean late arrival.

Further causes found on the way:

- A BUFx2 SLVT delay cell asked for 15 ps of room and took 17 to 28 ps at
  SS once placed and routed.
- The hold cells that the ECO removes from the port's paths leave the joined
  nets' parasitics ending where the cell stood, so the port's paths read
  faster than they route.
- The threshold recovery read the port's input paths with the flow's hold
  cells on them (+23.1 and +20.8 ps at its end in run r46b), which the ECO
  then takes off, and stepped their cells to a lower threshold, which only
  cost hold.
- The square's decode into ``cfg_error`` carries no hold cell and read +25.7
  ps: its logic alone is slow (an AO331 of 47 ps), and the post-CTS repair
  aims every path at 20 ps by its estimate, the port's paths as well.
- The 1.5:1 layout's inputs bind on setup and hold together along the
  address decode, and its branch, aimed at -4 ps at FF, sat at -16.4 ps at
  SS while the read data kept +43.9 ps at SS and +40.2 ps of hold at FF.

Fixes
-----

- Hold ECO (7c40c32): parasitics before constraints; every port path
  corrected by the distance between the session's register and the mean
  early and late arrival at SS and FF, from sessions of one corner each;
  each delay cell timed once it stands and taken out again under the
  reserve, with 4 ps a cell on the path for its later wires; the joined nets
  routed and extracted before the rounds; input paths still under 38 ps
  before any delay repaired on the extracted wires; eight rounds.
- Post-CTS repair (2be52f5): the registers that the port's inputs reach,
  ``read_select`` aside, take 48 ps of setup uncertainty for the repair and
  30 ps again after it.
- Threshold recovery (c7a4743): port input paths through hold cells keep
  their cells.
- The 1.5:1 branch aimed at -7 ps at FF (7cff767), which the same tree gives
  at -13.1 ps at SS.
- The threshold recovery's target for the read data against the delivered
  figures from 20 to 27 ps (a78dd3e), after r47d's sign-off, below.

Builds
------

Trials of the ECO on run r46b's recovered databases came first. With the
corrections but no allowance for later wires, a 1.5:1 path took three cells
and routed at +27.9 ps (19.4, 19.4 and 27.9 ps at SS); with 4 ps a cell it
routed at +33.0 ps and held +6.5 ps. Four builds followed, each from the
clock tree. The figures are the flow's extraction with a register picked as
sign-off picks it, one corner a session:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - 1.5:1 inputs at SS; hold at FF
     - square inputs at SS; hold at FF
   * - r47a
     - ECO, recovery and branch as above; every port delay 18 ps longer in
       the post-CTS repair
     - +35.7 ps; +8.3 ps
     - +26.9 ps (``cfg_error``); +9.0 ps
   * - r47b
     - only the inputs' delays longer in the repair
     - +34.8 ps; +8.3 ps
     - +16.3 ps (``read_select[21]``); +1.3 ps
   * - r47c
     - no change in the repair; the ECO sizes the cells of port paths under
       the reserve
     - +27.5 ps (``stopped``); +10.7 ps
     - +26.7 ps (``cfg_error``); +6.5 ps
   * - r47d
     - setup uncertainty on the command decode's registers; the ECO repairs
       the inputs on extracted wires
     - +37.1 ps; +11.5 ps
     - +36.1 ps; +11.7 ps
   * - r47f
     - r47d with the recovery's read-data target at 27 ps
     - +36.6 ps; +8.9 ps
     - +35.5 ps; +9.6 ps

In r47a the square's repair stopped at ``reg_rdata[4]``, which it could not
mend, and left the inputs. In r47b it rebuilt the address decode into
``read_select`` (an AND4 with seven loads on the ``reg_we`` path), which
routed slower, while ``cfg_error`` reached +34.9 ps. In r47c the sizing gained
1 to 2 ps. A trial of the repair on extracted wires on r47c's recovered
databases took ``cfg_error`` from +26.9 to +36.5 ps on the 1.5:1 layout and
from +26.3 to +31.1 ps on the square; asked for 10 ps more it gave no more.
r47d combines the repair's own uncertainty on the command decode with the
ECO's repair:

.. code-block:: text

   register port inputs: 50 registers take 48 ps of setup uncertainty for the repair
   hold eco: register port inputs at 31.3 ps (u_regs.cfg_error$_SDFFE_PP0P_/D) before their repair
   hold eco: register port inputs at 38.1 ps (u_regs.read_select[6]$_SDFF_PP0_/D) after their repair, worst setup slack 4.6 ps
   hold eco: 257 delay cells, 15 taken out again, 1 endpoints left, worst hold slack 9.4 ps and setup slack 4.6 ps before the new wires, routing violations 0

The square's branch is r46b's (-5.9 ps at FF, -26.0 ps at SS). The 1.5:1
layout's is BUFx6f RVT on ``clknet_4_3__f_clk`` with BUFx10 RVT leaves, -7.0
ps at FF and -13.1 ps at SS. Rebuilt from the ECO's stage with the commits
up to 7cff767, both final DEFs equal r47d's (SHA-1 d8c8aab8... and
bb43b618...).

Sign-off of r47d
----------------

Both layouts had a full sign-off that wrote the record (``--record``), then
their own checks with sign-off's parasitics:

.. code-block:: text

   FAIL  goals        6 of 7 items passed
           fail pending/hold_slack_ns: nothing fails under the pending row nvc_1g25:goals:hold_slack_ns: remove the row
   figures: ... cell_area_um2=9071.6 ... power_mw=46.408 period_ns=0.8 setup_slack_ns=0.004022 ...
   SIGNOFF FAIL nvc_1g25 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record
   figures: ... cell_area_um2=9096.5 ... power_mw=46.38 period_ns=0.8 setup_slack_ns=0.006126 ...
   SIGNOFF PASS nvc_sq: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS port groups: register_port_in setup at SS +40.7 ps, limit +35 ps          (1.5:1)
   PASS port groups: register_port_in hold at FF +9.6 ps, limit 0 ps
   FAIL port groups: register_port_out setup at SS +30.5 ps, under +35 ps (u_rst_sync.q$_DFF_P_/QN to reg_ack)
   PASS port groups: register_port_in setup at SS +37.4 ps, limit +35 ps          (square)
   PASS port groups: register_port_in hold at FF +8.3 ps, limit 0 ps
   PASS port groups: register_port_out setup at SS +37.1 ps, limit +35 ps

Hold at FF was +9.6 ps (1.5:1) and +8.3 ps (square), so the 1.5:1 layout's
open hold row was stale. Every other own check passed on both. The 1.5:1
layout's read data lost the reserve on one path: the reset synchronizer's
output into ``reg_ack``, through a BUFx12f, an inverter, an AND2 and the
port buffer, all RVT, which the recovery had slowed to its read-data target
of 20 ps against the delivered figures. Sign-off's reference
(``u_mac0.u_lane15.dump1[13]``) shares only 11.2 ps of that path's clock,
where the target assumed 15 to 18 ps. The target is now 27 ps (a78dd3e), and
both layouts were built again from the recovery (r47f).

Run r47f
--------

Both layouts were built again from the recovery (commit a78dd3e), judged by
a full sign-off with ``--record`` and by their own checks with sign-off's
parasitics:

.. code-block:: text

   FAIL  goals        5 of 6 items passed
           fail hold_slack_ns: 0.00711 (at least 0.008)
   figures: ... cell_area_um2=9071.4 ... power_mw=46.412 period_ns=0.8 setup_slack_ns=0.004022 hold_slack_ns=0.00711 ...
   SIGNOFF FAIL nvc_1g25 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record
   figures: ... cell_area_um2=9097.6 ... power_mw=46.387 period_ns=0.8 setup_slack_ns=0.006126 hold_slack_ns=0.008074 ...
   SIGNOFF PASS nvc_sq: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS port groups: register_port_in setup at SS +40.4 ps, limit +35 ps          (1.5:1)
   PASS port groups: register_port_in hold at FF +8.9 ps, limit 0 ps
   PASS port groups: register_port_out setup at SS +38.0 ps, limit +35 ps
   PASS port groups: register_port_in setup at SS +38.8 ps, limit +35 ps          (square)
   PASS port groups: register_port_in hold at FF +8.1 ps, limit 0 ps
   PASS port groups: register_port_out setup at SS +38.7 ps, limit +35 ps

Every own check passed on both layouts. The 1.5:1 layout misses the hold
goal at TT, not at FF:

.. code-block:: text

   hold at SS / TT / FF, both modes    1.5:1  +11.3 / +7.1 / +8.9 ps     square  +27.2 / +15.6 / +8.1 ps
   TT: reg_addr[7] -> input82 -> OR5x1 -> INVx2 -> AND3x1 -> u_regs.read_select[19]/D
       launch at 236.2 ps (sign-off's reference, u_mac1.u_lane5.product[3], early), capture at 266.5 ps

Sign-off's reference at TT lies 1.4 ps before the mean early arrival there
(237.7 ps), and the hold ECO aims only at FF. Run r47d's layout, with the
read data's target at 20 ps, held +12.6 ps at TT. A trial of the ECO that
also aimed at 10 ps at TT, from the mean arrival there, put the same 230
cells on r47f's recovered database and none for TT; it was not kept. The
1.5:1 layout's hold row in ``signoff/pending`` now names TT.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5:1, r46b
     - 1.5:1, r47f
     - square, r46b
     - square, r47f
   * - setup at SS; hold, worst corner
     - +5.4; +3.4 ps
     - +4.0; +7.1 ps (TT)
     - +7.5; +11.0 ps
     - +6.1; +8.1 ps
   * - register port inputs / read data at SS, sign-off's parasitics and reference
     - +32.1 / +43.9 ps
     - +40.4 / +38.0 ps
     - +22.5 / +38.8 ps
     - +38.8 / +38.7 ps
   * - register port inputs' hold at FF
     - +3.3 ps
     - +8.9 ps
     - +11.1 ps
     - +8.1 ps
   * - port skew at SS
     - 17.7 ps
     - 23.0 ps
     - 36.7 ps
     - 31.5 ps
   * - power; cell area
     - 46.60 mW; 9,093.2 um2
     - 46.41 mW; 9,071.4 um2
     - 46.28 mW; 9,065.2 um2
     - 46.39 mW; 9,097.6 um2
   * - hold buffers at scan inputs; hold-fix cells
     - 89; 1,054
     - 88; 1,069
     - 83; 1,297
     - 86; 1,311
   * - clock-tree transition; leakage at SS, idle
     - 73.3 ps; 0.527 mW
     - 75.5 ps; 0.514 mW
     - 71.6 ps; 0.536 mW
     - 71.5 ps; 0.566 mW

The other own checks on both: scan (24 chains, intact), reset X, random
start, enable checks, draw and staged-write proofs, command tests (64
checks), SLVT (5.56% and 6.10%), fetch (5 edges for all 16 banks, worst
stage 8 and 13 ps), idle ratio (9.03% and 10.47%), spare cells (714 in 42
groups, 624 in 48) and insertion delay (352.1 / 259.4 / 207.2 ps and 352.9 /
259.5 / 207.5 ps at SS / TT / FF).

``make handoff`` and ``make handoff-bad-case`` passed on both layouts. The
square's check of its delivered constraints against its own, which failed
on run r46b at its 2.0 ps bound, now reads an input hold gain of +0.6 ps at
SS. With the delivered constraints every port meets setup and hold in both
modes at SS, TT and FF; the worst hold is +8.5 ps on the 1.5:1 layout
(``reg_addr[7]``, TT) and +8.7 ps on the square (``reg_addr[2]``, FF).

The square, judged again with the release bars (run r47g, ``signoff run
signoff/nvc_sq.toml --release``, its own output folder):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       15 of 15 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS nvc_sq: 31 passed; not applicable: antenna, rebuilt, levels

Not run on these layouts: the release bars on the 1.5:1 layout, the DRC
draws, ``make handoff-compare`` and the release run.
