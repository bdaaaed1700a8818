# Stage 4: repair at the slow corner and detailed placement

source [file dirname [info script]]/common.tcl
source $block_dir/setup.tcl

load_stage 4_1_global_place $block_corners
read_constraints
set_routing_setup
set_dont_use $placement_dont_use_cells

# Scan
# SE joins scan_en here and not at the swap, so that global placement isn't
# pulled towards one port. The chains are stitched by location before repair,
# so that repair and detailed placement see them.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
  }
}
source $flow_dir/scan_stitch.tcl

# Repair at SS
estimate_parasitics -placement
# repair_design leaves nets under case analysis alone, so the scan enable's
# constant is lifted while it runs and the tree to every SE pin gets built.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 0
estimate_parasitics -placement

# Detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement check: $message"
}
estimate_parasitics -placement

connect_supplies
check_constraints 4_place
report_stage 4_place
report_timing_summary 4_place
save_stage 4_place
