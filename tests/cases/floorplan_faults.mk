# Slice settings with faults that scripts/check_floorplan must report
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 15
export CORE_UTILIZATION_TARGET = 0.52
export SLICE_PIN_CORNER_KEEPOUT = 6.0
