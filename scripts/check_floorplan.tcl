# Floorplan and scan targets of a placed block, run by scripts/check_floorplan

set block_name $::env(CHECK_BLOCK)
read_db $::env(CHECK_DATABASE)
if {$::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Targets of each block: port edges, mirrored macro pairs with the least
# width of the pin channel between them, and macros flush with the spine edge
set targets {
  rsq_slice {
    chains 16
    halo 1.0
    edges {S {in_* csr_* bist_* scan_* test_mode clk rst_n} N {eg_*}}
    pairs {u_payload0 u_payload2 15.0 u_payload1 u_payload3 15.0
           u_pointer0 u_pointer1 7.5 u_flow_state0 u_flow_state1 7.5 u_pointer2 u_pointer3 7.5}
    spine {u_pointer0 u_pointer1 u_flow_state0 u_flow_state1 u_pointer2 u_pointer3}
    band {u_payload0 u_payload1 u_payload2 u_payload3}
  }
}
if {![dict exists $targets $block_name]} {
  fail "no floorplan targets for $block_name"
  set targets [dict create $block_name {chains 0 halo 0 edges {} pairs {} spine {} band {}}]
}
set target [dict get $targets $block_name]

# Flow settings and the specification's limits
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
set limits [dict create]
set file [open signoff/$block_name.limits.toml]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> name value]} {
    dict set limits $name $value
  }
}
close $file

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}

if {[setting MAX_ROUTING_LAYER] ne [dict get $limits top_layer]} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the limit is [dict get $limits top_layer]"
}
if {[setting SCAN_CHAINS] ne [dict get $target chains]} {
  fail "SCAN_CHAINS is [setting SCAN_CHAINS], the target is [dict get $target chains]"
}
set utilization_target [setting CORE_UTILIZATION_TARGET]

# Outline: a 3:2 rectangle, the long side across the spine
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
dict set figures die_um [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
if {abs($aspect - 1.5) > 0.015} {
  fail [format "outline is %.3f high for 1 wide, not 3:2" $aspect]
}

# Utilization: cells, taps and macros over the core, at most 8 points above
# the floorplan's target after repair
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
dict set figures utilization_pct [format %.1f [expr {100 * $utilization}]]
if {$utilization_target ne "" && ($utilization < $utilization_target - 0.01 || $utilization > $utilization_target + 0.08)} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($utilization_target - 0.01)}] [expr {100 * ($utilization_target + 0.08)}]]
}

# Vt mix: SLVT at most 32% of the logic cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr logic_cells
  if {[regexp {_SL$} $master]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
dict set figures slvt_pct [format %.1f $slvt_share]
if {$slvt_share > 32.0} {
  fail [format "SLVT cells are %.1f%% of the logic, over 32%%" $slvt_share]
}

# Ports on their edges and layers
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box yMax] >= [$die yMax]} { return N }
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  return inside
}
set top_layer [[[[ord::get_db] getTech] findLayer [dict get $limits top_layer]] getRoutingLevel]
set supply_layer [dict get $limits top_supply_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [$box getTechLayer]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[$layer getName] ne $supply_layer} {
        fail "supply pin $name is on [$layer getName], not $supply_layer"
      }
      continue
    }
    if {[$layer getRoutingLevel] > $top_layer} {
      fail "port $name is on [$layer getName], above [dict get $limits top_layer]"
    }
    set edge [edge_of $box]
    if {$block_name eq "rsq_slice"} {
      set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set corner [expr {min($center - [$die xMin], [$die xMax] - $center) / double($dbu)}]
      if {$corner < [setting SLICE_PIN_CORNER_KEEPOUT]} {
        fail [format "port %s is %.2f um from a corner, inside the %s um keep-out" $name $corner \
          [setting SLICE_PIN_CORNER_KEEPOUT]]
      }
    }
    set wanted ""
    dict for {side patterns} [dict get $target edges] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    if {$wanted eq ""} {
      fail "port $name belongs to no edge"
    } elseif {$edge ne $wanted} {
      fail "port $name is on edge $edge, not $wanted"
    }
  }
}

# Macros: mirrored pairs with the pins facing a channel, spine-edge macros
# flush with the core, the payload band above them, and no cell in a keep-out
proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$name\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  fail "macro $name is missing"
  return ""
}

foreach {left right channel} [dict get $target pairs] {
  set left [macro $left]
  set right [macro $right]
  if {$left eq "" || $right eq ""} continue
  set label "[$left getName] and [$right getName]"
  if {"[$left getOrient] [$right getOrient]" ni {"MY R0" "R180 MX"}} {
    fail "$label are turned [$left getOrient] and [$right getOrient], not a mirrored pair with the pins facing each other"
  }
  set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  dict set figures "channel [$left getName]" [format %.2f $width]
  if {$width < $channel} {
    fail [format "%s leave a pin channel of %.2f um, under %.2f" $label $width $channel]
  }
}
set spine_top 0
foreach name [dict get $target spine] {
  set inst [macro $name]
  if {$inst eq ""} continue
  if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > 0.1} {
    fail "[$inst getName] is not on the spine edge"
  }
  set spine_top [expr {max($spine_top, [[$inst getBBox] yMax])}]
}
foreach name [dict get $target band] {
  set inst [macro $name]
  if {$inst ne "" && [[$inst getBBox] yMin] < $spine_top} {
    fail "[$inst getName] is not in the band above the spine-edge macros"
  }
}

set halo [expr {round([dict get $target halo] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      if {!$intruders} {
        fail "[$inst getName] sits in a macro keep-out"
      }
      incr intruders
    }
  }
}
dict set figures keep_out_intruders $intruders

# Scan chains, traced from each scan_in port through buffers, lockup latches
# and RTL segments to a scan_out port. Hold repair can string many buffers
# on one scan hop.
proc sinks_through_buffers {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[} [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
          lappend found [list lockup $inst]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {![regexp {^(DFF|SDF|DLL|DHL|ICG|TAP)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              foreach sink [[$out getNet] getITerms] {
                if {[regexp {^DFFASRHQN} [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
                  lappend found [list segment [$sink getInst]]
                }
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Skew group: the clock gate in front of a register, or its clock root
proc skew_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return [$net getName]
}

set sync_first [expr {[dict exists $settings SCAN_SYNC_FIRST] ? [dict get $settings SCAN_SYNC_FIRST] : {}}]
set on_chain [dict create]
set lengths {}
set hops {}
set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set last_root ""
  set lockup_since_last 0
  set position {}
  set ended ""
  while {$ended eq ""} {
    set found [sinks_through_buffers $net]
    if {[llength $found] != 1} {
      fail "chain $chain breaks after $length cells: [llength $found] scan sinks on [$net getName]"
      break
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      port {
        set ended $object
      }
      lockup {
        set lockup_since_last 1
        set net [[$object findITerm Q] getNet]
      }
      flop - segment {
        set members [list $object]
        if {$kind eq "segment"} {
          set stage $object
          while {1} {
            set next ""
            foreach iterm [[[$stage findITerm QN] getNet] getITerms] {
              set inst [$iterm getInst]
              if {[regexp {^INV} [[$inst getMaster] getName]]} {
                foreach sink [[[$inst findITerm Y] getNet] getITerms] {
                  if {[regexp {^DFFASRHQN} [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
                    set next [$sink getInst]
                  }
                }
              } elseif {[regexp {^DFFASRHQN} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                set next $inst
              }
            }
            if {$next eq ""} break
            lappend members $next
            set stage $next
          }
        }
        foreach member $members {
          if {[dict exists $on_chain [$member getName]]} {
            fail "[$member getName] is on chains [dict get $on_chain [$member getName]] and $chain"
          }
          dict set on_chain [$member getName] $chain
        }
        set root [skew_group $object]
        if {$last_root ne "" && $root ne $last_root && !$lockup_since_last} {
          fail "chain $chain passes from skew group $last_root to $root without a lockup latch"
        }
        set box [$object getBBox]
        set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[llength $position]} {
          lappend hops [um [expr {abs([lindex $here 0] - [lindex $position 0]) + abs([lindex $here 1] - [lindex $position 1])}]]
        }
        set position $here
        set last_root $root
        set lockup_since_last 0
        set last [lindex $members end]
        incr length [llength $members]
        set net [[$last findITerm QN] getNet]
      }
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $ended"
  }
  if {$last ne ""} {
    foreach pattern $sync_first {
      if {[string match $pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  lappend lengths $length
}

set scan_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFFASRHQN)} [[$inst getMaster] getName]]} {
    incr scan_cells
    if {![dict exists $on_chain [$inst getName]]} {
      fail "[$inst getName] is on no chain"
    }
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  dict set figures chain_lengths "$shortest to $longest"
  if {$longest == 0 || ($longest - $shortest) > 0.02 * $longest} {
    fail "chain lengths $shortest to $longest are more than 2% apart"
  }
}
if {[llength $hops]} {
  set mean_hop [expr {[tcl::mathop::+ {*}$hops] / [llength $hops]}]
  dict set figures mean_scan_hop_um [format %.2f $mean_hop]
  if {$mean_hop > 10.0} {
    fail [format "chains hop %.1f um on average, so they do not follow placement" $mean_hop]
  }
}
dict set figures scan_cells $scan_cells

dict for {name value} $figures {
  puts "check_floorplan: $name $value"
}
foreach failure [lsort -unique $failures] {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength [lsort -unique $failures]] failed"
  exit 1
}
puts "check_floorplan: $block_name passed"
