# Clock gate copies for widely spread gated registers

# The builder treats each clock gate as one sink of the parent tree and hangs
# all of its registers on a single subtree. Where those registers lie in two
# places (an input FIFO entry's header flops at the south pins, its payload
# 100 um north), one leaf ends up on a long wire and clocks 50 ps late. We
# therefore give every group of a gate's registers that lies more than
# clone_radius from the others a copy of the gate at the group's centroid.
# The copy shares CLK, ENA and SE with the gate, so it is the same function.
# The copies are made after global placement and ahead of the scan stitcher,
# which then sees each copy's registers as a skew group of their own, and
# detailed placement legalizes them with the rest.
#
# The radius is 30 um. In the placed slice 269 of the 286 gates keep their
# registers within 25 um of the registers' centroid, while the input FIFO,
# egress and arrival gates spread 43 to 108 um. At 30 um 17 gates are split,
# those 13, the flow update gate (34 um) and three pointer FIFO rows with one
# register placed far off. At 35 um the flow update gate stayed whole and one
# of its port registers still clocked 48 ps early at the slow corner.
set clone_radius 30.0
set clone_rounds 3

proc clone_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc clone_nearest {point centers} {
  set best 0
  set best_distance Inf
  set index 0
  foreach center $centers {
    set distance [clone_distance $point $center]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Groups of points, each within radius of its first center (k-center), then
# a few rounds of moving each center to its group's centroid
proc clone_groups {points start radius rounds} {
  set centers [list [lindex $points [lindex [clone_nearest $start $points] 0]]]
  while {1} {
    set far ""
    set far_distance $radius
    foreach point $points {
      set distance [lindex [clone_nearest $point $centers] 1]
      if {$distance > $far_distance} {
        set far $point
        set far_distance $distance
      }
    }
    if {$far eq ""} break
    lappend centers $far
  }

  for {set round 0} {$round <= $rounds} {incr round} {
    set members [lrepeat [llength $centers] {}]
    set index 0
    foreach point $points {
      set group [lindex [clone_nearest $point $centers] 0]
      lset members $group [concat [lindex $members $group] $index]
      incr index
    }
    set kept {}
    set centers {}
    foreach group $members {
      if {![llength $group]} continue
      set x 0.0
      set y 0.0
      foreach index $group {
        set x [expr {$x + [lindex $points $index 0]}]
        set y [expr {$y + [lindex $points $index 1]}]
      }
      lappend centers [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      lappend kept $group
    }
  }
  return [list $centers $kept]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates by master
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  lappend gates $inst
}

set gate_count 0
set clone_count 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks $iterm
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[llength $points] < 2} continue

  lassign [$gate getLocation] x y
  set here [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lassign [clone_groups $points $here $clone_radius $clone_rounds] centers members
  if {[llength $centers] < 2} continue

  # Gate keeps the group nearest to it
  set own [lindex [clone_nearest $here $centers] 0]
  set name [$gate getName]
  set k 0
  foreach center $centers group $members {
    if {$k == $own} {
      incr k
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone$k]
    $clone setLocation [expr {round([lindex $center 0] * $dbu)}] [expr {round([lindex $center 1] * $dbu)}]
    $clone setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      if {$iterm eq $output || [$iterm getNet] eq "NULL"} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set clone_net [odb::dbNet_create $block [$net getName]_clone$k]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach index $group {
      set iterm [lindex $sinks $index]
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "clone_gates: %s_clone%d drives %d of %d registers at (%.1f, %.1f)" \
      $name $k [llength $group] [llength $sinks] {*}$center]
    incr clone_count
    incr k
  }
  incr gate_count
}
puts "clone_gates: [llength $gates] clock gates, $gate_count split over $clone_radius um, $clone_count copies"
