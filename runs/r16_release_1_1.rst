r16 Release 1.1
===============

Release 1.1 adds STATUS.STOPPED and the ID 0x4E564302 to release 1.0 as an
ECO on its routed database (run r15 shows how the ECO stage was settled).
Two sign-off runs of ``signoff/nvc_stopped.toml`` judged the same ECO'd
layout (DEF sha256 36aedb11...), on a base whose DEF equals that of runs
r11 and r13 byte for byte (98c40755...):

- a run with ``--record`` in the working checkout at commit 738befc, which
  gave SIGNOFF PASS (30 passed; antenna, rebuilt, levels and record not
  applicable) and wrote the rows of ``nvc-stopped`` in ``runs/signoff.csv``
  (committed as 7051868);
- ``make signoff`` from a clean clone of commit 7051868 with an empty build
  folder, which rebuilt the 1.0 database, applied the patch, ran the ECO and
  then ``signoff run signoff/nvc_stopped.toml --release`` and the project's
  own checks. The run took 41 minutes at 8 threads and gave SIGNOFF PASS
  with the release bars (31 passed: lock, frozen, goals, faults and record
  among them; antenna, rebuilt and levels not applicable), and every own
  check passed. The ECO'd DEF was the same as the record run's, byte for
  byte.

ECO
---

The frozen check compares the final layout with the 1.0 DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   figures: cells_added=57 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=171
   PASS  goals        6 of 6 items passed
       cells_moved pass 0 (at most 0)
       cells_removed pass 0 (at most 0)
       cells_added pass 57 (at most 57)
       nets_rerouted pass 171 (at most 171)

The 57 cells are the STOPPED register, 42 gates of the cones of STOPPED and
of read data bits 0, 1 and 6, 13 tap buffers and a hold buffer. The 171
rerouted nets are exactly the nets that the ECO stage edits: the 57 new
cells' outputs and 114 nets of 1.0 whose pins changed. No other net's wires
changed, the clock nets included, but for the leaf ``clknet_leaf_72_clk``,
which took STOPPED as its 15th sink. The 33 gates that drove read data bits
0, 1 and 6 in 1.0 stay in place without loads.

Equivalence with the synthesis of the patched copy proved all 52 outputs and
the next state of all 13,265 registers. The rtl check proved
50 of 52 outputs and 12,754 of 13,265 next states, and the rest showed no
difference in 64 random runs of 20,000 cycles.

Faults
------

Each planted fault in the release patch failed the bench:

.. code-block:: text

   pass stopped_set_by_finish: caught by bench:run/test=workload,seed=1: STATUS reads 0000004a at the end of case workload, expected 0000000a
   pass stopped_kept_by_start: caught by bench:run/test=regs_during_run,seed=3: STATUS reads 00000043 after START, expected 00000003
   pass stopped_missed_in_feature_wait: caught by bench:run/test=stopped,seed=8: STATUS reads 0000000a at edge 58041 after STOP while waiting for the second frame, STOPPED 0 with DONE 1
   pass stopped_kept_by_reset: caught by bench:run/test=stopped,seed=8: STATUS reads 00000040 after a reset that follows a stopped run, expected 00000000
   pass id_unchanged: caught by bench:run/test=workload,seed=1: ID reads 4e564301 in the first cycle after the reset, expected 4e564302
   pass stopped_when_stop_meets_last_sample: caught by bench:run/test=stopped,seed=8: STATUS reads 0000004a two edges before the last PCM word, expected 0000000a

Sign-off's mutant check drew anew on the patched sources and caught 26 of
30 over all modules and 18 of 20 in control logic, the same scores as
release 1.0, with the same kinds of survivors (clock-gate enables and the
sampler's draw).

Timing
------

Setup moved from +39.2 to +35.2 ps at SS. The worst path is now an output
path of a changed read data bit; hold at FF is release 1.0's +9.8 ps on the
same scan link. The three changed bits lost 42 to 74 ps of their output
margin, since their new cones sit a few microns further from the north edge
and some of their inputs pass a tap buffer.

.. list-table::
   :header-rows: 1

   * - endpoint (functional mode)
     - release 1.0 (r13)
     - release 1.1
   * - output ``reg_rdata[0]``, setup at SS
     - +109.7 ps
     - +35.2 ps (from ``u_seq.running``)
   * - output ``reg_rdata[1]``, setup at SS
     - +102.3 ps
     - +60.2 ps
   * - output ``reg_rdata[6]``, setup at SS
     - +107.0 ps
     - +48.4 ps; hold at FF +72.5 ps
   * - STOPPED's D, setup at SS and hold at FF
     - n/a
     - +60.4 ps (from ``reg_addr[2]``), +30.8 ps
   * - STOPPED's scan link to ``u_regs.num_samples[2]``, hold at FF
     - n/a
     - +15.1 ps
   * - STOPPED's clock arrival at SS
     - n/a
     - 438.3 ps, against 438.9 ps at CFG_ERROR and a mean of 441.0 ps at
       the port registers (port skew 24.7 ps, limit 44.4)

The five worst setup endpoints at SS and hold endpoints at FF, from
``python3 scripts/worst_endpoints.py FOLDER`` on the record run's sign-off
folder:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - unit
   * - output setup at SS
     - ``u_seq.running$_SDFFE_PP0P_/QN``
     - ``reg_rdata[0]``
     - +35.2
     - sequencer to output ``reg_rdata``
   * - setup at SS
     - ``reg_addr[5]``
     - ``clockgate$_21/ENA``
     - +38.7
     - input ``reg_addr`` to register port (register clock gate)
   * - setup at SS
     - ``reg_addr[5]``
     - ``clockgate$_20/ENA``
     - +39.3
     - input ``reg_addr`` to register port (register clock gate)
   * - setup at SS
     - ``reg_addr[5]``
     - ``clockgate$_22/ENA``
     - +40.3
     - input ``reg_addr`` to register port (register clock gate)
   * - setup at SS
     - ``reg_wdata[2]``
     - ``clockgate$_1/ENA``
     - +41.0
     - input ``reg_wdata`` to register port (register clock gate)
   * - hold at FF
     - ``u_gate1.entry_sum[2]$_DFFE_PP_/QN``
     - ``u_gate1.entry_addend[11]$_DFFE_PP_/SI``
     - +9.8
     - gate unit 1
   * - hold at FF
     - ``u_mac1.product_bias[0]$_SDFF_PP0_/QN``
     - ``u_mac1.product_block$_SDFF_PP0_/SI``
     - +10.2
     - MAC port 1
   * - hold at FF
     - ``u_sampler.code[5]$_DFFE_PP_/QN``
     - ``u_sampler.multiplier[6]$_DFFE_PP_/SI``
     - +10.2
     - softmax and sampler
   * - hold at FF
     - ``u_sampler.triple[13]$_DFFE_PP_/QN``
     - ``u_sampler.triple[14]$_DFFE_PP_/SI``
     - +10.6
     - softmax and sampler
   * - hold at FF
     - ``u_gate1.entry_sum[4]$_DFFE_PP_/QN``
     - ``u_gate1.prefetch_word[0][35]$_DFFE_PP_/SI``
     - +10.8
     - gate unit 1

DRC windows
-----------

Sign-off's DRC draws 131 of the die's 651 windows a run. The default draw
of the record run held only 110 of the 225 cells and wires that the ECO
added or changed (``FAIL eco drc windows: 115 of 225 changed objects are not
wholly inside the windows``). Three more
draws on the ECO'd layout (``--only drc --seed`` 21, 22 and 23) each
passed, and ``scripts/eco_drc_windows.py`` read their windows against the
objects that the ECO added or changed. A window's extent is taken from the
vias that it holds, which lies a little inside it:

.. code-block:: text

   seed 21:           FAIL eco drc windows: 48 of 225 changed objects are not wholly inside the windows
   seeds 21 and 22:   FAIL eco drc windows: 6 of 225 changed objects are not wholly inside the windows
   seeds 21, 22, 23:  changed: 57 cells, 168 nets; windows read: 393 from 3 runs
                      PASS eco drc windows: every one of 225 changed objects lies inside the windows

The three nets of 1.0 that lost their loads keep no wire and are not among
the 225. The rest of the die was checked only by the draws that fell on it.

Masks
-----

``scripts/gds_layer_changes.py`` compared the 1.0 GDS (run r11's, from the
same DEF as r13's) with the 1.1 GDS layer by layer. Shapes changed on 21
of 42 layers: active (11), gate cut (10), the local interconnects LIG (16)
and LISD (17), V0 (18), M1 to M7 with V1 to V6, and the SDT, SLVT and LVT
marker layers (88, 97, 98), each by a few square microns where new cells
took the place of fill. Well, fin, gate, the N and P selects, V7, M8, V8, M9,
the pins on them and the boundary are unchanged, so the ECO is not a
metal-only change, and the grid above M7 is untouched.

Own checks and hand-off
-----------------------

On the ECO'd layout and the patched sources, from the clean clone
(``make signoff``, then ``make handoff`` and the bad cases):

.. code-block:: text

   PASS scan shift: 24 chains, 13237 flops, 550 to 553 a chain, every pattern intact after its length
   PASS scan chain description: 24 chains, 13237 flops, ports, lengths and inversions as the simulation observed them
   PASS reset X: 0 of 8246 cycles after the reset with an unknown control output, 2 PCM words checked
   PASS random start: 3 starts x 3 reset runs
   PASS enable checks: 20 runs with every enable as specified
   PASS proof draw_multiplier with draw_multiplier_idle: successful proof by k-induction.
   PASS SLVT share: 11.75% (6098 of 51885 standard cells), limit 28%
   PASS fetch latency: 5 clock edges from address issue to lane weight operand for all 16 banks, one path structure, worst stage setup slack 155 ps
   PASS idle power ratio: 5.70% (1.349 mW idle against 23.651 mW active, standard cells at the typical corner), limit 15%
   PASS clock-tree slew: every pin of the tree within its mode's limit at SS, TT, FF in func, shift, worst 80.1 ps (func SS, u_group2.u_bank3.u_clock_gate.u_cell/CLK)

The enable checks ran the ten bench runs of 1.1, the stopped run among
them, in the simulator and in Verilator, so the root clock gates were seen
off as specified in the cycles in which STOP ends a run that waits for
features. STOPPED is flop 276 of chain 3, which grew from 552 to 553 flops
and now inverts.

``make handoff`` (at commit 6b5fba5, whose build inputs are those of
7051868) built every view from the ECO'd database and its checks passed,
among them the new one of release 1.1:

.. code-block:: text

   PASS register u_regs.stopped: u_regs.stopped$_SDFFE_PP0P_ in nvc.v and on chain 3
   PASS latest clock to output: SS 1161.5 ps, TT 773.3 ps, FF 552.6 ps

``make handoff-bad-case`` failed on each of its four bad cases, as it must,
the new one being the 1.1 views with the 1.0 netlist and its chains:

.. code-block:: text

   FAIL register u_regs.stopped: 0 instances in nvc.v, 0 on a chain
   the check failed on its bad case, as it must

The abstract equals release 1.0's byte for byte. ``scripts/liberty_changes.py``
compared each timing view with 1.0's: at SS the late clock-to-output arcs of
``reg_rdata`` grew by 40 to 90 ps on bits 0, 1 and 6 and by up to 64 ps on
the other bits, because the new cones load the nets of the read select and
acknowledge registers, which feed every bit. Taps on nets with less than
60 ps of slack were buffered, and these nets had more, so their loads were
taken directly. 84 of 342 pins changed by more than 0.5 ps at SS, 79 at TT
and 73 at FF. In the delivered constraints only the mean clock arrival
moved, by 0.1 ps.

``make eco-bad-cases`` (at commit cd9335e) ran every own check's bad case on
the ECO'd layout and the patched sources, and each failed as it must: a
broken chain and a flipped parity in the chain description, an X on
``pcm_valid``, a reset that misses a register from a random start, the five
enable faults in the simulator and in Verilator, the draw proof's faulty
sampler, an SLVT-heavy layout, an extra fetch register, busy idle windows
and a clock slew limit of 40 ps. A first try at 6b5fba5 passed the bad
cases of the two reset checks, because they patched a copy of ``rtl/``
while the checks read the patched copy of 1.1; the bad cases now copy the
sources that the checks read.

What was not run
----------------

The power table of the integration notes was not made again; its figures
are release 1.0's. Sign-off's power on the workload is 42.41 mW against
42.4 mW in 1.0, and the IR drop 0.63% in both.
