# release 1.1: STATUS.STOPPED and the ID version, a functional ECO on the routed release 1.0 database
# The design is the patched copy of the released sources, the netlist for equivalence is its synthesis, and the
# layout is the 1.0 database after the ECO stage.
include = "signoff/nvc.limits.toml"
name = "nvc-stopped"
design = "$build/eco/design.json"

[vars]
build = "build/nvc"

[files]
synth = "$build/eco/synth/nvc.v"
def = "$build/eco/final/6_final.def"
gds = "$build/eco/final/6_final.gds"

# Nothing of the 1.0 layout moves. The new STATUS register joins the clock tree as a sink of the branch that
# clocks the register port; the tree's cells and places stay.
[frozen]
start = "$build/final/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["u_regs.stopped$_SDFFE_PP0P_"]
reason = "STOPPED is the one register that the change adds; it is a new sink of the register port's clock leaf"

# The ECO stage adds 57 cells: the register, 42 gates of the cones of STOPPED and of read data bits 0, 1 and 6,
# 13 buffers that tap nets of the base with little slack, and a hold buffer on STOPPED's scan link. It routes
# only the 171 nets that it edits: the 57 new cells' outputs and the 114 nets of the base whose pins change.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 57

[[goal]]
figure = "nets_rerouted"
max = 171

[[mode]]
name = "func"
sdc = ["constraints/nvc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nvc_shift.sdc"]

# every port, the clock too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "feat_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pcm_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "wld_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# scan ports, which the chip's test controller drives
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The regfile ships a model with other ports than its LEF, and the 256x32 ships none.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches the logic only through the two-flop reset synchronizer"

# The engine keeps only the high byte of each 16-bit feature, as the value formats of the specification state.
[[allow]]
what = "unread_input"
names = [
  "feat_data[0]", "feat_data[1]", "feat_data[2]", "feat_data[3]", "feat_data[4]", "feat_data[5]", "feat_data[6]", "feat_data[7]",
  "feat_data[16]", "feat_data[17]", "feat_data[18]", "feat_data[19]", "feat_data[20]", "feat_data[21]", "feat_data[22]", "feat_data[23]",
  "feat_data[32]", "feat_data[33]", "feat_data[34]", "feat_data[35]", "feat_data[36]", "feat_data[37]", "feat_data[38]", "feat_data[39]",
  "feat_data[48]", "feat_data[49]", "feat_data[50]", "feat_data[51]", "feat_data[52]", "feat_data[53]", "feat_data[54]", "feat_data[55]"
]
reason = "the low byte of each 16-bit feature word is dropped by design"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains by place after global placement"

# Power and drop are judged over the active window of the bench's workload run, the run named after the workload.
# Each macro's Liberty leaks 0.1289 mW (cell_leakage_power 128.9 uW), against the specification's 0.4 mW for an
# idle memory. Reads are already charged by the Liberty on every clock edge that reaches a macro (1.345 pJ), and
# each macro's clock is gated by its chip enable, so only the idle remainder is added: 0.4 - 0.1289 = 0.2711 mW.
[power]
from_ns = "active_start_ns"
to_ns = "active_end_ns"
macro_mw.fakeram_256x128 = 0.2711
macro_mw.fakeram_256x64 = 0.2711
macro_mw.fakeregfile_64x64 = 0.2711
macro_mw.fakeram7_256x32 = 0.2711

# The change's likely errors, each planted in the release 1.1 patch, must fail the bench. The random mutant draw
# seldom lands on these few lines, so it can't show this.
[[fault]]
patch = "tests/cases/eco_faults/stopped_kept_by_start.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/stopped_set_by_finish.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/stopped_missed_in_feature_wait.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/stopped_kept_by_reset.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/stopped_when_stop_meets_last_sample.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/id_unchanged.patch"
build = "make --no-print-directory eco-source"
fails = "bench"
