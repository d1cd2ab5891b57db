Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who saw only the requirements and the plan. Each finding below is a
failing case that was worked through the plan, with the fix now in the
specification and the test or run that covers it. Rows R1 to R12 come from
that review. Rows S1 to S5 come from a second reading of the plan against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With one dump register a lane, GRU A's short n-input segment dumps 5
       cycles after r and overwrites r for lanes 5 to 15 before the drain
       reaches them. Conditioning FC row-blocks are 15 words against a
       16-cycle drain.
     - Two dump registers a lane. The sequencer delays address issue whenever
       a dump would find both full.
     - bench run workload, bit-exact on every sample; RTL assertion that no
       dump register is overwritten before it is drained
   * - R2
     - medium
     - On alternate cycles each gate unit gets 8 state RAM slots in 16
       cycles, and the z drain alone needs 12.
     - 20 accesses a group a port, the 16 reads fetched ahead (see S5).
     - bench run workload; RTL assertion of at most one state RAM access a
       cycle
   * - R3
     - medium
     - Both gate units write the GRU A outputs to each activation copy in
       the same cycle, and each copy has one write port.
     - Gate unit 0 writes on even cycles and gate unit 1 on odd ones.
     - bench run workload; RTL assertion of at most one write a cycle on
       each copy
   * - R4
     - high
     - GRU B's row-blocks are split by columns, so each gate unit saw only
       half of each sum, and the n row mixed input and recurrent blocks.
     - Gate unit 0 adds port 1's drained value. GRU B streams n recurrent,
       r, n input, z.
     - bench run workload, GRU B state compared with the model after every
       sample
   * - R5
     - high
     - With root gates opened only before scheduled work, a weight load or
       a register access from idle finds its unit's clock stopped.
     - Sequencer, register port, weight-load unit and the front end's port
       registers are on the ungated branch. The bank groups' gates open
       during a load.
     - bench run idle_access
   * - R6
     - high
     - A unit whose root-gate enable flop starts at 0 gets no clock edge in
       reset and leaves reset in a random state.
     - Each root gate's enable is ORed with the synchronized reset, and the
       minimum reset length counts the gate.
     - bench reset runs, also from three random start states of every
       register (CI); sign-off's gate-level runs from three random starts
       and all ones (runs r05 to r11); the four-state reset check, with no
       unknown control output in 8,246 cycles after reset (run r11, commit
       057d9ce)
   * - R7
     - high
     - GRU A and GRU B state are in memories and registers that neither
       reset nor the weight load clears, so the first sample uses random
       state.
     - The start command clears all recurrent state before the first
       sample.
     - bench run workload (second utterance without a reset); sign-off's
       gate-level runs, which fill memories at random (runs r05 to r11)
   * - R8
     - medium
     - With a synchronized reset, ready outputs stay high until the third
       edge, and a word taken on that edge is lost in a register reset on
       the same edge.
     - Ready, acknowledge and ``pcm_valid`` are ANDed with the inverted
       synchronized reset. The interface states that transfers can complete
       on the first two edges.
     - bench reset runs on every interface
   * - R9
     - medium
     - A cell ceiling of 100,000 lets synthesis reach three times the
       specification's estimate.
     - Not adopted. The 50,000 is an estimate, and the ceiling is twice it
       because synthesis settings alone move the count by half. The first
       synthesis records the count and the lane count is chosen from it.
     - run record r01 (42,217 cells, commit 3cd6027)
   * - R10
     - medium
     - The SRAM Liberty charges every clock edge whatever the chip enable,
       and adding the config's macro power on top double counts it.
     - Each SRAM wrapper gates the macro's clock with its registered chip
       enable. The sign-off configuration adds only the idle power above the
       Liberty's leakage.
     - sign-off power and ir checks on the routed block (run r11, commit
       057d9ce: 42.4 mW, macros 18.8 mW, drop 0.63%)
   * - R11
     - medium
     - A bank flipped in y and abutted 84 um above another has its M4 pins
       0.024 um off the track grid.
     - Stacked banks are 84.072 um apart (84.024 keeps the pins on track
       but breaks the M4 wide-metal spacing between the macros), and the
       floorplan script checks every macro's pin offset.
     - floorplan check in CI, seen to fail on an off-track bank; router
       pin access on all 21 macros with no violation (runs r04 to r11)
   * - R12
     - medium
     - The small spine macros' input pins miss hold at the fast corner by
       about 18 ps at zero skew.
     - Every SRAM clock pin is clocked about 80 ps ahead of the registers
       that drive it.
     - hold at the fast corner in sign-off, +9.8 ps (run r11, commit
       057d9ce); 35 buffers set the advance to 70.8 to 91.4 ps, and 1 of
       the final netlist's 2,788 hold buffers drives an SRAM input (run
       r11)
   * - S1
     - high
     - A weight load during a run, or a start with the load incomplete,
       makes the load and the engine claim the same single-port bank.
     - ``wld_ready`` is low during a run, and a start waits for the load to
       complete.
     - bench run load_overlap
   * - S2
     - high
     - A 32-bit sum of exponents with unbounded output scales truncates the
       smaller probabilities, and an all-negative logit set gives a zero
       total and an arbitrary code.
     - The compiler bounds the sum of the output scales to 6.0, the
       exponent maps 6.0 to full scale, and the smallest exponent is 104.
     - model tests (compiler refusal, smallest exponent)
   * - S3
     - medium
     - A second start keeps the last code and the old feature history, so
       a new utterance depends on the previous one.
     - The start command sets the previous code to 128 and clears the
       feature history and input buffer.
     - bench run workload, second utterance compared with a fresh start of
       the model
   * - S4
     - medium
     - After a scan shift, flops that held 1 in a bank's enables write a
       random row in the first edge after ``scan_en`` falls.
     - Memory contents are undefined after a scan shift. The load pointer
       is cleared by reset, so a start waits for a full weight load.
     - bench reset runs (the load pointer and LOADED read zero after
       reset) and run load_overlap (a start waits for the load); the scan
       shift check covers the chains only
   * - S5
     - medium
     - The state RAM fetches do not fit in the n-recurrent segment, and
       they would overwrite values that the previous group's z drain still
       needs.
     - The fetches run during the group's r segment, after that drain.
     - bench run workload; RTL assertion of one state RAM access a cycle
