# Scan chain stitching after global placement, at both levels

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(TOP_SCAN_FIRST)] ? $::env(TOP_SCAN_FIRST) : 0}]
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 943 "[$inst getName] has neither Q nor QN"
}

# Skew group: the clock gate in front of a register, or its clock root. The
# tree builder balances gated branches only coarsely, so every branch counts
# as a group of its own. The edge is the root's edge that the register takes
# (rise or fall), from the inverters on the way and the register's own sense.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]
  while {1} {
    if {[llength [$net getBTerms]]} {
      set group [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set group [$net getName]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
      set net [input_of $cell]
    } else {
      set group [$cell getName]
      break
    }
  }
  return [list $group [expr {$inverted ? "fall" : "rise"}]]
}

proc skew_group {inst} {
  return [lindex [clock_source $inst] 0]
}

proc clock_edge {inst} {
  return [lindex [clock_source $inst] 1]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tie cell left without loads goes, with its net
proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Head of a chain: the scan_in net, or the output of the port buffer on it
proc head_net {name} {
  set net [port_net $name]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [regexp {^BUF} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Tied scan input of an RTL scan mux: the tie cell's load pin within a few
# gates in front of the register's D
proc tie_hook {inst} {
  set frontier [list [list [[$inst findITerm D] getNet] [$inst findITerm D]]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach pair $frontier {
      lassign $pair net sink
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^TIE} $master]} {
        return $sink
      }
      if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [list [$iterm getNet] $iterm]
        }
      }
    }
    set frontier $next
  }
  return NULL
}

proc is_latch {inst} {
  return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]
}

# RTL scan segments
# The asynchronous stages of the synchronizers (DFFASRHQN) and any latch of
# the RTL carry their own scan muxes. With the shift mode's case analysis the
# timer gives each one's scan source: a scan_in port (the chain of that port
# then opens with the segment), the register before it, or nothing where the
# RTL ties the scan input off (the chain takes the tie's place).
set rtl_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master] || ([regexp {^(DLL|DHL)} $master] && ![string match scan_lockup_* [$inst getName]])} {
    lappend rtl_cells $inst
  }
}
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set next_of [dict create]
set port_heads [dict create]
set tied_heads [dict create]
foreach inst $rtl_cells {
  set name [$inst getName]
  set sources {}
  foreach pin [get_fanin -to [get_pins $name/D] -flat -startpoints_only -trace_arcs enabled] {
    if {[get_full_name $pin] ne "$name/D"} {
      lappend sources $pin
    }
  }
  if {![llength $sources]} {
    set hook [tie_hook $inst]
    if {$hook eq "NULL"} {
      utl::error FLW 931 "$name has no scan source in shift mode and no tied scan input"
    }
    dict set tied_heads $name [list $inst $hook]
    continue
  }
  if {[llength $sources] != 1} {
    utl::error FLW 934 "$name has [llength $sources] scan sources in shift mode, not one"
  }
  set source [get_full_name [lindex $sources 0]]
  if {[regexp {^scan_in\[(\d+)\]$} $source -> port]} {
    dict set port_heads $port $inst
  } elseif {[regexp {^(.*)/CLK$} $source -> previous]} {
    set previous [string map {\\ {}} $previous]
    if {![dict exists $next_of $previous]} {
      dict set next_of $previous $inst
      continue
    }

    # Where the timer looks through an RTL lockup latch, the latch and the
    # register behind it share a source, and the latch goes first
    set other [dict get $next_of $previous]
    if {[is_latch $inst] && ![is_latch $other]} {
      lassign [list $inst $other] latch after
    } elseif {[is_latch $other] && ![is_latch $inst]} {
      lassign [list $other $inst] latch after
    } else {
      utl::error FLW 935 "$previous feeds the scan inputs of both [$other getName] and $name"
    }
    dict set next_of $previous $latch
    dict set next_of [string map {\\ {}} [$latch getName]] $after
  } else {
    utl::error FLW 936 "$name takes its scan data from $source"
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

proc segment_from {head next_of} {
  set members [list $head]
  while {[dict exists $next_of [string map {\\ {}} [[lindex $members end] getName]]]} {
    lappend members [dict get $next_of [string map {\\ {}} [[lindex $members end] getName]]]
  }
  set flops {}
  foreach member $members {
    if {![is_latch $member]} {
      lappend flops $member
    }
  }
  set last [lindex $flops end]
  return [dict create members $members head $head length [llength $flops] exit [[output_of [lindex $members end]] getNet] \
    group [skew_group $last] edge [clock_edge $last] clock [[$last findITerm CLK] getNet]]
}

set started [dict create]
set segments {}
set in_segments 0
dict for {port head} $port_heads {
  set segment [segment_from $head $next_of]
  dict set started $port $segment
  incr in_segments [llength [dict get $segment members]]
}
dict for {name tied} $tied_heads {
  lassign $tied head hook
  set segment [segment_from $head $next_of]
  dict set segment hook $hook
  lappend segments $segment
  incr in_segments [llength [dict get $segment members]]
}
if {$in_segments != [llength $rtl_cells]} {
  utl::error FLW 937 "[expr {[llength $rtl_cells] - $in_segments}] RTL scan registers or latches are on no segment from a scan port or a tied scan input"
}

# Chain elements: scan flops, and each tied-off segment as one element at its
# first stage
set elements {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lassign [clock_source $inst] group edge
    lappend elements [dict create inst $inst x $x y $y group $group edge $edge length 1 last $inst \
      last_group $group last_edge $edge clock [[$inst findITerm CLK] getNet]]
  }
}
foreach segment $segments {
  set head [dict get $segment head]
  lassign [center $head] x y
  set last [lindex [dict get $segment members] end]
  lassign [clock_source $head] group edge
  lappend elements [dict create inst $head x $x y $y group $group edge $edge length [dict get $segment length] \
    last $last last_group [dict get $segment group] last_edge [dict get $segment edge] clock [dict get $segment clock] \
    segment $segment]
}
set total 0
foreach element $elements {
  incr total [dict get $element length]
}
dict for {port segment} $started {
  incr total [dict get $segment length]
}

# Order: the groups follow each other along a serpentine over the die (up
# the first of as many strips as chains, down the second and so on), and the
# members of a group follow the same serpentine
set die [$block getDieArea]
set ::scan_snake [list [expr {double([$die dx]) / $chain_count}] [$die dy] [$die xMin] [$die yMin]]
proc snake {x y} {
  lassign $::scan_snake strip_width height left bottom
  set strip [expr {int(($x - $left) / $strip_width)}]
  set along [expr {$strip % 2 ? $height - ($y - $bottom) : $y - $bottom}]
  return [expr {$strip * $height + $along}]
}

set groups [dict create]
foreach element $elements {
  dict lappend groups [dict get $element group] $element
}
set group_order {}
dict for {group members} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {dict get $member x}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {dict get $member y}]] / [llength $members]}]
  lappend group_order [list $group [snake $x $y]]
}
set sequence {}
foreach entry [lsort -real -index 1 $group_order] {
  set members {}
  foreach member [dict get $groups [lindex $entry 0]] {
    lappend members [list [snake [dict get $member x] [dict get $member y]] $member]
  }
  foreach pair [lsort -real -index 0 $members] {
    lappend sequence [lindex $pair 1]
  }
}

proc ends_on_sync_first {ordered patterns} {
  set last [[dict get [lindex $ordered end] last] getName]
  foreach pattern $patterns {
    if {[string match $pattern $last]} {
      return 1
    }
  }
  return 0
}

# The latch stands beside the register that launches its bit, on that
# register's clock leaf. Beside the capturing register instead, the launching
# clock reached it over up to 109 um of wire at the top (83 ps of slew on one
# TCK latch).
proc add_lockup {block chain index data clock x y} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "scan_lockup_${chain}_$index"]
  set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
  set launch [$data getFirstOutput]
  if {$launch ne "NULL" && [[$launch getInst] isPlaced]} {
    lassign [[$launch getInst] getLocation] x y
  }
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $latch_out
  $latch setLocation [expr {$x - [[$latch getMaster] getWidth] / 2}] $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Output buffer of a chain: a port buffer that drives the pin alone is kept,
# otherwise a new one is placed at the pin, so that no register drives a port
proc out_buffer {block port} {
  set bterm [$block findBTerm scan_out\[$port\]]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    return [$driver getInst]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
  set pin_net [odb::dbNet_create $block "scan_out_buffer_${port}_y"]
  $bterm disconnect
  $bterm connect $pin_net
  [$buffer findITerm Y] connect $pin_net
  [$buffer findITerm A] connect $net
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set lockups 0
set new_buffers 0
set rtl_misses 0
set lengths {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set taken 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set segment [expr {[dict exists $started $port] ? [dict get $started $port] : {}}]
  set rtl_length [expr {[llength $segment] ? [dict get $segment length] : 0}]
  set ordered {}
  set filled $rtl_length
  while {$taken < [llength $sequence] && ($filled < $length || $chain == $chain_count - 1)} {
    set element [lindex $sequence $taken]
    lappend ordered $element
    incr filled [dict get $element length]
    incr taken
  }

  # No chain ends on a synchronizer's first stage
  for {set tries 0} {$tries < 4 && [llength $ordered] > 1 && [ends_on_sync_first $ordered $sync_first]} {incr tries} {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }
  if {[llength $ordered] && [ends_on_sync_first $ordered $sync_first]} {
    utl::error FLW 938 "chain $port ends on the synchronizer stage [[dict get [lindex $ordered end] last] getName]"
  }

  # A chain that opens with an RTL segment lists its members. Lockup latches
  # inside it are the RTL's own, and a crossing without one is reported.
  set crossings 0
  if {$rtl_length} {
    puts $chain_file "chain $chain scan_in\[$port\] rtl_segment $rtl_length"
    set previous_group ""
    set previous_edge ""
    set latched 0
    foreach member [dict get $segment members] {
      if {[is_latch $member]} {
        puts $chain_file "  lockup [$member getName] rtl"
        set latched 1
        continue
      }
      lassign [clock_source $member] group edge
      if {$previous_group ne "" && $group ne $previous_group && $edge eq $previous_edge} {
        incr crossings
        if {!$latched} {
          utl::warn FLW 939 "chain $port: the RTL segment passes from $previous_group to $group at [$member getName] without a lockup latch"
          incr rtl_misses
        }
      }
      puts $chain_file "  [$member getName] $group rtl"
      set previous_group $group
      set previous_edge $edge
      set latched 0
    }
    set previous [dict get $segment exit]
    set previous_clock [dict get $segment clock]
  } else {
    puts $chain_file "chain $chain scan_in\[$port\]"
    set previous [head_net scan_in\[$port\]]
    set previous_group ""
    set previous_edge ""
    set previous_clock NULL
  }

  # A lockup latch, transparent while the launching clock is low, goes
  # wherever the chain passes into another skew group on the same edge, and
  # holds the bit for the half cycle that the capturing branch may be late
  # by. A hop between opposite edges has that half cycle already, and a
  # latch there would open just as the capturing edge comes (the TAP's TDO
  # flop, on the falling edge of TCK, is one such launch).
  set chain_lockups 0
  foreach element $ordered {
    set inst [dict get $element inst]
    set group [dict get $element group]
    if {$previous_group ne "" && $group ne $previous_group && [dict get $element edge] eq $previous_edge} {
      set latch [add_lockup $block $port $lockups $previous $previous_clock [dict get $element x] [dict get $element y]]
      set previous [[$latch findITerm Q] getNet]
      puts $chain_file "  lockup [$latch getName]"
      incr lockups
      incr crossings
      incr chain_lockups
    }
    if {[dict exists $element segment]} {
      set hook [dict get $element segment hook]
      set tie_net [$hook getNet]
      $hook disconnect
      $hook connect $previous
      remove_tie $tie_net
      set previous [dict get $element segment exit]
      puts $chain_file "  [$inst getName] $group rtl_segment [dict get $element length]"
    } else {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      puts $chain_file "  [$inst getName] $group"
    }
    set previous_group [dict get $element last_group]
    set previous_edge [dict get $element last_edge]
    set previous_clock [dict get $element clock]
  }

  # Hand the chain to its output buffer, whose tie-off goes
  set buffer [out_buffer $block $port]
  if {[string match scan_out_buffer_* [$buffer getName]]} {
    incr new_buffers
  }
  set sink [$buffer findITerm A]
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tie_net ne $previous} {
    remove_tie $tie_net
  }
  puts $chain_file "  scan_out\[$port\]"
  set stitched [expr {$rtl_length + [tcl::mathop::+ 0 {*}[lmap element $ordered {dict get $element length}]]}]
  lappend lengths $stitched
  utl::info FLW 944 "Scan chain $port: $stitched registers, $crossings crossings, $chain_lockups lockup latches added"
}
close $chain_file

# The scan_out ports that a block below drives get a buffer of their own too
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} continue
  if {$port >= $first_port && $port < $first_port + $chain_count} continue
  if {[string match scan_out_buffer_* [[out_buffer $block $port] getName]]} {
    incr new_buffers
  }
}

if {$taken != [llength $sequence] || [tcl::mathop::+ {*}$lengths] != $total} {
  utl::error FLW 932 "stitched [tcl::mathop::+ {*}$lengths] of $total scan registers"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 933 "Scan chains: $chain_count from scan port $first_port, lengths $shortest to $longest\
  ([format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]% apart), $lockups lockup latches added,\
  $new_buffers output buffers added, $rtl_misses RTL crossings without a lockup latch"
