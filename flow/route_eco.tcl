# Detailed route of an ECO's database in a session of its own. ROUTE_DB names
# the database, ROUTE_SCOPE is "changed" (nets without wires) or "all" (every
# signal wire again), ROUTE_DRC the violation report and ROUTE_OUT the routed
# database, which is written only when the route is clean.

source [file dirname [info script]]/common.tcl
require_file $::env(ROUTE_DB)
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

if {$::env(ROUTE_SCOPE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} elseif {$::env(ROUTE_SCOPE) ne "changed"} {
  flow_fail "ROUTE_SCOPE is $::env(ROUTE_SCOPE), not changed or all"
}

set drc_report $::env(ROUTE_DRC)
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
lassign [routing_misses $drc_report] violations unrouted
puts "route_eco: $violations violations, [llength $unrouted] unrouted nets"
if {$violations > 0 || [llength $unrouted] > 0} {
  flow_fail "route ends with $violations violations and [llength $unrouted] unrouted nets (see $drc_report)"
}
connect_supplies
write_db $::env(ROUTE_OUT)
