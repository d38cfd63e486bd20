# Port window ECO of the routed top: threshold-voltage swaps, timed one
# corner a session as sign-off times them
#
# A plane input's window lies between hold at FF and setup at SS, and it is
# narrower than the hold repair's step: a BUFx2 adds about 10 ps at FF and
# 20 ps at SS. On the global-routed top of closure build 4, after the
# stage's own repair, sessions of one corner read 371 plane inputs short of
# setup at SS (worst -8.9 ps) and 64 short of hold at FF (worst -4.2 ps).
# Each round here times the SS and the FF corner in sessions of their own
# (eco_window_time.tcl) and swaps cells between their LVT and SLVT twins, as
# eco_swap.tcl does: an LVT cell on a path short of setup goes to SLVT, an
# SLVT cell on a path short of hold goes to LVT, each only where the slack
# through the cell at both corners pays for it. A swap changes a cell's
# delay by about a fifth, at SS about twice as much as at FF, and the next
# round's timing checks every estimate. Every wire stays as it is. LVT is the
# slowest twin that the flow's libraries hold, so a path short of hold whose
# cells are all LVT stays short.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set eco_source $::env(ECO_SOURCE)
set eco_output $::env(ECO_OUTPUT)
set margin [expr {[env_var_exists_and_non_empty ECO_WINDOW_MARGIN] ? $::env(ECO_WINDOW_MARGIN) : 1.0}]
set rounds [expr {[env_var_exists_and_non_empty ECO_WINDOW_ROUNDS] ? $::env(ECO_WINDOW_ROUNDS) : 6}]

# Extracted parasitics, in a session of their own (eco_setup.tcl); the
# swaps move no wire, so one extraction serves every round
if {[env_var_exists_and_non_empty ECO_WINDOW_ESTIMATE]} {
  set spef global_routing
} else {
  set spef $results/${eco_source}_eco_routed.spef
  set ::env(ECO_EXTRACT_ODB) $eco_source.odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  file delete -force $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 flow/common/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco_window: the extraction session wrote no $spef"
  }
}

set db [odb::dbDatabase_create]
odb::read_db $db $results/$eco_source.odb
set block [[$db getChip] getBlock]

proc twin {master flavor} {
  if {![regsub {_ASAP7_75t_(L|SL)$} $master "_ASAP7_75t_$flavor" name] || $name eq $master} {
    return ""
  }
  return $name
}

# One session a corner, both at once
proc time_corners {round} {
  global results spef margin db
  set work 5_8_window_work.odb
  odb::write_db $db $results/$work
  set jobs {}
  foreach corner {slow fast} {
    set log $::env(LOG_DIR)/5_8_window_${round}_$corner.log
    lappend jobs "env CORNERS=$corner ECO_WINDOW_ODB=$work ECO_WINDOW_SPEF=$spef ECO_WINDOW_MARGIN=$margin\
      ECO_WINDOW_DATA=$results/5_8_window_$corner.txt $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1\
      flow/rsq_top/eco_window_time.tcl > $log 2>&1"
    file delete -force $results/5_8_window_$corner.txt
  }
  exec bash -c "[join $jobs { & }] & wait"
  set data {}
  foreach corner {slow fast} {
    set file $results/5_8_window_$corner.txt
    if {![file exists $file]} {
      error "eco_window: the $corner session wrote no $file (see its log)"
    }
    set stream [open $file]
    dict set data $corner [split [string trim [read $stream]] \n]
    close $stream
  }
  return $data
}

# Clock tree cells keep their threshold voltage, since a swap would move
# clock arrivals
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set flipped {}
for {set round 1} {1} {incr round} {
  set data [time_corners $round]

  set through [dict create]
  set short {}
  foreach corner {slow fast} {
    foreach line [dict get $data $corner] {
      switch [lindex $line 0] {
        C { dict set through $corner [lindex $line 1] [dict create setup [lindex $line 2] hold [lindex $line 3]] }
        E { lappend short [list $corner {*}[lrange $line 1 end]] }
        default { error "eco_window: unparsed line '$line'" }
      }
    }
  }
  set counts [dict create]
  foreach entry $short {
    dict incr counts "[lindex $entry 0] [lindex $entry 1]"
  }
  puts "eco_window: round $round, endpoints within $margin ps: [expr {[dict size $counts] ? $counts : {none}}]"
  if {![llength $short] || $round > $rounds} break

  # A swap's change of delay at SS and FF, for a cell of delay d at the
  # corner that the path was timed at, from the kit's BUFx2 twins
  set chosen [dict create]
  foreach entry [lsort -real -index 3 $short] {
    lassign $entry corner check endpoint slack cells
    set need [expr {$margin - $slack}]
    set order {}
    foreach {name delay} $cells {
      lappend order [list $name $delay]
    }

    # The cells chosen for one endpoint lie on one path, so their costs add
    set spent_slow 0
    set spent_fast 0
    foreach pair [lsort -real -decreasing -index 1 $order] {
      if {$need <= 0} break
      lassign $pair name delay
      if {[dict exists $chosen $name] || [dict exists $flipped $name]} continue
      if {![dict exists $through slow $name] || ![dict exists $through fast $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [on_clock $inst]} continue
      set master [[$inst getMaster] getName]
      set slow_delay [expr {$corner eq "slow" ? $delay : 1.9 * $delay}]
      set fast_delay [expr {$corner eq "fast" ? $delay : $delay / 1.9}]
      if {$check eq "setup"} {
        # faster, paid for by hold at both corners
        set to [twin $master SL]
        set gain [expr {0.19 * ($corner eq "slow" ? $slow_delay : $fast_delay)}]
        set cost_slow [expr {0.19 * $slow_delay}]
        set cost_fast [expr {0.17 * $fast_delay}]
        set paid hold
      } else {
        # slower, paid for by setup at both corners
        set to [twin $master L]
        set gain [expr {0.20 * ($corner eq "fast" ? $fast_delay : $slow_delay)}]
        set cost_slow [expr {0.23 * $slow_delay}]
        set cost_fast [expr {0.20 * $fast_delay}]
        set paid setup
      }
      if {$to eq "" || [$db findMaster $to] eq "NULL"} continue
      if {[dict get $through slow $name $paid] - $margin - $spent_slow - $cost_slow < 0} continue
      if {[dict get $through fast $name $paid] - $margin - $spent_fast - $cost_fast < 0} continue
      set spent_slow [expr {$spent_slow + $cost_slow}]
      set spent_fast [expr {$spent_fast + $cost_fast}]
      dict set chosen $name $to
      set need [expr {$need - $gain}]
    }
  }
  if {![dict size $chosen]} {
    puts "eco_window: round $round, no swap pays for itself"
    break
  }
  dict for {name to} $chosen {
    set inst [$block findInst $name]
    if {![$inst swapMaster [$db findMaster $to]]} {
      error "eco_window: $name cannot take $to"
    }
    dict set flipped $name 1
  }
  puts "eco_window: round $round, [dict size $chosen] swaps"
}

foreach entry [lrange [lsort -real -index 3 $short] 0 19] {
  lassign $entry corner check endpoint slack
  puts "eco_window: left short, $check at $corner $slack ps at $endpoint"
}
odb::write_db $db $results/$eco_output.odb
file delete -force $results/5_8_window_work.odb
puts "eco_window: [dict size $flipped] swaps written onto $eco_output.odb"
