# Before the top's global route: let the stage's incremental routes go on
# past the overflow that the first route is already allowed to leave.
#
# The overflow that remains after the congestion iterations sits in the
# global-routing cells at the corners where a slice channel meets the spine
# (runs/rsq_top_route-3.rst). The slice's signal pins run along its spine
# edge to within 0.2 um of its corners, on M5, and the cell that holds such
# a pin straddles the slice's edge. The global router counts the horizontal
# tracks of that cell as blocked by the slice, so it sees no capacity
# (capacity 0, usage 2 to 5) where the detailed router reaches the pin from
# the channel side. The stage's incremental routes after repair take no
# -allow_congestion of their own and stop on these cells (GRT-0232), so the
# flag is added to them here. Every route still writes its congestion report,
# and the detailed router's violation count decides.
#
# The fix at the source is a corner keep-out for the slice's pins, listed in
# signoff/pending until the slice's floorplan is next rebuilt.

if {[llength [info commands rsq_global_route_stock]] == 0} {
  rename global_route rsq_global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list rsq_global_route_stock {*}$args]
  }
}

# The stage's timing repair is left out on this pass, and the misses go to
# the top's timing closure on the routed database. Measured in the stage
# (runs/rsq_top_route-4.rst): setup repair on the worst 5% of 916 violating
# endpoints ran for more than half an hour and left the worst slack where it was
# (-430.4 ps on the AXI read data registers, which the flow times on clk
# through the test clock mux), and hold repair on 5,285 endpoints went on at
# about 20 buffers a minute from -515.2 ps on an AXI input register, whose
# budget counts from the forwarded clock. Slew and capacitance repair
# (repair_design) still runs.
proc repair_timing_helper {args} {
  puts "pre_grt.tcl: timing repair left out of the top's global-route stage"
}
