# Hron-RSQ build: flow stages per block, checks and sign-off

BLOCK ?= rsq_slice
THREADS ?= 8

# Sign-off jobs. The slice's run goes on beside the top's flow, the top's
# beside the own checks.
SIGNOFF_SLICE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 10
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

design_json = $(if $(filter rsq_top,$(BLOCK)),design.json,designs/$(BLOCK).json)
rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(design_json)"))["files"]))')
work = build/$(BLOCK)
results = $(work)/results/asap7/$(BLOCK)/base
reports = $(work)/reports/asap7/$(BLOCK)/base
stamps = $(work)/stamps

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform's
# config overwrites a DONT_USE_CELLS set anywhere but here
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(BLOCK)/config.mk WORK_HOME=$(work) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(dont_use)'
stage = scripts/stage

common = flow/$(BLOCK)/config.mk
constraints = $(wildcard sdc/$(BLOCK)/*)

.PHONY: help synth floorplan place cts grt route eco final gds check-floorplan check-design image image-final \
	ci ci-function ci-mutants ci-flow ci-early model top-netlist clean-block

help:
	@echo "make place [BLOCK=rsq_slice]   synthesis, floorplan and placement of one block"
	@echo "make cts | grt | route | eco | final | gds   later stages of the same block"
	@echo "make check-floorplan            hold the placed block to the floorplan and scan targets"
	@echo "make check-design               the flow's constraint, macro and supply checks on the placed block"
	@echo "make image                      picture of the placed block in runs/"
	@echo "make image-final                picture of the final block in runs/"
	@echo "make ci                         the checks that CI runs"
	@echo "make signoff                    both levels to GDS, the sign-off command and the own checks"

# Flow stages, each redone only when the content of its inputs changes

synth:
	$(stage) $(stamps)/synth $(results)/1_synth.odb \
	  $(design_json) $(rtl_files) $(common) $(constraints) flow/common/synth_hierarchy.tcl -- \
	  $(orfs) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/cell_count.py $(results)/1_2_yosys.v $(reports)/cell_count.txt \
	  --planned $$(sed -n 's/^cells *= *\([0-9]*\).*/\1/p' signoff/$(BLOCK).limits.toml)

floorplan: synth
	$(stage) $(stamps)/floorplan $(results)/2_floorplan.odb \
	  $(results)/1_2_yosys.v $(common) $(constraints) $(wildcard flow/common/scan_swap.tcl flow/$(BLOCK)/outline.tcl \
	  flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl) -- \
	  $(orfs) do-floorplan

place: floorplan
	$(stage) $(stamps)/place $(results)/3_place.odb \
	  $(results)/2_floorplan.odb $(common) $(wildcard flow/common/*place*.tcl flow/common/scan_stitch.tcl \
	  flow/common/check_design.tcl flow/$(BLOCK)/*place*.tcl flow/$(BLOCK)/clone_gates.tcl) -- \
	  $(orfs) do-place

cts: place
	$(stage) $(stamps)/cts $(results)/4_cts.odb \
	  $(results)/3_place.odb $(common) $(constraints) $(wildcard flow/$(BLOCK)/*clock*.tcl flow/$(BLOCK)/*gates*.tcl \
	  flow/$(BLOCK)/post_cts.tcl) flow/common/post_cts.tcl -- \
	  $(orfs) do-cts

grt: cts
	$(stage) $(stamps)/grt $(results)/5_1_grt.odb $(results)/4_cts.odb $(common) -- \
	  $(orfs) do-grt

# The detailed route may run at a thread count of its own
ROUTE_THREADS ?= $(THREADS)

route: grt
	$(stage) $(stamps)/route $(results)/5_route.odb $(results)/5_1_grt.odb $(common) -- \
	  $(orfs) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: eco
	$(stage) $(stamps)/final $(results)/6_final.odb $(results)/6_1_fill.odb $(common) -- \
	  $(orfs) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed

gds: final
	$(stage) $(stamps)/gds $(results)/6_final.gds $(results)/6_final.odb $(common) -- \
	  $(orfs) do-gds

check-floorplan: place
	scripts/check_floorplan $(BLOCK) $(results)/3_place.odb flow/$(BLOCK)/config.mk

check-design: place
	scripts/check_design $(BLOCK) $(results)/3_place.odb sdc/$(BLOCK)/flow.sdc

# Picture of the placed block for runs/
image: place
	echo 'read_db $(results)/3_place.odb; write_def $(work)/3_place.def' > $(work)/write_def.tcl
	openroad -exit -no_splash $(work)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(work)/3_place.def runs/$(BLOCK)_place.png

# Picture of the final block for runs/
image-final: final
	echo 'read_db $(results)/6_final.odb; write_def $(work)/6_final.def' > $(work)/write_def_final.tcl
	openroad -exit -no_splash $(work)/write_def_final.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(work)/6_final.def runs/$(BLOCK)_final.png

clean-block:
	rm -rf $(work)

# Sign-off: both levels from a clean checkout to GDS, the sign-off command at
# the slice and then the top, and the project's own checks on the final
# layouts. A failing step does not stop the rest, and the target fails at
# the end if any did. Outside CI: it takes hours.
#
# Job graph. The slice is built to the stage whose views the top's
# floorplan and placement read (TOP_PLACE_VIEW_SOURCE, the slice's global
# route by default). The slice's detailed route and GDS then go on beside
# the top's placement. The top's tree and everything after it read the
# routed slice's views (TOP_FLOW_VIEW_SOURCE), and the slice's sign-off run
# goes on beside them. The top's sign-off run reads the slice's, so it goes
# last, beside the own checks. No two jobs of a step run a stage of the same
# block.
slice_final = build/rsq_slice/results/asap7/rsq_slice/base
top_final = build/rsq_top/results/asap7/rsq_top/base
own_checks = own-slice-floorplan own-reset-x sims sim-faults checks checks-faults test-program sim-svf \
	sim-stil-shift sim-test-faults

.PHONY: signoff signoff-build signoff-slice signoff-run signoff-run-slice signoff-run-top own-checks \
	own-slice-floorplan own-reset-x

# Two goals side by side, each in a make of its own. A -j given to one make
# reaches the flow's own make through its jobserver, which then runs a
# stage's steps at once: the slice's fill step started beside its detailed
# route and failed, and the top's floorplan beside its netlist step.
side_by_side = $(MAKE) --no-print-directory $(1) & first=$$!; $(MAKE) --no-print-directory $(2) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1

signoff:
	status=0; \
	$(MAKE) --no-print-directory slice-stage SLICE_VIEW_SOURCE=$(TOP_PLACE_VIEW_SOURCE) || status=1; \
	$(call side_by_side,slice-gds,top-place); \
	$(MAKE) --no-print-directory slice-views || status=1; \
	$(call side_by_side,signoff-run-slice,top-route); \
	$(MAKE) --no-print-directory top-gds || status=1; \
	$(call side_by_side,signoff-run-top,-k own-checks); \
	$(MAKE) --no-print-directory -k spread-drop spread-drop-faults || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Both levels to GDS, without the checks
signoff-build:
	$(MAKE) --no-print-directory slice-stage SLICE_VIEW_SOURCE=$(TOP_PLACE_VIEW_SOURCE)
	status=0; $(call side_by_side,slice-gds,top-place); exit $$status
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-gds

# The slice's branch of the graph, up to its own sign-off run
signoff-slice:
	$(MAKE) --no-print-directory slice-gds
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory signoff-run-slice

signoff-run: signoff-run-slice
	$(MAKE) --no-print-directory signoff-run-top

# The top runs even when the slice's verdict is FAIL
signoff-run-slice:
	signoff run -j $(SIGNOFF_SLICE_JOBS) --record signoff/rsq_slice.toml

signoff-run-top:
	signoff run -j $(SIGNOFF_TOP_JOBS) --record signoff/rsq_top.toml

own-checks: $(own_checks)

own-slice-floorplan:
	scripts/check_floorplan rsq_slice $(slice_final)/6_final.odb flow/rsq_slice/config.mk

own-reset-x:
	status=0; \
	scripts/sim_reset_x rsq_slice --netlist $(slice_final)/6_final.v || status=1; \
	scripts/sim_reset_x rsq_top --netlist $(top_final)/6_final.v --netlist $(slice_final)/6_final.v || status=1; \
	exit $$status

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Continuous integration

ci: ci-function ci-mutants ci-flow ci-early

ci-function:
	signoff run -j $(THREADS) signoff/rsq_slice.toml --only lock,design,bench,coverage --out build/ci/rsq_slice.function
	signoff run -j $(THREADS) signoff/rsq_top.toml --only lock,design,bench,coverage --out build/ci/rsq_top.function

# Mutants from the RTL benches of both levels; the slices stand in the top's
# draw as RTL, so the top bench answers for them there as well
ci-mutants: ci-function
	signoff run -j $(THREADS) signoff/rsq_slice.toml --only mutants --out build/ci/rsq_slice.mutants
	signoff run -j $(THREADS) signoff/rsq_top.toml --only mutants --out build/ci/rsq_top.mutants

ci-flow:
	$(MAKE) --no-print-directory BLOCK=rsq_slice place
	scripts/check_floorplan rsq_slice build/rsq_slice/results/asap7/rsq_slice/base/3_place.odb \
	  flow/rsq_slice/config.mk
	mkdir -p build/ci
	! scripts/check_floorplan rsq_slice build/rsq_slice/results/asap7/rsq_slice/base/3_place.odb \
	  tests/cases/floorplan_faults.mk tests/cases/floorplan_faults.tcl > build/ci/floorplan_faults.log 2>&1
	while read -r line; do \
	  grep -qF -- "$$line" build/ci/floorplan_faults.log || { echo "check_floorplan missed: $$line"; exit 1; }; \
	done < tests/cases/floorplan_faults.expected
	@echo "check_floorplan caught every planted fault"
	scripts/check_design rsq_slice build/rsq_slice/results/asap7/rsq_slice/base/3_place.odb sdc/rsq_slice/flow.sdc
	! scripts/check_design rsq_slice build/rsq_slice/results/asap7/rsq_slice/base/3_place.odb \
	  tests/cases/design_faults.sdc tests/cases/design_faults.tcl > build/ci/design_faults.log 2>&1
	while read -r line; do \
	  grep -qF -- "$$line" build/ci/design_faults.log || { echo "check_design missed: $$line"; exit 1; }; \
	done < tests/cases/design_faults.expected
	@echo "check_design caught every planted fault"

ci-early: ci-flow top-netlist
	signoff run -j $(THREADS) signoff/rsq_slice.toml --early build/rsq_slice/results/asap7/rsq_slice/base/3_place.odb \
	  --out build/ci/rsq_slice.early
	signoff run -j $(THREADS) signoff/rsq_top.toml --early $(top_netlist) --out build/ci/rsq_top.early
	@echo "ci: passed"

# The top's netlist for its early constraint check. The slices are black
# boxes without views yet, and their SRAM wrappers need the SRAM cells.
top_netlist = build/ci/rsq_top/results/asap7/rsq_top/base/1_2_yosys.v
sram_libs = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeregfile_64x64.lib fakeregfile_128x64.lib)
top_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

top-netlist:
	$(stage) build/ci/stamps/top_netlist $(top_netlist) \
	  design.json $(top_rtl) flow/rsq_top/config.mk $(wildcard sdc/rsq_top/*) flow/common/synth_hierarchy.tcl -- \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rsq_top/config.mk \
	  WORK_HOME=build/ci/rsq_top NUM_CORES=$(THREADS) SLICE_LEF= SLICE_SLOW_LIB= SLICE_FAST_LIB= \
	  SYNTH_CANONICALIZE_TCL=flow/common/synth_hierarchy.tcl ADDITIONAL_LIBS='$(sram_libs)' \
	  DONT_USE_CELLS='$(dont_use)' do-yosys-canonicalize do-yosys

include flow/rsq_slice/eco.mk
include flow/rsq_top/rules.mk
include flow/checks.mk
include flow/sims.mk
include flow/test.mk
include flow/handoff.mk
