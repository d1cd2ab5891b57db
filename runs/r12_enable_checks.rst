r12 Clock-gate enables checked against the specification
========================================================

Sign-off's mutant check left six survivors on run r09: 26 of 30 mutants
caught over all modules and 18 of 20 in control logic. Five of them change
clock-gate enables. Two invert terms of the crossbar's demand, one inverts
the sampler's result term, one holds the second hold stage of bank group 0's
demand high, and one holds the read enable of activation copy 0 high. Each
opens a gate in cycles in which no unit needs a clock, which no port shows,
and the bench sees only the ports. The sixth moves the load of the draw's
multiplier from the wait state of the draw to its idle state.

The specification now gives every root gate's enable and both activation
copy read enables cycle by cycle (Clocking, reset and scan, Clock-gate
enables). A checker bound into the design compares all twelve with those
rules in every cycle, and ``make enable-checks`` runs each of the bench's
nine runs with it in the simulator and in Verilator. The checker reads the
design by hierarchical names. Sign-off's bench may not reach inside the
design, so the checker is not among the bench files of ``design.json``, and
sign-off's mutant score does not count it.

.. code-block:: text

   simulator, test=workload,seed=1: enable checks: 72570 cycles, 0 wrong
   verilator, test=workload,seed=1: enable checks: 72576 cycles, 0 wrong
   simulator, test=reset_traffic,seed=7: enable checks: 23604 cycles, 0 wrong
   verilator, test=reset_traffic,seed=7: enable checks: 23806 cycles, 0 wrong
   PASS enable checks: 18 runs with every enable as specified

The nine runs with the checker took 4.1 s in the simulator and 3.8 s in
Verilator, after a Verilator build of 70 s. Each of the five enable survivors
is a patch in ``tests/cases``, and ``make enable-checks-bad-case`` applies
each to a copy of the RTL. Every one fails in both programs on the gate that
it breaks:

.. code-block:: text

   enable_xbar_stage3_inverted: simulator, test=workload,seed=1: BENCH FAIL at 6.660 ns (enable check cycle 5): u_clock_xbar enable is 1, expected 0 (exit 0)
   enable_xbar_stages_inverted: simulator, test=workload,seed=1: BENCH FAIL at 6.660 ns (enable check cycle 5): u_clock_xbar enable is 1, expected 0 (exit 0)
   enable_sampler_result_inverted: simulator, test=workload,seed=1: BENCH FAIL at 6.660 ns (enable check cycle 5): u_clock_sampler enable is 1, expected 0 (exit 0)
   enable_group0_held: simulator, test=workload,seed=1: BENCH FAIL at 4072.812 ns (enable check cycle 4584): u_clock_group0 enable is 1, expected 0 (exit 0)
   enable_act0_read_held: simulator, test=workload,seed=1: BENCH FAIL at 3.108 ns (enable check cycle 1): u_act0 read enable is 1, expected 0 (exit 0)
   the enable checks failed on each bad case, as they must

No command order reaches a state in which the moved multiplier load gives
another draw, because nothing changes the generator between a draw command
and its step (the specification, Draw and search, gives the reasons). A
proof confirms it. ``make enable-proofs`` runs SymbiYosys with z3 on a miter
of the sequencer, the sampler's root gate and two samplers, the original and
the one with the moved load, with every other input of these units free. It
asserts that the samplers' outputs, their CDF RAM pins and all their other
registers agree, and proves it by induction from a start of zeros. Both CDF
RAMs read one free value, which is sound while their pins agree. The
equivalence checker was tried first on the same question, from reset with
registers free, on the whole block and on the sequencer and sampler alone,
and gave no answer in 900 s either time (no relation between the registers
found). A bad case moves the load too and takes the generator before its
step, and the same proof fails on it.

.. code-block:: text

   PASS proof draw_multiplier with draw_multiplier_idle: successful proof by k-induction.
   FAIL proof draw_multiplier with draw_multiplier_unstepped: failed assertion nvc_draw_miter._witness_.check_1295 at nvc_draw_miter.sv:238.5-238.94 DONE (UNKNOWN, rc=4)

Sign-off's checks on the RTL, with ``-j 4``, gave the same figures as r09,
because the RTL and the bench files are unchanged:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 337 s
   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r12
   * - mutants caught by sign-off, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught by sign-off, control logic
     - 18 of 20
     - 18 of 20
   * - lines and branches covered
     - 99.1%, 98.0%
     - 99.1%, 98.0%
   * - enable survivors that the enable check catches
     - not checked
     - 5 of 5
   * - survivors proved to change no output
     - 0
     - 1

.. list-table:: Survivors
   :header-rows: 1

   * - mutant (draw)
     - change
     - verdict
   * - 0 (all)
     - tag stage 3 inverted in the crossbar's demand
     - caught by the enable check, the crossbar gate opens while idle
       (``enable_xbar_stage3_inverted``)
   * - 104 (control)
     - tag stages 1 and 2 inverted in the crossbar's demand
     - caught by the enable check, as mutant 0 (``enable_xbar_stages_inverted``)
   * - 23 (all)
     - result term inverted in the sampler's demand
     - caught by the enable check, the sampler gate opens while idle
       (``enable_sampler_result_inverted``)
   * - 29 (all)
     - second hold stage of bank group 0's demand stuck high
     - caught by the enable check, group 0's gate stays open after the
       weight load (``enable_group0_held``)
   * - 14 (all)
     - read enable of activation copy 0 stuck high
     - caught by the enable check, the copy is read in every cycle, reset
       included (``enable_act0_read_held``)
   * - 100 (control)
     - the draw's multiplier loads in the idle state instead of the wait
     - equivalent, proved by ``draw_multiplier`` (``draw_multiplier_idle``)

Not checked: the enable checker on the netlists, where the hierarchical
names do not exist. The bench files are unchanged, so sign-off's gate-level
runs and the netlist runs of the idle power check are as before, and they
were not run here. That the five enable survivors change no port was not
proved. Sign-off's own prover left them undecided. The enable rules are
checked only in the cycles that the nine bench runs reach, with ``scan_en``
low. The multiplier proof starts from zeros and replaces the register port,
the front end, the MAC ports and the gate units by free inputs, so it covers
more behaviour than the block has, but no start state other than zeros.
