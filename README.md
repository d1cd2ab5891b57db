# Herford-NVC vocoder engine

`nvc` is the neural vocoder engine of a phone audio chip: a block-sparse
GRU vocoder that turns 20 acoustic features a frame into 16-bit PCM, one
sample at most every 2,800 cycles of its 1.125 GHz clock. It streams int8
weights from 16 SRAM banks through a two-level crossbar into 32 MAC lanes,
and ends each sample with a softmax and an inverse-CDF draw. It is one flat
block in ASAP7: 40,709 logic cells at synthesis, 48,810 placed cells with
714 spare cells among them, and 21 SRAM macros on a 305.964 x 203.850 um
die. Release 1.2 is a new layout of release 1.1's function for the chip's
next revision, with 3% less power and 1.7% less cell area, spare cells for
metal-only changes, and the pins, pin order, outline and clock insertion
delay of release 1.1. Two of its own targets, the leakage and the hold
buffers at scan inputs, stay open (Release).

![floorplan](doc/nvc_floorplan.png)

The picture is the final layout of release 1.2 (runs r19 and r20, final
DEF be7c0d77...), drawn without routing. The four bank groups of four banks each
stand west and east of the spine, whose standard cells are shaded by unit;
the spare cell groups are black. The routed layout is in
[doc/nvc_layout.png](doc/nvc_layout.png).

## Targets

Figures are those of release 1.2 from run r20, a clean clone of commit
9e8ed3f, whose layout release 1.2 (commit 8cd0527) keeps, unless the run
column says otherwise; runs are recorded in [runs/](runs/runs.rst).
Release 1.1's figures are run r16's.

| target (specification) | limit | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps; release 1.2: setup slack +30 ps or more | +35.2 ps | +32.8 ps | r20 |
| hold at FF (and SS, TT) | 0 or more; release 1.2: +8 ps or more | +9.8 ps | +10.1 ps | r20 |
| block power, active window at TT (sign-off) | release 1.2: 41.2 mW at most | 42.41 mW | 41.06 mW | r20 |
| standard-cell leakage at SS, idle window | release 1.2: half of 1.1's, 0.376 mW | 0.753 mW (run r18) | 0.396 mW (open) | r20 |
| standard-cell area, spare cells included | release 1.2: 9,006.6 um2 at most | 9,006.6 um2 | 8,851.7 um2 | r20 |
| hold buffers ending at a scan input | release 1.2: 100 at most | 1,294 (1,040 driving one directly) | 223 (open) | r20 |
| hold-fix cells (hold buffers and lockup latches) | release 1.2: 2,000 at most | 2,789 | 1,800 (1,637 hold buffers, 163 lockup latches) | r20 |
| mean clock arrival at the registers, SS / TT / FF | release 1.2: within 10 ps of 1.1's | 441.0 / 310.8 / 236.7 ps | 438.7 / 313.8 / 242.1 ps | r20 |
| spare cells | a group within 40 um of every logic cell, 1.1's change near the register port, 1.5% of placed cells at most | none | 42 groups, worst 37.4 um, 1.1's change held by the 16 groups near the register port, 1.46% (714 of 48,810) | r20 |
| uncertainty | setup 30 ps, hold 8 ps | as stated | as stated in both modes | r20 |
| modes | functional and scan shift | both timed | both timed at SS, TT and FF | r20 |
| scan shift | 100 MHz, full scan | 24 chains of 550 to 553 | 13,237 flops in 24 chains of 551 to 552, 163 lockup latches, every chain shifts intact | r20 |
| clock-tree transition (specification, Clock structure) | 88 ps at every pin, both modes | 80.1 ps | 73.5 ps worst, at SS | r20 |
| input and output delays | 400, 360, 445, 480 ps | met, port skew 24.7 ps | met, port skew 30.4 ps | r20 |
| outline and pins | release 1.1's | | equal: sign-off's frozen check keeps pins, pin order, outline and ports | r20 |
| routing layers | signals M1 to M7 | M2 to M7 | M2 to M7, supply pins on M9 | r20 |
| static IR drop | 3% a rail | 0.63% | 0.63% (4.4 mV) | r20 |
| SLVT share | 28% of cells at most | 11.75% | 4.48% (2,155 of 48,096 standard cells, spare cells apart) | r20 |
| weight fetch | 5 cycles for every bank | 5 edges, 155 ps worst stage slack | 5 edges for all 16 banks, 34 ps worst stage slack | r20 |
| idle power | 15% of full load at most | 5.70% | 6.22% | r20 |
| throughput | 2,800 cycles a sample at most | 2,250 | 2,250 | r20 |
| size | about 50,000 cells, 100,000 at most | 40,709 logic cells | 40,709 logic cells | r20 |
| DRC | no marker beyond a stock block's | default draw | 9 passing draws (the release run and seeds 31 to 36, 39, 40) held 352 of 651 windows and 84.7% of the signal wire | r20 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars, 31 checks passed, the frozen check, goals and faults judged; two own targets open (below) | r20 |

## Release

Release 1.2 of `nvc` is commit 8cd0527. It keeps release 1.1's function
(ID 0x4E564302, STATUS.STOPPED), now written into `rtl/`, `model/` and
`tb/`, and it is pin and timing compatible with release 1.1: sign-off's
frozen check holds its pins, pin order, outline and ports to release 1.1's
rebuilt layout, and the mean clock arrival at the registers stays within
10 ps of 1.1's at every corner. Every mask is new. From a clean checkout
with the lock beside it, `make signoff` rebuilt release 1.1 from its commit
(the frozen check's start), built release 1.2, ran `signoff run
signoff/nvc.toml --release`, which gave SIGNOFF PASS with the frozen check,
the goals and the six planted faults judged, and ran the own checks, of
which all pass but the two open items below (run r20,
[runs/r20_release_1_2.rst](runs/r20_release_1_2.rst)). That run was made
from a clean clone of commit 9e8ed3f in 41 minutes, and its final DEF equals
the record run's (r19) byte for byte. `make handoff` then built release
1.2's views and passed its checks, every hand-off and own check failed on
its bad case, and `make handoff-compare` compared the timing views arc by
arc, and the abstract, with release 1.1's (the integration notes, Release
1.2). The commits after 9e8ed3f change the hand-off scripts, the DRC draw
target and documents, none of which the layout or sign-off reads.

What changed against release 1.1:

- 714 spare cells in 42 groups (spec, Spare cells), fixed, tied off and
  counted apart from the logic in every figure.
- Register clock gates drive their registers directly, sized for their
  edges, and an LVT buffer at the root keeps the insertion delay.
- Scan chains are ordered after the clock tree, with lockup latches where
  a link still captures late, and hold repair may use the kit's delay cells.
- A stage on the routed database moves logic cells with setup slack to
  spare to a higher threshold voltage (SLVT cells from 6,098 to 2,155).
- The power table splits the standard cells by kind and Vt class (runs
  r18 and r20).

Open, listed in `signoff/pending`:

- Hold buffers ending at a scan input: 223 against 100 after three
  scan orders (run r18); the hold-fix cells are within their 2,000.
- Standard-cell leakage at SS: 0.396 mW against 0.376 mW. The threshold
  recovery that halves it also spends the setup margin, and the +30 ps
  setup goal and this target could not both be met in three tries
  (run r18).

Earlier releases are named by commit, since tags do not travel with the
repository: release 1.0 is e067964 and release 1.1 is 96908c1. `make
release RELEASE=1.0` or `make release RELEASE=1.1` checks the commit out
into a work tree under `build/`, runs its own layout, sign-off and
hand-off there at 8 threads, and compares the final DEF with the released
one (98c40755... for 1.0, 36aedb11... for 1.1). Release 1.1 was rebuilt so,
with its DEF equal to run r16's and sign-off passing (run r17).

Other limits of what was checked, none of which fails a check:

- Every figure that depends on the SRAMs rests on the kit's abstract,
  typical-only macro models, so those figures are estimates.
- The static IR drop is fed over the M9 supply pins, with no bump positions
  from the chip.
- Sign-off's DRC samples windows; run r20 records which windows and what
  share of the signal wire the passing draws held, and lists those never
  drawn.
- Sign-off's mutant check counts 26 of 30 and 18 of 20. The clock-gate enable survivors
  fail the project's own enable check, which reads the enables inside the
  design; the draw survivor is proved to change nothing by the project's own
  proof, which starts from zeros (run r12).
- The Liberty views carry no power data and no corner spread inside the
  SRAMs. The abstract obstructs every layer over the whole outline, pins
  included.
- The delivered constraints give output paths some ps less slack than the
  block's own, since a number gets no clock reconvergence credit. OpenSTA
  3.1 leaves the shift-mode scan paths behind gates whose test enable is
  held at 1 unconstrained (read on the r09 layout).
- The spare-mapping ECO (a metal-only change on the spare cells) is the
  next job; `scripts/eco_cones.py` and `flow/eco_stopped.tcl` from release
  1.1 are its starting point.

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
| `bash .ci/run` | the test command: installs what it needs, then runs the model tests, the bench with coverage and mutants, the bench's reset runs from random start states, the clock-gate enable checks and the draw proof, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make place`, `make route`, `make gds` | the flow to each stage, into `build/nvc`; a stage reruns only when its inputs' content changes |
| `make signoff` | release 1.1 rebuilt for the frozen check, then `signoff run signoff/nvc.toml --release` and the project's own checks; a check listed in `signoff/pending` is reported as open |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints of each mode and corner, scan chain description) into `build/nvc/handoff`, with their checks |
| `make release-handoff`, `make handoff-compare` | release 1.1's views built in its work tree, and the comparison of every timing arc and of the abstract with this release's |
| `make release RELEASE=1.0` or `1.1` | an earlier release rebuilt from its commit in a work tree under `build/`, with its own sign-off and hand-off, and its final DEF compared with the released one |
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
| `tb/` | the self-checking testbench, its clock-gate enable checker and a clock-gate model for simulation |
| `model/` | the bit-exact reference model, the network generator and the weight compiler |
| `tests/` | generated test cases, fault cases of the bench and of the own checks, the formal proofs and the model's own tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow settings and the floorplan, pin, power grid, scan, spare cell, clock, recovery and ECO scripts |
| `scripts/` | the project's own checks, exports and hand-off scripts |
| `signoff/` | the sign-off configuration (`nvc.toml`), the locked limits and the open items (`pending`) |
| `tools/` | everything that names the flow's programs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
