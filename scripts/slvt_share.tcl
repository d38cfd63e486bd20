# Standard cells of one database by threshold voltage, run by scripts/slvt_share

read_db $::env(SHARE_DATABASE)
if {$::env(SHARE_FAULTS) ne ""} {
  source $::env(SHARE_FAULTS)
}
set block [ord::get_db_block]

# Logic cells only: fill, decap and well taps have no threshold to choose
set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0 unknown 0]
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "rsq_slice"} {
      incr slices
    }
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  switch -regexp -- [$master getName] {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
    {_SRAM$} { dict incr counts SRAM }
    default { dict incr counts unknown }
  }
}
puts "slvt_share: count [$block getName] $slices [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] [dict get $counts SRAM] [dict get $counts unknown]"
