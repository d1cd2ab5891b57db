include = "signoff/nvc_1g25.limits.toml"
name = "nvc_1g25"
design = "design.json"

# the build folder, which a trial layout replaces with -D build=FOLDER, and release 1.4's layout, rebuilt from
# its commit by make release-layout
[vars]
build = "build/nvc"
release_1_4 = "build/release-1.4/build/nvc/final/6_final.def"

[files]
synth = "$build/synth/nvc.v"
def = "$build/final/6_final.def"
gds = "$build/final/6_final.gds"

# Release 1.6 is a new layout of release 1.4's function in the same slot of the first chip, so the outline, the
# pins with their shapes and order, and the ports are those of release 1.4.
[frozen]
start = "$release_1_4"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 1.6 is pin compatible with release 1.4: the first chip keeps its floorplan and its routing to the block"

# the grade's targets: setup met at 800 ps, hold at FF with the +8 ps that flat chip timing needs, release 1.3's
# energy a cycle at 1.25 GHz plus 5% (41.07 mW x 888 / 800 x 1.05 = 47.9 mW), and 5% more cell area than
# release 1.3's 8,851.7 um2
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 47.9

[[goal]]
figure = "cell_area_um2"
max = 9300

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
modes = ["func", "shift"]
reason = "rst_n is asynchronous and reaches the logic only through the two-flop reset synchronizer, in both modes"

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

# Likely errors of STATUS.STOPPED, STATUS.FEAT_LATE and the ID version, each of which must fail the bench. The
# random mutant draw seldom lands on these few lines, so it can't show this.
[[fault]]
patch = "tests/cases/faults/stopped_kept_by_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stopped_kept_by_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stopped_set_by_finish.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stopped_when_stop_meets_last_sample.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stopped_missed_in_feature_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_set_by_first_frame.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_kept_by_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_cleared_by_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_cleared_by_run_end.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_kept_by_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/feat_late_id_unchanged.patch"
fails = "bench"

# The grade's own trace comparison must fail where the PCM outputs come a cycle after release 1.3's, which the
# bench alone passes. The port-group check has no entry: it fails on a clean copy while the register port's
# +35 ps stays open, and make port-groups-bad-case stands in. Neither has the hand-off constraint check, which
# needs the hand-off views; make handoff-slack-bad-case stands in.
[[fault]]
name = "pcm_one_cycle_late"
patch = "tests/cases/trace_pcm_valid_delay.patch"
command = "make --no-print-directory trace-compare"
says = "FAIL trace comparison: run"
