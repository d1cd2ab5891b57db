NVC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NVC_BUILD ?= $(NVC_ROOT)/build/nvc

export DESIGN_NAME = nvc
export PLATFORM = asap7

# variant: outline, macro places, pins, grid, clock root and spare groups
export NVC_VARIANT ?= 1g25
export NVC_VARIANT_TCL ?= $(NVC_ROOT)/flow/variants/$(NVC_VARIANT).tcl

# netlist and constraints
# The netlist comes from the project's own synthesis. The flow reads the functional constraints with scan_en left
# free, so that shift paths get hold repair in the same run; the sign-off modes hold scan_en by case analysis.
export SYNTH_NETLIST_FILES = $(NVC_BUILD)/synth/nvc.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(NVC_ROOT)/constraints/nvc_func.sdc
export NVC_SDC_FILE = $(SDC_FILE)
export NVC_SCAN_EN_FREE = 1

# libraries
# The first flavor gives the clock tree, tie and fill cells. SLVT stays available to repair, within the
# specification's share.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
NVC_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32
NVC_MACRO_LIBS = $(foreach macro,$(NVC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(NVC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(NVC_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NVC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NVC_MACRO_LIBS)

# The regfile ships no layout, and fakeram ships none either.
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. The platform assigns this list outright, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# floorplan
# The flow needs a first outline to start from. The floorplan script then sets the real die and core from the
# macro arrangement, places the macros, and the pin script fixes the pin order.
export CORE_UTILIZATION = 53
CORE_ASPECT_RATIO_1g25 = 1.5
CORE_ASPECT_RATIO_sq = 1.0
export CORE_ASPECT_RATIO = $(CORE_ASPECT_RATIO_$(NVC_VARIANT))
export FOOTPRINT_TCL = $(NVC_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(NVC_ROOT)/flow/pins.tcl
export PDN_TCL = $(NVC_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(NVC_ROOT)/flow/post_floorplan.tcl
export NVC_SCAN_SWAP_TCL = $(NVC_ROOT)/flow/scan_swap.tcl
export NVC_CLOCK_GATE_TCL = $(NVC_ROOT)/tools/scan_clock_gates.tcl
export NVC_REGISTER_PORT_REGION_TCL = $(NVC_ROOT)/flow/register_port_region.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(NVC_ROOT)/flow/scan_stitch.tcl
export NVC_SPARE_CELLS_TCL = $(NVC_ROOT)/flow/spare_cells.tcl

# clock tree
# Timing repair after the tree runs in the hook, once the constraints have been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NVC_ROOT)/flow/post_cts.tcl
export NVC_SRAM_CLOCK_TCL = $(NVC_ROOT)/flow/cts_sram_clock.tcl
export NVC_CLOCK_LEAVES_TCL = $(NVC_ROOT)/flow/clock_leaves.tcl
export NVC_REGISTER_PORT_CLOCK_TCL = $(NVC_ROOT)/flow/register_port_clock.tcl
export NVC_SCAN_ORDER_TCL = $(NVC_ROOT)/flow/scan_order.tcl
export NVC_CLOCK_EDGES_TCL = $(NVC_ROOT)/flow/clock_edges.tcl
# LVT clock buffers give a shorter tree than the first flavor's RVT ones. The 5% derate acts on the part of the
# tree that launch and capture do not share, so a shorter tree leaves every path between branches more time.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export NVC_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 10
# The repair aims 20 ps past zero, because the accumulator loops came out of
# it a few picoseconds short by the flow's estimate once the scan chains
# followed the clock branches.
export SETUP_SLACK_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 8
