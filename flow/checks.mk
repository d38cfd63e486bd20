# The project's own layout checks on the final databases of both levels, and
# a run of each on a planted fault that it must report

checks_slice = build/rsq_slice/results/asap7/rsq_slice/base
checks_top = build/rsq_top/results/asap7/rsq_top/base
checks_out = build/checks

.PHONY: checks flat-timing clock-measure slvt-share channel-widths scan-in-paths spread-drop \
	checks-faults flat-timing-faults clock-measure-faults slvt-share-faults channel-widths-faults \
	scan-in-paths-faults spread-drop-faults

checks: flat-timing clock-measure slvt-share channel-widths scan-in-paths

# Final layouts

flat-timing:
	scripts/flat_timing --out $(checks_out)/flat-timing --jobs 2 --threads 2 \
	  $(checks_top)/6_final.v $(checks_top)/6_final.spef $(checks_slice)/6_final.v $(checks_slice)/6_final.spef

# Both levels are measured even when the first fails
clock-measure:
	status=0; \
	scripts/clock_measure --out $(checks_out)/clock-measure/rsq_slice.txt \
	  rsq_slice $(checks_slice)/6_final.odb $(checks_slice)/6_final.spef || status=1; \
	scripts/clock_measure --out $(checks_out)/clock-measure/rsq_top.txt \
	  rsq_top $(checks_top)/6_final.odb $(checks_top)/6_final.spef || status=1; \
	exit $$status

slvt-share:
	status=0; \
	scripts/slvt_share --out $(checks_out)/slvt-share/rsq_slice.txt $(checks_slice)/6_final.odb || status=1; \
	scripts/slvt_share --out $(checks_out)/slvt-share/rsq_top.txt --slice $(checks_slice)/6_final.odb \
	  $(checks_top)/6_final.odb || status=1; \
	exit $$status

channel-widths:
	scripts/channel_widths --out $(checks_out)/channel-widths/rsq_top.txt --slice $(checks_slice)/6_final.odb \
	  $(checks_top)/6_final.odb

scan-in-paths:
	scripts/scan_in_paths --out $(checks_out)/scan-in-paths/scan_in_paths.txt \
	  $(checks_top)/6_final.v $(checks_slice)/6_final.v

# The top's drop with each slice's current along its pins, at the powers and
# slice power of the sign-off runs and the top's drop limit. Each pin piece
# draws the power of the slice's instances nearest to it. It reads the whole
# runs' outputs, so it runs after them.
spread_power = build/signoff/rsq_top/power/instances.tsv
spread_slice_power = build/signoff/rsq_slice/power/instances.tsv
spread_bumps = flow/rsq_top/bumps.toml
spread_slice_mw = $(shell python3 -c 'import json; print(json.load(open("build/signoff/rsq_slice/report.json"))["figures"]["power_mw"])')
spread_limit = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/rsq_top.limits.toml", "rb"))["limits"]["ir_drop_pct"])')

spread-drop:
	scripts/spread_drop --out $(checks_out)/spread-drop --threads 3 \
	  --slice $(checks_slice)/6_final.odb --slice-powers $(spread_slice_power) $(checks_top)/6_final.odb \
	  $(spread_power) $(spread_bumps) $(spread_slice_mw) $(spread_limit)

# Planted faults. Each script must fail and print every line of its
# expected file.

checks-faults: flat-timing-faults clock-measure-faults slvt-share-faults channel-widths-faults \
	scan-in-paths-faults

define checks_expect
while read -r line; do \
  grep -qF -- "$$line" $(1) || { echo "$(2) missed: $$line"; exit 1; }; \
done < $(3)
@echo "$(2) caught every planted fault"
endef

# A missing parasitics file, a slice SPEF with its first net cut out, a mode
# at a third of the period and a mode that names a ninth slice and a missing
# file, all at the slow corner
flat-timing-faults:
	mkdir -p $(checks_out)/faults
	awk '/^\*D_NET/ && !dropped { skipping = 1 } skipping { if (/^\*END/) { skipping = 0; dropped = 1 }; next } { print }' \
	  $(checks_slice)/6_final.spef > $(checks_out)/faults/rsq_slice_cut.spef
	! scripts/flat_timing --out $(checks_out)/faults/flat-timing-missing \
	  $(checks_top)/6_final.v $(checks_top)/6_final.spef $(checks_slice)/6_final.v $(checks_out)/faults/none.spef \
	  > $(checks_out)/faults/flat_timing.log 2>&1
	! scripts/flat_timing --out $(checks_out)/faults/flat-timing --corners SS --jobs 2 --threads 2 \
	  --mode tight=tests/cases/flat_timing_tight.sdc --mode broken=tests/cases/flat_timing_broken.sdc \
	  $(checks_top)/6_final.v $(checks_top)/6_final.spef $(checks_slice)/6_final.v $(checks_out)/faults/rsq_slice_cut.spef \
	  >> $(checks_out)/faults/flat_timing.log 2>&1
	$(call checks_expect,$(checks_out)/faults/flat_timing.log,flat_timing,tests/cases/flat_timing_faults.expected)

clock-measure-faults:
	mkdir -p $(checks_out)/faults
	! scripts/clock_measure --corners TT --faults tests/cases/clock_measure_faults.tcl \
	  rsq_slice $(checks_slice)/6_final.odb $(checks_slice)/6_final.spef > $(checks_out)/faults/clock_measure.log 2>&1
	$(call checks_expect,$(checks_out)/faults/clock_measure.log,clock_measure,tests/cases/clock_measure_faults.expected)

slvt-share-faults:
	mkdir -p $(checks_out)/faults
	! scripts/slvt_share --slice $(checks_slice)/6_final.odb $(checks_top)/6_final.odb \
	  tests/cases/slvt_share_faults.tcl > $(checks_out)/faults/slvt_share.log 2>&1
	$(call checks_expect,$(checks_out)/faults/slvt_share.log,slvt_share,tests/cases/slvt_share_faults.expected)

channel-widths-faults:
	mkdir -p $(checks_out)/faults
	! scripts/channel_widths $(checks_top)/6_final.odb tests/cases/channel_widths_faults.tcl \
	  > $(checks_out)/faults/channel_widths.log 2>&1
	$(call checks_expect,$(checks_out)/faults/channel_widths.log,channel_widths,tests/cases/channel_widths_faults.expected)

# VSS straps cut away under a bump, and a slice power file without the
# first pointer regfile, which sits in the band along the spine edge
spread-drop-faults:
	mkdir -p $(checks_out)/faults
	! scripts/spread_drop --out $(checks_out)/faults/spread-drop \
	  --slice $(checks_slice)/6_final.odb --slice-powers $(spread_slice_power) $(checks_top)/6_final.odb \
	  $(spread_power) $(spread_bumps) $(spread_slice_mw) $(spread_limit) \
	  tests/cases/spread_drop_faults.tcl > $(checks_out)/faults/spread_drop.log 2>&1
	$(call checks_expect,$(checks_out)/faults/spread_drop.log,spread_drop,tests/cases/spread_drop_faults.expected)
	awk -F '\t' '$$1 != "u_pointer0.u_macro"' $(spread_slice_power) > $(checks_out)/faults/slice_powers_cut.tsv
	! scripts/spread_drop --out $(checks_out)/faults/spread-drop-slice \
	  --slice $(checks_slice)/6_final.odb --slice-powers $(checks_out)/faults/slice_powers_cut.tsv \
	  $(checks_top)/6_final.odb $(spread_power) $(spread_bumps) $(spread_slice_mw) $(spread_limit) \
	  > $(checks_out)/faults/spread_drop_slice.log 2>&1
	$(call checks_expect,$(checks_out)/faults/spread_drop_slice.log,spread_drop,tests/cases/spread_drop_faults_slice.expected)

# The clean pair of small netlists passes first. Then a scan input on a
# functional D pin, a scan enable through a gate, a synchronizer mux that
# selects on test_mode, a cell in no Liberty file read, a slice without
# scan_in and a missing netlist.
scan_in_paths_cases = \
	"tests/cases/scan_in_paths_top.v tests/cases/scan_in_paths_d_fault.v" \
	"tests/cases/scan_in_paths_se_fault.v tests/cases/scan_in_paths_slice.v" \
	"tests/cases/scan_in_paths_mux_fault.v tests/cases/scan_in_paths_slice.v" \
	"tests/cases/scan_in_paths_top.v tests/cases/scan_in_paths_cell_fault.v" \
	"tests/cases/scan_in_paths_top.v tests/cases/scan_in_paths_port_fault.v" \
	"$(checks_out)/faults/none.v tests/cases/scan_in_paths_slice.v"

scan-in-paths-faults:
	mkdir -p $(checks_out)/faults
	scripts/scan_in_paths tests/cases/scan_in_paths_top.v tests/cases/scan_in_paths_slice.v \
	  > $(checks_out)/faults/scan_in_paths.log 2>&1
	for netlists in $(scan_in_paths_cases); do \
	  ! scripts/scan_in_paths $$netlists >> $(checks_out)/faults/scan_in_paths.log 2>&1 || \
	    { echo "scan_in_paths passed on $$netlists"; exit 1; }; \
	done
	$(call checks_expect,$(checks_out)/faults/scan_in_paths.log,scan_in_paths,tests/cases/scan_in_paths_faults.expected)
