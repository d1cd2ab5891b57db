# release 1.3: STATUS.FEAT_LATE and the ID version, a metal-only change on the spare cells of the routed release
# 1.2 database
# The design is the patched copy of the released sources, the netlist for equivalence is its synthesis, and the
# layout is the tree's own release 1.2 database after the change.
include = "signoff/nvc.limits.toml"
name = "nvc-feat-late"
design = "$build/feat_late/design.json"

[vars]
build = "build/nvc"

[files]
synth = "$build/feat_late/synth/nvc.v"
def = "$build/feat_late/final/6_final.def"
gds = "$build/feat_late/final/6_final.gds"

# The chip's metal revision remakes only the masks of metal and via layers, so every cell of release 1.2, fill
# and taps included, keeps its master and place, and the pins, their order, the outline and the ports stay.
[frozen]
start = "$build/final/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "release 1.3 is a metal revision of release 1.2: only metal and via masks are made anew, and the chip keeps its floorplan and its routing to the block"

# release 1.3's targets: no cell added, removed, moved or resized, the router on the nets that the change edits
# alone, and release 1.2's power and timing goals
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO stage edits 34 nets. 14 are new: the outputs of the 10 spare gates and 2 flops, and the 2 scan links
# that it makes. 20 are release 1.2's: 7 tapped nets, the 2 scan enables and the 2 register port clock leaves
# gain a pin, the 2 masked conjuncts gain one and lose one, and the 2 scan links that it cuts, the 2 clock nets
# that the flops leave and 3 tie nets lose one.
[[goal]]
figure = "nets_rerouted"
min = 34
max = 34

[[goal]]
figure = "power_mw"
max = 41.2

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008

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

# The scan chains cross to later clock branches through lockup latches, which the layout flow adds after the tree.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low, hold each shift path that captures on a later clock branch than it launches from"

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

# Likely errors of STATUS.FEAT_LATE and the ID version, each planted in the release 1.3 patch, must fail the bench.

[[fault]]
patch = "tests/cases/eco_faults/feat_late_never_set.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/feat_late_set_by_first_frame.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/feat_late_kept_by_start.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/feat_late_cleared_by_stop.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/feat_late_cleared_by_run_end.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/feat_late_kept_by_reset.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/feat_late_wrong_bit.patch"
build = "make --no-print-directory eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/feat_late_id_unchanged.patch"
build = "make --no-print-directory eco-source"
fails = "bench"
