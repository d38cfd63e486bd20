# Own simulations of the final netlists: MBIST through the TAP, scan shift, MBIST power

sim_slice_results = build/rsq_slice/results/asap7/rsq_slice/base
sim_top_results = build/rsq_top/results/asap7/rsq_top/base
SIM_SLICE_NETLIST ?= $(sim_slice_results)/6_final.v
SIM_TOP_NETLIST ?= $(sim_top_results)/6_final.v
SIM_SLICE_SPEF ?= $(sim_slice_results)/6_final.spef
SIM_TOP_SPEF ?= $(sim_top_results)/6_final.spef
SIM_SLICE_CHAINS ?= $(sim_slice_results)/scan_chains.txt
SIM_TOP_CHAINS ?= $(sim_top_results)/scan_chains.txt
SIM_SLICE_VIEW ?= build/rsq_slice/views/rsq_slice_TT.lib
SIM_WORK ?= build/sims/final
SIM_THREADS ?= 2

.PHONY: sims sim-mbist-slice sim-mbist-top sim-scan-slice sim-scan-top mbist-power sim-faults

sims: sim-mbist-slice sim-mbist-top sim-scan-slice sim-scan-top mbist-power

sim-mbist-slice:
	scripts/sim_mbist --netlist $(SIM_SLICE_NETLIST) --stuck u_payload2:77:5:1 --stuck u_pointer1:100:63:0 \
	  --work $(SIM_WORK)/mbist_slice

sim-mbist-top:
	scripts/sim_mbist_top --top-netlist $(SIM_TOP_NETLIST) --slice-netlist $(SIM_SLICE_NETLIST) \
	  --stuck 5:u_pointer2:100:17:0 --threads $(SIM_THREADS) --work $(SIM_WORK)/mbist_top

sim-scan-slice:
	scripts/sim_scan_shift --netlist $(SIM_SLICE_NETLIST) --top rsq_slice --chains 16 --report $(SIM_SLICE_CHAINS) \
	  --work $(SIM_WORK)/scan_slice

# 128 slice chains and the top's eight, at lengths from about 500 to 1,850, so
# the walking one would take about 180,000 shifts
sim-scan-top:
	scripts/sim_scan_shift --netlist $(SIM_TOP_NETLIST) --netlist $(SIM_SLICE_NETLIST) --top rsq_top --chains 136 \
	  --report $(SIM_TOP_CHAINS) --block-report $(SIM_SLICE_CHAINS) --clock clk --clock tck --pattern random \
	  --minutes 120 --work $(SIM_WORK)/scan_top

mbist-power:
	scripts/mbist_power --slice-netlist $(SIM_SLICE_NETLIST) --slice-spef $(SIM_SLICE_SPEF) \
	  --top-netlist $(SIM_TOP_NETLIST) --top-spef $(SIM_TOP_SPEF) --slice-view $(SIM_SLICE_VIEW) \
	  --threads $(SIM_THREADS) --work $(SIM_WORK)/mbist_power

# Each check on its planted bad input, which it must fail with the expected message
sim_faults = $(SIM_WORK)/faults

sim-faults:
	mkdir -p $(sim_faults)
	! scripts/sim_mbist_top --top-netlist $(SIM_TOP_NETLIST) --slice-netlist $(SIM_SLICE_NETLIST) \
	  --plusarg +sram_stuck=u_slice2.u_payload1:9:3:1 --two-state-only --threads $(SIM_THREADS) \
	  --work $(sim_faults)/mbist_top > $(sim_faults)/mbist_top.log 2>&1
	grep -qF "slice 2 macro 1: fail 1, expected 0" $(sim_faults)/mbist_top.log || \
	  { echo "sim_mbist_top missed the stuck bit in slice 2 macro 1"; exit 1; }
	! scripts/sim_scan_shift --netlist tests/cases/scan_shift_top_fault.v --top scan_shift_top_fault --chains 5 \
	  --report tests/cases/scan_shift_top_fault.chains --block-report tests/cases/scan_shift_block_fault.chains \
	  --pattern random --work $(sim_faults)/scan_top > $(sim_faults)/scan_top.log 2>&1
	while read -r line; do \
	  grep -qF -- "$$line" $(sim_faults)/scan_top.log || { echo "sim_scan_shift missed: $$line"; exit 1; }; \
	done < tests/cases/scan_shift_top_fault.expected
	! scripts/mbist_power --slice-netlist $(SIM_SLICE_NETLIST) --slice-spef tests/cases/absent.spef \
	  --top-netlist $(SIM_TOP_NETLIST) --slice-view $(SIM_SLICE_VIEW) \
	  --work $(sim_faults)/mbist_power > $(sim_faults)/mbist_power.log 2>&1
	grep -qF "missing input: tests/cases/absent.spef" $(sim_faults)/mbist_power.log || \
	  { echo "mbist_power ran without its parasitics"; exit 1; }
	@echo "sim-faults: every planted fault was caught"
