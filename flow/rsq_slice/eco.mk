# ECO stage of a block, between its detailed route and its final stage

# The stage writes the database that the stock final report reads
# (6_1_fill.odb, which the fill step would otherwise copy from 5_route.odb,
# since USE_FILL is off), so the final stage runs the report steps without it.
# It keeps the route stage's thread count, on which a reroute depends.
.PHONY: eco

eco: route
	$(stage) $(stamps)/eco $(results)/6_1_fill.odb \
	  $(results)/5_route.odb $(results)/5_route.sdc $(reports)/5_route_drc.rpt $(common) $(constraints) flow/common/eco_extract.tcl \
	  flow/$(BLOCK)/eco.tcl flow/common/eco_setup.tcl flow/common/eco_swap.tcl -- \
	  $(orfs) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=flow/$(BLOCK)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
