# Extraction of a final database for the hand-off, one SPEF per corner

read_db $::env(HANDOFF_ODB)

# The kit's rules file holds a single RC corner, so every timing corner gets
# the same extraction, as in the flow's final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

set corners $::env(HANDOFF_CORNERS)
set first $::env(HANDOFF_PREFIX)_[lindex $corners 0].spef
write_spef $first
foreach corner [lrange $corners 1 end] {
  file copy -force $first $::env(HANDOFF_PREFIX)_$corner.spef
}

puts "handoff_spef: wrote [llength $corners] corners"
