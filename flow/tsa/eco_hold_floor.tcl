# Stage 7.2, second round: hops still under the hold floor on the routed
# extraction

# The hold stage repairs on its own extraction and routes the repair, and
# the fresh extraction after that route can still read an endpoint or two
# under the floor. In run 11 one scan hop, already behind a repair buffer,
# read +5.7 ps at FF against the floor of 6. The hold stage then runs this
# round in a session of its own on its routed database: each endpoint under
# the floor at any corner gets a buffer in front of it, as the hold stage's
# hops do, and only the new nets are routed.

source [file join [file dirname [info script]] .. common.tcl]
source $block_dir/setup.tcl

load_stage 7_2_eco $block_corners
require_file $build_dir/7_2_eco.after.spef
foreach corner $block_corners {
  read_spef -corner $corner $build_dir/7_2_eco.after.spef
}
set ::clock_tree_built 1
read_constraints
set_routing_setup
set_dont_use $placement_dont_use_cells
set masters_before [instance_masters]

set hop_buffer BUFx2_ASAP7_75t_L
set hop_setup_floor_ps 50
set hops 0
global_route -start_incremental

# Endpoints first, since an inserted buffer leaves the found paths stale
set short_ends [dict create]
foreach corner $block_corners {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_hold_floor_ps] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $short_ends $name]} {
      dict set short_ends $name [list $pin [get_property $end slack] $corner]
    }
  }
}
dict for {name short} $short_ends {
  lassign $short pin slack corner
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    flow_fail "eco_hold_floor: $name is under the floor at $corner and is a port"
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hop_setup_floor_ps} {
    flow_fail [format "eco_hold_floor: %s is at %.1f ps at %s with only %.1f ps of setup" $name $slack $corner $setup_slack]
  }
  lassign [[$iterm getInst] getLocation] x y
  incr hops
  set buffer [insert_buffer -buffer_cell $hop_buffer -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_floor_hop_${hops}_ -net_name eco_hold_floor_hop_net_${hops}_]
  puts [format "eco_hold_floor: %s at %.1f ps at %s gets %s" $name $slack $corner [get_full_name $buffer]]
}
if {$hops == 0} {
  flow_fail "eco_hold_floor: the extraction reads hold under the floor, but no endpoint under it was found"
}
lassign [changed_cells $masters_before] cells nets
legalize_changes $cells
global_route -end_incremental -allow_congestion -verbose
route_changes $nets 7_2_eco

read_extraction $build_dir/7_2_eco.odb 7_2_eco.floor
set late [report_corners 7_2_eco -1000 $eco_hold_floor_ps]
if {[llength $late] > 0} {
  file delete $build_dir/7_2_eco.odb
  flow_fail "hold is still under $eco_hold_floor_ps ps at $late after the second round"
}
