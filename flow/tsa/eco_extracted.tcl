# Stage 7.1: tsa repairs on the ECO's routed and extracted database

source [file join [file dirname [info script]] .. common.tcl]
source $block_dir/setup.tcl
source $block_dir/clock.tcl

load_stage 7_eco $block_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ECO stage repairs on the routed stage's extraction, and its route then
# gives some nets other paths. In run 06 a BUFx16f at the spine drove
# eleven front-end registers 40 um east of it, and their clock pins reached
# 67 ps at SS and 65 ps at TT. Such a driver is moved to the middle of its
# registers, which shortens the leaf wire and lengthens only the wire into the
# buffer. Four data pins also ended over the 320 ps slew limit at SS, so
# slew and capacitance are repaired once more on this extraction.
proc slow_leaf_nets {limit_ps} {
  set leaf_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net ne "NULL"} {
        dict lappend leaf_nets [$clock_net getName] [$inst getName]
      }
    }
  }
  set slow [dict create]
  dict for {net_name sinks} $leaf_nets {
    set slowest 0.0
    foreach sink $sinks {
      set slowest [expr {max($slowest, [get_property [get_pins $sink/CLK] slew_max])}]
    }
    if {$slowest > $limit_ps} {
      dict set slow $net_name $slowest
    }
  }
  return $slow
}

read_extraction $build_dir/7_eco.odb 7_1_eco.before
set ::clock_tree_built 1
read_constraints
set_routing_setup
set routed_clock_slew_ps 55
set slow [slow_leaf_nets $routed_clock_slew_ps]
dict for {net_name slowest} $slow {
  puts [format "eco_extracted: %s reaches %.1f ps" $net_name $slowest]
}

set masters_before [instance_masters]
global_route -start_incremental

# Slew and capacitance
# The margin is the route stage's, since sign-off's extraction found four
# pins over the limit in run 06 where this one, with no margin, found one.
set_dont_use $placement_dont_use_cells
repair_design -slew_margin 10 -cap_margin 10

# Driver moves
set moved {}
set touched_nets [dict create]
dict for {net_name slowest} $slow {
  set net [$block findNet $net_name]
  set driver NULL
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    flow_fail "clock net $net_name reaches [format %.1f $slowest] ps and has no buffer to move"
  }
  set box [$driver getBBox]
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  set distance [expr {hypot($centre_x - ([$box xMin] + [$box xMax]) / 2.0, $centre_y - ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
  puts [format "eco_extracted: %s (%s) stands %.1f um from the middle of its %d registers" \
    [$driver getName] [[$driver getMaster] getName] $distance $sinks]
  if {$distance < 5.0} {
    flow_fail "clock net $net_name reaches [format %.1f $slowest] ps with its driver beside its registers"
  }
  $driver setLocation [expr {int($centre_x - [$box getDX] / 2.0)}] [expr {int($centre_y - [$box getDY] / 2.0)}]
  lappend moved $driver
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
      dict set touched_nets [$pin_net getName] $pin_net
    }
  }
}

# New and resized cells join the moved drivers
lassign [changed_cells $masters_before] cells nets
foreach inst $cells {
  if {$inst ni $moved} {
    lappend moved $inst
  }
}
set touched_nets [dict merge $touched_nets $nets]
puts "eco_extracted: [llength $moved] cells moved, added or resized"
report_stage 7_1_eco
if {[llength $moved] == 0} {
  connect_supplies
  save_stage 7_1_eco
  exit
}
legalize_changes $moved
# A gcell or two over capacity is left to the detailed route, as in the ECO
# stage.
global_route -end_incremental -allow_congestion -verbose
route_changes $touched_nets 7_1_eco

# The result, on a fresh extraction
read_extraction $build_dir/7_1_eco.odb 7_1_eco.after
set slow [slow_leaf_nets $routed_clock_slew_ps]
dict for {net_name slowest} $slow {
  puts [format "eco_extracted: %s still reaches %.1f ps" $net_name $slowest]
}
set slew_report $report_dir/7_1_eco.slew.txt
report_check_types -max_slew -max_capacitance -violators > $slew_report
set slew_violators [regexp -all -line {VIOLATED} [exec cat $slew_report]]
if {$slew_violators > 0} {
  file delete $build_dir/7_1_eco.odb
  flow_fail "$slew_violators slew or capacitance violations after the repair (see $slew_report)"
}
if {[dict size $slow] > 0} {
  file delete $build_dir/7_1_eco.odb
  flow_fail "[dict size $slow] clock leaf nets still over $routed_clock_slew_ps ps at SS"
}
report_corners 7_1_eco
