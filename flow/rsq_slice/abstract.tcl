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
