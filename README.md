# Herford-NVC vocoder engine

`nvc` is the neural vocoder engine of a phone audio chip: a block-sparse
GRU vocoder that turns 20 acoustic features a frame into 16-bit PCM, one
sample at most every 2,800 cycles of its 1.125 GHz clock. It streams int8
weights from 16 SRAM banks through a two-level crossbar into 32 MAC lanes,
and ends each sample with a softmax and an inverse-CDF draw. It is one flat
block in ASAP7: 42,084 logic cells at synthesis and 42 more from an ECO,
51,885 placed cells and 21 SRAM macros on a 305.964 x 203.850 um die.
Release 1.1 adds a STOPPED flag to the status register, made as an ECO on
the routed layout of release 1.0.

![floorplan](doc/nvc_floorplan.png)

The picture is the final layout of release 1.1 (run r16, commit 7051868),
drawn without routing. The four bank groups of four banks each stand west
and east of the spine, whose standard cells are shaded by unit. The 57
cells that the ECO added are black, at the north end of the spine among the
register port's cells. The routed layout is in [doc/nvc_layout.png](doc/nvc_layout.png).

## Targets

Figures are those of release 1.1 from run r16 on commit 7051868 unless the
run column says otherwise; runs are recorded in [runs/](runs/runs.rst).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, setup slack 0 or more | +35.2 ps (+39.2 ps in release 1.0) | r16 |
| hold at FF (and SS, TT) | 0 or more | +9.8 ps | r16 |
| uncertainty | setup 30 ps, hold 8 ps | as stated in both modes | r16 |
| modes | functional and scan shift | both timed at SS, TT and FF | r16 |
| scan shift | 100 MHz, full scan | 13,237 flops in 24 chains of 550 to 553, every chain shifts intact | r16 |
| clock gating | root gates and register gates | 10 root gates, 1,577 register gates, 23 SRAM clock gates | r13 |
| clock-tree transition (specification, Clock structure) | 88 ps at every pin, both modes | 80.1 ps worst, at SS | r16 |
| input and output delays | 400, 360, 445, 480 ps | met, port skew 24.7 ps | r16 |
| outline | rectangle, 1.5:1, 53% at start, fixed at RTL freeze (62,371 um2) | 305.964 x 203.850 um (1.501:1), 62,370.8 um2, 52.3% at synthesis, 56.5% placed | r16 |
| pin edges | features and PCM west, load and registers north | all 342 ports on their edges, unchanged by the ECO | r16 (frozen check) |
| routing layers | signals M1 to M7 | M2 to M7, supply pins on M9 | r16 |
| static IR drop | 3% a rail | 0.63% (4.4 mV) | r16 |
| SLVT share | 28% of cells at most | 11.75% (6,098 of 51,885 cells) | r16 |
| weight fetch | 5 cycles for every bank | 5 edges for all 16 banks, one path structure, worst stage slack 155 ps | r16 |
| idle power | 15% of full load at most | 5.70% (1.35 mW against 23.65 mW, standard cells) | r16 |
| throughput | 2,800 cycles a sample at most | 2,250, the longest interval between PCM words, at a sample that starts a frame | r16 |
| size | about 50,000 cells, 100,000 at most | 42,084 logic cells at the synthesis of release 1.0, and 42 gates added by the ECO; sign-off's `logic_cells` for 1.1 counts the synthesis of the patched copy that equivalence is judged against, 40,709 | r16 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks passed, the frozen check and the six faults among them | r16 |

## Release

Release 1.1 of `nvc` is tag v1.1. It adds STATUS bit 6, STOPPED, which
tells a run that STOP ended before NUM_SAMPLES samples were written from a
run that finished, and ID now reads 0x4E564302 (the interface, Registers and
Commands). From a clean checkout, `make signoff` rebuilt the release 1.0
database, applied the patch in `eco/` to a copy of the sources, synthesized
the copy, placed and routed its new logic on the 1.0 database, and ran
`signoff run signoff/nvc_stopped.toml --release`, which gave SIGNOFF PASS
with the frozen check and the six planted faults judged; every own check
then passed on the ECO'd layout (run r16,
[runs/r16_release_1_1.rst](runs/r16_release_1_1.rst)). That run was made
from a clean clone of commit 7051868. `make handoff` then built the views
from the ECO'd database and its checks passed, and every own check and
hand-off check failed on its bad case, as it must. The commits between
7051868 and the tag change the documents, the hand-off check's lookup of
the new register and the bad cases' copies of the sources, none of which
the layout or sign-off reads. Nothing stands in `signoff/pending`.

What changed since release 1.0:

- STOPPED and the ID version, in the RTL, the model and the bench, as the
  patch `eco/stopped_flag.patch`. `rtl/`, `tb/`, `model/`, the layout
  scripts and `signoff/nvc.toml` are as released in 1.0.
- 57 cells added: the STOPPED register, 42 gates of the cones of STOPPED
  and of read data bits 0, 1 and 6, 13 buffers that tap nets of the base
  with little slack, and a hold buffer on STOPPED's scan link. No cell of
  1.0 moved or was removed (sign-off's frozen check: cells_moved 0,
  cells_removed 0). The 33 gates that drove the three read data bits in 1.0
  stay in place without loads.
- 171 nets rerouted: the new cells' 57 outputs and the 114 nets of 1.0
  whose pins changed. Every other net keeps its wires, the clock nets
  included but for the leaf that takes STOPPED.
- Masks whose shapes changed: active, gate cut, LIG, LISD, V0, M1 to M7
  with V1 to V6, and the SDT, SLVT and LVT markers, each by a few square
  microns where new cells took the place of fill. Well, fin, gate, the
  selects, V7, M8, V8 and M9 are unchanged.

Release 1.0 is commit e067964 (tag v1.0). Its database is the base of 1.1
and rebuilds byte for byte from this commit too: `make signoff-1.0` runs
`signoff run signoff/nvc.toml --release` on it and `make handoff-1.0` builds
its views. Its sign-off is run r13.

Open or unchecked, none of which fails a check:

- Every figure that depends on the SRAMs rests on the kit's abstract,
  typical-only macro models (timing derated by 10%, power from the
  specification's estimates), so those figures are estimates.
- The static IR drop is fed over the M9 supply pins, with no bump positions
  from the chip.
- Sign-off's DRC samples 131 of the die's 651 windows a run. Four draws on
  the 1.1 layout found nothing, and three of them (seeds 21 to 23) together
  hold every cell and wire that the ECO added or changed (run r16). Windows
  that no draw reached, on the 1.0 layout (runs r11, r13, r14) or on 1.1,
  were not checked. Its rtl check proves 12,754 of 13,265 next states and
  50 of 52 outputs, and the others rely on random simulation.
- Sign-off's mutant check counts 26 of 30 and 18 of 20 on the patched
  sources, as on 1.0. The clock-gate enable survivors fail the project's
  own enable check, which reads the enables inside the design, and
  sign-off's bench may not do that. The draw
  survivor is proved to change nothing by the project's own proof, which
  starts from zeros (run r12). That the enable survivors change no port was
  not proved, and the enable checker does not run on netlists.
- The 33 gates of 1.0's read data cones for bits 0, 1 and 6 stay in the
  layout without loads, so that no cell of 1.0 is removed. They still load
  the nets that feed them.
- The new cones load the nets of the read select and acknowledge registers,
  which feed every read data bit, so the register port's outputs lost 42
  to 74 ps of their 1.0 margin and are now the worst setup paths (+35.2 ps
  on `reg_rdata[0]`). Only taps on nets with less than 60 ps of slack were
  buffered; a buffer on these taps too was not tried.
- The bench cannot see that every root clock gate is off while STOP ends a
  run that waits for features, since it may not read inside the design.
  That STOPPED's clock leaf lies on no gated branch is checked by the ECO
  stage, which fails otherwise, and the enable checks show the gates off in
  those cycles on the patched RTL.
- 1,039 of the 2,788 hold buffers of 1.0 drive a scan input directly, where
  chains cross clock branches (run r11); STOPPED's scan link adds one more.
- The widest `scan_en` buffer net drives 64 pins, exactly at the floorplan
  check's limit; STOPPED took a net with 33.
- The Liberty views carry no power data and no corner spread inside the
  SRAMs, and the power table of the integration notes is release 1.0's.
- The abstract obstructs every layer over the whole outline, pins included.
  One router reached every pin from the edge (runs r09 and r11); a router
  that keeps wide-metal spacing to the obstruction was not tried.
- The delivered constraints give output paths 12 to 32 ps less slack than
  the block's own, since a number gets no clock reconvergence credit.
  OpenSTA 3.1 leaves the shift-mode scan paths behind gates whose test
  enable is held at 1 unconstrained (read on the r09 layout).

## Building and testing

The flow needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout,
Python 3 with NumPy and the z3 solver's package (`pip install z3-solver`, for
the ECO stage), and the synthesis, layout, simulation and equivalence
programs named in [tools/README.rst](tools/README.rst), which also says which
program runs each step.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs the model tests of both releases, the bench with coverage and mutants, the bench of release 1.1, the bench's reset runs from random start states, the clock-gate enable checks and the draw proof, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make bench`, `make eco-bench` | the testbench on the RTL of release 1.0 and on the patched copy of release 1.1 (`signoff run --only lock,design,bench`) |
| `make synth`, `make place`, `make route`, `make gds` | the flow of the release 1.0 database to each stage, into `build/nvc`; a stage reruns only when its inputs' content changes |
| `make eco` | release 1.1: the patch applied to a copy of the sources, its synthesis, and the ECO on the routed 1.0 database, into `build/nvc/eco` |
| `make signoff` | `make eco`, then `signoff run signoff/nvc_stopped.toml --release` and the project's own checks on the ECO'd layout |
| `make handoff` | the hand-off views of release 1.1 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints of each mode and corner, scan chain description) into `build/nvc/eco/handoff`, with their checks |
| `make signoff-1.0`, `make handoff-1.0` | the same for the release 1.0 database and `signoff/nvc.toml` |
| `make abstract-access` | a route from a wrapper die's edge to every signal pin of the abstract |
| `make power-table` | the block's power by corner and state, for the integration notes |
| `make picture`, `make floorplan-picture` | the routed picture and the floorplan picture above (with `FINAL=build/nvc/eco/final` for release 1.1) |

`build/` is best made a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file, top module `nvc` |
| `eco/` | the patch of release 1.1 to the RTL, the model and the bench |
| `macros/` | behavioural models of the four SRAM macro types |
| `tb/` | the self-checking testbench, its clock-gate enable checker and a clock-gate model for simulation |
| `model/` | the bit-exact reference model, the network generator and the weight compiler |
| `tests/` | generated test cases, fault cases of the own checks, the formal proofs and the model's own tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow settings and the floorplan, pin, power grid, scan, clock and ECO scripts |
| `scripts/` | the project's own checks, exports and hand-off scripts |
| `signoff/` | the sign-off configurations of release 1.0 (`nvc.toml`) and 1.1 (`nvc_stopped.toml`) and the locked limits (open items would stand in `signoff/pending`) |
| `tools/` | everything that names the flow's programs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
