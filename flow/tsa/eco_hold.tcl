# Stage 7.2: tsa hold on the extraction of the repaired database

source [file join [file dirname [info script]] .. common.tcl]
source $block_dir/setup.tcl

load_stage 7_1_eco $block_corners
set block [ord::get_db_block]
read_extraction $build_dir/7_1_eco.odb 7_2_eco.before
set ::clock_tree_built 1
read_constraints
set_routing_setup
set_dont_use $placement_dont_use_cells

# Hold
# Moving a leaf driver shifts its registers' clock by a few picoseconds. In
# run 07 that left a chain hop from a moved group into a macro channel just
# below zero at FF, so hold is repaired once more wherever this extraction
# reads less than the floor, with the scan enable free as in the ECO stage.
set late [report_corners 7_2_eco.before -1000 $eco_hold_floor_ps]
if {[llength $late] == 0} {
  report_stage 7_2_eco
  connect_supplies
  save_stage 7_2_eco
  exit
}
set masters_before [instance_masters]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]

# Hops that the repair leaves
# repair_timing can leave an endpoint under the margin at FF where a flop
# drives the next flop's scan input with no logic between. In run 10 such a
# hop, u_capture into lane 1, stayed at +1.6 ps before the repair and +2.0
# after it. Each endpoint still under the margin gets a buffer of its own
# next to it, up to three in a row.
set hop_buffer BUFx2_ASAP7_75t_L
set hop_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes FF -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin_ps]
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    set pin [get_property $end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      puts "eco_hold: [get_full_name $pin] is a port, left to the final check"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr hop_buffers
    set buffer [insert_buffer -buffer_cell $hop_buffer -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_hop_${hop_buffers}_ -net_name eco_hold_hop_net_${hop_buffers}_]
    puts [format "eco_hold: round %d, %s at %.1f ps gets %s" $round [get_full_name $pin] \
      [get_property $end slack] [get_full_name $buffer]]
  }
}
puts "eco_hold: $hop_buffers buffers in front of hops"

lassign [changed_cells $masters_before] cells nets
puts "eco_hold: [llength $cells] hold cells"
legalize_changes $cells
# A gcell or two over capacity is left to the detailed route, as in the ECO
# stage.
global_route -end_incremental -allow_congestion -verbose
report_stage 7_2_eco
route_changes $nets 7_2_eco

# The result, on a fresh extraction
read_extraction $build_dir/7_2_eco.odb 7_2_eco.after
set late [report_corners 7_2_eco -1000 $eco_hold_floor_ps]
if {[llength $late] > 0} {
  file delete $build_dir/7_2_eco.odb
  flow_fail "hold is still under $eco_hold_floor_ps ps at $late after the repair"
}
