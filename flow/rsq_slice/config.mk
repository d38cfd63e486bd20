# Slice partition setup for the ORFS stages

export DESIGN_NAME = rsq_slice
export DESIGN_NICKNAME = rsq_slice
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsq_slice.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = sdc/rsq_slice/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis: no adder map and a delay-mapped ABC run. Units above 1,000 gate
# equivalents keep their boundaries, so cell counts can be read per unit,
# while the macro wrappers melt into their parent. The reset synchronizer
# keeps its boundary and no constant crosses it, so its scan mux survives
# the tied-off scan input for the flow to stitch.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL = flow/common/synth_hierarchy.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# Floorplan
export PRE_FLOORPLAN_TCL = flow/rsq_slice/outline.tcl
export FOOTPRINT_TCL = flow/rsq_slice/floorplan.tcl
export PDN_TCL = flow/rsq_slice/pdn.tcl
export CORE_UTILIZATION_TARGET = 0.52
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Signal pins keep this far from the slice's corners, for the turns out of
# the top's channels into the spine
export SLICE_PIN_CORNER_KEEPOUT = 6.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/rsq_slice/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/common/post_detail_place.tcl
export SCAN_CHAINS = 16

# Clock tree and timing repair
export PRE_CTS_TCL = flow/rsq_slice/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export POST_CTS_TCL = flow/rsq_slice/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = sdc/rsq_slice/flow.sdc
# A 15 ps hold margin put 7,400 endpoints (mostly scan hops) under repair and
# stopped at the resizer's buffer limit, so we repair to 5 ps, which leaves the
# 4 to 6 ps that flat timing loses against the block alone.
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
