# Top level and slice view rules for the main Makefile

# Slice views
# The views come from the routed slice and its extracted parasitics. An
# earlier stage (SLICE_VIEW_SOURCE = 3_place, 4_cts or 5_1_grt) gives views
# with the placement estimate in a folder of their own, so that the top can
# start before the slice is routed. Only the placed slice has no tree.
SLICE_VIEW_SOURCE ?= 6_final
slice_results = build/rsq_slice/results/asap7/rsq_slice/base
slice_views = $(call views_of,$(SLICE_VIEW_SOURCE))
slice_view_spef = $(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),$(slice_results)/6_final.spef)
slice_view_inputs = $(slice_results)/$(SLICE_VIEW_SOURCE).odb $(slice_view_spef) flow/rsq_slice/abstract.tcl \
	$(wildcard sdc/rsq_slice/*)
nldm = $(FLOW_HOME)/platforms/asap7/lib/NLDM
sram_views = $(addprefix $(nldm)/,fakeram_256x128.lib fakeregfile_64x64.lib fakeregfile_128x64.lib)
corner_libs = $(foreach vt,LVT SLVT,$(wildcard $(nldm)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) $(sram_views)
slice_view_env = env VIEW_ODB=$(slice_results)/$(SLICE_VIEW_SOURCE).odb VIEW_SPEF=$(slice_view_spef) \
	VIEW_SDC=sdc/rsq_slice/flow.sdc VIEW_PROPAGATED=$(if $(filter 3_place,$(SLICE_VIEW_SOURCE)),0,1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
slice_view_run = openroad -no_splash -threads 1 -exit flow/rsq_slice/abstract.tcl

.PHONY: slice-views slice-abstract $(addprefix slice-view-,SS FF TT)

slice-views: slice-abstract slice-view-SS slice-view-FF slice-view-TT

view_stage_3_place = place
view_stage_4_cts = cts
view_stage_5_1_grt = grt
view_stage_6_final = final
slice_view_stage = $(view_stage_$(SLICE_VIEW_SOURCE))

.PHONY: slice-stage slice-gds
# The slice keeps its own thread count, since a stage reruns when the count
# changes, and its results repeat exactly only at a fixed count
SLICE_THREADS ?= 8

# Its detailed route runs beside the top's placement and tree, which use
# few threads, so it takes more than the other stages
SLICE_ROUTE_THREADS ?= 10

slice-stage:
	$(MAKE) --no-print-directory BLOCK=rsq_slice THREADS=$(SLICE_THREADS) ROUTE_THREADS=$(SLICE_ROUTE_THREADS) $(slice_view_stage)

slice-gds:
	$(MAKE) --no-print-directory BLOCK=rsq_slice THREADS=$(SLICE_THREADS) ROUTE_THREADS=$(SLICE_ROUTE_THREADS) gds

slice-abstract: slice-stage
	mkdir -p $(slice_views)/logs
	$(stage) $(slice_views)/stamps/lef $(slice_views)/rsq_slice.lef $(slice_view_inputs) -- \
	  $(slice_view_env) VIEW_KIND=lef VIEW_LIBS= VIEW_CORNER= VIEW_OUTPUT=$(slice_views)/rsq_slice.lef \
	  $(slice_view_run) > $(slice_views)/logs/lef.log 2>&1

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output
$(addprefix slice-view-,SS FF TT): slice-view-%: slice-stage
	mkdir -p $(slice_views)/logs
	$(stage) $(slice_views)/stamps/$* $(slice_views)/rsq_slice_$*.lib $(slice_view_inputs) $(call corner_libs,$*) -- \
	  $(slice_view_env) VIEW_KIND=lib VIEW_LIBS='$(call corner_libs,$*)' VIEW_CORNER=$* \
	  VIEW_OUTPUT=$(slice_views)/rsq_slice_$*.lib $(slice_view_run) > $(slice_views)/logs/$*.log 2>&1

# Top stages
rsq_top_work = build/rsq_top
rsq_top_results = $(rsq_top_work)/results/asap7/rsq_top/base
rsq_top_reports = $(rsq_top_work)/reports/asap7/rsq_top/base
rsq_top_logs = $(rsq_top_work)/logs/asap7/rsq_top/base
rsq_top_stamps = $(rsq_top_work)/stamps
rsq_top_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The top's tree and everything after it are built on the routed slice's
# views. Views from the slice's global route gave the slice's clock 285 ps of
# insertion at SS against 371 ps in the routed slice's views (closure build
# 3): a top whose tree was balanced to them reached the slices' clock pins
# 86 ps late, and the slices' input hold requirement rose from 183 to 272 ps.
# The floorplan and placement are not balanced to the views, and the
# global-route abstract equals the routed one, so they run on the slice's
# global-route views beside its detailed route (TOP_PLACE_VIEW_SOURCE). The
# setup repair after placement then reads the slice's arcs from before its
# route, and the tree stage repairs again on the routed views.
# TOP_FLOW_VIEW_SOURCE = 5_1_grt starts the tree on them too, for trials.
TOP_FLOW_VIEW_SOURCE ?= 6_final
views_of = build/rsq_slice/views$(if $(filter 6_final,$(1)),,_$(1))
top_flow_views = $(call views_of,$(TOP_FLOW_VIEW_SOURCE))
final_views = $(call views_of,6_final)
rsq_top_views = $(addprefix $(top_flow_views)/,rsq_slice.lef rsq_slice_SS.lib rsq_slice_FF.lib)
TOP_PLACE_VIEW_SOURCE ?= 5_1_grt
top_place_views = $(call views_of,$(TOP_PLACE_VIEW_SOURCE))
rsq_top_place_views = $(addprefix $(top_place_views)/,rsq_slice.lef rsq_slice_SS.lib rsq_slice_FF.lib)

# The top's stages pin their thread count like the slice's, so THREADS sets
# only the sign-off and check jobs
TOP_THREADS ?= 8
rsq_top_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rsq_top/config.mk \
	WORK_HOME=$(rsq_top_work) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(dont_use)'
rsq_top_orfs_place = $(rsq_top_make) SLICE_VIEWS=$(top_place_views)
rsq_top_orfs = $(rsq_top_make) SLICE_VIEWS=$(top_flow_views)
rsq_top_orfs_final = $(rsq_top_make) SLICE_VIEWS=$(final_views)

.PHONY: top-flow-views top-place-views

top-flow-views:
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_SOURCE=$(TOP_FLOW_VIEW_SOURCE)

top-place-views:
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_SOURCE=$(TOP_PLACE_VIEW_SOURCE)

.PHONY: top-synth top-floorplan top-place top-route-trial top-image top-image-final top-early

# The slices are black boxes in synthesis, so the netlist does not wait for
# their views. Nor does it depend on the constraints, which the floorplan
# stage takes in afresh.
top-synth:
	$(stage) $(rsq_top_stamps)/synth $(rsq_top_results)/1_2_yosys.v \
	  design.json $(rsq_top_rtl) flow/rsq_top/config.mk flow/common/synth_hierarchy.tcl -- \
	  $(rsq_top_orfs) do-yosys-canonicalize do-yosys
	$(PYTHON) scripts/cell_count.py $(rsq_top_results)/1_2_yosys.v $(rsq_top_reports)/cell_count.txt \
	  --planned $$(sed -n 's/^cells *= *\([0-9]*\).*/\1/p' signoff/rsq_top.limits.toml)

rsq_top_floorplan_inputs = flow/common/scan_swap.tcl $(addprefix flow/rsq_top/,floorplan.tcl pins.tcl \
	macro_place.tcl pdn.tcl bump_pins.tcl geometry.tcl channels.tcl) $(rsq_top_place_views)

# The flow reads only its own constraints, and the sign-off modes' files
# may change without a new layout
rsq_top_flow_sdc = sdc/rsq_top/flow.sdc sdc/rsq_top/clocks.tcl sdc/rsq_top/ports.tcl

top-floorplan: top-synth top-place-views
	cp sdc/rsq_top/flow.sdc $(rsq_top_results)/1_2_yosys.sdc
	$(stage) $(rsq_top_stamps)/floorplan $(rsq_top_results)/2_floorplan.odb \
	  $(rsq_top_results)/1_2_yosys.v flow/rsq_top/config.mk $(rsq_top_flow_sdc) $(rsq_top_floorplan_inputs) -- \
	  $(rsq_top_orfs_place) do-1_synth do-floorplan

top-place: top-floorplan
	$(stage) $(rsq_top_stamps)/place $(rsq_top_results)/3_place.odb \
	  $(rsq_top_results)/2_floorplan.odb $(rsq_top_results)/2_floorplan.sdc flow/rsq_top/config.mk \
	  $(wildcard flow/common/*place*.tcl) flow/common/check_design.tcl flow/common/scan_stitch.tcl \
	  flow/rsq_top/region_members.tcl flow/rsq_top/post_detail_place.tcl $(rsq_top_place_views) -- \
	  $(rsq_top_orfs_place) do-place

# Global route of the placed top, without detailed routing, for the spine's
# congestion picture
top-route-trial: top-place
	$(stage) $(rsq_top_stamps)/route_trial $(rsq_top_reports)/route_trial.txt \
	  $(rsq_top_results)/3_place.odb flow/rsq_top/route_trial.tcl -- \
	  $(rsq_top_orfs_place) run RUN_SCRIPT=flow/rsq_top/route_trial.tcl RUN_LOG_NAME_STEM=route_trial

top-early: top-place
	signoff run signoff/rsq_top.toml --early $(rsq_top_results)/3_place.odb --out build/top_flow/early -j 4

top-cts: top-place top-flow-views
	cmp $(top_place_views)/rsq_slice.lef $(top_flow_views)/rsq_slice.lef
	$(stage) $(rsq_top_stamps)/cts $(rsq_top_results)/4_cts.odb \
	  $(rsq_top_results)/3_place.odb flow/rsq_top/config.mk flow/rsq_top/clock.tcl flow/rsq_top/post_cts.tcl \
	  flow/rsq_top/clock_balance.tcl $(rsq_top_flow_sdc) sdc/rsq_top/flow_tree.sdc \
	  $(rsq_top_views) $(top_flow_views)/rsq_slice_SS_clock.txt -- \
	  $(rsq_top_orfs) BLOCK_SDC=sdc/rsq_top/flow_tree.sdc do-cts

# The global route must end without overflow, and the stage stops if it
# does not. The 64 tracks that the first pass left at the slice-channel
# mouths came from slice pins at the slice's corners, which the slice's pin
# keep-out now clears (runs/rsq_top_route-4.rst). Antenna repair runs in both
# routing stages again: its earlier failure followed a route that ended with
# overflow.
top_grt_args = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

top-grt: top-cts
	$(stage) $(rsq_top_stamps)/grt $(rsq_top_results)/5_1_grt.odb $(rsq_top_results)/4_cts.odb \
	  flow/rsq_top/config.mk flow/rsq_top/pre_grt.tcl $(rsq_top_flow_sdc) sdc/rsq_top/flow_tree.sdc -- \
	  $(rsq_top_orfs) GLOBAL_ROUTE_ARGS='$(top_grt_args)' PRE_GLOBAL_ROUTE_TCL=flow/rsq_top/pre_grt.tcl do-grt

# Detailed route to the router's own end, at 12 threads: the router's result
# depends on the thread count, which is pinned here
TOP_ROUTE_THREADS = 12

top-route: top-grt
	$(stage) $(rsq_top_stamps)/route $(rsq_top_results)/5_route.odb $(rsq_top_results)/5_1_grt.odb \
	  flow/rsq_top/config.mk -- \
	  $(rsq_top_orfs) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# From here on the routed slice's views stand in, and their abstract must be
# the one that the top was placed and routed with
#
# ECO stage on the routed top: the last slew, capacitance, setup and hold
# repairs with extracted parasitics, in four repair sessions (eco.tcl), then
# one route session (eco_route.tcl) for the nets that they touched. The
# first repair session has both corners and leaves out the forwarded clock's
# paths, whose latency would mix the corners (review finding C4). Before its
# repairs it adds delay buffers to the test clock mux's clk leg until the
# AXI registers on clk reach the core's mean at SS (eco_axi_leg.tcl). The second
# has the slow corner alone and the third the fast one, and each repairs the
# forwarded clock's paths, those of the AXI ports, alone (review finding
# D1). The fourth reads the functional constraints at the fast corner and
# repairs the paths of the divided clock and the forwarded one, where the
# divider's leg of the test clock mux is early against the clk leg that the
# tree constraints time (review finding D3). Each repair session removes the
# wires of the nets that it touches and redoes their global route, and the
# route session routes them all at once: a pass of the detailed router
# visits the whole die, whatever the number of nets to route.
# Last, the port window step (eco_window.tcl) times SS and FF one corner a
# session, as sign-off does, and swaps cells between their threshold-voltage
# twins on the paths short of setup or hold, without rerouting. It writes
# the database that the stock final report reads (6_1_fill.odb, which the
# fill step would otherwise copy from 5_route.odb), so the final stage runs
# the report steps without that copy.
top_eco_inputs = $(rsq_top_results)/5_route.sdc $(rsq_top_reports)/5_route_drc.rpt flow/rsq_top/config.mk \
	  flow/rsq_top/eco.tcl flow/rsq_top/eco_axi_leg.tcl flow/common/eco.tcl flow/common/eco_setup.tcl flow/common/eco_extract.tcl $(rsq_top_flow_sdc) sdc/rsq_top/flow_tree.sdc \
	  $(addprefix $(final_views)/,rsq_slice_SS.lib rsq_slice_FF.lib)

# The repair and route sessions are off by default, and the window step
# reads the routed database itself: on the top of closure build 7 the route
# session's router stayed at 2,077 violations from its 4th pass to its 64th
# (runs/closure-build-7.rst). TOP_ECO_REROUTE=1 runs them.
TOP_ECO_REROUTE ?= 0
top_window_source = $(if $(filter 1,$(TOP_ECO_REROUTE)),5_8_eco_route,5_route)

top-eco: top-route slice-views
	cmp $(top_flow_views)/rsq_slice.lef $(final_views)/rsq_slice.lef
ifeq ($(TOP_ECO_REROUTE),1)
	$(stage) $(rsq_top_stamps)/eco $(rsq_top_results)/5_4_eco.odb $(rsq_top_results)/5_route.odb \
	  $(top_eco_inputs) -- \
	  $(rsq_top_orfs_final) NUM_CORES=$(TOP_ROUTE_THREADS) BLOCK_SDC=sdc/rsq_top/flow_tree.sdc \
	  ECO_OUTPUT=5_4_eco run RUN_SCRIPT=flow/rsq_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(stage) $(rsq_top_stamps)/eco_slow $(rsq_top_results)/5_5_eco_slow.odb $(rsq_top_results)/5_4_eco.odb \
	  $(top_eco_inputs) -- \
	  $(rsq_top_orfs_final) NUM_CORES=$(TOP_ROUTE_THREADS) BLOCK_SDC=sdc/rsq_top/flow_tree.sdc \
	  CORNERS=slow ECO_ONE_CORNER=1 ECO_SOURCE=5_4_eco ECO_OUTPUT=5_5_eco_slow \
	  run RUN_SCRIPT=flow/rsq_top/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_slow
	$(stage) $(rsq_top_stamps)/eco_fast $(rsq_top_results)/5_6_eco_fast.odb $(rsq_top_results)/5_5_eco_slow.odb \
	  $(top_eco_inputs) -- \
	  $(rsq_top_orfs_final) NUM_CORES=$(TOP_ROUTE_THREADS) BLOCK_SDC=sdc/rsq_top/flow_tree.sdc \
	  CORNERS=fast ECO_ONE_CORNER=1 ECO_SOURCE=5_5_eco_slow ECO_OUTPUT=5_6_eco_fast \
	  run RUN_SCRIPT=flow/rsq_top/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_fast
	$(stage) $(rsq_top_stamps)/eco_func $(rsq_top_results)/5_7_eco_func.odb $(rsq_top_results)/5_6_eco_fast.odb \
	  $(top_eco_inputs) sdc/rsq_top/func.sdc -- \
	  $(rsq_top_orfs_final) NUM_CORES=$(TOP_ROUTE_THREADS) BLOCK_SDC=sdc/rsq_top/func.sdc \
	  CORNERS=fast ECO_ONE_CORNER=1 ECO_SOURCE=5_6_eco_fast ECO_OUTPUT=5_7_eco_func \
	  run RUN_SCRIPT=flow/rsq_top/eco.tcl RUN_LOG_NAME_STEM=5_7_eco_func
	$(stage) $(rsq_top_stamps)/eco_route $(rsq_top_results)/5_8_eco_route.odb $(rsq_top_results)/5_7_eco_func.odb \
	  $(rsq_top_reports)/5_route_drc.rpt flow/rsq_top/config.mk flow/common/eco_route.tcl -- \
	  $(rsq_top_orfs_final) NUM_CORES=$(TOP_ROUTE_THREADS) ECO_SOURCE=5_7_eco_func ECO_OUTPUT=5_8_eco_route \
	  run RUN_SCRIPT=flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_8_eco_route
endif
	$(stage) $(rsq_top_stamps)/eco_window $(rsq_top_results)/6_1_fill.odb $(rsq_top_results)/$(top_window_source).odb \
	  $(top_eco_inputs) flow/rsq_top/eco_window.tcl flow/rsq_top/eco_window_time.tcl -- \
	  $(rsq_top_orfs_final) BLOCK_SDC=sdc/rsq_top/flow_tree.sdc ECO_SOURCE=$(top_window_source) ECO_OUTPUT=6_1_fill \
	  run RUN_SCRIPT=flow/rsq_top/eco_window.tcl RUN_LOG_NAME_STEM=5_9_eco_window

top-final: top-eco
	$(stage) $(rsq_top_stamps)/final $(rsq_top_results)/6_final.odb $(rsq_top_results)/6_1_fill.odb \
	  flow/rsq_top/config.mk flow/rsq_top/final_rc.tcl $(addprefix $(final_views)/,rsq_slice_SS.lib rsq_slice_FF.lib) -- \
	  $(rsq_top_orfs_final) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed

# The slice's GDS goes into the top's by the flow's merge
top-gds: top-final slice-gds
	$(stage) $(rsq_top_stamps)/gds $(rsq_top_results)/6_final.gds $(rsq_top_results)/6_final.odb \
	  $(slice_results)/6_final.gds -- \
	  $(rsq_top_orfs_final) do-gds

.PHONY: top-cts top-grt top-route top-eco top-final top-gds

# The picture script reads the kit's LEFs, and KLayout takes the slice's
# abstract from the DEF's folder
top-image: top-place
	echo 'read_db $(rsq_top_results)/3_place.odb; write_def $(rsq_top_work)/image/3_place.def' > $(rsq_top_work)/write_def.tcl
	mkdir -p $(rsq_top_work)/image
	cp $(top_place_views)/rsq_slice.lef $(rsq_top_work)/image/
	openroad -exit -no_splash $(rsq_top_work)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(rsq_top_work)/image/3_place.def runs/rsq_top_place.png

# The routed top's picture
top-image-final: top-final
	echo 'read_db $(rsq_top_results)/6_final.odb; write_def $(rsq_top_work)/image/6_final.def' > $(rsq_top_work)/write_def_final.tcl
	mkdir -p $(rsq_top_work)/image
	cp $(final_views)/rsq_slice.lef $(rsq_top_work)/image/
	openroad -exit -no_splash $(rsq_top_work)/write_def_final.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(rsq_top_work)/image/6_final.def runs/rsq_top_final.png

# Bump feed points for sign-off's drop analysis. The floorplan's bump pins are
# written to build/rsq_top/bumps.toml, and rsq-top-bumps-update copies that
# over the committed flow/rsq_top/bumps.toml.
.PHONY: rsq-top-bumps rsq-top-bumps-update

build/rsq_top/bumps.toml: $(rsq_top_results)/2_floorplan.odb scripts/bumps.tcl
	BUMPS_ODB=$< BUMPS_TOML=$@ openroad -no_splash -exit scripts/bumps.tcl

rsq-top-bumps: build/rsq_top/bumps.toml

rsq-top-bumps-update: build/rsq_top/bumps.toml
	cp $< flow/rsq_top/bumps.toml
