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
