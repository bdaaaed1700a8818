# Stage 5, second session: mirroring of the clock-tree stage's database, and its reports

source [file dirname [info script]]/common.tcl
source $block_dir/setup.tcl
source $block_dir/clock.tcl

load_stage 5_cts.unmirrored $block_corners
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement check: $message"
}

# Constraints after the wires are estimated, as in the route stage
source $kit_set_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_routing_setup

# Reports
set clock_report $report_dir/5_cts.clock.txt
source [file join [file dirname $flow_dir] scripts report_clock.tcl]

report_corners 5_cts

connect_supplies
check_constraints 5_cts
report_stage 5_cts
report_timing_summary 5_cts
save_stage 5_cts
