# Test program hand-off: STIL chain descriptions, the MBIST SVF, and both played into the final netlists

test_slice_results = build/rsq_slice/results/asap7/rsq_slice/base
test_top_results = build/rsq_top/results/asap7/rsq_top/base
TEST_SLICE_NETLIST ?= $(test_slice_results)/6_final.v
TEST_TOP_NETLIST ?= $(test_top_results)/6_final.v
TEST_OUT ?= build/test
TEST_WORK ?= build/sims/test
TEST_THREADS ?= 2

stil_slice = $(TEST_OUT)/rsq_slice.stil
stil_top = $(TEST_OUT)/rsq_top.stil
mbist_svf = $(TEST_OUT)/rsq_top_mbist.svf
# One Verilator build of the player around the nine netlists serves the SVF and the chip's chain test
test_player_top = $(TEST_WORK)/player_top

.PHONY: test-program sim-svf sim-stil-shift sim-stil-shift-slice sim-stil-shift-top sim-test-faults

test-program: $(stil_slice) $(stil_top) $(mbist_svf)

$(stil_slice): $(TEST_SLICE_NETLIST) scripts/write_stil tests/sim/scan_chains.py
	scripts/write_stil --netlist $(TEST_SLICE_NETLIST) --top rsq_slice --out $@ --work $(TEST_WORK)/stil_slice

# The chip as the tester sees it: 136 chains, each slice's 16 in a ScanStructures block of its own
$(stil_top): $(TEST_TOP_NETLIST) $(TEST_SLICE_NETLIST) scripts/write_stil tests/sim/scan_chains.py
	scripts/write_stil --netlist $(TEST_TOP_NETLIST) --netlist $(TEST_SLICE_NETLIST) --top rsq_top --out $@ \
	  --work $(TEST_WORK)/stil_top

$(mbist_svf): scripts/write_svf rtl/top/rsq_tap_controller.sv rtl/rsq_pkg.sv
	scripts/write_svf --out $@

# The clean run must match every TDO bit, and the stuck bit must fail slice 5 macro 8 alone, at address 100
sim-svf: $(mbist_svf)
	scripts/sim_svf --svf $(mbist_svf) --top-netlist $(TEST_TOP_NETLIST) --slice-netlist $(TEST_SLICE_NETLIST) \
	  --stuck 5:u_pointer2:100:17:0 --build $(test_player_top) --threads $(TEST_THREADS) --work $(TEST_WORK)/svf

sim-stil-shift: sim-stil-shift-slice sim-stil-shift-top

sim-stil-shift-slice: $(stil_slice)
	scripts/sim_stil_shift --stil $(stil_slice) --netlist $(TEST_SLICE_NETLIST) --top rsq_slice \
	  --work $(TEST_WORK)/stil_shift_slice

# Verilator by default, on the build that the SVF runs use. In netlists stitched without the RTL lockup
# latches, top chain 128 passes from clk (u_axi_reset/u_second) to tck (the TAP's first reset flop) with no
# latch, so with both clocks pulsed at once its length rests on zero-delay event order. Verilator shifts
# such a chain one cycle short, and the four-state Icarus bench shifts it in full (TEST_SIMULATOR=icarus
# here, about 1.5 h).
TEST_SIMULATOR ?= verilator

sim-stil-shift-top: $(stil_top)
	scripts/sim_stil_shift --stil $(stil_top) --netlist $(TEST_TOP_NETLIST) --netlist $(TEST_SLICE_NETLIST) \
	  --top rsq_top --simulator $(TEST_SIMULATOR) \
	  $(if $(filter verilator,$(TEST_SIMULATOR)),--build $(test_player_top) --threads $(TEST_THREADS)) \
	  --work $(TEST_WORK)/stil_shift_top --minutes 180

# Planted faults: a slice chain cut in a copy of the netlist, which the tracer and the chain test must both
# report, an SVF that expects the wrong IDCODE and one with a statement that the player does not know.
# The small chains of tests/cases/stil_edges.v pass a falling-edge cell between rising-edge cells. Their
# chain test must pass, and must fail once the falling cell of chain 0 is put on the rising edge and once
# chain 0's ScanLength disagrees with its data.
test_faults = $(TEST_WORK)/faults
stil_edges = tests/cases/stil_edges.v

sim-test-faults: $(stil_slice)
	mkdir -p $(test_faults)
	tests/cases/chain_cut.py $(TEST_SLICE_NETLIST) $(stil_slice) --chain 3 --position 200 \
	  --out $(test_faults)/rsq_slice_cut.v
	! scripts/write_stil --netlist $(test_faults)/rsq_slice_cut.v --top rsq_slice --out $(test_faults)/cut.stil \
	  --work $(test_faults)/stil_cut > $(test_faults)/test_faults.log 2>&1
	! scripts/sim_stil_shift --stil $(stil_slice) --netlist $(test_faults)/rsq_slice_cut.v --top rsq_slice \
	  --work $(test_faults)/stil_shift_cut >> $(test_faults)/test_faults.log 2>&1
	scripts/write_stil --netlist $(stil_edges) --top stil_edges --out $(test_faults)/edges.stil --loads 8 \
	  --work $(test_faults)/stil_edges >> $(test_faults)/test_faults.log 2>&1
	scripts/sim_stil_shift --stil $(test_faults)/edges.stil --netlist $(stil_edges) --top stil_edges \
	  --work $(test_faults)/stil_shift_edges >> $(test_faults)/test_faults.log 2>&1
	sed 's/c0_tdo (.CLK(tck_inverted)/c0_tdo (.CLK(tck)/' $(stil_edges) > $(test_faults)/edges_rise.v
	! cmp -s $(stil_edges) $(test_faults)/edges_rise.v
	! scripts/sim_stil_shift --stil $(test_faults)/edges.stil --netlist $(test_faults)/edges_rise.v \
	  --top stil_edges --work $(test_faults)/stil_shift_edges_rise >> $(test_faults)/test_faults.log 2>&1
	sed '/ScanChain "chain0"/,/ScanLength/s/ScanLength 3;/ScanLength 4;/' $(test_faults)/edges.stil \
	  > $(test_faults)/edges_length.stil
	! cmp -s $(test_faults)/edges.stil $(test_faults)/edges_length.stil
	! scripts/sim_stil_shift --stil $(test_faults)/edges_length.stil --netlist $(stil_edges) --top stil_edges \
	  --work $(test_faults)/stil_shift_edges_length >> $(test_faults)/test_faults.log 2>&1
	for svf in tests/cases/svf_idcode_fault.svf tests/cases/svf_unknown.svf; do \
	  ! scripts/sim_svf --svf $$svf --top-netlist $(TEST_TOP_NETLIST) --slice-netlist $(TEST_SLICE_NETLIST) \
	    --build $(test_player_top) --threads $(TEST_THREADS) --work $(test_faults)/svf \
	    >> $(test_faults)/test_faults.log 2>&1 || { echo "sim_svf passed $$svf"; exit 1; }; \
	done
	while read -r line; do \
	  grep -qF -- "$$line" $(test_faults)/test_faults.log || { echo "test program checks missed: $$line"; exit 1; }; \
	done < tests/cases/test_faults.expected
	@echo "sim-test-faults: every planted fault was caught"
