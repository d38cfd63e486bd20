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

# Fill, tap and end cells, which need no power
proc exempt {inst name} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(FILLER|TAP|PHY_EDGE|ENDCAP)} $name]}]
}

# A supply pin shape cut into pieces about a step long, along its long side
proc pieces {x0 y0 x1 y1} {
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set low [expr {$vertical ? $y0 : $x0}]
  set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
  set count [expr {max(1, $length / $::step)}]
  set result {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set start [expr {$low + $piece * $length / $count}]
    set end [expr {$low + ($piece + 1) * $length / $count}]
    if {$vertical} {
      lappend result [list $x0 $start $x1 $end]
    } else {
      lappend result [list $start $y0 $end $y1]
    }
  }
  return $result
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

# The slice's current map, in the slice's own coordinates: the share of its
# power that each piece of each supply pin collects. Each instance goes to the
# nearest piece of each net, and a macro is sampled over its whole area, so
# that a regfile's current reaches every strap that crosses it.
if {$::env(SPREAD_STAGE) eq "map"} {
  set map_file $::env(SPREAD_OUT_DIR)/slice_map.tsv
  file delete $map_file
  if {[$block getName] ne $::env(SPREAD_SLICE_MASTER)} {
    fail "the slice database holds [$block getName], not $::env(SPREAD_SLICE_MASTER)"
  }
  set die [$block getDieArea]
  set origin_x [$die xMin]
  set origin_y [$die yMin]

  # Spine edge
  set edges {south 0 north 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      if {$box eq ""} {
        continue
      }
      if {[$box yMin] <= [$die yMin]} {
        dict incr edges south
      } elseif {[$box yMax] >= [$die yMax]} {
        dict incr edges north
      }
    }
  }
  puts "spread_drop: slice signal pins [dict get $edges south] on the south (spine) edge,\
    [dict get $edges north] on the north edge"
  if {[dict get $edges south] <= [dict get $edges north]} {
    fail "the slice's south edge holds no more signal pins than its north edge, so it may not face the spine"
  }

  # Supply pins, from the slice's die corner
  set shapes {}
  foreach net_name {VDD VSS} {
    dict set shapes $net_name {}
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      fail "the slice database has no $net_name pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {[$box xMin] - $origin_x}]
        set y0 [expr {[$box yMin] - $origin_y}]
        set x1 [expr {[$box xMax] - $origin_x}]
        set y1 [expr {[$box yMax] - $origin_y}]
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set low [expr {$vertical ? $y0 : $x0}]
        set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
        set count [llength [pieces $x0 $y0 $x1 $y1]]
        set index [llength [dict get $shapes $net_name]]
        for {set piece 0} {$piece < $count} {incr piece} {
          set weights($net_name,$index,$piece) 0.0
        }
        dict lappend shapes $net_name [list $x0 $y0 $x1 $y1 $vertical $low $length $count \
          [[$box getTechLayer] getName]]
      }
    }
    if {![llength [dict get $shapes $net_name]]} {
      fail "the slice's $net_name pin has no shapes"
    }
  }

  # Nearest piece of each net
  proc collect {x y watts} {
    foreach net_name {VDD VSS} {
      set best -1
      set nearest -1
      set index 0
      foreach shape [dict get $::shapes $net_name] {
        lassign $shape x0 y0 x1 y1
        set dx [expr {max($x0 - $x, $x - $x1, 0)}]
        set dy [expr {max($y0 - $y, $y - $y1, 0)}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$nearest < 0 || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      if {$nearest < 0} {
        continue
      }
      lassign [lindex [dict get $::shapes $net_name] $nearest] x0 y0 x1 y1 vertical low length count
      set position [expr {$vertical ? $y : $x}]
      set piece [expr {min($count - 1, max(0, int(($position - $low) * $count / double($length))))}]
      set ::weights($net_name,$nearest,$piece) [expr {$::weights($net_name,$nearest,$piece) + $watts}]
    }
  }

  # Instance powers of the slice's workload
  set powers [dict create]
  set total 0.0
  set file [open $::env(SPREAD_SLICE_POWERS)]
  gets $file header
  set header_fields [llength [split $header \t]]
  set malformed {}
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "$::env(SPREAD_SLICE_POWERS) has no instance and total_w columns"
  } else {
    set number 1
    while {[gets $file line] >= 0} {
      incr number
      if {$line eq ""} {
        continue
      }
      set fields [split $line \t]
      set name [string map {\\ {}} [lindex $fields 0]]
      set watts [lindex $fields end]
      if {[llength $fields] != $header_fields || ![string is double -strict $watts] || $watts < 0
          || [dict exists $powers $name]} {
        lappend malformed $number
        continue
      }
      dict set powers $name $watts
      set total [expr {$total + $watts}]
    }
    if {[llength $malformed]} {
      fail "[llength $malformed] of the lines in $::env(SPREAD_SLICE_POWERS) hold no single instance and power,\
        among them line [lindex $malformed 0]"
    } elseif {$total <= 0} {
      fail "$::env(SPREAD_SLICE_POWERS) gives the slice no power"
    }
  }
  close $file

  # Instances onto the pieces. A macro's power is sampled every quarter step
  # in both directions.
  set pitch [expr {$step / 4.0}]
  set unpowered {}
  set unplaced {}
  set placed 0
  set macros 0
  set samples 0
  if {![llength $failures]} {
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $powers $name]} {
        if {![exempt $inst $name]} {
          lappend unpowered $name
        }
        continue
      }
      set watts [dict get $powers $name]
      dict unset powers $name
      if {![$inst isPlaced]} {
        lappend unplaced $name
        continue
      }
      incr placed
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $origin_x}]
      set y0 [expr {[$box yMin] - $origin_y}]
      if {[[$inst getMaster] isBlock]} {
        set columns [expr {max(1, int(ceil([$box getDX] / $pitch)))}]
        set rows [expr {max(1, int(ceil([$box getDY] / $pitch)))}]
        set share [expr {$watts / ($columns * $rows)}]
        for {set column 0} {$column < $columns} {incr column} {
          set x [expr {$x0 + ($column + 0.5) * [$box getDX] / $columns}]
          for {set row 0} {$row < $rows} {incr row} {
            collect $x [expr {$y0 + ($row + 0.5) * [$box getDY] / $rows}] $share
          }
        }
        incr macros
        incr samples [expr {$columns * $rows}]
      } else {
        collect [expr {$x0 + [$box getDX] / 2.0}] [expr {$y0 + [$box getDY] / 2.0}] $watts
      }
    }
    if {[llength $unpowered]} {
      fail "no power for [llength $unpowered] of the slice's instances, among them [lrange $unpowered 0 2]"
    }
    if {[llength $unplaced]} {
      fail "[llength $unplaced] of the slice's instances are not placed, among them [lrange $unplaced 0 2]"
    }
    if {[dict size $powers]} {
      fail "no slice instance for [dict size $powers] of the entries in $::env(SPREAD_SLICE_POWERS),\
        among them [lrange [dict keys $powers] 0 2]"
    }
  }

  # Every net must collect the file's whole power
  if {![llength $failures]} {
    foreach net_name {VDD VSS} {
      set collected 0.0
      foreach key [array names weights $net_name,*] {
        set collected [expr {$collected + $weights($key)}]
      }
      if {abs($collected - $total) > 1e-9 * $total} {
        fail [format "the slice's %s pieces collect %.6f mW of the %.6f mW in %s" $net_name \
          [expr {$collected * 1000}] [expr {$total * 1000}] $::env(SPREAD_SLICE_POWERS)]
      }
    }
  }

  if {![llength $failures]} {
    puts [format "spread_drop: slice map of %d instances, %d of them macros over %d sample points,\
      %.2f mW scaled to %s mW" $placed $macros $samples [expr {$total * 1000}] \
      $::env(SPREAD_SLICE_MW)]
    set file [open $map_file w]
    dict for {net_name net_shapes} $shapes {
      set index 0
      foreach shape $net_shapes {
        set layer_name [lindex $shape end]
        set piece 0
        foreach rect [pieces {*}[lrange $shape 0 3]] {
          puts $file [join [list $net_name $layer_name {*}$rect [expr {$weights($net_name,$index,$piece) / $total}]] \t]
          incr piece
        }
        incr index
      }
    }
    close $file
  }
  verdict "slice current map"
  exit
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
  # step of each of its supply pins, so it enters the top's grid near the
  # instances that draw it, and not at the pins' middles.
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

  # Shares of a slice's power by pin piece, in the slice's own coordinates
  set weighting $::env(SPREAD_WEIGHTING)
  set shares {}
  set map_pieces {VDD 0 VSS 0}
  if {$weighting eq "map"} {
    puts "spread_drop: weighting by the slice's current map, each tap drawing the power of the slice instances nearest to it"
    set file [open $::env(SPREAD_OUT_DIR)/slice_map.tsv]
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      dict set shares [lrange $fields 0 5] [lindex $fields 6]
      dict incr map_pieces [lindex $fields 0]
    }
    close $file
  } elseif {$weighting eq "even"} {
    puts "spread_drop: weighting evenly, every tap of a slice drawing the same share"
  } else {
    puts "spread_drop: weighting as whole slices, each slice's current at its pins"
  }

  # Tap masters, one for each size of pin piece
  set library [odb::dbLib_create [ord::get_db] spread_taps $tech]
  set tap_powers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no $net_name net"
      continue
    }
    set points {}
    set band_share ""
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
      set band [expr {[[$inst getMaster] getHeight] / 5.0}]

      # Pieces of the pins in the slice's coordinates, placed by its orientation
      set slice_points {}
      set unmatched {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          foreach piece [pieces [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
            lassign $piece x0 y0 x1 y1
            set key [list $net_name [$layer getName] {*}$piece]
            if {$weighting ne "map"} {
              set share 1.0
            } elseif {[dict exists $shares $key]} {
              set share [dict get $shares $key]
            } else {
              lappend unmatched $key
              continue
            }
            if {$flip_x} {
              lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
            } else {
              lassign [list [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}]] x0 x1
            }
            set in_band [expr {($y0 + $y1) / 2.0 < $band}]
            if {$flip_y} {
              lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
            } else {
              lassign [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]] y0 y1
            }
            lappend slice_points [list $inst $layer $x0 $y0 $x1 $y1 $share $in_band]
          }
        }
      }
      if {![llength $slice_points] && ![llength $unmatched]} {
        fail "[$inst getName] has no $net_name pin shapes"
        continue
      }
      if {$weighting eq "map" && ([llength $unmatched]
          || [llength $slice_points] != [dict get $map_pieces $net_name])} {
        fail "[$inst getName]'s $net_name pins differ from the slice database's: [llength $slice_points] of its\
          [expr {[llength $slice_points] + [llength $unmatched]}] pieces found among the database's\
          [dict get $map_pieces $net_name]"
        continue
      }
      if {$weighting eq "whole"} {
        dict set tap_powers [$inst getName] $slice_watts
        continue
      }
      $iterm disconnect

      # The taps of every slice must draw exactly the slice's power
      set drawn 0.0
      set in_band 0.0
      foreach point $slice_points {
        set share [lindex $point 6]
        if {$weighting eq "even"} {
          set share [expr {1.0 / [llength $slice_points]}]
        }
        set watts [expr {$slice_watts * $share}]
        lappend points [lreplace $point 6 7 $watts]
        set drawn [expr {$drawn + $watts}]
        if {[lindex $point 7]} {
          set in_band [expr {$in_band + $watts}]
        }
      }
      if {abs($drawn - $slice_watts) > 1e-6 * $slice_watts} {
        fail [format "the %s taps of %s draw %.4f mW, not the slice's %.4f mW" $net_name [$inst getName] \
          [expr {$drawn * 1000}] [expr {$slice_watts * 1000}]]
      }
      if {$band_share eq ""} {
        set band_share [expr {$in_band / $slice_watts}]
        puts [format "spread_drop: %s taps within %.2f um of the spine edge (20%% of the slice's height)\
          draw %.1f%% of the slice's power" $net_name [expr {$band / $dbu}] [expr {$band_share * 100}]]
      }
    }
    if {$weighting eq "whole"} {
      continue
    }

    # Each tap's pin is one piece of the slice's pin, and the pieces abut, so
    # that the pin still conducts along its length once the slice itself is off
    # the net.
    set index 0
    foreach point $points {
      lassign $point inst layer x0 y0 x1 y1 watts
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
      dict set tap_powers [$tap getName] $watts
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
  } elseif {![exempt $inst $name] && ![dict exists $slice_names $name]} {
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
