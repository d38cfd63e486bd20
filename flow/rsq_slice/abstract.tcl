# Slice abstract or timing view of one corner, in a session of its own

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# Abstract with the M7 supply pins
if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)

  # The slice has only its supply straps on M7, and they stand in the view as
  # pins. The bloated M7 obstruction would close the slices to the top's M7
  # wiring, and leave the west-edge plane wires only the 12 um edge band to
  # reach the spine, so it is taken out.
  set file [open $::env(VIEW_OUTPUT)]
  set lef [read $file]
  close $file
  set cut [regsub {\n    LAYER M7 ;\n     RECT [^\n]*;} $lef {} lef]
  if {$cut != 1} {
    utl::error FLW 975 "abstract: expected one M7 obstruction, found $cut"
  }

  # The bloated obstructions end where the slice's own shapes end, a few tens
  # of nanometres further out once the slice is routed. Each one covers the
  # whole outline instead, so the view written at global route, which the
  # top is placed and routed with, is the same as the routed slice's.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set start [string first "\n  OBS\n" $lef]
  set end [string first "\n  END\n" $lef $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 978 "abstract: no obstruction section"
  }
  set obstructions [string range $lef $start $end]
  set grown [regsub -all {RECT [^;\n]*;} $obstructions $outline obstructions]
  if {$grown == 0} {
    utl::error FLW 979 "abstract: no obstruction to grow"
  }
  set lef [string replace $lef $start $end $obstructions]
  set file [open $::env(VIEW_OUTPUT) w]
  puts -nonewline $file $lef
  close $file
  exit
}

# The slice's own constraints, but without its input driving cells.
# write_timing_model would add the clock port's driver to every arc, which
# the top's clock tree already accounts for.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# A placed slice has no tree yet, so its clock stays ideal and the view
# carries no insertion delay
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rsq_slice_$::env(VIEW_CORNER) -cell_name rsq_slice $::env(VIEW_OUTPUT)

# The mean clock arrival at the slice's registers, from its clk pin, which
# the Liberty view does not carry (only the earliest and latest). The
# slice's port budgets count from it, so the top reaches each slice's clk
# pin that much before its own mean (flow/rsq_top/clock_balance.tcl).
set clock_file [file rootname $::env(VIEW_OUTPUT)]_clock.txt
set stream [open $clock_file w]
puts $stream [format "clk_mean_arrival_ps %.1f" [mean_clock_arrival clk]]
close $stream

# Pin limits. write_timing_model leaves them out, so the top's repair and its
# sign-off would see no slew limit at the slice inputs and no load limit at
# its outputs. Inputs get the kit's 320 ps, and each output the
# max_capacitance of the cell that drives its port inside the slice.
set output_limit {}
foreach library $::env(VIEW_LIBS) {
  set file [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  set cell ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
      if {![dict exists $output_limit $cell] || $limit < [dict get $output_limit $cell]} {
        dict set output_limit $cell $limit
      }
    }
  }
}

set port_limit {}
set signal {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set signal [$bterm getName] 1
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || ![dict exists $output_limit $driver]} {
    utl::error FLW 976 "abstract: no max_capacitance for the driver of [$bterm getName] ($driver)"
  }
  dict set port_limit [$bterm getName] [dict get $output_limit $driver]
}

set file [open $::env(VIEW_OUTPUT)]
set lines [split [read $file] "\n"]
close $file
set limited 0
set port ""
set result {}
foreach line $lines {
  lappend result $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name] && [dict exists $signal $name]} {
    set port $name
  } elseif {$port ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
    if {$direction eq "input"} {
      lappend result "${indent}max_transition : 320;"
    } else {
      lappend result "${indent}max_capacitance : [dict get $port_limit $port];"
    }
    incr limited
    set port ""
  }
}
if {$limited != [dict size $signal]} {
  utl::error FLW 977 "abstract: limits on $limited pins of [dict size $signal] signal ports"
}
set file [open $::env(VIEW_OUTPUT) w]
puts -nonewline $file [join $result "\n"]
close $file

# Input check arcs with the derates and the input slew. write_timing_model
# sets the design's derating factors aside while it times the model, and
# writes each input's setup and hold margins as scalars taken at the input's
# own slew (0 here, without driving cells). The top's sign-off derates only
# the view's delay arcs, never its checks, so the slice's inner data and
# capture clock paths behind an input lost their 5% (10% at the SRAMs), and
# the first stage lost the slew that the top brings to the pin. On the final
# layouts of closure build 7 the flat timing read eg_ready into the egress
# clock gate enables of u_slice6 25.4 ps short at SS, while the top's sign-off
# through the view passed it. Each input margin is therefore timed again here
# with the derates in effect, at input slews of 0 and 300 ps,
# as a table over the pin's slew, no smaller than the model's own value. The
# margins follow the model: setup is the data arrival less the capture clock
# delay plus the check, hold the capture clock delay less the data arrival
# plus the check, the worst over every endpoint of each capture edge.
set view_slews {0 300}
set_clock_uncertainty 0 [all_clocks]

proc view_margins {port rf min_max slew} {
  set_input_transition $slew $port
  set margins {}
  foreach path_end [find_timing_paths -${rf}_from $port -path_delay $min_max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set edge [$path_end target_clk_edge]
    if {$edge eq "NULL" || $edge eq ""} continue
    set key [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
    set arrival [$path_end data_arrival_time]
    set clock [$path_end target_clk_delay]
    set check [$path_end margin]
    set margin [expr {($min_max eq "max" ? $arrival - $clock : $clock - $arrival) + $check}]
    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
      dict set margins $key $margin
    }
  }
  return $margins
}

# Margins by "port setup_rising" (and the other kinds): rise or fall and the
# margin in ps, for each slew in turn
set view_check_margins {}
set timed_inputs 0
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input"} continue
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  set_input_delay 0 -clock [get_clocks clk] $port
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set kind [expr {$min_max eq "max" ? "setup" : "hold"}]
      foreach slew $view_slews {
        dict for {edge margin} [view_margins $port $rf $min_max $slew] {
          dict lappend view_check_margins "$name ${kind}_$edge" $rf [expr {$margin * 1e12}]
        }
      }
    }
  }
  incr timed_inputs
}

# Rewrite the scalar check arcs as tables over the input slew
set file [open $::env(VIEW_OUTPUT)]
set lines [split [read $file] "\n"]
close $file
set slew_index [join [lmap slew $view_slews { format %.5f $slew }] ", "]
set result {}
set port ""
set kind ""
set patched 0
set in_library 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {!$in_library && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    lappend result "${indent}lu_table_template(rsq_check_slew) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  index_1(\"$slew_index\");" "${indent}\}"
    set in_library 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
    set port $pin_name
  } elseif {[regexp {^\s*timing_type : ((setup|hold)_(rising|falling));} $line -> timing_kind]} {
    set kind $timing_kind
  } elseif {$kind ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rf]} {
    set value_line [lindex $lines [expr {$i + 1}]]
    if {![regexp {values\("([^"]+)"\)} $value_line -> model_value]} {
      utl::error FLW 970 "abstract: no scalar value after $port $kind $rf"
    }
    set margins {}
    set key "$port $kind"
    foreach {found_rf margin} [expr {[dict exists $view_check_margins $key] ? \
        [dict get $view_check_margins $key] : {}}] {
      if {$found_rf eq $rf} {
        lappend margins [expr {max($margin, $model_value)}]
      }
    }
    if {[llength $margins] != [llength $view_slews]} {
      utl::error FLW 969 "abstract: $port $kind $rf has [llength $margins] timed margins against [llength $view_slews] slews"
    }
    lappend result "${indent}${rf}_constraint(rsq_check_slew) \{" \
      "${indent}  index_1(\"$slew_index\");" \
      "${indent}  values(\"[join [lmap margin $margins { format %.5f $margin }] {, }]\");"
    incr i
    incr patched
    continue
  } elseif {[regexp {^\s*timing_type :} $line]} {
    set kind ""
  }
  lappend result $line
}
if {!$in_library} {
  utl::error FLW 968 "abstract: no lu_table_template in the view"
}
set expected 0
dict for {key values} $view_check_margins {
  incr expected [expr {[llength $values] / 2 / [llength $view_slews]}]
}
if {$patched == 0 || $patched != $expected} {
  utl::error FLW 967 "abstract: $patched check tables written against $expected timed input margins"
}
set file [open $::env(VIEW_OUTPUT) w]
puts -nonewline $file [join $result "\n"]
close $file
puts "abstract: $patched input check arcs of $timed_inputs inputs as derated tables over slews of $view_slews ps"
