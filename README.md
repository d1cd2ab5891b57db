# Herford-NVC vocoder engine

`nvc` is the neural vocoder engine of a phone audio chip: a block-sparse
GRU vocoder that turns 20 acoustic features a frame into 16-bit PCM, one
sample at most every 2,800 cycles of its 1.125 GHz clock. It streams int8
weights from 16 SRAM banks through a two-level crossbar into 32 MAC lanes,
and ends each sample with a softmax and an inverse-CDF draw. It is one flat
block in ASAP7: 40,709 logic cells at synthesis, 48,810 placed cells with
714 spare cells among them, and 21 SRAM macros on a 305.964 x 203.850 um
die. Release 1.3 is a metal revision of release 1.2: STATUS bit 7
(FEAT_LATE) and ID 0x4E564303, wired from 14 spare cells on metal and via
layers only, with every cell of release 1.2 in its place. One target of the
change (untouched paths within 1 ps) and two of release 1.2 (leakage, hold
buffers at scan inputs) stay open (Release).

![floorplan](doc/nvc_floorplan.png)

The picture is the final layout of release 1.2 (runs r19 and r20, final
DEF be7c0d77...), drawn without routing; release 1.3 keeps every cell of it.
The four bank groups of four banks each stand west and east of the spine,
whose standard cells are shaded by unit; the spare cell groups are black.
The routed layout of release 1.3 is in [doc/nvc_layout.png](doc/nvc_layout.png).

## Targets

Release 1.3's figures are those of run r23, `make signoff` from a clean
clone of commit a5722c7, and equal those of the record run r22 on the same
layout, unless the run column says otherwise; runs are recorded in
[runs/](runs/runs.rst). Release 1.2's figures are run r20's.

| target (specification) | limit | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps; releases 1.2 and 1.3: setup slack +30 ps or more | +32.8 ps | +31.1 ps | r23 |
| hold at FF (and SS, TT) | 0 or more; releases 1.2 and 1.3: +8 ps or more | +10.1 ps | +10.1 ps | r23 |
| block power, active window at TT (sign-off) | 41.2 mW at most | 41.06 mW | 41.07 mW | r23 |
| cells added, removed, moved, resized (sign-off's frozen check) | release 1.3: 0 | | 0, with the base layers, pins, pin order, outline and ports of release 1.2 | r23 |
| nets rerouted | release 1.3: the nets that the ECO stage edits | | 34 of 34 | r23 |
| masks | release 1.3: metal and via layers only, as few as closure allows | every mask new | M2 to M7 and V1 to V6 (12) | r23 |
| DRC on the new metal | release 1.3: every edited net and spare cell taken inside a passing draw's windows | | 48 of 48, in the release run's draw and seeds 46 and 52 | r23 |
| paths that the change neither edits nor taps | release 1.3: release 1.2's slack within 1 ps | | 5 setup and 2 hold endpoints over 1 ps, at most 3.1 ps (open) | r23 |
| `reg_rdata[0]`, `reg_rdata[7]` at SS | 480 ps output budget, setup goal +30 ps | +85.1 / +95.3 ps | +62.7 / +61.0 ps | r22 |
| spare cells | a group within 40 um of every logic cell, 1.5% of placed cells at most | 714 in 42 groups, worst 37.4 um, 1.46% | 700 left, every type within 37.4 um of every logic cell; near the register port 29 to 31 gates of each type, 62 buffers, 30 flops | r23 |
| standard-cell leakage at SS, idle window | half of release 1.1's, 0.376 mW | 0.396 mW (open) | 0.397 mW (open) | r23 |
| hold buffers ending at a scan input | 100 at most | 223 (open) | 223 (open) | r23 |
| hold-fix cells (hold buffers and lockup latches) | 2,000 at most | 1,800 | 1,800 | r23 |
| mean clock arrival at the registers, SS / TT / FF | within 10 ps of release 1.1's 441.0 / 310.8 / 236.7 ps | 438.7 / 313.8 / 242.1 ps | 438.7 / 313.8 / 242.1 ps | r23 |
| uncertainty | setup 30 ps, hold 8 ps | as stated in both modes | as stated in both modes | r23 |
| modes | functional and scan shift | both timed at SS, TT and FF | both timed at SS, TT and FF | r23 |
| scan shift | 100 MHz, full scan | 13,237 flops in 24 chains of 551 to 552 | 13,239 flops in 24 chains of 551 to 554, 163 lockup latches, every chain shifts intact | r23 |
| clock-tree transition (specification, Clock structure) | 88 ps at every pin, both modes | 73.5 ps | 73.5 ps worst, at SS | r23 |
| input and output delays | 400, 360, 445, 480 ps | met, port skew 30.4 ps | met, port skew 30.4 ps | r23 |
| routing layers | signals M1 to M7 | M2 to M7 | M2 to M7, supply pins on M9 | r23 |
| static IR drop | 3% a rail | 0.63% | 0.63% | r23 |
| SLVT share | 28% of cells at most | 4.48% | 4.48% (2,155 of 48,096 standard cells, spare cells apart) | r23 |
| weight fetch | 5 cycles for every bank | 5 edges, 34 ps worst stage slack | 5 edges for all 16 banks, 34 ps worst stage slack | r23 |
| idle power | 15% of full load at most | 6.22% | 6.24% | r23 |
| throughput | 2,800 cycles a sample at most | 2,250 | 2,250 | r23 |
| size | about 50,000 cells, 100,000 at most | 40,709 logic cells | the layout's 48,810 placed cells of release 1.2, 14 spare cells among them now logic; sign-off's `logic_cells` reads 42,320, those of the patched copy's synthesis, which synthesis rebuilds as a whole | r23 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars on `signoff/nvc_feat_late.toml`, the frozen check, goals and eight planted faults judged | r23 |

## Release

Release 1.3 of `nvc` is commit a5722c7. Its sources, layout scripts and
`signoff/nvc.toml` are release 1.2's, so `make gds` rebuilds release 1.2,
whose final DEF must equal run r20's (`make base-check`). The change is two
patches in `eco/`, which make applies to a copy of the sources under
`build/`, and a scripted stage on the tree's own routed 1.2 database
(specification, Release 1.3). From a clean checkout with the lock beside it,
`make signoff` rebuilt release 1.2 with its DEF equal to run r20's, applied
the change, ran `signoff run signoff/nvc_feat_late.toml --release`, which
gave SIGNOFF PASS with the frozen check, the goals and the eight planted
faults judged, ran the two further DRC draws, and ran the own checks, of
which all pass but the three open items below (run r23,
[runs/r23_release_1_3.rst](runs/r23_release_1_3.rst)). In the same clone
`make handoff` then built release 1.3's views with the change list and
passed its checks, and every hand-off and own check failed on its bad case.
`make handoff-compare` compared the views of the same layout with release
1.2's arc by arc: 34 of 342 pins change at SS, all on the register port, and
the abstract is release 1.2's byte for byte (the integration notes, Release
1.3). The commits after a5722c7 change documents and records only.
CI (`.ci/run`) ran green from a clean clone of commit 4e7393e with an empty
HOME: 13 steps in 10 minutes.

What changed against release 1.2:

- STATUS bit 7 FEAT_LATE and ID 0x4E564303 (interface, Registers).
- 14 spare cells taken: two flops on free register port clock leaves, ten
  gates, and two buffers on the new registers' scan links; the other 700
  keep their tie-offs.
- 34 nets routed again, the new wires at twice the spacing; M2 to M7 and V1
  to V6 change.

Open, listed in `signoff/pending`:

- Untouched paths within 1 ps of release 1.2: 5 setup and 2 hold endpoints
  outside the change move by up to 3.1 ps (1.4 to 1.7 ps on functional
  paths), from coupling of the new wires, after three spacings (run r21).
- Hold buffers ending at a scan input (release 1.2): 223 against 100. The
  metal change adds no hold buffer; its two new scan links start with a
  spare buffer each, which the check does not count.
- Standard-cell leakage at SS (release 1.2): 0.397 mW against 0.376 mW.

Earlier releases are named by commit, since tags do not travel with the
repository: release 1.0 is e067964, release 1.1 is 96908c1 and release 1.2
is 8cd0527. `make release RELEASE=1.0`, `1.1` or `1.2` checks the commit
out into a work tree under `build/`, runs its own layout, sign-off and
hand-off there at 8 threads, and compares the final DEF with the released
one (98c40755... for 1.0, 36aedb11... for 1.1, be7c0d77... for 1.2).
Release 1.1 was rebuilt so in run r17. Release 1.0's layout was rebuilt
once with `make release-layout RELEASE=1.0`, its DEF equal to run r13's
(run r21); its own sign-off was not run again. On this commit, `make gds`
builds release 1.2 and `make signoff-1.2` and `make handoff-1.2` give its
sign-off and views.

Other limits of what was checked, none of which fails a check:

- Nets that lose a pin (the clock nets that the flops leave, the cut scan
  links, the masked conjuncts and the tie nets) are routed again whole,
  which reaches M7. Limiting the router to M2 to M4 still left new wire on
  M5 to M7 (run r21); trimming only the stub to the pin was not tried.
- The read data terms mask a conjunct at each bit's last gate rather than
  OR after it, where the RTL patch writes the OR; the equivalence check
  proves the two the same. An OR after the last gate was not laid out.
- The taps load release 1.2 nets: the enables of the sample count's seven
  clock gates lost 42 ps of setup (121 ps left) and the output of
  `feat_wait` about 30 ps; every path still meets the +30 ps goal.
- The untouched-slack check times port paths from the register that its own
  session takes as nearest the mean arrival, not sign-off's, so its port
  figures differ from sign-off's by a constant of each layout; compare its
  changes, not its absolute port figures.
- Every figure that depends on the SRAMs rests on the kit's abstract,
  typical-only macro models, so those figures are estimates.
- The static IR drop is fed over the M9 supply pins, with no bump positions
  from the chip.
- Sign-off's DRC samples windows; the release run's draws held every new
  wire and every spare cell taken, and run r20 records the windows of
  release 1.2.
- Sign-off's mutant check counts 26 of 30 and 18 of 20. The clock-gate
  enable survivors fail the project's own enable check, which reads the
  enables inside the design; the draw survivor is proved to change nothing
  by the project's own proof, which starts from zeros (run r12).
- The Liberty views carry no power data and no corner spread inside the
  SRAMs. The abstract obstructs every layer over the whole outline, pins
  included.
- The delivered constraints give output paths some ps less slack than the
  block's own, since a number gets no clock reconvergence credit. OpenSTA
  3.1 leaves the shift-mode scan paths behind gates whose test enable is
  held at 1 unconstrained (read on the r09 layout).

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
| `bash .ci/run` | the test command: installs what it needs, then runs the model tests, release 1.3's model tests and bench on the patched copy, the bench with coverage and mutants, the bench's reset runs from random start states, the clock-gate enable checks and the draw proof, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make place`, `make route`, `make gds` | the flow to each stage, into `build/nvc`; a stage reruns only when its inputs' content changes |
| `make signoff` | release 1.3: release 1.2 built and its DEF compared with run r20's, the patched copy synthesized, the change wired on the routed 1.2 database, `signoff run signoff/nvc_feat_late.toml --release`, two more DRC draws and the project's own checks; a check listed in `signoff/pending` is reported as open |
| `make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-checks` | release 1.3's patched copy, its synthesis, the ECO stage and the own checks on its layout |
| `make signoff-1.2`, `make handoff-1.2` | release 1.2's sign-off (with release 1.1 rebuilt for its frozen check) and views |
| `make handoff` | release 1.3's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints of each mode and corner, scan chain description, change list) into `build/nvc/feat_late/handoff`, with their checks |
| `make handoff-compare` | every timing arc and the abstract of release 1.3's views against release 1.2's (`HANDOFF_BEFORE` and `HANDOFF_AFTER` name others; `make release-handoff` builds release 1.1's in its work tree) |
| `make release RELEASE=1.0`, `1.1` or `1.2` | an earlier release rebuilt from its commit in a work tree under `build/`, with its own sign-off and hand-off, and its final DEF compared with the released one |
| `make drc-draws` | eight more draws of sign-off's DRC with seeds of their own, and the record of the windows and wire they held |
| `make power-table`, `make leakage` | the block's power by corner, state, kind of cell and Vt class, and the leakage target |
| `make abstract-access` | a route from a wrapper die's edge to every signal pin of the abstract |
| `make picture`, `make floorplan-picture` | the routed picture and the floorplan picture above |

`build/` is best made a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nvc` |
| `eco/` | release 1.3's patches of the sources and the bench, and release 1.1's change as a netlist of its gates, which sizes the spare cells |
| `macros/` | behavioural models of the four SRAM macro types |
| `tb/` | the self-checking testbench, its clock-gate enable checker and a clock-gate model for simulation |
| `model/` | the bit-exact reference model, the network generator and the weight compiler |
| `tests/` | generated test cases, fault cases of the bench and of the own checks, the formal proofs and the model's own tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow settings and the floorplan, pin, power grid, scan, spare cell, clock, recovery and ECO scripts |
| `scripts/` | the project's own checks, exports and hand-off scripts |
| `signoff/` | the sign-off configurations (`nvc.toml` for release 1.2, `nvc_feat_late.toml` for release 1.3), the locked limits and the open items (`pending`) |
| `tools/` | everything that names the flow's programs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
