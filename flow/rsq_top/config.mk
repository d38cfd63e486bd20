# Top level setup for the ORFS stages

export DESIGN_NAME = rsq_top
export DESIGN_NICKNAME = rsq_top
export PLATFORM = asap7

# Sources and constraints. The slices are black boxes here and come in as
# their abstract and timing views.
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rsq_slice
export SDC_FILE ?= sdc/rsq_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Slice abstract and timing views, written by the slice-views rule
SLICE_VIEWS ?= build/rsq_slice/views
export SLICE_LEF ?= $(SLICE_VIEWS)/rsq_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/rsq_slice_SS.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/rsq_slice_FF.lib

# Libraries: LVT first, so flops and clock buffers are LVT. The SRAM views
# serve only to read the slice RTL in synthesis.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# Synthesis as in the slice
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1
export SYNTH_CANONICALIZE_TCL = flow/common/synth_hierarchy.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# Floorplan
export PRE_FLOORPLAN_TCL = flow/rsq_top/floorplan.tcl
export FOOTPRINT_TCL = flow/rsq_top/pins.tcl
export MACRO_PLACEMENT_TCL = flow/rsq_top/macro_place.tcl
export PDN_TCL = flow/rsq_top/pdn.tcl
export POST_PDN_TCL = flow/rsq_top/bump_pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Sizes that the floorplan scripts derive the die from. Every band and
# channel stays within the specification's limit of 12 um.
export TOP_SLICE_MASTER = rsq_slice
export TOP_CHANNEL_MAX = 12.0
export TOP_CORE_MARGIN = 1.0
export TOP_SIDE_PIN_LAYERS = M4 M6
export TOP_PIN_TRACK_STEP = 2

# The spine is sized for its through wires at 35% of its horizontal tracks.
# Global routing leaves a quarter of every layer free (the platform's layer
# adjustment of 0.25), and the plane FIFOs' own wiring takes much of the
# rest at the west end. At 50% (an 86 um spine) the trial global route
# overflowed by 43,786 tracks at the spine's edges, and at 35% (123 um) by
# 25,098 (runs/rsq_top_route-2.rst).
export TOP_SPINE_TRACK_USE = 0.35

# Power: bump array and the M8/M9 mesh under it. M8 straps are at most
# 2.0 um wide and need 1.0 um beside them, and the pitch must divide the bump
# pitch, so 6.25 um is the densest mesh (specification, Top power grid).
# scripts/bumps.tcl writes flow/rsq_top/bumps.toml again after any change here.
export TOP_BUMP_PITCH = 50.0
export TOP_BUMP_PAD = 16.0
export TOP_MESH_PITCH = 6.25
export TOP_MESH_WIDTH = 2.0

# The plane pin and credit registers, with their port buffers about 510 um2,
# form the region of the west band and the spine's west end beside their
# pins. Reaching 15 um into the spine, the region is filled to about 23%.
export TOP_PORT_REGISTERS = ^u_distributor\.g_plane\[\d+\]\.u_plane\.(beat_|pin_credit)
export TOP_PORT_REGION_REACH = 15.0

# Each plane's FIFO and lane logic takes a column of the spine's full height
# east of the port region, sized from its cell area to this utilization, so
# that its nets run across the spine on vertical layers (macro_place.tcl)
export TOP_PLANE_CELLS = ^u_distributor\.g_plane\[(\d+)\]\.u_plane\.
export TOP_PLANE_UTILIZATION = 0.25
# The AXI register block's column at the spine's east end (macro_place.tcl),
# about 6 um wide for its 72 um2 of cells over the spine's height
export TOP_EAST_CELLS = ^u_axi_regs\.
export TOP_EAST_UTILIZATION = 0.1

# Placement. At a density of 0.45 the plane FIFOs still filled the spine's
# west end (x 20 to 130 um) to 50-67% of every 10 um bin once the tree and
# hold buffers were in, while the spine east of x 150 um stayed under 10%,
# and the detailed router's violations gathered there (runs/signoff-1.rst).
# A lower density and two sites of padding in global placement spread them
# further east, and one site of padding in detailed placement leaves the
# router room to reach the pins of neighbouring cells.
export PLACE_DENSITY = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# The placement optimizer after legalization ignores the padding: in a trial
# it left two repair buffers in the west band against their neighbours, and
# the placement check stopped the stage (DPL-0033)
export ENABLE_DPO = 0

# The global placer's timing-driven repair adds buffers that belong to no
# placement group, and at this low density the placer then spread them into
# the channels between slices: 2,949 cells in all, whose wires overflowed
# the global route at the channel mouths. Without it every cell that the
# placer moves is a member of the spine or port region, and the repair
# after placement (3_4) and after the tree closes the timing.
export GPL_TIMING_DRIVEN = 0

# The top's own chains start at scan port 128, behind the slices' 128
# chains, and no chain may end on a synchronizer's first stage.
export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/rsq_top/region_members.tcl

# Repair buffers on long nets can land over a slice, and the legalizer then
# moves them up to half a slice's height into the spine
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 120}
export POST_DETAIL_PLACE_TCL = flow/rsq_top/post_detail_place.tcl
export BLOCK_SDC = sdc/rsq_top/flow.sdc
export SCAN_CHAINS = 8
export TOP_SCAN_FIRST = 128
export SCAN_SYNC_FIRST = u_axi_reset_release/sample* u_bist_control/u_run_sync/sample* \
                         u_bist_control/u_request_sync/sample* u_tap_controller/u_ack_sync/sample*

# Clock tree and timing repair. The slices' clock pins carry their insertion
# delay in the timing views, so the builder reaches them early by that much.
export PRE_CTS_TCL = flow/rsq_top/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export POST_CTS_TCL = flow/rsq_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# Design repair aims below the pin limits. Repair on the placement and
# global-route estimates met the 320 ps slew limit, and the detailed route's
# wires then took 548 pins of the top of closure build 7 over it at SS, where
# the routed database gets no repair by default (TOP_ECO_REROUTE).
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# The test clock mux selects the AXI clock ahead of the port budgets'
# reference pin, where the stock metric reports never finish
export SKIP_REPORT_METRICS = 1

# Finish: mesh layer resistance for the final report, and the slice's GDS
export PRE_FINAL_REPORT_TCL = flow/rsq_top/final_rc.tcl
export ADDITIONAL_GDS = build/rsq_slice/results/asap7/rsq_slice/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
