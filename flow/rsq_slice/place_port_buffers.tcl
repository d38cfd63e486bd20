# Port buffers beside their pins, after global placement and before the
# design repair and detailed placement that legalise them. Global placement
# pulls a port buffer towards its loads, which can leave the port's own net,
# driven at sign-off by the ports' driving cell, long enough to break the
# slew limit (in_data[199]: 116 um and 321.9 ps at SS in closure build 7).
# Each buffer that buffer_ports put on an input port, and each that drives
# an output port, goes to the core point nearest its pin, or, where a macro
# covers that point, to the nearest spot just outside the macro. The repair
# that follows buffers the wire from there to the loads.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {1 * $dbu}]

# Macro outlines with a gap of 1 um around them
set ::port_buffer_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::port_buffer_macros [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
    [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
}

proc port_buffer_clamp {value low high} {
  return [expr {max($low, min($value, $high))}]
}

# Nearest spot to (x, y) inside the core and outside every macro
proc port_buffer_spot {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [port_buffer_clamp $x [$core xMin] [expr {[$core xMax] - 1}]]
  set y [port_buffer_clamp $y [$core yMin] [expr {[$core yMax] - 1}]]
  foreach macro $::port_buffer_macros {
    lassign $macro x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set edges [lsort -integer -index 0 [list \
      [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    foreach edge $edges {
      lassign $edge distance ex ey
      if {$ex >= [$core xMin] && $ex < [$core xMax] && $ey >= [$core yMin] && $ey < [$core yMax]} {
        return [list $ex $ey]
      }
    }
  }
  return [list $x $y]
}

proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return ""
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    # buffer_ports gives an input net one load, the buffer
    if {[llength $iterms] != 1} {
      return ""
    }
    set iterm [lindex $iterms 0]
  } else {
    set iterm ""
    foreach candidate $iterms {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
  set inst [port_buffer_of $bterm]
  if {$inst eq "" || [$inst isFixed]} continue
  set box [$bterm getBBox]
  lassign [port_buffer_spot [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  utl::error FLW 990 "place_port_buffers: no port buffer found"
}
puts [format "place_port_buffers: %d port buffers moved beside their pins, the farthest by %.1f um" \
  $moved $farthest]
