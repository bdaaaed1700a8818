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

# Endpoints under the margin on this extraction
# repair_timing judges hold on its own estimate of the nets, which can read
# a direct flop-to-flop hop several picoseconds better than the extraction.
# In run 10 it left u_capture's beat_row into lane 1's scan input at +1.6 ps
# here and +2.0 ps routed, with nothing inserted. So the short endpoints are
# taken from the extraction, and each one that the repair leaves on its old
# net gets a buffer of its own next to it.
set short_ends {}
foreach end [find_timing_paths -path_delay min -scenes FF -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin_ps] {
  set pin [get_property $end endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    puts "eco_hold: [get_full_name $pin] is a port, left to the repair"
    continue
  }
  lappend short_ends [list $pin $iterm [[$iterm getNet] getName] [get_property $end slack]]
}
puts "eco_hold: [llength $short_ends] endpoints under $eco_hold_margin_ps ps at FF on the extraction"

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]

# Hops that the repair leaves
set hop_buffer BUFx2_ASAP7_75t_L
set hop_setup_floor_ps 50
set hop_buffers 0
foreach short $short_ends {
  lassign $short pin iterm net_name slack
  if {[[$iterm getNet] getName] ne $net_name} {
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hop_setup_floor_ps} {
    puts [format "eco_hold: %s at %.1f ps keeps its net, with %.1f ps of setup" [get_full_name $pin] $slack $setup_slack]
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  incr hop_buffers
  set buffer [insert_buffer -buffer_cell $hop_buffer -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_hop_${hop_buffers}_ -net_name eco_hold_hop_net_${hop_buffers}_]
  puts [format "eco_hold: %s at %.1f ps gets %s" [get_full_name $pin] $slack [get_full_name $buffer]]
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
  puts "eco_hold: hold is under $eco_hold_floor_ps ps at $late after the repair; a second round follows"
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
      -log $build_dir/logs/7_2_eco.floor.log $block_dir/eco_hold_floor.tcl >@ stdout 2>@ stderr} message]} {
    file delete $build_dir/7_2_eco.odb
    flow_fail "hold stage, second round: $message"
  }
}
