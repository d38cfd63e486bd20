# Top drop with the slices' current along their supply pins, run by scripts/spread_drop

read_db $::env(SPREAD_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts $::env(SPREAD_VOLTS)
set step [expr {round($::env(SPREAD_STEP) * $dbu)}]
set failures {}
set taps_file $::env(SPREAD_OUT_DIR)/taps.tsv

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc verdict {passed} {
  foreach message $::failures {
    puts "FAIL $message"
  }
  if {[llength $::failures]} {
    puts "spread_drop: [llength $::failures] failed"
  } else {
    puts "spread_drop: $passed passed"
  }
}

# Taps and feed points go into a database of their own, which the second
# session reads. The solver looks up the cell of every instance in the
# timing network, which is built at read_db and never sees a master that is
# made later.
if {$::env(SPREAD_STAGE) eq "build"} {
  if {$::env(SPREAD_FAULTS) ne ""} {
    source $::env(SPREAD_FAULTS)
  }

  # Feed points from the bump list
  set sources {VDD {} VSS {}}
  set net_name ""
  set file [open $::env(SPREAD_SOURCES)]
  while {[gets $file line] >= 0} {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s*\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
      if {$net_name eq ""} {
        fail "feed point outside a sources list: $line"
        continue
      }
      dict lappend sources $net_name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
  close $file

  # Slices and their power. A slice's own current leaves through a tap on every
  # step of each of its supply pins, so it enters the top's grid the way its rows
  # draw it, and not at the pins' middles.
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPREAD_SLICE_MASTER)} {
      lappend slices $inst
    }
  }
  if {![llength $slices]} {
    fail "no $::env(SPREAD_SLICE_MASTER) instance in the database"
  }
  set slice_watts [expr {$::env(SPREAD_SLICE_MW) / 1000.0}]

  # Tap masters, one for each size of pin piece
  set library [odb::dbLib_create [ord::get_db] spread_taps $tech]
  set taps {}
  set tap_powers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no $net_name net"
      continue
    }
    set points {}
    foreach inst $slices {
      set iterm [$inst findITerm $net_name]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        fail "[$inst getName] $net_name is not on net $net_name"
        continue
      }
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} {
        fail "[$inst getName] stands in $orient"
        continue
      }
      set box [$inst getBBox]
      set flip_x [expr {$orient in {MY R180}}]
      set flip_y [expr {$orient in {MX R180}}]
      set count 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {$flip_x} {
            lassign [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]] x0 x1
          } else {
            lassign [list [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]] x0 x1
          }
          if {$flip_y} {
            lassign [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]] y0 y1
          } else {
            lassign [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]] y0 y1
          }
          set rect [odb::new_Rect $x0 $y0 $x1 $y1]
          set layer [$shape getTechLayer]
          set vertical [expr {[$rect dy] > [$rect dx]}]
          set low [expr {$vertical ? [$rect yMin] : [$rect xMin]}]
          set length [expr {$vertical ? [$rect dy] : [$rect dx]}]
          set pieces [expr {max(1, $length / $step)}]
          for {set piece 0} {$piece < $pieces} {incr piece} {
            set start [expr {$low + $piece * $length / $pieces}]
            set end [expr {$low + ($piece + 1) * $length / $pieces}]
            if {$vertical} {
              lappend points [list $inst $layer [$rect xMin] $start [$rect xMax] $end]
            } else {
              lappend points [list $inst $layer $start [$rect yMin] $end [$rect yMax]]
            }
            incr count
          }
        }
      }
      if {!$count} {
        fail "[$inst getName] has no $net_name pin shapes"
      }
      dict set taps $net_name,[$inst getName] $count
      if {$::env(SPREAD_WHOLE)} {
        dict set tap_powers [$inst getName] $slice_watts
      } else {
        $iterm disconnect
      }
    }
    if {$::env(SPREAD_WHOLE)} {
      continue
    }

    # Taps of a slice share its power evenly. Each tap's pin is one piece of the
    # slice's pin, and the pieces abut, so that the pin still conducts along
    # its length once the slice itself is off the net.
    set index 0
    foreach point $points {
      lassign $point inst layer x0 y0 x1 y1
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      set master_name spread_tap_${net_name}_[$layer getName]_${width}_$height
      set master [$library findMaster $master_name]
      if {$master eq "NULL"} {
        set master [odb::dbMaster_create $library $master_name]
        $master setWidth $width
        $master setHeight $height
        $master setType CORE
        set mterm [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]]
        set mpin [odb::dbMPin_create $mterm]
        odb::dbBox_create $mpin $layer 0 0 $width $height
        $master setFrozen
      }
      set tap [odb::dbInst_create $block $master spread_tap_${net_name}_[$inst getName]_$index]
      $tap setLocation $x0 $y0
      $tap setPlacementStatus PLACED
      [$tap findITerm $net_name] connect $net
      dict set tap_powers [$tap getName] [expr {$slice_watts / [dict get $taps $net_name,[$inst getName]]}]
      incr index
    }
  }

  # Feed the grid at the bump points only. Each point becomes a square the width
  # of the wire it lies on.
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    } else {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    if {![llength [dict get $sources $net_name]]} {
      fail "no feed points for $net_name"
      continue
    }
    set wires {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend wires $wire
        }
      }
    }
    set pin [odb::dbBPin_create $bterm]
    foreach source [dict get $sources $net_name] {
      lassign $source layer_name x y
      set landed 0
      foreach wire $wires {
        if {[[$wire getTechLayer] getName] eq $layer_name && [$wire xMin] <= $x && $x <= [$wire xMax]
            && [$wire yMin] <= $y && $y <= [$wire yMax]} {
          set half [expr {min([$wire getDX], [$wire getDY]) / 2}]
          odb::dbBox_create $pin [$wire getTechLayer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
          set landed 1
          break
        }
      }
      if {!$landed} {
        fail "$net_name feed point $layer_name [um $x] [um $y] is on no $net_name wire"
      }
    }
    $pin setPlacementStatus FIRM
  }

  if {![llength $failures]} {
    set file [open $taps_file w]
    dict for {name watts} $tap_powers {
      puts $file "$name\t$watts"
    }
    close $file
    write_db $::env(SPREAD_OUT_DIR)/taps.odb
  }
  verdict "taps and feed points"
  exit
}

# Sheet resistance in ohm per square and cut resistance in ohm per cut, the
# ASAP7 values. The platform leaves M8 and M9 without a sheet resistance.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {name ohms} $resistances {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name missing from the technology"
    continue
  }
  $layer setResistance $ohms
}

# Instance powers of the workload
set powers [dict create]
set file [open $::env(SPREAD_POWERS)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "$::env(SPREAD_POWERS) has no instance and total_w columns"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $file
set file [open $taps_file]
while {[gets $file line] >= 0} {
  dict set powers {*}[split $line \t]
}
close $file

# Powers onto the instances. Only fill, tap and end cells may lack one, and
# the slices, whose current the taps draw.
set missing {}
set slice_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq $::env(SPREAD_SLICE_MASTER)} {
    dict set slice_names $name 1
  }
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            && ![regexp {^(FILLER|TAP|PHY_EDGE|ENDCAP)} $name]
            && ![dict exists $slice_names $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "no power for [llength $missing] instances, among them [lrange $missing 0 2]"
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Worst drop on each net, over the standard cells and over the slices
set limit [expr {$::env(SPREAD_LIMIT_PCT) / 100.0 * $volts}]
set analysed [expr {[llength $failures] ? {} : $::env(SPREAD_NETS)}]
foreach net_name $analysed {
  set csv $::env(SPREAD_OUT_DIR)/$net_name.voltage.csv
  file delete $csv
  analyze_power_grid -net $net_name -voltage_file $csv
  if {![file exists $csv]} {
    fail "$net_name: the solver wrote no voltages"
    continue
  }
  set worst {cells {0 {}} taps {0 {}}}
  set file [open $csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name pin layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    set group [expr {[string match spread_tap_* $name] || [dict exists $slice_names $name] ? "taps" : "cells"}]
    if {$drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop "$name ($x, $y)"]
    }
  }
  close $file
  foreach group {cells taps} {
    lassign [dict get $worst $group] drop where
    if {$where eq ""} {
      fail "$net_name: no [expr {$group eq "taps" ? "slice" : "cell"}] voltage in the solver's output"
      continue
    }
    set line [format "%s worst at the %s %.2f mV (%.2f%%) at %s" $net_name \
      [expr {$group eq "taps" ? "slices" : "standard cells"}] [expr {$drop * 1000}] \
      [expr {$drop / $volts * 100}] $where]
    puts "spread_drop: $line"
    if {$drop > $limit} {
      fail "$line, over [format %.2f [expr {$limit * 1000}]] mV"
    }
  }
}

verdict "[llength $::env(SPREAD_NETS)] nets"
