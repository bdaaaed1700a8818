# Stage 7: tsa ECO on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $block_dir/setup.tcl
source $block_dir/clock.tcl

# Timing on the routed stage's own extraction, so that the edits see the
# slack that sign-off will see
load_stage 6_route $block_corners
require_file $build_dir/6_route.spef
foreach corner $block_corners {
  read_spef -corner $corner $build_dir/6_route.spef
}
set ::clock_tree_built 1
read_constraints
set_routing_setup
set_dont_use $placement_dont_use_cells

set block [ord::get_db_block]
set masters_before [instance_masters]

global_route -start_incremental

# Edits

# Clock slew
# Sign-off holds clock pins to 60 ps at TT. Routed leaf nets reached 67 ps
# in run 04, against about 50 ps at the tree's estimate, so the driver of
# each leaf net whose registers see more than routed_clock_slew_ps at SS is
# sized up one step before hold is repaired.
set routed_clock_slew_ps 55
set db [ord::get_db]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      dict lappend leaf_nets [$clock_net getName] [$inst getName]
    }
  }
}
set upsized 0
dict for {net_name sinks} $leaf_nets {
  set slowest 0.0
  foreach sink $sinks {
    set slowest [expr {max($slowest, [get_property [get_pins $sink/CLK] slew_max])}]
  }
  if {$slowest <= $routed_clock_slew_ps} {
    continue
  }
  set driver NULL
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master_name [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}]
  if {![dict exists $clock_upsizes $master_name]} {
    puts [format "eco: clock net %s reaches %.1f ps, driver %s has no larger size" $net_name $slowest $master_name]
    continue
  }
  $driver swapMaster [$db findMaster [dict get $clock_upsizes $master_name]]
  incr upsized
}
puts "eco: $upsized clock drivers sized up"

# Hold after routing, at both corners. The extraction gives the last few
# paths a few picoseconds less than the global route's estimate did, most of
# them on chain paths between clock-gate groups, so hold is repaired with
# the scan enable free.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]

# New and resized cells only are legalized and routed
lassign [changed_cells $masters_before] cells nets
legalize_changes $cells
# The changed nets' global route may leave a gcell or two over capacity
# around the edits (run 10 left one unit on M2 beside 21 hold buffers).
# Their detailed route clears it, and route_changes fails unless that route
# ends clean.
global_route -end_incremental -allow_congestion -verbose
puts "eco: [llength $cells] cells added or resized"
report_stage 7_eco
if {[llength $cells] > 0} {
  route_changes $nets 7_eco
} else {
  connect_supplies
  save_stage 7_eco
}
