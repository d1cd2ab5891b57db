Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who saw only the requirements and the plan. Each finding below is a
failing case that was worked through the plan, with the fix now in the
specification and the test or run that covers it. Rows R1 to R12 come from
that review. Rows S1 to S5 come from a second reading of the plan against the
requirements. Rows E1 to E7 come from a reading of the release 1.1 change
(STATUS.STOPPED and the ID version, made as an ECO on the routed release 1.0
database) against the plan, before the patch was written. Rows P1 to P5 come
from a reading of the release 1.2 plan (a pin-compatible re-spin for power,
leakage and area, with spare cells) against the requirements, release 1.1's
records and sign-off's documentation, before the re-spin started. Rows M1 to
M5 come from a reading of the release 1.3 plan (STATUS.FEAT_LATE and the ID
version, made in metal only on release 1.2's spare cells) before the patch
was written. Rows G1 to G4 come from a reading of the release 1.4 plan (the
1.25 GHz grade) against the requirements, the grade's locked limits, the
specification, the interface and integration notes and the run records of
releases 1.2 and 1.3, before work on the grade started. Rows D1 to D5 come
from a reading of the release 1.5 plan (the square derivative) against the
requirements, the square's locked limits, the macro abstracts, the
specification, the integration notes, the floorplan, pin and grid scripts and
the run records of release 1.4, before the square was laid out. Rows K1 to
K5 come from a reading of the release 1.6 plan (the register port closed on
both layouts) against both layouts' locked limits, sign-off's documentation
and the records of runs r25 to r38, before the re-spin started. Rows K6 and
K7 record the RTL changes that the re-spin made for K1. Rows K8 to K10
record faults of the command decode and of the shift-mode constraints that
were found against the interface and the specification after run r45, and
their repair in the same re-spin.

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
   * - E1
     - high
     - STOPPED's register on a gated branch misses the STOP that ends a run
       waiting for features, since every root clock gate is then off, and
       it misses the START that clears it from idle.
     - The register takes the clock leaf of CFG_ERROR on the register
       port's ungated branch; the ECO stage fails if that leaf lies behind a
       clock gate.
     - bench run stopped (STOP while waiting for the second frame) and fault
       stopped_missed_in_feature_wait; frozen check of the clock tree with
       the register as its only new sink (run r16)
   * - E2
     - high
     - Without its own reset, STOPPED keeps the 1 of a stopped run through
       a reset, or comes up random, and the next STATUS read shows a stop
       that never happened.
     - Synchronous reset like the other status registers; cleared by an
       accepted START.
     - bench run stopped (resets after a stopped run and in mid-run), fault
       stopped_kept_by_reset; the bench's reset runs from random start
       states on the patched RTL, which read STATUS with bit 6 after each
       reset (run r16)
   * - E3
     - medium
     - The new term of read data bit 6 has 888 - 480 - 30 = 378 ps from the
       mean clock arrival to the north edge; a register placed by the cone
       alone can land far from the port buffer.
     - STOPPED and the bit's new cone are placed at the mean of their pins,
       the port buffer among them, on the register port's clock leaf.
     - sign-off slack of ``reg_rdata[6]`` and the port skew of the clocks
       check (run r16)
   * - E4
     - medium
     - New loads on register outputs that start the 1.0 critical paths, and
       STOPPED's new scan link, eat the 9.8 ps of hold and the 39 ps of
       setup that release 1.0 closed with.
     - Taps on nets with less than 60 ps of setup slack go through a buffer
       beside the driver; the scan link gets a hold buffer; every net that
       the ECO does not edit keeps its wires.
     - run r15 (setup +22.9 ps with direct taps, +38.7 ps with buffers);
       sign-off slack and the frozen check's nets_rerouted (run r16)
   * - E5
     - medium
     - Firmware cannot tell a block with STOPPED from one without, and on
       1.0 reads bit 6 as a finished run.
     - ID 0x4E564302 in release 1.1.
     - bench (ID read after each reset and from idle), fault id_unchanged
       (run r16)
   * - E6
     - medium
     - STOP that reaches the run as the last sample's PCM word is written
       can be read either way.
     - The run counts as finished: STOPPED is set only when fewer than
       NUM_SAMPLES samples were written.
     - bench run stopped (STOP at each of the last edges of the last sample)
       and fault stopped_when_stop_meets_last_sample (run r16)
   * - E7
     - medium
     - Sign-off's random mutant draw seldom lands on the few new lines, so a
       bench that misses the change's likely errors still scores.
     - Six planted faults in the release patch, each of which must fail the
       bench.
     - sign-off's faults check, 6 of 6 caught (run r16)
   * - P1
     - high
     - DRC draws whose union must hold all 651 windows: the draw is weighted
       by the signal wire in each window, so the windows over the outer bank
       columns are seldom drawn, and covering them would take hundreds of
       draws, to be repeated after any edit of the layout.
     - No full-die target. At least eight passing draws on the final layout,
       whose record gives the windows and the share of signal wire length
       that they held and lists the windows never drawn by what they hold.
     - ``make drc-draws`` on the release 1.2 layout (run r20)
   * - P2
     - medium
     - Release 1.1 named by a commit whose hand-off fails and whose bad
       cases patch sources that the checks do not read.
     - Releases are named by commit: 1.0 is e067964, 1.1 is 96908c1.
       ``make release`` rebuilds one in a work tree and compares its final
       DEF with the released one.
     - run r17 (release 1.1 rebuilt, DEF equal to run r16's, sign-off pass,
       hand-off checks pass)
   * - P3
     - high
     - Spare groups sized by grid reach alone hold about 10 buffers and 50
       gates near the register port, while release 1.1's change needed 42
       gates and a flop (about half again on spare types) and 14 buffers.
     - Four buffers a group, and a cluster of groups over the register port,
       sized by the change on record mapped onto the spare types. The
       spare-mapping ECO is the next job.
     - ``make spare-cells`` (coverage, share, contents, room near the
       register port by type) and its bad case without the nearest group
       (run r20)
   * - P4
     - medium
     - A rebuilt tree with no bound on insertion delay moves every port's
       timing at the chip: an FF insertion 20 ps shorter costs the chip 20 ps
       of hold at the audio DSP and the fabric while the block still passes.
       A hold floor of +5 ps leaves no room for the few picoseconds that a
       chip-level analysis reads worse.
     - Mean clock arrival at the registers within 10 ps of release 1.1's at
       SS, TT and FF; the 1.2 timing views compared arc by arc with 1.1's;
       hold at FF at least +8 ps.
     - ``make insertion-delay`` and its bad case; ``make handoff-compare``;
       sign-off's hold goal (run r20)
   * - P5
     - medium
     - Copying the locked bench folder whole gives the project a
       ``tb/pending`` beside ``signoff/pending``, and sign-off then stops
       every run.
     - ``tb/`` equals the locked copy apart from its list of open items;
       misses stand in ``signoff/pending`` alone.
     - CI's ``signoff run --only lock,design,bench,coverage,mutants`` (lock
       pass since commit 79ea628)
   * - M1
     - high
     - Found as whole cones, as release 1.1's stage finds them, read data
       bits 0 and 7 would be rebuilt from x1 RVT spare gates, about twice the
       depth of release 1.1's rebuilt cones, which already cost
       ``reg_rdata[0]`` 74 ps against a locked 480 ps budget.
     - Release 1.2's read logic stays. Each new term enters at the end of
       its bit's cone: the RTL ORs it in after the read data, and the netlist
       masks the conjunct with the most slack at the bit's last gate, which
       is the same function (specification, Release 1.3). The budget was set
       against release 1.2's slack before mapping.
     - sign-off setup at SS on ``reg_rdata[0]`` +62.7 ps and ``reg_rdata[7]``
       +61.0 ps, against release 1.2's +85.1 and +95.3 ps (runs r21 and r22)
   * - M2
     - high
     - The draft cleared the bit with the START decode, on the block's worst
       paths, and set it from the 24 count bits, which also drive the read
       data. A metal change cannot buffer a tap at its driver.
     - Every term from a register output or the count's own enable: the
       clear from ``cmd_start``, the set from a one-bit register equal to
       SAMPLE_COUNT not zero, with an assertion in the RTL. Each tapped net's
       release 1.2 slack is read before mapping.
     - sign-off's setup and hold goals; the run record's worst endpoints and
       each tapped net's slack before and after (run r22)
   * - M3
     - medium
     - No bench reset came while FEAT_LATE would be 1, so a fault that keeps
       the bit through reset passed the bench.
     - The bench run ``feat_late`` resets while the bit is 1 and reads at the
       earliest cycle after an accepted START.
     - sign-off's faults check, 8 of 8 caught, among them kept by reset and
       kept by START (run r22)
   * - M4
     - medium
     - Sign-off's DRC samples windows, and release 1.1's default draw left
       115 of 225 changed objects outside its windows.
     - Draws go on until every new wire and every spare cell taken lies in a
       passing draw's windows.
     - ``make change-windows`` against release 1.2's DEF, and its bad cases
       (run r22)
   * - M5
     - high
     - The draft edited the sources and ``signoff/nvc.toml`` and rebuilt the
       base from a work tree, so ``make gds`` would lay out 1.3's RTL from
       scratch, a layout that is never delivered.
     - The sources, scripts and ``signoff/nvc.toml`` stay release 1.2's; the
       change is a patch in ``eco/`` applied to a copy and a stage on the
       tree's own 1.2 database, with its own configuration.
     - ``make base-check`` (final DEF equal to run r20's) and the release run
       of ``signoff/nvc_feat_late.toml`` from a clean checkout (run r22)
   * - G1
     - high
     - The draft set the setup and hold goals at 0. The delivered
       constraints give the clock arrival as numbers, so output paths lose
       the reconvergence credit, 12 to 32 ps on run r11's layout
       (integration notes, Constraints). An output at 0 ps in sign-off reads
       up to about 32 ps negative in the files that the chip times the block
       with, and hold at 0 ps reads a few ps negative in flat chip timing
       (row P4).
     - Hold at FF keeps +8 ps or more. Every port path has 0 or more setup
       and hold slack with the delivered constraints at each corner, and the
       hand-off check fails on a negative one (specification, Release 1.4
       targets).
     - sign-off's hold goal; the hand-off constraint check at SS, TT and FF
       on the release layout (``make handoff``), seen to fail once on a bad
       input
   * - G2
     - high
     - The draft let the threshold recovery take the register port down to
       a small margin, while the spare cells are kept for register-map
       changes in metal. Release 1.3's two x1 spare stages cost
       ``reg_rdata[7]`` 34.3 ps and ``reg_rdata[0]`` 22.4 ps (run r22), and
       a metal change can neither resize a cell nor change its threshold
       voltage, so the next register-map change would miss the 480 ps output
       budget.
     - The read data outputs and the inputs into the register file keep
       +35 ps of setup at SS, and the recovery leaves them at that margin.
       The spare check shows release 1.1's change mapped near the register
       port within it (specification, Release 1.4).
     - own check of the register port's slack by port group on the release
       layout; the capacity item of ``make spare-cells``
   * - G3
     - medium
     - The draft promised release 1.3's function cycle for cycle at every
       port, but only the locked testbench checked it, and it compares
       samples and state with the model, not port cycles. An extra stage in
       the sampler would move ``pcm_valid`` and pass. The locked enable
       checker binds internal names and enable windows (bank groups 0 to 4,
       crossbar 2 to 6, MAC ports 4 to 10 cycles after issue), so retiming
       the issue register, where the worst fetch path starts
       (``u_seq.tag[28]``), breaks a file that the project cannot change.
     - A trace comparison of all port signals in every cycle between the
       folded release 1.3 RTL and the grade's RTL over every bench run. RTL
       changes keep the names and windows that the enable checker binds, and
       a change that cannot is not made in release 1.4 and is listed with
       its report (specification, Release 1.4).
     - ``make trace-compare`` in CI after every RTL change, seen to fail
       once on a planted one-cycle delay; ``make enable-checks``
   * - G4
     - medium
     - The draft put only the register port's capture registers on early
       leaves near the pins. The weight-load and feature inputs have the
       same structure (port registers on the late ungated branch, 0 ps
       minimum input delay, hold delay that costs setup) with 325 and 370 ps
       left at 800 ps, against the 347 ps that the register port's
       structure used at 888 ps. The tree and the north band are designed
       once, and a late failure there redesigns both.
     - Every port register, capture and launch, on every interface, stands
       near its pins on a leaf at or just before the mean arrival, and the
       setup and hold of each port group are read at placement
       (specification, Release 1.4).
     - placed timing by port group at SS and FF in run r24's record
   * - D1
     - high
     - The draft placed the 16 banks in two rows but not the embedding
       table, the 17th macro of 16.72 x 84 um. The band between two 84 um
       rows in a 237.84 um core is 69.8 um, too low for it, and a row of two
       groups with 20 um channels is 213.76 um, which leaves 24.08 um
       against the 26.72 um that the table and the 10 um of rows in front of
       its pins need.
     - Channels of 19.224 um (356 sites) leave 10.44 um in front of the
       table at the east end of the north row. The specification gives the
       place of each of the 21 macros and the way of the embedding's read
       data to the operand registers (specification, Macro places).
     - the floorplan check's macro orientation item on the square, seen to
       fail on the draft arrangement (``make VARIANT=sq
       floorplan-bad-case``); the router's 0 violations on the square's
       layouts, the table's pins included (runs r33, r35 and r37)
   * - D2
     - medium
     - Release 1.4's 42 groups of 17 spare cells cover its floorplan. In the
       square each 84 um channel needs two groups, and with the spine and
       the register port's cluster 45 to 47 groups of 17 cells are 765 to
       799 cells, over the 1.5% share (752).
     - The grid's groups hold gates and buffers only (11 cells), and the
       register port's 16 groups keep the full set with the flops: 613
       cells in 47 groups, 1.20% (specification, Spare cells, square).
     - ``make VARIANT=sq spare-cells`` (share, coverage, contents and the
       change's capacity near the register port) on the release layout; the
       flow's own count on the first square placement (run r31)
   * - D3
     - medium
     - The draft signed off both variants in the release run, but release
       1.4's layout must stay byte for byte as run r29, which misses two of
       the project's own targets, and one pending key per check cannot carry
       both layouts' figures.
     - Release 1.4's layout keeps its two open items with r29's figures. The
       own checks run on each variant, and an item open on one variant
       stands in ``signoff/pending`` under a key that names it, such as
       ``port-groups-sq``. The release run gives SIGNOFF PASS with the
       release bars on both configurations.
     - ``make signoff``, which runs sign-off and the own checks on each
       variant against that variant's pending keys; the README's open items
       by variant
   * - D4
     - medium
     - The floorplan check that CI runs was written for the 1.5:1 die (aspect
       1.5, feature and PCM pins west, the register port north, scan under
       the spine), with no branch for an east edge, so an east pin would
       have taken the previous pin's result, and ``tests/`` had no place for
       the square's bad cases.
     - The floorplan, pin and placement checks read the same variant
       settings as the layout scripts, with the square's rules (sides at
       most 240 um and within 1%, east and west edges, read data toward the
       spine). CI runs the flow through global placement, these checks and
       their bad cases on both variants, and the square's bad cases are in
       ``tests/cases/``.
     - CI on both variants; ``make VARIANT=sq floorplan-bad-case``, which
       fails on an east pin moved to the north edge and on the draft
       arrangement
   * - D5
     - medium
     - The draft asked for +35 ps on the register port as if new, though
       release 1.4 missed it after three attempts: its budget counts from the
       mean arrival, the 5% derates on a tree of about 356 ps take about
       35 ps of the 290 ps, and a shorter tree gives back only a few ps.
       The delivered constraints then cost outputs 12 to 32 ps more, and
       that check fails below 0.
     - The target stays and is read by port group at the first placement.
       The threshold recovery keeps each register-port group at no less
       than its figure, and every port keeps 0 ps or more with the
       delivered constraints. A miss stands under the square's key with its
       figure and cause.
     - placed timing by port group on the first square placement (run r31);
       ``make VARIANT=sq port-groups`` and the hand-off constraint check at
       SS, TT and FF on the release layout
   * - K1
     - high
     - The draft judged the round trip through the port on one select
       register, ``read_select[13]``, which carried the square's worst input
       only on run r33. On run r37 the worst input is ``reg_wdata[14]`` into
       ``cfg_error`` (+3.4 ps) and the worst read data start at
       ``read_select[13]`` (+14.1 ps). A clock branch moves all of the
       port's registers at once, so what binds is the worst input into any
       of them plus the worst read data launched from any of them: 17.5 ps
       on the square and 44.5 ps on the 1.5:1 layout, against the 70 ps that
       +35 ps on both sides needs. Read data from registers outside the
       branch do not move with it.
     - The binding sum is taken over every register of the branch at SS and
       FF. The inputs get a lever of their own, the staged write of K6, and
       read data from outside the branch keep their own +35 ps. The read
       data's ungated sources in ``u_seq`` and ``u_rst_sync`` join the
       branch.
     - ``make port-branch-record`` on each layout's tree and routed
       database (runs r40 to r43); the port-group check on the release
       layout
   * - K2
     - high
     - The draft blamed the port leaves' change of sign between FF and SS on
       lightly loaded balancing buffers. Of the 40.5 ps after the reference
       at FF on run r32, 18 ps were real skew, and the rest derates, which
       change sign between the hold and setup analyses with no real skew at
       all. A branch that parts high in the tree also loses reconvergence
       credit against sign-off's reference (18.3 against 43.2 ps on r37).
     - The target is the real offset (derates off), early at every corner,
       recorded beside the derated offset and the credit. The branch taps
       the tree as low as reaches the aim, and its buffers are RVT, whose
       slow-to-fast delay ratio is nearer that of the clock gates behind
       which most registers sit (run r41).
     - ``make port-branch-record``: each register's real arrival, derated
       offset and credit at SS, TT and FF
   * - K3
     - high
     - The draft expected the early offset to relieve the inputs. The read
       data's hold at FF (+31.8 ps on r37, about 10 ps less with the
       delivered figures) bounds how early the branch can be at FF, and an
       offset that scales with the corner gives its gain at SS to the read
       data, the better side already. The same registers' internal paths
       move with them (``busy`` into some 200 enables, status into
       ``cfg_error``, configuration into ``u_sampler``, where run r25's own
       buffer failed by 41.1 ps).
     - The offset is bounded before it is chosen: at FF by the read data's
       hold with both sets of figures, at SS by the 40 ps port skew, and by
       the internal paths, all in the record. The inputs take the staged
       write, and hold delay on the port's inputs goes on the short
       branches in front of the gate where they join the long ones.
     - the first tree's record on each layout; sign-off and the hand-off
       check on the release layouts; the trace comparison after K6
   * - K4
     - high
     - The draft delivered one mean arrival a corner. The delivered files
       carry an early and a late arrival (334.4 and 396.7 ps at SS on r37),
       and one number would move each budget about 31 ps in the block's
       favour, past the integration notes' rule that delivered inputs are
       never more than 2 ps more optimistic than sign-off. A figure taken
       after the tree is not the routed layout's, and in the flow's
       two-corner session the early mean is the fast corner's.
     - The delivered pair is the mean early and the mean late arrival over
       every flop at each corner, computed by one script
       (``scripts/delivered_arrival.tcl``) in a session of one corner: by
       the hand-off on the routed, extracted database, and by the flow after
       the tree as an estimate. The hand-off keeps its comparison of the
       delivered inputs with the block's own constraints.
     - ``make handoff`` on both layouts at SS, TT and FF; its bad case, the
       tree's estimate delivered in place of the routed figures, fails by
       more than 7 ps
   * - K5
     - medium
     - The draft had the port-group check read the delivered figures. The
       +35 ps baselines were read against sign-off's reference with its
       reconvergence credit, and one path reads +14.1 against -4.1 ps
       (r37), so the target would move by 18 to 22 ps by definition alone.
     - The +35 ps stays against sign-off's reference. The check prints each
       group's slack with the delivered figures beside it, which the
       hand-off judges against 0 ps.
     - ``make port-groups`` on both layouts, printing both readings; its bad
       cases still fail
   * - K6
     - high
     - RTL change for K1. The worst inputs of the port were the 16-bit zero
       test of the frame length into ``cfg_error`` and the write data's
       fan-out into about 200 configuration registers behind ``busy`` (runs
       r29 and r37).
     - ``nvc_regs`` takes a write's address, data and ``busy`` at the pins
       and writes the configuration and the configuration error one edge
       later. Commands, acknowledge and reads keep their edge. No read sees
       it, since a request is never sampled in the acknowledge cycle, and no
       run does, since configuration is written only while idle.
     - ``make staged-write-proof`` (the register file against release
       1.5's, by induction) and its bad case; the trace comparison against
       release 1.3's RTL (11 runs, every port at every edge); the locked
       bench and mutants
   * - K7
     - medium
     - RTL change for K1. With the staged write, the worst inputs of the port
       ran from the address through the command decode into ``stopped`` and
       ``cfg_error`` (+17.9 ps on the square, +28.9 ps on the 1.5:1 layout,
       run r44): eight gates, because the status terms that decide whether a
       start is accepted were built on the decoded stop bit.
     - The status terms take the stop bit's data bit in place of the decoded
       stop bit, since every use of them is gated by the decode of the write
       to CTRL, and the decode joins them last. The function is unchanged at
       every port and in every register.
     - ``make staged-write-proof`` against release 1.5's register file; the
       trace comparison (11 runs, every port equal); the bench and mutants;
       run r45, where the square's inputs read +40.9 ps
   * - K8
     - high
     - STOP reached the sequencer's decisions two edges after its
       acknowledging edge. Sampled one edge before a PCM word entered the
       output register, it let the next sample run (four words, STATUS
       0x0a, for three and 0x4a). Sampled during a wait for features, it left
       RUNNING set for the next request, which refused a START or a
       configuration write sampled two edges later.
     - The run's end decisions, FEAT_WAIT's next value and ``run_stopped``
       take the registered command as well as the held request, so a wait
       ends at the edge after the acknowledge and the interface gives the
       edges of both cases.
     - ``make command-tests`` (cases A and B) and its bad case
       ``stop_two_edges_late``; the trace comparison with four listed
       cycles; the locked bench
   * - K9
     - high
     - A write sampled at the edge at which a run begins (START with STOP,
       then a write two edges later; or STOP with LOAD_RESTART at the edge
       after a held start's last load word) was judged as if a held start
       that its STOP clears were pending. Its LOAD_RESTART cleared the load
       pointer during the run, and its START left RUNNING and START_PENDING
       set together.
     - The sequencer gives its start condition to the register file, which
       counts it as a run: the write's START and LOAD_RESTART are refused
       with CFG_ERROR, and its STOP ends the run after the clear.
     - ``make command-tests`` (cases C and D) and its bad case
       ``start_beginning_held``; ``make staged-write-proof`` outside this
       window
   * - K10
     - high
     - Mode ``shift`` held ``scan_en`` at 1 by case analysis. The timer then
       takes the kit's clock gate for a constant output, so every register
       behind a gate had no clock: OpenSTA found 26,578 unconstrained
       endpoints in mode ``shift`` on release 1.4's clock-tree netlist.
     - Mode ``shift`` leaves ``scan_en`` free, so every register is clocked
       and the shift paths, lockup latches included, are timed at SS and FF.
       The CI check on the global placement checks the endpoints of mode
       ``shift`` as it does those of ``func``.
     - CI's endpoint check in mode ``shift``, which fails with the former
       constraints on release 1.4's placement; sign-off's timing in both
       modes
