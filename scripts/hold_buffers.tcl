# Hold buffers of a stage database (HOLD_DB): count and area by master

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
require_file $::env(HOLD_DB)
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {name count} $counts {
  puts "hold_buffers: $name $count"
}
puts [format "hold_buffers: total %d cells, %.2f um2" [tcl::mathop::+ 0 {*}[dict values $counts]] $area]
