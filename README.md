# Herford-NVC vocoder engine

`nvc` is the neural vocoder engine of a phone audio chip: a block-sparse
GRU vocoder that turns 20 acoustic features a frame into 16-bit PCM, one
sample at most every 2,800 cycles of its 1.125 GHz clock. It streams int8
weights from 16 SRAM banks through a two-level crossbar into 32 MAC lanes,
and ends each sample with a softmax and an inverse-CDF draw. It is one flat
block in ASAP7: 42,084 logic cells at synthesis, 51,828 placed cells and 21
SRAM macros on a 305.964 x 203.850 um die.

![floorplan](doc/nvc_floorplan.png)

The picture is the final layout of run r13 (commit e067964), the same DEF
byte for byte as run r11's, drawn without routing. The four bank groups of
four banks each stand west and east of the spine, whose standard cells are
shaded by unit. The routed layout is in
[doc/nvc_layout.png](doc/nvc_layout.png).

## Targets

Figures are from the release run r13 on commit e067964 unless
the run column says otherwise; runs are recorded in [runs/](runs/runs.rst).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, setup slack 0 or more | +39.2 ps | r13 |
| hold at FF (and SS, TT) | 0 or more | +9.8 ps | r13 |
| uncertainty | setup 30 ps, hold 8 ps | as stated in both modes | r13 |
| modes | functional and scan shift | both timed at SS, TT and FF | r13 |
| scan shift | 100 MHz, full scan | 13,236 flops in 24 chains of 550 to 553, every chain shifts intact | r13 |
| clock gating | root gates and register gates | 10 root gates, 1,577 register gates, 23 SRAM clock gates | r13 |
| clock-tree transition (specification, Clock structure) | 88 ps at every pin, both modes | 80.1 ps worst, at SS | r13 |
| input and output delays | 400, 360, 445, 480 ps | met, port skew 25 ps | r13 |
| outline | rectangle, 1.5:1, 53% at start, fixed at RTL freeze (62,371 um2) | 305.964 x 203.850 um (1.501:1), 62,370.8 um2, 52.3% at synthesis, 56.5% placed | r13 |
| pin edges | features and PCM west, load and registers north | all 342 ports on their edges | floorplan check in CI on e067964 |
| routing layers | signals M1 to M7 | M2 to M7, supply pins on M9 | r13 |
| static IR drop | 3% a rail | 0.63% (4.4 mV) | r13 |
| SLVT share | 28% of cells at most | 11.7% | r13 |
| weight fetch | 5 cycles for every bank | 5 edges for all 16 banks, one path structure, worst stage slack 155 ps | r13 |
| idle power | 15% of full load at most | 5.7% (1.35 mW against 23.6 mW, standard cells) | r13 |
| throughput | 2,800 cycles a sample at most | 2,250, the longest interval between PCM words, at a sample that starts a frame | r13 |
| size | about 50,000 cells, 100,000 at most | 42,084 logic cells (sign-off's `logic_cells`: the synthesized netlist without buffers and ties; 42,196 with them) | r13 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | r13 |

## Release

Release 1.0 of `nvc` is commit e067964. From a clean checkout of that
commit, `make signoff` rebuilt the block from the RTL to GDS, ran
`signoff run signoff/nvc.toml --release`, which gave SIGNOFF PASS, and ran
the project's own checks, which all passed (run r13,
[runs/r13_release.rst](runs/r13_release.rst)). `make handoff` then built
every view of the integration notes and its checks passed, and each own
check and hand-off check failed on its bad case, as it must. Nothing stands
in `signoff/pending`.

Closed at that commit: every target in the table above; the outline goal of
the locked limits; the clock-tree transition limit in both modes, measured
at every pin of the tree at each corner; the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, scan-inserted netlist, SPEF, constraints of each
mode and corner, scan chain description), with the abstract's pin access
shown by a route; and the block's power by corner and state in the
[integration notes](doc/integration.rst).

Open or unchecked, none of which fails a check:

- Every figure that depends on the SRAMs rests on the kit's abstract,
  typical-only macro models (timing derated by 10%, power from the
  specification's estimates), so those figures are estimates.
- The static IR drop is fed over the M9 supply pins, with no bump positions
  from the chip.
- Sign-off's DRC samples 131 of the die's 651 windows a run. Five draws on
  the release layout (runs r11, r13 and r14) found nothing, and the windows
  that none of them reached were not checked. Its rtl check rests 512 of 42,557 compare points on random
  simulation.
- Sign-off's mutant check counts 26 of 30 and 18 of 20. The five clock-gate
  enable survivors fail the project's own enable check, which reads the
  enables inside the design, and sign-off's bench may not do that. The
  sixth survivor, in the sampler's draw, is proved to change nothing by the
  project's own proof, which starts from zeros (run r12). That the enable
  survivors change no port was not proved, and the enable checker does not
  run on netlists.
- 1,039 of the 2,788 hold buffers drive a scan input directly, where chains
  cross clock branches (run r11).
- The widest `scan_en` buffer net drives 64 pins, exactly at the floorplan
  check's limit.
- The Liberty views carry no power data and no corner spread inside the
  SRAMs.
- The abstract obstructs every layer over the whole outline, pins included.
  One router reached every pin from the edge (runs r09 and r11); a router
  that keeps wide-metal spacing to the obstruction was not tried.
- The delivered constraints give output paths 12 to 32 ps less slack than
  the block's own, since a number gets no clock reconvergence credit.
  OpenSTA 3.1 leaves the shift-mode scan paths behind gates whose test
  enable is held at 1 unconstrained (read on the r09 layout).
- A sign-off run in a clean clone has no locked limits beside it to compare
  with, so its lock item reads N/A; `signoff lock` passes in the working
  checkout.

## Building and testing

The flow needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout,
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
programs named in [tools/README.rst](tools/README.rst), which also says which
program runs each step.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs the model tests, the bench with coverage and mutants, the bench's reset runs from random start states, the clock-gate enable checks and the draw proof, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make place`, `make route`, `make gds` | the flow to each stage, into `build/nvc`; a stage reruns only when its inputs' content changes |
| `make signoff` | the flow to GDS, then `signoff run signoff/nvc.toml --release` and the project's own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints of each mode and corner, scan chain description) into `build/nvc/handoff`, with their checks |
| `make abstract-access` | a route from a wrapper die's edge to every signal pin of the abstract |
| `make power-table` | the block's power by corner and state, for the integration notes |
| `make picture`, `make floorplan-picture` | the routed picture and the floorplan picture above |

`build/` is best made a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nvc` |
| `macros/` | behavioural models of the four SRAM macro types |
| `tb/` | the self-checking testbench, its clock-gate enable checker and a clock-gate model for simulation |
| `model/` | the bit-exact reference model, the network generator and the weight compiler |
| `tests/` | generated test cases, fault cases of the own checks, the formal proofs and the model's own tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow settings and the floorplan, pin, power grid, scan and clock scripts |
| `scripts/` | the project's own checks, exports and hand-off scripts |
| `signoff/` | the sign-off configuration and the locked limits (open items would stand in `signoff/pending`) |
| `tools/` | everything that names the flow's programs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
