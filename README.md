# Herford-NVC vocoder engine

`nvc` is the neural vocoder engine of a phone audio chip: a block-sparse
GRU vocoder that turns 20 acoustic features a frame into 16-bit PCM, one
sample at most every 2,800 cycles of its core clock. It streams int8
weights from 16 SRAM banks through a two-level crossbar into 32 MAC lanes,
and ends each sample with a softmax and an inverse-CDF draw. It is one flat
block in ASAP7: 42,145 logic cells at synthesis, 50,869 placed cells with
714 spare cells among them, and 21 SRAM macros on a 305.964 x 203.850 um
die. Release 1.4 is the 1.25 GHz grade (800 ps at SS) of release 1.3's
function, pin compatible with release 1.3: same function cycle for cycle at
every port, ID 0x4E564303, same pins, pin order, outline and ports, and a
new layout inside. It is signed off (SIGNOFF PASS with the release bars);
two of the grade's own targets stay open (Release).

![floorplan](doc/nvc_floorplan.png)

The picture is the final layout of release 1.4 (run r29, final DEF
ae65a372...), drawn without routing. The four bank groups of four banks
each stand west and east of the spine, whose standard cells are shaded by
unit; the spare cell groups are black. The routed layout is in
[doc/nvc_layout.png](doc/nvc_layout.png).

## Targets

Figures are those of run r29, the layout of commit 2b678d5 and its sign-off
record (commit 96db2d1 records it in `runs/signoff.csv`), with the own
checks and hand-off run on the same layout; the release run r30 rebuilt
that layout from a clean clone and gave the same figures. Runs are recorded in
[runs/](runs/runs.rst). Release 1.3's figures are run r23's, at 888 ps.

| target (specification) | limit | release 1.3 (888 ps) | release 1.4 (800 ps) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV (sign-off) | setup slack 0 or more | +31.1 ps | +12.0 ps |
| hold at FF (and SS, TT) (sign-off goal) | +8 ps or more | +10.1 ps | +8.8 ps |
| register port setup at SS, inputs into the register file / read data (own check) | +35 ps or more | +31.1 / +61.0 ps | +18.4 / +26.1 ps (open) |
| port paths with the delivered constraints, SS, TT, FF (hand-off check) | 0 or more, setup and hold | not checked | worst setup +4.5 ps (`reg_rdata[2]`, SS), worst hold +8.9 ps (`reg_we`, FF) |
| port signals against the folded release 1.3 RTL (own trace comparison) | equal every cycle, every bench run | | 11 runs, 468,895 cycles, every port equal |
| block power, active window at TT (sign-off goal) | 47.9 mW at most | 41.07 mW | 45.90 mW |
| standard-cell area, spare cells included (sign-off goal) | 9,300 um2 at most | 8,851.7 um2 | 9,028.5 um2 |
| standard-cell leakage at SS, idle window | 0.753 mW at most | 0.397 mW | 0.607 mW |
| clock-tree transition, every pin, both modes, every corner | 80 ps | 73.5 ps (against 88) | 72.8 ps |
| hold-fix cells (hold buffers and lockup latches) | 2,000 at most | 1,800 | 1,125 |
| hold buffers ending at a scan input (release 1.2's target) | 100 at most | 223 | 155 (open) |
| mean clock arrival at the registers, SS / TT / FF | measured, change stated | 438.7 / 313.8 / 242.1 ps | 355.9 / 263.2 / 211.1 ps (-82.8 / -50.6 / -31.0) |
| uncertainty | setup 30 ps, hold 8 ps | as stated | as stated in both modes |
| modes | functional and scan shift | both at SS, TT, FF | both at SS, TT, FF |
| scan shift | 100 MHz, full scan | 24 chains of 551 to 554 | 13,239 flops in 24 chains of 551 to 553, 135 lockup latches, every chain shifts intact |
| input and output delays | 400, 360, 445, 480 ps | met | met, port skew 27.0 ps |
| routing layers | signals M1 to M7 | M2 to M7 | M2 to M7, supply pins on M9 |
| static IR drop | 3% a rail | 0.63% | 0.68% |
| SLVT share | 28% of cells at most | 4.48% | 7.10% (3,559 of 50,155 standard cells) |
| weight fetch | 5 cycles for every bank | 5 edges, 34 ps worst stage | 5 edges for all 16 banks, 12 ps worst stage slack |
| idle power | 15% of full load at most | 6.24% | 8.61% |
| throughput | 2,800 cycles a sample at most | 2,250 | 2,250 |
| spare cells | a group within 40 um of every logic cell, 1.5% at most | 700 left | 714 in 42 groups, every logic cell within 37.5 um, 1.40%; release 1.1's change fits the groups near the register port |
| die area (sign-off goal) | 62,371 um2 at most | 62,371 um2 | 62,371 um2, outline, pins and order of release 1.3 (frozen check) |
| size | about 50,000 cells, 100,000 at most | 42,320 | 42,145 logic cells at synthesis |
| DRC draws on the final layout | eight passing | 3 (9 on release 1.2) | 8 seeds and the record run, all passing: 359 of 651 windows, 84.1% of the signal wire |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars, 31 passed (run r30) |

## Release

Release 1.4 is commit 270fbf5. From a clean clone of it, with the lock
beside it and an empty build folder, `make signoff` rebuilt the layout with
its final DEF equal to run r29's (ae65a372...), rebuilt release 1.3 from
a5722c7 as the frozen start with its DEF equal to run r23's, and ran
`signoff run signoff/nvc_1g25.toml --release`: SIGNOFF PASS, 31 passed,
with the frozen check, the goals, the 13 planted faults and the record
judged. The own checks then passed but for the two open items below, and
in the same clone `make handoff` and `make handoff-bad-case` passed, the
delivered constraints included, and every own check failed on its bad case
(`make own-bad-cases`; run r30,
[runs/r30_release_1_4.rst](runs/r30_release_1_4.rst)). The DRC draws and
`make handoff-compare` ran on the same layout in run r29: the abstract
equals release 1.3's byte for byte, and the timing arcs and what the chip
must change are in the integration notes (Release 1.4). The commits after
270fbf5 change documents and records, and add the trace comparison's fault
to the configuration (`signoff run --only faults`: 14 of 14). CI
(`.ci/run`) ran green from a clean clone of commit ec8f33a with an empty
HOME: 13 steps in 11 minutes.

The grade needed no RTL change. What changed against release 1.3's flow
(runs r24 to r29, and the specification, Release 1.4):

- the clock tree takes LVT buffers and loses release 1.1's root delay
  buffer, which took the derate on the unshared tree from 40 to 80 ps off
  the paths between units;
- synthesis gates no register of the register port, whose inputs then end
  at D pins and not at the enables of clock gates a level up the tree;
- the threshold recovery aims at +5 ps, keeps a floor for each port group,
  and makes cells faster where a path is under its target;
- a hold ECO on the recovered database puts a delay cell on each endpoint
  under 14 ps of hold at FF, where the setup at SS has room.

Open, listed in `signoff/pending` under own-check keys:

- Register port +35 ps (port-groups): +18.4 ps on its inputs and +26.1 ps
  on its read data by the own check, after three attempts (runs r25 to
  r27). A port budget counts from the mean clock arrival with no
  reconvergence credit, so the 5% derates on the 356 ps tree take about
  35 ps of the 290 ps inside the block.
- Hold buffers at scan inputs (hold-fix): 155 against 100.

Other limits of what was checked, none of which fails a check:

- The port-group check reads the register port's inputs up to 3.6 ps below
  sign-off on the same parasitics and reference register (run r29); it was
  not traced further, and it errs on the safe side.
- Every figure that depends on the SRAMs rests on the kit's abstract,
  typical-only macro models, so those figures are estimates.
- The static IR drop is fed over the M9 supply pins, with no bump positions
  from the chip.
- Sign-off's DRC samples windows: the nine passing draws held 359 of 651
  windows; 130 windows with 14.3% of the signal wire were never drawn (run
  record r28 and r29).
- The trace comparison reads each port once a cycle in the simulator's
  four-state run, on the bench's eleven runs; scan behaviour is not compared
  there, since the bench holds `scan_en` low.
- The ECO stage of release 1.3 stays for the next metal change
  (`flow/eco_spares.tcl`, `scripts/eco_spares.py`); it was not run on the
  grade's layout.

Earlier releases are named by commit, since tags do not travel with the
repository: release 1.0 is e067964, 1.1 is 96908c1, 1.2 is 8cd0527 and 1.3
is a5722c7. `make release RELEASE=1.0`, `1.1`, `1.2` or `1.3` checks the
commit out into a work tree under `build/`, runs its own layout, sign-off
and hand-off there at 8 threads, and compares the final DEF with the
released one. `make signoff` rebuilds release 1.3's layout that way as the
frozen start of the grade's sign-off.

## Building and testing

The flow needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout,
git, Python 3 with NumPy and the z3 solver's package (`pip install
z3-solver`, for the ECO scripts and the release builds), and the synthesis,
layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which program runs
each step.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs the model tests, the bench with coverage and mutants, the trace comparison against the folded release 1.3 RTL and its bad case, the bench's reset runs from random start states, the clock-gate enable checks and the draw proof, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make trace-compare` | every port, every cycle, every bench run: the folded release 1.3 RTL (commit 09f0736) against the tree's |
| `make synth`, `make place`, `make route`, `make gds` | the flow to each stage, into `build/nvc`; a stage reruns only when its inputs' content changes |
| `make placed-timing` | placed timing by class of path at SS and FF |
| `make signoff` | release 1.3's layout rebuilt from its commit as the frozen start, `signoff run signoff/nvc_1g25.toml --release`, then the project's own checks; a check listed in `signoff/pending` is reported as open |
| `make own-checks`, `make own-bad-cases` | the own checks on the layout, and each on its bad case |
| `make handoff`, `make handoff-bad-case` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints of each mode and corner, scan chain description) into `build/nvc/handoff`, with their checks |
| `make handoff-compare` | every timing arc and the abstract of the grade's views against release 1.3's (`make release-handoff` builds those in release 1.3's work tree) |
| `make release RELEASE=1.0` to `1.3` | an earlier release rebuilt from its commit in a work tree under `build/`, with its own sign-off and hand-off, and its final DEF compared with the released one |
| `make drc-draws` | eight more draws of sign-off's DRC with seeds of their own, and the record of the windows and wire they held |
| `make power-table`, `make leakage` | the block's power by corner, state, kind of cell and Vt class, and the leakage target |
| `make abstract-access` | a route from a wrapper die's edge to every signal pin of the abstract |
| `make picture`, `make floorplan-picture` | the routed picture and the floorplan picture above |

`build/` is best made a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nvc` |
| `eco/` | release 1.1's change as a netlist of its gates, which sizes the spare cells |
| `macros/` | behavioural models of the four SRAM macro types |
| `tb/` | the self-checking testbench, its clock-gate enable checker and a clock-gate model for simulation (locked) |
| `model/` | the bit-exact reference model, the network generator and the weight compiler |
| `tests/` | generated test cases, fault cases of the bench and of the own checks, the trace probe, the formal proofs and the model's own tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow settings and the floorplan, pin, power grid, scan, spare cell, clock, recovery, hold ECO and metal ECO scripts |
| `scripts/` | the project's own checks, exports and hand-off scripts |
| `signoff/` | the grade's sign-off configuration (`nvc_1g25.toml`), its locked limits and the open items (`pending`) |
| `tools/` | everything that names the flow's programs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
