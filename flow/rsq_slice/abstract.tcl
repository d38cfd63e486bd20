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
