# One corner's timing for the port window ECO (eco_window.tcl): the
# endpoints short of the margin with the cells of their worst paths, and the
# setup and hold slack through every cell that has a twin
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_WINDOW_ODB) 5_route.sdc
if {$::env(ECO_WINDOW_SPEF) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_WINDOW_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_WINDOW_MARGIN)
set out [open $::env(ECO_WINDOW_DATA).part w]

# Endpoints and their paths
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend cells [[sta::sta_to_db_inst [$pin instance]] getName] [format %.2f [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    puts $out [list E $check [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]] $cells]
  }
}

# Slack through each cell with a threshold-voltage twin
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
  set setup 1e6
  set hold 1e6
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} { set setup $slack }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} { set hold $slack }
  }
  $pins finish
  puts $out [list C [[sta::sta_to_db_inst $inst] getName] [format %.2f $setup] [format %.2f $hold]]
}
close $out
file rename -force $::env(ECO_WINDOW_DATA).part $::env(ECO_WINDOW_DATA)
