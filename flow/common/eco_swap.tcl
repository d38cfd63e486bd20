# Metal-preserving ECO stage of a routed block: threshold-voltage swaps only.
# The level's own script sets eco_forwarded_clocks and sources this one.
#
# Each swap exchanges a cell for its twin of the other threshold voltage
# (ASAP7_75t_L and ASAP7_75t_SL). The twins' abstracts differ only in the
# implant layers, so every pin, blockage and wire stays where the route stage
# left it, and the stage needs no reroute. It repairs
# - slew: the driver of each pin over the constraints' limit goes from LVT to
#   SLVT, and
# - hold: a combinational cell on a path short of the hold margin goes from
#   SLVT to LVT where the setup slack through it allows.
# What the swaps cannot mend is reported and left for the sign-off run to
# judge. The swaps are written onto the routed database as it was read, so
# that nothing else that the session does reaches it: the first run of this
# stage extracted the parasitics in its own session, which dropped two M2
# patches of the slice's routing from the database that it wrote.

source flow/common/eco_setup.tcl

set hold_margin [expr {[env_var_exists_and_non_empty ECO_SWAP_HOLD_MARGIN] ?
  $::env(ECO_SWAP_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set setup_guard [expr {[env_var_exists_and_non_empty ECO_SWAP_SETUP_GUARD] ?
  $::env(ECO_SWAP_SETUP_GUARD) : 20}]

# The twin of a master at another threshold voltage, or "" if there is none
proc vt_twin {master flavor} {
  if {![regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$flavor" twin] || $twin eq $master} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells that stay as they are: registers, latches, clock gates, macros and
# the clock tree, whose swap would move clock arrivals
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Each swap is kept by instance name, so that it can be written onto the
# routed database as it was read (see the end of this script)
set swaps {}
proc swap_to {inst twin} {
  set name [$inst getName]
  set cell [get_lib_cells -quiet */$twin]
  if {![llength $cell]} {
    error "eco_swap: no library cell $twin for $name"
  }
  replace_cell $name [lindex $cell 0]
  dict set ::swaps $name $twin
}

# Setup slack of the worst path through an instance's outputs, at every
# corner
proc setup_slack_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints that miss setup, over every corner, and the worst slack among
# them (0 when none misses)
proc setup_misses {} {
  set count 0
  set worst 0.0
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      incr count
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [list $count $worst]
}

# Slew
# report_check_types lists each pin over its limit; every line of the table
# must parse
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  set table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]} continue
    if {[string match "---*" $line]} {
      set table 1
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin limit slew]} {
      error "eco_swap: unparsed slew report line '$line'"
    }
    dict set ::slew_of $pin "$slew ps against $limit ps"
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc driver_of {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return NULL
  }
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set slew_swaps 0
set slew_left {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} break
  set swapped 0
  set slew_left {}
  foreach pin $pins {
    set driver [driver_of $pin]
    if {$driver eq "NULL" || ![swappable $driver]} {
      # A register's output is swapped too: its clock pin's load changes by
      # about 4% (SDFHx1 at FF: 0.540 fF in LVT, 0.560 fF in SLVT), which
      # moves its leaf's arrival by far less than a picosecond
      if {$driver eq "NULL" || ![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
        lappend slew_left $pin
        continue
      }
    }
    set twin [vt_twin [[$driver getMaster] getName] SL]
    if {$twin eq ""} {
      lappend slew_left $pin
      continue
    }
    puts "eco_swap: slew at $pin, driver [$driver getName] to $twin"
    swap_to $driver $twin
    incr swapped
    incr slew_swaps
  }
  if {!$swapped} break
}
set slew_left [slew_violators]
puts "eco_swap: $slew_swaps slew swaps, [llength $slew_left] pins still over the limit"
foreach pin $slew_left {
  puts "eco_swap: slew still over the limit at $pin, [dict get $::slew_of $pin]"
}

# Hold. A swap stands only if it adds no setup miss and leaves the worst
# setup slack where it was: the routed slice can carry misses of a few ps
# by the flow's margins, and a swap may not add to them.
set hold_swaps 0
set hold_reverted 0
lassign [setup_misses] setup_count setup_worst
puts [format "eco_swap: before the hold swaps %d setup misses, worst %.1f ps" $setup_count $setup_worst]
set tried {}
for {set round 1} {$round <= 30} {incr round} {
  set candidates {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set points [get_property $path points]
      foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set pin_name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || ![swappable $inst]} continue
        if {[vt_twin [[$inst getMaster] getName] L] eq ""} continue
        dict set candidates [$inst getName] $inst
      }
    }
  }
  if {![dict size $candidates]} break
  foreach {name inst} $candidates {
    dict set tried $name 1
    set before [[$inst getMaster] getName]
    if {[setup_slack_through $inst] < $setup_guard} continue
    set slack_before [setup_slack_through $inst]
    swap_to $inst [vt_twin $before L]
    set slack_after [setup_slack_through $inst]
    lassign [setup_misses] count_after worst_after
    if {$slack_after < 0 || $count_after > $setup_count || $worst_after < $setup_worst} {
      if {$hold_reverted < 10} {
        puts "eco_swap: $name back to $before, setup through it $slack_before to $slack_after ps"
      }
      swap_to $inst $before
      incr hold_reverted
      continue
    }
    incr hold_swaps
  }
}
puts "eco_swap: $hold_swaps hold swaps, $hold_reverted reverted for setup"

# Hold at macro pins. A macro's data paths can be all LVT already and still
# short of the macro's hold time, 50 ps in the fakeram views. The buffers
# that drive the macro's capturing clock pin alone, one after another, go
# from LVT to SLVT instead, which brings that clock earlier. Each such buffer
# serves one clock pin and no register, so only the paths that it clocks
# move, and a swap stands only where setup stays as it was and hold gets no
# worse. The capturing pin is the path's own: a register file has a read
# and a write clock (rclk, wclk), and closure build 8's slice left a read
# enable 0.65 ps short at FF where the search looked for a pin named clk.
proc hold_state {} {
  set count 0
  set worst 0
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      incr count
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [list $count $worst]
}
set clock_swaps 0
set macro_clocks {}
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin_name [get_full_name [get_property $path endpoint]]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} {
      puts "eco_swap: no capturing clock pin on the path to $pin_name, left as it is"
      continue
    }
    dict set macro_clocks [get_full_name $clock_pin] 1
  }
}
lassign [hold_state] hold_count hold_worst
foreach clock_name [dict keys $macro_clocks] {
  set clock_iterm [[ord::get_db_block] findITerm $clock_name]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    puts "eco_swap: $clock_name is not on a net, left as it is"
    continue
  }
  set net [$clock_iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set twin [vt_twin [[$driver getMaster] getName] SL]
    if {$twin ne ""} {
      set before [[$driver getMaster] getName]
      swap_to $driver $twin
      lassign [setup_misses] count_after worst_after
      lassign [hold_state] hold_count_after hold_worst_after
      if {$count_after > $setup_count || $worst_after < $setup_worst ||
          $hold_count_after > $hold_count || $hold_worst_after < $hold_worst} {
        swap_to $driver $before
        puts "eco_swap: clock buffer [$driver getName] of $clock_name back to $before"
        break
      }
      puts [format "eco_swap: clock buffer %s of %s to %s, hold misses %d to %d, worst %.2f to %.2f ps" \
        [$driver getName] $clock_name $twin $hold_count $hold_count_after $hold_worst $hold_worst_after]
      set hold_count $hold_count_after
      set hold_worst $hold_worst_after
      incr clock_swaps
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} break
    set net $input
  }
}
puts "eco_swap: $clock_swaps macro clock buffer swaps"

report_figures repaired
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                  -group_path_count 20 -endpoint_path_count 1] {
    puts [format "eco_swap: hold %s %.1f ps at %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
if {[llength $forwarded]} {
  unset_path_exceptions -from $forwarded
  unset_path_exceptions -to $forwarded
}
if {[llength $others]} {
  unset_path_exceptions -from $others -to $others
}

# Every cell keeps its place and every wire its shape. The swaps go onto a
# fresh copy of the routed database, which is written instead of the
# session's own.
check_placement
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$eco_source.odb
set routed_block [[$routed getChip] getBlock]
set written 0
foreach {name twin} $swaps {
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swap: $name or $twin is not in $eco_source.odb"
  }
  if {[[$inst getMaster] getName] eq $twin} continue
  if {![$inst swapMaster $master]} {
    error "eco_swap: $name cannot take $twin"
  }
  incr written
}
puts "eco_swap: $written swaps written onto $eco_source.odb"
odb::write_db $routed $::env(RESULTS_DIR)/$eco_output.odb
