# After global placement: port buffers beside their pins, copy the widely
# spread clock gates, then the shared steps. The copies must exist before the
# stitcher sorts the registers into skew groups, or chains would pass from one
# copy's registers to another's without a lockup latch.
source flow/rsq_slice/place_port_buffers.tcl
source flow/rsq_slice/clone_gates.tcl
source flow/common/post_global_place.tcl
