# Herford-NVC vocoder engine

`nvc` is the neural vocoder engine of a phone audio chip: a block-sparse
GRU vocoder that turns 20 acoustic features a frame into 16-bit PCM, one
sample at most every 2,800 cycles of its core clock. It streams int8
weights from 16 SRAM banks through a two-level crossbar into 32 MAC lanes,
and ends each sample with a softmax and an inverse-CDF draw. It is one flat
block in ASAP7 at 1.25 GHz (800 ps at SS): about 42,000 logic cells at synthesis,
about 51,000 placed cells with the spare cells among them, and 21 SRAM
macros.

The block ships in two layouts of the same function, register map and ID
0x4E564303. Release 1.4 is the 1.5:1 layout, 305.964 x 203.850 um, pin
compatible with release 1.3. Release 1.5 adds the square derivative,
239.976 x 239.760 um, for a second chip with its audio DSP to the east and
the fabric to the west. Both are signed off (SIGNOFF PASS with the release
bars) and build from their commits with `make release`.

Release 1.6, on this branch and not yet released, lays out both again to
close the register port's +35 ps reserve for register-map changes in metal,
with each layout's pins, pin order and outline kept, and repairs two
windows of the command decode and the shift-mode constraints. Its state is
below (runs r39 to r48); the released layouts' figures follow it.

| 1.5:1 layout (release 1.4, run r29) | square derivative (release 1.5, run r37) |
|---|---|
| <img src="doc/nvc_floorplan.png" width="380"> | <img src="doc/nvc_sq_floorplan.png" width="300"> |

Each picture is a final layout of the released releases, drawn without
routing, the standard cells shaded by unit and the spare cell groups black.
On the 1.5:1 die four bank groups of 2 x 2 banks stand west and east of a
vertical spine. In the square the banks stand in a north and a south row of
eight columns, and the spine runs between them from the register port at
the west edge to the front end at the east edge. The routed layouts are in
[doc/nvc_layout.png](doc/nvc_layout.png) and
[doc/nvc_sq_layout.png](doc/nvc_sq_layout.png).

## Release 1.6 (signed off, not yet released)

This tree builds both layouts of release 1.6: the staged configuration
write of the register file (proved against release 1.5's by `make
staged-write-proof`), the register port's own clock branch, both layouts'
threshold recovery judged against the delivered figures, hold delay moved
off the port's long branches, and delivered figures defined as the mean
early and late arrival over every flop (specification, Release 1.6). It
also repairs the command decode (interface, Commands and Requests that
meet): STOP reaches the run at the edge after its acknowledge, so a wait for
features ends before the next request and a STOP one edge before a PCM word
ends the run after that word; and a write sampled at the edge at which a run
begins is judged as during the run. The directed command tests (`make
command-tests`) cover both windows, and the trace comparison against
release 1.3's RTL lists the four cycles in which the locked bench's runs now
differ (`feat_ready` one cycle earlier after a STOP in a wait). Mode
`shift`'s constraints leave `scan_en` free, so every register is clocked
and every shift path is timed in that mode, and CI holds mode `shift` to its
endpoint check.

The figures are run r48b's, the layouts that commit a09523f builds (3732cb3
rebuilds the same final DEFs), each
judged by a full `signoff run` with `--record` and by `make own-checks` with
sign-off's parasitics: SIGNOFF PASS on both (30 passed each), every own
check passes on both, and `signoff/pending` is empty. Judged again by `signoff run
signoff/nvc_VARIANT.toml --release`, each in an output folder of its own
(run r48c), both give SIGNOFF PASS, 31 passed, with the frozen check
against the previous release, the goals, the planted faults (14 on the
1.5:1 layout, 15 on the square) and the record judged: both layouts of
release 1.6 are signed off.
CI (`.ci/run`) ran green from a clean clone of d3d92b2 with an empty HOME:
22 passed, 0 failed, in 28 minutes; the later commits are documents and
records. The hold ECO reads hold at TT as
well as at FF, counts the port paths from the earliest register that
sign-off may pick as its reference, and where no delay cell leaves a path
its setup room, moves a gate of the path to a higher threshold voltage
([runs/r48_hold_at_tt.rst](runs/r48_hold_at_tt.rst)); run r47 mended the
register port's reserve
([runs/r47_register_port_readings.rst](runs/r47_register_port_readings.rst)).
The routed pictures are
[doc/nvc_1g25_release_1_6_layout.png](doc/nvc_1g25_release_1_6_layout.png)
and [doc/nvc_sq_release_1_6_layout.png](doc/nvc_sq_release_1_6_layout.png).

| target | limit | 1.5:1 (r48b) | square (r48b) |
|---|---|---|---|
| setup at SS (sign-off) | 0 or more | +4.0 ps | +6.1 ps |
| hold, worst corner (sign-off goal) | +8 ps or more | +9.4 ps at FF; +10.7 ps at TT | +9.0 ps at FF |
| register port at SS against sign-off's reference, inputs / read data (own check) | +35 ps | +38.6 / +38.0 ps | +38.7 / +38.7 ps |
| register port hold at FF, inputs / read data (own check) | 0 or more | +9.4 / +36.6 ps | +8.7 / +35.2 ps |
| port skew at SS | 40 ps (sign-off) | 23.0 ps | 31.5 ps |
| frozen start | previous release's pins, pin order, outline, ports | PASS against release 1.4 | PASS against release 1.5 |
| block power, cell area (sign-off goals) | 47.9 mW, 9,300 um2 at most | 46.41 mW, 9,071.9 um2 | 46.39 mW, 9,098.3 um2 |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars, 31 passed | SIGNOFF PASS with the release bars, 31 passed |
| own checks (`make own-checks`) | each check's limit | all pass | all pass |
| hold-fix cells; hold buffers at scan inputs | 2,000; 100 at most | 1,069 (788 buffers, 281 lockup latches); 88 | 1,311 (1,002 buffers, 309 lockup latches); 86 |
| leakage at SS, idle; SLVT; idle ratio | 0.753 mW; 28%; 15% at most | 0.513 mW; 5.54%; 9.03% | 0.567 mW; 6.11%; 10.47% |
| fetch; clock-tree transition; insertion delay SS / TT / FF | 5 edges a bank; 80 ps; measured | 5 edges for all 16 banks, worst stage 8 ps; 75.5 ps; 352.1 / 259.4 / 207.2 ps | 5 edges for all 16 banks, worst stage 13 ps; 71.5 ps; 352.9 / 259.5 / 207.5 ps |
| scan; spare cells | 700 flops a chain; 40 um, 1.5% | 24 chains of 552 to 555, every chain shifts intact; 714 in 42 groups, 37.2 um, 1.41% | 24 chains of 552 to 554, every chain shifts intact; 624 in 48 groups, 35.7 um, 1.23% |
| command tests | every check | 64 checks pass | 64 checks pass |

`make handoff` built both layouts' views of run r48b and passed on both,
with the check of the delivered constraints against the block's own; `make
handoff-bad-case` failed each bad case as it must on both. Every port of
both layouts meets its delivered constraints, setup and hold, in both modes
at SS, TT and FF: the worst hold is +9.3 ps on the 1.5:1 layout
(`reg_addr[4]`, FF) and +9.4 ps on the square (`reg_wdata[1]`, FF), the
worst setup +20.0 ps (`wld_ready`, SS) and +16.0 ps (`feat_valid`, SS), and
neither mode leaves an endpoint unconstrained.

Open on release 1.6: nothing is listed in `signoff/pending`. Not yet run
on run r48b's layouts: the DRC draws, `make handoff-compare` and the
release run (`make signoff` from a clean clone).

## Targets of the released layouts

Release 1.4's figures are run r29's, the layout of commit 2b678d5, which
`make release RELEASE=1.4` rebuilds byte for byte (run r39). The square's
are run r37's, the layout of commit 107a768, with its sign-off
(`--record`), own checks, hand-off and DRC draws on that layout; the release
run r38 rebuilt both layouts from a clean clone of d923505 (Release), and
`make release RELEASE=1.5` rebuilds the square byte for byte (run r39).
This tree no longer builds these layouts. Runs are recorded in
[runs/](runs/runs.rst). Limits are the specification's; "open" marks an
item that was listed in `signoff/pending` at that release.

| target | limit | 1.5:1 (release 1.4, r29) | square (release 1.5, r37) |
|---|---|---|---|
| die, aspect (sign-off goal) | 62,371 um2, 1.5:1 / 57,600 um2, sides within 1% | 62,371 um2, 1.501:1 | 57,537 um2, 239.976 x 239.760 um, 1.0009:1 |
| edges | DSP west, fabric north / DSP east, fabric west | `feat_*`, `pcm_*` west; `wld_*`, `reg_*` north | `feat_*`, `pcm_*` east; `wld_*`, `reg_*` west |
| setup at SS, 0.63 V, 100 C, 5% OCV, 800 ps (sign-off) | 0 or more | +12.0 ps | +3.5 ps |
| hold at FF (sign-off goal) | +8 ps or more | +8.8 ps | +12.5 ps |
| register port setup at SS, inputs into the register file / read data (own check) | +35 ps; the square no less than release 1.4 | +18.4 / +26.1 ps (open) | +3.4 / +14.1 ps (open) |
| port paths with the delivered constraints (hand-off check) | 0 or more, setup and hold, SS, TT, FF | worst setup +4.5 ps (`reg_rdata[2]`, SS), worst hold +8.9 ps (`reg_we`, FF) | 18 ports below 0 in `func` at SS, `reg_ack` and 17 read data bits, worst `reg_rdata[22]` -4.1 ps; every other port met, setup and hold, both modes, SS, TT and FF (open) |
| port signals against the folded release 1.3 RTL (own trace comparison) | equal every cycle, every bench run | 11 runs, 468,895 cycles, every port equal | the same RTL |
| block power, active window at TT (sign-off goal) | 47.9 mW at most | 45.90 mW | 45.38 mW |
| standard-cell area, spare cells included (sign-off goal) | 9,300 um2 at most | 9,028.5 um2 | 9,031.4 um2 |
| standard-cell leakage at SS, idle window | 0.753 mW at most | 0.607 mW | 0.585 mW |
| clock-tree transition, every pin, both modes, every corner | 80 ps | 72.8 ps | 73.2 ps |
| hold-fix cells (hold buffers and lockup latches) | 2,000 at most | 1,125 | 1,469 |
| hold buffers ending at a scan input | 100 at most | 155 (open) | 79 |
| mean clock arrival at the registers, SS / TT / FF | measured and stated | 355.9 / 263.2 / 211.1 ps | 365.7 / 272.1 / 219.3 ps |
| scan shift | 100 MHz, full scan, 700 flops a chain at most | 24 chains of 551 to 553, 135 lockup latches, every chain shifts intact | 24 chains of 550 to 552, 267 lockup latches, every chain shifts intact |
| port skew at the port registers | 40 ps (sign-off) | 27.0 ps | 21.8 ps |
| routing layers | signals M1 to M7 | M2 to M7, supply pins on M9 | M2 to M7, supply pins on M9 |
| static IR drop | 3% a rail | 0.68% | 0.76% |
| SLVT share | 28% of cells at most | 7.10% | 6.85% |
| weight fetch | 5 cycles for every bank | 5 edges for all 16 banks, 12 ps worst stage slack | 5 edges for all 16 banks, 9 ps worst stage slack |
| idle power | 15% of full load at most | 8.61% | 9.33% |
| throughput (sign-off goal) | 2,800 cycles a sample at most | 2,250 | 2,250 |
| spare cells | a group within 40 um of every logic cell, 1.5% at most, release 1.1's change near the register port | 714 in 42 groups, 37.5 um, 1.40% | 613 in 47 groups (16 of 17 cells, 31 of 11), 35.9 um, 1.20% |
| size | about 50,000 cells, 100,000 at most | 42,145 logic cells at synthesis | 42,145 logic cells at synthesis |
| DRC draws on the final layout | eight passing | 8 seeds and the record run: 359 of 651 windows, 84.1% of the signal wire | 8 seeds and the record run, all passing: 307 of 576 windows, 83.9% of the signal wire |
| sign-off | SIGNOFF PASS with the release bars | 31 passed (r30, r34, r36, r38) | 31 passed, 15 faults judged (r38) |

## Release

Release 1.5's layouts, scripts and configurations are commit d923505; the
commits after it add documents and records. From a clean clone of d923505,
with the lock beside it and an empty build folder, `make signoff` (run
r38):

- rebuilt the 1.5:1 layout with its final DEF equal to run r29's
  (ae65a372...), rebuilt release 1.3 from a5722c7 as its frozen start, equal
  to run r23's, and ran `signoff run signoff/nvc_1g25.toml --release`:
  SIGNOFF PASS, 31 passed, with the record compared;
- built the square and ran `signoff run signoff/nvc_sq.toml --release`,
  whose frozen check starts from the 1.5:1 layout of the same tree:
  SIGNOFF PASS, 31 passed, with the frozen check, the goals, 15 planted
  faults and the record judged; its final DEF equals run r37's
  (9ab514de...);
- ran the own checks on each layout, which passed but for the open items
  below, and exited 0 after 93 minutes
  ([runs/r38_release_1_5.rst](runs/r38_release_1_5.rst)).

In the same clone `make handoff` and `make handoff-bad-case` exited 0 on
both layouts. Every port of the 1.5:1 layout meets its delivered
constraints. With the square's, 18 outputs of the register port miss setup,
reported open (below), and every other port meets setup and hold in both
modes at SS, TT and FF. CI (`.ci/run`) ran green from a clean clone of
9766fe3, whose layouts and flow are d923505's, with an empty HOME: 18 steps
in 14 minutes. `make release
RELEASE=1.4` rebuilt release 1.4 from 270fbf5 in a work tree, with its
final DEF equal to run r29's, and its own `make signoff` and `make handoff`
exited 0 (run r34). The square's DRC draws and `make VARIANT=sq
own-bad-cases` ran on run r37's layout, which the release run rebuilt byte
for byte.

The square needed no RTL change. What it takes beyond release 1.4's flow
(runs r31, r32, r35 and r37, and the specification, Release 1.5):

- the layout scripts and the floorplan, pin and spare checks read the
  variant's settings (`flow/variants/`), and the 1.5:1 variant's results
  stay byte for byte;
- the square's macros: 16 banks in two rows of four facing pairs with
  19.224 um channels, the embedding table and distribution RAM in the rows'
  east end slots, the state RAM and activation copies in the spine;
- 207 west pins alternating between M4 and M6, 84 east pins on M4;
- the register port's registers in a region at the west end of the spine,
  its leaves on a clock buffer of their own, and a threshold recovery that
  mends every path of the port below its target and keeps their cells;
- a threshold recovery that takes cells back by their names in the
  database, with the side inputs' drivers and clock neighbours of a path
  that still misses, and keeps the other ports' paths 40 ps over its target
  (run r37): 3,451 SLVT cells against 7,638, and 0.585 mW of leakage against
  0.961 mW;
- a lockup latch on every shift path under 8 ps of hold slack, in place of
  the repair's hold buffers;
- spare groups of 11 cells on the grid and of 17 round the register port.

Open at release 1.4 on the 1.5:1 layout (release 1.6 takes these up):

- Register port +35 ps (port-groups): +18.4 ps on its inputs and +26.1 ps on
  its read data after three attempts (runs r25 to r27). A port budget counts
  from the mean clock arrival with no reconvergence credit, and the 5%
  derates on the 356 ps tree take about 35 ps of the 290 ps.
- Hold buffers at scan inputs (hold-fix): 155 against 100.

Open at release 1.5 on the square:

- Register port (port-groups): +3.4 ps on its inputs and +14.1 ps on its
  read data against +35 ps and release 1.4's +18.4 / +26.1 ps, after the
  region, the port's own clock buffer, the recovery that keeps its paths
  (run r32) and the flow timing the ports against the delivered figures
  (run r35). The worst paths are SLVT from the launching register to the
  port, and the select registers both capture the address and launch the
  read data, so no clock shift helps both.
- Delivered constraints (handoff): 18 outputs miss setup in `func` at SS,
  `reg_ack` and 17 read data bits, the worst `reg_rdata[22]` by 4.1 ps;
  every other port meets setup and hold in both modes at SS, TT and FF. A
  number gives no reconvergence credit. The read data paths are run r35's,
  where one port missed by 1.5 ps, but the register nearest the mean whose
  arrivals the numbers give now arrives 5.3 ps earlier (run r37).

Other limits of what was checked, none of which fails a check:

- Every figure that depends on the SRAMs rests on the kit's abstract,
  typical-only macro models, so those figures are estimates.
- The static IR drop is fed over the M9 supply pins, with no bump positions
  from a chip.
- Sign-off's DRC samples windows; the draws' records give how much of each
  layout's windows and signal wire was drawn.
- The trace comparison runs on the RTL, which both layouts share; the scan
  behaviour is not compared there, since the bench holds `scan_en` low.
- `make handoff-compare` finds many clock-to-output arcs written as new
  groups in one of two views, and those are not compared arc for arc.
- The 1.5:1 layout keeps release 1.4's threshold recovery, which mends only
  the worst path at each endpoint of a port group (run r32 found this on the
  square) and takes no register back by name, so that most of its rounds
  are taken back whole (run r37); changing it would change release 1.4's
  layout.
- The square's recovery keeps 40 ps on the feature, PCM and weight load
  ports' paths against its own pick of the reference register; the own
  check reads them at +20.2 ps or more against sign-off's pick (run r37).
  The fetch path's least stage slack fell from 30 to 9 ps with the recovery.
- The ECO scripts of release 1.3's metal change (`flow/eco_*.tcl`,
  `scripts/eco_*.py`, `eco/`) stay for the next change. Release 1.6's
  layouts do not need them, and neither this tree's flow nor CI runs them;
  they run at release 1.3's commit a5722c7, whose `make eco-layout` applies
  them (`make release RELEASE=1.3`).
- The port-group check, the hand-off check and the flow's own timing each
  pick the register nearest the mean arrival afresh, and the port slacks
  move with it by 5 to 15 ps between runs of the square (runs r32 and r35),
  and the delivered numbers by 5.3 ps between two layouts of the square
  with the same mean (run r37).

Earlier releases are named by commit, since tags do not travel with the
repository: release 1.0 is e067964, 1.1 is 96908c1, 1.2 is 8cd0527, 1.3 is
a5722c7, 1.4 is 270fbf5 and 1.5 is d923505. `make release RELEASE=1.0` to
`1.5` checks the commit out into a work tree under `build/`, runs its own
layout, sign-off and hand-off there at 8 threads, and compares the final DEF
with the released one; `make release-layout RELEASE=...` stops after the
comparison. `make signoff` rebuilds releases 1.4 and 1.5 that way as the
frozen starts of release 1.6's two layouts (run r39: both equal to the
released DEFs).

## Building and testing

The flow needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout,
git, Python 3 with NumPy and the z3 solver's package (`pip install
z3-solver`, for the ECO scripts and the release builds), and the synthesis,
layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which program runs
each step. `VARIANT=1g25` (the default) builds the 1.5:1 layout into
`build/nvc`, `VARIANT=sq` the square into `build/nvc_sq`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs the model tests, the bench with coverage and mutants, the trace comparison against the folded release 1.3 RTL and its bad case, the bench's reset runs from random start states, the clock-gate enable checks, the draw proof, the staged write proof against release 1.5's register file and its bad case, the command tests and their bad cases, and on each variant the flow through global placement with its checks and bad cases, the equivalence proof and the early sign-off |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make trace-compare` | every port, every cycle, every bench run: the folded release 1.3 RTL (commit 09f0736) against the tree's, equal but the differences that `tests/cases/trace_differences.txt` lists |
| `make command-tests` | the directed tests of the register port's commands where they meet a run's start and end |
| `make synth`, `make place`, `make route`, `make gds` | the flow to each stage; a stage reruns only when its inputs' content changes |
| `make placed-timing` | placed timing by class of path at SS and FF |
| `make port-branch-record` | the register port's clock branch and slack by corner, on the tree's database or, with `PORT_BRANCH_ODB` and `PORT_BRANCH_SPEF`, a routed one |
| `make delivered-estimate` | the delivered figures after the tree, one corner a session |
| `make staged-write-proof` | the register file against release 1.5's, by induction |
| `make signoff` | on each variant in turn: its frozen start (release 1.4 rebuilt from its commit for the 1.5:1 layout, release 1.5 for the square), `signoff run signoff/nvc_VARIANT.toml --release`, then the project's own checks; a check listed in `signoff/pending` under the variant's key is reported as open |
| `make own-checks`, `make own-bad-cases` | the own checks on a variant's layout, and each on its bad case |
| `make handoff`, `make handoff-bad-case` | a variant's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints of each mode and corner, scan chain description) into `BUILD/handoff`, with their checks |
| `make handoff-compare` | every timing arc and the abstract of two sets of views (`HANDOFF_BEFORE`, `HANDOFF_AFTER`) |
| `make release RELEASE=1.0` to `1.5` | an earlier release rebuilt from its commit in a work tree under `build/`, with its own sign-off and hand-off, and its final DEF compared with the released one |
| `make drc-draws` | eight more draws of sign-off's DRC with seeds of their own, and the record of the windows and wire they held |
| `make power-table`, `make leakage` | the block's power by corner, state, kind of cell and Vt class, and the leakage target |
| `make abstract-access` | a route from a wrapper die's edge to every signal pin of the abstract |
| `make picture`, `make floorplan-picture` | the routed picture and the floorplan picture of a variant |

`build/` is best made a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nvc` |
| `eco/` | release 1.1's change as a netlist of its gates, which sizes the spare cells |
| `macros/` | behavioural models of the four SRAM macro types |
| `tb/` | the self-checking testbench, its clock-gate enable checker and a clock-gate model for simulation (locked) |
| `model/` | the bit-exact reference model, the network generator and the weight compiler |
| `tests/` | generated test cases, fault cases of the bench and of the own checks, the trace probe, the directed command tests, the formal proofs and the model's own tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow settings, the variants' settings (`flow/variants/`) and the floorplan, pin, power grid, scan, spare cell, clock, register port, recovery, hold ECO and metal ECO scripts |
| `scripts/` | the project's own checks, exports and hand-off scripts |
| `signoff/` | the sign-off configurations of the two layouts (`nvc_1g25.toml`, `nvc_sq.toml`), their locked limits and the open items (`pending`) |
| `tools/` | everything that names the flow's programs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
