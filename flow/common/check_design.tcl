# Stop the flow on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing: read the block's SDC again with the object
# queries counting empty answers
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(BLOCK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints, unclocked registers and loops
set setup_report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $setup_report
# A port that is the source of a clock (a forwarded clock's output, such as
# the top's axi_clk_out) carries no data, and the timer lists it as an
# output without an output delay and an unconstrained endpoint. Such a port
# is left out of those two warnings, by name; a warning with any other
# object fails.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]]} {
      lappend clock_ports $name
    }
  }
}
set report [open $setup_report]
set message ""
set objects {}
foreach line [concat [split [read $report] \n] [list "Warning: end"]] {
  if {[regexp {^Warning: (.*)} $line -> next]} {
    if {$message ne ""} {
      set kept {}
      foreach object $objects {
        if {$object ni $clock_ports
            || ![regexp {output port missing set_output_delay|unconstrained endpoint} $message]} {
          lappend kept $object
        }
      }
      if {[llength $kept] || ![llength $objects]} {
        lappend failures "check_setup: $message [lrange $kept 0 4]"
      } else {
        utl::info FLW 942 "check_setup: clock source port [join $objects {, }] left out: $message"
      }
    }
    set message $next
    set objects {}
  } elseif {[regexp {^\s+(\S.*)$} $line -> object]} {
    lappend objects [string trim $object]
  }
}
close $report

# Macros inside the core, on the manufacturing grid, upright or mirrored, and
# apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a supply net, and each net a grid with pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
    lappend failures "supply [$net getName] has no grid or no pins"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply [$net getName]: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "check_design: $failure"
  }
  utl::error FLW 940 "[llength $failures] design checks failed"
}
utl::info FLW 941 "Design checks passed: constraints, endpoints, macros and supplies."
