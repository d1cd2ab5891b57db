# Herford-NVC vocoder engine

`nvc` is the neural vocoder engine of a phone audio chip: a block-sparse
GRU vocoder that turns 20 acoustic features a frame into 16-bit PCM, one
sample at most every 2,800 cycles of its 1.125 GHz clock. It streams int8
weights from 16 SRAM banks through a two-level crossbar into 32 MAC lanes,
and ends each sample with a softmax and an inverse-CDF draw. It is one flat
block in ASAP7: about 42,000 standard cells and 21 SRAM macros on a
306 x 204 um die.

![routed layout](doc/nvc_layout.png)

The picture is the routed block of run r09 (commit f137a26): the four bank
groups of four banks each stand west and east of the central spine, which
holds the sequencer, crossbar, MAC ports, gate units and sampler.

## Status

The block is closed at sign-off on the layout of run r09 (commit
f137a26): `signoff run signoff/nvc.toml` gave SIGNOFF PASS, with
every check passed or not applicable, and the project's own checks pass.
Nothing stands in `signoff/pending`. The RTL is frozen at commit df1fe5f
(see the specification, RTL freeze).

Open points, none of which fails a check:

- Every figure that depends on the SRAMs rests on the kit's abstract,
  typical-only macro models (timing derated by 10%, power from the
  specification's estimates), so those figures are estimates.
- The static IR drop is fed over the M9 supply pins as the plan states, with
  no bump positions from the chip.
- Sign-off's DRC samples 131 of the die's 651 windows a run; three draws
  found nothing (runs r09, r10), and the rest of the die was not checked.
  Its rtl check rests 512 of 42,557 compare points on random simulation.
- Four mutants of clock-gate enables survive, because no port can show them
  (run r05).
- About 1,360 hold buffers still sit on scan inputs, where chains cross
  clock branches (runs r07 to r09).

## Targets

Figures are from the sign-off run r09 on commit f137a26 unless
the run column says otherwise; runs are recorded in [runs/](runs/runs.rst).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, setup slack 0 or more | +34.0 ps | r09 |
| hold at FF (and SS, TT) | 0 or more | +10.4 ps | r09 |
| uncertainty | setup 30 ps, hold 8 ps | as stated in both modes | r09 |
| modes | functional and scan shift | both timed at SS, TT and FF | r09 |
| scan shift | 100 MHz, full scan | 13,236 flops in 24 chains of 550 to 552, every chain shifts intact | r09 |
| clock gating | root gates and register gates | 10 root gates, 1,577 register gates, 23 SRAM clock gates | r09 |
| input and output delays | 400, 360, 445, 480 ps | met, port skew 22 ps | r09 |
| outline | rectangle, 1.5:1, 53% at start | 305.964 x 203.850 um (1.501:1), 52.3% at synthesis, 56.6% placed | r09 |
| pin edges | features and PCM west, load and registers north | all 342 ports on their edges | r04 |
| routing layers | signals M1 to M7 | M2 to M7, supply pins on M9 | r09 |
| static IR drop | 3% a rail | 0.63% (4.4 mV) | r09 |
| SLVT share | 28% of cells at most | 9.0% | r09 |
| weight fetch | 5 cycles for every bank | 5 edges for all 16 banks, one path structure, worst stage slack 141 ps | r09 |
| idle power | 15% of full load at most | 6.1% (1.46 mW against 24.0 mW, standard cells) | r09 |
| throughput | 2,800 cycles a sample at most | 2,250 (a sample that starts a frame), 1,534 otherwise | r09 |
| size | about 50,000 cells, 100,000 at most | 42,084 | r09 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | r09 |

## Building and testing

The flow needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout,
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
programs named in [tools/README.rst](tools/README.rst), which also says which
program runs each step.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then runs the model tests, the bench with coverage and mutants, the bench's reset runs from random start states, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make place`, `make route`, `make gds` | the flow to each stage, into `build/nvc`; a stage reruns only when its inputs' content changes |
| `make signoff` | the flow to GDS, then `signoff run signoff/nvc.toml` and the project's own checks |
| `make picture` | the layout picture above |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) into `build/nvc/handoff`, checked against the RTL's ports |

`build/` is best made a link to a folder outside the checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top module `nvc` |
| `macros/` | behavioural models of the four SRAM macro types |
| `tb/` | the self-checking testbench and a clock-gate model for simulation |
| `model/` | the bit-exact reference model, the network generator and the weight compiler |
| `tests/` | generated test cases and the model's own tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow settings and the floorplan, pin, power grid, scan and clock scripts |
| `scripts/` | the project's own checks and exports |
| `signoff/` | the sign-off configuration and the locked limits (open items would stand in `signoff/pending`) |
| `tools/` | everything that names the flow's programs |
| `doc/` | the specification, the interface, the integration notes, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
