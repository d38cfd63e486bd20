# Test clock mux clk leg, trimmed on the routed top
#
# The tree step (clock_balance.tcl) gives the mux's clk leg delay buffers
# until the AXI registers on clk come as late as on the divided clock, at SS
# on placement parasitics. On the routed top of closure build 5 they came
# about 51 ps before the core's mean at SS in the capture mode, and the
# sign-off clocks check read a port skew of 50.9 ps against 47.15 ps on 89
# AXI port registers. This step measures both means on the extracted
# parasitics, in the session's flow constraints, which clock the AXI
# registers on clk through that leg as the scan modes do, and adds leg
# buffers at the mux's clk input until the AXI registers come no earlier
# than the core's mean less eco_axi_window. The forwarded clock axi_clk_out
# leaves the mux after the leg, so the AXI port budgets move with the
# registers, and the divided leg that the functional modes use is not touched.
# On a copy of that routed top (build/top_t2, 4 threads) two buffers took
# the AXI registers from 708.0 to 756.3 ps against the core's mean of
# 756.8 ps.
set eco_axi_window 10e-12
set eco_axi_buffer BUFx4_ASAP7_75t_L
set eco_axi_most 4

# Registers clocked from the mux's output, through buffers and inverters
proc eco_axi_registers {mux} {
  set found {}
  set nets [list [[$mux findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        if {[[$inst getMaster] isSequential] && $pin eq "CLK"} { lappend found [string map {\\ ""} [$inst getName]]/CLK }
        continue
      }
      if {$next ne "NULL"} { lappend nets $next }
    }
  }
  return $found
}

# Mean clk arrival at SS of the AXI registers and of the core's other
# registers, from the sign-off's own measure that the port budgets use
proc eco_axi_means {axi} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    error "eco: no register on clk to measure"
  }
  set core {}
  set leg {}
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners slow]} continue
    set time [dict get $corners slow]
    if {[sta::get_full_name $pin] in $axi} { lappend leg $time } else { lappend core $time }
  }
  if {![llength $leg] || ![llength $core]} {
    error "eco: [llength $leg] AXI and [llength $core] core registers with a clk arrival at SS"
  }
  return [list [expr {[tcl::mathop::+ {*}$core] / [llength $core]}] [expr {[tcl::mathop::+ {*}$leg] / [llength $leg]}]]
}

set mux [$block findInst u_axi_clock_mux/u_mux]
if {$mux eq "NULL"} {
  error "eco: no test clock mux u_axi_clock_mux/u_mux"
}
set axi [eco_axi_registers $mux]
lassign [[$mux findITerm B1] getAvgXY] found mux_x mux_y
for {set added 0} {1} {incr added} {
  lassign [eco_axi_means $axi] core_mean axi_mean
  puts [format "eco: %d AXI registers at %.1f ps on clk at SS against the core's mean of %.1f ps, %d leg buffers added" \
    [llength $axi] [expr {$axi_mean * 1e12}] [expr {$core_mean * 1e12}] $added]
  if {$axi_mean >= $core_mean - $eco_axi_window || $added >= $eco_axi_most} break
  set name eco_axi_leg_[expr {$added + 1}]
  insert_buffer -load_pins [get_pins u_axi_clock_mux/u_mux/B1] -buffer_cell $eco_axi_buffer \
    -buffer_name $name -net_name ${name}_net -location [list [expr {$mux_x / double($units)}] [expr {$mux_y / double($units)}]]
  set inserted [[[$mux findITerm B1] getNet] getFirstOutput]
  if {$inserted eq "NULL"} {
    error "eco: no driver on the test clock mux's clk leg after inserting $name"
  }
  foreach pin {A Y} {
    [[[$inserted getInst] findITerm $pin] getNet] setSigType CLOCK
  }
}
